import math

import numpy as np
import pytest

from durazno import banks as bk
from durazno import ca_code, correlator, nco


def random_state(rng, code_rate=None):
    master = {
        "carrier_phase": int(rng.integers(0, 1 << 32)),
        "code_phase": int(rng.integers(0, 1 << 32)),
        "carrier_rate": int(rng.integers(0, 1 << 32)),
        "code_rate": int(rng.integers(0, 1 << 32)) if code_rate is None else code_rate,
        "generator": ca_code.GeneratorWord(int(rng.integers(0, 1024)), int(rng.integers(0, 1024)),
                                           int(rng.integers(0, 2)), int(rng.integers(0, 16)),
                                           int(rng.integers(1, 11))),
    }
    slaves = [{"phase": int(rng.integers(0, 1 << 32)), "rate": int(rng.integers(0, 1 << 32))}
              for _ in range(3)]
    return master, slaves


@pytest.mark.parametrize("seed", range(6))
def test_vector_form_matches_literal(seed):
    rng = np.random.default_rng(seed)
    samples = rng.integers(0, 1 << 16, 512)
    code_rate = [None, nco.code_rate(0.0), 0xFFFFFFFF, 0, 0x80000000, nco.code_rate(4000.0)][seed]
    master, slaves = random_state(rng, code_rate)
    if seed == 3:
        master["generator"].g1 = 0
    fast = correlator.correlate(samples, master, slaves)
    slow = correlator.correlate_literal(samples, master, slaves)
    assert fast[0]["dumps"] == slow[0]["dumps"]
    assert fast[0]["generator"] == slow[0]["generator"]
    assert fast[0]["carrier_phase"] == slow[0]["carrier_phase"]
    assert fast[0]["code_phase"] == slow[0]["code_phase"]
    assert fast[1] == slow[1]


def test_tap_outside_range_gives_zero():
    generator = ca_code.GeneratorWord(0x3FF, 0x3FF, 0, 0, 15)
    assert generator.chip() == 1
    generator = ca_code.GeneratorWord(0x1FF, 0x3FF, 0, 3, 11)
    assert generator.chip() == 1


def test_constant_input_dump():
    # I = +3, Q = +1 on every antenna, carrier NCO parked in sector 0, code parked on one chip
    samples = np.full(1024, 0x4444)
    generator = ca_code.generator_for_prn(1)
    master = {"carrier_phase": 0, "code_phase": 0, "carrier_rate": 0, "code_rate": 0, "generator": generator}
    slaves = [{"phase": 0x60000000, "rate": 0}] * 3
    result, slave_results = correlator.correlate(samples, master, slaves)
    chip = 1 - 2 * generator.chip()
    assert result["dumps"]["prompt"] == (1024 * 7 * chip, 1024 * -1 * chip)
    # sector 3: cos -2, sin 1
    assert slave_results[0]["prompt"] == (1024 * -5 * chip, 1024 * -5 * chip)


def test_accumulators_wrap_at_20_bits():
    samples = np.full(8192, 0x5555)
    master = {"carrier_phase": 0, "code_phase": 0, "carrier_rate": 0, "code_rate": 0,
              "generator": ca_code.generator_for_prn(1)}
    slaves = [{"phase": 0, "rate": 0}] * 3
    fast, _ = correlator.correlate(samples, master, slaves)
    slow, _ = correlator.correlate_literal(samples[:16], master, slaves)
    chip = 1 - 2 * master["generator"].chip()
    assert fast["dumps"]["prompt"][0] == bk.wrap(8192 * 9 * chip, 20)
    assert slow["dumps"]["prompt"][0] == 16 * 9 * chip


def test_slave_rate_by_tag_parity():
    tags = (7 << 16) | 6
    assert correlator.select_slave_rate(tags, 1, 2, 3, 6) == 2
    assert correlator.select_slave_rate(tags, 1, 2, 3, 7) == 3
    assert correlator.select_slave_rate(tags, 1, 2, 3, 8) == 1
    assert correlator.select_slave_rate(tags, 1, 2, 3, 9) == 1
    assert correlator.select_slave_rate(0x0000FFFF, 1, 2, 3, 0x1FFFF) == 1
    assert correlator.select_slave_rate(0xFFFF0000, 1, 2, 3, 0x1FFFF) == 3


def test_write_back_leaves_owned_words():
    rng = np.random.default_rng(9)
    banks = bk.Banks()
    for address in range(256):
        banks.cm[address] = int(rng.integers(0, 1 << 63))
        for bank in banks.cs:
            bank[address] = int(rng.integers(0, 1 << 32))
    slot = 5
    for word in range(7):
        banks.cs[0][7 * slot + word] &= 0xFFFFFFFF
    base = 7 * slot
    banks.cm[base + bk.CM_CODE_GEN] = ca_code.generator_for_prn(4, 10).pack()
    before = banks.copy()
    writes = correlator.run_slot(banks, slot, 12, rng.integers(0, 1 << 16, 256))
    written = {(target, address) for target, address, _ in writes}
    assert written == ({(bk.CM, base + w) for w in (0, 2, 3, 4, 5)}
                       | {(bk.CS1 + a, base + w) for a in range(3) for w in range(4)})
    for word in (bk.CM_RATE, bk.CM_LOOP):
        assert banks.cm[base + word] == before.cm[base + word]
    for antenna in range(3):
        for word in (4, 5, 6):
            assert banks.cs[antenna][base + word] == before.cs[antenna][base + word]


def test_tangent_table():
    table = {offset: int(nco.tangent_weight(offset)) for offset in range(nco.OFFSET_LOW, nco.OFFSET_HIGH + 1)}
    assert (nco.OFFSET_LOW, nco.OFFSET_HIGH) == (-302, 301)
    assert table[-302] == -128 and table[301] == 127 and table[0] == 0
    for offset, weight in table.items():
        exact = 256 * math.tan(2 * math.pi * offset / 4096)
        assert abs(weight - exact) < 0.5
        assert abs(abs(exact - math.floor(exact)) - 0.5) > 5e-4
        if offset > -302:
            assert table[offset - 1] <= weight
        if abs(offset) <= 301:
            assert table[-offset] == -weight


def test_tangent_sums_of_parked_phases():
    # I = Q = +3 on every antenna; the master in sector 0 at offset 209 - 302, slaves in sectors 1, 2 and 7
    samples = np.full(1024, 0x5555)
    master = {"carrier_phase": nco.phase_word(0.0512), "code_phase": 0, "carrier_rate": 0, "code_rate": 0,
              "generator": ca_code.generator_for_prn(1)}
    slaves = [{"phase": nco.phase_word(phase), "rate": 0} for phase in (0.1988, 0.3012, 0.99)]
    fast, fast_slaves = correlator.correlate(samples, master, slaves)
    slow, slow_slaves = correlator.correlate_literal(samples, master, slaves)
    assert fast["dumps"] == slow["dumps"]
    assert fast_slaves == slow_slaves
    chip = 1 - 2 * master["generator"].chip()
    sectors = [(0, 209 - 302), (1, 302 - 210), (2, 209 - 302), (7, 471 - 210)]
    results = [fast["dumps"]["tangent"]] + [slave["tangent"] for slave in fast_slaves]
    for (sector, offset), tangent in zip(sectors, results):
        cos, sin = nco.SECTOR_COS[sector], nco.SECTOR_SIN[sector]
        weight = round(256 * math.tan(2 * math.pi * offset / 4096))
        assert tangent == (1024 * (3 * cos + 3 * sin) * chip * weight, 1024 * (3 * cos - 3 * sin) * chip * weight)


@pytest.mark.parametrize("chip_bit", [0, 1])
def test_largest_tangent_sums_fit_their_fields(chip_bit):
    # wi = 9 on every sample of L = 8,192 at offset -302, where the weight is -128
    samples = np.full(8192, 0x5555)
    generator = ca_code.GeneratorWord(0x3FF, 0x3FE if chip_bit else 0x3FF, 0, 1, 0)
    assert generator.chip() == chip_bit
    master = {"carrier_phase": 0, "code_phase": 0, "carrier_rate": 0, "code_rate": 0, "generator": generator}
    slaves = [{"phase": 0, "rate": 0}] * 3
    result, slave_results = correlator.correlate(samples, master, slaves)
    largest = 9 * 128 * 8192 * (1 if chip_bit else -1)
    assert result["dumps"]["tangent"][0] == largest
    assert slave_results[0]["tangent"][0] == largest
    word = bk.pack_code_word(generator.pack(), *result["dumps"]["tangent"])
    assert bk.sign_extend(word >> 32, 16) == largest // 512 == (18432 if chip_bit else -18432)
    slave_word = bk.pack_slave_dump(slave_results[0]["prompt"][0], slave_results[0]["tangent"][0])
    assert bk.sign_extend(slave_word >> 20, 12) == largest // 8192 == (1152 if chip_bit else -1152)
    assert bk.sign_extend(slave_word, 20) == slave_results[0]["prompt"][0]


def test_tangent_sums_in_the_dump_words():
    banks = bk.Banks()
    generator = ca_code.generator_for_prn(2, 100)
    banks.set_master(3, bk.CM_CODE_GEN, generator.pack() | 0xFEDC_BA98 << 32 | 7 << 21)
    banks.set_master(3, bk.CM_PHASE, nco.phase_word(0.74) << 32)
    banks.set_master(3, bk.CM_RATE, nco.carrier_rate(310.0) << 32 | nco.code_rate(0.0))
    for antenna, phase in enumerate((0.01, 0.12, 0.62)):
        banks.set_slave(antenna, 3, bk.CS_PHASE, nco.phase_word(phase))
        banks.set_slave(antenna, 3, bk.CS_RATE_RUN, nco.carrier_rate(-270.0))
    rng = np.random.default_rng(4)
    samples = rng.integers(0, 1 << 16, 8192)
    master, slaves = correlator.load_slot(banks, 3, 9)
    clean = banks.copy()
    clean.set_master(3, bk.CM_CODE_GEN, generator.pack())
    assert correlator.load_slot(clean, 3, 9) == (master, slaves)

    master_end, slaves_end = correlator.correlate(samples, master, slaves)
    correlator.run_slot(banks, 3, 9, samples)
    word = banks.master(3, bk.CM_CODE_GEN)
    assert word & 0xFFFF_FFFF == master_end["generator"].pack()
    assert word >> 21 & 7 == 0
    tangent_i, tangent_q = master_end["dumps"]["tangent"]
    assert (bk.sign_extend(word >> 32, 16), bk.sign_extend(word >> 48, 16)) == (tangent_i >> 9, tangent_q >> 9)
    for antenna, slave in enumerate(slaves_end):
        word_i = banks.slave(antenna, 3, bk.CS_DUMP_I)
        word_q = banks.slave(antenna, 3, bk.CS_DUMP_Q)
        assert word_i < 1 << 32 and word_q < 1 << 32
        assert bk.sign_extend(word_i, 20) == slave["prompt"][0]
        assert bk.sign_extend(word_q, 20) == slave["prompt"][1]
        assert bk.sign_extend(word_i >> 20, 12) == slave["tangent"][0] >> 13
        assert bk.sign_extend(word_q >> 20, 12) == slave["tangent"][1] >> 13
