# the routed partitions' timing views, by corner, or the slow one where a stage times a single corner
set partition_views $build_root/ormara_acl/partitions
if {[info exists ::env(CORNERS)]} {
    foreach corner $::env(CORNERS) {
        foreach view [lsort [glob $partition_views/*_$corner.lib]] {
            read_liberty -corner $corner $view
        }
    }
} else {
    foreach view [lsort [glob $partition_views/*_slow.lib]] {
        read_liberty $view
    }
}
