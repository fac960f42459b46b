# units: ps, fF (the liberty's)

# scan clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold 5 [get_clocks scan_clk]

# transition limits
set_max_transition 100 [current_design]
set_max_transition -clock_path 60 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram liberty is a typical view only, so its delays take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# shift mode holds scan enable and the test bypasses on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# scan chain ends, one register hop to the next partition
set_input_delay {*}$scan -max 550 [get_ports {scan_in[*]}]
set_input_delay {*}$scan -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan -max 550 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0 [get_ports {scan_out[*]}]

# reset, straight from the pin in test mode
set_input_delay {*}$scan -max 550 [get_ports rst_n]
set_input_delay {*}$scan -min 0 [get_ports rst_n]

# functional ports keep their budgets, now against the scan clock
set_input_delay {*}$scan -max 390 [get_ports {key_valid key_data[*]}]
set_input_delay {*}$scan -min 0 [get_ports {key_valid key_data[*]}]
set_output_delay {*}$scan -max 400 [get_ports key_ready]
set_output_delay {*}$scan -min 0 [get_ports key_ready]
set_input_delay {*}$scan -max 450 [get_ports vrd_ready]
set_input_delay {*}$scan -min 0 [get_ports vrd_ready]
set_output_delay {*}$scan -max 480 [get_ports {vrd_valid vrd_data[*]}]
set_output_delay {*}$scan -min 0 [get_ports {vrd_valid vrd_data[*]}]
set_input_delay {*}$scan -max 550 [get_ports {sp_out_ready res_in_valid res_in_data[*] tp_req tp_we tp_addr[*] tp_wdata[*]}]
set_input_delay {*}$scan -min 0 [get_ports {sp_out_ready res_in_valid res_in_data[*] tp_req tp_we tp_addr[*] tp_wdata[*]}]
set_output_delay {*}$scan -max 550 [get_ports {sp_out_valid sp_out_data[*] res_in_ready tp_ack tp_rdata[*]}]
set_output_delay {*}$scan -min 0 [get_ports {sp_out_valid sp_out_data[*] res_in_ready tp_ack tp_rdata[*]}]
