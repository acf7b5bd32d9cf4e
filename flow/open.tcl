set design $::env(DESIGN)
set names_before [info vars]
source flow/$design/settings.tcl
set setting_names {}
foreach name [info vars] {
    if {$name ni $names_before && $name ne "names_before"} {
        lappend setting_names $name
    }
}
foreach name {netlist sdc} {
    if {[info exists ::env([string toupper $name])] && $::env([string toupper $name]) ne ""} {
        set $name $::env([string toupper $name])
    }
}
set corner slow
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
set platform $::env(FLOW_HOME)/platforms/asap7
set dont_use_list build/cells/dont_use.txt
if {[info exists ::env(DONT_USE_LIST)]} {
    set dont_use_list $::env(DONT_USE_LIST)
}
set_thread_count 8

source flow/procs.tcl

# libraries
# A stage that repairs both corners loads them together. Views and reports load one corner each.
set corners $corner
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
    set corner [lindex $corners 0]
}
set liberty {}
foreach name $corners {
    dict set liberty $name [liberty_files $name]
}

if {[info exists ::env(FLOW_INPUT)] && $::env(FLOW_INPUT) ne ""} {
    read_db $::env(FLOW_INPUT)
    read_corner_libraries $liberty
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform/lef/$master.lef
    }
    foreach {master folder} $block_views {
        read_lef $folder/$master.lef
    }
    read_corner_libraries $liberty
    read_verilog $netlist
    link_design $design
}
set block [ord::get_db_block]

# constraints
# Placement times the functional mode as sign-off does, with scan_en held low. The timing views
# and the stages that repair hold set SCAN_ENABLE_FREE, so that scan_en is timed as a port.
set scan_enable_free [expr {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE)}]
if {[info exists ::env(WITHOUT_DRIVING_CELL)]} {
    set without_driving_cell 1
}
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set clock_tree_built 1
}

# Every object query is counted while the constraints are read, so that a constraint naming
# nothing stops the flow instead of passing with a warning.
set unmatched_constraints {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::flow_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::flow_QUERY {*}$args]
        if {[llength $found] == 0} {
            lappend ::unmatched_constraints "QUERY $args"
        }
        return $found
    }]
}
read_sdc $sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename ::flow_$query $query
}
foreach query $unmatched_constraints {
    puts "unmatched constraint: $query"
}
if {[llength $unmatched_constraints] > 0} {
    fail "[llength $unmatched_constraints] constraints in $sdc match nothing"
}

source $platform/setRC.tcl
if {[info exists layer_resistance]} {
    foreach {layer resistance} $layer_resistance {
        set_layer_rc -layer $layer -resistance $resistance
    }
}

# approved cells
if {![file exists $dont_use_list]} {
    fail "no approved cell list at $dont_use_list"
}
set barred {}
set stream [open $dont_use_list]
foreach line [split [read $stream] \n] {
    set name [string trim $line]
    if {$name ne "" && ![string match #* $name] && [llength [get_lib_cells -quiet */$name]] > 0} {
        lappend barred $name
    }
}
close $stream
set_dont_use $barred

# tool-specific settings, if the tool has any
set hooks tools/flow_hooks.tcl
if {[info exists ::env(FLOW_HOOKS)]} {
    set hooks $::env(FLOW_HOOKS)
}
if {[file exists $hooks]} {
    source $hooks
}
