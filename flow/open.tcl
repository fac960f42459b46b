source flow/libraries.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
set level $::env(LEVEL)
set build $build_root/$level
set plan $build/plan

if {$::env(FROM) eq "synth"} {
    foreach lef $lefs {
        read_lef $lef
    }
    foreach library $libraries {
        read_liberty $library
    }
    read_verilog $build/synth/$level.v
    link_design $level
} else {
    read_db $build/$::env(FROM).odb
    if {[info exists ::env(CORNERS)]} {
        define_corners {*}$::env(CORNERS)
        foreach corner $::env(CORNERS) {
            foreach library [dict get $corner_libraries $corner] {
                read_liberty -corner $corner $library
            }
        }
    } else {
        foreach library $libraries {
            read_liberty $library
        }
    }
}

set_dont_use $dont_use
source $platform/setRC.tcl
set block [ord::get_db_block]
source $plan/settings.tcl
