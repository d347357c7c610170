Durazno-BB floorplan
====================

Durazno-BB is one flat core in IHP SG13G2 with nine single-port SRAM banks, inside a ring of 64 pads. The
core is square and its side is set by the synthesized cells and the banks at 52% utilization. The banks sit
along the core's north and south edges with their pins turned to the logic, and a square in the south-east
corner stays empty for the temperature monitor of the next revision. The pads are listed in the note
"Durazno-BB pads".

Release 2.0 keeps this floorplan, outline and pad ring, and lays the cells out afresh. The clock tree section
describes release 2.0 at its tree stage. The spare cell counts, the routed bank slack tables and the other
figures from routed databases are those of the release 1.1 layout until the release 2.0 sign-off run renews
them.

Core and die
------------

The core side follows from the standard cells as floorplanned (after synthesis, with the ABC buffers removed,
one tie cell for every flop without a reset and every flop replaced by its scan twin) plus the nine banks:

.. math::

   S = \sqrt{(A_\mathrm{cells} + A_\mathrm{banks}) / 0.52}

================================== =============================================
Item                               Value
================================== =============================================
standard cells as floorplanned     1.225 mm2 (RTL 418af8f, one correlator engine,
                                   scan flops)
banks                              1.391 mm2 (4 x 784.48 x 336.46, 2 x 784.48 x
                                   118.78, 3 x 416.64 x 118.78 um)
core side S                        2,245 um (``CORE_SIDE``)
core as built                      2,244.48 x 2,241.54 um at (370.08, 370.44)
die side                           S + 740 = 2,985 um
================================== =============================================

The plan estimated 0.9 mm2 of cells and so a 2,100 um core. The first full synthesis with two correlator
engines came out at 1.47 mm2 (a 2,345 um core), and with the one engine that the package now builds at
1.09 mm2 (2,185 um). Scan adds 14.5 um2 to each of the 9,393 flops, 0.136 mm2 in all, which moved the core
to 2,245 um. Around the core, each side of the die adds:

- 50 um of core ring gap, which holds the supply ring,
- 180 um of IO ring (the pad cells),
- 140 um for the 70 um bond pads and the seal ring.

The core snaps to the 0.48 um site and the 3.78 um row, so it is 2.9 um shorter than wide. The core side was
fixed at RTL freeze, and the die outline with it. The change requests since then (release 1.2, the register
gates of release 2.0 and the two mends of the single differences) added cells inside the same core, so the
netlist of c1d65e8 fills 54.3% of it at the floorplan.

Banks
-----

Each macro has its pins on one long edge, the bottom one in R0. Only R0 and MX are used, so the Metal4 supply
pins stay upright and the pins face either down or up. Positions are lower-left corners in core coordinates.

====== ======== ====== ================= ==================================
Bank   Macro    Orient x, y (um)         Pins face
====== ======== ====== ================= ==================================
EB0    1024x64  R0     250.00, 1901.34   the epoch channel, below
EB1    1024x64  R0     1134.72, 1901.34  the epoch channel, below
EB2    1024x64  MX     250.00, 1443.96   the epoch channel, above
EB3    1024x64  MX     1134.72, 1443.96  the epoch channel, above
CM     256x64   MX     0.00, 0.00        the south pocket
CS1    256x32   MX     804.48, 0.00      the south pocket
AT     256x64   MX     0.00, 472.50      the middle band
CS2    256x32   MX     1391.04, 472.50   the middle band
CS3    256x32   MX     1827.84, 472.50   the middle band
====== ======== ====== ================= ==================================

The macros are ``RM_IHPSG13_1P_<size>_c2_bm_bist`` of the PDK.

The spaces between the banks come from the plan and the design review:

============================== ========== ========= ======================================================
Space                          Rule       As built  Purpose
============================== ========== ========= ======================================================
west strip                     >= 250 um  250.0 um  sample port beside the antenna pads
epoch channel                  >= 120 um  120.9 um  the four epoch bank ports
street between bank columns    >= 100 um  100.2 um  bank routes from the channel down to the engines
CS1 to the keep-out            >= 40 um   574.5 um  the south pocket's opening to the clock pad
second row above the keep-out  >= 20 um   23.6 um   clearance for the CS2 and CS3 pins
south street, AT to CS2        >= 290 um  606.6 um  the pocket's only way out, and the clock trunk
============================== ========== ========= ======================================================

Banks in a row stand 20 um apart. Every bank has a 20 um halo in which no row is left, so no cell lands
against a bank edge.

The placer finds the places of the units. It pulls the sample port into the middle band next to the crossbar
and leaves the west strip empty, which costs nothing in timing at the sample port's 122 ns. A region that kept
the sample port in the strip made global placement diverge (GPL-0305), so the strip stays free for now.

The south pocket holds only the ports of CM and CS1. AT closes the pocket on the north over 784 um, and Metal5, the
only layer over a bank, runs east-west, so every net from the pocket to the middle band within AT's width is routed
round AT's east end. The loop engine does not fit in the pocket (global placement stops at 134% of its room), and
without a rule the placer spread it, or the attitude engine, over both sides of AT. A soft blockage therefore keeps
global placement out of the pocket from 80 um above the south row (``POCKET_PORT_BAND``) up to AT's halo, and from
the west edge to the keep-out; repair and tree buffers may still go there. The loop engine then stands north of AT
and the attitude engine east of it. The run record "Route detours round AT, and placement trials for release 2.0"
gives the figures and the trials that were worse. The pocket takes fill like the rest of the core, and only the
keep-out stays free of it.

Keep-out
--------

The keep-out is a square of S/5 (448.90 um) at the south-east corner of the core. A hard placement blockage
keeps cells out, and obstructions on Metal1 to Metal5 keep signal routing out. The supply straps on TopMetal1
and TopMetal2 cross it. Only supply pads stand in front of it on the east side, and none on the south side.

Pad ring
--------

Every pad stands 10 um from its neighbour, with an IO filler between them, because some supply pads of the kit
break its rules where they abut another pad. This gives a 90 um pitch, and a side of the ring has room for 26
pads. We place the 16 pads of each side in groups in front of the logic they serve:

- West, listed north to south: the sample inputs at the north end with ``smp_clk`` between antenna 1 and
  antenna 2, a core supply pad after every two signal pads, and the IO supplies spread over the south half.
- North, west to east: antennas 3 and 4 at the west end, nearest the sample port, then the IO supplies.
- South, west to east: the scan and test pads and ``rst_n``, ending with ``clk`` in front of the gap between CS1
  and the keep-out. The clock trunk enters the south pocket there and leaves it through the south street.
- East, south to north: the six supplies in front of the keep-out, then the host pads beside the host port.

Power grid
----------

========================= ============ ============ =========== ==============================================
Part                      Layer        Width        Pitch       Connects to
========================= ============ ============ =========== ==============================================
core ring                 TopMetal1/2  16 um        5 um space  8 VDD and 8 VSS pads, 10 um from the core
straps, vertical          TopMetal1    4 um         150 um      ring, TopMetal2, followpins by via stacks
straps, horizontal        TopMetal2    4 um         150 um      ring, TopMetal1
followpins                Metal1       0.44 um      3.78 um     cell rails
bank straps               Metal5       2 um         30 um       bank Metal4 pins, TopMetal1
========================= ============ ============ =========== ==============================================

The ring's 5 um space is the kit's rule TM2.bR for TopMetal2 lines over 5 um wide on a parallel run over 50 um.

Pitches are per net, with VDD and VSS straps alternating. pdngen stops the followpins beside the keep-out's
Metal1 obstruction at an end off the 5 nm manufacturing grid, so a step after it moves every such end inward
onto the grid (``flow/snap_rails.tcl``, also run by the ECO). The bank straps repeat every 30 um because a bank's
``VDD!`` pins cover only the lowest 38.8 um of its Metal4 pin columns (``VDDARRAY!`` covers the rest), and every
band must be crossed. ``VDD!`` and ``VDDARRAY!`` both join VDD.

We derived the strap pitch from a static drop model (``flow/grid_drop.py``). It smears the TopMetal1 and
TopMetal2 straps of one rail into an anisotropic sheet on a 10 um node grid, adds the ring along the edges,
holds the ring at the supply where each pad of the rail joins it, and draws the current evenly over the
core. The followpin drop between two straps of the rail is added on top. The budget is 100 mW of core power,
more than five times the 18 mW that the placed design reports at the slow corner with default activity and no
clock tree. At 1.2 V the 3% limit is 36 mV on each rail.

============ ============ =========== =========== ============
Pitch (um)   Sheet (mV)   Rails (mV)  Total (mV)  Of supply
============ ============ =========== =========== ============
100          4.82         0.03        4.84        0.40%
150          6.45         0.06        6.51        0.54%
200          7.98         0.10        8.08        0.67%
300          10.87        0.23        11.09       0.92%
============ ============ =========== =========== ============

These are VDD figures with 4 um straps. VSS drops 5.48 mV at 150 um. Drop is far from binding at this power
density, and the top of the drop sits in the north-east quarter, which no core supply pad faces. We chose a
150 um pitch for two other reasons:

- Every bank, the narrowest being 416.64 um, is crossed by at least two TopMetal1 straps of each net.
- The via stacks from the followpins to TopMetal1 close the vertical Metal2 to Metal4 tracks under each strap.
  Two 4 um straps in 150 um cost 5.3% of those tracks, against 12% for 6 um at 100 um.

Even at 400 mW the model gives 26 mV (2.2%) at this pitch. The sign-off drop check, with the pads as the only
sources and the workload's power, supersedes the model.

Routing layers
--------------

Signals route on Metal2 to Metal5, and Metal1 carries only cell pins and the followpins. The tracks on Metal1
to Metal5 follow the 0.48 um site in x and the 0.42 um pitch in y, because the platform's own tracks miss the
cell pins. Global routing derates Metal2 by 0.65, Metal3 by 0.5 and Metal4 and Metal5 by 0.15. Those values
are set only before global routing, since the placer reads whatever is set when it runs and would inflate the
cells. Metal5 is the only signal layer over the banks and shares them with the bank straps (13% of the layer
there).

Scan
----

Every flop is replaced by its scan twin (``sg13g2_sdfrbpq_1``) after the floorplan and before the power grid,
and the four chains are stitched from the global placement (``flow/scan_swap.tcl``, ``flow/scan_stitch.tcl``):

- The flops are cut into four columns of equal count, and each column is walked from north to south in strips
  of four rows, in alternating directions. Every chain therefore ends near the scan pads on the south side.
- The flops behind the sample and SPI clock muxes form a branch each. A branch goes whole into the chain that
  holds most of it, and that chain hands the same number of root flops to its neighbour, so no chain holds
  both branches.
- A branch opens its chain and is closed by a lockup latch (``sg13g2_dllrq_1`` with ``RESET_B`` tied high)
  clocked by the branch clock. The only falling-edge flop (``spi_miso``) stands first in its chain.
- No chain ends on the first stage of a synchronizer.

======= ============================ ======= ===============================================
Chain   Pads                         Flops   Branch
======= ============================ ======= ===============================================
0       scan_in[0], scan_out[0]      2,349   none
1       scan_in[1], scan_out[1]      2,348   none
2       scan_in[2], scan_out[2]      2,348   SPI, 165 flops
3       scan_in[3], scan_out[3]      2,348   sample, 300 flops
======= ============================ ======= ===============================================

The flow reads ``flow/durazno_chip_flow.sdc``, which is the functional SDC with ``scan_en`` left free. The
chain links are then timed with the functional clocks and get their hold repair. Sign-off holds ``scan_en``
by case analysis in both modes.

Every port is a pad, so each budget counts from its clock's edge at the clock pin, as the board and the tester
see it. In shift the tester drives the inputs 5 to 12 ns after the rising edge of the 40 ns clock, which keeps
them steady until the clock has reached the registers (up to 3.6 ns at the slow corner), and strobes the
outputs 12 ns before the next edge. ``spi_miso`` is strobed against the falling edge, on which its register
changes in every mode.

Spare cells
-----------

About 1% of the standard cells are spares for later metal-only changes. ``flow/spare_cells.tcl`` places them
just before the clock tree, so that the tree, its legalization and every later step see them. A cluster holds
one reset flop (``sg13g2_dfrbpq_1``), a mux, a NAND, a NOR and an inverter, and two ``sg13g2_tielo`` cells that
tie every input low. Two tie cells are used because the cluster has eleven inputs and the fanout limit is 8.
The flop sits in reset with its clock tied low, and every output is open.

The clusters stand on an even grid of about 150 um over the core. Points on a bank with its halo, on a
placement blockage or in the keep-out are skipped, which leaves 135 of 225 points on this floorplan (945 cells,
1.02% of the 92,663 cells at the tree stage of the final run). The epoch street gets none at this pitch. Every
spare cell but the flop, and every spare net, is marked dont_touch after the supplies are connected, so no
repair resizes, buffers or removes them. The flops stay free, since they sit on no timing path. Names begin with
``spare_`` (``spare_<n>_dff``, ``spare_<n>_low0``).

The sign-off configuration needs no entry for them. The structure check finds no constant output, unread input
or undriven net among them, the constraint check counts no unclocked register, and equivalence does not compare
registers that drive nothing. A later metal-only change would list ``spare*`` under ``except`` in its
``[frozen]`` table.

Clock tree
----------

Release 2.0 builds the ``clk`` tree for power ("Durazno-BB specification", Clock tree). The tree builder
clusters up to eight sinks within 100 um on a size-4 buffer, places size-8 buffers at most 100 um apart above
them and a size-16 root, adds no dummy loads and balances no insertion delay. Each of the 120 clock gates is a
sink like a register, and the builder makes a tree of its own under it. The roots get no double-spacing rule,
since global routing gave those up one at a time over many rounds. ``flow/clock.tcl`` then reads the SDC
again and runs three hooks before timing repair:

- ``flow/gate_clock.tcl`` moves each gate up its own branch, through buffers only, to the stage that brings
  the mean of its registers closest to the free registers' mean. The register gates hang on the free clock
  beside the unit gates, so no gate sits below another. A stage that drives seven loads already takes no gate.
- ``flow/sram_clock.tcl`` gives each bank a clock buffer of its own (``sg13g2_buf_2``) on its clock pin, then
  moves the buffer's input to the nearest stage up its branch that puts the bank at least 1.02 ns ahead of the
  earliest register that feeds it (see the bank clock advance below), splits the stages that this takes over
  the fanout limit, and repeats on the banks still short.
- ``flow/clock_fanout.tcl`` splits any clock net above the fanout limit of 8 with size-8 buffers, and leaves a
  bank, or a bank's own buffer, on the net itself.
- After the repair and legalization, ``check_bank_advance`` (in ``flow/sram_clock.tcl``) stops the flow if
  any bank is less than 0.92 ns ahead of its earliest register, and names it.

At the tree stage of release 2.0 attempt 4 (placement estimate, slow corner, ``make clock-tree`` and the
``bank advance`` lines on the tree database of the run at 152fc11):

==================================== ==========================================================
Item                                 Value
==================================== ==========================================================
tree buffers                         2,889 (540 size 4, 1,393 size 8, 956 size 16), no dummy
                                     load
stages from the pad to a register    12 to 17
nets over eight loads                none
leaf nets over 200 um                128 of 1,824, up to 957 um
register insertion                   2.459 to 4.290 ns (spread 1.831 ns)
free registers (71)                  3.244 to 3.955 ns
hold buffers added by the repair     1,626
==================================== ==========================================================

======= ======================= === ======= ========
Bank    Earliest register (ns)  Ban k (ns)  Advance
======= ======================= === ======= ========
EB0     3.341                   2.1 70      1.171
EB1     3.683                   2.6 47      1.035
EB2     3.116                   2.1 66      0.950
EB3     3.353                   2.2 89      1.064
CS1     3.394                   2.2 62      1.132
CS2     3.903                   2.9 39      0.964
CS3     3.879                   2.9 76      0.904
AT      3.057                   2.0 98      0.959
CM      3.390                   2.4 41      0.949
======= ======================= === ======= ========

Release 1.2 had 3,411 tree cells (2 ,512 of them size 16 and 1,010 dummy loads), registers 14 to 18 stages from
the pad and a register spread of 0. 662 ns (2.333 to 2.994 ns) on its final database. The register gates now hang
on the free clock (design review PR -1), but the trunk stages near the free registers' arrival fill up at seven
or eight loads, so many gates stop  short of their target and the spread stays wider than in release 1.2. On
release 2.0's final database (run 1 1, ``make clock-report``, func, slow) the 9,585 ``clk`` registers see the
clock at 2.201 to 4.301 ns (spread  2.100 ns) and the nine banks at 1.415 to 2.572 ns.

``smp_clk`` (300 flops) and ``spi_s ck`` (165 flops) get small trees of their own below their muxes.

Bank clock advance
~~~~~~~~~~~~~~~~~~

A bank must see ``clk`` at least 0. 8 ns before the earliest register that feeds it, at the slow corner in
func, so that its clock-to-output c overs the SRAM input hold of up to 1.05 ns ("Durazno-BB specification",
Clock tree). We measure it the same  way at every stage (``flow/bank_advance.tcl``):

- The registers that feed a bank ar e the ``clk`` flops among the start points of the fan-in of its inputs,
  leaving out the clock pin. They a re the crossbar's request and write-data registers of that bank, 76 for an
  epoch bank, 74 for CM and AT and  42 for a slave bank.
- Each arrival is taken midway betw een the early and the late arrival of the rising edge at the pin.
- The advance is the earliest regis ter's arrival less the arrival at the bank's clock pin. The mean of the
  registers is printed beside it bu t is not judged.

``make clock-report`` judges the ro uted database with the SPEF that the final report writes and requires
0.8 ns. On release 2.0's routed dat abase (run 11) every bank passes, from 1.177 ns (EB3) to 1.643 ns (EB1) at
the slow corner. ``make bank-advanc e`` prints the same figures, with the slew and the driver at each clock pin,
for any tree-stage or later databas e.

The tree step and the ECO work on e stimated wires, so they aim at 0.92 ns, the 0.8 ns and a routing allowance
of 0.12 ns. The allowance is the la rgest drop between two readings of release 2.0's final database, one with
the placement estimate that the tre e step uses and one with the final SPEF:

======= ======================= === ==================== ===========
Bank    Placement estimate (ns) Fin al SPEF (ns)         Change (ns)
======= ======================= === ==================== ===========
EB0     0.921                   0.9 68                   +0.047
EB1     0.739                   0.6 94                   -0.045
EB2     0.705                   0.6 90                   -0.015
EB3     0.745                   0.6 33                   -0.112
CS1     0.831                   1.0 16                   +0.185
CS2     0.937                   0.9 83                   +0.046
CS3     0.877                   0.9 66                   +0.089
AT      0.959                   0.9 55                   -0.004
CM      0.750                   0.8 46                   +0.096
======= ======================= === ==================== ===========

Six banks of that database carry a  buffer in front of their clock pin, which is the structure the tree step
now builds. The tree step moves a b ank to 1.02 ns (0.1 ns more for the legalization and repair that follow)
and stops the flow below 0.92 ns.

The ECO still buffers a bank clock  pin over its slew limit, which costs the bank 0.19 to 0.32 ns because the
buffer takes the slow ramp at the e nd of the bank's wire. A bank under 0.92 ns after that moves its clock input
up its own branch to the nearest st age with room under the fanout limit. Each round reads the banks again on
its routed extraction, and the roun ds go on while a bank is under 0.92 ns.

Read latency and aiding
-----------------------

The crossbar keeps, for every reque ster and bank, the largest latency of a read granted in its first cycle
(``READ_LATENCY``, in the host regi sters of "Durazno-BB interface"). The testbench's ``latency`` test clears
these registers and reads every ban k from the host. It then runs one slot on each engine with the attitude
engine enabled for four 1,024-sampl e epochs and reads the registers back. The ``workload`` test gives the
aiding delay. For the first and the  last slot of each engine it checks in which epoch the slave NCOs first use
the rate built from the first epoch 's master dumps.

Testbench tests ``latency`` and ``w orkload`` at commit 391d128, with one correlator engine. Read latency in
cycles, the largest over the reads  granted in their first cycle:

=============== ======= ======= === ==== ======= ======= ======= ======= ======= =======
Requester       EB0     EB1     EB2      EB3     CM      CS1     CS2     CS3     AT
=============== ======= ======= === ==== ======= ======= ======= ======= ======= =======
sample port     no read no read no  read no read no read no read no read no read no read
loop engine     no read no read no  read no read 5       5       5       5       5
attitude engine no read no read no  read no read 5       5       5       5       5
host port       5       5       5        5       5       5       5       5       5
engine 0        5       5       5        5       5       5       5       5       no read
=============== ======= ======= === ==== ======= ======= ======= ======= ======= =======

===================== ============= ============================ ================
Figure                Measured                                   Bound
===================== ============= ============================ ================
read latency, largest 5 cycles                                   at most 5 cycles
aiding delay          2 epochs (25, 600 cycles at 1,024 samples) at most 2 epochs
===================== ============= ============================ ================

Every pair with a read path takes e xactly five cycles, as the specification's read latency section asks. A
pair marked "no read" has no read p ath: the sample port only writes, and the engines never read AT. The bench
fails when a pair with a path shows  no read or a latency other than five. The aiding delay is measured in
epochs. Its cycle figure is that co unt times the workload's epoch of 1,024 samples at 12.5 cycles a sample.
The RTL of this run is the RTL of t he routed database below (418af8f), since only the testbench has changed
since then.

The table is written from the two t est logs::

   tb/run.sh latency workload
   python3 tb/latency_table.py buil d/tb/latency.log build/tb/workload.log

Routed slack at the banks
-------------------------

``make bank-slack`` times every ban k on the routed database in functional mode with propagated clocks, in one
session for each corner. It reads t he flow's extraction with the capacitance scaled as sign-off scales it (1.12
at the slow corner, 0.88 at the fas t one). For each bank it reports the worst slack of these path groups:

- Address (``A_ADDR``), data (``A_D IN``) and control (``A_MEN``, ``A_WEN``, ``A_REN``) inputs. ``A_BM`` is
  tied high and has no timed path.
- Read data, from the bank clock th rough ``A_DOUT`` to the bank data register.
- Request route, into the D pins of  the registers that drive the bank's inputs. These are the crossbar's bank
  request registers, and their path s start at the requesters' port registers and in the arbiter.
- Return route, from the bank data  register to the D pins it feeds, which are the requesters' return
  registers.

Scan inputs are left out of the two  routes, since their paths are chain links. The figures below come from the
final database of the fixed-ECO run  (a965745 on the closure run's routed database, run record "Closure make
signoff run"), read by ``make bank- slack`` at e7b4dab. ``make bank-slack`` on the final database of the
verdict run (bdfd55e) printed the s ame tables.

Setup slack in ns, slow / fast corn er:

==== ============= ============= == =========== ============= ============= =============
Bank Address       Data          Co ntrol       Read data     Request route Return route
==== ============= ============= == =========== ============= ============= =============
EB0  7.082 / 8.481 7.916 / 8.723 6. 689 / 8.369 2.206 / 6.844 2.387 / 6.836 4.559 / 7.723
EB1  7.109 / 8.444 8.188 / 8.857 6. 473 / 8.227 2.438 / 6.944 2.057 / 6.697 4.911 / 7.845
EB2  7.088 / 8.482 8.154 / 8.849 6. 655 / 8.358 1.927 / 6.735 2.500 / 6.827 4.522 / 7.717
EB3  7.593 / 8.644 7.834 / 8.688 6. 439 / 8.201 1.832 / 6.716 2.690 / 6.958 4.952 / 7.814
CM   8.031 / 8.780 8.015 / 8.741 6. 376 / 8.159 4.421 / 7.678 2.366 / 6.886 4.224 / 7.501
CS1  7.259 / 8.413 7.725 / 8.605 6. 704 / 8.295 3.903 / 7.508 3.250 / 7.123 5.863 / 8.092
CS2  7.778 / 8.714 7.756 / 8.726 7. 099 / 8.484 3.944 / 7.493 2.576 / 7.026 5.881 / 8.191
CS3  7.675 / 8.700 7.017 / 8.471 6. 610 / 8.339 3.520 / 7.332 3.376 / 7.200 6.228 / 8.298
AT   6.456 / 8.189 6.708 / 8.323 5. 314 / 7.810 3.656 / 7.339 3.099 / 7.128 5.615 / 8.066
==== ============= ============= == =========== ============= ============= =============

Hold slack in ns, slow / fast corne r:

==== ============= ============= == =========== ============= ============= =============
Bank Address       Data          Co ntrol       Read data     Request route Return route
==== ============= ============= == =========== ============= ============= =============
EB0  1.374 / 0.486 0.309 / 0.123 1. 348 / 0.430 5.714 / 1.986 0.886 / 0.301 1.122 / 0.341
EB1  1.021 / 0.379 0.353 / 0.147 1. 568 / 0.577 5.665 / 1.968 0.992 / 0.349 1.379 / 0.505
EB2  1.360 / 0.480 0.340 / 0.132 1. 322 / 0.421 5.701 / 1.990 0.775 / 0.264 0.828 / 0.275
EB3  1.025 / 0.373 0.369 / 0.159 1. 591 / 0.593 5.637 / 1.962 0.780 / 0.233 1.127 / 0.396
CM   0.597 / 0.233 0.381 / 0.167 1. 447 / 0.561 3.584 / 1.171 0.789 / 0.173 1.321 / 0.517
CS1  1.306 / 0.601 0.601 / 0.288 1. 353 / 0.519 3.402 / 1.049 0.874 / 0.289 1.008 / 0.342
CS2  0.494 / 0.143 0.423 / 0.162 0. 913 / 0.308 3.717 / 1.244 1.351 / 0.487 0.881 / 0.286
CS3  0.558 / 0.158 0.472 / 0.185 1. 353 / 0.430 3.783 / 1.275 0.914 / 0.316 0.912 / 0.312
AT   1.907 / 0.739 0.772 / 0.333 2. 265 / 0.802 3.871 / 1.345 0.421 / 0.096 0.682 / 0.235
==== ============= ============= == =========== ============= ============= =============

Longest routed net on a bank pin, a nd the two ends of the worst request and return paths at the slow corner with
their distance (um, centre to centr e, Manhattan):

==== =========== ====== =========== = ======== =============== ========
Bank Longest net On pin Request fro m Distance Return to       Distance
==== =========== ====== =========== = ======== =============== ========
EB0  241         A_DIN  host port     1373     engine 0        1912
EB1  149         A_DIN  host port     1682     engine 0        1098
EB2  234         A_DIN  host port     1341     engine 0        1907
EB3  250         A_DOUT host port     1425     engine 0        1072
CM   616         A_DIN  engine 0      1542     engine 0        2013
CS1  228         A_DIN  engine 0      1118     engine 0        1420
CS2  239         A_DOUT loop engine   1006     engine 0        768
CS3  383         A_DIN  engine 0      1643     engine 0        722
AT   416         A_DIN  host port     1250     attitude engine 486
==== =========== ====== =========== = ======== =============== ========

Of the 11,956 endpoint checks on `` 6_final.odb``, none is below zero.

What the tables show:

- The least setup slack at the slow  corner is on the SRAM read into the bank data register, 1.83 to 2.44 ns at
  the epoch banks and 3.52 to 4.42  ns at the state banks. The request routes keep at least 2.057 ns (EB1), and
  the routes into EB0 and CM, which  the plan expected to be the longest, keep 2.387 and 2.366 ns.
- The least hold slack is 0.096 ns,  on the request route into AT at the fast corner. On the bank inputs it is
  0.123 ns, on ``A_DIN`` of EB0 at  the fast corner, and every bank input holds by at least 0.309 ns at the slow
  corner.
- The longest net on a bank pin run s 616 um, into ``A_DIN`` of CM. Every other bank's longest pin net is 149 to
  416 um.

``make bank-slack`` writes these ta bles to ``build/bank_slack/bank_slack.rst`` with
``flow/bank_slack_table.py``, which  fails when a session stopped before its last bank. ``BANK_SLACK_DB`` names
another routed database, which need s its SPEF beside it.

Flow and checks
---------------

The flow is ORFS on the ``ihp-sg13g 2`` platform, used in place, with the project's hooks under ``flow/``.

==================================== ========================================================================
Target                               Does
==================================== ========================================================================
``make synth``                       synthesis (Yosys with ``read_slang``, hierarchical, ``ABC_AREA``)
``make floorplan``                   pad ring, banks, keep-out, rows and power grid
``make place``                       global placement with the scan chains, resizing and detailed placement
``make cts``                         clock tree, gate and bank moves, timing and hold repair against the port
                                     budgets
``make grt``                         bank diodes, global routing with repair and antenna repair
``make route``                       ``grt``, decaps, detailed routing and fill cells
``make eco``                         timing ECO on the routed database, up to three rounds (see below)
``make finish``                      ``route``, ``eco``, the final report and the streamed GDS
``make gds``                         seal ring and density fill on the streamed GDS (``build/gds``)
``make own-checks``                  scan shift simulation, four-state reset simulation, clock report,
                                     signal layers and wide-line space, each with its negative case
``make signoff``                     every stage from an empty flow folder, ``gds``, ``views``, ``own-checks``
                                     and the sign-off command in every mode and at every corner
``make enable-timing``               each clock gate's enable slack against its own clock pin
``make clock-tree``                  the ``clk`` tree's stages, cells, wire, insertion and power, and with
                                     ``GATE_ACTIVITY`` the workload estimate of the clock network and registers
``make gpl``                         up to global placement
``make ci``                          ``gpl``, then ``ci-checks`` and ``check-floorplan`` on that database
``make check-floorplan``             the floorplan rules on ``PLACED_DB`` (default: the placed database)
``make check-floorplan-negative``    the same check on a copy with EB1 turned R180 and a flop moved into the
                                     keep-out, which must fail on both
``make report-timing``               setup and hold summary, violating endpoints by unit, worst paths
                                     (``CLOCK_TREE_BUILT=1`` for a database with the tree)
``make bank-hold``                   hold at both corners on every bank input, and each bank's clock latency
``make bank-slack``                  setup and hold at both corners into and out of every bank, and its longest net
``make cell-count``                  cells of the synthesized netlist by kind and by unit
``make pad-list``                    writes the note "Durazno-BB pads" from the placed database
``make placed-image``                writes ``runs/placed.png``
``make clock-report``                utilization, and clock insertion and skew by clock, branch, bank, mode and
                                     corner from the routed database
``make check-layers``                signal wires of the final DEF on Metal1 to Metal5 only
``make check-wide-space``            the kit's rules of space beside wide lines (M1.e, M1.f, Mn.e, Mn.f,
                                     TM2.bR) in the sealed GDS
``make check-wide-space-negative``   the same check on the sealed GDS with a 16 um line laid 4 um inside the
                                     core ring, which must fail at that line
==================================== ========================================================================

ECO on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~

Estimated parasitics read the routed design as met, while the extracted ones do not, because the detailed
router takes long detours around the crowded Metal5 straps (one two-pin net of 449 um ran 1,630 um). So the
routed database gets a scripted ECO. Each round extracts with the flow's rules and scales the capacitance as
sign-off does (1.12 at the slow corner, 0.88 at the fast one), then:

- lists the shift-mode hold endpoints under 0.02 ns in a session of its own, since the flow times functional
  mode only and test mode turns the synchronizer inputs of the SPI and sample branches into ``clk`` paths, and
  tries on each the chain of delay cells that brings it to that margin,
- repairs slew, capacitance and fanout against the scaled extraction with buffers of size 4 and up, then gives
  the driver of every net still over a
  limit the next drive strength, or a buffer beside its pin where there is none (bank outputs among them), and
  routes that net again, since repair_design judges nets by their placement estimate and passes over the
  detours,
- puts a clock buffer ahead of each flop clock pin above 0.18 ns of slew at the slow corner and of each bank
  clock pin over its own limit,
- puts a chain of size-2 clock buffers ahead of each port register whose arrival, read midway between early and
  late as sign-off reads it, lies more than 0.35 ns before the mean, one buffer for each 0.1 ns that it lacks,
- repairs setup (0.1 ns margin) by sizing, pin swaps, buffering and cloning, and hold (0.06 ns), then inserts
  the chain of each listed shift endpoint,
- legalizes only new and resized cells, removes the wires of every net whose pins changed or moved, and routes
  them again incrementally with up to three antenna rounds.

Nets that a round changes are repaired against placement estimates, so a second round corrects what the first
underestimated. For the same reason the flop clock pins over the slew bound are read before any net changes. A
buffer put on a leaf net gives the whole net a placement estimate, which read the other pins of a crossbar
address net at 0.159 ns against 0.488 ns extracted.

In test mode the SPI registers see ``clk`` about 1.75 ns before the request registers behind their gate at the
slow corner, and those endpoints lacked about 1 ns of shift hold. A chain takes the 0.5 ns delay cell while its endpoint lacks
more than that and the 0.2 ns cell after, so a functional path gets no more delay than shift needs. These paths
are crossings in functional mode with over 5 ns of setup slack.

Sign-off bounds the clock pin slew at 150 ps at the typical corner, which the ECO does not load. On the third
ECO round of release 2.0's attempt 6 the typical slew of the flop clock pins above 0.165 ns at the slow corner
was 0.50 to 0.82 times the slow one. 150 ps divided by 0.82 is 0.183 ns, so the bound is 0.18 ns.

An input pad drives its core net from the ring. The ``test_mode`` pad on the south side drove its net across the
core with 1.33 ns of slew against its own 1.2 ns limit. The driver step puts a buffer on such a pad's core pin
at the nearest point of the core, 5 um inside its edge, instead of beside the pin. The output pads' board pins
are left to sign-off, which judges them against their tables.

The setup repair removes no buffer. Removing one merges two nets, and the global router then joins their
routes at the buffer's pins; on the routed database it found no route segment ending there and stopped the
round with ``GRT-0703``.

Engine 0's gated branch reaches its registers about 0.7 ns before the ``clk`` mean, and the head of scan chain 0
(``tangent_acc[104]``) is one of them. A size-2 buffer adds only 0.10 to 0.16 ns, so the port register step
gives such a register the whole chain in one round (six buffers in runs 10 and 11).

The rounds stop early once a round has routed with no setup or hold endpoint below zero, no core pin or flop
clock pin over its bound, no bank short of its advance, no port register early, and no shift hold endpoint left
for the next round. After the last round the
shift-mode session runs once more, so that its database is judged like the others. The result is the last round
that routed clean and left no negative shift hold, because a round can route worse than its repair estimated.

The fanout repair needs the size floor. Antenna diodes take some nets over the fanout limit of 8, and
repair_design splits them with its weakest buffer whatever the slack. In the closure run a size-1 buffer
split a net on the loop's reference path, and once routed it drove 0.231 pF at 1.46 ns of slew, which cost
0.7 ns. With sizes 1 and 2 barred, the repair took a delay cell instead, which cost 1.6 ns.

With scan, synthesis, the floorplan and global placement take 8 min 28 s on eight threads, of which global
placement is 6 min 5 s and synthesis 1 min 31 s. Without scan ``make ci`` took 10 min 42 s (15 min 27 s with
two engines).

Every run uses eight threads (``NUM_CORES``), because results repeat exactly at a fixed thread count. Two runs
of the same RTL on eight threads gave identical databases after synthesis, the floorplan and global placement.
Figures from runs at another thread count are not compared with these.

``ci-checks`` reads each mode's SDC with its object queries watched, so a name that matches nothing fails. It
then requires a clean ``check_setup`` (no unconstrained endpoint, no missing port delay, no register with
two clocks), nine banks that are fixed, inside the core, on the manufacturing grid, in R0 or MX and apart,
every supply pin on a net of its kind, and a power grid without unconnected parts. After global placement the
cells are not yet on their rows, so the grid check there leaves out the cell rails. The floorplan check holds:

- the core side that 52% utilization gave at RTL freeze (2,245 um), and a square core, and it reports the
  utilization of the netlist as floorplanned (54.3% at c1d65e8, after the change requests since the freeze),
- the keep-out free of cells and banks (after global placement, free of cell centres, since cells are not yet
  legalized), with its placement blockage and its obstructions on Metal1 to Metal5,
- bank orientations and positions, and every space in the table above,
- the pad sides, the supply pad counts, at most three signal pads together and the pad order rules,
- corners, 64 bond pads and IO fillers in the ring,
- signals on Metal2 to Metal5, in the flow settings and in any global route guides.
