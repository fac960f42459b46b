import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "floorplan"
GOOD = (CASES / "top.def").read_text()


def check(tmp_path, text, *options):
    path = tmp_path / "top.def"
    path.write_text(text)
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--lef", str(CASES / "blocks.lef"), *options,
         f"ormara_acl={path}"],
        cwd=ROOT, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout.splitlines()


def changed(old, new):
    assert GOOD.count(old) == 1
    return GOOD.replace(old, new)


def test_good_top_passes(tmp_path):
    status, lines = check(tmp_path, GOOD)
    assert status == 0, lines
    assert len(lines) == 8
    assert all(line.startswith("PASS ormara_acl ") for line in lines)


@pytest.mark.parametrize("old, new, line", [
    # a south pin moved east of the quarter line, onto the notch's lower edge
    ("+ FIXED ( 22028 42 ) N", "+ FIXED ( 150016 74118 ) N", "FAIL ormara_acl pin sides: clk is on a notch edge"),
    # a south pin east of the top's slot, under u_col1
    ("+ FIXED ( 22028 42 ) N", "+ FIXED ( 60028 42 ) N", "FAIL ormara_acl pin sides: clk is not under the top's slot or a gap of the south row"),
    ("- _0001_ INVx1_ASAP7_75t_R + PLACED ( 20000 2160 ) N",
     "- _0001_ INVx1_ASAP7_75t_R + PLACED ( 150000 100000 ) N",
     "FAIL ormara_acl L outline: in the north-east quarter: cell _0001_"),
    ("- u_col2 acl_column + FIXED ( 100480 2160 ) FS", "- u_col2 acl_column + FIXED ( 100480 2160 ) N",
     "FAIL ormara_acl partition orientations: u_col2 is N, not FS"),
    ("- u_col3 acl_column + FIXED ( 152480 2160 ) FS", "- u_col3 acl_column + FIXED ( 154480 2160 ) FS",
     "FAIL ormara_acl channels: u_col2 to u_col3 is 14.000 um"),
    # a south row that starts at the west strip leaves the top no slot
    ("- u_col1 acl_column + FIXED ( 48480 2160 ) FS", "- u_col1 acl_column + FIXED ( 6480 2160 ) FS",
     "FAIL ormara_acl top slot: the south row has no slot"),
    # a wide gap between neighbours fails wherever it lies
    ("- u_col2 acl_column + FIXED ( 100480 2160 ) FS", "- u_col2 acl_column + FIXED ( 130480 2160 ) FS",
     "FAIL ormara_acl channels: u_col1 to u_col2 is 42.000 um"),
    ("+ ROUTED M7 288", "+ ROUTED M8 288", "FAIL ormara_acl routing layers: net VDD has a wire on M8"),
    ("ROW ROW_2 asap7sc7p5t 2160 136080 N DO 1750", "ROW ROW_2 asap7sc7p5t 2160 136080 N DO 3600",
     "FAIL ormara_acl L outline: in the north-east quarter: a row at (2.160, 136.080)"),
])
def test_bad_top_fails(tmp_path, old, new, line):
    status, lines = check(tmp_path, changed(old, new))
    assert status == 1
    assert any(text.startswith(line) for text in lines), lines


def test_unstitched_chains_fail_when_asked(tmp_path):
    status, lines = check(tmp_path, GOOD, "--stitched")
    assert status == 1
    assert any(line.startswith("FAIL ormara_acl scan chains: not stitched") for line in lines), lines


def test_missing_def_fails(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
                             f"ormara_acl={tmp_path / 'absent.def'}"], cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 1
    assert result.stdout.startswith("FAIL ormara_acl read:")


def test_stitched_top_needs_eight_chains(tmp_path):
    text = changed("    - _0001_ INVx1_ASAP7_75t_R", "    - _0002_ SDFHx1_ASAP7_75t_R + PLACED ( 62000 2160 ) N ;\n"
                                                   "    - _0001_ INVx1_ASAP7_75t_R")
    text = text.replace("- scan_in[0] ( PIN scan_in[0] ) ( u_head scan_in[0] )",
                        "- scan_in[0] ( PIN scan_in[0] ) ( _0002_ SI ) + USE SIGNAL ;\n"
                        "    - chain_top ( _0002_ QN ) ( u_head scan_in[0] )")
    status, lines = check(tmp_path, text)
    assert status == 1
    assert any(line.startswith("FAIL ormara_acl scan chains: chain 1 ends after 0 flops") for line in lines), lines
    assert not any("chain 0" in line for line in lines), lines
