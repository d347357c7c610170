date,run,rtl,core_side_um,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,std_cell_area_mm2,utilization_pct,record
2026-12-20,abc-2270,771af3a,2270,detailed placement,-3.026,-1118.2,-0.771,0 (scratch global route),not run,1.467,56,2026-12-20-synthesis-script.rst
2026-12-20,noabc-2270,771af3a,2270,global placement,-1.856,-716.2,-0.772,not run,not run,1.573,58,2026-12-20-synthesis-script.rst
2026-12-20,noabc-2345,409ea11,2345,detailed placement,0.794,0.0,-0.771,not run,not run,1.418,51,2026-12-20-placed.rst
2026-12-20,ci-2295,5bf3e6a,2295,global placement,0.376,0.0,not reported,not run,not run,1.428,54,2026-12-20-placed.rst
2026-12-20,cts-2295,5bf3e6a,2295,clock tree,0.437,0.0,0.030,not run,not run,1.580,56,2026-12-20-placed.rst
2026-12-20,placed-2185,8c40da1,2185,detailed placement,0.622,0.0,-0.775,0 (scratch global route),not run,1.144,53,2026-12-20-placed.rst
2026-12-20,stitch-scratch,8c40da1,2185,global placement (scratch copy),not reported,not reported,not reported,not run,not run,not reported,not reported,2026-12-20-scan-tree-route.rst
2026-12-20,scan-2245,418af8f,2245,detailed placement,0.024,0.0,-0.676,not run,not run,1.295,53,2026-12-20-scan-tree-route.rst
2026-12-20,scan-2245,418af8f,2245,clock tree,0.026,0.0,0.029,not run,not run,1.441,56,2026-12-20-scan-tree-route.rst
2026-12-20,scan-2245,418af8f,2245,global route,-0.590,-2.0,-0.066,0,not run,1.472,57,2026-12-20-scan-tree-route.rst
2026-12-20,scan-2245,418af8f,2245,detailed route (global route parasitics),-0.590,-2.0,-0.066,0,0 (router),1.472,57,2026-12-20-scan-tree-route.rst
2026-12-20,final-before-eco,418af8f,2245,final report (sign-off timing),-2.050,-247.0,-0.052,0,0 (router),1.472,57,2026-12-20-eco-gds-signoff.rst
2026-12-20,eco-round-1,418af8f,2245,ECO and incremental route,-0.740,-8.8,0.061,not reported,0 (router),not reported,not reported,2026-12-20-eco-gds-signoff.rst
2026-12-20,eco-round-2,418af8f,2245,ECO and incremental route (sign-off timing),-0.082,-0.5,0.024,not reported,0 (router),not reported,not reported,2026-12-20-eco-gds-signoff.rst
2026-12-20,eco-round-3,418af8f,2245,ECO and incremental route,-0.153,-1.0,0.066,not reported,0 (router),not reported,not reported,2026-12-20-eco-gds-signoff.rst
2026-12-21,rebuild,418af8f,2245,clock tree (flow repair),0.008,0.0,0.031,not run,not run,not reported,not reported,2026-12-21-pin-edge-rebuild.rst
2026-12-21,rebuild,418af8f,2245,global route (flow repair),0.020,0.0,0.030,0,not run,not reported,not reported,2026-12-21-pin-edge-rebuild.rst
2026-12-21,rebuild,418af8f,2245,detailed route,not extracted,not extracted,not extracted,0,0 (router),not reported,not reported,2026-12-21-pin-edge-rebuild.rst
2026-12-21,rebuild-eco-round-1,418af8f,2245,ECO and incremental route (sign-off scaling),-0.733,-4.1,0.064,not reported,0 (router),not reported,not reported,2026-12-21-pin-edge-rebuild.rst
2026-12-21,rebuild-eco-round-2,418af8f,2245,ECO and incremental route (sign-off scaling),-0.400,-1.5,0.062,not reported,0 (router),not reported,not reported,2026-12-21-pin-edge-rebuild.rst
2026-12-21,rebuild-eco-round-3,418af8f,2245,ECO and incremental route (sign-off scaling),0.104,0.0,0.062,not reported,0 (router),not reported,not reported,2026-12-21-pin-edge-rebuild.rst
2026-12-21,rebuild-signoff-27756c7,418af8f,2245,full sign-off run on the round-3 GDS,0.104,0.0,0.029,not reported,0 (KLayout deck),1.476,57.0,2026-12-21-pin-edge-rebuild.rst
2026-12-21,rebuild-eco-pads,418af8f,2245,pad stage and incremental route (sign-off scaling),0.104,0.0,0.062,not reported,0 (router),not reported,not reported,2026-12-21-pin-edge-rebuild.rst
2026-12-21,rebuild-signoff-967bbbe,418af8f,2245,full sign-off run on the final GDS (pad stage),0.104,0.0,0.029,not reported,0 (KLayout deck),1.476,57.0,2026-12-21-pin-edge-rebuild.rst
2026-12-21,closure-grt-2d57e39,418af8f,2245,global route (end of stage),-0.095,-1.4,0.012,0,not run,not reported,not reported,2026-12-21-closure-signoff.rst
2026-12-21,closure-eco1-2d57e39,418af8f,2245,routed and extracted before the ECO,0.358,0.0,0.004,not reported,0 (router),not reported,not reported,2026-12-21-closure-signoff.rst
2026-12-21,closure-signoff-2d57e39,418af8f,2245,sign-off run on the GDS of make signoff (stopped at the views),-0.688,-9.61,0.020,not reported,0 (KLayout deck),1.497,not reported,2026-12-21-closure-signoff.rst
2026-12-21,fixed-eco-release-a965745,418af8f,2245,release sign-off run on the fixed-ECO GDS (closure run's routed database),0.363,0.0,0.020,not reported,0 (KLayout deck),1.497,57.4,2026-12-21-closure-signoff.rst
2026-12-21,verdict-eco1-bdfd55e,418af8f,2245,routed and extracted before the ECO (make signoff from a clean clone),0.358,0.0,0.004,not reported,0 (router),not reported,not reported,2026-12-21-closure-signoff.rst
2026-12-21,verdict-signoff-bdfd55e,418af8f,2245,sign-off run of make signoff from a clean clone (SIGNOFF OPEN),0.363,0.0,0.020,not reported,0 (KLayout deck),1.497,57.4,2026-12-21-closure-signoff.rst
2026-12-22,release-1.1-rebuild-c2c017e,418af8f,2245,release 1.1 rebuilt from d11450f inside make signoff (routed and extracted before the timing ECO),0.358,0.0,0.004,0,0 (router),not reported,not reported,2026-12-22-release-1.2-metal-eco.rst
2026-12-22,release-1.2-signoff-c2c017e,5184783,2245,sign-off run of make signoff from a clean clone after the metal ECO (SIGNOFF OPEN),0.362,0.0,0.016,not reported,0 (KLayout deck),1.497,57.4,2026-12-22-release-1.2-metal-eco.rst
2026-12-22,eco-trial-first-map,5184783,2245,metal ECO trial with the first spare map on the release 1.1 verdict build (frozen counted 2 tie cells removed; recomputed Activ and GatPoly fill failed the GDS comparison),0.362,0.0,0.002,not reported,0 (KLayout deck),1.497,57.4,2026-12-22-release-1.2-metal-eco.rst
2026-12-22,eco-trial-c2c017e-map,5184783,2245,metal ECO trial with the final spare map on the release 1.1 verdict build (frozen 10 of 10; GDS comparison passed with release 1.1's base fill),0.362,0.0,0.016,not reported,not run,1.497,57.4,2026-12-22-release-1.2-metal-eco.rst
2026-12-22,v12-rebuild,5184783,2245,release 1.2 rebuilt from 4865f5d to the sealed GDS with the sign-off power check alone (35.447 mW) and make clock-tree on its database,not run,not run,not run,not run,not run,1.497,57.4,2026-12-22-power-analysis.rst
2026-12-22,cts-mix-1.1,418af8f,2245,tree stage on the release 1.1 placement with the tree built for power (clock group 28.5 mW at default activity against 67.8 mW with the release 1.1 settings; database not kept),0.152,not reported,0.045,not run,not run,not reported,not reported,2026-12-22-power-analysis.rst
2026-12-22,power-trial-t5,register gates (uncommitted at the time),2245,tree stage of the gated RTL with the tree built for power (estimate 6.95 mW for clock network and clk registers; 1796 hold buffers),0.035,not reported,0.034,not run,not run,not reported,not reported,2026-12-22-power-analysis.rst
2026-12-22,power-trial-t7,1ecf385,2245,tree stage and global route of the gated RTL with the gates leaving a place on each stage and banks at least 0.8 ns ahead within the fanout limit (1610 hold buffers; global route stopped in its rounds),not reported,not reported,not reported,3113 at round 5 (stopped),not run,not reported,not reported,2026-12-22-release-2.0.rst
2026-12-22,power-trial-t8,1ecf385,2245,tree stage and global route with banks at the nearest stage at least 0.8 ns ahead and full stages split (1858 hold buffers; global route stopped in its rounds),not reported,not reported,not reported,not reported (stopped),not run,not reported,not reported,2026-12-22-release-2.0.rst
2026-12-22,release-2.0-attempt1-756fc8b,1ecf385,2245,make signoff from a clean clone of 756fc8b stopped in global routing (67 overflows after 30 rounds then one subtree root rule given up per 30 rounds); tree stage estimate 3.25 mW for clock network and clk registers,-0.244 (tree stage),not reported,0.028 (tree stage),67,not run,not reported,not reported,2026-12-22-release-2.0.rst
2026-12-22,release-2.0-attempt2-f782c21,1ecf385,2245,make signoff from a clean clone of f782c21 stopped in global routing: 77 overflows after 30 rounds then the repair on global routes (1310 buffers) failed legalization on 5 long-wire buffers (DPL-0036),not reported,not reported,not reported,77,not run,not reported,not reported,2026-12-22-release-2.0.rst
2026-12-22,power-trial-t9,1ecf385,2245,global route of attempt 2's tree database with SKIP_INCREMENTAL_REPAIR=1: overflows left after 30 rounds and the stage's later incremental route stopped with GRT-0116,not reported,not reported,not reported,not reported (GRT-0116),not run,not reported,not reported,2026-12-22-release-2.0.rst
2026-12-23,bank-step-trial-ac3b7e5,1ecf385,2245,tree stage with the repeated bank step (banks 0.989 to 2.042 ns ahead; 1696 hold buffers) and global route (stopped in the repair after the routes),-0.680 (tree stage),not reported,0.030 (tree stage),64,not run,not reported,not reported,2026-12-23-release-2.0-mend.rst
2026-12-23,release-2.0-attempt3-3b2490c,7501a89,2245,make signoff from a clean clone of 3b2490c stopped after global routing: 474 overflows around the street between EB2 and EB3 (1793 hold buffers at the tree stage),-0.993 (tree stage),not reported,0.030 (tree stage),474,not run,not reported,not reported,2026-12-23-release-2.0-mend.rst
2026-12-23,release-2.0-attempt4-152fc11,7501a89,2245,make signoff from a clean clone of 152fc11: global route with no overflow then the repair on global routes (1054 buffers) left one buffer it could not legalize (DPL-0036); tree stage estimate 4.13 mW for clock network and clk registers,-0.272 (tree stage),not reported,0.030 (tree stage),0,not run,not reported,not reported,2026-12-23-release-2.0-mend.rst
2026-12-23,trial-t10-dbdbb33,7501a89,2245,global-route stage again on attempt 4 tree database with the wider legalizer search: every cell placed after the repair; then make route: two detailed-route passes with 0 routing violations and 1 antenna violation; third pass not finished,-1.357 (global route),-4.8 (global route),-0.461 (global route),0,0 routing violations after two passes (antenna 1),not reported,not reported,2026-12-23-release-2.0-mend.rst
2026-12-23,release-2.0-attempt5-c433839,7501a89,2245,make signoff from a clean clone of c433839: routed with 0 violations; ECO 3 rounds; views read-back failed (22 tree buffers with no load); own checks and sign-off run by hand: SIGNOFF FAIL on clocks only (port skew and clock pin slew); 6.54 mW at the workload,0.136 (sign-off),0.0 (sign-off),0.012 (sign-off),0,0 (sign-off drc),1.558,58.6,2026-12-23-release-2.0-mend.rst
2026-12-23,release-2.0-attempt6-a8bf414,7501a89,2245,make place at ccb9b53 then the steps of make signoff after its clean at a8bf414 (pending file of 75e2ffa): tree stage with test-clock and port-register steps and unloaded buffers removed; routed with 0 violations; ECO 3 rounds; views 44 of 44; own checks pass but clock-report (EB1 0.735 and EB2 0.745 ns); SIGNOFF FAIL on slack (shift hold -0.406 ns; 18 endpoints); clocks OPEN (clock pin slew at typical; port skew passed); 6.01 mW at the workload,0.114 (sign-off),0.0 (sign-off),-0.406 (sign-off shift; func +0.060),0,0 (sign-off drc),1.558,58.6,2026-12-23-release-2.0-mend.rst
2026-12-24,eco-shift-hold-bb4035a,7501a89,2245,make eco with the ECO of bb4035a on a copy of attempt 6's routed database (four threads): two rounds; routed with 0 violations; signoff --only slack and clocks: shift hold and clock pin slew (145.7 ps) pass; port skew passes,0.117 (sign-off),0.0 (sign-off),0.023 (sign-off shift fast; func +0.042),not reported,0 routing violations (ECO),not reported,not reported,2026-12-24-eco-shift-hold.rst
2026-12-24,release-2.0-attempt7-c1d65e8,ae69dc4,2245,make signoff from a clean clone of c1d65e8 (RTL with the tangent sums; flow of attempt 6): tree stage done (banks 0.975 to 1.231 ns); stopped in the global-route repair (first pass -0.967 ns on 54 endpoints; second at -1.119 ns after 60 iterations),-1.119 (global route; repair unfinished),not read,not read,not read,not run,not read,54.3 (floorplan),2026-12-24-release-2.0-tangent-sums.rst
2026-12-24,eco-bank-advance-3c15684,7501a89,2245,one round of make eco (ECO_ROUNDS=1; three threads) with the bank moves of 3c15684 on a copy of attempt 6's routed database; the run stopped after writing its database because the script changed under it; banks 0.959 to 1.141 ns; func port register skew 0.471 ns (0.440 without the moves),0.162 (ECO routed),not read,0.022 (ECO routed),0,not read,not read,not read,2026-12-24-bank-advance.rst
2026-12-24,tree-trial-f86bc55,ae69dc4,2245,tree stage (do-cts; four threads) and global route (eight threads) of the flow of f86bc55 on attempt 7's placement: banks 1.108 to 1.421 ns ahead; global route setup -2.509 ns before repair and -1.178 ns on 47 endpoints after it; left in the hold repair at -1.660 ns,-1.178 (global route),-13.6 (global route),not read,not read,not run,not read,54.3 (floorplan),2026-12-24-release-2.0-tangent-sums.rst
2026-12-25,release-2.0-attempt8-3f73383,d73de64,2245,make signoff from a clean clone of 3f73383 (loop engine read data register; incremental global routes keep -allow_congestion): tree stage banks 1.040 to 1.537 ns and 2930 hold buffers; global route 0 overflow on the first route then 38 gcells after the repairs; setup -1.666 ns before repair and -1.564 ns on 6 endpoints after (scan_out[3]); hold -0.909 ns after its repair; stopped with GRT-0232 in the antenna repair after 3 h 35 min in the stage,-1.564 (global route),-9.1 (global route),-0.909 (global route),38 gcells (61 tracks),not run,not read,54.3 (floorplan),2026-12-25-global-route-stop.rst
2026-12-25,grt-first-route-attempt8-3f73383,d73de64,2245,global route of attempt 8's tree database without the stage's repairs and antenna repair (do-5_1_grt; four threads): 548 nets across AT and 363 of them routed over three times their box,-6.583 (global route before repair),-655.4,-2.230,0 (after 21 rounds),not run,not read,54.3 (floorplan),2026-12-25-route-detours.rst
2026-12-25,trial-north-4e2efdb,d73de64,2245,the loop engine in a placement region north of AT on attempt 8's synthesis: placement; tree stage (1522 hold buffers); first global route without repairs (four threads),-17.342 (global route before repair),-2076.9,-3.388,2388 (after 30 rounds),not run,not read,54.3 (floorplan),2026-12-25-route-detours.rst
2026-12-25,trial-s,d73de64,2245,AT and CS1 swapped between the rows on attempt 8's synthesis: placement; tree stage (1412 hold buffers); first global route without repairs (six threads),-24.085 (global route before repair),-14320.2,-13.090,84 (after 30 rounds),not run,not read,54.3 (floorplan),2026-12-25-route-detours.rst
2026-12-25,trial-p0-e5075c7,d73de64,2245,soft blockage over the south pocket on attempt 8's synthesis: placement; tree stage (549 hold buffers; banks 1.078 to 1.638 ns ahead); first global route without repairs (six threads),-4.235 (global route before repair),-109.8,-1.600,0 (after 20 rounds),not run,not read,54.3 (floorplan),2026-12-25-route-detours.rst
2026-12-25,staged-grt-e5075c7,d73de64,2245,the global-route stage with its repairs and antenna repair (do-5_1_grt of e5075c7; eight threads) on trial P0's tree database: 29 min; no overflow after any route; hold repair stopped at -0.757 ns (RSZ-0064); 396 diodes,-0.425 (global route),-1.1,-0.439,0,not run,not read,54.3 (floorplan),2026-12-25-route-detours.rst
2026-12-25,staged-grt-diodes,d73de64,2245,the global-route stage again on trial P0's tree database with the antenna repair held to diodes (eight threads; 34 min 42 s): no overflow after any route; 728 diodes and 3 nets left; a read-back setup repair then ran through where the database with jumpers stopped with GRT-0183,-0.174 (global route),-0.4,-0.508,0,not run,not read,54.3 (floorplan),2026-12-25-route-detours.rst
2026-12-26,run9-grt-b7ec3c7,d73de64,2245,global-route stage of make signoff from a clean clone of b7ec3c7 (eight threads; 28 min): no overflow after any route; 728 diodes and 3 nets left to the detailed-route stage,-0.174 (global route),-0.4,-0.508,0,not run,not read,54.3 (floorplan),2026-12-26-release-2.0-signoff.rst
2026-12-26,run9-signoff-b7ec3c7,d73de64,2245,make signoff from a clean clone of b7ec3c7 (eight threads; 4 h 12 min): detailed route 0 violations; two ECO rounds; SIGNOFF FAIL on drc (no fill over the south pocket) and on clocks (port skew 0.677 ns) and slack (two pending rows with nothing failing),0.102 (sign-off),0.0,0.022 (sign-off),0,fail (M2Fil.h M3Fil.h M4Fil.h),1.646,60.4,2026-12-26-release-2.0-signoff.rst
2026-12-26,run10-signoff-2f328a7,d73de64,2245,the steps of make signoff after detailed routing at 2f328a7 on run 9's routed database (eight threads): two ECO rounds with the port register chains; sealed GDS with the keep-out free of fill; SIGNOFF OPEN (the routing tool row only),0.097 (sign-off),0.0,0.024 (sign-off),0,pass,1.646,60.4,2026-12-26-release-2.0-signoff.rst
2026-12-27,run11-signoff-5a65c00,d73de64,2245,make signoff from a clean clone of 5a65c00 (eight threads; 4 h 20 min): every figure of run 9 up to the routed database and of run 10 after it; two ECO rounds; SIGNOFF OPEN (the routing tool row only),0.097 (sign-off),0.0,0.024 (sign-off),0,pass,1.646,60.4,2026-12-27-release-2.0-make-signoff.rst
2026-12-27,run12-signoff-95c3289,d73de64,2245,make signoff from a clean clone of 95c3289 (eight threads; 4 h 40 min): core ring TopMetal2 bands 5.0 um apart; new route from global routing on; two ECO rounds; SIGNOFF OPEN (the routing tool row only); make check-wide-space 0 places,0.016 (sign-off),0.0,0.035 (sign-off),0,pass,1.645,60.3,2026-12-27-release-2.0-ring-space.rst
