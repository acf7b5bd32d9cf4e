source flow/open.tcl
read_spef $::env(SPEF)

# clk_dfi trunk, segment by segment
# For every cell on the way from the port to a tap: the rising arrival at its input, midway between
# early and late, the wire delay from the cell before, the cell's own delay and the slew at its
# input and output.
proc rise_arrival {pin} {
    with_output_to_variable text {report_arrival $pin}
    if {![regexp {\^\) r ([0-9.-]+):([0-9.-]+)} $text all early late]} {
        fail "no rising arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc trunk_loads {net} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[regexp {^clock_(trunk|tap|registers|balance_registers|balance_partition)_} [get_name [get_property $pin instance]]]} {
            lappend loads $pin
        }
    }
    return $loads
}

set rows {}
set port [get_ports $trunk_clock]
set stack [list [list [get_nets -of_objects $port] [rise_arrival $port] port 0]]
while {[llength $stack] > 0} {
    lassign [lindex $stack end] net driven_at driver depth
    set stack [lrange $stack 0 end-1]
    foreach pin [trunk_loads $net] {
        set cell [get_property $pin instance]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set input_at [rise_arrival $pin]
        set output_at [rise_arrival $output]
        lappend rows [format "%-3d %-44s %-24s %8.1f %7.1f %7.1f %7.1f %7.1f" $depth [get_full_name $cell] \
            [get_property $cell ref_name] $input_at [expr {$input_at - $driven_at}] \
            [expr {$output_at - $input_at}] [get_property $pin slew_max] [get_property $output slew_max]]
        lappend stack [list [get_nets -of_objects $output] $output_at [get_full_name $cell] [expr {$depth + 1}]]
    }
}
set stream [open $::env(REPORT) w]
puts $stream "# clk_dfi trunk at the $corner corner, $::env(SPEF): level, cell, master, input arrival, wire delay, cell delay, input slew, output slew (ps)"
puts $stream [join $rows \n]
close $stream
puts "trunk report: [llength $rows] cells in $::env(REPORT)"
