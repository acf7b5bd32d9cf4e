source flow/open.tcl
source flow/pins.tcl

set die [$block getDieArea]
set die_left [expr {[microns [$die xMin]] + $pin_corner_space}]
set die_right [expr {[microns [$die xMax]] - $pin_corner_space}]
set slot [expr {($die_right - $die_left) / $nibbles}]
set centre [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2}]

# analog pins
# Each nibble has a slot of the south edge, west to east. Inside it the pins follow the slice:
# lanes 0 and 1 (sample, then trim), the strobe (samples, delay, gate code, gate enable), then
# lanes 2 and 3.
set lanes_per_nibble 4
set sample_bits [expr {[llength [ports_like ana_dq_sample*]] / ($nibbles * $lanes_per_nibble)}]
set trim_bits [expr {[llength [ports_like ana_dq_trim*]] / ($nibbles * $lanes_per_nibble)}]
set strobe_bits [expr {[llength [ports_like ana_dqs_sample*]] / $nibbles}]
set delay_bits [expr {[llength [ports_like ana_dqs_delay*]] / $nibbles}]
set gate_bits [expr {[llength [ports_like ana_gate_code*]] / $nibbles}]
set enable_bits [expr {[llength [ports_like ana_gate_en*]] / $nibbles}]
for {set nibble 0} {$nibble < $nibbles} {incr nibble} {
    set ports {}
    foreach lane {0 1 strobe 2 3} {
        if {$lane eq "strobe"} {
            lappend ports {*}[bus_bits ana_dqs_sample [expr {$nibble * $strobe_bits}] $strobe_bits]
            lappend ports {*}[bus_bits ana_dqs_delay [expr {$nibble * $delay_bits}] $delay_bits]
            lappend ports {*}[bus_bits ana_gate_code [expr {$nibble * $gate_bits}] $gate_bits]
            lappend ports {*}[bus_bits ana_gate_en [expr {$nibble * $enable_bits}] $enable_bits]
            continue
        }
        set index [expr {$nibble * $lanes_per_nibble + $lane}]
        lappend ports {*}[bus_bits ana_dq_sample [expr {$index * $sample_bits}] $sample_bits]
        lappend ports {*}[bus_bits ana_dq_trim [expr {$index * $trim_bits}] $trim_bits]
    }
    set left [expr {$die_left + $nibble * $slot}]
    place_row $ports south $left [expr {$left + $slot}]
}

# clock
place_pin -pin_name clk_dfi -layer $pin_layer -location [list [free_track north $centre] [microns [$die yMax]]] \
    -force_to_die_boundary

# read data
# The DFI bits of a nibble's lanes stand above that nibble.
set data_bits [expr {[llength [ports_like {dfi_rddata\[*}]] / $nibbles}]
for {set nibble 0} {$nibble < $nibbles} {incr nibble} {
    set left [expr {$die_left + $nibble * $slot}]
    place_row [bus_bits dfi_rddata [expr {$nibble * $data_bits}] $data_bits] north $left [expr {$left + $slot}]
}

# band side
# Commands, configuration and rank-store requests come in west of the clock, and status,
# rank-store answers and the read valids leave east of it, over the middle fifth of the edge.
set inputs {}
foreach pattern {rst_dfi_n scan_en cmd_* cfg_* mem_req mem_write mem_addr* mem_wdata*} {
    lappend inputs {*}[ports_like $pattern]
}
set outputs {}
foreach pattern {dfi_rddata_valid* mem_ack mem_rdata* sts_*} {
    lappend outputs {*}[ports_like $pattern]
}
place_row $inputs north [expr {$centre - $slot}] [expr {$centre - 0.2}]
place_row $outputs north [expr {$centre + 0.2}] [expr {$centre + $slot}]

# scan
# Chain j is stitched in the j-th of eight columns of equal flop count, so its ports stand over
# the j-th eighth of the width.
set chains [lindex $scan_chains 1]
set width [expr {$die_right - $die_left}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set left [expr {$die_left + ($chain + 0.5) * $width / $chains - 1.0}]
    place_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] north $left [expr {$left + 2.0}]
}

check_pins_placed
save_stage
