Durazno-BB integration notes
============================

Durazno-BB is a padded chip: one flat core of standard cells and nine SRAM banks inside a ring of 64 pads,
with seal ring and fill. These notes give what the package, the board and the test floor need beyond the pad
list ("Durazno-BB pads") and the board timing sheet ("Durazno-BB board timing").

Figures come from the sign-off run run12-signoff-95c3289 (``build/signoff/full`` in a checkout of commit
95c3289, signoff 1.6d) and from a read of its database.

The figures of this note are filled in by flow/board_notes.py (make board-timing).

Supplies
--------

====== ===== ==== ============================= ===============
Supply Level Pads Pad numbers                   Feeds
====== ===== ==== ============================= ===============
VDD    1.2 V 8    3, 8, 20, 33, 35, 41, 56, 62  core, banks
VSS    0 V   8    6, 11, 24, 34, 36, 44, 53, 59 core ground
IOVDD  3.3 V 6    14, 16, 28, 37, 50, 52        pad ring
IOVSS  0 V   6    15, 31, 38, 48, 49, 51        pad ring ground
====== ===== ==== ============================= ===============

The core ring on TopMetal1 and TopMetal2 joins the 8 VDD and 8 VSS pads, and the grid reaches the banks
through Metal5 straps. ``VDD!`` and ``VDDARRAY!`` of every bank both join VDD. Every pad of a supply must be
bonded, because the drop figures below assume all of them.

Power and IR drop
-----------------

Power is taken with the activity of the testbench's sustained workload (2.61 ms of simulated time). The
sign-off run reports "6.985 mW on the run test=workload, mode func, corner typ_1p20V_25C". The release 1.2
column gives the figures of its sign-off run release-1.2-signoff-c2c017e.

================ ================ =============
Part             Release 1.2 (mW) This run (mW)
================ ================ =============
total            35.45            6.99
clock network    21.52            3.48
registers        13.13            2.30
logic            0.69             1.11
banks            0.040            0.016
pads (core side) 0.077            0.069
leakage          0.030            0.032
================ ================ =============

==== =============== ======== ===== ================
Rail Worst drop (mV) Of 1.2 V Limit At (um)
==== =============== ======== ===== ================
VDD  3.4             0.28%    3%    597.077, 1817.73
VSS  2.3             0.19%    3%    1854.2, 1414.02
==== =============== ======== ===== ================

The drop is static, with the pads as ideal sources and without the pads' own current. IOVDD and IOVSS feed no
core cell and are not analysed. The limit is the specification's 3% per rail, and the chip uses a fraction of
it, which leaves the package and board their share.

Corner keep-out
---------------

The south-east corner of the core is reserved for the die temperature monitor of the next revision. It is a
square of 448.90 x 448.90 um, one fifth of the core width (2244.48 um), measured on the final database:

=========== ======== =======
Corner      x (um)   y (um)
=========== ======== =======
lower left  2165.664 370.440
upper right 2614.560 819.336
=========== ======== =======

Coordinates are in the die frame (origin at the die's lower-left corner). The square shares the core's east
edge (x 2614.560) and south edge (y 370.440). It holds:

- a hard placement blockage, and 0 instances inside it,
- routing obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, so no signal wire enters it,
- the power grid only, as wire segments that enter the square (TopMetal1 vertical: 3 VDD, 3 VSS; TopMetal2
  horizontal: 3 VDD, 3 VSS).

The monitor can take the whole square below TopMetal1, and must connect to the straps that cross it or leave
them in place. Only supply pads stand in front of it on the east side, and no pad on the south side.

Clocks, reset and test mode
---------------------------

The board timing sheet gives every clock and pin figure. In short:

- ``clk`` is 102.4 MHz from the south pad, 40% to 60% duty cycle, period jitter within the 3% setup
  uncertainty. ``smp_clk`` (8.192 MHz) and ``spi_sck`` (up to 12.5 MHz, mode 0) are asynchronous to it.
- ``rst_n`` is asserted asynchronously and released through synchronizers, so both ``clk`` and ``smp_clk``
  must run for the release to take effect. ``pps`` is asynchronous and synchronized.
- ``test_mode`` must be tied low on the board. High, it routes every clock onto ``clk`` and bypasses the reset
  synchronizers. ``scan_en`` must be tied low too, because it opens every clock gate.

Most ``clk`` registers are clocked through a clock gate, the ``clock_gate`` wrapper around ``sg13g2_slgcp_1``.
A unit gate opens while its unit has work, and a register gate opens in the cycles that load its register
group. The test enable of every gate is ``scan_en``, which opens them all, and this is why the board ties it
low. The counts below are those of the design ("Durazno-BB specification", Clock gates) and are not read from
the final database.

============== ===== ==============================================================
Gates          Count Clocks
============== ===== ==============================================================
unit gates     3     the correlator engine, the loop engine and the attitude engine
register gates 117   register groups inside the units
all            120
============== ===== ==============================================================

Scan has four chains on ``clk``, all stitched from the placement:

1. Hold ``rst_n`` high and set ``test_mode`` and ``scan_en`` high. Every clock domain then runs on ``clk``.
2. Shift at 25 MHz, driving ``scan_in[3:0]`` 5 to 12 ns after each rising edge of ``clk`` and strobing
   ``scan_out[3:0]`` 12 ns before the next one.
3. Chain lengths are 2,513, 2,512, 2,513, 2,512 flops (10,050 scan flops, 0 left off a chain), as the scan
   simulation walked them in the final netlist. Chains 2 and 3 carry lockup latches where they leave the SPI
   and the sample clock branch, and chain 2 holds flops that change on the falling edge (the ``spi_miso`` flop
   among them).
4. Capture is one ``clk`` pulse with ``scan_en`` low. The project's scan simulation covers shift only, through
   every chain of the final netlist (tests/scan). Capture is not simulated.

Releases
--------

======= ============== ====================================================================== ==================
Release ``ID`` version Built by                                                               Masks
======= ============== ====================================================================== ==================
1.1     1              ``make signoff`` in a checkout of the tag v1.1 (d11450f)               all
1.2     2              ``make signoff`` in a checkout of the tag v1.2 (4865f5d)               metal and via only
2.0     3              ``make signoff`` in a checkout of the tag v2.0 (flow files of 5a65c00) all
======= ============== ====================================================================== ==================

Release 1.2 added ``PPS_FALLING`` (``CONTROL[3]``) to release 1.1 as a change of the metal and via masks only.
Release 2.0 keeps the function of release 1.2 in a new layout, built for lower power with register clock gates
and a clock tree made for them, and its ``make signoff`` runs the whole flow from the RTL.

``PPS_FALLING`` is on a scan chain like every other register, and it resets to 0 with ``rst_n``.

Views
-----

``make views`` writes the hand-off views of the final database into build/views, and ``make views-readback``
reads each back with the tool that uses it.

============================== =============================================
View                           File
============================== =============================================
layout, seal ring and fill     durazno_chip.gds
abstract                       durazno_chip.lef
timing model per corner (func) durazno_chip_<corner>.lib
netlist                        durazno_chip.v
netlist with supplies          durazno_chip.pg.v
parasitics per corner          durazno_chip_<corner>.spef
constraints                    durazno_chip_func.sdc, durazno_chip_shift.sdc
============================== =============================================

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C.

Known misses
------------

The run gave SIGNOFF OPEN, so the chip is not signed off. Every item that did not pass is listed here with its
figure, followed by the open rows of the project's pending list.

======= ============= ====== ====================
Check   Item          Status Figure
======= ============= ====== ====================
routing ``top_layer`` fail   36 nets above Metal5
======= ============= ====== ====================

The pending list holds 1 rows: ``durazno_chip:routing:top_layer`` (a fault of the command). Each row gives its
figure and cause, and the README repeats them. ``signoff/known_issues`` lists no miss that the sign-off
command does not report.

The bond pads are the chip's ports and are drawn on TopMetal2, so the routing check counts the signal ports as
nets above Metal5, while ``make check-layers`` finds no routed signal wire above Metal5.

The layout took 2 timing ECO rounds on the routed database, which routed as follows. The ECO keeps the last
round that routed clean and left no negative shift hold.

- round 1: ``ECO routed setup wns -0.147 ns tns -0.3 ns, 6 endpoints, hold wns 0.035 ns, 0 endpoints``
- round 2: ``ECO routed setup wns 0.016 ns tns 0.0 ns, 0 endpoints, hold wns 0.035 ns, 0 endpoints``
