source flow/open.tcl

set reports [file dirname $::env(FLOW_OUTPUT)]/reports
file mkdir $reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# routed parasitics of this corner alone
set parasitics $::env(FLOW_OUTPUT).spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $parasitics
read_spef $parasitics
read_sdc $sdc
report_stage eco_${corner}_before

# hold padding
# Only the hold buffer may be used, as in the repairs before routing.
set others {}
foreach cell [get_lib_cells -quiet */BUF*] {
    set name [get_name $cell]
    if {$name ne $hold_buffer && $name ni $barred && $name ni $others} {
        lappend others $name
    }
}
set_dont_use $others
set cells_before [$block getInsts]
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {[$iterm getInst] getName}]]
}
set nets_before {}
foreach net [$block getNets] {
    dict set nets_before [$net getName] [net_pins $net]
}
global_route -start_incremental

# slew and load on the routed wires
# On the first tops of release 1.5 two repeaters of the band's long nets read 320.1 and 322.8 ps
# at SS against 320 ps, where the routed wire ran longer than the global route's estimate. The
# slow corner's stage therefore repairs slew and load once more on its own extraction, with 5% of
# margin for the new wires, and its buffers are placed and routed with the hold buffers below.
if {$corner eq "slow"} {
    unset_dont_use $others
    unset_case_analysis [get_ports $scan_enable]
    repair_design -slew_margin 5
    set_case_analysis 0 [get_ports $scan_enable]
    set_dont_use $others
}

# With eco_slow_setup set, the slow corner's stage writes each endpoint's setup slack, and the
# faster corners' stages bound their chains by it and pass it on less what they spent (trial T18r
# of the record Top layout of release 1.3). Release 1.3 leaves it unset.
set slow_setup_file $reports/eco_slow_setup.tsv
set bound_by_slow [expr {[info exists eco_slow_setup] && $eco_slow_setup}]
if {$bound_by_slow && $corner ne "slow"} {
    read_slow_setup $slow_setup_file
    puts "eco $corner: slow-corner setup of [dict size $::slow_setup] endpoints read"
}
unset_case_analysis [get_ports $scan_enable]
pad_hold $eco_hold_margin {}

# Sign-off picks the port budgets' reference register on its own extraction, and on T18n and T18o
# its hold at FF on paths from the input ports read up to 10 ps below the flow's. Where the
# settings give them a margin of their own, those paths are padded to it.
if {[info exists eco_port_hold_margin]} {
    pad_hold $eco_port_hold_margin {} [all_inputs]
}
set_case_analysis 0 [get_ports $scan_enable]
unset_dont_use $others
if {$bound_by_slow} {
    if {$corner eq "slow"} {
        write_slow_setup $slow_setup_file
    } else {
        write_slow_setup_dict $slow_setup_file
    }
}
set added [expr {[llength [$block getInsts]] - [llength $cells_before]}]
puts "eco $corner: $added buffers"

# placement and wiring of the new buffers
# Every cell that stood before is locked while the new ones are legalized, and the nets whose pins
# changed lose their wires, so that the router joins them again and leaves the rest as it was.
if {$added > 0} {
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

    set changed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr changed
        }
    }
    puts "eco $corner: $changed nets to route again"
}
global_route -end_incremental
if {$added > 0} {
    detailed_route -output_drc $reports/eco_${corner}_drc.rpt -verbose 1
    set stream [open $reports/eco_${corner}_drc.rpt]
    set markers [read $stream]
    close $stream
    set violations [regexp -all -line {^\s*violation type:} $markers]
    if {$violations == 0 && [string trim $markers] ne ""} {
        fail "eco_${corner}_drc.rpt has markers in a form this script does not count"
    }
    puts "router violations: $violations"

    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $parasitics
    read_spef $parasitics
    read_sdc $sdc
}
report_stage eco_$corner
check_supplies
save_stage
