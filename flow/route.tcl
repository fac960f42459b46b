source flow/open.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min_layer-$route_max_layer
source flow/route_and_fill.tcl

source flow/save.tcl
source flow/route_checks.tcl
