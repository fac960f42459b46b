source flow/open.tcl
source $plan/grid.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the top's rows as in a partition, and M7 straps over everything as the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $grid_m5_width -spacing 0.072 -pitch $grid_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $grid_m6_width -spacing 0.096 -pitch $grid_m6_pitch -offset 0.5
add_pdn_stripe -grid core -layer M7 -width $grid_m7_width -spacing 0.096 -pitch $grid_m7_pitch -offset 2.0 -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $grid_m7_cut_pitch

# the partitions' M6 strap pins meet the M7 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {acl_column acl_head} -halo $macros_halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $grid_m7_cut_pitch

pdngen
source flow/save.tcl
