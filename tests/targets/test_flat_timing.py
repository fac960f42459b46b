import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[2]

PARTITION = """module mini_part (clk, d_in, q_out);
 input clk;
 input d_in;
 output q_out;
 wire clknet_0_clk;
 wire _1_;
 wire _3_;
 wire _4_;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 DFFHQNx1_ASAP7_75t_R \\in_q$_DFF_P_  (.CLK(clknet_0_clk),
    .D(d_in),
    .QN(_1_));
 INVx1_ASAP7_75t_R _2_ (.A(_1_),
    .Y(_3_));
 DFFHQNx1_ASAP7_75t_R \\out_q$_DFF_P_  (.CLK(clknet_0_clk),
    .D(_3_),
    .QN(_4_));
 BUFx2_ASAP7_75t_R output1 (.A(_4_),
    .Y(q_out));
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_0 ();
endmodule
"""

# two copies of the partition in series between registers of the top
TOP = """module mini_top (clk, d, q);
 input clk;
 input d;
 output q;
 wire a;
 wire middle;
 wire b;

 DFFHQNx1_ASAP7_75t_R \\source_q$_DFF_P_  (.CLK(clk),
    .D(d),
    .QN(a));
 mini_part u_p0 (.clk(clk),
    .d_in(a),
    .q_out(middle));
 mini_part u_p1 (.clk(clk),
    .d_in(middle),
    .q_out(b));
 DFFHQNx1_ASAP7_75t_R \\sink_q$_DFF_P_  (.CLK(clk),
    .D(b),
    .QN(q));
endmodule
"""

SPEF_HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

"""

PARTITION_NET = """*D_NET _4_ {total}
*CONN
*I out_q$_DFF_P_:QN O *D DFFHQNx1_ASAP7_75t_R
*I output1:A I *D BUFx2_ASAP7_75t_R
*CAP
1 _4_:1 {total}
*RES
1 out_q$_DFF_P_:QN _4_:1 20
2 _4_:1 output1:A 20
*END

"""

TOP_NET = """*D_NET a 0.001
*CONN
*I source_q$_DFF_P_:QN O *D DFFHQNx1_ASAP7_75t_R
*I u_p0:d_in I *D mini_part
*CAP
1 a:1 0.001
*RES
1 source_q$_DFF_P_:QN a:1 20
2 a:1 u_p0:d_in 20
*END

"""

CONSTRAINTS = """create_clock -name clk -period {period} [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold {hold} [get_clocks clk]
set_input_delay 50 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]
"""


def build(tmp_path, partition_cap=0.001, hold=5, top_views=True):
    """The two levels laid out as the build folder holds them, with each level's views at both corners."""
    for level, netlist, net in (("mini_part", PARTITION, PARTITION_NET.format(total=partition_cap)),
                                ("mini_top", TOP, TOP_NET)):
        views = tmp_path / "build" / level / "views"
        views.mkdir(parents=True)
        (tmp_path / "build" / level / "final.v").write_text(netlist)
        (tmp_path / "build" / level / "place.v").write_text(netlist)
        if level == "mini_part" or top_views:
            for corner in ("slow", "fast"):
                (views / f"{level}_{corner}.spef").write_text(SPEF_HEADER.format(design=level) + net)
    constraints = tmp_path / "constraints"
    constraints.mkdir()
    (constraints / "mini_top.func.sdc").write_text(CONSTRAINTS.format(period=300, hold=hold))
    (constraints / "mini_top.shift.sdc").write_text(CONSTRAINTS.format(period=10000, hold=hold))


def run(tmp_path, stage="final"):
    result = subprocess.run(
        ["make", "-s", "-f", "flow/targets.mk", "flat-timing", f"FLAT_BUILD={tmp_path / 'build'}",
         "FLAT_LEVEL=mini_top", "FLAT_PARTITIONS=mini_part", f"FLAT_CONSTRAINTS={tmp_path / 'constraints'}",
         f"FLAT_STAGE={stage}", "FLAT_THREADS=2"],
        cwd=ROOT, capture_output=True, text=True, timeout=600)
    report = tmp_path / "build" / "mini_top" / "flat_timing.rpt"
    return result.returncode, result.stdout + result.stderr, report.read_text() if report.exists() else ""


def test_two_levels_meet_timing(tmp_path):
    build(tmp_path)
    status, output, report = run(tmp_path)
    assert status == 0, output
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            assert f"{mode} {corner}: PASS flat timing, mode {mode}, corner {corner}" in output, output
    assert "parasitics of u_p1: " in report and "mini_part_slow.spef" in report
    assert "through u_p0" in report and "through u_p1" in report
    assert "Endpoint: u_p1/in_q$_DFF_P_" in report or "Endpoint: sink_q$_DFF_P_" in report, report


def test_heavy_partition_net_fails_setup(tmp_path):
    build(tmp_path, partition_cap=2.0)
    status, output, report = run(tmp_path)
    assert status != 0, output
    assert "func slow: FAIL setup slack" in output, output
    assert "FAIL setup slack" in report


def test_hold_miss_fails(tmp_path):
    build(tmp_path, hold=400)
    status, output, _ = run(tmp_path)
    assert status != 0, output
    assert "shift fast: FAIL hold slack" in output, output


def test_missing_top_parasitics_fail_unless_placed(tmp_path):
    build(tmp_path, top_views=False)
    status, output, _ = run(tmp_path)
    assert status != 0, output
    assert "PASS flat timing" not in output, output
    status, output, report = run(tmp_path, stage="place")
    assert status == 0, output
    assert "parasitics of mini_top: none, the place netlist is timed on its pin loads alone" in report
