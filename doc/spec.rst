Durazno-BB specification
========================

Durazno-BB is the baseband of a four-antenna GNSS heading receiver. Antenna 1
is the master and antennas 2 to 4 are slaves on short baselines, each with its
own L1 front end. The chip stores every epoch of 2-bit I/Q samples from the
four antennas in SRAM, correlates 12 channel slots per engine against the
stored epoch, closes the master carrier and code loops, forms single-difference
carrier phases on the three baselines and aids the slave carrier NCOs from an
attitude solution. A host reads and writes everything over SPI.

The chip is one flat core of standard cells and nine SRAMs inside a 64-pad
ring in IHP SG13G2, timed at 102.4 MHz at the slow corner (1.08 V, 125 C).
What is visible at the pins and registers is specified in the interface note
(Durazno-BB interface). This document gives the architecture, the sizes and
margins that follow from it, and the exact arithmetic of every unit.

Data flow
---------

Samples arrive at 8.192 MSa/s on the forwarded clock ``smp_clk``. The sample
port captures them, crosses them into the core clock through an 8-entry
asynchronous FIFO and packs four samples into a 64-bit word. Words go into
two pairs of 1024x64 epoch banks, so one epoch is written while the last
complete one is correlated.

When an epoch is complete, each correlator engine runs its 12 slots over it,
one slot after the other, one sample of all four antennas per cycle. The
master path of a slot has a code NCO, a C/A generator with early, prompt and
late chips, a carrier NCO and six accumulators. Each slave path has its own
carrier NCO, aided from the attitude solution, and two prompt accumulators on
the master's prompt chip. Beside every prompt the engine sums the prompt
integrands weighted by the tangent of the NCO's offset from the oscillator
angle, which the loop engine uses to refer the residual to the NCO phases.

The loop engine takes every slot's dumps, closes the master loops and writes
new master rates, and forms the single differences of the three baselines.
Once every dump of an epoch is done, the attitude engine predicts each
baseline's phase-difference rate and writes the aided slave rates for two
epochs later. Every ``FILTER_INTERVAL`` epochs it also runs a 9-state attitude
filter against the integer ambiguities that host firmware fixes.

The crossbar joins the sample port, the engines, the loop engine, the
attitude engine and the host port to the nine banks with a fixed read latency
of five cycles.

Units
-----

===================== ======= ======== ==============================================
Unit                  Planned Measured Job
===================== ======= ======== ==============================================
``sample_port``       1,200   2,264    capture, FIFO, packing, epoch banks, epoch
                                       control, ``epoch_stb``
``correlator_engine`` 7,000   16,218   one sample of one slot on four antennas a cycle
``crossbar``          5,000   5,812    nine bank ports, ``NUM_ENGINES`` + 4 requesters
``loop_engine``       4,500   18,386   Costas PLL with FLL assist, code loop, single
                                       differences
``attitude_engine``   6,500   27,958   aiding, 9-state filter
``host_port``         1,800   2,997    SPI slave, registers, bank access, ``irq``,
                                       ``pps``
===================== ======= ======== ==============================================

Measured figures are logic cells at synthesis (buffers and ties aside) from the
placement run of the run records, with one engine.

``NUM_ENGINES`` (1 to 3) is set from the cell count of the first synthesis, so
that the design comes nearest to 33,000 cells. The first full synthesis gave
74,338 logic cells with one engine, 93,511 with two and 111,620 with three,
so ``NUM_ENGINES`` is 1 and the chip tracks 12 channels. Every unit is larger
than its estimate, the attitude and loop engines about four times.

Clocks and resets
-----------------

============ =============== ============================================
Clock        Period          Drives
============ =============== ============================================
``clk``      9.765625 ns     the core: every unit, the crossbar, the banks
``smp_clk``  122.0703125 ns  capture, FIFO write side, sample counter,
                             ``epoch_stb``
``spi_sck``  80 ns (at most) SPI shift register and bit counter, only during
                             a frame
============ =============== ============================================

The three clocks are asynchronous to each other. ``clk`` is 12.5 times the
sample rate, so the core sees a new sample every 12.5 cycles and a new word
every 50.

* ``rst_n`` asserts every reset asynchronously. ``clk`` has a reset
  synchronizer for the chip reset and one for the core datapath, which
  ``CORE_RESET`` also asserts. ``smp_clk`` has one for the chip reset alone
  and one that ``SMP_RESET`` also asserts.
* ``spi_sck`` runs only during a frame, so it has no synchronizer.
  ``spi_cs_n`` high clears the SPI shift register and bit counter
  asynchronously. The frame handshake is reset by ``rst_n`` alone.
* In test mode a clock mux in front of the sample and SPI domains selects
  ``clk``, the reset synchronizers pass ``rst_n`` straight through and every
  clock gate is opened by ``scan_en``.

Crossings
~~~~~~~~~

================================ ================= =================================
Signal                           Direction         Scheme
================================ ================= =================================
sample words and tags            smp_clk to clk    8-entry FIFO, Gray pointers
``EPOCH_LEN``                    clk to smp_clk    request/acknowledge, held data
``SMP_RESET``                    clk to smp_clk    reset synchronizer
SPI frame                        spi_sck to clk    toggle handshake, held frame
SPI read data                    clk to spi_sck    held data, acknowledge toggle
``pps``                          pin to clk        two-flop synchronizer
``rst_n``                        pin to each clock reset synchronizer
================================ ================= =================================

Every crossing is bounded in the constraints by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``.

Clock gates
~~~~~~~~~~~

Each engine, the loop engine and the attitude engine has its own clock gate
behind the ``clock_gate`` wrapper. A unit keeps its ``active`` output high
while it has work, and the gate also opens on every event that starts work for
the unit (an epoch announcement for the engines, an engine event for the loop
engine, a loop event or an ``ATT_ENABLE`` change for the attitude engine).

Inside the units, every register group of 8 bits or more that holds its value
in most cycles has a register gate of its own, also a ``clock_gate``. Its
enable is the group's load condition, with any synchronous clear added, and
its test enable is ``scan_en``. The group keeps its load condition in its own
logic, so a gate that opens too often costs power and never function.

========================= ======= ========= ===================================
Unit                      Gates   Bits      Groups
========================= ======= ========= ===================================
crossbar                  31      1,305     bank request and write data stages,
                                            return data, latency queues
banks                     9       480       output data register, opened in the
                                            cycle after a read
host port                 4       336       configuration, status, request and
                                            port registers
sample port (``clk``)     5       224       intake, counters, announcement,
                                            ``EPOCH_LEN`` handshake
correlator engine         17      1,509     word queue, slot buffer, dump, swap,
                                            epoch and statistics registers
loop engine               16      1,605     operand, divider, CORDIC results,
                                            read data, queue and slot registers
attitude engine           35      2,296     register file words, multiplier
                                            stages, divider, CORDIC, port and
                                            event registers
========================= ======= ========= ===================================

Of the 9,125 ``clk`` register bits only 72 stay on the free clock, and in the
workload run the registers see 346 clock edges a cycle on average, against
3,191 with the unit gates alone. The rest of the power follows the tree above
the gates, which is built for it (see Clock tree below).

In the engines, the loop engine and the attitude engine every register gate
runs from ``clk`` ahead of the unit gate (``free_clk``), and its enable is the
unit gate's enable (``unit_enable``) ANDed with the load condition. No gate
therefore sits inside another. Because both latches hold their enables from
the low phase of ``clk`` before an edge, a register takes exactly the edges at
which both enables are high, as it would behind the unit gate. Registers of
these units without a register gate stay on the unit gate's output.

A gate's enable is timed against the gate's own clock pin, which the tree
reaches one gate and one subtree ahead of the registers. Enables are existing
load conditions or a short OR of them, inside the three units ANDed with the
unit gate's enable, and never include the crossbar's ``req_ready``, which is
its latest signal.

Clock tree
~~~~~~~~~~

In release 1.2 the ``clk`` tree is 16 to 17 stages deep and holds only
size-16 buffers, the 2,273 free registers are clocked in every cycle, and the
clock network and the registers take 34.6 of the 35.45 mW that the chip draws
on the workload. The run record "Power analysis of release 1.2" gives the
split. Release 2.0 keeps the function, the clock and the constraints and
builds the tree for power:

* Every clock gate of the tables above is a sink of the tree like a register,
  and the tree builder clusters the sinks by placement: at most eight sinks a
  cluster, the Liberty fanout limit, within 100 um, on a size-4 buffer. The
  stages above the clusters use size-8 buffers at most 100 um apart and a
  size-16 root. The builder does not balance the gated branches against the
  free one (no insertion delay), so it adds no chains of buffers for delay.
* Each gate then moves up its own branch, through buffers only, to the stage
  whose arrival brings the mean of its registers closest to the mean of the
  free registers. A stage that drives seven loads already takes no gate, so
  that every stage keeps a place for a bank.
* Each bank gets a clock buffer of its own on its clock pin, and the buffer's
  input moves up its branch to the nearest stage that puts the bank at least
  1.02 ns ahead of the earliest register that feeds it. Of this, 0.8 ns covers
  the SRAM input hold of up to 1.05 ns, 0.12 ns the largest drop of a bank's
  advance from the placement estimate to the routed wires, and 0.1 ns the
  legalization and repair that follow. The bank's own load, the fanout split
  and the other banks' moves shift the arrivals, so the step is repeated on
  the banks still short, up to four times.
* A net left above eight loads gets one size-8 buffer for each group of up to
  eight of them. A bank, or a bank's own buffer, stays on the net itself.
* The tree step ends with a check that every bank is at least 0.92 ns ahead
  of the earliest register that feeds it. A bank short of it stops the flow
  with its name and figures.
* On the routed database the ECO moves a bank that is under 0.92 ns up its
  own branch, and the final database must keep every bank at least 0.8 ns
  ahead at the slow corner (``make clock-report``).
* The placer puts each gate beside the registers that it clocks, since its
  output net joins them.
* A gate's enable is timed against the gate's own clock pin. The flow lists
  the worst enable paths with their slack at placement and after the tree
  (``make enable-timing``).
* In test mode ``scan_en`` opens every gate, so shift reaches every register
  at every edge, and the four chains are balanced as before.

The placement estimate of the tree stage and the workload's gate fractions
from the RTL simulation give the power estimate (``make clock-tree`` with
``GATE_ACTIVITY``) by which the tree is judged before routing.

Read latency
------------

A read takes exactly five cycles for every requester and bank without
contention, counted from the edge that launches the request from the
requester's port register to the edge at which that register captures the
data.

===== ============================================ ========================
Edge  Register                                     Place
===== ============================================ ========================
0     requester port register                      at the requester
1     bank request register, after arbitration     at the bank pins
2     SRAM access                                  in the macro
3     bank data register                           at the SRAM outputs
4     return register, after the return mux        at the requester
5     requester captures                           at the requester
===== ============================================ ========================

The SRAM read takes 7.3 to 7.6 ns at the slow corner, so the bank data
register sits at the macro outputs with no logic between. The routes between
edges 0 and 1 and between edges 3 and 4 each have a full cycle, which covers
the longest route of about 3 mm. A write is posted and takes effect at edge 2.

Epochs and aiding
-----------------

An epoch holds ``EPOCH_LEN`` samples, 1,024 to 8,192 in steps of 8 (1 ms is
8,192 samples). Epoch n is correlated while epoch n+1 is written. The master
dumps of epoch n are therefore ready about one epoch after it ends, the loop
and attitude engines finish within a few thousand cycles, and the slave rate
built from them is tagged for epoch n+2. An engine starting a slot of epoch m
takes the rate word of parity m if its tag is m, and otherwise keeps its
running rate. The aiding delay is exactly two epochs.

Cycle budgets
~~~~~~~~~~~~~

================================ ======================= =======================
Item                             Need                    Budget
================================ ======================= =======================
engine, 12 slots of L samples    12 L cycles             12.5 L cycles an epoch
                                                         (98,304 of 102,400 at
                                                         L = 8,192)
loop engine, one dump            at most 300 cycles      341 cycles (three
                                                         engines at L = 1,024)
attitude prediction, per epoch   under 1,500 cycles      the spare of the epoch
attitude filter step             under 40,000 cycles     ``FILTER_INTERVAL``
                                                         epochs, interleaved
host read turnaround             about 35 cycles         131 cycles (16 SPI
                                                         clocks)
sample FIFO                      one read per sample     12.5 cycles a sample
================================ ======================= =======================

At L = 1,024 an engine has 512 spare cycles an epoch, from which the slot
change, the last write-back and the loop's last dump are taken. The figure
``epoch_spare_cycles`` in the testbench records what is left.

PPS time tag
------------

The host port tags the second mark of a timing source with the chip's own
time, the epoch count and the sample index. ``pps`` is asynchronous and
passes a two-flop synchronizer. Some timing sources mark the second with a
falling edge, so ``PPS_FALLING`` (``CONTROL[3]``) selects the edge that
counts: the rising edge at 0, as in version 1, and the falling edge at 1.
The selected edge captures ``PPS_TIME`` and sets ``IRQ_STATUS[2]``.

The event is a change of the synchronized level in the selected direction,
not the level itself. A write of ``PPS_FALLING`` therefore makes no event by
itself, whatever level ``pps`` has, and only the next change of the pin in
the selected direction does. The interface note gives the register rules and
the capture delay.

Floorplan
---------

The core is square with side S, set at the first synthesis so that the
standard cells and the macros fill 52% of it. The nine macros take
1,390,611 um2:

========================================= ===== ================= ============
Macro                                     Count Size (um)         Area (um2)
========================================= ===== ================= ============
``RM_IHPSG13_1P_1024x64_c2_bm_bist``      4     784.48 x 336.46   263,946
``RM_IHPSG13_1P_256x64_c2_bm_bist``       2     784.48 x 118.78   93,181
``RM_IHPSG13_1P_256x32_c2_bm_bist``       3     416.64 x 118.78   49,488
========================================= ===== ================= ============

The plan's 0.9 mm2 of standard cells gave S = sqrt((0.9 + 1.391) / 0.52) mm,
which is 2,100 um. The first full synthesis with one engine floorplans
1.089 mm2 of cells, so S = sqrt((1.089 + 1.391) / 0.52) mm = 2,185 um. The die
adds a 50 um core ring, the 180 um IO ring and 140 um for bond pads and seal
ring on each side, so it is 2,925 um square. Scan flops added 0.136 mm2, so the
side was derived again from 1.225 mm2 of cells: S = 2,245 um and a 2,985 um die.
The outline as built is in the floorplan note, and it is fixed at RTL freeze.

The corner keep-out is a square of S/5 at the south-east corner of the core,
free of cells, macros and signal routing, with only the power grid across it.
It is reserved for a die temperature monitor.

=============================== ==================================================
Region                          Contents
=============================== ==================================================
north band, 793 um tall         EB0 and EB1 against the north edge (R0, pins
                                down), EB2 and EB3 below them (MX, pins up), a
                                120 um epoch channel between the rows, a 100 um
                                street between the columns
north-west strip, 250 um        sample port, next to the antenna pads
south row                       CM at the west edge and CS1 east of it (MX, pins
                                up), ending at least 40 um west of the keep-out
second south row                AT against the west edge, CS2 and CS3 against the
                                east edge above the keep-out (MX, pins up), a
                                street of at least 290 um between them that also
                                carries the clock trunk from the south pad
middle band                     engines under the street, crossbar near the
                                centre, loop engine above CM and CS1, attitude
                                engine above AT, host port at the east edge
=============================== ==================================================

Signals use Metal1 to Metal5. The power grid uses Metal5, TopMetal1 and
TopMetal2, with Metal5 straps across every macro to reach its Metal4 supply
pins. The SRAM clock pins are to be clocked at least 0.8 ns ahead of their
bank registers at the slow corner, which covers the SRAM input hold of up to
1.05 ns. In release 2.0's routed database (run 11) the banks stand 1.177
(EB3) to 1.643 ns (EB1) ahead (run record "Release 2.0: make signoff of
5a65c00").

Scan
----

Full scan in four chains of equal length (within 1%), stitched by placement,
all on ``clk`` in test mode, with a lockup latch where a chain leaves a
clock-mux branch. No chain ends on the first stage of a synchronizer. The scan
ports stand in the RTL, with the outputs tied low until the chains are
stitched.

Verification figures
--------------------

The testbench prints these figures.

=========================== ====================================================== ===========
Figure                      Meaning                                                Bound
=========================== ====================================================== ===========
``engine_rate``             least over engines and epochs of channel-samples        at least 1.0
                            over the cycles from first to last sample, both
                            counted
``read_latency_max``        largest read latency over every requester-bank pair,    at most 5
                            without contention
``aiding_epochs``           epochs from a master dump in epoch n to the first       at most 2
                            epoch whose slave correlation uses the rate built
                            from it
``epoch_spare_cycles``      least number of cycles between an engine's last         recorded
                            sample of an epoch and the next epoch's announcement
=========================== ====================================================== ===========

Revisions
---------

Host firmware tells the revisions apart by the version field of ``ID``
(bits [15:8]).

======= ============ ================================================
Version Releases     Change
======= ============ ================================================
1       1.0 and 1.1  none, the first design
2       1.2 and 2.0  ``PPS_FALLING`` (``CONTROL[3]``) selects the
                     ``pps`` edge, reset 0 for the rising edge
======= ============ ================================================

Nothing else differs between the two versions at the pins and registers.
Release 2.0 is a new layout of the release 1.2 function for lower power, so
it keeps version 2.

Unit arithmetic
---------------

.. include:: units/sample_port.rst

.. include:: units/correlator.rst

.. include:: units/crossbar.rst

.. include:: units/loop.rst

.. include:: units/attitude.rst

.. include:: units/host_port.rst
