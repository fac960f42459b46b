# Every chain as stitched: the top's own flops from the scan input, then each partition's chain from its scan input
# to its scan output in the order of the plan, then the scan output pin. Buffers that repairs put on it are traced.
proc chain_successors {net chain {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* [$master getName]]} {
            lappend found [list flop $inst 0]
        } elseif {$pin eq "scan_in\[$chain\]" && [$master isBlock]} {
            lappend found [list block $inst 0]
        } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} [$master getName]] && $depth < 64} {
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} {
                continue
            }
            set inverts [string match INV* [$master getName]]
            foreach next [chain_successors $output $chain [expr {$depth + 1}]] {
                lassign $next kind element inversions
                lappend found [list $kind $element [expr {$inversions + $inverts}]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
            lappend found [list end {} 0]
        }
    }
    return $found
}

set listing [open $build/scan_chains.txt]
set stitched {}
foreach line [split [read $listing] \n] {
    if {[llength $line] == 3 && [string is integer [lindex $line 0]]} {
        dict lappend stitched [lindex $line 0] [lindex $line 2]
    }
}
close $listing
set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
if {[dict size $stitched] != $ports} {
    lappend faults "the listing holds [dict size $stitched] chains for $ports scan inputs"
}
dict for {chain order} $stitched {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set blocks {}
    while {1} {
        set next [chain_successors $net $chain]
        if {[llength $next] != 1} {
            lappend faults "chain $chain [expr {[llength $next] ? "forks" : "ends"}] after [llength $flops] flops and\
                [llength $blocks] partitions"
            break
        }
        lassign [lindex $next 0] kind inst inversions
        if {$inversions % 2} {
            lappend faults "chain $chain inverts once more after [llength $flops] flops"
        }
        if {$kind eq "end"} {
            break
        }
        if {$kind eq "block"} {
            lappend blocks [$inst getName]
            set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
        } else {
            if {[llength $blocks]} {
                lappend faults "chain $chain meets [$inst getName] behind a partition"
                break
            }
            lappend flops [string map {\\ ""} [$inst getName]]
            set net [[$inst findITerm QN] getNet]
        }
        if {$net eq "NULL"} {
            lappend faults "chain $chain is open after [llength $flops] flops and [llength $blocks] partitions"
            break
        }
    }
    if {$flops ne $order} {
        lappend faults "chain $chain holds [llength $flops] of the top's flops, not the [llength $order] stitched in\
            order"
    }
    if {$blocks ne $scan_partitions} {
        lappend faults "chain $chain runs through {$blocks}, not {$scan_partitions}"
    }
}
