Closure make signoff run
========================

``make signoff`` ran once as one command, from a clean clone of 2d57e39 with an empty build folder, at eight
threads. It rebuilt every stage from synthesis and ran the three ECO rounds, the final report, the GDS with seal
ring and fill, and the hand-off views. It stopped there, at the views' read-back, so its own checks and the
sign-off run did not start. The ECO's last round had also left setup missed. Both faults are fixed in the
scripts now. The run is named "closure run" below. A second ``make signoff`` from a clean clone, at bdfd55e on
the fixed scripts (the "verdict run"), gave SIGNOFF OPEN with only the two pending rows open.

Stages
------

============================== ========== ==================================================================
Stage                          Time       Figures
============================== ========== ==================================================================
synthesis                      1.4 min    86,478 cells
placement                      17 min     135 spare clusters, 945 cells, 1.02% of 92,663 cells
clock tree                     4.0 min    setup -0.819 to +0.161 ns in repair, 140 hold buffers
global route                   16 min     0 overflow, 274 hold buffers; ``GRT setup wns -0.095 ns tns -1.4 ns,
                                          21 endpoints, hold wns 0.012 ns``
detailed route                 38 min     0 violations, 0 antenna violations
ECO, three rounds              83 min     below
final report, GDS, views       16 min     read-back 41 passed, 3 failed
============================== ========== ==================================================================

The routed database, extracted as sign-off extracts it, read +0.358 ns of setup and +0.004 ns of hold before
the ECO, the aim of the correlation work ("Routed timing against global route").

ECO rounds
----------

Each round's lines, as the ECO printed them::

    round 1  ECO extracted setup wns 0.358 ns tns 0.0 ns, 0 endpoints, hold wns 0.004 ns, 0 endpoints
             ECO global_route setup wns 0.358 ns tns 0.0 ns, 0 endpoints, hold wns 0.060 ns, 0 endpoints
             ECO routed setup wns -0.356 ns tns -2.6 ns, 13 endpoints, hold wns 0.058 ns, 0 endpoints
    round 2  ECO global_route setup wns 0.294 ns tns 0.0 ns, 0 endpoints, hold wns 0.060 ns, 0 endpoints
             ECO routed setup wns 0.320 ns tns 0.0 ns, 0 endpoints, hold wns 0.060 ns, 0 endpoints
    round 3  ECO global_route setup wns 0.163 ns tns 0.0 ns, 0 endpoints, hold wns 0.060 ns, 0 endpoints
             ECO routed setup wns -0.688 ns tns -9.6 ns, 27 endpoints, hold wns 0.060 ns, 0 endpoints

Round 1 buffered the ``test_mode`` pad's core net, put 101 delay cells on shift hold endpoints and rerouted 256
nets. Round 2 was clean, but its shift session listed two endpoints at +0.018 and +0.019 ns, under the 0.02 ns
margin, so round 3 ran and became the result. Every miss of rounds 1 and 3 ends at ``u_loop/reference[*]``.

We compared the worst path, from ``u_loop/mul_tag2[9]`` to ``u_loop/reference[60]``, on the routed database
and after round 1. No cell of the original path changed. The new path runs through ``fanout36711``, a
``sg13g2_buf_1`` that the ECO's ``repair_design`` had inserted to split a net over the fanout limit of 8. Routed,
it drives 0.231 pF at 1.456 ns of slew and takes 1.261 ns. On the routed database 10 of the 12 signal nets over
eight loads count antenna diodes (``sg13g2_antennanp``) among them, so the diodes of antenna repair take nets
over the limit, and ``repair_design`` splits them with its weakest buffer. It does not look at slack. Round 1
split ten nets with eleven ``sg13g2_buf_1`` over 26 to 1,041 um of half perimeter. Round 3 split the same net
again after round 2's antenna repair had put a diode on it.

The views' read-back failed on the parasitics of all three corners, because the spare cells' open outputs have
no parasitics and were not among the drivers the check accepts::

    FAIL spef_nets_slow_1p08V_125C 97441 nets, 1787 drivers without parasitics, unexpected { spare_0_dff/Q} ...

Fixes
-----

- The ECO's ``repair_design`` runs with ``sg13g2_buf_1``, ``sg13g2_buf_2`` and the three delay cells set
  dont_use (a965745). With only the size-1 and size-2 buffers barred (78b364d) it took
  ``sg13g2_dlygate4sd3_1``, which took 1.575 ns on the same path, and round 1 routed at -0.575 ns on 23
  endpoints.
- The ECO's result is the last round that routed clean and left no negative shift hold, or the last round when
  none did (78b364d).
- The read-back accepts the spare cells' open outputs (47b4504). Read again, the closure run's views pass 44 of
  44.

Sign-off on the closure run's database
--------------------------------------

``signoff run signoff/durazno_chip.toml`` (six threads, without ``--record``) judged the closure run's GDS and
database as built, outside ``make signoff``.

Its last lines::

    FAIL  slack        41 of 42 items passed, 1258 s
            fail setup/func/slow_1p08V_125C: -0.68792 ns (at least 0), u_core/u_loop/mul_tag2[9]$_DFFE_PP_/Q to
            u_core/u_loop/reference[60]$_DFFE_PP_/D; 27 of 19374 endpoints miss, by 9.61 ns in all
    OPEN  routing      5 of 6 items passed, 1819 s
    OPEN  mutants      1 of 2 items passed, 3022 s
    PASS  lvs          26 of 26 items passed, 3473 s
    FAIL  record       19 of 21 items passed, 0 s
            fail excepted_endpoints: 1316, recorded as 1318 (within 0.02)
            fail setup_slack_ns: -0.68792, recorded as 0.10435 (within 0.195)
    SIGNOFF FAIL durazno_chip (not signed off): 26 passed; failed: slack, record; open: mutants, routing;
    not applicable: lock, frozen, rebuilt, levels

Sign-off read the same setup miss as the ECO's last round, to the picosecond. Everything else passed: hold
(worst +0.020 ns, shift, fast), the electrical limits, port skew, clock-pin slew (96 ps), power (35.44 mW),
drop (0.40% on VDD), DRC, LVS (557,217 instances), the die outline goal and the spare cells in every check.
The ``record`` failures compare with the figures recorded at 967bbbe. The ``routing`` row failed on the 36
bond-pad ports on TopMetal2 again, with signoff 1.6d. The ``lock`` check had no locked set beside the clone.

The ECO with the fixes
----------------------

The stages up to the routed database take no input from the three fixes, and at eight threads they repeat
exactly (the closure run's tree, global-route and ECO round 1 lines equal, to the last digit, those of an
earlier start of the same flow at fdd3c9d, which was cut off in its second ECO round and whose logs are not
kept).
The ECO, the final report, the GDS, the views and the project's own checks were therefore run again at
a965745 on a copy of the closure run's routed database, followed by the sign-off run.

The ECO's lines::

    round 1  ECO global_route setup wns 0.358 ns tns 0.0 ns, 0 endpoints, hold wns 0.060 ns, 0 endpoints
             ECO routed setup wns 0.365 ns tns 0.0 ns, 0 endpoints, hold wns 0.058 ns, 0 endpoints
    round 2  ECO global_route setup wns 0.365 ns tns 0.0 ns, 0 endpoints, hold wns 0.060 ns, 0 endpoints
             ECO routed setup wns 0.362 ns tns 0.0 ns, 0 endpoints, hold wns 0.060 ns, 0 endpoints
    round 3  ECO global_route setup wns 0.362 ns tns 0.0 ns, 0 endpoints, hold wns 0.060 ns, 0 endpoints
             ECO routed setup wns 0.363 ns tns 0.0 ns, 0 endpoints, hold wns 0.060 ns, 0 endpoints
    ECO database: .../eco/round_3/eco.odb

Round 1 split the same ten nets with eleven buffers of size 4 and up, and every round routed within 7 ps of
its estimate. Rounds 2 and 3 ran for shift hold: round 2's session listed 16 endpoints, two of them below zero
(-0.044 and -0.019 ns), and round 3's one at +0.019 ns, under the 0.02 ns margin. Round 3 routed clean and is
the result. The views' read-back passed 44 of 44. The first pass of the project's own checks failed the clock
report on the 135 spare flops, whose clock is tied low, and stopped. With the spare flops counted apart
(2c49186), the clock report, its failing case, the layer check and its failing case and the views' failing
case passed; the scan simulation and the reset simulation had passed in the first pass.

``signoff run --record`` (seven threads) and ``signoff run --release`` (seven threads) then ran side by side on
the build. The recording run was killed by the kernel for lack of memory after its ``gatesim`` check (13.9 GB
resident, with the release run and the own checks beside it), so it gave no verdict and ``runs/signoff.csv``
still holds the figures of 967bbbe. Up to that point it had passed slack (42 of 42), electrical, clocks, power
and the rest, with ``routing`` open. The release run finished::

    FAIL  mutants      1 of 2 items passed, 2406 s
    PASS  lvs          26 of 26 items passed, 2956 s
    PASS  drc          3 of 3 items passed, 3167 s
    FAIL  record       19 of 21 items passed, 0 s
            fail excepted_endpoints: 1316, recorded as 1318 (within 0.02)
            fail setup_slack_ns: 0.36264, recorded as 0.10435 (within 0.195)
    SIGNOFF FAIL durazno_chip (not signed off): 27 passed; failed: mutants, routing, record; not applicable:
    lock, frozen, rebuilt, levels

A release run accepts nothing as open, so the two pending rows fail there. ``record`` compares with the
figures of 967bbbe, which no run has replaced.

============================================ ================================ ================================
Figure                                       Closure run (2d57e39)            Fixed-ECO run (a965745)
============================================ ================================ ================================
routed setup after ECO round 1               -0.356 ns, 13 endpoints          +0.365 ns
routed setup of the ECO result               -0.688 ns, 27 endpoints          +0.363 ns
sign-off setup, worst (func, slow)            -0.688 ns, 27 endpoints          +0.363 ns
sign-off hold, worst (shift, fast)            +0.020 ns                        +0.020 ns
sign-off hold, func fast                      +0.060 ns                        +0.060 ns
port skew, clk (func, slow)                   0.180 ns                         0.179 ns
power at the workload / drop on VDD           35.44 mW / 0.40%                 35.44 mW / 0.40%
LVS instances                                 557,217                          557,199
verdict                                       FAIL (slack, record)             FAIL in the release run
                                                                               (mutants, routing, record)
============================================ ================================ ================================

The verdict run
---------------

``make signoff NUM_CORES=8`` ran once more as one command, from a clean clone of bdfd55e (the scripts of the
fixed-ECO run, with 47b4504, e7b4dab and 2c49186 in place) whose build folder started empty, 18:15 to 21:32
(3 h 17 min). It rebuilt every stage, ran the ECO, the final report, the GDS, the views, the project's own
checks and ``signoff run signoff/durazno_chip.toml --record`` at eight threads. It is named "verdict run" below.

============================== ========== ==================================================================
Stage                          End        Figures
============================== ========== ==================================================================
synthesis to clock tree        18:36      ``4_1_cts.odb`` byte for byte the closure run's
global route                   18:52      log equal to the closure run's but for the run time; ``GRT setup
                                          wns -0.095 ns tns -1.4 ns, 21 endpoints, hold wns 0.012 ns``
detailed route                 19:31      routed database extracted before the ECO: setup +0.358 ns, hold
                                          +0.004 ns (the closure run's ECO round 1 lines, equal)
ECO, three rounds              20:28      routed +0.365 / +0.362 / +0.363 ns, hold +0.058 / +0.060 /
                                          +0.060 ns; shift-hold delay cells 101 / 16 / 1; round 3 kept
final report, GDS, views       20:45      read-back 44 of 44
own checks                     20:52      scan 4 of 4 chains, reset 52 of 52, clock report, layer check
                                          (0 of 97,440 nets above Metal5), each failing case fails
sign-off run                   21:32      below
============================== ========== ==================================================================

The ECO's lines are those of the fixed-ECO run, digit for digit, and ``make bank-slack`` and
``make placed-image`` on the verdict run's final database gave the fixed-ECO run's tables and a byte-identical
picture. The sign-off run's summary (notes left out)::

    signoff 1.6d: durazno_chip (block, ihp-sg13g2)
    PASS  slack        42 of 42 items passed, 489 s
    PASS  clocks       16 of 16 items passed, 874 s
    PASS  gatesim      20 of 20 items passed, 928 s
    OPEN  routing      5 of 6 items passed, 1041 s
            fail top_layer: 36 nets above Metal5: clk on TopMetal2 at 1878.000 105.000 um, ...
    PASS  ir           2 of 2 items passed, 1132 s
    OPEN  mutants      1 of 2 items passed, 1692 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    PASS  drc          3 of 3 items passed, 1826 s
    PASS  lvs          26 of 26 items passed, 2187 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN durazno_chip (not signed off): 27 passed; open: mutants, routing; not applicable: lock,
    frozen, rebuilt, levels, record

Every other check passed (design, size, structure, equiv, bench, crossings, antenna, placement, parasitics,
electrical, corners, grid, power, constrained, sdc, exceptions, coverage, macros, rtl, faults). The two open
rows are the two rows of ``signoff/pending``. ``lock`` was not applicable because the clone had no locked set
beside it; CI's ``make test`` runs the lock check in the repository. The run wrote its 19 figures to
``runs/signoff.csv``: setup +0.363 ns, hold +0.020 ns, 35.44 mW, 1,316 excepted endpoints, 43,923 timed
endpoints. Port skew of ``clk`` in func was 0.179 ns at the slow corner, clock-pin slew 96 ps, drop 0.40% on
VDD, LVS compared 557,199 instances.

Against the rebuild at 967bbbe
------------------------------

=========================================== ============================ ============================
Figure                                      Rebuild at 967bbbe           Fixed-ECO and verdict runs
=========================================== ============================ ============================
routed and extracted setup before the ECO   -1.801 ns, 833 endpoints     +0.358 ns
ECO rounds                                  3 and a pad stage            3, one scripted stage
sign-off setup, worst                       +0.104 ns                    +0.363 ns
sign-off hold, worst                        +0.029 ns (shift, fast)      +0.020 ns (shift, fast)
clk register spread, slow                   1.14 ns                      0.662 ns
port skew, clk (func, slow)                 0.440 ns                     0.179 ns
spare cells                                 none                         945 (1.02%)
power at the workload / drop on VDD         35.2 mW / 0.43%              35.44 mW / 0.40%
=========================================== ============================ ============================

Not run
-------

- A repair before routing that leaves room for the antenna diodes. The ECO's repair counts a diode as a fanout
  load; the sign-off command leaves diodes out of its fanout check, as its timing help says ("antenna diodes
  aside"), so the nets that only their diodes take over 8 would pass its fanout check unsplit. Their slew and
  capacitance unsplit were not checked. The ECO's size floor (a965745) stays.
- A ``signoff run --release`` on the verdict run's build. A release run fails every open row, so it would
  fail on the two pending rows as the fixed-ECO release run did.
