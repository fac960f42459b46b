include = "signoff/acl_head.limits.toml"
design = "designs/acl_head.json"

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

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"
