# B-stepping: the ECO on the routed A-stepping, held to the same limits and to the raised hold uncertainty and
# lower transition limit that constraints/b_stepping.sdc adds in every mode
include = "signoff/acl_head.common.toml"

# the A-stepping's netlist is the reference that the ECO's netlist is proved equal to
[files]
synth = "build/acl_head/final.v"
def = "build/b/acl_head/final.def"
gds = "build/b/acl_head/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acl_head.func.sdc", "constraints/b_stepping.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acl_head.shift.sdc", "constraints/b_stepping.sdc"]

[frozen]
start = "build/acl_head/final.def"
keep = ["logic", "pins", "outline", "clock_tree"]
reason = "RTL, outline, pins, macros and the clock tree of the A-stepping stay as they are; cells may be resized or added"
