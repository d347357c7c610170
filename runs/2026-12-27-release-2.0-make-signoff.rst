Release 2.0: make signoff of 5a65c00
====================================

This record gives run 11, ``make signoff`` from a clean checkout of 5a65c00, the tree that release 2.0 hands
off: every stage from ``rtl/`` to the sign-off verdict in one command, with the ECO's port register reading of
47cf268 and the fill's keep-out reader of 2f328a7, neither of which had run in a ``make signoff`` before. It
also gives the trace of the ECO's first-round setup loss, read on run 11's databases.

Run 11: make signoff of 5a65c00
-------------------------------

``make signoff`` in a clean clone of 5a65c00 with an empty build folder, eight threads, 09:28 to 13:49 on
2026-12-27 UTC (4 h 20 min). The machine was new, so nothing was reused. The sign-off limits were copied into the
clone before the run and differ from the committed ones by nothing. The CI rehearsal of 5a65c00 (``.ci/run``
with an empty HOME in a clean clone) ran beside the first 30 minutes and passed (09:29 to 09:58).

============================== ========== ==================================================================
Stage                          End        Figures
============================== ========== ==================================================================
synthesis, floorplan           09:31
placement                      09:49
tree stage                     10:29      549 hold buffers; banks 1.078 (AT) to 1.638 ns (EB0) ahead of
                                          their earliest registers (FLW-0055), none under 0.92 ns, no
                                          FLW-0056; run 9's figures to the digit
global route                   11:02      no overflow after any route; ``GRT setup wns -0.174 ns tns -0.4 ns,
                                          3 endpoints, hold wns -0.508 ns, 36 endpoints``; 728 diodes, 3 nets
                                          left to the detailed-route stage, as in run 9
detailed route                 11:54      52 min; 0 violations after the first route and after each antenna
                                          repair (46, 11 and 1 diodes); 6,983,990 um, 754,329 vias, as in
                                          run 9
ECO round 1                    12:19      extracted before: setup +0.084 ns, hold -0.220 ns (70 endpoints);
                                          287 shift-hold delay cells, 10 hold buffers; the head of chain 0,
                                          ``tangent_acc[104]``, 2.529 ns against a mean of 3.440 ns, lacks
                                          0.561 ns and took six clock buffers; 1,370 nets routed again;
                                          routed: setup -0.712 ns (51 endpoints), hold -0.025 ns (1), 5 core
                                          pins over slew or capacitance, 0 port registers early
ECO round 2                    12:35      13 delay cells, 76 nets routed again; routed: setup +0.097 ns, hold
                                          +0.058 ns, nothing over a bound, no bank short, no port register
                                          early; round 3's shift session found no endpoint below its margin,
                                          so the rounds stopped and round 2's database is the final one
final report, GDS merge        12:42
sealed GDS                     12:50      keep-out (2,165.664, 370.44 to 2,614.56, 819.336 um) free of fill
views, own checks, sign-off    13:49      views 44 of 44; own checks passed (scan 4 of 4
                                          chains, 2,513 / 2,512 / 2,513 / 2,512 flops; reset 52 of 52; clock
                                          report; layer check; each negative case failing); sign-off run
                                          from about 12:58 (its LVS took 3,025 s of it) to
                                          13:49
============================== ========== ==================================================================

Up to the detailed route every figure equals run 9's (``make signoff`` of b7ec3c7), and both ECO rounds equal
run 10's (the steps after routing at 2f328a7 on run 9's routed database): the reading of 47cf268 chose the same
six buffers for the head of chain 0 (0.561 ns lacking, where run 10 read 0.560).

The sign-off run's summary, notes and figures left out::

    signoff 1.6d: durazno_chip (block, ihp-sg13g2); logs in /var/cache/durazno/build-rel11/signoff/full
    PASS  lock         3 of 3 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 164 s
    PASS  crossings    12 of 12 items passed, 190 s
    PASS  bench        17 of 17 items passed, 264 s
    PASS  placement    3 of 3 items passed, 264 s
    PASS  coverage     3 of 3 items passed, 321 s
    PASS  parasitics   3 of 3 items passed, 375 s
    PASS  electrical   19 of 19 items passed, 377 s
    PASS  slack        42 of 42 items passed, 379 s
    PASS  corners      12 of 12 items passed, 381 s
    PASS  antenna      1 of 1 items passed, 523 s
    PASS  grid         11 of 11 items passed, 557 s
    PASS  constrained  19 of 19 items passed, 685 s
    PASS  clocks       16 of 16 items passed, 690 s
    PASS  exceptions   3 of 3 items passed, 692 s
    PASS  sdc          22 of 22 items passed, 697 s
    PASS  power        5 of 5 items passed, 1004 s
    OPEN  routing      5 of 6 items passed, 1041 s
            fail top_layer: 36 nets above Metal5: clk on TopMetal2 at 1878.000 105.000 um, epoch_stb on TopMetal2 at 2880.
    PASS  gatesim      24 of 24 items passed, 1041 s
    PASS  macros       15 of 15 items passed, 1041 s
    PASS  ir           2 of 2 items passed, 1199 s
    PASS  mutants      2 of 2 items passed, 1439 s
    PASS  rtl          7 of 7 items passed, 1564 s
    PASS  drc          3 of 3 items passed, 2075 s
    PASS  lvs          26 of 26 items passed, 3025 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 276 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN durazno_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

Sign-off's figures equal run 10's, and ``runs/signoff.csv`` came out byte for byte as run 10 wrote it: power 6.991 mW on the workload, setup +0.097 ns (func, slow,
``u_attitude/reg_a[1]`` to ``g_register[8].value[11]``), hold +0.058 ns (func, fast) and +0.024 ns (shift,
fast), ``clk`` port skew 0.345 ns in func (``irq``) and 1.108 ns in shift (``g_bank[0].read_sram[4]``, bound
1.2), clock pin slew 112.3 ps at typical, IR drop 0.28% (VDD), 83,047 logic cells, 116,165 placed cells,
utilization 60.4%, coverage 99.04% / 98.54% (97.9% / 97.6% by the chip testbench alone), mutants 90% / 90%.
The testbench's ``rtl_simulation_s`` read 32.6 s, under the 40 s that the sign-off command asks for; run 10
had read 51.3 s with other runs beside it.

``make clock-report`` on the final database (part of the own checks), func, slow corner, gave run 10's
figures: EB0 1.321, EB1 1.643, EB2 1.313, EB3 1.177, CS1 1.491, CS2 1.515, CS3 1.265, AT 1.228 and CM 1.253
ns ahead of the earliest register that feeds each bank, all at least 0.8 ns.


The ECO's first-round setup loss
--------------------------------

In runs 9, 10 and 11 the first ECO round took setup from +0.084 ns on the routed database to -0.712 ns, and
the second round brought it back to +0.097 ns. Two diagnostic sessions, not part of the flow, read run 11's
routed database with round 1's extraction and round 1's database with round 2's extraction (each at sign-off's
corner scaling, with the flow SDC). The two scripts are ``runs/trace/hold_trace.tcl`` and
``runs/trace/setup_trace.tcl``; no target or CI step runs them. Each ran as an ORFS ``run`` step in run 11's
clone at two threads, with ``ROUTED_DB`` set to the database, ``ECO_DIR`` to the ECO round folder whose
``before`` extraction it reads, and ``FLOW_SDC`` to ``flow/durazno_chip_flow.sdc``. Both ran with their session written
out in each script. After the run that session moved into ``runs/trace/round_session.tcl``, which reads the
extraction with the ECO's own ``read_corner_spefs``; ``setup_trace.tcl`` ran again in that form and gave the
same paths (-0.71 ns at the buffer data gate), ``hold_trace.tcl`` was not run again.

- The failing setup paths after round 1 all start at ``g_engine[0].u_engine/local_enable[4]`` and end at the
  engine's buffer data gate (``u_buffer_data_gate``, -0.71 ns), ``buf_state[0..2]`` (-0.64 to -0.67 ns),
  ``stream_state[1]`` (-0.49 ns) and the ``buf_carrier_*`` and ``buf_code_phase`` registers (-0.36 to
  -0.02 ns). On the worst, a 9.5 ns path, round 1 had put three ``sg13g2_dlygate4sd3_1`` (0.64, 0.68 and
  0.67 ns) on the first three gates after ``local_enable[4]``, beside two such cells that the earlier stages
  had put further on (0.63 and 0.65 ns). Before round 1 the same path had +1.27 ns.
- The same first gates feed the hold paths from ``local_enable[4]`` to ``slot_busy[*]``. Those launch on
  engine 0's gated branch (clock pin at 2.35 ns, slow corner) and capture behind the engine's busy gate, which
  hangs on the free branch at 3.91 ns (clock pins at 4.18 ns): 1.8 ns later. ``slot_busy[11]`` read -0.07 ns
  of hold at the slow corner and ``slot_busy[9]`` -0.124 ns, against the ECO's hold margin of 0.06 ns.
- Of the 225 hold endpoints below that margin, each had at least 1.68 ns of setup at its own pin, so the loss
  does not come from an endpoint that needs both. It comes from where the repair puts the delay: on the net
  shared with the long path, at the driver, not at the hold endpoints' pins. ``repair_timing -hold`` runs with
  ``-allow_setup_violations`` in the ECO, so it takes that move; round 2's setup repair then sizes the path up.

Nothing was changed for this. What would remove the loss, a hold repair that checks setup or delay cells at
the endpoints' pins, or a busy gate that moves up its branch, was not tried.

Strict antenna deck
-------------------

The kit's antenna deck passes a gate whose driver only a higher metal joins. A stricter copy of it, made at
run time outside the repository by three ``sed`` edits (the diode term of each ratio and the diode presence
flag), ran on run 11's sealed GDS with ``klayout -b`` from 13:14 to 13:52 (37 min 32 s, 5.7 GB). Its report
lists 31 rule categories and 0 items, so no gate over the ratio limits. Sign-off's antenna check passed on the
same layout. The strict copy was not run on a layout known to break it, so its zero shows only that it found
nothing here; it is no check of the project and no target runs it.

What is left
------------

- Shift-mode port skew at the slow corner reads 1.108 ns against 1.2 ns (``g_bank[0].read_sram[4]``), the
  closest that any clock check comes to its bound.
- The ECO's first round still loses 0.8 ns of setup through its hold repair, and its second round mends it
  (section above).
- The diodes-only antenna repair stands on one read-back test, not on a traced cause; the strict antenna deck
  found nothing on its result.
- The congestion rule on the incremental routes and antenna repairs was not exercised: no route of runs 9 to
  11 overflowed.
