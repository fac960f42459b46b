B-stepping ECO
==============

``make b-final`` and ``make b-targets`` on the routed A-stepping of commit ``a4bc9b2`` (layout of ``d4f6cde``).
Each level's ECO reads the A-stepping's database and extracted wires with ``constraints/b_stepping.sdc`` added
(10 ps of hold uncertainty, 75 ps data transition), repairs transition and then hold, legalizes only new and
resized cells, and routes again the nets of the cells that changed. Hold before and after is the ECO's own report
at FF on the B-stepping's constraints; setup after is the final stage's report at SS.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 20 24

   * - Level
     - Hold at FF before (ps)
     - Hold at FF after (ps)
     - Setup at SS after (ps)
     - Cells added, moved, resized
   * - ``acl_column``
     - +5.1
     - +9.9
     - +11.2
     - 1,111, 1, 304 (1.95% of 57,165)
   * - ``acl_head``
     - +7.4
     - +11.2
     - +50.5
     - 223, 0, 82 (2.96% of 7,528)
   * - ``ormara_acl``
     - +7.9
     - +7.7
     - +33.8
     - 23, 1, 18 (0.38% of 6,332)

No level failed hold or setup at the B-stepping's limits before the ECO. The transition limit of 75 ps was broken
on 3 nets of each partition and on 30 pins of the top (up to 87.5 ps). The partitions' hold repair keeps 5 ps
beyond the uncertainty, because sign-off's extraction reads hold about 6 ps below the flow's. At that margin the
repair also pads ends that meet narrowly, which gives most of the partitions' added buffers::

    [INFO RSZ-9495] 2397 endpoints meet hold too narrowly for coupling and variation. They are padded ...
    [INFO RSZ-0032] Inserted 1109 hold buffers.

Three runs decided the settings:

- A first ECO of the top at the partitions' margin added 357 hold buffers for 218 such ends, 5.76% of its cells
  against the 3% allowed (``scripts/check_eco.py`` failed). The top met the B-stepping's hold before the ECO, so
  its margin is now just under zero, where the repair mends misses only.
- The head's first B sign-off failed ``electrical``: ``_04927_/A2 0.08 ns (at most 0.075)`` on three pins behind
  the port buffer of ``test_mode``, which the flow's timer skipped under case analysis. The partitions' ECO now
  leaves ``test_mode`` free, as the top's stages do, and the head and top repair transition 10% below the limit.
- With ``test_mode`` free the column's ECO report at SS reads false setup misses through the test-mode mux (the
  final stage, on the sign-off constraints, reads +11.2 ps), and the column's setup fell from +24.9 to +11.2 ps.
  Which repair cost those 13.7 ps was not traced.

Own checks on the B-stepping tree (``make b-targets``): every level within 3% of changed cells and no macro moved,
hold buffers 3.91% (column), 4.45% (head) and 4.38% (top) of the cell area against 10%, no SLVT cell, flat timing
across the levels +11.2 ps setup and +9.9 ps hold at FF, and every scan chain shifts through. The block's cell
count (247,210) fails as in the A-stepping.

Sign-off of the B-stepping (``signoff run signoff/LEVEL_b.toml --record``): ``acl_column_b`` SIGNOFF PASS
(setup +14.4 ps, hold +8.6 ps, frozen: 1,111 cells added, 304 resized, 1 moved), ``acl_head_b`` SIGNOFF PASS
(setup +70.4 ps, hold +6.5 ps). ``ormara_acl_b`` did not pass. Its run
(commit ``0e91d6e``) passed slack (+27.6 ps setup, +6.8 ps hold at FF), frozen, equivalence, gate-level
simulation, routing and LVS, and failed two checks before it was stopped ahead of DRC::

    fail slew/func/SS: 1 pins over; worst clkbuf_4_1__f_clk/A 0.0755 ns (at most 0.075)
    fail bench/runs: 13 runs (at most 12)

The pin is the only load of the trunk net ``clknet_3_1_0_clk``, and the A-stepping reads the same 75.5 ps there,
under its 100 ps limit. The B-stepping keeps the clock tree frozen, and the ECO repairs data nets only, so the
miss stands in ``signoff/pending``. Rerouting that one wire on a wider rule keeps the tree's cells and places and
is the next step. The bench's thirteenth run has since been folded into ``test=flow``; the top's B run was not
repeated.

Regrouped floorplan
-------------------

``make b-final`` on the A-stepping of the release commit ``dcac9bd``, from a clean checkout (``make signoff``). The
trunk that failed above no longer exists: the trees' cells now stand at most 60 um (partitions) and 80 um (top)
apart, and the frozen tree carries no clock pin over 62 ps at SS (runs/clock-transition.rst). Hold at FF is the
ECO's report on the B-stepping's constraints; setup is the final stage's report at SS, since the partitions' ECO
report reads the false paths through the test-mode mux described above.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 20 24

   * - Level
     - Hold at FF before (ps)
     - Hold at FF after (ps)
     - Setup at SS after (ps)
     - Cells added, moved, resized
   * - ``acl_column``
     - +6.6
     - +9.4
     - +32.1
     - 1,181, 0, 168 (2.24% of 52,630)
   * - ``acl_head``
     - +8.9
     - +11.2
     - +37.2
     - 132, 0, 47 (1.76% of 7,513)
   * - ``ormara_acl``
     - +8.2
     - +8.2
     - +18.4
     - 83, 0, 86 (1.14% of 7,285)

The top's transition repair to 67.5 ps (10% under the 75 ps limit) took its setup from +20.1 ps to +4.6 ps at the
ECO's own report, on the flow's estimate of the new wires. The sign-off runs of all three levels are in runs/README.rst.

Two rounds on extracted wires
-----------------------------

``make b-final`` and ``make b-targets`` at commit ``c66cd4d`` on the A-stepping layouts of the cell-count work
(runs/cells.rst), with sign-off's slack and electrical checks (``signoff run signoff/LEVEL_b.toml --only
slack,electrical``) on each result. Every level's ECO starts from the A-stepping's routed wires extracted as
sign-off extracts them (``scripts/clock_parasitics.tcl``), and the partitions' setup is won back by sizing alone
after the transition repair.

One round was not enough. With the transition repair 15% under the limit at the top and 5% in the column, sign-off
passed the head but failed the top, on two counts:

- Transition: one net, from ``u_col2/sp_out_data[13]`` to ``load_slew20376``, read 80.0 and 80.6 ps against 75.
  Its route kept its length (38.4 um, 38.5 after), but its coupling capacitance rose from 2.8 to 6.6 fF: the
  round's incremental route had laid rerouted wires beside it. The extraction as sign-off's, run on the ECO's own
  result, reads the same 8.68 fF as sign-off, so the cause is in the layout, not in the extraction.
- Minimum period: sign-off took 840.25 ps for each column's clock pin from the column's view, against the 840 ps
  period. The view is timed by ``write_timing_model``, which read the column's worst path (a context's
  ``ready_bank`` register into an SRAM's address) at -0.2 ps on the flow's extraction, where the column's own
  sign-off read +10.0 ps.

The ECO now runs twice (``flow/eco.mk``). The second round starts from the first round's routed result, extracted
as sign-off extracts it, and repairs transition, setup by sizing, and hold again on those wires; its repairs are
few, so its own reroute disturbs little. The B-stepping's partition views are timed on the same extraction. The
ECO's closing report now reads its extraction back: until a written SPEF is read again the timer kept the start's
parasitics, so the report after routing had shown the start's timing.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Level
     - Changed cells, first round
     - Changed cells, second round
     - Cells added, moved, resized in all (``scripts/check_eco.py``)
   * - ``acl_column``
     - 897
     - 77
     - 778, 3, 187 (1.71% of 45,748)
   * - ``acl_head``
     - 60
     - 20
     - 41, 0, 15 (0.54% of 7,528)
   * - ``ormara_acl``
     - 174
     - 18
     - 147, 2, 35 (2.03% of 7,324)

The top's margins were chosen on these runs (sign-off's worst transition at the top, and the share of changed
cells):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top's transition margins, first and second round
     - Share
     - Worst at sign-off
     - Sign-off slack and electrical
   * - 15%, one round
     - 2.83%
     - 80.6 ps
     - fail (and the minimum period above)
   * - 15% and 15%
     - 3.15%
     - not read
     - pass (+21.6 ps setup, +11.3 ps hold); share over 3%
   * - 15% and 5%
     - 2.79%
     - 70.3 ps
     - pass (+21.2 ps setup, +11.1 ps hold)
   * - 10% and 5%, kept
     - 2.03%
     - 73.0 ps
     - pass (+21.8 ps setup, +11.3 ps hold)

Sign-off's slack and electrical checks then passed at every level: ``acl_column_b`` +21.5 ps setup and +9.8 ps
hold, ``acl_head_b`` +53.7 and +13.3 ps, ``ormara_acl_b`` +21.8 and +11.3 ps. The column's setup had read +9.97 ps
after one round, against the release 1.0.1 floor of 10 ps. ``make b-targets``: every level within its 3%, no macro
moved, hold buffers 1.67% (column), 5.28% (head) and 3.52% (top) of the cell area against 10%, no SLVT cell, the
block's 4 x 46,526 + 7,569 + 7,471 = 201,144 placed cells, flat timing +13.6 ps setup at SS and +9.8 ps hold at FF,
and every scan chain shifts through.

Attempts before the two rounds, each a full ECO of the column with sign-off's checks, show why the column's margins
are 5% and BUFx3 and up:

- Start from the flow's extraction at the limit: sign-off read up to 91 ps on seven pins; 10% under the limit,
  96 ps on three pins and setup -26 ps; 20% under it, the ECO changed 4.5% of the cells against 3%.
- Start from the extraction as sign-off's, at the limit: 18 pins up to 85 ps.
- 5% under the limit without BUFx2: transition passed, setup +0.8 ps; setup won back by sizing to 15 ps gave
  +9.97 ps, to 25 ps broke the transition limit again on 75 pins (up to 114 ps), and output drivers raised to x4
  broke it on 68.

Release 1.2
-----------

Each round of the ECO routed the nets of every macro and partition again, besides those of the cells that its
repairs changed, because the round's list of start cells leaves macros out and the search for changed cells took
every instance missing from that list as new. The second round rerouted 1,090 nets in the column, 1,043 at the head
and 2,008 at the top. On the release 1.2 layouts that cost the column's B-stepping its transition limit: one context
mask register's output, with four loads and a hold buffer that the first round added, was detoured in the second
round from 3.1 to 7.5 kB of DEF wiring, and sign-off read 114.7 ps on its six pins (limit 75).

The search now passes over macros and partitions (``3746b6a``). The second round then routes 185 nets in the column,
none at the head and 191 at the top, and in the release 1.2 record (runs/release-1.2.rst):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - Cells added or moved
     - Worst transition at SS
     - Sign-off
   * - ``acl_column_b``
     - 1.88%
     - 74.5 ps
     - pass (+16.5 ps setup, +11.7 ps hold)
   * - ``acl_head_b``
     - 0.45%
     - 66.6 ps
     - pass (+50.9 ps setup, +13.3 ps hold)
   * - ``ormara_acl_b``
     - 1.17%
     - 67.1 ps
     - pass (+5.9 ps setup, +11.2 ps hold)

``make b-targets``: no macro moved, hold buffers 1.95% (column), 5.24% (head) and 3.34% (top) of the cell area, no
SLVT cell, the block's 4 x 47,103 + 7,562 + 7,167 = 203,141 placed cells, flat timing +11.8 ps setup at SS and
+11.7 ps hold at FF, and every scan chain shifts through. The column's worst transition is 0.5 ps under its limit.

Release 1.3
-----------

The ECO runs as before on the release 1.3 A-stepping, whose layouts carry the clock mend (runs/clock-transition.rst).
The top's ECO now sizes cells for setup to 12 ps after its transition repair (``[eco] setup_margin`` in
``flow/ormara_acl.toml``): its first round's slew repair left the top's own worst path at +0.9 ps, and flat timing
read u_col3's scan output to ``scan_out[0]`` 3.3 ps short at SS. After the sizing the round read +8.7 ps, and flat
timing +13.8 ps. In the release 1.3 record (runs/release-1.3.rst):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - Cells added or moved
     - Worst transition at SS
     - Sign-off
   * - ``acl_column_b``
     - 1.89%
     - 73.3 ps
     - pass (+13.9 ps setup, +11.7 ps hold)
   * - ``acl_head_b``
     - 0.45%
     - 66.6 ps
     - pass (+50.9 ps setup, +13.3 ps hold)
   * - ``ormara_acl_b``
     - 2.28%
     - 68.6 ps
     - pass (+10.4 ps setup, +11.3 ps hold)

``make b-targets``: no macro moved, hold buffers 1.95% (column), 5.24% (head) and 4.07% (top) of the cell area, no
SLVT cell, the block's 4 x 47,107 + 7,562 + 7,028 = 203,018 placed cells, flat timing +13.8 ps setup at SS and
+6.8 ps hold at FF, every scan chain shifts through, and no clock pin reads over 60 ps. The top's share rose from
1.17% to 2.28%: its A-stepping hold ends are thinner than release 1.2's, so the 10 ps hold uncertainty takes more
buffers.
