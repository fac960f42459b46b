include = "signoff/acl_column.limits.toml"
design = "designs/acl_column.json"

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

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# registered partition ports: each side keeps 290 ps of the cycle, the channel the rest
[[timing.port]]
name = "*"
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"
