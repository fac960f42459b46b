Clock transition on every clock net
===================================

The specification's 60 ps clock transition holds at every pin of every clock net at the slow corner, the tree's
own buffers included. Sign-off's ``clock_slew_ps`` is read at the registers' clock pins at the typical corner, so
the own check ``make clock-transition`` (and its B-stepping run in ``make b-targets``) reads every pin of every
net that a clock reaches, at SS and at FF, on parasitics that OpenROAD extracts from each level's final DEF.

The router's own extractor spreads the capacitance of a straight run along the wire, where OpenROAD's, like
sign-off's, puts most of it at the far end. On the top of commit ``83186da`` the router's parasitics read 55.5 ps at
``clkbuf_4_1__f_clk/A``, OpenROAD's 74.0 ps and sign-off 75.5 ps (runs/b-stepping.rst), so the check times on
OpenROAD's extraction. On that top it fails::

    FAIL clock transition ormara_acl A slow: 74.0 ps at clkbuf_4_1__f_clk/A on clknet_3_1_0_clk, 1 pins over 60 ps
    FAIL clock transition ormara_acl A fast: 69.1 ps at clkbuf_4_1__f_clk/A on clknet_3_1_0_clk, 1 pins over 60 ps

Both partitions passed there (column 54.2 ps, head 44.8 ps at SS).

Cause and fix
-------------

The tree builder's slew aim holds at the registers' pins only, and no distance between the tree's cells was set.
The top's trunks ran 100 to 212 um between cells on M6 and M7: ``clknet_3_1_0_clk`` is a ``BUFx16f`` driving a single
``BUFx6f`` over 146 um of M6. In the partitions the routed leaves read up to 6 ps over the tree's estimate, and
trunks and clock-gate nets of 100 to 180 um up to 58 ps. Commit ``52fa782`` bounds the distance between the tree's
cells (60 um in the partitions, 80 um at the top, scaled by the square root of M5's resistance and capacitance per
length against M6's), estimates clock wires on M4 and M5, where the router puts them, and aims the partitions'
leaves at 45 ps. On the previous floorplan and placement, the worst pins then read 50.2 ps in the column, 47.9 ps in
the head and 51.6 ps at the top (SS), and the B-stepping's trunk lies under its 75 ps data limit.

What remains
------------

On the regrouped floorplan with the placement of runs/cells.rst (commit ``98bae4d`` and later), the check reads:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - SS
     - FF
   * - ``acl_column``
     - FAIL 60.8 ps at ``clkbuf_leaf_3__12556_/A``, 2 pins over 60 ps
     - 52.5 ps
   * - ``acl_head``
     - 49.3 ps
     - 36.9 ps
   * - ``ormara_acl``
     - FAIL 61.8 ps at ``u_table.response_q[17]$_DFF_P_/CLK``, 5 pins over 60 ps
     - 42.4 ps

In the column the two pins are inputs of leaf buffers behind clock gates. The root buffer of each gated branch (a
``BUFx24``) drives seven ``BUFx12f`` over about 150 um of wire (28 fF) and its own output already reads 55.8 ps: the
driver is loaded, not the wire. At the top the pins are the table master's response registers on one leaf, whose
buffer's output reads 52.8 ps. Five rebuilds of the trees, each judged by this check after routing, did not clear
both:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Trees
     - Column at SS
     - Top at SS
     - Other
   * - commit ``52fa782`` (the settings above)
     - 60.8 ps
     - 61.8 ps
     - setup and hold met
   * - column aim 40 ps, cells 50 um apart; top aim 42 ps
     - 60.0 ps
     - 78.8 ps
     - top setup -143 ps
   * - nets that reach no register at twice the width
     - 62.3 ps
     - 70.3 ps
     - a routing ring on a leaf net
   * - nets that reach no register on M5 and above
     - 60.8 ps
     - 93.1 ps
     -
   * - tree cells loaded to half or a third of their limit; top clusters of 12, aim 45 ps
     - 60.8 ps
     - 73.5 ps
     - top partition offset 32 ps
   * - leaf buffers ``BUFx8`` or ``BUFx6f``; top clusters at most 30 or 20 um across
     - 60.4 ps
     - 96.0 and 92.7 ps
     - top setup -22 ps

The top's trunks are sensitive to any change of its tree: every variant that moved its clusters or aim left one
trunk between 70 and 96 ps. The committed trees give the lowest worst pin at both levels, and the miss stays in
``signoff/pending`` as ``clock_transition`` with these figures.

Mending the nets where they stand
---------------------------------

The misses were then read net by net on the release layout, and the nets were mended after the tree was built
instead of changing the tree builder's settings. The scripts were run on the working tree (the sizes and reaches
below) and judged by this check after routing. They are not kept, for the reasons at the end.

In the column, each context's clock gate stands near the middle of the context's registers, which spread over the
whole column (about 60 x 105 um). The builder puts one ``BUFx24`` root beside the gate (input slew 17 to 21 ps),
and that root drives six to ten leaf buffers, the farthest 40 to 55 um away, on 35 to 44 fF. The root's output
reads 34 to 42 ps, and the far leaves' inputs 45 to 60.8 ps. One branch (``_12563_``) has a ``BUFx6f`` as a second
level on 24 fF, whose output already reads 55.8 ps.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Mending
     - Column at SS
     - Column latency
     - Top at SS
   * - release trees (``52fa782``)
     - 60.8 ps
     - 239.6 ps
     - 61.8 ps
   * - a buffer for each half of a gated root's loads, placed at the half's middle; far halves of leaves over
       30 um moved to a copy of the leaf buffer; tree buffers sized up to a 45 ps estimate; the same after repair
     - 50.5 ps
     - 260.6 ps
     - 96.5 ps, 88.7 ps with the top's leaves left as built
   * - as above, with the trunk nets split too
     - 47.3 ps
     - 295.5 ps
     - global route overflows
   * - two roots for each gated root, each between the gate and its half, gates sized up to ``ICGx5``
     - 67.2 ps at a new root's input
     - 254.5 ps
     - not built

The mended column reads 50.5 ps, but every mending adds to the column's latency (the slow timing
view's clock tree path), and the top's tree has to match it. At the top the setup repair after the tree then moves
trunk buffers for skew: a probe of ``clkbuf_7_1_0_clk`` placed it 199.4 um from the left edge before
``repair_timing -setup`` and 238.6 um after, which left its input net 147 um long and 96.5 ps at its far pin. The
repair's ``-skip_cell_moves`` and ``set_dont_touch`` on the tree cells left the same net (106 ps). Every mending of
the top's nets after the repair (splitting the nets over the tree's 80 um bound, moving the buffers back between
driver and loads, sizing, splitting leaves) overflowed global route at the crossing of the channel and the
``u_col1``/``u_col2`` gap (x 226 to 230 um, y 182 to 194 um, 135 to 148% of what detailed routing can fill, against
117% in the release), where every east-west hop and the clock's entry meet. With the column whose trunks were
split, a placement density of 0.55 and a derating of 0.10 instead of 0.25 on M4 and above overflowed there too.
The top's flow as released, with the mended column's views, read 103.8 ps and missed setup by 10.9 ps in the
flow's own report.

The release therefore keeps the release trees, whose misses are 0.8 ps and 1.8 ps. Closing the top needs room at
that crossing, or a top tree that the setup repair does not move, before the column's latency can change.


Release 1.1
-----------

The layouts of release 1.1 (runs/cells.rst) keep the same tree builder and settings. In the record run
(runs/release-1.1.rst) the head and the top pass, and the column misses at the same kind of pin, a far leaf input of
the root beside a context's clock gate:

.. list-table::
   :header-rows: 1
   :widths: 20 26 26 28

   * - Level
     - Release 1.0.1
     - Release 1.1, A-stepping
     - Release 1.1, B-stepping
   * - ``acl_column``
     - 60.8 ps, 2 pins
     - 64.2 ps, 1 pin
     - 65.7 ps, 2 pins
   * - ``acl_head``
     - 49.3 ps
     - 46.0 ps
     - 45.7 ps
   * - ``ormara_acl``
     - 61.8 ps, 5 pins (59.1 ps in B)
     - 57.4 ps
     - 58.5 ps

::

    FAIL clock transition acl_column A slow: 64.2 ps at clkbuf_leaf_5__12562_/A on clknet_0__12562_, 1 pins over 60 ps
    FAIL clock transition acl_column B slow: 65.7 ps at clkbuf_leaf_5__12562_/A on clknet_0__12562_, 2 pins over 60 ps

The top passes without a change to its tree's settings. Its mean clock arrival at SS is 444.4 ps against 426.7 ps
in release 1.0.1, and the column's 233.4 ps against 237.7 ps. A mended column whose latency grows would still need
the top's tree rebuilt on it. The mending of the gated roots was not tried on the release 1.1 layouts.

Release 1.2
-----------

The layouts of release 1.2 (runs/release-1.2.rst) keep the tree builder and its settings. The column's die is one
origin step wider, and the top's tree is built anew on it. In the record run the column misses at the same kind
of pin as before, and the top misses at a register of the table master's response:

.. list-table::
   :header-rows: 1
   :widths: 20 26 26 28

   * - Level
     - Release 1.1, A-stepping
     - Release 1.2, A-stepping
     - Release 1.2, B-stepping
   * - ``acl_column``
     - 64.2 ps, 1 pin
     - 60.5 ps, 1 pin
     - 60.3 ps, 1 pin
   * - ``acl_head``
     - 46.0 ps
     - 46.0 ps
     - 46.0 ps
   * - ``ormara_acl``
     - 57.4 ps
     - 61.4 ps, 1 pin
     - 61.3 ps, 1 pin

::

    FAIL clock transition acl_column A slow: 60.5 ps at clkbuf_leaf_2__12564_/A on clknet_0__12564_, 1 pins over 60 ps
    FAIL clock transition ormara_acl A slow: 61.4 ps at u_table.response_q[13]$_DFF_P_/CLK on clknet_leaf_13_clk, 1 pins over 60 ps

No mending was tried on these layouts. The top's setup slack is +4.0 ps at sign-off, on a path whose budget is
referred to the clock tree, so a change of the top's tree would need its timing closed again.
