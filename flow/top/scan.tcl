source flow/open.tcl

# each DFFHQN flop becomes its SDFH twin under the same name, with SI on its own D net until the chains are stitched;
# the reset synchronizers' asynchronous-clear stages have no twin and stay off the chains
proc kept_off {name} {
    foreach pattern $::scan_keep_off {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![string match DFFHQNx* $master] || [kept_off $name]} {
        continue
    }
    set twin [[ord::get_db] findMaster [string map {DFFHQNx SDFHx} $master]]
    set nets [lmap pin {CLK D QN} {[$inst findITerm $pin] getNet}]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach pin {CLK D QN} net $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SI] connect [lindex $nets 1]
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}

set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && ![string match DFFASRHQN* $master] && ![kept_off [$inst getName]]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    error "[llength $plain] flops left off the chains, such as [lindex $plain 0]"
}
puts "scan flops: $swapped swapped"
source flow/save.tcl
