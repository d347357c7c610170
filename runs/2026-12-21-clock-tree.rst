Clock tree spread of clk
========================

In the rebuild at 967bbbe the ``clk`` register arrivals spread 1.14 ns at the slow corner (2.40 to 3.54 ns
after the pad, final database with its extraction). We split that spread into its designed and undesigned parts,
found the cause of the undesigned part in the tree stage and fixed it there.

Where the spread came from
--------------------------

The tree comes from the south pad through ``u_pad_clk`` and splits in two. The bank tree (``clk_core``, five
levels of ``sg13g2_buf_16``) drives the nine banks. It also drives the three clock gates and the two clock muxes,
because the tree builder puts every clock pin that is not a register clock pin into its macro group. The
register tree (``clkbuf_regs_0_clk``, 16 to 17 levels) drives the 2,273 free flops. Under each gate the builder
then builds a full tree of its own (loop 9 to 10 levels, engine 11 to 12, attitude 12 to 13).

The gate inputs hang on the long leaf nets of the bank tree (up to 1,569 um across), where ``clk`` arrives at
1.80 to 1.91 ns. At the same depth the register tree is at about 1.3 ns. The gate adds 0.25 to 0.27 ns, and its
own tree spans the unit again. Each branch is tight in itself, but the gated branches sit 0.47 to 0.80 ns after
the free flops. The tree builder's latency balancing inserted no delay buffer (``CTS-0036 inserted 0 delay
buffers``), also with placement parasitics loaded before the tree, so the wire estimate is not the cause.

Slow corner, flops only, mid-point of early and late arrival (ns). Tree stage on the placement estimate, and the
final database with its extraction:

======================== ======= ========================= =========================
Branch                   Sinks   Tree stage min/mean/max   Final min/mean/max
======================== ======= ========================= =========================
free (register tree)     2,273   2.752 / 2.883 / 2.982     2.396 / 2.561 / 2.789
loop gate                1,819   3.206 / 3.346 / 3.473     2.839 / 3.005 / 3.540
engine gate              2,232   3.415 / 3.542 / 3.570     3.208 / 3.338 / 3.366
attitude gate            2,604   3.544 / 3.677 / 3.795     3.105 / 3.258 / 3.406
all flops                8,928   2.752 / 3.374 / 3.795     2.396 / 3.049 / 3.540
banks                    9       1.699 / 1.795 / 1.932     1.419 / 1.463 / 1.508
======================== ======= ========================= =========================

The designed part is small. The banks are 0.95 to 1.18 ns ahead of their registers, as the bank clock step
intends. Only three flops sit behind the ECO's port-register clock buffers (2.64 to 2.67 ns), inside the free
branch's range, so they set neither end of the spread. The undesigned part, 0.80 of the 1.04 ns at the tree
stage, is the offset of the gated branches. Extraction moves every branch 0.28 to 0.42 ns earlier and keeps the
offsets. The maximum of the final database is a group of 38 loop flops that arrive 0.5 ns after the rest of their
branch. It appeared after routing and was not traced further.

Attempts
--------

Each attempt ran only the tree stage, from a copy of the rebuild's ``3_place.odb``, on four threads (attempts 2
and 3 side by side on two). Run unchanged, the stage gave a database identical to the rebuild's.

========= ================================================ ========= ================ ==============
Attempt   Change                                           Spread    Setup WNS after  Hold buffers
========= ================================================ ========= ================ ==============
0         none                                             1.044     +0.008           806
1         placement parasitics loaded before the tree      same      not run          not run
2         each gate moved up its branch of the bank tree   0.463     +0.026           211
3         ``CTS_BUF_DISTANCE`` 200                         1.048     +0.004           1,020
========= ================================================ ========= ================ ==============

Attempt 1 left the tree unchanged and was stopped after the tree stage. Attempt 3 also pulled CS1 to CS3, AT and CM under the 0.8 ns bank advance. Attempt 2 is in the flow
(``flow/gate_clock.tcl``, run by ``flow/clock.tcl`` ahead of the bank clock step). It moves each clock gate's
``CLK`` pin up its branch, through buffers only, to the stage that brings the mean of its registers closest to
the mean of the free registers. In attempt 2 the branch means became 2.883 (free), 2.825 (loop), 2.878 (engine)
and 3.031 ns (attitude). The attitude gate already sits on the root net of the bank tree, so its branch stays
0.15 ns late. The trunk nets' fanout rose from 1 or 2 to 2 or 3, and the banks stayed 0.90 to 1.14 ns ahead of
their registers. The hold buffers of the tree stage fell from 806 to 211, since the gated registers no longer
launch late into the free ones.

Not checked in these attempts: routing and extraction, the fast corner, shift mode and port skew.

On the routed chip
------------------

The closure run ("Closure make signoff run") built the tree with attempt 2. On the final database of its
fixed-ECO run, with its extraction, ``make clock-report`` (2c49186) reads at the slow corner:

====================== ======================= =======================
Figure (clk, func)     Rebuild at 967bbbe      Fixed-ECO run
====================== ======================= =======================
register insertion     2.40 to 3.54 ns         2.333 to 2.994 ns
register spread        1.14 ns                 0.662 ns
free branch            not split               0.624 ns (mean 2.552)
engine 0 gate branch   not split               0.157 ns (mean 2.600)
attitude gate branch   not split               0.257 ns (mean 2.608)
loop gate branch       not split               0.425 ns (mean 2.500)
banks ahead            1.04 to 1.32 ns         1.09 to 1.41 ns
port skew, clk         0.440 ns                0.179 ns
====================== ======================= =======================

The branch means now lie within 0.11 ns of each other. What is left of the spread is inside the free and loop
branches. The free branch's latest register (``u_crossbar/g_return[4].g_data.data_q[43]``) is traced in
the next section. The ECO put no clock buffer in front of a
port register in any round.

Trace of the late registers
---------------------------

``make clock-trace`` (e7e1678) followed the latest leaf buffers of each branch up to the branch root and timed
each of the 2,526 stages of ``clkbuf_*`` cells, on the final database of the fixed-ECO run with its extraction
(func, slow corner). On the final database of the verdict run (``make signoff`` at bdfd55e) it printed the
same lines. Register arrivals in 0.1 ns bins (bin start in ns: registers):

================ ================================================================
Branch           Registers by arrival
================ ================================================================
free             2.3: 27, 2.4: 261, 2.5: 1,670, 2.6: 85, 2.7: 209, 2.8: 15, 2.9: 6
loop gate        2.3: 16, 2.4: 1,484, 2.5: 89, 2.6: 138, 2.7: 92
engine 0 gate    2.4: 4, 2.5: 1,054, 2.6: 1,174
attitude gate    2.4: 18, 2.5: 1,263, 2.6: 1,306, 2.7: 17
================ ================================================================

Most of each branch lies within 0.2 ns (2,016 of the 2,273 free registers between 2.4 and 2.6 ns, 1,484 of
the 1,819 loop registers between 2.4 and 2.5 ns). A stage of the tree takes 0.11 to 0.16 ns where a buffer
drives two neighbours. The late tails of the free and loop branches sit behind the few stages in which one
buffer drives leaf buffers far from it:

=================================== ======== =========== ======== ========
Stage (cell driven)                 Net span From driver Stage    Arrival
=================================== ======== =========== ======== ========
``clkbuf_leaf_192_clk_core_regs``   469 um   369 um      0.535 ns 2.993 ns
``clkbuf_leaf_199_clk_core_regs``   533 um   478 um      0.416 ns 2.847 ns
``clkbuf_leaf_23_clk_core_regs``    524 um   345 um      0.363 ns 2.990 ns
``clkbuf_leaf_304_u_core/loop_clk`` 391 um   293 um      0.400 ns 2.755 ns
``clkbuf_4_4_0_u_core/loop_clk``    228 um   224 um      0.320 ns 2.306 ns
=================================== ======== =========== ======== ========

Net span is the half perimeter of the cells on the stage's input net. The free branch's latest registers
(crossbar return data of port 4, at y = 1,780 um) hang on leaf buffers at y = 1,735 to 1,788 um whose
driver, ``clkbuf_7_112_0_clk_core_regs``, stands at y = 2,124 um, in the bank band; ``clkbuf_leaf_23`` also
sits under a 0.318 ns stage (``clkbuf_3_0_1``, 212 um). The loop branch's latest registers
(``u_loop/residual``, at x = 907 to 912 um, y = 756 to 793 um) hang on ``clkbuf_leaf_304``, 293 um from its
driver. These stages add 0.2 to 0.4 ns each over a short stage, which is most of the free branch's 0.624 ns and
the loop branch's 0.425 ns. They follow from where the tree builder put the branching buffers against the
leaf clusters: in the traced chains, stages whose input nets span up to about 200 um take 0.11 to 0.15 ns.

Not tried: a change in the tree stage against these long leaf nets, such as a buffer part way along each or a
clustering that keeps leaf buffers near their driver. Each needs a routed run and the ECO to judge, and none
fitted in the session that ran the trace.
