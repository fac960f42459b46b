source flow/libraries.tcl
set level $::env(LEVEL)
foreach lef [concat $lefs [lsort [glob build/$level/abstract/*.lef]]] {
    read_lef $lef
}
read_def build/$level/place.def

# the M1 and M2 rails would cover the top region and channels, so only the straps are drawn
save_image -width 1600 -display_option {Layers/M1 false} -display_option {Layers/M2 false} build/$level/$level.png
