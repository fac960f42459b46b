# the routed wires of the start as sign-off extracts them: the A-stepping's, or the first round's
read_spef $build/$::env(FROM).spef
report_corners base
report_check_types -max_slew -violators -digits 1

# Each start cell's master and place are kept, so that the cells that the repairs leave alone can be locked while
# the new and resized ones are legalized, and the nets whose wires must go can be found.
set start {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    dict set start [$inst getName] [list [$master getName] [$inst getLocation] [$inst getPlacementStatus]]
}
remove_fillers

set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min_layer-$route_max_layer
global_route -start_incremental
keep_port_buffers
if {[info exists eco_slew_dont_use]} {
    set_dont_use $eco_slew_dont_use
}
# The second round reads its start's own wires, so it may keep a smaller margin than the first, which covers the
# wires that its repairs have yet to get.
set slew_margin $eco_slew_margin
if {$::env(FROM) ne "base" && [info exists eco_second_slew_margin]} {
    set slew_margin $eco_second_slew_margin
}
repair_design -slew_margin $slew_margin
if {[info exists eco_slew_dont_use]} {
    unset_dont_use $eco_slew_dont_use
}
# The functional mode holds test mode at 0, which the partitions' ECO leaves free for the slew repair, so the
# setup repair holds it again.
if {[info exists eco_setup_margin]} {
    set_case_analysis 0 [get_ports test_mode]
    report_corners sized_from
    repair_setup_by_sizing $eco_setup_margin
    report_corners sized
    unset_case_analysis [get_ports test_mode]
}
if {[info exists eco_hold_cells]} {
    unset_dont_use $eco_hold_cells
}
# The port buffers keep their size, since the hold repair otherwise slows a whole input for one register: the
# head's vrd_ready buffer went from BUFx4f to BUFx2, and the top's path into that pin lost 18 ps of setup.
set port_cells [get_cells -quiet port_buffer_*]
set_dont_touch $port_cells
if {[info exists eco_hold_missed_only] && $eco_hold_missed_only} {
    repair_hold_misses $eco_hold_margin
} else {
    repair_timing -hold -hold_margin $eco_hold_margin
}
unset_dont_touch $port_cells

set locked {}
dict for {name before} $start {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED" && [lindex $before 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets of new, resized or moved cells are routed again. Macros and partitions never move, and routing their nets
# again rerouted over a thousand nets in every round, whose detours broke the transition limit elsewhere.
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[dict exists $start $name]} {
        lassign [dict get $start $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
            continue
        }
    } elseif {[[$inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $changed cells new, resized or moved, [dict size $touched] nets to route again"
global_route -end_incremental

source flow/route_and_fill.tcl

source flow/save.tcl
source flow/route_checks.tcl

# the B-stepping's timing on the extracted result
# the timer keeps the start's parasitics until a written extraction is read back
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$::env(STAGE).flow.spef
read_spef $build/$::env(STAGE).flow.spef
report_corners eco
report_check_types -max_slew -max_capacitance -violators -digits 1
report_design_area
