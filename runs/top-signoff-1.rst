First whole sign-off of the top
===============================

``signoff run signoff/ormara_acl.toml --record`` on the routed top (commit ``3028219``), 2026-12-20 02:35. The
run was stopped after 20 minutes, once its IR result was in, to rebuild the grid; DRC, LVS and ``levels`` were
not reached.

Failing items
-------------

::

    structure    fail constant_output: axi_bresp[0], axi_rresp[0], axi_rresp[1]
                 fail unread_input: axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]
                 fail listed: constant_output vrd_data[0], vrd_data[1], vrd_data[2] match no finding
    crossings    fail unlisted/func: 23 crossings: u_head.sp_out_data[163] (asynchronous) to u_col0.sp_in_data[163] ...
    constrained  fail endpoints/func: 23 endpoints are unconstrained: u_col0/sp_in_data[144] ...
    equiv, rtl   fail macros: 8 of 1072 macro inputs differ: u_head/scan_in[0] ...
    ir           fail drop/VDD: 3.7421 % (at most 2), 26.2 mV at u_head (43.227, 90.524)
                 fail drop/VSS: 3.8133 % (at most 2), 26.7 mV at u_head (43.227, 90.14)

Everything else that ran passed: slack (setup +14.4 ps at SS, hold +8.0 ps at FF), clocks, electrical, sdc,
exceptions, placement, routing, grid, macros, power, bench, coverage, mutants and gatesim.

Diagnosis and fixes
-------------------

- The AXI4-Lite slave answers only OKAY and SLVERR and ignores the byte offset inside a register, so the three
  response bits are constant and the four address bits unread. They are listed under ``[[allow]]`` with that
  reason. The verdict's reserved bits are not constant at the top, where the head is a block, and that entry is
  gone.
- The routed views of the head give the 23 outputs that tie cells drive (the spine fields of a new walk and the
  verdict's reserved bits) no arc, so the top took them for asynchronous inputs and unconstrained endpoints. The
  top's flow already writes copies of the views with each tied output's value as its function; the
  configuration now names those copies.
- The top's own chain segment drives ``u_head/scan_in``, where the RTL wires the pin straight through. The pins
  are listed with the scan ports under ``[[inserted]]``.
- The drop: the grid's own estimate gave 2.5 mV for M7 straps every 16.2 um, and sign-off read ten times that,
  in the middle of the head, whose power (59.9 mW) is also three times the estimate. The straps now stand every
  5.4 um (commit of the grid change), which triples the M7 crossings of every partition's M6 straps.

The second whole run is recorded in ``runs/README.rst``.
