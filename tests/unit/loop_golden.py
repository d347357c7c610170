"""Bit-exact loop engine arithmetic, written from the loop engine section of the specification."""

MASK32 = (1 << 32) - 1
ATAN = [32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1]
AID_SCALE = 2788940
LOOP_GAIN_RESET = 0x1004_7835_A4AD_24A4


def sx(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def divide(a, v, n):
    assert 0 <= a < v
    q = 0
    for _ in range(n):
        a *= 2
        if a >= v:
            a -= v
            q = 2 * q + 1
        else:
            q = 2 * q
    return q


def angle(x_in, y_in, full):
    z = 0
    if full:
        if x_in < 0:
            x_in, y_in, z = -x_in, -y_in, 1 << 17
    elif x_in < 0 or (x_in == 0 and y_in < 0):
        x_in, y_in = -x_in, -y_in
    for shift in (0, 4, 8, 12, 16, 20):
        x = x_in >> shift
        y = y_in >> shift
        if -(1 << 21) <= x < (1 << 21) and -(1 << 21) <= y < (1 << 21):
            break
    for i in range(16):
        if y > 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        elif y < 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        assert -(1 << 23) <= x < (1 << 23) and -(1 << 23) <= y < (1 << 23)
    return sx((z + 2) >> 2, 16)


def gains(loop_gain):
    field = lambda lo, n: (loop_gain >> lo) & ((1 << n) - 1)
    return {
        "mp": field(0, 8), "hp": field(8, 4),
        "mi": field(12, 8), "hi": field(20, 4),
        "mf": field(24, 8), "hf": field(32, 4),
        "mc": field(36, 8), "hc": field(44, 4),
        "kr": field(48, 4), "lim": field(52, 12),
    }


def term(x, m, h, recip):
    product = x * m
    assert -(1 << 23) <= product < (1 << 23)
    result = (product * recip) >> (24 + h)
    assert -(1 << 31) <= result < (1 << 31)
    return result


def code_share(rate):
    return ((rate >> 8) * AID_SCALE) >> 24


def referred(i, q, tangent_i, tangent_q):
    """Prompt turned by its tangent sums, given in prompt units."""
    return i + tangent_q, q - tangent_i


def master_tangent(field):
    """A 16-bit master tangent sum (shift 9) in prompt units, at the middle of its step."""
    return 2 * sx(field, 16) + 1


def slave_tangent(field):
    """A 12-bit slave tangent sum (shift 13) in prompt units, at the middle of its step."""
    return 32 * sx(field, 12) + 16


def quarter_toward_zero(v):
    q = abs(v) >> 2
    q = min(q, 32767)
    return -q if v < 0 else q


def process_dump(slot, length, loop_gain, cm, cs, at):
    """Runs one dump on the bank images (lists of ints) and returns the six writes in order."""
    g = gains(loop_gain)
    c = 7 * slot
    a = 6 * slot
    im, qm = sx(cm[c + 4], 20), sx(cm[c + 4] >> 32, 20)
    ie, qe = sx(cm[c + 3], 20), sx(cm[c + 3] >> 32, 20)
    il, ql = sx(cm[c + 5], 20), sx(cm[c + 5] >> 32, 20)
    prev_i, prev_q = sx(cm[c + 6] >> 32, 16), sx(cm[c + 6] >> 48, 16)
    ep_prev, dc_prev = sx(cm[c + 6], 16), sx(cm[c + 6] >> 16, 16)
    rm, rc = sx(cm[c + 1] >> 32, 32), sx(cm[c + 1], 32)
    pm = (cm[c] >> 32) & MASK32
    im_ref, qm_ref = referred(im, qm, master_tangent(cm[c + 2] >> 32), master_tangent(cm[c + 2] >> 48))

    recip = divide(256, length, 24)
    threshold = (g["lim"] * length) >> 10
    master_strong = abs(im) + abs(qm) > threshold

    ep = angle(im, qm, False)
    ef = angle(prev_i * im + prev_q * qm, prev_i * qm - prev_q * im, False)

    pe = ie * ie + qe * qe
    pl = il * il + ql * ql
    q = divide(abs(pe - pl), pe + pl + 1, 14)
    dc = q if pe >= pl else -q

    rm_new = sx(rm + term(ep, g["mi"], g["hi"], recip) + term(ef, g["mf"], g["hf"], recip)
                + term(ep, g["mp"], g["hp"], recip) - term(ep_prev, g["mp"], g["hp"], recip), 32)
    aid = code_share(rm_new) - code_share(rm)
    rc_new = sx(rc + aid + term(dc, g["mc"], g["hc"], recip) - term(dc_prev, g["mc"], g["hc"], recip), 32)

    if not master_strong:
        rm_new, rc_new = rm, rc

    strong = master_strong
    residuals = []
    angles = []
    baseline_words = []
    for k in range(3):
        pk = cs[k][c] & MASK32
        ik, qk = sx(cs[k][c + 1], 20), sx(cs[k][c + 2], 20)
        rk = sx(cs[k][c + 3], 32)
        strong = strong and abs(ik) + abs(qk) > threshold
        ik_ref, qk_ref = referred(ik, qk, slave_tangent(cs[k][c + 1] >> 20), slave_tangent(cs[k][c + 2] >> 20))
        angles.append(angle(ik * im + qk * qm, qk * im - ik * qm, True))
        residuals.append(angle(ik_ref * im_ref + qk_ref * qm_ref, qk_ref * im_ref - ik_ref * qm_ref, True))
        dk = sx(rk - rm, 32)
        ak = sx(dk >> 12, 20) * length + (((dk & 0xFFF) * length) >> 12)
        assert ak == (dk * length) >> 12
        baseline_words.append(((at[a + 2 + k] >> 32) + ak) & MASK32)
    writes = []
    words = []
    for k in range(3):
        rp = baseline_words[k]
        u = ((((cs[k][c] & MASK32) - pm) & MASK32) >> 12)
        f = (u + 16 * residuals[k]) & 0xFFFFF
        delta = sx(f - rp, 20)
        sd = (rp + delta) & MASK32
        ref = (rp + (delta >> g["kr"])) & MASK32 if strong else rp
        words.append((ref << 32) | sd)

    if master_strong:
        loop_word = (((quarter_toward_zero(qm) & 0xFFFF) << 48) | ((quarter_toward_zero(im) & 0xFFFF) << 32)
                     | ((dc & 0xFFFF) << 16) | (ep & 0xFFFF))
    else:
        loop_word = cm[c + 6] & MASK32
    writes.append(("CM", c + 1, ((rm_new & MASK32) << 32) | (rc_new & MASK32)))
    writes.append(("CM", c + 6, loop_word))
    for k in range(3):
        writes.append(("AT", a + 2 + k, words[k]))
    residual_word = (int(strong) << 48)
    for k in range(3):
        residual_word |= (residuals[k] & 0xFFFF) << (16 * k)
    writes.append(("AT", a + 5, residual_word))
    for bank, addr, data in writes:
        (cm if bank == "CM" else at)[addr] = data
    detail = {"ep": ep, "ef": ef, "dc": dc, "recip": recip, "angles": angles, "residuals": residuals,
              "strong": strong, "threshold": threshold, "held": not master_strong}
    return writes, detail
