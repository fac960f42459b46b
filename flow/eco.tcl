source flow/open.tcl
source flow/report.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
read_sdc constraints/b_stepping.sdc
set_propagated_clock [all_clocks]
source flow/eco_repair.tcl
