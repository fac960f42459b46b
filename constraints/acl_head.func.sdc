# units: ps, fF (the liberty's)

# clocks
create_clock -name clk -period 840 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# transition limits
set_max_transition 100 [current_design]
set_max_transition -clock_path 60 [get_clocks clk]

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

# functional mode holds scan shift and the test bypasses off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# key intake, behind the top's reset gating and wire
set_input_delay {*}$core -max 390 [get_ports {key_valid key_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {key_valid key_data[*]}]
set_output_delay {*}$core -max 400 [get_ports key_ready]
set_output_delay {*}$core -min 0 [get_ports key_ready]

# verdict; vrd_ready loads the output register directly
set_input_delay {*}$core -max 450 [get_ports vrd_ready]
set_input_delay {*}$core -min 0 [get_ports vrd_ready]
set_output_delay {*}$core -max 480 [get_ports {vrd_valid vrd_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {vrd_valid vrd_data[*]}]

# spine and result return
set_input_delay {*}$core -max 550 [get_ports {sp_out_ready res_in_valid res_in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {sp_out_ready res_in_valid res_in_data[*]}]
set_output_delay {*}$core -max 550 [get_ports {sp_out_valid sp_out_data[*] res_in_ready}]
set_output_delay {*}$core -min 0 [get_ports {sp_out_valid sp_out_data[*] res_in_ready}]

# table port
set_input_delay {*}$core -max 550 [get_ports {tp_req tp_we tp_addr[*] tp_wdata[*]}]
set_input_delay {*}$core -min 0 [get_ports {tp_req tp_we tp_addr[*] tp_wdata[*]}]
set_output_delay {*}$core -max 550 [get_ports {tp_ack tp_rdata[*]}]
set_output_delay {*}$core -min 0 [get_ports {tp_ack tp_rdata[*]}]

# reset and scan chain ends
set_input_delay {*}$core -max 550 [get_ports {rst_n scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_in[*]}]
set_output_delay {*}$core -max 550 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
