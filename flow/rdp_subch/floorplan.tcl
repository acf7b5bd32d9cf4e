source flow/open.tcl

# outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set db [ord::get_db]
set site [[$db findMaster $tap_master] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set tap_area [expr {[microns [[$db findMaster $tap_master] getWidth]] * $row_height}]

# Taps depend on the outline, so the core is sized twice: first without them, then with the
# taps that the first outline needs. A frozen core size replaces the derived one.
set tap_count 0
foreach pass {1 2} {
    set core_area [expr {($cell_area + $macro_area + $tap_count * $tap_area) / $utilization}]
    set core_height [expr {ceil(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
    set core_width [expr {ceil($aspect_ratio * $core_height / $site_width) * $site_width}]
    if {[info exists core_size]} {
        lassign $core_size core_width core_height
    }
    set rows [expr {round($core_height / $row_height)}]
    set tap_count [expr {$rows * (int($core_width / $tap_distance) + 2)}]
}
set core_area [expr {$core_width * $core_height}]
set starting_utilization [expr {($cell_area + $macro_area + $tap_count * $tap_area) / $core_area}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

puts "outline: synthesized cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"
puts "outline: about $tap_count taps of [format %.4f $tap_area] um2, [format %.1f [expr {$tap_count * $tap_area}]] um2"
puts "outline: core [format %.1f $core_area] um2 at [format %.2f [expr {100 * $starting_utilization}]]% and aspect [format %.3f [expr {$core_width / $core_height}]]"
puts "outline: core [format %.3f $core_width] x [format %.3f $core_height] um ($rows rows)"
puts "outline: die [format %.3f $die_width] x [format %.3f $die_height] um, margin $core_margin um"

initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# scan flops
source flow/scan_swap.tcl

set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set scan_area [expr {$scan_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
puts "outline: cells with scan flops [format %.1f $scan_area] um2, utilization [format %.1f [expr {100 * ($scan_area + $macro_area + $tap_count * $tap_area) / ($core_width * $core_height)}]]%"

save_stage
