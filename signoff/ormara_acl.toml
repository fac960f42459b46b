include = "signoff/ormara_acl.common.toml"

[files]
synth = "build/ormara_acl/synth/ormara_acl.v"
def = "build/ormara_acl/final.def"
gds = "build/ormara_acl/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ormara_acl.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ormara_acl.shift.sdc"]

# hardened partitions, from their own routed layouts and the timing views written from them
[[macro]]
name = "acl_head"
lef = "build/acl_head/views/acl_head.lef"
gds = "build/acl_head/final.gds"
lib = { slow = "build/ormara_acl/partitions/acl_head_slow.lib", typical = "build/ormara_acl/partitions/acl_head_typical.lib", fast = "build/ormara_acl/partitions/acl_head_fast.lib" }

[[macro]]
name = "acl_column"
lef = "build/acl_column/views/acl_column.lef"
gds = "build/acl_column/final.gds"
lib = { slow = "build/ormara_acl/partitions/acl_column_slow.lib", typical = "build/ormara_acl/partitions/acl_column_typical.lib", fast = "build/ormara_acl/partitions/acl_column_fast.lib" }
