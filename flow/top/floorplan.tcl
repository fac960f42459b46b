source flow/libraries.tcl
set level $::env(LEVEL)
set build build/$level
set plan $build/plan

foreach lef [concat $lefs [lsort [glob $build/abstract/*.lef]]] {
    read_lef $lef
}
foreach library $libraries {
    read_liberty $library
}
read_verilog $build/synth/$level.v
link_design $level
set_dont_use $dont_use
source $platform/setRC.tcl
set block [ord::get_db_block]
source $plan/settings.tcl
source $plan/floorplan.tcl

# the die is the L itself, so rows and the grid stop short of the notch
initialize_floorplan -die_area $die_outline -core_area $core_outline -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# the routers' grid covers the die's bounding box, so the notch also gets a routing obstruction on every layer
set dbu [$block getDbUnitsPerMicron]
lassign $notch x0 y0 x1 y1
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    }
}

report_design_area
source flow/save.tcl
