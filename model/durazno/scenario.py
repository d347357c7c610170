import math
from dataclasses import dataclass, field

import numpy as np

from . import ca_code
from . import nco
from .samples import pack_samples

SPEED_OF_LIGHT = 299792458.0
WAVELENGTH = SPEED_OF_LIGHT / nco.L1_FREQUENCY
CHIPS_PER_BIT = 20 * ca_code.CODE_LENGTH


@dataclass
class Satellite:
    prn: int
    azimuth_deg: float
    elevation_deg: float
    doppler_hz: float
    doppler_rate_hz_s: float = 0.0
    code_phase_chips: float = 0.0      # at t = 0, master antenna
    carrier_phase_cycles: float = 0.0  # at t = 0, master antenna
    cn0_dbhz: float = 45.0
    data_seed: int = 0
    data_bits: np.ndarray = None       # +1 / -1 per 20 ms bit, drawn from data_seed if None

    def line_of_sight(self):
        """Unit vector toward the satellite, east-north-up."""
        azimuth = math.radians(self.azimuth_deg)
        elevation = math.radians(self.elevation_deg)
        return np.array([
            math.cos(elevation) * math.sin(azimuth),
            math.cos(elevation) * math.cos(azimuth),
            math.sin(elevation),
        ])

    def line_of_sight_ned(self):
        east, north, up = self.line_of_sight()
        return np.array([north, east, -up])


def rotation(heading, pitch, roll):
    """Body (x forward, y right, z down) to north-east-down, R = Rz(heading) Ry(pitch) Rx(roll)."""
    ch, sh = math.cos(heading), math.sin(heading)
    cp, sp = math.cos(pitch), math.sin(pitch)
    cr, sr = math.cos(roll), math.sin(roll)
    yaw = np.array([[ch, -sh, 0.0], [sh, ch, 0.0], [0.0, 0.0, 1.0]])
    pitch_matrix = np.array([[cp, 0.0, sp], [0.0, 1.0, 0.0], [-sp, 0.0, cp]])
    roll_matrix = np.array([[1.0, 0.0, 0.0], [0.0, cr, -sr], [0.0, sr, cr]])
    return yaw @ pitch_matrix @ roll_matrix


@dataclass
class Platform:
    baselines_body: np.ndarray = field(default_factory=lambda: np.array([
        [0.60, 0.00, 0.00],
        [0.00, 0.50, 0.00],
        [0.60, 0.50, -0.02],
    ]))                                # metres, body frame
    heading_deg: float = 30.0
    heading_rate_deg_s: float = 0.0
    pitch_deg: float = 1.0
    roll_deg: float = -2.0
    line_bias_cycles: tuple = (0.13, -0.21, 0.37)

    def attitude(self, time):
        return (math.radians(self.heading_deg + self.heading_rate_deg_s * time),
                math.radians(self.pitch_deg), math.radians(self.roll_deg))

    def baselines_ned(self, time):
        return self.baselines_body @ rotation(*self.attitude(time)).T


class Scenario:
    """Four antennas on short baselines receiving GPS C/A signals, quantized to the 2-bit code."""

    def __init__(self, satellites, platform=None, seed=1, threshold=1.0,
                 intermediate_frequency=0.0, noise=1.0):
        self.satellites = list(satellites)
        self.platform = platform or Platform()
        self.threshold = threshold
        self.intermediate_frequency = intermediate_frequency
        self.noise = noise             # standard deviation per component, 0 for none
        self.rng = np.random.default_rng(seed)
        self.position = 0
        self.chips = {sat.prn: ca_code.chip_values(ca_code.code_chips(sat.prn)) for sat in self.satellites}
        for sat in self.satellites:
            if sat.data_bits is None:
                bits = np.random.default_rng(1000 + sat.data_seed).integers(0, 2, 4096)
                sat.data_bits = 1 - 2 * bits

    # TRUTH
    def code_phase(self, sat, time):
        """Unwrapped code phase in chips at the master antenna."""
        doppler = sat.doppler_hz + 0.5 * sat.doppler_rate_hz_s * time
        return sat.code_phase_chips + nco.CHIP_RATE * time * (1.0 + doppler / nco.L1_FREQUENCY)

    def master_phase(self, sat, time):
        return (sat.carrier_phase_cycles + (self.intermediate_frequency + sat.doppler_hz) * time
                + 0.5 * sat.doppler_rate_hz_s * time * time)

    def baseline_phase(self, sat, time):
        """Geometric phase of each slave antenna against the master, in cycles, with the line biases."""
        baselines = self.platform.baselines_ned(time)
        geometric = baselines @ sat.line_of_sight_ned() / WAVELENGTH
        return geometric + np.array(self.platform.line_bias_cycles)

    def frequency(self, sat, time):
        return self.intermediate_frequency + sat.doppler_hz + sat.doppler_rate_hz_s * time

    def baseline_rate(self, sat, time, step=1e-3):
        return (self.baseline_phase(sat, time + step) - self.baseline_phase(sat, time - step)) / (2 * step)

    def data_bit(self, sat, time):
        return int(sat.data_bits[int(math.floor(self.code_phase(sat, time) / CHIPS_PER_BIT)) % len(sat.data_bits)])

    def amplitude(self, sat):
        # complex baseband with unit noise variance per component
        return math.sqrt(2.0 * 10.0 ** (sat.cn0_dbhz / 10.0) / nco.SAMPLE_RATE)

    # SAMPLES
    def next_samples(self, count):
        """The next count 16-bit sample words of the stream."""
        times = (self.position + np.arange(count)) / nco.SAMPLE_RATE
        signal = np.zeros((4, count), dtype=np.complex128)
        middle = times[count // 2]
        for sat in self.satellites:
            code = self.code_phase(sat, times)
            chips = self.chips[sat.prn][np.floor(code).astype(np.int64) % ca_code.CODE_LENGTH]
            bits = sat.data_bits[np.floor(code / CHIPS_PER_BIT).astype(np.int64) % len(sat.data_bits)]
            master = self.master_phase(sat, times)
            # the baseline phase moves slowly, so it is taken linear over the block
            offsets = self.baseline_phase(sat, middle)
            rates = self.baseline_rate(sat, middle)
            envelope = self.amplitude(sat) * chips * bits
            signal[0] += envelope * np.exp(2j * np.pi * master)
            for antenna in range(3):
                phase = master + offsets[antenna] + rates[antenna] * (times - middle)
                signal[antenna + 1] += envelope * np.exp(2j * np.pi * phase)
        if self.noise:
            signal += self.noise * (self.rng.standard_normal((4, count)) + 1j * self.rng.standard_normal((4, count)))
        self.position += count
        return pack_samples(self.quantize(signal.real), self.quantize(signal.imag))

    def quantize(self, values):
        magnitude = np.where(np.abs(values) > self.threshold, 3, 1)
        return np.where(values < 0, -magnitude, magnitude)

    # SLOT STATE FROM TRUTH
    def slot_start(self, sat, sample, carrier_error_hz=0.0, code_error_chips=0.0, phase_error_cycles=0.0):
        """NCO words that put a slot on sat at the given sample, with optional errors."""
        time = sample / nco.SAMPLE_RATE
        code = self.code_phase(sat, time) + code_error_chips
        chip_index = int(math.floor(code))
        frequency = self.frequency(sat, time) + carrier_error_hz
        master_phase = self.master_phase(sat, time) + phase_error_cycles
        baseline = self.baseline_phase(sat, time)
        baseline_rate = self.baseline_rate(sat, time)
        return {
            "carrier_phase": nco.phase_word(master_phase),
            "code_phase": nco.phase_word(code),
            "carrier_rate": nco.carrier_rate(frequency),
            "code_rate": nco.code_rate(sat.doppler_hz + sat.doppler_rate_hz_s * time),
            "generator": ca_code.generator_for_prn(sat.prn, chip_index),
            "slave_phases": [nco.phase_word(master_phase + offset) for offset in baseline],
            "slave_rates": [nco.carrier_rate(frequency + rate) for rate in baseline_rate],
        }
