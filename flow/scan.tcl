source flow/open.tcl

# The flow's scan_replace fails on ASAP7, so each DFFHQN flop is rebuilt as its SDFH twin under the same name. SI takes
# the flop's own D net until the chains are stitched after placement, so the cell behaves as before in either mode.
set scan_enable [$block findNet scan_en]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master]} {
        continue
    }
    set name [$inst getName]
    set off 0
    foreach pattern $scan_keep_off {
        if {[string match $pattern [string map {\\ ""} $name]]} {
            set off 1
        }
    }
    if {$off} {
        incr kept
        continue
    }
    if {![string match DFFHQNx* $master]} {
        error "$name: $master has no scan twin"
    }

    set twin [[ord::get_db] findMaster [string map {DFFHQNx SDFHx} $master]]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach pin {CLK D QN} {
        [$flop findITerm $pin] connect [dict get $nets $pin]
    }
    [$flop findITerm SI] connect [dict get $nets D]
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped swapped, $kept kept off the chains"
source flow/save.tcl
