"""Bit-exact FP32, fixed-point and seed arithmetic of the lane."""

import math
import struct

NAN = 0x7FC00000
INF = 0x7F800000
SIGN = 0x80000000
MASK32 = 0xFFFFFFFF

INT64_MIN = -(1 << 63)
INT64_MAX = (1 << 63) - 1

ONE = 0x3F800000
HALF = 0x3F000000
ONE_HALF = 0x3FC00000
THREE = 0x40400000
MINUS_ZERO = SIGN


def is_nan(a):
    return (a & 0x7F800000) == 0x7F800000 and (a & 0x007FFFFF) != 0


def is_inf(a):
    return (a & 0x7FFFFFFF) == INF


def flush(a):
    """Subnormal inputs read as a zero of their sign."""
    if (a & 0x7F800000) == 0:
        return a & SIGN
    return a


def _decode(a):
    # finite nonzero normal only: value = (-1)^sign * mant * 2^exp
    sign = a >> 31
    mant = (1 << 23) | (a & 0x007FFFFF)
    exp = ((a >> 23) & 0xFF) - 150
    return sign, mant, exp


def round_exact(sign, mant, exp):
    """Round sign * mant * 2^exp (mant > 0) to FP32 with the lane's flush rule.

    Tininess is judged before rounding, so anything below 2^-126 becomes a
    zero of its own sign even when it would round up to the smallest normal.
    """
    n = mant.bit_length()
    if exp + n - 1 < -126:
        return sign << 31

    shift = n - 24
    if shift > 0:
        q = mant >> shift
        rem = mant & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rem > half or (rem == half and (q & 1)):
            q += 1
        if q == 1 << 24:
            q >>= 1
            shift += 1
    else:
        q = mant << -shift
    biased = exp + shift + 23 + 127
    if biased >= 255:
        return (sign << 31) | INF
    return (sign << 31) | (biased << 23) | (q & 0x007FFFFF)


def fmul(a, b):
    a = flush(a & MASK32)
    b = flush(b & MASK32)
    if is_nan(a) or is_nan(b):
        return NAN
    sign = (a ^ b) >> 31
    a_zero = (a & 0x7FFFFFFF) == 0
    b_zero = (b & 0x7FFFFFFF) == 0
    if is_inf(a) or is_inf(b):
        if a_zero or b_zero:
            return NAN
        return (sign << 31) | INF
    if a_zero or b_zero:
        return sign << 31
    _, ma, ea = _decode(a)
    _, mb, eb = _decode(b)
    return round_exact(sign, ma * mb, ea + eb)


def fadd(a, b):
    a = flush(a & MASK32)
    b = flush(b & MASK32)
    if is_nan(a) or is_nan(b):
        return NAN
    if is_inf(a) and is_inf(b):
        if (a ^ b) & SIGN:
            return NAN
        return a
    if is_inf(a):
        return a
    if is_inf(b):
        return b

    a_zero = (a & 0x7FFFFFFF) == 0
    b_zero = (b & 0x7FFFFFFF) == 0
    if a_zero and b_zero:
        return a & b
    if a_zero:
        return b
    if b_zero:
        return a

    sa, ma, ea = _decode(a)
    sb, mb, eb = _decode(b)
    exp = min(ea, eb)
    va = ma << (ea - exp)
    vb = mb << (eb - exp)
    total = (-va if sa else va) + (-vb if sb else vb)
    if total == 0:
        return 0
    if total < 0:
        return round_exact(1, -total, exp)
    return round_exact(0, total, exp)


def fsub(a, b):
    return fadd(a, (b & MASK32) ^ SIGN)


def cvt_pos(d):
    """FP32 of d * 2^-32, d the wrapped 64-bit position difference."""
    d &= (1 << 64) - 1
    if d >= 1 << 63:
        d -= 1 << 64
    if d == 0:
        return 0
    if d < 0:
        return round_exact(1, -d, -32)
    return round_exact(0, d, -32)


def rsqrt_table():
    table = []
    for idx in range(128):
        f_mid = ((idx & 63) + 0.5) / 64
        if idx >> 6:
            m = 2.0 / math.sqrt(1.0 + f_mid)
        else:
            m = math.sqrt(2.0) / math.sqrt(1.0 + f_mid)
        table.append(min(255, round((m - 1.0) * 256.0)))
    return table


_TABLE = rsqrt_table()


def seed(r):
    r = flush(r & MASK32)
    if is_nan(r):
        return NAN
    if (r & 0x7FFFFFFF) == 0:
        return INF
    if r & SIGN:
        return NAN
    if r == INF:
        return 0
    e = (r >> 23) & 0xFF
    idx = ((e & 1) << 6) | ((r >> 17) & 63)
    se = 126 - ((e - 127) >> 1)
    return (se << 23) | (_TABLE[idx] << 15)


def _round_shift(value, shift):
    # round_half_even(value * 2^shift) for integer value >= 0
    if shift >= 0:
        return value << shift
    shift = -shift
    q = value >> shift
    rem = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if rem > half or (rem == half and (q & 1)):
        q += 1
    return q


def clamp64(v):
    if v > INT64_MAX:
        return INT64_MAX, True
    if v < INT64_MIN:
        return INT64_MIN, True
    return v, False


def to_fixed(p, scale):
    """Integer round_half_even(p * 2^scale), clamped to 64 bits, and the flag."""
    p = flush(p & MASK32)
    if is_nan(p):
        return 0, True
    if is_inf(p):
        return (INT64_MIN if p & SIGN else INT64_MAX), True
    if (p & 0x7FFFFFFF) == 0:
        return 0, False
    if scale >= 128:
        scale -= 256
    sign, mant, exp = _decode(p)
    # cap the left shift, anything this large saturates anyway
    v = _round_shift(mant, min(exp + scale, 64))
    return clamp64(-v if sign else v)


def acc_add(acc, v):
    return clamp64(acc + v)


def to_float(a):
    """Python float of an FP32 pattern, for tests and printing."""
    return struct.unpack("<f", struct.pack("<I", a & MASK32))[0]


def from_float(x):
    """FP32 pattern of a Python float, rounded by the host (no flush)."""
    return struct.unpack("<I", struct.pack("<f", x))[0]
