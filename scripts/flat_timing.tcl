source flow/libraries.tcl

set build $::env(BUILD)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set stage $::env(STAGE)
set report_file $build/$level/flat_timing/$mode.$corner.rpt
file mkdir [file dirname $report_file]
set report [open $report_file w]
set faults {}

proc note {text} {
    puts $::report $text
    puts $text
}

# cells of this corner, and every level's netlist linked into one hierarchy
foreach lef $lefs {
    read_lef $lef
}
foreach library [dict get $corner_libraries $corner] {
    read_liberty $library
}
set netlists {}
foreach partition $::env(PARTITIONS) {
    lappend netlists $build/$partition/final.v
}
lappend netlists $build/$level/$stage.v
foreach netlist $netlists {
    read_verilog $netlist
}
link_design -hier $level
set block [ord::get_db_block]

source scripts/liberty_views.tcl

# parasitics: each partition's at its instances, then the top's own
note "flat timing of $level, mode $mode, corner $corner"
note "netlists: [join $netlists {, }]"
# Linking the hierarchy renames each further copy of a module after its instance (acl_column_u_col1).
set partition_cells {}
foreach cell [get_cells *] {
    if {![get_property $cell is_hierarchical]} {
        continue
    }
    set name [get_full_name $cell]
    set module [get_property $cell ref_name]
    foreach partition $::env(PARTITIONS) {
        if {$module eq $partition || $module eq "${partition}_$name"} {
            lappend partition_cells $name
            set spef $build/$partition/views/${partition}_$corner.spef
            read_spef -path $name $spef
            note "parasitics of $name: $spef"
        }
    }
}
if {![llength $partition_cells]} {
    lappend faults "$level holds no partition of [join $::env(PARTITIONS) {, }]"
}
if {$stage eq "final"} {
    set spef $build/$level/views/${level}_$corner.spef
    read_spef $spef
    note "parasitics of $level: $spef"
} else {
    note "parasitics of $level: none, the $stage netlist is timed on its pin loads alone"
}

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)/$level.$mode.sdc
if {[info exists ::env(STEPPING)] && $::env(STEPPING) eq "b"} {
    read_sdc $::env(CONSTRAINTS)/b_stepping.sdc
    read_sdc $::env(CONSTRAINTS)/$level.$mode.b_stepping.sdc
    note "constraints of the B-stepping added"
}
set_propagated_clock [all_clocks]

# worst and total negative slack
note ""
foreach {check delay} {setup max hold min} {
    set worst [worst_slack -$delay]
    set total [total_negative_slack -$delay]
    note [format "%-5s worst slack %9.1f ps, total negative slack %11.1f ps" $check $worst $total]
    if {$worst < 0} {
        lappend faults "$check slack [format %.1f $worst] ps in mode $mode at corner $corner"
    }
}

# the worst paths that enter or leave each partition
note ""
note "worst paths across partition boundaries"
set worst_crossing {}
foreach {check delay} {setup max hold min} {
    set crossing {}
    foreach name $partition_cells {
        set pins [get_pins $name/*]
        foreach path [find_timing_paths -path_delay $delay -through $pins -group_path_count 3 -endpoint_path_count 1] {
            lappend crossing [list [get_property $path slack] $name \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    set crossing [lsort -real -index 0 $crossing]
    set shown {}
    foreach entry $crossing {
        lassign $entry slack name from to
        if {[dict exists $shown "$from $to"] || [dict size $shown] == 10} {
            continue
        }
        dict set shown "$from $to" 1
        note [format "%-5s %9.1f ps  through %-7s from %s to %s" $check $slack $name $from $to]
    }
    if {![llength $crossing]} {
        lappend faults "no $check path crosses a partition boundary"
    } else {
        lappend worst_crossing $delay [lindex $crossing 0 1]
    }
}
close $report

foreach {delay name} $worst_crossing {
    report_checks -path_delay $delay -through [get_pins $name/*] -format full_clock_expanded -digits 1 >> $report_file
}

set report [open $report_file a]
foreach fault $faults {
    note "FAIL $fault"
}
if {![llength $faults]} {
    note "PASS flat timing, mode $mode, corner $corner"
}
close $report
exit [expr {[llength $faults] ? 1 : 0}]
