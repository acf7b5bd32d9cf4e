# Every plain flop becomes its scan twin of the same drive. SDFH and SDFL keep the polarity of
# DFFHQN and DFFLQN (QN is the complement of the captured D), so D, CLK and QN move across
# unchanged, and SI and SE stay open until the chains are stitched. The masters differ in pin
# count, which swapMaster refuses, so each flop is made again under its own name.
set db [ord::get_db]
set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF(AS|ASR)} $master] || [regexp {^DFF[HL]Qx} $master]} {
        lappend refused "[$inst getName] ($master)"
        continue
    }
    if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master all edge drive flavour]} {
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_$flavour]
    if {$twin eq "NULL"} {
        lappend refused "[$inst getName] ($master has no scan twin)"
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    if {$status ne "NONE"} {
        $scan_flop setOrient $orient
        $scan_flop setLocation {*}$location
        $scan_flop setPlacementStatus $status
    }
    incr swapped
}
foreach item $refused {
    puts "no scan twin: $item"
}
if {[llength $refused] > 0} {
    fail "[llength $refused] flops have no scan twin; asynchronous set or reset and Q-output flops must not reach layout"
}
puts "scan swap: $swapped flops"
