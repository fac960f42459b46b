# Every port that switches meets only buffers or inverters inside, which the repairs keep. The stitch stages source
# this after their chains, with buffer_master and pin_location already set; the ports that a level's settings list
# under [ports] strong get the stronger buffer named there.
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
        continue
    }
    set cells [$net getITerms]
    set buffered 1
    foreach iterm $cells {
        if {([$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal])
                && ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set buffered 0
        }
    }
    if {$buffered} {
        continue
    }
    set master $buffer_master
    if {[info exists ports_strong] && [$bterm getName] in $ports_strong} {
        set master [[ord::get_db] findMaster $ports_strong_buffer]
    }
    set buffer [odb::dbInst_create $block $master port_buffer_$port_buffers]
    set inner [odb::dbNet_create $block port_net_$port_buffers]
    foreach iterm $cells {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    $buffer setLocation {*}[pin_location $bterm]
    $buffer setPlacementStatus PLACED
    incr port_buffers
}
puts "port buffers: $port_buffers added"
