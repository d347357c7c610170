Port budgets at the pin edge, rail snapping and the rebuild from an empty flow folder
====================================================================================

The first full sign-off run (``runs/2026-12-20-eco-gds-signoff.rst``) left three faults that needed the
constraints or the power grid changed, not another ECO round. We fixed them, tried them on the routed database
of that run and then rebuilt the chip from an empty flow folder with the committed scripts.

Port budgets at the pin edge
----------------------------

The SDCs gave every port budget from the mean clock arrival at the registers (about 3.16 ns after the pad at
the slow corner), while sign-off holds pad ports to the edge at the clock pin. Timed by sign-off on the
ECO-3 database with the pin-edge budgets of the constraints at that time, the chip missed::

    fail hold/func/slow_1p08V_125C: -1.489 ns ... scan_in[1] to u_core/g_epoch_bank[1].u_bank/rdata[22]/SCD
    fail output_setup: scan_out[1] -0.727 ns (3 of 7 outputs)
    fail removal/shift: rst_n -1.70 ns

The SDCs now take every budget from the clock edge at its pin (``set_input_delay`` and ``set_output_delay``
against ``clk``, ``smp_clk`` and ``spi_sck`` as they arrive at the pads). The shift tester drives inputs 5 to
12 ns after its 40 ns clock edge instead of 0 to 12, since a tester that changes an input at the edge
gives no hold margin at all, and ``spi_miso`` is strobed against the falling ``spi_sck`` edge that launches
it. With these constraints on the same database (commit 0164469, run ``build/signoff/pin2``, checks
``slack``, ``sdc``, ``clocks``, ``constrained``, ``exceptions``, ``routing`` and ``electrical``):

==================================== ================================= ===============================
Check                                Mean-arrival budgets              Pin-edge budgets
==================================== ================================= ===============================
``sdc``                              fail (budgets from the mean)      pass
``constrained``, ``exceptions``      pass                              pass
shift-mode slack, every corner       fail (``rst_n`` removal -1.70 ns) pass
func hold, ``scan_in`` chain heads   not judged at the pin edge        -1.489 ns slow, -0.654 ns fast
func output setup, ``scan_out[1]``   not judged at the pin edge        -0.727 ns
func removal ``spi_cs_n``, fast      not judged at the pin edge        -0.072 ns
==================================== ================================= ===============================

The func misses are repair work for the ECO on a database that is timed with the new SDC from the tree on.
``scan_out[1]`` is driven straight from a register-file flop of the attitude engine (slew 1.35 ns at the pad,
pad delay 5.49 ns), which the ECO's driver step now buffers.

The extra DRC decks
-------------------

The kit's extra rule decks (latch-up and further front-end rules) run flat on one thread. On this 3 mm die they
had not ended after 1 h 40 min. A release of over 10,000 cells leaves them out, so the sign-off configuration
sets ``extra_rules = false`` for every run.

Metal1 rails off the grid
-------------------------

The back-end deck found 238 off-grid Metal1 markers where the grid's rails end beside the south-east keep-out.
The rows there are cut at x = 2,165.444 um, which is not on the 5 nm manufacturing grid, and pdngen ends the
rails with the rows. ``flow/snap_rails.tcl`` runs after pdngen and in every ECO round, and moves each
special-wire end that lies off the grid inward to the next grid point. On the fresh floorplan it moved 119 rail
ends.

The top-layer check
-------------------

The sign-off routing check (signoff 1.6d) was run again on the ECO-3 database and still counts the 36 bond-pad
ports on TopMetal2 as signal nets above Metal5. The item stays a ``tool:`` row, and ``make check-layers``
stands in.

Two stops on the fresh build
----------------------------

The SDCs had loaded the sign-off helpers, and two flow scripts relied on that without saying so. Once the
SDCs stopped loading them, the fresh build stopped at the tree (path from the repository root)::

    source flow/clock.tcl
    Error: cts.tcl, 90 invalid command name "::clock_arrival::at_vertex"

The bank clock step and the bank hold report now measure clock latency with ``flow/clock_latency.tcl``, the
midpoint of the early and late rising arrival of ``clk`` at one corner. At five register clock pins of the
placed design it gave the same figures as the helper to the last digit.

The bank hold report then read every bank clock at 0.729 ns, with most bank inputs failing hold by up to
0.67 ns at the slow corner, because its session no longer propagated the clocks. The SDC had done that through the helpers once the tree was
built. ``flow/timing_session.tcl`` now propagates the clocks itself after the tree, which the clock report
shares.

The fresh build
---------------

``make finish`` ran on eight threads from an empty flow folder at commit 27756c7 (RTL 418af8f).

================================ ======================================================================
Stage                            Result
================================ ======================================================================
floorplan                        119 rail ends snapped onto the grid
clock tree and its repair        setup +0.008 ns, hold +0.031 ns (hold margin 0.03), 806 hold buffers
global route and its repair      overflow 0 on every layer, setup +0.020 ns, hold +0.030 ns, 175 hold buffers
detailed route                   0 router markers, 48 min
================================ ======================================================================

Bank inputs after the tree (``make bank-hold``, DR-11), all 587 inputs met at both corners::

    BANK u_core/g_epoch_bank\[0\].u_bank/u_sram        slow hold wns   0.308 ns,   0 of  77 input pins failing
    BANK u_core/g_epoch_bank\[0\].u_bank/u_sram        fast hold wns   0.132 ns,   0 of  77 input pins failing
    BANK u_core/g_slave_bank\[1\].u_bank/u_sram        fast hold wns   0.031 ns,   0 of  43 input pins failing
    BANK u_core/u_bank_cm/u_sram                       slow hold wns   0.207 ns,   0 of  75 input pins failing
    BANK u_core/u_bank_cm/u_sram                       fast hold wns   0.034 ns,   0 of  75 input pins failing

The banks stand 0.98 to 1.18 ns ahead of their registers at the slow corner (1.70 to 1.93 ns against 2.88 to
2.91 ns).

The ECO rounds
--------------

``make eco`` ran its three rounds on ``5_route.odb`` with the committed scripts, so the database rebuilds from
the repository. Figures are the ECO's own, on the extraction scaled as sign-off scales it::

    round 1  ECO extracted setup wns -1.801 ns tns -925.7 ns, 833 endpoints, hold wns 0.007 ns, 0 endpoints
             ECO nets over slew or capacitance: 125, drivers upsized 78, buffered 39
             ECO delay cells for shift hold: 33
             ECO routed setup wns -0.733 ns tns -4.1 ns, 12 endpoints, hold wns 0.064 ns, 0 endpoints
    round 2  ECO routed setup wns -0.400 ns tns -1.5 ns, 5 endpoints, hold wns 0.062 ns, 0 endpoints
    round 3  ECO routed setup wns 0.104 ns tns 0.0 ns, 0 endpoints, hold wns 0.062 ns, 0 endpoints
             ECO routed slew 8, capacitance 7

After round 2 the worst path ran through the loop engine's single-difference adder, with six nets of 0.20 to
0.39 pF on ``buf_1`` and ``buf_2`` drivers (routed detours again). Round 3 repaired those against the
extraction and routed only five nets again, which then kept their length.

Sign-off on the rebuilt database
--------------------------------

``signoff run signoff/durazno_chip.toml --record`` on the database of the three rounds (commit 27756c7, run
``build/signoff/full`` of that build) passed setup and hold in both modes at every corner, port skew,
capacitance, DRC (the rail markers are gone) and LVS. What remained::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pad_test_mode/p2c 1.328 ns (at most 1.2)
    fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_pad_test_mode/p2c 1.328 ns (at most 1.2)
    fail top_layer: 36 nets above Metal5: clk on TopMetal2 at 1878.000 105.000 um, ...
    fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)

The ECO rounds skip pad drivers, since an output pad's board pin carries a load that sign-off judges by the
pad's tables. The ``test_mode`` input pad's core pin is an ordinary driver, though. A last ECO stage
(``flow/eco_pads.tcl``) buffers every pad core pin over a limit at the nearest point of the core. Its first
try extracted the database in the same session and the detailed router then stopped on hundreds of wires it
read as non-orthogonal::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(447.36, 489.09) end=(447.84, 511.56), layer Metal2 on net net1022

It now reads the extraction that the last round wrote. On the round-3 database it added one ``buf_4`` and
routed two nets::

    ECO pad output u_pad_test_mode/p2c buffered by eco_pad_buffer_035572
    ECO routed setup wns 0.104 ns tns 0.0 ns, 0 endpoints, hold wns 0.062 ns, 0 endpoints
    ECO routed slew 7, capacitance 7

The seven pins left are the output pads' board pins, which sign-off passes against their tables.

Sign-off with the pad stage
---------------------------

The pad stage's database went through the final report, the GDS with seal ring and fill and a second full
sign-off run (commit 967bbbe, ``signoff run signoff/durazno_chip.toml --record``, run ``build/signoff/full``
of that rebuild), with the project's own checks beside it. That run still carried the pending rows of the
first full run, so slack, clocks, electrical and DRC reported rows with nothing under them, and its lock check
found no locked copy of the limits beside that checkout (n/a; it passed in the first run, made in the project
checkout). A run of those
checks with the rows removed (commit 1f893b1, ``--only slack,clocks,electrical,routing,drc``, run
``build/signoff/pending_check``) gave::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    OPEN  routing      5 of 6 items passed
    PASS  drc          3 of 3 items passed

=================================== ============================== ==============================
Figure                              Round-3 database (27756c7)     With the pad stage (967bbbe)
=================================== ============================== ==============================
setup, worst mode and corner        +0.104 ns (func, slow)         +0.104 ns (func, slow)
hold, worst mode and corner         +0.029 ns (shift, fast)        +0.029 ns (shift, fast)
pins over slew, slow corner         1 (``test_mode`` pad, 1.328)   0
port skew, ``clk`` func slow        0.440 ns                       0.440 ns
power at the workload               35.2 mW                        35.2 mW
IR drop, VDD / VSS                  0.43% / 0.35%                  0.43% / 0.35%
DRC (591 rules, density)            0 markers                      0 markers
LVS                                 26 of 26                       26 of 26
mutants, all / control              25 of 30 / 17 of 20            25 of 30 / 17 of 20
=================================== ============================== ==============================

The rounds ran with the scripts of commit 27756c7. Later commits moved the procedures that the rounds and the
pad stage share into ``flow/eco_common.tcl``. The pad stage was run again with them and gave a database
identical byte for byte; the three rounds were not run again with the moved procedures.

Own checks on the final database (``make own-checks``): the scan shift simulation passed all four chains
(2,349, 2,348, 2,347 and 2,348 shift cycles) and failed on its planted faults, the four-state reset simulation
passed 52 of 52 checks and failed twice on its planted fault, and the clock report gave ``clk`` insertion of
2.40 to 3.54 ns at the slow corner in func mode, skew 1.14 ns, banks 1.04 to 1.32 ns ahead of their
registers and 57.0% utilization (58.7% with decaps).

What stays open
---------------

- The mutant score on all modules, 25 of 30 against 26.
- The signal-layer check counts the bond-pad ports (``tool:`` row); ``make check-layers`` found no routed
  net outside Metal1 to Metal5.
- The kit's extra DRC decks were not run.
