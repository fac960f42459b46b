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
     - running
     -
     -
     - started at 03:58
   * - ``ormara_acl_b``
     - running
     -
     -
     - started at 03:58

Every partition figure equals release 1.0's to the digit.

The run's log ends its sign-off part with these lines::

    SIGNOFF PASS acl_column: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acl_head: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acl_column_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acl_head_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own checks
----------

The own checks run after the tops, and were still to come when this was written.

Release bars
------------

``signoff run signoff/LEVEL.toml --release`` runs every check, compares the main figures with ``runs/signoff.csv``
and fails on any open item. It refuses ``--record``, so these runs stood apart from the record, on the working tree's
layouts of the same commit (byte-identical, as above):

- ``acl_head`` and ``acl_head_b``: SIGNOFF PASS with the release bars (29 and 30 checks, the record among them).
- ``acl_column`` and ``acl_column_b``: running beside the tops' record runs.
- ``ormara_acl`` and ``ormara_acl_b``: not started. Each needs its partitions' release runs, and about an hour of
  DRC.

Time
----

The layout of both steppings took 17 minutes. The four partition runs side by side took 78 minutes (02:40 to
03:58; the heads' ended at 03:08), with the heads' release-bar runs beside them until 03:27 and the columns' from
03:37.
