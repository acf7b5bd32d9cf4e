source flow/open.tcl

set folder $::env(ABSTRACT_DIR)
file mkdir $folder
if {[info exists ::env(WRITE_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}
if {[info exists ::env(WRITE_NETLIST)]} {
    write_verilog -remove_cells [concat $filler_masters $tap_master] $folder/$design.v
}

# A routed database is extracted, a placed one estimated.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
    set parasitics [file dirname $folder]/parasitics_$corner.spef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $parasitics
    read_spef $parasitics
} else {
    estimate_parasitics -placement
}
read_sdc $sdc
write_timing_model -library_name ${design}_$corner $folder/${design}_$corner.lib
