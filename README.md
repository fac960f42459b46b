# Ormara-ACL

Ormara-ACL is the two-dimensional prefix classifier of a 1.6 Tb/s firewall ASIC, one of four, each serving a 400GbE
port group. It matches the IPv4 source and destination of every key against up to 2,048 prioritized prefix rules by
rectangle search over 64 tuples, with CRC-32 hashed two-slot tables, markers that carry a precomputed best rule, and
Bloom screens in front of the tables, and returns the 32-bit action of the lowest-numbered matching rule. It is built
in ASAP7 at 1.190 GHz as a top level (`ormara_acl`), a head partition (`acl_head`) and four copies of a column
partition (`acl_column`), with 28 SRAM macros, on an L-shaped outline of 535.7 x 392.0 um. It takes one key every
two cycles (595 Mpps) while no key needs more than four probes in a column and the probes of different keys do not
gather on one bank. Different keys whose four probes in a column all fall on one bank run at that bank's rate,
297.6 Mpps, which misses the requirement.

![routed top level](runs/ormara_acl.png)

## Targets

Release 1.3 is commit `19d5eff`. It mends the clock transition on the routed database at every level, so that no
clock pin reads over 60 ps at SS, with the top's clock tree held in place through its timing repairs
(runs/clock-transition.rst). Every level is laid out again (runs/release-1.3.rst). The figures below come from one
`make signoff RECORD=1` run from a clean checkout of that commit, unless the row names another run. The release
1.2 column holds the figures of its own record run (commit `3746b6a`, runs/release-1.2.rst). Slacks are sign-off's,
at the worst corner. Later commits change documents and run records only.

| Target | Specification | Release 1.3 | Release 1.2 | Run | Status |
|---|---|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C, 5% OCV, 25 ps) | 0.840 ns | column +31.5, head +57.5, top +8.9 ps; flat +19.7 ps | column +31.5, head +57.5, top +4.0 ps; flat +9.0 ps | release sign-off; `make flat-timing` | met |
| Hold at SS and FF (5 ps) | no negative slack | column +10.1, head +12.7, top +4.0 ps; flat +5.3 ps | column +11.0, head +12.7, top +11.1 ps; flat +14.5 ps | release sign-off; `make flat-timing` | met |
| Skew between `clk` and `clk_axi` ports | 30 ps, in both directions (interface specification) | added to the uncertainty between the clocks (55 ps setup, 35 ps hold) | the same | sign-off timing of the top | met |
| Sustained throughput | 595 Mpps | 832.3 Mpps (`test=workload`) | the same | bench | met in simulation |
| Worst case, four probes in each of three columns | 595 Mpps | 596.5 Mpps (`test=worst`, 1,000 keys ten times) | the same | bench; runs/contexts.rst | met in simulation |
| One flow, four probes on one bank of a column | 595 Mpps | 1,091 Mpps (`test=flow`; 1,007 for two keys alternating) | the same | bench; runs/review-2.rst | met in simulation |
| Different keys, four probes on one bank of a column | 595 Mpps, since no key needs more than four probes in a column | 297.6 Mpps, the bank's rate (one read a cycle); `test=flow` measured it for such probes before shared walks, which help only equal keys, and the testbench has no run of different keys on one bank | the same | runs/review-2.rst | missed |
| Wait of a verdict | a bound set by the keys ahead (interface specification: 220r + 60 cycles with `vrd_ready` high, 940 for r = 4) | every verdict within 241 cycles with `vrd_ready` high, against the testbench's bound of 1,000 | the same | bench, every run | met in simulation |
| Ordinary traffic | recorded | 784.5 Mpps | the same | bench | recorded |
| Port budgets | key 340 ps, verdict 420 ps, AXI4-Lite 760 ps | held by the SDC; sign-off's sdc and slack checks pass | the same | release sign-off | met |
| Placed standard cells (no taps, fill or decap) | about 125,000 (first estimate); corrected plan 160,000 synthesized, since the column needs 20 contexts for 595 Mpps in the worst case; placed count at most 1.5 times the plan | column 46,239, head 7,528, top 6,873; block 199,357 (203,018 in the B-stepping): 1.25 times the corrected plan and 1.59 times the first estimate | column 46,239, head 7,528, top 7,084; block 199,568 (203,141 in the B-stepping): 1.25 times the corrected plan and 1.60 times the first estimate | `scripts/check_targets.py` | met against the corrected plan |
| Standard-cell area | recorded | column 9,025, head 1,208, top 933 um2 | column 9,025, head 1,208, top 910 um2 | sign-off's `cell_area_um2` | recorded |
| Power at the workload (SRAM power as specified) | recorded | column 33.0, head 59.9 mW; block 193.8 mW | the same | sign-off's `power_mw` | recorded |
| Max transition, data | 100 ps (75 ps in the B-stepping) | sign-off's electrical check passes at every level in both steppings (column's B-stepping 73.3 ps) | sign-off's electrical check passes at every level in both steppings (column's B-stepping 74.5 ps) | release sign-off | met |
| Max transition, clock | 60 ps at every pin of every clock net, SS | column 57.0 ps, head 46.0 ps, top 55.9 ps (B-stepping 57.1, 46.0 and 55.9 ps); no pin over 60 ps | column 60.5 ps (1 pin), head 46.0 ps, top 61.4 ps (1 pin) | `make clock-transition`; runs/clock-transition.rst | met |
| SLVT share | at most 35% of cells | 0% at every level | the same | `scripts/check_targets.py` | met |
| Hold buffers | under 8% of cell area (10% after the ECO) | column 1.36%, head 5.06%, top 3.18% | column 1.36%, head 5.06%, top 3.10% | `scripts/check_targets.py` | met |
| Utilization | column 54%, head 52% | 54.7% and 51.9% at the floorplan | the same | `scripts/check_floorplan.py` | met at the floorplan |
| Outline | column 25,400 um2, head 13,450 um2, top's box 215,000 um2 | 25,393, 13,374 and 210,008 um2 (535.7 x 392.0 um) | the same | sign-off's goals | met |
| Channels between partitions | at most 12 um | 11.61 to 11.88 um, every pair of neighbours | the same | `scripts/check_floorplan.py` | met |
| Routing layers | partitions M6, top M7 | M6 and M7 | the same | sign-off routing; `scripts/check_floorplan.py` | met |
| L outline | north-east quarter left free, no pins on notch edges | nothing east of x 267.8 um and north of y 196.0 um | the same | `scripts/check_floorplan.py` | met |
| Static IR drop | 1.0% per partition, 2.0% top | column 0.24%, head 0.25%, top 1.73% | column 0.24%, head 0.25%, top 1.40% | release sign-off (SRAM power as specified: estimates) | met |
| DRC and LVS | no error beyond a stock block's | no DRC error beyond a stock block's, LVS clean, at every level in both steppings | the same | release sign-off | met |
| Scan | full scan, eight chains per level joined at the top | 6,298 to 6,304 flops a chain through the top in both steppings; every bit and inversion right | the same | `make scan-shift` | met |
| Reset behaviour | no unknown control output after either reset | none | the same | `make xcheck` | met |
| Coverage and mutants | 90% lines and branches; 26/30 and 14/20 | 100% lines, 98.5% branches or more; column 30/30 and 20/20, head 28/30 and 18/20, top 27/30 and 18/20 | the same | release sign-off; runs/coverage-mutants.rst | met |
| B-stepping: hold uncertainty 10 ps, data transition 75 ps | setup met, every other limit as above | column +13.9 / +11.7, head +50.9 / +13.3, top +10.4 / +11.3 ps setup / hold; flat +13.8 / +6.8 ps | column +16.5 / +11.7, head +50.9 / +13.3, top +5.9 / +11.2 ps setup / hold; flat +11.8 / +11.7 ps | release sign-off of `signoff/LEVEL_b.toml`; `make flat-timing`; runs/b-stepping.rst | met |
| B-stepping: cells added or moved | at most 3% of a level's cells | column 1.89%, head 0.45%, top 2.28%; no macro moved | column 1.88%, head 0.45%, top 1.17%; no macro moved | `scripts/check_eco.py`; runs/b-stepping.rst | met |
| B-stepping: hold buffers, SLVT | under 10%, at most 35% | column 1.95%, head 5.24%, top 4.07%; no SLVT | column 1.95%, head 5.24%, top 3.34%; no SLVT | `scripts/check_targets.py --hold-limit 10` | met |

## Status

**The block is not signed off.** The sign-off command passes at every level in both steppings: in the release 1.3
record run `acl_column`, `acl_head` and `ormara_acl` and their B-steppings `acl_column_b`, `acl_head_b` and
`ormara_acl_b` each gave SIGNOFF PASS, and each passed the release bars (`signoff run --release`) in runs of
their own on the same layouts. One target misses: a stream of different keys whose four probes in a column fall on
one bank runs at 297.6 Mpps, the bank's rate, against 595 Mpps. Every own check passes: the floorplan, the targets
(the block's 199,357 placed cells, 203,018 in the B-stepping, against the corrected plan's bar of 240,000), the
ECO's share, scan shift through every chain, flat timing, the clock transition at every clock pin and the reset
simulation, in both steppings. The clock-path transition items `acl_column:electrical:slew/func/SS` and
`acl_column:electrical:slew/shift/SS`, the same two of `acl_column_b`, `ormara_acl` and `ormara_acl_b`, which the
installed sign-off command does not hold to the SDC's clock limit, read 57.0 ps (`acl_column`), 57.1 ps
(`acl_column_b`) and 55.9 ps (`ormara_acl`, `ormara_acl_b`) at SS by `make clock-transition`, under the 60 ps
limit; no clock pin of any level reads over it. The specification is `doc/spec.rst`, the interface
`doc/interface.rst`, the review table `doc/design_review.rst`, and the notes for the chip's integration
`doc/integration.rst`; `make handoff` builds the views that integration receives.

## What is open

- Different keys whose four probes in a column fall on one bank: 297.6 Mpps, the bank's rate, against the 595 Mpps
  that the requirement asks of any key with four probes in a column. Shared walks serve equal keys only, and issue
  of more than one read a cycle on a bank is not part of the design. The testbench has no run of such a stream.
- The top's slacks are thin: setup +8.9 ps and hold +4.0 ps (+10.4 and +11.3 ps in the B-stepping). Setup binds on
  the `vrd_ready` input into the head, whose budget counts from the top's register mean; hold on the AXI-to-core
  crossings into `u_table.send_q`, which the clock mend's hold repair holds at 3 ps on the routed wires.
- The clock transition's worst pins lie 3 ps under the limit in the column (57.0 ps) and 4.1 ps at the top
  (55.9 ps): the mend aims 3 ps under the limit, and the column's worst pin read 56.98 ps before the mend, under that
  aim.
- Two extractions: the B-stepping's partition views are timed on the wires as sign-off extracts them, the
  A-stepping's on the flow's (the `Makefile`'s note on the final stage).
- The block is 1.59 times the first estimate of about 125,000 cells, and its synthesized count (160,092) is 92
  cells over the corrected plan's 160,000; the causes of inserted cells weighed and not taken are in runs/cells.rst.
- The verdict wait bound of the interface (220r + 60 cycles with `vrd_ready` high) is derived in `doc/spec.rst` by
  counting the work that can stand ahead of a key. No proof checks it; the testbench holds its streams to 1,000
  cycles.
- The bench's twelve runs take 38 to 44 s of simulator time by sign-off's count, over the 40 s
  planned: `workload`, `traffic` and `load` load full tables for their purpose (runs/coverage-mutants.rst). Top
  mutants 3, 17, 24, 96 and 101 survive, with their reasons there; the testbench is locked, so no run was added for
  mutant 3, which the release 1.1 runs caught.
- `duplicates` still shows the scan-chain linking code of `flow/stitch.tcl` and `flow/top/stitch.tcl`, and other
  pairs between partition and top scripts, a pair of same-shape lines inside the locked testbench, and since
  release 1.3 the steps that legalize changed cells and mark their nets for rerouting, which `flow/clock_mend.tcl`
  repeats from `flow/eco_repair.tcl` (18 lines).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench and the SRAM and clock-gate models for simulation |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `tests/` | generated test cases, and the tests of the model and of the project's own checks |
| `constraints/` | one SDC per level and mode, and the B-stepping's overlays |
| `flow/` | layout stages (OpenROAD commands), the B-stepping ECO, the hand-off views, and their Python computations |
| `scripts/` | the project's own checks: floorplan, targets, ECO share, clock transition, scan shift, flat timing |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools (`tools/README.rst`) |
| `signoff/`, `designs/` | sign-off configurations with the locked limits, and the design descriptions |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Use

The project needs the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
Verilator, KLayout, Python 3 with pytest, and the sign-off command `signoff`, which judges every level
(`signoff run signoff/LEVEL.toml`, and `signoff/LEVEL_b.toml` for the B-stepping). The test command, which CI runs, is

    make ci

It runs the model's and the own checks' tests, the testbench with its internal checks, the bench at every level
with coverage (and mutants at the top), the column's flow through global placement with its equivalence proof,
sign-off's early run at every level, the floorplan check and the four-state reset simulation, in three lanes side
by side: 14 steps passed in 699 s (11.7 minutes) through `.ci/run` with an empty HOME, in a fresh clone of commit
`19d5eff`, release 1.3, and in 514 s at `719a673`, whose later commits change documents and run records only.

`make final` takes both partitions to GDS, `make final-ormara_acl` the top, `make b-final` every level's
B-stepping ECO into `build/b`, and `make signoff` builds both steppings from a clean checkout and runs the sign-off
command at every level in both steppings (`RECORD=1` renews `runs/signoff.csv`; `RELEASE=1` applies the release
bars, which compare with that file, in a run of its own) and the own checks. `make handoff`
puts both steppings' views of every level (GDS, LEF, Liberty at three corners, netlist, SPEF at two, the constraints
of each mode) into `build/handoff` with a list of checksums; `doc/integration.rst` is the reference for the chip's
top integration. `python3 model/gen_cases.py` regenerates `tests/cases/`.
