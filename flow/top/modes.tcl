# The shift mode, at each corner of the session, beside the functional mode that the stage reads first, with any
# further constraints named. In shift the scan clock drives both trees at once, so the AXI inputs and the chains'
# crossings between the trees have holds of their own that the repairs must see too. The new scenes have no
# parasitics until the stage estimates or reads them again.
proc add_shift_mode {args} {
    set_mode shift
    foreach corner $::env(CORNERS) {
        define_scene shift_$corner -mode shift -liberty [concat [dict get $::corner_libraries $corner] \
            [lsort [glob $::partition_views/*_$corner.lib]]]
    }
    read_sdc constraints/$::level.shift.sdc
    foreach constraints $args {
        read_sdc $constraints
    }
    set_propagated_clock [all_clocks]
    set_mode func
}

# worst slack and its total of the shift mode's scenes, as report_corners gives them for the functional one
proc report_shift {stage} {
    set corners $::env(CORNERS)
    set ::env(CORNERS) [lmap corner $corners {string cat shift_ $corner}]
    report_corners $stage
    set ::env(CORNERS) $corners
}
