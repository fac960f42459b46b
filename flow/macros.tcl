source flow/open.tcl
source $plan/macros.tcl

foreach {pattern slots} $stacks {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend names [$inst getName]
        }
    }
    if {[llength $names] != [llength $slots]} {
        error "$pattern matches [llength $names] macros for [llength $slots] slots"
    }
    foreach name [lsort -dictionary $names] slot $slots {
        lassign $slot x y orientation
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        [$block findInst $name] setPlacementStatus FIRM
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
        error "macro [$inst getName] has no slot"
    }
}

# hold buffers for the sram inputs
foreach strip $hold_strips {
    create_blockage -region $strip -soft
}
source flow/save.tcl
