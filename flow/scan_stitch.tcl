proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

# The clock of a register is the port that its clock pin reaches back through buffers,
# inverters and clock gates.
proc clock_root {net} {
    if {[dict exists $::clock_roots $net]} {
        return [dict get $::clock_roots $net]
    }
    set root {}
    set driver [net_driver $net]
    if {[lindex $driver 0] eq "port"} {
        set root [lindex $driver 1]
    } elseif {[lindex $driver 0] eq "pin"} {
        set inst [[lindex $driver 1] getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set root [clock_root [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set root [clock_root [[$inst getFirstInput] getNet]]
        }
    }
    dict set ::clock_roots $net $root
    return $root
}

# A first synchronizer stage takes its D from another clock's register or from an
# asynchronous input, through buffers and inverters at most.
proc first_sync_stage {flop clock} {
    set net [[$flop findITerm D] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {[lindex $driver 0] eq "port"} {
            return [expr {[lindex $driver 1] in $::asynchronous_inputs}]
        }
        if {[lindex $driver 0] ne "pin"} {
            return 0
        }
        set inst [[lindex $driver 1] getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
            return [expr {[clock_root [[$inst findITerm CLK] getNet]] ne $clock}]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return 0
        }
        set net [[$inst getFirstInput] getNet]
    }
    return 0
}

proc drives_port {flop} {
    set net [[$flop findITerm QN] getNet]
    return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

set clock_roots [dict create]
if {![info exists asynchronous_inputs]} {
    set asynchronous_inputs {}
}

set flops_by_clock [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    dict lappend flops_by_clock $clock $inst
}
foreach clock [dict keys $flops_by_clock] {
    puts "scan flops on [expr {$clock eq {} ? {no clock port} : $clock}]: [llength [dict get $flops_by_clock $clock]]"
}

set enable_net [[$block findBTerm $scan_enable] getNet]
set stitched 0
foreach {clock count first} $scan_chains {
    if {![dict exists $flops_by_clock $clock]} {
        fail "no scan flops on $clock"
    }

    # columns of equal flop count, west to east
    set flops {}
    foreach inst [dict get $flops_by_clock $clock] {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    dict unset flops_by_clock $clock
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]

    for {set column 0} {$column < $count} {incr column} {
        set begin [expr {$column * $total / $count}]
        set end [expr {($column + 1) * $total / $count}]
        set members [lrange $flops $begin [expr {$end - 1}]]

        # south along the west half, back north along the east half
        set half [expr {[llength $members] / 2}]
        set down [lsort -integer -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
        set up [lsort -integer -increasing -index 2 [lrange $members $half end]]
        set order [concat $down $up]

        # A column much wider than scan_strip_width would cross its whole width at every step, so it
        # is walked east in strips of that width instead, south and north in turn.
        set west [lindex $members 0 1]
        set east [lindex $members end 1]
        if {[info exists scan_strip_width] && [microns [expr {$east - $west}]] > 2 * $scan_strip_width} {
            set strip_width [$block micronsToDbu $scan_strip_width]
            set strips [dict create]
            foreach item $members {
                dict lappend strips [expr {([lindex $item 1] - $west) / $strip_width}] $item
            }
            set order {}
            set south 1
            foreach strip [lsort -integer [dict keys $strips]] {
                set items [dict get $strips $strip]
                lappend order {*}[lsort -integer [expr {$south ? "-decreasing" : "-increasing"}] -index 2 $items]
                set south [expr {!$south}]
            }
        }
        set chain {}
        foreach item $order {
            lappend chain [lindex $item 0]
        }

        # Flops clocked apart from the rest, such as early capture registers, follow one another in
        # the chain where its walk meets the first of them, so that only the last of them launches
        # into a flop of the common tree.
        if {[info exists scan_groups]} {
            foreach pattern $scan_groups {
                set members [lsearch -all -inline -regexp [lmap flop $chain {string map {\\ {}} [$flop getName]}] $pattern]
                if {[llength $members] < 2} {
                    continue
                }
                set start [lsearch -exact [lmap flop $chain {string map {\\ {}} [$flop getName]}] [lindex $members 0]]
                set group {}
                set rest {}
                foreach flop $chain {
                    if {[string map {\\ {}} [$flop getName]] in $members} {
                        lappend group $flop
                    } else {
                        lappend rest $flop
                    }
                }
                set chain [concat [lrange $rest 0 [expr {$start - 1}]] $group [lrange $rest $start end]]
            }
        }

        # The last flop drives scan_out, so it must be neither a first synchronizer stage
        # nor a flop that already drives a port.
        for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
            set flop [lindex $chain $last]
            if {![first_sync_stage $flop $clock] && ![drives_port $flop]} {
                break
            }
        }
        if {$last < 0} {
            fail "chain [expr {$first + $column}] has no flop that can drive scan_out"
        }
        set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

        set index [expr {$first + $column}]
        set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
        foreach flop $chain {
            [$flop findITerm SI] connect $previous
            [$flop findITerm SE] connect $enable_net
            set output [$flop findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "[$flop getName]_scan_q"]
            }
            set previous [$output getNet]
        }

        # scan_out comes from the RTL tied low: drop the tie and join the port to the last flop
        set port [$block findBTerm "scan_out\[$index\]"]
        set tied [$port getNet]
        foreach iterm [$tied getITerms] {
            set tie [$iterm getInst]
            $iterm disconnect
            if {[regexp {^TIE} [[$tie getMaster] getName]]} {
                set other 0
                foreach pin [$tie getITerms] {
                    if {[$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] ni {POWER GROUND}} {
                        incr other
                    }
                }
                if {$other == 0} {
                    odb::dbInst_destroy $tie
                }
            }
        }
        $port disconnect
        odb::dbNet_destroy $tied
        $port connect $previous
        puts "scan chain $index: $clock, [llength $chain] flops"
        incr stitched [llength $chain]
    }
}
foreach clock [dict keys $flops_by_clock] {
    fail "[llength [dict get $flops_by_clock $clock]] scan flops on [expr {$clock eq {} ? {no clock port} : $clock}] have no chain"
}
puts "scan stitch: $stitched flops"
