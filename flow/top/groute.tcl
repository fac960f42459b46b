source flow/top/open.tcl
source flow/report.tcl
source flow/top/latency.tcl
source flow/top/modes.tcl
source flow/top/tree_lock.tcl
estimate_as_extracted $platform/rcx_patterns.rules
set ::clock_tree_built 1
source flow/top/constraints.tcl
set_propagated_clock [all_clocks]
add_shift_mode

# routing layers and capacity; the partitions' abstracts leave only M7 over them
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
report_shift routed

# timing repair on the global routes, with the delay cells for hold as after the tree
set hold_cells [get_lib_cells $cts_hold_cells]
global_route -start_incremental
set tree_cells [lock_clock_tree]
keep_port_buffers
repair_design
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin
set_dont_use $hold_cells
detailed_placement
global_route_checked $congestion -end_incremental
check_placement

estimate_parasitics -global_routing
report_clock_skew -digits 1
report_clock_latency -digits 1
report_partition_latency repaired
report_corners repaired
report_shift repaired
report_design_area
release_clock_tree $tree_cells
source flow/save.tcl
write_guides $build/groute.guide
