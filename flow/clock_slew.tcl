source flow/open.tcl
read_spef $::env(SPEF)

# slew at every pin of the clock networks
# A clock-path limit of 0 makes every pin of both clock networks a violator, so the limit report
# lists them all with their slew at this corner.
set_max_transition 0 -clock_path [all_clocks]
with_output_to_variable text {report_check_types -max_slew -violators}
set pins {}
foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+0\.00\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line all pin slew]} {
        lappend pins [list $pin $slew]
    }
}
if {[llength $pins] == 0} {
    fail "no clock network pin in the slew report"
}
set pins [lsort -real -decreasing -index 1 $pins]
set stream [open $::env(REPORT) w]
puts $stream "# slew at every clock network pin, $corner corner, $::env(SPEF) (ps), worst first"
foreach item $pins {
    puts $stream [format "%-48s %7.2f" {*}$item]
}
close $stream
puts [format "clock slew %s: %d pins, worst %s %.2f ps" $corner [llength $pins] {*}[lindex $pins 0]]
