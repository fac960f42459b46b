source flow/libraries.tcl
set level $::env(LEVEL)
set build build/$level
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
    foreach library $libraries {
        read_liberty $library
    }
}

set_dont_use $dont_use
source $platform/setRC.tcl
set block [ord::get_db_block]
source $plan/settings.tcl
