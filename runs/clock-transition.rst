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
