source flow/open.tcl

set reports [file dirname $::env(FLOW_OUTPUT)]/reports
file mkdir $reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set stream [open $reports/route_drc.rpt]
set markers [read $stream]
close $stream
set violations [regexp -all -line {^\s*violation type:} $markers]
if {$violations == 0 && [string trim $markers] ne ""} {
    fail "route_drc.rpt has markers in a form this script does not count"
}
puts "router violations: $violations"

check_supplies
save_stage
