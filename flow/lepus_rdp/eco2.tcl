source flow/open.tcl

set reports [file dirname $::env(FLOW_OUTPUT)]/reports
file mkdir $reports
# The change's nets are short and stay in the subchannel's unit region, so they are routed on the
# three lowest routing layers alone, to keep the changed metal to as few masks as the router allows.
set eco_routing_layers M2-M4
set_routing_layers -signal $eco_routing_layers -clock $min_clock_layer-$max_routing_layer
set parasitics $::env(FLOW_OUTPUT).spef

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name"
    }
    return $net
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

proc pin_net {inst pin} {
    set iterm [[find_inst $inst] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "$inst/$pin is not connected"
    }
    return [[$iterm getNet] getName]
}

proc connect {inst pin net} {
    set iterm [[find_inst $inst] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect [find_net $net]
}

proc extract {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::parasitics
    read_spef $::parasitics
    read_sdc $::sdc
}

proc report_endpoints {stage pins} {
    foreach pin $pins {
        puts [format "%s %s: setup slack %s, hold slack %s" $stage $pin \
            [get_property [get_pins $pin] slack_max] [get_property [get_pins $pin] slack_min]]
    }
}

# nets found by scripts/eco2_nets.py, whose proofs must have passed
set table [file dirname $::env(FLOW_OUTPUT)]/eco2_nets/nets.txt
if {![file exists $table]} {
    fail "no net table at $table"
}
set stream [open $table]
set found {}
foreach line [split [read $stream] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} {
        continue
    }
    lassign $line subchannel role value
    dict set found $subchannel $role $value
}
close $stream
if {[dict size $found] != $partitions} {
    fail "the net table has [dict size $found] subchannels, not $partitions"
}

extract
report_stage eco2_before
set nets_before {}
foreach net [$block getNets] {
    dict set nets_before [$net getName] [net_pins $net]
}
set cells_before [llength [$block getInsts]]

# logic change
# Each subchannel's cfg_enable loads ctrl_enable || init_complete || (start && cfg_enable) ||
# !line_empty while quiet, and init_complete takes ctrl_enable as a fourth term, from nets that the
# top already carries, on four spare cells of the subchannel's group:
#   busy_or     NAND2 (!ctrl_enable, line_empty)              ctrl_enable || !line_empty
#   held_aoi    AOI21 (start, cfg_enable; busy_or)            none of those
#   enable_nand NAND2 (held_aoi, !init_complete)              the new load term, at the enable gate
#   written_and AO22 (cfg_enable, ctrl_enable; tie, tie)      cfg_enable && ctrl_enable, at the init gate
# start, the decoder's first-phase term, comes in one gate before the enable gate, because the
# accept term that follows it arrives about 400 ps later and has no slack for three more gates.
global_route -start_incremental
set endpoints {}
set used {}
dict for {subchannel roles} $found {
    foreach role {ctrl_enable_n init_complete_n ctrl_enable cfg_enable start line_empty tie \
            busy_or held_aoi enable_nand written_and enable_gate init_gate} {
        if {![dict exists $roles $role]} {
            fail "subchannel $subchannel: no $role in the net table"
        }
    }
    set tie [dict get $roles tie]
    lassign [split [dict get $roles enable_gate] /] enable_gate enable_pin
    lassign [split [dict get $roles init_gate] /] init_gate init_pin
    if {[pin_net $enable_gate $enable_pin] ne [dict get $roles ctrl_enable]} {
        fail "subchannel $subchannel: $enable_gate/$enable_pin is not on [dict get $roles ctrl_enable]"
    }
    if {[pin_net $init_gate $init_pin] ne [dict get $roles cfg_enable]} {
        fail "subchannel $subchannel: $init_gate/$init_pin is not on [dict get $roles cfg_enable]"
    }
    foreach role {busy_or held_aoi enable_nand written_and} {
        set inst [find_inst [dict get $roles $role]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getNet] getName] ne $tie} {
                fail "spare [$inst getName] has [[$iterm getMTerm] getName] off $tie"
            }
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                fail "spare [$inst getName] already drives [[$iterm getNet] getName]"
            }
        }
        $inst setDoNotTouch 0
        lappend used $inst
    }
    [find_net $tie] setDoNotTouch 0

    set busy_or [dict get $roles busy_or]
    set held_aoi [dict get $roles held_aoi]
    set enable_nand [dict get $roles enable_nand]
    set written_and [dict get $roles written_and]
    foreach name {busy held load written} {
        set $name eco2_subchannel_${subchannel}_$name
        odb::dbNet_create $block [set $name]
    }
    connect $busy_or A [dict get $roles ctrl_enable_n]
    connect $busy_or B [dict get $roles line_empty]
    connect $busy_or Y $busy
    connect $held_aoi A1 [dict get $roles start]
    connect $held_aoi A2 [dict get $roles cfg_enable]
    connect $held_aoi B $busy
    connect $held_aoi Y $held
    connect $enable_nand A $held
    connect $enable_nand B [dict get $roles init_complete_n]
    connect $enable_nand Y $load
    connect $written_and A1 [dict get $roles cfg_enable]
    connect $written_and A2 [dict get $roles ctrl_enable]
    connect $written_and Y $written
    connect $enable_gate $enable_pin $load
    connect $init_gate $init_pin $written

    [find_net $tie] setDoNotTouch 1
    lappend endpoints "subch\[$subchannel\].u_regs.cfg_enable\$_DFFE_PP_/D" "subch\[$subchannel\].u_regs.init_complete\$_DFF_P_/D"
}
foreach inst $used {
    $inst setDoNotTouch 1
}
if {[llength [$block getInsts]] != $cells_before} {
    fail "the cell count changed from $cells_before to [llength [$block getInsts]]"
}
puts "eco2: [llength $used] spare cells used, no cell added, removed or moved"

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
puts "eco2: [llength $rerouted] nets to route again: [lsort $rerouted]"
global_route -end_incremental
detailed_route -output_drc $reports/eco2_drc.rpt -verbose 1
set stream [open $reports/eco2_drc.rpt]
set markers [read $stream]
close $stream
set violations [regexp -all -line {^\s*violation type:} $markers]
if {$violations == 0 && [string trim $markers] ne ""} {
    fail "eco2_drc.rpt has markers in a form this script does not count"
}
puts "router violations: $violations"

check_placement -verbose
if {[llength [$block getInsts]] != $cells_before} {
    fail "the cell count changed from $cells_before to [llength [$block getInsts]]"
}
extract
report_endpoints "eco2 routed" $endpoints
report_stage eco2
check_supplies
save_stage
write_verilog $::env(FLOW_OUTPUT).v
