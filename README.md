# Ormara-ACL

Ormara-ACL is the two-dimensional prefix classifier of a 1.6 Tb/s firewall ASIC, one of four, each serving a 400GbE
port group. It matches the IPv4 source and destination of every key against up to 2,048 prioritized prefix rules by
rectangle search over 64 tuples, with CRC-32 hashed two-slot tables, markers that carry a precomputed best rule, and
Bloom screens in front of the tables, and returns the 32-bit action of the lowest-numbered matching rule. It is built
in ASAP7 at 1.190 GHz as a top level (`ormara_acl`), a head partition (`acl_head`) and four copies of a column
partition (`acl_column`), with 28 SRAM macros, on an L-shaped outline. It takes one key every two cycles (595 Mpps)
while no key needs more than four probes in a column.

![routed top level](runs/ormara_acl.png)

**The block is not signed off.** Every level passes a whole run of the sign-off command (SIGNOFF PASS for
`acl_head`, `acl_column` and `ormara_acl`, runs/README.rst), and the project's own checks pass but one: the block
holds 212,731 placed cells against the specification's "about 125,000" (`signoff/pending`). The B-stepping ECO is
not started. The figures below come from commit `d34ffa4` and the runs named there. `doc/spec.rst` is the
specification, `doc/interface.rst` the interface and `doc/design_review.rst` the review table.

RTL freeze: commit `069f48c`. Later RTL changes need a reason from a report, a review or a failing test.

## Targets

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C, 5% OCV, 25 ps) | 0.840 ns | column +32.6 ps, head +76.3 ps, top +11.0 ps; flat +20.5 ps | sign-off; `make flat-timing` | met |
| Hold at SS and FF (5 ps) | no negative slack | column +11.8 ps, head +6.3 ps, top +8.3 ps; flat +1.8 ps | sign-off; `make flat-timing` | met |
| Sustained throughput | 595 Mpps | 828.2 Mpps (`test=workload`) | bench | met in simulation |
| Worst case, four probes in each of three columns | 595 Mpps | 595.14 Mpps (`test=worst`, 20,000 keys) | bench; runs/contexts.rst | met in simulation |
| Ordinary traffic | recorded | 783.7 Mpps; 3.06, 2.36, 2.10 and 1.94 probes per walk in `u_col0` to `u_col3` | bench | recorded |
| Port budgets | key 340 ps, verdict 420 ps, AXI4-Lite 760 ps | held by the SDC; sign-off's sdc and slack checks pass | sign-off | met |
| Max transition | data 100 ps, clock 60 ps | electrical passes; clock slew 44 ps column, 34 ps head, 49 ps top | sign-off | met |
| SLVT share | at most 35% of cells | 0% at every level | `scripts/check_targets.py` | met |
| Hold buffers | under 8% of cell area | column 3.03%, head 3.00%, top 2.54% | `scripts/check_targets.py` | met |
| Utilization | column 54%, head 52% | 54.0% and 52.0% at the floorplan (60.1% and 53.7% routed, with repair buffers and clock tree) | `scripts/check_floorplan.py`; sign-off | met at the floorplan |
| Channels between partitions | at most 12 um | 11.88 to 11.99 um | `scripts/check_floorplan.py` | met |
| Routing layers | partitions M6, top M7 | M6 and M7 | sign-off routing; `scripts/check_floorplan.py` | met |
| L outline | north-east quarter left free, no pins on notch edges | nothing east of x 288 um and north of y 196 um; 576 x 392 um box | `scripts/check_floorplan.py` | met |
| Static IR drop | 1.0% per partition, 2.0% top | column 0.31%, head 0.23%, top 1.13% | sign-off | met |
| DRC and LVS | no error beyond a stock block's | none beyond stock at every level, LVS clean | sign-off | met |
| Scan | full scan, eight chains per level joined at the top | 6,225 to 6,231 flops a chain through the top; every bit and inversion right | `make scan-shift` | met |
| Reset behaviour | no unknown control output after either reset | none | `make xcheck` | met |
| Coverage and mutants | 90% lines and branches; 26/30 and 14/20 | 100% lines, 98.6% or more branches; 30/30, 28/30, 28/30 and 20/20, 18/20, 18/20 | sign-off; runs/coverage-mutants.rst | met |
| Cells | about 125,000 placed, 28 SRAMs | 212,731 placed standard cells (143,608 synthesized), 28 SRAMs | `scripts/check_targets.py` | missed |
| B-stepping ECO | hold uncertainty 10 ps, data transition 75 ps | not started | | open |

## What is open

- The block holds 212,731 placed cells against the specification's 125,000. The column needs 20 contexts (34,212
  synthesized cells, against 24,000 planned at 16) for the worst-case rate of 595 Mpps (runs/contexts.rst), and
  repair, clock-tree and hold buffers add about 45% in layout. The head (4,420) and the
  top (2,340) came out far below their estimates; the planned sizes are corrected in the specification.
- The B-stepping ECO has not been started.
- The bench's nine runs take about 50 s of simulation, over the 40 s that keeps gate-level simulation and mutants
  quick, and the worst case meets its goal by 0.14 Mpps.
- Eight mutants survive (runs/coverage-mutants.rst), within the bars.
- `make ci` takes about 30 minutes, over the 20 aimed at.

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

It runs the model's and the own checks' tests, the bench at every level with coverage (and mutants at the top), the
column's flow through global placement with its equivalence proof, sign-off's early run at every level, the floorplan
check and the four-state reset simulation, in about 30 minutes. `make final` takes both partitions to GDS,
`make final-ormara_acl` the top, `make signoff` runs the sign-off command and the own checks at every level, and
`python3 model/gen_cases.py` regenerates `tests/cases/`.
