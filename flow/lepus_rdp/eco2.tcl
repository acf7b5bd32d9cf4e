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
set endpoints {}
dict for {subchannel roles} $found {
    lappend endpoints "subch\[$subchannel\].u_regs.cfg_enable\$_DFFE_PP_/D" "subch\[$subchannel\].u_regs.init_complete\$_DFF_P_/D"
}
report_endpoints "eco2 before" $endpoints
set nets_before {}
foreach net [$block getNets] {
    dict set nets_before [$net getName] [net_pins $net]
}
set cells_before [llength [$block getInsts]]

# logic change
# Each subchannel's cfg_enable loads ctrl_enable || init_complete || (start && cfg_enable) ||
# !line_empty while quiet, and init_complete takes ctrl_enable as a fourth term. Both registers
# keep their next-state gates, whose outputs are taken off the register inputs and joined with the
# new terms on five spare cells of the subchannel's group:
#   busy_or     NAND2 (!init_complete, line_empty)              init_complete || !line_empty
#   held_aoi    AOI21 (start, cfg_enable; busy_or)              none of the new terms
#   next_inv    INV (old next state of cfg_enable)
#   enable_oai  OAI21 (!reset_n, held_aoi; next_inv)            new next state of cfg_enable
#   written_and AO22 (old next state of init_complete, ctrl_enable; tie, tie)
# Only nets that the gates feed are cut, so every net that the change reads keeps its wires and
# gains a branch. start, the decoder's first-phase term, is two gates from the register, because
# the accept term that follows it arrives about 400 ps later and has no slack for more gates.
global_route -start_incremental
set used {}
dict for {subchannel roles} $found {
    foreach role {init_complete_n reset_n_n enable_next ctrl_enable init_next cfg_enable start line_empty tie \
            busy_or held_aoi next_inv enable_oai written_and} {
        if {![dict exists $roles $role]} {
            fail "subchannel $subchannel: no $role in the net table"
        }
    }
    set tie [dict get $roles tie]
    set enable_reg "subch\[$subchannel\].u_regs.cfg_enable\$_DFFE_PP_"
    set init_reg "subch\[$subchannel\].u_regs.init_complete\$_DFF_P_"
    if {[pin_net $enable_reg D] ne [dict get $roles enable_next]} {
        fail "subchannel $subchannel: $enable_reg/D is not on [dict get $roles enable_next]"
    }
    if {[pin_net $init_reg D] ne [dict get $roles init_next]} {
        fail "subchannel $subchannel: $init_reg/D is not on [dict get $roles init_next]"
    }
    foreach role {busy_or held_aoi next_inv enable_oai written_and} {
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
    set next_inv [dict get $roles next_inv]
    set enable_oai [dict get $roles enable_oai]
    set written_and [dict get $roles written_and]
    foreach name {busy held last enable init} {
        set $name eco2_subchannel_${subchannel}_$name
        odb::dbNet_create $block [set $name]
    }
    connect $busy_or A [dict get $roles init_complete_n]
    connect $busy_or B [dict get $roles line_empty]
    connect $busy_or Y $busy
    connect $held_aoi A1 [dict get $roles start]
    connect $held_aoi A2 [dict get $roles cfg_enable]
    connect $held_aoi B $busy
    connect $held_aoi Y $held
    connect $next_inv A [dict get $roles enable_next]
    connect $next_inv Y $last
    connect $enable_oai A1 [dict get $roles reset_n_n]
    connect $enable_oai A2 $held
    connect $enable_oai B $last
    connect $enable_oai Y $enable
    connect $written_and A1 [dict get $roles init_next]
    connect $written_and A2 [dict get $roles ctrl_enable]
    connect $written_and Y $init
    connect $enable_reg D $enable
    connect $init_reg D $init

    [find_net $tie] setDoNotTouch 1
}
foreach inst $used {
    $inst setDoNotTouch 1
}
if {[llength [$block getInsts]] != $cells_before} {
    fail "the cell count changed from $cells_before to [llength [$block getInsts]]"
}
puts "eco2: [llength $used] spare cells used, no cell added, removed or moved"

# wiring
# A net that lost a pin loses its wires, so that the router joins it again. A net that only gained
# pins keeps its wires, and the router adds a branch to it. Every other net stays as it was.
set rerouted {}
set branched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        set lost 0
        if {[dict exists $nets_before $name]} {
            foreach pin [dict get $nets_before $name] {
                if {$pin ni [net_pins $net]} {
                    set lost 1
                }
            }
        }
        if {[dict exists $nets_before $name] && !$lost} {
            lappend branched $name
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend rerouted $name
    }
}
puts "eco2: [llength $rerouted] nets to route again: [lsort $rerouted]"
puts "eco2: [llength $branched] nets to branch: [lsort $branched]"
global_route -end_incremental

# The router reworks long nets anywhere in the die that miss their planned layers, so their plans
# are dropped for this route where the tool's hooks can do so.
if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
    source $::env(ECO_HOOKS)
    set signal_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
            lappend signal_nets [$net getName]
        }
    }
    release_net_routing $signal_nets
}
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
