Route detours round AT, and placement trials for release 2.0
============================================================

Attempt 8 (run record "Global route stop and the eighth layout of release 2.0") left three figures untraced:
setup at global route 1.9 ns worse than on the tree-stage database at ``scan_out[3]``, a hold repair twice
that of attempt 7, and overflow at the AT bank after the repairs. This record traces them on attempt 8's
databases and gives the placement trials made against the cause, each judged at the first global route.
No ``make signoff`` ran to its end in this work.

What was run
------------

- A global route of attempt 8's tree-stage database (``4_cts.odb`` of 3f73383) with the stage's repairs and
  antenna repair left out (``do-5_1_grt`` with ``SKIP_INCREMENTAL_REPAIR=1 SKIP_ANTENNA_REPAIR=1``, four
  threads, 10 min 33 s). Its first route is the stage's own first route: 0 overflow after 21 of 30 rounds,
  9,170,445 um of wire. The stage's report line then reads setup -6.583 ns (469 endpoints) and hold -2.230 ns
  (2,427 endpoints), where ``make report-timing CLOCK_TREE_BUILT=1`` on the same database with placement
  estimates reads setup +0.030 ns and hold +0.006 ns.
- Path reports on that database (``flow/timing_session.tcl`` with propagated clocks), and a count of every
  net's route guides against the bounding box of its pins.
- The same counts on the global placement (``3_3_place_gp.odb``) of attempt 8 and of each trial.

Detours round AT
----------------

A net's route guides overstate its wire, since they hold a gcell box for every via stack: over all signal nets
the guides sum to 2.56 times the pins' bounding boxes, over the clock nets to 2.50. 930 signal nets and 59
clock nets have guides over three times their box plus 100 um. 363 of them (339 signal, 24 clock) have pins
on both sides of AT within its width, out of 548 nets that cross AT so.

AT (256x64, MX) lies against the core's west edge in the second row, 784.5 um wide. The bank obstructs Metal1
to Metal4, and Metal5, the only layer over it, runs east-west, so a net from one side of AT to the other goes
round its east end at x 1,154.6 um. At attempt 8's global placement 4,511 of the loop engine's 23,027 cells
stood south of AT, and 468 nets crossed it, 312 of them inside the loop engine. By unit, the 930 stretched
signal nets are 307 of the loop engine, 130 of the attitude engine, 116 of the crossbar, 109 of engine 0 and
47 of the AT bank wrapper.

The three untraced figures follow from these detours:

- Hold: the worst endpoint, ``u_loop/rate_difference[87]`` SCD at -1.627 ns (fast), is captured through
  ``clknet_1_0_0`` of the loop's ``read_clk`` branch, a two-pin net with a 218 um box whose guides run
  2,902 um round AT. It carries 0.351 pF, and the capture clock arrives at 3.304 ns against the launch's
  1.386 ns. On the tree-stage database the same pair met with +0.117 ns.
- ``scan_out[3]``: the launch clock of ``g_bank[4].wdata_q[19]`` arrives at 5.726 ns (slow). The ``clk``
  trunk stages before it drive 0.580 to 0.742 pF, and the last one takes 1.821 ns to the bank 4 write-data
  gate. The trunk nets were stretched the same way: ``clknet_2_0_1_clk_core`` has a 1,005 um box and 4,954 um
  of guides, ``clknet_3_1_0`` 1,215 and 4,766 um, ``clknet_2_0_0`` 1,227 and 4,003 um. On the tree-stage
  database the clock reached the register at 3.846 ns and the port met with +0.369 ns.
- Before repair the attitude engine's ``g_register[8].value[17]`` read -2.677 ns. Its path starts at the read
  queue (``queue_data[0][32]``), whose clock arrives at 6.044 ns against the register file's 3.321 ns, and one
  net on it carries 0.308 pF. It is not a bank read through the crossbar into arithmetic: the attitude engine
  takes bank words into its read queue's registers first.
- The AT bank's own nets: 57 of them cross the bank, since some of its wrapper's buffers stood south of it. A
  write-data net such as ``u_bank_at/net36792`` (driver at y 818 um, pin ``A_DIN[24]`` on the bank's top edge at y
  961.6 um, a 181 um box) has 4,990 um of guides.

The overflow at the keep-out's west edge after the repairs was not traced: no database after the repairs
exists, and on the first route 24 stretched nets cross CS2.

Hold repair at the tree stage
-----------------------------

Attempt 8's tree stage found 3,031 hold endpoints (worst -2.614 ns, TNS -583 ns) and inserted 2,930 hold
buffers. With those buffers taken out of its database and placement estimates, 1,636 endpoints read below
zero at the fast corner. 894 of them run inside the attitude engine (651 D, 243 SCD): instruction fetch to
skid registers (``fetched_word`` to ``skid_word``, -0.716 ns), queue fill to queue data, and CORDIC and count
registers to the register file, each captured on a gated branch later than its launch. The worst are the scan
inputs into the crossbar's bank registers (``scan_in[0]`` to ``g_bank[1].addr_q[5]`` SCD, -1.218 ns), whose
clock arrives at 3.5 to 4.1 ns. Attempt 7's tree database was not kept, so the comparison with its 1,372
buffers was not made.

Trials
------

Each trial starts from attempt 8's synthesis and floorplan (3f73383), changes only what its row says, and
runs the flow's placement, tree stage and a first global route without repairs, at four or six threads.

Placement figures are the pins' bounding boxes summed over all nets (HPWL) and the nets with pins on both sides
of a bank row within its width, counted on the global placement; the first-route figures are the stage's own
report line (``flow/grt_report.tcl``) and the guide count above.

.. list-table::
   :header-rows: 1
   :widths: 8 30 22 12 28

   * - Trial
     - Change
     - Placement
     - Tree stage
     - First global route
   * - attempt 8
     - none (3f73383)
     - HPWL 4,642,534 um; 468 nets across AT (312 inside the loop engine), 80 across CS2 and CS3
     - 2,930 hold buffers (3,031 endpoints)
     - 0 overflow after 21 rounds; 9,170,445 um; setup -6.583 ns (469), hold -2.230 ns (2,427); 809 slew and
       289 capacitance misses; 930 signal and 59 clock nets stretched
   * - north
     - every loop engine cell in a placement region north of AT (x 370 to 1,354 um, y 982 to 1,794 um),
       removed after global placement
     - HPWL 5,293,884 um (+14%); 224 across AT (36); 182 across CS2 and CS3; the attitude engine fills the pocket
     - 1,522 (3,214)
     - 2,388 overflows after 30 rounds; 10,597,464 um; setup -17.342 ns (846), hold -3.388 ns (2,174); 1,337
       signal and 78 clock nets stretched
   * - pocket
     - every loop engine cell in a region in the pocket (x 370 to 2,145 um, y 514 to 823 um)
     - global placement stops: GPL-0301, 134% of the region
     - not run
     - not run
   * - W
     - AT 100.32 um off the west edge, a channel round its west end
     - HPWL 4,675,557 um; 559 across AT (282)
     - stopped
     - stopped after placement, which is close to attempt 8's
   * - S
     - AT in the south row beside CM, CS1 in the second row beside CS2 (the clock pad where attempt 8 had it)
     - HPWL 4,870,205 um; 859 across the second row (508)
     - 1,412 (1,936)
     - 84 overflows after 30 rounds; 11,013,904 um; setup -24.085 ns (2,507), hold -13.090 ns (5,475)
   * - SR
     - S with the loop engine in a region north of the second row
     - HPWL 6,475,799 um (+39%); 478 across the second row (53)
     - stopped
     - stopped
   * - P1
     - P0 with the AT wrapper's cells in a region north of AT, 200 um and then 400 um tall
     - global placement diverges: GPL-0304, then GPL-0305
     - not run
     - not run
   * - P0
     - a soft blockage over the pocket from 80 um above the south row to AT's halo, west edge to keep-out
       (e5075c7)
     - HPWL 4,955,800 um (+6.7%); 175 across AT (0), 113 across CS2 and CS3; no loop cell south of AT
     - 549 (2,296); banks 1.078 to 1.638 ns ahead
     - 0 overflow after 20 rounds; 8,911,483 um; setup -4.235 ns (166), hold -1.600 ns (920); 282 slew and 109
       capacitance misses; 537 signal and 57 clock nets stretched

The counts of nets across a bank use the pins' positions. The commit message of 4e2efdb gave 671 and 228 nets
across AT for attempt 8 and trial north, counted from the cells' origins, which puts a bank's own pins on its
lower edge; the table's counts replace them.

In P0 the nets still stretched lie mostly between the middle band and the epoch channel, round EB2 and EB3: the
sample port's ``intake_clk`` branches and the epoch banks' capture clocks among the clock nets. At its first
route the worst setup endpoints are the crossbar's return data to requester 3 (``g_return[3].g_data.data_q[25]``,
-4.23 ns) and the enables of the attitude engine's register gates (-1.72 to -2.21 ns).

Staged run of e5075c7
---------------------

The tree-stage database of trial P0 (the flow of e5075c7 at six threads from attempt 8's synthesis) went on
through the flow's own global-route stage, with its repairs and antenna repair (``do-5_1_grt``, eight threads,
``flow/config.mk`` of e5075c7), and then through the detailed-route stage (``do-5_2_route``, ``do-5_3_fillcell``) and ``make eco``. This is not a ``make signoff``: its synthesis is attempt 8's,
its placement and tree stage ran at six threads, and no ``make clean`` preceded it.

Global-route stage, 29 min 6 s (attempt 8: stopped after 3 h 35 min):

- first route as in trial P0: 0 overflow, 8,911,483 um;
- repair of slew and capacitance: 987 slew and 61 capacitance misses, 702 buffers in 721 nets and 503 cells
  resized, 406 s (attempt 8: 1,548 buffers, 43 min);
- setup repair from -3.249 ns on 173 endpoints (the crossbar's return data to requester 4) to -0.223 ns on 4
  (``irq``); hold repair of 1,338 endpoints from -1.600 ns, which stopped at -0.757 ns (``RSZ-0064``,
  ``g_bank[0].access_q`` SCD) with 36 buffers, 810 s in all (attempt 8: 2,706 endpoints, 109 min, -0.909 ns);
- no incremental route left overflow (no ``GRT-0115`` in the stage), and the antenna repair ended with 396
  diodes, 151 jumpers and 0 violations (374 violations found at its start);
- the stage's report line: setup -0.425 ns on 12 endpoints, hold -0.439 ns on 36, 58 slew and 13 capacitance
  misses.

Detailed-route stage, 37 min 45 s, with the decaps placed first (``flow/pre_detail_route.tcl``, 7,530 cells):
27,979 violations after the first pass and 0 after the fifth; the antenna repair then found 34 violations and
put 64 diodes, the next route went from 897 violations to 0 in four passes, one more violation took one diode
and two passes, and the stage ended with 0 routing and 0 antenna violations, 6,977,512 um of wire and 753,660
vias. ``runs/release-2.0-staged-e5075c7-route.png`` (``make placed-image`` on the routed database) shows the
routed core. Inside the blocked part of the pocket the routed database holds 367 buffers and 63 logic cells (51
of the attitude engine), besides fill and decaps.

.. image:: release-2.0-staged-e5075c7-route.png
   :width: 320

``make eco`` on the routed database stopped in its first round. The shift-mode session listed 178 shift hold
endpoints below the margin, all with their delay chains. The round then read the extracted database (setup
-0.027 ns on 2 endpoints, hold -0.184 ns on 56, 31 slew and 16 capacitance misses), repaired slew, capacitance
and fanout (33 buffers in 37 nets, one pad output buffered at the core edge), moved no bank, and stopped in
its setup repair at the first of 4 endpoints (``g_engine[0].u_engine/req_valid``) with ``GRT-0703`` ("No segment
was found in the routing that connects to the pin position"). The same round stopped the same way with the
stock ``global_route`` in place of ``flow/incremental_route.tcl`` (four threads), with the congestion rule on
``-end_incremental`` only, and with the nets of the slew repair routed before the timing repair. A setup repair
on the global-route stage's own database, read back (``global_route -start_incremental``,
``estimate_parasitics -global_routing``, ``repair_timing -setup -setup_margin 0.3``), stopped too, with
``GRT-0183`` (heap underflow in the 3D maze route of ``u_crossbar/net36249``). That stage had run its own setup
and hold repairs in the same session without fault; what came after them was the power recovery and the antenna
repair, which put 151 jumpers on 127 nets besides its diodes.

To tell the jumpers from the rest, the global-route stage ran again on the same tree database with the antenna
repair held to diodes (``-diode_only`` added by the flow's ``repair_antennas`` wrapper, eight threads, 34 min
42 s): no overflow after any route, 374 violations at the start of the antenna repair, 728 diodes and 3 nets
still over at its end, and the report line setup -0.174 ns on 3 endpoints, hold -0.508 ns on 36. The same
read-back setup repair on that database found 92 endpoints and ran through to its end. The flow's antenna
repairs now insert diodes only (``flow/incremental_route.tcl``). Whether the ECO then runs on a routed database
was not shown: the detailed route of that database (eight threads, from 18:13 UTC) reached 0 violations in its
first route, took 46 diodes for 32 antenna violations and 11 for 3 more, and was stopped by hand at 18:48 in
its third route, before any ECO.

What is left
------------

- A ``make signoff`` from a clean checkout of e5075c7 or later. None ran to its end in this work. That of
  c151104 (from 13:07 UTC) was stopped by hand in its tree stage, and that of 4e2efdb two minutes after its
  start, when trial north's detailed placement had failed (DPL-0036 on 649 buffers that belong to no group).
  That of de1ebec (the region and its removal after global placement, from 13:38) stopped itself at 14:18 in
  its tree stage with ``FLW-0056``: CS1 0.736 ns ahead of its earliest register, under the 0.92 ns the stage
  requires; trial north's tree stage at four threads had ended every bank 1.045 to 1.773 ns ahead. That of
  e5075c7 (from 16:08) was stopped by hand after a minute, to give the staged run and the CI rehearsal the
  cores.
- The ECO on a routed database whose antenna repairs put diodes only; the ``GRT-0703`` above was not traced
  further than the jumpers.
- The tree stage's bank step, which stopped de1ebec's run with ``FLW-0056`` at eight threads; not traced.
- The sign-off DRC of a layout routed with the congestion rule on every incremental route and antenna repair.
  In the staged run no route left overflow, so the rule changed nothing there.
- The routed bank advance (``make clock-report``, ``make bank-advance``), which needs the ECO's database.
- Attempt 8's tree-stage hold repair inside the attitude engine (PR-3), and the crossbar's return data and the
  attitude engine's register gate enables, the worst setup endpoints of trial P0's first route before repair.
