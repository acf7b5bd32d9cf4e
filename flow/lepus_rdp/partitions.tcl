# Subchannel k is the partition whose dfi_rddata[0] is the top's dfi_rddata bit 320k, whatever
# its instance is called.
proc partition_order {} {
    set block [ord::get_db_block]
    set order {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set net [[$inst findITerm "dfi_rddata\[0\]"] getNet]
        set port [lindex [$net getBTerms] 0]
        if {$port eq "" || ![regexp {^dfi_rddata\[(\d+)\]$} [$port getName] all bit]} {
            fail "partition [$inst getName] has no dfi_rddata port of the top on its bit 0"
        }
        set width [llength [lsearch -all -glob [lmap iterm [$inst getITerms] {[$iterm getMTerm] getName}] {dfi_rddata\[*}]]
        lappend order [list [expr {$bit / $width}] $inst]
    }
    return [lmap item [lsort -integer -index 0 $order] {lindex $item 1}]
}
