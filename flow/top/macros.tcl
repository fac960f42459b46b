source flow/open.tcl
source $plan/floorplan.tcl

# partitions go on their slots exactly, origins on whole sites and M5 tracks
foreach slot $slots {
    lassign $slot name x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
        error "partition [$inst getName] has no slot"
    }
}
source flow/save.tcl
