Power analysis of release 1.2
=============================

Release 1.2 draws 35.45 mW on the workload at the typical corner. We split that figure by class and by unit,
measured how often each register group loads on the same workload, and weighed the measures that could bring the
chip under 28.0 mW. This record was written before any change to the RTL.

What was run
------------

* Release 1.2 rebuilt from the files of 4865f5d (the tag ``v1.2``) in a clone of its own, at eight threads:
  ``make release-1.1``, ``make synth``, ``make metal-eco`` and ``make gds``, the steps of its ``make signoff``
  up to the GDS (``v12-rebuild`` in the run table).
* The sign-off command's power check on that database, ``signoff run signoff/durazno_chip.toml --only power``
  with an output folder of its own. It simulates the workload on the final netlist and reads the parasitics it
  extracts. Its ``power/instances.tsv`` gives every instance.
* ``make clock-tree`` on the same database with its SPEF and ``TREE_TABLE``, which lists every cell and sink of
  the ``clk`` tree with its depth and branch, and ``tests/power/power_split.py`` on the two tables.
* ``tests/power/activity.sh HEAD`` at 924e0d6 (about three minutes, output in build/activity), whose RTL is that of release 1.2. It simulates the workload on
  the RTL and on a netlist that keeps the load enables that Yosys finds, and counts for every register group the
  cycles in which it loads a new value.

Where the power goes
--------------------

The power check gave 35.447 mW on the rebuilt database, the figure of the release 1.2 verdict run. Split by
class (``tests/power/power_split.py``, every one of 557,199 instances in one class):

================================================ ======== ========== =======
Class                                            Cells    Power (mW) Share
================================================ ======== ========== =======
clock tree buffers and inverters                 2,401    20.134     56.8%
registers on ``clk``                             8,929    12.971     36.6%
tree dummy loads (buffers and inverters driving  1,010    1.146      3.2%
nothing)
logic, hold and repair buffers included          544,016  0.917      2.6%
registers on ``smp_clk`` and ``spi_sck``, spares 601      0.157      0.4%
pads (core side)                                 230      0.077      0.2%
banks                                            9        0.040      0.1%
clock gates                                      3        0.006      0.0%
================================================ ======== ========== =======

The tree holds 2,512 size-16 buffers (20.63 mW), 186 of size 8 (0.46 mW) and a few small buffers and inverters,
most of them dummy loads. The stage power grows towards the leaves: stages 15 to 18 from the pad take 17.7 mW.
By branch, the buffers of the free branch, with the trunk, the bank buffers and their dummy loads, draw
17.48 mW, the engine gate's subtree 3.36 mW, the loop's 0.28 mW and the attitude engine's 0.16 mW.

Registers on ``clk`` by unit and branch:

====================== ========= ====== ==========
Unit                   Branch    Flops  Power (mW)
====================== ========= ====== ==========
crossbar               free      1,213  5.305
correlator engine      gated     2,232  2.980
bank wrappers          free      480    1.960
host port              free      342    1.432
sample port            free      233    0.962
loop engine            gated     1,819  0.189
attitude engine        gated     2,604  0.115
core top and others    free      6      0.026
====================== ========= ====== ==========

So 2,274 free registers draw 9.7 mW and their tree 17.5 mW, 27 of the 35.45 mW. A free register costs about
4.3 uW on its own and 7.7 uW of tree, against 0.04 uW and 0.06 uW for a register in the attitude engine,
whose gate is open 1% of the time. Logic, banks and pads together stay under 1.2 mW.

The tree on the same database (``make clock-tree`` with its SPEF): registers 14 to 18 stages from the pad, banks
5, every driving buffer of size 16, 26 leaf nets over 200 um (up to 540 um) and 63 nets into leaf buffers over
200 um. Register insertion at the slow corner is 2.333 to 2.994 ns (spread 0.662 ns), the banks 1.279 to
1.467 ns.

Own estimate against the sign-off figure
----------------------------------------

``make clock-tree`` with ``GATE_ACTIVITY`` estimates what follows ``clk``: OpenSTA at the typical corner with
the database's SPEF, the clock at every tree cell, the data inputs held still, and each cell behind a gate
scaled by the fraction of ``clk`` edges that the workload passes through that gate (from the activity run
below). On the same database it gave 33.05 mW, tree 20.46 and registers 12.57, against 34.26 mW from the power
check for the same cells (tree and dummy loads 21.28, gates 0.01, registers on ``clk`` 12.97). The estimate is
3.5% low, 3.9% on the tree and 3.1% on the registers. The other classes, 1.19 mW, are not estimated and are
taken over from this split, since the function and the workload do not change. A tree-stage estimate E in mW
therefore stands for about E / 0.965 + 1.19 mW at sign-off, before the hold and repair buffers that routing
adds.

Activity on the workload
------------------------

The workload runs 267,536 ``clk`` cycles (2.61 ms), 16,805 ``smp_clk`` cycles and 27,848 ``spi_sck`` cycles. The
RTL has 9,590 flop bits in 569 groups, 234 of them of 8 bits or more. Of the 9,125 bits on ``clk``, 2,417 are
free and the rest sit behind the three unit gates. The netlist run loads every one of 604 register signals as
often as the RTL run does, so the enables are read correctly.

============================== ======= ============ ================= ===================
Unit gate                      Bits    Open, run    Open, steady      Load fraction, run
============================== ======= ============ ================= ===================
correlator engine              2,239   0.3148       1.0000            0.0442
attitude engine                2,610   0.0095       0.0667            0.0010
loop engine                    1,859   0.0239       0.1629            0.0016
free (no gate)                 2,417   1.0000       1.0000            0.0102
============================== ======= ============ ================= ===================

The steady window is the run of epochs that the engines correlate back to back (1,802,401 to 2,051,321 ns,
25,488 cycles). Over the whole run the registers see 3,191 clock edges a cycle (bits times the fraction of
cycles in which their clock runs) and load 129 bits a cycle. Over the steady window they see 5,133 and load 800.
So 98% of the clock edges that reach a register over the run load nothing.

The table of every group of 8 bits or more, with its width, copies, load fraction, enable fraction and clock
fraction, is ``runs/power/activity-release-1.2.tsv``, written by ``tests/power/activity.sh``. The groups that hold
the most bits clocked without loading:

========================================================== ====== ======= ======== ========
Group                                                      Bits   Load    Clocked  Branch
========================================================== ====== ======= ======== ========
attitude engine ``registers`` (24 words)                   768    0.0001  0.0095   attitude
correlator engine ``word_queue``                           320    0.0344  0.3148   engine
sample port ``fifo`` (8 entries, ``smp_clk``)              232    0.0321  1.0000   smp_clk
correlator engine carrier and dump buffers (6 groups)      752    <0.001  0.3148   engine
host port ``loop_gain``                                    64     0.0000  1.0000   free
crossbar ``g_return[1..3]`` ``data_q``                     192    <0.004  1.0000   free
bank wrappers ``rdata`` (9 banks)                          480    <0.012  1.0000   free
crossbar ``g_bank[*]`` ``wdata_q``                         480    <0.024  1.0000   free
host port ``port_data``                                    64     0.0015  1.0000   free
========================================================== ====== ======= ======== ========

Measures
--------

Almost all of the power follows ``clk`` into registers that load nothing, and most of it into the free branch.
The measures below are weighed against that. Savings are estimates at the workload from the split above.

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 24 16

   * - Measure
     - Registers and stages
     - Saving (estimate)
     - Cost
     - Taken
   * - Register gates in the RTL, each group under its own ``clock_gate`` with its load condition as enable
     - 117 gates over 7,755 bits. The free ``clk`` bits fall from 2,417 to 72, and the clock edges a cycle at the
       registers from 3,191 to 346 over the run (5,133 to 1,052 over the steady epochs)
     - registers on ``clk`` from 12.97 to about 1.4 mW (scaled by 346 / 3,191); the 17.5 mW of the free branch's
       tree then drives gates instead of registers, so most of its leaf stages stop with them
     - 117 cells of 30.8 um2 (3,600 um2, 0.24% of the cell area). Each enable is timed against its gate's clock,
       which comes earlier than the registers'. More and smaller subtrees under the gates
     - yes
   * - Tree built for power: size-4 leaf buffers, size-8 stages, one size-16 root, clusters of up to eight sinks,
       no dummy loads and no insertion delay balanced between gated and free branches
     - every stage. Release 1.2 has only size-16 drivers and 14 to 18 stages to a register
     - a tree-stage trial on the release 1.1 placement at default activity gave a clock group of 28.5 mW against
       67.8 mW with the release 1.1 settings (run table, ``cts-mix-1.1``); the dummy loads' 1.15 mW goes
     - in that trial setup at the tree stage +0.152 ns and hold +0.045 ns after repair, against the release 1.1
       settings' figures at the same stage. Without balancing, gated and free branches arrive further apart
     - yes
   * - Gates moved up their branch to the stage that brings their registers nearest the free registers' arrival
     - 120 gates
     - none in itself; it keeps the skew and the hold buffers of the tree above within reach
     - longer nets from the upper stages to the gates
     - yes
   * - Enable timing listed at placement and after the tree (``make enable-timing``)
     - the 120 enables
     - none
     - one report
     - yes
   * - Room for antenna diodes before routing
     - none
     - none: the diodes sit on signal nets
     - the open item of release 1.1 (the routed repair splits diode-loaded nets with buffers of size 4 and up)
       stays
     - no, left for time; it does not touch the power goal
   * - Gates for the ``smp_clk`` and ``spi_sck`` registers
     - 465 bits
     - at most 0.16 mW, their whole class
     - a gate on a second and third clock tree
     - no, too small
   * - Logic, banks and pads
     - none
     - at most 1.03 mW, their whole classes
     - changes of function or of the pads, which the release may not make
     - no

Not allowed and not weighed: a slower clock, a changed bench, case or workload, less function, another outline
or pad placement, a weaker constraint, fewer scan chains or registers off the chains.

The estimate after both measures: the tree-stage trial of the gated RTL with the tree built for power
(``power-trial-t5`` in the run table, a placement estimate) gave 6.95 mW for the clock network and the ``clk``
registers, with the registers' data at the default activity. By the correlation above that is about 8.4 mW at
sign-off, before the hold and repair buffers. The goal of 28.0 mW leaves room for them.

What was not run
----------------

* The gate-level simulation of the workload that the sign-off command runs was not repeated with our own tools.
  The correlation above uses the sign-off run's figure as it stands.
* Glitch power is left out by the sign-off check (its note says so), and so by this record.
* The release 1.1 placement trials of the tree settings were run at the tree stage only and their databases were
  not kept. Their figures are those that the trial logs gave.
