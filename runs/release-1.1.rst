Release 1.1
===========

Release 1.1 is commit ``c66cd4d``. It keeps release 1.0.1's RTL, clock, outline, pins and macros, and cuts the cells
that layout adds (runs/cells.rst), with the B-stepping's ECO redone on the new layouts in two rounds
(runs/b-stepping.rst). Its record is ``make signoff RECORD=1`` in a clean clone of that commit with an empty build
tree, at the Makefile's eight layout threads, with its log kept in the build tree. The clone rebuilt both steppings
of every level from synthesis in 15 minutes (13:41 to 13:56). The run was started once, and nothing ran beside it
but the release-bar runs below, a run of ``make handoff`` in the same clone, and, during the layouts, one CI run in
another clone.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 18 14 12 12 44

   * - Configuration
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - ``acl_column``
     - SIGNOFF PASS
     - +34.6
     - +12.7
     - 28 checks; IR 0.39%, 33.2 mW, clock slew 38.6 ps, mutants 30/30 and 20/20
   * - ``acl_head``
     - SIGNOFF PASS
     - +57.5
     - +12.7
     - 28 checks; IR 0.25%, 59.9 mW, clock slew 35.9 ps, mutants 28/30 and 18/20
   * - ``acl_column_b``
     - SIGNOFF PASS
     - +21.5
     - +9.8
     - 29 checks, frozen included; IR 0.39%, 33.2 mW
   * - ``acl_head_b``
     - SIGNOFF PASS
     - +53.7
     - +13.3
     - 29 checks, frozen included; IR 0.25%, 59.9 mW
   * - ``ormara_acl``
     - SIGNOFF PASS
     - +20.4
     - +8.8
     - 29 checks; IR 1.74%, 194.2 mW, clock slew 46.3 ps, mutants 28/30 and 18/20, box 209,500 um\ :sup:`2`
   * - ``ormara_acl_b``
     - SIGNOFF PASS
     - +21.8
     - +11.3
     - 30 checks, frozen included; IR 1.74%, clock slew 49.6 ps

Every slack equals to the digit that of the quick sign-off checks which ran on a working tree's layouts of the
same commit (runs/b-stepping.rst); the DEFs of the two trees were not compared in this run. The
record run renewed ``runs/signoff.csv`` with these figures, in the commit that follows ``c66cd4d``. The top's static
drop rose from release 1.0.1's 1.21% (8.5 mV) to 1.74% (12.2 mV), at ``u_result.in_data_q[13]`` beside the notch
corner, within the top's 2.0%. Its cause was not traced.

The run's log ends its sign-off part with these lines::

    SIGNOFF PASS acl_column: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acl_head: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acl_column_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acl_head_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ormara_acl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ormara_acl_b: 30 passed; not applicable: antenna, rebuilt, faults, record

Items of the reports of the top and of the column's B-stepping, whose margins are the thinnest::

    ormara_acl    slack setup/func/SS      0.020415 ns (at least 0), vrd_ready to u_head/vrd_ready
    ormara_acl    electrical slew/func/SS  0 pins over; worst u_col3/sp_in_data[93] 0.08623 ns (at most 0.09985)
    ormara_acl    ir drop/VDD              1.7394 % (at most 2), 12.2 mV at u_result.in_data_q[13]$_DFF_P_ (261.63, 196.83)
    acl_column_b  slack setup/func/SS      0.021479 ns (at least 0), scan_in[5] to u_contexts.g_context[10].u_context.mask[60]$_DFF_P_/SI
    acl_column_b  electrical slew/func/SS  0 pins over; worst _63748_/A2 0.07204 ns (at most 0.075)
    acl_column_b  ir drop/VSS              0.39443 % (at most 1), 2.76 mV at clkbuf_leaf_167_clk (119.61, 180.36)

Against release 1.0.1
---------------------

Each level's sign-off setup and hold slack, and the flat timing's, must stay at or above the smaller of its release
1.0.1 figure and 10 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Configuration
     - Setup, 1.0.1
     - Setup, 1.1
     - Hold, 1.0.1
     - Hold, 1.1
     - Floor (setup, hold)
   * - ``acl_column``
     - +35.9
     - +34.6
     - +11.6
     - +12.7
     - 10, 10
   * - ``acl_head``
     - +48.1
     - +57.5
     - +12.2
     - +12.7
     - 10, 10
   * - ``ormara_acl``
     - +15.7
     - +20.4
     - +7.7
     - +8.8
     - 10, 7.7
   * - flat, A-stepping
     - +5.2
     - +24.4
     - +11.6
     - +11.8
     - 5.2, 10
   * - ``acl_column_b``
     - +37.5
     - +21.5
     - +9.0
     - +9.8
     - 10, 9.0
   * - ``acl_head_b``
     - +47.1
     - +53.7
     - +11.5
     - +13.3
     - 10, 10
   * - ``ormara_acl_b``
     - +15.7
     - +21.8
     - +3.5
     - +11.3
     - 10, 3.5
   * - flat, B-stepping
     - +5.7
     - +13.6
     - +8.4
     - +9.8
     - 5.7, 8.4

Every figure is at or above its floor. The column's B-stepping setup fell from +37.5 to +21.5 ps, because its
ECO now repairs transition 5% under the limit on the wires as sign-off extracts them (runs/b-stepping.rst).

Cells, cell area and power of each level before and after are in runs/cells.rst.

Own checks
----------

The run's own checks, after the tops, in both steppings. ``make signoff`` ended with exit 2, because the clock
transition check fails in the column, as ``signoff/pending`` lists.

- ``scripts/check_floorplan.py``: every check passes, four gaps of 11.61 to 11.88 um between neighbouring
  partitions, the top's slot 73.1 um wide and 2.5% filled.
- ``scripts/check_targets.py``: SLVT 0% and hold buffers under the limit at every level in both steppings (1.18%,
  5.06% and 3.05% of cell area, 1.67%, 5.28% and 3.52% after the ECO); the block's 197,844 and 201,144 placed cells
  pass against 240,000 (1.24 and 1.26 times the corrected plan, 1.58 and 1.61 times the first estimate)::

      PASS block cells: 4 x 45,748 (acl_column) + 1 x 7,528 (acl_head) + 7,324 (top's own) = 197,844 placed standard cells, 1.24x the corrected plan of 160,000 and 1.58x the first estimate of 125,000
      PASS block cells: 4 x 46,526 (acl_column) + 1 x 7,569 (acl_head) + 7,471 (top's own) = 201,144 placed standard cells, 1.26x the corrected plan of 160,000 and 1.61x the first estimate of 125,000

- ``scripts/check_eco.py``: 1.71% (column), 0.54% (head) and 2.03% (top) of cells added or moved, no macro moved.
- ``make scan-shift``: all 48 chains (eight a level, three levels, two steppings) shift through, every bit and
  inversion right; the top's chains hold 6,298 to 6,304 flops.
- ``make flat-timing``: +24.4 ps setup at SS and +11.8 ps hold at FF (A), +13.6 ps and +9.8 ps (B); both modes and
  corners met.
- ``make clock-transition``: fails on the column at SS, 64.2 ps on one pin (A) and 65.7 ps on two (B); the head and
  the top pass in both steppings::

      FAIL clock transition acl_column A slow: 64.2 ps at clkbuf_leaf_5__12562_/A on clknet_0__12562_, 1 pins over 60 ps
      PASS clock transition acl_head A slow: 46.0 ps at u_table.default_action[2]$_DFF_P_/CLK on _02074_, limit 60 ps
      PASS clock transition ormara_acl A slow: 57.4 ps at u_table.response_q[26]$_DFF_P_/CLK on clknet_leaf_19_clk, limit 60 ps
      FAIL clock transition acl_column B slow: 65.7 ps at clkbuf_leaf_5__12562_/A on clknet_0__12562_, 2 pins over 60 ps
      PASS clock transition acl_head B slow: 45.7 ps at u_table.default_action[2]$_DFF_P_/CLK on _02074_, limit 60 ps
      PASS clock transition ormara_acl B slow: 58.5 ps at u_table.response_q[26]$_DFF_P_/CLK on clknet_leaf_19_clk, limit 60 ps

- ``make xcheck``: 1,827 checks, no unknown control output after either reset.

Release bars
------------

``signoff run signoff/LEVEL.toml --release`` runs every check, compares the main figures with ``runs/signoff.csv``
and fails on any open item. It refuses ``--record``, so the release-bar runs stood apart from the record, in the
same clone and on the same layouts, each started once the record of its configuration had been written: the heads'
at two cores and low priority beside the partitions' record, the columns' at three cores from 15:07, and the tops'
at five cores after the own checks, from 16:21, with the record run's partition reports. All six ran to their end
and passed::

    SIGNOFF PASS acl_column: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS acl_column_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS acl_head: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS acl_head_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ormara_acl: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ormara_acl_b: 31 passed; not applicable: antenna, rebuilt, faults

The record check is the one that the release bars add to the record run's checks. The heads' ended at 15:01 and
15:04, the columns' at 17:16 and 17:17, and the tops' at 17:32 and 17:33. Release 1.0.1 had left the columns' and
``ormara_acl_b``'s release-bar runs unfinished (runs/release-1.0.1.rst).

Release 1.0.1 rebuilt
---------------------

Release 1.0.1 still builds from its commit: ``make final-ormara_acl`` in a clean clone of ``2d0b73e`` with an empty
build tree, run after the record at low priority, gave its A-stepping's cell counts and areas again (``acl_column``
52,630 cells and 9,247.0 um2, ``acl_head`` 7,513 and 1,169.7 um2, ``ormara_acl`` 7,285 and 914.2 um2, from the
final stage's counts). Its B-stepping and its sign-off were not run again.

Time
----

The layout of both steppings took 15 minutes (13:41 to 13:56). The four partition runs side by side took 65
minutes (13:56 to 15:01; the heads' ended at 14:17), with the heads' release-bar runs beside them from 14:30 and the
columns' from 15:07. The two tops, at seven cores each, took 60 minutes (15:01 to 16:01), and the own checks 5
minutes. ``make handoff`` then copied the views and wrote the constraint files in the same clone.
