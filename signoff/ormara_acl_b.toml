# B-stepping: the ECO on the routed A-stepping, on the partitions' own ECOs, held to the same limits and to the
# raised hold uncertainty and lower transition limit that constraints/b_stepping.sdc adds in every mode
include = "signoff/ormara_acl.common.toml"

# the A-stepping's netlist is the reference that the ECO's netlist is proved equal to
[files]
synth = "build/ormara_acl/final.v"
def = "build/b/ormara_acl/final.def"
gds = "build/b/ormara_acl/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ormara_acl.func.sdc", "constraints/b_stepping.sdc", "constraints/ormara_acl.func.b_stepping.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ormara_acl.shift.sdc", "constraints/b_stepping.sdc", "constraints/ormara_acl.shift.b_stepping.sdc"]

# the partitions' ECOs, each signed off whole at its own level
[[macro]]
name = "acl_head"
lef = "build/b/acl_head/views/acl_head.lef"
gds = "build/b/acl_head/final.gds"
lib = { slow = "build/b/ormara_acl/partitions/acl_head_slow.lib", typical = "build/b/ormara_acl/partitions/acl_head_typical.lib", fast = "build/b/ormara_acl/partitions/acl_head_fast.lib" }
report = "build/signoff/acl_head_b/report.json"

[[macro]]
name = "acl_column"
lef = "build/b/acl_column/views/acl_column.lef"
gds = "build/b/acl_column/final.gds"
lib = { slow = "build/b/ormara_acl/partitions/acl_column_slow.lib", typical = "build/b/ormara_acl/partitions/acl_column_typical.lib", fast = "build/b/ormara_acl/partitions/acl_column_fast.lib" }
report = "build/signoff/acl_column_b/report.json"

[frozen]
start = "build/ormara_acl/final.def"
keep = ["logic", "pins", "outline", "clock_tree"]
reason = "RTL, outline, pins, macros and the clock tree of the A-stepping stay as they are; cells may be resized or added"
