include = "signoff/acl_column.common.toml"

[files]
synth = "build/acl_column/synth/acl_column.v"
def = "build/acl_column/final.def"
gds = "build/acl_column/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acl_column.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acl_column.shift.sdc"]
