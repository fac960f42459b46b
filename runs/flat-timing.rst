Flat timing across the levels
=============================

``make flat-timing`` on the routed levels (top grid with M7 straps every 5.4 um), 2026-12-20 03:02: every level's
final netlist linked flat, each level's parasitics, the top's SDC, one session per mode and corner.

==========  ==========  ==========
Mode        Setup (ps)  Hold (ps)
==========  ==========  ==========
func SS     +20.5       +19.9
func FF     +183.5      +1.8
shift SS    +8,707.3    +19.9
shift FF    +8,940.9    +3.8
==========  ==========  ==========

The worst paths that cross a partition boundary::

    setup  20.5 ps  through u_head  from vrd_ready to u_head/u_verdict.data_q[42]/D          (func, SS)
    setup  87.9 ps  through u_col3  from u_col3/...key[74]/QN to scan_out[2]                  (func, SS)
    setup 132.8 ps  through u_col0  from u_sync_core.stage_q[1]/QN to u_col0/reset_q/D      (func, SS)
    hold    1.8 ps  through u_head  from key_data[46] to u_head/u_intake.key_data_q[46]/D    (func, FF)
    hold   49.9 ps  through u_col1  from u_col1/u_table.tp_rdata[3]/QN to u_table.response_q[3]/D

Before the reset fix of commit ``069f48c`` the same script read -193.3 ps from the ``rst_n`` pin through the
synchronizers' test-mode bypass into each partition's reset register, and -64.9 ps from ``u_col3`` to
``scan_out`` at a 420 ps budget.

The fast-corner hold at the key inputs (+1.8 ps) is thin: the head alone reads +6.3 ps, and the flat figure is
4.5 ps worse, as the top's wire to the head's key pins is shorter than the head's budget assumed.
