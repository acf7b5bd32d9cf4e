source flow/open.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# first placement, for the scan order
global_placement -density $place_density

# scan
source flow/scan_stitch.tcl
source flow/scan_enable_tree.tcl
global_connect

if {[info exists long_net_span]} {
    route_long_nets
}

# The top of release 1.3 places its long nets without the timing-driven placer's repeaters, and
# buffers them once, after the port buffers, for slew and load.
if {[info exists timing_driven_placement] && !$timing_driven_placement} {
    global_placement -incremental -density $place_density
} else {
    global_placement -incremental -timing_driven -density $place_density
}

# Cells are legalized here, so that the checks of this stage see cells in rows, clear of the
# keep-outs and on the supply rails.
detailed_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
check_endpoints
check_macros
check_supplies
save_stage
write_verilog $::env(FLOW_OUTPUT).v
