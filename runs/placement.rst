First global placement of every level
=====================================

Runs of 2026-12-19 on commit ``4b30614`` (16 contexts), at the slow corner with 5% derates and 25 ps
uncertainty, scan flops swapped in, ideal clocks.

Results
-------

===========  ===========  =========  ========  =====================  =======================
Level        worst slack  TNS        cells     standard-cell area     utilization (floorplan)
===========  ===========  =========  ========  =====================  =======================
acl_column   +63.2 ps     0          41,601    6,943 um2              54.0%
acl_head     +59.3 ps     0          6,590     n/a                    52.0%
ormara_acl   -215.8 ps    -1,009 ps  5,724     390 um2 (own cells)    n/a
===========  ===========  =========  ========  =====================  =======================

The column's worst paths are in the contexts (+46 ps to a context word), the bank pipes (+56 ps into the
entry register) and the walk entry (+75 ps). Placement buffered the partial-CRC and select broadcasts with
7,924 buffers, so the placed column holds 41,601 cells against 29,503 synthesized.

Top level
---------

The top missed at its two gated port outputs::

    Startpoint: u_sync_core.stage_q[1]
    Endpoint: vrd_valid (output port clocked by clk)
    slack (VIOLATED)   -215.8
    Endpoint: key_ready (output port clocked by clk)
    slack (VIOLATED)   -156.1

The synchronized core reset drives about 600 registers of the top and the five partitions' reset pins, and the
gates of ``key_ready`` and ``vrd_valid`` sat at the end of its buffer tree. Commit ``eadc578`` gives the two gates
a second synchronizer of ``rst_n`` that drives nothing else. The outline grew to 535 x 392 um because the column
needs 123.5 um of width at 54%, against the 96 um of the plan.

Paths from the ``rst_n`` pin through the synchronizers' test-mode bypass into the synchronous resets also showed
(-144 to -75 ps). They exist only with ``test_mode`` high, and the timer did not cut them with ``test_mode`` held
at 0 in mode ``func``.

Not run
-------

No clock tree, routing or hold analysis. The top was placed from abstracts of the placed, not routed,
partitions.
