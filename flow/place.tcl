source flow/open.tcl

# the constraints, with every message kept for the check that no line matches nothing
utl::teeStringBegin
read_sdc constraints/$level.func.sdc
set sdc_messages [utl::teeStringEnd]

set_routing_layers -signal $place_min_layer-$place_max_layer -clock M4-$place_max_layer
set_global_routing_layer_adjustment $place_min_layer-$place_max_layer 0.25
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

report_design_area
report_wns -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/place.paths.rpt

# worst setup slack by unit: the first instance below the top, the port, or the top's own registers
set worst {}
set failing {}
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    set name [get_full_name $pin]
    # SI carries D until the chains are stitched
    if {$slack > 1e20 || [string match */SI $name]} {
        continue
    }
    set port [llength [get_ports -quiet $name]]
    if {!$port && [get_property $pin direction] eq "output"} {
        continue
    }
    set unit (top)
    if {$port} {
        set unit [lindex [split $name {[}] 0]
    } elseif {[set first [lsearch -glob [split $name .] u_*]] >= 0} {
        set unit [join [lrange [split $name .] 0 $first] .]
    }
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
        dict set worst $unit [list $slack $name]
    }
    dict incr failing $unit [expr {$slack < 0}]
}
set channel [open $build/place.units.rpt w]
puts $channel [format "%-24s %9s %8s  %s" unit "slack ps" failing "worst endpoint"]
foreach {unit entry} [lsort -stride 2 -index {1 0} -real $worst] {
    lassign $entry slack name
    puts $channel [format "%-24s %9.1f %8d  %s" $unit $slack [dict get $failing $unit] $name]
}
close $channel

source flow/save.tcl
write_verilog $build/place.v
source flow/checks.tcl
