Release 1.2 metal-only ECO
==========================

Release 1.2 adds ``PPS_FALLING`` (``CONTROL[3]``) and reads version 2 in ``ID``, as a change of the metal and
via masks of release 1.1 only. The RTL, the interface note, the specification, the model and the testbench
changed together in 5184783. The layout change is one scripted stage on the release 1.1 database: twelve spare
cells that release 1.1 already holds are connected by a committed map (``eco/pps_edge_spares.txt``), and only
the nets whose pins changed lose their wires and are routed again.

``make signoff`` at c2c017e ran once as one command from a clean clone with an empty build folder, at eight
threads (the "release 1.2 verdict run" below, ``release-1.2-signoff-c2c017e`` in the run table, with its report in
``build/signoff/full`` of that checkout). It rebuilt the release 1.1 database from the files of d11450f
(the commit tagged v1.1) with that tree's own flow, applied the ECO, wrote the sealed GDS and the views,
compared the GDS with release 1.1's, ran the project's own checks and ``signoff run --record``. The command gave
SIGNOFF OPEN: 28 checks passed, and the only open items are the two pending rows of release 1.1 (mutants 83%
against 85%, and the signal-layer count over the bond-pad ports, a ``tool:`` row). The ``[frozen]`` check
passed. The run took 2 h 54 min.

Stages of the verdict run
-------------------------

=================================== ========== ==============================================================
Stage                               Time       Figures
=================================== ========== ==============================================================
release 1.1 rebuild to sealed GDS   1 h 48 min ``4_1_cts.odb`` and ``6_final.odb`` byte for byte those of the
                                               release 1.1 verdict run; global route and ECO rounds as there
                                               (``ECO routed setup wns 0.363 ns``, hold 0.060 ns)
synthesis of the new RTL            1.4 min    ``files.synth``
metal ECO, final report, GDS merge  11 min     below
seal ring and fill                  6 min      Activ and GatPoly fill taken from release 1.1's GDS
GDS comparison and its negative     1.8 min    below
views, own checks, net report,      12 min     views 44 of 44, scan 4 of 4 chains, reset 52 of 52, clock
picture                                        report, signal layers 0 of 97,452 nets above Metal5
sign-off run                        29 min     SIGNOFF OPEN, 28 passed, open only the two pending rows
=================================== ========== ==============================================================

The sealed GDS of the rebuilt release 1.1 differs in its bytes from the release 1.1 verdict run's, since a
GDS file carries its write date, but ``flow/compare_gds.py`` finds all 57 layers of the two identical.

The patch
---------

The RTL change touches six registers of the host port: the new ``pps_falling``, ``irq_status[2]``,
``pps_time`` (through the event) and bits 3, 8 and 9 of ``port_data``, the read word. No tool computes such a
patch, so it was derived by hand from the release 1.1 netlist and the new RTL:

- ``pps_falling`` is a new register. Its next state is ``CONTROL`` write ? ``write_data[3]`` : itself.
- The event was one gate, ``_4596_`` (``sg13g2_nand2b_1``), which gives the inverted rising event. A second gate
  gives the inverted falling event, and a mux on ``pps_falling`` drives the old event net ``_2088_``. The
  event still needs ``pps_sync`` and ``pps_last`` to differ, so a write of the bit makes none.
- A register read of ``CONTROL`` or ``ID`` that no bank response overrides loads ``register_data`` into
  ``port_data``. Release 1.1 reads 0 in bit 3 of ``CONTROL``, 1 in bit 8 of ``ID`` and 0 in bit 9, so a mux in
  front of each of those three flops gives ``pps_falling``, 0 and 1 in that read and the old next state
  otherwise.

The existing nets for the terms were found by simulating the host port of the release 1.1 netlist on random
patterns, with the address and target registers biased so that the decodes are hit, and listing the nets whose
values equal each term or its complement. ``eco/find_terms.py`` repeats that search on 1,024 patterns and lists
every net that the map uses for a term. A match on random patterns is evidence, not proof: the 1,024-pattern run
also lists a few nets of the read mux that match "register read" by chance. For the read of ``ID`` the map
builds its own gate from a buffered copy of the register read (``net28476``) and the address decode, in place
of a matching net far from the read word's flops. The proof is the equivalence check: ``make metal-eco-patch``
writes the patched, unrouted database, and the sign-off command's ``equiv`` check passed on it against the new
RTL's netlist before any routing, and again in the verdict run on the routed database.

Spare clusters 51, 52, 65, 66, 67 and 81 lie within about 200 um of the host port's registers. Each cluster
ties its flop and mux to one tie cell and its three gates to the other. The map leaves one of the first pair
and one of the three gates unused in every cluster it draws on, so that every tie cell keeps a load (see
"Trials" for why).

=============== =================== ============================================================
Spare cell      Function            Pins and nets
=============== =================== ============================================================
spare_66_dff    ``pps_falling``     D ``pps_falling_next``, CLK ``clknet_leaf_374_clk_core_regs``
                                    (4 sinks before), RESET_B ``net30186`` (host port ``rst_n``
                                    buffer, 5 loads before), Q ``pps_falling``
spare_81_mux    write of bit 3      S ``_0482_`` (``CONTROL`` write), A0 ``pps_falling``,
                                    A1 ``frame_data[3]``, X ``pps_falling_next``
spare_66_inv    ``!pps_sync``       A ``pps_sync``, Y ``pps_sync_n``
spare_66_nand   inverted fall       A ``pps_last``, B ``pps_sync_n``, Y ``pps_fall_n``
spare_65_mux    event select        S ``pps_falling``, A0 ``pps_rise_n`` (``_4596_``'s output, moved
                                    off ``_2088_``), A1 ``pps_fall_n``, X ``_2088_``
spare_81_nand   read of CONTROL     A ``_0598_`` (register read), B ``_1210_`` (address is
                                    ``CONTROL``), Y ``control_read_n``
spare_81_nor    no override         A ``control_read_n``, B ``_0609_`` (bank response or reset
                                    status overrides), Y ``control_read``
spare_67_mux    ``port_data[3]``    S ``control_read``, A0 ``_2633_`` (old next state),
                                    A1 ``pps_falling``, X to the D of ``req_wdata[3]``
spare_51_nand   read of ID          A ``net28476`` (register read), B ``_0971_`` (address is ``ID``),
                                    Y ``id_read_n``
spare_51_nor    no override         A ``id_read_n``, B ``_0609_``, Y ``id_read``
spare_51_mux    ``port_data[8]``    S ``id_read``, A0 ``_2662_``, A1 its tie cell (0), X to the D of
                                    ``req_wdata[8]``
spare_52_mux    ``port_data[9]``    S ``id_read``, A0 ``_2663_``, A1 ``id_read``, X to the D of
                                    ``req_wdata[9]``
=============== =================== ============================================================

``port_data`` is named ``req_wdata`` in the netlist, because the RTL assigns one to the other. Every net above
is in ``u_core/u_host_port/`` but the clock leaf. The flop is a non-scan ``sg13g2_dfrbpq_1``, so the four scan
chains keep their 9,393 flops.

The ECO
-------

``make metal-eco`` runs ``flow/metal_eco.tcl`` on release 1.1's ``6_final.odb``. It opens an incremental global
route, clears dont_touch on the spares and their tie nets, connects the 44 pins of the map (12 nets made, 36
nets touched), stops if a touched net is left without a driver or a load, destroys the wires of the 36 nets,
closes the incremental global route and runs detailed routing. Antennas are checked after it. The script would
mend them with ``repair_antennas -jumper_only`` (layer jumps, no diode) and stop if any were left, but none
came up. In the verdict run it then also compared every cell's master, place, orientation and status with
release 1.1 (557,199 cells, none changed). That comparison repeated the ``[frozen]`` check of the sign-off
command and was taken out of the script after the run. It only read the database: the trimmed script, run
again on the same release 1.1 database, wrote the verdict run's ECO database byte for byte. The flow's final report
(extraction, drop) and GDS merge read the ECO's database as the fill stage.

=============================== ======================================================================
Step                            Result
=============================== ======================================================================
map                             44 pins connected, 12 nets made, 36 nets touched
detailed route                  174 violations after the first pass, 64 after the next two, 0 after
                                the last, 3.6 min on 8 threads (peak 6.7 GB)
antennas                        0 nets, no jumper round
cells                           557,199 before and after, none changed
final report and GDS merge      4.4 min
=============================== ======================================================================

Timing before and after
-----------------------

Worst slack of every mode and corner from the sign-off command (5% OCV, its own extraction). Before is the
release 1.1 verdict run (bdfd55e), after the release 1.2 verdict run.

======= ================= ============ =========== =========== ==========
Mode    Corner            Setup before Setup after Hold before Hold after
======= ================= ============ =========== =========== ==========
func    slow_1p08V_125C   0.3626       0.3625      0.2548      0.2547
func    typ_1p20V_25C     3.8777       3.8775      0.1316      0.1315
func    fast_1p32V_m40C   5.0631       5.0632      0.0604      0.0604
shift   slow_1p08V_125C   7.8622       7.8623      0.2318      0.2317
shift   typ_1p20V_25C     7.5106       7.5106      0.0935      0.0934
shift   fast_1p32V_m40C   7.3067       7.3068      0.0203      **0.0161**
======= ================= ============ =========== =========== ==========

Figures are in ns. The one change of note is shift hold at the fast corner, whose worst path is now
``frame_data[3]`` into ``spare_66_dff/D`` through the write mux, +0.016 ns. In shift every clock mux passes
``clk``, and ``frame_data`` sits behind the ``spi_sck`` branch, which arrives later than the leaf that the new
flop joined. The flop is on no chain, so shift does not use what it captures. No repair was made: the path
passes, and a repair would take further spares.

Nets routed again
-----------------

Routed length from the final DEF (``make metal-eco-nets``) and the worst slack through each net's driver, from
our own sessions on the final database with the flow's extraction (no OCV), one mode and corner a session.
Slack is in ns, setup at the slow corner and hold at the fast one. The seven spare tie nets, which keep their
loads and carry a constant, are left out.

=================================== ======= ============ =========== ============ ===========
Net                                 Length  Setup func   Hold func   Setup shift  Hold shift
                                    (um)    slow         fast        slow         fast
=================================== ======= ============ =========== ============ ===========
``clknet_leaf_374_clk_core_regs``      80.8        5.185       0.178       34.469       0.178
``net30186``                           63.4        5.692       1.247       24.318       5.323
``pps_falling_next``                  174.7        5.551       0.422        34.89        0.04
``pps_falling``                       472.5         5.92       0.422       35.247       0.319
``_0482_``                            233.8        5.228       0.609       34.565       0.427
``frame_data[3]``                     292.0          7.2       0.284       36.711        0.04
``_2088_``                            103.3         5.92       0.457       35.247       0.457
``pps_rise_n``                        199.7        5.955       0.488       35.283       0.488
``pps_sync``                          158.8        5.955       0.176       35.283       0.176
``pps_sync_n``                         10.3        5.959       0.513       35.287       0.513
``pps_last``                          114.0        5.959       0.139       35.287       0.139
``pps_fall_n``                        157.5        5.959       0.457       35.287       0.457
``_0598_``                            147.6        5.117       0.889       34.401       0.422
``_1210_``                            205.8         4.93       0.825       34.257       0.726
``control_read_n``                     25.6        5.104       0.825       34.388       0.556
``_0609_``                            345.5        4.268       0.678       22.644        0.58
``control_read``                      293.3        5.104       0.776       23.885       0.556
``_2633_``                            153.2         2.83       0.418       22.314       0.335
``port_data_3_next``                  153.7         2.83       0.418       22.314       0.335
``net28476``                          355.4        5.118       1.109       34.401       0.643
``_0971_``                            334.1        3.605         0.7       32.932       0.602
``id_read_n``                           5.3        4.954         0.7       34.237       0.602
``id_read``                           159.3        4.954       0.678       23.964        0.58
``_2662_``                            100.0        2.644       0.384       21.843       0.333
``port_data_8_next``                   96.5        2.644       0.384       21.843       0.333
``_2663_``                            249.5        2.451       0.516       22.246       0.396
``port_data_9_next``                  246.8        2.451       0.516       22.246       0.396
=================================== ======= ============ =========== ============ ===========

Frozen figures and GDS comparison
---------------------------------

The sign-off configuration's ``[frozen]`` table starts from release 1.1's ``6_final.odb`` (rebuilt in the same
run) and keeps ports, pins, pin order, outline, placement, base layers and the clock tree, with
``spare_66_dff`` excepted from the tree because it is a new sink on a ``clk`` leaf. It also freezes the wires
of TopMetal1 and TopMetal2. All ten items passed. Its figures: cells added 0, removed 0, resized 0 and moved 0, and 67 nets rerouted. The 36 nets that the ECO routed again are among them, and we take the others to be nets whose wires detailed routing moved (see below); their list was not read.

``make gds-compare`` reads both sealed GDS files. It proves most layers identical cell by cell and runs an
exact XOR only where a cell's shapes differ. On the last trial's GDS pair, whose per-layer lines equal the
verdict run's below, a flat XOR of every layer over the whole chip (the script's ``--flat`` option, 11 min)
gave the same lines. In the verdict run it passed: "PASS, 0 of 20 base layers differ, 14 of 37 metal/via layers changed". The changed layers:

=========== ==================== =============== ========
Layer       Name                 XOR area (um2)  Polygons
=========== ==================== =============== ========
8/0         Metal1.drawing                  0.51       42
8/22        Metal1.filler                   0.14        4
10/0        Metal2.drawing                230.60      246
10/22       Metal2.filler                 801.71      256
19/0        Via1.drawing                    2.75       78
29/0        Via2.drawing                    9.17      254
30/0        Metal3.drawing                465.96      140
30/22       Metal3.filler                1053.41      312
49/0        Via3.drawing                    2.20       61
50/0        Metal4.drawing                340.03       42
50/22       Metal4.filler                 456.56      175
66/0        Via4.drawing                    0.97       27
67/0        Metal5.drawing                 84.37       13
67/22       Metal5.filler                 416.13      209
=========== ==================== =============== ========

The wire changes reach beyond the ECO area (Metal1, Metal2 and Via1 from 602 to 2,126 um in x) with small
areas, because detailed routing also moved pieces of wires of untouched nets, which the command counts among
its rerouted nets. The fill on the changed metals was made again. Activ and GatPoly fill are taken from release
1.1's GDS (``BASE_FILL_GDS``), so they are identical. ``make gds-compare-negative`` moves the first transistor cell of
the new GDS (a decap) by one site, and the comparison then fails on Activ, GatPoly, Cont and pSD.

Trials
------

ECO trials on the release 1.1 verdict build (bdfd55e, whose flow inputs equal d11450f's) came before the
verdict run. Each fault below was found there and mended before c2c017e:

- The first patch stopped on ODB-0372, because the spares and their tie nets are dont_touch, and then on bus
  names, which the database keeps with escaped brackets. Both are handled in the script.
- The first map used five cells of cluster 66, so both of its tie cells lost every load. The script then took
  them off their nets, and the frozen check counted the two tie cells as removed (``cells_removed`` 2), although
  they stayed placed. The map was spread over one more cluster, and the script now stops on a net left without
  loads.
- The GDS comparison failed on Activ and GatPoly fill: the fill script keeps Activ fill off every instance of
  the top cell, the routed vias among them, so new vias moved it. A metal-only revision now keeps its release's
  Activ and GatPoly fill.
- The views' read-back failed on the free outputs of the two tie cells above, and it was relaxed to accept a
  free tie output. With the final map no tie cell is free, so after the verdict run the relaxation was taken
  out again: the release 1.1 read-back passes on the verdict build (44 of 44, 1,775 drivers without
  parasitics, none unexpected). The verdict run itself ran the relaxed read-back.
- The four-state reset simulation expected version 1 and now expects 2.

Not checked
-----------

- The patch was derived by hand. Only the equivalence check proves it, on the patched netlist against the new
  RTL's netlist, with ``scan_en`` at 0.
- No repair was tried for the shift hold of +0.016 ns above.
- Capture through the new flop in scan test is not modelled: it is on no chain, so a scan pattern neither sets
  nor observes it.
