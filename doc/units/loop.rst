Loop engine
-----------

The loop engine closes the carrier and code loops of every master channel and
forms the single-difference carrier phases of the three baselines. It works
on one slot dump at a time. For each dump it reads the slot's words from CM,
CS1 to CS3 and AT, runs the discriminators and loop filters, and writes the
new master rates, its own loop state and the baseline words back. One
sequencer drives three shared units: a vectoring CORDIC for every angle, a
pipelined 24x24 signed multiplier for every product and an iterative divider
for the two quotients.

The arithmetic below is exact. The reference model and the unit testbench
compare every word that the loop engine writes bit for bit.

Ports
~~~~~

======================== ====== ===================================================
Port                     Dir    Function
======================== ====== ===================================================
``loop_gain``            in     the ``LOOP_GAIN`` register
``dump_valid[e]``        in     engine e finished a slot and its write-back was
                                granted, with ``dump_slot``, ``dump_epoch`` and
                                ``dump_length``
``load_valid[e]``        in     engine e loaded slot ``load_slot[e]``
``engine_epoch_done[e]`` in     engine e finished every slot of epoch
                                ``engine_epoch_number[e]``
``slot_done_valid``      out    one-cycle pulse, every write of one dump granted,
                                slot in ``slot_done_slot``
``epoch_done_valid``     out    one-cycle pulse, epoch ``epoch_done_number`` has no
                                dump left, with ``epoch_done_length``
``overrun``              out    one-cycle pulse that sets ``LOOP_OVERRUN``, slot in
                                ``overrun_slot``
``slot_busy``            out    one bit per slot, a dump of the slot is queued or
                                being processed
``active``               out    the clock gate must stay open
``free_clk``             in     ``clk`` ahead of the unit clock gate, for the
                                register gates
``unit_enable``          in     the enable of the unit clock gate, ANDed into
                                every register gate's enable
``req_*``, ``rsp_*``     both   crossbar requester port
======================== ====== ===================================================

Dump queue
~~~~~~~~~~

The engines finish their slots in step, so up to ``NUM_ENGINES`` dumps can
arrive in one cycle. The queue holds four entries of slot, epoch and length.
Dumps that arrive in one cycle are entered in engine order, and the engine
takes the oldest entry when it is idle. There is no backpressure. A dump that
finds the queue full is dropped and raises ``overrun`` with its slot. The
queue counts as full when the entries held at the start of the cycle and
those taken earlier in the same cycle make four, so a pop in that cycle makes
no room. This cannot happen while the cycle budget holds.

Bank accesses
~~~~~~~~~~~~~

For a dump of slot s the engine reads 22 words and writes 6. Reads go out back
to back, and the computation starts as soon as the words it needs have
returned. Each returned word is registered as it arrives and used in the next
cycle, so that no arithmetic stands on the path from a bank through the
crossbar. The table gives the order of the reads and writes, except that CM
word 7s+2 (the master's tangent sums) is read once among the reads at a place
that the sequencer is free to choose. The two CM writes go out once the loop
filters are done, and each AT baseline write as soon as its single difference
is formed.

====== ===== ============ ===================================================
Order  Bank  Word         Use
====== ===== ============ ===================================================
r0     CM    7s+4         prompt I and Q of the master
r1     CM    7s+6         loop state
r2     CM    7s+3         early I and Q
r3     CM    7s+5         late I and Q
r4     CM    7s+1         carrier and code rate used in this epoch
r5     CM    7s+0         master carrier phase [63:32]
r6-9   CS1   7s+0 to 7s+3 slave phase, prompt I and Q with their tangent sums,
                           rate used
r10-13 CS2   7s+0 to 7s+3 same
r14-17 CS3   7s+0 to 7s+3 same
r18-20 AT    6s+2 to 6s+4 unwrap reference [63:32] of baselines 1 to 3
any    CM    7s+2         tangent sums of the master [63:32]
w0     CM    7s+1         new carrier rate [63:32], new code rate [31:0]
w1     CM    7s+6         new loop state
w2-4   AT    6s+2 to 6s+4 single difference [31:0], reference [63:32]
w5     AT    6s+5         residuals and the strong flag
====== ===== ============ ===================================================

The engine's own write-back of the slot is granted before ``dump_valid``, so
the reads return the words of this epoch. The words of the slot that the
engine loads next are written by w0 and w1 before it can load them, as long
as no overrun is flagged.

Loop state word
~~~~~~~~~~~~~~~

CM word 7s+6 belongs to the loop engine. The host initializes it to 0 before
it enables the slot.

======= =====================================================================
Bits    Contents
======= =====================================================================
[15:0]  Costas discriminator Ep of the last dump, signed Q0.16 cycles
[31:16] code discriminator Dc of the last dump, signed, units of 2^-14
[47:32] previous prompt I divided by 4, signed
[63:48] previous prompt Q divided by 4, signed
======= =====================================================================

``LOOP_GAIN`` register
~~~~~~~~~~~~~~~~~~~~~~

Each loop gain is a mantissa m and a shift h, and stands for the factor
m * 2^-(8+h) applied per epoch. The reset value is
``0x1004_7835_A4AD_24A4``.

======= ============================================== =========
Bits    Field                                          Reset
======= ============================================== =========
[7:0]   m_p, PLL proportional mantissa                 164
[11:8]  h_p, PLL proportional shift                    4
[19:12] m_i, PLL integral mantissa                     210
[23:20] h_i, PLL integral shift                        10
[31:24] m_f, FLL mantissa                              164
[35:32] h_f, FLL shift                                 5
[43:36] m_c, code loop mantissa                        131
[47:44] h_c, code loop shift                           7
[51:48] k_r, reference correction shift                4
[63:52] lim, prompt strength limit at L = 1,024         256
======= ============================================== =========

At L = 8,192 (1 ms) the reset gains give a PLL noise bandwidth of about 15 Hz
(damping 0.707), an FLL bandwidth of about 5 Hz and a code loop bandwidth of
about 1 Hz. The bandwidths scale with 1/L for shorter epochs.

The prompt strength limit is scaled to the epoch length by the engine, so one
value of lim serves every length (see Prompt strength).

Notation
~~~~~~~~

We write sx(v) for a field read as a two's complement number, ``a >>> k`` for
an arithmetic right shift (floor division by 2^k) and ``mod 2^n`` for keeping
the low n bits. A result written to a 32-bit field wraps modulo 2^32. Nothing
else saturates unless a step says so. Angles are in cycles.

The inputs of a dump of slot s, epoch length L, are:

* master prompt ``Im = sx(CM[7s+4][19:0])``, ``Qm = sx(CM[7s+4][51:32])``, and
  early ``Ie, Qe`` and late ``Il, Ql`` from words 7s+3 and 7s+5 alike
* previous prompt ``Pi = sx(CM[7s+6][47:32])``, ``Pq = sx(CM[7s+6][63:48])``
  and previous discriminators ``Ep0 = sx(CM[7s+6][15:0])``,
  ``Dc0 = sx(CM[7s+6][31:16])``
* carrier rate ``rm = sx(CM[7s+1][63:32])``, code rate
  ``rc = sx(CM[7s+1][31:0])`` and master phase ``pm = CM[7s+0][63:32]``
* master tangent sums ``TIm = sx(CM[7s+2][47:32])`` and
  ``TQm = sx(CM[7s+2][63:48])``
* for baseline k (1 to 3) in bank CSk: phase ``pk = CSk[7s]``, prompt
  ``Ik = sx(CSk[7s+1][19:0])``, ``Qk = sx(CSk[7s+2][19:0])``, tangent sums
  ``TIk = sx(CSk[7s+1][31:20])`` and ``TQk = sx(CSk[7s+2][31:20])``, rate
  ``rk = sx(CSk[7s+3])``, and reference ``Rk = AT[6s+1+k][63:32]``

Divider
~~~~~~~

The divider is a restoring divider with a 42-bit remainder. Given a start
remainder a, a divisor v > a and a count n, it repeats n times::

    a = 2a
    if a >= v:  a = a - v,  q = 2q + 1
    else:       q = 2q

It returns ``q = floor(a * 2^n / v)`` in n cycles. It runs twice per dump:

* reciprocal ``r = floor(2^32 / L)``, with a = 256, v = L and n = 24, started
  when the dump is taken. For L from 1,024 to 8,192, r lies between 2^19 and
  2^22.
* code discriminator, see below, with n = 14.

CORDIC
~~~~~~

``ang(X, Y, mode)`` gives the angle of the vector (X, Y), where X and Y are
signed numbers of at most 42 bits. Mode half folds the angle into a half
cycle, mode full keeps the whole cycle.

1. Fold. In mode half, if X < 0, or X = 0 and Y < 0, both are negated and
   z = 0. In mode full, if X < 0 both are negated and z = 2^17, else z = 0.
   Folding comes before any rounding, so (X, Y) and (-X, -Y) give the same
   result in mode half.
2. Scale. s is the smallest of 0, 4, 8, 12, 16 and 20 for which both
   ``X >>> s`` and ``Y >>> s`` lie in [-2^21, 2^21). Then x = X >>> s and
   y = Y >>> s, held in 24-bit registers.
3. Sixteen iterations, i = 0 to 15, each from the old x and y::

       y > 0:  x = x + (y >>> i),  y = y - (x >>> i),  z = z + a[i]
       y < 0:  x = x - (y >>> i),  y = y + (x >>> i),  z = z - a[i]
       y = 0:  no change

   a[i] is atan(2^-i) in units of 2^-18 cycle, rounded:

   ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== === === === === === ===
   i     0     1     2     3     4     5     6     7     8     9   10  11  12  13  14  15
   a[i]  32768 19344 10221 5188  2604  1303  652   326   163   81  41  20  10  5   3   1
   ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== === === === === === ===

4. Result ``((z + 2) >>> 2) mod 2^16``, read as a signed Q0.16 number of
   cycles.

The magnitude is never used, so the CORDIC gain needs no correction. A zero
vector gives 0. In mode half the magnitude of the result stays below 0.278
cycle, and in mode full the result covers [-0.5, 0.5). One angle takes 19
cycles, and one more for every step of 4 in the scaling. The scaling shifts
the accumulator in place, so no product may be written back into it until the
CORDIC has taken its vector.

Multiplier
~~~~~~~~~~

The multiplier forms the exact 48-bit product of two 24-bit signed operands in
two passes of one 24x13 radix-4 Booth array, first with the low 12 bits of the
second operand and then with its high 12 bits. It accepts a product every other cycle
and writes it back four cycles after issue. A full 24x24 array would double
its size, and the dump has cycles to spare. Every product of a dump goes
through it:

=================================== ======= ==============================
Products                            Count   Operand widths
=================================== ======= ==============================
FLL dot and cross                   4       16 x 20
early and late power                8       20 x 20
baseline vectors                    12      21 x 21
gain mantissas                      6       16 x 8
strength threshold                  1       12 x 14
gain terms times r                  6       23 x 23
code aiding                         2       24 x 23
reference advance                   6       20 x 14 and 12 x 14
=================================== ======= ==============================

Prompt strength
~~~~~~~~~~~~~~~

A prompt is compared with the threshold::

    lambda = (lim * L) >>> 10

The multiplier forms the product in the cycle that takes the dump, with lim
as it stands in that cycle. The prompt grows in proportion to L and the noise
only with its square root, so lambda stays at the same fraction of the signal
at every length and rises further above the noise at longer epochs. At the
reset lim it is 256 at L = 1,024 and 2,048 at L = 8,192. A noise-only prompt
averages about 210 in ``|I| + |Q|`` at L = 1,024 and 596 at L = 8,192.

The master prompt is weak when ``|Im| + |Qm| <= lambda``. A data bit edge
near the middle of the epoch cancels most of the prompt, so Ep of that epoch
and Ef of the next are noise that would kick both loop filters. For a weak
master prompt the engine holds the loop:

* w0 writes back rm and rc as read (rm' = rm and rc' = rc).
* w1 writes ``{0, 0, Dc0, Ep0}``. The previous prompt is zero, and Ep0 and
  Dc0 are kept because their proportional terms are still in the held rates.
* In the next dump Pi = Pq = 0, so dot and cross are zero and Ef = 0. The
  FLL adds nothing in that epoch, and the PLL and code loop take back the
  terms of Ep0 and Dc0 as usual.

The discriminators, the residuals and the single differences are still formed
in a weak epoch, and the dump takes the same number of cycles. The same
threshold serves the strong flag of the baselines below.

A weak signal is held in many epochs and coasts on its last rates between
them. At the reset lim and L = 8,192 this starts near 42 dB-Hz, where the
median master prompt is about 2,150. The host can lower lim for such signals.

Carrier loop
~~~~~~~~~~~~

The Costas discriminator is ``Ep = ang(Im, Qm, half)``. A data bit negates
both Im and Qm and leaves Ep unchanged.

The FLL discriminator is the phase step from the previous prompt to this one::

    dot   = Pi*Im + Pq*Qm
    cross = Pi*Qm - Pq*Im
    Ef    = ang(dot, cross, half)

A gain term turns an angle per epoch into NCO rate units, with the gain m and
h from ``LOOP_GAIN``::

    T(x, m, h) = ((x * m) * r) >>> (24 + h)

x * m fits in 24 bits and the magnitude of T is below 2^21. The filter is a
proportional and integral PLL with the FLL added to the integral path. It is
kept in incremental form, so the carrier rate itself holds the integrator and
only the last proportional term has to be taken back out::

    rm' = rm + T(Ep, m_i, h_i) + T(Ef, m_f, h_f)
             + T(Ep, m_p, h_p) - T(Ep0, m_p, h_p)

The previous prompt kept for the next epoch is Im and Qm divided by 4,
truncated toward zero and clamped to [-32767, 32767]. Truncation toward zero
keeps a data bit from changing the next FLL value either. Unless the master
prompt is weak, the engine writes ``{Pq', Pi', Dc, Ep}`` to CM word 7s+6.

While L and ``LOOP_GAIN`` stay the same, a term taken back out cancels the
term added one epoch earlier exactly. A change of either leaves one small
rate step.

Code loop
~~~~~~~~~

The code discriminator is the normalized early-minus-late power::

    Pe = Ie*Ie + Qe*Qe
    Pl = Il*Il + Ql*Ql
    q  = floor(|Pe - Pl| * 2^14 / (Pe + Pl + 1))
    Dc = q if Pe >= Pl, else -q

The multiplier accumulates ``Pe - Pl`` and ``Pe + Pl`` directly, and the
divider forms q with ``a = |Pe - Pl|``, ``v = Pe + Pl + 1`` and n = 14, so it
never divides by zero. Dc lies in (-2^14, 2^14) and is about four times the
code phase error in chips, positive when the signal is ahead of the prompt
replica.

The code rate follows 1/1540 of the carrier rate change, and the code
discriminator drives a first-order loop in the same incremental form::

    share(x) = ((x >>> 8) * 2788940) >>> 24
    rc' = rc + share(rm') - share(rm)
             + T(Dc, m_c, h_c) - T(Dc0, m_c, h_c)

2788940 is 2^32/1540 rounded. The share is a function of the rate alone, so
its rounding never accumulates. An aiding term rounded anew every epoch
drifts by about half a unit an epoch, which is enough to pull the code loop
off at the reset gains. Unless the master prompt is weak, the engine writes
``{rm', rc'}`` to CM word 7s+1.

Residuals and single differences
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The correlator wipes each prompt off with the oscillator angle of its sector
and sums, beside it, the prompt integrands weighted by the tangent of the
NCO's offset from that angle (Correlator engine, Arithmetic). Turning a
prompt by its tangent sums refers it to the NCO phase. Each dumped sum is
taken at the middle of its truncation step::

    Im~ = Im + (2*TQm + 1)          Qm~ = Qm - (2*TIm + 1)
    Ik~ = Ik + (32*TQk + 16)        Qk~ = Qk - (32*TIk + 16)

The middle of the step removes the bias of the floor shift. It also makes the
corrected value of a negated sum exactly the negated value, so a data bit,
which negates the prompt and its tangent sums, still only changes the sign of
the corrected prompt. Because 2*TQm and 32*TQk have zero low bits, the added
constants are single bits of the operands. Within the correlator's ranges the
corrected prompts stay within 110,608 in magnitude, and with any field values
within 21 bits.

For baseline k the residual is the angle of the corrected slave prompt times
the conjugate of the corrected master prompt, in which the data bit cancels::

    Xk   = Ik~*Im~ + Qk~*Qm~
    Yk   = Qk~*Im~ - Ik~*Qm~
    resk = ang(Xk, Yk, full) mod 2^16, signed

It is the slave's phase error against its NCO minus the master's. The
corrected prompts serve the residuals only. The Costas and FLL
discriminators, the prompt strength and the loop state word take the prompts
as dumped.

The single difference is the slave NCO phase minus the master NCO phase plus
the residual. It is a signed Q12.20 number of cycles, and it is unwrapped
against the unwrap reference of the baseline, not against the last single
difference. An unwrap against the last value turns one noisy epoch into a
permanent whole-cycle step. For example, with a stored 0.02 cycle, a data bit
edge in mid-epoch that leaves a residual of pure noise gives 0.48, and the
next good epoch at -0.03 would then unwrap to 0.97 for good.

The reference is a smoothed single difference. Each epoch it first moves by
the change of the NCO phase difference over the epoch, which is exact, and it
moves toward the measurement only when the prompts are strong::

    dk    = (rk - rm) mod 2^32, signed
    Ak    = (dk * L) >>> 12
    Rp    = Rk + Ak
    u     = ((pk - pm) mod 2^32) >>> 12
    f     = (u + 16*resk) mod 2^20
    delta = (f - Rp) mod 2^20, read as a signed 20-bit number
    SDk   = Rp + delta
    Rk'   = Rp + (delta >>> k_r)   if strong
    Rk'   = Rp                     otherwise

rk and rm are the rates that the engine used in this epoch (rm before the
update). Ak is taken modulo 2^32. The multiplier forms it from two products
as ``sx(dk[31:12]) * L + ((dk[11:0] * L) >>> 12)``, which is exact.

The prompts are strong when ``|Im| + |Qm|`` and every ``|Ik| + |Qk|`` are all
greater than lambda. The engine writes ``{Rk', SDk}`` to AT word 6s+1+k, and
``{strong, res3, res2, res1}`` to AT word 6s+5 with bit 48 the strong flag and
bits [63:49] zero.

SDk always lies within half a cycle of the reference, so a single bad epoch
gives one bad single difference and the next good epoch returns to the right
cycle. A weak epoch leaves the reference on its exact NCO track. The
reference carries a truncation error below 2^-20 cycle per epoch in Ak, which
the correction removes while the prompts are strong.

The tangent correction leaves these errors:

* The weights are rounded to 1/256, which turns a sample by at most 1/512 rad
  (0.0003 cycle).
* The dumped tangent sums are truncated, and read at the middle of the step
  they are within 1 unit of a master prompt and 16 units of a slave prompt.
  At the prompt size of an epoch with a data bit edge at L = 2,048 (about
  1,400) the slave's share is at most 0.002 cycle.
* The offsets use phase[28:20] and table angles rounded to 2^-12 cycle, which
  adds at most 1.5 x 2^-12 = 0.00037 cycle per baseline. Much of it cancels
  between two antennas in the same sector.
* The master's Costas discriminator still measures against the oscillator
  angle, so near 0 Hz the master carrier loop keeps a discriminator offset of
  up to 0.074 cycle and can hunt between two sectors. Where the NCO settles does
  not bias the single differences.

In the ``baseline_0hz`` and ``baseline_3khz`` cases of the chip testbench the
single differences at 0 Hz and at 3 kHz are equally accurate within the noise.
Satellites that share one Doppler, as in those cases, still leave a small bias
from the cross-correlation of their C/A codes, which the oscillator does not
cause. The 2-bit samples themselves carry a phase distortion that averages out
over an epoch at a few kHz but not at a few hundred Hz. With the amplitude and
noise of ``bit_edge_low`` it reaches 0.03 cycle in the mean of one baseline in
an epoch with a data bit edge, and an exact wipe-off with the NCO phase shows
the same error (Model runs, Data bit edge at a low carrier).

Events
~~~~~~

* ``slot_busy[s]`` is set at the edge that takes a dump of slot s into the
  queue. It is cleared at the edge that transfers the dump's last write (w5),
  the edge at which ``slot_done_valid`` rises. A set and a clear at one edge
  leave it set.
* ``overrun`` pulses when an engine loads slot s while ``slot_busy[s]`` is
  set, and when a dump is dropped at a full queue. A load counts while the
  dump is queued and also while it is processed, because the engine would
  then take rates that the loop has not yet written. When several happen in one
  cycle, ``overrun_slot`` takes the lowest engine's load, then the lowest
  engine's drop.
* The engine keeps, for every engine, the number of the last epoch it
  reported done. Epoch N is done when every engine has reported N and no dump
  of epoch N is queued or being processed. ``epoch_done_valid`` then pulses
  once with N and the length of the last dump taken in, and the reports are
  cleared. Epochs finish in order because one epoch of the loop's work takes
  far less than the 12.5 L cycles to the next. An engine must raise the dump
  of its last slot no later than its epoch report.
* ``active`` is high while the queue holds a dump, a dump is being processed,
  every engine has reported an epoch that is not yet done, or an output pulse
  is high. An engine event opens the clock gate by itself for the cycle that
  takes it in.

Bus protocol
~~~~~~~~~~~~

The request comes from the port register and is held while ``req_valid`` is
high and ``req_ready`` low. A transfer happens at the edge at which both are
high. Read data return in order, marked by one cycle of ``rsp_valid``, four
edges after the transfer. Writes are posted. The CS banks take and return
bits [31:0].

Reset
~~~~~

The core reset clears the queue, the busy bits, the epoch reports, the
sequencer and the length of the last dump. A dump in progress is abandoned,
and any of its writes not yet granted are never made.

Cycle budget
~~~~~~~~~~~~

A dump must finish within 300 cycles, from the cycle after ``dump_valid``
to the ``slot_done_valid`` pulse, with an empty queue and every request
granted at once. Three engines at L = 1,024 finish a slot every 341 cycles.
The sequence took 182 to 196 cycles with the offset term, depending on how
far the CORDIC inputs must be scaled. The tangent sums add one read and remove
three products, and the register on the read data adds one cycle: the loop
unit testbench reads 181 to 191 cycles over its 40 dumps. About 110 cycles are CORDIC runs, which the multiplier and
the divider overlap where their operands allow.

Verification
~~~~~~~~~~~~

The unit testbench (``tests/unit/loop_engine_run.sh``) plays dumps and engine
events against a behavioural model of the banks and of the crossbar port, and
clocks the engine through a model of its clock gate, whose enable it also
drives on ``unit_enable``. The golden arithmetic is
a Python transcription of this section, and it agreed with the reference
model's loop engine on 300 random dumps. Every bank write is compared bit for
bit, together with the read sequence and every event. The read of CM word
7s+2 may come anywhere among a dump's reads, and the check prints where it
came. A case passes under Verilator and under Icarus, whose four-state run
also shows whether a write or event carries an unknown bit after reset.

==================== ==============================================================
Case                 What it covers
==================== ==============================================================
discriminators       40 dumps on random slots, lengths and gains, with zero, axis
                     and full-scale prompts every third dump, tangent sums up to
                     the largest the correlator forms and at the ends of their
                     fields, and the cycle count per dump
discriminators_stall the same with ``req_ready`` low about half the time
data_bit             six pairs of slots that differ by a data bit on every prompt,
                     with the tangent fields complemented as the correlator would
                     dump the negated sums, give the same rates, discriminators
                     and baseline words
unwrap               settled at 0.02 cycle, a weak bit-edge epoch reading 0.48,
                     then a strong epoch at -0.03 that stays at -0.03
weak_prompt          five epochs at L = 8,192 with a cancelled master prompt in the
                     third. It writes the rates and Ep0, Dc0 of the second with a
                     zero prompt, and Ef of the fourth is zero
threshold            a master prompt equal to lambda and one above it at L = 1,024,
                     8,192, 8,184 and 4,096, and a slave prompt equal to lambda
overrun              a load of a queued slot, a load after its dump is done, and
                     five dumps in three cycles against four entries
epoch_done           two engines, one reporting early, and an epoch without dumps
reset                a core reset among the reads of a dump and with a dump queued,
                     then a dump offered in the first cycle after it
offset               master at 0.01 cycle and slaves 0.11, 1.19 and -2.08 cycles
                     away at L = 2,048 and 8,192, the NCOs at the signals' phases
                     with the tangent sums of their offsets: residuals within 0.001
                     cycle of 0 and single differences within 0.001 cycle of the
                     true ones
==================== ==============================================================

With these cases we have run the bench only against an RTL that still forms
offset sums. Every case fails there on its read sequence and on its baseline
words. The old rule of unwrapping against
the last single difference would have written 0.97 in the third epoch of the
unwrap case.

We also mapped the unit on its own to the slow-corner library. These figures
come before placement, so wires are not included.

================================ ============================== ==================================
Figure                           Value                          How it was obtained
================================ ============================== ==================================
cells                            13,864, of which 1,835         yosys ``synth`` and ``abc`` on the
                                 flip-flops                     slow-corner Liberty, no sizing
setup slack at 9.77 ns           -0.75 ns before sizing, 0.00   yosys with prefix adders, OpenROAD
                                 ns after it                    ``repair_design`` and
                                                                ``repair_timing``
================================ ============================== ==================================

The prompt strength threshold and the loop hold added 336 cells, 17 of them
flip-flops. The slack figures were taken before that and have not been
repeated, and none of the figures include the tangent sums. The flip-flops are mostly operand storage. The library has no flip-flop with
an enable, so each held bit also costs a multiplexer. The multiplier array
takes about 1,500 cells. The longest paths before sizing run through the
42-bit accumulator adder and the Booth array.
