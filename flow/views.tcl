source flow/open.tcl
source flow/report.tcl
set corner $::env(CORNERS)
set views $build/views

# Each view is written in a session of its own corner, since with several loaded every view takes the slow
# clock-to-output. The constraints leave out the input drivers, which would add their delay to every arc.
# the flow's extraction, or the one that VIEW_SPEF names (the B-stepping's, as sign-off extracts)
if {[info exists ::env(VIEW_SPEF)]} {
    file copy -force $::env(VIEW_SPEF) $views/${level}_$corner.spef
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/${level}_$corner.spef
}
read_spef $views/${level}_$corner.spef

set source [open constraints/$level.func.sdc]
set constraints [open $views/$level.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $constraints $line
    }
}
close $source
close $constraints
set ::clock_tree_built 1
read_sdc $views/$level.sdc
set_propagated_clock [all_clocks]
report_corners view
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
