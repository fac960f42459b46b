Coverage and mutants
====================

``signoff run signoff/LEVEL.toml --only bench,coverage,mutants`` at every level, 2026-12-20, on the testbench
before and after the stimulus added in this round (commit of this record). The bars are 90% of lines and
branches, 26 of 30 mutants and 14 of 20 control mutants.

==========  ==========  ===============  =========  =======  ===========
Level       Lines       Branches         Mutants    Control  Mutant time
==========  ==========  ===============  =========  =======  ===========
acl_column  100% (550)  98.9% (175/177)  30/30      20/20    479 s
acl_head    100% (159)  98.6% (72/73)    28/30      18/20    504 s
ormara_acl  100% (891)  99.0% (309/312)  28/30      18/20    867 s
==========  ==========  ===============  =========  =======  ===========

Before this round the top caught 26 of 30 and 16 of 20. The added stimulus covers the whole register map with
byte strobes, AW before W and W before AW, table reads of every kind, counter clears, the check-bit encoder on
complementary words, and a deep-walk phase under back-pressure in which markers written by the bench make keys
probe four times in ``u_col3`` and meet an uncorrectable word in ``u_col2``. It caught top mutants 3, 19, 102
and 103.

Two exclusions stand in ``signoff/acl_column.toml`` and ``signoff/ormara_acl.toml``: the odd-class arm of the
column's entry (a walk enters column k only at class 2k) and the wait counter's hold arm in the column's table
port (at the limit the bank is withheld and the access is granted in that cycle).

Survivors
---------

These are weaknesses of the testbench, or redundant logic, that remain:

- top 17 and 101: the ``test_mode`` arm of the local reset in the column and head. Functional runs hold
  ``test_mode`` at 0, so no run reaches it.
- top 24: the head's result-input ready falls one word early. It costs throughput only under back-pressure and no
  run measures that closely enough.
- top 95: a term that clears the hint of an uncorrectable word, which the bank pipe already clears. The matching
  column mutant (92) was proved equivalent.
- head 21: changes ``tp_rdata`` on a Bloom write, which the table master never reads.
- head 25: the action staging also loads on half 1; every command writes half 0 first.
- head 97: a stray ``tp_ack`` at about cycle 258 after reset, before the top's core ready at 260, when no command
  can be outstanding.
- head 108: a table request taken during the head's reset, whose write the init sweep erases.

Counter saturation (2^32 events) and the ``test_mode`` arms stay uncovered; they are reachable and not excluded.

The nine runs take 49 to 56 s of the sign-off's Verilator time, over the 40 s that keeps gate-level simulation and
mutants quick. Table loading over AXI4-Lite is about 80% of each run.

Second review round
-------------------

Whole sign-off runs after the shared walks, the reset retiming and the new runs (``starve``, ``flow``,
``result_burst``): the partitions at commit ``808bce0``, the top at ``9319aad``.

==========  ==========  ===============  =========  =======
Level       Lines       Branches         Mutants    Control
==========  ==========  ===============  =========  =======
acl_column  100%        98.5%            28/30      20/20
acl_head    100%        98.6%            28/30      18/20
ormara_acl  100%        98.8%            27/30      16/20  
==========  ==========  ===============  =========  =======

The column's two survivors (13 and 19) sit in the next rows that a new walk loads at allocation, which matter
only for a follower that takes its leader's first result in the very next cycle. The shared-walk phase of
``test=flow``, added after the column's run, makes that happen for 200 followers a key and fails on both mutants
(runs on mutated copies of the RTL: a follower that leaves with a wrong row walks decoy tuples in ``u_col1``, or
gives the default action). The column has not been rerun with it. The head's four survivors are those listed
above. The top's new survivors all lie in the shared-walk
logic of columns other than ``u_col0``, where no run offers equal keys at the right moment: 30 (the loaded hit
row in ``u_col3``), 90 (the loaded miss row in ``u_col1``) and 108 (an answered walk in ``u_col1`` left open to
new followers). They need the shared-walk phase repeated with the first hit in ``u_col1`` to ``u_col3``; this is
not written yet. The other four are 17 (a column's local reset taken from the pin, as top 17 before), 24 (the
head's result-input ready, as before), 96 (a term that drops the hint of an uncorrectable word, which the bank
pipe already drops, as top 95 before) and 102 (the head's reset held released, which a run from a zero start
cannot show).

Shared walks in every column
----------------------------

``signoff run signoff/LEVEL.toml --only design,bench,coverage,mutants`` for the top and the column, on the RTL of
commit ``f373034``, with the testbench before and after commit ``2f80d69``.

The shared-walk phase of ``test=flow`` streams 22 keys. Keys 0 and 1 take their first result in ``u_col0`` as
before. The others reach ``u_col1`` to ``u_col3`` on markers of row 7 and take there a first hit or a first miss,
with the next row 7, 6, 1 or 0, and each has two rules. A follower that loads a wrong row at allocation then either
leaves without the lower rule or waits for a result that never comes. Random idle cycles between the keys spread
leaders and followers over the contexts, and a last part streams four keys at a time, so that walks that end at
their first result are left in high contexts. With the checks inside the design bound (``tb/run.sh``), every column
that a key probes must have a follower answered in the cycle after its allocation; with one key per phase every key
failed that check.

==========  ==========  ===============  ================  ================
Level       Lines       Branches         Mutants           Control
==========  ==========  ===============  ================  ================
acl_column  100% (599)  98.5% (200/203)  30/30, as before  20/20, as before
ormara_acl  100% (938)  98.8% (334/338)  28/30 (was 27)    18/20 (was 16)
==========  ==========  ===============  ================  ================

The new phase catches top mutants 30 (the loaded hit row in ``u_col3``: key 3 ends with rule 31 instead of 25), 90
(the loaded miss row in ``u_col1``: key 6 ends with rule 445 instead of 385) and 108 (an answered walk in ``u_col1``
left open: a later key 9 follows it and ends with another walk's rule). Every mutant caught before is still caught.
Mutant 30 fails on one verdict only, so a change to the random sequence of ``test=flow`` can lose it.

These survivors remain in the top:

- 17 and 102: the ``test_mode`` arm of the local reset in the column and in the head. Functional runs hold
  ``test_mode`` at 0.
- 24: the head's result-input ready falls one word early. It costs throughput only under back-pressure, and no run
  measures that closely.
- 96: a term that drops the hint of an uncorrectable word, which the bank pipe already drops; the proof did not
  settle it within its time limit.

The odd-class arm of ``alloc_column_here`` (``rtl/acl_column_contexts.sv``) is uncovered for the same reason as the
excluded entry arm, and is not excluded.

The runs load fewer entries where their checks allow it: ``worst`` streams 1,000 keys ten times over 449 entries,
``update`` starts from 30 rules, ``core_reset`` and ``axi_reset`` use 10 and 15 rules, and ``result_burst`` streams
600 keys three times. Every figure and goal is unchanged within 0.1 Mpps. Cuts of ``ecc`` (15 rules) and
``backpressure`` (10 rules) were undone, because they lost column mutants 2 and 91 and top mutant 3, whose detection
depends on the words and contexts that a random table happens to use.

============  =============  ============  =========  =========
Run           Cycles before  Cycles after  s before   s after
============  =============  ============  =========  =========
workload      74,809         74,809        8.6        8.1
worst         86,455         50,111        10.2       5.4
traffic       73,489         73,489        8.9        7.1
load          50,653         50,653        5.1        6.3
update        62,173         30,461        9.4        4.0
ecc           40,693         40,693        4.5        4.3
backpressure  42,257         42,257        4.6        4.5
core_reset    36,229         17,923        4.2        2.1
axi_reset     26,962         13,770        3.1        1.3
starve        5,797          5,797         0.7        0.5
flow          17,243         36,881        2.1        3.8
result_burst  19,593         14,773        2.3        1.2
total         536,353        451,617       63.6       48.6
============  =============  ============  =========  =========

The seconds are the sign-off's simulator time in the top's runs, with the machine loaded. The runs remain over the
40 s planned, because ``workload``, ``traffic`` and ``load`` load full tables for their purpose: 21.5 s of the total,
93 to 95% of each in table loading. ``workload`` is the power run, ``traffic`` reads 1,109 of its 1,174 entries, and
``load`` is the capacity test.

Release 1.2
-----------

The record run of release 1.2 (runs/release-1.2.rst) measured, with the testbench that adds the wait bound and the
fairness phase of ``test=worst``:

==========  ==========  ===============  =========  =======
Level       Lines       Branches         Mutants    Control
==========  ==========  ===============  =========  =======
acl_column  100% (609)  98.5% (202/205)  30/30      20/20
acl_head    100% (159)  98.6% (72/73)    28/30      18/20
ormara_acl  100% (948)  98.8% (336/340)  27/30      18/20
==========  ==========  ===============  =========  =======

The top's survivors are 3, 17, 24, 96 and 101. Mutant 3 holds one bit of ``u_col3``'s age matrix at 1
(``older[360]``), which changes only which of two ready contexts issues first, and no run measures ``u_col3``'s
order of issue. Release 1.1's runs caught it through the contexts that their random tables happened to use. The
round-robin hand-off frees the contexts in another order, which is the likely reason that they no longer do; this
was not traced. Mutant 101 is the ``test_mode`` arm of the head's
local reset, as 102 was before. 17, 24 and 96 are as listed above. The testbench is a locked file, so no run was
added for mutant 3, and it stays a survivor.

The bench's twelve runs took 41 s of simulator time in the top's record run and 44 s in the column's, over the 40 s planned.
