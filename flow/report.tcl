source flow/open.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set views $::env(VIEWS_DIR)
file mkdir $views
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# The port budgets' reference register is chosen again on the extracted wires.
read_sdc $sdc
if {[info exists ::env(WRITE_SDC)]} {
    write_sdc $views/$design.sdc
}

report_stage final
