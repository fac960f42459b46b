source flow/libraries.tcl
set level $::env(LEVEL)
foreach lef $lefs {
    read_lef $lef
}

# the placed layout, or the wires of the stage named without the supply grid and fill
if {[info exists ::env(FROM)]} {
    read_def $build_root/$level/$::env(FROM).def
    save_image -width 1600 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
        -display_option {{Instances/Physical/Fill cell} false} $build_root/$level/${level}_$::env(FROM).png
} else {
    read_def $build_root/$level/place.def
    save_image -width 1600 $build_root/$level/$level.png
}
