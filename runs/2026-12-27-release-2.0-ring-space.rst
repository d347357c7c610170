Release 2.0: core ring space, make signoff of 95c3289
=====================================================

Run 11's sealed GDS breaks the kit's rule TM2.bR at two places, (1492.32, 342.44) and (1492.32, 2639.98) um.
The core ring's two TopMetal2 bands are 16 um wide along the south and the north side and stood 4.0 um apart
(340.44 to 344.44 um and 2637.98 to 2641.98 um), where the kit asks for 5.0 um beside a line over 5 um wide
on a parallel run over 50 um. f153fd6 gives the ring ``-spacings 5.0`` in ``flow/pdn.tcl``. This record gives
run 12, the ``make signoff`` of that flow, and the check that now reads the rule on the sealed GDS.

Why no check saw it
-------------------

The sign-off command's DRC does not run TM2.bR. The kit's own deck has the rule, but under KLayout 0.30.8 it
reports nothing: ``run_drc.py --table=topmetal2`` gave 0 items on run 11's sealed GDS (2 min 49 s), and 0 items
on a test GDS of two 16 x 200 um TopMetal2 lines 4 um apart. The deck checks the lines against their own wide
parts with a shielded separation check, in which the wide parts' own edges hide every pair. The same
separation run unshielded reports the test pair, and passes it at 5 um. The deck writes M1.e, M1.f, Mn.e and
Mn.f in the same form. A probe of each of them shielded gave 0 pairs on run 11's GDS, but so did the
unshielded check, so no GDS shows whether the deck misses them.

``make check-wide-space`` (``flow/check_wide_space.py``, in the own checks from 9ec0f78 and d233899) runs the
five rules unshielded on the sealed GDS. ``make check-wide-space-negative`` lays one 16 um line 4 um inside the
ring's south band over the sealed GDS (``flow/make_faulty_ring.py``) and must see it reported. A copy of the
generator that lays the line 5.0 um off is not reported, and the negative target then fails.

========================== ================================ ==============================================
GDS                        ``make check-wide-space``         Negative case
========================== ================================ ==============================================
run 11 (5a65c00)           TM2.bR 2 places, (1492.32,       the line's place (1492.32, 362.44) reported
                           342.44) and (1492.32, 2639.98),  beside the two
                           4.00 um; the Metal rules 0;
                           7 min 43 s
run 12 (95c3289)           every rule 0 places; 4 min 32 s  the line's place reported alone
========================== ================================ ==============================================

The kit's tables topmetal1, topvia2 and topmetal2 (``run_drc.py``, deep mode) gave 0 items on run 12's GDS.
They cannot show TM2.bR either way.

Run 12: make signoff of 95c3289
-------------------------------

``make signoff`` in a clean clone of 95c3289 with an empty build folder, eight threads, 15:58 to 20:38 on
2026-12-27 UTC (4 h 40 min). The sign-off limits copied into the clone differ from the committed ones by
nothing. The wide-line space targets came after 95c3289, so they were run by the target of d233899 on the
run's sealed GDS and are not in its own-checks log. The CI rehearsal of d233899 (``.ci/run`` with an empty
HOME in a clean clone) ran beside the tree stage and passed in 26 min.

============================== ========== ==================================================================
Stage                          End        Figures
============================== ========== ==================================================================
synthesis, floorplan           16:01      the ring's bands 5.0 um apart; the outer band moves 1 um out
placement                      16:29      logs equal to run 11's but for paths and times
tree stage                     17:06      run 11's figures: 549 hold buffers, banks 1.078 to 1.638 ns ahead
global route                   17:32      no overflow; ``GRT setup wns -0.210 ns tns -0.3 ns, 2 endpoints,
                                          hold wns -0.456 ns, 25 endpoints``; 689 diodes (run 11: -0.174,
                                          -0.508, 728)
detailed route                 18:24      51 min; 0 violations; 6,995,040 um, 752,826 vias
ECO round 1                    18:55      extracted before: setup +0.041 ns, hold -0.169 ns (66 endpoints);
                                          341 shift-hold delay cells; the head of chain 0 lacks 0.609 ns
                                          and took seven clock buffers; routed: setup -0.147 ns (6
                                          endpoints), hold +0.035 ns, 3 core pins over slew or capacitance,
                                          5 clock pins over the slew bound
ECO round 2                    19:17      5 clock pins buffered for slew; routed: setup +0.016 ns, hold
                                          +0.035 ns, nothing over a bound, no bank short, no port register
                                          early; round 3's shift session found nothing below its margin,
                                          so round 2's database is the final one
final report, GDS merge        19:25
sealed GDS                     19:33      keep-out free of fill
views, own checks, sign-off    20:38      views 44 of 44; own checks passed (scan 4 of 4 chains, reset 52 of
                                          52, clock report, layer check 0 of 112,405 nets, each negative
                                          case failing); LVS took 3,316 s
============================== ========== ==================================================================

The 1 um move of the outer band changes the TopMetal2 and TopMetal1 shapes at the core's edge, so global
routing takes other paths from the first route on. From there every figure is new.

The sign-off run's summary, notes and figures left out::

    PASS  slack        42 of 42 items passed, 644 s
    PASS  clocks       16 of 16 items passed, 801 s
    OPEN  routing      5 of 6 items passed, 1184 s
            fail top_layer: 36 nets above Metal5: clk on TopMetal2 at 1878.000 105.000 um, ...
    PASS  drc          3 of 3 items passed, 2261 s
    PASS  lvs          26 of 26 items passed, 3316 s
    SIGNOFF OPEN durazno_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt,
    levels, record

=============================== ================ ================
Figure                          Run 11 (5a65c00) Run 12 (95c3289)
=============================== ================ ================
ring TopMetal2 space            4.0 um           5.0 um
TM2.bR places (own check)       2                0
setup, func slow                +0.097 ns        +0.016 ns
hold, func fast                 +0.058 ns        +0.035 ns
hold, shift fast                +0.024 ns        +0.035 ns
``clk`` port skew, func slow    0.345 ns         0.417 ns
``clk`` port skew, shift slow   1.108 ns         1.110 ns
clock pin slew, typical         112.3 ps         125.4 ps
bank advance, func slow         1.177 to 1.643   1.191 to 1.541
power, workload                 6.991 mW         6.985 mW
IR drop VDD / VSS               0.28%            0.281% / 0.194%
wire                            6,983,990 um     6,995,040 um
placed cells                    116,165          116,147
utilization                     60.4%            60.3%
``rtl_simulation_s``            32.6 s           33.3 s
=============================== ================ ================

Coverage (99.04% / 98.55%), mutants (90% / 90%), the logic cell count (83,047), DRC 3 of 3 and LVS 26 of 26
are as in run 11. The setup figure is the second ECO round's routed slack, on a path from engine 0's
``scan_slot[2]`` to its buffer data gate, with 16 ps to spare.

The stricter copy of the kit's antenna deck (``signoff help closing``, ihp-sg13g2) listed 0 items on run 12's
sealed GDS (42 min). The CI rehearsal of a4e56a5 ran beside it and passed in 31 min.

Not run: the kit's full deck (every table) on run 12's GDS, and a negative case for each Metal rule of the
wide-line space check.
