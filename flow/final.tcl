source flow/open.tcl

filler_placement $filler_masters
global_connect
check_placement -verbose

# rows left open
set row_width {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict incr row_width [$box yMin] [$box dx]
}
set cell_width {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        dict incr cell_width [[$inst getBBox] yMin] [[$inst getMaster] getWidth]
    }
}
set open_rows 0
dict for {y width} $row_width {
    if {![dict exists $cell_width $y] || [dict get $cell_width $y] < $width} {
        incr open_rows
    }
}
puts "rows not filled: $open_rows of [dict size $row_width]"
if {$open_rows > 0} {
    fail "$open_rows rows are not filled"
}

check_supplies
save_stage
write_verilog $::env(FLOW_OUTPUT).v
