proc fail {message} {
    puts "FLOW ERROR: $message"
    exit 1
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# The settings as this run used them, for the floorplan check.
proc write_settings {file} {
    set fields {}
    foreach name [lsort $::setting_names] {
        set items {}
        foreach item [set ::$name] {
            lappend items [json_string $item]
        }
        lappend fields "  [json_string $name]: \[[join $items {, }]\]"
    }
    set stream [open $file w]
    puts $stream "\{\n[join $fields ",\n"]\n\}"
    close $stream
}

proc save_stage {} {
    set output $::env(FLOW_OUTPUT)
    file mkdir [file dirname $output]
    write_db $output.odb
    write_def $output.def
    write_settings [file dirname $output]/settings.json
}

proc check_endpoints {} {
    with_output_to_variable report {check_setup -unconstrained_endpoints -no_clock}
    puts $report
    set count 0
    foreach {all number} [regexp -all -inline {There (?:are|is) (\d+) unconstrained} $report] {
        incr count $number
    }
    if {$count > 0} {
        fail "$count unconstrained endpoints"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isPlaced]} {
            fail "macro $name is not placed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            fail "macro $name has orientation [$inst getOrient]"
        }
        set grid [[$block getTech] getManufacturingGrid]
        if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
            fail "macro $name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
                    && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                fail "macros $name and $other overlap"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "macros legal: [expr {[llength $boxes] / 2}]"
}

# Cells off the rails before legalization would show as cut off, so the grid is traced only
# before placement and after legalization.
proc check_supplies {{stage placed}} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open > 0} {
        fail "$open supply pins are unconnected"
    }
    if {$stage ne "placing"} {
        foreach net {VDD VSS} {
            if {[catch {check_power_grid -net $net} message]} {
                fail "power grid of $net: $message"
            }
        }
    }
    puts "supply pins connected"
}
