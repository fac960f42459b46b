# every chain as stitched, traced through the buffers that repairs put on it
proc chain_successors {net chain {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* $master]} {
            lappend found [list flop $inst 0]
        } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master] && $depth < 64} {
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} {
                continue
            }
            set inverts [string match INV* $master]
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
dict for {chain order} $stitched {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set traced {}
    while {1} {
        set next [chain_successors $net $chain]
        if {[llength $next] != 1} {
            lappend faults "chain $chain [expr {[llength $next] ? "forks" : "ends"}] after [llength $traced] flops"
            break
        }
        lassign [lindex $next 0] kind inst inversions
        if {$inversions % 2} {
            lappend faults "chain $chain inverts once more after [llength $traced] flops"
        }
        if {$kind eq "end"} {
            break
        }
        lappend traced [string map {\\ ""} [$inst getName]]
        set net [[$inst findITerm QN] getNet]
    }
    if {$traced ne $order} {
        lappend faults "chain $chain holds [llength $traced] flops, not the [llength $order] stitched in order"
    }
}

# and every scan flop on one
set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
if {[dict size $stitched] != $ports} {
    lappend faults "[dict size $stitched] chains stitched for $ports scan inputs"
}
set chained [llength [concat {*}[dict values $stitched]]]
set flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set off 0
    foreach pattern $scan_keep_off {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
            set off 1
        }
    }
    incr flops [expr {!$off}]
}
if {$chained != $flops} {
    lappend faults "$chained flops on the chains of $flops scan flops"
}
