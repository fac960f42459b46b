# The router's own commands and options, behind the procedures that the layout scripts in flow/ call.

proc route_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

# bounds that the tree builder takes as options
proc clock_tree_bounds {max_slew max_skew} {
    list -max_slew $max_slew -max_skew $max_skew
}

proc wiring_faults {} {
    check_wiring
}

# The router stops on overflow of a whole route by itself. An incremental route and a route over the derated
# capacity where tracks are still free end quietly, so their messages are read: edges with more wires than tracks
# are overflow.
proc global_route_checked {report arguments} {
    utl::teeStringBegin
    global_route {*}$arguments
    set messages [utl::teeStringEnd]
    set last [lindex [regexp -all -inline {Overflow: [^\n]*} $messages] end]
    if {[regexp {[1-9]\d* gcell edges have more wires than free tracks} $messages]
            || [regexp {[1-9]\d* edges short of tracks} $last]} {
        error "global routing overflows; the crowded places are in $report"
    }
}

# more rounds of setup repair, which write logic anew before they buffer
proc high_effort {} {
    set_effort high
}

# hold repair that aims the ends it mends some picoseconds past the margin, for the drift to extracted wires
proc repair_hold_past {margin beyond} {
    repair_timing -hold -hold_margin $margin -hold_beyond $beyond
}

# hold repair of the ends under the margin alone, without the padding of ends that meet it narrowly
proc repair_hold_misses {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Setup repair that only sizes cells, for an ECO that adds and moves as little as it can. Its price of area is
# raised, since cell area counts for little there.
proc repair_setup_by_sizing {margin} {
    set_opt_config -area_per_period 20
    repair_timing -setup -setup_margin $margin -sequence size
    set_opt_config -area_per_period 1.2
}
