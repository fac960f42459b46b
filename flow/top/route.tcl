source flow/top/open.tcl
set ::clock_tree_built 1
source flow/top/constraints.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min_layer-$route_max_layer
detailed_route -output_drc $build/route.drc.rpt -bottom_routing_layer $route_min_layer \
    -top_routing_layer $route_max_layer

# Decap cells carry first-metal shapes, so the router runs once more after the rows are filled and clears what
# they touch.
filler_placement [concat $route_decaps $route_fillers]
global_connect
check_placement
detailed_route -output_drc $build/route.drc.rpt -bottom_routing_layer $route_min_layer \
    -top_routing_layer $route_max_layer

source flow/save.tcl
source flow/route_checks.tcl
