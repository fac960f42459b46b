Floorplan at the measured sizes
===============================

The first top floorplan placed six slots of one height around the spine channel, sized from the planned cell
counts: ``u_col0`` and ``u_col1`` in the north row, and ``u_head``, the top region, ``u_col2`` and ``u_col3`` in the
south row. At the measured partition sizes the box came out at 598.428 x 392.040 um (234,573 um\ :sup:`2`, against
the specification's 215,000), and the top region between ``u_head`` and ``u_col2`` held 2% of its area in cells.
The floorplan check exempted that gap as the top region. Without the exemption it fails on that layout (the top of
commit ``83186da``, rebuilt at ``4907ea5``)::

    FAIL ormara_acl pin sides: axi_araddr[0] is not under the top's slot; ... and 132 more
    FAIL ormara_acl partition orientations: u_head is N, not FS; the flow sets u_head to R0; u_col1 is N, not FS; ...
    FAIL ormara_acl channels: u_head to u_col2 is 225.882 um (limit 12.0 um)
    FAIL ormara_acl top slot: the south row has no slot for the top's own logic west of its partitions

Arrangement
-----------

The rows are regrouped: the head, mirrored top to bottom, and ``u_col0`` north; the top's slot, ``u_col1`` under
``u_col0``, ``u_col2`` and ``u_col3`` south (``doc/spec.rst``, Floorplan). Two further changes came out of the
runs:

- The mirrored head's M4 pins left the top's tracks: the router stopped with ``DRT-0073 No access point for
  u_head/key_ready`` on 148 pins. The head's origin now moves up by 0.024 um, which puts them back on track.
- With the clock pin under the top slot, the tree's trunk ran about 600 um to ``u_col3`` and the core registers,
  which are levelled with the partitions' own, waited 518 ps for the clock at SS (483 ps on the old floorplan).
  Sign-off read ``vrd_ready`` 9.3 ps short: the verdict-ready path has the 420 ps port budget counted from that
  mean arrival, while the head's registers lay 16.5 ps earlier than at the old floorplan. With the tree's cells at
  most 80 um apart the arrival grew to 571 ps, and the flow read -16.2 ps. ``clk`` now enters under the gap between
  ``u_col1`` and ``u_col2``, from where the tree reaches both ends of the block.

The table ports share one read bus (commit ``f373034``), so the cut between the head and ``u_col0`` carries about
300 wires against 432 horizontal tracks, instead of the 459 that one port per partition would have needed.

One idea was tried and dropped: estimating the top's placement wires on M4 and M5 to cut the repeaters on the hop
from ``u_col0`` to ``u_col1`` (three to five per wire). Repair then left three endpoints 193 ps short at the flow's
final report.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 14 16

   * - Layout
     - Box (um)
     - Sign-off setup (ps)
     - Sign-off hold (ps)
     - Flat setup / hold (ps)
     - Fullest channel cut
   * - six slots (``83186da``)
     - 598.4 x 392.0
     - +29.1
     - +12.8
     - +22.1 / +11.6
     - 58% at x = 310.7 um
   * - regrouped, clock under the top slot (uncommitted, on ``f373034``)
     - 535.4 x 392.0
     - -9.3 (``vrd_ready``)
     - -8.9 (102 AXI-to-core ends at FF)
     - -8.9 / +9.1
     - 74% at x = 225.2 um
   * - regrouped, tree cells 80 um apart, clock under the gap (``98bae4d``)
     - 534.4 x 392.0
     - +15.7
     - +7.7
     - +5.2 / +11.6
     - 99% at x = 225.2 um

Sign-off figures of the second and third rows come from ``signoff run signoff/ormara_acl.toml --only
slack,electrical`` (electrical passed in both); the flat figures from ``make flat-timing``, on the flow's
extraction. The third layout's whole sign-off runs are in runs/README.rst.

The global route has no overflow on either regrouped layout. The fullest cut lies at the east corners of
``u_col0`` and ``u_col1``, where the hop from ``u_col0`` leaves westward while the hop from ``u_col1`` leaves
eastward, and the placement legalizes some of the first hop's repeaters east of the pins, so those wires turn back
through the cut (``flow/top/congestion.py`` on the router's guides, at an adjustment of 0.25)::

    cut x um  nets  fill  fullest layer  below or above  largest kinds of net
       151.1   375   66%         M4 73%  u_col0/u_col1   u_col0 u_col1 167, top u_head 61, ...
       225.2   567   99%        M4 106%  u_col0/u_col1   u_col1 u_col2 159, u_col0 u_col1 156, top u_head 61
       236.6   243   43%         M4 53%  channel         u_col1 u_col2 84, ...

The floorplan check on the third layout::

    PASS ormara_acl channels: 4 gaps between neighbouring partitions, u_col1 to u_col0 11.880, u_col1 to u_col2
      11.664, u_col2 to u_col3 11.664, u_head to u_col0 11.610 um (limit 12.0 um)
    PASS ormara_acl top slot: x 6.480 to 79.584 (73.104 um wide), y 2.160 to 184.140; 385.8 of the top's 914.2
      um2 of cells in it, 2.9% of its area; 4749 cells in the channels and strips

Most of the top's cells outside its slot are the repeaters of the channel hops, clock-tree buffers and the result
queue, which the placement puts in the free strip east of ``u_col0``.
