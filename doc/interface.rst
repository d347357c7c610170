Durazno-BB interface
====================

This note gives what the outside world and the units see at their ports: the
chip pins, the SPI frame, the host registers, the bank map and the layout of
every word that more than one unit touches. Where two requests can meet on one
address or resource, the outcome is stated, or it is stated that the order is
free. The testbench is written from this note and from the specification.

Chip ports
----------

All signal pins go through the IHP pad cells: inputs through
``sg13g2_IOPadIn``, outputs through ``sg13g2_IOPadOut16mA``.

======================== ====== ===================================================
Port                     Dir    Function
======================== ====== ===================================================
``clk``                  in     core clock, 102.4 MHz (9.765625 ns)
``rst_n``                in     chip reset, active low, asserted asynchronously
``test_mode``            in     1 routes every clock onto ``clk`` and bypasses the
                                reset synchronizers
``scan_en``              in     scan shift enable, also opens every clock gate
``scan_in[3:0]``         in     scan chain inputs
``scan_out[3:0]``        out    scan chain outputs
``smp_clk``              in     forwarded sample clock, 8.192 MHz
``smp_ant1_i[1:0]``      in     antenna 1 (master) in-phase sample
``smp_ant1_q[1:0]``      in     antenna 1 quadrature sample
``smp_ant2_i/q[1:0]``    in     antenna 2 samples
``smp_ant3_i/q[1:0]``    in     antenna 3 samples
``smp_ant4_i/q[1:0]``    in     antenna 4 samples
``epoch_stb``            out    one sample period high on sample 0 of every epoch
``spi_sck``              in     SPI clock, mode 0, at most 12.5 MHz
``spi_cs_n``             in     SPI chip select, active low
``spi_mosi``             in     SPI data in
``spi_miso``             out    SPI data out
``irq``                  out    interrupt, active high, level
``pps``                  in     pulse per second, asynchronous
======================== ====== ===================================================

Samples
~~~~~~~

Each antenna delivers a 2-bit I and a 2-bit Q sample per ``smp_clk`` rising
edge. Bit 1 is the sign and bit 0 the magnitude:

===== =====
code  value
===== =====
00    +1
01    +3
10    -1
11    -3
===== =====

A sample of all four antennas is 16 bits. Antenna k (1 to 4) takes bits
``4k-1`` down to ``4k-4``, with I in the upper two bits and Q in the lower two.
Four consecutive samples form a 64-bit epoch word, sample j of the word (0 to
3) in bits ``16j+15`` down to ``16j``.

SPI frames
----------

The host port is an SPI slave in mode 0. Data are sampled on the rising edge
of ``spi_sck`` and change on its falling edge, MSB first.

A frame is a command byte, a 16-bit word address and then 64-bit data words.

=========== ===========================================================
Command bit Meaning
=========== ===========================================================
7           1 write, 0 read
6 to 4      must be 0; a frame with any of them set is ignored
3 to 0      target: 0 to 8 a bank (see the bank map), 9 the register
            space, 10 to 15 ignored
=========== ===========================================================

* Write: after the address, each complete 64-bit word is written to the
  address, and the address then increments. A word cut short by ``spi_cs_n``
  is not written.
* Read: after the address the host sends 16 turnaround clocks, during which
  ``spi_miso`` is 0, and then receives 64-bit words while it keeps
  ``spi_cs_n`` low. The address increments after each word, and the next word
  is fetched while the current one is shifted out.
* ``spi_miso`` is 0 outside the read data.
* Frames may follow each other with ``spi_cs_n`` high for one SPI period.

The 16 turnaround clocks are 1.28 us at 12.5 MHz, or 131 core cycles, of
which 114 remain once the request has been raised and the data must be held
for the first output edge. A bank read needs at most 15 of them: 3 to
synchronize the request, 2 to launch it, 5 for the read and 5 waiting under
the worst contention. The host port note gives the measured figures.

Reads of a unit in reset
~~~~~~~~~~~~~~~~~~~~~~~~

While ``CORE_RESET`` is active, or the core datapath is still inside its reset
release, a bank read returns the status word ``0xDEAD_0000_0000_0001`` and a
bank write is dropped. Register reads and writes work in every state except
chip reset.

Host registers
--------------

Target 9. Every register is 64 bits wide. Unused bits read 0 and ignore
writes. Addresses that are not listed read 0.

======= ===================== ====== ===================== ==============================================
Address Name                  Access Reset                 Contents
======= ===================== ====== ===================== ==============================================
0x00    ``ID``                RO     see text              ``0x4455_525A`` in [63:32], version 3 in
                                                           [15:8], ``NUM_ENGINES`` in [3:0]
0x01    ``CONTROL``           RW     0                     [0] ``SMP_RESET`` (held until cleared),
                                                           [1] ``CORE_RESET`` (self-clearing, reads 0),
                                                           [2] ``ATT_ENABLE``, [3] ``PPS_FALLING``
0x02    ``SLOT_ENABLE``       RW     0                     one bit per slot, [35:0]
0x03    ``EPOCH_LEN``         RW     8192                  samples per epoch [13:0], 1,024 to 8,192 in
                                                           steps of 8; other values are clipped to
                                                           the range and rounded down to a step
0x04    ``FILTER_INTERVAL``   RW     50                    epochs between filter steps [15:0], 0 stops
                                                           the filter
0x05    ``IRQ_STATUS``        RW1C   0                     [0] epoch done, [1] filter done, [2] PPS,
                                                           [3] ``EPOCH_DROP``, [4] ``LOOP_OVERRUN``
0x06    ``IRQ_ENABLE``        RW     0                     same bits as ``IRQ_STATUS``
0x07    ``PPS_TIME``          RO     0                     [47:16] epoch count, [13:0] sample index,
                                                           captured on the ``pps`` edge that
                                                           ``PPS_FALLING`` selects
0x08    ``EPOCH_COUNT``       RO     0                     [31:0] epochs opened since ``rst_n``,
                                                           [47:32] epochs dropped; kept across
                                                           ``CORE_RESET``
0x09    ``SLOT_BUSY``         RO     0                     [35:0] slot busy, [63] attitude engine busy
0x0A    ``LAST_EPOCH``        RO     0                     [15:0] number of the last epoch whose
                                                           correlation, loop and aiding finished
0x0B    ``OVERRUN_SLOT``      RO     0                     [5:0] the slot of the last ``LOOP_OVERRUN``
0x0C    ``LOOP_GAIN``         RW     see text              loop gains, see the specification
0x0D    ``AIDING_GAIN``       RW     see text              slave residual gain, see the specification
0x10+e  ``ENGINE_STATS``      RO     0                     engine e: [23:0] cycles from its first to its
                                                           last sample of the last finished epoch, both
                                                           counted, [47:24] channel-samples correlated
                                                           in that epoch, [63:48] its epoch number
0x14+e  ``ENGINE_SPARE``      RO     0x0000_FFFF_FF00_0000 engine e: [23:0] cycles from its last sample
                                                           of an epoch to the next announcement, [47:24]
                                                           the least such value since reset (all ones
                                                           before the first), [63:48] epoch number
0x18+r  ``READ_LATENCY``      RW     0                     requester r: 4 bits per bank, [4b+3:4b] for
                                                           bank b, the largest latency in cycles of a
                                                           read granted in its first cycle; any write
                                                           clears the register
======= ===================== ====== ===================== ==============================================

``ENGINE_STATS`` is updated when the engine finishes an epoch, and an epoch in
which no slot ran leaves it unchanged. ``ENGINE_SPARE`` is taken at each
announcement: the cycles since the engine's latest sample (0 if a sample is
taken in that cycle), with the epoch of that sample. An announcement that
finds no sample since the previous one is not counted.

``ENGINE_STATS`` and ``ENGINE_SPARE`` belong to the engines and
``READ_LATENCY`` to the crossbar, so ``CORE_RESET`` returns them to their
reset values, unlike the other host registers. The sample port only writes: a read from it would be
treated like a request outside its bank list, so its ``READ_LATENCY`` stays 0.

Requester numbers for ``READ_LATENCY``: 0 sample port, 1 loop engine, 2
attitude engine, 3 host port, 4 and up the engines. The latency of a read is
counted from the edge that launches it from the requester's port register to
the edge at which the requester captures the data.

``LOOP_OVERRUN`` is set when an engine loads a slot whose previous dump is
still queued or still being processed by the loop engine, or when a dump
finds the loop engine's queue full and is dropped. ``OVERRUN_SLOT`` then
holds that slot.

``irq`` is high while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` are both
set. A status bit is set by its event and cleared by writing 1 to it. If the
event and the clearing write meet in one cycle, the event wins and the bit
stays set.

A write to ``CONTROL`` sets all its writable bits from the written word.
Host firmware should therefore build each ``CONTROL`` write from the value it
last wrote, so that setting ``CORE_RESET`` or changing ``SMP_RESET`` keeps
``ATT_ENABLE`` and ``PPS_FALLING``.

PPS events
~~~~~~~~~~

``pps`` is synchronized to ``clk``, and the PPS event is a change of the
synchronized level from one cycle to the next in the direction that
``PPS_FALLING`` selects:

=============== ================ ==========================================
``PPS_FALLING`` Event            Change that does nothing
=============== ================ ==========================================
0 (reset)       ``pps`` rises    ``pps`` falls
1               ``pps`` falls    ``pps`` rises
=============== ================ ==========================================

The event captures the epoch count and sample index into ``PPS_TIME`` and
sets ``IRQ_STATUS[2]``. The index is that of the last sample that the core
side has taken from the sample FIFO, which was captured at the pins 1 to 2.1
sample periods before the ``pps`` edge. A sample enters the FIFO one
``smp_clk`` period after its capture, its write pointer is synchronized into
``clk`` in about as many cycles as the ``pps`` level, and samples arrive one
period apart. Simulation gave 1.05 to 2.06 periods. Both are updated on the third or fourth rising ``clk``
edge after the pin changes, depending on where the change falls in the first
flop's sampling window.

* Writing ``PPS_FALLING`` never makes an event, whatever level ``pps`` has.
  Only a change of the pin after the write can.
* A change that reaches the synchronized level in the cycle in which the
  ``CONTROL`` write is made is judged by the old setting, and every later
  change by the new one.
* After ``rst_n`` the previous level counts as low, so a ``pps`` that is high
  when the reset ends makes one rising event.
* ``PPS_FALLING`` is cleared by ``rst_n`` alone and is kept across
  ``CORE_RESET`` and ``SMP_RESET``.

Apart from the version field, version 3 differs from version 2 in bits [31:20]
of the slave words 1 and 2 and bits [63:32] of the code generator word, which
carry the tangent sums where version 2 repeated the sign of the dump or wrote
zero, and in the residuals and single differences, which version 3 refers to
the NCO phase. Version 2 differs from
version 1 only in ``PPS_FALLING``. On version 1, bit 3 of ``CONTROL`` reads 0
and ignores writes, and only a rising ``pps`` counts.

Slot and attitude writes
~~~~~~~~~~~~~~~~~~~~~~~~

Slot s owns words 7s to 7s+6 of CM and of CS1 to CS3, and words 6s to 6s+5 of
AT. The host writes slot words only while the slot's ``SLOT_ENABLE`` bit and
its ``SLOT_BUSY`` bit are both clear, and the global words of AT only while
``ATT_ENABLE`` and the attitude busy bit are both clear. The hardware does not
block other writes: they are served in grant order like any other access, and
an engine, loop or attitude write-back can overwrite them.

``SLOT_BUSY[s]`` is set when an engine loads slot s with its enable bit set,
and stays set until the engine's write-back, the loop engine's writes for that
dump and the attitude engine's aiding writes for that slot have all been
granted. Clearing ``SLOT_ENABLE[s]`` therefore stops the slot at its next load,
and ``SLOT_BUSY[s]`` falls at most about three epochs later. While
``ATT_ENABLE`` is clear no aiding write is made and the aiding part of the busy
bit is released. The attitude busy bit is set while a prediction pass or a
filter step is running.

``SLOT_ENABLE`` is sampled only when an engine loads a slot, so setting a bit
takes effect at the slot's next load, and clearing it stops the slot after
the current epoch.

Resets
------

================= ===================================== ==========================================
Reset             Clears                                Keeps
================= ===================================== ==========================================
``rst_n`` low     every register of the chip            nothing; banks keep their contents
``SMP_RESET``     sample capture, sample counter,       FIFO write pointer, the received
                  active epoch length, ``epoch_stb``    ``EPOCH_LEN`` value, the sample side of the
                                                        length handshake
``CORE_RESET``    engines, loop and attitude engines,   host registers except ``ENGINE_STATS``,
                  crossbar queues, the core side of     ``ENGINE_SPARE`` and ``READ_LATENCY``,
                  the sample port, and the next epoch   the SPI side, the sample domain, bank
                  is written to pair A                  contents
``spi_cs_n`` high SPI shift register and bit counter    the frame handshake, read data, registers
================= ===================================== ==========================================

* After ``SMP_RESET`` is cleared, the sample domain starts a new epoch at the
  next sample with the received ``EPOCH_LEN`` value, and ``epoch_stb`` pulses.
* An ``EPOCH_LEN`` write made while ``SMP_RESET`` is set is still taken by the
  sample domain and applies from the first epoch after the reset, provided
  ``smp_clk`` has run since ``rst_n`` (see below).
* After ``SMP_RESET`` or ``CORE_RESET`` the core side discards samples until
  the next sample-0 tag. The epoch that was being written is never announced
  and never correlated.
* ``CORE_RESET`` lasts 16 core cycles from the write that sets it. During those
  cycles and the two cycles after, the crossbar grants nothing to the engines,
  loop and attitude engine, and host bank accesses return the status word.
* A transfer offered in the first cycle after a reset ends is taken: the first
  SPI frame after ``rst_n`` rises, the first bank access after ``CORE_RESET``
  ends, and the first sample after ``SMP_RESET`` ends.

Epoch length changes
~~~~~~~~~~~~~~~~~~~~

A write to ``EPOCH_LEN`` is sent to the sample domain through a
request/acknowledge handshake. The sample domain applies it at its next epoch
boundary. The sample-0 tag carries the length of the epoch that it opens, so
both domains split every epoch alike. A second write before the first is
acknowledged replaces the held value, and the later one is sent once the
handshake is free. Reading ``EPOCH_LEN`` returns the last value written, as
clipped and rounded.

A write made before ``smp_clk`` has started applies from the second epoch
after it starts, and the first has the reset length of 8,192 samples. With
``smp_clk`` idle since power-up, the sample domain leaves its reset on its
second edge and takes sample 0 on its third, while the written length arrives
through the handshake on the fifth. Both domains still split the epochs alike
through the tag, and no sample is lost.

Epoch numbers
~~~~~~~~~~~~~

Every sample-0 tag that the core side takes opens an epoch and takes the next
number, starting at 1 after ``rst_n``. Dropped and abandoned epochs use up
their numbers, so the numbers of correlated epochs can have gaps. Numbers are
kept across ``CORE_RESET``, so a stale rate tag can never match a later epoch
early. The low 16 bits are the epoch number of tags and events.

Dropped epochs
~~~~~~~~~~~~~~

Epochs alternate between pair A (EB0, EB1) and pair B (EB2, EB3). A pair is
busy from the moment its epoch is announced to the engines until every engine
has finished every slot on it. An epoch whose pair is still busy at its
sample 0 is dropped whole: none of its samples are written, the drop count in
``EPOCH_COUNT`` increments, ``EPOCH_DROP`` is set and the next epoch tries the
same pair again. The host should change ``EPOCH_LEN`` only with every slot
disabled.

Bank map
--------

====== ====== ========================================= ==========================
Target Bank   Contents                                  Requesters
====== ====== ========================================= ==========================
0      EB0    epoch pair A, samples 0 to L/2-1          sample port (write), engines, host
1      EB1    epoch pair A, samples L/2 to L-1          same
2      EB2    epoch pair B, first half                  same
3      EB3    epoch pair B, second half                 same
4      CM     master slot state, 64 bits, 7 words/slot  engines, loop, attitude, host
5      CS1    antenna 2 slot state, 32 bits             engines, loop, attitude, host
6      CS2    antenna 3 slot state, 32 bits             engines, loop, attitude, host
7      CS3    antenna 4 slot state, 32 bits             engines, loop, attitude, host
8      AT     attitude data, 64 bits                    loop, attitude, host
====== ====== ========================================= ==========================

Sample s of an epoch of length L is in the first bank of its pair if s < L/2,
else in the second, at word address ``(s mod L/2) / 4``. The 32-bit banks
return their word in bits [31:0] with [63:32] zero, and take bits [31:0] of a
write.

Master slot words (CM)
~~~~~~~~~~~~~~~~~~~~~~

==== ================================================ =========== ===========
Word Contents                                         Writer      Host init
==== ================================================ =========== ===========
0    [63:32] carrier phase, [31:0] code phase          engine      yes
1    [63:32] carrier rate, [31:0] code rate            loop        yes
2    code generator, tangent sums, see below          engine      yes
3    early dump: [51:32] Q, [19:0] I                   engine      no
4    prompt dump: [51:32] Q, [19:0] I                  engine      no
5    late dump: [51:32] Q, [19:0] I                    engine      no
6    loop state, see the loop engine                   loop        yes (0)
==== ================================================ =========== ===========

Phases are fractions of a cycle (carrier) or of a chip (code) in units of
2^-32. Rates are signed, in the same units per sample. Dumps are 20-bit two's
complement numbers, and each field is sign-extended to its 32-bit half.

Code generator word: [9:0] G1 register, [19:10] G2 register, [20] the
previous chip, [27:24] first G2 tap, [31:28] second G2 tap (tap numbers 1 to
10), [47:32] and [63:48] the master's tangent sums I and Q of the slot's last
epoch, shifted right by 9 (signed). The taps select the satellite and are
carried through unchanged. The engine writes bits [23:21] as zero, and a load
ignores them and bits [63:32], so the host may write any value there when it
initializes the word.

Slave slot words (CS1 to CS3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==== ================================================ =========== ===========
Word Contents                                         Writer      Host init
==== ================================================ =========== ===========
0    carrier phase                                    engine      yes
1    [19:0] prompt I dump, [31:20] tangent sum I      engine      no
2    [19:0] prompt Q dump, [31:20] tangent sum Q      engine      no
3    running carrier rate                             engine      yes
4    aided rate for even target epochs                attitude    no
5    aided rate for odd target epochs                 attitude    no
6    [15:0] tag of word 4, [31:16] tag of word 5      attitude    yes
==== ================================================ =========== ===========

A tangent sum is the slave's prompt integrand weighted by the tangent of its
NCO's offset from the oscillator angle, summed over the slot's last epoch and
shifted right by 13 (12 bits, signed). The specification gives the arithmetic
("Durazno-BB specification", Correlator engine, Arithmetic). Bits [31:20]
therefore do not repeat the sign of the dump.

An engine that loads a slot for epoch m takes word ``4 + (m mod 2)`` as the
slave carrier rate if the tag of that word equals ``m mod 2^16``, and
otherwise the running rate in word 3. It writes the rate it used back into
word 3. The host initializes word 3 with the starting rate and word 6 with
tags that cannot match soon, such as the epoch count plus 0x8000 in both
halves.

Attitude bank (AT)
~~~~~~~~~~~~~~~~~~

Words 0 to 215 hold six words for each slot s:

===== ====================================================== ========== ==========
Word  Contents                                               Writer     Host init
===== ====================================================== ========== ==========
6s    line of sight: [15:0] x, [31:16] y, [47:32] z,         host       yes
      signed Q1.14, east-north-up
6s+1  ambiguities: [15:0], [31:16], [47:32] baselines 1      host       yes
      to 3, signed integer cycles; [48] the slot's
      ambiguities are fixed
6s+2  baseline 1: [31:0] single difference, [63:32]           loop       yes (0)
      unwrap reference, both signed Q12.20 cycles
6s+3  baseline 2, same layout                                loop       yes (0)
6s+4  baseline 3, same layout                                loop       yes (0)
6s+5  [15:0], [31:16], [47:32] residuals of baselines 1      loop       no
      to 3, signed Q0.16 cycles; [48] prompts strong enough
      for the reference to follow
===== ====================================================== ========== ==========

Words 216 to 255 hold the filter and the body frame. Their layout is given in
the attitude engine section of the specification.

Crossbar ordering
-----------------

* A request to a bank outside the requester's list (see the bank map), or to
  a target above 8, is granted at once: a write is dropped and a read returns
  zero with the normal latency.
* Each bank grants one access a cycle. At the epoch banks the sample port
  always wins. Among the other requesters each bank grants round-robin,
  starting after the last requester granted at that bank.
* Accesses to one bank take effect in grant order. A write takes effect two
  cycles after its request is launched. A read granted after a write to the
  same address returns the written data; a read granted before it returns
  the old data.
* Accesses of one requester to different banks can complete out of order
  only in the sense that writes are posted: read data always return in the
  order of the reads.
* A read returns its data exactly five cycles after the request is launched
  when it is granted at once, and one cycle later for every cycle it waits.
* The loop and attitude writes to one slot never meet: the loop writes the
  master rate and loop state, AT words 6s+2 to 6s+5, and the attitude engine
  the slave aided rates and tags.
