# the stage fails on what routing leaves behind
set faults {}
drt::check_drc -output_file $build/$::env(STAGE).drc.rpt
set channel [open $build/$::env(STAGE).drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
if {$markers} {
    lappend faults "$markers router violations, listed in $build/$::env(STAGE).drc.rpt"
}
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    lappend faults "[llength $unrouted] nets have no wire, such as [lindex $unrouted 0]"
}
set opens [wiring_faults]
if {$opens} {
    lappend faults "$opens wiring faults"
}
set antennas [check_antennas -report_file $build/$::env(STAGE).antenna.rpt]
if {$antennas} {
    lappend faults "$antennas antenna violations"
}

foreach fault $faults {
    puts "FAIL $fault"
}
if {[llength $faults]} {
    exit 1
}
puts "route checks passed: router violations, unrouted nets, wiring, antennas"
