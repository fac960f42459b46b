source flow/libraries.tcl

set build $::env(BUILD)
set level $::env(LEVEL)
set spef $::env(SPEF)
# the level's final layout, or the DEF that DEF names (the B-stepping's ECO reads its first round's result)
if {[info exists ::env(DEF)]} {
    set layout $::env(DEF)
} else {
    set layout $build/$level/final.def
}
file mkdir [file dirname $spef]

# platform cells and macros, and at the top each partition's abstract
foreach partition $::env(PARTITIONS) {
    lappend lefs $build/$partition/views/$partition.lef
}
foreach lef $lefs {
    read_lef $lef
}
read_def $layout

# The technology LEF gives the vias no resistance, so they take the kit's values (kilohm in its RC file), as in
# sign-off's extraction.
set rc_file [open $platform/setRC.tcl]
set vias 0
foreach line [split [read $rc_file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohm]} {
        [[ord::get_db_tech] findLayer $name] setResistance [expr {$kilohm * 1000.0}]
        incr vias
    }
}
close $rc_file
if {!$vias} {
    error "no via resistance in $platform/setRC.tcl"
}

define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
puts "extracted $layout into $spef, $vias via layers with the kit's resistance"
