source flow/libraries.tcl

set build $::env(BUILD)
set level $::env(LEVEL)
set corner $::env(CORNER)
set stepping [string toupper $::env(STEPPING)]
set report_file $::env(REPORT)
file mkdir [file dirname $report_file]
set report [open $report_file w]
set faults {}
set title "clock transition $level $stepping $corner"

proc note {text} {
    puts $::report $text
    puts $text
}

proc finish {} {
    foreach fault $::faults {
        note "FAIL $::title: $fault"
    }
    close $::report
    exit [expr {[llength $::faults] ? 1 : 0}]
}

# the specification's clock transition, from the level's locked limits
set limits_file $::env(LIMITS)/$level.limits.toml
set limit ""
if {[file readable $limits_file]} {
    set channel [open $limits_file]
    set section ""
    foreach line [split [read $channel] \n] {
        regexp {^\s*\[([^\]]+)\]} $line -> section
        if {$section eq "limits"} {
            regexp {^\s*clock_slew_ps\s*=\s*([0-9.]+)} $line -> limit
        }
    }
    close $channel
}
if {$limit eq ""} {
    lappend faults "no clock_slew_ps in the \[limits\] of $limits_file"
    finish
}

# the final layout with the platform's cells and macros, and at the top each partition's abstract and timing view
set layout $build/$level/final.def
set libraries [dict get $corner_libraries $corner]
foreach partition $::env(PARTITIONS) {
    lappend lefs $build/$partition/views/$partition.lef
    lappend libraries $build/$partition/views/${partition}_$corner.lib
}
if {![file readable $layout]} {
    lappend faults "no final layout $layout"
    finish
}
foreach view [concat $lefs $libraries] {
    if {![file readable $view]} {
        lappend faults "no view $view"
        finish
    }
}
foreach lef $lefs {
    read_lef $lef
}
read_def $layout
set block [ord::get_db_block]
foreach library $libraries {
    read_liberty $library
}
note "$title, limit $limit ps"
note "layout: $layout"
note "timing views of partitions: [expr {[llength $::env(PARTITIONS)] ? [join $::env(PARTITIONS) {, }] : {none}}]"

source scripts/liberty_views.tcl

# parasitics extracted from this layout in the session before, so they must be as new as it
set parasitics $::env(SPEF)
if {![file readable $parasitics] || [file mtime $parasitics] < [file mtime $layout]} {
    lappend faults "no extracted parasitics of $level as new as $layout"
    finish
}
read_spef $parasitics
note "parasitics: $parasitics"

# The stepping's own constraints change hold and the data transition only, so both steppings take the
# functional mode's clocks.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)/$level.func.sdc
set_propagated_clock [all_clocks]

# every net that a clock reaches, from its source through buffers and gates to the register, macro and
# partition pins
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [get_full_name $net] $net
}
if {![dict size $clock_nets]} {
    lappend faults "no clock net found"
    finish
}

# every clock pin of a cell, macro or partition must lie on one of them
set stray 0
foreach pin [get_pins -of_objects [get_cells *]] {
    set port [get_property $pin liberty_port]
    if {$port eq "" || ![get_property $port is_clock]} {
        continue
    }
    set net [get_property $pin net]
    if {$net eq "" || ![dict exists $clock_nets [get_full_name $net]]} {
        if {[incr stray] <= 10} {
            lappend faults "clock pin [get_full_name $pin] lies on no clock net"
        }
    }
}
if {$stray > 10} {
    lappend faults "[expr {$stray - 10}] more clock pins lie on no clock net"
}

# every clock net must carry extracted wires
set scratch [file rootname $report_file].annotation.rpt
report_parasitic_annotation -report_unannotated > $scratch
set channel [open $scratch]
set text [read $channel]
close $channel
file delete $scratch
if {![regexp {Found \d+ unannotated drivers} $text]} {
    lappend faults "the parasitic annotation report could not be read"
}
foreach line [split $text \n] {
    set driver [string trim $line]
    if {$driver eq "" || [string match "* *" $driver]} {
        continue
    }
    set pin [get_pins -quiet $driver]
    set port [$block findBTerm $driver]
    set iterm [$block findITerm $driver]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        # an output left without a net, such as a spare tie cell, carries no clock
        continue
    } elseif {[llength $pin]} {
        set net [get_full_name [get_property $pin net]]
    } elseif {$port ne "NULL" && [$port getNet] ne "NULL"} {
        set net [[$port getNet] getName]
    } else {
        continue
    }
    if {[dict exists $clock_nets $net]} {
        lappend faults "clock net $net has no extracted parasitics"
    }
}

# transition at every pin and port of those nets
set slews {}
dict for {name net} $clock_nets {
    foreach object [concat [get_pins -of_objects $net] [get_ports -quiet -of_objects $net]] {
        set slew [get_property $object slew_max]
        if {![string is double -strict $slew] || $slew < 0 || $slew > 1e6} {
            lappend faults "no transition at [get_full_name $object] on $name"
            continue
        }
        lappend slews [list $slew [get_full_name $object] $name]
    }
}
if {![llength $slews]} {
    lappend faults "no transition at any clock pin"
    finish
}
set slews [lsort -real -decreasing -index 0 $slews]
set over {}
foreach entry $slews {
    if {[lindex $entry 0] <= $limit} {
        break
    }
    lappend over $entry
}

note "[llength $slews] pins on [dict size $clock_nets] clock nets, [llength $over] over $limit ps"
note ""
note "worst pins"
foreach entry [lrange $slews 0 [expr {max(19, [llength $over] - 1)}]] {
    lassign $entry slew pin net
    note [format "%7.1f ps  %s  (%s)" $slew $pin $net]
}
note ""

lassign [lindex $slews 0] slew pin net
set worst [format "%.1f ps at %s on %s" $slew $pin $net]
if {[llength $over] || [llength $faults]} {
    set faults [linsert $faults 0 "$worst, [llength $over] pins over $limit ps"]
} else {
    note "PASS $title: $worst, limit $limit ps"
}
finish
