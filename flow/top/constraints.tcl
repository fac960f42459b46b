source flow/constraints.tcl

# Test mode is held in every mode, so the timer skips its net, yet sign-off holds that net to the slew limit too.
# The flow leaves it free, as it does scan enable, so that the repairs buffer it.
unset_case_analysis [get_ports test_mode]
