# units: ps, fF (the liberty's)

# B-stepping, read after a level's own constraints in every mode: the package supply-noise review raises the hold
# uncertainty to 10 ps at both corners and cuts the data transition limit to 75 ps
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 75 [current_design]
