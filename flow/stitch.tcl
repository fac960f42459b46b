source flow/open.tcl
source flow/constraints.tcl

# scan flops by place
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    set off 0
    foreach pattern $scan_keep_off {
        if {[string match $pattern $name]} {
            set off 1
        }
    }
    if {!$off} {
        set box [$inst getBBox]
        set clock [[[$inst findITerm CLK] getNet] getName]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            $clock]
    }
}
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
if {$chains == 0 || [llength $flops] < 2 * $chains} {
    error "[llength $flops] scan flops for $chains chains"
}

# Each chain takes a stripe of equal count across the die. It runs north through the stripe's west half and back
# south through its east half, in bands that alternate direction, so that both ends lie near the south edge pins.
# Within a band the flops of one clock gate follow each other, since a step between the branches of two gates
# carries their skew and needs hold buffers in shift.
set units [$block getDbUnitsPerMicron]
set band [expr {round($scan_band * $units)}]
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set stripe [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set order {}
    foreach part [list [lrange $stripe 0 [expr {$half - 1}]] [lrange $stripe $half end]] north {1 0} {
        set rows {}
        foreach flop $part {
            lassign $flop inst x y clock
            set row [expr {$y / $band}]
            set along [expr {$row % 2 == $north ? $x : -$x}]
            dict lappend rows [expr {$north ? $row : -$row}] [list $inst $along $clock]
        }
        foreach row [lsort -integer [dict keys $rows]] {
            set branches {}
            foreach flop [dict get $rows $row] {
                dict lappend branches [lindex $flop 2] $flop
            }
            set keyed {}
            dict for {clock members} $branches {
                set alongs [lmap flop $members {lindex $flop 1}]
                lappend keyed [list [expr {[tcl::mathop::+ {*}$alongs] / double([llength $alongs])}] \
                    [lsort -integer -index 1 $members]]
            }
            foreach branch [lsort -real -index 0 $keyed] {
                foreach flop [lindex $branch 1] {
                    lappend order [lindex $flop 0]
                }
            }
        }
    }
    lappend orders $order
}

# an input buffer behind each scan_in pin, and each scan_out pin driven through its own buffer
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
proc pin_location {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set listing [open $build/scan_chains.txt w]
puts $listing "# chain position instance; every scan flop feeds the next from QN, so each inverts the shifted bit"
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $orders $chain]

    set input [port_net $block "scan_in\[$chain\]"]
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    [$buffer findITerm A] connect $input
    set net [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[pin_location [$block findBTerm "scan_in\[$chain\]"]]
    $buffer setPlacementStatus PLACED

    set position 0
    foreach flop $order {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $net
        set qn [$flop findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_[$flop getName]"]
            $qn connect $net
        }
        puts $listing "$chain $position [string map {\\ ""} [$flop getName]]"
        incr position
    }

    # the port's own buffer, which drove it from a tie cell, now takes the chain's end
    set output [port_net $block "scan_out\[$chain\]"]
    set driver {}
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm disconnect
            }
        }
        set driver [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
        [$driver findITerm Y] connect $output
        $driver setLocation {*}[pin_location [$block findBTerm "scan_out\[$chain\]"]]
        $driver setPlacementStatus PLACED
    }
    set a [$driver findITerm A]
    set tie [$a getNet]
    $a disconnect
    $a connect $net
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && ![llength [$tie getBTerms]]} {
        set cell [[lindex [$tie getITerms] 0] getInst]
        if {[string match TIE* [[$cell getMaster] getName]]} {
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $tie
        }
    }
    puts "chain $chain: [llength $order] flops"
}
close $listing

# a buffer at every port that switches, since synthesis leaves some inputs on registers and logic
source flow/port_buffers.tcl

# scan enable, the reset and the new buffers by the ordinary repair of slew, load and fanout
keep_port_buffers
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
source flow/save.tcl
