set setting [dict merge {threads 8 effort medium params {} blackbox {} block_libs {} sdc_dir {}} $argv]
set top [dict get $setting top]
set out [dict get $setting out]
file mkdir $out/result

set_thread_count [dict get $setting threads]

# libraries
read_liberty [dict get $setting libs]
foreach view [dict get $setting block_libs] {
    read_liberty $view
}
read_liberty [dict get $setting macro_libs]
read_lef [dict get $setting lefs]

# approved cells
set barred {}
set list [open [dict get $setting dont_use]]
foreach line [split [read $list] \n] {
    set name [string trim $line]
    if {$name ne "" && ![string match #* $name]} {
        lappend barred $name
    }
}
close $list
# DFFHQx4 has no scan twin, so the scan swap after the floorplan could not replace it.
lappend barred DFFHQx4_ASAP7_75t_*
set_dont_use -quiet $barred

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# design
set words {}
foreach parameter [dict get $setting params] {
    lappend words -parameter $parameter
}
foreach module [dict get $setting blackbox] {
    lappend words -blackbox $module
}
read_rtl -top $top {*}$words [dict get $setting rtl]

if {[dict get $setting sdc_dir] ne ""} {
    read_sdc -read_dir [dict get $setting sdc_dir] [dict get $setting sdc]
} else {
    read_sdc [dict get $setting sdc]
}

synthesize -effort [dict get $setting effort] -stages $out/result/stages

# results
write_netlist $out/result/$top.v
write_register_record $out/result/$top.registers.tsv
write_reference -findings $out/result/reference.findings $out/result/reference.v

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 40 > $out/paths.txt
report_checks -path_count 400 -format end > $out/endpoints.txt
report_cell_usage > $out/cell_usage.txt
report_check_types > $out/design_rules.txt

# cell counts
# Buffers and ties are left out of the logic count, as the sign-off size check counts it.
set count [dict create all 0 buffers 0 ties 0 inverters 0 flops 0 latches 0 clock_gates 0 macros 0 blocks 0 slvt 0 lvt 0 rvt 0]
set area [dict create all 0.0 macros 0.0 flops 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr count all
    set size [get_property $cell area]
    if {$size eq ""} {
        dict incr count blocks
        continue
    }
    dict set area all [expr {[dict get $area all] + $size}]
    if {[get_property $cell is_macro]} {
        dict incr count macros
        dict set area macros [expr {[dict get $area macros] + $size}]
        continue
    }
    switch -glob -- $master {
        *_ASAP7_75t_SL { dict incr count slvt }
        *_ASAP7_75t_L { dict incr count lvt }
        *_ASAP7_75t_R { dict incr count rvt }
    }
    if {[get_property $cell is_buffer]} {
        dict incr count buffers
    } elseif {[get_property $cell is_inverter]} {
        dict incr count inverters
    }
    switch -glob -- $master {
        TIE* { dict incr count ties }
        ICG* { dict incr count clock_gates }
        DFF* - SDF* {
            dict incr count flops
            dict set area flops [expr {[dict get $area flops] + $size}]
        }
        DHL* - DLL* { dict incr count latches }
    }
}
set standard [expr {[dict get $count all] - [dict get $count macros] - [dict get $count blocks]}]
set logic [expr {[dict get $count all] - [dict get $count buffers] - [dict get $count ties]}]
set summary [open $out/counts.txt w]
foreach {label value} [list \
        cells [dict get $count all] \
        logic_cells $logic \
        standard_cells $standard \
        buffers [dict get $count buffers] \
        inverters [dict get $count inverters] \
        ties [dict get $count ties] \
        flops [dict get $count flops] \
        latches [dict get $count latches] \
        clock_gates [dict get $count clock_gates] \
        macros [dict get $count macros] \
        blocks [dict get $count blocks] \
        slvt_cells [dict get $count slvt] \
        lvt_cells [dict get $count lvt] \
        rvt_cells [dict get $count rvt] \
        slvt_share_pct [format %.1f [expr {100.0 * [dict get $count slvt] / max(1, $standard)}]] \
        area_um2 [format %.1f [dict get $area all]] \
        standard_area_um2 [format %.1f [expr {[dict get $area all] - [dict get $area macros]}]] \
        flop_area_um2 [format %.1f [dict get $area flops]] \
        worst_slack_ps [format %.1f [worst_slack -max]] \
        total_negative_slack_ps [format %.1f [total_negative_slack -max]]] {
    puts $summary [format "%-24s %s" $label $value]
    puts [format "%-24s %s" $label $value]
}
close $summary
