# spare cell groups
# Each group stands in one row, abutted, with a tie cell that holds every input low. Groups go to
# the row at spare_row_height of the band, at the centre of each subchannel's unit region and on
# both sides of the APB interface, on the first free stretch east of that point.
set db [ord::get_db]
set band [lindex [[$block findRegion subchannel_0] getBoundaries] 0]
set spare_row_y [microns [expr {[$band yMin] + $spare_row_height * ([$band yMax] - [$band yMin])}]]

set group_places {}
for {set index 0} {$index < $partitions} {incr index} {
    set box [lindex [[$block findRegion subchannel_$index] getBoundaries] 0]
    lappend group_places subchannel_$index [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set box [lindex [[$block findRegion interface] getBoundaries] 0]
set centre [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
lappend group_places interface_west [expr {$centre - $spare_interface_offset}]
lappend group_places interface_east [expr {$centre + $spare_interface_offset}]

set row NULL
foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {$row eq "NULL" || abs([microns [$box yMin]] - $spare_row_y) < abs([microns [[$row getBBox] yMin]] - $spare_row_y)} {
        set row $candidate
    }
}
set row_box [$row getBBox]
set site_width [[$row getSite] getWidth]

proc row_blocked {row_box left right} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin] && [$box xMin] < $right && [$box xMax] > $left} {
            return [$box xMax]
        }
    }
    return 0
}

set masters [concat [list $spare_tie] $spare_cells]
set group_width 0
foreach name $masters {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        fail "spare cell $name is not in the library"
    }
    if {$name in $barred} {
        fail "spare cell $name is not on the approved list"
    }
    incr group_width [$master getWidth]
}

set report {}
set spare_count 0
set spare_insts {}
set spare_nets {}
foreach {group x} $group_places {
    set left [expr {[$row_box xMin] + (([$block micronsToDbu $x] - [$row_box xMin]) / $site_width) * $site_width}]
    while {[set blocked [row_blocked $row_box $left [expr {$left + $group_width}]]] > 0} {
        set left [expr {[$row_box xMin] + (($blocked - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
    }

    set tie_net [odb::dbNet_create $block spare_${group}_low]
    lappend spare_nets $tie_net
    set cells {}
    set at $left
    foreach name $masters {
        set master [$db findMaster $name]
        set inst_name [expr {$name eq $spare_tie ? "spare_${group}_tie" : "spare_${group}_[llength $cells]"}]
        set inst [odb::dbInst_create $block $master $inst_name]
        $inst setOrient [$row getOrient]
        $inst setLocation $at [$row_box yMin]
        $inst setPlacementStatus FIRM
        lappend spare_insts $inst
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {$name eq $spare_tie && [$mterm getIoType] eq "OUTPUT"} {
                $iterm connect $tie_net
            } elseif {$name ne $spare_tie && [$mterm getIoType] eq "INPUT"} {
                $iterm connect $tie_net
            }
        }
        if {$name ne $spare_tie} {
            lappend cells $name
            incr spare_count
        }
        incr at [$master getWidth]
    }
    lappend report [format "%s %.3f %.3f %.3f %s" $group [microns $left] [microns [$row_box yMin]] [microns $at] $cells]
}
global_connect
foreach inst $spare_insts {
    $inst setDoNotTouch 1
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}

set reports [file dirname $::env(FLOW_OUTPUT)]/reports
file mkdir $reports
set stream [open $reports/spare_cells.txt w]
puts $stream "# group, x from, y, x to (um), cells"
puts $stream [join $report \n]
close $stream
puts "spare cells: $spare_count in [llength $report] groups, each with a tie cell"
