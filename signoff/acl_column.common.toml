include = "signoff/acl_column.limits.toml"
design = "designs/acl_column.json"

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

[[coverage.exclude]]
module = "acl_column_entry"
text = ["assign column = head_s[0] ? rotated_mask[15:8] : rotated_mask[7:0];"]
reason = "the spine carries s = 2k into column k, since a hand-off follows a hit in class 2k-1; the odd arm serves no input"

[[coverage.exclude]]
module = "acl_column_table"
text = ["if (wait_count != WAIT_W'(TABLE_WAIT_LIMIT)) begin"]
reason = "at the wait limit the bank is withheld from issue and the access is granted in the same cycle, so the count never stays at the limit"
