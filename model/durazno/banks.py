MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

# TARGETS
EB0, EB1, EB2, EB3 = 0, 1, 2, 3
CM = 4
CS1, CS2, CS3 = 5, 6, 7
AT = 8
REGISTERS = 9

NUM_ENGINES = 1
SLOTS_PER_ENGINE = 12
NUM_SLOTS = 36
SLOT_WORDS = 7
AT_SLOT_WORDS = 6
AT_GLOBAL = 216

# MASTER SLOT WORDS
CM_PHASE = 0
CM_RATE = 1
CM_CODE_GEN = 2
CM_DUMP_E = 3
CM_DUMP_P = 4
CM_DUMP_L = 5
CM_LOOP = 6

# SLAVE SLOT WORDS
CS_PHASE = 0
CS_DUMP_I = 1
CS_DUMP_Q = 2
CS_RATE_RUN = 3
CS_RATE_EVEN = 4
CS_RATE_ODD = 5
CS_TAGS = 6

# ATTITUDE SLOT WORDS
AT_LOS = 0
AT_AMBIGUITY = 1
AT_BASELINE1 = 2
AT_RESIDUAL = 5

# REGISTERS
REG_ID = 0x00
REG_CONTROL = 0x01
REG_SLOT_ENABLE = 0x02
REG_EPOCH_LEN = 0x03
REG_FILTER_INTERVAL = 0x04
REG_IRQ_STATUS = 0x05
REG_IRQ_ENABLE = 0x06
REG_PPS_TIME = 0x07
REG_EPOCH_COUNT = 0x08
REG_SLOT_BUSY = 0x09
REG_LAST_EPOCH = 0x0A
REG_LOOP_GAIN = 0x0C
REG_AIDING_GAIN = 0x0D

CONTROL_SMP_RESET = 1 << 0
CONTROL_CORE_RESET = 1 << 1
CONTROL_ATT_ENABLE = 1 << 2
CONTROL_PPS_FALLING = 1 << 3
CONTROL_READ_MASK = CONTROL_SMP_RESET | CONTROL_ATT_ENABLE | CONTROL_PPS_FALLING

MASTER_TANGENT_SHIFT = 9              # 16 bits in CM word 7s+2
SLAVE_TANGENT_SHIFT = 13              # 12 bits above each dump in the 32-bit CS words

CHIP_ID = 0x4455_525A
CHIP_VERSION = 3


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap(value, bits):
    return sign_extend(value, bits)


def pack_dump(in_phase, quadrature):
    """Master dump word: Q in [51:32], I in [19:0], sign-extended across each half."""
    return ((wrap(quadrature, 20) & MASK32) << 32) | (wrap(in_phase, 20) & MASK32)


def unpack_dump(word):
    return sign_extend(word, 20), sign_extend(word >> 32, 20)


def pack_code_word(generator, tangent_i, tangent_q):
    """Code generator word with the master's tangent sums, shifted to 16 bits, in [47:32] and [63:48]."""
    fields = (tangent_q >> MASTER_TANGENT_SHIFT & 0xFFFF) << 16 | (tangent_i >> MASTER_TANGENT_SHIFT & 0xFFFF)
    return fields << 32 | (generator & 0xFF1FFFFF)


def tangent_value(field, shift):
    """A dumped tangent sum in prompt units, taken at the middle of its truncation step."""
    # The middle removes the bias of the floor shift, and a negated sum then reads exactly negated, so a
    # data bit still only flips the sign of the corrected prompt.
    step = 1 << (shift - 8)            # the weights carry a factor of 256
    return step * field + step // 2


def unpack_code_tangents(word):
    return (tangent_value(sign_extend(word >> 32, 16), MASTER_TANGENT_SHIFT),
            tangent_value(sign_extend(word >> 48, 16), MASTER_TANGENT_SHIFT))


def pack_slave_dump(value, tangent):
    """Slave dump word: the tangent sum shifted to 12 bits in [31:20], the dump in [19:0]."""
    return (tangent >> SLAVE_TANGENT_SHIFT & 0xFFF) << 20 | (wrap(value, 20) & 0xFFFFF)


def unpack_slave_dump(word):
    return sign_extend(word, 20), tangent_value(sign_extend(word >> 20, 12), SLAVE_TANGENT_SHIFT)


class Banks:
    """Slot, slave and attitude banks as lists of unsigned words."""

    def __init__(self):
        self.cm = [0] * 256
        self.cs = [[0] * 256 for _ in range(3)]
        self.at = [0] * 256

    def copy(self):
        other = Banks()
        other.cm = list(self.cm)
        other.cs = [list(bank) for bank in self.cs]
        other.at = list(self.at)
        return other

    def bank(self, target):
        if target == CM:
            return self.cm, MASK64
        if CS1 <= target <= CS3:
            return self.cs[target - CS1], MASK32
        if target == AT:
            return self.at, MASK64
        raise ValueError(f"target {target} is not a state bank")

    def read(self, target, address):
        words, _ = self.bank(target)
        return words[address]

    def write(self, target, address, data):
        words, mask = self.bank(target)
        words[address] = int(data) & mask

    # slot addressing
    def master(self, slot, word):
        return self.cm[SLOT_WORDS * slot + word]

    def set_master(self, slot, word, data):
        self.cm[SLOT_WORDS * slot + word] = int(data) & MASK64

    def slave(self, antenna, slot, word):
        return self.cs[antenna][SLOT_WORDS * slot + word]

    def set_slave(self, antenna, slot, word, data):
        self.cs[antenna][SLOT_WORDS * slot + word] = int(data) & MASK32

    def attitude(self, slot, word):
        return self.at[AT_SLOT_WORDS * slot + word]

    def set_attitude(self, slot, word, data):
        self.at[AT_SLOT_WORDS * slot + word] = int(data) & MASK64
