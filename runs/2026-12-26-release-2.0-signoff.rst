Release 2.0: make signoff of b7ec3c7, and the steps after routing at 2f328a7
=============================================================================

This record gives the first ``make signoff`` of the current RTL (the tangent sums and the loop engine's read data
register) that ran every stage to a sign-off verdict, the three faults that its verdict showed, and a second
run of the steps after detailed routing on its routed database with those faults mended. Both runs used eight
threads for the flow.

Run 9: make signoff of b7ec3c7
------------------------------

``make signoff`` in a clean clone of b7ec3c7 with an empty build folder, 00:12 to 04:24 on 2026-12-26 UTC (4 h 12 min) (the
machine had lost every earlier database, so nothing was reused). b7ec3c7 is b0f8ea4 with one change in the ECO's
setup repair, below.

============================== ========== ==================================================================
Stage                          End        Figures
============================== ========== ==================================================================
synthesis, floorplan           00:14
placement                      00:28
tree stage                     00:56      549 hold buffers; banks 1.078 to 1.638 ns ahead of their earliest
                                          registers (FLW-0055), none under the 0.92 ns that stops the stage;
                                          the same figures as trial P0 of e5075c7 at six threads
global route                   01:23      28 min; no overflow after any route (3,786,556 tracks, 25.15% used);
                                          ``GRT setup wns -0.174 ns tns -0.4 ns, 3 endpoints, hold wns
                                          -0.508 ns, 36 endpoints``; 728 diodes, 3 nets left with antenna
                                          violations, as in the staged run of bce3bc7
detailed route                 02:12      49 min; 0 violations after the first route and after each antenna
                                          repair (46, 11 and 1 diodes); 6,983,990 um, 754,329 vias; 7,531
                                          decaps
ECO round 1                    02:35      extracted before: setup +0.084 ns, hold -0.220 ns (70 endpoints);
                                          287 shift-hold delay cells, 10 hold buffers, 1,365 nets routed
                                          again; routed: setup -0.714 ns (51), hold -0.027 ns (1), 5 core pins
                                          over slew or capacitance, banks 1.221 to 1.715 ns ahead
ECO round 2                    02:58      13 delay cells, 9 cells sized up, 7 hold buffers, 84 nets; routed:
                                          setup +0.102 ns, hold +0.061 ns, 0 core pins over, 0 clock pins
                                          over 0.18 ns, no bank short
shift check, final report, GDS 03:07      round 3's shift session found no endpoint below its margin, so the
                                          rounds stopped; round 2's database is the final one
sealed GDS, views, own checks  03:26      own checks passed (scan 4 of 4 chains, reset, clock report, layer
                                          check, views, each negative case failing)
sign-off run                   04:24      58 min, beside run 10's ECO
============================== ========== ==================================================================

The sign-off run's summary, notes left out::

    signoff 1.6d: durazno_chip (block, ihp-sg13g2); logs in /var/cache/durazno/build-rel21/signoff/full
    PASS  lock         3 of 3 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  placement    3 of 3 items passed, 135 s
    PASS  crossings    12 of 12 items passed, 140 s
    PASS  equiv        6 of 6 items passed, 144 s
    PASS  bench        17 of 17 items passed, 251 s
    PASS  antenna      1 of 1 items passed, 386 s
    PASS  grid         11 of 11 items passed, 444 s
    PASS  parasitics   3 of 3 items passed, 471 s
    PASS  electrical   19 of 19 items passed, 473 s
    FAIL  slack        42 of 43 items passed, 476 s
            fail pending/hold/shift/*: nothing fails under the pending row durazno_chip:slack:hold/shift/*: remove the row
    PASS  corners      12 of 12 items passed, 477 s
    PASS  coverage     3 of 3 items passed, 695 s
    PASS  constrained  19 of 19 items passed, 827 s
    PASS  exceptions   3 of 3 items passed, 840 s
    FAIL  clocks       15 of 17 items passed, 841 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.67727 ns (at most 0.5), u_core/g_engine[0].u_engine/tangent_acc[104]$_DFFE_PP_/CLK at 2.774, mean 3.452; 1 of 7 port registers over
            fail pending/slew/*: nothing fails under the pending row durazno_chip:clocks:slew/*: remove the row
    PASS  sdc          22 of 22 items passed, 845 s
    PASS  macros       15 of 15 items passed, 1238 s
    OPEN  routing      5 of 6 items passed, 1270 s
            fail top_layer: 36 nets above Metal5: clk on TopMetal2 at 1878.000 105.000 um, ... [open: tool: ...]
    PASS  power        5 of 5 items passed, 1305 s
    PASS  gatesim      24 of 24 items passed, 1533 s
    PASS  ir           2 of 2 items passed, 1636 s
    PASS  mutants      2 of 2 items passed, 2063 s
    PASS  rtl          7 of 7 items passed, 2110 s
    FAIL  drc          3 of 6 items passed, 2616 s
            fail rule/M2Fil.h: 3 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
            fail rule/M3Fil.h: 3 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
            fail rule/M4Fil.h: 2 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
    PASS  lvs          26 of 26 items passed, 3465 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 389 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    figures: bench_steady_from_ns=1.8024e+06 bench_steady_to_ns=2.0513e+06 bench_engine_rate=1 bench_aiding_epochs=2 bench_epoch_spare_cycles=465 bench_read_latency_max=5 bench_baseline_0hz_error_max=0.0794 bench_baseline_0hz_error_mean=0.0254 bench_baseline_3khz_error_max=0.0504 bench_baseline_3khz_error_mean=0.0227 synth_cells=95982 die_area_um2=8.9102e+06 core_area_um2=5.0311e+06 cell_area_um2=1.6461e+06 wire_length_um=6.973e+06 power_mw=6.9882 period_ns=9.7656 setup_slack_ns=0.10239 hold_slack_ns=0.022479 timed_endpoints=46800 exceptions=16 excepted_endpoints=1324 max_delays_ns=9.7656
    SIGNOFF FAIL durazno_chip (not signed off): 26 passed; failed: drc, slack, clocks; open: routing; not applicable: frozen, rebuilt, levels, record

Three faults stand behind the failing lines:

- **Port skew.** The head of scan chain 0, ``g_engine[0].u_engine/tangent_acc[104]``, is clocked at 2.774 ns
  (its early arrival, slow corner) against the mean of 3.452 ns; the bound is 0.5 ns. It sits on engine 0's
  gated branch, whose registers all arrive near 2.7 ns; the tree stage's port clock step could not move it
  (FLW-0064, -0.643 ns, kept). The ECO gave it one size-2 clock buffer in each round (+0.10 and +0.14 ns) and
  then stopped, since the rule that ends the rounds did not read the port registers.
- **Fill density.** ``flow/seal_fill.py`` took the first placement blockage in the DEF for the keep-out. Since
  the south pocket's soft blockage (e5075c7) the DEF lists that one first, so the pocket, 370 to 2,166 um by
  569 to 823 um, got no fill at all, and Metal2, Metal3 and Metal4 fell under 25% in the 800 um windows over it
  (M2Fil.h, M3Fil.h, M4Fil.h). The real keep-out was filled in that run's GDS.
- **Pending rows.** Shift hold (worst +0.022 ns, fast) and register clock pin slew (112.3 ps at typical) now
  pass, so their two rows in ``signoff/pending`` had nothing failing under them, which fails the run.

Setup repair and GRT-0703
-------------------------

In the staged run of e5075c7 the ECO stopped in its first round's setup repair with ``GRT-0703`` (no segment
in the routing connects to the pin position). That message comes only from the global router's merge of two
nets' routes, which follows the removal of a buffer; the published router source was read for this, the
installed one was not. b7ec3c7 takes buffer removal out of the ECO's move list (``-sequence
"sizeup,swap,buffer,clone"``), and run 9's repair then ran in both rounds (RSZ-0100 lists the four moves).

Round 1 left setup at -0.714 ns where the routed database had +0.084 ns: its hold repair, which may break
setup, put three 0.64 to 0.68 ns delay cells on one path from ``g_engine[0].u_engine/local_enable[4]`` to the
engine's buffer data gate and its state registers. Round 2 sized cells on that path up and ended at +0.102
ns. Why the hold repair chose that path was not traced.

Mends
-----

- 1a0621e: the ECO reads each port register's clock at 0.95 of its late arrival and gives a register
  that lies more than 0.35 ns before the mean one size-2 clock buffer for each 0.1 ns that it lacks, at most
  eight, in one round. The rounds go on while a port register is still early on the routed wires (``ECO
  routed port registers early``). ``signoff/pending`` drops the shift hold and clock slew rows.
- After run 10, the ECO reads each port register midway between its early and late arrival with the project's
  ``clock_latency``, as sign-off does. 1a0621e's reading, 0.95 of the late arrival in a session that already
  carries the SDC's 5% derates, is 0.25% under that. On run 10's final database the new reading gives
  ``tangent_acc[104]`` 3.181 ns, ``irq`` 3.796 ns and a mean of 3.451 ns, sign-off's figures to the digit. The
  ECO has not run with it; run 10's choice of six buffers would not change (0.560 ns lacking for 0.567).
- 2f328a7: ``flow/seal_fill.py`` takes the one hard placement blockage in the DEF as the keep-out and stops
  unless there is exactly one. On run 9's DEF it returns the keep-out (2,165.664, 370.44 to 2,614.56,
  819.336 um); on a copy with the keep-out made soft it stops with "0 hard placement blockages".

Run 10: the steps after detailed routing at 2f328a7
---------------------------------------------------

In a clean clone of 1a0621e (checked out to 2f328a7 before its GDS step; the two differ in
``flow/seal_fill.py`` only), run 9's flow folder was copied without its ECO folder and its ``6_*`` files, and
the steps of ``make signoff`` after the detailed route ran on run 9's ``5_route.odb``: ``make eco``, the final
report and GDS merge, ``make gds``, ``make views``, ``make -k own-checks`` and ``signoff run
signoff/durazno_chip.toml --record``, from 03:28. The CI rehearsal of 2f328a7 ran beside it from 04:10 to 04:42.

============================== ========== ==================================================================
Step                           End        Figures
============================== ========== ==================================================================
ECO round 1                    03:56      as run 9's round 1, and the head of chain 0 (early arrival 2.523 ns
                                          against a mean of 3.440 ns) took six clock buffers; 1,370 nets
                                          routed again; routed: setup -0.712 ns (51), hold -0.025 ns (1), 5
                                          core pins over, 0 port registers early
ECO round 2                    04:11      13 delay cells, 76 nets; routed: setup +0.097 ns, hold +0.058 ns,
                                          nothing over a bound, no bank short, no port register early
shift check, final report, GDS 04:22      no shift endpoint below its margin; round 2's database is final
sealed GDS, views              04:38      keep-out (2,165.664, 370.44 to 2,614.56, 819.336 um) free of fill;
                                          views 44 of 44
own checks                     04:48      scan 4 of 4 chains (2,513 / 2,512 / 2,513 / 2,512 flops), reset 52
                                          of 52, clock report passed in both modes at both corners, 0 of
                                          112,429 nets outside Metal1 to Metal5, each negative case failing
sign-off run                   05:38      60 min
============================== ========== ==================================================================

The sign-off run's summary, notes and figures left out::

    signoff 1.6d: durazno_chip (block, ihp-sg13g2); logs in /var/cache/durazno/build-rel22/signoff/full
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    7 of 7 items passed, 63 s
    PASS  equiv        6 of 6 items passed, 215 s
    PASS  bench        17 of 17 items passed, 217 s
    PASS  placement    3 of 3 items passed, 224 s
    PASS  crossings    12 of 12 items passed, 241 s
    PASS  coverage     3 of 3 items passed, 277 s
    PASS  antenna      1 of 1 items passed, 288 s
    PASS  grid         11 of 11 items passed, 669 s
    PASS  parasitics   3 of 3 items passed, 734 s
    PASS  electrical   19 of 19 items passed, 734 s
    PASS  slack        42 of 42 items passed, 738 s
    PASS  corners      12 of 12 items passed, 742 s
    PASS  constrained  19 of 19 items passed, 1151 s
    PASS  exceptions   3 of 3 items passed, 1153 s
    PASS  clocks       16 of 16 items passed, 1153 s
    PASS  sdc          22 of 22 items passed, 1156 s
    PASS  macros       15 of 15 items passed, 1273 s
    PASS  power        5 of 5 items passed, 1319 s
    OPEN  routing      5 of 6 items passed, 1325 s
            fail top_layer: 36 nets above Metal5: clk on TopMetal2 at 1878.000 105.000 um, ... [open: tool: ...]
    PASS  gatesim      24 of 24 items passed, 1429 s
    PASS  ir           2 of 2 items passed, 1606 s
    PASS  mutants      2 of 2 items passed, 1851 s
    PASS  rtl          7 of 7 items passed, 2035 s
    PASS  drc          3 of 3 items passed, 2646 s
    PASS  lvs          26 of 26 items passed, 3544 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 335 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN durazno_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

Sign-off's figures against run 9's:

============================================ ================== ==================
Figure                                       Run 9              Run 10
============================================ ================== ==================
setup, func, slow (ns)                       +0.102             +0.097
hold, worst (ns)                             +0.022 (shift)     +0.024 (shift)
``clk`` port skew, func, slow (ns)           **0.677**          0.345 (``irq``)
``clk`` port skew, shift, slow (ns)          1.107              1.108
clock pin slew, typical (ps)                 112.3              112.3
power on the workload (mW)                   6.99               6.99
IR drop                                      0.28%              0.28%
DRC                                          **3 of 6**         3 of 3
LVS                                          26 of 26           26 of 26
============================================ ================== ==================

``make clock-report`` on the final database (part of the own checks), func, slow corner:

====== ================ ====== ===========
Bank   Earliest (ns)    Bank   Advance
====== ================ ====== ===========
EB0    3.415            2.094  1.321
EB1    3.701            2.059  1.643
EB2    3.409            2.096  1.313
EB3    3.748            2.572  1.177
CS1    3.376            1.885  1.491
CS2    3.849            2.333  1.515
CS3    2.680            1.415  1.265
AT     3.061            1.833  1.228
CM     3.511            2.258  1.253
====== ================ ====== ===========

What is left
------------

- No ``make signoff`` of 2f328a7 from a clean checkout has run. Its stages up to the detailed route use the same
  files as run 9, whose tree stage gave trial P0's figures to the digit, so it should repeat run 9 up to the
  routed database and run 10 after it; that was not shown.
- Shift-mode port skew at the slow corner reads 1.108 ns against 1.2 ns (``g_bank[0].read_sram[4]``), the
  closest that any clock check comes to its bound.
- The ECO's first round breaks setup by 0.8 ns through its hold repair on one path of engine 0, and the second
  round mends it; the cause in the hold repair was not traced.
- The diodes-only antenna repair stands on one read-back test, not on a traced cause. Sign-off's antenna check
  passed on run 10; the stricter copy of the kit's antenna deck was not run.
- The congestion rule on the incremental routes and antenna repairs was not exercised: no route of run 9
  overflowed.
- Run 9's GDS, the only one written before 2f328a7, has fill in the keep-out; it is not a hand-off.
