source $::env(OPEN)
set folder $::env(HANDOFF_DIR)
set modes {func shift}

proc scene_libraries {corner} {
    set files [dict get $::corner_libraries $corner]
    if {[info exists ::partition_views]} {
        lappend files {*}[lsort [glob $::partition_views/*_$corner.lib]]
    }
    return $files
}

# Each mode is timed at the session's corners, and the written files in modes of their own at the slow corner.
# Naming the first mode drops what a partition's opening read into the default mode, whose scenes it keeps. The top
# opens in the functional mode already, and its constraint files are read over the flow's, as its final stage does.
set_mode func
set_mode shift
foreach corner $::env(CORNERS) {
    define_scene shift_$corner -mode shift -liberty [scene_libraries $corner]
}
foreach mode $modes {
    set_mode written_$mode
    define_scene written_${mode}_slow -mode written_$mode -liberty [scene_libraries slow]
}

# constraint files as sign-off reads them, against the routed clock tree and its extracted wires
read_spef $build/final.spef
set ::clock_tree_built 1
foreach mode $modes {
    set_mode $mode
    foreach file $::env(SDC_$mode) {
        read_sdc $file
    }
    set_propagated_clock [all_clocks]
    write_sdc -mode $mode $folder/$level.$mode.sdc
}

# The driver cells are written with the library of the first corner, which a timer of another corner lacks and
# stops at. The library is left out, as in the constraint files, so that every timer takes the cell from its own.
foreach mode $modes {
    set channel [open $folder/$level.$mode.sdc]
    set text [read $channel]
    close $channel
    regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text
    set channel [open $folder/$level.$mode.sdc w]
    puts -nonewline $channel $text
    close $channel
}

# The written files are timed in modes of their own, in the same session. The SPEF is read again because a load
# set after it is timed wrongly until then.
foreach mode $modes {
    set_mode written_$mode
    read_sdc $folder/$level.$mode.sdc
}
read_spef $build/final.spef

# clocks and port delays of constraint files, read from their commands alone
proc port_names {args} {
    lmap port [get_ports {*}$args] {get_full_name $port}
}

proc constraint_summary {files} {
    set reader [interp create]
    interp alias $reader get_ports {} port_names
    $reader eval {
        set clocks {}
        set budgets {}
        proc unknown {args} {}
        proc source {args} {}
        proc at_mean_arrival {clock} {
            list -clock $clock -reference_pin mean
        }
        proc get_clocks {args} {
            lsearch -all -inline -not -glob [concat {*}$args] -*
        }
        proc create_clock {args} {
            set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
            dict set ::clocks $name [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
        }
        proc port_delay {kind arguments} {
            set clock ""
            set clock_edge rise
            set reference 0
            set sides {}
            set words {}
            for {set i 0} {$i < [llength $arguments]} {incr i} {
                set word [lindex $arguments $i]
                switch -- $word {
                    -clock {set clock [lindex $arguments [incr i]]}
                    -reference_pin {set reference 1; incr i}
                    -clock_fall {set clock_edge fall}
                    -max - -min {lappend sides [string range $word 1 end]}
                    -rise - -fall - -add_delay - -network_latency_included - -source_latency_included {}
                    default {lappend words $word}
                }
            }
            if {![llength $sides]} {
                set sides {max min}
            }
            lassign $words delay ports
            foreach port $ports {
                foreach side $sides {
                    dict set ::budgets [list $kind $port $clock $clock_edge $side] [list $delay $reference]
                }
            }
        }
        proc set_input_delay {args} {
            port_delay input $args
        }
        proc set_output_delay {args} {
            port_delay output $args
        }
    }
    foreach file $files {
        set channel [open $file]
        $reader eval [read $channel]
        close $channel
    }
    set summary [$reader eval {list $clocks $budgets}]
    interp delete $reader
    return $summary
}

# The written files must stand alone. The sign-off helper is neither sourced nor called, and every clock and port
# delay of the constraint files is there, counted from a reference pin.
set faults {}
foreach mode $modes {
    set written $folder/$level.$mode.sdc
    set channel [open $written]
    set number 0
    foreach line [split [read $channel] \n] {
        incr number
        if {[regexp {^\s*source\M} $line] || [regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff} $line]} {
            lappend faults "$written:$number still needs the sign-off helper: $line"
        }
    }
    close $channel

    lassign [constraint_summary $::env(SDC_$mode)] clocks budgets
    lassign [constraint_summary [list $written]] written_clocks written_budgets
    if {![dict size $clocks] || ![dict size $budgets]} {
        lappend faults "$level $mode: the constraint files set no clock or no port delay"
    }
    set found 0
    dict for {clock period} $clocks {
        if {![dict exists $written_clocks $clock]} {
            lappend faults "$written: clock $clock is missing"
            continue
        }
        incr found
        if {abs([dict get $written_clocks $clock] - $period) > 1e-3} {
            lappend faults "$written: clock $clock has a period of [dict get $written_clocks $clock] ps, not $period ps"
        }
    }
    puts [format "sdc %s %s: %d of %d clocks written" $level $mode $found [dict size $clocks]]

    set found 0
    dict for {key budget} $budgets {
        lassign $key kind port clock clock_edge side
        if {![dict exists $written_budgets $key]} {
            lappend faults "$written: no $side $kind delay at $port against $clock"
            continue
        }
        incr found
        lassign $budget delay reference
        lassign [dict get $written_budgets $key] written_delay written_reference
        if {abs($written_delay - $delay) > 1e-3} {
            lappend faults "$written: the $side $kind delay at $port is $written_delay ps, not $delay ps"
        }
        if {$written_reference != $reference} {
            lappend faults "$written: the $side $kind delay at $port has no reference pin"
        }
    }
    dict for {key budget} $written_budgets {
        lassign $key kind port clock clock_edge side
        if {![dict exists $budgets $key]} {
            lappend faults "$written: the constraint files set no $side $kind delay at $port against $clock"
        }
    }
    puts [format "sdc %s %s: %d of %d port delays written" $level $mode $found [dict size $budgets]]
}

# worst slack at the slow corner, from the constraint files and from the written file
foreach {mode scene} {func slow shift shift_slow} {
    foreach {check delay} {setup max hold min} {
        set original [worst_slack -$delay -scene $scene]
        set copy [worst_slack -$delay -scene written_${mode}_slow]
        puts [format "sdc %s %s %s slow: worst slack %.2f ps from the constraint files, %.2f ps from the written SDC" \
            $level $mode $check $original $copy]
        if {abs($original) > 1e6 || abs($copy) > 1e6} {
            lappend faults "$level $mode $check: no path is timed"
        } elseif {abs($original - $copy) > 0.1} {
            lappend faults "$level $mode $check: the written SDC times [format %.2f $copy] ps, not [format %.2f $original] ps"
        }
    }
}

foreach fault $faults {
    puts "FAIL $fault"
}
if {[llength $faults]} {
    exit 1
}
