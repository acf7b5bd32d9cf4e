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

proc liberty_files {corner} {
    set tag [dict get {slow SS fast FF typical TT} $corner]
    set folder $::platform/lib/NLDM
    set files {}
    foreach vt {RVT LVT SLVT} {
        lappend files \
            $folder/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            $folder/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            $folder/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
            $folder/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
            $folder/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach master $::macro_masters {
        lappend files $folder/$master.lib
    }
    foreach {master folder} $::block_views {
        lappend files $folder/${master}_$corner.lib
    }
    return $files
}

proc read_corner_libraries {liberty} {
    if {[dict size $liberty] > 1} {
        define_corners {*}[dict keys $liberty]
        dict for {corner files} $liberty {
            foreach file $files {
                read_liberty -corner $corner $file
            }
        }
        return
    }
    foreach file [lindex $liberty 1] {
        read_liberty $file
    }
}

# Paths, limits and a summary of each loaded corner, in the stage's reports folder. Limits are
# read with scan_en free, as sign-off reads them.
proc report_stage {stage} {
    set reports [file dirname $::env(FLOW_OUTPUT)]/reports
    file mkdir $reports
    set summary {}
    foreach corner $::corners {
        set scene [expr {[llength $::corners] > 1 ? [list -scenes $corner] : {}}]
        report_checks -path_delay max -group_path_count $::report_paths {*}$scene \
            -fields {slew capacitance fanout} > $reports/${stage}_setup_$corner.txt
        report_checks -path_delay min -group_path_count $::report_paths {*}$scene \
            -fields {slew capacitance fanout} > $reports/${stage}_hold_$corner.txt
        unset_case_analysis [get_ports $::scan_enable]
        with_output_to_variable checks {
            report_check_types -max_slew -max_capacitance -max_fanout -violators {*}$scene
        }
        set_case_analysis 0 [get_ports $::scan_enable]
        set stream [open $reports/${stage}_limits_$corner.txt w]
        puts $stream $checks
        close $stream
        set setup [worst_slack_of $reports/${stage}_setup_$corner.txt]
        set hold [worst_slack_of $reports/${stage}_hold_$corner.txt]
        set limits [regexp -all {\(VIOLATED\)} $checks]
        lappend summary "$stage $corner: worst setup slack $setup, worst hold slack $hold, limit violations $limits"
    }
    with_output_to_variable totals {
        report_tns
        report_tns -min
        report_clock_skew
        report_clock_latency
        report_design_area
    }
    lappend summary $totals
    set stream [open $reports/${stage}_summary_[join $::corners _].txt w]
    puts $stream [join $summary \n]
    close $stream
    puts [join $summary \n]
}

# The report lists each path group in turn, so the worst slack is the least of all groups'.
proc worst_slack_of {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set slacks [regexp -all -inline {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text]
    if {[llength $slacks] == 0} {
        return none
    }
    return [tcl::mathfunc::min {*}[lmap {all slack} $slacks {set slack}]]
}

# Slew and load are repaired with scan_en free, since sign-off reads them on its tree in every
# mode, and the port got no buffer under case analysis. Setup is repaired in the functional mode,
# with scan_en held low as the constraints hold it. Hold is repaired with scan_en free again, so
# that shift paths are padded too.
# The kit's delay cells are below unit drive and not approved, so hold is padded with one
# unit-drive buffer: every other approved buffer is barred meanwhile.
proc repair_corners {} {
    set scan_enable [get_ports $::scan_enable]
    unset_case_analysis $scan_enable
    repair_design
    set_case_analysis 0 $scan_enable
    if {!([info exists ::setup_repair_when_missed] && $::setup_repair_when_missed)} {
        repair_timing -setup -setup_margin $::setup_margin
    } elseif {[sta::worst_slack -max] < $::setup_margin} {
        repair_timing -setup -setup_margin $::setup_margin {*}$::failing_path_repair
    }

    set others {}
    foreach cell [get_lib_cells -quiet */BUF*] {
        set name [get_name $cell]
        if {$name ne $::hold_buffer && $name ni $::barred && $name ni $others} {
            lappend others $name
        }
    }
    set_dont_use $others
    unset_case_analysis $scan_enable
    if {[info exists ::hold_padding] && $::hold_padding} {
        pad_hold $::hold_margin $::padding_parasitics
    } else {
        repair_timing -hold -hold_margin $::hold_margin
    }
    set_case_analysis 0 $scan_enable
    unset_dont_use $others
}

# At the top, the router's hold repair put thousands of buffers on partition outputs whose paths
# met hold, and stopped at its buffer limit. The top therefore pads each failing endpoint itself,
# with a chain of hold buffers right in front of the pin, in rounds until every loaded corner meets
# the margin. Scan-enable pins are left alone, because scan_en is a constant in both of sign-off's
# modes, and a chain never takes more setup slack than the endpoint has to spare.
# Where ::slow_setup holds an endpoint's setup slack at the slow corner (read_slow_setup), the
# spare slack is the lesser of that and the loaded corner's, and each chain's cost is taken off it.
proc pad_hold {margin estimate {from {}}} {
    set block [ord::get_db_block]
    set inserted 0
    set skipped {}
    set start [expr {[llength $from] > 0 ? [list -from $from] : {}}]
    for {set round 1} {$round <= $::hold_padding_rounds} {incr round} {
        set chains 0
        foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                -slack_max $margin {*}$start] {
            set pin [get_property $path endpoint]
            if {[get_property $pin direction] ne "input" || [get_name [get_property $pin liberty_port]] eq "SE"} {
                continue
            }
            set count [expr {int(ceil(($margin - [get_property $path slack]) / $::hold_buffer_step))}]
            set setup [get_property $pin slack_max]
            set name [get_full_name $pin]
            if {[info exists ::slow_setup] && [dict exists $::slow_setup $name]} {
                set setup [expr {min($setup, [dict get $::slow_setup $name])}]
            }
            set spare [expr {int(floor(($setup - $::setup_margin) / $::hold_buffer_setup_cost))}]
            if {$spare < $count} {
                lappend skipped [get_full_name $pin]
                set count $spare
            }
            set count [expr {min($count, $::hold_buffer_chain)}]
            set iterm [$block findITerm [get_full_name $pin]]
            lassign [$iterm getAvgXY] found x y
            for {set index 0} {$index < $count} {incr index} {
                set inst [insert_buffer -buffer_cell $::hold_buffer -load_pins $pin \
                    -location [list [microns $x] [microns $y]] -buffer_name hold_pad -net_name hold_pad]
                set region [[$iterm getInst] getRegion]
                if {$region ne "NULL"} {
                    $region addInst [$block findInst [get_full_name $inst]]
                }
                incr inserted
            }
            if {$count > 0} {
                incr chains
                if {[info exists ::slow_setup] && [dict exists $::slow_setup $name]} {
                    dict set ::slow_setup $name [expr {[dict get $::slow_setup $name] - $count * $::hold_buffer_setup_cost}]
                }
            }
        }
        puts "hold padding round $round: $chains endpoints"
        if {$chains == 0} {
            break
        }
        if {$estimate ne ""} {
            estimate_parasitics {*}$estimate
        }
    }
    puts "hold padding: $inserted buffers, [llength [lsort -unique $skipped]] endpoints short of setup slack"
}

# Signal nets whose pins spread over more than span microns in x or y and that have at least
# loads sinks, clock and supply nets aside.
proc long_nets {span {loads 1}} {
    set block [ord::get_db_block]
    set limit [$block micronsToDbu $span]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        set xs {}
        set ys {}
        set clock 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] in {CLK GCLK}} {
                set clock 1
                break
            }
            lassign [$iterm getAvgXY] placed x y
            if {$placed} {
                lappend xs $x
                lappend ys $y
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
        if {$clock || [llength $xs] < 2 || [llength [$net getITerms]] + [llength [$net getBTerms]] <= $loads} {
            continue
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        if {[lindex $xs end] - [lindex $xs 0] > $limit || [lindex $ys end] - [lindex $ys 0] > $limit} {
            lappend found [$net getName]
        }
    }
    return $found
}

# Long nets are kept to the upper layers, whose lower resistance needs fewer repeaters: broadcast
# nets, with many loads along the band, to the layers of broadcast_net_layers, and the rest to
# long_net_layers. The router's own command for a net's layers stands in the hook file.
proc route_long_nets {} {
    if {[llength [info commands route_nets_on_layers]] == 0} {
        fail "no route_nets_on_layers in the hook file, so long nets cannot be given their layers"
    }
    set broadcast [long_nets $::broadcast_net_span $::broadcast_net_loads]
    set others {}
    foreach net [long_nets $::long_net_span] {
        if {$net ni $broadcast} {
            lappend others $net
        }
    }
    route_nets_on_layers $::broadcast_net_layers $broadcast
    route_nets_on_layers $::long_net_layers $others
    puts "long nets: [llength $broadcast] broadcast nets kept to $::broadcast_net_layers, [llength $others] others to $::long_net_layers"
    return [list $broadcast $others]
}

# Setup slack at the slow corner of every endpoint within 300 ps, written by the slow corner's hold
# ECO for those of the faster corners, which time their own corner alone and would otherwise judge
# a hold chain's setup cost at their own corner.
proc write_slow_setup {file} {
    set stream [open $file w]
    foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 300] {
        puts $stream "[get_full_name [get_property $path endpoint]]\t[get_property $path slack]"
    }
    close $stream
}

proc read_slow_setup {file} {
    if {![file exists $file]} {
        fail "no slow-corner setup slacks in $file"
    }
    set ::slow_setup [dict create]
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {$line ne ""} {
            lassign [split $line \t] pin slack
            dict set ::slow_setup $pin $slack
        }
    }
    close $stream
}

proc write_slow_setup_dict {file} {
    set stream [open $file w]
    dict for {pin slack} $::slow_setup {
        puts $stream "$pin\t$slack"
    }
    close $stream
}
