source flow/open.tcl

# rank-store macros
# Macro m holds bits 256m+255..256m of an entry, which the nibbles fill in order, so the macros
# are taken in the order of their names and macro m is placed over third m of the nibbles.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in $macro_masters} {
        lappend macros [$inst getName]
    }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 3} {
    fail "expected three rank-store macros, found [llength $macros]"
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set centre [expr {($core_left + $core_right) / 2}]
set site_width 0.054

# The macro's lower edge sits on a multiple of 2.16 um, where rows (0.27 um) and M4 tracks
# (0.048 um) meet, so that the M4 pins of every macro lie on track.
set macro_height [microns [[[$block findInst [lindex $macros 0]] getMaster] getHeight]]
set macro_width [microns [[[$block findInst [lindex $macros 0]] getMaster] getWidth]]
set macro_bottom [expr {round(($core_top - $north_band - $macro_height) / 2.16) * 2.16}]

# Each macro stands at the outer side of its third, pins towards the third's centre: the west
# one mirrored, the middle one centred and the east one as drawn, pins west.
set index 0
foreach name $macros {
    set third_left [expr {$core_left + $index * $core_width / 3}]
    set third_right [expr {$core_left + ($index + 1) * $core_width / 3}]
    set third_centre [expr {($third_left + $third_right) / 2}]
    if {$third_centre < $centre - 1} {
        set x $third_left
        set orient MY
    } elseif {$third_centre > $centre + 1} {
        set x [expr {$third_right - $macro_width}]
        set orient R0
    } else {
        set x [expr {$third_centre - $macro_width / 2}]
        set orient R0
    }
    set x [expr {round($x / $site_width) * $site_width}]
    set x [expr {max($core_left, min($x, $core_right - $macro_width))}]
    place_macro -macro_name $name -location [list $x $macro_bottom] -orientation $orient
    [$block findInst $name] setPlacementStatus FIRM
    puts "macro $name: third $index, x [format %.3f $x] y [format %.3f $macro_bottom] $orient"
    incr index
}

# keep-outs
# Rows are cut inside the halo at the tap stage. The blockage keeps the placer's first spread
# out of it too.
foreach name $macros {
    set box [[$block findInst $name] getBBox]
    create_blockage -region [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
        [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
}

# hold buffer strips
set buffer [[ord::get_db] findMaster $hold_buffer]
set buffer_area [expr {[microns [$buffer getWidth]] * [microns [$buffer getHeight]]}]
foreach name $macros {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set left [microns [$box xMin]]
    set right [microns [$box xMax]]
    set bottom [microns [$box yMin]]
    set top [microns [$box yMax]]
    if {[$inst getOrient] eq "MY"} {
        set strip [list [expr {$right + $macro_halo}] $bottom [expr {$right + $macro_halo + $hold_strip_width}] $top]
    } else {
        set strip [list [expr {$left - $macro_halo - $hold_strip_width}] $bottom [expr {$left - $macro_halo}] $top]
    }
    create_blockage -region $strip -soft
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    set room [expr {$hold_strip_width * ($top - $bottom) / ($inputs * $buffer_area)}]
    puts "macro hold strip of $name: [format {%.2f %.2f %.2f %.2f} {*}$strip], [format %.1f $room] buffers for each of $inputs inputs"
}

check_macros
save_stage
