source flow/top/open.tcl
source flow/report.tcl
source flow/top/latency.tcl
source flow/top/modes.tcl

# the layout as sign-off reads it, written ahead of extraction, which drops the router's patches
source flow/save.tcl
write_verilog $build/final.v
file mkdir $build/views
write_verilog -remove_cells $final_physical_cells $build/views/$level.v

set faults {}
source flow/top/chains.tcl

# timing as sign-off reads it: extracted wires, the partitions' views and both modes, the shift mode's scenes
# taking the same wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
add_shift_mode
read_spef $build/final.spef
report_corners final
report_shift final
report_clock_skew -digits 1
report_clock_latency -digits 1
set offset [report_partition_latency final]
if {$offset > $cts_partition_window} {
    lappend faults [format "a partition's registers lie %.1f ps from the top's, over %s ps" $offset \
        $cts_partition_window]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_design_area

foreach fault $faults {
    puts "FAIL $fault"
}
if {[llength $faults]} {
    exit 1
}
puts "final checks passed: [dict size $stitched] scan chains through [llength $scan_partitions] partitions"
