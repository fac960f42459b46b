import pathlib
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHAINS = 8
FLOPS = [2, 2, 2, 2, 2, 2, 2, 3]
MASTERS = ["SDFHx1_ASAP7_75t_R", "SDFHx2_ASAP7_75t_L", "SDFHx1_ASAP7_75t_SL"]


def flop(chain, index):
    return f"u_stage.q[{chain}][{index}]$_DFF_P_"


def partition_netlist():
    """A partition in the router's netlist style: eight stitched chains, a clock gate, a repair buffer in chain 3."""
    lines = ["module mini_part (clk, rst_n, scan_en, test_mode, data_in, data_out, scan_in, scan_out);",
             " input clk;", " input rst_n;", " input scan_en;", " input test_mode;", " input data_in;",
             " output data_out;", " input [7:0] scan_in;", " output [7:0] scan_out;", "",
             " TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_0 ();", " DECAPx2_ASAP7_75t_L FILLER_0_1 ();",
             " BUFx4_ASAP7_75t_R clkbuf_leaf_0_clk (.A(clk),", "    .Y(clknet_leaf_0_clk));",
             " ICGx2_ASAP7_75t_R \\u_stage.u_gate.u_cell  (.GCLK(gated_clk),", "    .ENA(data_in),",
             "    .SE(scan_en),", "    .CLK(clknet_leaf_0_clk));",
             " AND2x2_ASAP7_75t_R _101_ (.A(chain_0_1),", "    .B(chain_7_2),", "    .Y(data_out));"]
    for chain in range(CHAINS):
        lines += [f" BUFx2_ASAP7_75t_R scan_in_buffer_{chain} (.A(scan_in[{chain}]),",
                  f"    .Y(scan_in_buffered_{chain}));"]
        previous = f"scan_in_buffered_{chain}"
        for index in range(FLOPS[chain]):
            clock = "gated_clk" if chain < 4 else "clknet_leaf_0_clk"
            lines += [f" {MASTERS[(chain + index) % 3]} \\{flop(chain, index)}  (.CLK({clock}),",
                      f"    .QN(chain_{chain}_{index}),", "    .D(data_in),", "    .SE(scan_en),",
                      f"    .SI({previous}));"]
            previous = f"chain_{chain}_{index}"
            if chain == 3 and index == 0:
                lines += [" BUFx2_ASAP7_75t_R rebuffer7 (.A(chain_3_0),", "    .Y(chain_3_0_buffered));"]
                previous = "chain_3_0_buffered"
        lines += [f" BUFx2_ASAP7_75t_R scan_out_buffer_{chain} (.A({previous}),", f"    .Y(scan_out[{chain}]));"]
    return "\n".join(lines + ["endmodule", ""])


def partition_chains():
    rows = [f"{chain} {index} {flop(chain, index)}" for chain in range(CHAINS) for index in range(FLOPS[chain])]
    return "# chain position instance\n" + "\n".join(rows) + "\n"


def top_netlist():
    """A top with one flop of its own at the head of each chain, then two copies of the partition in series."""
    own = [f"top_{chain}" for chain in reversed(range(CHAINS))]
    middle = [f"middle_{chain}" for chain in reversed(range(CHAINS))]
    lines = ["module mini_top (clk, clk_axi, rst_n, rst_axi_n, scan_en, test_mode, data_in, data_out, scan_in, "
             "scan_out);", " input clk;", " input clk_axi;", " input rst_n;", " input rst_axi_n;", " input scan_en;",
             " input test_mode;", " input data_in;", " output data_out;", " input [7:0] scan_in;",
             " output [7:0] scan_out;", ""]
    for chain in range(CHAINS):
        lines += [f" SDFHx1_ASAP7_75t_R \\u_top.q[{chain}]$_DFF_P_  (.CLK(clk),", f"    .QN(top_{chain}),",
                  "    .D(data_in),", "    .SE(scan_en),", f"    .SI(scan_in[{chain}]));"]
    lines += [" mini_part u_p0 (.clk(clk),", "    .rst_n(rst_n),", "    .scan_en(scan_en),", "    .test_mode(test_mode),",
              "    .data_in(data_in),", "    .data_out(between),", f"    .scan_in({{{', '.join(own)}}}),",
              f"    .scan_out({{{', '.join(middle)}}}));",
              " mini_part u_p1 (.clk(clk),", "    .rst_n(rst_n),", "    .scan_en(scan_en),", "    .test_mode(test_mode),",
              "    .data_in(between),", "    .data_out(data_out),", f"    .scan_in({{{', '.join(middle)}}}),",
              "    .scan_out(scan_out));"]
    return "\n".join(lines + ["endmodule", ""])


def top_chains():
    return "# chain position instance\n" + "".join(f"{chain} 0 u_top.q[{chain}]$_DFF_P_\n" for chain in range(CHAINS))


def run(tmp_path, netlist, chains, partitions=()):
    (tmp_path / "level.v").write_text(netlist)
    (tmp_path / "chains.txt").write_text(chains)
    (tmp_path / "shift.sdc").write_text("create_clock -name scan_clk -period 10000 [get_ports clk]\n")
    listed = []
    for name, (text, listing) in partitions:
        (tmp_path / f"{name}.v").write_text(text)
        (tmp_path / f"{name}.txt").write_text(listing)
        listed.append(f"{tmp_path / name}.v:{tmp_path / name}.txt")
    result = subprocess.run(
        ["make", "-s", "-f", "flow/targets.mk", "scan-shift-netlist", f"SCAN_OUT={tmp_path / 'run'}",
         f"SCAN_NETLIST={tmp_path / 'level.v'}", f"SCAN_CHAINS={tmp_path / 'chains.txt'}",
         f"SCAN_SDC={tmp_path / 'shift.sdc'}", f"SCAN_PARTITIONS={' '.join(listed)}"],
        cwd=ROOT, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def swapped(text, first, second):
    """Two chain links exchanged: each flop takes the other's scan input."""
    a = f"    .SI(chain_{first[0]}_{first[1] - 1}));"
    b = f"    .SI(chain_{second[0]}_{second[1] - 1}));"
    assert text.count(a) == 1 and text.count(b) == 1
    return text.replace(a, "@").replace(b, a).replace("@", b)


def test_partition_chains_shift(tmp_path):
    status, output = run(tmp_path, partition_netlist(), partition_chains())
    assert status == 0, output
    assert "chain 3: 2 flops, 2 inversions, 257 bits compared, 0 wrong" in output
    assert "chain 7: 3 flops, 3 inversions, 256 bits compared, 0 wrong" in output


def test_top_chains_run_through_both_partitions(tmp_path):
    partition = ("mini_part", (partition_netlist(), partition_chains()))
    status, output = run(tmp_path, top_netlist(), top_chains(), [partition])
    assert status == 0, output
    assert "chain 0: 5 flops, 5 inversions" in output
    assert "chain 7: 7 flops, 7 inversions" in output


def test_swapped_links_fail(tmp_path):
    status, output = run(tmp_path, swapped(partition_netlist(), (2, 1), (5, 1)), partition_chains())
    assert status != 0, output
    assert "chain 2 does not shift its pattern" in output
    assert "chain 5 does not shift its pattern" in output
    assert "chain 0: 2 flops, 2 inversions, 257 bits compared, 0 wrong" in output


def test_broken_link_fails(tmp_path):
    text = partition_netlist()
    assert text.count("    .SI(chain_4_0));") == 1
    status, output = run(tmp_path, text.replace("    .SI(chain_4_0));", "    .SI(1'b0));"), partition_chains())
    assert status != 0, output
    assert "chain 4 does not shift its pattern" in output


def test_lost_inversion_fails(tmp_path):
    text = partition_netlist().replace(" BUFx2_ASAP7_75t_R rebuffer7", " INVx1_ASAP7_75t_R rebuffer7")
    status, output = run(tmp_path, text, partition_chains())
    assert status != 0, output
    assert "chain 3 does not shift its pattern" in output


@pytest.mark.parametrize("listing, message", [
    (partition_chains().replace("7 2 ", "7 3 "), "puts position 3 after 2 flops of chain 7"),
    ("".join(line + "\n" for line in partition_chains().splitlines() if not line.startswith("6 ")),
     "not 0 to 7"),
    (partition_chains().replace("u_stage.q[1][0]", "u_stage.q[9][0]"), "is not in"),
])
def test_bad_listing_fails(tmp_path, listing, message):
    status, output = run(tmp_path, partition_netlist(), listing)
    assert status != 0, output
    assert "FAIL scan shift setup" in output and message in output, output


def test_missing_netlist_fails(tmp_path):
    (tmp_path / "chains.txt").write_text(partition_chains())
    result = subprocess.run(
        ["make", "-s", "-f", "flow/targets.mk", "scan-shift-netlist", f"SCAN_OUT={tmp_path / 'run'}",
         f"SCAN_NETLIST={tmp_path / 'absent.v'}", f"SCAN_CHAINS={tmp_path / 'chains.txt'}",
         "SCAN_SDC=constraints/acl_column.shift.sdc"], cwd=ROOT, capture_output=True, text=True, timeout=600)
    assert result.returncode != 0
    assert "FAIL scan shift setup" in result.stdout
