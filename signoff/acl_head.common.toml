include = "signoff/acl_head.limits.toml"
design = "designs/acl_head.json"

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

# the head starts every walk at tuple (0,7) with no best rule and no error, so these spine fields leave it constant
[[allow]]
what = "constant_output"
names = ["sp_out_data[144]", "sp_out_data[145]", "sp_out_data[146]", "sp_out_data[147]", "sp_out_data[148]", "sp_out_data[149]", "sp_out_data[150]", "sp_out_data[151]", "sp_out_data[152]", "sp_out_data[153]", "sp_out_data[154]", "sp_out_data[155]", "sp_out_data[156]", "sp_out_data[157]", "sp_out_data[158]", "sp_out_data[159]", "sp_out_data[160]", "sp_out_data[161]", "sp_out_data[162]", "sp_out_data[163]"]
reason = "walk position, done, best rule and error of a new walk are fixed at the head; the columns update them"

[[allow]]
what = "constant_output"
names = ["vrd_data[0]", "vrd_data[1]", "vrd_data[2]"]
reason = "reserved bits of the verdict word, zero by the interface"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"
