source flow/top/open.tcl
set views $build/views

# abstract and constraints of the routed top, as integration places and times it; the final stage wrote its netlist
write_abstract_lef -bloat_occupied_layers $views/$level.lef
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
write_sdc $views/$level.sdc
