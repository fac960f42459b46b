import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
PARTITIONS = ["- u_col0 acl_column", "- u_col1 acl_column", "- u_col2 acl_column", "- u_col3 acl_column",
              "- u_head acl_head"]


def def_text(design, cells, blocks=()):
    """A placed DEF of the given standard cells, with fill, decap, a tap and the given blocks beside them."""
    rows = [f"- {name} {master}" for name, master in cells]
    rows += ["- FILLER_0_1 DECAPx10_ASAP7_75t_R", "- FILLER_0_2 FILLERxp5_ASAP7_75t_L",
             "- TAP_TAPCELL_ROW_0 TAPCELL_ASAP7_75t_R", *blocks]
    body = "".join(f"    {row} + PLACED ( {2160 * index} 1080 ) N ;\n" for index, row in enumerate(rows))
    return (f"VERSION 5.8 ;\nDESIGN {design} ;\nUNITS DISTANCE MICRONS 1000 ;\nCOMPONENTS {len(rows)} ;\n{body}"
            f"END COMPONENTS\nEND DESIGN\n")


def column(slvt=60, hold=4, plain=116):
    cells = [(f"_{index}_", "INVx1_ASAP7_75t_SL") for index in range(slvt)]
    cells += [(f"_{slvt + index}_", "INVx1_ASAP7_75t_R") for index in range(plain)]
    cells += [(f"rebuffer{index}", "INVx1_ASAP7_75t_L") for index in range(196 - slvt - plain)]
    cells += [(f"hold{index}", "BUFx2_ASAP7_75t_R") for index in range(hold)]
    return def_text("acl_column", cells, ["- u_table.u_bank0 fakeram_256x128"])


def head(slvt=0):
    cells = [(f"\\u_intake.q\\[{index}\\]", "INVx1_ASAP7_75t_SL" if index < slvt else "INVx1_ASAP7_75t_R")
             for index in range(50)]
    return def_text("acl_head", cells + [("hold7", "BUFx4_ASAP7_75t_R")])


def top(blocks=PARTITIONS):
    return def_text("ormara_acl", [(f"_{index}_", "INVx1_ASAP7_75t_R") for index in range(20)], blocks)


def check(tmp_path, texts, *options):
    arguments = []
    for level, text in texts.items():
        path = tmp_path / f"{level}.def"
        if text is not None:
            path.write_text(text)
        arguments.append(f"{level}={path}")
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_targets.py"), *options, *arguments],
                            cwd=ROOT, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout.splitlines()


def good():
    return {"acl_column": column(), "acl_head": head(), "ormara_acl": top()}


def test_good_levels_pass(tmp_path):
    status, lines = check(tmp_path, good())
    assert status == 0, lines
    assert len(lines) == 8 and all(line.startswith("PASS ") for line in lines), lines
    assert "PASS acl_column SLVT share: 30.0% of 200 standard cells (60 SLVT, limit 35%)" in lines
    assert any(line.startswith("PASS acl_column hold buffers: 3.29% of 8.9 um2") for line in lines), lines
    assert any(line.startswith("PASS block cells: 4 x 200 (acl_column) + 1 x 51 (acl_head) + 20 (top's own) = 871 ")
               for line in lines), lines
    assert any(line.startswith("PASS block SLVT share: 27.6% of 871") for line in lines), lines


def test_slvt_share_over_limit_fails(tmp_path):
    status, lines = check(tmp_path, {**good(), "acl_head": head(slvt=20)})
    assert status == 1
    assert "FAIL acl_head SLVT share: 39.2% of 51 standard cells (20 SLVT, limit 35%)" in lines


def test_hold_buffers_over_limit_fail_and_the_eco_limit_is_a_parameter(tmp_path):
    texts = {**good(), "acl_column": column(hold=11)}
    status, lines = check(tmp_path, texts)
    assert status == 1
    assert any(line.startswith("FAIL acl_column hold buffers: 8.55% of") for line in lines), lines
    status, lines = check(tmp_path, texts, "--hold-limit", "10")
    assert status == 0, lines
    assert any(line.startswith("PASS acl_column hold buffers: 8.55% of") and "limit under 10%" in line
               for line in lines), lines


def test_block_beyond_one_and_a_half_times_the_corrected_plan_fails(tmp_path):
    status, lines = check(tmp_path, {**good(), "acl_column": column(plain=59_936)})
    assert status == 1
    assert any(line.startswith("FAIL block cells: 4 x 60,000 (acl_column)") and "1.50x the corrected plan of 160,000"
               in line and "(limit 1.5x the corrected plan, 240,000)" in line for line in lines), lines
    # over one and a half times the first estimate, within the same rule against the corrected plan
    status, lines = check(tmp_path, {**good(), "acl_column": column(plain=59_900)})
    assert status == 0, lines
    assert any(line.startswith("PASS block cells: 4 x 59,964 (acl_column)") and "1.92x the first estimate of 125,000"
               in line for line in lines), lines


def test_missing_def_fails(tmp_path):
    status, lines = check(tmp_path, {**good(), "ormara_acl": None})
    assert status == 1
    assert lines[-3].startswith("FAIL ormara_acl read: cannot measure")
    assert lines[-2] == "FAIL block cells: not counted without ormara_acl"


def test_top_without_partitions_fails(tmp_path):
    status, lines = check(tmp_path, {**good(), "ormara_acl": top(PARTITIONS[:4])})
    assert status == 1
    assert any(line.startswith("FAIL block cells: the top holds") for line in lines), lines


@pytest.mark.parametrize("old, new, message", [
    ("- _0_ INVx1_ASAP7_75t_SL", "- _0_ NOTACELLx1_ASAP7_75t_SL", "no Liberty area of NOTACELLx1_ASAP7_75t_SL"),
    ("- hold0 BUFx2_ASAP7_75t_R", "- hold0 BUFx2_ASAP7_75t_XL", "unknown master BUFx2_ASAP7_75t_XL"),
])
def test_unknown_cell_fails(tmp_path, old, new, message):
    status, lines = check(tmp_path, {**good(), "acl_column": column().replace(old, new)})
    assert status == 1
    assert lines[0].startswith("FAIL acl_column read: cannot measure") and message in lines[0], lines
