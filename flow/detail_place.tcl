source flow/open.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set reports [file dirname $::env(FLOW_OUTPUT)]/reports
file mkdir $reports
report_checks -path_delay max -group_path_count $report_paths -fields {slew capacitance fanout} \
    > $reports/setup_$corner.txt
report_checks -path_delay min -group_path_count $report_paths > $reports/hold_$corner.txt
with_output_to_variable summary {
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_tns -min
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout
}
puts $summary
set stream [open $reports/summary_$corner.txt w]
puts $stream $summary
close $stream

check_endpoints
check_macros
check_supplies
save_stage
write_verilog $::env(FLOW_OUTPUT).v
