source flow/open.tcl
source flow/report.tcl

# the layout as sign-off reads it, written ahead of extraction, which drops the router's patches
source flow/save.tcl
write_verilog $build/final.v
file mkdir $build/views
write_verilog -remove_cells $final_physical_cells $build/views/$level.v
write_abstract_lef -bloat_occupied_layers $build/views/$level.lef

set faults {}
source flow/chains.tcl

# timing as sign-off reads it: extracted wires and the functional mode
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
report_corners final
report_clock_skew -digits 1
report_clock_latency -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_design_area

foreach fault $faults {
    puts "FAIL $fault"
}
if {[llength $faults]} {
    exit 1
}
puts "final checks passed: [dict size $stitched] scan chains as stitched"
