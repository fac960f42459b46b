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
