# units: ps, fF (the liberty's)

# clock port skew
# the 30 ps between the clock ports stay on top of the B-stepping's 10 ps of hold uncertainty
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks clk_axi] -hold 40
set_clock_uncertainty -from [get_clocks clk_axi] -to [get_clocks clk] -hold 40
