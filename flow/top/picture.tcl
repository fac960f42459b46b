source flow/libraries.tcl
set level $::env(LEVEL)
foreach lef $lefs {
    read_lef $lef
}
foreach partition {acl_column acl_head} {
    read_lef $build_root/$partition/views/$partition.lef
}

# The M1 and M2 rails would cover the top region and channels, so only the straps are drawn at placement. The
# routed picture leaves out the supply grid and fill, as a partition's does.
if {[info exists ::env(FROM)]} {
    read_def $build_root/$level/$::env(FROM).def
    save_image -width 1600 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
        -display_option {{Instances/Physical/Fill cell} false} $build_root/$level/${level}_$::env(FROM).png
} else {
    read_def $build_root/$level/place.def
    save_image -width 1600 -display_option {Layers/M1 false} -display_option {Layers/M2 false} $build_root/$level/$level.png
}
