Correlator engine
-----------------

Engine e serves slots 12e to 12e+11. When an epoch is announced it runs
every slot whose ``SLOT_ENABLE`` bit is set at load time, in slot order, over
all L samples of the epoch, one sample a cycle. A slot whose bit is clear is
skipped and costs no sample cycles. After the last slot it reports the epoch
done, which frees the pair once every engine has done so.

Arithmetic
~~~~~~~~~~

The arithmetic below is exact: the reference model and the bench compare the
dumps, phases and generator words bit for bit.

For each sample s = 0 to L-1 of the epoch, in order:

1. The carrier NCO of each antenna gives a sector ``p = phase[31:29]`` and a
   local oscillator from this table (the sector centres scaled by 2 and
   rounded):

   ====== === === === === === === === ===
   p      0   1   2   3   4   5   6   7
   ====== === === === === === === === ===
   cos    2   1   -1  -2  -2  -1  1   2
   sin    1   2   2   1   -1  -2  -2  -1
   ====== === === === === === === === ===

   Antenna 1 uses the master carrier NCO and antenna k (2 to 4) the carrier
   NCO of slave bank CS(k-1). The oscillator angle lies 302 units of 2^-12
   cycle into an even sector and 210 into an odd one (26.565 and 18.435
   degrees, rounded). The offset of antenna a's NCO phase from that angle is::

       o_a = phase[28:20] - (phase[29] ? 210 : 302)

   a signed number from -302 to +301 in units of 2^-12 cycle. Its tangent
   weight is::

       t_a = round(256 * tan(2*pi * o_a / 4096))

   an 8-bit signed number from -128 to +127. No offset falls within 0.0009 of
   a rounding tie, so any exact evaluation gives the same table.
2. Carrier wipe-off of the sample (I, Q) of each antenna, with the values of
   the sample table in the interface note::

       wi = I*cos + Q*sin
       wq = Q*cos - I*sin

3. Code chips. Let c(k) be the chip that the generator gives for its current
   state, c(k+1) the chip of the next state and c(k-1) the stored previous
   chip. With the code phase fraction f = code phase [31]::

       prompt = c(k)
       early  = f ? c(k+1) : c(k)
       late   = f ? c(k)   : c(k-1)

   A chip bit b stands for the value 1 - 2b.
4. Accumulation, 20-bit two's complement: the master adds ``wi*chip`` and
   ``wq*chip`` of antenna 1 into its early, prompt and late I and Q
   accumulators. Slave k adds ``wi*prompt`` and ``wq*prompt`` of antenna k+1
   into its prompt I and Q accumulators.
5. Tangent sums, 25-bit two's complement: every antenna a adds its prompt
   integrands times its weight, ``wi*prompt*t_a`` into TI_a and
   ``wq*prompt*t_a`` into TQ_a. Antenna 1 is the master's prompt, antenna
   k+1 that of slave k. A sum stays within 9 * 128 * 8,192 = 9,437,184,
   which is below 2^24, so it never wraps.
6. NCO steps, all modulo 2^32: every carrier phase adds its rate, and the
   code phase adds the code rate. If the code addition carries out of bit 31
   (unsigned), the generator steps once: the previous chip takes c(k), then
   G1 and G2 shift.

Accumulators and tangent sums start from zero at every slot. After sample
L-1 they are the dumps. The master's tangent sums are dumped as
``TI_1 >>> 9`` and ``TQ_1 >>> 9`` (16 bits, at most 18,432 in magnitude), and
each slave's as ``TI >>> 13`` and ``TQ >>> 13`` (12 bits, at most 1,152),
because the slave words have only 12 bits to spare.

The prompts are wiped off with the oscillator angle, not with the NCO phase,
so each sample's contribution is turned by its antenna's offset o. Since
``exp(-j*o) = cos(o) * (1 - j*tan(o))``, the sum P - jT/256 has, sample by
sample, the angle of a wipe-off with the NCO phase. The factor 1/cos(o)
only weights the samples. The loop engine forms this corrected prompt before
the residual (Loop engine, Residuals and single differences). A data bit
negates a sample's integrand in the prompt and in the tangent sum alike, so an
edge inside the epoch leaves the correction right.

C/A generator
~~~~~~~~~~~~~

G1 and G2 are 10-bit registers with stage i in bit i-1. The chip of a state is
``G1[9] ^ G2[t1-1] ^ G2[t2-1]``, where t1 and t2 are the slot's tap numbers
from the code generator word. A step shifts each register one stage up
(stage i+1 takes stage i) and loads stage 1 with its feedback::

    G1 feedback = G1[2] ^ G1[9]
    G2 feedback = G2[1] ^ G2[2] ^ G2[5] ^ G2[7] ^ G2[8] ^ G2[9]

A tap number outside 1 to 10 selects no stage and contributes 0. Both
registers start the code period at all ones, so the first chip of a period is
the one given by those states. The taps of satellite PRN 1 are 2
and 6, of PRN 2 are 3 and 7, as in the GPS interface specification
(IS-GPS-200, table 3-Ia).

Slave carrier rate
~~~~~~~~~~~~~~~~~~

When slot s is loaded for epoch m, each slave takes its rate from word
``4 + (m mod 2)`` if the tag of that word equals ``m mod 2^16``, and from the
running rate (word 3) otherwise. The chosen rate is written back to word 3.

Write-back
~~~~~~~~~~

After the last sample of a slot the engine writes CM words 0, 2, 3, 4 and 5
and CS words 0 to 3 of each slave. It never writes CM words 1 and 6 or CS
words 4 to 6. Three of the words also carry the tangent sums:

====== ==================== ====================================================
Bank   Word                 Contents
====== ==================== ====================================================
CM     7s+2                 [31:0] code generator, bits 21 to 23 zero,
                            [47:32] ``TI_1 >>> 9``, [63:48] ``TQ_1 >>> 9``
CSk    7s+1                 [19:0] prompt I dump, [31:20] ``TI_(k+1) >>> 13``
CSk    7s+2                 [19:0] prompt Q dump, [31:20] ``TQ_(k+1) >>> 13``
====== ==================== ====================================================

A load takes G1, G2, the previous chip and the taps from bits [20:0] and
[31:24] of the code generator word and ignores the rest, which holds the
tangent sums of the last epoch. The slot's dump event goes to the loop engine
once every write-back has been granted.

Pipeline
~~~~~~~~

The engine holds two slots at a time. The working slot sits in the NCO
registers and streams its samples. The slot buffer holds either the slot that
has just finished, while its state is written back, or the next slot, while its
state is prefetched. A sample passes four stages:

===================== ====================================== ==========================================
Stage                 Registers                              Contents
===================== ====================================== ==========================================
A, word buffer and    word queue (5 x 64 bits), ``a_sample`` epoch words in read order, and the 16-bit
sample select                                                sample picked by the low bits of the
                                                             sample counter
B, NCO and code step  carrier and code phases, G1, G2,       NCO state of the sample in stage A, which
                      previous chip                          steps at the same edge
                      ``b_sample``, ``b_sector``,            4-bit sample, sector ``phase[31:29]`` and
                      ``b_position``, ``b_early``,           ``phase[28:20]`` per antenna, one copy of
                      ``b_prompt``, ``b_late``               the three chips
C, carrier wipe-off   ``c_wipe_i``, ``c_wipe_q``,            wiped I and Q per antenna (5 bits, -12 to
                      ``c_prompt``, ``c_early``,             12), and the chips again with one prompt
                      ``c_late``                             copy per antenna path
D, code wipe-off and  six master and six slave accumulators, running sums of 20 bits, tangent sums of
accumulate            eight tangent sums                     25 bits
===================== ====================================== ==========================================

Only the adder and its register sit in the phase and accumulator loops:

* A phase register feeds its adder, and the adder feeds the register back
  through the slot-change multiplexer. The rate operand is forced to zero in
  cycles without a sample, so a held slot keeps its phases and the same adder
  output serves the write-back.
* The carry of the code adder steps G1, G2 and the previous chip.
* An accumulator adds the wiped value, negated for a chip bit of 1. The first
  sample of a slot masks the old sum with an AND gate on the feedback, which
  is the only gate in the loop besides the adder.

The chips leave stage B as a single copy and are registered again in stage C
for each antenna, so the fanout to the accumulators hangs off registers near
them. The host's ``SLOT_ENABLE`` bits are registered once inside the engine
before the slot search.

Slot buffer and prefetch
~~~~~~~~~~~~~~~~~~~~~~~~

The buffer cycles through five states:

============ ==========================================================
State        Meaning
============ ==========================================================
``EMPTY``    free, the next enabled slot can be loaded
``FILL``     prefetch reads of the next slot in flight
``READY``    next slot complete in the buffer
``DUMP``     finished slot handed over, waiting for its last sample to
             be accumulated
``DRAIN``    write-back of the finished slot in progress
============ ==========================================================

In normal operation the buffer is ``READY`` when the last sample of the
working slot reaches stage B. At that edge the two swap: the NCO registers
take the prefetched slot, and the buffer takes the final phases, generator
state and slave rates of the finished one. Stage A takes the first sample of
the new slot at the same edge, so a slot change costs no cycle. The dumps
follow three cycles later, once the last sample has been accumulated, and the
17 writes start.

When the write-back has been granted the loader picks the next enabled slot of
the running epoch. This is the load: ``SLOT_ENABLE`` is sampled, a disabled
slot is skipped at no cost, ``load_valid`` pulses and the slot's busy bit is
set. The 15 prefetch reads and the 17 writes go out in this order:

=========== ==============================================================
Access      Order
=========== ==============================================================
reads       CM 0, 1, 2, then for CS1, CS2 and CS3 in turn words 6, 0, 3
            and ``4 + (m mod 2)``
writes      CM 0, 2, 3, 4, 5, then for CS1, CS2 and CS3 in turn words 0,
            1, 2, 3
=========== ==============================================================

Because responses return in order, the tag word is in the buffer before the
rates. Word 3 is always taken as the rate, and the aided word replaces it only
when its tag matched. The aided word of the other parity is never read.

The epoch words of a slot are read in sample order, from the first bank of
the pair (addresses 0 to L/8-1) and then from the second. Reads for the next
slot start as soon as it is loaded, so its first words are queued when the
swap comes.

If the buffer is not ``READY`` when the last sample steps, the working slot is
held with its final state in the NCO registers. It swaps as soon as the
buffer becomes ``READY``. If nothing is left to load, it retires into the
empty buffer and is written back from there.

Crossbar port
~~~~~~~~~~~~~

The port register takes a new request only when it is empty, so the engine
issues at most one request every two cycles. In return ``req_ready`` drives
only ``req_valid`` and a one-cycle accepted flag. Each accepted read leaves its
tag (an epoch word or a prefetch index) in a 4-entry queue, and ``rsp_valid``
pops it.

Epoch reads have priority while fewer than 5 words are queued or in flight.
Otherwise the port serves the write-back, then the prefetch. After a word is
taken the engine still holds or awaits 4 words, which last 16 cycles. Under
the worst round-robin the refill arrives 13 cycles after the pop:

* up to 5 cycles for a state access that holds the port at CM behind four
  other requesters,
* 1 cycle to launch the epoch read,
* up to 2 cycles at the epoch bank behind the other engine and the host,
* the 5-cycle read.

Sustained waits are limited by the port cadence instead. An epoch read that
loses one arbitration holds the port for 3 cycles, and a slot access that
loses four holds it for 6, so a slot of 1,024 samples then needs 960 port
cycles. The bench keeps a rate of 1.0 with exactly these waits on every
request. It stalls when every epoch read waits 2 cycles, which needs the host
and another engine on the same epoch bank at every read.

Cycle budget
~~~~~~~~~~~~

An epoch of L samples takes 12.5 L core cycles to arrive, and an engine
streams 12 L samples over it. At L = 8,192 it needs 98,304 of the 102,400
cycles, which leaves 4,096 (4%).

Slot changes are free, but every epoch has a fixed cost without contention:

* 47 cycles from the announcement to the first sample, for the prefetch of the
  first slot.
* 40 cycles from the last sample to ``epoch_done``, for the last write-back.

Counted from the last sample, the spare is therefore 4,049 cycles at
L = 8,192 and 465 cycles at L = 1,024. The last write-back runs inside it. The
chip testbench workload at L = 1,024 reports ``epoch_spare_cycles`` 464.

Port traffic is L/4 epoch reads and 32 state accesses a slot. At L = 1,024 the
288 requests need at least 576 of the slot's 1,024 cycles.

Measurement registers
~~~~~~~~~~~~~~~~~~~~~

``ENGINE_STATS`` and ``ENGINE_SPARE`` are kept as follows:

* A channel-sample is one sample of one slot on all four antennas, counted in
  stage A. The span runs from the first to the last sample of the epoch, both
  counted, so a rate of exactly 1.0 means no stall.
* The statistics are published when the epoch finishes, or earlier when a
  sample of the next epoch enters stage A.
* At each announcement the engine records the cycles since its latest sample,
  and 0 if a sample is in stage A in that cycle. It records only if it has
  correlated a sample since the previous announcement. The epoch number field
  is the epoch of that sample.

Clock gate
~~~~~~~~~~

``active`` is high while an epoch is running, closing or queued, while the
working slot or the buffer holds a slot, during the ``epoch_done`` pulse, and
from the latest sample to the next announcement. The last term keeps the clock
running between epochs whenever slots are enabled, because the spare count
needs it. With every slot of the engine disabled the gate closes after each
``epoch_done``.

The register gates inside the engine run from ``free_clk``, which is ``clk``
ahead of the unit gate, and AND the unit gate's enable (``unit_enable``) into
their own.

The gate is closed while the engine is in reset, so the reset must act
asynchronously. Every register resets to zero (the least spare is kept
inverted), which also lets a two-state simulation without a reset edge start
in the reset state.

Queued epochs
~~~~~~~~~~~~~

An epoch announced before the engine has finished the previous one is an
overrun of the cycle budget. We queue it, one deep, while the previous epoch
still has slots to load. Once those are all loaded it becomes the running
epoch, so its first slot is prefetched during the last slot of the previous
epoch and streams without a gap. ``epoch_done`` still comes once per epoch and
in order.

Note that the queued epoch may bring back the slot that is still streaming
(one enabled slot). Its load then waits until that slot's write-back has been
granted, so it reads the written-back phases. A third announcement while one
is queued would be ignored, but the sample port cannot make one because the
pair of the running epoch is still busy.

Unit testbench
~~~~~~~~~~~~~~

The unit testbench (``tests/unit/correlator_engine_tb.sv``, run by
``tests/unit/correlator_engine_run.sh``) drives one engine behind a clock gate
modelled like the one in the core, and gives the engine the free clock and
that gate's enable as well. A bank model answers reads four edges after
the grant and can withhold grants. A golden model written from the arithmetic
above updates its own copy of the slot banks, and the two copies are compared
word for word after every epoch. Slot state is random, with code rates from
2^28 to 2^31 so that the generator steps, nonzero carrier rates and random
taps. The slave tags make CS1 take the aided word, CS2 hold its matching tag
in the other parity's half, and CS3 mostly fall back to word 3.

The code generator words start with random bits in [63:32] and [23:21],
which a load must ignore. The script runs the bench for every engine of the
package in Verilator, for engine 0 in Icarus with four-state values, and for
engine 0 on a generic yosys netlist of the engine. A run passes when every
check below holds:

=================================================== ================================
Check                                               Passes when
=================================================== ================================
after reset                                         ``active`` low, no output unknown
epochs 5 and 6, L = 1,024, slots 0, 2, 3, 7, 11      banks equal the golden model
rate with every grant at once                       5,120 samples in 5,120 cycles
skipped slots                                       loads and dumps only for enabled
                                                    slots, others untouched
spare after a 300-cycle pause                       343 cycles, recorded as least
epoch 7, L = 2,048, 30% lost grants and one         banks equal, span longer than
40-cycle outage                                     the 10,240 samples
queued epoch with one slot                          banks equal, done in order
queued epoch with three slots                       banks equal, rate 1.0
epoch with no slot enabled                          ``epoch_done``, no load
idle after the last epoch                           ``active`` low
epoch 13, L = 1,024, every epoch read waits 1       banks equal, 12,288 samples in
cycle and every slot access 4                       12,288 cycles
epoch 14, L = 8,192, twelve slots                   98,304 samples in 98,304 cycles
epoch 19, every carrier rate 0                      each tangent field equals its
                                                    prompt times the weight of its
                                                    parked NCO (-109, 76, -44, 85),
                                                    shifted, and banks equal
every write                                         CM 0, 2 to 5 and CS 0 to 3 of
                                                    the engine's own slots only
=================================================== ================================

We ran the bench with the tangent sums in its golden model only on an RTL
that still forms offset sums (Verilator, engine 0, and Icarus). There every
bank comparison and the carrier rate 0 check fail, and the other checks pass.

Before the tangent sums we also checked the bench against hand-made faults in
a copy of the RTL. It fails for each of these: the aided word read without regard to parity, late
or early chip taken from the wrong state, the accumulator not cleared at a
slot start, the generator stepped on the wrong carry, the second tap ignored,
the same-slot wait removed, the span counted exclusively, disabled slots
loaded, and the ``epoch_done`` or spare terms left out of ``active``.

Size
~~~~

The quick count in IHP SG13G2 cells (slow corner library) is 11,934 cells,
2,441 of them flip-flops, against 7,000 planned. The count predates the
tangent sums. The two slot state sets, the
accumulators and the word queue alone take about 1,500 flip-flops. In a trial
synthesis with buffering and ideal wires the engine closes at 8.0 ns at the
slow corner, 1.8 ns inside the clock period. It has not yet been placed.
