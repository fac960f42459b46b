# The partitions' registers see the clock at their pin's arrival plus the tree inside, which each view gives as
# min_clock_tree_path and max_clock_tree_path of its clock pin by input transition.
proc partition_tree_delay {cell corner kind transition} {
    set channel [open $::partition_views/${cell}_$corner.lib]
    set text [read $channel]
    close $channel
    set pin [string first {pin("clk")} $text]
    set at [string first "timing_type : ${kind}_clock_tree_path" $text $pin]
    if {$pin < 0 || $at < 0} {
        error "$cell $corner view has no $kind clock tree path at its clock pin"
    }
    regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    regexp $pattern $text -> index
    set index [split $index ,]
    set values [split $values ,]
    set last [expr {[llength $index] - 1}]
    set transition [expr {min(max($transition, [lindex $index 0]), [lindex $index $last])}]
    for {set i 1} {$i < $last && [lindex $index $i] < $transition} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($transition - $x0) / ($x1 - $x0)}]
}

# mean clock arrival at the top's own registers, late at the slow corner or early at the fast one
proc register_mean {clock edge} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_property [get_property $pin instance] ref_name]
        if {![regexp {^(SDFH|DFF)} $cell]} {
            continue
        }
        set arrival [get_property $pin arrival_${edge}_rise]
        if {abs($arrival) < 1e6} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {!$count} {
        error "no register of $clock has a clock arrival"
    }
    return [expr {$total / $count}]
}

# a partition's registers behind the top's own, in ps: late arrivals at the slow corner or early ones at the fast
proc partition_offset {name edge corner} {
    set inst [$::block findInst $name]
    set pin [get_pins $name/clk]
    set inside [partition_tree_delay [[$inst getMaster] getName] $corner $edge [get_property $pin slew_${edge}_rise]]
    return [expr {[get_property $pin arrival_${edge}_rise] + $inside - [register_mean clk $edge]}]
}

# Each partition's registers against the top's own: late arrivals at the slow corner, early ones at the fast
# corner. Returns the largest offset in ps.
proc report_partition_latency {stage} {
    set worst 0.0
    foreach {edge corner} {max slow min fast} {
        set mean [register_mean clk $edge]
        set line [format "%s %s clock at %s: top registers %.1f ps" $stage $edge $corner $mean]
        foreach inst [$::block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set offset [partition_offset [$inst getName] $edge $corner]
                append line [format ", %s %.1f" [$inst getName] $offset]
                set worst [expr {max($worst, abs($offset))}]
            }
        }
        puts $line
    }
    foreach {edge} {max min} {
        puts [format "%s %s clock: clk_axi registers %.1f ps from clk registers" $stage $edge \
            [expr {[register_mean clk_axi $edge] - [register_mean clk $edge]}]]
    }
    return $worst
}
