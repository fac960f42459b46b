source flow/top/open.tcl
source flow/top/constraints.tcl
source flow/report.tcl
source flow/top/latency.tcl
source flow/top/modes.tcl
source flow/top/tree_lock.tcl

# The tree and its delay chains are timed on wires as extraction will read them: with the layers' values alone,
# the long trunks to the partitions read 15% slow against the chains' cells, which then come out late.
set_wire_rc -clock -layers $cts_wire_layers
estimate_as_extracted $platform/rcx_patterns.rules

# The tree builder takes each partition's clock tree from its view, so the top's registers come out level with
# the partitions' own.
estimate_parasitics -placement
clock_tree_synthesis {*}[clock_tree_bounds $cts_max_slew $cts_max_skew] -sink_clustering_size $cts_cluster_size \
    -buf_list $cts_buffers -root_buf $cts_root_buffer -distance_between_buffers $cts_buffer_distance

set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets [$net getName]
    }
}
route_on_layers $route_clock_min_layer-$route_max_layer $clock_nets
set tree_cells [lock_clock_tree]

set ::clock_tree_built 1
source flow/top/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay buffers go ahead of a clock sink until it lies level with a target: each one is timed, and the chain ends
# within half a buffer. The measure gives how far the sink is ahead, in ps. A sink that is ahead by less than half
# of the last chain's step gets no buffer, since one would leave it further behind than it is ahead.
proc line_up {name where measure} {
    set ahead [uplevel #0 $measure]
    set step [expr {[info exists ::delay_step] ? $::delay_step : $ahead}]
    set added {}
    while {$ahead > $step / 2} {
        set before $ahead
        lappend added [insert_buffer -buffer_cell $::cts_delay_buffer {*}$where -buffer_name ${name}_delay \
            -net_name ${name}_delayed]
        estimate_parasitics -placement
        set ahead [uplevel #0 $measure]
        set step [expr {$before - $ahead}]
        if {$step <= 0} {
            error "a delay buffer ahead of $name gains nothing"
        }
        set ::delay_step $step
    }
    if {[llength $added]} {
        set_dont_touch $added
    }
    puts [format "%s: %d delay buffers, %.1f ps ahead" $name [llength $added] $ahead]
}

# The AXI clock enters on its own pin in step with the core clock, and its small tree would reach its registers
# far ahead of the core's, which wait for the partitions. Buffers ahead of its root delay it to the core
# registers' late mean at the slow corner. The small buffers speed up more than the tree at the fast corner, where
# the AXI registers then lead by some 15 ps; a later target there puts them as far behind at the slow corner,
# where scan shift then misses hold at the AXI inputs.
set follower [$block findBTerm $cts_follower]
set box [$follower getBBox]
set units [$block getDbUnitsPerMicron]
set at [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $units + 1}]]
line_up $cts_follower [list -net [[$follower getNet] getName] -location $at] \
    [list expr "\[register_mean clk max\] - \[register_mean $cts_follower max\]"]

# The tree builder leaves each partition's registers a little ahead of the top's, so buffers ahead of its clock pin
# bring it level.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        line_up [$inst getName] [list -load_pins [get_pins [$inst getName]/clk]] \
            [list expr "-\[partition_offset [$inst getName] max slow\]"]
    }
}
detailed_placement

report_clock_skew -digits 1
report_clock_latency -digits 1
report_corners tree
set offset [report_partition_latency tree]
if {$offset > $cts_partition_window} {
    error [format "a partition's registers lie %.1f ps from the top's, over %s ps" $offset $cts_partition_window]
}

# The platform bars the delay cells with its smallest drives. Hold repair may take them, as they give the crossings
# between the two clock trees their delay in a third of the cells.
set hold_cells [get_lib_cells $cts_hold_cells]

add_shift_mode
estimate_parasitics -placement
report_shift tree
keep_port_buffers
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $cts_hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
report_partition_latency repaired
report_corners repaired
report_shift repaired
report_design_area
release_clock_tree $tree_cells
source flow/save.tcl
