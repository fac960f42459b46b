import subprocess
import sys

SCRIPT = "scripts/check_eco.py"


def write_def(path, cells, macro_at=(1000, 1000)):
    lines = ["VERSION 5.8 ;", "DESIGN mini ;", f"COMPONENTS {len(cells) + 2} ;"]
    for name, (master, x, y) in cells.items():
        lines.append(f"- {name} {master} + PLACED ( {x} {y} ) N ;")
    lines.append(f"- u_ram fakeram_256x128 + FIXED ( {macro_at[0]} {macro_at[1]} ) N ;")
    lines.append("- fill1 FILLER_ASAP7_75t_R + PLACED ( 0 0 ) N ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def start_cells():
    return {f"cell{index}": ("BUFx2_ASAP7_75t_R", 54 * index, 0) for index in range(100)}


def run(tmp_path, eco_cells, macro_at=(1000, 1000)):
    write_def(tmp_path / "start.def", start_cells())
    write_def(tmp_path / "eco.def", eco_cells, macro_at)
    result = subprocess.run([sys.executable, SCRIPT, "mini", str(tmp_path / "start.def"), str(tmp_path / "eco.def")],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_three_percent_passes(tmp_path):
    cells = start_cells()
    cells["hold1"] = ("BUFx2_ASAP7_75t_R", 0, 270)
    cells["hold2"] = ("BUFx2_ASAP7_75t_R", 54, 270)
    cells["cell5"] = ("BUFx4_ASAP7_75t_R", 270, 540)
    status, output = run(tmp_path, cells)
    assert status == 0, output
    assert "2 added and 1 moved of 100 standard cells, 3.00%" in output


def test_four_percent_fails(tmp_path):
    cells = start_cells()
    for index in range(3):
        cells[f"hold{index}"] = ("BUFx2_ASAP7_75t_R", 54 * index, 270)
    cells["cell5"] = ("BUFx2_ASAP7_75t_R", 270, 540)
    status, output = run(tmp_path, cells)
    assert status == 1, output
    assert "FAIL mini cells added or moved" in output


def test_resize_in_place_is_not_counted(tmp_path):
    cells = start_cells()
    cells["cell7"] = ("BUFx4_ASAP7_75t_R", 54 * 7, 0)
    status, output = run(tmp_path, cells)
    assert status == 0, output
    assert "0 added and 0 moved" in output and "1 resized" in output


def test_removed_cell_fails(tmp_path):
    cells = start_cells()
    del cells["cell9"]
    status, output = run(tmp_path, cells)
    assert status == 1, output
    assert "1 removed" in output


def test_moved_macro_fails(tmp_path):
    status, output = run(tmp_path, start_cells(), macro_at=(2000, 1000))
    assert status == 1, output
    assert "FAIL mini macros in place: 1 moved" in output


def test_unreadable_def_fails(tmp_path):
    (tmp_path / "start.def").write_text("VERSION 5.8 ;\nEND DESIGN\n")
    write_def(tmp_path / "eco.def", start_cells())
    result = subprocess.run([sys.executable, SCRIPT, "mini", str(tmp_path / "start.def"), str(tmp_path / "eco.def")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "has no COMPONENTS section" in result.stdout
