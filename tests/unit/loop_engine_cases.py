"""Builds the loop engine unit cases, and checks a testbench log against the golden arithmetic.

usage: loop_engine_cases.py make CASE DIR      writes DIR/CASE.ops and DIR/CASE.json
       loop_engine_cases.py check CASE DIR     reads DIR/CASE.log, exits 1 on any mismatch
"""

import json
import math
import random
import re
import sys
from pathlib import Path

from loop_golden import LOOP_GAIN_RESET, MASK32, master_tangent, process_dump, slave_tangent, sx

BANK_CM, BANK_CS1, BANK_AT = 4, 5, 8
SLOTS_PER_ENGINE = 12
BANK_NAMES = {4: "CM", 5: "CS1", 6: "CS2", 7: "CS3", 8: "AT"}
CYCLE_BUDGET = 300
TANGENT_LIMIT = 9 * 128 * 8192                          # largest tangent sum the correlator can form

OP_END, OP_BANK_WRITE, OP_DUMP, OP_LOAD, OP_EPOCH_DONE = 0, 1, 2, 3, 4
OP_STEP, OP_WAIT_IDLE, OP_GAIN, OP_STALL, OP_RESET = 5, 6, 7, 8, 9

PACKAGE = Path(__file__).resolve().parents[2] / "rtl" / "durazno_pkg.sv"
ENGINES = int(re.search(r"localparam int NUM_ENGINES = (\d+);", PACKAGE.read_text()).group(1))
LAST_ENGINE = ENGINES - 1


def mask(value, bits):
    return value & ((1 << bits) - 1)


def pack_dump(i, q):
    return (mask(q, 32) << 32) | mask(i, 32)


def slave_words(i, q, tangent_i=0, tangent_q=0):
    """Slave prompt words, each with its 12-bit tangent sum in bits [31:20]."""
    return (mask(tangent_i, 12) << 20) | mask(i, 20), (mask(tangent_q, 12) << 20) | mask(q, 20)


def code_word(tangent_i=0, tangent_q=0, generator=0):
    """Code generator word with the master's 16-bit tangent sums in [47:32] and [63:48]."""
    return (mask(tangent_q, 16) << 48) | (mask(tangent_i, 16) << 32) | generator


def flip_slave(word):
    # A data bit negates the undumped sum, and a floor shift of a negated sum gives the complement.
    return (mask(~(word >> 20), 12) << 20) | mask(-sx(word, 20), 20)


def flip_code_word(word):
    return (mask(~(word >> 32), 32) << 32) | (word & MASK32)


def before_correction(i, q, tangent):
    """The prompt that zero tangent sums, read at the middle of their step, turn into (i, q)."""
    return i - tangent(0), q + tangent(0)


def cycles(value):
    return int(round(value * (1 << 20)))


class Case:
    def __init__(self):
        self.ops = []
        self.cm = [0] * 256
        self.cs = [[0] * 256 for _ in range(3)]
        self.at = [0] * 256
        self.loop_gain = LOOP_GAIN_RESET
        self.queue = []
        self.writes = []
        self.reads = []
        self.slot_done = []
        self.epoch_done = []
        self.overrun = []
        self.details = []
        self.checks = []
        self.notes = []

    def op(self, code, engine=0, slot=0, upper=0, lower=0):
        self.ops.append((code << 56) | (engine << 48) | (slot << 40) | (upper << 16) | lower)

    def bank_write(self, bank, addr, data):
        self.op(OP_BANK_WRITE, lower=addr)
        self.ops[-1] |= bank << 48
        self.ops.append(data & ((1 << 64) - 1))
        if bank == BANK_CM:
            self.cm[addr] = data & ((1 << 64) - 1)
        elif bank == BANK_AT:
            self.at[addr] = data & ((1 << 64) - 1)
        else:
            self.cs[bank - BANK_CS1][addr] = data & MASK32

    def gain(self, value):
        self.op(OP_GAIN)
        self.ops.append(value)
        self.loop_gain = value

    def dump(self, engine, slot, epoch, length):
        self.op(OP_DUMP, engine, slot, epoch, length)
        self.queue.append((slot, epoch, length))

    def step(self, count=1):
        self.op(OP_STEP, lower=count)

    def run_queue(self):
        """Processes every queued dump in the golden model, in queue order."""
        for slot, epoch, length in self.queue:
            c, a = 7 * slot, 6 * slot
            self.reads.append([[BANK_CM, c + w] for w in (4, 6, 3, 5, 1, 0, 2)]
                              + [[BANK_CS1 + k, c + w] for k in range(3) for w in range(4)]
                              + [[BANK_AT, a + 2 + k] for k in range(3)])
            writes, detail = process_dump(slot, length, self.loop_gain, self.cm, self.cs, self.at)
            bank_number = {"CM": BANK_CM, "AT": BANK_AT}
            self.writes.extend([[bank_number[b], addr, data] for b, addr, data in writes])
            self.slot_done.append(slot)
            self.details.append(detail)
        self.queue = []

    def wait_idle(self):
        self.op(OP_WAIT_IDLE)
        self.run_queue()

    def set_slot(self, slot, master, early, late, loop_word, rates, phase, slaves, references, generator):
        c = 7 * slot
        self.bank_write(BANK_CM, c + 0, phase << 32)
        self.bank_write(BANK_CM, c + 1, rates)
        self.bank_write(BANK_CM, c + 2, generator)
        self.bank_write(BANK_CM, c + 3, pack_dump(*early))
        self.bank_write(BANK_CM, c + 4, pack_dump(*master))
        self.bank_write(BANK_CM, c + 5, pack_dump(*late))
        self.bank_write(BANK_CM, c + 6, loop_word)
        for k, (s_phase, s_i, s_q, s_rate) in enumerate(slaves):
            self.bank_write(BANK_CS1 + k, c + 0, s_phase)
            self.bank_write(BANK_CS1 + k, c + 1, s_i)
            self.bank_write(BANK_CS1 + k, c + 2, s_q)
            self.bank_write(BANK_CS1 + k, c + 3, s_rate)
        for k, ref in enumerate(references):
            self.bank_write(BANK_AT, 6 * slot + 2 + k, ref)

    def save(self, directory, name):
        self.op(OP_END)
        with open(f"{directory}/{name}.ops", "w") as f:
            for word in self.ops:
                f.write(f"{word:016x}\n")
        expect = {"writes": self.writes, "reads": self.reads, "slot_done": self.slot_done,
                  "epoch_done": self.epoch_done, "overrun": self.overrun, "checks": self.checks,
                  "notes": self.notes}
        with open(f"{directory}/{name}.json", "w") as f:
            json.dump(expect, f)


# CASE CONTENTS

def random_vector(rng, amplitude):
    angle = rng.random() * 2 * math.pi
    return (int(amplitude * math.cos(angle)), int(amplitude * math.sin(angle)))


def random_slot_state(rng, corner):
    if corner == 0:
        amplitude = rng.choice([60, 300, 2000, 20000, 73728])
        master = random_vector(rng, amplitude)
        early = random_vector(rng, amplitude * rng.random())
        late = random_vector(rng, amplitude * rng.random())
    else:
        extremes = [(0, 0), (0, -5), (0, 7), (-1, 0), (-(1 << 19), -(1 << 19)), ((1 << 19) - 1, -(1 << 19)),
                    (-(1 << 19), 0), (5, -(1 << 19)), (3, 3), (-3, -3)]
        master = extremes[corner % len(extremes)]
        early = extremes[(corner * 3) % len(extremes)]
        late = extremes[(corner * 7) % len(extremes)]
    loop_word = rng.getrandbits(64) if corner else (rng.getrandbits(32) << 32) | mask(rng.randint(-16384, 16384), 16)
    rates = rng.getrandbits(64)
    phase = rng.getrandbits(32)
    # tangent sums up to the largest the correlator forms, and at the ends of their fields
    master_extremes = [0, -1, 18432, -18432, 32767, -32768, 1]
    slave_extremes = [0, -1, 1152, -1152, 2047, -2048, 1]
    sums = [rng.randint(-TANGENT_LIMIT, TANGENT_LIMIT) >> 9 for _ in range(2)]
    generator = code_word(*sums, rng.getrandbits(32) & 0xFF1F_FFFF)
    if corner:
        generator = code_word(master_extremes[corner % 7], master_extremes[(corner + 3) % 7])
    slaves = []
    master_rate = sx(rates >> 32, 32)
    for k in range(3):
        s_i, s_q = random_vector(rng, rng.choice([100, 1000, 60000]))
        tangents = [rng.randint(-TANGENT_LIMIT, TANGENT_LIMIT) >> 13 for _ in range(2)]
        if corner:
            s_i, s_q = master
            tangents = [slave_extremes[(corner + k) % 7], slave_extremes[(corner + k + 2) % 7]]
        s_rate = mask(master_rate + rng.randint(-5000, 5000), 32) if rng.random() < 0.7 else rng.getrandbits(32)
        slaves.append((rng.getrandbits(32), *slave_words(s_i, s_q, *tangents), s_rate))
    references = [rng.getrandbits(64) for _ in range(3)]
    return master, early, late, loop_word, rates, phase, slaves, references, generator


def case_discriminators(stall):
    rng = random.Random(7 + stall)
    case = Case()
    case.op(OP_STALL, lower=stall)
    for n in range(40):
        if n % 8 == 7:
            case.gain(rng.getrandbits(64))
        elif n % 8 == 0:
            case.gain(LOOP_GAIN_RESET)
        slot = rng.randrange(36)
        case.set_slot(slot, *random_slot_state(rng, n if n % 3 == 0 else 0))
        length = rng.randrange(1024, 8193, 8) if n % 5 else rng.choice([1024, 8192])
        case.dump(rng.randrange(ENGINES), slot, n, length)
        case.step()
        case.wait_idle()
    return case


def case_data_bit():
    """Two slots that differ only by a data bit on every prompt give the same loop outputs."""
    rng = random.Random(11)
    case = Case()
    for n in range(6):
        master, early, late, loop_word, rates, phase, slaves, references, generator = random_slot_state(rng, 0)
        flipped_slaves = [(p, flip_slave(i), flip_slave(q), r) for p, i, q, r in slaves]
        flip = lambda vector: (-vector[0], -vector[1])
        case.set_slot(2 * n, master, early, late, loop_word, rates, phase, slaves, references, generator)
        case.set_slot(2 * n + 1, flip(master), flip(early), flip(late), loop_word, rates, phase,
                      flipped_slaves, references, flip_code_word(generator))
        case.dump(0, 2 * n, n, 4096)
        case.step()
        case.dump(0, 2 * n + 1, n, 4096)
        case.step()
        case.wait_idle()
        first, second = case.writes[-12:-6], case.writes[-6:]
        assert case.details[-1]["ep"] == case.details[-2]["ep"]
        assert first[0][2] == second[0][2] and first[2:] == [[b, a - 6, d] for b, a, d in second[2:]]
        case.checks.append(["same_rates", 12 * n + 0, 12 * n + 6, (1 << 64) - 1])
        case.checks.append(["same_discriminators", 12 * n + 1, 12 * n + 7, MASK32])
        for k in range(4):
            case.checks.append(["same_baseline", 12 * n + 2 + k, 12 * n + 8 + k, (1 << 64) - 1])
    return case


def case_unwrap():
    """A bit-edge epoch with a noise residual must not step the single difference by a cycle."""
    case = Case()
    slot = 5
    start = cycles(0.02)
    references = [(start << 32) | start] * 3
    rates = (1000 << 32) | 20
    c = 7 * slot
    epochs = [
        (0.02, 3000, 1),      # settled
        (0.48, 120, 2),       # bit edge in mid-epoch: weak prompts, residual of pure noise
        (-0.03, 3000, 3),     # next good epoch
    ]
    for residual, amplitude, epoch in epochs:
        master = before_correction(amplitude, 0, master_tangent)
        angle = 2 * math.pi * residual
        slave = before_correction(int(amplitude * math.cos(angle)), int(amplitude * math.sin(angle)), slave_tangent)
        slaves = [(0x4000_0000, *slave_words(*slave), rates >> 32)] * 3
        case.bank_write(BANK_CM, c + 0, 0x4000_0000 << 32)
        case.bank_write(BANK_CM, c + 1, rates)
        case.bank_write(BANK_CM, c + 2, code_word())
        case.bank_write(BANK_CM, c + 3, pack_dump(amplitude // 2, 0))
        case.bank_write(BANK_CM, c + 4, pack_dump(*master))
        case.bank_write(BANK_CM, c + 5, pack_dump(amplitude // 2, 0))
        for k, (s_phase, s_i, s_q, s_rate) in enumerate(slaves):
            case.bank_write(BANK_CS1 + k, c + 0, s_phase)
            case.bank_write(BANK_CS1 + k, c + 1, s_i)
            case.bank_write(BANK_CS1 + k, c + 2, s_q)
            case.bank_write(BANK_CS1 + k, c + 3, s_rate)
        if epoch == 1:
            for k in range(3):
                case.bank_write(BANK_AT, 6 * slot + 2 + k, references[k])
        case.dump(0, slot, epoch, 8192)
        case.step()
        case.wait_idle()
        rates = case.cm[c + 1]
    final = [sx(w[2], 32) / (1 << 20) for w in case.writes[-4:-1]]
    middle = [sx(w[2], 32) / (1 << 20) for w in case.writes[-10:-7]]
    assert all(abs(v - 0.48) < 0.01 for v in middle), middle
    assert all(abs(v + 0.03) < 0.01 for v in final), final
    # The old rule, unwrapping against the last single difference, lands on 0.97 here.
    old = 0.48 + (((-0.03 - 0.48) + 0.5) % 1.0 - 0.5)
    assert abs(old - 0.97) < 1e-9
    for k in range(3):
        case.checks.append(["single_difference", len(case.writes) - 4 + k, cycles(-0.03), cycles(0.005)])
    return case


def load_prompts(case, slot, master, slave, rates):
    c = 7 * slot
    case.bank_write(BANK_CM, c + 3, pack_dump(master[0] // 2, master[1] // 2))
    case.bank_write(BANK_CM, c + 4, pack_dump(*master))
    case.bank_write(BANK_CM, c + 5, pack_dump(master[0] // 3, master[1] // 3))
    words = slave_words(*slave)
    for k in range(3):
        case.bank_write(BANK_CS1 + k, c + 1, words[0])
        case.bank_write(BANK_CS1 + k, c + 2, words[1])
        case.bank_write(BANK_CS1 + k, c + 3, mask((rates >> 32) + 40 * k, 32))


def case_weak_prompt():
    """A prompt cancelled by a data bit edge in mid-epoch holds the rates, and the FLL restarts from zero."""
    case = Case()
    slot = 9
    c = 7 * slot
    rates = (0x0012_3400 << 32) | 0x0000_5678
    case.bank_write(BANK_CM, c + 0, 0x1234_5678 << 32)
    case.bank_write(BANK_CM, c + 1, rates)
    case.bank_write(BANK_CM, c + 6, (mask(700, 16) << 48) | (mask(-150, 16) << 32))
    for k in range(3):
        case.bank_write(BANK_CS1 + k, c + 0, 0x2000_0000 * (k + 1))
    epochs = [
        ((2900, 300), 1),     # tracking
        ((2800, -450), 2),    # tracking, leaves a nonzero Ep and Dc in the state word
        ((130, -90), 3),      # bit edge at half the epoch
        ((2950, 200), 4),     # first epoch after the edge
        ((2900, 250), 5),
    ]
    for master, epoch in epochs:
        load_prompts(case, slot, master, (2700, 900), case.cm[c + 1])
        case.dump(0, slot, epoch, 8192)
        case.step()
        case.wait_idle()
    assert [d["held"] for d in case.details] == [False, False, True, False, False]
    assert case.details[1]["ep"] != 0 and case.details[1]["dc"] != 0
    assert case.details[3]["ef"] == 0 and case.details[4]["ef"] != 0
    before, weak = 6, 12
    case.checks.append(["held_rates", before, weak, (1 << 64) - 1])
    case.checks.append(["held_discriminators", before + 1, weak + 1, MASK32])
    case.checks.append(["field", weak + 1, ((1 << 64) - 1) ^ MASK32, 0])
    case.checks.append(["field", weak + 5, 1 << 48, 0])
    case.checks.append(["field", weak + 11, 1 << 48, 1 << 48])
    return case


def case_threshold():
    """The strong test compares |I| + |Q| with lim * L / 1024, at and just above it."""
    case = Case()
    lim = 256
    c = 7 * 20
    case.bank_write(BANK_CM, c + 1, (0x0010_0000 << 32) | 0x2000_0000)
    for k in range(3):
        case.bank_write(BANK_CS1 + k, c + 0, 0x1000_0000 * (k + 3))
    trials = [(1024, 0), (1024, 1), (8192, 0), (8192, 1), (8184, 1), (4096, 0)]
    for n, (length, above) in enumerate(trials):
        threshold = (lim * length) >> 10
        magnitude = threshold + above
        master = (magnitude - magnitude // 3, -(magnitude // 3))
        load_prompts(case, 20, master, (threshold + 5, 0), case.cm[c + 1])
        case.dump(n % ENGINES, 20, n, length)
        case.step()
        case.wait_idle()
        assert case.details[-1]["threshold"] == threshold
        assert case.details[-1]["held"] == (not above)
        case.checks.append(["field", 6 * n + 5, 1 << 48, above << 48])
    # a slave at the threshold clears the strong flag but leaves the loop running
    load_prompts(case, 20, (5000, 0), (1500, -548), case.cm[c + 1])
    case.dump(0, 20, 9, 8192)
    case.step()
    case.wait_idle()
    assert not case.details[-1]["held"] and not case.details[-1]["strong"]
    case.checks.append(["field", 6 * len(trials) + 5, 1 << 48, 0])
    return case


def case_offset():
    """At 0 Hz, with every NCO on its signal, the residual is zero and the single difference is the true one,
    whatever the NCOs' offsets from their oscillator angles."""
    case = Case()
    slot = 8
    c = 7 * slot
    table = [(2, 1), (1, 2), (-1, 2), (-2, 1), (-2, -1), (-1, -2), (1, -2), (2, -1)]
    amplitude = 4000

    def prompt(phase):
        cos, sin = table[phase >> 29]
        angle = 2 * math.pi * (phase / 2 ** 32) - math.atan2(sin, cos)
        return round(amplitude * math.cos(angle)), round(amplitude * math.sin(angle))

    def oscillator_offset(phase):
        return ((phase >> 20) & 0x1FF) - (210 if (phase >> 29) & 1 else 302)

    def tangent_sums(phase, shift):
        # every sample of the epoch has the same integrand and weight, so the sums are the prompt times the weight
        weight = round(256 * math.tan(2 * math.pi * oscillator_offset(phase) / 4096))
        return [value * weight >> shift for value in prompt(phase)]

    # baselines of 0.11, 1.19 and -2.08 cycles, slaves in sectors 0, 1 and 7
    master_phase = round(0.01 * 2 ** 32)
    truth = [0.11, 1.19, -2.08]
    slave_phases = [mask(master_phase + round(value * 2 ** 32), 32) for value in truth]
    for epoch, length in enumerate([2048, 8192]):
        master = prompt(master_phase)
        case.bank_write(BANK_CM, c + 0, master_phase << 32)
        case.bank_write(BANK_CM, c + 1, 0)
        case.bank_write(BANK_CM, c + 2, code_word(*tangent_sums(master_phase, 9)))
        case.bank_write(BANK_CM, c + 3, pack_dump(master[0] // 2, master[1] // 2))
        case.bank_write(BANK_CM, c + 4, pack_dump(*master))
        case.bank_write(BANK_CM, c + 5, pack_dump(master[0] // 2, master[1] // 2))
        case.bank_write(BANK_CM, c + 6, 0)
        for k, phase in enumerate(slave_phases):
            words = slave_words(*prompt(phase), *tangent_sums(phase, 13))
            case.bank_write(BANK_CS1 + k, c + 0, phase)
            case.bank_write(BANK_CS1 + k, c + 1, words[0])
            case.bank_write(BANK_CS1 + k, c + 2, words[1])
            case.bank_write(BANK_CS1 + k, c + 3, 0)
            case.bank_write(BANK_AT, 6 * slot + 2 + k, mask(cycles(truth[k]), 32) << 32)
        case.dump(0, slot, epoch + 1, length)
        case.step()
        case.wait_idle()
        # Without the tangent sums the residual keeps the oscillators' error, 0.11 cycle on the first baseline.
        assert abs(case.details[-1]["angles"][0] / 2 ** 16 - 0.11) < 0.002, case.details[-1]["angles"]
        first = 6 * epoch
        for k in range(3):
            case.checks.append(["single_difference", first + 2 + k, cycles(truth[k]), cycles(0.001)])
            case.checks.append(["residual", first + 5, k, round(0.001 * 2 ** 16)])
    return case


def case_overrun():
    rng = random.Random(3)
    case = Case()
    for slot in (1, 2, 3, 13, 14, 4, 5, 6):
        case.set_slot(slot, *random_slot_state(rng, 0))
    # a load of a slot whose dump is still queued
    case.dump(0, 3, 1, 1024)
    case.step()
    case.op(OP_LOAD, 0, 3)
    case.step()
    case.overrun.append(3)
    case.wait_idle()
    # a load after the dump is done is no overrun
    case.op(OP_LOAD, 0, 3)
    case.step()
    case.wait_idle()
    # one engine offers a dump each cycle: the first starts, four wait and the sixth is dropped
    for slot in (4, 5, 6, 1, 2):
        case.dump(0, slot, 2, 1024)
        case.step()
    case.op(OP_DUMP, 0, 3, 2, 1024)
    case.step()
    case.overrun.append(3)
    case.wait_idle()
    if ENGINES == 1:
        case.notes.append("two engines filling the queue in one cycle: not run, NUM_ENGINES = 1")
        return case
    # five dumps in three cycles overflow the four-entry queue, and the second engine's last one is dropped
    case.dump(0, 1, 3, 1024)
    case.dump(1, 13, 3, 1024)
    case.step()
    case.dump(0, 2, 3, 1024)
    case.dump(1, 14, 3, 1024)
    case.step()
    case.dump(0, 3, 3, 1024)
    case.op(OP_DUMP, 1, 1, 3, 1024)
    case.step()
    case.overrun.append(1)
    case.wait_idle()
    return case


def case_epoch_done():
    rng = random.Random(5)
    case = Case()
    for slot in sorted({1} | {SLOTS_PER_ENGINE * e for e in range(ENGINES)}):
        case.set_slot(slot, *random_slot_state(rng, 0))
    for e in range(ENGINES):
        case.dump(e, SLOTS_PER_ENGINE * e, 7, 2048)
    case.step()
    for e in range(1, ENGINES):
        case.op(OP_EPOCH_DONE, e, 0, 7)
    case.step(40)
    # engine 0 reports while its own dump of slot 1 is still queued
    case.dump(0, 1, 7, 2048)
    case.op(OP_EPOCH_DONE, 0, 0, 7)
    case.step()
    case.epoch_done.append([7, 2048])
    case.wait_idle()
    # an epoch without dumps finishes as soon as the last engine reports it
    for e in range(ENGINES):
        case.op(OP_EPOCH_DONE, e, 0, 8)
        case.step(10)
    case.epoch_done.append([8, 2048])
    case.wait_idle()
    return case


def case_reset():
    """A core reset in the middle of a dump abandons it; a dump offered right after the reset is taken."""
    rng = random.Random(9)
    case = Case()
    for slot in (4, 6):
        case.set_slot(slot, *random_slot_state(rng, 0))
    # the reset falls among the reads, before any write of slot 4
    case.op(OP_DUMP, 0, 4, 1, 2048)
    case.step(20)
    case.op(OP_RESET, lower=3)
    case.dump(LAST_ENGINE, 6, 1, 2048)
    case.step()
    case.wait_idle()
    # a reset with a dump queued behind the one in progress drops both
    case.op(OP_DUMP, 0, 4, 2, 2048)
    if ENGINES == 1:
        case.step()
    case.op(OP_DUMP, LAST_ENGINE, 6, 2, 2048)
    case.step(60)
    case.op(OP_RESET, lower=1)
    case.step(5)
    case.dump(0, 4, 2, 2048)
    case.step()
    case.wait_idle()
    return case


CASES = {
    "discriminators": lambda: case_discriminators(0),
    "discriminators_stall": lambda: case_discriminators(1),
    "data_bit": case_data_bit,
    "unwrap": case_unwrap,
    "weak_prompt": case_weak_prompt,
    "threshold": case_threshold,
    "offset": case_offset,
    "overrun": case_overrun,
    "epoch_done": case_epoch_done,
    "reset": case_reset,
}


# CHECKING

def is_code_word(read):
    return read[0] == BANK_CM and read[1] % 7 == 2


def same_dump_reads(seen, expected):
    return (sorted(seen) == sorted(expected)
            and [r for r in seen if not is_code_word(r)] == [r for r in expected if not is_code_word(r)])


def check(name, directory):
    expect = json.load(open(f"{directory}/{name}.json"))
    writes, reads, slot_done, epoch_done, overrun, dumps, errors = [], [], [], [], [], [], []
    reports = []
    for line in open(f"{directory}/{name}.log"):
        field = line.split()
        if field[0] == "W":
            writes.append([int(field[1]), int(field[2]), int(field[3], 16), int(field[4])])
        elif field[0] == "R":
            reads.append([int(field[1]), int(field[2])])
        elif field[0] == "SLOT_DONE":
            slot_done.append([int(field[1]), int(field[2])])
        elif field[0] == "EPOCH_DONE":
            epoch_done.append([int(field[1]), int(field[2]), int(field[3])])
        elif field[0] == "OVERRUN":
            overrun.append(int(field[1]))
        elif field[0] == "DUMP":
            dumps.append(int(field[3]))
        elif field[0] == "REPORT":
            reports.append([int(field[2]), int(field[3])])
        elif field[0] == "ERROR":
            errors.append(line.strip())
    if not any(line.startswith("END") for line in open(f"{directory}/{name}.log")):
        errors.append("log has no END line")

    failures = list(errors)
    if [w[:3] for w in writes] != expect["writes"]:
        count = sum(1 for a, b in zip(writes, expect["writes"]) if a[:3] != b)
        failures.append(f"writes differ: {count} of {len(expect['writes'])} words, {len(writes)} written")
        for a, b in zip(writes, expect["writes"]):
            if a[:3] != b:
                failures.append(f"  first: got {BANK_NAMES[a[0]]} {a[1]} {a[2]:016x}, expected "
                                f"{BANK_NAMES[b[0]]} {b[1]} {b[2]:016x}")
                break
    # The code generator word may be read at any place in a dump's reads, the rest in the order of the golden model.
    position, places = 0, set()
    for dump in expect["reads"]:
        if name == "reset":
            # abandoned dumps leave some of their reads behind, so each completed dump is looked up in order
            while position < len(reads) and not same_dump_reads(reads[position:position + len(dump)], dump):
                position += 1
        window = reads[position:position + len(dump)]
        if not same_dump_reads(window, dump):
            failures.append(f"read sequence differs at read {position} ({len(reads)} reads, "
                            f"{sum(len(d) for d in expect['reads'])} expected)")
            break
        places.update(index for index, read in enumerate(window) if is_code_word(read))
        position += len(dump)
    if places:
        print(f"  code generator word read as r{', r'.join(str(place) for place in sorted(places))}")
    if [s for s, _ in slot_done] != expect["slot_done"]:
        failures.append(f"slot_done {[s for s, _ in slot_done]} != {expect['slot_done']}")
    if [e[:2] for e in epoch_done] != expect["epoch_done"]:
        failures.append(f"epoch_done {epoch_done} != {expect['epoch_done']}")
    if overrun != expect["overrun"]:
        failures.append(f"overrun {overrun} != {expect['overrun']}")
    for number, _, at in epoch_done:
        late = [cycle for slot, cycle in slot_done if cycle > at]
        if number == 7 and len(late) and name == "epoch_done":
            failures.append(f"epoch {number} reported before its last dump finished")
        if any(cycle >= at for reported, cycle in reports if reported == number):
            failures.append(f"epoch {number} done before every engine reported it")

    for check_name, first, second, field_mask in expect["checks"]:
        if check_name == "field":
            value = writes[first][2] & second if first < len(writes) else None
            if value != field_mask:
                failures.append(f"write {first}: field {second:x} is {value}, expected {field_mask:x}")
        elif check_name == "residual":
            value = sx(writes[first][2] >> (16 * second), 16) if first < len(writes) else None
            if value is None or abs(value) > field_mask:
                failures.append(f"residual {second + 1} of write {first} is {value}, more than {field_mask} from 0")
        elif check_name == "single_difference":
            value = sx(writes[first][2], 32) if first < len(writes) else None
            if value is None or abs(value - second) > field_mask:
                failures.append(f"single difference {value} not within {field_mask} of {second}")
        elif max(first, second) >= len(writes) or (writes[first][2] & field_mask) != (writes[second][2] & field_mask):
            failures.append(f"{check_name}: write {first} and write {second} differ")

    if name == "discriminators":
        spans = [done - start for start, (_, done) in zip(dumps, slot_done)]
        print(f"FIGURE loop_dump_cycles {max(spans)} (budget {CYCLE_BUDGET}, {len(spans)} dumps, min {min(spans)})")
        if max(spans) > CYCLE_BUDGET:
            failures.append(f"a dump took {max(spans)} cycles")

    print(f"{name}: {len(writes)} writes, {len(reads)} reads, {len(slot_done)} dumps, "
          f"{len(epoch_done)} epochs, {len(overrun)} overruns")
    for note in expect["notes"]:
        print(f"  {note}")
    for failure in failures:
        print(f"  FAIL {failure}")
    print(f"{name}: {'PASS' if not failures else 'FAIL'}")
    return not failures


def main():
    command, name, directory = sys.argv[1:4]
    if command == "make":
        CASES[name]().save(directory, name)
    elif command == "check":
        sys.exit(0 if check(name, directory) else 1)


if __name__ == "__main__":
    main()
