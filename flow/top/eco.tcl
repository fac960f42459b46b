source flow/top/open.tcl
source flow/report.tcl
source flow/top/modes.tcl
set ::clock_tree_built 1
source flow/top/constraints.tcl
read_sdc constraints/b_stepping.sdc
read_sdc constraints/$level.func.b_stepping.sdc
set_propagated_clock [all_clocks]
add_shift_mode constraints/b_stepping.sdc constraints/$level.shift.b_stepping.sdc

# hold repair may take the delay cells, as after the tree
set eco_hold_cells [get_lib_cells $cts_hold_cells]
source flow/eco_repair.tcl
report_shift eco
