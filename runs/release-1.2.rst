Release 1.2
===========

Release 1.2 is commit ``3746b6a``. It changes the column's hand-off grant, so that a walk that has finished waits
for at most 19 other hand-offs however many later walks finish (``308efd7``), and the B-stepping ECO, which no
longer routes the nets of macros and partitions again in every round (``3746b6a``). Every level is laid out again.
Its record is ``make signoff RECORD=1`` in a clean clone of that commit with an empty build tree, at the Makefile's
eight layout threads, with its log kept in the build tree. The clone rebuilt both steppings of every level from
synthesis in 8 minutes. The run was started once.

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
     - +31.5
     - +11.0
     - 28 checks; IR 0.24%, 33.0 mW, clock slew 37.4 ps, mutants 30/30 and 20/20
   * - ``acl_head``
     - SIGNOFF PASS
     - +57.5
     - +12.7
     - 28 checks; IR 0.25%, 59.9 mW, clock slew 35.9 ps, mutants 28/30 and 18/20
   * - ``acl_column_b``
     - SIGNOFF PASS
     - +16.5
     - +11.7
     - 29 checks, frozen included; IR 0.24%, 33.0 mW
   * - ``acl_head_b``
     - SIGNOFF PASS
     - +50.9
     - +13.3
     - 29 checks, frozen included; IR 0.25%, 59.9 mW
   * - ``ormara_acl``
     - SIGNOFF PASS
     - +4.0
     - +11.1
     - 29 checks; IR 1.40%, 193.8 mW, clock slew 47.9 ps, mutants 27/30 and 18/20, box 210,008 um\ :sup:`2`
   * - ``ormara_acl_b``
     - SIGNOFF PASS
     - +5.9
     - +11.2
     - 30 checks, frozen included; IR 1.40%, clock slew 47.8 ps

The run's log ends its sign-off part with these lines::

    SIGNOFF PASS acl_column: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acl_head: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acl_column_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acl_head_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ormara_acl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ormara_acl_b: 30 passed; not applicable: antenna, rebuilt, faults, record

Items of the reports of the top and of the column's B-stepping::

    ormara_acl    slack setup/func/SS      0.003972 ns (at least 0), vrd_ready to u_head/vrd_ready
    ormara_acl    electrical slew/func/SS  0 pins over; worst u_col3/sp_in_data[141] 0.07937 ns (at most 0.09988)
    ormara_acl    ir drop/VDD              1.3956 % (at most 2), 9.77 mV at u_result.out_data_q[21]$_DFFE_PP_ (234.819, 198.99)
    acl_column_b  slack setup/func/SS      0.016545 ns (at least 0), u_entry.input_word[146]$_DFF_P_/QN to u_contexts.g_context[12].u_context.best[9]$_DFFE_PP_/D
    acl_column_b  electrical slew/func/SS  0 pins over; worst _43744_/A 0.07452 ns (at most 0.075)

The top's setup slack fell from release 1.1's +20.4 ps to +4.0 ps on the same path, an input budget that is
referred to the clock at a result-queue register: the new top's tree reaches that register 247 ps after the head's
clock pin. The top's static drop fell from 1.74% to 1.40%.

Wait bound
----------

The testbench is the locked one, which holds every verdict to 1,000 cycles with ``vrd_ready`` high and ends
``test=worst`` with 2,000 worst-case keys against a receiver that takes 30% of the cycles. Before the change
``test=worst`` failed with 15 keys over the bound (the first 1,722 cycles with ``vrd_ready`` high, behind at least
1,621 later keys) and ``test=backpressure`` with 9 (1,287 cycles, 494 later keys). After it, the twelve runs pass
under Verilator with seed 1, the longest waits being:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Run
     - Longest wait (cycles)
     - Rate before (Mpps)
     - Rate after (Mpps)
   * - ``backpressure``
     - 241
     -
     -
   * - ``flow``
     - 155
     - 1,091.27
     - 1,091.27
   * - ``worst``
     - 152
     - 596.64
     - 596.54
   * - ``workload``
     - 132
     - 823.72
     - 832.27
   * - ``traffic``
     - 124
     - 783.69
     - 784.54
   * - ``load``
     - 122
     -
     -

Sign-off's bench ran the same twelve runs inside every configuration above and gave the same rates.

The form of the grant
---------------------

Three forms were tried in working trees. Each passed the twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Grant
     - Column die width (um)
     - ``test=workload`` (Mpps)
     - Longest wait (cycles)
   * - lowest finished context (release 1.1)
     - 139.104
     - 823.72
     - fails the bound
   * - oldest first, from the issue stage's age matrix
     - 139.428
     - 817.92
     - 351
   * - round robin, last grant in a register of its own
     - 139.590
     - 832.27
     - 241
   * - round robin, the grant register as the pointer (taken)
     - 139.536
     - 832.27
     - 241

The column's die follows its synthesized area at 54% utilization, and its outline may not exceed 25,400 um2. With
a register of its own for the last grant, the column had 7,554.5 um2 of floorplan cells and a die of 139.590 x
181.98 um (25,403 um2), and the top's first global route overflowed on 24 edges at the crossing of the spine channel
and ``u_col1``'s output pins (the router's tightest area, (224.6, 185.8) to (226.9, 188.1) um, at 112% of what
detailed routing can fill). On that layout the top was also routed with a global-route adjustment of 0.20 in place
of 0.25: it routed clean, but sign-off's timing read -1.5 ps of setup (``vrd_ready`` to ``u_head/vrd_ready``) and
120.9 ps at ``clkbuf_5_3__f_clk/A`` against the 100 ps limit, so that setting was dropped. The grant register keeps
the last context while no walk waits, and serves as the pointer. The column then has 7,548.6 um2 and a die of
139.536 um (25,393 um2), one origin step wider than release 1.1's, and the top's fullest cut of the spine channel
reads 87% of the tracks at x = 225.2 um (96% in release 1.1).

B-stepping ECO
--------------

The first record run, at ``308efd7``, passed ``acl_column``, ``acl_head``, ``acl_head_b`` and ``ormara_acl``, and
failed ``acl_column_b``'s electrical check on six pins of one net::

    acl_column_b  electrical slew/func/SS  6 pins over; worst _56808_/B2 0.1147 ns (at most 0.075)

The net is a context mask register's output (``u_contexts.g_context[8].u_context.mask[12]``) with four loads and a
hold buffer from the first round. The second round rerouted it, and its wire grew from 3.1 to 7.5 kB of DEF. Every
round destroyed the wires of every macro's nets besides those of the cells that the repairs changed, since macros
are not in the round's list of start cells: 1,090 nets were routed again in the column's second round, 1,043 in
the head's and 2,008 in the top's. ``3746b6a`` leaves macros and partitions out; the second round then reroutes 185
nets in the column, none at the head and 191 at the top. The ``ormara_acl_b`` run of the first record was stopped
once that was known, and the record was made again at ``3746b6a``. Its A-stepping DEFs are the same as the first
record's, and its B-stepping DEFs the same as those of the working tree in which the electrical and slack checks of
all three B-stepping levels passed before the record.

Own checks
----------

The run's own checks, after the tops, in both steppings. ``make signoff`` ended with exit 1, because the clock
transition check fails in the column and at the top, as ``signoff/pending`` lists.

- ``scripts/check_floorplan.py``: every check passes; the column's floorplan utilization is 54.7% (target 54%),
  the head's 51.9% (52%); four gaps of 11.61 to 11.88 um between neighbouring partitions; the L outline 535.680 x
  392.040 um with nothing east of x = 267.840 um and north of y = 196.020 um.
- ``scripts/check_targets.py``: SLVT 0% and hold buffers under the limit at every level in both steppings (1.36%,
  5.06% and 3.10% of cell area, 1.95%, 5.24% and 3.34% after the ECO)::

      PASS block cells: 4 x 46,239 (acl_column) + 1 x 7,528 (acl_head) + 7,084 (top's own) = 199,568 placed standard cells, 1.25x the corrected plan of 160,000 and 1.60x the first estimate of 125,000
      PASS block cells: 4 x 47,103 (acl_column) + 1 x 7,562 (acl_head) + 7,167 (top's own) = 203,141 placed standard cells, 1.27x the corrected plan of 160,000 and 1.63x the first estimate of 125,000

- ``scripts/check_eco.py``: 1.88% (column), 0.45% (head) and 1.17% (top) of cells added or moved, no macro moved.
- ``make scan-shift``: all 48 chains shift through, every bit and inversion right; the top's chains hold 6,298 to
  6,304 flops.
- ``make flat-timing``: +9.0 ps setup at SS and +14.5 ps hold at FF (A), +11.8 ps and +11.7 ps (B); both modes and
  corners met.
- ``make clock-transition``: fails on the column and the top at SS, each on one pin; the head passes::

      FAIL clock transition acl_column A slow: 60.5 ps at clkbuf_leaf_2__12564_/A on clknet_0__12564_, 1 pins over 60 ps
      PASS clock transition acl_head A slow: 46.0 ps at u_table.default_action[2]$_DFF_P_/CLK on _02074_, limit 60 ps
      FAIL clock transition ormara_acl A slow: 61.4 ps at u_table.response_q[13]$_DFF_P_/CLK on clknet_leaf_13_clk, 1 pins over 60 ps
      FAIL clock transition acl_column B slow: 60.3 ps at clkbuf_leaf_2__12564_/A on clknet_0__12564_, 1 pins over 60 ps
      PASS clock transition acl_head B slow: 46.0 ps at u_table.default_action[2]$_DFF_P_/CLK on _02074_, limit 60 ps
      FAIL clock transition ormara_acl B slow: 61.3 ps at u_table.response_q[13]$_DFF_P_/CLK on clknet_leaf_13_clk, 1 pins over 60 ps

- ``make xcheck``: 1,827 checks, no unknown control output after either reset.

Release bars
------------

``signoff run signoff/LEVEL.toml --release`` runs every check, compares the main figures with ``runs/signoff.csv``
and fails on any open item. It refuses ``--record``, so the release-bar runs stood apart from the record, in the
same clone and on the same layouts, each started once the record of its configuration had been written: the heads'
at two cores and low priority from 04:03, the columns' at two cores and low priority from 04:29, and the tops' at
five cores from 04:55, with the record run's partition reports. All six ran to their end and passed::

    SIGNOFF PASS acl_column: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS acl_column_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS acl_head: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS acl_head_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ormara_acl: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ormara_acl_b: 31 passed; not applicable: antenna, rebuilt, faults

The heads' ended at 04:50, the tops' at 05:43, and the columns' at 05:58 and 06:00. ``make handoff`` ran in the same
clone at 04:56, at ``ac8fb6d``, which commits the record's ``runs/signoff.csv``, and ``doc/integration.rst`` takes
its generated tables from that tree.

Time
----

The layout of both steppings took 8 minutes (03:27 to 03:36). The four partition runs side by side took 35
minutes (03:36 to 04:11; the heads' ended at 03:50), and the two tops, at seven cores each, 34 minutes (04:11 to
04:45). The own checks ended at 04:48. Beside the record ran the first record's ``ormara_acl`` run (until 03:42)
and, from 04:03, the release-bar runs. The B-stepping checks of the working tree ran before the record started.
