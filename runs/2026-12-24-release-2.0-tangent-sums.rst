Tangent sums and the seventh layout of release 2.0
==================================================

The first mend of the single differences took the mean oscillator offset of each baseline off the residual.
A data bit edge negates part of the prompt but not of that mean, so in an epoch with a bit edge at a low
carrier frequency the single difference was still off by up to 0.17 cycle with the strong flag set. We
replaced the mean by tangent-weighted prompt sums and laid the design out again from ``rtl/`` with
``make signoff``.

Single differences at a data bit edge
-------------------------------------

Each prompt is wiped off with its sector's oscillator angle. Turning each sample by the tangent of its NCO's
offset from that angle refers it to the NCO phase, since exp(-j o) = cos(o) (1 - j tan o). The correlator
therefore sums, beside each prompt, the prompt integrands weighted by round(256 tan o), and the loop engine
turns the prompts by these sums before it forms the residual. A data bit then weights the correction exactly
as it weights the prompt. The master's sums go to CM word 7s+2 [63:32] and each slave's to CS words 1 and 2
[31:20], where the offset sums were, because the slave banks are 32 bits wide. The loop engine reads each sum
at the middle of its truncation step, which keeps a negated sum exactly negated ("Durazno-BB specification",
Correlator engine, Arithmetic, and Loop engine, Residuals and single differences).

The case ``bit_edge_low`` of the chip testbench's run ``baseline`` has one satellite at -320 Hz with a data
bit edge 0.657 into a strong epoch, and compares the single differences with the simulated sky within
0.05 cycle, the 99th percentile of the same case's error at 3 kHz over 300 noise draws:

======================================= ================ ===============
Run ``baseline``, largest error (cycle) mean offset sums tangent sums
======================================= ================ ===============
``baseline_0hz`` (bound 0.09)           0.0801           0.0794
``baseline_3khz`` (bound 0.09)          0.0442           0.0504
``bit_edge_low`` (bound 0.05)           0.1758, fails    0.0159
======================================= ================ ===============

The left column is ``tb/run.sh baseline`` with the bench of c1d65e8 and the RTL of 219d36f, the right one
``make test-signoff`` at c1d65e8. The unit testbenches of both engines match the reference model word for
word, and the sign-off checks ``bench``, ``coverage``, ``mutants`` and ``faults`` pass (97.9% of lines and
97.6% of branches by the chip testbench alone, 27 of 30 and 18 of 20 mutants caught, the same five survivors
as on the RTL of 3b2490c).

What remains at a low carrier is in the samples. Over 300 noise draws of ``bit_edge_low`` at -320 Hz, 10.7%
exceed 0.05 cycle, and an exact wipe-off with the NCO phase of the same 2-bit samples gives the same figure,
while the signal before the quantizer gives 0.011 cycle rms ("Model runs", Data bit edge at a low carrier). The
model test over twenty low-carrier skies stays an expected failure at 0.051 cycle against 0.05.

The flow's synthesis of c1d65e8 (``make cell-count``) gives 83,237 logic cells against 77,503 before. The
correlator engine went from 17,916 to 22,760 cells and the loop engine from 19,108 to 19,702, and at the
floorplan the core is now 54.3% full. A dump takes 180 to 190 loop cycles on the loop unit testbench (182 to 196
before), against the budget of 300.

Attempt 7: make signoff at c1d65e8, stopped in global routing
-------------------------------------------------------------

``make signoff`` ran in a clean clone of c1d65e8 from 00:26, on the flow of attempt 6 with the new RTL. It got
through synthesis, placement and the tree stage:

- 83,237 logic cells, 54.3% of the core at the floorplan.
- The tree step removed 35 unloaded clock buffers and ended the banks 0.975 to 1.231 ns ahead of their
  earliest registers (FLW-0055). The repair after the tree inserted 1,372 hold buffers and left setup at
  -0.332 ns on three port endpoints (``scan_out[1]``).
- At global route, ``repair_design`` inserted 1,605 buffers in 1,010 nets and took 46 minutes, with the
  machine shared by a CI rehearsal and a trial of the tree stage below. The first ``repair_timing`` ended at
  -0.967 ns on 54 endpoints, the worst the loop engine's ``reference[92]``. The second started at -2.680 ns
  (``u_loop/reference[28]``) and stood at -1.119 ns after 60 iterations.

We stopped it there, 2 h 27 min in. The tree and ECO steps it used had been replaced by those of the next
section, and its remaining stages would not have ended in the time left for this work. Attempt 6 had read
-1.235 ns before the same repair and +0.069 ns after it, so the loop engine's paths at global route need a
look before the next layout.

Tree stage of the changed flow on attempt 7's placement
-------------------------------------------------------

The flow of f86bc55 (own bank clock buffers, 1.02 ns target, 0.92 ns check) ran the tree stage on attempt 7's
placement at four threads (``do-cts`` in a folder of its own). Its placement inputs are those of c1d65e8. The
step gave all nine banks a ``sg13g2_buf_2``, split one net for fanout, and ended the banks 1.108 to 1.421 ns
ahead (FLW-0055). ``make port-skew`` on the two tree databases, with estimated parasitics:

=============================== ===================== =====================
Func port registers (slow)      Attempt 7 tree stage  Changed tree stage
=============================== ===================== =====================
earliest against the mean       -0.404 ns             -0.258 ns
latest against the mean         +0.521 ns             +0.486 ns
banks ahead of their registers  0.975 to 1.231 ns     1.108 to 1.421 ns
=============================== ===================== =====================

With the same flow's timing session on that tree database, setup was -0.170 ns on 10 endpoints, the loop
engine's worst a grant path from the host port through the crossbar to ``u_loop/req_bank[0]`` that carries three
hold delay cells, and hold was met.

The same trial went on into global routing on eight threads. Its ``repair_design`` inserted 1,674 buffers in
1,032 nets. Setup read -2.509 ns before ``repair_timing`` (313 endpoints, the worst the loop engine's
``phase_difference[30]``), and -1.178 ns on 47 endpoints after it, the worst then at ``scan_out[3]``. The hold
repair that followed pushed setup to -1.660 ns at the scan data input of ``u_loop/rate_difference[63]`` by its
60th iteration, where we left it. Attempt 6 read -1.235 ns before the same repair and +0.069 ns after it, so the
tangent-sum netlist starts global routing about 1.3 ns worse in the loop engine with either tree. We did not
trace those paths, and no database of this stage was kept.
