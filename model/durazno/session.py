import math
from dataclasses import dataclass, field

import numpy as np

from . import attitude as att
from . import banks as bk
from . import ca_code, core, host, loop, nco, scenario


@dataclass
class Track:
    """A slot on a satellite in view, or on a PRN that is not in view (sat None)."""
    slot: int
    prn: int
    sat: scenario.Satellite = None
    carrier_error_hz: float = 0.0
    code_error_chips: float = 0.0
    phase_error_cycles: float = 0.0


@dataclass
class Case:
    name: str
    epoch_lengths: list
    tracks: list
    checked_slots: list
    satellites: list
    platform: scenario.Platform = field(default_factory=scenario.Platform)
    seed: int = 1
    attitude_enabled: bool = False
    filter_interval: int = 0
    new_epoch_len: int = 0
    new_epoch_len_at: int = 0
    filter_words: bool = False
    expect_epochs: int = None          # epochs with expectations, every correlated one if None
    heading_error_deg: float = 0.0
    heading_rate_error_deg_s: float = 0.0
    loop_gain: int = loop.LOOP_GAIN_RESET
    aiding_gain: int = att.AIDING_GAIN_RESET
    zero_ambiguities: bool = False     # references at the whole true single differences
    truth_bound: float = 0.0           # cycles, 0 to expect the model's words
    noise: float = 1.0                 # per component, against a quantizer threshold of 1


# SKY

def sky(prns, seed, bit_edges=None, cn0=(44.0, 50.0), alternating=False, doppler=(-3500.0, 3500.0)):
    """Satellites at random places in the sky.

    bit_edges maps a PRN to the sample of its first data bit edge, which starts a -1 bit.
    alternating makes every later bit the opposite of the one before.
    """
    rng = np.random.default_rng(seed)
    satellites = []
    for prn in prns:
        frequency = float(rng.uniform(*doppler))
        edge = (bit_edges or {}).get(prn)
        if edge is None:
            code = float(rng.uniform(0.0, scenario.CHIPS_PER_BIT))
            bits = None
        else:
            chips_to_edge = nco.CHIP_RATE * (1.0 + frequency / nco.L1_FREQUENCY) * edge / nco.SAMPLE_RATE
            code = scenario.CHIPS_PER_BIT - chips_to_edge
            if alternating:
                bits = np.tile([1, -1], 2048)
            else:
                bits = np.concatenate(([1, -1], 1 - 2 * rng.integers(0, 2, 62)))
        satellites.append(scenario.Satellite(
            prn=prn,
            azimuth_deg=float(rng.uniform(0.0, 360.0)),
            elevation_deg=float(rng.uniform(15.0, 80.0)),
            doppler_hz=frequency,
            doppler_rate_hz_s=float(rng.uniform(-0.8, 0.0)),
            code_phase_chips=code,
            carrier_phase_cycles=float(rng.uniform(0.0, 1.0)),
            cn0_dbhz=float(rng.uniform(*cn0)),
            data_seed=prn,
            data_bits=bits,
        ))
    return satellites


def tracks_for(slots, satellites, rng, absent_prns=()):
    by_prn = {sat.prn: sat for sat in satellites}
    prns = [sat.prn for sat in satellites] + list(absent_prns)
    tracks = []
    for slot, prn in zip(slots, prns):
        tracks.append(Track(slot, prn, by_prn.get(prn),
                            carrier_error_hz=float(rng.uniform(-8.0, 8.0)),
                            code_error_chips=float(rng.uniform(-0.08, 0.08)),
                            phase_error_cycles=float(rng.uniform(-0.05, 0.05))))
    return tracks


# SETUP

def quantize(value, bits):
    return int(round(value * (1 << bits)))


def turn_word(radians):
    return quantize(radians / (2 * math.pi), 32) & bk.MASK32


def setup_writes(case, sim):
    writes = [
        (bk.REGISTERS, bk.REG_CONTROL, bk.CONTROL_SMP_RESET),
        (bk.REGISTERS, bk.REG_EPOCH_LEN, case.epoch_lengths[0]),
        (bk.REGISTERS, bk.REG_FILTER_INTERVAL, case.filter_interval),
        (bk.REGISTERS, bk.REG_LOOP_GAIN, case.loop_gain),
        (bk.REGISTERS, bk.REG_AIDING_GAIN, case.aiding_gain),
    ]
    bank_writes = []
    for track in case.tracks:
        if track.sat is not None:
            start = sim.slot_start(track.sat, 0, track.carrier_error_hz, track.code_error_chips,
                                   track.phase_error_cycles)
            line_of_sight = track.sat.line_of_sight()
            true_phase = sim.baseline_phase(track.sat, 0.0)
            ambiguities = [0, 0, 0] if case.zero_ambiguities else [-round(value) for value in true_phase]
            references = [value + ambiguity for value, ambiguity in zip(true_phase, ambiguities)]
        else:
            chip = (97 * track.prn) % ca_code.CODE_LENGTH
            start = {
                "carrier_phase": 0, "code_phase": 0,
                "carrier_rate": nco.carrier_rate(0.0), "code_rate": nco.code_rate(0.0),
                "generator": ca_code.generator_for_prn(track.prn, chip),
                "slave_phases": [0, 0, 0], "slave_rates": [nco.carrier_rate(0.0)] * 3,
            }
            line_of_sight = (0.0, 0.0, 1.0)
            ambiguities = [0, 0, 0]
            references = None
        bank_writes += host.slot_writes(track.slot, start)
        bank_writes += host.attitude_slot_writes(track.slot, line_of_sight, ambiguities,
                                                 fixed=track.sat is not None, references=references)

    if case.attitude_enabled:
        platform = case.platform
        heading, pitch, roll = platform.attitude(0.0)
        state = [turn_word(heading + math.radians(case.heading_error_deg)), turn_word(pitch), turn_word(roll),
                 quantize((platform.heading_rate_deg_s + case.heading_rate_error_deg_s) / 360.0 / nco.SAMPLE_RATE, 55),
                 0, 0]
        state += [quantize(bias, 20) for bias in platform.line_bias_cycles]
        baselines = [[quantize(value / scenario.WAVELENGTH, 20) for value in baseline]
                     for baseline in platform.baselines_body]
        diagonal = [quantize(0.03, 29)] * 6 + [quantize(0.01, 29)] * 3
        bank_writes += att.global_writes(state, baselines, diagonal)

    writes += sorted(bank_writes, key=lambda write: (write[0], write[1]))
    slot_enable = sum(1 << track.slot for track in case.tracks)
    control = bk.CONTROL_ATT_ENABLE if case.attitude_enabled else 0
    return writes, slot_enable, control


class Session:
    """A case run epoch by epoch on the model, with the simulator's truth at hand."""

    def __init__(self, case):
        self.case = case
        self.sim = scenario.Scenario(case.satellites, case.platform, seed=case.seed, noise=case.noise)
        self.core = core.Core(attitude=att.Attitude())
        self.writes, self.slot_enable, control = setup_writes(case, self.sim)
        for write in self.writes:
            self.core.host_write(*write)
        self.core.host_write(bk.REGISTERS, bk.REG_SLOT_ENABLE, self.slot_enable)
        self.core.host_write(bk.REGISTERS, bk.REG_CONTROL, control)
        self.epoch = 0
        self.time = 0.0

    def step(self, length):
        samples = self.sim.next_samples(length)
        trace = {}
        self.core.run_epoch(samples, self.epoch, trace)
        self.epoch += 1
        self.time += length / nco.SAMPLE_RATE
        return trace
