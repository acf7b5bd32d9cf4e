source flow/open.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# ports wired straight to a partition
# The analog ports abut their partition pins and the read data crosses only the band, so these
# nets keep a bare wire: a port buffer could stand only in the band, up to 90 um away.
set straight 0
foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] == 1 && [llength $iterms] == 1 && [[[[lindex $iterms 0] getInst] getMaster] isBlock]} {
        $net setDoNotTouch 1
        incr straight
    }
}
puts "ports wired to partitions: $straight"

buffer_ports -buffer_cell $port_buffer
repair_design
global_connect

report_worst_slack -max
report_tns
check_supplies placing
save_stage
