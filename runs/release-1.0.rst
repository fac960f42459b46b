Release 1.0
===========

The release run is ``make signoff RECORD=1`` from a clean clone of commit ``dcac9bd`` into an empty build tree,
at the Makefile's eight threads, started at 15:15 and kept as a log. It rebuilt both steppings of every level
(about 15 minutes of layout, ECOs included), ran the sign-off command on the four partition configurations side by
side and then on the two tops, and then the own checks. Its layouts are byte-identical to those of the working
tree at the same commit (the final DEF of every level and stepping was compared).

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 14 40

   * - Configuration
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - ``acl_column``
     - SIGNOFF PASS
     - +35.9
     - +11.6
     - 28 checks; IR 0.30%, mutants 30/30 and 20/20
   * - ``acl_head``
     - SIGNOFF PASS
     - +48.1
     - +12.2
     - 28 checks; IR 0.26%, mutants 28/30 and 18/20
   * - ``ormara_acl``
     - SIGNOFF PASS
     - +15.7
     - +7.7
     - 29 checks; IR 1.21%, clock slew 48.2 ps, mutants 28/30 and 18/20, box 209,500 um\ :sup:`2`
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
   * - ``ormara_acl_b``
     - FAIL
     - met
     - met
     - electrical (77.4 ps at ``u_col0/scan_in[3]``); stopped in DRC once failed
   * - ``ormara_acl_b`` at ``6e7234a``
     - SIGNOFF PASS
     - +15.7
     - +3.5
     - 30 checks, a whole run with ``--record``

The run's log, kept beside its build tree, ends its sign-off part with these lines (``ormara_acl_b``'s run was
stopped, so it printed none)::

    SIGNOFF PASS acl_column: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acl_head: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acl_column_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acl_head_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ormara_acl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and the run of the top's B-stepping at ``6e7234a``::

    SIGNOFF PASS ormara_acl_b: 30 passed; not applicable: antenna, rebuilt, faults, record

``ormara_acl_b`` failed ``electrical`` in the release run::

    fail slew/func/SS: 1 pins over; worst u_col0/scan_in[3] 0.07737 ns (at most 0.075)
    fail slew/shift/SS: 1 pins over; worst u_col0/scan_in[3] 0.07737 ns (at most 0.075)

The pin ends the scan link from ``u_head/scan_out[3]``. The top's ECO had repaired transition to 10% under the
B-stepping's 75 ps on the flow's extraction, which reads the top's long channel wires faster than sign-off's
(runs/clock-transition.rst). Commit ``6e7234a`` makes the top's ECO start from wires extracted as sign-off extracts
them; it then changes 57 cells (0.34%) instead of 174. That run was stopped once its failure was known, and the
top's B-stepping was signed off by a whole run of its own at ``6e7234a`` (last row). Nothing else differs between
``dcac9bd`` and ``6e7234a``: the A-stepping of every level and the B-stepping of both partitions keep byte-identical
DEFs, so their release verdicts stand for the later commit.

Own checks
----------

The run's own checks, and the same checks run again on the byte-identical layouts (with the top's B-stepping of
``6e7234a``), since the release's ``make targets`` stopped at its first failing check, the block's cell count, before
the scan shift, flat timing and clock transition (``make signoff`` now goes on with ``-k``, commit ``5d0ad64``):

- ``scripts/check_floorplan.py``: every check passes, four gaps of 11.61 to 11.88 um between neighbouring
  partitions, the top's slot 73.1 um wide and 2.5% filled.
- ``scripts/check_targets.py``: SLVT 0% and hold buffers under the limit at every level in both steppings (the top's
  2.91%, 2.90% in the B-stepping); the block's cells fail, 225,318 (230,199 in the B-stepping) against 187,500.
- ``scripts/check_eco.py``: 2.24% (column), 1.76% (head) and 0.34% (top) of cells added or moved, no macro moved.
- ``make scan-shift``: every chain of every level shifts through in both steppings, 6,298 to 6,304 flops a chain at
  the top, every bit and inversion right.
- ``make flat-timing``: +5.2 ps setup and +11.6 ps hold (A), +5.0 ps and +8.1 ps (B), both modes and corners met.
- ``make clock-transition``: fails on the column (60.8 ps at SS, both steppings) and the A-stepping's top (61.8 ps);
  the head passes, and the B-stepping's top reads 60.3 ps in the release run and 59.1 ps at ``6e7234a``
  (runs/clock-transition.rst).
- ``make xcheck``: no unknown control output after either reset.

Release bars
------------

``signoff run signoff/LEVEL.toml --release`` runs every check and fails on any open item. On the release layouts:

- ``acl_head`` and ``acl_head_b``: SIGNOFF PASS with the release bars (29 and 30 checks, the record among them).
- ``acl_column`` and ``acl_column_b``: stopped for time after 20 and 21 checks had passed and none had failed (DRC,
  mutants, gate-level simulation and the record were not reached).
- ``ormara_acl`` and ``ormara_acl_b``: not run for time. Each takes about an hour of DRC alone.

The open items in ``signoff/pending`` are the project's own (``block_cells`` and ``clock_transition``); no
release run that finished barred one of them.

Time
----

The layout of both steppings took about 15 minutes (15:15 to 15:30). The four partition runs side by side took 67
minutes, with two more release runs of the head beside them, and the two tops 121 minutes beside the column's
release runs and the top's B-stepping run at ``6e7234a``; a top's DRC alone reads 432 windows. The B-stepping's own
checks and the reset simulation followed. The whole run took 12,315 s (3 hours 25 minutes) and ended with exit 2,
since ``ormara_acl_b`` and the own targets failed.
