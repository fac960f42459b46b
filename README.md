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

Release 1.1 is commit `c66cd4d`. It keeps release 1.0.1's RTL, clock, outline, pins and macros, and cuts the cells
that layout adds to the column from 14,686 to 7,804 (52,630 to 45,748 placed cells, runs/cells.rst), with the
B-stepping's ECO redone on the new layouts in two rounds (runs/b-stepping.rst). The figures below come from one
`make signoff RECORD=1` run from a clean checkout of that commit (runs/release-1.1.rst), unless the row names
another run. The release 1.0.1 column holds the figures of its own record run (commit `2d0b73e`,
runs/release-1.0.1.rst). Slacks are sign-off's, at the worst corner. Later commits change documents and run
records only.

| Target | Specification | Release 1.1 | Release 1.0.1 | Run | Status |
|---|---|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C, 5% OCV, 25 ps) | 0.840 ns | column +34.6, head +57.5, top +20.4 ps; flat +24.4 ps | column +35.9, head +48.1, top +15.7 ps; flat +5.2 ps | release sign-off; `make flat-timing` | met |
| Hold at SS and FF (5 ps) | no negative slack | column +12.7, head +12.7, top +8.8 ps; flat +11.8 ps | column +11.6, head +12.2, top +7.7 ps; flat +11.6 ps | release sign-off; `make flat-timing` | met |
| Skew between `clk` and `clk_axi` ports | 30 ps, in both directions (interface specification) | added to the uncertainty between the clocks (55 ps setup, 35 ps hold) | the same | sign-off timing of the top | met |
| Sustained throughput | 595 Mpps | 823.7 Mpps (`test=workload`) | the same (RTL unchanged) | bench | met in simulation |
| Worst case, four probes in each of three columns | 595 Mpps | 596.6 Mpps (`test=worst`, 1,000 keys ten times) | the same | bench; runs/contexts.rst | met in simulation |
| One flow, four probes on one bank of a column | 595 Mpps | 1,091 Mpps (`test=flow`; 1,007 for two keys alternating) | the same | bench; runs/review-2.rst | met in simulation |
| Ordinary traffic | recorded | 783.7 Mpps | the same | bench | recorded |
| Port budgets | key 340 ps, verdict 420 ps, AXI4-Lite 760 ps | held by the SDC; sign-off's sdc and slack checks pass | the same | release sign-off | met |
| Placed standard cells (no taps, fill or decap) | about 125,000 (first estimate); corrected plan 160,000 synthesized, since the column needs 20 contexts for 595 Mpps in the worst case; placed count at most 1.5 times the plan | column 45,748, head 7,528, top 7,324; block 197,844 (201,144 in the B-stepping): 1.24 times the corrected plan and 1.58 times the first estimate | column 52,630, head 7,513, top 7,285; block 225,318 (230,199) | `scripts/check_targets.py`; runs/cells.rst | met against the corrected plan |
| Standard-cell area | recorded | column 9,050, head 1,208, top 1,000 um2 | column 9,247, head 1,170, top 914 um2 | sign-off's `cell_area_um2` | recorded |
| Power at the workload (SRAM power as specified) | recorded | column 33.2, head 59.9 mW; block 194.2 mW | column 33.2, head 59.9 mW; block 194.3 mW | sign-off's `power_mw` | recorded |
| Max transition, data | 100 ps (75 ps in the B-stepping) | sign-off's electrical check passes at every level in both steppings | the same | release sign-off | met |
| Max transition, clock | 60 ps at every pin of every clock net, SS | column 64.2 ps (1 pin), head 46.0 ps, top 57.4 ps | column 60.8 ps (2 pins), head 49.3 ps, top 61.8 ps (5 pins) | `make clock-transition`; runs/clock-transition.rst | missed in the column |
| SLVT share | at most 35% of cells | 0% at every level | 0% | `scripts/check_targets.py` | met |
| Hold buffers | under 8% of cell area (10% after the ECO) | column 1.18%, head 5.06%, top 3.05% | column 1.78%, head 4.02%, top 2.91% | `scripts/check_targets.py` | met |
| Utilization | column 54%, head 52% | 54.7% and 51.9% at the floorplan | 53.9% and 51.5% | `scripts/check_floorplan.py` | met at the floorplan |
| Outline | column 25,400 um2, head 13,450 um2, top's box 215,000 um2 | 25,314, 13,374 and 209,500 um2 (534.4 x 392.0 um) | the same | sign-off's goals | met |
| Channels between partitions | at most 12 um | 11.61 to 11.88 um, every pair of neighbours | the same | `scripts/check_floorplan.py` | met |
| Routing layers | partitions M6, top M7 | M6 and M7 | the same | sign-off routing; `scripts/check_floorplan.py` | met |
| L outline | north-east quarter left free, no pins on notch edges | nothing east of x 267.2 um and north of y 196.0 um | the same | `scripts/check_floorplan.py` | met |
| Static IR drop | 1.0% per partition, 2.0% top | column 0.39%, head 0.25%, top 1.74% | column 0.30%, head 0.26%, top 1.21% | release sign-off (SRAM power as specified: estimates) | met |
| DRC and LVS | no error beyond a stock block's | no DRC error beyond a stock block's, LVS clean, at every level in both steppings | no DRC error beyond a stock block's, LVS clean | release sign-off | met |
| Scan | full scan, eight chains per level joined at the top | 6,298 to 6,304 flops a chain through the top in both steppings; every bit and inversion right | the same | `make scan-shift` | met |
| Reset behaviour | no unknown control output after either reset | none | none | `make xcheck` | met |
| Coverage and mutants | 90% lines and branches; 26/30 and 14/20 | 100% lines, 98.5% branches or more; column 30/30 and 20/20, head 28/30 and 18/20, top 28/30 and 18/20 | 100% lines, 98.5% branches or more; column 30/30 and 20/20, head 28/30 and 18/20, top 28/30 and 18/20 | release sign-off; runs/coverage-mutants.rst | met |
| B-stepping: hold uncertainty 10 ps, data transition 75 ps | setup met, every other limit as above | column +21.5 / +9.8, head +53.7 / +13.3, top +21.8 / +11.3 ps setup / hold; flat +13.6 / +9.8 ps | column +37.5 / +9.0, head +47.1 / +11.5, top +15.7 / +3.5 ps; flat +5.7 / +8.4 ps | release sign-off of `signoff/LEVEL_b.toml`; `make flat-timing`; runs/b-stepping.rst | met |
| B-stepping: cells added or moved | at most 3% of a level's cells | column 1.71%, head 0.54%, top 2.03%; no macro moved | column 2.24%, head 1.76%, top 0.34% | `scripts/check_eco.py`; runs/b-stepping.rst | met |
| B-stepping: hold buffers, SLVT | under 10%, at most 35% | column 1.67%, head 5.28%, top 3.52%; no SLVT | column 2.72%, head 4.83%, top 2.90%; no SLVT | `scripts/check_targets.py --hold-limit 10` | met |

## Status

**The block is not signed off**, because one of the project's own checks misses, although the sign-off command
passes at every level in both steppings: in the release 1.1 record run `acl_column`, `acl_head` and `ormara_acl`
and their B-steppings `acl_column_b`, `acl_head_b` and `ormara_acl_b` each gave SIGNOFF PASS, and each passed the
release bars (`signoff run --release`) in runs of their own on the same layouts. The clock transition
at SS misses the specification's 60 ps in the column, at the input of a leaf buffer behind a context's clock gate
(64.2 ps in the A-stepping, 65.7 ps in the B-stepping), and stands in `signoff/pending`. The head and the top pass
it now. Every other own check passes: the floorplan, the targets (the block's 197,844 placed cells, 201,144
in the B-stepping, against the corrected plan's bar of 240,000 and release 1.1's goal of 205,000), the ECO's share,
scan shift through every chain, flat timing and the reset simulation, in both steppings. The specification is
`doc/spec.rst`, the interface `doc/interface.rst`, the review table `doc/design_review.rst`, and the notes for the
chip's integration `doc/integration.rst`; `make handoff` builds the views that integration receives.

## What is open

- Clock transition at SS: 64.2 ps on 1 pin in the column (65.7 ps on 2 pins in the B-stepping), at `clkbuf_leaf_5__12562_/A`, where the root buffer beside a context's clock gate drives the leaf
  buffers of its registers. Release 1.0.1 read 60.8 ps there; mending the gated roots where they stand cleared the
  column then (50.5 ps) but added 21 ps to its clock latency, and the top's tree rebuilt on that broke the limit
  (runs/clock-transition.rst). It was not tried again on the new layouts.
- Two extractions: the B-stepping's partition views are timed on the wires as sign-off extracts them, the
  A-stepping's on the flow's, which read the column's worst path 2.3 ps below sign-off (the `Makefile`'s note on
  the final stage).
- Causes of inserted cells weighed and not taken (runs/cells.rst): a register stage at each SRAM stack (a probe in
  the cycle of `tp_ack` would meet the delayed write at the macro, finding R10 of `doc/design_review.rst`) or a
  copy of the write lanes at each stack (+578 cells in synthesis, 52,608 at global route), and planned repeaters
  in the top's channel (setup -19.4 ps at global route). The block stays 1.58 times the first estimate of about
  125,000 cells.
- The top's static IR drop rose from 1.21% to 1.74% (12.2 mV, at the result queue's registers beside the notch
  corner), within its 2.0%. The cause was not traced.
- The bench's twelve runs take 41 to 47 s of simulator time by sign-off's count in the release 1.1 runs, over the
  40 s planned: `workload`,
  `traffic` and `load` load full tables for their purpose (runs/coverage-mutants.rst). Top mutants 17, 24, 96 and
  102 survive, with their reasons there.
- `duplicates` still shows the scan-chain linking code of `flow/stitch.tcl` and `flow/top/stitch.tcl`, and other
  pairs between partition and top scripts.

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
by side: 14 steps passed in 646 s (10.8 minutes) through `.ci/run` with an empty HOME, in a fresh clone of commit
`c66cd4d`.

`make final` takes both partitions to GDS, `make final-ormara_acl` the top, `make b-final` every level's
B-stepping ECO into `build/b`, and `make signoff` builds both steppings from a clean checkout and runs the sign-off
command at every level in both steppings (`RECORD=1` renews `runs/signoff.csv`; `RELEASE=1` applies the release
bars, which compare with that file, in a run of its own) and the own checks. `make handoff`
puts both steppings' views of every level (GDS, LEF, Liberty at three corners, netlist, SPEF at two, the constraints
of each mode) into `build/handoff` with a list of checksums; `doc/integration.rst` is the reference for the chip's
top integration. `python3 model/gen_cases.py` regenerates `tests/cases/`.
