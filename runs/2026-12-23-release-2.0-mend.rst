Single differences, bank clock and the third layout of release 2.0
==================================================================

Two faults led to this layout. The single differences carried the local oscillator's sector angle whenever a
carrier stayed inside one sector over an epoch, and the bank clock step could leave a bank short of its 0.8 ns
advance without saying so. Both are mended, and the design is laid out again from ``rtl/``.

Single differences at low carrier frequency
-------------------------------------------

The residual compared each prompt with the angle of the oscillator's sector, not with the NCO phase, so below
about one sector per epoch the single difference carried the two antennas' in-sector offsets, up to 0.147
cycle. Each engine now sums, per slave, the offset of the slave's NCO phase from its oscillator angle less the
master's, over the epoch (the offset sum in CS words 1 and 2, [31:20]), and the loop engine takes the mean off
the residual ("Durazno-BB specification", Correlator engine, Arithmetic, and Loop engine, Residuals and single
differences). The ``ID`` version is now 3.

The chip testbench's new run ``baseline`` compares the 18 single differences of the last of 26 epochs with the
simulated sky's true values, at 0 Hz and then at 3 kHz, within 0.09 cycle (derived in the model run record
from 300 noise draws of the 3 kHz case):

=================================== ======================= =======================
Case (largest / mean error, cycle)  RTL before the mend     RTL after the mend
=================================== ======================= =======================
``baseline_0hz``                    0.1300 / 0.0624, fails  0.0801 / 0.0253, passes
                                    (5 of 18 words over)
``baseline_3khz``                   0.0440 / 0.0193         0.0442 / 0.0193
=================================== ======================= =======================

The run before the mend is ``tb/run.sh baseline_0hz`` on the RTL of ac3b7e5 with the new vectors. Its first
failing line was ``epoch 28 target 8 word 2: seen 002832c20026e199, model 000000000028f5e4``. The model test
``test_single_difference.py`` fails the same way on the model before the mend (0.130 cycle).

The review of the mend (design review, SD-1 to SD-5) found no fault in the arithmetic. It showed that a data
bit edge in an epoch in which the master NCO crosses a sector edge near 0 Hz still leaves that epoch's single
difference about 0.1 cycle off (SD-1, open), and corrected two figures of the plan.

Bank clock advance
------------------

The step connected a bank to the highest stage of its branch when no stage reached its target, and the fanout
split that followed could put a buffer in front of it. It now takes the nearest stage at least 0.9 ns ahead of
the earliest register that feeds the bank, leaves the bank on that stage when the split runs, repeats on the
banks still short, and ends with a check (FLW-0056) that stops the tree stage if any bank is less than 0.8 ns
ahead. On the placement of the RTL of ac3b7e5 (tree stage only, eight threads):

========================================== ===================================================
Step                                       Banks ahead of their earliest register (slow corner)
========================================== ===================================================
one pass, no margin (first try)            EB1 0.656, CS1 0.672, CS3 0.626, CM 0.693 ns short;
                                           the check stopped the stage, as it should
repeated passes, 0.1 ns margin             0.989 to 2.042 ns
same step in attempt 3 (RTL of 3b2490c)    0.908 to 1.529 ns
========================================== ===================================================

Register gates on the free clock
--------------------------------

Design review PR-1 is now fixed in the RTL: the 68 register gates of the engines, the loop engine and the
attitude engine take the free clock and the unit gate's enable ANDed into their own. The chip testbench and
the unit benches pass, with the same figures as before the change. The tree stage of attempt 3 shows what it
gained and what it did not: every gate is on level 1 and moves up the free tree, but the tree stages near the
root fill up (seven loads), so many gates stop short of their target.

=========================================== ===================== ===========================
Tree stage (placement estimate, slow)       ac3b7e5 RTL, new bank  attempt 3 (3b2490c)
                                            step
=========================================== ===================== ===========================
tree buffers                                not read               2,921 (538 size 4, 1,323
                                                                   size 8, 1,060 size 16)
register insertion                          not read               2.489 to 4.874 ns (spread
                                                                   2.385 ns)
hold endpoints / worst / buffers added      1,756 / -3.040 ns /    1,866 / -2.558 ns / 1,793
                                            1,696
setup after the tree's repair               -0.680 ns (``irq``)    -0.993 ns (``scan_out[1]``)
worst enable slack                          not read               +0.302 ns (15 gates under 1 ns)
global route overflow after 30 rounds       64                     474
=========================================== ===================== ===========================

Most hold misses are on scan inputs (SCD): the chains are stitched before the tree, so neighbouring flops can
sit in groups whose clocks arrive up to 2.5 ns apart (design review PR-3).

Global routing
--------------

The first global route (tree-stage database of the ac3b7e5 RTL) ended with 64 overflows, 53 of them at the
lower mouth of the 20 um channel between CS2 and CS3, above the keep-out. A soft placement blockage over that
channel and its mouths went into attempt 3 (3b2490c). Attempt 3 then ended with 474 overflows, 430 of them in
and around the 100 um street between EB2 and EB3 (x 1,300 to 1,650 um, y 1,800 to 2,175 um), 374 on gcells of
zero capacity at the banks' edges. Its nets are the crossbar's, the EB2 and EB3 wrappers' and the sample
port's, which cross the street to reach the lower banks' pins in the epoch channel. Attempt 3 was stopped after
global routing. Attempt 4 (152fc11) puts soft blockages over both epoch streets and their mouths as well.

Attempt 4: make signoff at 152fc11
----------------------------------

``make signoff NUM_CORES=8`` from a clean clone of 152fc11 with an empty build folder, started 05:10. The tree
stage left every bank 0.904 to 1.171 ns ahead of its earliest register (FLW-0055), setup at -0.272 ns (``irq``)
after its repair, and 1,626 hold buffers for 1,827 hold endpoints (worst -2.336 ns, on a scan input). On a
copy of its tree database, ``make clock-tree`` with the workload's gate activity of the same RTL
(``tests/power/activity.sh``) and ``make enable-timing`` read:

* 2,889 tree buffers (540 size 4, 1,393 size 8, 956 size 16), registers 12 to 17 stages from the pad, no net over
  eight loads, 357 mm of clock net span, 128 of 1,824 leaf nets over 200 um (up to 957 um).
* Register insertion 2.459 to 4.290 ns (spread 1.831 ns), the 71 free registers 3.244 to 3.955 ns.
* Workload estimate of the clock network and the ``clk`` registers 4.13 mW (tree buffers 2.63, gates 0.24,
  registers 1.26), against 33.05 mW for release 1.2 by the same estimate.
* Worst enable slack +0.036 ns, on the engine's buffer data gate, 4 gates under 1 ns.

Global routing now ended with no overflow on any layer, after 19 of its rounds (4 min 22 s, 8,649,410 um of
wire over 102,215 nets, 24.6% of the resources):

=========== ============= ============= =============
Layer       Attempt 3     Attempt 4     Usage, 4
=========== ============= ============= =============
Metal2      157           0             37.8%
Metal3      161           0             35.7%
Metal4      127           0             19.9%
Metal5      29            0             17.6%
=========== ============= ============= =============

The stage's repair on the global routes then found 1,300 slew and 85 capacitance violations, inserted 1,054
buffers in 912 nets and resized 736 cells (+0.8% area, 26 min). Its legalization failed on one of the new
long-wire buffers, ``u_core/wire40446`` (``DPL-0036``), as it had on five in attempt 2, and the run stopped at
06:20 after 70 minutes, with no routed database and no sign-off figure.

The legalizer searches 500 sites and 100 rows by default, and a buffer that the repair puts on a Steiner tree
over a bank or over the keep-out can lie farther than that from a free row. dbdbb33 makes the stage's
legalizations search up to 1,000 um by 500 um (``flow/route.tcl``).

Trial t10: the global-route stage with that hook
------------------------------------------------

``make grt NUM_CORES=8`` in attempt 4's clone, on its tree database, with the new ``flow/route.tcl``. The global
routes and the repair on them came out as in attempt 4 (1,300 slew and 85 capacitance violations, 1,054 buffers
in 912 nets, which shows the stage repeats at eight threads), and the legalization after the repair then placed
all 106,286 cells (``DPL-0005: Max displacement: +/- 2083 sites horizontally, +/- 132 rows vertically``, no
failure). The stage's setup repair ended at -0.568 ns on ``scan_out[1]``, a port path, and its hold repair
started from 1,164 endpoints, the worst -0.509 ns at an address pin of CM, which it did not improve. The stage
wrote its database after 64 minutes. Its own report line and ``make report-timing CLOCK_TREE_BUILT=1`` on that
database (slow and fast corner, propagated clocks, global-route parasitics) read the same:

    GRT setup wns -1.357 ns tns -4.8 ns, 13 endpoints, hold wns -0.461 ns, 154 endpoints
    GRT slew 23, capacitance 8
    SUMMARY setup wns -1.357 ns tns -4.8 ns, 13 violating endpoints
    SUMMARY hold wns -0.461 ns tns -15.1 ns, 154 violating endpoints

Without ``CLOCK_TREE_BUILT=1`` the target times the database with ideal clocks, which does not describe a built
tree (it reads -1.226 ns on 316 endpoints and -0.632 ns on 358).

Two causes show in the worst paths of that database (traced with ``report_checks``, and with ``openroad -python
-exit flow/bank_sinks.py`` for the read registers' places):

* **EB2's and EB3's read registers.** EB2 and EB3 stand mirrored, with their pins on their top edge, facing the
  epoch channel. The placer left 31 of EB2's 64 read data registers and 39 of EB3's below the bank, on its far
  side from the pins; no other bank has a read register beyond its far
  edge. On the worst path, to EB2's ``rdata[36]``: 8.129 ns from ``A_CLK`` to ``A_DOUT[36]``, 0.313 ns in the
  repair's buffer beside the pin, then 1.725 ns of wire round the bank to the register, whose setup time is
  0.815 ns at that slew (-1.357 ns).
* **Bank clock slew.** The bank step hangs EB0 and EB2 on ``clkbuf_2_1_1_clk_core``, a trunk stage at
  (981, 1527) um with eight loads (0.443 pF), three of them gates of the loop engine, up to 770 um from it. At
  the fast corner EB0's clock pin sees 1.055 ns of slew, beyond the SRAM's tables (0.38 ns), and the bank's
  address hold time grows to 1.112 ns there, against about 0.35 ns at a slew of 0.035 ns. EB0's clock then
  comes only 0.18 ns ahead of the crossbar's address register at the fast corner, and its address pins miss hold
  by up to 0.416 ns behind a delay cell. The ECO gives a bank clock pin over its limit a buffer of its own.

The other worst hold misses are scan inputs between the loop engine's ``phase_difference`` registers. Their
leaf buffers lie about 370 um below their stages (``clkbuf_4_4_0`` and ``clkbuf_4_5_0`` of the loop's read
clock, both at y = 983 um, the leaves at 605 to 640 um). On the worst one the capture branch's stage drives
0.468 pF and its leaf output comes 0.903 ns after it at the fast corner, against 0.289 ns on the launch branch
(-0.443 ns).

``make route NUM_CORES=8`` then took the trial's global-route database on, in the same clone, from 07:31. The
detailed router ended its first pass with no violation. The antenna check after it found one net, and the
repair's second pass again ended with no routing violation and one antenna violation (6,818,925 um of wire,
713,399 vias). A third pass was running when this record was written (08:05), so the trial has no routed
database, timing, DRC or power figure yet. The ECO rounds, the final report, the GDS and the sign-off run were
not reached.

``runs/release-2.0-t10-grt.png`` (``make placed-image`` on the trial's global-route database) shows the two epoch
streets and the bank channels free of cells, as the soft blockages meant.

.. image:: release-2.0-t10-grt.png
   :width: 320

Attempt 5: make signoff at c433839
----------------------------------

``make signoff NUM_CORES=8`` from a clean clone of c433839 with an empty build folder, started 08:27. Its tree
database came out byte for byte as attempt 4's, and its global-route stage gave the same line as trial t10
(setup -1.357 ns on 13 endpoints, hold -0.461 ns on 154). Detailed routing took 37 minutes: three passes (30
antenna violations after the first, 1 after the second), 0 routing and 0 antenna violations at the end. The ECO
rounds then read:

===== ============================================ ================================================
Round Extracted before the round                   Routed after the round
===== ============================================ ================================================
1     setup -0.648 ns (5 endpoints), hold -0.377   setup +0.069 ns, hold +0.014 ns, one bank output
      ns (21); 54 clock pins and 5 bank clock      (EB3 ``A_DOUT[42]``) 0.07 pF over its 0.06 pF
      pins buffered for slew, 73 shift delay cells
2     as round 1 routed; 15 clock pins, 14 shift   setup +0.134 ns, hold +0.020 ns, no core pin
      delay cells                                  over its limits
3     8 clock pins, 1 shift delay cell             setup +0.136 ns, hold +0.012 ns, kept
===== ============================================ ================================================

The run then stopped in ``make views``: the hand-off views were written, but their read-back failed three of 41
items, ``spef_nets`` at each corner. 22 buffers of the ``clk`` tree (one stage and 21 leaf buffers, among them
``clkbuf_4_3_1_clk_core`` and ``clkbuf_leaf_0_clk_core``) drive no load, so their nets have no parasitics. They
are already without loads in the tree-stage database: the steps that move the gates and banks up their
branches take every sink off them, and the flow removes no buffer that is left so. The rest of the
``signoff`` recipe (own checks, then ``signoff run signoff/durazno_chip.toml --record``) was run by hand in
the same clone from 12:21.

The sign-off run gave **SIGNOFF FAIL**: 28 checks passed, ``clocks`` failed and ``routing`` stayed open on its
``tool:`` row. Its figures are in ``runs/signoff.csv``:

* setup +0.136 ns and hold +0.012 ns (slow corner, both modes); 42 of 42 slack items met.
* power at the workload 6.54 mW (clock 3.66, registers 1.99, logic 0.81, pads 0.07, banks 0.02 mW), against
  the goal of 28.0 mW and release 1.2's 35.45 mW; IR drop 0.11% (1.35 mV).
* DRC 0 violations, LVS 26 of 26, antenna, density, grid and macros pass.
* 89,975 cells after synthesis, 77,503 logic cells, 108,349 placed cells, utilization 58.6%,
  6,804,384 um of wire and 715,743 vias.

``clocks`` failed on two items, each at two corners in both modes:

* port register skew: the ``scan_out`` registers of the attitude engine's register file, on its gated
  branches, come 0.838 ns after the port registers' mean at the slow corner in func (limit 0.5 ns; 0.532 ns
  at typical), and ``spi_miso``'s register 1.788 ns after it in shift (limit 1.2 ns; 1.215 ns at typical). The
  ECO delays only a port register that comes early.
* clock pin slew at typical: 27 of 9,676 pins over 150 ps, the worst 318.9 ps at the crossbar's
  ``g_bank[0].addr_q[9]``. That pin was not among those the ECO buffered for a slew over 0.22 ns; why its
  session and the sign-off run read the pin so differently was not traced.

Both stand in ``signoff/pending``. A ``--only clocks,routing`` run with those rows gave ``clocks`` OPEN. The whole
run was not repeated with the rows, but every other check passed, so it would read SIGNOFF OPEN.

The own checks passed except ``make clock-report``: on the routed database EB1 is 0.736 ns and EB2 0.740 ns
ahead of the mean of their registers at the slow corner in func, under the check's 0.8 ns. The tree stage had
them at 1.035 and 0.950 ns ahead of their earliest register. The difference was not traced; the ECO gave five
bank clock pins a buffer of their own, which costs a bank about 0.1 ns. The other banks are 0.854 to 1.384 ns
ahead. Scan shift through the four
chains, the four-state reset simulation (52 of 52), ``check-layers`` and the negative cases passed.

``make clock-tree`` on the final database with its SPEF: 2,971 tree buffers (82 size 2, 540 size 4, 1,393
size 8, 956 size 16), registers 12 to 17 stages from the pad, ``clk`` register insertion 2.103 to 4.141 ns at
the slow corner (spread 2.039 ns), banks 1.695 to 2.584 ns.

``runs/routed.png`` is ``make placed-image`` on the final database.

A preview of the same stages on trial t10's global-route database at six threads (route, ECO, final report,
GDS, views, own checks and a sign-off run without ``--record``) ran ahead of this run and gave the same
figures, the same two clock misses and the same read-back failure.

Attempt 6: port registers, test clocks and unloaded tree buffers
----------------------------------------------------------------

Three causes of attempt 5's misses were traced on the placement of the same RTL (``make place`` from a clean
clone of ccb9b53, then the tree stage with no repair, read with ``make port-skew``, which lists the registers at
the far end of each port path of a mode and their slow-corner ``clk`` arrival against the mean over all
registers that the sign-off command's SDC helper gives):

* **Test clocks.** The tree builder hung each clock mux's ``clk`` input (the test-mode clock of the sample and
  SPI registers) on a leaf: the SPI mux on ``clknet_leaf_13`` at 3.404 ns, the sample mux on a stage at
  3.198 ns. In shift the SPI registers then saw ``clk`` about 1.0 ns after the mean, and ``spi_miso``'s
  register, which takes the falling edge, +1.823 ns, since the ``clk`` pad passes a falling edge about 1 ns
  slower at the slow corner. Routed, attempt 5 read 1.788 ns there.
* **Late port registers in func.** Against the mean over all registers (3.279 ns), ``irq``'s register came
  +0.632 ns, the two attitude ``scan_out`` registers +0.579 and +0.591 ns and the slave bank's ``rdata[1]``
  +0.413 ns. Routed, attempt 5 read 0.838 ns at the attitude registers.
* **Unloaded buffers.** The gate and bank steps move every sink off some buffers of the tree. 39 buffers
  (counting the stages above them that are left with nothing) drove no load, which the views read-back fails.

The tree stage now has two more steps (``flow/port_clock.tcl``, ``flow/clock_dead.tcl``):

* each clock mux's ``clk`` input moves up its own branch, through buffers only, to the stage whose rising- and
  falling-edge register groups under the mux lie nearest the mean; the mux's delay and its subtree are read
  from the functional clock, which takes the same arcs from the mux output down. Functional mode does not time
  that input, so no functional path changes;
* each port register of the flow's session more than 0.15 ns after the mean moves its clock pin up its own
  branch to the stage nearest the mean, and, if that still leaves it late at a clock gate, the gate moves up its
  branch by what is left; the step reads the arrivals again and repeats once;
* every clock buffer or inverter whose output drives nothing is removed with its net, repeated until none is
  left.

The ECO's clock slew bound is now 0.20 ns at the slow corner (0.22 left 27 pins over 150 ps at typical), and
each round reports the routed clock pins over that bound; a round leaves nothing to repair only with none.

On the tree stage of attempt 6 (``make port-skew`` on its ``4_cts.odb``, after the stage's repair):

=============================================== ==================== ====================
Port registers against the mean (slow)          before (attempt 5's  attempt 6
                                                tree, no repair)
=============================================== ==================== ====================
func, ``irq``, ``scan_in``, ``scan_out``        +0.096 to +0.632 ns  -0.125 to +0.276 ns
shift, ``spi_miso`` (falling edge)              +1.823 ns            +0.329 ns
shift, SPI capture registers (``spi_mosi``)     +0.964 to +0.977 ns  -0.600 ns
shift, sample capture registers                 up to +0.934 ns      up to +0.494 ns
=============================================== ==================== ====================

The mux steps put the sample mux's input on ``clknet_3_3_0`` and the SPI mux's on ``clknet_2_1_0``; four port
registers and two attitude register gates moved; 39 unloaded buffers went. The banks ended 0.877 to 1.186 ns
ahead of their earliest register (FLW-0055).

The run: ``make place`` in a clean clone of ccb9b53 (12 minutes), then, in the same folder after ``git pull``
to a8bf414 and with the tree stage's results removed, the steps of ``make signoff`` after its ``make clean``
(``make finish``, ``make gds``, ``make views``, ``make -k own-checks``, ``signoff run signoff/durazno_chip.toml
--record``), at eight threads; the views and the own checks ran at four threads beside the sign-off run. The
inputs of synthesis, floorplan and placement are the same at both commits. Before the sign-off run the
pending file was brought to 75e2ffa (the port skew row removed, the slew row renewed), from the readings
below.

* Global route: setup +0.063 ns, hold -0.436 ns (47 endpoints) before the detailed route; detailed routing
  ended with 0 violations.
* ECO rounds (routed, after each): setup +0.113 / +0.114 / +0.114 ns, hold -0.012 / -0.012 / +0.060 ns;
  65 / 13 / 10 clock pins buffered for slew, 6 bank clock pins, 141 / 70 / 21 shift delay cells; routed clock
  pins over the 0.20 ns bound 33 / 22 / 10. The third round's database is the result.
* ``make port-skew`` on that database with its extraction (slow, mid arrival): func port registers -0.105 to
  +0.439 ns from the mean of 3.009 ns (attempt 5 at sign-off: 0.838 ns); shift: ``spi_miso`` +0.338 ns,
  sample capture registers up to +0.545 ns (attempt 5: 1.788 ns).
* A typical-corner reading of the same database (its nominal extraction) found 12 of 9,832 clock pins over
  150 ps, the worst 289.5 ps at the crossbar's ``g_bank[0].addr_q[7]``.
* ``make views``: 44 of 44 read back; the unloaded-buffer step removed the cause of attempt 5's failure.
* Own checks: all pass except ``make clock-report``, where EB1 is 0.735 ns and EB2 0.745 ns ahead of their
  registers (0.8 ns), the same shortfall as in attempt 5; EB0 1.150, EB3 0.876, CS1 to CS3 1.040 to 1.263,
  AT 1.067 and CM 0.893 ns. Scan shift 4 of 4 chains, reset simulation, check-layers and every negative case
  pass.

Sign-off (``signoff run signoff/durazno_chip.toml --record``, which renews ``runs/signoff.csv``): **SIGNOFF
FAIL**, 27 checks passed, ``slack`` failed, ``clocks`` and ``routing`` open on their pending rows.

* ``clocks``: the port register skew now passes in both modes at every corner: ``clk`` 0.439 ns in func at
  the slow corner (limit 0.5 ns, at ``u_attitude/g_register[0].value[20]``, 3.448 ns against a mean of
  3.009 ns, the same as ``make port-skew`` read), 0.848 ns in shift (limit 1.2 ns); ``spi_sck`` 0.889 ns
  against its 2.4 ns (the figure ``port_skew_ns``). Clock pin slew at typical still fails, 9 of 9,676 register pins over
  150 ps, the worst 289.5 ps at ``u_crossbar/g_bank[0].addr_q[7]`` (pending row).
* ``slack``: setup +0.114 ns (func, slow) and functional hold +0.060 ns are met, but shift hold fails at all
  three corners: -0.406 ns slow, -0.235 ns typical, -0.125 ns fast, 18 of 20,045 endpoints. The worst paths
  go from the host port's SPI frame registers (``frame_addr``), which the test-clock step now clocks at about
  2.30 ns in test mode, to its request registers behind the request gate at about 4.05 ns; three ECO delay
  cells already stand on the worst one. The other failing endpoints are the request registers' ``go`` and the
  request synchronizer's first stage. The five ``rst_n`` paths at the head of the shift hold report are
  removal checks, met by 2.14 ns. The test-clock step took the stage whose worse group lay nearest the mean (SPI
  rising-edge registers -0.603 ns, ``spi_miso`` +0.325 ns at the tree stage), without regard to shift hold.
  Taking a later stage for the SPI mux, or giving the ECO more shift-hold rounds, may close it; neither was
  tried.
  The miss now stands in ``signoff/pending``; the run itself was made without that row.
* Power at the workload 6.01 mW (clock 3.13, registers 1.99, logic 0.81, pads 0.07, banks 0.02 mW), IR drop
  0.11% (1.29 mV). DRC 3 of 3, LVS 26 of 26, antenna, density, grid, macros, equivalence, gatesim, bench,
  coverage and mutants pass. 77,503 logic cells, 108,420 placed cells, utilization 58.6%, 6,783,199 um of wire.

``runs/routed.png`` is ``make placed-image`` on this run's final database. The board timing sheet was not
renewed from this run.
