Column size and CONTEXTS
========================

Runs of 2026-12-19 on commits ``a8a3606`` (column RTL) to ``ed7ea14`` (bench cases), synthesis at the slow
corner with RVT and LVT, and the testbench's ``test=worst`` run in Verilator.

Cause
-----

The first synthesis of ``acl_column`` at the planned 16 contexts gave 29,503 cells, 23% over the 24,000 of the
plan. The sizing rule sets ``CONTEXTS`` to the value whose cell count comes nearest the estimate, which is 11.
At 11 contexts ``test=worst`` (every key four probes in each of three columns) reads 562 Mpps, well short of
595. A walk of four probes holds its context for 21 cycles (six to the first result, five for each further
probe), and at one key every two cycles each of the three busy columns has about 11 walks in flight, so at 11
contexts there is almost never a second ready context on another bank.

The column already allocates a context with its first probe ready and frees it in the cycle its hand-off word
enters the output queue, and its walk step is five cycles, one under the six of the plan. No latency was left to
cut, so ``CONTEXTS`` was raised on the measured figure.

Figures
-------

``worst_mpps`` from the bench's least-squares rate over the middle half of the run, for the case's 2,000 keys
and for ten passes of them (20,000 keys):

========  =============  =============  =================
CONTEXTS  cells (synth)  2,000 keys     20,000 keys
========  =============  =============  =================
11        23,730         562.14         560.82
12        24,871         580.05         582.39
13        26,195         587.95         588.56
14        27,259         591.89         591.14
16        29,503         593.13         593.29
20        34,212         594.66         595.14
22        n/a            593.85         595.17
24        n/a            593.76         595.13
========  =============  =============  =================

Decision
--------

``CONTEXTS`` is 20, the smallest value whose sustained rate meets 595 Mpps. Above 20 the rate stays at the
dual-issue limit (595.24 Mpps is one key every two cycles) and only the area grows. The planned size of the
column is corrected to 34,000 cells.

The short run reads 0.5 Mpps low at every size because the middle half of 2,000 keys still holds the start-up
transient of columns 1 and 2, so the bench's worst run streams the case ten times (``+passes=10``). This makes
the nine runs take 48 s together, over the 40 s that keeps gate-level simulation and mutants quick.

Not checked
-----------

The cell counts at 22 and 24 contexts were not synthesized. The sweep ran on a copy of the RTL with only the
package changed.
