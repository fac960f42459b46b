include = "signoff/ormara_acl.limits.toml"
design = "designs/ormara_acl.json"
# clk_axi is divided from clk outside the block, its rising edges on every other edge of clk
related_clocks = [["clk", "clk_axi"]]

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

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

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
