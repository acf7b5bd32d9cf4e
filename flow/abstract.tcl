source flow/open.tcl

set folder $::env(ABSTRACT_DIR)
file mkdir $folder
if {[info exists ::env(WRITE_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}

estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner $folder/${design}_$corner.lib
