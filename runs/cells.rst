Cells added in layout
=====================

Layout added about half to the synthesized cells: 160,187 synthesized and 242,520 placed at commit ``83186da``,
against the specification's "about 125,000" and the own check's bar of 187,500. ``flow/cell_origins.py`` breaks
each level's final cells down by the step that put them in, from the names that the steps give, and traces every
inserted buffer tree back to its driver. Before is the layout of ``83186da`` (rebuilt at ``4907ea5``), after the
layout of ``98bae4d`` (which also holds the clock-tree change of runs/clock-transition.rst). Standard cells without
taps, fill and decap::

    python3 flow/cell_origins.py build/LEVEL/final.def --placed build/LEVEL/place.def

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Origin
     - Column before
     - Column after
     - Head before
     - Head after
     - Top before
     - Top after
   * - synthesis
     - 37,385
     - 35,990
     - 4,326
     - 4,380
     - 2,340
     - 2,341
   * - ties
     - 1
     - 2
     - 5
     - 5
     - 6
     - 7
   * - port buffers
     - 140
     - 208
     - 161
     - 168
     - 181
     - 186
   * - placement repair
     - 11,972
     - 0
     - 1,931
     - 0
     - 2,448
     - 0
   * - design repair
     - 388
     - 4,263
     - 150
     - 904
     - 706
     - 3,297
   * - timing repair
     - 3,091
     - 9,349
     - 410
     - 1,396
     - 83
     - 969
   * - clock tree
     - 613
     - 659
     - 105
     - 112
     - 108
     - 133
   * - hold
     - 3,575
     - 2,159
     - 440
     - 548
     - 460
     - 352
   * - all
     - 57,165
     - 52,630
     - 7,528
     - 7,513
     - 6,332
     - 7,285

The block went from 242,520 to 4 x 52,630 + 7,513 + 7,285 = 225,318 cells. Timing repair's count includes 2,442
logic cells in the column, which are gates that the repair cloned or restructured.

Cause and fix
-------------

The largest class was the placer's own repair: 11,972 of the column's cells, all made while the placement was
still rough (GPL-0107, +14.9% area, most of it at overflow 0.3). Its buffers outlived the spreading they were
planned for. Placed without it, 3,841 nets of the column exceed 100 ps and 263 exceed the capacitance limit, most
of them short nets (fanout 1 to 8, 10 to 40 um) with weak drivers: 1,398 of them are driven by ``SDFHx1``, whose
output reaches 100 ps at about 5.9 fF where ``SDFHx2`` carries 11.5 fF for 0.015 um\ :sup:`2` more. The repair
buffers such a net rather than size its driver: it kept ``x1`` and added a buffer 720 times, and sized alone 86
times. It also buffers nets that meet the limit too narrowly for the routes to come, which sizing to exactly 100 ps
left on 2,455 nets and sizing to 80 ps on 446.

Placement now keeps no resize from the placer, sizes every driver whose loads exceed 80 ps to the smallest
equivalent cell that meets it, and repairs the netlist once on the final placement (``flow/place.tcl``). In the
column this took the placed netlist from 52,015 cells to 42,817 and the final one from 57,165 to 51,349, with the
outline unchanged and setup +39.1 ps, hold +8.8 ps at the flow's final report (before the clock-tree change). The
placement's own report now reads -228 ps, since nothing repairs timing there; the tree stage's repair takes the
column from -250 ps to +28 ps. Variants judged at placement, cells after placement, repair and timing repair at
margin 0:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Variant
     - Column cells
   * - flow of ``83186da``
     - 54,710
   * - placer's repair off
     - 50,952
   * - and drivers sized to 100 ps
     - 49,655
   * - and drivers sized to 80 ps (kept)
     - 48,630
   * - and every buffer size offered to the repair
     - 50,395
   * - and a second, incremental placement
     - 48,997

Timing repair at placement (52,942) and synthesis with 0.7 fF of wire per sink (flops hardly grew) were dropped.

What remained after release 1.0
-------------------------------

The column's largest inserted trees are now, by driver:

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Driver
     - Cells
     - Kind
   * - port ``scan_en``
     - 1,597
     - design repair 840, timing repair 757
   * - ``u_table`` write lanes and ``sweep_active`` (SRAM write data)
     - 1,365
     - timing repair 761, design repair 600
   * - context ``mask`` registers
     - 896
     - hold 524, timing repair 360
   * - context ``key`` registers
     - 874
     - timing repair 492, hold 321
   * - ``u_entry.crc_destination``
     - 847
     - design repair 630, timing repair 201
   * - input queue and ``read_select``
     - 721
     - timing repair 513, design repair 208

``scan_en`` is free in the flow so that the shift paths get hold repair, and it is therefore also timed for setup
at the core clock, which no sign-off mode asks (each holds it by case analysis): its 757 timing-repair cells in
each column are the next class to take out. The SRAM write data reaches all four macros across 204 um from NOR
gates; registering it at each stack would move table writes by a cycle, which needs the testbench, and is not done.

The block still misses the bar of 187,500 by 37,818 cells (``scripts/check_targets.py``). Synthesis alone gives
158,539 cells (4 x 37,944, 4,417 and the top's 2,346; 160,187 before the clock inverters were barred), because the
column needs 20 contexts for the worst-case rate (runs/contexts.rst), and the remaining repair, hold and clock-tree
cells add 39% to the column. ``block_cells`` stays in ``signoff/pending`` with this figure.

Since commit ``dd38754`` the own check holds the placed count to 1.5 times the corrected plan of 160,000
synthesized cells (240,000), as the specification's cell-count table gives it. The same layout then passes, at
225,318 cells (230,199 in the B-stepping) in the release 1.0.1 run, and ``block_cells`` has left
``signoff/pending``. The growth in layout is unchanged by that and is the next job.

Release 1.1
-----------

Release 1.1 takes the inserted cells down without a change to the RTL, the outline, the pins or the macros. Cells
by origin in the final DEF, before at release 1.0.1 (``2d0b73e``) and after at the layout that the release 1.1
run rebuilds (``python3 flow/cell_origins.py``, standard cells without taps, fill and decap):

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Origin
     - Column before
     - Column after
     - Head before
     - Head after
     - Top before
     - Top after
   * - synthesis
     - 35,990
     - 34,086
     - 4,380
     - 4,134
     - 2,341
     - 2,341
   * - ties and port buffers
     - 210
     - 209
     - 173
     - 173
     - 193
     - 192
   * - test control trees
     - 0
     - 579
     - 0
     - 169
     - 0
     - 0
   * - design repair
     - 4,263
     - 4,111
     - 904
     - 788
     - 3,297
     - 3,480
   * - timing repair
     - 9,349
     - 4,674
     - 1,396
     - 1,430
     - 969
     - 786
   * - clock tree
     - 659
     - 708
     - 112
     - 104
     - 133
     - 118
   * - hold
     - 2,159
     - 1,381
     - 548
     - 730
     - 352
     - 407
   * - all
     - 52,630
     - 45,748
     - 7,513
     - 7,528
     - 7,285
     - 7,324

The synthesis row falls because the repair rebuilds and resizes some of synthesis's gates under their own names.
The column now holds 20.6% over its 37,944 synthesized cells, against 38.7% before.

``scan_en``
~~~~~~~~~~~

``scan_en`` has no input delay in either mode, so no path runs through it, and the 757 timing-repair cells on it
were rebuffering of an untimed net: with a planned tree in place the setup repair after the clock tree still put
about 1,040 ``rebuffer`` cells below it, and none where the clock was ideal. Each partition now plants a buffer tree
for ``scan_en`` and ``test_mode`` after global placement (``flow/fanout_tree.tcl``): the loads are cut in halves
until each part has at most 24 loads within 40 um (16 within 30 um in the head), a ``BUFx12f`` drives each part,
and so on level by level. The buffers are held, and their nets are held only while the timing repairs run, so
that the design repair of every stage, the B-stepping ECO's too, still mends them for the slew limit. The worst
tree net reads 75.4 ps at SS in the column and 65.8 ps in the head. A first version held the nets throughout, with
up to 64 loads a buffer, and sign-off read 146 ps at 524 scan-enable pins of the column's clock gates.

The flow keeps ``scan_en`` free in its one functional mode, which times the union of what the two sign-off modes
time: the functional paths, and the chains' shift paths, whose hold is repaired at both corners. Their setup at
840 ps costs no cells: after the tree stage's repair the worst scan input of the column has 84.6 ps of slack.

Hold on the context registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold buffers behind the context ``mask`` and ``key`` registers were on scan inputs: of 2,375 hold cells in a
column with the trees in place, about 2,000 stood on SI pins, 707 of them on ``mask`` and 488 on ``key``. The
chains were stitched in bands by place alone, so that consecutive flops belonged to different contexts, whose
clock gates' branches differ by up to 31 ps at the fast corner (``mask[30]`` of context 13 clocked at 137.6 ps
feeding ``mask[59]`` of context 1 at 168.6 ps). The stitch now takes, within each band, the flops of one clock gate
after each other (``flow/stitch.tcl``), and the column's hold cells at global route fell from 2,201 to 1,082 in
the same flow. The route stage's hold margin then rose (below), which brought them to 1,381.

Timing repair
~~~~~~~~~~~~~

Before the repair after the clock tree, the column's failing paths are logic-bound: the largest groups run from
``u_output.sp_out_valid`` and ``u_entry.read_select``/``queue_empty`` into the contexts' decision registers, with
14 to 16 gates and 450 to 520 ps of logic, and lose another 22 to 30 ps of skew to the early context branches
(``report_failing_paths`` on the tree stage). At normal effort the repair sized, rewrote and then buffered them,
5,141 buffers in one round; at high effort it writes the late logic anew before it buffers, and in the kept
layout the buffering round found nothing left to gain. The partitions' setup repairs now run at high effort.

The count scatters with settings that should not matter to it, because the repair either closes after rewriting
the logic or starts a buffering round. Column at global route, each variant from the one above it unless it says
otherwise:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Variant
     - Column cells
   * - release 1.0.1 flow
     - 52,630
   * - planned test-control trees (32 loads within 40 um, ``BUFx6f``), held
     - 51,481
   * - trees of 64 loads within 50 um on ``BUFx12f``, and setup repair that gives spare slack back for area
     - 51,067
   * - trees of 64 loads, the tree stage's setup margin at 0 instead of 10 ps
     - 52,900
   * - trees of 64 loads, high-effort setup repair
     - 50,526
   * - the same, and spare slack given back for area
     - 46,414
   * - the same as the high-effort row, and chains by clock gate
     - 45,124
   * - that, and spare slack given back for area
     - 47,562
   * - that without spare slack, the tree stage's setup margin at 5 ps
     - 46,109
   * - high effort and chains by clock gate with trees of 24 loads (nets free for the design repair) and the
       route stage's hold margins below, final
     - 45,748
   * - the same with trees of 16 loads within 30 um, final
     - 49,357
   * - the same with trees of 32 loads within 40 um on ``BUFx16f``, final (hold +2.6 ps in the flow)
     - 45,658

Bounding the clock tree builder's skew at 10 or 15 ps instead of 30, on the spare-slack row, gave the same tree
for both bounds and 51,351 cells against 51,067.

Hold margin on global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With these changes the head's final report read +6.7 ps of hold against 15 ps estimated on the global routes, at
``key_data[30]`` into ``u_intake.key_data_q[30]``, whose register is clocked 18 ps after the clock's mean
arrival, to which the port's delay refers. The route stage now keeps 18 ps in the column and 20 ps in the head,
and aims the ends that it mends 5 ps further: the head's final report then read +13.1 ps.

SRAM write data
~~~~~~~~~~~~~~~

The write data group (1,365 cells) is now 691, all design repair and hold: the timing repair on it went with the
high-effort repair. A register stage at each SRAM stack was weighed and not built. Moved to a register at the
stack, the SRAM write would fall in the cycle of ``tp_ack``, in which the issue stage can already send a probe to
the same bank, so the probe and the write would meet at the macro's port and the acknowledge would no longer follow
the write into the memory. The bank would have to be withheld for one more cycle and ``tp_ack`` delayed
(doc/design_review.rst, R10, which also works through a write during the sweep and a reset in mid-write). A copy of
the lane registers, encoder and select at each stack keeps the timing exactly (256 lane registers, both copies kept
by synthesis, 12 runs of the bench passed, the placed column proved equal to the RTL), but it added 578 cells in
synthesis and 1.08 um to the column's width at the same utilization, and at global route the column held 52,608
cells against 52,630: the write-data group fell to 820, and 240 new hold buffers stood before the SRAMs' 50 ps of
hold. It was not taken.

The top's channel hops
~~~~~~~~~~~~~~~~~~~~~~

The hop nets between partitions carry 2.8 repair buffers each, not ten: the chains of 11 and 12 buffers are the
600 um nets from ``u_col3``'s scan outputs to the block's ``scan_out`` pins. A plan of the 696 hop nets with
``BUFx6f`` every 70 um of M4 (20.3 ohm and 0.189 fF per um at the platform's values, 65 ps at SS into a column's
5.9 fF input, aimed under the B-stepping's 75 ps), placed on channel rows and held, gave 6,832 cells at global
route against 7,285, and congestion fell from 2,542 edges over the adjusted capacity to 4. But the top's setup
at global route went from +11.5 ps to -19.4 ps, at ``vrd_ready`` into ``u_head`` behind two hold buffers, and the
global-route wires read up to 82.6 ps at the partitions' inputs against the plan's 65 ps. It was not taken. The
top keeps the repair's buffers, and its count is within 1% of release 1.0.1's.

Result
~~~~~~

The block holds 4 x 45,748 + 7,528 + 7,324 = 197,844 placed cells, against 225,318 in release 1.0.1 and the goal of
205,000, and each column holds 45,748 against the goal of 47,500. The B-stepping's ECO, redone on these layouts
(runs/b-stepping.rst), adds 778 cells to each column, 41 to the head and 147 to the top: 4 x 46,526 + 7,569 + 7,471
= 201,144 placed cells, each column within 47,500 and the block within 205,000.

Release 1.0.1 against release 1.1, from the record runs of each (runs/release-1.0.1.rst, runs/release-1.1.rst).
Cells are placed standard cells without taps, fill and decap (``scripts/check_targets.py``); area and power are
sign-off's ``cell_area_um2`` and ``power_mw`` at the workload, the top's power with its partitions.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Level
     - Cells, 1.0.1
     - Cells, 1.1
     - Area, 1.0.1 (um2)
     - Area, 1.1 (um2)
     - Power, 1.0.1 (mW)
     - Power, 1.1 (mW)
   * - ``acl_column``
     - 52,630
     - 45,748
     - 9,247.0
     - 9,050.4
     - 33.19
     - 33.17
   * - ``acl_column_b``
     - 53,811
     - 46,526
     - 9,337.3
     - 9,114.1
     - 33.20
     - 33.18
   * - ``acl_head``
     - 7,513
     - 7,528
     - 1,169.7
     - 1,208.4
     - 59.92
     - 59.92
   * - ``acl_head_b``
     - 7,645
     - 7,569
     - 1,180.4
     - 1,211.5
     - 59.93
     - 59.92
   * - ``ormara_acl``
     - 7,285
     - 7,324
     - 914.2
     - 1,000.1
     - 194.30
     - 194.16
   * - ``ormara_acl_b``
     - 7,310
     - 7,471
     - 915.6
     - 1,010.6
     - 194.33
     - 194.19

The column's cell area fell by 2.1% with its 6,882 fewer cells, most of them small repair buffers, and its power
at the workload by 0.02 mW, since the SRAMs take 25.3 mW of its 33.2. The head's area grew by 3.3% with the
planned test-control tree and the route stage's larger hold margin, and its power stayed the same to 0.01 mW.

The top's cell area rose by 9.4% at almost the same count. Compared by origin with release 1.0.1's top, rebuilt
from its commit (``make final-ormara_acl`` in a clean clone of ``2d0b73e``, which gave its 7,285 cells and
914.2 um2 again), the design repair on the global routes, now at high effort at every level
(``flow/groute.tcl``), drives the channel hops with 432 more ``BUFx12f`` and 93 more ``BUFx6f`` against 407
fewer ``BUFx3``, ``BUFx4`` and ``BUFx5``, 91 um2 in all, while timing repair and the clock tree lost 12 um2 and
the hold buffers gained 4 um2. The top's power at the workload stayed within 0.2 mW, almost all of it the SRAMs'.
