Second review: five cases
=========================

Five cases from a second reading of the plan were turned into tests and timing checks and run on the design as it
stood at commit ``e306550`` (the last signed-off state), then on the changed design. The testbench runs are
``tb/run.sh`` with its bind file of internal checks; the timing figures are sign-off's ``--only timing`` on the
routed top.

Results before and after
------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 40 26 26

   * - Case
     - Check
     - ``e306550``
     - after
   * - S1
     - ``test=starve``: longest ``tp_ack`` wait, longest command
     - 7 cycles, 17 ``clk_axi`` cycles
     - 7 cycles, 17 ``clk_axi`` cycles
   * - S2
     - synchronized reset changes between clock edges (bind file)
     - fired in every run, 14 times in ``test=axi_reset``
     - none
   * - S3
     - ``test=result_burst``: fullest head queue, top queue; writes while full
     - 6 of 8, 4 of 6; none
     - 6 of 8, 4 of 6; none
   * - S4
     - ``test=flow``: one key, four and three probes on one bank; two keys alternating (Mpps)
     - 297.62, 396.85, 297.64
     - 1,091.27, 1,190.48, 1,007.24
   * - S5
     - top hold at FF with 35 ps between the clocks, endpoints missing
     - -15.2 ps, 153
     - +12.8 ps, none

S1 and S3 did not fail. The withheld bank answers the table port within 7 cycles whatever the probes do, and the
top's result queue is a receiver and a sender of its own, so no hop on the result path has a bare register stage.
Both cases keep their runs and assertions.

S2 failed as soon as the reset pins moved off the clock edges: the asynchronous clear of each synchronizer drove
the synchronous resets directly. Two plain flip-flops now follow each synchronizer, and the monitor's handshake
rule follows the new timing (a handshake may complete at the first two edges after the pin falls).

S4 failed as predicted, at the bank's rate. A first version of shared walks compared each key with the last one
allocated only. It reached 1,091 Mpps for one key but left two alternating keys at 297.6 Mpps, so each key is now
compared with every walk that still waits for its first result (those still hold their allocation values). The
column grew from 34,212 to 38,354 synthesized cells and from 49,800 to 57,165 placed cells. A first layout of the
change also showed that a follower can take a result in the cycle after its allocation, when the registered next
rows still belonged to the context's previous walk; the rows are now loaded at allocation. The column's mutation run
later left two survivors in exactly those rows, and ``test=shared_walk`` (keys whose first result moves the walk
on inside the column, offered every cycle) now kills both, as runs on mutated copies showed.

S5 failed on the routed top with the added uncertainty, worst on ``u_axi ... byte_q[4]`` to
``u_table.send_q[3][20]``::

    fail hold/func/FF: -0.015183 ns (at least 0) ... 153 of 2709 endpoints miss, by 0.9798 ns in all

The top was rebuilt on the new constraints. Its tree-stage hold margin rose from 10 to 18 ps, because flat timing
across the levels then read -1.3 ps at the head's key inputs (``key_data[43]`` to ``u_intake.key_data_q[43]``)
with 10 ps; with 18 ps it reads +11.6 ps. The rebuilt top signs off at +29.1 ps setup and +12.8 ps hold
with the added uncertainty (``signoff run signoff/ormara_acl.toml``, commit ``a4bc9b2``).

Not checked
-----------

- The bind file's checks reach into the design, which sign-off's bench does not accept, so they run only in
  ``tb/run.sh`` (and ``make ci``), not in sign-off's bench, gate-level or mutant runs.
- ``test_mode`` holding both synchronized resets released is not simulated.
- The bound of 96 ``clk_axi`` cycles for a four-lane command includes allowances for hand-over and response that
  the testbench chose, on top of the specified 32 cycles per table-port transfer.
