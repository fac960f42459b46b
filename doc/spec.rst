Ormara-ACL block specification
==============================

Ormara-ACL classifies IPv4 keys against up to 2,048 prioritized rules, each
a pair of source and destination prefixes, and returns the action of the
best matching rule. It accepts one key every two cycles of a 1.190 GHz
clock, which is 595 Mpps, the rate of 400GbE at minimum frames (84 bytes on
the wire, 672 bits). The chip carries four blocks, one per 400GbE port group.

The block is built in ASAP7 as three levels. The flat top ``ormara_acl``
holds its own logic and five hardened partitions: the head ``acl_head``
(instance ``u_head``) and four copies of the column partition
``acl_column`` (``u_col0`` to ``u_col3``). Ports, registers, table formats
and protocols are specified in the *Ormara-ACL interface specification*,
and the findings of the design review are kept in *Ormara-ACL design
review*.

The masked-key CRC-32 hashing and the Bloom screen in front of the hash
tables follow *Custom Packet Processing Pipelines on HMC-Enabled FPGAs*,
section B, "Matching Stages" (exact match and LPM match).


Classification
--------------

Classes and tuples
~~~~~~~~~~~~~~~~~~

Prefix lengths of each address are sorted into eight classes. Class ``c``
has the length ``4(c+1)``, from 4 bits in class 0 to 32 bits in class 7, and
the control plane expands every prefix to the shortest class length that
holds it. A /22 prefix, for example, becomes four /24 prefixes of class 5.
Tuple ``(s, d)`` holds the entries whose source is masked to class ``s``
and whose destination is masked to class ``d``, which gives 64 tuples.

Rectangle search with markers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A key walks the tuple grid from ``(0, 7)``. A hit on a rule or marker
moves the walk to ``(s+1, d)`` and a miss moves it to ``(s, d-1)``. The walk
ends when ``s`` passes 7 or ``d`` passes 0, after at most 15 tuples.

A rule at ``(sR, dR)`` places a marker in every tuple ``(s', dR)`` with
``s' < sR``, so that a key covered by the rule reaches its tuple. Every
entry, rule or marker, carries a precomputed best rule. This is the lowest
rule number among the rules of tuples at or below the entry's own source
and destination classes whose prefixes contain the entry's. The walk
therefore never backtracks, and the verdict is the lowest best rule seen on
any hit of the walk.

Because the walk only moves toward longer source classes, the grid is cut
into a chain of four column partitions. Column ``k`` serves source classes
``2k`` and ``2k+1``.

Hashing and slots
~~~~~~~~~~~~~~~~~

The hash of tuple ``(s, d)`` is the CRC-32 of the 64-bit word made of the
source masked to class ``s`` and the destination masked to class ``d``.
The CRC is linear, so each tuple hash is the XOR of a source partial CRC
for class ``s`` and a destination partial CRC for class ``d``. The head
forms all 16 partial CRCs for the Bloom screens, and each column forms the
ten that it needs (two source, eight destination) from the key when the
walk enters it.

Each entry has two possible slots in its column, taken from hash bits
[9:0] and [19:10]. The column's local tuple number is XORed into bits [9:6]
of both slot numbers, because entries of different tuples can have equal
masked words (finding R1). The control plane places an entry in its first
slot, or in its second slot with cuckoo moves, and then sets the hint flag
of the first slot's word. A probe that misses on a word with the hint flag
set reads the second slot, and that read counts as one more probe.

Bloom screens
~~~~~~~~~~~~~

The head holds one Bloom screen per source class. Screen ``s`` is read at
the top byte of the source partial CRC of class ``s``, and its 32-bit word
holds four bits for each destination class, one of which is selected by
the top two bits of that class's destination partial CRC. The eight screens
are read in one cycle and give a 64-bit candidate mask. A walk probes only
candidate tuples. After a hit it moves to the nearest candidate at or below
``d`` in column ``s+1``, and after a miss to the nearest candidate below
``d`` in column ``s``. A clear bit can only skip a tuple that holds nothing
for the key.

The class-0 screen is addressed by a source masked to 4 bits, so only 16 of
its 256 words are used, and rule sets with many rules under one short
source prefix set most of its bits (finding R4).

Entries
~~~~~~~

A column table word holds a valid bit, rule, marker and hint flags, the
6-bit tuple number, the 64-bit masked key and the best-rule field (a valid
bit and an 11-bit rule number). The remaining data bits are reserved as
zero, and 8 check bits make a (128,120) SEC-DED code. An entry hits when it
is valid, its tuple number matches and its key equals the probed key under
the tuple's masks. A corrected single-bit error is counted and the walk goes
on. An uncorrectable error counts as a miss, sets the verdict's error flag,
and is counted and captured with its partition, bank and word.

A column holds at most 1,024 entries, and every rule with a /32 source falls
into ``u_col3``. The figure of 2,048 rules is therefore the size of the
action memory, not the rule capacity. The reference model places rule sets,
reports every entry that finds both of its slots taken together with the
rules that a rejected marker hides, and derives the supported load for
named rule mixes. The testbench searches only the rules that were placed.

The supported load below is the largest number of entries per column that
placed with no rejection in 20 of 20 seeded trials (``model/load_report.py``).
It is about 42% of the 1,024 slots and is set by the two slots per entry,
not by the bound of 16 cuckoo moves.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Rule mix
     - Supported entries per column
     - Rules at the first rejection (median)
   * - host (/32 to /32)
     - 421
     - 254
   * - subnet (/8 to /24 prefixes)
     - 432
     - 56
   * - mixed (firewall-like, with wildcards)
     - 435
     - 166

Verdicts
~~~~~~~~

The head reads the 32-bit action of the best rule from four 256x64 action
memories. A walk that saw no best rule gets the configured default action
with the hit flag clear. Every verdict carries the 16-bit tag of its key,
the action, the rule number, the hit flag and the error flag. Verdicts can
leave in another order than their keys.


Partitions and pipeline
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 46 22 10

   * - Level
     - Contents
     - Macros
     - Planned cells
   * - ``acl_column``
     - walk entry, ``CONTEXTS`` walk contexts, dual-issue probe pipeline,
       four bank pipes (read, ECC, compare), hand-off, bypass queue, table
       port
     - 4 x ``fakeram_256x128``
     - 24,000
   * - ``acl_head``
     - key intake, 16 partial CRCs, eight Bloom screens into the candidate
       mask, verdict stage with action read, table port
     - 8 x ``fakeram7_256x32``, 4 x ``fakeram_256x64``
     - 19,000
   * - ``ormara_acl``
     - AXI4-Lite slave, configuration and status, table-write master,
       result return, reset synchronizers, clock root
     - none of its own
     - 10,000

The head accepts a key when its intake queue has room, reads the eight
Bloom screens in one cycle, and sends the key and its candidate mask to
``u_col0`` as a spine word. The spine word carries the walk position, so
the four columns are identical and need no strap pins. The output of
``u_col3`` returns through a queue in the top to the head as a narrow
result word (tag, best rule, flags). The head then reads the action word of
the best rule and sends the verdict.

On entry a column forms its ten partial CRCs and allocates a context with
its first probe ready. A walk that is already done passes through the
column's bypass queue without a context. The issue stage picks up to two
ready contexts per cycle, oldest first among all ready contexts, on
different banks. Each bank pipe stands beside the pins of its SRAM, so that
only the hit result and the next position cross the column. A context is
freed when its hand-off word enters the output queue. Table writes go to a
bank that no probe uses in that cycle and take no issue slot. A write that
has waited 4 cycles withholds its bank from issue for the next cycle, so no
flow of probes can hold it longer.

A key that enters a column while an equal walk waits for its first probe
result shares that walk. If a context holds a walk with the same source,
destination, position, best rule, error flag and candidate bits of the
column, allocated after the last
table write to the column and not yet answered, the new context follows it.
It issues no probes, takes every result addressed to the first context, and
finishes in the same cycle with its own tag. Until its first result a walk
still holds the values it was allocated with, so the contexts' own
registers serve the comparison.

The walk step
~~~~~~~~~~~~~

A walk step takes six cycles from one table address to the next.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Stage
     - Work
   * - read
     - The SRAM reads the word at the address that it registered at the
       start of the cycle. The 128-bit read data is registered in the bank
       pipe beside the macro pins.
   * - ECC
     - Syndrome and overall parity of the word, correction of a single-bit
       error, detection of an uncorrectable one.
   * - compare
     - Valid bit, tuple number and 64-bit key compared, best rule updated,
       hit, hint and error decided.
   * - next candidate
     - The nearest candidate tuple is found in the context's mask from its
       current row, or the walk is found done or ready for hand-off.
   * - bank select
     - The slot number is formed from the stored partial CRCs and the local
       tuple number (or the second slot after a hinted miss), and the
       context is marked ready for that bank.
   * - issue
     - Up to two ready contexts are picked on different banks and their
       addresses are driven to the SRAM inputs.

The sizing parameter is ``CONTEXTS`` in the column package, planned at 16
and accepted from 8 to 24. At the first synthesis 11 contexts came nearest
24,000 cells per column, and ``test=worst`` then read 562 Mpps. The column
already allocates a context with its first probe ready and frees it as its
hand-off word is queued, so ``CONTEXTS`` was raised on the measured figure
to 20, the smallest value at which the sustained worst-case rate reaches
595 Mpps. With shared walks the column's planned size is corrected to
38,400 cells.


Throughput
----------

At one key every two cycles and two probes per cycle, a column can serve
four probes per key, second-slot reads included. A key that needs four
probes in a column holds its context for about 25 cycles (four steps of
six cycles, plus allocation and hand-off). At full rate about 12.5 of the
16 contexts are busy, and the rest must be ready often enough to cover all
four banks. With 8 contexts a context is free for a new key only every
16 cycles, which leaves room for two steps, and the limit drops to two
probes per key.

Four probes per key use every issue slot. A cycle in which all ready
contexts want one bank loses a slot for good, and the estimate for keys
that need four probes in each of three columns is 576 to 594 Mpps (finding
R3). If ``test=worst`` falls short of 595 Mpps, the allocation and hand-off
latencies are cut first, and ``CONTEXTS`` is raised toward 24 only on the
measured figure, with the planned cell count corrected. Issue of more than
two probes per cycle is not part of the design.

Bank loads average out only over different keys. One flow of minimum
frames repeats a single key, and if its four probes in a column fall in one
bank, that bank needs four cycles per key and the block would run at 298
Mpps (397 Mpps with three probes in one bank). For evenly spread banks, 52
of the 256 bank patterns of four probes put three or more in one bank.
Shared walks remove this limit for a flow, and for several flows
interleaved. Equal keys that arrive while the first walk waits for its first
result take no probes of their own, and a wait for the bank lengthens that
window, so the groups grow until the bank keeps up. Different keys that
happen to gather on one bank are not helped, and such a stream runs at the
bank's rate.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - Keys
     - Figure and goal
   * - ``test=workload``
     - every cycle, ordinary rule set compiled by the model, no key over
       four probes in a column
     - ``throughput_mpps``, at least 595
   * - ``test=worst``
     - every key needs four probes in each of three columns
     - ``worst_mpps``, at least 595
   * - ``test=traffic``
     - unfiltered keys against the workload's rule set
     - ``traffic_mpps`` and probes per column, for the record
   * - ``test=flow``
     - one key repeated with new tags, four probes in one bank of a column
     - ``flow_mpps``, at least 595

Ordinary traffic can need more than four probes in ``u_col0`` because of
the class-0 screen. With 60 rules inside 10.0.0.0/8, the key 10.9.9.9 to
10.200.1.1 finds false candidates at (0,7) to (0,4) and needs six probes in
``u_col0``, and a stream of such keys runs at one key every three cycles
(about 400 Mpps). The screen layout is fixed, so ``test=traffic`` records
this rate rather than holding it to a goal.

Verdict latency
~~~~~~~~~~~~~~~

A key waits only for the work ahead of it, because no choice on its path
passes over a waiting word for as long as other words keep coming. The
issue stage is oldest first, so the reads of later walks never delay a
walk's own. The hand-off grant goes round the contexts from the one granted
last, so a finished walk waits for at most 19 other hand-offs. The output
queue takes a hand-off word before a bypass word, but while a bypass word
waits at the head of the input queue nothing is allocated, so only walks
already in the contexts can go ahead of it. The head, the result return and
the verdict stage keep their order.

Let r be the most probe reads, second-slot reads included, that a key in
flight makes in one column. Even with every read on one bank, a column that
holds work then passes on a word at least every r cycles, and so does the
path behind it. A key's time in a column is bounded as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Part
     - Work ahead of the key
     - Cycles
   * - input queue
     - 7 words, then its own allocation
     - 8r
   * - walk
     - its own r reads at six cycles a step, and at most r reads of each of
       the 19 walks allocated before it
     - 25r
   * - hand-off
     - 19 other hand-offs, then its own
     - 20r

The four columns add 212r. The head holds at most 8 keys ahead of the key
and adds about 10 cycles of latency. The result return, the head's result
queue and the verdict queue hold 19 words, which leave at least every
second cycle with ``vrd_ready`` high, in about 50 cycles. A verdict
therefore leaves within 220r + 60 cycles with ``vrd_ready`` high, plus a
cycle for each table access in that time, which is 940 cycles for r = 4.
The testbench holds every verdict to 1,000 such cycles, and its longest wait
is 241 cycles (``test=backpressure``).


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 0.840 ns
     - every partition and the top's core logic
   * - ``clk_axi``
     - ``clk_axi``
     - 1.680 ns
     - the top's AXI4-Lite slave

The AXI clock is divided from the core clock outside the block and enters on
its own port. Its rising edges fall on every other rising edge of ``clk``.
The two clocks are timed as one synchronous pair, and the paths between them
are timed as paths between related clocks, with no synchronizer. The
divider and its separate branch can shift ``clk_axi`` against ``clk``, so
its port must rise within 30 ps of the coinciding ``clk`` edge, and the
constraints add 30 ps to the setup and hold uncertainty of the paths
between the two clocks in both directions and both modes.

Setup is met at SS, 0.63 V, 100 C with 5% OCV and 25 ps of clock
uncertainty. Hold is met at SS and FF with 5 ps of uncertainty. The transition limit is
100 ps on data and 60 ps on clocks. At most 35% of the cells are SLVT, and
hold buffers take under 8% of the cell area.

``rst_n`` resets the core domain and ``rst_axi_n`` the AXI domain. Each pin
is asserted asynchronously and captured by a two-stage synchronizer wrapper
in the top, whose stages have an asynchronous clear. Two plain flip-flops
of the same clock follow inside the wrapper, so that every register of the
domain and the port gating see the reset assert and release at a clock
edge. A register that took the clear's output directly could load reset in
some bits and data in others within one edge. The synchronized reset asserts
at the second rising edge after the pin falls and releases at the fourth
after it rises. The partitions take the synchronized core reset on their
``rst_n`` input and reset synchronously, because no ASAP7 scan flip-flop has
an asynchronous reset. ``key_ready`` and ``vrd_valid`` are gated by the
synchronized core reset, and the AXI ready and valid outputs by the
synchronized AXI reset, so that no handshake completes while a reset is
asserted inside the block (finding R7). A key or AXI transfer taken at the
first two edges after the pin falls is dropped with the other work in
flight.
On release of the core reset every partition writes the zero codeword into
every word of its memories (256 cycles) before the head raises
``key_ready``. The configuration that the data plane uses lives in the core
domain, so an AXI reset alone leaves classification running.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 0.840 ns and ``clk_axi`` 1.680 ns (main mode)
   * - ``shift``
     - 1
     - 1
     - both ports carry the 100 MHz scan clock (10 ns)

The kit's SRAM models OR a write into the old word and drive X while idle,
which defeats the init sweep in a four-state simulation (finding R9). Each
SRAM wrapper therefore has its own behavioural model, named as the macro's
model in every simulation. In it a write replaces the word, and the read
data is valid only in the cycle after a read, in which the design registers
it.


Scan
----

Every flip-flop is a scan flip-flop except the asynchronous-clear stages
of the reset synchronizers. Each level has eight chains, and the top joins
chain ``n`` of every level in series, from ``scan_in[n]`` through ``u_head`` and
``u_col0`` to ``u_col3`` and on to ``scan_out[n]``. The top's own
flip-flops are stitched into the same eight chains by location. In RTL the
partitions' ``scan_out`` ports are tied low and ``scan_in`` is unread,
because the chains are stitched in the layout flow after a first global
placement.

Clock gates are ASAP7 ICG cells behind the ``acl_clock_gate`` wrapper, and
``scan_en`` drives the test enable of every one of them, so every gate is
open during shift. ``test_mode`` holds both synchronized resets of the top
released, so that no path runs from a reset pin to the synchronous resets in
any mode, and it bypasses the local reset register in each partition. Chain hops
between partitions join different clock trees and may need hold buffers or
lockup latches.


B-stepping
----------

The B-stepping keeps the A-stepping's RTL, outline, pins, macros and clock
tree, and meets two tighter limits from the package supply-noise review:
10 ps of hold uncertainty at both corners (40 ps on the paths between
``clk`` and ``clk_axi``, with their 30 ps of port skew) and a data
transition limit of 75 ps. Setup is still met at 0.840 ns. The constraints
of each level and mode are read with ``constraints/b_stepping.sdc`` after
them, and the top's with its own file of inter-clock uncertainty as well.

Each level's ECO is a stage on its routed A-stepping database, in a tree of
its own (``build/b``). It reads the A-stepping's extracted wires, repairs
transition and then hold with a margin of 5 ps beyond the raised
uncertainty, legalizes the new and resized cells while every cell that the
repairs left alone stays locked, and routes again only the nets of the
cells that changed. The partitions' ECOs come first, and the top's ECO
times the partitions by their new views. The final stage, the views and
the GDS are then written as for the A-stepping.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - Check
   * - at most 3% of a level's standard cells added or moved, no macro moved
     - ``scripts/check_eco.py`` against the A-stepping's DEF
   * - logic, pins, outline and clock tree unchanged
     - sign-off's ``frozen`` check against the A-stepping's database
   * - equal to the A-stepping's netlist
     - sign-off's equivalence proof, with that netlist as the reference
   * - hold buffers under 10% of the cell area, SLVT at most 35%
     - ``scripts/check_targets.py --hold-limit 10``
   * - every limit of the A-stepping
     - ``signoff/LEVEL_b.toml``, which includes the same limits


Floorplan
---------

The outline is an L. The north-east quarter of the bounding box belongs to
the neighbouring session-table SRAM array, and no cell, pin, wire or
channel of the block lies in it. The partitions stand in two rows of equal
height on either side of one horizontal spine channel. The north row holds
the head and ``u_col0``, and the south row holds the top's own slot under
the head, then ``u_col1`` directly under ``u_col0``, then ``u_col2`` and
``u_col3``. Coordinates are in micrometres from the south-west corner of the
bounding box, as ``flow/top/floorplan.py`` computes them from the
partitions' own outlines.

::

       392.0 +-------------------------------------+
             |  north strip                        |
       378.0 +------------+-+------------+---------+
       key > | u_head FS  | | u_col0 N   | free    |       session-table array
       vrd < | pins v     | | pins v     | strip   |       (not part of the block)
       196.0 +------------+-+------------+---------+--------------------------------+
             |                       spine channel, 11.88 um                       |
       184.1 +------------+-+------------+-+------------+-+------------+
             | top slot   | | u_col1 FS  | | u_col2 FS  | | u_col3 FS  |
             |            | | pins ^     | | pins ^     | | pins ^     |
         0.0 +------------+-+------------+-+------------+-+------------+
           x 0  6.5    79.6 91.6    231.1 242.8   382.3 394.0    533.5 535.7
             south edge: AXI4-Lite, clk_axi, resets and scan under the top slot,
             clk under the gap between u_col1 and u_col2

.. list-table::
   :header-rows: 1
   :widths: 24 16 24 24

   * - Region
     - Orientation
     - Origin (x, y)
     - Size
   * - ``u_head``
     - FS
     - 6.480, 196.044
     - 73.494 x 181.980
   * - ``u_col0``
     - N
     - 91.584, 196.020
     - 139.536 x 181.980
   * - top slot
     -
     - 6.480, 2.160
     - 73.104 x 181.980
   * - ``u_col1``
     - FS
     - 91.584, 2.160
     - 139.536 x 181.980
   * - ``u_col2``
     - FS
     - 242.784, 2.160
     - 139.536 x 181.980
   * - ``u_col3``
     - FS
     - 393.984, 2.160
     - 139.536 x 181.980
   * - spine channel
     -
     - 0, 184.140
     - 535.680 x 11.880
   * - notch (outside)
     -
     - 267.840, 196.020
     - 267.840 x 196.020

Every pin of ``acl_column`` is on its spine edge, because each of its other
edges lies on the block outline in some copy. In the column's own
coordinates this is the south edge, with the spine input near the west
corner, the spine output near the east corner and the table port, clock,
reset and scan pins between them. ``u_col0`` stands upright with its pins
facing the channel from the north. ``u_col1`` to ``u_col3`` are mirrored top
to bottom (FS), which keeps the input at the west corner and turns the pins
to face the channel from the south. The head is mirrored top to bottom as
well, so that its spine, result and table pins face the channel and its key
and verdict pins stay on the block's west edge. Its origin lies 0.024 um
above the channel, which keeps its mirrored M4 pins on the top's tracks.

Every spine hop crosses the channel or runs beside one partition. The head
feeds ``u_col0`` across their common gap. The hop from ``u_col0`` to
``u_col1`` runs west along the channel for the width of one column, from the
output corner of ``u_col0`` to the input corner of ``u_col1`` below it, about
140 um. The hops from ``u_col1`` to ``u_col2`` and from ``u_col2`` to
``u_col3`` cross the channel at their gaps. The result word from ``u_col3``
returns west along the channel to the top's result queue and from there to
the head's result input. The top's table master drives one write bus along
the channel to all five partitions, and their read words join one read bus,
each under its partition's acknowledge, so the table ports take about 80
wires at any cut instead of 80 per partition.

The neighbouring partitions are separated by gaps of at most 12 um: 11.61 um
between the head and ``u_col0`` (whose origin steps in whole sites and M5
tracks), 11.88 um of channel between ``u_col0`` and ``u_col1``, and 11.66 um
between the columns of the south row. The box is as wide as the south row.
The north row ends at x = 231.1 um, west of the quarter line at x =
267.8 um, which leaves a strip of 36.7 um of top rows east of ``u_col0``.
The placement puts the result queue there, halfway along the result
return.

The head's key and verdict pins are on its west edge, which lies on the
block's west edge beside the block's key and verdict pins. Its spine
output, result input, table port, clock, reset and scan pins face the
channel. The block's AXI4-Lite, ``clk_axi``, reset and scan pins are on the
south edge under the top slot. ``clk`` enters on the south edge under the gap
between ``u_col1`` and ``u_col2``, so that its tree reaches the head and
``u_col3`` over about equal distances. From under the top slot its trunk ran
about 600 um to ``u_col3``, and the core registers, which are levelled with
the partitions' own, waited some 570 ps for the clock at SS. No pin is
placed on the notch edges.

In each column the four 256x128 SRAMs stand in two stacks of two (168 um
high) at the west and east edges. The west stack is mirrored so that the
pins of both stacks face the logic between them, with a bank pipe beside
each stack's pins. In the head the memories stand along the east side with
their pins facing west, in three stacks of four: the action memories at the
east edge and the Bloom screens in two stacks to their west, each stack
with a routing gap in front of its pins. The CRC and mask logic sits near
the key pins and the verdict stage near the verdict pins.

The top slot is as wide as the head above it, since ``u_col1`` must stand
under ``u_col0``. It holds the AXI4-Lite slave, the table master and the
reset synchronizers, and its spare area takes decap and the
cells of later ECOs. ``scripts/check_floorplan.py`` reports its width and
how much of it the top's cells fill.

Routing layers
~~~~~~~~~~~~~~

Partitions route up to M6 and the top up to M7. Above a partition the top
therefore has only M7, which runs north to south, and all east-west top
wiring stays in the channels. Pins on north and south edges are on M5, and
pins on west edges on M4.


Power grid
----------

Each partition has its own grid, with rails on the cell rows and straps on
M5 and M6. The M6 straps are the partition's supply pins, and the top's M7
straps meet them. The SRAM supply pins are on M4 and are reached from the
straps above them. The top's grid covers the channels, strips and its own
slot on the same layers and feeds the block from its M7 straps.

The static IR-drop limit of 3% per rail is shared between the levels,
because their drops add: 1.0% inside each partition and 2.0% in the top.
SRAM power for the analysis is 3 mW per 256x128 macro and 1.5 mW per 256x64
or 256x32 macro. Cell power comes from the activity of the workload run.


Sizes and margins
-----------------

Figures in this section rest on the kit's fakeram views, which have one
typical corner only, and are estimates until the layout runs measure them.

Cell counts
~~~~~~~~~~~

The first estimate of the block was about 125,000 placed cells, with 24,000
in each column at 16 contexts. The column needs 20 contexts to sustain
595 Mpps in ``test=worst`` (runs/contexts.rst), and the head and the top's
own logic came out far smaller than planned at the first synthesis. The plan is therefore corrected to 160,000 synthesized cells, and
the placed count of the block is held to 1.5 times the corrected plan
(240,000) by ``scripts/check_targets.py``.

.. list-table::
   :header-rows: 1
   :widths: 22 17 17 22 22

   * - Level
     - First estimate
     - Corrected plan
     - Synthesized
     - Placed
   * - ``acl_column``, each of four
     - 24,000 at 16 contexts
     - 38,400 at 20 contexts
     - 38,331 at 20 with shared walks (29,503 at 16, 23,730 at 11)
     - 46,239 (47,107 in the B-stepping)
   * - ``acl_head``
     - 19,000
     - 4,500
     - 4,417
     - 7,528 (7,562)
   * - ``ormara_acl``, own logic
     - 10,000
     - 2,400
     - 2,351
     - 6,873 (7,028)
   * - block, four columns
     - 125,000
     - 160,000
     - 160,092
     - 199,357 (203,018 in the B-stepping)

The head is far below its estimate because its hash logic forms only the
partial CRC bits that the Bloom screens use (eight bits of each source
partial CRC and two of each destination one), and the top's own logic holds
only the AXI4-Lite slave, the table master and the result return.
Synthesized counts are cells before scan, clock tree and repair buffers
(register keeping on, RVT and LVT at the slow corner). Placed counts are the
routed standard cells without taps, fill and decap, from the layout of
release 1.3. Layout adds repair buffers, hold buffers, the clock tree and the
trees of scan enable and test mode, 21% in the column (39% in release 1.0.1,
runs/cells.rst). The top's placed cells are mostly the repeaters of its
channel hops.

Partition areas
~~~~~~~~~~~~~~~

The cell area is estimated at an average of 0.160 um\ :sup:`2` per cell,
about 11 sites of the 0.054 x 0.270 um ASAP7 site. The macros are
``fakeram_256x128`` at 16.72 x 84.0 um (1,404.5 um\ :sup:`2`),
``fakeram_256x64`` at 16.72 x 42.0 um (702.2 um\ :sup:`2`) and
``fakeram7_256x32`` at 8.36 x 42.0 um (351.1 um\ :sup:`2`).

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 14 16 12

   * - Level
     - Cells (um\ :sup:`2`)
     - Macros (um\ :sup:`2`)
     - Utilization
     - Area (um\ :sup:`2`)
     - Outline (um)
   * - column
     - 24,000 x 0.160 = 3,840
     - 4 x 1,404.5 = 5,618
     - 54%
     - 9,458 / 0.54 = 17,515
     - 96 x 182
   * - head
     - 19,000 x 0.160 = 3,040
     - 8 x 351.1 + 4 x 702.2 = 5,618
     - 52%
     - 8,658 / 0.52 = 16,650
     - 91.5 x 182

The column's 17,515 um\ :sup:`2` give a slot of about 96 x 182 um
(17,472 um\ :sup:`2`, 54.1%). Its height leaves 7 um at each end of the
column's SRAM stacks (168 um), and the head at the same height is
16,650 / 182 = 91.5 um wide. These planned sizes set the first floorplan;
the layout's measured sizes set the present one (Bounding box).

Bounding box
~~~~~~~~~~~~

The plan's first box was sized from the planned counts: six slots of about
96 x 182 um, a north row of ``u_col0`` and ``u_col1``, and 420 x 388 um.
The first layout measured the column at 139.2 x 182.0 um (54% of its
floorplan cells) and the head at 73.5 x 182.0 um (52%), and the same six
slots then made a box of 598.4 x 392.0 um whose top region held 2% of its
area in cells. The rows are therefore regrouped.

The south row sets the width: the west strip (6.48 um), the top slot as
wide as the head (73.1 um), three columns and three gaps, and the core
margin, 535.7 um in all. The north row, the strip, the head, a gap and
``u_col0``, ends at 231.1 um, inside the west half of 267.8 um. With rows of
the same height the spine channel lies on top of the south row, from y =
184.1 to 196.0 um. The channel must lie wholly in the south half (finding
R6), so the south half is 196.0 um high, and a north strip of 14.0 um above
the north row completes the north half. The box is 535.680 x 392.040 um
(210,008 um\ :sup:`2`, against the specification's limit of
215,000 um\ :sup:`2`), and the notch starts at the channel's top edge and
at x = 267.8 um. ``scripts/check_floorplan.py`` holds the layout to these
rules.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 20 48 10

   * - Level
     - Edge
     - Ports
     - Pins
   * - ``ormara_acl``
     - west, y 196 to 378
     - ``key_*``, ``vrd_*``
     - 148
   * - ``ormara_acl``
     - south, under the top slot
     - ``axi_*`` (114), ``clk_axi`` and resets (3), scan (18)
     - 135
   * - ``ormara_acl``
     - south, under the gap between ``u_col1`` and ``u_col2``
     - ``clk``
     - 1
   * - ``acl_head``
     - west
     - ``key_*``, ``vrd_*``
     - 148
   * - ``acl_head``
     - north in its own frame, facing the channel once mirrored
     - ``sp_out_*`` (166), ``res_in_*`` (31), ``tp_*`` (80), clock and
       reset (2), scan (18)
     - 297
   * - ``acl_column``
     - spine edge
     - ``sp_in_*`` (166), ``sp_out_*`` (166), ``tp_*`` (80), clock and
       reset (2), scan (18)
     - 432

At four tracks per pin (0.192 um on M5, 0.192 um on M4), the column's 432
pins take 83 um of its 139.5 um edge, the head's channel edge 57 of 73.5 um,
the west edge 28 of 182 um, and the top's 135 pins under the top slot 26 um of the
73.1 um under the top slot.

Spine channel
~~~~~~~~~~~~~

The technology LEF gives these pitches: M4 0.048 um (horizontal), M5
0.048 um (vertical), M6 0.064 um (horizontal) and M7 0.064 um (vertical).
In the 11.88 um channel, east-west wiring has 247 tracks on M4 and 185 on
M6, 432 in all. M5 and M7 carry the wires that cross the channel and drop
onto the pins. The top's own rows in the channel also give M2, whose 330
tracks the repeaters and their short links use.

Each spine hop carries 166 wires (164 data bits, valid and ready). The
result word carries 31 (29 bits, valid and ready) on each of its two hops.
The table port's write bus carries 46 (write enable, 13 address and 32 data
bits) to every partition, and the read bus 32 back, with a request and an
acknowledge for each partition. Clock, reset, scan enable, test mode and
the eight scan links of each hop add about 20.

.. list-table::
   :header-rows: 1
   :widths: 22 48 14 16

   * - Cut
     - Wires that cross it
     - Wires
     - Global route
   * - x = 86, between ``u_head`` and ``u_col0``
     - head to ``u_col0`` (166), result to the head (31), table buses with
       four requests and acknowledges (86), clock, reset and scan (20)
     - 303
     - 278 nets, 49%
   * - x = 155, over ``u_col0`` and ``u_col1``
     - ``u_col0`` to ``u_col1`` (166), result (31), table buses to
       ``u_col2`` and ``u_col3`` (82), clock, reset and scan (20)
     - 299
     - 397 nets, 69%
   * - x = 225, east corners of ``u_col0`` and ``u_col1``
     - the outputs of ``u_col0`` and ``u_col1`` side by side (up to 332),
       result (31), table buses (82), clock, reset and scan (20)
     - up to 465
     - 423 nets, 74%
   * - x = 237, between ``u_col1`` and ``u_col2``
     - ``u_col1`` to ``u_col2`` (166), result (31), table buses (82),
       clock, reset and scan (20)
     - 299
     - 231 nets, 40%
   * - x = 388, between ``u_col2`` and ``u_col3``
     - ``u_col2`` to ``u_col3`` (166), result (31), table buses to
       ``u_col3`` (80), clock, reset and scan (20)
     - 297
     - 229 nets, 42%

The global route (``flow/top/congestion.py``, which counts the router's
guides at every 5.7 um of the channel on M2, M4 and M6 at an adjustment of
0.25) counts repeater links and the top's short nets as well, so its nets
exceed the wires at the middle cuts. The fullest cut lies at the east
corners of ``u_col0`` and ``u_col1``, where the hop from ``u_col0`` leaves
westward while the hop from ``u_col1`` leaves eastward along the same pin
span. No two hops share a cut anywhere else, and the global route has no
overflow (runs/floorplan.rst).

Walk-step budget
~~~~~~~~~~~~~~~~

Each stage has one 840 ps cycle less 25 ps of uncertainty. The fakeram
Liberty gives a clock-to-output delay of 218 ps and a setup time of 50 ps
(hold 50 ps as well). It has a typical view only, so the constraints derate
it by 10%, to 240 ps. A scan flip-flop (``SDFHx1``) at the slow corner has about
100 ps from clock to output and 35 ps of setup. The 5% OCV derate on the
remaining logic takes another 30 to 35 ps.

.. list-table::
   :header-rows: 1
   :widths: 18 44 18

   * - Stage
     - Fixed part (ps)
     - Left for logic and wire (ps)
   * - read
     - 25 + 240 (SRAM) + 35 (setup)
     - 540
   * - ECC, compare, next candidate, bank select
     - 25 + 100 (clock to output) + 35 (setup)
     - 680 each
   * - issue
     - 25 + 100 (clock to output) + 50 (SRAM setup)
     - 665

After OCV, about 640 ps remain in each logic stage, room for 18 to 22 gate
levels. The read stage has no logic. Its 540 ps are spent on the 128-bit
wire, which stays short because the read register stands beside the macro
pins. The issue stage holds the oldest-first pick over all contexts, the
contexts' address multiplexers and the wire to the macro, and it is the
stage that grows most with ``CONTEXTS``. The 50 ps hold requirement at the SRAM inputs will take hold
buffers on the short issue-to-address paths at every corner.

Port budgets
~~~~~~~~~~~~

Block ports are timed against ``clk`` (key and verdict) and ``clk_axi``
(AXI4-Lite). Partition ports are all registered, so each top-level hop is
one register-to-register cycle.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - Ports
     - Block
     - Head
     - Share left
   * - ``key_valid``, ``key_data`` (in)
     - 340 ps
     - 390 ps
     - 50 ps of top wire, 840 - 390 - 25 = 425 ps inside the head
   * - ``key_ready`` (out)
     - 340 ps
     - 400 ps
     - 60 ps for the top's reset gate and wire, 415 ps inside the head
   * - ``vrd_ready`` (in)
     - 420 ps
     - 450 ps
     - 30 ps of top wire, 365 ps to the verdict register's load enable
   * - ``vrd_valid``, ``vrd_data`` (out)
     - 420 ps
     - 480 ps
     - 60 ps for the top's reset gate and wire, 335 ps inside the head
   * - ``axi_*`` (both ways)
     - 760 ps
     -
     - 1,680 - 760 - 25 = 895 ps inside the top

The spine, result and table ports of both partitions have 550 ps of input
and output delay. Each side thus keeps 840 - 550 = 290 ps,
and the channel wire gets 840 - 2 x 290 - 25 = 235 ps. Three spine hops
cross a gap and run some tens of micrometres. The hop from ``u_col0`` to
``u_col1`` runs about 140 um along the channel, which two or three
repeaters on M4 or M6 cover in well under 235 ps. Where a top register is
one end of a hop (the result queue and the table master), the top has
840 - 290 - 25 = 525 ps for its wire: up to about 290 um from ``u_col3`` to
the result queue, and about 450 um from the table master to ``u_col3`` and
back on the read bus. The synchronized reset reaches each partition's
``rst_n`` with the same 550 ps input delay.

IR split
~~~~~~~~

Static IR drop is analysed at the typical corner, whose supply is 0.70 V.
The 3% per rail is 21 mV, of which a partition may use 1.0% (7 mV) between
its M6 pins and its cells, and the top 2.0% (14 mV) between its own pins and
the partitions' pins. A cell in a partition then sees at most 21 mV. The
macros draw 4 x 3 = 12 mW (17 mA) in a column, 12 x 1.5 = 18 mW (26 mA) in
the head and 66 mW (94 mA) in the block. The top carries the current of
every partition, which is why it has the larger share.


B-stepping ECO
--------------

The A-stepping signs off with the figures above. The B-stepping raises the
hold uncertainty to 10 ps at both corners and cuts the data transition
limit to 75 ps, with setup still met at the same clock. RTL, outline, pins,
macros and clock tree stay frozen. Cells may be resized, swapped in
threshold voltage or added, with at most 3% of a level's standard cells
added or moved, at most 35% SLVT and hold buffers under 10% of the cell
area. Each level gets an ECO script on its routed database, proved
equivalent to the base netlist and signed off again.
