source flow/open.tcl
source flow/report.tcl
source flow/fanout_tree.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

# routing layers and capacity
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min_layer-$route_max_layer
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets [$net getName]
    }
}
route_on_layers $route_clock_min_layer-$route_max_layer $clock_nets
set_global_routing_layer_adjustment $route_min_layer-$route_max_layer $route_adjustment

# the stage stops on overflow
set congestion $build/groute.congestion.rpt
global_route_checked $congestion [list -verbose -congestion_report_file $congestion]
estimate_parasitics -global_routing
report_corners routed

# timing repair on the global routes
global_route -start_incremental
keep_port_buffers
high_effort
repair_design
hold_fanout_nets 1
repair_timing -setup -setup_margin $route_setup_margin
repair_hold_past $route_hold_margin $route_hold_beyond
hold_fanout_nets 0
detailed_placement
global_route_checked $congestion -end_incremental
check_placement

estimate_parasitics -global_routing
report_corners repaired
report_design_area
source flow/save.tcl
