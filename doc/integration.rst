Durazno-BB integration notes
============================

Durazno-BB is a padded chip: one flat core of standard cells and nine SRAM banks inside a ring of 64 pads,
with seal ring and fill. These notes give what the package, the board and the test floor need beyond the pad
list ("Durazno-BB pads") and the board timing sheet ("Durazno-BB board timing").

Figures come from the sign-off run release-1.2-signoff-c2c017e (``build/signoff/full`` in a checkout of commit
c2c017e, signoff 1.6d) and from a read of its database.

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
sign-off run reports "35.45 mW on the run test=workload, mode func, corner typ_1p20V_25C".

================ ==========
Part             Power (mW)
================ ==========
total            35.45
clock network    21.52
registers        13.13
logic            0.69
banks            0.040
pads (core side) 0.077
leakage          0.030
================ ==========

==== =============== ======== ===== ================
Rail Worst drop (mV) Of 1.2 V Limit At (um)
==== =============== ======== ===== ================
VDD  4.8             0.40%    3%    1443.6, 1485.03
VSS  4.7             0.39%    3%    1394.64, 1330.95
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

Scan has four chains on ``clk``, all stitched from the placement:

1. Hold ``rst_n`` high and set ``test_mode`` and ``scan_en`` high. Every clock domain then runs on ``clk``.
2. Shift at 25 MHz, driving ``scan_in[3:0]`` 5 to 12 ns after each rising edge of ``clk`` and strobing
   ``scan_out[3:0]`` 12 ns before the next one.
3. Chain lengths are 2,349, 2,348, 2,348, 2,348 flops (9,393 scan flops, 0 left off a chain), as the scan
   simulation walked them in the final netlist. Chains 2 and 3 carry lockup latches where they leave the SPI
   and the sample clock branch, and chain 2 holds flops that change on the falling edge (the ``spi_miso`` flop
   among them).
4. Capture is one ``clk`` pulse with ``scan_en`` low. The project's scan simulation covers shift only, through
   every chain of the final netlist (tests/scan). Capture is not simulated.

Releases
--------

======= ============== ======================================================== ==================
Release ``ID`` version Built by                                                 Masks
======= ============== ======================================================== ==================
1.1     1              ``make signoff`` in a checkout of the tag v1.1 (d11450f) all
1.2     2              ``make signoff`` in a checkout of the tag v1.2           metal and via only
======= ============== ======================================================== ==================

Release 1.2 adds ``PPS_FALLING`` (``CONTROL[3]``) as a metal-only change of release 1.1. Its ``make signoff``
rebuilds the release 1.1 database from that commit's own files (``make release-1.1``, into build/release_1.1),
connects spare cells that the layout already holds (eco/pps_edge_spares.txt) and routes again only the nets
whose pins changed (36 nets). No cell is added, removed, moved or resized, so every mask below Metal1 and the
fill on those layers is that of release 1.1. The layer by layer comparison of the two sealed GDS files is
``make gds-compare``.

The ``PPS_FALLING`` register is a spare flop without scan. It is on no chain, so a scan test neither loads nor
observes it. It resets to 0 with ``rst_n``. The chains are those of release 1.1.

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

======= ============= ====== ====================================================================
Check   Item          Status Figure
======= ============= ====== ====================================================================
mutants ``all``       fail   83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
routing ``top_layer`` fail   36 nets above Metal5
======= ============= ====== ====================================================================

The pending list holds 2 rows: ``durazno_chip:mutants:all``, ``durazno_chip:routing:top_layer`` (a fault of
the command). Each row gives its figure and cause, and the README repeats them. The bond pads are the chip's
ports and are drawn on TopMetal2, so the routing check counts the signal ports as nets above Metal5, while
``make check-layers`` finds no routed signal wire above Metal5.

The release 1.1 layout took 3 timing ECO rounds on the routed database, which routed as follows. The ECO keeps
the last round that routed clean and left no negative shift hold. The metal ECO of release 1.2 repairs no
timing.

- round 1: ``ECO routed setup wns 0.365 ns tns 0.0 ns, 0 endpoints, hold wns 0.058 ns, 0 endpoints``
- round 2: ``ECO routed setup wns 0.362 ns tns 0.0 ns, 0 endpoints, hold wns 0.060 ns, 0 endpoints``
- round 3: ``ECO routed setup wns 0.363 ns tns 0.0 ns, 0 endpoints, hold wns 0.060 ns, 0 endpoints``
