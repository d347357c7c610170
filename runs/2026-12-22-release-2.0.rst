Release 2.0 power recovery
==========================

Release 2.0 is the release 1.2 function with 117 register clock gates in the RTL and a clock tree built for
power, laid out afresh. Its goal is at most 28.0 mW on the workload at the typical corner, against 35.45 mW for
release 1.2 (run record "Power analysis of release 1.2").

Trials at the tree stage
------------------------

Each trial ran from the placement of the gated RTL (identical in all of them) on four threads, up to the tree
stage or global routing. Figures are placement estimates at the slow corner.

=========== ============================================== ========= ======== ======= ====================
Trial       Tree settings                                  Setup     Hold     Hold    Global route
                                                           after     after    buffers
                                                           repair    repair
=========== ============================================== ========= ======== ======= ====================
t1          power buffer list, no insertion delay, gates   -0.243    +0.033   not     not run
            moved, no fanout split                                            kept
t5          t1 with clusters within 100 um and nets over   +0.035    +0.034   1,796   67 overflows left,
            eight loads split                                                         the stock flow stops
t7          t5, gates leave a place on each stage, banks   not kept  not kept 1,610   stopped in its
            at least 0.8 ns ahead within the fanout limit                             iterations (3,113
                                                                                      overflows at 5)
t8          t7, banks at the nearest stage at least 0.8 ns not kept  not kept 1,858   stopped in its
            ahead, nets over eight loads split after them                             iterations
=========== ============================================== ========= ======== ======= ====================

In t1 the tree builder left the root of one gated subtree with 16 loads and the bank step two stages with 9,
over the Liberty fanout limit of 8; t5 splits such nets. In t5 the bank step, run after the gates had taken the
stages with room, left CM 0.23 ns and the epoch banks about 0.6 ns ahead of their registers. The hold repair
then put 230 buffers on bank inputs, and global routing ended with 67 overflows at the slave bank pins and in
the north band. In t7 the bank step passed over full stages and left EB3 1.6 ns early. Its read data then took
hold buffers, and the north band crowded further. t8 puts each bank on the nearest stage at least 0.8 ns ahead
of the earliest register that feeds it and splits the stages that this fills. It is the flow of attempt 1.

Attempt 1: make signoff at 756fc8b
-----------------------------------

``make signoff NUM_CORES=8`` from a clean clone of 756fc8b with an empty build folder, started 16:47. The tree
stage, read with ``make clock-tree`` (``GATE_ACTIVITY`` from the activity run of the gated RTL) and
``make enable-timing`` on copies of its databases:

* 2,807 tree buffers (451 of size 4, 1,204 of size 8, 1,152 of size 16), 13 stages at most, no dummy load, no
  net over eight loads, 352 mm of clock net span. 180 of 1,778 leaf nets span more than 200 um (up to 715 um).
* Register insertion at the slow corner 2.060 to 4.513 ns (spread 2.453 ns), the free registers 3.346 to
  3.872 ns, the banks 2.017 to 2.952 ns.
* Setup -0.244 ns and hold +0.028 ns after the tree stage's repair (placement estimate).
* Enable slack: +1.330 ns at placement (no enable under 1 ns) and +0.564 ns after the tree (11 under 1 ns), the
  worst on the attitude engine's register-file gates.
* Workload estimate of the clock network and the ``clk`` registers: 3.25 mW (tree buffers 2.04, gates 0.17,
  registers 1.04), against 33.05 mW for release 1.2 by the same estimate. With the correlation of the analysis
  that is about 4.6 mW at sign-off before the hold and repair buffers, against the goal of 28.0 mW.

Global routing ended its 30 rounds with 67 overflows, which ``-allow_congestion`` lets through. The router then
gave up the double-spacing rule of one gated subtree root at a time and ran another 30 rounds after each. After
two such rules in 25 minutes, with 120 gated roots left to go, we stopped the run. The next commit builds the
tree without that rule.

Attempt 2: make signoff at f782c21
-----------------------------------

The same command from a clean clone of f782c21, started 17:46. Against 756fc8b it builds the tree without the
double-spacing rule (0c5f50d) and drops the power goal's pending row (f782c21), since a pending row with
nothing under it fails the sign-off run. A start at 0c5f50d was stopped in placement for that second change.

Its tree stage equals attempt 1's in every ``make clock-tree`` line, and the repair added 1,858 hold buffers.
Global routing now ended after its 30 rounds (10 min) with 77 overflows (Metal2 20, Metal3 32, Metal4 7,
Metal5 18) at 24.7% usage, and went on. The flow's repair on the global routes then took 24 min for 905 nets
(1,310 buffers, 763 cells resized, 1.0% more area), and its legalization failed on five of the new long-wire
buffers, four in the attitude engine and one in the CS2 wrapper (``DPL-0036``), so the run stopped at
18:48 after 62 minutes. The routes that detour around the crowded gcells are the long wires that this repair
buffers. No sign-off figure of release 2.0 exists yet.

Trial t9: global routing without the repair
-------------------------------------------

To see whether the routes could go on without the repair that failed, we ran ``make grt`` again on attempt 2's
tree database with ``SKIP_INCREMENTAL_REPAIR=1`` on the command line, at eight threads. Global routing again
ended its 30 rounds with overflows and went on, but the incremental global route that follows it in the stage
has no ``-allow_congestion`` and stopped with ``GRT-0116`` after 14 minutes. The setting was not taken into the
flow.

What is left
------------

The gated RTL and its tree meet the power goal by a wide margin at the tree stage, but the layout does not
yet route. The congestion sits in the north band and at the slave banks, where the gated subtrees add clock
wire (352 mm of clock net span at the tree stage against 211 mm in release 1.2) and about 1,850 hold buffers
add data wire. Keeping each gated group together in placement (design review, PR-4) and taking the unit
condition into the register gates so that they hang on the main tree (PR-1) cut both. Neither was tried here.

Activity of the gated RTL
-------------------------

``tests/power/activity.sh`` on the RTL of 1ecf385 (``runs/power/activity-release-2.0.tsv`` for the groups and
``runs/power/gates-release-2.0.txt`` for the gates): the registers see 346 ``clk`` edges a cycle over the
workload run and 1,052 over the steady epochs, against 3,191 and 5,133 in release 1.2. The engine gate is open
31% of the run and in every cycle of the steady epochs. The bits loaded a cycle over the run fall from 129 to 112,
since some groups now hold their value behind their gate where they used to follow their input.
