from fractions import Fraction
import math
import os
import random
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import fp32  # noqa: E402

TINY = 2.0 ** -126


def f(x):
    return fp32.from_float(x)


def value(a):
    """Exact Fraction of a finite normal or zero pattern."""
    a = fp32.flush(a)
    if (a & 0x7FFFFFFF) == 0:
        return Fraction(0)
    sign, mant, exp = -1 if a >> 31 else 1, (1 << 23) | (a & 0x7FFFFF), ((a >> 23) & 0xFF) - 150
    return sign * mant * Fraction(2) ** exp


# float64 route of the arithmetic rules, written independently of the integer one

def ref_round(x64, sign_if_zero):
    if math.isnan(x64):
        return fp32.NAN
    if x64 == 0.0:
        return sign_if_zero << 31
    if abs(x64) < TINY:
        return (1 << 31) if x64 < 0 else 0
    with np.errstate(over="ignore"):
        return int(np.float32(x64).view(np.uint32))


def ref_in(a):
    a = fp32.flush(a)
    return float(np.uint32(a).view(np.float32))


def ref_mul(a, b):
    x = ref_in(a)
    y = ref_in(b)
    with np.errstate(invalid="ignore"):
        p = x * y
    return ref_round(p, (a ^ b) >> 31)


def ref_add(a, b):
    x = ref_in(a)
    y = ref_in(b)
    with np.errstate(invalid="ignore"):
        s = x + y
    zero_sign = 1 if (math.copysign(1.0, s) < 0) else 0
    return ref_round(s, zero_sign)


def random_pattern(rng, exp_lo=0, exp_hi=255):
    sign = rng.getrandbits(1)
    exp = rng.randint(exp_lo, exp_hi)
    mant = rng.getrandbits(23)
    if rng.random() < 0.1:
        mant = rng.choice([0, 1, 0x7FFFFF, 0x400000, 0x3FFFFF])
    return (sign << 31) | (exp << 23) | mant


# known IEEE results

def test_known_products_and_sums():
    assert fp32.fmul(f(1.5), f(2.0)) == f(3.0)
    assert fp32.fmul(f(-3.0), f(0.5)) == f(-1.5)
    assert fp32.fadd(f(1.0), f(2.0)) == f(3.0)
    assert fp32.fsub(f(1.0), f(3.0)) == f(-2.0)
    assert fp32.fadd(f(1.0), f(2.0 ** -24)) == f(1.0)
    assert fp32.fadd(f(1.0), f(2.0 ** -23)) == 0x3F800001
    assert fp32.fadd(0x3F800001, f(2.0 ** -24)) == 0x3F800002
    assert fp32.fadd(f(1.0), f(1.5 * 2.0 ** -24)) == 0x3F800001
    assert fp32.fmul(f(0.1), f(10.0)) == f(np.float32(0.1) * np.float32(10.0))


def test_overflow_to_inf():
    big = 0x7F7FFFFF
    assert fp32.fadd(big, big) == fp32.INF
    assert fp32.fmul(big, f(-2.0)) == fp32.INF | fp32.SIGN
    # 2^128 - 2^104 rounds down, 2^128 - 2^103 rounds up
    assert fp32.fadd(big, f(2.0 ** 103)) == fp32.INF
    assert fp32.fadd(big, f(2.0 ** 102)) == big
    assert fp32.round_exact(0, (1 << 25) - 1, 103) == fp32.INF
    assert fp32.round_exact(0, (1 << 26) - 3, 102) == big


def test_flush_inputs():
    sub = 0x00000001
    assert fp32.fmul(sub, f(2.0 ** 100)) == 0
    assert fp32.fmul(sub | fp32.SIGN, f(3.0)) == fp32.SIGN
    assert fp32.fadd(sub, f(1.0)) == f(1.0)
    assert fp32.fadd(sub | fp32.SIGN, fp32.SIGN) == fp32.SIGN
    assert fp32.fadd(0x007FFFFF, 0x007FFFFF) == 0
    assert fp32.fmul(sub, fp32.INF) == fp32.NAN


def test_flush_results():
    smallest = 0x00800000
    just_below_one = 0x3F7FFFFF
    # exact value 2^-126 (1 - 2^-24) is a tie that RNE would round up to 2^-126
    assert fp32.fmul(just_below_one, smallest) == 0
    assert fp32.fmul(just_below_one, smallest | fp32.SIGN) == fp32.SIGN
    assert fp32.fmul(f(1.0), smallest) == smallest
    assert fp32.fmul(f(0.5), 0x01000000) == smallest
    # a product just below 2^-126 that rounds to 2^-126 with any subnormal support
    a = f(1.0 - 2.0 ** -23)
    b = f(2.0 ** -126 * (1.0 + 2.0 ** -23))
    assert value(a) * value(b) < Fraction(2) ** -126
    assert fp32.fmul(a, b) == 0
    # sums that land below 2^-126 take the sign of the exact sum
    assert fp32.fsub(0x01000000, 0x00C00000) == 0
    assert fp32.fsub(0x00C00000, 0x01000000) == fp32.SIGN
    assert fp32.fsub(0x00C00000, smallest) == 0
    assert fp32.fadd(0x00C00001, 0x80C00000) == 0
    assert fp32.fadd(0x80C00001, 0x00C00000) == fp32.SIGN
    assert fp32.fsub(0x00C00000, 0x00400000) == 0x00C00000


def test_nan_is_canonical():
    payload_nan = 0xFFC01234
    for other in (f(1.0), 0, fp32.INF, payload_nan):
        assert fp32.fadd(payload_nan, other) == fp32.NAN
        assert fp32.fadd(other, payload_nan) == fp32.NAN
        assert fp32.fmul(payload_nan, other) == fp32.NAN
        assert fp32.fsub(other, payload_nan) == fp32.NAN
    assert fp32.fadd(fp32.INF, fp32.INF | fp32.SIGN) == fp32.NAN
    assert fp32.fsub(fp32.INF, fp32.INF) == fp32.NAN
    assert fp32.fsub(fp32.INF, fp32.INF | fp32.SIGN) == fp32.INF
    assert fp32.fmul(0, fp32.INF) == fp32.NAN
    assert fp32.fmul(fp32.INF | fp32.SIGN, fp32.SIGN) == fp32.NAN


def test_zero_signs():
    pz, nz = 0, fp32.SIGN
    assert fp32.fadd(pz, nz) == pz
    assert fp32.fadd(nz, pz) == pz
    assert fp32.fadd(nz, nz) == nz
    assert fp32.fadd(pz, pz) == pz
    assert fp32.fsub(nz, pz) == nz
    assert fp32.fsub(pz, pz) == pz
    assert fp32.fadd(f(2.5), f(-2.5)) == pz
    assert fp32.fsub(f(-7.0), f(-7.0)) == pz
    assert fp32.fmul(nz, f(3.0)) == nz
    assert fp32.fmul(nz, f(-3.0)) == pz
    assert fp32.fmul(pz, f(-3.0)) == nz
    assert fp32.fadd(f(-3.0), nz) == f(-3.0)
    # the exact move used by the kernel
    for x in (f(1.25), f(-1.25), pz, nz, fp32.INF, 0x00000005):
        assert fp32.fadd(x, nz) == fp32.flush(x)


def test_random_against_float64_route():
    rng = random.Random(11)
    for n in range(40000):
        if n % 2:
            a = random_pattern(rng)
            b = random_pattern(rng)
        else:
            a = random_pattern(rng, 0, 130)
            b = random_pattern(rng, 0, 130)
        assert fp32.fmul(a, b) == ref_mul(a, b), (hex(a), hex(b))
        assert fp32.fadd(a, b) == ref_add(a, b), (hex(a), hex(b))
        c = (a & 0x7F800000) | rng.getrandbits(23) | (rng.getrandbits(1) << 31)
        assert fp32.fadd(a, c) == ref_add(a, c), (hex(a), hex(c))


# front-end conversion

def check_cvt(d):
    r = fp32.cvt_pos(d)
    d = ((d + (1 << 63)) % (1 << 64)) - (1 << 63)
    exact = Fraction(d, 1 << 32)
    got = value(r)
    if d == 0:
        assert r == 0
        return
    assert (r >> 31) == (1 if d < 0 else 0)
    ulp = Fraction(2) ** (((r >> 23) & 0xFF) - 150)
    err = abs(got - exact)
    assert err <= ulp / 2
    if err == ulp / 2:
        assert (r & 1) == 0


def test_cvt_pos():
    assert fp32.cvt_pos(0) == 0
    assert fp32.cvt_pos(1) == 0x2F800000
    assert fp32.cvt_pos(-1) == 0xAF800000
    assert fp32.cvt_pos((1 << 64) - 1) == 0xAF800000
    assert fp32.cvt_pos(1 << 32) == f(1.0)
    assert fp32.cvt_pos(-(3 << 31)) == f(-1.5)
    assert fp32.cvt_pos((1 << 63) - 1) == f(2.0 ** 31)
    assert fp32.cvt_pos(-(1 << 63)) == f(-(2.0 ** 31))
    # ties: 2^24 + 1 rounds to even, 2^24 + 3 rounds up
    assert fp32.cvt_pos(((1 << 24) + 1) << 8) == f(2.0 ** 24 * 2.0 ** -24)
    assert fp32.cvt_pos((1 << 24) + 1) == f(2.0 ** -8)
    assert fp32.cvt_pos((1 << 24) + 3) == f((2.0 ** 24 + 4) * 2.0 ** -32)
    rng = random.Random(5)
    for _ in range(5000):
        bits = rng.randint(1, 64)
        check_cvt(rng.getrandbits(bits) * rng.choice((1, -1)))


# seed table

def test_table_is_fixed():
    table = fp32.rsqrt_table()
    assert len(table) == 128
    assert all(0 <= t <= 255 for t in table)
    assert table[0] == 105
    assert table[64] == 254
    for k in range(64):
        odd = math.sqrt(2.0) / math.sqrt(1.0 + (k + 0.5) / 64)
        even = 2.0 / math.sqrt(1.0 + (k + 0.5) / 64)
        assert table[k] == min(255, round((odd - 1.0) * 256.0))
        assert table[64 + k] == min(255, round((even - 1.0) * 256.0))
    assert table[:64] == sorted(table[:64], reverse=True)
    assert table[64:] == sorted(table[64:], reverse=True)


def test_seed_every_bin_and_exponent():
    worst = 0.0
    for e in range(1, 255):
        for k in range(64):
            for low in (0, 0x1FFFF):
                r = (e << 23) | (k << 17) | low
                y = fp32.seed(r)
                assert (y & 0x7FFF) == 0
                assert y >> 31 == 0
                assert ((y >> 23) & 0xFF) == 126 - ((e - 127) // 2)
                rel = fp32.to_float(y) * math.sqrt(fp32.to_float(r)) - 1.0
                worst = max(worst, abs(rel))
    assert worst < 2.0 ** -7


def test_seed_special_inputs():
    assert fp32.seed(0) == fp32.INF
    assert fp32.seed(fp32.SIGN) == fp32.INF
    assert fp32.seed(0x00000001) == fp32.INF
    assert fp32.seed(0x80000001) == fp32.INF
    assert fp32.seed(fp32.INF) == 0
    assert fp32.seed(fp32.INF | fp32.SIGN) == fp32.NAN
    assert fp32.seed(f(-1.0)) == fp32.NAN
    assert fp32.seed(0x7F800001) == fp32.NAN
    assert fp32.seed(fp32.NAN) == fp32.NAN
    table = fp32.rsqrt_table()
    assert fp32.seed(f(1.0)) == (126 << 23) | (table[64] << 15)
    assert fp32.seed(f(2.0)) == (126 << 23) | (table[0] << 15)
    assert fp32.seed(f(4.0)) == (125 << 23) | (table[64] << 15)
    assert fp32.seed(f(0.5)) == (127 << 23) | (table[0] << 15)


def test_two_newton_steps_reach_fp32():
    rng = random.Random(3)
    for _ in range(2000):
        r = random_pattern(rng, 20, 230) & 0x7FFFFFFF
        h = fp32.fmul(r, fp32.HALF)
        y = fp32.seed(r)
        for _step in range(2):
            t = fp32.fmul(fp32.fmul(y, y), h)
            y = fp32.fmul(y, fp32.fsub(fp32.ONE_HALF, t))
        rel = fp32.to_float(y) * math.sqrt(fp32.to_float(r)) - 1.0
        assert abs(rel) < 2.0 ** -20


# fixed point

@pytest.mark.parametrize("p, scale, expected", [
    (1.0, 0, (1, False)),
    (1.5, 0, (2, False)),
    (2.5, 0, (2, False)),
    (-2.5, 0, (-2, False)),
    (-3.5, 0, (-4, False)),
    (0.5, 0, (0, False)),
    (0.75, 0, (1, False)),
    (3.0, -1, (2, False)),
    (1.0, 62, (1 << 62, False)),
    (1.0, 63, ((1 << 63) - 1, True)),
    (-1.0, 63, (-(1 << 63), False)),
    (-1.0, 64, (-(1 << 63), True)),
    (1.0, 127, ((1 << 63) - 1, True)),
    (2.0 ** 127, 127, ((1 << 63) - 1, True)),
    (1.0, -128, (0, False)),
    (-1.0, -1, (0, False)),
    (1.0 + 2.0 ** -23, 23, ((1 << 23) + 1, False)),
    (1.0 + 2.0 ** -23, 22, (1 << 22, False)),
    (1.0 + 3 * 2.0 ** -23, 22, ((1 << 22) + 2, False)),
])
def test_to_fixed(p, scale, expected):
    assert fp32.to_fixed(f(p), scale) == expected


def test_to_fixed_specials():
    assert fp32.to_fixed(fp32.INF, 0) == ((1 << 63) - 1, True)
    assert fp32.to_fixed(fp32.INF | fp32.SIGN, -100) == (-(1 << 63), True)
    assert fp32.to_fixed(fp32.NAN, 5) == (0, True)
    assert fp32.to_fixed(0xFFC00001, 5) == (0, True)
    assert fp32.to_fixed(0, 127) == (0, False)
    assert fp32.to_fixed(fp32.SIGN, 127) == (0, False)
    assert fp32.to_fixed(0x00000001, 127) == (0, False)
    assert fp32.to_fixed(f(1.0), 0xFF) == (0, False)
    assert fp32.to_fixed(f(1.0), 0x80) == (0, False)


def test_to_fixed_random_against_fraction():
    rng = random.Random(9)
    for _ in range(5000):
        p = random_pattern(rng, 1, 254)
        scale = rng.randint(-128, 127)
        v, flag = fp32.to_fixed(p, scale)
        exact = value(p) * Fraction(2) ** scale
        q = round(exact)
        if q > (1 << 63) - 1 or q < -(1 << 63):
            assert flag
            assert v == ((1 << 63) - 1 if q > 0 else -(1 << 63))
        else:
            assert not flag
            assert v == q


def test_acc_add():
    top = (1 << 63) - 1
    assert fp32.acc_add(5, -7) == (-2, False)
    assert fp32.acc_add(top, 1) == (top, True)
    assert fp32.acc_add(top, 0) == (top, False)
    assert fp32.acc_add(-(1 << 63), -1) == (-(1 << 63), True)
    assert fp32.acc_add(top, -(1 << 63)) == (-1, False)
