#!/usr/bin/env python3
import argparse
import math
import sys
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import make_cases  # noqa: E402
from durazno import attitude as att  # noqa: E402
from durazno import banks as bk  # noqa: E402
from durazno import ca_code, core, correlator, nco, scenario  # noqa: E402
from durazno.samples import unpack_samples  # noqa: E402


class RecordingScenario(scenario.Scenario):
    """The simulator, keeping the signal of each antenna before the 2-bit quantizer."""

    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.recorded = []

    def quantize(self, values):
        self.recorded.append(values)
        return super().quantize(values)


def edge_errors(job):
    """Errors (cycles) of the edge epoch's single differences: the chip's, and those of an exact NCO wipe-off
    of the 2-bit samples and of the signal before the quantizer."""
    frequency, fraction, phase, seed = job
    case = make_cases.bit_edge_case("bit_edge", frequency, fraction, phase, seed)
    model = core.Core(attitude=att.Attitude())
    sim, samples, _, _, _ = make_cases.start(case, model, RecordingScenario)
    start = 0
    for number, length in enumerate(case.epoch_lengths, start=make_cases.FIRST_EPOCH):
        master, slaves = correlator.load_slot(model.banks, 0, number)
        model.run_epoch(samples[start:start + length], number)
        start += length
    truth = sim.baseline_phase(case.satellites[0], start / nco.SAMPLE_RATE)
    chip = [bk.sign_extend(model.banks.attitude(0, bk.AT_BASELINE1 + k), 32) / (1 << 20) - truth[k] for k in range(3)]
    strong = model.banks.attitude(0, bk.AT_RESIDUAL) >> 48 & 1

    window = slice(start - length, start)
    in_phase, quadrature = unpack_samples(samples[window])
    carries, total = nco.carry_counts(master["code_phase"], master["code_rate"], length)
    chips, _ = correlator.code_trajectory(master["generator"], total)
    prompt = ca_code.chip_values(chips[carries])
    signals = {"samples": in_phase + 1j * quadrature,
               "signal": sim.recorded[0][:, window] + 1j * sim.recorded[1][:, window]}
    exact = {}
    for name, signal in signals.items():
        def wiped(antenna, phase, rate):
            phases, end = nco.phase_sequence(phase, rate, length)
            return np.sum(signal[antenna] * prompt * np.exp(-2j * np.pi * phases / nco.PHASE_ONE)), end

        reference, master_end = wiped(0, master["carrier_phase"], master["carrier_rate"])
        errors = []
        for k, slave in enumerate(slaves):
            value, slave_end = wiped(k + 1, slave["phase"], slave["rate"])
            difference = ((slave_end - master_end) % nco.PHASE_ONE) / nco.PHASE_ONE
            difference += np.angle(value * np.conj(reference)) / (2 * math.pi)
            errors.append((difference - truth[k] + 0.5) % 1.0 - 0.5)
        exact[name] = errors
    return strong, chip, exact["samples"], exact["signal"]


def summary(label, errors):
    errors = np.array(errors)
    largest = np.abs(errors).max(axis=1)
    return (f"{label:<14} rms {np.sqrt((errors ** 2).mean()):.4f}, mean by baseline "
            f"{' '.join(f'{value:+.4f}' for value in errors.mean(axis=0))}, largest of 3: median "
            f"{np.median(largest):.4f}, 99th percentile {np.percentile(largest, 99):.4f}, max {largest.max():.4f}, "
            f"over the bound {np.mean(largest > make_cases.EDGE_BOUND):.1%}")


def main():
    parser = argparse.ArgumentParser(description="Single differences of a strong epoch with a data bit edge.")
    parser.add_argument("--draws", type=int, default=300)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    with Pool(args.jobs) as pool:
        # NOISE DRAWS OF THE CASE
        print(f"bit_edge_low and its 3 kHz twins, {args.draws} noise draws each, bound {make_cases.EDGE_BOUND} cycle")
        for frequency in (-320.0, -3000.0, 3200.0):
            jobs = [(frequency, make_cases.EDGE_FRACTION, 0.37, 1000 + draw) for draw in range(args.draws)]
            results = pool.map(edge_errors, jobs)
            print(f"{frequency:+.0f} Hz, strong in {sum(result[0] for result in results)} of {len(results)}")
            for index, label in ((1, "chip"), (2, "exact, 2-bit"), (3, "exact, signal")):
                print("  " + summary(label, [result[index] for result in results]))

        # TWENTY SKIES
        jobs = {band: [sky[band] for sky in make_cases.edge_skies()] for band in ("low", "high")}
        print("twenty skies, edge near a third or two thirds of the epoch")
        for band, band_jobs in jobs.items():
            results = pool.map(edge_errors, band_jobs)
            largest = np.array([max(abs(value) for value in result[1]) for result in results])
            exact = np.array([max(abs(value) for value in result[2]) for result in results])
            print(f"  {band:<5} strong in {sum(result[0] for result in results)}, chip largest {largest.max():.4f}, "
                  f"at least 0.08 in {int((largest >= 0.08).sum())}, rms {np.sqrt((largest ** 2).mean()):.4f}; "
                  f"exact wipe-off of the 2-bit samples largest {exact.max():.4f}")


if __name__ == "__main__":
    main()
