set design $::env(DESIGN)
source flow/$design/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7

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
read_def $::env(DEF)

set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] / [[ord::get_db_block] getDbUnitsPerMicron]}]
# cells and macros, without the supply nets over them, of the whole die or of AREA (microns)
set area {}
if {[info exists ::env(AREA)] && $::env(AREA) ne ""} {
    set area [list -area $::env(AREA)]
    set width [expr {[lindex $::env(AREA) 2] - [lindex $::env(AREA) 0]}]
}
# only the nets named in HIGHLIGHT keep their wires, in this copy of the layout
if {[info exists ::env(HIGHLIGHT)] && $::env(HIGHLIGHT) ne ""} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getName] ni $::env(HIGHLIGHT) && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
save_image -display_option {Nets/Power false} -display_option {Nets/Ground false} {*}$area \
    -width [expr {min(4000, int(($area eq {} ? 20 : 60) * $width))}] $::env(IMAGE)
