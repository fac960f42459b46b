# The flow leaves scan enable free, so that the chains are timed and get hold repair; each sign-off mode then holds it
# by case analysis.
read_sdc constraints/$level.func.sdc
unset_case_analysis [get_ports scan_en]
