source flow/open.tcl

# the constraints, with every message kept for the check that no line matches nothing
utl::teeStringBegin
read_sdc constraints/$level.func.sdc
set sdc_messages [utl::teeStringEnd]

set_routing_layers -signal $place_min_layer-$place_max_layer -clock M4-$place_max_layer
set_global_routing_layer_adjustment $place_min_layer-$place_max_layer 0.25
# The placer's own repair runs on the rough placement at overflow 0.3 and 0.18, and its buffers then outlast the
# spreading that they were planned for, so the netlist is repaired once on the final placement instead.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# Scan enable and test mode are held by case analysis in every sign-off mode, which still holds their nets to the
# slew limit. Each gets a buffer tree planned from where its loads lie, since the repairs otherwise buffer these
# nets load by load.
# The top leaves them to the repair, since its loads lie around the partitions.
if {[info exists place_fanout_buffer]} {
    source flow/fanout_tree.tcl
    foreach port {scan_en test_mode} {
        plan_fanout_tree $port $place_fanout_buffer $place_fanout_count $place_fanout_span
    }
    detailed_placement
}
estimate_parasitics -placement

# The repair buffers a weak driver rather than size it, registers among them, which costs a cell for every net of a
# register or small gate that crosses the slew limit at the slow corner. Each driver over the sizing target takes the
# smallest equivalent cell that meets it first. The target lies under the limit because the repair also buffers nets
# that meet the limit too narrowly for the routes to come.
proc worst_load_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

set sized 0
foreach net [get_nets *] {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1 || [worst_load_slew $net] <= $place_driver_slew} {
        continue
    }
    set inst [get_cells -of_objects $driver]
    set cell [get_property $inst ref_name]
    if {![regexp {^(\w+?)x\w+(_ASAP7_75t_\w+)$} $cell -> family flavour] || [regexp {^(BUF|HB|ICG|CKINV)} $cell]} {
        continue
    }
    set present [lindex [get_lib_cells */$cell] 0]
    set larger {}
    foreach other [get_lib_cells -quiet */${family}x*$flavour] {
        set barred 0
        foreach pattern $dont_use {
            set barred [expr {$barred || [string match $pattern [get_name $other]]}]
        }
        if {!$barred && [get_property $other area] > [get_property $present area]
                && [sta::equiv_cells $present $other]} {
            lappend larger [list $other [get_property $other area]]
        }
    }
    set met 0
    foreach option [lsort -real -index 1 $larger] {
        replace_cell $inst [lindex $option 0]
        if {[worst_load_slew $net] <= $place_driver_slew} {
            set met 1
            incr sized
            break
        }
    }
    if {!$met} {
        replace_cell $inst $present
    }
}
puts "drivers sized for slew: $sized"

repair_design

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
