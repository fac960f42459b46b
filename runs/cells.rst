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

What remains
------------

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
