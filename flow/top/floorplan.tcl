source flow/libraries.tcl
set level $::env(LEVEL)
set build $build_root/$level
set plan $build/plan

foreach lef $lefs {
    read_lef $lef
}
# the routed partitions' abstracts
foreach partition {acl_column acl_head} {
    read_lef $build_root/$partition/views/$partition.lef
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

# The routers' grid covers the die's bounding box, so the notch also gets a routing obstruction on every layer.
# The global placer spreads cells over that box too, and a placement blockage keeps them out of the notch.
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $notch {expr {round($value * $dbu)}}] x0 y0 x1 y1
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
    }
}
odb::dbBlockage_create $block $x0 $y0 $x1 $y1

report_design_area
source flow/save.tcl
