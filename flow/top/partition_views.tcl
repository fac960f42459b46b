source flow/libraries.tcl
set level $::env(LEVEL)
set views $build_root/$level/views
set copies $build_root/ormara_acl/partitions
file mkdir $copies

foreach lef $lefs {
    read_lef $lef
}
read_db $build_root/$level/final.odb
set block [ord::get_db_block]

# The routed view has no arc from an output that a tie cell drives (a constant spine field), which the top would
# take for an unconstrained endpoint. Such outputs get their value as the pin's function, and the views are
# otherwise copied unchanged.
proc tied_value {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIELO* $master]} {
            return 0
        }
        if {[string match TIEHI* $master]} {
            return 1
        }
        if {[string match BUF* $master] || [string match INV* $master]} {
            set value [tied_value [[$inst findITerm A] getNet]]
            if {$value ne "" && [string match INV* $master]} {
                set value [expr {1 - $value}]
            }
            return $value
        }
    }
    return ""
}

set tied {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
        set value [tied_value [$bterm getNet]]
        if {$value ne ""} {
            dict set tied [$bterm getName] $value
        }
    }
}

foreach corner {slow typical fast} {
    set model [open $views/${level}_$corner.lib]
    set out [open $copies/${level}_$corner.lib w]
    set pin ""
    set found 0
    foreach line [split [string trimright [read $model] \n] \n] {
        if {[regexp {^\s*(bus|cell)\(} $line]} {
            set pin ""
        }
        regexp {^\s*pin\("([^"]+)"\)} $line -> pin
        puts $out $line
        if {[dict exists $tied $pin] && [string match "*direction : output;*" $line]} {
            puts $out "      function : \"[dict get $tied $pin]\";"
            incr found
        }
    }
    close $model
    close $out
    if {$found != [dict size $tied]} {
        error "$corner view: $found of [dict size $tied] tied outputs found"
    }
}
puts "partition views: [dict size $tied] tied outputs of $level"
