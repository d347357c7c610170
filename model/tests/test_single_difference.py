import math

import numpy as np
import pytest

from durazno import attitude as att
from durazno import banks as bk
from durazno import ca_code, core, correlator, loop, nco
from durazno.samples import pack_samples, unpack_samples

import make_cases

# sample (I, Q) of the master and of antennas 2 to 4, each at a fixed carrier phase
PARKED = [
    ((3, 1), [(1, 3), (3, 3), (-1, 3)]),
    ((1, 3), [(3, 1), (-3, -1), (3, -1)]),
    ((-1, -3), [(-3, -1), (1, -3), (-3, 3)]),
]


def cycles(sample):
    return math.atan2(sample[1], sample[0]) / (2 * math.pi) % 1.0


@pytest.mark.parametrize("master, slaves", PARKED)
def test_parked_carrier_gives_the_true_difference(master, slaves):
    # Every NCO sits exactly on its signal at 0 Hz, so the sector angle stays put for the whole epoch.
    epoch_len = 2048
    values = [master] + slaves
    in_phase = np.array([[value[0]] * epoch_len for value in values])
    quadrature = np.array([[value[1]] * epoch_len for value in values])
    samples = pack_samples(in_phase, quadrature)

    banks = bk.Banks()
    banks.set_master(0, bk.CM_PHASE, nco.phase_word(cycles(master)) << 32)
    banks.set_master(0, bk.CM_CODE_GEN, ca_code.generator_for_prn(5, 40).pack())
    truth = [cycles(slave) - cycles(master) for slave in slaves]
    for antenna, slave in enumerate(slaves):
        banks.set_slave(antenna, 0, bk.CS_PHASE, nco.phase_word(cycles(slave)))
        banks.set_slave(antenna, 0, bk.CS_TAGS, 0x80018000)
        reference = round(truth[antenna] * (1 << 20)) & bk.MASK32
        banks.set_attitude(0, bk.AT_BASELINE1 + antenna, reference << 32)

    correlator.run_slot(banks, 0, 7, samples)
    loop.process_dump(banks, 0, epoch_len)
    for antenna in range(3):
        single_difference = bk.sign_extend(banks.attitude(0, bk.AT_BASELINE1 + antenna), 32) / (1 << 20)
        assert single_difference == pytest.approx(truth[antenna], abs=1e-3)


@pytest.mark.parametrize("name", ["baseline_0hz", "baseline_3khz"])
def test_single_differences_follow_the_sky(name):
    case = make_cases.CASES[name]()
    model = core.Core(attitude=att.Attitude())
    _, _, expectations, _, _ = make_cases.build(case, model=model)
    errors = []
    for _, target, address, tolerance, data in expectations:
        errors.append(bk.sign_extend(model.banks.read(target, address) - data, 32))
        assert abs(errors[-1]) <= tolerance * make_cases.TOLERANCE_STEP, (address, errors[-1] / (1 << 20))
    assert len(errors) == 3 * len(case.tracks)


# DATA BIT EDGE IN A STRONG EPOCH

def edge_epoch(case):
    """Errors of the last epoch's single differences against the sky, in cycles, and its strong flag."""
    model = core.Core(attitude=att.Attitude())
    _, _, expectations, _, _ = make_cases.build(case, model=model)
    errors = [bk.sign_extend(model.banks.read(target, address) - data, 32) / (1 << 20)
              for _, target, address, _, data in expectations]
    strong = model.banks.attitude(case.tracks[0].slot, bk.AT_RESIDUAL) >> 48 & 1
    return errors, strong


@pytest.mark.parametrize("frequency", [-320.0, -3000.0, 3200.0])
def test_bit_edge_epoch_follows_the_sky(frequency):
    errors, strong = edge_epoch(make_cases.bit_edge_case("bit_edge", frequency))
    assert strong
    assert max(abs(error) for error in errors) <= make_cases.EDGE_BOUND, errors


def nco_wipe_off_gaps(case):
    """Residuals of the last epoch less those of a wipe-off with the exact NCO phases of the same samples."""
    model = core.Core(attitude=att.Attitude())
    _, samples, _, _, _ = make_cases.start(case, model)
    start = 0
    for number, length in enumerate(case.epoch_lengths):
        epoch = samples[start:start + length]
        master, slaves = correlator.load_slot(model.banks, 0, make_cases.FIRST_EPOCH + number)
        trace = {}
        model.run_epoch(epoch, make_cases.FIRST_EPOCH + number, trace)
        start += length

    in_phase, quadrature = unpack_samples(epoch)
    carries, total = nco.carry_counts(master["code_phase"], master["code_rate"], length)
    chips, _ = correlator.code_trajectory(master["generator"], total)
    prompt = ca_code.chip_values(chips[carries])

    def wiped(antenna, phase, rate):
        phases, _ = nco.phase_sequence(phase, rate, length)
        signal = (in_phase[antenna] + 1j * quadrature[antenna]) * prompt
        return np.sum(signal * np.exp(-2j * np.pi * phases / nco.PHASE_ONE))

    reference = np.conj(wiped(0, master["carrier_phase"], master["carrier_rate"]))
    gaps = []
    for antenna, slave in enumerate(slaves):
        exact = np.angle(wiped(antenna + 1, slave["phase"], slave["rate"]) * reference) / (2 * math.pi)
        gaps.append((trace["slots"][0]["residuals"][antenna] / 65536 - exact + 0.5) % 1.0 - 0.5)
    return gaps


@pytest.mark.parametrize("frequency, fraction, phase", [(-320.0, make_cases.EDGE_FRACTION, 0.37),
                                                        (319.0, 0.653, 0.16), (-40.0, 0.4, 0.2)])
def test_bit_edge_residual_follows_the_nco_phase(frequency, fraction, phase):
    # Same samples, so the sky's noise and quantization cancel and only the arithmetic is left.
    gaps = nco_wipe_off_gaps(make_cases.bit_edge_case("bit_edge", frequency, fraction, phase))
    assert max(abs(gap) for gap in gaps) < 0.01, gaps


@pytest.mark.xfail(strict=True, reason="the 2-bit samples carry a phase distortion that averages out at kHz "
                   "carriers but not at a few hundred Hz, so one low-carrier sky reaches 0.051 cycle; the arithmetic "
                   "follows the NCO phase (test_bit_edge_residual_follows_the_nco_phase)")
def test_bit_edges_at_low_carriers():
    # Each sky runs at a low carrier and again at a high one with the same edge, phase and noise.
    largest = {"low": [], "high": []}
    for sky in make_cases.edge_skies():
        for band, job in sky.items():
            errors, strong = edge_epoch(make_cases.bit_edge_case("bit_edge", *job))
            assert strong, (band, job)
            largest[band].append(max(abs(error) for error in errors))
    assert max(largest["high"]) <= make_cases.EDGE_BOUND, largest["high"]
    assert max(largest["low"]) <= make_cases.EDGE_BOUND, largest["low"]
