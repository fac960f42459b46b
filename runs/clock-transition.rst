Clock transition on every clock net
===================================

The specification's 60 ps clock transition holds at every pin of every clock net at the slow corner, the tree's
own buffers included. The constraints set it as the clock paths' transition limit. Sign-off's ``clock_slew_ps`` is
read at the registers' clock pins at the typical corner, so the own check ``make clock-transition`` (and its
B-stepping run in ``make b-targets``) reads every pin of every net that a clock reaches, at SS and at FF, on
parasitics that OpenROAD extracts from each level's final DEF. These are the items that a sign-off which holds the
clock paths to the SDC's limit names ``LEVEL:electrical:slew/func/SS`` and ``LEVEL:electrical:slew/shift/SS``;
the shift mode's scan clock runs on the same nets.

Extraction
----------

The router's own extractor spreads the capacitance of a straight run along the wire, where OpenROAD's, like
sign-off's, puts most of it at the far end. On one top the router's parasitics read 55.5 ps at a trunk buffer's
input, OpenROAD's 74.0 ps and sign-off 75.5 ps (runs/b-stepping.rst), so the check and the mend below time on
OpenROAD's extraction. On the layouts of commit ``3746b6a`` it read the column's worst clock pin at 60.5 ps and the
top's at 61.4 ps, where a sign-off that holds clock paths to the SDC's limit read 60.47 ps and 61.50 ps.

The trees
---------

The tree builder's slew aim holds at the registers' pins only. The partitions' tree cells stand at most 60 um
apart, the top's at most 80 um (scaled by the square root of M5's resistance and capacitance per length against
M6's), clock wires are estimated on M4 and M5, where the router puts them, and the partitions' leaves are aimed
at 45 ps (``flow/acl_column.toml``, ``flow/ormara_acl.toml``, section ``[cts]``).

At the top, the setup repair shifts clock arrivals by moving the tree's buffers. Without a lock, on the floorplan
and placement of this release, a trunk buffer stood 72 um from its driver after the tree and 114 um after the
repair, where its input read 94 ps, and a leaf buffer ended 117 um from its only register. The repair's options that
skip cell moves or its last steps moved them the same. The top's stages ``cts`` and ``groute`` therefore lock every
cell that drives a clock net while their repairs and legalization run, and release them before saving
(``flow/top/tree_lock.tcl``).

The mend
--------

The stage ``mend`` (``flow/mend.tcl``, ``flow/top/mend.tcl``, ``flow/clock_mend.tcl``) runs at every level
between detailed routing and the final stage, on the routed database. It extracts the routed wires as sign-off
extracts them and mends each clock net with a pin over 57 ps at SS, 3 ps under the limit, at its worst pin:

- A register moves to the nearest leaf buffer of the same source (the same clock port through the same clock
  gates) that lies at most half as far from it as its own leaf and whose clock arrives within the tree's 30 ps skew
  bound. A leaf left without loads is removed, with the tree buffers above it that drive nothing else.
- A tree buffer whose input is over the aim moves a quarter of the way toward its driver. The excess of a far
  pin's transition over its driver's own grows about with the square of the wire's length, and the buffer's own
  loads take the length that its input loses, so the clock reaches them within a picosecond of before.

The same stage repairs hold misses under 3 ps on these wires, since the repairs on global routes keep their
margins on estimates. Changed cells are legalized with the rest locked, and only their nets are routed again.

A twin of the column's gated root, taking the loads on the far side, also cleared the column (54.0 ps), but it
loaded the clock gate ahead of it and made that context's branch 5 to 7 ps later. The column's timing view then
read a 4.6 ps longer clock tree path, and the top's tree, rebuilt on that view, missed setup by 230 ps on the reset
input. The pull keeps the clock tree paths of the column's timing view within 0.06 ps of the layout before the mend.

What the mend did (runs/release-1.3.rst):

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Level
     - Pin over 57 ps
     - Mend
   * - ``acl_column``
     - ``clkbuf_leaf_2__12564_/A`` at 60.5 ps, 46.5 um from the root beside context 9's clock gate
     - the leaf buffer moves 25% of the way toward the root: 53.9 ps; no hold miss
   * - ``acl_head``
     - none
     - nothing (the layout is byte-identical to the routed one)
   * - ``ormara_acl``
     - ``clkbuf_leaf_1_clk/A`` at 58.8 ps, 68.6 um from its driver
     - the leaf buffer moves 25% of the way toward its driver; 53 hold buffers for the AXI-to-core crossings into
       ``u_table.send_q``, which read -1.9 ps at FF on these wires

Result
------

``make clock-transition`` on the final layouts of commit ``19d5eff``, at SS, with no pin over 60 ps at any level in
either stepping:

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Level
     - A-stepping
     - B-stepping
     - Worst pin
   * - ``acl_column``
     - 57.0 ps
     - 57.1 ps
     - ``clkbuf_leaf_2__12572_/A``, a far leaf of context 17's gated root
   * - ``acl_head``
     - 46.0 ps
     - 46.0 ps
     - ``u_table.default_action[2]`` clock pin
   * - ``ormara_acl``
     - 55.9 ps
     - 55.9 ps
     - ``clkbuf_5_0__f_clk/A``, a trunk buffer's input

At FF the worst pins read 49.8, 34.1 and 41.7 ps. The column's worst pin, at 56.98 ps before the mend, lay under
the aim and was left as it stands.
