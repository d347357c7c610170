Shift hold and clock pin slew in the timing ECO
===============================================

Attempt 6 of release 2.0 failed sign-off on shift hold (-0.406 ns at the slow corner, 18 endpoints) and left
9 register clock pins over 150 ps at the typical corner. Both come from the timing ECO. We mended the ECO and
ran it again on a copy of attempt 6's routed database.

Shift hold
----------

The 18 endpoints are the 16 ``access_addr`` registers of the host port, ``go`` and the first stage of
``u_request_sync``. Each starts at an SPI frame register, which sees ``clk`` through the SPI clock mux in test
mode, and ends at a request register behind ``u_request_gate``. From sign-off's hold report (shift, slow):

.. code-block:: text

   2.3032 ^ u_core/u_host_port/frame_addr[5]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
   3.3772 ^ u_core/u_host_port/access_addr[5]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
   4.0513 ^ u_core/u_host_port/access_addr[5]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
  -0.4061   slack (VIOLATED)

The ECO put one ``sg13g2_dlygate4sd1_1`` (0.185 to 0.199 ns on this path) ahead of each listed endpoint in each
round, whatever the endpoint lacked. ``access_addr[5]`` lacked 1.033 ns before round 1, 0.782 ns before round 2
and 0.604 ns before round 3, so three rounds could not close it. No round after the third read shift hold
again, so the flow ended without seeing the miss. The report also starts with five ``rst_n`` paths to the reset
synchronizers, but these are removal checks with 2.14 ns of slack. The shift constraints on ``rst_n`` needed no
change.

The shift-mode session now tries a chain of delay cells on each endpoint until it reaches the margin of
0.02 ns, and the ECO round inserts the same cells in the same order. A chain takes ``sg13g2_dlygate4sd3_1``
(about 0.5 ns at the slow corner) while the endpoint lacks more than 0.5 ns, and the short cell after. After
the last round the shift-mode session runs once more, so that the last database is judged like the others.

Clock pin slew
--------------

The clock pin step read each pin's slew while it was inserting buffers. A buffer on a leaf net leaves that
net with a placement estimate, which reads far below the extraction, so the other pins of the net were passed
over. We repeated the step on round 2's database with round 3's extraction. The pure reading had 22 flop pins
over 0.20 ns, and the step buffered exactly the 10 that round 3 logged. Once ``addr_q[6]`` had its buffer,
``addr_q[8]`` on the same net read 0.159 ns instead of 0.488 ns, and once ``addr_q[5]`` had one, ``addr_q[7]``
read 0.149 ns instead of 0.273 ns. All 9 pins that sign-off reported were among the 12 passed over.

The pins are now read once, right after the extraction is read and before any step changes a net. Each
routed pin still over the bound is logged by name. The bound went from 0.20 to 0.18 ns at the slow corner.
On attempt 6's final database the typical slew of the flop clock pins above 0.165 ns at slow was 0.50 to 0.82
times the slow one (0.82 at ``g_bank[3].wdata_q[61]``), and 150 ps divided by 0.82 is 0.183 ns.

Run
---

``make eco ROUTED_DB=<copy of attempt 6's 5_route.odb> NUM_CORES=4`` at bb4035a, then ``signoff run
signoff/durazno_chip.toml --only slack,clocks -j 4`` on the result, copied to ``6_final.odb`` in the clone's
own build folder.

===== ========================================================================================================
Round What the ECO logged
===== ========================================================================================================
1     141 shift endpoints, 223 delay cells (20 long); 142 flop clock pins buffered; routed setup +0.117 ns,
      hold -0.027 ns on 4 endpoints (three bank 3 ``A_DIN`` pins, one scan input), 1 core pin over, 0 clock
      pins over the bound
2     33 shift endpoints, 37 delay cells; 0 clock pins; routed setup +0.117 ns, hold +0.042 ns, 0 core pins,
      0 clock pins over the bound
check 0 shift endpoints below the margin, so the ECO stopped ("ECO round 2 left nothing to repair")
===== ========================================================================================================

Both rounds routed with 0 routing and 0 antenna violations. Attempt 6's ECO, for comparison, placed 232 delay
cells and 89 clock pin buffers in three rounds.

=============================================== ============================ ============================
Sign-off item                                   Attempt 6                    This run
=============================================== ============================ ============================
setup, func, slow                               +0.114 ns                    +0.117 ns
hold, func, slow / typical / fast               +0.069 / +0.092 / +0.060 ns  +0.091 / +0.091 / +0.042 ns
hold, shift, slow / typical / fast              -0.406 / -0.235 / -0.125 ns  +0.073 / +0.053 / +0.023 ns
shift hold endpoints below zero (slow)          18                           0
port skew ``clk`` func, slow (limit 0.5 ns)     0.439 ns                     0.436 ns
port skew ``clk`` shift, slow (limit 1.2 ns)    0.848 ns                     0.863 ns
port skew ``spi_sck``, slow (limit 2.4 ns)      0.889 ns                     0.895 ns
clock pin slew at typical (limit 150 ps)        289.5 ps, 9 of 9,676 over    145.7 ps, 0 of 9,676 over
=============================================== ============================ ============================

Sign-off failed ``slack`` and ``clocks`` only because the pending rows for shift hold and clock slew now have
nothing under them.

Not checked
-----------

* No full layout was made. The run used four threads, while a full run uses eight, so the ECO of the next
  full layout will not repeat these figures exactly.
* Only ``slack`` and ``clocks`` of sign-off were run. Electrical, routing, DRC, LVS, antenna, power and the
  views were not.
* Functional hold at the fast corner fell from +0.060 to +0.042 ns, at ``u_loop/mul_a[17]`` (scan data input),
  which round 2 routed worse than its repair estimated. The clock pin slew passes by 4.3 ps, at
  ``g_bank[3].wdata_q[63]``.
* The routed clock pin lines and the branch for rounds used up did not run, since no pin stayed over the bound
  and round 2 left nothing to repair.
* Sign-off's count of 9,676 pins leaves out the bank clock pins. ``u_bank_at`` still reads 241.6 ps at typical.
