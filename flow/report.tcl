# worst slack, and the total over the ends that miss, by corner
proc report_corners {stage} {
    set scratch $::build/$::env(STAGE).ends.rpt
    foreach corner $::env(CORNERS) {
        foreach {check delay} {setup max hold min} {
            set slacks {}
            foreach count {1 100000} {
                report_checks -path_delay $delay -scenes $corner -format end -group_path_count $count \
                    -endpoint_path_count 1 -slack_max [expr {$count == 1 ? 1e6 : 0}] -digits 1 > $scratch
                set channel [open $scratch]
                set found {}
                foreach line [split [read $channel] \n] {
                    if {[llength $line] >= 4 && [string is double -strict [lindex $line end-1]]} {
                        lappend found [lindex $line end-1]
                    }
                }
                close $channel
                lappend slacks $found
            }
            lassign $slacks worst failing
            puts [format "%s %s %s: worst slack %s ps, tns %.1f ps, %d failing" $stage $check $corner \
                [expr {[llength $worst] ? [tcl::mathfunc::min {*}$worst] : "none"}] [tcl::mathop::+ 0.0 {*}$failing] \
                [llength $failing]]
        }
    }
    file delete $scratch
}
