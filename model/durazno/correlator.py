import math

import numpy as np

from . import banks as bk
from . import ca_code
from . import nco
from .samples import unpack_samples

ACCUMULATOR_BITS = 20
TANGENT_BITS = 25


def wrap20(values):
    values = np.asarray(values, dtype=np.int64)
    return ((values + (1 << 19)) & ((1 << 20) - 1)) - (1 << 19)


def select_slave_rate(tags_word, rate_run, rate_even, rate_odd, epoch):
    """Aided rate of parity epoch if its tag matches, else the running rate."""
    parity = epoch & 1
    tag = (tags_word >> (16 * parity)) & 0xFFFF
    if tag == (epoch & 0xFFFF):
        return rate_odd if parity else rate_even
    return rate_run


def wipe_off(in_phase, quadrature, phases):
    cos, sin = nco.local_oscillator(phases)
    return in_phase * cos + quadrature * sin, quadrature * cos - in_phase * sin


def tangent_sums(prompt_i, prompt_q, phases):
    """Prompt integrands weighted by the tangent of the NCO offset from the oscillator angle."""
    weight = nco.tangent_weight(nco.sector_offset(phases))
    return int(np.sum(prompt_i * weight)), int(np.sum(prompt_q * weight))


# CODE TRAJECTORY

def _register_states(step, state, count):
    if state == 0:
        return np.zeros(count, dtype=np.int64)
    table = ca_code.state_table(step)
    start = ca_code.state_index(step, state)
    return table[(start + np.arange(count)) % ca_code.CODE_LENGTH]


def _tap_bits(g2, tap):
    if 1 <= tap <= 10:
        return g2 >> (tap - 1)
    return np.zeros_like(g2)


def code_trajectory(generator, steps):
    """Chips of the states reached after 0 to steps+1 generator steps, and the final word."""
    g1 = _register_states(ca_code.g1_step, generator.g1, steps + 2)
    g2 = _register_states(ca_code.g2_step, generator.g2, steps + 2)
    chips = ((g1 >> 9) ^ _tap_bits(g2, generator.tap1) ^ _tap_bits(g2, generator.tap2)) & 1
    previous = int(chips[steps - 1]) if steps else generator.previous
    final = ca_code.GeneratorWord(int(g1[steps]), int(g2[steps]), previous,
                                  generator.tap1, generator.tap2)
    return chips, final


# SLOT CORRELATION

def correlate(samples, master, slaves):
    """One slot over one epoch.

    samples: 16-bit sample words of the epoch.
    master: dict with carrier_phase, code_phase, carrier_rate, code_rate, generator.
    slaves: list of three dicts with phase and rate.
    Returns the end state and the dumps in the same dict form, each prompt with its tangent sums.
    """
    count = len(samples)
    in_phase, quadrature = unpack_samples(samples)

    carrier_phases, carrier_end = nco.phase_sequence(master["carrier_phase"], master["carrier_rate"], count)
    code_phases, code_end = nco.phase_sequence(master["code_phase"], master["code_rate"], count)
    carries, total = nco.carry_counts(master["code_phase"], master["code_rate"], count)

    chips, generator_end = code_trajectory(master["generator"], total)
    current = chips[carries]
    following = chips[carries + 1]
    before = np.where(carries > 0, chips[np.maximum(carries - 1, 0)], master["generator"].previous)
    half = (code_phases >> 31) & 1
    prompt = ca_code.chip_values(current)
    early = ca_code.chip_values(np.where(half == 1, following, current))
    late = ca_code.chip_values(np.where(half == 1, current, before))

    wiped_i, wiped_q = wipe_off(in_phase[0], quadrature[0], carrier_phases)
    dumps = {}
    for name, code in (("early", early), ("prompt", prompt), ("late", late)):
        dumps[name] = (int(wrap20(np.sum(wiped_i * code))), int(wrap20(np.sum(wiped_q * code))))
    dumps["tangent"] = tangent_sums(wiped_i * prompt, wiped_q * prompt, carrier_phases)

    slave_results = []
    for antenna, slave in enumerate(slaves, start=1):
        phases, phase_end = nco.phase_sequence(slave["phase"], slave["rate"], count)
        wiped_i, wiped_q = wipe_off(in_phase[antenna], quadrature[antenna], phases)
        slave_results.append({
            "phase": phase_end,
            "rate": slave["rate"],
            "prompt": (int(wrap20(np.sum(wiped_i * prompt))), int(wrap20(np.sum(wiped_q * prompt)))),
            "tangent": tangent_sums(wiped_i * prompt, wiped_q * prompt, phases),
        })

    master_result = {
        "carrier_phase": carrier_end,
        "code_phase": code_end,
        "carrier_rate": master["carrier_rate"],
        "code_rate": master["code_rate"],
        "generator": generator_end,
        "dumps": dumps,
    }
    return master_result, slave_results


def correlate_literal(samples, master, slaves):
    """Sample-by-sample form of correlate, written straight from the arithmetic, for checking."""
    carrier = master["carrier_phase"]
    code = master["code_phase"]
    generator = ca_code.GeneratorWord.unpack(master["generator"].pack())
    slave_phases = [slave["phase"] for slave in slaves]
    master_sums = {name: [0, 0] for name in ("early", "prompt", "late")}
    slave_sums = [[0, 0] for _ in slaves]
    tangent_accumulators = [[0, 0] for _ in range(len(slaves) + 1)]

    for word in samples:
        in_phase, quadrature = unpack_samples([word])
        in_phase = [int(v) for v in in_phase[:, 0]]
        quadrature = [int(v) for v in quadrature[:, 0]]

        current = generator.chip()
        ahead = ca_code.GeneratorWord.unpack(generator.pack())
        ahead.step()
        following = ahead.chip()
        half = (code >> 31) & 1
        prompt = 1 - 2 * current
        early = 1 - 2 * (following if half else current)
        late = 1 - 2 * (current if half else generator.previous)

        for antenna, phase in enumerate([carrier] + slave_phases):
            sector = phase >> 29
            cos, sin = int(nco.SECTOR_COS[sector]), int(nco.SECTOR_SIN[sector])
            offset = ((phase >> 20) & 0x1FF) - (nco.SECTOR_ANGLE_ODD if sector & 1 else nco.SECTOR_ANGLE_EVEN)
            weight = round(256 * math.tan(2 * math.pi * offset / 4096))
            wiped_i = in_phase[antenna] * cos + quadrature[antenna] * sin
            wiped_q = quadrature[antenna] * cos - in_phase[antenna] * sin
            if antenna == 0:
                for name, chip in (("early", early), ("prompt", prompt), ("late", late)):
                    master_sums[name][0] = bk.wrap(master_sums[name][0] + wiped_i * chip, ACCUMULATOR_BITS)
                    master_sums[name][1] = bk.wrap(master_sums[name][1] + wiped_q * chip, ACCUMULATOR_BITS)
            else:
                slave_sums[antenna - 1][0] = bk.wrap(slave_sums[antenna - 1][0] + wiped_i * prompt, ACCUMULATOR_BITS)
                slave_sums[antenna - 1][1] = bk.wrap(slave_sums[antenna - 1][1] + wiped_q * prompt, ACCUMULATOR_BITS)
            sums = tangent_accumulators[antenna]
            sums[0] = bk.wrap(sums[0] + wiped_i * prompt * weight, TANGENT_BITS)
            sums[1] = bk.wrap(sums[1] + wiped_q * prompt * weight, TANGENT_BITS)

        carrier = (carrier + master["carrier_rate"]) & nco.MASK32
        for index, slave in enumerate(slaves):
            slave_phases[index] = (slave_phases[index] + slave["rate"]) & nco.MASK32
        code_sum = code + master["code_rate"]
        code = code_sum & nco.MASK32
        if code_sum >> 32:
            generator.step()

    master_sums["tangent"] = tangent_accumulators[0]
    master_result = {
        "carrier_phase": carrier,
        "code_phase": code,
        "carrier_rate": master["carrier_rate"],
        "code_rate": master["code_rate"],
        "generator": generator,
        "dumps": {name: tuple(sums) for name, sums in master_sums.items()},
    }
    slave_results = [
        {"phase": phase, "rate": slave["rate"], "prompt": tuple(sums), "tangent": tuple(tangent)}
        for phase, slave, sums, tangent in zip(slave_phases, slaves, slave_sums, tangent_accumulators[1:])
    ]
    return master_result, slave_results


# BANK LEVEL

def load_slot(banks, slot, epoch):
    cm_phase = banks.master(slot, bk.CM_PHASE)
    cm_rate = banks.master(slot, bk.CM_RATE)
    master = {
        "carrier_phase": cm_phase >> 32,
        "code_phase": cm_phase & bk.MASK32,
        "carrier_rate": cm_rate >> 32,
        "code_rate": cm_rate & bk.MASK32,
        "generator": ca_code.GeneratorWord.unpack(banks.master(slot, bk.CM_CODE_GEN)),
    }
    slaves = []
    for antenna in range(3):
        rate = select_slave_rate(
            banks.slave(antenna, slot, bk.CS_TAGS),
            banks.slave(antenna, slot, bk.CS_RATE_RUN),
            banks.slave(antenna, slot, bk.CS_RATE_EVEN),
            banks.slave(antenna, slot, bk.CS_RATE_ODD),
            epoch,
        )
        slaves.append({"phase": banks.slave(antenna, slot, bk.CS_PHASE), "rate": rate})
    return master, slaves


def write_back(banks, slot, master, slaves):
    """The engine's writes: CM words 0, 2, 3, 4, 5 and CS words 0 to 3."""
    writes = []
    writes.append((bk.CM, bk.SLOT_WORDS * slot + bk.CM_PHASE,
                   (master["carrier_phase"] << 32) | master["code_phase"]))
    writes.append((bk.CM, bk.SLOT_WORDS * slot + bk.CM_CODE_GEN,
                   bk.pack_code_word(master["generator"].pack(), *master["dumps"]["tangent"])))
    for word, name in ((bk.CM_DUMP_E, "early"), (bk.CM_DUMP_P, "prompt"), (bk.CM_DUMP_L, "late")):
        writes.append((bk.CM, bk.SLOT_WORDS * slot + word, bk.pack_dump(*master["dumps"][name])))
    for antenna, slave in enumerate(slaves):
        target = bk.CS1 + antenna
        base = bk.SLOT_WORDS * slot
        writes.append((target, base + bk.CS_PHASE, slave["phase"]))
        writes.append((target, base + bk.CS_DUMP_I, bk.pack_slave_dump(slave["prompt"][0], slave["tangent"][0])))
        writes.append((target, base + bk.CS_DUMP_Q, bk.pack_slave_dump(slave["prompt"][1], slave["tangent"][1])))
        writes.append((target, base + bk.CS_RATE_RUN, slave["rate"]))
    for target, address, data in writes:
        banks.write(target, address, data)
    return writes


def run_slot(banks, slot, epoch, samples, literal=False):
    master, slaves = load_slot(banks, slot, epoch)
    if literal:
        master_end, slaves_end = correlate_literal(samples, master, slaves)
    else:
        master_end, slaves_end = correlate(samples, master, slaves)
    return write_back(banks, slot, master_end, slaves_end)


def enabled_slots(slot_enable, engine):
    first = engine * bk.SLOTS_PER_ENGINE
    return [slot for slot in range(first, first + bk.SLOTS_PER_ENGINE) if (slot_enable >> slot) & 1]
