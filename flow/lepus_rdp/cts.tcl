source flow/open.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

# clk_dfi taps
# Tap k stands in the band right above partition k's clock pin. One buffer there drives the pin
# alone, another the top's registers and clock gates of clk_dfi that lie nearer to tap k than to
# any other.
set partition_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm $trunk_clock]
        lappend partition_pins [list [microns [lindex [$pin getAvgXY] 1]] $pin]
    }
}
set partition_pins [lsort -real -index 0 $partition_pins]
set tap_x [lmap item $partition_pins {lindex $item 0}]
set partition_pins [lmap item $partition_pins {lindex $item 1}]
set band_bottom 0
foreach pin $partition_pins {
    set band_bottom [expr {max($band_bottom, [microns [[[$pin getInst] getBBox] yMax]])}]
}
set tap_y [expr {$band_bottom + $macro_halo + $trunk_tap_rise}]
set core [$block getCoreArea]
set trunk_y [expr {([microns [$core yMax]] + $tap_y) / 2}]

set register_loads [lrepeat [llength $tap_x] {}]
foreach iterm [[$block findNet $trunk_clock] getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    set x [microns [lindex [$iterm getAvgXY] 1]]
    set nearest 0
    for {set index 1} {$index < [llength $tap_x]} {incr index} {
        if {abs($x - [lindex $tap_x $index]) < abs($x - [lindex $tap_x $nearest])} {
            set nearest $index
        }
    }
    lset register_loads $nearest [concat [lindex $register_loads $nearest] \
        [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

# A new buffer takes the unit region that it stands in, or the placer would push it out.
proc place_in_region {inst x y} {
    set block [ord::get_db_block]
    set db_inst [$block findInst [get_full_name $inst]]
    set x_dbu [$block micronsToDbu $x]
    set y_dbu [$block micronsToDbu $y]
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x_dbu >= [$box xMin] && $x_dbu <= [$box xMax] && $y_dbu >= [$box yMin] && $y_dbu <= [$box yMax]} {
                $region addInst $db_inst
            }
        }
    }
    return $db_inst
}

proc trunk_buffer {name loads x y {master {}}} {
    if {$master eq ""} {
        set master $::trunk_buffer
    }
    set inst [insert_buffer -buffer_cell $master -load_pins [get_pins $loads] \
        -location [list $x $y] -buffer_name $name -net_name $name]
    set db_inst [place_in_region $inst $x $y]
    lappend ::trunk_cells $db_inst
    return "[$db_inst getName]/A"
}

set trunk_cells {}
set tap_inputs {}
set tap_cells {}
set register_roots {}
foreach x $tap_x pin $partition_pins loads $register_loads {
    set index [llength $tap_inputs]
    set register_input [trunk_buffer clock_registers_$index $loads $x $tap_y $tap_buffer]
    lappend register_roots [lindex $trunk_cells end]
    set tap_input [trunk_buffer clock_tap_$index [list "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] $x $tap_y \
        $tap_buffer]
    lappend tap_cells [lindex $trunk_cells end]
    lappend tap_inputs [list $register_input $tap_input]
}

# trunk
# A binary tree from the port down to the eight taps. Every branch is cut into equal segments,
# half a tap pitch long, so that each tap sees the same cells and the same wire.
set segment [expr {([lindex $tap_x 1] - [lindex $tap_x 0]) / 2}]
set level 0
set inputs $tap_inputs
set nodes_x $tap_x
while {[llength $inputs] > 1} {
    set next_inputs {}
    set next_x {}
    foreach {west east} $inputs {west_x east_x} $nodes_x {
        set x [expr {($west_x + $east_x) / 2}]
        set repeats [expr {int(round(($east_x - $west_x) / 2 / $segment)) - 1}]
        if {$level == 0} {
            set repeats [expr {max($repeats, $trunk_tap_repeats)}]
        }
        set node_loads {}
        foreach pins [list $west $east] load_x [list $west_x $east_x] side {west east} {
            for {set step $repeats} {$step >= 1} {incr step -1} {
                set repeat_x [expr {$x + ($load_x - $x) * double($step) / ($repeats + 1)}]
                set pins [trunk_buffer clock_trunk_${level}_${side}_[llength $next_inputs]_$step $pins $repeat_x $trunk_y]
            }
            lappend node_loads {*}$pins
        }
        lappend next_inputs [trunk_buffer clock_trunk_${level}_[llength $next_inputs] $node_loads $x $trunk_y]
        lappend next_x $x
    }
    set inputs $next_inputs
    set nodes_x $next_x
    incr level
}
puts "clock trunk: [llength $trunk_cells] buffers, [llength $tap_x] taps at y [format %.2f $tap_y] um, trunk at y [format %.2f $trunk_y] um, segment [format %.2f $segment] um"

# The trunk wires get a wider rule to cut their resistance, since every picosecond of trunk is
# derated against the partitions' port budgets.
create_ndr -name clock_trunk {*}$trunk_rule
set trunk_nets [list $trunk_clock]
foreach inst $trunk_cells {
    if {$inst ni $register_roots} {
        lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
    }
}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
}
if {[info exists trunk_layers]} {
    route_nets_on_layers $trunk_layers $trunk_nets
}

# The trunk is legalized and held in place, so that later repairs and legalizing keep its
# segments equal.
global_connect
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}

# trees below the taps and of clk_apb
# Gated nets get a tree only when named. They are built first, so that the trees above the gates
# are balanced against the time behind them.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set tree_nets [lmap inst $register_roots {[[$inst findITerm Y] getNet] getName}]
lappend tree_nets $apb_clock
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -clk_nets $gated_nets {*}$clock_tree_options
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -clk_nets $tree_nets {*}$clock_tree_options
global_connect

# Tree buffers are no members of the unit regions, so legalizing would push them out to a region's
# edge, up to 45 um from their registers. Each buffer whose registers all lie in one region joins it
# and moves to the centre of its loads, leaves first, before the tree is legalized again.
proc clock_buffer_region {inst} {
    set regions {}
    set nets [list [[$inst findITerm Y] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[string match clkbuf_* [$load getName]]} {
                lappend nets [[$load findITerm Y] getNet]
                continue
            }
            set region [$load getRegion]
            set name [expr {$region eq "NULL" ? "" : [$region getName]}]
            if {$name ni $regions} {
                lappend regions $name
            }
        }
    }
    if {[llength $regions] == 1 && [lindex $regions 0] ne ""} {
        return [$::block findRegion [lindex $regions 0]]
    }
    return NULL
}

proc clock_buffer_depth {inst} {
    set depth 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [string match clkbuf_* [$load getName]]} {
            set depth [expr {max($depth, [clock_buffer_depth $load] + 1)}]
        }
    }
    return $depth
}

if {[info exists clock_buffers_in_regions] && $clock_buffers_in_regions} {
    set tree_buffers {}
    foreach inst [$block getInsts] {
        if {[string match clkbuf_* [$inst getName]]} {
            lappend tree_buffers [list [clock_buffer_depth $inst] $inst]
        }
    }
    set moved 0
    foreach item [lsort -integer -index 0 $tree_buffers] {
        set inst [lindex $item 1]
        set region [clock_buffer_region $inst]
        if {$region eq "NULL"} {
            continue
        }
        set x 0
        set y 0
        set loads 0
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found load_x load_y
                incr x $load_x
                incr y $load_y
                incr loads
            }
        }
        set master [$inst getMaster]
        $inst setLocation [expr {$x / $loads - [$master getWidth] / 2}] [expr {$y / $loads - [$master getHeight] / 2}]
        $region addInst $inst
        incr moved
    }
    detailed_placement
    puts "clock tree: $moved of [llength $tree_buffers] tree buffers moved into their registers' regions"
}

# clk_apb root and long branches
# The root buffer moves to the port, every buffer of the tree takes the repeaters' size, and every
# load more than apb_long_branch from its driver gets a repeater halfway, since the tree builder
# joins the units' clusters with branches of over 200 um.
if {[info exists apb_long_branch]} {
    set port [$block findBTerm $apb_clock]
    set box [$port getBBox]
    set core [$block getCoreArea]
    foreach iterm [[$port getNet] getITerms] {
        set root [$iterm getInst]
        $root setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$core yMax] - 2 * [[$root getMaster] getHeight]}]
    }
    set far {}
    set apb_buffers [list $root]
    set nets [list [[$root findITerm Y] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found driver_x driver_y
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {[microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $apb_long_branch} {
                lappend far [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
                    [microns [expr {($x + $driver_x) / 2}]] [microns [expr {($y + $driver_y) / 2}]]]
            }
            if {[string match clkbuf_* [[$iterm getInst] getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
                lappend apb_buffers [$iterm getInst]
            }
        }
    }
    foreach inst $apb_buffers {
        $inst swapMaster [[ord::get_db] findMaster $apb_repeater]
    }
    foreach item $far {
        lassign $item pin x y
        insert_buffer -buffer_cell $apb_repeater -load_pins [get_pins $pin] -location [list $x $y] \
            -buffer_name clock_apb_repeater -net_name clock_apb_repeater
    }
    puts "clk_apb tree: root at the port, [llength $apb_buffers] buffers made $apb_repeater, [llength $far] repeaters on branches longer than [format %.0f $apb_long_branch] um"
}

# balance
# Each tap's registers are to reach the partition pin's arrival plus the clock latency inside the
# partition that its slow timing view gives, less the lead set for the partition. Times are
# midway between early and late at the slow corner, as the port budgets take them.
proc view_latency {file slew} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set start [string first "pin(\"$::trunk_clock\")" $text]
    set latency {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind" $text $start]
        regexp -start $at {cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $text all template values
        set pattern [string map [list NAME $template] {lu_table_template\(NAME\) \{[^\}]*index_1\("([^"]+)"\)}]
        regexp $pattern $text all slews
        set slews [split $slews ,]
        set values [split $values ,]
        set nearest 0
        for {set index 1} {$index < [llength $slews]} {incr index} {
            if {abs([lindex $slews $index] - $slew) < abs([lindex $slews $nearest] - $slew)} {
                set nearest $index
            }
        }
        lappend latency [lindex $values $nearest]
    }
    return [expr {([lindex $latency 0] + [lindex $latency 1]) / 2}]
}

proc mid_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow $pin}
    if {[regexp {\^\) r ([0-9.-]+):([0-9.-]+)} $text all early late]} {
        return [expr {($early + $late) / 2}]
    }
    return {}
}

proc registers_below {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                lappend found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

# The partition's registers and the top's registers of one tap, as mean arrivals in ps.
proc tap_arrivals {index} {
    set pin [lindex $::partition_pins $index]
    set root [lindex $::register_roots $index]
    set arrivals {}
    foreach register [registers_below [[$root findITerm Y] getNet]] {
        set arrival [mid_arrival $register]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    set partition [expr {[mid_arrival [[$pin getInst] getName]/[[$pin getMTerm] getName]] + $::partition_latency}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    return [list $partition $mean [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc report_balance {} {
    for {set index 0} {$index < [llength $::partition_pins]} {incr index} {
        lassign [tap_arrivals $index] partition mean count low high
        puts [format "clock balance tap %d: partition registers at %.1f ps, %d top registers %.1f to %.1f ps, mean %.1f ps" \
            $index $partition $count $low $high $mean]
    }
}

set block_views_folder [lindex $block_views 1]
set partition_latency [view_latency $block_views_folder/[lindex $block_views 0]_slow.lib $clock_pin_slew]
puts "clock balance: partition latency [format %.1f $partition_latency] ps from its slow view"
estimate_parasitics -placement
report_balance

# Every tap is brought to the latest register arrival of all, the partitions' and the top's,
# since the port budgets of every partition count from one register of the top. Delay buffers go
# in front of a tap's register tree or its partition pin, one at a time, until that side is within
# half a buffer of the target.
set target 0
for {set index 0} {$index < [llength $partition_pins]} {incr index} {
    lassign [tap_arrivals $index] partition mean
    set target [expr {max($target, $partition + $partition_clock_lead, $mean)}]
}
puts "clock balance: target [format %.1f $target] ps"
set delay_cells 0
for {set index 0} {$index < [llength $partition_pins]} {incr index} {
    foreach side {registers partition} {
        set cell [lindex [expr {$side eq "registers" ? $register_roots : $tap_cells}] $index]
        for {set step 0} {$step < $balance_buffer_limit} {incr step} {
            lassign [tap_arrivals $index] partition mean
            set arrival [expr {$side eq "registers" ? $mean : $partition + $partition_clock_lead}]
            if {$target - $arrival < $balance_buffer_delay / 2} {
                break
            }
            lassign [[$cell findITerm A] getAvgXY] found x y
            set inst [insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins [$cell getName]/A] \
                -location [list [microns $x] [microns $y]] -buffer_name clock_balance_${side}_${index}_$step \
                -net_name clock_balance_${side}_${index}_$step]
            lappend trunk_cells [place_in_region $inst [microns $x] [microns $y]]
            incr delay_cells
            estimate_parasitics -placement
        }
    }
}
puts "clock balance: $delay_cells delay buffers"

# DFI command capture registers
# A DFI command input reaches its capture register through its port buffer alone, and the port
# budgets' derates take about a tenth of the clock latency from its hold. The capture registers of
# each tap are therefore hung on a leaf of their own at the tap's input, beside the tap buffers,
# with delay buffers in front of the leaf until they stand dfi_input_lead ahead of the balance
# target. Their input paths have over 250 ps of setup slack at the slow corner to pay for it.
proc capture_registers {pattern} {
    set found {}
    foreach port [$::block getBTerms] {
        if {![regexp $pattern [$port getName]]} {
            continue
        }
        set nets [list [$port getNet]]
        while {[llength $nets] > 0} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$inst getMaster] isSequential]} {
                    if {$inst ni $found} {
                        lappend found $inst
                    }
                } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    lappend nets [[$inst findITerm Y] getNet]
                }
            }
        }
    }
    return $found
}

proc mean_arrival {registers} {
    set arrivals {}
    foreach inst $registers {
        set arrival [mid_arrival "[$inst getName]/CLK"]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

if {[info exists dfi_input_lead]} {
    # a delay buffer goes in only where it brings the registers nearer their target
    if {![info exists dfi_input_step]} {
        set dfi_input_step $balance_buffer_delay
    }
    set by_tap [lrepeat [llength $tap_x] {}]
    foreach inst [capture_registers $dfi_input_ports] {
        set x [microns [lindex [[$inst findITerm CLK] getAvgXY] 1]]
        set nearest 0
        for {set index 1} {$index < [llength $tap_x]} {incr index} {
            if {abs($x - [lindex $tap_x $index]) < abs($x - [lindex $tap_x $nearest])} {
                set nearest $index
            }
        }
        lset by_tap $nearest [concat [lindex $by_tap $nearest] [list $inst]]
    }
    set leaf_master [[ord::get_db] findMaster $dfi_input_leaf_buffer]
    set orphans {}
    for {set index 0} {$index < [llength $tap_x]} {incr index} {
        set registers [lindex $by_tap $index]
        if {[llength $registers] == 0} {
            continue
        }
        set x 0
        set y 0
        foreach inst $registers {
            lassign [[$inst findITerm CLK] getAvgXY] found pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        set x [expr {$x / [llength $registers]}]
        set y [expr {$y / [llength $registers]}]
        set leaf [odb::dbInst_create $block $leaf_master dfi_inputs_leaf_$index]
        $leaf setLocation $x $y
        $leaf setPlacementStatus PLACED
        set region [[lindex $registers 0] getRegion]
        if {$region ne "NULL"} {
            $region addInst $leaf
        }
        [$leaf findITerm A] connect [[[lindex $tap_cells $index] findITerm A] getNet]
        set leaf_net [odb::dbNet_create $block dfi_inputs_clock_$index]
        [$leaf findITerm Y] connect $leaf_net
        foreach inst $registers {
            set pin [$inst findITerm CLK]
            set old [[$pin getNet] getName]
            $pin disconnect
            $pin connect $leaf_net
            lappend orphans $old
        }
        lappend trunk_cells $leaf
    }
    global_connect

    # tree buffers left without loads go, from the leaves up
    set removed 0
    while {[llength $orphans] > 0} {
        set net [$block findNet [lindex $orphans 0]]
        set orphans [lrange $orphans 1 end]
        if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
            continue
        }
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![string match clkbuf_* [$driver getName]]} {
            continue
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        lappend orphans [$input getName]
        incr removed
    }
    estimate_parasitics -placement

    set lead_cells 0
    for {set index 0} {$index < [llength $tap_x]} {incr index} {
        set registers [lindex $by_tap $index]
        if {[llength $registers] == 0} {
            continue
        }
        set leaf [$block findInst dfi_inputs_leaf_$index]
        for {set step 0} {$step < $balance_buffer_limit} {incr step} {
            set arrival [mean_arrival $registers]
            if {$target - $dfi_input_lead - $arrival < $dfi_input_step / 2} {
                break
            }
            lassign [[$leaf findITerm A] getAvgXY] found x y
            set inst [insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins [$leaf getName]/A] \
                -location [list [microns $x] [microns $y]] -buffer_name clock_balance_inputs_${index}_$step \
                -net_name clock_balance_inputs_${index}_$step]
            lappend trunk_cells [place_in_region $inst [microns $x] [microns $y]]
            incr lead_cells
            estimate_parasitics -placement
        }
        puts [format "dfi inputs tap %d: %d capture registers at %.1f ps, target %.1f ps" $index [llength $registers] \
            [mean_arrival $registers] [expr {$target - $dfi_input_lead}]]
    }
    puts "dfi inputs: $lead_cells delay buffers, $removed tree buffers left without loads removed"
}

# Repairs would buffer the long trunk wires too, so its cells and nets are left as they are.
set_dont_touch [get_cells [lmap inst $trunk_cells {$inst getName}]]
set trunk_nets [list [$block findNet $trunk_clock]]
foreach inst $trunk_cells {
    if {$inst ni $register_roots} {
        lappend trunk_nets [[$inst findITerm Y] getNet]
    }
}
foreach net $trunk_nets {
    $net setDoNotTouch 1
}
global_connect

# Port budgets count from the registers' mean clock arrival, so the constraints are read again
# once the tree stands.
estimate_parasitics -placement
set clock_tree_built 1
read_sdc $sdc
report_balance
report_stage cts_built

repair_corners
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_balance
report_stage cts
check_supplies
save_stage
