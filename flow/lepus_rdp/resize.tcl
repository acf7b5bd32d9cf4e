source flow/open.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# port buffers
# Every port gets a buffer. Those on nets that meet a partition pin take the partition's own
# port cell and stand at their port: the analog ones in the strip under the partitions, the
# others in the band's top rows.
buffer_ports -buffer_cell $port_buffer

set die [$block getDieArea]
set row_height [[[[ord::get_db] findMaster $tap_master] getSite] getHeight]
set strip_rows [list]
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] <= [$block micronsToDbu [expr {($port_strip_rows + 1) * [microns $row_height]}]]} {
        lappend strip_rows [[$row getBBox] yMin]
    }
}
set strip_rows [lsort -integer -unique $strip_rows]
set partition_buffer [[ord::get_db] findMaster $partition_port_buffer]
set at_partition 0
set index 0
foreach port [$block getBTerms] {
    set iterms [[$port getNet] getITerms]
    if {[llength $iterms] != 1} {
        continue
    }
    set buffer [[lindex $iterms 0] getInst]
    if {[[$buffer getMaster] getName] ne $port_buffer} {
        continue
    }
    set far [expr {[$port getIoType] eq "INPUT" ? [[$buffer findITerm Y] getNet] : [[$buffer findITerm A] getNet]}]
    set partition_pins [lsearch -all -inline -exact [lmap iterm [$far getITerms] {[[$iterm getInst] getMaster] isBlock}] 1]
    if {[llength [$far getITerms]] != 2 || [llength $partition_pins] != 1} {
        continue
    }
    $buffer swapMaster $partition_buffer
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$partition_buffer getWidth] / 2}]
    if {[$box yMin] == [$die yMin]} {
        set y [lindex $strip_rows [expr {$index % [llength $strip_rows]}]]
        incr index
    } else {
        set y [expr {[$die yMax] - $row_height - [$block micronsToDbu $top_margin] - $row_height * ($at_partition % 2)}]
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    incr at_partition
}
puts "port buffers at partition pins: $at_partition, $index in the strip"

# The long nets will be routed on the upper layers, so their repeaters are planned with those
# layers' resistance and capacitance, each class in a repair of its own while the other class is
# left alone. Global routing times every net on its own layers again.
if {[info exists long_net_span]} {
    lassign [route_long_nets] broadcast others
    # With long_net_least_buffer set, these repairs take only buffers of that drive or more, since
    # the wire, not the driver, should set how far a repeater reaches on these layers (trials T18q
    # and T18r of the record Top layout of release 1.3). Release 1.3 leaves it unset.
    set small_buffers {}
    if {[info exists long_net_least_buffer]} {
        foreach cell [get_lib_cells -quiet */BUF*] {
            set name [get_name $cell]
            if {[regexp {^BUFx([0-9]+)} $name -> drive] && $drive < $long_net_least_buffer
                    && $name ni $barred && $name ni $small_buffers} {
                lappend small_buffers $name
            }
        }
    }
    if {[llength $small_buffers] > 0} {
        set_dont_use $small_buffers
    }
    foreach {layer repaired kept} [list $broadcast_net_estimate_layer $broadcast $others $long_net_estimate_layer $others $broadcast] {
        if {[llength $kept] > 0} {
            set_dont_touch [get_nets $kept]
        }
        set_wire_rc -signal -layer $layer
        estimate_parasitics -placement
        repair_design
        if {[llength $kept] > 0} {
            unset_dont_touch [get_nets $kept]
        }
    }
    if {[llength $small_buffers] > 0} {
        unset_dont_use $small_buffers
    }
    source $platform/setRC.tcl
    estimate_parasitics -placement
} else {
    repair_design
}
global_connect

report_worst_slack -max
report_tns
check_supplies placing
save_stage
