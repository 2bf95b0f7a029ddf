import math
import os
import random
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import fp32  # noqa: E402
from model import forcepipe_model as fm  # noqa: E402

MASK64 = (1 << 64) - 1
F = fp32.from_float


def fixed(v):
    return int(round(v * 2.0 ** 32))


def particle(index, pos, vel, mass=1.0, null=0):
    return {
        "x": fixed(pos[0]), "y": fixed(pos[1]), "z": fixed(pos[2]),
        "vx": F(vel[0]), "vy": F(vel[1]), "vz": F(vel[2]),
        "m": F(mass), "index": index, "null": null,
    }


def random_particle(rng, index, spread=50.0):
    pos = [rng.uniform(-spread, spread) for _ in range(3)]
    vel = [rng.uniform(-2.0, 2.0) for _ in range(3)]
    return particle(index, pos, vel, rng.uniform(0.001, 1.0))


def signed(word):
    return word - (1 << 64) if word >> 63 else word


def every_lane(bits, lanes=fm.LANES):
    """Flag bits of lane 0 repeated for each lane."""
    word = 0
    for lane in range(lanes):
        word |= bits << (8 * lane)
    return word


# words

def test_record_layout():
    rec = {
        "x": -2, "y": 0x0123456789ABCDEF, "z": -(1 << 63),
        "vx": 0x11111111, "vy": 0x22222222, "vz": 0x33333333,
        "m": 0x44444444, "index": 0x55555555, "null": 1,
    }
    w0, w1, w2 = fm.pack_record(rec)
    assert w0 & MASK64 == MASK64 - 1
    assert w0 >> 64 == 0x0123456789ABCDEF
    assert w1 & MASK64 == 1 << 63
    assert (w1 >> 64) & 0xFFFFFFFF == 0x11111111
    assert w1 >> 96 == 0x22222222
    assert w2 & 0xFFFFFFFF == 0x33333333
    assert (w2 >> 32) & 0xFFFFFFFF == 0x44444444
    assert (w2 >> 64) & 0xFFFFFFFF == 0x55555555
    assert (w2 >> 96) & 0x7FFFFFFF == 0
    assert w2 >> 127 == 1
    assert all(0 <= w < (1 << 128) for w in (w0, w1, w2))
    assert fm.unpack_record([w0, w1, w2]) == rec


def test_parameter_word():
    word = fm.param_word(0x3C23D70A, (-3, 5, 127))
    assert word == 0x3C23D70A | (0xFD << 32) | (0x05 << 40) | (0x7F << 48)
    assert word >> 56 == 0


# interaction against float64 physics

def physics(ip, jp, eps2):
    r = np.array([(jp[k] - ip[k]) * 2.0 ** -32 for k in ("x", "y", "z")])
    v = np.array([fp32.to_float(jp[k]) - fp32.to_float(ip[k]) for k in ("vx", "vy", "vz")])
    m = fp32.to_float(jp["m"])
    r2 = float(r @ r)
    s2 = r2 + fp32.to_float(eps2)
    acc = m * r / s2 ** 1.5
    rv = float(r @ v)
    jerk = m * (v / s2 ** 1.5 - 3.0 * rv * r / s2 ** 2.5)
    scale_jerk = m * (np.linalg.norm(v) / s2 ** 1.5 + 3.0 * abs(rv) * np.linalg.norm(r) / s2 ** 2.5)
    return r2, acc, jerk, m / math.sqrt(s2), scale_jerk


def test_interaction_is_the_hermite_interaction():
    rng = random.Random(1)
    eps2 = F(0.01)
    for n in range(300):
        ip = random_particle(rng, 1000)
        jp = random_particle(rng, n)
        result = fm.interaction(ip, jp, eps2)
        assert not result["skip"]
        r2, acc, jerk, pot, jerk_size = physics(ip, jp, eps2)
        got = [fp32.to_float(p) for p in result["products"]]
        assert abs(fp32.to_float(result["r2"]) - r2) <= 1e-6 * r2
        size = np.linalg.norm(acc)
        for k in range(3):
            assert abs(got[k] - acc[k]) <= 2e-6 * size
            assert abs(got[3 + k] - jerk[k]) <= 5e-6 * jerk_size
        assert abs(got[6] - pot) <= 2e-6 * pot


def test_interaction_skips():
    rng = random.Random(2)
    ip = random_particle(rng, 7)
    assert fm.interaction(ip, random_particle(rng, 7), F(0.01))["skip"]
    jp = random_particle(rng, 8)
    assert not fm.interaction(ip, jp, F(0.01))["skip"]
    jp["null"] = 1
    assert fm.interaction(ip, jp, F(0.01))["skip"]


def test_interaction_coincident_gives_nan():
    ip = particle(1, (3.0, 4.0, 5.0), (0.0, 0.0, 0.0))
    jp = particle(2, (3.0, 4.0, 5.0), (1.0, 0.0, 0.0))
    result = fm.interaction(ip, jp, 0)
    assert result["r2"] == 0
    assert all(p == fp32.NAN for p in result["products"])


# pass

def hand_pass(iparts, jrecs, eps2, scales, lanes):
    """Straight re-statement of the pass rules, without clamping anywhere but where it acts."""
    signed_scales = [s - 256 if s >= 128 else s for s in (v & 0xFF for v in scales)]
    words = []
    flags = 0
    for lane in range(lanes):
        tiles = [[0] * 7 for _ in range(8)]
        nn = MASK64
        for r, jrec in enumerate(jrecs):
            result = fm.interaction(iparts[lane], jrec, eps2)
            if result["skip"]:
                continue
            for a, p in enumerate(result["products"]):
                v, flag = fp32.to_fixed(p, signed_scales[a // 3])
                total = tiles[r % 8][a] + v
                clamped = max(-(1 << 63), min((1 << 63) - 1, total))
                tiles[r % 8][a] = clamped
                if flag or clamped != total:
                    flags |= 1 << (lane * 8 + a)
            nn = min(nn, (result["r2"] << 32) | jrec["index"])
        for a in range(7):
            total = sum(tiles[t][a] for t in range(8))
            clamped = max(-(1 << 63), min((1 << 63) - 1, total))
            if clamped != total:
                flags |= 1 << (32 + lane * 8 + a)
            words.append(clamped & MASK64)
        words.append(nn)
    return words + [flags]


def test_pass_matches_restatement():
    rng = random.Random(3)
    iparts = [random_particle(rng, 5), random_particle(rng, 6)]
    jrecs = [random_particle(rng, n) for n in range(45)]
    jrecs[9]["null"] = 1
    scales = (40, 36, 44)
    words = fm.run_pass(iparts, jrecs, F(0.01), scales, lanes=2)
    assert len(words) == 17
    assert words == hand_pass(iparts, jrecs, F(0.01), scales, 2)
    assert words[16] == 0
    assert words[7] >> 32 != 0xFFFFFFFF


def test_one_lane():
    rng = random.Random(4)
    iparts = [random_particle(rng, 100)]
    jrecs = [random_particle(rng, n) for n in range(11)]
    words = fm.run_pass(iparts, jrecs, F(0.5), (30, 30, 30), lanes=1)
    assert len(words) == 9
    assert words == hand_pass(iparts, jrecs, F(0.5), (30, 30, 30), 1)


def test_null_records_change_nothing():
    rng = random.Random(5)
    iparts = [random_particle(rng, 50), random_particle(rng, 51)]
    jrecs = [random_particle(rng, n) for n in range(13)]
    scales = (30, 28, 32)
    base = fm.run_pass(iparts, jrecs, F(0.01), scales)
    assert fm.run_pass(iparts, fm.pad_records(jrecs), F(0.01), scales) == base
    assert len(fm.pad_records(jrecs)) == 16
    mixed = list(jrecs)
    for position in (0, 4, 9):
        null = random_particle(rng, 3)
        null["null"] = 1
        mixed.insert(position, null)
    assert fm.run_pass(iparts, mixed, F(0.01), scales) == base
    empty = fm.run_pass(iparts, [fm.null_record()] * 8, F(0.01), scales)
    assert empty == ([0] * 7 + [MASK64]) * fm.LANES + [0]
    empty = fm.run_pass(iparts, [fm.null_record()] * 8, F(0.01), scales, lanes=2)
    assert empty == [0] * 7 + [MASK64] + [0] * 7 + [MASK64] + [0]


def test_self_record_is_skipped_per_lane():
    rng = random.Random(6)
    iparts = [random_particle(rng, 20), random_particle(rng, 21)]
    jrecs = [random_particle(rng, n) for n in range(8)]
    self0 = dict(iparts[0], m=F(0.5))

    # shipped lanes: lane 0 skips its own record
    base = fm.run_pass(iparts, jrecs, F(0.01), (30, 30, 30))
    words = fm.run_pass(iparts, jrecs + [self0], F(0.01), (30, 30, 30))
    assert words[:8] == base[:8]
    assert words[7] & 0xFFFFFFFF in range(8)

    # two lanes: lane 1 counts the record that lane 0 skips
    base = fm.run_pass(iparts, jrecs, F(0.01), (30, 30, 30), lanes=2)
    words = fm.run_pass(iparts, jrecs + [self0], F(0.01), (30, 30, 30), lanes=2)
    assert words[:8] == base[:8]
    assert words[8:16] != base[8:16]
    assert words[15] & 0xFFFFFFFF in (20,) + tuple(range(8))


def test_lanes_are_independent():
    # A two-lane pass is two one-lane passes side by side, lane 1's flags eight bits up.
    rng = random.Random(7)
    iparts = [random_particle(rng, 40), random_particle(rng, 41)]
    jrecs = [random_particle(rng, n) for n in range(30)]
    jrecs[3] = dict(iparts[0], m=F(0.5))
    jrecs[11] = dict(iparts[1], m=F(0.5))
    # a close neighbour of each lane, which saturates a different accumulator in each
    jrecs[17] = dict(iparts[0], index=60, m=F(1.0), x=iparts[0]["x"] + fixed(0.001))
    jrecs[22] = dict(iparts[1], index=61, m=F(1.0), y=iparts[1]["y"] + fixed(0.001))
    scales = (44, 30, 40)
    two = fm.run_pass(iparts, jrecs, F(0.0), scales, lanes=2)
    lane_0 = fm.run_pass(iparts[:1], jrecs, F(0.0), scales, lanes=1)
    lane_1 = fm.run_pass(iparts[1:], jrecs, F(0.0), scales, lanes=1)
    assert two[:8] == lane_0[:8]
    assert two[8:16] == lane_1[:8]
    assert two[16] == lane_0[8] | lane_1[8] << 8
    assert lane_0[8] != lane_1[8] and lane_0[8] and lane_1[8]
    assert two[7] & 0xFFFFFFFF == 60 and two[15] & 0xFFFFFFFF == 61


def test_nearest_neighbour_ties_keep_lower_index():
    ip = particle(0, (0.0, 0.0, 0.0), (0.0, 0.0, 0.0))
    far = particle(1, (9.0, 0.0, 0.0), (0.0, 0.0, 0.0))
    a = particle(9, (0.0, 2.0, 0.0), (0.0, 0.0, 0.0))
    b = particle(4, (0.0, -2.0, 0.0), (0.0, 0.0, 0.0))
    c = particle(6, (2.0, 0.0, 0.0), (0.0, 0.0, 0.0))
    r2 = F(4.0)
    for order in ([far, a, b, c], [c, b, a, far], [a] + [far] * 7 + [b], [b] + [far] * 7 + [a, c]):
        words = fm.run_pass([ip, ip], order, F(0.0), (0, 0, 0))
        for lane in range(fm.LANES):
            assert words[8 * lane + 7] == (r2 << 32) | 4
        words = fm.run_pass([ip, ip], order, F(0.0), (0, 0, 0), lanes=2)
        assert words[7] == (r2 << 32) | 4
        assert words[15] == (r2 << 32) | 4


def saturating_records(value_x):
    """A pair of records whose x accelerations are +-ax of about value_x (x scale 0)."""
    ip = particle(0, (0.0, 0.0, 0.0), (0.0, 0.0, 0.0))
    plus = particle(1, (1.0, 0.0, 0.0), (0.0, 0.0, 0.0), mass=value_x)
    minus = particle(2, (-1.0, 0.0, 0.0), (0.0, 0.0, 0.0), mass=value_x)
    return ip, plus, minus


@pytest.mark.parametrize("lanes", [fm.LANES, 2])
def test_tile_clamping_follows_record_order(lanes):
    ip, plus, minus = saturating_records(1.0)
    scale = 62
    ax, _ = fp32.to_fixed(fm.interaction(ip, plus, 0)["products"][0], scale)
    assert 0.9 * 2 ** 62 < ax < 2 ** 63
    # one tile: +a, +a clamps, -a leaves MAX - a and the tile flag
    same_tile = [plus] + [fm.null_record()] * 7 + [plus] + [fm.null_record()] * 7 + [minus]
    words = fm.run_pass([ip, ip], same_tile, 0, (scale, 0, 0), lanes)
    assert len(words) == 8 * lanes + 1
    assert signed(words[0]) == (1 << 63) - 1 - ax
    assert words[-1] & every_lane(0x01, lanes) == every_lane(0x01, lanes)
    assert words[-1] >> 32 == 0
    # two tiles: the sum is exact until the east end
    other_tiles = [plus, plus, minus]
    words = fm.run_pass([ip, ip], other_tiles, 0, (scale, 0, 0), lanes)
    assert signed(words[0]) == ax
    assert words[-1] == 0
    # two tiles without the minus record: east-end clamp only
    words = fm.run_pass([ip, ip], [plus, plus], 0, (scale, 0, 0), lanes)
    assert signed(words[0]) == (1 << 63) - 1
    assert words[-1] == every_lane(1 << 32, lanes)
    # the negative side reaches -2^63 exactly with two records, so it takes three
    words = fm.run_pass([ip, ip], [minus, minus], 0, (scale, 0, 0), lanes)
    assert signed(words[0]) == -2 * ax
    assert words[-1] == 0
    words = fm.run_pass([ip, ip], [minus, minus, minus], 0, (scale, 0, 0), lanes)
    assert signed(words[0]) == -(1 << 63)
    assert words[-1] == every_lane(1 << 32, lanes)


@pytest.mark.parametrize("lanes", [fm.LANES, 2])
def test_conversion_flag_and_nan(lanes):
    ip, plus, _ = saturating_records(1.0)
    words = fm.run_pass([ip, ip], [plus], 0, (64, 0, 0), lanes)
    assert len(words) == 8 * lanes + 1
    assert signed(words[0]) == (1 << 63) - 1
    assert words[-1] == every_lane(0x01, lanes)
    coincident = particle(3, (0.0, 0.0, 0.0), (1.0, 0.0, 0.0))
    words = fm.run_pass([ip, ip], [coincident], 0, (0, 0, 0), lanes)
    assert words[:7] == [0] * 7
    assert words[7] == 3
    assert words[-1] == every_lane(0x7F, lanes)
