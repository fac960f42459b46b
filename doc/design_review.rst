Ormara-ACL design review
========================

The plan was checked against the block's requirements before design work
began, by working concrete cases through it and recomputing its budgets.
Each finding below is a fault shown by a failing case, with the fix now in
the design and the test or run that covers it. R10 was found when a later
change to the column's SRAM write path was reviewed in the same way, and
that change was not built. The last two rows are risks that no failing
case has shown yet. Model tests are the pytest suite in
``tests/model``, and ``test=NAME`` is a run of the top-level testbench. In
every testbench run the bench asserts that no handshake completes while a
synchronized reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 20 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - R1
     - Rule 192.168.1.0/24 to 10.0.0.5/32 needs markers at (0,7) and (1,7)
       in ``u_col0``. Source 192 masked to 4 and to 8 bits is one word, so
       both markers hash to one slot and one is rejected. A key that hits
       (0,7) then misses at (1,7) and gets the default action.
     - high
     - The column's local tuple number is XORed into bits [9:6] of both
       slot numbers.
     - model tests, and ``test=load``, whose rule set holds this rule and keys that hit it
     - pass: both markers of the rule in different slots (777 and 265), 267 keys hit it
   * - R2
     - With one slot per entry, 100 entries in a column lose about 5, 256
       lose 30 and 512 lose 109. A 100-rule host ACL puts 200 entries in
       every column, and 2,048 rules with /32 sources cannot be placed.
     - high
     - Two slots per entry (hash bits [9:0] and [19:10]), cuckoo placement
       and a hint flag that asks for a second read, counted as a probe. The
       model derives the supported load for named rule mixes and drops the
       rules hidden by rejected markers, and the testbench searches only
       placed rules.
     - model tests (load report), ``test=load``
     - pass: 421 to 435 entries per column for the three mixes
   * - R3
     - Under ``test=worst`` each of three columns needs two probes per
       cycle, the dual-issue limit. About 12.5 of 16 contexts are busy and
       a cycle in which every ready context wants one bank loses a slot,
       for an estimated 576 to 594 Mpps. Table writes that take slots lose
       more.
     - high
     - Oldest-first issue over all ready contexts, table writes only to
       banks without a probe in that cycle, short allocation and hand-off,
       and ``CONTEXTS`` raised toward 24 only on the measured figure. More
       than two probes per cycle was not taken, because the block is
       specified as dual issue.
     - ``test=worst`` (goal 595 Mpps), and ``test=update`` for writes under
       traffic
     - pass at 20 contexts: 595.14 Mpps; 16 contexts gave 593.3 (runs/contexts.rst)
   * - R4
     - The class-0 screen uses 16 of its 256 words. With 60 rules inside
       10.0.0.0/8, key 10.9.9.9 to 10.200.1.1 needs six probes in
       ``u_col0``, and a stream of such keys runs at about 400 Mpps.
     - medium
     - None in hardware, because the screen layout is part of the
       requirements. The limit is stated in the specification and the
       workload keeps to four probes per column.
     - ``test=traffic`` (rate and probes per column, recorded)
     - recorded: 783.7 Mpps, 3.06 probes per walk in u_col0
   * - R5
     - With ``vrd_ready`` registered, the head either sends a verdict twice
       or loses one when ready falls. Between partitions, registers at both
       ends leave three words in flight after the receiver stops, with no
       room for them.
     - high
     - The verdict output is a register slice that ``vrd_ready`` loads
       directly, ``key_ready`` is registered behind a two-entry skid
       buffer, and spine and result hops take ready as room for four more
       words.
     - ``test=backpressure`` (random and long verdict back-pressure, every
       tag checked once)
     - pass: key_ready stalled up to 1,034 cycles, every tag once
   * - R6
     - With equal rows a 420 x 376 um box has its quarter line at
       y = 188 um, inside the spine channel (182 to 194 um), so 6 um of the
       channel lie in the session-table array's quarter.
     - high
     - A 12 um strip along the north edge makes the box 420 x 388 um, and
       the channel lies wholly in the south half.
     - ``scripts/check_floorplan.py`` (no cell, pin, wire or channel in the
       north-east quarter)
     - pass on the routed top: nothing east of x 288 and north of y 196 um
   * - R7
     - ``rst_n`` falls mid-cycle while ``key_valid`` and a registered
       ``key_ready`` are high. The parser counts the key as taken and the
       head clears it. AXI BVALID and RVALID stay high up to 1.68 ns into
       ``rst_axi_n``.
     - medium
     - ``key_ready`` and ``vrd_valid`` are gated by the synchronized core
       reset, and the AXI ready and valid outputs by the synchronized AXI
       reset. Since S2 that reset asserts at the second clock edge after
       the pin falls, and a key or transfer taken up to then is dropped
       with the work in flight.
     - bench assertion in every run, ``test=core_reset``,
       ``test=axi_reset``
     - pass in all twelve runs
   * - R8
     - A core reset during a table command clears the master, no
       acknowledge comes and BVALID never rises. After an AXI reset alone, a
       new command can meet the old command's acknowledge and end OKAY with
       stale data, or overwrite a command still running.
     - medium
     - A busy level and a one-bit command tag from the table master,
       hand-over only while busy is low, AWREADY and ARREADY held low after
       an AXI reset until nothing is outstanding, and SLVERR for a command
       outstanding when the core reset asserts.
     - ``test=core_reset`` and ``test=axi_reset`` (each reset alone with a
       command outstanding, and an access in the first cycle after it)
     - pass: SLVERR on a cut command, no phantom command after an AXI reset
   * - R9
     - The kit's fakeram models write ``wd_in | mem[addr]`` and drive X on
       ``rd_out`` while ``ce_in`` is low. In a four-state run every swept
       word stays X, the first verdict after reset is unknown, and a
       rewritten entry gets bad check bits.
     - medium
     - Own behavioural models of the three SRAMs, in which a write replaces
       the word and read data is valid only in the cycle after a read,
       named as each macro's model. The design registers read data in that
       cycle.
     - ``make xcheck`` (four-state reset simulation), ``test=update`` (entries
       rewritten)
     - pass: make xcheck finds no unknown control output; test=update passes
   * - R10
     - A register stage at each SRAM stack of the column, on the write
       data, write enable, write address and ``sweep_active``, would bring
       every table write to the SRAM one cycle later. The lane-3 write of
       rule 42's entry (``tp_addr`` 0x0F77, bank 3, word 0xDD of
       ``u_col2``) is granted in a cycle without a probe on bank 3, and
       ``tp_ack`` is driven in the next cycle. Bank 3 is not withheld in
       that cycle, so the issue stage can send a probe to it in the cycle
       of ``tp_ack``, in which the delayed write holds the macro's port.
       With the present address select the new entry is written into that
       probe's word (0xD0, for example) and word 0xDD keeps the old entry,
       and a probe of word 0xDD itself reads an undefined word. The
       acknowledge no longer follows the write into the memory. Under
       ``test=starve`` this happens at every entry write, because the
       probes held back by the withheld bank issue in that cycle. A probe
       issued one cycle after ``tp_ack`` reads the new word. Writes during
       the sweep and writes cut by either reset do not fail, since the
       sweep holds back every table access and a write cut by the core
       reset lands inside that reset, before the sweep clears the memory.
     - high
     - None built. A delayed write would need its bank withheld from issue
       in the cycle after each entry write is granted, so that such a write
       takes one issue cycle of its bank, and ``tp_ack`` delayed by one
       cycle so that it still follows the write. The select at each stack
       would also have to use the delayed ``sweep_active`` and write
       enable.
     - review of the column RTL. ``test=starve`` and ``test=update`` would
       cover a built stage.
     - not built: a copy of the write lanes at each stack, which keeps the
       present timing, added 578 cells in synthesis and gave 52,608 cells
       at global route against 52,630 (runs/cells.rst), so neither was
       taken. Release 1.1's column held 45,748 placed cells without them.
   * - Risk
     - The SRAM inputs need about 50 ps of hold at every corner.
     - not rated
     - Hold buffers on the issue-to-address paths.
     - layout runs (hold buffers at the SRAM inputs)
     - pass: sign-off hold +8.4 ps (column), +6.3 ps (head) at FF
   * - Risk
     - The spine channel over ``u_col2`` is about 85% full at 12 um.
     - not rated
     - None planned. The block specification counts the busiest cut at 377
       wires against 437 tracks (86%), and the global route decides.
     - layout runs (channel fill over ``u_col2`` at global route)
     - channel at most 58% of tracks at its fullest cut; routed with no overflow

Second review
-------------

A second reading of the plan against the requirements gave five more
cases. Each was turned into a directed test, assertion or timing check and
run on the design as it then stood, before any change.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 20 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - S1
     - A key needs three or four probes in ``u_col0``, all on one bank, and
       the parser repeats it at full rate, so that bank is read in every
       cycle. An entry write to that bank waits for a cycle without a
       probe, none comes, and the AXI response never arrives.
     - high
     - None needed. A table access that has waited 4 cycles withholds its
       bank from issue for the next cycle, so ``tp_ack`` follows
       ``tp_req`` within 32 cycles whatever the probes do.
     - ``test=starve`` (one repeated key on one bank, entry writes to that
       bank), and a bench assertion on every table port in every run
     - not reproduced: longest ``tp_ack`` wait 7 cycles, longest command 17 ``clk_axi`` cycles (bench bound 96)
   * - S2
     - ``rst_axi_n`` falls just before a ``clk_axi`` edge. The
       synchronizer's cleared output reaches the synchronous resets of the
       AXI registers around that edge, and some bits of a command load zero
       while the request bit stays set. The core completes the mixed
       command and overwrites a wrong entry with a valid codeword. A core
       reset can upset the AXI side through busy, tag and acknowledge in
       the same way.
     - high
     - Two plain flip-flops follow each synchronizer inside its wrapper, so
       every register and the port gating see assertion and release at a
       clock edge. The synchronized reset asserts at the second edge after
       the pin falls.
     - bench assertion that each synchronized reset changes only at a
       rising edge of its clock, reset pins driven off the clock edges in
       ``test=core_reset`` and ``test=axi_reset``
     - fixed: before, the assertion fired in every run; after, none, and every entry read back whole
   * - S3
     - Results from ``u_col3`` pass through registers in the top region.
       With one stage for data and one for ready, six words can arrive
       after the head withdraws ready, against four spare entries, and two
       verdicts are lost when results come in consecutive cycles while
       ``vrd_ready`` is low.
     - high
     - None needed. The top's result queue is a receiver and a sender of
       its own, so the return is two hops with registers only at their
       ends, and no bare register stage lies on any hop. Each receiver
       keeps five entries free when it raises ready.
     - ``test=result_burst`` (results in consecutive cycles under long and
       random back-pressure), bench assertions that no spine, bypass or
       result queue is written while full
     - not reproduced: at most 6 of 8 entries in the head's queue and 4 of 6 in the top's
   * - S4
     - One flow of minimum frames repeats a key whose four probes in a
       column fall in one bank. That bank needs four cycles per key and
       the block takes 298 Mpps (397 with three probes in one bank), while
       the requirement is 595 whenever no key needs more than four probes
       in a column. Varied keys average the banks out, so the workload and
       worst runs pass.
     - high
     - Shared walks: a key allocated while an equal walk still waits for
       its first result issues no probes and takes that walk's results. A
       table write to the column ends the sharing for later keys.
     - ``test=flow`` (one key repeated with new tags, four probes on one
       bank, goal 595 Mpps)
     - fixed: 297.6 Mpps before (396.9 with three probes on the bank, 297.6 for two alternating keys); 1,091, 1,190 and 1,007 after
   * - S5
     - The chip divides ``clk`` outside the block and ``clk_axi`` reaches
       its port, for example, 30 ps after ``clk``. A core register that
       feeds an AXI register with zero hold slack then fails by 25 ps, and
       no port-level view shows this path to the integrator.
     - medium
     - A limit of 30 ps between the two clock ports in the interface
       specification, and 30 ps added to the setup and hold uncertainty of
       the paths between the two clocks, in both directions and both modes.
     - sign-off timing of the top with the added uncertainty
     - fixed: the routed top missed hold by 15.2 ps at FF with the added uncertainty; rebuilt, it meets it (runs/review-2.rst)

Floorplan review
----------------

The floorplan was regrouped at the measured partition sizes (the block
specification's Floorplan and Bounding box sections), and the new plan was
reviewed in the same way. Three cases came out of it.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 20 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - F1
     - With ``u_col1`` west of ``u_col0``, the long hop from ``u_col0``'s
       output corner to ``u_col1``'s input runs under the hop from the head
       to ``u_col0``. At x = 95 um that cut carries both hops (2 x 167),
       the result return (32), the table ports of ``u_col2``, ``u_col3``
       and possibly ``u_col0`` (160 to 240) and clock and scan wires: 452
       to 626 wires against 437 tracks on M4 and M6.
     - high
     - ``u_col1`` stands directly under ``u_col0``, so no two hops share a
       cut but at the east corners of ``u_col0`` and ``u_col1``, where one
       hop leaves westward and the next eastward. The table ports share
       one write bus and one read bus, each word joining the read bus
       under its partition's acknowledge, so the cut between the head and
       ``u_col0`` carries about 300 wires.
     - global route of the channel (``flow/top/congestion.py``), the cut
       counts of the specification, sign-off and flat timing of the long
       hop, and the whole bench, coverage and mutants at the top
     - fixed: no overflow; the fullest cut 99% of the adjusted tracks at
       the east corners (runs/floorplan.rst); figures of the top's sign-off
       in runs/README.rst
   * - F2
     - The south row needs 452.6 + 12 + t um for a top slot of width t. At
       a box of 467 um, t = 2.4 um, which holds neither the top's
       837 um\ :sup:`2` of cells nor its 136 south pins.
     - medium
     - The arrangement of F1 sets the box from the south row, with the top
       slot as wide as the head above it (73.1 um).
     - ``scripts/check_floorplan.py``, which reports the slot's width and
       fill and holds every gap between neighbouring partitions to 12 um
     - fixed: box 534.4 x 392.0 um, slot 73.1 um wide and 2.9% filled,
       gaps 11.61 to 11.88 um
   * - F3
     - The result return from ``u_col3``'s output corner to the head's
       result pins is over 400 um and needs registers in the top. With one
       register stage each way, six words are in flight against four
       spare entries, and verdicts are lost under a long ``vrd_ready``
       stall.
     - high
     - None needed. The top's result queue is a receiver and a sender of
       its own, so the return is two hops with registers only at their
       ends, and each receiver keeps five entries free. The placement puts
       the queue in the free strip east of ``u_col0``, about halfway along.
     - ``test=result_burst`` and the bench's queue-overflow assertions, on
       the new floorplan's netlist in sign-off's gate-level simulation
     - see runs/README.rst for the top's sign-off run
