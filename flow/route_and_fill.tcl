detailed_route -output_drc $build/$::env(STAGE).drc.rpt -bottom_routing_layer $route_min_layer \
    -top_routing_layer $route_max_layer

# Decap cells carry first-metal shapes, so the router runs once more after the rows are filled and clears what
# they touch.
filler_placement [concat $route_decaps $route_fillers]
global_connect
check_placement
detailed_route -output_drc $build/$::env(STAGE).drc.rpt -bottom_routing_layer $route_min_layer \
    -top_routing_layer $route_max_layer
