source flow/open.tcl
source flow/constraints.tcl
source flow/report.tcl
source flow/fanout_tree.tcl
set_wire_rc -clock -layers $cts_wire_layers

estimate_parasitics -placement
clock_tree_synthesis {*}[clock_tree_bounds $cts_max_slew $cts_max_skew] -sink_clustering_size $cts_cluster_size \
    -buf_list $cts_buffers -root_buf $cts_root_buffer -distance_between_buffers $cts_buffer_distance

# the tree is estimated on the upper layers, so its nets are routed there
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets [$net getName]
    }
}
route_on_layers $route_clock_min_layer-$route_max_layer $clock_nets

# port budgets now follow the tree
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
report_corners tree

# A tree builder can give the srams a tree of their own, far from their registers. Each sram clock pin must lie
# within a window of the registers' mean arrival.
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set blocks [string map {\\ ""} [$inst getName]] 1
    }
}
set total 0.0
set registers 0
set macros {}
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[dict exists $blocks [get_full_name [get_property $pin instance]]]} {
        lappend macros $pin $arrival
    } elseif {abs($arrival) < 1e6} {
        set total [expr {$total + $arrival}]
        incr registers
    }
}
set mean [expr {$total / $registers}]
set late {}
foreach {pin arrival} $macros {
    set offset [expr {$arrival - $mean}]
    puts [format "%s: %.1f ps from the registers' mean" [get_full_name $pin] $offset]
    if {abs($offset) > $cts_macro_window} {
        lappend late [get_full_name $pin]
    }
}
if {[llength $late]} {
    error "[llength $late] macro clock pins lie over $cts_macro_window ps from the registers' mean: $late"
}

keep_port_buffers
high_effort
repair_design
hold_fanout_nets 1
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
hold_fanout_nets 0
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
report_corners repaired
report_design_area
source flow/save.tcl
