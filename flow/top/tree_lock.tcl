# Setup repair shifts clock arrivals by moving the tree's buffers, which stretches the trunk nets between them past
# the tree's buffer distance: after the tree a trunk buffer stood 72 um from its driver and after repair 114 um,
# where its input read 94 ps of transition against the specification's 60. The tree's cells are therefore locked
# while the repairs and their legalization run, and released before the stage saves.
proc lock_clock_tree {} {
    set cells {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                $inst setPlacementStatus LOCKED
                lappend cells $inst
                break
            }
        }
    }
    puts "[llength $cells] clock tree cells locked"
    return $cells
}

proc release_clock_tree {cells} {
    foreach inst $cells {
        $inst setPlacementStatus PLACED
    }
}
