set pin_track_pitch 0.048
set pin_track_offset 0.012
set used_tracks(south) {}
set used_tracks(north) {}

proc ports_like {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

proc bus_bits {port first count} {
    set bits {}
    for {set i $first} {$i < $first + $count} {incr i} {
        lappend bits "$port\[$i\]"
    }
    return $bits
}

# Pins keep one free track between them. Each pin takes the free track nearest its target.
proc free_track {edge x} {
    set track [expr {round(($x - $::pin_track_offset) / $::pin_track_pitch)}]
    for {set step 0} {$step < 1000} {incr step} {
        foreach candidate [list [expr {$track + $step}] [expr {$track - $step}]] {
            if {[dict exists $::used_tracks($edge) $candidate]
                    || [dict exists $::used_tracks($edge) [expr {$candidate - 1}]]
                    || [dict exists $::used_tracks($edge) [expr {$candidate + 1}]]} {
                continue
            }
            dict set ::used_tracks($edge) $candidate 1
            return [expr {$::pin_track_offset + $candidate * $::pin_track_pitch}]
        }
    }
    fail "no free pin track near $x on the $edge edge"
}

proc place_row {ports edge left right} {
    set die [[ord::get_db_block] getDieArea]
    set y [expr {$edge eq "south" ? [microns [$die yMin]] : [microns [$die yMax]]}]
    set count [llength $ports]
    set step [expr {($right - $left) / max(1, $count)}]
    set x [expr {$left + $step / 2}]
    foreach port $ports {
        place_pin -pin_name $port -layer $::pin_layer -location [list [free_track $edge $x] $y] \
            -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

proc check_pins_placed {} {
    set open {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            lappend open [$bterm getName]
        }
    }
    if {[llength $open] > 0} {
        fail "[llength $open] ports have no pin, such as [lrange $open 0 4]"
    }
}
