Durazno-BB floorplan
====================

Durazno-BB is one flat core in IHP SG13G2 with nine single-port SRAM banks, inside a ring of 64 pads. The
core is square and its side is set by the synthesized cells and the banks at 52% utilization. The banks sit
along the core's north and south edges with their pins turned to the logic, and a square in the south-east
corner stays empty for the temperature monitor of the next revision. The pads are listed in the note
"Durazno-BB pads".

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

The core snaps to the 0.48 um site and the 3.78 um row, so it is 2.9 um shorter than wide. The core side is
fixed at RTL freeze. Until then it is derived again whenever the cell area moves by more than about two
points of utilization, which the floorplan check reports.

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
core ring                 TopMetal1/2  16 um        4 um space  8 VDD and 8 VSS pads, 10 um from the core
straps, vertical          TopMetal1    4 um         150 um      ring, TopMetal2, followpins by via stacks
straps, horizontal        TopMetal2    4 um         150 um      ring, TopMetal1
followpins                Metal1       0.44 um      3.78 um     cell rails
bank straps               Metal5       2 um         30 um       bank Metal4 pins, TopMetal1
========================= ============ ============ =========== ==============================================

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

The stock tree builder runs with clusters of eight and a buffer every 100 um, as the fanout limit of 8 asks.
The trunk leaves the ``clk`` pad (centre at x 1,878 um on the south side) northward through the gap between
CS1 and the keep-out, has its first buffer in the south street at (1,641, 896) um, and reaches the root
buffers near the centre of the core.
It puts the bank clock pins, the three clock gates and the two clock muxes on a shallow tree of five levels
from the pad, and the registers 15 or 16 levels deep. At the slow corner the banks get the clock 1.70 to
1.93 ns after the pad and their registers 2.88 ns after it, so every bank is 0.95 to 1.18 ns ahead of its
registers. That is more than the 0.8 ns needed to cover the 1.05 ns input hold. The clock hook
(``flow/sram_clock.tcl``) measures each bank against the registers that feed it and moves a bank clock pin up
its own branch when it is less than 0.8 ns ahead. It moved none in the current run.

``smp_clk`` (300 flops) and ``spi_sck`` (165 flops) get small trees of their own below their muxes.

Read latency and aiding
-----------------------

The crossbar keeps, for every requester and bank, the largest latency of a read granted in its first cycle
(``READ_LATENCY``, in the host registers of "Durazno-BB interface"). The testbench's ``latency`` test clears
these registers and reads every bank from the host. It then runs one slot on each engine with the attitude
engine enabled for four 1,024-sample epochs and reads the registers back. The ``workload`` test gives the
aiding delay. For the first and the last slot of each engine it checks in which epoch the slave NCOs first use
the rate built from the first epoch's master dumps.

Testbench tests ``latency`` and ``workload`` at commit 391d128, with one correlator engine. Read latency in
cycles, the largest over the reads granted in their first cycle:

=============== ======= ======= ======= ======= ======= ======= ======= ======= =======
Requester       EB0     EB1     EB2     EB3     CM      CS1     CS2     CS3     AT
=============== ======= ======= ======= ======= ======= ======= ======= ======= =======
sample port     no read no read no read no read no read no read no read no read no read
loop engine     no read no read no read no read 5       5       5       5       5
attitude engine no read no read no read no read 5       5       5       5       5
host port       5       5       5       5       5       5       5       5       5
engine 0        5       5       5       5       5       5       5       5       no read
=============== ======= ======= ======= ======= ======= ======= ======= ======= =======

===================== ========================================= ================
Figure                Measured                                  Bound
===================== ========================================= ================
read latency, largest 5 cycles                                  at most 5 cycles
aiding delay          2 epochs (25,600 cycles at 1,024 samples) at most 2 epochs
===================== ========================================= ================

Every pair with a read path takes exactly five cycles, as the specification's read latency section asks. A
pair marked "no read" has no read path: the sample port only writes, and the engines never read AT. The bench
fails when a pair with a path shows no read or a latency other than five. The aiding delay is measured in
epochs. Its cycle figure is that count times the workload's epoch of 1,024 samples at 12.5 cycles a sample.
The RTL of this run is the RTL of the routed database below (418af8f), since only the testbench has changed
since then.

The table is written from the two test logs::

   tb/run.sh latency workload
   python3 tb/latency_table.py build/tb/latency.log build/tb/workload.log

Routed slack at the banks
-------------------------

``make bank-slack`` times every bank on the routed database in functional mode with propagated clocks, in one
session for each corner. It reads the flow's extraction with the capacitance scaled as sign-off scales it (1.12
at the slow corner, 0.88 at the fast one). For each bank it reports the worst slack of these path groups:

- Address (``A_ADDR``), data (``A_DIN``) and control (``A_MEN``, ``A_WEN``, ``A_REN``) inputs. ``A_BM`` is
  tied high and has no timed path.
- Read data, from the bank clock through ``A_DOUT`` to the bank data register.
- Request route, into the D pins of the registers that drive the bank's inputs. These are the crossbar's bank
  request registers, and their paths start at the requesters' port registers and in the arbiter.
- Return route, from the bank data register to the D pins it feeds, which are the requesters' return
  registers.

Scan inputs are left out of the two routes, since their paths are chain links. The figures below come from the
final database of the rebuild (RTL 418af8f, three ECO rounds and the pad stage, described in the run record
"Port budgets at the pin edge, rail snapping and the rebuild from an empty flow folder"). They will be taken
again from the sign-off build.

Setup slack in ns, slow / fast corner:

==== ============= ============= ============= ============= ============= =============
Bank Address       Data          Control       Read data     Request route Return route
==== ============= ============= ============= ============= ============= =============
EB0  7.842 / 8.800 8.078 / 8.878 6.299 / 8.276 2.207 / 6.813 1.535 / 6.355 3.752 / 7.450
EB1  8.302 / 8.950 7.949 / 8.764 6.318 / 8.253 2.184 / 6.801 0.954 / 6.423 3.978 / 7.564
EB2  7.832 / 8.796 7.980 / 8.831 6.373 / 8.311 2.113 / 6.787 1.370 / 6.407 3.428 / 7.346
EB3  7.808 / 8.739 7.941 / 8.765 5.878 / 8.122 2.061 / 6.762 0.507 / 6.047 3.642 / 7.466
CM   8.088 / 8.759 7.722 / 8.582 6.463 / 8.185 4.458 / 7.737 0.792 / 6.225 3.209 / 7.076
CS1  6.705 / 8.227 6.887 / 8.266 6.842 / 8.336 3.843 / 7.446 2.355 / 6.669 4.739 / 7.703
CS2  7.803 / 8.743 8.088 / 8.813 7.333 / 8.583 4.018 / 7.492 2.023 / 6.574 4.936 / 7.906
CS3  7.753 / 8.725 7.406 / 8.618 6.488 / 8.295 3.652 / 7.360 1.074 / 6.179 5.355 / 7.988
AT   7.244 / 8.519 7.377 / 8.496 5.519 / 7.902 3.333 / 7.292 2.179 / 6.743 5.146 / 8.002
==== ============= ============= ============= ============= ============= =============

Hold slack in ns, slow / fast corner:

==== ============= ============= ============= ============= ============= =============
Bank Address       Data          Control       Read data     Request route Return route
==== ============= ============= ============= ============= ============= =============
EB0  0.772 / 0.226 0.219 / 0.064 1.350 / 0.406 5.816 / 2.049 0.948 / 0.327 0.939 / 0.327
EB1  0.455 / 0.128 0.267 / 0.073 1.549 / 0.513 5.780 / 2.038 0.957 / 0.327 1.241 / 0.419
EB2  0.744 / 0.217 0.232 / 0.072 1.378 / 0.435 5.816 / 2.048 0.878 / 0.307 0.674 / 0.230
EB3  0.451 / 0.117 0.260 / 0.072 1.783 / 0.567 5.854 / 2.076 0.944 / 0.322 1.203 / 0.425
CM   0.634 / 0.301 0.448 / 0.243 1.368 / 0.567 3.502 / 1.094 1.092 / 0.322 1.120 / 0.327
CS1  1.153 / 0.481 0.408 / 0.161 1.082 / 0.361 3.522 / 1.131 1.170 / 0.330 1.195 / 0.418
CS2  0.423 / 0.104 0.314 / 0.098 0.773 / 0.247 3.783 / 1.315 1.764 / 0.581 1.057 / 0.355
CS3  0.880 / 0.305 0.361 / 0.124 1.365 / 0.447 3.856 / 1.319 1.256 / 0.447 0.787 / 0.290
AT   1.296 / 0.476 0.411 / 0.121 1.765 / 0.599 3.848 / 1.330 0.813 / 0.281 0.738 / 0.179
==== ============= ============= ============= ============= ============= =============

Longest routed net on a bank pin, and the two ends of the worst request and return paths at the slow corner with
their distance (um, centre to centre, Manhattan):

==== =========== ====== =============== ======== =========== ========
Bank Longest net On pin Request from    Distance Return to   Distance
==== =========== ====== =============== ======== =========== ========
EB0  322         A_DIN  engine 0        1064     engine 0    1941
EB1  259         A_DIN  host port       1693     engine 0    796
EB2  397         A_DIN  host port       1190     host port   1347
EB3  270         A_DOUT engine 0        1211     engine 0    749
CM   607         A_DIN  engine 0        1357     engine 0    1693
CS1  283         A_DIN  engine 0        1156     host port   758
CS2  334         A_DIN  engine 0        1040     engine 0    1063
CS3  368         A_DOUT engine 0        1571     engine 0    1390
AT   1284        A_DIN  attitude engine 641      loop engine 520
==== =========== ====== =============== ======== =========== ========

Of the 11,956 endpoint checks on ``6_final.odb``, none is below zero.

What the tables show:

- Nothing is below zero at either corner. The least setup slack, 0.507 ns at the slow corner, is on the request
  route into EB3, from engine 0's request valid through the grant to the write data register. EB0 and CM,
  whose routes the plan expected to be the longest, keep 1.535 ns and 0.792 ns on their request routes.
- The SRAM read into the bank data register leaves 2.06 to 2.21 ns at the epoch banks and 3.33 to 4.46 ns at
  the state banks, at the slow corner.
- The least hold slack is 0.064 ns, on ``A_DIN`` of EB0 at the fast corner. Every bank input holds by at least
  0.219 ns at the slow corner.
- The bank request registers do not all sit at their bank's pins. A net into ``A_DIN`` of AT runs 1,284 um,
  while the longest pin net of every other bank is 259 to 607 um. AT's data inputs still keep 7.377 ns of
  setup slack.

``make bank-slack`` writes these tables to ``build/bank_slack/bank_slack.rst`` with
``flow/bank_slack_table.py``, which fails when a session stopped before its last bank. ``BANK_SLACK_DB`` names
another routed database, which needs its SPEF beside it.

Flow and checks
---------------

The flow is ORFS on the ``ihp-sg13g2`` platform, used in place, with the project's hooks under ``flow/``.

================================= ========================================================================
Target                            Does
================================= ========================================================================
``make synth``                    synthesis (Yosys with ``read_slang``, hierarchical, ``ABC_AREA``)
``make floorplan``                pad ring, banks, keep-out, rows and power grid
``make place``                    global placement with the scan chains, resizing and detailed placement
``make cts``                      clock tree, timing and hold repair against the port budgets
``make grt``                      bank diodes, global routing with repair and antenna repair
``make route``                    ``grt``, decaps, detailed routing and fill cells
``make eco``                      timing ECO on the routed database, up to three rounds (see below)
``make finish``                   ``route``, ``eco``, the final report and the streamed GDS
``make gds``                      seal ring and density fill on the streamed GDS (``build/gds``)
``make own-checks``               scan shift simulation, four-state reset simulation, clock report and
                                  signal layers, each with its negative case
``make signoff``                  every stage from an empty flow folder, ``gds``, ``own-checks`` and the
                                  sign-off command in every mode and at every corner
``make gpl``                      up to global placement
``make ci``                       ``gpl``, then ``ci-checks`` and ``check-floorplan`` on that database
``make check-floorplan``          the floorplan rules on ``PLACED_DB`` (default: the placed database)
``make check-floorplan-negative`` the same check on a copy with EB1 turned R180 and a flop moved into the
                                  keep-out, which must fail on both
``make report-timing``            setup and hold summary, violating endpoints by unit, worst paths
                                  (``CLOCK_TREE_BUILT=1`` for a database with the tree)
``make bank-hold``                hold at both corners on every bank input, and each bank's clock latency
``make bank-slack``               setup and hold at both corners into and out of every bank, and its longest net
``make cell-count``               cells of the synthesized netlist by kind and by unit
``make pad-list``                 writes the note "Durazno-BB pads" from the placed database
``make placed-image``             writes ``runs/placed.png``
``make clock-report``             utilization, and clock insertion and skew by clock, branch, bank, mode and
                                  corner from the routed database
``make check-layers``             signal wires of the final DEF on Metal1 to Metal5 only
================================= ========================================================================

ECO on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~

Estimated parasitics read the routed design as met, while the extracted ones do not, because the detailed
router takes long detours around the crowded Metal5 straps (one two-pin net of 449 um ran 1,630 um). So the
routed database gets a scripted ECO. Each round extracts with the flow's rules and scales the capacitance as
sign-off does (1.12 at the slow corner, 0.88 at the fast one), then:

- lists the shift-mode hold endpoints under 0.02 ns in a session of its own, since the flow times functional
  mode only and test mode turns the synchronizer inputs of the SPI and sample branches into ``clk`` paths,
- repairs slew and capacitance against the scaled extraction, then gives the driver of every net still over a
  limit the next drive strength, or a buffer beside its pin where there is none (bank outputs among them), and
  routes that net again, since repair_design judges nets by their placement estimate and passes over the
  detours,
- puts a clock buffer ahead of each port register clocked more than 0.35 ns before the mean, of each flop
  clock pin above 0.22 ns of slew and of each bank clock pin over its own limit,
- repairs setup (0.1 ns margin) and hold (0.06 ns), then puts a delay cell ahead of each listed shift
  endpoint,
- legalizes only new and resized cells, removes the wires of every net whose pins changed or moved, and routes
  them again incrementally with up to three antenna rounds.

Nets that a round changes are repaired against placement estimates, so a second round corrects what the first
underestimated.

An input pad drives its core net from the ring. The ``test_mode`` pad on the south side drove its net across the
core with 1.33 ns of slew against its own 1.2 ns limit. The driver step puts a buffer on such a pad's core pin
at the nearest point of the core, 5 um inside its edge, instead of beside the pin. The output pads' board pins
are left to sign-off, which judges them against their tables.

The rounds stop early once a round has routed with no setup or hold endpoint below zero, no core pin over a
slew or capacitance limit, and no shift hold endpoint left for the next round.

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

- utilization at the floorplan within two points of 52%, and a square core,
- the keep-out free of cells and banks (after global placement, free of cell centres, since cells are not yet
  legalized), with its placement blockage and its obstructions on Metal1 to Metal5,
- bank orientations and positions, and every space in the table above,
- the pad sides, the supply pad counts, at most three signal pads together and the pad order rules,
- corners, 64 bond pads and IO fillers in the ring,
- signals on Metal2 to Metal5, in the flow settings and in any global route guides.
