# Loads are split in halves across the longer side of their box until a group is small enough
# for one buffer, which is placed at the group's centre. The buffer inputs are then grouped the
# same way, level by level, until the port drives few enough.
proc split_loads {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs {}
    set ys {}
    foreach load $loads {
        lappend xs [lindex $load 1]
        lappend ys [lindex $load 2]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -real -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_loads [lrange $sorted $half end] $limit]]
}

set port [$block findBTerm $scan_enable]
set level 0
while 1 {
    set net [$port getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set xy [$iterm getAvgXY]
            if {[lindex $xy 0]} {
                lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
                    [microns [lindex $xy 1]] [microns [lindex $xy 2]]]
            }
        }
    }
    if {[llength $loads] <= $scan_enable_fanout} {
        break
    }
    set groups [split_loads $loads $scan_enable_fanout]
    set group_index 0
    foreach group $groups {
        set x 0.0
        set y 0.0
        set pins {}
        foreach load $group {
            lappend pins [lindex $load 0]
            set x [expr {$x + [lindex $load 1]}]
            set y [expr {$y + [lindex $load 2]}]
        }
        set count [llength $group]
        insert_buffer -buffer_cell $scan_enable_buffer -load_pins [get_pins $pins] \
            -location [list [expr {$x / $count}] [expr {$y / $count}]] \
            -buffer_name scan_enable_l${level}_$group_index -net_name scan_enable_l${level}_$group_index
        incr group_index
    }
    puts "scan enable tree: level $level, $group_index buffers for [llength $loads] loads"
    incr level
}
puts "scan enable tree: $level levels, port fanout [llength $loads]"
