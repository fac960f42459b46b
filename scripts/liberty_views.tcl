# Every cell of the design needs a Liberty view at the corner, or its pins drop out of the timing unseen; only
# fill, decap and taps may lack one. The caller sets block and corner and collects faults.
set unseen {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $unseen $master]} {
        dict set unseen $master [expr {![regexp {^(TAPCELL|FILLER|DECAP)} $master]
            && ![llength [get_lib_cells -quiet */$master]]}]
    }
}
dict for {master missing} $unseen {
    if {$missing} {
        lappend faults "no Liberty view of $master at corner $corner"
    }
}
