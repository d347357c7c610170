from . import banks as bk

NEVER_TAG = 0x8000


def slot_writes(slot, start, never_tag=NEVER_TAG):
    """Host initialization of a slot from the NCO words of Scenario.slot_start."""
    base = bk.SLOT_WORDS * slot
    writes = [
        (bk.CM, base + bk.CM_PHASE, start["carrier_phase"] << 32 | start["code_phase"]),
        (bk.CM, base + bk.CM_RATE, start["carrier_rate"] << 32 | start["code_rate"]),
        (bk.CM, base + bk.CM_CODE_GEN, start["generator"].pack()),
        (bk.CM, base + bk.CM_LOOP, 0),
    ]
    tags = (never_tag + 1) << 16 | never_tag
    for antenna in range(3):
        target = bk.CS1 + antenna
        writes.append((target, base + bk.CS_PHASE, start["slave_phases"][antenna]))
        writes.append((target, base + bk.CS_RATE_RUN, start["slave_rates"][antenna]))
        writes.append((target, base + bk.CS_TAGS, tags))
    return writes


def attitude_slot_writes(slot, line_of_sight=None, ambiguities=None, fixed=False, references=None):
    """AT words 6s to 6s+4: line of sight (Q1.14), ambiguities, and baseline words that start
    with the single difference and its unwrap reference at references (cycles, default 0)."""
    base = bk.AT_SLOT_WORDS * slot
    los_word = 0
    if line_of_sight is not None:
        for axis, value in enumerate(line_of_sight):
            los_word |= (round(value * (1 << 14)) & 0xFFFF) << (16 * axis)
    ambiguity_word = int(fixed) << 48
    if ambiguities is not None:
        for baseline, value in enumerate(ambiguities):
            ambiguity_word |= (int(value) & 0xFFFF) << (16 * baseline)
    writes = [(bk.AT, base + bk.AT_LOS, los_word), (bk.AT, base + bk.AT_AMBIGUITY, ambiguity_word)]
    for baseline in range(3):
        value = round((references[baseline] if references is not None else 0.0) * (1 << 20)) & bk.MASK32
        writes.append((bk.AT, base + bk.AT_BASELINE1 + baseline, value << 32 | value))
    return writes


# ID AND CONTROL

def id_word(num_engines=bk.NUM_ENGINES):
    return bk.CHIP_ID << 32 | bk.CHIP_VERSION << 8 | num_engines


def control_read(written):
    """CONTROL as read back after a write of written: CORE_RESET and unused bits read 0."""
    return written & bk.CONTROL_READ_MASK


# PPS

def pps_event(level, last, falling):
    """Event from the synchronized pin level, its level one cycle before and PPS_FALLING."""
    return level != last and level != falling


def pps_time_word(epoch_count, sample_index):
    return (epoch_count & bk.MASK32) << 16 | (sample_index & 0x3FFF)


class Pps:
    """PPS capture one clk cycle at a time, from the level after the synchronizer."""

    def __init__(self):
        self.falling = 0
        self.last = 0
        self.time = 0

    def step(self, level, epoch_count=0, sample_index=0):
        event = pps_event(level, self.last, self.falling)
        if event:
            self.time = pps_time_word(epoch_count, sample_index)
        self.last = level
        return event

    def write_control(self, data):
        # Call after step() of the write cycle: the new setting applies from the next cycle.
        self.falling = int(bool(data & bk.CONTROL_PPS_FALLING))
