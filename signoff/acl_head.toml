include = "signoff/acl_head.common.toml"

[files]
synth = "build/acl_head/synth/acl_head.v"
def = "build/acl_head/final.def"
gds = "build/acl_head/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acl_head.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acl_head.shift.sdc"]
