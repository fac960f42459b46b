# B-stepping: the ECO on the routed A-stepping, held to the same limits and to the raised hold uncertainty and
# lower transition limit that constraints/b_stepping.sdc adds in every mode
include = "signoff/acl_column.common.toml"

# the A-stepping's netlist is the reference that the ECO's netlist is proved equal to
[files]
synth = "build/acl_column/final.v"
def = "build/b/acl_column/final.def"
gds = "build/b/acl_column/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acl_column.func.sdc", "constraints/b_stepping.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acl_column.shift.sdc", "constraints/b_stepping.sdc"]

[frozen]
start = "build/acl_column/final.def"
keep = ["logic", "pins", "outline", "clock_tree"]
reason = "RTL, outline, pins, macros and the clock tree of the A-stepping stay as they are; cells may be resized or added"
