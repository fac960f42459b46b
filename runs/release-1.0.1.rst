Release 1.0.1
=============

Release 1.0.1 is commit ``2d0b73e``. Its record is ``make signoff RECORD=1`` in a clean clone of that commit with
an empty build tree, at the Makefile's eight layout threads, kept as a log. The clone rebuilt both steppings of every
level from synthesis in 17 minutes (02:02 to 02:19). The final DEF of every level and stepping, and the GDS of each
level, are byte-identical to the working tree's at the same commit. Its A-stepping and the partitions' B-stepping
are byte-identical to release 1.0's run, and its top B-stepping is built by the ECO of ``6e7234a``, which no later
commit changed.

The first sign-off phase of that run was stopped at 02:40: the kernel's out-of-memory killer had ended the
``acl_column_b`` run, while release-bar runs of the partitions and a layout trial ran beside it. The same command
was started again in the same clone at 02:40; make found every layout up to date and rebuilt nothing, and the sign-off
runs and own checks below are those of the second start. Beside its partition phase ran only release-bar runs, at
low priority (see the time below).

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
     - +35.9
     - +11.6
     - 28 checks; IR 0.30%, 33.2 mW, clock slew 38.0 ps, mutants 30/30 and 20/20
   * - ``acl_head``
     - SIGNOFF PASS
     - +48.1
     - +12.2
     - 28 checks; IR 0.26%, 59.9 mW, clock slew 32.9 ps, mutants 28/30 and 18/20
   * - ``acl_column_b``
     - SIGNOFF PASS
     - +37.5
     - +9.0
     - 29 checks, frozen included
   * - ``acl_head_b``
     - SIGNOFF PASS
     - +47.1
     - +11.5
     - 29 checks, frozen included
   * - ``ormara_acl``
     - SIGNOFF PASS
     - +15.7
     - +7.7
     - 29 checks; IR 1.21%, 194.3 mW, clock slew 48.2 ps, mutants 28/30 and 18/20, box 209,500 um\ :sup:`2`
   * - ``ormara_acl_b``
     - SIGNOFF PASS
     - +15.7
     - +3.5
     - 30 checks, frozen included; clock slew 46.4 ps

Every figure equals release 1.0's to the digit, and the top's B-stepping's equals its run at ``6e7234a``. The
record run left ``runs/signoff.csv`` unchanged (its ``--record`` wrote the same figures).

The run's log ends its sign-off part with these lines::

    SIGNOFF PASS acl_column: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acl_head: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acl_column_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acl_head_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ormara_acl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ormara_acl_b: 30 passed; not applicable: antenna, rebuilt, faults, record

Own checks
----------

The run's own checks, after the tops, in both steppings. ``make signoff`` ended with exit 2, because the clock
transition check fails, as ``signoff/pending`` lists.

- ``scripts/check_floorplan.py``: every check passes, four gaps of 11.61 to 11.88 um between neighbouring
  partitions, the top's slot 73.1 um wide and 2.5% filled.
- ``scripts/check_targets.py``: SLVT 0% and hold buffers under the limit at every level in both steppings; the
  block's cells pass against the corrected plan, 225,318 and 230,199 placed cells against 240,000 (1.41 and 1.44
  times the plan, 1.80 and 1.84 times the first estimate).
- ``scripts/check_eco.py``: 2.24% (column), 1.76% (head) and 0.34% (top) of cells added or moved, no macro moved.
- ``make scan-shift``: all 48 chains (eight a level, three levels, two steppings) shift through, every bit and
  inversion right; the top's chains hold 6,298 to 6,304 flops.
- ``make flat-timing``: +5.2 ps setup and +11.6 ps hold (A), +5.7 ps and +8.4 ps (B); both modes and corners met.
- ``make clock-transition``: fails on the column at SS (60.8 ps, both steppings) and on the A-stepping's top
  (61.8 ps); the head passes, and the B-stepping's top reads 59.1 ps::

      FAIL clock transition acl_column A slow: 60.8 ps at clkbuf_leaf_3__12556_/A on clknet_0__12556_, 2 pins over 60 ps
      FAIL clock transition ormara_acl A slow: 61.8 ps at u_table.response_q[17]$_DFF_P_/CLK on clknet_leaf_16_clk, 5 pins over 60 ps
      FAIL clock transition acl_column B slow: 60.8 ps at clkbuf_leaf_3__12556_/A on clknet_0__12556_, 2 pins over 60 ps
      PASS clock transition ormara_acl B slow: 59.1 ps at u_table.response_q[17]$_DFF_P_/CLK on clknet_leaf_16_clk, limit 60 ps

- ``make xcheck``: 1,827 checks, no unknown control output after either reset.

Release bars
------------

``signoff run signoff/LEVEL.toml --release`` runs every check, compares the main figures with ``runs/signoff.csv``
and fails on any open item. It refuses ``--record`` ("CI and releases compare figures with the record; write it in
a run of your own"): the first start of the release run, ``make signoff RECORD=1 RELEASE=1``, stopped every
configuration at once on that message, and ``make signoff`` now refuses the pair. The release-bar runs therefore
stood apart from the record. The partitions' ran on the working tree's layouts of the same commit (byte-identical,
as above), at low priority beside the record run, and the tops' in the release clone after it, with the record
run's partition reports:

- ``acl_head`` and ``acl_head_b``: SIGNOFF PASS with the release bars (29 and 30 checks, the record among them)::

      SIGNOFF PASS acl_head: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS acl_head_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

- ``ormara_acl``: SIGNOFF PASS with the release bars (30 checks, DRC and the record among them)::

      SIGNOFF PASS ormara_acl: 30 passed; not applicable: frozen, antenna, rebuilt, faults

- ``ormara_acl_b``: 27 checks had passed and none had failed when the session's time ran out, with its DRC at 128 of
  432 windows; ``drc``, ``goals`` and ``levels`` were not reached. It ran at four cores beside ``ormara_acl``'s nine.
- ``acl_column`` and ``acl_column_b``: 17 and 16 checks had passed and none had failed when they were stopped at
  05:55 to give the tops' runs the cores. Not reached were ``bench``, ``clocks``, ``constrained``, ``coverage``,
  ``drc``, ``exceptions``, ``gatesim``, ``goals``, ``ir``, ``mutants`` and ``sdc`` (and ``power`` and ``routing`` in
  the B-stepping), with the record.

Every check that these runs reached passed; three of the six did not run to their end.

Time
----

The layout of both steppings took 17 minutes. The four partition runs side by side took 78 minutes (02:40 to
03:58; the heads' ended at 03:08), with the heads' release-bar runs beside them until 03:27 and the columns' from
03:37. The two tops, at seven cores each, took 78 minutes (03:58 to 05:16), most of it in 432 DRC windows each.
