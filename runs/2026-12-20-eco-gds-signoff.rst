Routed timing, ECO, GDS and the first full sign-off run
=======================================================

This run took the routed database of RTL 418af8f (flow 2d08560, ``runs/2026-12-20-scan-tree-route.rst``)
through extraction, a timing ECO on the routed database, the final report, the GDS with seal ring and fill,
and the first full sign-off run. All flow steps ran on eight threads.

Extracted timing before the ECO
-------------------------------

``make finish`` with the stock fill step gave the first extracted figures. The flow's own report on
``6_final.odb`` with the OpenRCX SPEF (nominal capacitance) read::

    SUMMARY setup wns -1.135 ns tns -16.3 ns, 43 violating endpoints
    SUMMARY hold wns -0.056 ns tns -0.6 ns, 22 violating endpoints

The sign-off command, which scales the extracted capacitance by 1.12 at the slow corner and 0.88 at the fast
one, read far worse (``signoff run --only slack,electrical,clocks``)::

    fail setup/func/slow_1p08V_125C: -2.0497 ns ... 643 of 19374 endpoints miss, by 247 ns in all
    fail hold/func/fast_1p32V_m40C: -0.008037 ns ... to u_core/g_epoch_bank[2].u_bank/u_sram/A_ADDR[1]
    fail hold/shift/fast_1p32V_m40C: -0.051549 ns, u_core/u_host_port/request_toggle ... to u_core/u_host_port/u_request_sync/meta
    fail slew/func/slow_1p08V_125C: 271 pins over; worst u_core/u_attitude/_58742_/B 5.237 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 113 pins over; worst u_core/g_epoch_bank[0].u_bank/rdata[50]$_DFF_P_/Q 567.2 fF (at most 300)
    fail port_skew/func/slow_1p08V_125C/clk: 0.55894 ns (at most 0.5), u_core/u_host_port/irq$_DFF_PN0_/CLK at 2.599, mean 3.158
    fail slew/func/typ_1p20V_25C: 304.99 ps (at most 150), u_core/u_loop/rate_new[23]$_DFFE_PP_/CLK

At global routing the same design read -0.590 ns, and with placement parasitics on the routed database it
reads +0.223 ns. The estimates miss because the detailed router takes long detours. The worst path ends in
an ``a21oi_1`` whose single load is 449 um away (Manhattan), but whose route runs 1,630 um on Metal5 and
Metal4, east past the load and back, for 0.292 pF and a 3.2 ns stage. The flow's per-micron estimate is
fine, the length is not.

Two more faults showed in the routed netlist. The lockup latch nets had the same names as their instances
(``scan_lockup_0`` and so on), so the written netlist could not be read by Yosys or Icarus and the SPEF
reader dropped 144 of their nodes. The stitch script now names them apart, and the ECO renames them on a
database stitched before that. Shift-mode hold also failed on paths that exist only in test mode, where the
clock muxes pass ``clk`` and the SPI and sample synchronizers become ``clk`` to ``clk`` paths, which the flow
never times.

The ECO
-------

``make eco`` runs on ``5_route.odb`` in rounds (``ECO_ROUNDS``, 2). Each round has two sessions:

- ``flow/eco_shift_hold.tcl`` extracts with the flow's rules, writes the SPEF with the capacitance scaled for
  the slow and the fast corner as sign-off does, loads the shift SDC and lists the endpoints with less than
  0.02 ns of hold,
- ``flow/eco.tcl`` reads the two SPEFs with the flow SDC, runs ``repair_design``, setup repair with a 0.1 ns
  margin and hold repair with 0.06 ns, puts a delay cell ahead of each listed shift endpoint, a clock buffer
  ahead of each port register that is clocked more than 0.35 ns before the mean, and one ahead of each flop
  clock pin with over 0.22 ns of slew at the slow corner. Only new and resized cells are legalised, the nets
  whose pins changed lose their wires, and global and detailed routing run incrementally with up to three
  antenna rounds. It extracts again at the end.

Three tries stopped early and were fixed before the round ran through: ``max_fanout_violation_count``
crashes OpenSTA with a SPEF loaded, ``insert_buffer`` crashes without ``-buffer_name``, and a global-route
estimate cannot serve as the parasitics source because the routed database keeps no global route for many
pins (RSZ-0074). The placement estimate is used for the nets that the repair changes.

The three rounds did not all run the script as committed. Round 1 started the incremental global route after
the placement estimate, round 2 was started again from round 1's database once the fill cells were taken out
ahead of the incremental route (EST-0104 otherwise), and the driver upsizing and rerouting of detoured nets
came in for round 3. Picking the port registers on ``scan_in`` paths and naming new cells apart from earlier
rounds' came after round 3. So ``make eco`` from ``5_route.odb`` will not give this database bit for bit.

=================== ========== ========= ========= ============ ============ ==============================
State               Setup WNS  Setup TNS Endpoints Hold WNS     Slew / cap   Timed by
=================== ========== ========= ========= ============ ============ ==============================
before the ECO      -2.050 ns  -247.0 ns 643       -0.008 ns    279 / 121    ECO session, scaled SPEF
after round 1       -0.740 ns  -8.8 ns   56        +0.061 ns    121 / 78     same
after round 2       -0.082 ns  -0.5 ns   10        +0.058 ns    97 / 71      same
after round 2       -0.082 ns  -0.46 ns  10        +0.024 ns    89 / 63      sign-off, slow / all corners
after round 3       -0.153 ns  -1.0 ns   8         +0.066 ns    75 / 18      ECO session, scaled SPEF
=================== ========== ========= ========= ============ ============ ==============================

Slew and capacitance count pins over their limit at the slow corner. The sign-off figures after round 2 agree
with the ECO session's own to the picosecond, so the scaled SPEF stands in for sign-off's parasitics.

Round 3 traded 0.07 ns of setup for most of the capacitance misses. Of the eight setup misses left, the five that
the reports list all end on bit 11 of the attitude engine's register file (``u_attitude/registers[*][11]``),
from one start point (``stage4_shift[0]``). The worst slew misses (4.7 ns at the slow corner, against 2.5 ns) sit on a handful of nets in
the attitude and loop engines that repair_design does not see, because it judges each net by its placement
estimate. Rerouting them in round 3 did not shorten them.

Final report and GDS
--------------------

Round 3's database became ``6_1_fill.odb``, and ``do-6_final.sdc do-6_report do-gds`` wrote ``6_final.*``
and streamed the GDS in 6 min. The final report's own grid analysis printed a worst drop of 22% (0.266 V).
It feeds the grid from points of its own choosing and its own activity, so we do not take that figure. The
sign-off command feeds VDD and VSS only at their eight pads each.

``make gds`` put the kit's seal ring (flattened into the top cell, its boundary on the die edge, inner edge
36.4 um in, the bond pads from 70 um) and the fill on the streamed GDS in 8 min 38 s on four threads. During
development of the fill, the kit's density deck on the earlier filled GDS read these global densities, and no
window marker:

========= ======= ======= =======
Layer     Before  After   Limits
========= ======= ======= =======
Activ     30.04%  38.04%  35-55%
GatPoly   10.74%  16.29%  >= 15%
Metal1    28.30%  50.44%  35-60%
Metal2    15.27%  47.60%  35-60%
Metal3    30.92%  46.65%  35-60%
Metal4    30.63%  48.74%  35-60%
Metal5    25.56%  55.04%  35-60%
TopMetal1 24.94%  55.75%  25-70%
TopMetal2 20.94%  49.91%  25-70%
========= ======= ======= =======

GatPoly has the thinnest margin. The corner keep-out and the bond pads get no fill at all. The same
development run of the main deck's fill and seal ring rules found no marker on them. It found 238 off-grid
markers on the Metal1 rails that end just west of the keep-out at x = 2,165.444 um, which the power grid
script draws, and 16 inside the kit's SRAM cell ``RM_IHPSG13_1P_BLDRV``. Neither comes from the fill.

The project's own checks
------------------------

``make own-checks`` on the final database and netlist (commit 7f2bc3c), 11 min in all:

======================= =================================================================================
Check                   Result
======================= =================================================================================
scan shift simulation   4 of 4 chains shift clean: 2,349, 2,348, 2,347 and 2,348 cycles, as the netlist
                        walk predicts (chain 2 has a lockup latch and the falling-edge ``spi_miso`` flop).
                        All 9,393 scan flops are on a chain. The negative copy fails on 3 lines.
four-state reset        52 of 52 checks on the RTL in Icarus. The copy without the ``irq`` reset fails 2.
clock report            all bounds met in both modes at both corners (nominal extraction). ``clk`` in func
                        at the slow corner: 8,928 flops, insertion 2.382 to 3.543 ns (mean 3.065, skew
                        1.161); banks 1.421 to 1.608 ns, 0.936 (AT) to 1.330 ns (CM) ahead of their
                        registers. Utilization 57.0% (58.7% with decaps). The copy with CM clocked from a
                        register leaf fails.
signal layers           0 of 96,619 routed nets outside Metal1 to Metal5. The copy with one segment raised
                        to TopMetal1 fails.
======================= =================================================================================

Full sign-off run
-----------------

``signoff run signoff/durazno_chip.toml --record --out build/signoff/full -j 8`` on the database and GDS above
(commit 7f2bc3c), started at 23:59. Its lines, notes left out::

    PASS  lock, design, size, structure, equiv, bench, crossings, placement, coverage, antenna, grid,
          parasitics, corners, constrained, exceptions, gatesim, power, macros, ir, rtl, lvs (26 of 26)
    FAIL  electrical   7 of 19 items passed
          fail slew/func/slow_1p08V_125C: 67 pins over; worst u_core/u_attitude/_58742_/A 4.848 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 11 pins over; worst u_core/u_attitude/_59140_/Y 338.4 fF (at most 300)
          fail capacitance/func/typ_1p20V_25C: 8 pins over; worst u_core/g_slave_bank[1].u_bank/u_sram/A_DOUT[19] 82.89 fF (at most 64)
          fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_core/u_bank_at/u_sram/A_CLK 0.4155 ns (at most 0.38)
    FAIL  slack        41 of 42 items passed
          fail setup/func/slow_1p08V_125C: -0.15312 ns ... 8 of 19374 endpoints miss, by 1.037 ns in all
    FAIL  clocks       15 of 16 items passed
          fail port_skew/func/slow_1p08V_125C/clk: 0.55171 ns (at most 0.5), ... rdata[22]$_DFF_P_/CLK at 2.607, mean 3.159
    FAIL  sdc          18 of 22 items passed
          fail input_delay/func: scan_in[0], scan_in[1]: [3.159, 3.159] ns against the pin edge ...
    FAIL  routing      5 of 6 items passed
          fail top_layer: 36 nets above Metal5: clk on TopMetal2 at 1878.000 105.000 um, ...
    OPEN  mutants      1 of 2 items passed
          fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)

Hold passes in both modes at every corner. Power at the workload is 35.2 mW, and the static drop is 0.35%
(4.2 mV) with VDD and VSS fed at their pads only.

The sdc failure is a constraint fault, not a layout one. The SDC counts every port budget from the mean clock
arrival at the registers (``at_mean_arrival``), which the early run before the tree cannot tell from the pin
edge, while sign-off holds pad ports to the pin edge. A check with the budgets at the pin edge
(``build/signoff/pin_sdc``, the same database and ``--only slack,sdc``) shows what that costs::

    fail hold/func/slow_1p08V_125C: -1.4891 ns (at least 0), scan_in[0] to u_core/g_epoch_bank[1].u_bank/rdata[22]$_DFF_P_/SCD
    fail output_setup/func/slow_1p08V_125C: -0.72736 ns (at least 0), u_core/u_attitude/registers[3][29]$_DFFE_PP_/Q to scan_out[1]
    fail removal/func/fast_1p32V_m40C: -0.071758 ns (at least 0), spi_cs_n to u_core/u_host_port/spi_miso$_DFF_NN0_/RESET_B
    fail output_setup/shift/slow_1p08V_125C: -2.8771 ns (at least 0), u_core/u_host_port/spi_miso$_DFF_NN0_/Q to spi_miso
    fail removal/shift/slow_1p08V_125C: -1.7033 ns (at least 0), rst_n to u_core/u_chip_reset/sync$_DFF_PN0_/RESET_B

The scan and ``irq`` budgets are the design's own, so they, the SDC and the repair change together next.

The DRC decks took longest. Of the parts that had ended, the density rules, the front end, the wells and four
of the six further parts found nothing. The back end found 238 off-grid markers on the Metal1 rails that end
at x = 2,165.444 um beside the keep-out, where row cutting leaves the rows off the site grid, and the
Pad.fR markers of the kit's bond pads against their IO cells, which the command notes and does not count.
Two further parts of the DRC run were still running after 1 h 40 min when this record was written, so the
run gave no drc verdict, and the checks that come after it (faults, goals, record) had not run either. No
``runs/signoff.csv`` was written, so the record check has nothing to compare with yet.
