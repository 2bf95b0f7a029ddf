#!/usr/bin/env python3
"""Bit-exact unit test of fp32_mul, fp32_add, lane_frontend and fp32_to_fixed against model/fp32.py."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fp32  # noqa: E402

UNITS = ("fp32_mul", "fp32_add", "lane_frontend", "fp32_to_fixed")
SOURCES = ("arith_pkg.sv", "fp32_mul.sv", "fp32_add.sv", "rsqrt_seed_rom.sv", "lane_frontend.sv", "fp32_to_fixed.sv")
MASK64 = (1 << 64) - 1


# operand patterns

SPECIALS = [
    0x00000000, 0x80000000,
    0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF, 0x00400000,
    0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF,
    0x3F800000, 0xBF800000, 0x3F7FFFFF, 0x3F800001, 0x3F000000, 0x3FC00000,
    0x40000000, 0xC0400000, 0x1F800000, 0x5F800000,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0x7EFFFFFF,
    0x7F800000, 0xFF800000,
    0x7FC00000, 0x7F800001, 0xFFFFFFFF, 0xFFC00000, 0x7FBFFFFF,
]


def pattern(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def random_fraction(rng):
    """Uniform, sparse at the top or with long runs, to reach ties and carries."""
    kind = rng.randrange(4)
    if kind == 0:
        return rng.getrandbits(23)
    if kind == 1:
        bits = rng.randrange(1, 13)
        return rng.getrandbits(bits) << (23 - bits)
    if kind == 2:
        low = rng.randrange(24)
        high = rng.randrange(low, 24)
        ones = ((1 << high) - 1) ^ ((1 << low) - 1)
        return ones if rng.randrange(2) else ones ^ 0x7FFFFF
    return rng.getrandbits(23) & ~((1 << rng.randrange(23)) - 1)


def random_float(rng, exponent=None):
    if exponent is None:
        exponent = rng.randrange(1, 255)
    return pattern(rng.randrange(2), exponent, random_fraction(rng))


def neighbours(value, count):
    """FP32 patterns within count steps of a positive normal pattern."""
    return [value + step for step in range(-count, count + 1) if 0x00800000 <= value + step <= 0x7F7FFFFF]


def nearest_pattern(x):
    return fp32.from_float(x) & 0x7FFFFFFF


# fp32_mul vectors

def mul_vectors(rng, count):
    pairs = [(x, y) for x in SPECIALS for y in SPECIALS]

    # products close to 1 or 2, scaled to the flush and overflow boundaries
    for _ in range(3000):
        fraction_a = random_fraction(rng)
        mantissa_a = 1.0 + fraction_a / 2.0 ** 23
        target = rng.choice((1.0, 2.0))
        base = nearest_pattern(target / mantissa_a)
        fraction_b = rng.choice(neighbours(base, 2)) & 0x7FFFFF
        if rng.randrange(2):
            exponent_sum = rng.choice((126, 127, 128))
        else:
            exponent_sum = rng.choice((380, 381, 382))
        exponent_a = rng.randrange(max(1, exponent_sum - 254), min(254, exponent_sum - 1) + 1)
        exponent_b = exponent_sum - exponent_a
        pairs.append((pattern(rng.randrange(2), exponent_a, fraction_a),
                      pattern(rng.randrange(2), exponent_b, fraction_b)))

    # random, with exponent sums spread around the flush and overflow boundaries
    while len(pairs) < count:
        kind = rng.randrange(4)
        if kind == 0:
            pairs.append((rng.getrandbits(32), rng.getrandbits(32)))
        elif kind == 1:
            exponent_sum = rng.randrange(118, 136) if rng.randrange(2) else rng.randrange(374, 390)
            exponent_a = rng.randrange(max(1, exponent_sum - 254), min(254, exponent_sum - 1) + 1)
            pairs.append((random_float(rng, exponent_a), random_float(rng, exponent_sum - exponent_a)))
        else:
            pairs.append((random_float(rng), random_float(rng)))
    rng.shuffle(pairs)
    return [(x, y, fp32.fmul(x, y)) for x, y in pairs]


# fp32_add vectors

def add_vectors(rng, count):
    triples = [(x, y, s) for x in SPECIALS for y in SPECIALS for s in (0, 1)]

    for _ in range(4000):
        # exact cancellation and near cancellation
        x = random_float(rng)
        y = rng.choice(neighbours(x & 0x7FFFFFFF, 3) or [x & 0x7FFFFFFF]) | (x & 0x80000000)
        triples.append((x, y, 1))
        triples.append((x, y ^ 0x80000000, 0))

        # differences of values near 2^-126, flushed or just normal
        exponent = rng.randrange(1, 4)
        x = random_float(rng, exponent)
        y = random_float(rng, rng.randrange(1, 4))
        triples.append((x, y, rng.randrange(2)))

        # ties: the smaller operand is half an ulp times an odd number, or exactly half an ulp
        exponent = rng.randrange(26, 254)
        x = random_float(rng, exponent)
        shift = rng.randrange(24, 27)
        fraction = rng.choice((0, rng.getrandbits(3) << 20))
        y = pattern(rng.randrange(2), exponent - shift, fraction)
        triples.append((x, y, rng.randrange(2)))

        # overflow near the largest normal
        x = rng.choice(neighbours(0x7F7FFFFF, 4) + [0x7F000000, 0x7EFFFFFF])
        y = random_float(rng, rng.randrange(100, 255)) & 0x7FFFFFFF
        triples.append((x, y, 0))
        triples.append((x | 0x80000000, y, 1))

    while len(triples) < count:
        kind = rng.randrange(4)
        if kind == 0:
            triples.append((rng.getrandbits(32), rng.getrandbits(32), rng.randrange(2)))
        elif kind == 1:
            exponent = rng.randrange(1, 255)
            other = min(254, max(1, exponent + rng.randrange(-40, 41)))
            triples.append((random_float(rng, exponent), random_float(rng, other), rng.randrange(2)))
        else:
            exponent = rng.randrange(1, 255)
            other = min(254, max(1, exponent + rng.randrange(-3, 4)))
            triples.append((random_float(rng, exponent), random_float(rng, other), rng.randrange(2)))
    rng.shuffle(triples)
    return [(x, y, s, fp32.fsub(x, y) if s else fp32.fadd(x, y)) for x, y, s in triples]


# lane_frontend vectors

def random_difference(rng):
    length = rng.randrange(0, 65)
    magnitude = rng.getrandbits(length) if length else 0
    if length > 25 and rng.randrange(3) == 0:
        # exactly 25 significant bits, a tie between two FP32 values
        width = 25
        magnitude = ((1 << (width - 1)) | (rng.getrandbits(width - 2) << 1) | 1) << (length - width)
    return -magnitude if rng.randrange(2) else magnitude


def frontend_vectors(rng, count):
    rows = []

    def convert(difference, op=None):
        position_i = rng.getrandbits(64)
        position_j = (position_i + difference) & MASK64
        rows.append((op or rng.randrange(1, 4), position_j, position_i, rng.getrandbits(32)))

    def seed(operand):
        rows.append((4, rng.getrandbits(64), rng.getrandbits(64), operand))

    for difference in (0, 1, -1, 2, -2, 1 << 32, -(1 << 32), (1 << 63) - 1, -(1 << 63), 1 << 62,
                       (1 << 40) - 1, (1 << 40) + 1, (1 << 24) + 1, (1 << 25) + 1, (1 << 25) + 3):
        convert(difference, 1)
        convert(difference)
    rows.append((2, 0x7FFFFFFFFFFFFFFF, 0x8000000000000000, 0))
    rows.append((3, 0x8000000000000000, 0x7FFFFFFFFFFFFFFF, 0))
    rows.append((1, 0x0000000000000000, 0x8000000000000000, 0))
    rows.append((1, 0x8000000000000000, 0x0000000000000000, 0))

    for operand in SPECIALS:
        seed(operand)
    for index in range(128):
        for exponent in (1, 2, 3, 125, 126, 127, 128, 253, 254) + tuple(rng.randrange(1, 255) for _ in range(4)):
            if (exponent & 1) != (index >> 6):
                continue
            seed(pattern(0, exponent, ((index & 63) << 17) | rng.getrandbits(17)))

    while len(rows) < count:
        op = rng.choice((0, 1, 2, 3, 4, 4, 5, 6, 7, 1, 2, 3))
        if op == 4:
            operand = rng.getrandbits(32) if rng.randrange(4) == 0 else random_float(rng) & 0x7FFFFFFF
            seed(operand)
        elif op in (1, 2, 3):
            if rng.randrange(4) == 0:
                rows.append((op, rng.getrandbits(64), rng.getrandbits(64), rng.getrandbits(32)))
            else:
                convert(random_difference(rng), op)
        else:
            rows.append((op, rng.getrandbits(64), rng.getrandbits(64), rng.getrandbits(32)))

    # the first op must load so that the result register holds a known value
    head = rows[:300]
    tail = rows[300:]
    rng.shuffle(tail)
    rows = head + tail

    vectors = []
    last = None
    for op, position_j, position_i, operand in rows:
        if op in (1, 2, 3):
            last = fp32.cvt_pos(position_j - position_i)
        elif op == 4:
            last = fp32.seed(operand)
        vectors.append((op, position_j, position_i, operand, last))
    return vectors


# fp32_to_fixed vectors

def fixed_vectors(rng, count):
    pairs = [(x, s) for x in SPECIALS for s in (-128, -127, -64, -1, 0, 1, 40, 63, 64, 126, 127)]

    for scale in range(-128, 128):
        # around +-2^63, where only -2^63 itself fits
        for offset in (-1, 0, 1):
            exponent = 127 + 63 - scale + offset
            if 1 <= exponent <= 254:
                for fraction in (0, 1, 0x7FFFFF, 0x7FFFFE, rng.getrandbits(23)):
                    pairs.append((pattern(0, exponent, fraction), scale))
                    pairs.append((pattern(1, exponent, fraction), scale))
        # exact halves n + 0.5
        for _ in range(4):
            odd = 2 * rng.randrange(1 << rng.randrange(1, 24)) + 1
            value = odd * 2.0 ** (-1 - scale)
            if 2.0 ** -126 <= value < 2.0 ** 127:
                bits = fp32.from_float(value)
                pairs.append((bits | (rng.randrange(2) << 31), scale))
        for _ in range(4):
            pairs.append((random_float(rng), scale))

    while len(pairs) < count:
        kind = rng.randrange(4)
        if kind == 0:
            scale = rng.choice((-128, 127)) if rng.randrange(4) == 0 else rng.randrange(-128, 128)
            pairs.append((rng.getrandbits(32), scale))
        else:
            # shift counts where rounding and saturation decide
            scale = rng.randrange(-128, 128)
            low = max(1, 150 - scale - 30)
            high = min(254, 150 - scale + 45)
            if low > high:
                pairs.append((random_float(rng), scale))
            else:
                pairs.append((random_float(rng, rng.randrange(low, high + 1)), scale))
    rng.shuffle(pairs)
    vectors = []
    for value, scale in pairs:
        fixed, flag = fp32.to_fixed(value, scale)
        vectors.append((value, scale & 0xFF, fixed & MASK64, int(flag)))
    return vectors


# files

def write_vectors(directory, count, seed):
    rng = random.Random(seed)
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "mul.vec"), "w") as handle:
        for x, y, z in mul_vectors(rng, count):
            handle.write(f"{x:08x} {y:08x} {z:08x}\n")
    with open(os.path.join(directory, "add.vec"), "w") as handle:
        for x, y, s, z in add_vectors(rng, count):
            handle.write(f"{x:08x} {y:08x} {s:x} {z:08x}\n")
    with open(os.path.join(directory, "frontend.vec"), "w") as handle:
        for op, position_j, position_i, operand, z in frontend_vectors(rng, count):
            handle.write(f"{op:x} {position_j:016x} {position_i:016x} {operand:08x} {z:08x}\n")
    with open(os.path.join(directory, "fixed.vec"), "w") as handle:
        for value, scale, fixed, flag in fixed_vectors(rng, count):
            handle.write(f"{value:08x} {scale:02x} {fixed:016x} {flag:x}\n")


def count_lines(path):
    with open(path) as handle:
        return sum(1 for _ in handle)


def build(work, overrides):
    sources = []
    for name in SOURCES:
        sources.append(overrides.get(name, os.path.join(ROOT, "rtl", name)))
    sources.append(os.path.join(ROOT, "tests", "unit", "fpu_tb.sv"))
    object_dir = os.path.join(work, "obj_override" if overrides else "obj")
    command = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", "fpu_tb",
               "-Mdir", object_dir, "-o", "fpu_tb"] + sources
    completed = subprocess.run(command, capture_output=True, text=True)
    if completed.returncode != 0:
        sys.stdout.write(completed.stdout[-4000:])
        sys.stdout.write(completed.stderr[-4000:])
        return None
    return os.path.join(object_dir, "fpu_tb")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=200000, help="vectors per unit")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "fpu"))
    parser.add_argument("--override", action="append", default=[],
                        help="use this file in place of the RTL file of the same name")
    args = parser.parse_args()

    overrides = {}
    for path in args.override:
        name = os.path.basename(path)
        if name not in SOURCES:
            sys.exit(f"no RTL file named {name}")
        overrides[name] = os.path.abspath(path)
    if shutil.which("verilator") is None:
        print("verilator not found")
        print(f"0 passed, {len(UNITS)} failed")
        return 1

    vector_dir = os.path.join(args.work, "vectors")
    start = time.time()
    write_vectors(vector_dir, args.count, args.seed)
    expected = {
        "fp32_mul": count_lines(os.path.join(vector_dir, "mul.vec")),
        "fp32_add": count_lines(os.path.join(vector_dir, "add.vec")),
        "lane_frontend": count_lines(os.path.join(vector_dir, "frontend.vec")),
        "fp32_to_fixed": count_lines(os.path.join(vector_dir, "fixed.vec")),
    }
    print(f"vectors written in {time.time() - start:.1f} s")

    start = time.time()
    binary = build(args.work, overrides)
    if binary is None:
        print("testbench build failed")
        print(f"0 passed, {sum(expected.values())} failed")
        return 1
    print(f"testbench built in {time.time() - start:.1f} s")

    start = time.time()
    try:
        completed = subprocess.run([binary, f"+vectors={vector_dir}"], capture_output=True, text=True,
                                   timeout=600)
    except subprocess.TimeoutExpired:
        print("simulation timed out")
        print(f"0 passed, {sum(expected.values())} failed")
        return 1
    print(f"simulation ran in {time.time() - start:.1f} s")

    results = {}
    for line in completed.stdout.splitlines():
        if line.startswith("MISMATCH"):
            print(line)
            continue
        match = re.fullmatch(r"RESULT (\w+) (\d+) (\d+)", line.strip())
        if match:
            results[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if completed.returncode != 0:
        sys.stdout.write(completed.stdout[-2000:])
        sys.stdout.write(completed.stderr[-2000:])

    passed = 0
    failed = 0
    for unit in UNITS:
        if unit not in results or results[unit][0] != expected[unit]:
            print(f"{unit}: no complete result")
            failed += expected[unit]
            continue
        checked, mismatches = results[unit]
        print(f"{unit}: {checked} vectors, {mismatches} mismatches")
        passed += checked - mismatches
        failed += mismatches
    if completed.returncode != 0:
        failed = max(failed, 1)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
