from dataclasses import dataclass

from . import banks as bk

CORDIC_ANGLES = (32768, 19344, 10221, 5188, 2604, 1303, 652, 326,
                 163, 81, 41, 20, 10, 5, 3, 1)
AIDING_FACTOR = 2788940  # 2^32 / 1540
LOOP_GAIN_RESET = 0x1004_7835_A4AD_24A4


def sx(value, bits):
    return bk.sign_extend(value, bits)


def wrap32(value):
    return sx(value, 32)


def clamp(value, low, high):
    return max(low, min(high, value))


# SHARED UNITS

def divide(remainder, divisor, count):
    """Restoring divider: floor(remainder * 2^count / divisor) for divisor > remainder."""
    if not 0 <= remainder < divisor:
        raise ValueError("divider needs 0 <= a < v")
    quotient = 0
    for _ in range(count):
        remainder *= 2
        if remainder >= divisor:
            remainder -= divisor
            quotient = 2 * quotient + 1
        else:
            quotient = 2 * quotient
    return quotient


def angle(x, y, full):
    """Vectoring CORDIC: angle of (x, y) as a signed Q0.16 number of cycles."""
    z = 0
    if full:
        if x < 0:
            x, y, z = -x, -y, 1 << 17
    elif x < 0 or (x == 0 and y < 0):
        x, y = -x, -y

    for shift in (0, 4, 8, 12, 16, 20):
        if -(1 << 21) <= x >> shift < (1 << 21) and -(1 << 21) <= y >> shift < (1 << 21):
            break
    else:
        raise ValueError("CORDIC input wider than 42 bits")
    x >>= shift
    y >>= shift

    for i, step in enumerate(CORDIC_ANGLES):
        if y > 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        elif y < 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        x, y = sx(x, 24), sx(y, 24)

    return sx((z + 2) >> 2, 16)


def gain_term(value, mantissa, shift, reciprocal):
    return ((value * mantissa) * reciprocal) >> (24 + shift)


def refer_to_nco(prompt_i, prompt_q, tangent_i, tangent_q):
    """Prompt turned by its tangent sums, so that its angle is taken against the NCO phase."""
    return prompt_i + tangent_q, prompt_q - tangent_i


# GAINS

@dataclass
class LoopGain:
    pll_p: int = 164
    pll_p_shift: int = 4
    pll_i: int = 210
    pll_i_shift: int = 10
    fll: int = 164
    fll_shift: int = 5
    code: int = 131
    code_shift: int = 7
    reference_shift: int = 4
    limit: int = 256

    @classmethod
    def unpack(cls, word):
        return cls(word & 0xFF, (word >> 8) & 0xF, (word >> 12) & 0xFF, (word >> 20) & 0xF,
                   (word >> 24) & 0xFF, (word >> 32) & 0xF, (word >> 36) & 0xFF, (word >> 44) & 0xF,
                   (word >> 48) & 0xF, (word >> 52) & 0xFFF)

    def pack(self):
        return (self.pll_p | self.pll_p_shift << 8 | self.pll_i << 12 | self.pll_i_shift << 20
                | self.fll << 24 | self.fll_shift << 32 | self.code << 36 | self.code_shift << 44
                | self.reference_shift << 48 | self.limit << 52)


# ONE DUMP

def share(rate):
    """Code rate share of a carrier rate, 1/1540."""
    return ((rate >> 8) * AIDING_FACTOR) >> 24


def strength_threshold(gain, epoch_len):
    """Prompt limit lim scaled from its 1,024-sample value to the epoch length."""
    return (gain.limit * epoch_len) >> 10


def holds_loop(prompt_i, prompt_q, threshold):
    """A master prompt at or below the threshold holds the rates for this epoch."""
    return abs(prompt_i) + abs(prompt_q) <= threshold


def previous_prompt(value):
    truncated = abs(value) // 4 * (1 if value >= 0 else -1)
    return clamp(truncated, -32767, 32767)


def process_dump(banks, slot, epoch_len, gain=None, trace=None):
    """Loop engine work for one dump of a slot. Returns the writes in order w0 to w5."""
    gain = gain or LoopGain()
    base = bk.SLOT_WORDS * slot

    # INPUTS
    early_i, early_q = bk.unpack_dump(banks.cm[base + bk.CM_DUMP_E])
    prompt_i, prompt_q = bk.unpack_dump(banks.cm[base + bk.CM_DUMP_P])
    late_i, late_q = bk.unpack_dump(banks.cm[base + bk.CM_DUMP_L])
    state = banks.cm[base + bk.CM_LOOP]
    last_costas = sx(state, 16)
    last_code_error = sx(state >> 16, 16)
    last_i = sx(state >> 32, 16)
    last_q = sx(state >> 48, 16)
    rates = banks.cm[base + bk.CM_RATE]
    carrier_rate = sx(rates >> 32, 32)
    code_rate = sx(rates, 32)
    master_phase = banks.cm[base + bk.CM_PHASE] >> 32
    master_i, master_q = refer_to_nco(prompt_i, prompt_q, *bk.unpack_code_tangents(banks.cm[base + bk.CM_CODE_GEN]))

    reciprocal = divide(256, epoch_len, 24)
    threshold = strength_threshold(gain, epoch_len)
    held = holds_loop(prompt_i, prompt_q, threshold)

    # CARRIER LOOP
    costas = angle(prompt_i, prompt_q, full=False)
    dot = last_i * prompt_i + last_q * prompt_q
    cross = last_i * prompt_q - last_q * prompt_i
    frequency = angle(dot, cross, full=False)
    new_carrier_rate = wrap32(carrier_rate
                              + gain_term(costas, gain.pll_i, gain.pll_i_shift, reciprocal)
                              + gain_term(frequency, gain.fll, gain.fll_shift, reciprocal)
                              + gain_term(costas, gain.pll_p, gain.pll_p_shift, reciprocal)
                              - gain_term(last_costas, gain.pll_p, gain.pll_p_shift, reciprocal))

    # CODE LOOP
    power_early = early_i * early_i + early_q * early_q
    power_late = late_i * late_i + late_q * late_q
    quotient = divide(abs(power_early - power_late), power_early + power_late + 1, 14)
    code_error = quotient if power_early >= power_late else -quotient
    new_code_rate = wrap32(code_rate + share(new_carrier_rate) - share(carrier_rate)
                           + gain_term(code_error, gain.code, gain.code_shift, reciprocal)
                           - gain_term(last_code_error, gain.code, gain.code_shift, reciprocal))
    new_state = ((previous_prompt(prompt_q) & 0xFFFF) << 48 | (previous_prompt(prompt_i) & 0xFFFF) << 32
                 | (code_error & 0xFFFF) << 16 | (costas & 0xFFFF))

    # WEAK PROMPT
    # The old discriminators stay in the state word, because their proportional terms are still in the rates.
    if held:
        new_carrier_rate = carrier_rate
        new_code_rate = code_rate
        new_state = state & bk.MASK32

    # BASELINES
    strong = not held
    residuals = []
    baseline_words = []
    for antenna in range(3):
        slave_phase = banks.cs[antenna][base + bk.CS_PHASE]
        slave_i, tangent_i = bk.unpack_slave_dump(banks.cs[antenna][base + bk.CS_DUMP_I])
        slave_q, tangent_q = bk.unpack_slave_dump(banks.cs[antenna][base + bk.CS_DUMP_Q])
        slave_rate = sx(banks.cs[antenna][base + bk.CS_RATE_RUN], 32)
        reference = banks.attitude(slot, bk.AT_BASELINE1 + antenna) >> 32
        strong = strong and abs(slave_i) + abs(slave_q) > threshold

        corrected_i, corrected_q = refer_to_nco(slave_i, slave_q, tangent_i, tangent_q)
        residual = angle(corrected_i * master_i + corrected_q * master_q,
                         corrected_q * master_i - corrected_i * master_q, full=True)
        residuals.append(residual)

        advance = (wrap32(slave_rate - carrier_rate) * epoch_len) >> 12
        predicted = wrap32(reference + advance)
        nco_difference = ((slave_phase - master_phase) & bk.MASK32) >> 12
        measured = (nco_difference + 16 * residual) & 0xFFFFF
        delta = sx(measured - predicted, 20)
        baseline_words.append((predicted, delta))

    writes = [
        (bk.CM, base + bk.CM_RATE, (new_carrier_rate & bk.MASK32) << 32 | (new_code_rate & bk.MASK32)),
        (bk.CM, base + bk.CM_LOOP, new_state),
    ]
    single_differences = []
    for antenna, (predicted, delta) in enumerate(baseline_words):
        single_difference = wrap32(predicted + delta)
        new_reference = wrap32(predicted + (delta >> gain.reference_shift)) if strong else predicted
        single_differences.append(single_difference)
        writes.append((bk.AT, bk.AT_SLOT_WORDS * slot + bk.AT_BASELINE1 + antenna,
                       (new_reference & bk.MASK32) << 32 | (single_difference & bk.MASK32)))
    residual_word = int(strong) << 48
    for antenna, residual in enumerate(residuals):
        residual_word |= (residual & 0xFFFF) << (16 * antenna)
    writes.append((bk.AT, bk.AT_SLOT_WORDS * slot + bk.AT_RESIDUAL, residual_word))

    for target, address, data in writes:
        banks.write(target, address, data)

    if trace is not None:
        trace.update(costas=costas, frequency=frequency, code_error=code_error,
                     carrier_rate=new_carrier_rate, code_rate=new_code_rate, residuals=residuals, strong=strong,
                     held=held,
                     single_differences=single_differences, prompt=(prompt_i, prompt_q))
    return writes
