# gatesyn tools/synth.tcl LEVEL OUTDIR [BLACKBOX ..]
lassign $argv level out
set boxes [lrange $argv 2 end]
file mkdir $out
source flow/libraries.tcl

# scan flops stay out of the functional logic; the layout swaps them in
read_liberty -dont_use [concat $dont_use SDF*] {*}$libraries
read_lef {*}$lefs
flow_source $platform/setRC.tcl

# registers keep their names and polarity, for the rtl and equivalence checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $::env(THREADS)

foreach box $boxes {
    read_rtl -blackbox $box
}
read_rtl -top $level {*}[lsort [glob rtl/*.sv]]
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# instantiated clock gates stay, even one that is always open
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
report_results
report_estimate -path_count 4
report_cell_usage
write_netlist $out/$level.v
write_register_record $out/$level.registers.tsv
