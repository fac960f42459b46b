# the partitions' timing views come first, so that the partition flow's placement times the paths through them
foreach library [lsort [glob build/$::env(LEVEL)/abstract/*.lib]] {
    read_liberty $library
}
source flow/place.tcl
