source flow/open.tcl
source $plan/floorplan.tcl

# partitions go on their slots exactly, origins on whole sites and M5 tracks
foreach slot $slots {
    lassign $slot name x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
        error "partition [$inst getName] has no slot"
    }
}

# The spine channel is for the wires between the partitions, and its rows for their repeaters: a soft blockage
# keeps the top's own logic in the top region at placement, and lets the repairs put buffers there.
set units [$block getDbUnitsPerMicron]
lassign [lmap value $spine_channel {expr {round($value * $units)}}] x0 y0 x1 y1
[odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft

# The port gates of key_ready and vrd_valid stand in the west strip by their pins. The synchronizer that drives
# them is fenced in the strip at the verdict pins, whose output budget is the tighter, and reaches key_ready and
# the reset pin from there within their budgets.
set box [[lindex [[$block findBTerm $macros_synchronizer_port] getBPins] 0] getBBox]
set middle [expr {([$box yMin] + [$box yMax]) / 2}]
set core [$block getCoreArea]
set west_edge [expr {round($floorplan_west_strip * $units)}]
set half [expr {round($macros_fence_height * $units / 2)}]
set fence [odb::dbRegion_create $block port_synchronizer]
$fence setRegionType EXCLUSIVE
set low [expr {max([$core yMin], $middle - $half)}]
odb::dbBox_create $fence [$core xMin] $low $west_edge [expr {$low + 2 * $half}]
set group [odb::dbGroup_create $fence port_synchronizer]
set fenced 0
foreach inst [$block getInsts] {
    if {[string match $macros_port_synchronizer [string map {\\ ""} [$inst getName]]]} {
        $group addInst $inst
        incr fenced
    }
}
if {!$fenced} {
    error "no instance matches $macros_port_synchronizer"
}

# The inverters behind the synchronizer's registers join the fence, since the timing-driven placement once put
# the one that drives both port gates 300 um away, where the verdict path then missed by 430 ps.
foreach inst [$group getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set cell [$load getInst]
            if {[$load isInputSignal] && [$cell getGroup] eq "NULL" && ![[$cell getMaster] isBlock]} {
                $group addInst $cell
                incr fenced
            }
        }
    }
}
puts "fence port_synchronizer: $fenced cells in the west strip from y [expr {double($low) / $units}]"
source flow/save.tcl
