source flow/open.tcl

set reports [file dirname $::env(FLOW_OUTPUT)]/reports
file mkdir $reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set db [ord::get_db]
set parasitics $::env(FLOW_OUTPUT).spef

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[find_inst $inst] findITerm $pin]
    if {$net eq "NULL"} {
        fail "no pin $inst/$pin"
    }
    set net [$net getNet]
    if {$net eq "NULL"} {
        fail "$inst/$pin is not connected"
    }
    return $net
}

proc expect_master {inst master} {
    set found [[[find_inst $inst] getMaster] getName]
    if {$found ne $master} {
        fail "$inst is $found, not $master: the start database is not the one this change was written for"
    }
}

proc connect {inst pin net} {
    set iterm [[find_inst $inst] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

proc location {inst} {
    set box [[find_inst $inst] getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]]]
}

# scan chains of this level, traced back from each scan_out port through buffers and inverters
proc chain_length {index} {
    set net [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet]
    set flops 0
    while 1 {
        if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$index\]"] >= 0} {
            return $flops
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            fail "scan chain $index: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF} $master] && [[$driver getMTerm] getName] eq "QN"} {
            incr flops
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            fail "scan chain $index: net [$net getName] is driven by $master [$inst getName]"
        }
    }
}

proc report_chains {} {
    foreach {clock count first} $::scan_chains {
        for {set index $first} {$index < $first + $count} {incr index} {
            puts "scan chain $index: $clock, [chain_length $index] flops"
        }
    }
}

proc extract {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::parasitics
    read_spef $::parasitics
    read_sdc $::sdc
}

# endpoints that the change reaches, with their hold slack at this corner
proc report_endpoints {stage pins} {
    foreach pin $pins {
        puts [format "%s %s: hold slack %s, setup slack %s" $stage $pin \
            [get_property [get_pins $pin] slack_min] [get_property [get_pins $pin] slack_max]]
    }
}

# start
extract
report_stage eco1_before
report_chains
set cells_before [$block getInsts]
set nets_before {}
foreach net [$block getNets] {
    dict set nets_before [$net getName] [net_pins $net]
}

# logic change
# The patch makes the interface discard the answer of a transfer whose psel or penable fell while
# it was awaited. The start's own gates are kept, with two inputs moved:
#   keep_n          = !(psel & penable & !abandoned)
#   waiting_kept_n  = !waiting | keep_n, in place of !waiting at the complete gate and at the
#                     pslverr term, so an answer counts only while the transfer is kept
#   abandoned next  = reset_n & waiting & !done & keep_n, in a new scan flop whose QN is !abandoned
set interface u_apb_if
set waiting "$interface.waiting\$_DFF_P_"
set pready "$interface.apb_pready\$_DFF_P_"
set pslverr "$interface.apb_pslverr\$_DFF_P_"
set complete_gate remap16618
set error_gate _12913_
expect_master $complete_gate OAI21x1_ASAP7_75t_R
expect_master $error_gate AO21x1_ASAP7_75t_R
expect_master $waiting SDFHx1_ASAP7_75t_R
expect_master input9304 BUFx2_ASAP7_75t_R

set waiting_n [pin_net $complete_gate A1]
set not_done [pin_net $complete_gate A2]
if {[$waiting_n getName] ne [[pin_net $error_gate B] getName]} {
    fail "the complete gate and the pslverr term do not share the !waiting net"
}
if {[[pin_net rebuffer1249 Y] getName] ne [$waiting_n getName] || [[pin_net rebuffer1249 A] getName] ne [[pin_net rebuffer1247 Y] getName] \
        || [[pin_net rebuffer1247 A] getName] ne [[pin_net $waiting QN] getName]} {
    fail "!waiting is not the waiting register through two inverters"
}
set waiting_q [pin_net rebuffer1247 Y]
set reset_q [pin_net _12692_ Y]
if {[[pin_net _12692_ A] getName] ne [[pin_net "$interface.reset_n\$_DFF_P_" QN] getName]} {
    fail "_12692_ does not invert the interface's reset register"
}
set psel [pin_net input9304 Y]
if {[[pin_net input9304 A] getName] ne "apb_psel"} {
    fail "input9304 does not buffer apb_psel"
}
set penable_port [[$block findBTerm apb_penable] getNet]
if {[llength [$penable_port getITerms]] != 0} {
    fail "apb_penable is already read"
}
set chain_in [pin_net $pready SI]

proc new_cell {master name} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        fail "could not create $name ($master)"
    }
    return $inst
}
proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

set added {}
lappend added [new_cell BUFx2_ASAP7_75t_R eco1_penable_buffer]
lappend added [new_cell NAND3x1_ASAP7_75t_R eco1_keep_gate]
lappend added [new_cell OR2x2_ASAP7_75t_R eco1_kept_gate]
lappend added [new_cell AND4x1_ASAP7_75t_R eco1_abandoned_gate]
lappend added [new_cell SDFHx1_ASAP7_75t_R "$interface.abandoned\$_DFF_P_"]
set abandoned "$interface.abandoned\$_DFF_P_"

set penable [new_net eco1_penable]
set keep_n [new_net eco1_keep_n]
set waiting_kept_n [new_net eco1_waiting_kept_n]
set abandoned_next [new_net eco1_abandoned_next]
set abandoned_n [new_net eco1_abandoned_n]

connect eco1_penable_buffer A $penable_port
connect eco1_penable_buffer Y $penable
connect eco1_keep_gate A $psel
connect eco1_keep_gate B $penable
connect eco1_keep_gate C $abandoned_n
connect eco1_keep_gate Y $keep_n
connect eco1_kept_gate A $waiting_n
connect eco1_kept_gate B $keep_n
connect eco1_kept_gate Y $waiting_kept_n
connect $complete_gate A1 $waiting_kept_n
connect $error_gate B $waiting_kept_n
connect eco1_abandoned_gate A $reset_q
connect eco1_abandoned_gate B $waiting_q
connect eco1_abandoned_gate C $not_done
connect eco1_abandoned_gate D $keep_n
connect eco1_abandoned_gate Y $abandoned_next

# The new register sits on the waiting register's clock leaf and scan enable, and joins the APB
# chain right ahead of pready.
connect $abandoned CLK [pin_net $waiting CLK]
connect $abandoned SE [pin_net $waiting SE]
connect $abandoned D $abandoned_next
connect $abandoned SI $chain_in
connect $abandoned QN $abandoned_n
connect $pready SI $abandoned_n

# placement
# Each new cell starts at the middle of the pins it drives and reads, and is legalized with every
# other cell locked. Fill is taken out around those places first, to leave the legalizer room.
set window 1.5
set sites {}
foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isClocked] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst && [[$other getInst] isPlaced]} {
                lassign [$other getAvgXY] found x y
                lappend xs $x
                lappend ys $y
            }
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            lappend xs $x
            lappend ys $y
        }
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    if {[$inst getName] eq $abandoned} {
        # The new register starts on the waiting register, whose clock leaf and scan enable net it
        # shares, so that both reach it with the least new wire. They are routed again whole, and a
        # longer detour couples onto the band's long nets.
        lassign [[find_inst $waiting] getLocation] x y
    }
    set core [$block getCoreArea]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set sites [$inst getName] [list [microns $x] [microns $y]]
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $region addInst $inst
            }
        }
    }
}

set fill_removed {}
set reach [$block micronsToDbu $window]
foreach inst $cells_before {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    foreach {name site} $sites {
        lassign $site x y
        set x [$block micronsToDbu $x]
        set y [$block micronsToDbu $y]
        if {[$box xMax] > $x - $reach && [$box xMin] < $x + $reach && [$box yMax] > $y - $reach && [$box yMin] < $y + $reach} {
            lappend fill_removed [$inst getName]
            odb::dbInst_destroy $inst
            break
        }
    }
}
set cells_before {}
set names_before {}
foreach inst [$block getInsts] {
    if {$inst ni $added} {
        lappend cells_before $inst
        dict set names_before [$inst getName] 1
    }
}
puts "eco1: [llength $added] cells added, [llength $fill_removed] fill cells taken out"

global_route -start_incremental
set locked {}
foreach inst $cells_before {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
    lassign [location [$inst getName]] x y
    puts [format "eco1 cell %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $x $y]
}

# hold of the new paths
# Endpoints that the change reaches are padded with hold buffers in front of the pin, as the hold
# ECO of the flow pads, and only they: the rest of the design keeps its routed timing.
set endpoints [list $abandoned/D $abandoned/SI $pready/SI $pready/D $pslverr/D $interface.u_rdata_gate.u_icg/ENA]
estimate_parasitics -placement
report_endpoints "eco1 placed" $endpoints
set others {}
foreach cell [get_lib_cells -quiet */BUF*] {
    set name [get_name $cell]
    if {$name ne $hold_buffer && $name ni $barred && $name ni $others} {
        lappend others $name
    }
}
set padded {}
foreach pin $endpoints {
    set slack [get_property [get_pins $pin] slack_min]
    if {$slack >= $eco_hold_margin} {
        continue
    }
    set count [expr {min(int(ceil(($eco_hold_margin - $slack) / $hold_buffer_step)), $hold_buffer_chain)}]
    lassign [[[$block findITerm $pin] getInst] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set inst [insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin] \
            -location [list [microns $x] [microns $y]] -buffer_name eco1_hold_buffer -net_name eco1_hold_net]
        set inst [$block findInst [get_full_name $inst]]
        lappend added $inst
        lappend padded [$inst getName]
        set region [[[$block findITerm $pin] getInst] getRegion]
        if {$region ne "NULL"} {
            $region addInst $inst
        }
    }
}
puts "eco1: [llength $padded] hold buffers"
if {[llength $padded] > 0} {
    foreach inst $cells_before {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    foreach name $padded {
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    estimate_parasitics -placement
    report_endpoints "eco1 padded" $endpoints
}

# wiring
# Nets whose pins changed lose their wires, so that the router joins them again and leaves every
# other net as it was.
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend rerouted $name
    }
}
puts "eco1: [llength $rerouted] nets to route again: [lsort $rerouted]"
global_route -end_incremental
detailed_route -output_drc $reports/eco1_drc.rpt -verbose 1
set stream [open $reports/eco1_drc.rpt]
set markers [read $stream]
close $stream
set violations [regexp -all -line {^\s*violation type:} $markers]
if {$violations == 0 && [string trim $markers] ne ""} {
    fail "eco1_drc.rpt has markers in a form this script does not count"
}
puts "router violations: $violations"

# fill and supplies
filler_placement $filler_masters
global_connect
check_placement -verbose
set fill_added 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]] && ![dict exists $names_before [$inst getName]]} {
        incr fill_added
    }
}
puts "eco1: [llength $fill_removed] fill cells taken out, $fill_added put in"

extract
report_endpoints "eco1 routed" $endpoints
report_stage eco1
report_chains
foreach inst $added {
    lassign [location [$inst getName]] x y
    puts [format "eco1 cell %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $x $y]
}
foreach {inst pin} [list $complete_gate A1 $error_gate B $pready SI] {
    lassign [location $inst] x y
    puts [format "eco1 pin %s/%s of %s at %.3f %.3f now on %s" $inst $pin [[[find_inst $inst] getMaster] getName] $x $y \
        [[pin_net $inst $pin] getName]]
}
check_supplies
save_stage
write_verilog $::env(FLOW_OUTPUT).v
