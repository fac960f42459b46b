First whole sign-off of the column
==================================

``signoff run signoff/acl_column.toml`` on the routed column with 20 contexts, started 2026-12-20 00:21 on the
layout of the flow at commit ``0feeb70`` with the RTL of ``00e54a5``. Verdict: SIGNOFF FAIL.

Failing items
-------------

::

    bench   error  run: the bench does not build: %Error-MODMISSING: rtl/acl_sram_256x32.sv:10:3:
                   Cannot find file containing module: 'fakeram7_256x32'
    coverage, mutants, gatesim, power, ir: the same
    record  error  run: runs/signoff.csv has no row for acl_column

The column is tested where it stands, through the top's testbench, so its configuration needs the models of the
head's SRAMs as well. Commit ``5f09018`` names all three models in both partitions' configurations; the bench then
passes at the column (12 of 12 items). The record needs a run with ``--record`` once the rest passes.

Figures
-------

=============================  ===============
setup slack, SS / TT / FF      +33.4 / +111.4 / +149.7 ps
hold slack, SS / TT / FF       +25.8 / +16.2 / +8.4 ps
clock latency, skew, slew      227 ps, 28.8 ps, 43.6 ps
port skew                      11.5 ps
placed cells                   48,812 (34,212 synthesized)
die                            133.60 x 181.98 um
utilization                    59.8% (54.0% at the floorplan)
router violations, DRC         0, 0 (39,184 stock markers)
LVS, equivalence, RTL          pass
=============================  ===============

Every layout, timing, deck and logic check passed. The utilization that sign-off reports counts the repair
buffers, taps and the clock tree, which the floorplan's 54% leaves out.
