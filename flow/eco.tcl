source flow/open.tcl
source flow/report.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
read_sdc constraints/b_stepping.sdc
set_propagated_clock [all_clocks]

# Test mode is held in every mode, so the timer skips its net, yet sign-off holds that net to the transition limit
# too. The repairs see it free, as the top's stages do.
unset_case_analysis [get_ports test_mode]

source flow/eco_repair.tcl
