import pathlib
import re
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[2]

# pin centres in nm from each master's origin, on M1
PIN_OFFSETS = {
    ("BUFx4_ASAP7_75t_R", "A"): (45, 135),
    ("BUFx4_ASAP7_75t_R", "Y"): (348, 135),
    ("DFFHQNx1_ASAP7_75t_R", "CLK"): (108, 200),
    ("DFFHQNx1_ASAP7_75t_R", "D"): (243, 135),
    ("DFFHQNx1_ASAP7_75t_R", "QN"): (1053, 135),
    ("mini_part", "clk"): (1100, 100),
    ("mini_part", "d_in"): (2100, 100),
    ("mini_part", "q_out"): (3100, 100),
}

PARTITION_LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO mini_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.8 BY 10.8 ;
""" + "".join(f"""  PIN {name}
    DIRECTION {direction} ;
    USE {use} ;
    PORT
      LAYER M1 ;
        RECT {offset} 0 {offset + 0.2} 0.2 ;
    END
  END {name}
""" for name, direction, use, offset in (("clk", "INPUT", "CLOCK", 1.0), ("d_in", "INPUT", "SIGNAL", 2.0),
                                          ("q_out", "OUTPUT", "SIGNAL", 3.0))) + """END mini_part
END LIBRARY
"""

PARTITION_VIEW = """library ({name}) {{
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  cell (mini_part) {{
    area : 116.64;
    pin (clk) {{
      direction : input;
      clock : true;
      capacitance : 2.7;
    }}
    pin (d_in) {{
      direction : input;
      capacitance : 0.6;
    }}
    pin (q_out) {{
      direction : output;
    }}
  }}
}}
"""

CONSTRAINTS = "create_clock -name clk -period 300 [get_ports clk]\n"
LIMITS = "kind = \"block\"\n\n[timing]\nmax_slew_ns = 0.100\n\n[limits]\nir_drop_pct = 1.0\nclock_slew_ps = {limit}\n"


def layout(design, ports, cells, nets, routed):
    """A placed DEF whose routed nets run on M1 from the driver's pin, across and up to each load's pin."""
    points = {("PIN", name): (round(x * 1000), round(y * 1000)) for name, (direction, x, y) in ports.items()}
    lines = [f"VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN {design} ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 400000 40000 ) ;", f"COMPONENTS {len(cells)} ;"]
    for name, (master, x, y) in cells.items():
        lines.append(f"- {name} {master} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) N ;")
        for (cell_master, pin), (dx, dy) in PIN_OFFSETS.items():
            if cell_master == master:
                points[(name, pin)] = (round(x * 1000) + dx, round(y * 1000) + dy)
    lines += ["END COMPONENTS", f"PINS {len(ports)} ;"]
    for name, (direction, x, y) in ports.items():
        use = " + USE CLOCK" if name == "clk" else ""
        lines.append(f"- {name} + NET {name} + DIRECTION {direction}{use} + LAYER M1 ( -100 -100 ) ( 100 100 ) "
                     f"+ PLACED ( {round(x * 1000)} {round(y * 1000)} ) N ;")
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    for name, terminals in nets.items():
        text = f"- {name} " + " ".join(f"( {owner} {pin} )" for owner, pin in terminals)
        if name in routed:
            start_x, start_y = points[terminals[0]]
            paths = [f"( {start_x} {start_y} ) ( {points[load][0]} * ) ( * {points[load][1]} )"
                     for load in terminals[1:]]
            text += "\n  + ROUTED M1 " + "\n  NEW M1 ".join(paths)
        lines.append(text + " ;")
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def partition(span, routed):
    ports = {"clk": ("INPUT", 0.2, 5.0), "d_in": ("INPUT", 0.2, 9.0), "q_out": ("OUTPUT", 0.2, 1.0)}
    cells = {"clkbuf_0_clk": ("BUFx4_ASAP7_75t_R", 1.0, 4.0),
             "first_q": ("DFFHQNx1_ASAP7_75t_R", 1.0 + span, 7.0),
             "second_q": ("DFFHQNx1_ASAP7_75t_R", 1.0 + span, 1.0),
             "spare_tie": ("TIEHIx1_ASAP7_75t_R", 6.0, 9.0)}
    # the tie cell's output is left without a net, as timing repair can leave one
    nets = {"clk": [("PIN", "clk"), ("clkbuf_0_clk", "A")],
            "clknet_0_clk": [("clkbuf_0_clk", "Y"), ("first_q", "CLK"), ("second_q", "CLK")],
            "d_in": [("PIN", "d_in"), ("first_q", "D")],
            "middle": [("first_q", "QN"), ("second_q", "D")],
            "q_out": [("PIN", "q_out"), ("second_q", "QN")]}
    return layout("mini_part", ports, cells, nets, routed)


def top(span, routed):
    """The top's own tree drives its register and both partitions' clock pins."""
    ports = {"clk": ("INPUT", 0.2, 5.0), "d": ("INPUT", 0.2, 9.0), "q": ("OUTPUT", 0.2, 1.0)}
    cells = {"clkbuf_0_clk": ("BUFx4_ASAP7_75t_R", 1.0, 4.0),
             "source_q": ("DFFHQNx1_ASAP7_75t_R", 3.0, 8.0),
             "u_p0": ("mini_part", 2.0 + span, 12.0),
             "u_p1": ("mini_part", 14.0 + span, 12.0)}
    nets = {"clk": [("PIN", "clk"), ("clkbuf_0_clk", "A")],
            "clknet_0_clk": [("clkbuf_0_clk", "Y"), ("source_q", "CLK"), ("u_p0", "clk"), ("u_p1", "clk")],
            "d": [("PIN", "d"), ("source_q", "D")],
            "a": [("source_q", "QN"), ("u_p0", "d_in")],
            "middle": [("u_p0", "q_out"), ("u_p1", "d_in")],
            "q": [("PIN", "q"), ("u_p1", "q_out")]}
    return layout("mini_top", ports, cells, nets, routed)


def build(tmp_path, partition_span=3, top_span=3, routed=("clk", "clknet_0_clk"), limit=60):
    """A partition and a top of two copies as the final stage leaves them: the DEF, and the partition's views."""
    views = tmp_path / "build" / "mini_part" / "views"
    views.mkdir(parents=True)
    (views / "mini_part.lef").write_text(PARTITION_LEF)
    for corner in ("slow", "fast"):
        (views / f"mini_part_{corner}.lib").write_text(PARTITION_VIEW.format(name=f"mini_part_{corner}"))
    (tmp_path / "build" / "mini_part" / "final.def").write_text(partition(partition_span, routed))
    (tmp_path / "build" / "mini_top").mkdir()
    (tmp_path / "build" / "mini_top" / "final.def").write_text(top(top_span, routed))

    for folder in ("constraints", "limits"):
        (tmp_path / folder).mkdir()
    for level in ("mini_part", "mini_top"):
        (tmp_path / "constraints" / f"{level}.func.sdc").write_text(CONSTRAINTS)
        (tmp_path / "limits" / f"{level}.limits.toml").write_text(LIMITS.format(limit=limit))


def run(tmp_path, stepping="a"):
    result = subprocess.run(
        ["make", "-s", "-f", "flow/targets.mk", "clock-transition", f"CLOCK_BUILD={tmp_path / 'build'}",
         "CLOCK_LEVELS=mini_part mini_top", "CLOCK_TOP=mini_top", "CLOCK_PARTITIONS=mini_part",
         f"CLOCK_CONSTRAINTS={tmp_path / 'constraints'}", f"CLOCK_LIMITS={tmp_path / 'limits'}",
         f"CLOCK_STEPPING={stepping}", "CLOCK_THREADS=2"],
        cwd=ROOT, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def report(tmp_path, level, corner):
    return (tmp_path / "build" / "clock_transition" / f"{level}.{corner}.rpt").read_text()


def test_short_trees_pass_at_both_corners(tmp_path):
    build(tmp_path)
    status, output = run(tmp_path)
    assert status == 0, output
    for level in ("mini_part", "mini_top"):
        for corner in ("slow", "fast"):
            assert f"PASS clock transition {level} A {corner}: " in output, output
    text = report(tmp_path, "mini_top", "slow")
    assert "timing views of partitions: mini_part" in text
    assert "clock_transition/mini_top.spef" in text
    assert "u_p0/clk" in text and "u_p1/clk" in text and "clk  (clk)" in text, text


def test_long_partition_net_fails(tmp_path):
    build(tmp_path, partition_span=150)
    status, output = run(tmp_path)
    assert status != 0, output
    assert re.search(r"FAIL clock transition mini_part A slow: [\d.]+ ps at \S+ on clknet_0_clk, [23] pins over 60 ps",
                     output), output
    assert "PASS clock transition mini_top A slow: " in output, output


def test_long_top_trunk_fails_at_the_partition_pins(tmp_path):
    build(tmp_path, top_span=150)
    status, output = run(tmp_path, stepping="b")
    assert status != 0, output
    assert "FAIL clock transition mini_top B slow: " in output, output
    assert "PASS clock transition mini_part B slow: " in output, output
    text = report(tmp_path, "mini_top", "slow")
    assert re.search(r"[234] pins over 60 ps", text), text
    assert " u_p0/clk " in text and " u_p1/clk " in text


def test_tighter_limit_is_read_from_the_limits(tmp_path):
    build(tmp_path, limit=5)
    status, output = run(tmp_path)
    assert status != 0, output
    assert "pins over 5 ps" in output, output


def test_unrouted_clock_nets_fail(tmp_path):
    build(tmp_path, routed=("clknet_0_clk",))
    status, output = run(tmp_path)
    assert status != 0, output
    assert "mini_part A slow: clock net clk has no extracted parasitics" in output, output
    assert "mini_top A fast: clock net clk has no extracted parasitics" in output, output


def test_missing_limit_view_or_layout_fails(tmp_path):
    build(tmp_path)
    (tmp_path / "limits" / "mini_part.limits.toml").write_text("kind = \"block\"\n")
    (tmp_path / "build" / "mini_part" / "views" / "mini_part_fast.lib").unlink()
    status, output = run(tmp_path)
    assert status != 0, output
    assert "FAIL clock transition mini_part A slow: no clock_slew_ps in the [limits]" in output, output
    assert "FAIL clock transition mini_top A fast: no view " in output, output
    assert "PASS clock transition mini_top A slow: " in output, output

    (tmp_path / "build" / "mini_top" / "final.def").unlink()
    status, output = run(tmp_path)
    assert status != 0, output
    assert "extraction of mini_top failed" in output, output
    assert "FAIL clock transition mini_top A slow: no final layout " in output, output
    assert "PASS clock transition mini_top" not in output, output
