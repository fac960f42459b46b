Release 1.3
===========

Release 1.3 is commit ``19d5eff``. It mends the clock transition at every level on the routed database (the stage
``mend``, ``flow/clock_mend.tcl``), locks the top's clock tree through its repairs, gives ``vrd_ready`` a stronger
port buffer, and lets the top's B-stepping ECO size cells for setup (``8cec795``). The RTL, the testbench and the
constraints are those of release 1.2. Every level is laid out again. Its record is ``make signoff RECORD=1`` in a
clean clone of that commit with an empty build tree, at the Makefile's eight layout threads, with its log kept in
the build tree. The clone rebuilt both steppings of every level from synthesis in 9 minutes, and its six final
DEFs are byte-identical to those of the working tree in which the changes were made. The run was started once.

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
     - +10.1
     - 27 checks; IR 0.24%, 33.0 mW, clock slew 45.9 ps, mutants 30/30 and 20/20
   * - ``acl_head``
     - SIGNOFF PASS
     - +57.5
     - +12.7
     - 27 checks; IR 0.25%, 59.9 mW, clock slew 35.9 ps, mutants 28/30 and 18/20
   * - ``acl_column_b``
     - SIGNOFF PASS
     - +13.9
     - +11.7
     - 28 checks, frozen included; IR 0.24%, 33.0 mW; worst data transition 73.3 ps (limit 75)
   * - ``acl_head_b``
     - SIGNOFF PASS
     - +50.9
     - +13.3
     - 28 checks, frozen included; IR 0.25%, 59.9 mW
   * - ``ormara_acl``
     - SIGNOFF PASS
     - +8.9
     - +4.0
     - 28 checks; IR 1.73%, 193.8 mW, clock slew 41.7 ps, mutants 27/30 and 18/20, box 210,008 um\ :sup:`2`
   * - ``ormara_acl_b``
     - SIGNOFF PASS
     - +10.4
     - +11.3
     - 29 checks, frozen included; IR 1.73%, clock slew 41.7 ps; worst data transition 68.6 ps (limit 75)

The record ran in a clone outside the folder that holds the locked limits, so its ``lock`` check had nothing to
compare (N/A) and each configuration counts one check fewer than in release 1.2. The release-bar runs below ran in
a clone beside the locked limits, on the same build tree, and compared the lock. The run's log ends its sign-off
part with these lines::

    SIGNOFF PASS acl_column: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acl_head: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acl_column_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acl_head_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ormara_acl: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ormara_acl_b: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Items of the reports::

    ormara_acl    slack setup/func/SS      0.008934 ns (at least 0), vrd_ready to u_head/vrd_ready
    ormara_acl    slack hold/func/FF       0.004001 ns (at least 0), u_axi.g_data_lane[3].g_data_byte[3].byte_q[2]$_DFF_P_/QN to u_table.send_q[3][26]$_DFF_P_/D
    ormara_acl    electrical slew/func/SS  0 pins over; worst load_slew30679/A 0.08199 ns (at most 0.1)
    ormara_acl    ir drop/VDD              1.6679 % (at most 2), 11.7 mV at u_result.out_data_q[2]$_DFFE_PP_ (234.549, 200.61)
    ormara_acl_b  slack setup/func/SS      0.010402 ns (at least 0), vrd_ready to u_head/vrd_ready
    ormara_acl_b  electrical slew/func/SS  0 pins over; worst load_slew27016/A 0.06864 ns (at most 0.075)
    acl_column    slack hold/func/FF       0.010147 ns (at least 0), tp_addr[12] to u_table.address_q[12]$_DFF_P_/D
    acl_column_b  slack setup/func/SS      0.013862 ns (at least 0), u_entry.input_word[146]$_DFF_P_/QN to u_contexts.g_context[12].u_context.d[0]$_DFFE_PP_/D
    acl_column_b  electrical slew/func/SS  0 pins over; worst _44944_/B 0.07332 ns (at most 0.075)

Clock transition
----------------

``make clock-transition`` on the record's final layouts, at SS (runs/clock-transition.rst)::

    PASS clock transition acl_column A slow: 57.0 ps at clkbuf_leaf_2__12572_/A on clknet_0__12572_, limit 60 ps
    PASS clock transition acl_head A slow: 46.0 ps at u_table.default_action[2]$_DFF_P_/CLK on _02074_, limit 60 ps
    PASS clock transition ormara_acl A slow: 55.9 ps at clkbuf_5_0__f_clk/A on clknet_4_0_0_clk, limit 60 ps
    PASS clock transition acl_column B slow: 57.1 ps at clkbuf_leaf_2__12572_/A on clknet_0__12572_, limit 60 ps
    PASS clock transition acl_head B slow: 46.0 ps at u_table.default_action[2]$_DFF_P_/CLK on _02074_, limit 60 ps
    PASS clock transition ormara_acl B slow: 55.9 ps at clkbuf_5_0__f_clk/A on clknet_4_0_0_clk, limit 60 ps

The mend moved one leaf buffer in the column (``clkbuf_leaf_2__12564_``, 60.5 to 53.9 ps at its input) and one at
the top (``clkbuf_leaf_1_clk``, 58.8 ps), and put 53 hold buffers on the top's AXI-to-core crossings into
``u_table.send_q``, which read -1.9 ps at FF on the routed wires before the mend. The head had nothing to mend. The
column's hold slack at sign-off is +10.1 ps against +11.0 ps in release 1.2; its clock slew at the registers at TT
(sign-off's ``clock_slew_ps``) is 45.9 ps against 37.4 ps, at the registers of the leaf that moved, whose net is
longer by what its input lost.

The top
-------

The top's tree is built anew on the column's new views, and it is locked through the repairs of the ``cts`` and
``groute`` stages. The setup path on ``vrd_ready`` into the head, which read +4.0 ps in release 1.2, reads +8.9 ps
at sign-off with the BUFx4f port buffer. The top's hold (+4.0 ps) is thinner than release 1.2's (+11.1 ps): the
worst ends are the AXI-to-core crossings into ``u_table.send_q``, which the mend repaired to its 3 ps margin on the
routed wires.

The top's B-stepping ECO now sizes cells for setup to a margin of 12 ps after its transition repair. Without that
sizing, ``make flat-timing`` read the B-stepping's scan output of ``u_col3`` to ``scan_out[0]`` 3.3 ps short at
SS (after the ECO's slew repair the top's own worst setup slack was +0.9 ps); with it, flat timing reads +13.8 ps.
The ECO added or moved 2.28% of the top's cells (limit 3%), against 1.17% in release 1.2, with 4.07% of its cell
area in hold buffers: the A-stepping's hold ends are thinner, so the B-stepping's 10 ps hold uncertainty takes more
buffers.

Own checks
----------

The run's own checks, after the tops, in both steppings. Every one passes, and ``make signoff`` ended with exit 0.

- ``scripts/check_floorplan.py``: every check passes, with the figures of release 1.2 (the floorplans are
  unchanged).
- ``scripts/check_targets.py``: SLVT 0% and hold buffers under the limit at every level in both steppings (1.36%,
  5.06% and 3.18% of cell area, 1.95%, 5.24% and 4.07% after the ECO)::

      PASS block cells: 4 x 46,239 (acl_column) + 1 x 7,528 (acl_head) + 6,873 (top's own) = 199,357 placed standard cells, 1.25x the corrected plan of 160,000 and 1.59x the first estimate of 125,000
      PASS block cells: 4 x 47,107 (acl_column) + 1 x 7,562 (acl_head) + 7,028 (top's own) = 203,018 placed standard cells, 1.27x the corrected plan of 160,000 and 1.62x the first estimate of 125,000

- ``scripts/check_eco.py``: 1.89% (column), 0.45% (head) and 2.28% (top) of cells added or moved, no macro moved.
- ``make scan-shift``: all 48 chains shift through, every bit and inversion right; the top's chains hold 6,298 to
  6,304 flops.
- ``make flat-timing``: +19.7 ps setup at SS and +5.3 ps hold at FF (A), +13.8 ps and +6.8 ps (B); both modes and
  corners met.
- ``make clock-transition``: passes at every level in both steppings (above).
- ``make xcheck``: 1,827 checks, no unknown control output after either reset.

Release bars
------------

``signoff run signoff/LEVEL.toml --release`` runs every check, compares the main figures with ``runs/signoff.csv``
and fails on any open item. The release-bar runs stood apart from the record, in a second clone of the record's
commit ``b80bb71`` beside the locked limits, whose build folder is a link to the record's build tree, each started
once the record of its configuration had been written: the heads' at two cores and low priority from 06:39, the
columns' at two cores and low priority from 07:01, and the tops' at five cores from 07:38, with the record run's
partition reports. All six ran to their end and passed, each with the lock compared::

    SIGNOFF PASS acl_head: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS acl_head_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS acl_column: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS acl_column_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ormara_acl: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ormara_acl_b: 31 passed; not applicable: antenna, rebuilt, faults

The heads' ended at 07:03, the tops' at 08:18, and the columns' at 08:26 and 08:27. ``make handoff`` ran in the
record clone at 07:40, at ``b80bb71``, and ``doc/integration.rst`` takes its generated tables from that tree. CI
(``.ci/run`` with an empty HOME, in a fresh clone of ``19d5eff``) passed its 14 steps in 699 s.

Time
----

The layout of both steppings took 9 minutes. The four partition runs side by side took 37 minutes (06:22 to 06:59;
the heads' ended at 06:38), and the two tops, at seven cores each, 35 minutes (06:59 to 07:34). The own checks ended
at 07:37, 84 minutes after the start. Beside the record ran, from 06:39, the release-bar runs, and from 07:26 CI in
a clone of its own.
