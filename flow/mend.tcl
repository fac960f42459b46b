source flow/open.tcl
source flow/report.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

source flow/clock_mend.tcl

source flow/save.tcl
source flow/route_checks.tcl
