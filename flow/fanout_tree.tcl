proc fanout_center {iterm} {
    set box [[$iterm getInst] getBBox]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# loads cut in halves across the longer side of their box until each part has at most `count` loads within a box
# of at most `span` um across
proc fanout_groups {loads count span} {
    set points {}
    foreach iterm $loads {
        lappend points [concat [fanout_center $iterm] [list $iterm]]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] == 1 || ([llength $loads] <= $count && $width + $height <= $span)} {
        return [list $loads]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    set first [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 2}]
    set second [lmap point [lrange $sorted $half end] {lindex $point 2}]
    return [concat [fanout_groups $first $count $span] [fanout_groups $second $count $span]]
}

# A buffer per group, level by level towards the port, with the buffers held. The net from the port to the last
# level stays for the repair, since it spans the die.
proc plan_fanout_tree {port cell count span} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]

    # a port buffer, where the stage put one, stays the tree's root
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    }

    set levels 0
    set buffers 0
    set held {}
    while {[llength $loads] > 1} {
        set groups [fanout_groups $loads $count $span]
        if {[llength $groups] == [llength $loads]} {
            break
        }
        set next {}
        foreach group $groups {
            if {[llength $group] == 1} {
                lappend next $group
                continue
            }
            set xs {}
            set ys {}
            foreach iterm $group {
                lassign [fanout_center $iterm] x y
                lappend xs $x
                lappend ys $y
            }
            set at [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
                [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
            set inst [insert_buffer -buffer_cell $cell -load_pins [lmap iterm $group {get_pins [$iterm getName]}] \
                -location $at -buffer_name ${port}_tree -net_name ${port}_tree]
            set buffer [$block findInst [get_full_name $inst]]
            lappend next [$buffer findITerm A]
            lappend held $buffer
            incr buffers
        }
        set loads $next
        incr levels
    }
    foreach buffer $held {
        set_dont_touch [get_cells [$buffer getName]]
    }
    puts [format "%s: %d buffers in %d levels, %d loads left on the root" $port $buffers $levels [llength $loads]]
}

# The timing repair rebuffers the trees' nets, though no path runs through them, so it runs with them held. The
# design repair still takes them, for the slew limit.
proc hold_fanout_nets {hold} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(scan_en|test_mode)_tree\d+$} [$inst getName]]} {
            set net [get_nets [[[$inst findITerm Y] getNet] getName]]
            if {$hold} {
                set_dont_touch $net
            } else {
                unset_dont_touch $net
            }
        }
    }
}
