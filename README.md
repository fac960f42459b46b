# Ormara-ACL

Ormara-ACL is the two-dimensional prefix classifier of a 1.6 Tb/s firewall ASIC, one of four, each serving a 400GbE
port group. It matches the IPv4 source and destination of every key against up to 2,048 prioritized prefix rules by
rectangle search over 64 tuples, with CRC-32 hashed two-slot tables, markers that carry a precomputed best rule, and
Bloom screens in front of the tables, and returns the 32-bit action of the lowest-numbered matching rule. It is built
in ASAP7 at 1.190 GHz as a top level (`ormara_acl`), a head partition (`acl_head`) and four copies of a column
partition (`acl_column`), with 28 SRAM macros, on an L-shaped outline of 534.4 x 392.0 um. It takes one key every
two cycles (595 Mpps) while no key needs more than four probes in a column.

![routed top level](runs/ormara_acl.png)

## Targets

Release 1.0.1 is commit `2d0b73e`. It keeps the layouts of release 1.0 byte for byte in both steppings, with the
top's B-stepping ECO of `6e7234a`, and holds the own cell-count check to the corrected plan. The figures below
come from one `make signoff RECORD=1` run from a clean checkout of `2d0b73e` (runs/release-1.0.1.rst), which
gave release 1.0's figures to the digit, unless the row names another run. Later commits change documents, run
records and `make signoff`'s options only.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C, 5% OCV, 25 ps) | 0.840 ns | column +35.9 ps, head +48.1 ps, top +15.7 ps; flat +5.2 ps | release sign-off; `make flat-timing` | met |
| Hold at SS and FF (5 ps) | no negative slack | column +11.6 ps, head +12.2 ps, top +7.7 ps; flat +11.6 ps | release sign-off; `make flat-timing` | met |
| Skew between `clk` and `clk_axi` ports | 30 ps, in both directions (interface specification) | added to the uncertainty between the clocks (55 ps setup, 35 ps hold) | sign-off timing of the top | met |
| Sustained throughput | 595 Mpps | 823.7 Mpps (`test=workload`) | bench | met in simulation |
| Worst case, four probes in each of three columns | 595 Mpps | 596.6 Mpps (`test=worst`, 1,000 keys ten times) | bench; runs/contexts.rst | met in simulation |
| One flow, four probes on one bank of a column | 595 Mpps | 1,091 Mpps (`test=flow`; 1,007 for two keys alternating) | bench; runs/review-2.rst | met in simulation |
| Ordinary traffic | recorded | 783.7 Mpps | bench | recorded |
| Port budgets | key 340 ps, verdict 420 ps, AXI4-Lite 760 ps | held by the SDC; sign-off's sdc and slack checks pass | release sign-off | met |
| Max transition, data | 100 ps (75 ps in the B-stepping) | sign-off's electrical check passes at every level | release sign-off | met |
| Max transition, clock | 60 ps at every pin of every clock net, SS | column 60.8 ps (2 pins), head 49.3 ps, top 61.8 ps (5 pins); at registers, typical corner: column 38.0, head 32.9, top 48.2 ps | `make clock-transition`; sign-off's `clock_slew_ps`; runs/clock-transition.rst | missed by 0.8 and 1.8 ps |
| SLVT share | at most 35% of cells | 0% at every level | `scripts/check_targets.py` | met |
| Hold buffers | under 8% of cell area (10% after the ECO) | column 1.78%, head 4.02%, top 2.91% | `scripts/check_targets.py` | met |
| Utilization | column 54%, head 52% | 53.9% and 51.5% at the floorplan | `scripts/check_floorplan.py` | met at the floorplan |
| Outline | column 25,400 um2, head 13,450 um2, top's box 215,000 um2 | 25,314, 13,374 and 209,500 um2 (534.4 x 392.0 um) | sign-off's goals | met |
| Channels between partitions | at most 12 um | 11.61 to 11.88 um, every pair of neighbours | `scripts/check_floorplan.py` | met |
| Routing layers | partitions M6, top M7 | M6 and M7 | sign-off routing; `scripts/check_floorplan.py` | met |
| L outline | north-east quarter left free, no pins on notch edges | nothing east of x 267.2 um and north of y 196.0 um | `scripts/check_floorplan.py` | met |
| Static IR drop | 1.0% per partition, 2.0% top | column 0.30%, head 0.26%, top 1.21% | release sign-off (SRAM power as specified: estimates) | met |
| DRC and LVS | no error beyond a stock block's | no DRC error beyond a stock block's at any level in either stepping, LVS clean | release sign-off | met |
| Scan | full scan, eight chains per level joined at the top | 6,298 to 6,304 flops a chain through the top in both steppings; every bit and inversion right | `make scan-shift` | met |
| Reset behaviour | no unknown control output after either reset | none | `make xcheck` | met |
| Coverage and mutants | 90% lines and branches; 26/30 and 14/20 | 100% lines, 98.5% branches or more; column 30/30 and 20/20, head 28/30 and 18/20, top 28/30 and 18/20 | release sign-off; runs/coverage-mutants.rst | met |
| Cells | about 125,000 placed (first estimate); corrected plan 160,000 synthesized, since the column needs 20 contexts for 595 Mpps in the worst case; placed count at most 1.5 times the plan | 158,539 synthesized, 225,318 placed (230,199 in the B-stepping), 28 SRAMs: 1.41 times the corrected plan and 1.80 times the first estimate | `scripts/check_targets.py`; doc/spec.rst (Cell counts); runs/cells.rst | met against the corrected plan |
| B-stepping: hold uncertainty 10 ps, data transition 75 ps | setup met, every other limit as above | column +37.5 / +9.0, head +47.1 / +11.5 ps, top +15.7 / +3.5 ps setup / hold; flat +5.7 / +8.4 ps | release sign-off of `signoff/LEVEL_b.toml`; `make flat-timing`; runs/b-stepping.rst | met; SIGNOFF PASS at every level |
| B-stepping: cells added or moved | at most 3% of a level's cells | column 2.24%, head 1.76%, top 0.34%; no macro moved | `scripts/check_eco.py`; runs/b-stepping.rst | met |
| B-stepping: hold buffers, SLVT | under 10%, at most 35% | column 2.72%, head 4.83%, top 2.90%; no SLVT | `scripts/check_targets.py --hold-limit 10` | met |

## Status

**The block is not signed off**, because one of the project's own checks misses, although the sign-off command
passes at every level in both steppings: in the release run `acl_column`, `acl_head` and `ormara_acl` and their
B-steppings `acl_column_b`, `acl_head_b` and `ormara_acl_b` each gave SIGNOFF PASS. The clock transition at SS
misses the specification's 60 ps on two leaf-buffer inputs in the column (60.8 ps) and on five registers of one leaf
at the top (61.8 ps; 59.1 ps in the B-stepping), and stands in `signoff/pending`. Every other own check passes: the
floorplan, the targets (the block's 225,318 placed cells against the corrected plan's bar of 240,000), the ECO's
share, scan shift through every chain, flat timing and the reset simulation, in both steppings. The specification
is `doc/spec.rst`, the interface `doc/interface.rst`, the review table `doc/design_review.rst`, and the notes for the
chip's integration `doc/integration.rst`; `make handoff` builds the views that integration receives.

## What is open

- Clock transition at SS: 60.8 ps in the column, where the root buffer beside each context's clock gate drives
  six to ten leaf buffers up to 55 um away, and 61.8 ps on one leaf of the top's table master, whose registers the
  setup repair moves apart. Mending the column's gated roots where they stand clears the column (50.5 ps), but
  adds 21 ps to its clock latency; the top's tree rebuilt on that reads 89 to 104 ps, because setup repair moves
  the top's trunk buffers, and every mending after the repair overflows global route at the crossing of the
  channel and the `u_col1`/`u_col2` gap (runs/clock-transition.rst).
- `signoff run --release`: `acl_head`, `acl_head_b` and `ormara_acl` pass with the release bars; `ormara_acl_b`
  (27 checks, DRC a third done) and the columns (17 and 16 checks) had failed nothing when their runs ended unfinished
  for time (runs/release-1.0.1.rst).
- Cells added in layout: the column grows 39% from synthesis to layout (37,944 to 52,630), the head 70% and the
  top's own logic threefold; the largest classes are the timing repair on `scan_en` and the SRAM write data
  (runs/cells.rst).
- The bench's twelve runs take 45 to 51 s of simulator time by sign-off's count, over the 40 s planned: `workload`,
  `traffic` and `load` load full tables for their purpose (runs/coverage-mutants.rst). Top mutants 17, 24, 96 and
  102 survive, with their reasons there.
- `duplicates` still shows the scan-chain linking code of `flow/stitch.tcl` and `flow/top/stitch.tcl`, and other
  pairs between partition and top scripts; the port-buffer code and the route and fill sequence are shared now.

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
| `signoff/`, `designs/` | sign-off configurations with the locked limits, the pending list, and the design descriptions |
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
by side: 14 steps passed in 737 s (12.3 minutes) through `.ci/run` with an empty HOME, in a fresh clone of commit
`4644c47`.

`make final` takes both partitions to GDS, `make final-ormara_acl` the top, `make b-final` every level's
B-stepping ECO into `build/b`, and `make signoff` builds both steppings from a clean checkout and runs the sign-off
command at every level in both steppings (`RECORD=1` renews `runs/signoff.csv`; `RELEASE=1` applies the release
bars, which compare with that file, in a run of its own) and the own checks. `make handoff`
puts both steppings' views of every level (GDS, LEF, Liberty at three corners, netlist, SPEF at two, the constraints
of each mode) into `build/handoff` with a list of checksums; `doc/integration.rst` is the reference for the chip's
top integration. `python3 model/gen_cases.py` regenerates `tests/cases/`.
