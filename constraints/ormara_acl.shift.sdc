# units: ps, fF (the liberty's)

# scan clock, one on each clock port
# both ports carry the scan clock, which is defined as two clocks of one waveform, timed together, so that the
# skew between the two branches can be set on the paths between them
create_clock -name scan_clk -period 10000 [get_ports clk]
create_clock -name scan_clk_axi -period 10000 [get_ports clk_axi]
set_clock_uncertainty -setup 25 [get_clocks {scan_clk scan_clk_axi}]
set_clock_uncertainty -hold 5 [get_clocks {scan_clk scan_clk_axi}]

# clock port skew
# the branch to clk_axi may reach its port up to 30 ps before or after clk, as in the functional mode, so paths
# between the clocks take 25 + 30 ps for setup and 5 + 30 ps for hold. these values replace the clocks' own
# uncertainty on those paths.
set_clock_uncertainty -from [get_clocks scan_clk] -to [get_clocks scan_clk_axi] -setup 55
set_clock_uncertainty -from [get_clocks scan_clk_axi] -to [get_clocks scan_clk] -setup 55
set_clock_uncertainty -from [get_clocks scan_clk] -to [get_clocks scan_clk_axi] -hold 35
set_clock_uncertainty -from [get_clocks scan_clk_axi] -to [get_clocks scan_clk] -hold 35

# transition limits
set_max_transition 100 [current_design]
set_max_transition -clock_path 60 [get_clocks {scan_clk scan_clk_axi}]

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

# shift mode holds scan enable and the reset bypasses on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set scan_axi [at_mean_arrival scan_clk_axi]

# scan chain ends
set_input_delay {*}$scan -max 420 [get_ports {scan_in[*]}]
set_input_delay {*}$scan -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan -max 420 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0 [get_ports {scan_out[*]}]

# resets, straight from the pins in test mode
set_input_delay {*}$scan -max 420 [get_ports rst_n]
set_input_delay {*}$scan -min 0 [get_ports rst_n]
set_input_delay {*}$scan_axi -max 420 [get_ports rst_axi_n]
set_input_delay {*}$scan_axi -min 0 [get_ports rst_axi_n]

# functional ports keep their budgets, now against the scan clock on their own clock port
set_input_delay {*}$scan -max 340 [get_ports {key_valid key_data[*]}]
set_input_delay {*}$scan -min 0 [get_ports {key_valid key_data[*]}]
set_output_delay {*}$scan -max 340 [get_ports key_ready]
set_output_delay {*}$scan -min 0 [get_ports key_ready]
set_input_delay {*}$scan -max 420 [get_ports vrd_ready]
set_input_delay {*}$scan -min 0 [get_ports vrd_ready]
set_output_delay {*}$scan -max 420 [get_ports {vrd_valid vrd_data[*]}]
set_output_delay {*}$scan -min 0 [get_ports {vrd_valid vrd_data[*]}]
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$scan_axi -max 760 $axi_inputs
set_input_delay {*}$scan_axi -min 0 $axi_inputs
set_output_delay {*}$scan_axi -max 760 $axi_outputs
set_output_delay {*}$scan_axi -min 0 $axi_outputs
