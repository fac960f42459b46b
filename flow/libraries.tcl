set platform $::env(FLOW_HOME)/platforms/asap7

# the tree that stages read and write: build, or a stepping's own tree beside it
set build_root build
if {[info exists ::env(BUILD_ROOT)]} {
    set build_root $::env(BUILD_ROOT)
}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}

# The platform bars its smallest drives to ease routing, and DFFHQx4 has no scan twin. The clock inverters stay
# out of data nets, where the repair took them for inverter pairs, and the scan chain checks trace only buffers and
# inverters of the data families.
set dont_use {DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* CKINVDC*}

# slow corner by threshold flavour, macros last since the first library sets the units
set libraries {}
foreach vt $::env(VT) {
    lappend libraries {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}
foreach master $macro_masters {
    lappend libraries $platform/lib/NLDM/$master.lib
}

# every corner by threshold flavour; the sram liberty is one view for all corners
set corner_libraries {}
foreach {corner process} {slow SS typical TT fast FF} {
    set files {}
    foreach vt $::env(VT) {
        foreach family {AO INVBUF OA SEQ SIMPLE} {
            lappend files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_2*.lib*]] 0]
        }
    }
    foreach master $macro_masters {
        lappend files $platform/lib/NLDM/$master.lib
    }
    dict set corner_libraries $corner $files
}

set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $::env(VT) {
    lappend lefs $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach master $macro_masters {
    lappend lefs $platform/lef/$master.lef
}
