# Clock transition mend on the routed database. The stage script has opened the routed database with the level's
# constraints and propagated clocks; this reads the routed wires as sign-off extracts them and mends each clock net
# on which a pin reads over the aim at the slow corner. A net gets one remedy, at its worst pin:
#
#   - A register whose clock pin is over the aim moves to the nearest leaf buffer with the same source (the same
#     clock port through the same clock gates), when that buffer lies at most half as far from the register as its
#     own. The tree builder can hang a register on a leaf whose other loads lie far off, and the register's
#     neighbours of the same source are then on the leaf beside it.
#   - The input of a tree buffer over the aim: the buffer moves toward its driver by a share of the distance
#     between them (mend_pull). The far end of a driver's wire reads a transition whose excess over the driver's
#     own grows about with the square of the wire's length, so a quarter off the wire takes some 40% off that
#     excess, and the buffer's own loads take the length that its input loses: its clock arrives at its loads
#     within a picosecond of before. A twin of the driver, taking half of its loads, loads the driver's own driver
#     (a clock gate in the column) and delays the whole branch by some 5 ps.
#
# Hold misses under the margin (mend_hold_margin) on the same wires are mended by the hold repair. New, resized and
# moved cells are legalized with the rest locked, and their nets are routed again. The own check
# `make clock-transition` judges the result on the final layout, sign-off its timing.

set mend_spef $build/$::env(FROM).spef
if {![file readable $mend_spef]} {
    error "no extracted parasitics $mend_spef"
}
read_spef $mend_spef
set units [$block getDbUnitsPerMicron]

proc mend_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

proc mend_distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc mend_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc mend_is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

proc mend_is_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

# the clock port and the clock gates through which a net is reached, from the port down
proc mend_source {net} {
    set gates {}
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [mend_driver $net]
        if {$driver eq "NULL"} {
            set ports [lmap bterm [$net getBTerms] {$bterm getName}]
            return [list $ports {*}[lreverse $gates]]
        }
        set inst [$driver getInst]
        if {[mend_is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[mend_is_gate $inst]} {
            lappend gates [$inst getName]
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list unknown [$inst getName]]
        }
        if {$net eq "NULL"} {
            return [list unknown]
        }
    }
    return [list unknown]
}

# clock pins over the aim, worst first on each net
set over {}
foreach net [sta::find_all_clk_nets] {
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $mend_aim} {
            dict lappend over [get_full_name $net] [list [get_full_name $pin] $slew]
        }
    }
}
puts "mend: [dict size $over] clock nets with pins over $mend_aim ps"
report_corners mend_start
if {[llength [info procs report_shift]]} {
    report_shift mend_start
}
set hold_worst [worst_slack -min]
puts [format "mend: worst hold slack %.1f ps, margin %s ps" $hold_worst $mend_hold_margin]

if {[dict size $over] || $hold_worst < $mend_hold_margin} {
    set start {}
    foreach inst [$block getInsts] {
        dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    remove_fillers
    set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min_layer-$route_max_layer
    global_route -start_incremental

    # leaf buffers of the clock tree by source, for the registers that move
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [mend_driver $net]
        if {$driver eq "NULL" || ![mend_is_buffer [$driver getInst]]} {
            continue
        }
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && ![mend_is_buffer [$iterm getInst]] && ![mend_is_gate [$iterm getInst]]} {
                incr registers
            }
        }
        if {$registers} {
            dict lappend leaves [mend_source $net] [$driver getInst]
        }
    }

    set touched {}
    set edits 0
    dict for {name pins} $over {
        set net [$block findNet $name]
        set driver [mend_driver $net]
        lassign [lindex [lsort -real -decreasing -index 1 $pins] 0] worst slew
        set pin [get_pins $worst]
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        set place [mend_centre $inst]
        if {$driver eq "NULL"} {
            puts [format "mend: %s at %.1f ps: its net has no cell driver, not mended" $worst $slew]
            continue
        }
        set dinst [$driver getInst]
        set dplace [mend_centre $dinst]
        if {[[$inst getMaster] isBlock]} {
            puts [format "mend: %s at %.1f ps: a macro or partition pin, not mended" $worst $slew]
        } elseif {![mend_is_buffer $inst] && ![mend_is_gate $inst]} {
            # a register: to the nearest leaf of its source whose clock arrives within the tree's skew bound
            set own [mend_distance $place $dplace]
            set best NULL
            set reach [expr {$own / 2.0}]
            set source [mend_source $net]
            set before [get_property [get_pins [$dinst getName]/Y] arrival_max_rise]
            if {[dict exists $leaves $source]} {
                foreach leaf [dict get $leaves $source] {
                    set distance [mend_distance $place [mend_centre $leaf]]
                    set shift [expr {[get_property [get_pins [$leaf getName]/Y] arrival_max_rise] - $before}]
                    if {$leaf ne $dinst && $distance <= $reach && abs($shift) <= $cts_max_skew} {
                        set best $leaf
                        set reach $distance
                    }
                }
            }
            if {$best eq "NULL"} {
                puts [format "mend: %s at %.1f ps, %.1f um from its leaf: no leaf of its source within half that\
                    and %s ps of its clock, not mended" $worst $slew $own $cts_max_skew]
                continue
            }
            set target [[$best findITerm Y] getNet]
            set after [get_property [get_pins [$best getName]/Y] arrival_max_rise]
            puts [format "mend: %s at %.1f ps, %.1f um from %s, moves to %s %.1f um off (leaf output %+.1f ps)" \
                $worst $slew $own [$dinst getName] [$best getName] $reach [expr {$after - $before}]]
            set iterm [$inst findITerm [string range $worst [expr {[string last / $worst] + 1}] end]]
            $iterm disconnect
            $iterm connect $target
            dict set touched [$target getName] $target
            # a leaf left without loads goes, with its net
            set loads 0
            foreach other [$net getITerms] {
                if {![$other isOutputSignal]} {
                    incr loads
                }
            }
            if {$loads} {
                dict set touched $name $net
            } else {
                # and so on up the tree, while a buffer drives nothing
                while {1} {
                    set input [[$dinst findITerm A] getNet]
                    puts "mend: [$dinst getName] has no loads left and goes"
                    dict unset touched [$net getName]
                    odb::dbInst_destroy $dinst
                    odb::dbNet_destroy $net
                    set net $input
                    set loads 0
                    foreach other [$net getITerms] {
                        if {![$other isOutputSignal]} {
                            incr loads
                        }
                    }
                    set driver [mend_driver $net]
                    if {$loads || [llength [$net getBTerms]] || $driver eq "NULL"
                            || ![mend_is_buffer [$driver getInst]]} {
                        break
                    }
                    set dinst [$driver getInst]
                }
                dict set touched [$net getName] $net
            }
            incr edits
        } elseif {[mend_is_buffer $inst]} {
            # a tree buffer's input: the buffer moves toward its driver
            lassign $dplace dx dy
            lassign $place bx by
            lassign [$inst getLocation] lx ly
            $inst setLocation [expr {round($lx + ($dx - $bx) * $mend_pull * $units)}] \
                [expr {round($ly + ($dy - $by) * $mend_pull * $units)}]
            puts [format "mend: %s at %.1f ps, %.1f um from %s: %s moves %.0f%% of the way toward it" $worst $slew \
                [mend_distance $place $dplace] [$dinst getName] [$inst getName] [expr {100 * $mend_pull}]]
            dict set touched $name $net
            incr edits
        } else {
            puts [format "mend: %s at %.1f ps: a clock gate's pin, not mended" $worst $slew]
        }
    }

    # Hold misses on these wires are mended too: the repairs on global routes keep their margin on estimates,
    # and ends that met there by a few picoseconds can miss on the extracted wires.
    if {$hold_worst < $mend_hold_margin} {
        if {[info exists cts_hold_cells]} {
            unset_dont_use [get_lib_cells $cts_hold_cells]
        }
        keep_port_buffers
        set port_cells [get_cells -quiet port_buffer_*]
        set_dont_touch $port_cells
        repair_hold_misses $mend_hold_margin
        unset_dont_touch $port_cells
        if {[info exists cts_hold_cells]} {
            set_dont_use [get_lib_cells $cts_hold_cells]
        }
    }

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start $name]
                && [dict get $start $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL}} {
            continue
        }
        if {[dict exists $start $name] && [dict get $start $name] eq [list [[$inst getMaster] getName] \
                [$inst getLocation]]} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "mend: $edits clock edits, $changed cells new, resized or moved, [dict size $touched] nets to route again"
    global_route -end_incremental
    source flow/route_and_fill.tcl
} else {
    puts "mend: nothing to mend"
}
