Model runs
==========

The reference model (``model/durazno``) runs the correlator, loop and attitude
arithmetic of the specification bit for bit, on samples from its own signal
simulator: four antennas on baselines of 0.5 to 0.8 m, GPS C/A signals at
45 dB-Hz with Doppler and 50 bps data, and noise quantized to the 2-bit sample
code. We used it for the design-review cases that need the loops closed over
many epochs (DR-7, DR-8 and R2-2). Every DR run uses L = 8,192 (1 ms), the
reset ``AIDING_GAIN`` (0.25) and the reset ``LOOP_GAIN``. Its lim of 256 gives
a prompt strength threshold of 2,048 at this length, because the loop engine
scales lim by L/1,024. The filter is off, so the attitude state stays as the
host wrote it. The held DR-7 run, DR-8 and the R2-2 example were repeated on
the model with the tangent sums, and the ungated and C/N0 variants of DR-7
were not.

================ ==================================================== =======
Run              Command                                              Time
================ ==================================================== =======
unit checks      ``cd model && python3 -m pytest -q tests``           1 s
DR-7             ``python3 model/runs/dr7_bit_edges.py``              3 min
DR-7, ungated    ``python3 model/runs/dr7_bit_edges.py                2 min
                 --ungated``
DR-7, C/N0       ``python3 model/runs/dr7_bit_edges.py                1 min
                 --epochs 600 --cn0 42``
R2-2 example     ``python3 model/runs/unwrap_bit_edge.py``            1 s
DR-8             ``python3 model/runs/dr8_rate_error.py``             3 min
truth bound      ``python3 model/runs/single_difference_bound.py``    40 s
bit edge bound   ``python3 model/runs/bit_edge_bound.py``             5 s
================ ==================================================== =======

Unit checks
-----------

121 checks pass and one is an expected failure. They cover the sample code
and word layouts, the first ten chips of PRN 1 to 5 (octal 1440, 1620, 1710,
1744 and 1133, IS-GPS-200 table 3-Ia), a sample-by-sample form of the
correlator against the vector form on random states (including an all-zero G1
register and code rates that carry on every sample), the tangent weights, the
tangent sums of parked NCOs, the largest sums and their fields in CM word 7s+2
and the slave dump words, the CORDICs and dividers of the loop and attitude
engines, the data bit symmetry of the loop, the residual of signals sitting
on NCOs away from their oscillator angles, the tag parity of the aiding
writes, the filter counter, the prompt strength threshold at L = 1,024 and
8,192, the loop hold on a weak master prompt, the single differences of
noise-free carriers parked at 0 Hz, the ``baseline_0hz``, ``baseline_3khz``
and ``bit_edge_low`` cases against the simulated sky, and that the committed
test vectors are what ``model/make_cases.py`` writes now. The expected failure
is the sweep over twenty low-carrier skies (Data bit edge at a low carrier).

We also compared the model once with the golden models of the loop and
attitude unit testbenches, which were written separately from the same
sections: 3,000 random dumps through the loop engine, and 300 random
prediction passes and filter steps (36 accepted and 972 rejected scalar
updates) through the attitude engine, gave no difference in any written word.
With the tangent sums in both, 300 random dumps through the loop engine gave
no difference either. That comparison is not part of the committed checks.

DR-7, data bit edges
--------------------

Six slots track six satellites with alternating data, so every 20 ms edge is
a sign change, over 2,000 epochs. The edges sit at a fixed place in the epoch
for each satellite. The loop holds its rates in every epoch whose master
prompt is at or below the threshold, as the loop section now specifies:

::

    epochs 2000 of 8192 samples, 6 slots, 45 dB-Hz, lim 256 (threshold 2048), bit edges per slot [100, 100, 100, 100, 100, 100] at [0.5, 0.505, 0.45, 0.25, 0.75, 0.02] of the epoch
    costas |Ep| cycles: quiet p99 0.074 max 0.109; edge epochs max 0.250; epoch after edge max 0.107
    pll: net half-cycle slips per slot [0, 0, 0, 0, 0, 0], largest phase error off the lock point per slot [0.046, 0.047, 0.069, 0.046, 0.036, 0.023] cycle
    pll: frequency error rms 1.47 Hz, max per slot [5.4, 5.3, 5.3, 6.5, 5.0, 4.8] Hz
    weak epochs: 963 of 11700, 493 of them at a bit edge; loop held in 585, 447 of them at a bit edge
    single differences on a wrong cycle in strong epochs: reference unwrap 0 epochs, 0 of 18 series end off, last-value unwrap 11164 epochs, 8 of 18 series end off
    four-quadrant costas and fll, 400 epochs: net half-cycle slips per slot [11, 4, 0, -4, -5, 3]

The two-quadrant Costas and FLL values are unchanged by a sign change away
from the middle of the epoch. An edge near the middle cancels the prompt
instead, and the Costas value of that epoch and the FLL value of the next are
then noise. Without the hold (``--ungated``) these kicks, one every 20 ms,
slipped slots 1 and 2 (edges at 50.5% and 45%) by one and two half cycles:

::

    ungated, epochs 2000 of 8192 samples, 6 slots, 45 dB-Hz, lim 256 (threshold 2048), ...
    costas |Ep| cycles: quiet p99 0.185 max 0.250; edge epochs max 0.250; epoch after edge max 0.244
    pll: net half-cycle slips per slot [0, -1, -2, 0, 0, 0], largest phase error off the lock point per slot [0.198, 0.249, 0.249, 0.019, 0.027, 0.024] cycle
    pll: frequency error rms 2.48 Hz, max per slot [15.2, 19.8, 21.1, 9.7, 11.1, 4.6] Hz

=============================== ============== ========
Figure                          Ungated        Held
=============================== ============== ========
half-cycle slips, slots 0 to 5  0 -1 -2 0 0 0  none
largest phase error off lock    0.249 cycle    0.069
Costas p99, quiet epochs        0.185 cycle    0.074
frequency error rms             2.48 Hz        1.47 Hz
largest frequency error         21.1 Hz        6.5 Hz
=============================== ============== ========

The hold took every edge epoch of the slots with edges at 45% to 50.5%, about
four in five of those at 25% and 75%, which leave half of the prompt, and 3 of
97 at 2%. It also took 138 epochs without an edge (1.2%). The ungated loop
figures are those of the earlier run with a fixed limit of 1,536, because the
limit then set only the strong flag.
The four-quadrant discriminators of the first plan, run without the hold,
slip on five of six slots within 400 epochs. The single differences did not
suffer in either run, because a half-cycle slip of the master NCO moves the
NCO difference and the residual by opposite half cycles.

A weaker signal is held more often. We ran the same six slots for 600 epochs
at lower C/N0:

======== ===== ============================ ================ ==================
C/N0     lim   Epochs held without an edge  Epochs not       Half-cycle slips
                                            strong
======== ===== ============================ ================ ==================
42 dB-Hz 256   27%                          71%              none
39 dB-Hz 256   75%                          99.5%            none
39 dB-Hz 192   33%                          81%              none
36 dB-Hz 256   94%                          100%             one, on slot 2
======== ===== ============================ ================ ==================

The platform is static in these runs, so a held loop coasts on an exact rate.
The strong flag needs all four prompts above the threshold, so below about
42 dB-Hz the unwrap reference is seldom corrected and follows its NCO track.

R2-2, unwrap after a bit-edge epoch
-----------------------------------

The example of the second review goes through the loop engine arithmetic of
the model, with the last-value unwrap of the first plan beside it:

===== ======== ====== ========= ========== =================
Epoch Measured Strong Reference New method Last-value unwrap
===== ======== ====== ========= ========== =================
start                 +0.0200   +0.0200    +0.0200
1     +0.480   no     +0.0200   +0.4798    +0.4800
2     -0.030   yes    +0.0169   -0.0300    +0.9700
3     -0.020   yes    +0.0146   -0.0200    +0.9800
4     -0.030   yes    +0.0118   -0.0300    +0.9700
5     -0.040   yes    +0.0085   -0.0400    +0.9600
===== ======== ====== ========= ========== =================

The last-value unwrap keeps the whole-cycle error for good, and the smoothed
reference gives one bad value in the bit-edge epoch and none after it. In
the DR-7 signal run the same comparison over 18 baseline series shows 8
series ending a cycle off with the last-value unwrap and none with the
reference.

DR-8, heading rate error
------------------------

Five slots, platform heading fixed, and the attitude state holding a wrong
heading rate, over 2,000 epochs. Figures are over strong epochs without a
data bit edge, after the first 50.

=============== ===== ============ ================== ================= ==============
Rate error      G     Drift        Residual mean,     Single difference Epochs on a
(deg/s)               (cycle/epoch last 1,000 epochs  largest error     wrong cycle
                      at most)                        (cycle)
=============== ===== ============ ================== ================= ==============
1.0             0.25  4.2e-5       -0.0004 to +0.0003 0.142             0
0.1             0.25  4.2e-6       -0.0004 to +0.0002 0.144             0
1.0             0     4.2e-5       -0.0574 to +0.0615 0.144             0
=============== ===== ============ ================== ================= ==============

With the residual gain the mean residual stays within the noise of its
estimate and does not grow, and the single differences follow the geometry
with no step larger than 0.2 cycle between clean epochs. Without the gain the
residual walks off at the predicted drift (0.06 cycle after 2,000 epochs), as
DR-8 describes, although the single differences still hold because the
residual is taken over the full cycle. With the loop hold no epoch of any of
the three runs, bit edges included, gives a single difference on the wrong
cycle. Before the hold, with a fixed limit of 1,536, one bit-edge epoch did in
each of the two runs with the gain.

Single differences against the sky
-----------------------------------

The cases ``baseline_0hz`` and ``baseline_3khz`` compare the single
differences after 26 epochs of 2,048 samples with the true values of the
simulated sky, within one bound. The attitude engine runs with a filter step
every four epochs. We derived the bound from the 3 kHz case by
running both cases 300 times with other noise draws on the same sky
(``single_difference_bound.py``, 40 s on four processes):

=============================== ========== ========== ===================
Figure (cycle)                  3 kHz      0 Hz       0 Hz, residual not
                                                      corrected
=============================== ========== ========== ===================
rms error of a word             0.0216     0.0228     0.0652
rms by word                     0.012 to   0.011 to   0.031 to 0.108
                                0.050      0.053
largest mean error of a word    0.048      0.051      0.102
largest of 18, median           0.049      0.053      0.131
largest of 18, 99th percentile  0.080      0.085      0.170
draws over 0.09                 0.3%       0.7%       98.3%
committed noise, largest        0.044      0.080      0.130
committed noise, mean           0.019      0.025      0.062
=============================== ========== ========== ===================

The last column is the same script run on a copy of the model from before the
residual correction. We set the bound at 0.09 cycle, the 99th percentile of
the 3 kHz case rounded up. With the correction the 0 Hz case stays within the
noise of the 3 kHz case, and without it the same case exceeds the bound in
98.3% of the draws.

Part of the error is fixed by the sky. The six satellites lie within 10 Hz of
each other at either frequency, so their cross-correlation stays coherent over
the run. One word (PRN 19, baseline 3) has a mean error of 0.048 cycle in
both cases. A separate run of PRN 19 alone at 3 kHz (60 draws, not part of
the script) gave 0.011 cycle rms and at most 0.003 cycle mean error on its
three words.

Data bit edge at a low carrier
------------------------------

The case ``bit_edge_low`` has one satellite at -320 Hz and a data bit edge
0.657 into its last epoch, whose prompts are then about a third of the others
and still strong (Test vectors, Cases). ``bit_edge_bound.py`` runs the case
over 300 noise draws at -320 Hz and with the carrier at -3,000 and +3,200 Hz,
and beside the chip's arithmetic it forms the single differences of an exact
wipe-off with the NCO phase, once from the 2-bit samples and once from the
signal before the quantizer. We ran it on the model with the mean oscillator
offset taken off the residual and on the model with the tangent sums:

=============================== ============== ============== ========== ==========
Figure (cycle)                  -320 Hz,       -320 Hz,       -3,000 Hz  +3,200 Hz
                                offset term    tangent sums
=============================== ============== ============== ========== ==========
committed noise, errors         +0.160 +0.023  +0.014 -0.016  +0.012     +0.012
                                +0.176         +0.009         +0.011     +0.008
                                                              +0.005     -0.009
rms error of a word             0.117          0.026          0.015      0.014
mean error by baseline          +0.124 +0.017  -0.014 -0.031  at most    at most
                                +0.156         -0.016         0.001      0.0003
largest of 3, median            0.156          0.032          0.018      0.018
largest of 3, 99th percentile   0.186          0.069          0.042      0.037
draws over 0.05                 100%           10.7%          0%         0%
=============================== ============== ============== ========== ==========

The 3 kHz columns are those of the tangent sums. We set the bound at 0.05
cycle, the 99th percentile at -3,000 and +3,200 Hz rounded up, and every draw
at -320 Hz exceeds it with the offset term. The committed draw of the case
lies within it with the tangent sums, but 10.7% of the other draws at -320 Hz
do not, and their errors have a mean of up to 0.031 cycle.

That remainder is in the samples, not in the arithmetic. The exact wipe-off
of the same 2-bit samples gives the same figures (rms 0.026, means -0.013,
-0.031 and -0.016, 10.7% over the bound), and that of the signal before the
quantizer gives rms 0.011 with means within 0.004 at -320 Hz, as at 3 kHz. At
an amplitude of 0.45 against noise of 0.3 the noise dithers the 1.0
threshold little, so the quantized phase leans toward the sector angles. At a
few kHz the carrier turns through every angle within an epoch and the
distortion averages out. At a few hundred Hz it does not, and a bit edge
weights the two parts of the epoch with opposite signs. The model tests hold
the edge epoch's residuals of three low-carrier skies within 0.01 cycle of the
exact wipe-off of the same samples (at most 0.0023 with the tangent sums,
0.169 with the offset term).

Over twenty skies with the carrier between 250 and 450 Hz of either sign and
the edge within L/32 of a third or two thirds of the epoch, each run again
with the carrier at 2.5 to 4 kHz:

=================================== ============ ============
Figure (cycle)                      offset term  tangent sums
=================================== ============ ============
low carrier, largest                0.172        0.051
low carrier, runs at 0.08 or more   10 of 20     0 of 20
low carrier, rms of the largest     0.096        0.031
high carrier, largest               0.044        0.028
exact wipe-off, low, largest        0.055        0.055
=================================== ============ ============

Every run was strong. The model test on these skies requires both bands
within 0.05 cycle and is kept as an expected failure, since one low-carrier
sky reaches 0.051 cycle, within 0.005 of what the exact wipe-off of its
samples gives.

Findings for the specification
------------------------------

* A fixed lim of 256 is below the noise at L = 8,192. There ``|I| + |Q|``
  of a noise-only prompt averages 596 and exceeds 256 in 84% of epochs (200
  epochs of the simulator), so nearly every epoch counted as strong. The loop
  section now scales lim by L/1,024, which gives 2,048 at 1 ms.
* A data bit edge in mid-epoch disturbed the master loop through the Costas
  and FLL values of a cancelled prompt. The loop section now holds the rates
  and clears the stored prompt when the master prompt is at or below the
  threshold, which removed the slips above.
* A signal near 42 dB-Hz or weaker is held in a large share of its epochs at
  the reset lim. The runs above show no slip down to 39 dB-Hz on a static
  platform. A moving platform at low C/N0 has not been run.
* The attitude CORDIC as specified is within 1.27e-8 (3.4 times 2^-28) of the
  true sine and cosine, not 2^-28 as its section stated. The section now gives
  2^-26. The model follows the arithmetic, so no expectation depends on it.
* The first form of the code loop (discriminator term added to the code rate
  every epoch) oscillated in the model with a period of about 110 epochs and
  a growing amplitude, 0.2 to 0.3 chip over 300 epochs. The loop section has
  been revised since, and the present form converges (0.2 to 0.07 chip over
  300 epochs at 1 ms).

Not run
-------

* The test vectors have not been run against the RTL here. That is the work
  of the top-level testbench.
* The DR runs use L = 8,192 only and one seed each. The R2-2 example gives
  the same table as before the loop hold. Multipath, front-end
  clock drift and changes of ``EPOCH_LEN`` are not simulated.
* The attitude filter is not part of the DR runs. It is exercised in the
  eight epochs of the ``filter`` test case, the 26 epochs of the two
  baseline cases and the five of ``bit_edge_low``.
* The noise draws of ``bit_edge_low`` keep one sky, one carrier phase and one
  edge place per carrier. A bit edge at a low carrier on a moving platform,
  or with a noise level other than 0.3, has not been run.
