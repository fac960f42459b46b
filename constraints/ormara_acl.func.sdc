# units: ps, fF (the liberty's)

# clocks: clk_axi is divided from clk outside the block and rises on every other clk edge, so the two are timed as one
# synchronous pair
create_clock -name clk -period 840 [get_ports clk]
create_clock -name clk_axi -period 1680 -waveform {0 840} [get_ports clk_axi]
set_clock_uncertainty -setup 25 [get_clocks {clk clk_axi}]
set_clock_uncertainty -hold 5 [get_clocks {clk clk_axi}]

# clock port skew
# clk_axi comes through a divider and a branch of its own outside the block and may reach its port up to 30 ps
# before or after clk, so paths between the clocks take 25 + 30 ps for setup and 5 + 30 ps for hold. these values
# replace the clocks' own uncertainty on those paths.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks clk_axi] -setup 55
set_clock_uncertainty -from [get_clocks clk_axi] -to [get_clocks clk] -setup 55
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks clk_axi] -hold 35
set_clock_uncertainty -from [get_clocks clk_axi] -to [get_clocks clk] -hold 35

# transition limits
set_max_transition 100 [current_design]
set_max_transition -clock_path 60 [get_clocks {clk clk_axi}]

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

# functional mode holds scan shift and test mode off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival clk_axi]

# key and verdict ports
set_input_delay {*}$core -max 340 [get_ports {key_valid key_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {key_valid key_data[*]}]
set_output_delay {*}$core -max 340 [get_ports key_ready]
set_output_delay {*}$core -min 0 [get_ports key_ready]
set_input_delay {*}$core -max 420 [get_ports vrd_ready]
set_input_delay {*}$core -min 0 [get_ports vrd_ready]
set_output_delay {*}$core -max 420 [get_ports {vrd_valid vrd_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {vrd_valid vrd_data[*]}]

# axi4-lite slave
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi -max 760 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 760 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# resets, timed at the synchronizers' clear pins
set_input_delay {*}$core -max 420 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$axi -max 420 [get_ports rst_axi_n]
set_input_delay {*}$axi -min 0 [get_ports rst_axi_n]

# scan chain ends
set_input_delay {*}$core -max 420 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
# The chain outputs carry no data in this mode and are read only in shift at 10 ns, so they get 100 ps: the last
# flop of a chain sits in u_col3, across the block from the south edge.
set_output_delay {*}$core -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
