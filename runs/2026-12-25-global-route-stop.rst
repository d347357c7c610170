Global route stop and the eighth layout of release 2.0
======================================================

``make signoff`` from a clean checkout of d93b80c stopped in the global-route stage with ``GRT-0232`` (routing
congestion too high), before any routed database existed. This record gives the cause, the changes made for it,
and attempt 8, ``make signoff`` from a clean clone of 3f73383, which stopped the same way one step later.

Cause
-----

Each ``global_route`` and each ``repair_antennas`` command sets the router's congestion rule from its own
``-allow_congestion`` flag, and without the flag the rule is cleared. The stage's first route carries the flag
(``GLOBAL_ROUTE_ARGS``). The stock stage then routes incrementally after its repair of slew and capacitance,
after its timing repair and around its power recovery, and repairs antennas, and none of those commands carry
the flag. The timing repair also re-routes the nets that it changes, under whatever rule the last command set.
An incremental route that leaves overflow under a cleared rule widens its set of nets (up to 30 times in a
published version of the router's source; the installed one was not read) and then stops the stage with ``GRT-0232``, although the first route would have let the same
overflow through.

In attempt 8 the incremental routes after the timing repair and after the power recovery, which 3f73383 gave
the flag, both ended with overflow (``GRT-0115``: 38 gcells, 61 tracks over in all). The antenna repair that
follows, which 3f73383 did not cover, then stopped the stage with ``GRT-0232``. The failing run of d93b80c
itself was not repeated here, and its log past the lines quoted with it was not available, so which of these
commands stopped it is not known.

Attempt 8's first route ended with no overflow, so the 38 gcells came with the stage's repairs: 1,548
buffers for slew and capacitance and 109 minutes of timing repair (below). In the trial of the same flow on
attempt 7's placement (run record "Tangent sums and the seventh layout of release 2.0"), setup at global route
had read -2.509 ns before the repair, the worst in the loop engine's arithmetic on the bank read data, which is
why the loop engine now registers that data.

Changes
-------

- ``flow/incremental_route.tcl`` gives every incremental ``global_route`` (3f73383) and every
  ``repair_antennas`` (c151104) the first route's ``-allow_congestion``. The global-route stage, the
  detailed-route stage (``flow/pre_detail_route.tcl``, with the decaps) and the ECO source it. What global
  routing leaves is then routed by the detailed router and judged by the sign-off DRC, as the first route's
  overflow already was.
- The loop engine registers each bank word as it arrives and takes it one cycle later ("Durazno-BB
  specification", Loop engine, Bank accesses). The path from a bank through the crossbar now ends on a register, and no adder
  or multiplexer of the loop stands on it. A dump takes 181 to 191 loop cycles on the loop unit testbench
  (budget 300). ``make test-signoff`` at 3f73383: bench 17 of 17, coverage 97.9% / 97.6% by the chip
  testbench alone, mutants 27 of 30 and 18 of 20 (the same five survivors), faults pass; the single
  differences of run ``baseline`` are unchanged (0.0794 cycle at 0 Hz, 0.0504 at 3 kHz). The CI rehearsal
  (``.ci/run`` in a clean clone of 0b1ca7d with an empty HOME) passed in 24 min.

Attempt 8: make signoff at 3f73383
----------------------------------

``make signoff`` in a clean clone of 3f73383 from 06:14 UTC, eight threads. It exited with status 2 at
10:34 UTC, 3 h 35 min into the global-route stage.

Tree stage
~~~~~~~~~~

- Every bank got its own clock buffer and ended 1.040 (EB1) to 1.537 ns (CS2) ahead of its earliest register
  (FLW-0055).
- The repair after the tree took setup from -0.692 ns (``irq``) to +0.045 ns, and inserted 2,930 hold buffers
  for 3,031 hold endpoints, the worst -2.614 ns at a scan input of the crossbar's EB0 write data. Attempt 7's
  tree stage had inserted 1,372. Most endpoints are scan inputs and the attitude engine's read queue; the
  cause of the larger count was not traced.

Global route
~~~~~~~~~~~~

- The first route ended with no overflow after its extra rounds (25.9% of the resources, 9,170,445 um).
- ``repair_design`` found 1,388 slew and 145 capacitance violations and inserted 1,548 buffers in 1,070 nets
  (43 min).
- Setup before ``repair_timing`` was -1.666 ns on 350 endpoints, the worst in the attitude engine
  (``g_register[8].value[17]``); the loop engine is no longer the worst. After the setup repair: -1.564 ns on
  6 endpoints, the worst the port ``scan_out[3]``.
- The hold repair found 2,706 endpoints (worst -2.230 ns at a scan input of ``u_loop/rate_difference[87]``)
  and ended at -0.909 ns, TNS -7.7 ns (``RSZ-0064``). The whole timing repair took 109 min.
- The incremental routes after the timing repair and the power recovery ended with overflow (``GRT-0115``):
  38 gcells with 61 tracks over, around x 1,140 to 1,200 um and x 2,160 to 2,180 um at y 800 to 1,000 um,
  on the crossbar's EB8 write data, the slave bank wrappers' read data and the attitude engine's nets.
- The antenna repair found 258 violations, inserted 76 jumpers on 65 nets and then 305 diodes. Its
  incremental route ran from about 09:43 to 10:34 UTC and ended with ``GRT-0232``. No global-route database
  was written.

The end of the stage's log (``5_1_grt.log``)::

    global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Repair antennas...
    [INFO GRT-0012] Found 258 antenna violations.
    [INFO GRT-0302] Inserted 76 jumpers for 65 nets.
    [INFO GRT-0012] Found 195 antenna violations.
    [INFO GRT-0015] Inserted 305 diodes.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: global_route.tcl, 121 GRT-0232
    Elapsed time: 3:34:58[h:]min:sec. CPU time: user 15435.49 sys 129.43 (120%). Peak memory: 2649568KB.

No layout picture was made, since no stage after the tree wrote a database.

Antenna repair with and without the rule
----------------------------------------

``make congestion-rule`` (``flow/congestion_rule_trial.tcl``, four threads) reads attempt 8's tree-stage
database, sets the adjustment of Metal2 and Metal3 to 0.95 in a 300 um window over the south row of state banks,
routes globally with overflow allowed (7,056 tracks over, ``GRT-0115``), and repairs antennas once:

=================================== ==========================================================================
Run                                 Antenna repair
=================================== ==========================================================================
``KEEP_RULE=1`` (the flow's rule)   ended in 39 s, 361 diodes, no error
``KEEP_RULE=0`` (stock command)     361 diodes, then its incremental route had routed its nets six more times
                                    and not ended when the trial's 40-minute limit stopped it
=================================== ==========================================================================

The passes are counted from the router's ``GRT-0002`` lines in the trial logs. In attempt 8 the same stock
command ended after about 50 minutes with ``GRT-0232``.

What is left
------------

- A run of the whole global-route stage at c151104 on attempt 8's tree-stage database (``do-5_1_grt``,
  eight threads, from 10:39 UTC) was still in its repair when this work ended, and is not in this record.
- The complete ``make signoff`` of the current tree.
- The causes of the larger hold repair (2,930 buffers at the tree stage, 2,706 endpoints again at global
  route), of the setup miss at ``scan_out[3]`` and of the overflow at the AT bank and along the keep-out.
