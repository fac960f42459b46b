import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

CELLS = [
    ("DFFHQNx1_ASAP7_75t_R", "\\u_core.state[0]$_DFF_P_ ", {"CLK": "clk_leaf", "D": "d_buffered", "QN": "state_n"}),
    ("INVx1_ASAP7_75t_R", "_10_", {"A": "state_n", "Y": "state"}),
    ("BUFx2_ASAP7_75t_R", "rebuffer3", {"A": "state", "Y": "state_near"}),
    ("BUFx2_ASAP7_75t_R", "rebuffer4", {"A": "state_near", "Y": "state_far"}),
    ("BUFx2_ASAP7_75t_R", "hold7", {"A": "state_far", "Y": "state_late"}),
    ("AND2x2_ASAP7_75t_R", "_11_", {"A": "state_near", "B": "state_late", "Y": "both"}),
    ("BUFx2_ASAP7_75t_R", "port_buffer_0", {"A": "both", "Y": "q[0]"}),
    ("TIELOx1_ASAP7_75t_R", "_12_", {"L": "q[1]"}),
    ("BUFx2_ASAP7_75t_R", "load_slew5", {"A": "d", "Y": "d_near"}),
    ("BUFx2_ASAP7_75t_R", "max_length6", {"A": "d_near", "Y": "d_buffered"}),
    ("BUFx4_ASAP7_75t_R", "clkbuf_0_clk", {"A": "clk", "Y": "clk_leaf"}),
    ("TAPCELL_ASAP7_75t_R", "TAP_TAPCELL_ROW_0_1", {}),
]


def netlist(cells):
    lines = ["module tiny (clk, d, q);", " input clk;", " input d;", " output [1:0] q;", ""]
    for master, name, pins in cells:
        connections = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
        lines.append(f" {master} {name} ({connections});")
    return "\n".join(lines + ["endmodule", ""])


def run(tmp_path, text, *options):
    path = tmp_path / "tiny.v"
    if text is not None:
        path.write_text(text)
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "cell_origins.py"), str(path), *options],
                            cwd=ROOT, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout.splitlines(), result.stderr


def row(lines, origin):
    return next(line.split()[len(origin.split()):] for line in lines if line.startswith(origin + " "))


def test_cells_by_origin_and_their_trees(tmp_path):
    status, lines, errors = run(tmp_path, netlist(CELLS))
    assert status == 0, errors
    assert lines[0].split() == ["origin", "logic", "flops", "buffers", "inverters", "ties", "taps", "cells"]
    assert row(lines, "synthesis") == ["1", "1", "0", "1", "0", "0", "3"]
    assert row(lines, "ties") == ["0", "0", "0", "0", "1", "0", "1"]
    assert row(lines, "port buffers") == ["0", "0", "1", "0", "0", "0", "1"]
    assert row(lines, "design repair") == ["0", "0", "2", "0", "0", "0", "2"]
    assert row(lines, "repair") == ["0", "0", "2", "0", "0", "0", "2"]
    assert row(lines, "clock tree") == ["0", "0", "1", "0", "0", "0", "1"]
    assert row(lines, "hold") == ["0", "0", "1", "0", "0", "0", "1"]
    assert row(lines, "physical") == ["0", "0", "0", "0", "0", "1", "1"]
    assert "standard cells without taps, fill and decap: 11" in lines
    assert "inserted buffers and inverters: 6 on 3 nets" in lines

    # the repair and hold buffers behind the register's inverter form one tree, named after the register
    first = lines.index("inserted buffers and inverters: 6 on 3 nets") + 2
    assert lines[first].split() == ["3", "1", "u_core.state[0]"]
    assert lines[first + 1].split(";")[1].strip() == "repair 2, hold 1"


def test_placed_netlist_splits_the_repairs(tmp_path):
    placed = tmp_path / "placed.v"
    placed.write_text(netlist([cell for cell in CELLS if cell[1] != "rebuffer4"]))
    status, lines, errors = run(tmp_path, netlist(CELLS), "--placed", str(placed))
    assert status == 0, errors
    assert row(lines, "placement repair")[2] == "1"
    assert row(lines, "timing repair")[2] == "1"


def test_unknown_name_fails(tmp_path):
    status, _, errors = run(tmp_path, netlist(CELLS + [("BUFx2_ASAP7_75t_R", "spare9", {"A": "d", "Y": "x"})]))
    assert status == 1
    assert "spare9: no step of the flow gives such a name" in errors


def test_unknown_cell_fails(tmp_path):
    status, _, errors = run(tmp_path, netlist(CELLS + [("BUFx99_ASAP7_75t_R", "_13_", {"A": "d", "Y": "x"})]))
    assert status == 1
    assert "no LEF view of BUFx99_ASAP7_75t_R" in errors


def test_unreadable_input_fails(tmp_path):
    status, lines, errors = run(tmp_path, None)
    assert status == 1 and not lines
    assert "cannot read" in errors


def test_def_without_nets_fails(tmp_path):
    path = tmp_path / "tiny.def"
    path.write_text("VERSION 5.8 ;\nDESIGN tiny ;\nUNITS DISTANCE MICRONS 1000 ;\nCOMPONENTS 1 ;\n"
                    "    - _10_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;\nEND COMPONENTS\nEND DESIGN\n")
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "cell_origins.py"), str(path)], cwd=ROOT,
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 1
    assert "has no NETS section" in result.stderr


def test_test_control_trees(tmp_path):
    cells = CELLS + [("BUFx12f_ASAP7_75t_R", "scan_en_tree3", {"A": "d", "Y": "scan_en_leaf"}),
                     ("BUFx12f_ASAP7_75t_R", "test_mode_tree4", {"A": "d", "Y": "test_mode_leaf"})]
    status, lines, errors = run(tmp_path, netlist(cells))
    assert status == 0, errors
    assert row(lines, "test control trees") == ["0", "0", "2", "0", "0", "0", "2"]
    assert "standard cells without taps, fill and decap: 13" in lines
