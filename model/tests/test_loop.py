import math

import numpy as np
import pytest

from durazno import banks as bk
from durazno import loop


@pytest.mark.parametrize("seed", range(4))
def test_cordic_against_atan2(seed):
    # the input is not scaled up, so short vectors lose precision; 2^16 and up stay within 3e-5 cycle
    rng = np.random.default_rng(seed)
    for _ in range(500):
        radius = 2.0 ** rng.uniform(16, 40)
        phase = rng.uniform(-math.pi, math.pi)
        x, y = int(radius * math.cos(phase)), int(radius * math.sin(phase))
        expected = math.atan2(y, x) / (2 * math.pi)
        full = loop.angle(x, y, full=True) / 65536
        assert abs((full - expected + 0.5) % 1.0 - 0.5) < 3e-5
        if abs(expected) < 0.2 or abs(expected) > 0.3:
            folded = (expected + 0.25) % 0.5 - 0.25
            half = loop.angle(x, y, full=False) / 65536
            assert abs(half - folded) < 3e-5


def test_half_mode_ignores_sign_flip():
    for x, y in ((1200, -300), (0, 55), (-7, 9000), (123456, 654321)):
        assert loop.angle(x, y, full=False) == loop.angle(-x, -y, full=False)


def test_cordic_limits():
    assert loop.angle(0, 0, full=True) == 0
    assert loop.angle(-1000, 0, full=True) == -32768
    assert abs(loop.angle(0, 5, full=False)) / 65536 < 0.278


def test_divider():
    assert loop.divide(256, 1024, 24) == (1 << 32) // 1024
    assert loop.divide(256, 8184, 24) == (1 << 32) // 8184
    rng = np.random.default_rng(2)
    for _ in range(200):
        divisor = int(rng.integers(2, 1 << 40))
        remainder = int(rng.integers(0, divisor))
        assert loop.divide(remainder, divisor, 14) == (remainder << 14) // divisor


def test_gain_register_layout():
    assert loop.LoopGain.unpack(loop.LOOP_GAIN_RESET) == loop.LoopGain()
    assert loop.LoopGain().pack() == loop.LOOP_GAIN_RESET


def slot_banks(prompt, slaves, rates=(0x00100000, 0x20000000), state=0, tangents=((0, 0),) * 4):
    """Dump words of slot 0. tangents holds the undumped tangent sums of the master and the three slaves."""
    banks = bk.Banks()
    banks.set_master(0, bk.CM_DUMP_P, bk.pack_dump(*prompt))
    banks.set_master(0, bk.CM_DUMP_E, bk.pack_dump(prompt[0] // 2, prompt[1] // 2))
    banks.set_master(0, bk.CM_DUMP_L, bk.pack_dump(prompt[0] // 2, prompt[1] // 2))
    banks.set_master(0, bk.CM_RATE, rates[0] << 32 | rates[1])
    banks.set_master(0, bk.CM_LOOP, state)
    banks.set_master(0, bk.CM_CODE_GEN, bk.pack_code_word(0, *tangents[0]))
    for antenna, ((i, q), (tangent_i, tangent_q)) in enumerate(zip(slaves, tangents[1:])):
        banks.set_slave(antenna, 0, bk.CS_DUMP_I, bk.pack_slave_dump(i, tangent_i))
        banks.set_slave(antenna, 0, bk.CS_DUMP_Q, bk.pack_slave_dump(q, tangent_q))
        banks.set_slave(antenna, 0, bk.CS_RATE_RUN, rates[0])
    return banks


def before_correction(corrected, shift):
    """The prompt that zero tangent sums turn into corrected, since a dumped sum is read at its step's middle."""
    half = bk.tangent_value(0, shift)
    return corrected[0] - half, corrected[1] + half


def test_data_bit_leaves_loop_unchanged():
    # A data bit negates every integrand, so the tangent sums too.
    prompt = (2000, 300)
    slaves = [(1900, 500), (2100, -200), (1500, 900)]
    tangents = [(81_234, -40_001), (-260_000, 17_777), (5_003, 1_234_567), (-900_001, -33)]
    state = (400 & 0xFFFF) << 32 | (60 & 0xFFFF) << 48
    plain = slot_banks(prompt, slaves, state=state, tangents=tangents)
    flipped = slot_banks((-prompt[0], -prompt[1]), [(-i, -q) for i, q in slaves], state=state,
                         tangents=[(-i, -q) for i, q in tangents])
    first = {}
    second = {}
    loop.process_dump(plain, 0, 8192, trace=first)
    loop.process_dump(flipped, 0, 8192, trace=second)
    assert first["costas"] == second["costas"]
    assert first["frequency"] == second["frequency"]
    assert first["carrier_rate"] == second["carrier_rate"]
    assert first["residuals"] == second["residuals"]
    assert first["single_differences"] == second["single_differences"]


def test_proportional_term_is_taken_back():
    gain = loop.LoopGain(pll_i=0, fll=0, code=0)
    banks = slot_banks((1000, 200), [(1000, 200)] * 3)
    trace = {}
    loop.process_dump(banks, 0, 4096, gain, trace)
    first_rate = trace["carrier_rate"]
    assert first_rate != 0x00100000
    banks.set_master(0, bk.CM_DUMP_P, bk.pack_dump(1000, 200))
    loop.process_dump(banks, 0, 4096, gain, trace)
    assert trace["carrier_rate"] == first_rate


def q20(cycles):
    return int(round(cycles * (1 << 20)))


def test_unwrap_reference_survives_bit_edge_epoch():
    # reference 0.02, then one epoch of noise at 0.48, then -0.03 again
    banks = slot_banks((3000, 0), [(3000, 0)] * 3)
    banks.set_attitude(0, bk.AT_BASELINE1, (q20(0.02) & bk.MASK32) << 32 | (q20(0.02) & bk.MASK32))
    results = []
    for measured, strong in ((0.48, False), (-0.03, True)):
        amplitude = 3000 if strong else 100
        phase = 2 * math.pi * measured
        slave = (int(amplitude * math.cos(phase)), int(amplitude * math.sin(phase)))
        slave = before_correction(slave, bk.SLAVE_TANGENT_SHIFT)
        banks.set_master(0, bk.CM_DUMP_P, bk.pack_dump(*before_correction((amplitude, 0), bk.MASTER_TANGENT_SHIFT)))
        banks.set_slave(0, 0, bk.CS_DUMP_I, bk.pack_slave_dump(slave[0], 0))
        banks.set_slave(0, 0, bk.CS_DUMP_Q, bk.pack_slave_dump(slave[1], 0))
        trace = {}
        loop.process_dump(banks, 0, 8192, trace=trace)
        results.append(trace["single_differences"][0] / (1 << 20))
    assert results[0] == pytest.approx(0.48, abs=1e-3)
    assert results[1] == pytest.approx(-0.03, abs=1e-3)


def test_threshold_follows_epoch_length():
    gain = loop.LoopGain()
    assert loop.strength_threshold(gain, 1024) == 256
    assert loop.strength_threshold(gain, 8192) == 2048
    assert loop.strength_threshold(gain, 8184) == 2046
    assert loop.strength_threshold(loop.LoopGain(limit=4095), 8192) == 32760


@pytest.mark.parametrize("epoch_len, amplitude, held", [(1024, 256, True), (1024, 257, False),
                                                         (8192, 2048, True), (8192, 2049, False)])
def test_strength_at_the_threshold(epoch_len, amplitude, held):
    banks = slot_banks((amplitude - 100, -100), [(3000, 0)] * 3)
    trace = {}
    loop.process_dump(banks, 0, epoch_len, trace=trace)
    assert trace["held"] == held
    assert trace["strong"] == (not held)


def test_weak_prompt_holds_the_loop():
    state = (400 & 0xFFFF) << 32 | (60 & 0xFFFF) << 48 | (-900 & 0xFFFF) << 16 | (1200 & 0xFFFF)
    rates = (0x00100000, 0x20000000)
    banks = slot_banks((300, -200), [(3000, 0)] * 3, rates=rates, state=state)
    writes = loop.process_dump(banks, 0, 8192)
    assert writes[0][2] == rates[0] << 32 | rates[1]
    assert writes[1][2] == state & bk.MASK32
    assert writes[5][2] >> 48 == 0

    # the next strong epoch sees a zero previous prompt, so the FLL angle is zero
    banks.set_master(0, bk.CM_DUMP_P, bk.pack_dump(3000, 500))
    trace = {}
    loop.process_dump(banks, 0, 8192, trace=trace)
    assert trace["frequency"] == 0
    assert not trace["held"]


def nco_prompt(amplitude, offset):
    """Prompt and undumped tangent sums of a signal that sits on an NCO at offset cycles from the oscillator."""
    angle = 2 * math.pi * offset
    prompt = (round(amplitude * math.cos(angle)), round(amplitude * math.sin(angle)))
    weight = 256 * math.tan(angle)
    return prompt, (round(prompt[0] * weight), round(prompt[1] * weight))


@pytest.mark.parametrize("master_offset", [0.0, -0.06, 0.0735])
def test_tangent_sums_refer_the_residual_to_the_nco(master_offset):
    # Each antenna's signal sits exactly on its NCO, so every residual is zero whatever the oscillator offsets.
    master, master_tangents = nco_prompt(3000, master_offset)
    slaves = [nco_prompt(amplitude, offset) for amplitude, offset in ((2900, 0.07), (3100, -0.05), (2000, -0.0737))]
    banks = slot_banks(master, [prompt for prompt, _ in slaves],
                       tangents=[master_tangents] + [tangents for _, tangents in slaves])
    trace = {}
    loop.process_dump(banks, 0, 2048, trace=trace)
    for residual in trace["residuals"]:
        assert abs(residual) / 65536 < 0.002

    # with zero tangent sums the residuals are the differences of the offsets
    plain = slot_banks(master, [prompt for prompt, _ in slaves])
    loop.process_dump(plain, 0, 2048, trace=trace)
    for residual, offset in zip(trace["residuals"], (0.07, -0.05, -0.0737)):
        assert residual / 65536 == pytest.approx(offset - master_offset, abs=0.003)


@pytest.mark.parametrize("master_field, slave_field", [(32767, 2047), (-32768, -2048), (18432, -1152),
                                                       (-18432, 1152)])
def test_residual_at_the_field_ends(master_field, slave_field):
    master = (73728, -73728)
    slaves = [(-73728, 73728), (73728, 73728), (-524288, 524287)]
    banks = slot_banks(master, slaves)
    banks.set_master(0, bk.CM_CODE_GEN, (master_field & 0xFFFF) << 48 | (-master_field & 0xFFFF) << 32)
    for antenna, (i, q) in enumerate(slaves):
        banks.set_slave(antenna, 0, bk.CS_DUMP_I, (slave_field & 0xFFF) << 20 | (i & 0xFFFFF))
        banks.set_slave(antenna, 0, bk.CS_DUMP_Q, (-slave_field - 1 & 0xFFF) << 20 | (q & 0xFFFFF))
    trace = {}
    loop.process_dump(banks, 0, 8192, trace=trace)
    master_i = master[0] + 2 * master_field + 1
    master_q = master[1] - 2 * bk.sign_extend(-master_field, 16) - 1
    for (i, q), residual in zip(slaves, trace["residuals"]):
        slave_i = i + 32 * (-slave_field - 1) + 16
        slave_q = q - 32 * slave_field - 16
        expected = math.atan2(slave_q * master_i - slave_i * master_q, slave_i * master_i + slave_q * master_q)
        assert abs((residual / 65536 - expected / (2 * math.pi) + 0.5) % 1.0 - 0.5) < 3e-5
