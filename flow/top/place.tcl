# the partitions' timing views come first, so that the partition flow's placement times the paths through them
source flow/libraries.tcl
foreach view [lsort [glob $build_root/$::env(LEVEL)/partitions/*_slow.lib]] {
    read_liberty $view
}
source flow/place.tcl

# The placer's repairs leave some buffers on the long nets in the notch, which lies inside the die's bounding box.
# The checks above have legalized the placement as a trial, and the top keeps that placement.
source flow/save.tcl
