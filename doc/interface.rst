Ormara-ACL interface specification
==================================

Ormara-ACL takes 80-bit keys on a valid/ready port and returns a 64-bit
verdict for each on a second valid/ready port, both on the core clock
``clk``. Its tables are loaded and read through a 32-bit AXI4-Lite slave on
``clk_axi``, by commands that the top's table master carries out over the
table port of each partition. The two hardened partitions, ``acl_head`` and
``acl_column``, have port sets of their own, which are specified here as
well because each is signed off at its own boundary.


Block ports
-----------

Budgets are the maximum input and output delays outside the boundary,
counted from the clock's mean arrival at the registers. The minimum delays
are zero. Edges refer to the L outline described in the *Ormara-ACL block
specification*, section "Floorplan".

.. list-table:: ``ormara_acl``
   :header-rows: 1
   :widths: 16 6 7 10 7 17 37

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Description
   * - ``clk``
     - in
     - 1
     -
     - south
     -
     - core clock, 0.840 ns
   * - ``clk_axi``
     - in
     - 1
     -
     - south
     -
     - AXI clock, 1.680 ns, rising with every other rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - none
     - south
     - asynchronous, bounded at 0.840 ns
     - core reset, active low
   * - ``rst_axi_n``
     - in
     - 1
     - none
     - south
     - asynchronous, bounded at 0.840 ns
     - AXI reset, active low
   * - ``key_valid``
     - in
     - 1
     - ``clk``
     - west
     - input 340 ps
     - a key is offered
   * - ``key_ready``
     - out
     - 1
     - ``clk``
     - west
     - output 340 ps
     - the block can take a key
   * - ``key_data``
     - in
     - 80
     - ``clk``
     - west
     - input 340 ps
     - key, see "Key"
   * - ``vrd_valid``
     - out
     - 1
     - ``clk``
     - west
     - output 420 ps
     - a verdict is offered
   * - ``vrd_ready``
     - in
     - 1
     - ``clk``
     - west
     - input 420 ps
     - the receiver can take a verdict
   * - ``vrd_data``
     - out
     - 64
     - ``clk``
     - west
     - output 420 ps
     - verdict, see "Verdict"
   * - ``axi_awvalid``
     - in
     - 1
     - ``clk_axi``
     - south
     - input 760 ps
     - write address valid
   * - ``axi_awready``
     - out
     - 1
     - ``clk_axi``
     - south
     - output 760 ps
     - write address ready
   * - ``axi_awaddr``
     - in
     - 16
     - ``clk_axi``
     - south
     - input 760 ps
     - write byte address
   * - ``axi_wvalid``
     - in
     - 1
     - ``clk_axi``
     - south
     - input 760 ps
     - write data valid
   * - ``axi_wready``
     - out
     - 1
     - ``clk_axi``
     - south
     - output 760 ps
     - write data ready
   * - ``axi_wdata``
     - in
     - 32
     - ``clk_axi``
     - south
     - input 760 ps
     - write data
   * - ``axi_wstrb``
     - in
     - 4
     - ``clk_axi``
     - south
     - input 760 ps
     - write byte enables
   * - ``axi_bvalid``
     - out
     - 1
     - ``clk_axi``
     - south
     - output 760 ps
     - write response valid
   * - ``axi_bready``
     - in
     - 1
     - ``clk_axi``
     - south
     - input 760 ps
     - write response ready
   * - ``axi_bresp``
     - out
     - 2
     - ``clk_axi``
     - south
     - output 760 ps
     - OKAY (00) or SLVERR (10)
   * - ``axi_arvalid``
     - in
     - 1
     - ``clk_axi``
     - south
     - input 760 ps
     - read address valid
   * - ``axi_arready``
     - out
     - 1
     - ``clk_axi``
     - south
     - output 760 ps
     - read address ready
   * - ``axi_araddr``
     - in
     - 16
     - ``clk_axi``
     - south
     - input 760 ps
     - read byte address
   * - ``axi_rvalid``
     - out
     - 1
     - ``clk_axi``
     - south
     - output 760 ps
     - read data valid
   * - ``axi_rready``
     - in
     - 1
     - ``clk_axi``
     - south
     - input 760 ps
     - read data ready
   * - ``axi_rdata``
     - out
     - 32
     - ``clk_axi``
     - south
     - output 760 ps
     - read data
   * - ``axi_rresp``
     - out
     - 2
     - ``clk_axi``
     - south
     - output 760 ps
     - always OKAY (00)
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - constant in each mode
     - scan shift enable, and test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - constant in each mode
     - holds both synchronized resets released
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - south
     - input 420 ps
     - scan chain inputs, chain ``n`` on bit ``n``
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - south
     - output 420 ps
     - scan chain outputs

Clock alignment
~~~~~~~~~~~~~~~

The chip divides ``clk`` by two outside the block and brings the result in
on ``clk_axi``. Each rising edge of ``clk_axi`` must reach its port within
30 ps of the ``clk`` edge that it coincides with, early or late, in both
modes. The constraints add these 30 ps to the clock uncertainty of every
path between the two clocks, in both directions (55 ps for setup, 35 ps for
hold), because a port-level timing view shows none of these paths to the
integrator.

Modes
~~~~~

In mode ``func``, ``scan_en`` and ``test_mode`` are 0, and the reset inputs
are asynchronous. The constraints bound their wires with a maximum delay of
one core cycle rather than excluding them. In mode ``shift`` both
``scan_en`` and ``test_mode`` are 1, and ``clk`` and ``clk_axi`` carry the
100 MHz scan clock, timed as two clocks of one waveform so that the skew
between the ports can be set. Every other budget applies against the scan
clock of the port's own domain (the AXI ports and ``rst_axi_n`` against
``clk_axi``), with 420 ps of input delay on the resets, which then come
straight from the pins.

Drive and load
~~~~~~~~~~~~~~

At every level (``ormara_acl``, ``acl_head`` and ``acl_column``) and in
every mode, each input port, clocks included, is driven by
``set_driving_cell BUFx4_ASAP7_75t_R`` and each output port carries
``set_load`` of 4 fF.


Keys and verdicts
-----------------

Key
~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ``key_data`` bits
     - Field
     - Description
   * - 79:64
     - tag
     - returned unchanged in the verdict
   * - 63:32
     - source
     - IPv4 source address
   * - 31:0
     - destination
     - IPv4 destination address

Verdict
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ``vrd_data`` bits
     - Field
     - Description
   * - 63:48
     - tag
     - tag of the key
   * - 47:16
     - action
     - action of the best rule, or the default action when hit is 0
   * - 15:5
     - rule
     - best rule number, 0 when hit is 0
   * - 4
     - hit
     - the walk found a best rule
   * - 3
     - error
     - the walk read a word with an uncorrectable error
   * - 2:0
     -
     - zero

Handshakes
~~~~~~~~~~

A key or verdict is transferred at a rising edge of ``clk`` at which valid
and ready are both high. The sender asserts valid without waiting for ready,
and then holds valid and data unchanged until the transfer. The block keeps
this rule on the verdict port and expects it on the key port.

``key_ready`` comes from a register and does not depend on ``key_valid`` in
the same cycle. A two-entry skid buffer behind it takes the keys that arrive
in the cycle after the intake fills.

``vrd_valid`` and ``vrd_data`` come from the verdict register slice. In a
cycle in which ``vrd_ready`` is high the slice loads the next verdict, if
there is one, so verdicts can leave in consecutive cycles. ``vrd_ready``
reaches the register's load enable directly and never an output in the same
cycle.

Every key that is transferred gets exactly one verdict, unless a core reset
intervenes. Verdicts can leave in another order than their keys, and the
order is free. The tag is the only link between a key and its verdict, and
the block does not interpret it, so a sender that needs to match verdicts
must keep tags unique among the keys in flight. ``vrd_ready`` may stay low
for any number of cycles. The block then fills its queues and lowers
``key_ready``, and no key or verdict is lost or repeated.

A verdict leaves within 220r + 60 cycles with ``vrd_ready`` high after its
key is taken, plus one cycle for each table access in that time, where r
is the most probe reads (second-slot reads included) that a key in flight
makes in one column. With no key over four reads in a column the bound is
940 cycles. Later keys can pass a key, but only within this bound, which
the specification derives.

Classification result
~~~~~~~~~~~~~~~~~~~~~

The verdict of a key follows from the table contents by the walk below. The
formats and hashes it uses are given under "Table formats".

#. The head reads the eight Bloom screens for the key and forms the 64-bit
   candidate mask. Only candidate tuples are probed.
#. The walk starts at ``(s, d) = (0, 7)`` with no best rule and the error
   flag clear. Entering column ``s`` at row ``d``, it probes the nearest
   candidate at or below ``d`` in column ``s``. If there is none, the walk
   is done.
#. A probe reads the first slot. If that word holds a matching entry, the
   probe hits. Otherwise, if the word's hint flag is set, the second slot is
   read, and a matching entry there is a hit. Anything else is a miss.
#. An entry matches when it is valid, its tuple number equals ``8s + d`` and
   its key equals the source masked to class ``s`` and the destination
   masked to class ``d``. The rule and marker flags do not take part.
#. On every hit whose entry has best valid set, the walk keeps the lower of
   its best rule and the entry's best rule.
#. After a hit at ``(s, d)`` the walk is done if ``s`` is 7. Otherwise it
   moves to the nearest candidate at or below ``d`` in column ``s+1``, and
   is done if there is none. After a miss it moves to the nearest candidate
   below ``d`` in column ``s``, and is done if there is none.
#. A word with a corrected single-bit error is used as corrected. A word
   with an uncorrectable error counts as a miss, its hint flag is not used,
   and the walk's error flag is set.
#. When the walk is done with a best rule, the verdict has hit 1, that rule
   number and its action. Without one it has hit 0, rule 0 and the default
   action. The error flag is the walk's.

For tables that the control plane compiled from a rule set, the verdict's
rule is the lowest-numbered placed rule whose source and destination
prefixes contain the key's addresses.


AXI4-Lite register map
----------------------

Transfers
~~~~~~~~~

The slave decodes byte addresses on ``axi_awaddr[15:2]`` and
``axi_araddr[15:2]``, and ignores bits 1:0. It serves one transaction at a
time. The AW and W channels of a write may arrive in either order or in
one cycle, and the B response follows once both have been accepted. A read
returns its R response after AR has been accepted. When a write and a read
arrive together at an idle slave, AR may be accepted in the same cycle as AW
or W, but the write is served first and the R response follows the write's
B handshake. While a write or read is in progress, no new AW, W or AR is
accepted. The next AW, W or AR is accepted at the earliest in the cycle
after the B or R handshake.

Byte enables apply to ``CMD_DATA0`` to ``CMD_DATA3`` and ``CMD_ADDR``. A
write to ``CMD_GO`` starts a command whatever its byte enables, and bit 0
of ``axi_wdata`` selects write or read. Writes to read-only and unmapped addresses are
ignored, and reads of write-only and unmapped addresses return 0. Every
response is OKAY except the SLVERR cases of ``CMD_GO``.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4F41434C
     - block identifier
   * - 0x0004
     - ``STATUS``
     - RO
     -
     - [0] core ready, set when the core is out of reset and its init sweep
       has ended. [1] a table command is outstanding. Other bits 0.
   * - 0x0010
     - ``CMD_DATA0``
     - RW
     - 0
     - command data, lane 0
   * - 0x0014
     - ``CMD_DATA1``
     - RW
     - 0
     - command data, lane 1
   * - 0x0018
     - ``CMD_DATA2``
     - RW
     - 0
     - command data, lane 2
   * - 0x001C
     - ``CMD_DATA3``
     - RW
     - 0
     - command data, lane 3
   * - 0x0020
     - ``CMD_ADDR``
     - RW
     - 0
     - [12:0] local address, [18:16] target (0 ``u_head``, 1 to 4
       ``u_col0`` to ``u_col3``). Other bits 0.
   * - 0x0024
     - ``CMD_GO``
     - WO
     -
     - [0] 1 for a write command, 0 for a read command
   * - 0x0030
     - ``CMD_RDATA0``
     - RO
     - 0 (core)
     - lane 0 returned by the last read command
   * - 0x0034
     - ``CMD_RDATA1``
     - RO
     - 0 (core)
     - lane 1 returned by the last read command
   * - 0x0038
     - ``CMD_RDATA2``
     - RO
     - 0 (core)
     - lane 2 returned by the last read command
   * - 0x003C
     - ``CMD_RDATA3``
     - RO
     - 0 (core)
     - lane 3 returned by the last read command

``CMD_DATA0`` to ``CMD_DATA3`` and ``CMD_ADDR`` are reset by the AXI reset.
``CMD_RDATA0`` to ``CMD_RDATA3`` are held in the core domain, so they are
reset by the core reset and keep their values through an AXI reset.
``STATUS[1]`` reads 0 in every read that completes, because the slave
accepts no access while a command is outstanding.

Table commands
~~~~~~~~~~~~~~

A command writes or reads one table location of one partition. Software
writes the data lanes (for a write) and ``CMD_ADDR``, and then writes
``CMD_GO``. The B response of that write is sent when the command ends,
OKAY or SLVERR. A read command fills ``CMD_RDATA0`` onward before its B
response, and leaves the other ``CMD_RDATA`` lanes as they were.

The local address decides how many lanes the command moves. Each lane is one
table-port transfer, issued in lane order, each after the acknowledge of the
one before.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 56

   * - Target
     - Local address
     - Lanes
     - Transfers
   * - 0, head
     - 0x0000 to 0x07FF, Bloom word
     - 1
     - lane 0 at the address
   * - 0, head
     - 0x0800 to 0x0FFF, action
     - 2
     - lane 0 at ``{2'b01, rule[10:1], 1'b0}``, then lane 1 at
       ``{2'b01, rule[10:1], 1'b1}``. ``CMD_ADDR[0]`` is ignored.
   * - 0, head
     - 0x1000 to 0x1FFF, register
     - 1
     - lane 0 at the address
   * - 1 to 4, column
     - 0x0000 to 0x0FFF, entry
     - 4
     - lanes 0 to 3 at ``{1'b0, bank, word, lane}``. ``CMD_ADDR[1:0]`` is
       ignored.
   * - 1 to 4, column
     - 0x1000 to 0x1FFF, register
     - 1
     - lane 0 at the address
   * - 5 to 7
     - any
     - 0
     - none. The command ends OKAY and ``CMD_RDATA`` is unchanged.

A command ends with SLVERR in these cases:

* ``CMD_GO`` is written while the core is in reset or in its init sweep
  (``STATUS[0]`` is 0), whatever the target. The command is not handed
  over. Core ready is sampled at the ``clk_axi`` edge after the slave holds
  both AW and W of the ``CMD_GO`` write, and ``STATUS[0]`` at the edge that
  loads a read's data.
* The core's reset asserts while the command is outstanding. The SLVERR
  response is sent as soon as the slave sees core ready fall, even while
  ``rst_n`` is still asserted. Core ready falls at the first rising edge of
  ``clk`` after the synchronized core reset asserts, and the SLVERR
  response is raised at the first rising edge of ``clk_axi`` after that
  edge. The core reset clears ``CMD_RDATA``, and the init sweep clears
  whatever part of the command was written.

Command hand-over
~~~~~~~~~~~~~~~~~

The slave runs on ``clk_axi`` and the table master on ``clk``. The two are
timed as one synchronous pair, and the hand-over has no synchronizer.

* The core domain shows a ``busy`` level and ``core_tag``, the one-bit tag
  of the last command it took. The AXI domain holds the staged command and
  ``issue_tag``.
* The AXI side issues a command by toggling ``issue_tag``, only while
  ``busy`` is low and the core is ready.
* The core takes a command when ``issue_tag`` differs from ``core_tag``,
  ``busy`` is low and the core is ready. It copies the command, sets
  ``busy`` (for targets 0 to 4) and sets ``core_tag`` to ``issue_tag``.
* When the last transfer is acknowledged, the core clears ``busy`` with the
  read lanes registered in ``CMD_RDATA``. The AXI side ends the command
  when ``busy`` is low and ``core_tag`` equals ``issue_tag``, and ends it
  with SLVERR when the core stops being ready while it is outstanding.
* While the AXI domain is in reset, or the core is not ready,
  ``issue_tag`` follows ``core_tag``, so no command is issued by accident.
  A command whose tag was toggled before an AXI reset asserted is taken by
  the core and completes.
* After an AXI reset, ``axi_awready`` and ``axi_arready`` stay low until
  ``busy`` is low.
* A core reset clears ``busy`` and ``core_tag``.


Local address maps
------------------

Head
~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - ``tp_addr``
     - Access
     - Meaning
   * - ``{2'b00, screen[2:0], word[7:0]}``
     - RW
     - Bloom word ``word`` of screen ``screen`` (source class)
   * - ``{2'b01, rule[10:0]}``
     - RW
     - action of ``rule``: memory ``rule[10:9]``, word ``rule[8:1]``, half
       ``rule[0]``
   * - 0x1000
     - RW
     - default action, reset to 0
   * - any other
     -
     - reads 0, writes ignored

Every table access of the head takes its memory in the cycle after the
request is registered. A Bloom access holds the key intake for that cycle,
and an action access holds the verdict stage if the verdict stage needs the
same memory. A Bloom write writes the whole 32-bit word. The write of an action's half 0
is staged, and the write of half 1 writes the whole 64-bit word, half 1 from
this transfer and half 0 from the stage. The stage keeps its value until the
next write of a half 0. Table commands always write both halves, half 0
first. A read returns one half, read from the memory.

Column
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - ``tp_addr``
     - Access
     - Meaning
   * - ``{1'b0, bank[1:0], word[7:0], lane[1:0]}``
     - RW
     - entry lane, bits ``32*lane+31`` to ``32*lane`` of the 128-bit word
   * - 0x1000 ``CORRECTED_COUNT``
     - RO, write clears
     - probe reads that found and corrected a single-bit error
   * - 0x1001 ``UNCORRECTABLE_COUNT``
     - RO, write clears
     - probe reads that found an uncorrectable error
   * - 0x1002 ``ERROR_CAPTURE``
     - RO, write clears
     - first uncorrectable error since the last clear (of several in one
       cycle, the lowest bank's): [31] valid, [9:8] bank, [7:0] word.
       Other bits 0.
   * - 0x1003 ``CONTROL``
     - RW
     - [0] raw write. Other bits 0.
   * - 0x1004 ``PROBE_COUNT``
     - RO, write clears
     - probe reads issued, second-slot reads included. A walk that shares
       another walk's probes adds none.
   * - 0x1005 ``WALK_COUNT``
     - RO, write clears
     - walks that took a context
   * - any other 0x1xxx
     -
     - reads 0, writes ignored

All registers reset to 0 with the core. Counters saturate at 0xFFFFFFFF.
The error counters count probe reads only, each read once, so a word that
is read by several walks counts once for each read. Table-port reads do not
decode and do not count. A write of any value clears a counter or the
capture. When a clear and a counted event fall in one cycle, the clear wins
and the event is not counted or captured.

Writes of lanes 0, 1 and 2 are staged. The write of lane 3 writes the whole
128-bit word: data bits 119:96 from ``lane3[23:0]``, data bits 95:0 from the
staged lanes, and bits 127:120 from the encoder. With ``CONTROL[0]`` set,
bits 127:120 are taken unchanged from ``lane3[31:24]`` instead, for error
injection. A read returns the lane of the stored word as it is, with the
check bits in the top byte of lane 3.

An entry write or read waits for a cycle in which no probe is issued to its
bank. After 4 cycles of waiting, the bank is withheld from issue for one
cycle, so the access is never held longer, whatever flow of probes the bank
sees. With ``tp_ack`` within 32 cycles of ``tp_req``, an entry command of
four lanes ends with its B response within 96 ``clk_axi`` cycles of the
``CMD_GO`` write, hand-over and response included.


Table formats
-------------

Classes, hashes and slots
~~~~~~~~~~~~~~~~~~~~~~~~~

Class ``c`` (0 to 7) has length ``L(c) = 4(c+1)``, and ``mask(c)`` has the
top ``L(c)`` bits of 32 set (class 0 0xF0000000, class 7 0xFFFFFFFF). The
control plane expands a prefix of length ``l`` to class
``ceil(l/4) - 1``, with length 0 in class 0. Tuple ``(s, d)`` has the tuple
number ``t = 8s + d`` (``{s[2:0], d[2:0]}``), which is also its bit in the
candidate mask.

The CRC is CRC-32 with polynomial 0x04C11DB7, not reflected, initial value
0 and no final inversion. Bits are taken from the most significant end of
the message. For each bit ``b``, ``fb = crc[31] ^ b``, ``crc`` is shifted
left by one and, when ``fb`` is 1, XORed with the polynomial. Over the
bytes of "123456789" it gives 0x89A1897F.

* Tuple hash: ``H(s,d) = CRC({src & mask(s), dst & mask(d)})`` over 64
  bits, source in bits 63:32.
* Source partial ``P(s) = CRC({src & mask(s), 32'h0})`` and destination
  partial ``D(d) = CRC({32'h0, dst & mask(d)})``, with
  ``H(s,d) = P(s) ^ D(d)``.
* Column ``k`` serves source classes ``2k`` and ``2k+1``. The local tuple
  number is ``lt = {s[0], d[2:0]}``.
* ``slot1 = H[9:0] ^ (lt << 6)`` and ``slot2 = H[19:10] ^ (lt << 6)``. Bits
  9:8 of a slot are the bank and bits 7:0 the word.

Bloom word
~~~~~~~~~~

Screen ``s`` (one per source class, 256 words of 32 bits) is read at
``P(s)[31:24]``. Bits ``4d+3`` to ``4d`` of the word belong to destination
class ``d``, and bit ``4d + D(d)[31:30]`` is candidate mask bit ``8s + d``.
The control plane sets that bit for every entry, rule or marker, of tuple
``(s, d)``.

Table entry
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 0
     - valid
   * - 1
     - rule flag
   * - 2
     - marker flag
   * - 3
     - hint flag, set when an entry whose first slot is this word lives in
       its second slot
   * - 9:4
     - tuple number ``t = {s, d}``
   * - 41:10
     - destination, masked to class ``d``
   * - 73:42
     - source, masked to class ``s``
   * - 74
     - best valid
   * - 85:75
     - best rule
   * - 119:86
     - reserved, zero
   * - 126:120
     - Hamming check bits ``c[6:0]``
   * - 127
     - overall parity

The code is a (128,120) SEC-DED code. Data bit ``i`` (0 to 119) takes the
``i``-th of the Hamming positions 1 to 127 that are not powers of two, in
increasing order (3, 5, 6, 7, 9, 10 and so on up to 127). Check bit ``c[j]``
is the XOR of the data bits whose position has bit ``j`` set, and bit 127 is
the XOR of bits 126 to 0.

To decode, the syndrome ``S`` (7 bits) is the check bits recomputed from the
data XOR the stored check bits, and ``P`` is the XOR of all 128 bits.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Syndrome and parity
     - Outcome
   * - ``S = 0``, ``P = 0``
     - clean
   * - ``P = 1``, ``S = 0``
     - single error in bit 127, corrected
   * - ``P = 1``, ``S`` a power of two
     - single error in a check bit, corrected
   * - ``P = 1``, other ``S``
     - single error in the data bit at position ``S``, corrected
   * - ``S`` not 0, ``P = 0``
     - uncorrectable

The all-zero word is a codeword and stands for an invalid entry without
hint.

Action word
~~~~~~~~~~~

Action memory ``rule[10:9]`` holds the actions of 512 rules in 256 words of
64 bits. Word ``rule[8:1]`` holds the action of the even rule in bits 31:0
(half 0) and of the odd rule in bits 63:32 (half 1).

Example
~~~~~~~

Rule 42 matches source 192.168.1.0/24 and destination 10.0.0.5/32, and no
other rule covers it. Its entry lies in tuple (5, 7), which is in
``u_col2``. The key's addresses are 192.168.1.7 and 10.0.0.5.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - ``src``, ``dst``
     - 0xC0A80107, 0x0A000005
   * - ``P(5)``, ``D(7)``, ``H(5,7)``
     - 0x4A059BA5, 0x5235DBB8, 0x1830401D
   * - ``lt``, ``slot1``, ``slot2``
     - 15, 0x3DD (bank 3, word 0xDD), 0x3D0 (bank 3, word 0xD0)
   * - Bloom screen 5
     - word 0x4A, bit 29
   * - entry lanes 0 to 3
     - 0x000016F3, 0xA0040028, 0x00015702, 0xEC000000
   * - entry write command
     - ``CMD_DATA0`` to ``CMD_DATA2`` as lanes 0 to 2, ``CMD_DATA3`` 0,
       ``CMD_ADDR`` 0x00030F74, ``CMD_GO`` 1
   * - syndrome after flipping data bit 10
     - ``S`` = 15, ``P`` = 1
   * - ``P(0)``, ``P(1)``
     - both 0xC7E0F171
   * - ``slot1`` of its markers at (0, 7) and (1, 7)
     - 0x309 and 0x109

The source 192 masked to 4 bits and to 8 bits is the same word, so the two
markers in ``u_col0`` have one hash. The local tuple number keeps them in
different slots.


Partition ports
---------------

Every partition port except ``clk``, ``rst_n``, ``scan_en``,
``test_mode``, ``scan_in`` and ``scan_out`` is registered inside the
partition. An input goes straight into a flip-flop, and an output comes
straight from one. The one exception is the head's ``vrd_ready``, which
drives the load enable of the verdict output register and the pop of the
queue behind it. In RTL ``scan_out`` is tied low and ``scan_in`` is unread,
because the chains are stitched in the layout flow.

.. list-table:: ``acl_head``
   :header-rows: 1
   :widths: 18 6 7 8 8 16 37

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Description
   * - ``clk``
     - in
     - 1
     -
     - north
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - north
     - input 550 ps
     - synchronized core reset, active low
   * - ``key_valid``
     - in
     - 1
     - ``clk``
     - west
     - input 390 ps
     - as the block's
   * - ``key_ready``
     - out
     - 1
     - ``clk``
     - west
     - output 400 ps
     - as the block's, before the top's reset gate
   * - ``key_data``
     - in
     - 80
     - ``clk``
     - west
     - input 390 ps
     - as the block's
   * - ``vrd_valid``
     - out
     - 1
     - ``clk``
     - west
     - output 480 ps
     - as the block's, before the top's reset gate
   * - ``vrd_ready``
     - in
     - 1
     - ``clk``
     - west
     - input 450 ps
     - as the block's
   * - ``vrd_data``
     - out
     - 64
     - ``clk``
     - west
     - output 480 ps
     - as the block's
   * - ``sp_out_valid``
     - out
     - 1
     - ``clk``
     - north
     - output 550 ps
     - spine word to ``u_col0`` valid
   * - ``sp_out_ready``
     - in
     - 1
     - ``clk``
     - north
     - input 550 ps
     - ``u_col0`` has room for four words
   * - ``sp_out_data``
     - out
     - 164
     - ``clk``
     - north
     - output 550 ps
     - spine word
   * - ``res_in_valid``
     - in
     - 1
     - ``clk``
     - north
     - input 550 ps
     - result word valid
   * - ``res_in_ready``
     - out
     - 1
     - ``clk``
     - north
     - output 550 ps
     - the head has room for four result words
   * - ``res_in_data``
     - in
     - 29
     - ``clk``
     - north
     - input 550 ps
     - result word
   * - ``tp_req``
     - in
     - 1
     - ``clk``
     - north
     - input 550 ps
     - table request, one-cycle pulse
   * - ``tp_we``
     - in
     - 1
     - ``clk``
     - north
     - input 550 ps
     - write request
   * - ``tp_addr``
     - in
     - 13
     - ``clk``
     - north
     - input 550 ps
     - local address
   * - ``tp_wdata``
     - in
     - 32
     - ``clk``
     - north
     - input 550 ps
     - write data
   * - ``tp_ack``
     - out
     - 1
     - ``clk``
     - north
     - output 550 ps
     - acknowledge, one-cycle pulse
   * - ``tp_rdata``
     - out
     - 32
     - ``clk``
     - north
     - output 550 ps
     - read data, valid with ``tp_ack``
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - constant in each mode
     - as the block's
   * - ``test_mode``
     - in
     - 1
     -
     - north
     - constant in each mode
     - bypasses the local reset register
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - north
     - input 550 ps
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - north
     - output 550 ps
     - scan chain outputs

.. list-table:: ``acl_column``
   :header-rows: 1
   :widths: 18 6 7 8 10 16 35

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Description
   * - ``clk``
     - in
     - 1
     -
     - spine
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - spine
     - input 550 ps
     - synchronized core reset, active low
   * - ``sp_in_valid``
     - in
     - 1
     - ``clk``
     - spine, west
     - input 550 ps
     - incoming spine word valid
   * - ``sp_in_ready``
     - out
     - 1
     - ``clk``
     - spine, west
     - output 550 ps
     - room for four spine words
   * - ``sp_in_data``
     - in
     - 164
     - ``clk``
     - spine, west
     - input 550 ps
     - incoming spine word
   * - ``sp_out_valid``
     - out
     - 1
     - ``clk``
     - spine, east
     - output 550 ps
     - outgoing spine word valid
   * - ``sp_out_ready``
     - in
     - 1
     - ``clk``
     - spine, east
     - input 550 ps
     - the receiver has room for four words
   * - ``sp_out_data``
     - out
     - 164
     - ``clk``
     - spine, east
     - output 550 ps
     - outgoing spine word
   * - ``tp_req``
     - in
     - 1
     - ``clk``
     - spine
     - input 550 ps
     - table request, one-cycle pulse
   * - ``tp_we``
     - in
     - 1
     - ``clk``
     - spine
     - input 550 ps
     - write request
   * - ``tp_addr``
     - in
     - 13
     - ``clk``
     - spine
     - input 550 ps
     - local address
   * - ``tp_wdata``
     - in
     - 32
     - ``clk``
     - spine
     - input 550 ps
     - write data
   * - ``tp_ack``
     - out
     - 1
     - ``clk``
     - spine
     - output 550 ps
     - acknowledge, one-cycle pulse
   * - ``tp_rdata``
     - out
     - 32
     - ``clk``
     - spine
     - output 550 ps
     - read data, valid with ``tp_ack``
   * - ``scan_en``
     - in
     - 1
     -
     - spine
     - constant in each mode
     - as the block's
   * - ``test_mode``
     - in
     - 1
     -
     - spine
     - constant in each mode
     - bypasses the local reset register
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - spine
     - input 550 ps
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - spine
     - output 550 ps
     - scan chain outputs

Every column pin is on its spine edge, which is the south edge in the
column's own coordinates. The spine input is near the west corner and the
spine output near the east corner. The top connects ``u_head.sp_out`` to
``u_col0.sp_in``, each column's ``sp_out`` to the next one's ``sp_in``, and
``u_col3.sp_out`` to the result queue in the top, which feeds
``u_head.res_in``.

Spine word
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 79:0
     - key, as ``key_data``
   * - 143:80
     - candidate mask, bit ``8s + d``
   * - 146:144
     - ``s``, the source class at which the walk continues
   * - 149:147
     - ``d``, the row from which the column searches, at or below ``d``
   * - 150
     - done
   * - 151
     - best valid
   * - 162:152
     - best rule
   * - 163
     - error

The head sends ``s = 0``, ``d = 7``, done, best and error 0. A column
``k`` receives words that are done or have ``s = 2k``. It walks the latter
and passes the former on through its bypass queue. A done word has ``s``
and ``d`` zero. Every word that leaves ``u_col3`` is done.

Result word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 15:0
     - tag
   * - 16
     - best valid
   * - 27:17
     - best rule
   * - 28
     - error

Spine and result handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each hop between partitions, and between a partition and the top's result
queue, has registers at both ends: the sender's output register and its
registered copy of ready, and the receiver's input register and its
registered ready output.

* The sender drives valid and data from its output register, which loads a
  new word only when its registered copy of ready is high or the register
  is empty. Valid is held until the word is taken.
* A word is taken in a cycle in which the sender's output register is valid
  and its registered copy of ready is high.
* Because of the two register stages each way, ready means room for four
  more words. The receiver drives ready high only while its queue has at
  least four free entries beyond every word already accepted or possibly in
  flight. The rule ``ready_next = (free entries after this cycle's enqueue
  and dequeue, counting the input register's word) >= 5`` meets this.
* No receiver queue ever overflows, and the testbench asserts it.

The top's result queue keeps the 29 bits of the result word. It is the
receiver of ``u_col3.sp_out`` and the sender to ``u_head.res_in``, both
under these rules.

Table port
~~~~~~~~~~

The top's table master is the only user of the ``tp_`` ports, and it has at
most one request outstanding in the whole block.

* The master raises ``tp_req`` for one cycle, with ``tp_we``, ``tp_addr``
  and ``tp_wdata`` valid in that cycle.
* The partition answers every request with exactly one ``tp_ack`` pulse of
  one cycle, some cycles later. ``tp_rdata`` is valid with ``tp_ack``, and
  is zero for a write.
* The acknowledge of a write follows the write into the memory or register.
* Outside the init sweep, ``tp_ack`` follows ``tp_req`` within 32 cycles.
  During its sweep a partition holds ``tp_ack`` back.


Resets
------

``rst_n`` and ``rst_axi_n`` are asserted asynchronously. Each is captured
by a two-stage synchronizer in the top whose stages have an asynchronous
clear, and its output passes through two plain flip-flops of the same clock.
The synchronized reset therefore asserts at the second rising edge of its
own clock after the pin falls and releases at the fourth rising edge after
the pin rises, and every register of the domain sees both at a clock edge.
A pulse on the pin shorter than a cycle still resets the domain. With
``test_mode`` at 1 both stay released, whatever the pins do.

``key_ready`` and ``vrd_valid`` are gated by the synchronized core reset, and
``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready`` and
``axi_rvalid`` by the synchronized AXI reset. A handshake can still complete
at the first and second rising edges after the pin falls. Its key or
transfer is then dropped with the rest of the work in flight, as if it had
been taken before the pin fell. From the edge after the synchronized reset
asserts until the edge at which it releases, no handshake completes.

At power-up the registers behind the ports hold unknown values, and the
synchronized reset first asserts at the second rising edge of its clock
with the pin low. Until that edge ``key_ready``, ``vrd_valid``, the AXI
ready and valid outputs and their data are unknown, and the neighbours must
ignore them, as they do while their own reset holds.

Init sweep
~~~~~~~~~~

On release of the core reset every partition writes the zero word into
every word of all its memories, all memories of a partition at once, which
takes 256 cycles. Entries become invalid without hint, Bloom words and
actions zero. The head raises ``key_ready`` only after its sweep, and a
column holds ``sp_in_ready`` low and ``tp_ack`` back until its sweep ends.
The top's core ready, shown in ``STATUS[0]``, rises 260 cycles after the
release of the synchronized core reset. ``key_ready`` stays low for at
least 256 cycles after that release and is high by the time core ready
rises.

Each reset alone
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - ``rst_n`` asserted with keys flowing
     - ``key_ready`` and ``vrd_valid`` fall after the second rising edge of
       ``clk`` after the pin falls. Every walk in flight is dropped, and keys
       taken up to that edge that have no verdict yet get none. A verdict
       that was offered and not taken is withdrawn.
   * - ``rst_n`` asserted with a table command outstanding
     - The command ends with SLVERR, and the sweep clears any part of it
       that was written.
   * - ``rst_n`` asserted, AXI domain running
     - The slave keeps serving. ``CMD_DATA0`` to ``CMD_DATA3`` and
       ``CMD_ADDR`` keep their values, ``CMD_RDATA0`` to ``CMD_RDATA3`` read
       0, ``STATUS[0]`` reads 0, and ``CMD_GO`` ends with SLVERR.
   * - ``rst_n`` released
     - All tables read zero, the default action is 0, and the column
       registers and counters are 0. The staging registers of the column
       lanes and of an action's half 0 keep their values, since every
       table command writes them before the write that uses them.
   * - ``rst_axi_n`` asserted with keys flowing
     - Classification goes on. Keys and verdicts are not affected.
   * - ``rst_axi_n`` asserted during an AXI transaction
     - The transaction is dropped without a response.
   * - ``rst_axi_n`` asserted with a command staged but not handed over
     - The command is dropped and never reaches the core.
   * - ``rst_axi_n`` asserted with a command handed over to the core
     - The core completes the command whole, and a read command's lanes
       reach ``CMD_RDATA``. No B response is sent for it. After the release
       ``axi_awready`` and ``axi_arready`` stay low until the core is no
       longer busy. A new command never ends on the old
       command's acknowledge.
   * - ``rst_axi_n`` released
     - ``CMD_DATA0`` to ``CMD_DATA3`` and ``CMD_ADDR`` are 0.
   * - both asserted
     - Both outcomes apply. A command outstanding in the core is dropped
       and its partial writes are cleared by the sweep.

First access after each reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 32 54

   * - Reset
     - Access in the first cycle after release
     - Outcome
   * - ``rst_n``
     - key offered
     - Held until ``key_ready`` rises after the sweep, then taken. Its
       verdict has hit 0, rule 0, action 0 and error 0, because all tables
       are empty.
   * - ``rst_n``
     - ``CMD_GO`` written
     - SLVERR, and so for every ``CMD_GO`` until ``STATUS[0]`` reads 1.
   * - ``rst_n``
     - other AXI access
     - Served as usual. ``STATUS[0]`` reads 0.
   * - ``rst_axi_n``
     - any AXI access
     - Held until the synchronized AXI reset releases, and for AW and AR
       until no command is outstanding, then served as usual.
   * - ``rst_axi_n``
     - key offered
     - Taken as usual.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Entry write and probes on one bank
     - The write waits for a cycle without a probe on that bank, withholding
       the bank from issue for one cycle after 4 cycles of waiting. A table
       read waits in the same way.
   * - Equal keys in one column
     - A key that is allocated while an equal walk (same source,
       destination, position, best rule, error flag and candidate bits of
       the column) still waits for its first probe result shares that walk's probes and finishes with it.
       Its verdict is the first walk's, with its own tag. A walk allocated
       before a table write to the column is not shared by a key allocated
       after it, so such a key never takes results read before the write.
   * - Entry write and a walk on the same entry
     - A probe sees the whole old word or the whole new word, never a mix,
       because the 128-bit word is written in one cycle with lane 3.
   * - A walk in flight during an update of several words
     - The walk may see some words old and some new (an entry and its hint,
       a rule and its markers, an entry and its Bloom bit, a best rule and
       its action). The order of updates that keeps classification correct
       throughout is the control plane's.
   * - Bloom write and key lookup
     - The write takes priority for one cycle and the intake waits. A key
       whose screens are read after the write's cycle sees the new word, and
       a key read before it sees the old one.
   * - Action write and verdict stage on one memory
     - The write takes priority for one cycle and the verdict stage waits.
       A verdict sees the whole old or the whole new 64-bit word, and a
       verdict whose action is read after the write's cycle sees the new
       one.
   * - Default action write while keys flow
     - A verdict formed after the write's cycle uses the new value. Which
       value a key in flight gets is free.
   * - Counter or capture clear and a counted error in one cycle
     - The clear wins and the error is neither counted nor captured.
   * - Verdicts of several keys
     - The order is free. Each verdict carries its key's tag.
   * - ``vrd_ready`` held low
     - Verdicts wait, the queues fill and ``key_ready`` falls. Nothing is
       lost or repeated.
   * - Spine or result receiver full
     - The four-in-flight rule holds every word, and no queue overflows.
   * - AW (or W) and AR waiting together
     - The write is served first, and the R response follows the write's B
       handshake.
   * - New AXI access while a command is outstanding
     - The slave is busy with the ``CMD_GO`` write. ``axi_awready``,
       ``axi_wready`` and ``axi_arready`` stay low until its B handshake.
   * - Two table-port requests
     - Cannot happen. The master has at most one request outstanding.
   * - A reset of either domain with traffic or a command outstanding
     - As under "Each reset alone". A core reset drops the walks in flight
       without verdicts and ends an outstanding command with SLVERR. An AXI
       reset leaves classification running and lets a command already
       handed over complete.
