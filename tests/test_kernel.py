import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import asm  # noqa: E402
from model import fp32  # noqa: E402
from model import forcepipe_model as fm  # noqa: E402
from model import ucode_sim  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
F = fp32.from_float


KERNELS = {1: "kernel", 2: "kernel_dual"}
MASK64 = (1 << 64) - 1


def shipped_image(lanes):
    base = os.path.join(ROOT, "microcode", KERNELS[lanes])
    return ucode_sim.read_hex(base + ".hex"), ucode_sim.read_prog(base + ".prog")


@pytest.fixture(scope="module")
def kernel():
    return shipped_image(1)


@pytest.fixture(scope="module")
def kernels():
    return {lanes: shipped_image(lanes) for lanes in KERNELS}


def image_of(program):
    image = [asm.encode_word(w) for w in program.words]
    prog = {
        "loop_start": program.loop_start,
        "loop_end": program.loop_end,
        "prog_end": len(program.words) - 1,
        "loop_extra": program.loop_extra,
    }
    return image, prog


def unchecked_image(path):
    """Encode a source without the schedule checks, as a broken tool flow would."""
    with open(path) as handle:
        return image_of(asm.parse(handle.read()))


@pytest.fixture(scope="module")
def two_lane_kernel():
    image, prog = shipped_image(2)
    assert prog["loop_start"] == 8
    return image, prog


def test_shipped_images_are_the_assembled_sources(kernels):
    # the images that the tests run are those that the assembler makes, with every check
    for lanes, name in KERNELS.items():
        with open(os.path.join(ROOT, "microcode", name + ".s")) as handle:
            image, prog = image_of(asm.assemble(handle.read()))
        assert kernels[lanes][0] == image + [0] * (256 - len(image))
        assert kernels[lanes][1] == prog


def fixed(v):
    return int(round(v * 2.0 ** 32))


def particle(rng, index, spread=40.0):
    return {
        "x": fixed(rng.uniform(-spread, spread)),
        "y": fixed(rng.uniform(-spread, spread)),
        "z": fixed(rng.uniform(-spread, spread)),
        "vx": F(rng.uniform(-2, 2)), "vy": F(rng.uniform(-2, 2)), "vz": F(rng.uniform(-2, 2)),
        "m": F(rng.uniform(0.001, 1.0)), "index": index, "null": 0,
    }


def workload(rng, count, iparts, lanes=fm.LANES):
    """Random records with the special cases mixed in: self records, nulls and ties."""
    records = [particle(rng, 100 + n) for n in range(count)]
    for n, record in enumerate(records):
        roll = rng.random()
        if roll < 0.08:
            record["null"] = 1
        elif roll < 0.14:
            lane = rng.randrange(lanes)
            records[n] = dict(iparts[lane], m=F(0.3), index=iparts[lane]["index"])
        elif roll < 0.2 and n > 0:
            # the mirror image of an earlier record ties its r2
            twin = records[n - 1]
            ip = iparts[0]
            records[n] = dict(twin, index=rng.randrange(50, 150),
                              x=2 * ip["x"] - twin["x"], y=2 * ip["y"] - twin["y"],
                              z=2 * ip["z"] - twin["z"])
    return records


@pytest.mark.parametrize("lanes", sorted(KERNELS))
@pytest.mark.parametrize("seed, count", [(1, 1), (2, 8), (3, 13), (4, 37), (5, 64)])
def test_kernel_matches_model_with_bubbles(kernels, lanes, seed, count):
    image, prog = kernels[lanes]
    rng = random.Random(seed)
    iparts = [particle(rng, 7), particle(rng, 8)]
    records = workload(rng, count, iparts, lanes)
    eps2 = F(rng.choice([0.0001, 0.01, 1.0]))
    scales = (rng.randint(28, 44), rng.randint(28, 44), rng.randint(28, 44))
    expected = fm.run_pass(iparts, records, eps2, scales, lanes)
    got = ucode_sim.run_pass(image, prog, iparts, records, eps2, scales, lanes,
                             bubbles=ucode_sim.random_bubbles(rng))
    assert got == expected


def saturating_records(rng, ipart):
    """Records just beyond the i-particle in +x, which saturate its tiles and the east-end sum."""
    records = []
    for n in range(20):
        record = particle(rng, 10 + n)
        record["x"] = ipart["x"] + fixed(rng.uniform(0.5, 1.0))
        record["y"] = ipart["y"] + fixed(rng.uniform(-0.1, 0.1))
        record["z"] = ipart["z"] + fixed(rng.uniform(-0.1, 0.1))
        record["m"] = F(1.0)
        records.append(record)
    return records


def test_kernel_saturation_and_nan_flags(kernel):
    image, prog = kernel
    rng = random.Random(6)
    iparts = [particle(rng, 1), particle(rng, 2)]
    records = saturating_records(rng, iparts[0])
    scales = (61, 58, 62)

    # saturation of ax in lane 0, in the tiles and at the east end
    expected = fm.run_pass(iparts, records, 0, scales)
    assert len(expected) == 8 * fm.LANES + 1
    assert expected[-1] & 0x0001 and (expected[-1] >> 32) & 1
    assert expected[-1] & 0x7F != 0x7F
    got = ucode_sim.run_pass(image, prog, iparts, records, 0, scales,
                             bubbles=ucode_sim.random_bubbles(rng, often=0.8))
    assert got == expected

    # a record on top of lane 0 with eps2 = 0 makes all its products NaN
    records.insert(5, dict(iparts[0], index=99, m=F(1.0)))
    expected = fm.run_pass(iparts, records, 0, scales)
    assert expected[-1] & 0x7F == 0x7F and (expected[-1] >> 32) & 1
    got = ucode_sim.run_pass(image, prog, iparts, records, 0, scales,
                             bubbles=ucode_sim.random_bubbles(rng, often=0.8))
    assert got == expected


def test_two_lane_kernel_saturation_and_nan_flags(two_lane_kernel):
    image, prog = two_lane_kernel
    rng = random.Random(6)
    iparts = [particle(rng, 1), particle(rng, 2)]
    records = saturating_records(rng, iparts[0])
    records.insert(5, dict(iparts[1], index=99, m=F(1.0)))
    scales = (61, 58, 62)
    expected = fm.run_pass(iparts, records, 0, scales, lanes=2)
    assert expected[16] & 0x0001 and expected[16] & 0x7F00 and (expected[16] >> 32) & 1
    got = ucode_sim.run_pass(image, prog, iparts, records, 0, scales, lanes=2,
                             bubbles=ucode_sim.random_bubbles(rng, often=0.8))
    assert got == expected


@pytest.mark.parametrize("seed, count", [(4, 37), (5, 64)])
def test_two_lane_kernel_matches_model(two_lane_kernel, seed, count):
    image, prog = two_lane_kernel
    rng = random.Random(seed)
    iparts = [particle(rng, 7), particle(rng, 8)]
    records = workload(rng, count, iparts, lanes=2)
    eps2 = F(rng.choice([0.0001, 0.01, 1.0]))
    scales = (rng.randint(28, 44), rng.randint(28, 44), rng.randint(28, 44))
    expected = fm.run_pass(iparts, records, eps2, scales, lanes=2)
    assert len(expected) == 17
    got = ucode_sim.run_pass(image, prog, iparts, records, eps2, scales, lanes=2,
                             bubbles=ucode_sim.random_bubbles(rng))
    assert got == expected


@pytest.mark.parametrize("lanes", sorted(KERNELS))
def test_results_do_not_depend_on_bubbles(kernels, lanes):
    image, prog = kernels[lanes]
    rng = random.Random(7)
    iparts = [particle(rng, 3), particle(rng, 4)]
    records = workload(rng, 29, iparts, lanes)
    args = (iparts, records, F(0.01), (36, 36, 40), lanes)
    quiet = ucode_sim.run_pass(image, prog, *args)
    busy = ucode_sim.run_pass(image, prog, *args, bubbles=lambda: rng.randint(0, 60))
    assert quiet == busy == fm.run_pass(*args)


@pytest.mark.parametrize("lanes", sorted(KERNELS))
def test_back_to_back_passes(kernels, lanes):
    image, prog = kernels[lanes]
    rng = random.Random(8)
    tiles = [ucode_sim.Tile(lanes) for _ in range(fm.TILES)]
    for count in (21, 3, 16):
        iparts = [particle(rng, rng.randrange(1000)), particle(rng, rng.randrange(1000))]
        records = workload(rng, count, iparts, lanes)
        args = (iparts, records, F(0.05), (34, 33, 38), lanes)
        got = ucode_sim.run_pass(image, prog, *args, tiles=tiles,
                                 bubbles=ucode_sim.random_bubbles(rng))
        assert got == fm.run_pass(*args)


# images on a block of the other lane count

def mismatch_case():
    """Lane 0 saturates ax in its tiles and at the east end, lane 1 sees NaN from a record on top of it."""
    rng = random.Random(10)
    iparts = [particle(rng, 1), particle(rng, 2)]
    records = saturating_records(rng, iparts[0])
    records.insert(5, dict(iparts[1], index=99, m=F(1.0)))
    return iparts, records, 0, (61, 58, 62)


def test_two_lane_image_on_one_lane_tiles(kernels):
    # The sequencer trusts the image, so the one-lane block sends 17 words for a pass that it
    # gave credits for 9. Lane 0's words are right and lane 1's are the absent lane's.
    image, prog = kernels[2]
    iparts, records, eps2, scales = mismatch_case()
    one_lane = fm.run_pass(iparts, records, eps2, scales, lanes=1)
    assert one_lane[-1] & 0x1 and one_lane[-1] >> 32 & 0x1
    got = ucode_sim.run_pass(image, prog, iparts, records, eps2, scales, lanes=1,
                             bubbles=ucode_sim.random_bubbles(random.Random(11)))
    assert len(got) == 17
    assert got[:8] == one_lane[:8]
    assert got[8:16] == [0] * 7 + [MASK64]
    assert got[16] == one_lane[8]


def test_one_lane_image_on_two_lane_tiles(kernels):
    # Only lane 0 is drained and its words are right. Lane 1 never gets its i-particle and computes
    # with whatever its i-words held, here their reset value, so bits [14:8] of the flag word are
    # not those of I1. Lane 1's sums never reach the east end, so bits [46:40] stay clear.
    image, prog = kernels[1]
    iparts, records, eps2, scales = mismatch_case()
    two_lane = fm.run_pass(iparts, records, eps2, scales, lanes=2)
    assert two_lane[16] & 0x7F00 == 0x7F00
    got = ucode_sim.run_pass(image, prog, iparts, records, eps2, scales, lanes=2,
                             bubbles=ucode_sim.random_bubbles(random.Random(12)))
    assert len(got) == 9
    assert got[:8] == two_lane[:8]
    lane_0 = 0x7F | 0x7F << 32
    assert got[8] & lane_0 == two_lane[16] & lane_0
    assert got[8] & (0x7F << 8) != two_lane[16] & (0x7F << 8)
    assert got[8] & (0x7F << 40) == 0


@pytest.mark.parametrize("name", ["read_5_words", "loop_head", "wrong_age", "clobber"])
def test_refused_schedules_also_compute_wrong_results(name):
    # The executor takes the encoded mutant as it is; the results must differ
    # from the model, so the checks refuse only schedules that really break.
    image, prog = unchecked_image(os.path.join(ROOT, "tests", "cases", f"bad_schedule_{name}.s"))
    rng = random.Random(9)
    iparts = [particle(rng, 5), particle(rng, 6)]
    records = [particle(rng, 100 + n) for n in range(24)]
    args = (iparts, records, F(0.01), (36, 36, 40))
    got = ucode_sim.run_pass(image, prog, *args, bubbles=lambda: rng.randint(0, 3))
    assert got != fm.run_pass(*args)


@pytest.mark.parametrize("name", ["dual_missing_load", "dual_late_load", "dual_drain_order"])
def test_refused_two_lane_schedules_compute_wrong_results(name):
    image, prog = unchecked_image(os.path.join(ROOT, "tests", "cases", f"bad_schedule_{name}.s"))
    rng = random.Random(13)
    iparts = [particle(rng, 5), particle(rng, 6)]
    records = [particle(rng, 100 + n) for n in range(24)]
    args = (iparts, records, F(0.01), (36, 36, 40), 2)
    got = ucode_sim.run_pass(image, prog, *args, bubbles=lambda: rng.randint(0, 3))
    expected = fm.run_pass(*args)
    assert len(got) == len(expected) == 17
    assert got[8:16] != expected[8:16]
    # the load mutants leave lane 0 alone
    if name != "dual_drain_order":
        assert got[:8] == expected[:8]
