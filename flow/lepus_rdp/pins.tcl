source flow/open.tcl
source flow/pins.tcl
source flow/lepus_rdp/partitions.tcl

set die [$block getDieArea]
set die_bottom [microns [$die yMin]]
set die_top [microns [$die yMax]]
set centre [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2}]

# Each top port that is wired straight to a partition pin stands on that pin's track, on the
# given edge of the die.
proc place_over_pins {inst pattern edge y} {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match $pattern $pin] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach port [[$iterm getNet] getBTerms] {
            set box [$iterm getBBox]
            set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            place_pin -pin_name [$port getName] -layer $::pin_layer -location [list [free_track $edge $x] $y] \
                -force_to_die_boundary
        }
    }
}

# clock
place_pin -pin_name clk_dfi -layer $pin_layer -location [list [free_track north $centre] $die_top] \
    -force_to_die_boundary

set enable_bits [expr {[llength [ports_like dfi_rddata_en*]] / $partitions}]
set select_bits [expr {[llength [ports_like dfi_rddata_cs*]] / $partitions}]
set subchannel 0
foreach inst [partition_order] {
    set box [$inst getBBox]
    set left [microns [$box xMin]]
    set right [microns [$box xMax]]

    # analog pins directly below the partition's own
    place_over_pins $inst ana_* south $die_bottom

    # read data, valids and the partition's chains above the partition's pins
    place_over_pins $inst dfi_rddata* north $die_top
    place_over_pins $inst scan_* north $die_top

    # read commands and status of the subchannel over its partition
    set commands {}
    lappend commands {*}[bus_bits dfi_rddata_en [expr {$enable_bits * $subchannel}] $enable_bits]
    lappend commands {*}[bus_bits dfi_rddata_cs [expr {$select_bits * $subchannel}] $select_bits]
    lappend commands "dfi_init_complete\[$subchannel\]"
    place_row $commands north [expr {$left + 2.0}] [expr {$right - 2.0}]
    incr subchannel
}

# APB and test pins over the interface, inputs west of the clock and outputs east
set inputs {}
foreach pattern {clk_apb rst_dfi_n rst_apb_n scan_en apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*} {
    lappend inputs {*}[ports_like $pattern]
}
set outputs {}
foreach pattern {apb_prdata* apb_pready apb_pslverr} {
    lappend outputs {*}[ports_like $pattern]
}
place_row $inputs north [expr {$centre - $interface_width / 2}] [expr {$centre - 0.2}]
place_row $outputs north [expr {$centre + 0.2}] [expr {$centre + $interface_width / 2}]

# top chains
# The chains of a clock are stitched in columns of equal flop count, west to east. The flops are
# spread evenly over the band, so each chain's ports stand over its share of the width.
set die_left [microns [$die xMin]]
set width [expr {[microns [$die xMax]] - $die_left}]
foreach {clock count first} $scan_chains {
    for {set column 0} {$column < $count} {incr column} {
        set chain [expr {$first + $column}]
        set middle [expr {$die_left + ($column + 0.5) * $width / $count}]
        place_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] north [expr {$middle - 1.0}] [expr {$middle + 1.0}]
    }
}

check_pins_placed
save_stage
