source flow/open.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

buffer_ports -buffer_cell $port_buffer
repair_design
global_connect

report_worst_slack -max
report_tns
check_supplies placing
save_stage
