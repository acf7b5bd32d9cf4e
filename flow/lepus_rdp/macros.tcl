source flow/open.tcl
source flow/lepus_rdp/partitions.tcl

# partitions
set core [$block getCoreArea]
set die [$block getDieArea]
set side [microns [$core xMin]]
set index 0
set row_top 0.0
foreach inst [partition_order] {
    set width [microns [[$inst getMaster] getWidth]]
    set pitch [expr {ceil(($width + $channel_width) / $placement_grid) * $placement_grid}]
    set x [expr {$side + $index * $pitch}]
    place_macro -macro_name [$inst getName] -location [list $x [expr {[microns [$die yMin]] + $port_strip_height}]] -orientation R0
    $inst setPlacementStatus FIRM
    set row_top [expr {max($row_top, [microns [[$inst getBBox] yMax]])}]
    puts "macro [$inst getName]: subchannel $index, x [format %.3f $x] y [format %.3f $port_strip_height] R0"
    incr index
}

set row_height [microns [[[[ord::get_db] findMaster $tap_master] getSite] getHeight]]

# The channels and the partition row stay free of cells: their rows go, and a blockage keeps
# the placer's first spread out of them. The port strip keeps its rows for the port buffers, from
# the second row up, because the rail on the die's edge gets no vias to the grid.
set strip_bottom [$block micronsToDbu [expr {[microns [$core yMin]] + $row_height}]]
set strip_top [expr {$strip_bottom + [$block micronsToDbu [expr {$port_strip_rows * $row_height}]]}]
set keep [$block micronsToDbu [expr {$row_top + $macro_halo}]]
set removed 0
foreach row [$block getRows] {
    set bottom [[$row getBBox] yMin]
    if {$bottom < $strip_bottom || ($bottom >= $strip_top && $bottom < $keep)} {
        odb::dbRow_destroy $row
        incr removed
    }
}
create_blockage -region [list [microns [$core xMin]] [microns $strip_top] [microns [$core xMax]] [expr {$row_top + $macro_halo}]]
puts "macro row: $removed rows removed from [format %.3f [microns $strip_top]] to [format %.3f [expr {$row_top + $macro_halo}]] um"

# unit regions
# A region takes the registers named by the pattern and, for a partition, the registers that
# drive its inputs directly or through buffers, such as the reset pipeline's leaves.
proc unit_region {name left bottom right top pattern {partition {}}} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$block micronsToDbu $left] [$block micronsToDbu $bottom] \
        [$block micronsToDbu $right] [$block micronsToDbu $top]
    set members {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend members $inst
        }
    }
    if {$partition ne ""} {
        foreach iterm [$partition getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set driver [input_register [$iterm getNet]]
            if {$driver ne "" && [$driver getRegion] eq "NULL" && $driver ni $members} {
                lappend members $driver
            }
        }
    }
    foreach inst $members {
        $region addInst $inst
    }
    puts "macro region $name: [format {%.2f %.2f %.2f %.2f} $left $bottom $right $top], [llength $members] cells"
}

proc input_register {net} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^SDF} $master]} {
            return $driver
        }
        if {![regexp {^(BUF|INV)} $master]} {
            return {}
        }
        set net [[$driver getFirstInput] getNet]
    }
    return {}
}

set band_bottom [expr {$row_top + $macro_halo}]
set band_top [microns [$core yMax]]
set centre [expr {([microns [$core xMin]] + [microns [$core xMax]]) / 2}]
set interface_left [expr {$centre - $interface_width / 2}]
set interface_right [expr {$centre + $interface_width / 2}]
set index 0
foreach inst [partition_order] {
    set middle [expr {([microns [[$inst getBBox] xMin]] + [microns [[$inst getBBox] xMax]]) / 2}]
    set left [expr {$middle - $unit_width / 2}]
    set right [expr {$middle + $unit_width / 2}]
    unit_region subchannel_$index $left $band_bottom $right $band_top [format $unit_pattern $index] $inst
    incr index
}
unit_region interface $interface_left $band_bottom $interface_right $band_top $interface_pattern

# unit logic
# The regions take registers only, and other cells may not enter them, so a unit's own gates would
# ring its region and crowd the wires at its edges. A gate therefore joins a region when every cell
# that it meets on its signal nets is in that region or in none, and a gate on partition k's pins
# counts as meeting region subchannel_k. This repeats until no gate joins.
set partition_regions {}
set index 0
foreach inst [partition_order] {
    dict set partition_regions [$inst getName] [$block findRegion subchannel_$index]
    incr index
}

proc neighbour_regions {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $::unit_logic_fanout} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} {
                continue
            }
            if {[[$neighbour getMaster] isBlock]} {
                set region [dict get $::partition_regions [$neighbour getName]]
            } else {
                set region [$neighbour getRegion]
            }
            if {$region ne "NULL" && $region ni $found} {
                lappend found $region
            }
        }
    }
    return $found
}

set joined 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
            continue
        }
        set regions [neighbour_regions $inst]
        if {[llength $regions] == 1} {
            [lindex $regions 0] addInst $inst
            incr joined
            set changed 1
        }
    }
}
puts "macro regions: $joined gates joined their unit's region"

check_macros
save_stage
