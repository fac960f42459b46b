source flow/libraries.tcl
set level $::env(LEVEL)
set views build/ormara_acl/abstract
file mkdir $views

foreach library $libraries {
    read_liberty $library
}
read_db build/$level/place.odb
set block [ord::get_db_block]

# every layer that the partition uses is blocked over its whole outline, so the top keeps to M7 above it
write_abstract_lef -bloat_occupied_layers $views/$level.lef

# The timing view leaves out set_driving_cell, which would put the input driver's delay into every arc. It rests on
# the placement's wire estimate and ideal clocks.
set source [open constraints/$level.func.sdc]
set constraints [open $views/$level.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $constraints $line
    }
}
close $source
close $constraints
read_sdc $views/$level.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${level}_slow $views/$level.lib.arcs

# The model has no arc from an output that a tie cell drives (a constant spine field, an unstitched scan output),
# which the top would take for an unconstrained endpoint. Such outputs get their value as the pin's function.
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
    if {[$bterm getIoType] eq "OUTPUT"} {
        set value [tied_value [$bterm getNet]]
        if {$value ne ""} {
            dict set tied [$bterm getName] $value
        }
    }
}
set model [open $views/$level.lib.arcs]
set out [open $views/$level.lib w]
set pin ""
foreach line [split [string trimright [read $model] \n] \n] {
    if {[regexp {^\s*(bus|cell)\(} $line]} {
        set pin ""
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    puts $out $line
    if {[dict exists $tied $pin] && [string match "*direction : output;*" $line]} {
        puts $out "      function : \"[dict get $tied $pin]\";"
    }
}
close $model
close $out
file delete $views/$level.lib.arcs
puts "timing view: [dict size $tied] tied outputs"
