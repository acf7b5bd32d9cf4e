source flow/open.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

# macro clock pins
# The tree builder would give the macros a tree of their own, clocked apart from the registers that
# meet their pins. They come off the clock before the tree is built and join a register leaf after.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
        continue
    }
    set pin [$inst findITerm $macro_clock_pin]
    dict set macro_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}

estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options

# Leaves are the nets of the ungated tree, below the port and buffers only, that reach a register.
proc clock_leaves {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[clock_leaves [$output getNet]]
                }
            }
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
            incr registers
        }
    }
    if {$registers > 0} {
        lappend leaves $net
    }
    return $leaves
}

dict for {name root} $macro_clocks {
    set pin [[$block findInst $name] findITerm $macro_clock_pin]
    lassign [$pin getAvgXY] found x y
    set best NULL
    set best_distance 1e12
    foreach leaf [clock_leaves [$block findNet $root]] {
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found leaf_x leaf_y
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq "NULL"} {
        fail "no register leaf of $root for $name"
    }
    $pin connect $best

    # The macro's clock pin loads its leaf like some 50 registers, so the leaf gets a larger
    # buffer to keep the registers' clock slew.
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    $driver swapMaster [[ord::get_db] findMaster $macro_leaf_buffer]
    puts "macro clock $name: leaf [$best getName], driver [$driver getName] [format %.1f [microns $best_distance]] um away"
}

# Port budgets count from the registers' mean clock arrival, so the constraints are read again
# once the tree stands.
estimate_parasitics -placement
set clock_tree_built 1
read_sdc $sdc
report_stage cts_built

repair_corners
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
check_supplies
save_stage
