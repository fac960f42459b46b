# the stage fails on an unmatched constraint, an illegal macro, an unconnected supply or an unconstrained endpoint
set faults {}

foreach line [split $sdc_messages "\n"] {
    if {[regexp {\[(WARNING|ERROR) } $line]} {
        lappend faults "constraints: $line"
    }
}

# macros: placed and fixed, inside the core, on the manufacturing grid, apart from each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is [$inst getPlacementStatus]"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        lappend faults "macro $name leaves the core"
    }
    lassign [$inst getOrigin] ox oy
    if {$ox % $grid || $oy % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach {other b0 c0 b1 c1} $boxes {
        if {$x0 < $b1 && $b0 < $x1 && $y0 < $c1 && $c0 < $y1} {
            lappend faults "macro $name overlaps $other"
        }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
}
if {![llength $boxes]} {
    lappend faults "no macro found"
}

# supplies: every supply pin on a net of its kind, and each net in one piece once the cells stand in rows; the database
# is already saved, so the legalization here is only a trial
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open
        }
    }
}
if {$open} {
    lappend faults "supplies: $open supply pins are not on a supply net"
}
detailed_placement
if {[catch {check_placement} message]} {
    lappend faults "placement: $message"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $build/place.$net.grid.rpt} message]} {
        lappend faults "supplies: $net: $message"
    }
}
analyze_power_grid -net VDD -fed_at_ports -voltage_file $build/place.VDD.voltage.csv

# endpoints
check_setup -unconstrained_endpoints -verbose > $build/place.unconstrained.rpt
set report [string trim [read [set channel [open $build/place.unconstrained.rpt]]]]
close $channel
if {$report ne ""} {
    lappend faults "unconstrained endpoints: [lindex [split $report \n] 0]"
}

foreach fault $faults {
    puts "FAIL $fault"
}
if {[llength $faults]} {
    exit 1
}
puts "checks passed: constraints, macros, supplies, endpoints"
