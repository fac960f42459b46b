source flow/top/open.tcl
source flow/report.tcl
source flow/top/modes.tcl
set ::clock_tree_built 1
source flow/top/constraints.tcl
set_propagated_clock [all_clocks]
add_shift_mode

source flow/clock_mend.tcl

source flow/save.tcl
source flow/route_checks.tcl
