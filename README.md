# Ormara-ACL

Ormara-ACL is the two-dimensional prefix classifier of a 1.6 Tb/s firewall ASIC, one of four, each serving a 400GbE
port group. It matches the IPv4 source and destination of every key against up to 2,048 prioritized prefix rules by
rectangle search over 64 tuples, with CRC-32 hashed two-slot tables, markers that carry a precomputed best rule, and
Bloom screens in front of the tables, and returns the 32-bit action of the lowest-numbered matching rule. It is built
in ASAP7 at 1.190 GHz as a top level (`ormara_acl`), a head partition (`acl_head`) and four copies of a column
partition (`acl_column`), with 28 SRAM macros, on an L-shaped outline. It takes one key every two cycles (595 Mpps)
while no key needs more than four probes in a column.

![routed top level](runs/ormara_acl.png)

**The block is not signed off yet.** The release run (`make signoff RECORD=1` from a clean checkout of commit
`dcac9bd`, started 15:15) passed sign-off for both partitions in both steppings (`acl_column`, `acl_head`,
`acl_column_b`, `acl_head_b`: SIGNOFF PASS). `ormara_acl_b` failed `electrical` by 2.4 ps (77.4 ps at
`u_col0/scan_in[3]` against the B-stepping's 75 ps); commit `6e7234a` fixes the top's ECO and its whole run is in
progress, as is the release run's `ormara_acl`. The project's own checks miss the block's cell count (225,318 placed
against about 125,000) and the clock transition of two leaf nets (60.8 and 61.8 ps against 60 ps), both in
`signoff/pending`. The table below still shows the figures of the previous floorplan where no new run has finished.

## Targets

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C, 5% OCV, 25 ps) | 0.840 ns | column +24.7 ps, head +76.3 ps, top +29.1 ps; flat +22.1 ps | sign-off; `make flat-timing` | met |
| Hold at SS and FF (5 ps) | no negative slack | column +9.0 ps, head +6.3 ps, top +12.8 ps; flat +11.6 ps | sign-off; `make flat-timing` | met |
| Skew between `clk` and `clk_axi` ports | 30 ps, in both directions (interface specification) | added to the uncertainty between the clocks (55 ps setup, 35 ps hold) | sign-off timing of the top | met |
| Sustained throughput | 595 Mpps | 823.7 Mpps (`test=workload`) | bench | met in simulation |
| Worst case, four probes in each of three columns | 595 Mpps | 596.6 Mpps (`test=worst`, 20,000 keys) | bench; runs/contexts.rst | met in simulation |
| One flow, four probes on one bank of a column | 595 Mpps | 1,091 Mpps (`test=flow`; 1,007 for two keys alternating) | bench; runs/review-2.rst | met in simulation |
| Ordinary traffic | recorded | 783.7 Mpps; 3.05, 2.35, 2.09 and 1.91 probes per walk in `u_col0` to `u_col3` | bench | recorded |
| Port budgets | key 340 ps, verdict 420 ps, AXI4-Lite 760 ps | held by the SDC; sign-off's sdc and slack checks pass | sign-off | met |
| Max transition | data 100 ps, clock 60 ps | electrical passes; clock slew 38 ps column, 34 ps head, 42 ps top | sign-off | met |
| SLVT share | at most 35% of cells | 0% at every level | `scripts/check_targets.py` | met |
| Hold buffers | under 8% of cell area | column 2.99%, head 3.00%, top 4.39% | `scripts/check_targets.py` | met |
| Utilization | column 54%, head 52% | 53.8% and 51.5% at the floorplan (60.8% and 53.7% routed, with repair buffers and clock tree) | `scripts/check_floorplan.py`; sign-off | met at the floorplan |
| Channels between partitions | at most 12 um | 11.88 to 11.99 um | `scripts/check_floorplan.py` | met |
| Routing layers | partitions M6, top M7 | M6 and M7 | sign-off routing; `scripts/check_floorplan.py` | met |
| L outline | north-east quarter left free, no pins on notch edges | nothing east of x 299.2 um and north of y 196.0 um; 598.4 x 392.0 um box | `scripts/check_floorplan.py` | met |
| Static IR drop | 1.0% per partition, 2.0% top | column 0.39%, head 0.23%, top 1.23% | sign-off | met |
| DRC and LVS | no error beyond a stock block's | none beyond a stock block's at every level, LVS clean (the B-stepping's partitions too) | sign-off | met |
| Scan | full scan, eight chains per level joined at the top | 6,298 to 6,304 flops a chain through the top; every bit and inversion right | `make scan-shift` | met |
| Reset behaviour | no unknown control output after either reset | none | `make xcheck` | met |
| Coverage and mutants | 90% lines and branches; 26/30 and 14/20 | 100% lines, 98.5% or more branches; column 28/30 and 20/20, head 28/30 and 18/20, top 27/30 and 16/20 | sign-off; runs/coverage-mutants.rst | met |
| Cells | about 125,000 placed, 28 SRAMs | 242,520 placed standard cells (160,187 synthesized), 28 SRAMs | `scripts/check_targets.py` | missed |
| B-stepping: hold uncertainty 10 ps, data transition 75 ps | setup met, every other limit as above | column +14.4 / +8.6 ps and head +70.4 / +6.5 ps setup / hold, SIGNOFF PASS; top +27.6 / +6.8 ps, 75.5 ps on one clock-tree buffer input | `signoff run signoff/LEVEL_b.toml`; runs/b-stepping.rst | partitions met, top open |
| B-stepping: cells added or moved | at most 3% of a level's cells | column 1.95%, head 2.96%, top 0.38%; no macro moved | `scripts/check_eco.py` | met |
| B-stepping: hold buffers, SLVT | under 10%, at most 35% | column 3.91%, head 4.45%, top 4.38%; no SLVT | `scripts/check_targets.py --hold-limit 10` | met |

## What is open

- The block holds 242,520 placed cells against the specification's 125,000. The column needs 20 contexts (38,354
  synthesized cells with shared walks, against 24,000 planned at 16) for the worst-case rate of 595 Mpps
  (runs/contexts.rst), and repair, clock-tree and hold buffers add about 49% in layout. The head (4,427) and the
  top (2,344) came out far below their estimates; the planned sizes are corrected in the specification.
- The top's B-stepping is not signed off. Its run at commit `0e91d6e` passed every check that it finished
  (slack +27.6 ps setup, +6.8 ps hold, frozen, equivalence, gate-level simulation, LVS) but failed `electrical` by
  0.5 ps: the input of the clock-tree buffer `clkbuf_4_1__f_clk` reads 75.5 ps at SS against the 75 ps data
  transition limit, and the clock tree is frozen in the B-stepping, so the ECO does not touch it (pending row
  `ormara_acl_b:electrical`). That run was stopped before DRC, and the bench then had thirteen runs, one over
  sign-off's twelve; it was not repeated. Rerouting that trunk wire on a wider rule, which keeps the tree's cells
  and places, is the fix to try next.
- The bench's twelve runs take about 55 s of simulation by sign-off's count, over the 40 s that keeps gate-level
  simulation and mutants quick, and the worst case meets its goal by 1.6 Mpps.
- Mutant survivors are listed in runs/coverage-mutants.rst. The two in the column's shared-walk logic are killed by
  the shared-walk phase of `test=flow`, which was added after the column's recorded run.
- `make ci` takes about 25 minutes, over the 20 aimed at.
- `duplicates` shows repeated code left as it is to keep the signed-off layouts: the rows that a new walk loads at
  allocation repeat the context's own next-row logic (`rtl/acl_column_contexts.sv`), the ECO's detailed route and
  fill repeat those of `flow/route.tcl` and `flow/top/route.tcl`, the port-buffer code of `flow/stitch.tcl` stands
  again in `flow/top/stitch.tcl`, and the testbench repeats some of its stimulus loops.
- Three mutants of the shared-walk logic in `u_col1` to `u_col3` survive at the top (runs/coverage-mutants.rst);
  the test that would reach them is not written yet.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench and the SRAM and clock-gate models for simulation |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `tests/` | generated test cases, and the tests of the model and of the project's own checks |
| `constraints/` | one SDC per level and mode |
| `flow/` | layout stages (OpenROAD commands) and their Python computations |
| `scripts/` | the project's own checks: floorplan, targets, scan shift, flat timing |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools (`tools/README.rst`) |
| `signoff/`, `designs/` | sign-off configurations with the locked limits, and the design descriptions |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Use

The project needs the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
Verilator, KLayout, Python 3 with pytest, and the sign-off command `signoff`, which judges every level
(`signoff run signoff/LEVEL.toml`). The test command, which CI runs, is

    make ci

It runs the model's and the own checks' tests, the testbench with its internal checks, the bench at every level
with coverage (and mutants at the top), the column's flow through global placement with its equivalence proof,
sign-off's early run at every level, the floorplan check and the four-state reset simulation, in about 25 minutes
(24 minutes in a fresh clone at commit `9a127f1`, 14 steps passed).
`make final` takes both partitions to GDS, `make final-ormara_acl` the top, `make b-final` every level's
B-stepping ECO into `build/b`, `make signoff` builds both steppings and runs the sign-off command and the own
checks at every level, and `python3 model/gen_cases.py` regenerates `tests/cases/`. Each level's hand-off views
(GDS, LEF, Liberty by corner, netlist, SPEF, SDC) are under `build/LEVEL` and `build/b/LEVEL`.
