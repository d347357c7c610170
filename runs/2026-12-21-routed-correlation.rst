Routed timing against global route
==================================

In the rebuild at 967bbbe, global route ended with setup at +0.020 ns, while the routed database, extracted
as sign-off extracts it, read -1.801 ns (TNS -925.7 ns on 833 endpoints, 359 slew and 141 capacitance misses,
ECO round 1). Three ECO rounds closed it. We traced the gap path by path, fixed the estimate that caused it and
rebuilt the chip with the fix.

The global-route figure
-----------------------

The +0.020 ns is the last setup line of the stage's repair. After it the stage added 175 hold buffers, routed
incrementally and repaired antennas (320 diodes, 110 jumpers), and no timing report followed. Timed on the
stage's own routes with the platform's wire figures, ``5_1_grt.odb`` reads -0.155 ns on 21 endpoints. The stage
now prints its own timing line at its end (``flow/grt_report.tcl``), and that line is what the routed chip is
compared with.

Path by path
------------

The 833 failing endpoints have only 11 launch registers, and one of them (``u_attitude/cordic_output[1]``)
starts the worst path of 772 endpoints. Each cone passes one to eight nets of 0.5 to 2.3 mm, mostly on Metal4
and Metal5, and seven of the cones drive such a net from a size-1 gate. At global route these nets showed 1.3
to 2.5 ns of slew, inside the Liberty limit of 2.507 ns, so repair left them. Routed, they reached 2.5 to 4.6 ns.

For the worst 40 endpoints and for the worst path of each of the 11 launch registers, the slack change from
global route (stored routes, platform figures) to routed and extracted was split by stage into wire RC (the
capacitance and resistance per micron), detour (routed length against guide length), cell change, clock
latency and slew. The terms add up to the change within 0.01 ns on every path.

======================= ============== ===============
Term (mean, ns)         Worst 40       11 cones
======================= ============== ===============
total change            -2.10          -1.61
wire RC                 -2.04          -1.77
detour                  +0.50          +0.37
slew                    -0.68          -0.26
clock                   +0.10          +0.04
cell change             0              0
======================= ============== ===============

No master differs between the global-route and routed databases on any of the 51 paths. Detour gives time back,
because the detailed router kept inside its guides and took shorter wires than the guides' gcell lengths (nets
of 200 um and more: routed over guide length 0.87 median, 1.00 at the 99th percentile, 1.04 at most).

Wire capacitance by layer
-------------------------

The extracted capacitance of 37,176 signal nets over 20 um was fitted against their routed length per layer and
their via count. The platform's capacitance for Metal5 is less than half of the extraction.

========= ===================== ========================== ====================
Layer     Platform C (fF/um)    Extracted x1.12 (fF/um)    Routed / guide
========= ===================== ========================== ====================
Metal2    0.169                 0.148                      0.68
Metal3    0.183                 0.183                      0.69
Metal4    0.166                 0.177                      0.87
Metal5    0.086                 0.210                      0.94
========= ===================== ========================== ====================

Nets over 1 mm have 42% of their length on Metal5 and 32% on Metal4, and their extraction is 1.46 times the
estimate. Over all signal nets the totals nearly agree (1,018 pF estimated, 1,041 pF extracted), so one scale on
every layer would not help. Resistance agrees better (fitting it moved WNS by 9 ps). With the fitted
capacitance on the stage's own routes, global route reads -1.904 ns (TNS -923.4 ns, 983 endpoints) against
the routed -1.801 ns, and flags 828 of the 833 routed misses. On those endpoints the routed slack lands within
-0.14 to +0.08 ns of the estimate (10th to 90th percentile).

The Metal5 straps over the banks were not the cause. The global router put only 0.3% of its Metal5 length over
the banks, which cover 27.6% of the core, although the banks obstruct only up to Metal4. We did not find out
why. The detours that exist are in the guides themselves: 110 long nets, mostly repair buffer nets, have guides
1.3 to 2.3 times a fresh global route, with the extra length on Metal5.

Attempt 1
---------

The changes, each from the figures above:

- ``flow/layer_rc.tcl`` gives every stage and every timing session the fitted resistance and capacitance of
  Metal2 to Metal5 for each corner, scaled as sign-off scales it (1.12 slow, 0.88 fast), the via resistances of
  the technology LEF, and a placement estimate from the same fit.
- Repair aims at 1 ns of slew (``SLEW_MARGIN`` 60) and 80% of the capacitance limit, so that the long nets on
  size-1 drivers get buffered or upsized before routing.
- Repair at the tree and at global route keeps 0.15 ns of setup margin, the spread of the routed slack about
  the estimate.
- The ECO extracts with the technology LEF's via resistances too. The database holds a tenth of them, and
  sign-off restores them.

Not run: the effect of each change alone, the fast corner and hold split by path, and shift mode.

Result
------

Attempt 1 is the flow of the closure run ("Closure make signoff run": ``make signoff`` from a clean clone of
2d57e39, eight threads). Its first ECO round read the routed database, extracted as sign-off extracts it::

    GRT setup wns -0.095 ns tns -1.4 ns, 21 endpoints, hold wns 0.012 ns, 0 endpoints
    ECO extracted setup wns 0.358 ns tns 0.0 ns, 0 endpoints, hold wns 0.004 ns, 0 endpoints
    ECO extracted slew 8, capacitance 7

============================================= ================================ ================================
Figure (func, both corners)                   Rebuild at 967bbbe               Closure run (attempt 1)
============================================= ================================ ================================
tree stage setup, before / after repair       -1.627 / +0.008 ns               -0.819 / +0.161 ns
tree stage hold buffers                       806                              140
global route, end of stage                    -0.155 ns on 21 endpoints        -0.095 ns on 21 endpoints
                                              (stored routes, read afterwards) (the stage's own line)
global route hold buffers                     175                              274
routed and extracted setup, before the ECO    -1.801 ns, 833 endpoints         +0.358 ns, 0 endpoints
routed and extracted slew / capacitance       359 / 141                        8 / 7 (bond-pad pins)
detailed routing                              48 min                           35 min
============================================= ================================ ================================

The aim was routed and extracted setup before the ECO no worse than -0.3 ns, and it is met with 0.36 ns to
spare. The estimate is now pessimistic by 0.45 ns at the worst endpoint. Part of it is the clock, which the
global-route estimate reads 0.2 to 0.45 ns late (its guides hold 396 mm of clock wire against 273 mm routed),
and part is the 0.15 ns setup margin of the repair. The only misses left on the routed database are the
bond-pad pins, which sign-off judges against the pad tables. The first ECO round therefore only buffered the
``test_mode`` pad's core net and repaired hold.

That round still routed at -0.356 ns on 13 endpoints. The loss came from the ECO itself: its ``repair_design``
split the nets that antenna diodes had taken over the fanout limit with size-1 buffers, which routed far slower
than estimated. The closure run's record gives the path and the fix. With the fix, round 1 on the same routed
database routed at +0.365 ns.
