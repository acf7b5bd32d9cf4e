source flow/open.tcl

set folder $::env(VIEWS_DIR)
file mkdir $folder
write_verilog -remove_cells [concat $filler_masters $tap_master] $folder/$design.v
write_abstract_lef -bloat_occupied_layers $folder/$design.lef
