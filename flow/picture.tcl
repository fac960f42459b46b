source flow/libraries.tcl
set level $::env(LEVEL)
foreach lef $lefs {
    read_lef $lef
}
read_def build/$level/place.def
save_image -width 1600 build/$level/$level.png
