source flow/top/open.tcl
source flow/top/constraints.tcl

# the top's own scan flops by place; the synchronizers' stages have no scan twin and stay off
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
        set clock [lmap clock [get_property [get_pins [get_full_name [get_cells [$inst getName]]]/CLK] clocks] {
            get_name $clock
        }]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            $clock]
    }
}
set first_block [$block findInst [lindex $scan_partitions 0]]
if {$first_block eq "NULL"} {
    error "no instance [lindex $scan_partitions 0] begins the partitions' chains"
}
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
if {$chains == 0 || [llength $flops] < 2 * $chains} {
    error "[llength $flops] scan flops for $chains chains"
}

# Each chain takes a stripe of equal count from west to east. It runs north through the stripe in bands that
# alternate direction, from the scan pins on the south edge to the first partition's scan inputs by the channel.
# The flops of one clock go in one run, the clock that lies further south first, so that a chain crosses between
# the two clock trees once at most and the crossings need few hold cells.
set domains {}
foreach flop $flops {
    lassign $flop inst x y clock
    dict lappend domains $clock $y
}
set means {}
dict for {clock ys} $domains {
    lappend means [list $clock [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}
set rank {}
foreach entry [lsort -real -index 1 $means] {
    dict set rank [lindex $entry 0] [dict size $rank]
}
set units [$block getDbUnitsPerMicron]
set band [expr {round($scan_band * $units)}]
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set stripe [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set keyed {}
    foreach flop $stripe {
        lassign $flop inst x y clock
        set row [expr {$y / $band}]
        lappend keyed [list $inst [dict get $rank $clock] $row [expr {$row % 2 ? -$x : $x}]]
    }
    lappend orders [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $keyed]]] {
        lindex $flop 0
    }]
}

proc pin_location {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# buffers that fed only a pin now taken off their net go with it
proc drop_unloaded {block net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set driver {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    if {$driver eq {} || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
        drop_unloaded $block $input
    }
}

# the top's segment goes between the scan input pin and the first partition's scan input
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set listing [open $build/scan_chains.txt w]
puts $listing "# chain position instance; the top's own segment, ahead of the partitions' chains"
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $orders $chain]

    set port [$block findBTerm "scan_in\[$chain\]"]
    set target [$first_block findITerm "scan_in\[$chain\]"]
    set old [$target getNet]
    $target disconnect
    if {$old ne "NULL"} {
        drop_unloaded $block $old
    }
    set input [$port getNet]
    if {$input eq "NULL"} {
        set input [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $input
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    [$buffer findITerm A] connect $input
    set net [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[pin_location $port]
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
    $target connect $net
    puts "chain $chain: [llength $order] flops, then [$first_block getName]"
}
close $listing

# a buffer at every port that switches, most of which end on a partition's pin
source flow/port_buffers.tcl

# scan enable, the reset and the new buffers by the ordinary repair of slew, load and fanout
keep_port_buffers
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
source flow/save.tcl
