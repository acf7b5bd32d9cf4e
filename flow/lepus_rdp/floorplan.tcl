source flow/open.tcl

# outline
# The partitions stand in one row on the south edge with plain channels between them, and the band
# above them holds the top's own logic.
set db [ord::get_db]
set partition [$db findMaster [lindex $block_views 0]]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set site [[$db findMaster $tap_master] getSite]
set row_height [microns [$site getHeight]]

set pitch [expr {ceil(($partition_width + $channel_width) / $placement_grid) * $placement_grid}]
set channel [expr {$pitch - $partition_width}]
set side [expr {ceil($side_margin / $placement_grid) * $placement_grid}]
set band_rows [expr {int(floor(($band_height - $top_margin) / $row_height))}]
set die_width [expr {2 * $side + $partitions * $partition_width + ($partitions - 1) * $channel}]
set core_height [expr {$port_strip_height + $partition_height + $band_rows * $row_height}]
set die_height [expr {$core_height + $top_margin}]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set band_area [expr {($die_width - 2 * $side) * $band_rows * $row_height}]
puts "outline: partition [format %.3f $partition_width] x [format %.3f $partition_height] um, channel [format %.3f $channel] um, side [format %.3f $side] um"
puts "outline: port strip [format %.2f $port_strip_height] um under the partitions"
puts "outline: band [format %.2f [expr {$band_rows * $row_height}]] um of rows ($band_rows) and a [format %.2f $top_margin] um margin"
puts "outline: die [format %.3f $die_width] x [format %.3f $die_height] um"
puts "outline: synthesized cells [format %.1f $cell_area] um2 in [format %.1f $band_area] um2 of band, [format %.1f [expr {100 * $cell_area / $band_area}]]%"

initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $side 0 [expr {$die_width - $side}] $core_height]
source $platform/openRoad/make_tracks.tcl

# scan flops
source flow/scan_swap.tcl

save_stage
