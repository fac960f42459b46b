source flow/open.tcl

# the top's own hooks stand beside the layout hooks
source [file join [file dirname $::env(LAYOUT_HOOKS)] top_hooks.tcl]
source flow/top/partitions.tcl

# the constraints that the stage reads first are the functional mode's, beside which the shift mode can stand
set_mode func
