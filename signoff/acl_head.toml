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
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# key and verdict pins meet the top's pins through its reset gates and a short wire
[[timing.port]]
name = "key_*"
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "vrd_*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.480]

# registered spine, result and table ports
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
