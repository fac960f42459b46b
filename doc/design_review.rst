Ormara-ACL design review
========================

The plan was checked against the block's requirements before design work
began, by working concrete cases through it and recomputing its budgets.
Each finding below is a fault shown by a failing case, with the fix now in
the design and the test or run that covers it. The last two rows are risks
that no failing case has shown yet. Model tests are the pytest suite in
``tests/model``, and ``test=NAME`` is a run of the top-level testbench. In
every testbench run the bench asserts that no handshake completes while a
reset is asserted.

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
       reset.
     - bench assertion in every run, ``test=core_reset``,
       ``test=axi_reset``
     - pass in all nine runs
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
