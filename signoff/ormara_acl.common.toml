include = "signoff/ormara_acl.limits.toml"
design = "designs/ormara_acl.json"
# clk_axi is divided from clk outside the block, its rising edges on every other edge of clk
related_clocks = [["clk", "clk_axi"]]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Outputs of the head that tie cells drive: the spine fields of a new walk and the verdict's reserved bits. Its
# timing view gives them a constant function and no clock, so the search takes them for asynchronous inputs.
[[crossing]]
scheme = "static"
from = ["u_head.sp_out_data", "u_head.vrd_data"]
reason = "constant outputs of the head: walk position (0,7), done, best rule and error of a new walk, and the verdict's reserved bits"

# reset pins, synchronized inside; scan pins in capture mode, whose outputs carry no data until shift
[[timing.port]]
name = "rst_*"
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.100]

# scan shift runs at 100 MHz; every port keeps at least the tightest functional budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

# drivers and loads of doc/interface.rst
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]", "axi_rresp[1]"]
reason = "the slave answers OKAY or SLVERR to writes and OKAY to reads, so these response bits are always 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within it is ignored"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_head/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, with the top's own segment ahead of u_head, whose scan inputs carry data only in shift; the RTL ties scan_out low"

[[coverage.exclude]]
module = "acl_column_entry"
text = ["assign column = head_s[0] ? rotated_mask[15:8] : rotated_mask[7:0];"]
reason = "the spine carries s = 2k into column k, since a hand-off follows a hit in class 2k-1; the odd arm serves no input"

[[coverage.exclude]]
module = "acl_column_table"
text = ["if (wait_count != WAIT_W'(TABLE_WAIT_LIMIT)) begin"]
reason = "at the wait limit the bank is withheld from issue and the access is granted in the same cycle, so the count never stays at the limit"

# one flow of minimum frames: one key repeated, its four probes in u_col0 on one bank
[[goal]]
figure = "bench_flow_mpps"
min = 595.0
