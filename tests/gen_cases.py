#!/usr/bin/env python3
"""Writes the testbench vectors in tests/cases/ from the reference model, or in tests/cases/dual/ at two lanes."""

import argparse
import random
import struct
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import asm  # noqa: E402
from model import forcepipe_model as model  # noqa: E402
from model import fp32  # noqa: E402
from model import ucode_sim  # noqa: E402

MAGIC = 0x46504331
PASS_WORDS = 24
# header bit of a pass that runs with an empty epilogue (PROG's prog_end set to loop_end)
NO_EPILOGUE = 1 << 120
# header bit of a case file whose scenario runs its own microcode, tests/cases/<name>_ucode.hex and .prog
OWN_MICROCODE = 1 << 80
FIFO_DEPTH = 32
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

POS_INF = 0x7F800000
NEG_INF = 0xFF800000
QUIET_NAN = 0x7FC00000


def f32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def scale_byte(value):
    return value & 0xFF


def scale_word(scales):
    return scale_byte(scales[0]) | (scale_byte(scales[1]) << 8) | (scale_byte(scales[2]) << 16)


# particles

def particle(x, y, z, vx, vy, vz, m, index, null=0):
    return {"x": x, "y": y, "z": z, "vx": vx, "vy": vy, "vz": vz, "m": m, "index": index, "null": null}


def random_particle(rng, index, spread=1 << 38, centre=(0, 0, 0)):
    return particle(
        centre[0] + rng.randrange(-spread, spread),
        centre[1] + rng.randrange(-spread, spread),
        centre[2] + rng.randrange(-spread, spread),
        f32(rng.uniform(-1.0, 1.0)),
        f32(rng.uniform(-1.0, 1.0)),
        f32(rng.uniform(-1.0, 1.0)),
        f32(rng.uniform(1e-4, 1e-2)),
        index,
    )


def random_pool(rng, size, first_index):
    return [random_particle(rng, first_index + 7 * n) for n in range(size)]


def random_ipair(rng):
    return [random_particle(rng, 0x40000000 + rng.randrange(1 << 20)) for _ in range(2)]


def random_scales(rng):
    return (rng.randrange(36, 45), rng.randrange(36, 45), rng.randrange(36, 45))


# a case file: passes that take their records from a shared pool

class CaseFile:
    """Passes of one scenario. The i-particles of a designed file are placed by hand at every lane count."""

    def __init__(self, name, pool, lanes, kernel=None, designed=False):
        self.name = name
        self.pool = pool
        self.lanes = lanes
        self.designed = designed
        self.result_words = 8 * lanes + 1
        self.passes = []
        self.kernel = kernel

    def extend(self, records):
        """Appends records to the pool and returns the offset of the first."""
        start = len(self.pool)
        self.pool.extend(records)
        return start

    def add(self, count, offset, iparts, eps2, scales, label, epilogue=True, expected=None, flag_lane=None):
        """A pass without its epilogue drains nothing, so it has no result words.

        expected gives the result words of a pass that does not run the shipped kernel. At two lanes the passes of
        a file that is not designed have their lanes set apart (see apart), and flag_lane names the lane whose
        flags a pass sets.
        """
        records = [self.pool[(offset + n) % len(self.pool)] for n in range(count)] if count else []

        def run(iparts, eps2):
            if expected:
                return expected(iparts, records, eps2, scales, self.lanes)
            return model.run_pass(iparts, records, eps2, scales, self.lanes)

        if self.lanes == 2 and not self.designed:
            iparts, eps2, results = self.apart(records, iparts, eps2, flag_lane, run)
        else:
            results = run(iparts, eps2)
        if len(results) != self.result_words:
            raise ValueError(f"{self.name}: the model gave {len(results)} result words")
        if not epilogue:
            results = []
        self.passes.append({"count": count, "offset": offset, "iparts": iparts, "eps2": eps2, "scales": scales,
                            "results": results, "label": label, "epilogue": epilogue, "records": records})
        return len(self.passes) - 1

    def apart(self, records, iparts, eps2, flag_lane, run):
        """i-particles of a two-lane pass, changed so that a swapped or merged lane shows in its results.

        Each lane takes the index of a record of its own, unless one already matches, so the lanes skip different
        records. If both lanes still find the same nearest neighbour, lane 1 takes that record's index instead.
        The lane named by flag_lane is put on a third record and the pass gets eps2 = 0, so that this lane's seven
        flags are set by NaN products and the other lane's are not (Specification, section Special values).
        """
        iparts = [dict(part) for part in iparts]
        counted = [n for n, record in enumerate(records) if not record.get("null", 0)]
        indices = [records[n]["index"] & MASK32 for n in counted]
        single = [n for n, index in zip(counted, indices) if indices.count(index) == 1]

        def own(lane):
            return next((n for n in counted if records[n]["index"] & MASK32 == iparts[lane]["index"] & MASK32), None)

        owned = [own(0), own(1)]
        spare = [n for n in single if n not in owned]
        picks = [spare[len(spare) // 3], spare[2 * len(spare) // 3]] if spare else [None, None]
        for lane in (0, 1):
            if owned[lane] is None and picks[lane] is not None and picks[lane] not in owned:
                owned[lane] = picks[lane]
                iparts[lane]["index"] = records[picks[lane]]["index"]

        if flag_lane is not None:
            left = [n for n in spare if n not in owned]
            if not left:
                raise ValueError(f"{self.name}: no record left for the flags of lane {flag_lane}")
            target = records[left[len(left) // 2]]
            iparts[flag_lane].update(x=target["x"], y=target["y"], z=target["z"])
            eps2 = 0

        results = run(iparts, eps2)
        nearest = [results[7], results[15]]
        if nearest[0] == nearest[1] and nearest[0] != model.NN_INITIAL:
            shared = next(n for n in single if records[n]["index"] & MASK32 == nearest[0] & MASK32)
            iparts[1]["index"] = records[shared]["index"]
            results = run(iparts, eps2)
        return iparts, eps2, results

    def words(self):
        if len(self.pool) == 0:
            raise ValueError(f"{self.name}: empty record pool")
        header = len(self.passes) | (len(self.pool) << 32) | (self.result_words << 64) | (MAGIC << 96)
        header |= OWN_MICROCODE if self.kernel else 0
        words = [header]
        for entry in self.passes:
            first = entry["count"] | ((entry["offset"] % len(self.pool)) << 32)
            first |= (entry["eps2"] & MASK32) << 64
            first |= scale_word(entry["scales"]) << 96
            first |= 0 if entry["epilogue"] else NO_EPILOGUE
            block = [first]
            for part in entry["iparts"]:
                block += model.pack_record(part)
            block += [word & MASK64 for word in entry["results"]]
            block += [0] * (PASS_WORDS - len(block))
            words += block
        for record in self.pool:
            words += model.pack_record(record)
        return words

    def write(self, folder):
        option = "" if self.lanes == 1 else f" --lanes {self.lanes}"
        lines = [f"// generated by tests/gen_cases.py{option} from the reference model; do not edit"]
        for number, entry in enumerate(self.passes):
            lines.append(f"// pass {number}: {entry['label']}, {entry['count']} records"
                         + ("" if entry["epilogue"] else ", no epilogue and no result words"))
        lines += [f"{word:032x}" for word in self.words()]
        (folder / f"{self.name}.hex").write_text("\n".join(lines) + "\n")
        if self.kernel:
            program, source = self.kernel
            asm.write_outputs(program, source, folder / f"{self.name}_ucode.hex", folder / f"{self.name}_ucode.prog")


# runs

def workload(rng, lanes):
    cases = CaseFile("workload", random_pool(rng, 336, 0x100), lanes)
    cases.add(32, 0, random_ipair(rng), f32(1e-3), (40, 40, 40), "rate, short")
    cases.add(160, 32, random_ipair(rng), f32(1e-3), (40, 40, 40), "rate, long")
    for offset in (0, 112, 224):
        cases.add(336, offset, random_ipair(rng), f32(rng.uniform(1e-4, 1e-2)), random_scales(rng), "sustained",
                  flag_lane=1 if offset == 224 else None)
    return cases


def host_gaps(rng, lanes):
    cases = CaseFile("host_gaps", random_pool(rng, 200, 0x2000), lanes)
    cases.add(16, 0, random_ipair(rng), f32(2e-3), random_scales(rng), "word gaps 1 to 100")
    cases.add(96, 16, random_ipair(rng), f32(2e-3), random_scales(rng), "word gaps 0 to 2")
    cases.add(40, 112, random_ipair(rng), f32(2e-3), random_scales(rng), "round gaps 1 to 100")
    cases.add(17, 152, random_ipair(rng), f32(2e-3), random_scales(rng), "sparse gaps 1 to 100")
    cases.add(40, 169, random_ipair(rng), f32(2e-3), random_scales(rng), "word gaps 0 to 3", flag_lane=0)
    return cases


def back_to_back(rng, lanes):
    cases = CaseFile("back_to_back", random_pool(rng, 336, 0x3000), lanes)
    offset = 0
    for count in (200, 12, 100, 3, 16):
        cases.add(count, offset, random_ipair(rng), f32(rng.uniform(1e-4, 1e-2)), random_scales(rng), "back to back",
                  flag_lane=1 if count == 100 else None)
        offset += count + 5
    cases.add(1, 0, random_ipair(rng), f32(1e-3), random_scales(rng), "one record, late")
    cases.add(8, 1, random_ipair(rng), f32(1e-3), random_scales(rng), "one round")
    cases.add(0, 0, random_ipair(rng), f32(1e-3), random_scales(rng), "no records")
    cases.add(9, 9, random_ipair(rng), f32(1e-3), random_scales(rng), "nine records, late")
    cases.add(1, 18, random_ipair(rng), f32(1e-3), random_scales(rng), "one record, queued")
    cases.add(8, 19, random_ipair(rng), f32(1e-3), random_scales(rng), "one round, last record late")
    return cases


def reset_clk(rng, lanes):
    cases = CaseFile("reset_clk", random_pool(rng, 256, 0x5000), lanes)
    cases.add(64, 0, random_ipair(rng), f32(1e-3), random_scales(rng), "cut by rst_n")
    cases.add(24, 64, random_ipair(rng), f32(1e-3), random_scales(rng), "queued, cut, then repeated")
    cases.add(40, 88, random_ipair(rng), f32(1e-3), random_scales(rng), "cut while results wait")
    cases.add(16, 128, random_ipair(rng), f32(1e-3), random_scales(rng), "after the sweeps", flag_lane=0)
    cases.add(40, 144, random_ipair(rng), f32(1e-3), random_scales(rng), "cut after word 0 of record 13")
    cases.add(24, 184, random_ipair(rng), f32(1e-3), random_scales(rng), "from record 0 after the reset")
    cases.add(16, 208, random_ipair(rng), f32(1e-3), random_scales(rng), "cut after word 2 of record 5")
    cases.add(16, 224, random_ipair(rng), f32(1e-3), random_scales(rng), "cut while its results wait")
    cases.add(9, 240, random_ipair(rng), f32(1e-3), random_scales(rng), "last")
    cases.add(64, 0, random_ipair(rng), f32(1e-3), random_scales(rng), "cut by a minimum rst_n")
    cases.add(24, 100, random_ipair(rng), f32(1e-3), random_scales(rng), "after a minimum rst_n", flag_lane=1)
    return cases


def reset_ahb(rng, lanes):
    cases = CaseFile("reset_ahb", random_pool(rng, 128, 0x6000), lanes)
    cases.add(96, 0, random_ipair(rng), f32(1e-3), random_scales(rng), "runs through hresetn")
    cases.add(8, 96, random_ipair(rng), f32(1e-3), random_scales(rng), "queued through the sweep")
    cases.add(16, 104, random_ipair(rng), f32(1e-3), random_scales(rng), "after the sweeps", flag_lane=1)
    cases.add(64, 0, random_ipair(rng), f32(1e-3), random_scales(rng), "runs through a minimum hresetn")
    cases.add(16, 64, random_ipair(rng), f32(1e-3), random_scales(rng), "after a minimum hresetn", flag_lane=0)
    cases.add(16, 80, random_ipair(rng), f32(1e-3), random_scales(rng), "after both resets at the minimum")
    return cases


def backpressure(rng, lanes):
    cases = CaseFile("backpressure", random_pool(rng, 160, 0x8000), lanes)
    held = FIFO_DEPTH // cases.result_words
    for n in range(held):
        cases.add(24, 24 * n, random_ipair(rng), f32(1e-3), random_scales(rng), "held in the result FIFO")
    cases.add(24, 24 * held, random_ipair(rng), f32(1e-3), random_scales(rng), "waits for FIFO credit", flag_lane=0)
    offset = 24 * (held + 1)
    for count in (8, 33, 5, 1, 12):
        cases.add(count, offset, random_ipair(rng), f32(1e-3), random_scales(rng), "random result stalls",
                  flag_lane=1 if count == 33 else None)
        offset += count
    return cases


def along_x(origin, distance, index, mass=f32(1e-2), null=0):
    return particle(origin["x"] + distance, origin["y"], origin["z"], f32(0.25), 0, 0, mass, index, null)


def saturate(rng, cases):
    i0 = particle(1 << 34, -(1 << 33), 5 << 30, f32(0.5), f32(-0.25), 0, 0, 0x10001)
    i1 = particle(1 << 34, -(1 << 33), 5 << 30, f32(-0.5), f32(0.125), 0, 0, 0x10100)
    blank = model.null_record()
    block = cases.extend

    # tiles 0 and 4 both saturate ax of i0, and i1 skips record 0 by index
    near = along_x(i0, 1 << 30, 0x10100)
    far = along_x(i0, 3 << 30, 0x20004)
    both = block([near, blank, blank, blank, far, blank, blank, blank])

    # the east end clamps a sum that no tile saturates
    each = [along_x(i0, 1 << 31, 0x30000 + n) for n in range(8)]
    east = block(each)

    # one tile saturates by accumulation
    twice = [along_x(i0, 1 << 31, 0x40000), blank, blank, blank, blank, blank, blank, blank,
             along_x(i0, 1 << 31, 0x40008)]
    inside = block(twice)

    # potential of tiles 3 and 7, negative ax in tiles 1 and 5
    column = [blank, along_x(i0, -(1 << 30), 0x50001), blank, along_x(i0, 1 << 29, 0x50003, f32(4.0)),
              blank, along_x(i0, -(1 << 30), 0x50005), blank, along_x(i0, 1 << 29, 0x50007, f32(4.0))]
    last_column = block(column)
    plain = block([random_particle(rng, 0x60000 + n, centre=(i0["x"], i0["y"], i0["z"])) for n in range(20)])

    eps2 = f32(1e-3)
    ax = model.interaction(i0, each[0], eps2)["products"][0]
    east_scale = 61 - (((ax >> 23) & 0xFF) - 127)
    cases.add(8, both, [i0, i1], eps2, (127, 20, 20), "tiles 0 and 4 saturate ax")
    cases.add(8, both, [i1, i0], eps2, (127, 20, 20), "tile 0 skipped by index, tile 4 saturates ax")
    cases.add(8, east, [i0, i1], eps2, (east_scale, 20, 20), "east-end clamp only")
    cases.add(9, inside, [i0, i1], eps2, (east_scale + 1, 20, 20), "accumulation saturates a tile")
    cases.add(8, last_column, [i0, i1], eps2, (127, 20, 127), "column 3 potential, negative ax")
    cases.add(20, plain, [i0, i1], eps2, (30, 30, 30), "no flags after saturation")
    cases.add(8, both, [i0, i1], eps2, (-128, -128, -128), "smallest scales")


def special(rng, cases):
    eps = f32(1e-3)
    i0 = particle(3 << 32, -(7 << 31), 1 << 35, f32(0.5), f32(-1.5), f32(0.75), 0, 0x777)
    i1 = particle(-(5 << 33), 9 << 30, -(3 << 34), f32(-0.25), 0x00000010, f32(2.0), 0, 0x888)
    blank = model.null_record()
    block = cases.extend

    def near(origin, dx, dy, dz, index, **fields):
        record = particle(origin["x"] + dx, origin["y"] + dy, origin["z"] + dz,
                          f32(0.125), f32(-0.5), f32(1.0), f32(1e-2), index)
        record.update(fields)
        return record

    # zero distance, with and without softening
    zero = block([near(i0, 0, 0, 0, 0x901), near(i1, 0, 0, 0, 0x902), near(i0, 1 << 28, 0, 0, 0x903),
                  near(i0, 0, 0, 0, 0x777), near(i1, 0, 1, 0, 0x904), near(i0, -1, 0, 0, 0x905),
                  near(i0, 0, 0, 0, 0x906, null=1), near(i1, 1 << 20, 1 << 20, -(1 << 20), 0x907)])

    # infinities
    infinite = block([near(i0, 1 << 30, 0, 0, 0xA01, vx=POS_INF), near(i0, 0, 1 << 30, 0, 0xA02, m=POS_INF),
                      near(i1, 0, 0, 1 << 30, 0xA03, vy=NEG_INF), near(i1, 1 << 29, 1 << 29, 0, 0xA04, m=NEG_INF),
                      near(i0, 1 << 31, 0, 0, 0xA05, vx=POS_INF, vy=NEG_INF), near(i0, 1 << 27, 0, 0, 0xA06),
                      near(i1, -(1 << 27), 0, 0, 0xA07), near(i0, 0, -(1 << 33), 0, 0xA08, vz=NEG_INF)])

    # NaN inputs
    nan = block([near(i0, 1 << 30, 0, 0, 0xB01, vx=0x7FC00001), near(i0, 0, 1 << 30, 0, 0xB02, m=0xFFFFFFFF),
                 near(i1, 0, 0, 1 << 30, 0xB03, vz=0x7F800001), near(i1, 1 << 29, 1 << 29, 0, 0xB04),
                 near(i0, 1 << 31, 0, 0, 0xB05), near(i0, 1 << 27, 0, 0, 0xB06, vy=0xFFC00000),
                 near(i1, -(1 << 27), 0, 0, 0xB07), near(i0, 0, -(1 << 33), 0, 0xB08)])

    # subnormals, which read as zeros of their sign, and results that flush
    tiny = block([near(i0, 1 << 30, 0, 0, 0xC01, m=0x00000001), near(i0, 0, 1 << 30, 0, 0xC02, vx=0x807FFFFF),
                  near(i1, 0, 0, 1 << 30, 0xC03, vy=0x00400000, vz=0x80000000),
                  near(i0, 1 << 40, 1 << 40, 0, 0xC04, m=f32(2.0 ** -100)),
                  near(i1, -(1 << 45), 0, 1 << 44, 0xC05, m=f32(2.0 ** -120)),
                  near(i0, 3, 0, 0, 0xC06, m=f32(2.0 ** -126)),
                  near(i0, 1 << 20, 0, 0, 0xC07, vx=f32(0.5), vy=f32(-1.5), vz=f32(0.75)),
                  near(i1, 1 << 26, 1 << 26, 1 << 26, 0xC08, m=0x00000000, vx=0x80000000)])

    # self-interaction by index, null records and nearest-neighbour ties
    tie = 1 << 29
    skips = block([near(i0, 1 << 26, 0, 0, 0x777), near(i1, 1 << 26, 0, 0, 0x888),
                   near(i0, tie, 0, 0, 0xD05), dict(near(i0, 1 << 10, 0, 0, 0x100), null=1),
                   near(i0, -tie, 0, 0, 0xD04), near(i0, 0, tie, 0, 0xD03),
                   blank, near(i0, 0, 0, -tie, 0xD02),
                   near(i0, tie, 0, 0, 0xD01), near(i0, 0, -tie, 0, 0xD00),
                   dict(near(i1, 0, 0, 0, 0x999), null=1), near(i1, 1 << 12, 0, 0, 0x888)])

    # wrapped position differences and the extremes of cvt_pos
    edge = block([particle((1 << 63) - 1, 0, 0, 0, 0, 0, f32(1.0), 0xE01),
                  particle(-(1 << 63), -(1 << 63), -(1 << 63), 0, 0, 0, f32(1.0), 0xE02),
                  particle(1, -1, 0, 0, 0, 0, f32(1.0), 0xE03),
                  particle(0x7FFFFFFFFFFFFFFF, 0x7FFFFFFFFFFFFFFF, 0, f32(1.0), 0, 0, f32(1.0), 0xE04),
                  particle(0x00000000FFFFFFFF, 0x000000017FFFFFFF, 0x0000000080000001, 0, 0, 0, f32(1.0), 0xE05),
                  particle(-0x00000001000000FF, 0x0000010000000080, 0x00000000000000C0, 0, 0, 0, f32(1.0), 0xE06),
                  particle(0x0123456789ABCDEF, -0x0123456789ABCDEF, 0x0FEDCBA987654321, 0, 0, 0, f32(3.0), 0xE07),
                  particle(-(1 << 62), 1 << 62, -(1 << 61), 0, 0, 0, f32(1.0), 0xE08)])
    edge_i = [particle(-(1 << 63), (1 << 63) - 1, 1 << 62, 0, 0, 0, 0, 0x1E0),
              particle(0, 0, 0, 0x80000000, 0, 0x00000001, 0, 0x1E1)]

    cases.add(8, zero, [i0, i1], 0x00000000, (36, 36, 36), "zero distance, eps2 0")
    cases.add(8, zero, [i0, i1], eps, (36, 36, 36), "zero distance, softened")
    cases.add(8, infinite, [i0, i1], eps, (36, 36, 36), "infinities")
    cases.add(8, nan, [i0, i1], eps, (36, 36, 36), "NaN inputs")
    cases.add(8, nan, [i0, i1], 0x7FC00000, (36, 36, 36), "NaN softening")
    cases.add(8, tiny, [i0, i1], 0x00000003, (60, 60, 60), "subnormals and flushed results")
    cases.add(12, skips, [i0, i1], eps, (36, 36, 36), "self-interaction, null records, ties")
    cases.add(8, edge, edge_i, eps, (90, 90, 50), "wrapped positions")
    cases.add(8, infinite, [dict(i0, vx=POS_INF), i1], eps, (36, 36, 36), "infinite i-velocity")
    cases.add(8, tiny, [i0, i1], f32(-1e-3), (-30, 36, -128), "negative softening, odd scales")
    cases.add(8, infinite, [i0, i1], POS_INF, (36, 36, 36), "infinite softening")

    # The records near i1 were placed for a second lane, so we run those passes
    # again with the i-particles swapped. This also gives lane 0 the subnormal vy of i1.
    cases.add(8, zero, [i1, i0], 0x00000000, (36, 36, 36), "zero distance, eps2 0, i-particles swapped")
    cases.add(8, tiny, [i1, i0], 0x00000003, (60, 60, 60), "subnormals, i-particles swapped")
    cases.add(12, skips, [i1, i0], eps, (36, 36, 36), "self-interaction, i-particles swapped")
    cases.add(8, edge, edge_i[::-1], eps, (90, 90, 50), "wrapped positions, i-particles swapped")

    # velocity differences whose exact value underflows or overflows
    e0 = dict(i0, vx=0x00800000, vy=0xFF7FFFFF, vz=0x80800000)
    e1 = dict(i1, vx=0x80800000, vy=0x7F7FFFFF, vz=0x00800000)
    sums = block([near(i0, 1 << 30, 1 << 29, 0, 0xF01, vx=0x00800001, vy=0x7F7FFFFF, vz=0x80800001),
                  near(i1, 1 << 30, 0, 1 << 29, 0xF02, vx=0x80800001, vy=0xFF7FFFFF, vz=0x00800001),
                  near(i0, -(1 << 28), 1 << 30, 0, 0xF03, vx=0x00800000, vy=0x7F000000, vz=0x80C00000),
                  near(i1, 0, -(1 << 30), 1 << 28, 0xF04, vx=0x80FFFFFF, vy=0xFF000000, vz=0x00FFFFFF),
                  near(i0, 1 << 27, 1 << 27, 1 << 27, 0xF05), near(i1, 1 << 27, -(1 << 27), 1 << 27, 0xF06),
                  near(i0, 1 << 31, 0, -(1 << 31), 0xF07, vx=0x00800002), near(i1, -(1 << 31), 0, 0, 0xF08)])
    cases.add(8, sums, [e0, e1], eps, (36, 36, 36), "sums that underflow or overflow")
    cases.add(8, sums, [e1, e0], eps, (36, 36, 36), "sums, i-particles swapped")


def tile_flags(rng, cases):
    """Eight passes in which each tile alone raises each of its accumulator flags once.

    At two lanes lane 1 moves with vy = 0.5, so its flags come from other products of the same tiles.
    """
    i0 = particle(-(3 << 33), 1 << 34, 7 << 31, 0, 0, 0, 0, 0x70001)
    i1 = dict(i0, index=0x70002)
    if cases.lanes == 2:
        i1["vy"] = f32(0.5)
    blank = model.null_record()
    quarter = 1 << 30
    for k in range(8):
        records = [blank] * 8
        sign = -1 if k % 2 else 1
        records[k] = particle(i0["x"] + sign * quarter, i0["y"], i0["z"], 0, f32(0.5), 0, f32(2.0 ** 26),
                              0x71000 + 8 * k)
        records[(k + 1) % 8] = particle(i0["x"], i0["y"] - sign * quarter, i0["z"], 0, 0, f32(-0.5), f32(1e-2),
                                        0x71001 + 8 * k)
        records[(k + 2) % 8] = particle(i0["x"], i0["y"], i0["z"] + sign * quarter, f32(0.5), 0, 0, f32(1e-2),
                                        0x71002 + 8 * k)
        start = cases.extend(records)
        cases.add(8, start, [i0, i1], f32(1e-3), (127, 127, 40), f"flags of tiles {k}, {(k + 1) % 8}, {(k + 2) % 8}")


def rounding_carries(rng, cases):
    """Position differences of 2^k - 1, which round up to the next power of two, in every tile."""
    i0 = particle(5 << 36, -(9 << 35), 3 << 37, f32(0.25), f32(-0.5), f32(0.125), 0, 0x72001)
    i1 = dict(i0, index=0x72002, vx=f32(-0.75))
    records = []
    for n in range(16):
        records.append(particle(i0["x"] + (1 << (25 + n)) - 1,
                                i0["y"] - (1 << (30 + n % 8)) + 3,
                                i0["z"] + (1 << (26 + (5 * n) % 14)) - 1,
                                f32(0.5), f32(0.25), f32(-0.125), f32(1e-2), 0x72100 + n))
    start = cases.extend(records)
    cases.add(16, start, [i0, i1], f32(1e-6), (30, 30, 40), "rounding carries of cvt_pos")


def sticky_bits(rng, cases):
    """Position differences whose only bit below the guard bit is bit k, for every k, with the guard bit set.

    The bit alone decides between rounding up and a tie to even. The mass grows with r2, so that every ax
    keeps all its bits at one scale, and the velocity is the i-particle's, so no jerk is made. Lane 0 converts
    them in the first pass and lane 1 in the second.
    """
    i0 = particle(-(11 << 33), 3 << 35, -(5 << 34), f32(0.375), f32(-0.75), f32(0.5), 0, 0x73001)
    i1 = particle(i0["x"] + (3 << 40), i0["y"] - (1 << 41), i0["z"] + (1 << 50), f32(-0.5), f32(0.625), f32(0.25),
                  0, 0x73002)
    records = []
    for k in range(39):
        sign = -1 if k % 2 else 1
        difference = (1 << (k + 25)) + (1 << (k + 1)) + (1 << k)
        records.append(dict(i0, x=i0["x"] + sign * difference, m=f32(2.0 ** (2 * k - 21)), index=0x73100 + k))
    start = cases.extend(records)
    cases.add(39, start, [i0, i1], f32(2.0 ** -40), (40, 20, 20), "one bit below the guard bit, lane 0")
    cases.add(39, start, [i1, i0], f32(2.0 ** -40), (40, 20, 20), "one bit below the guard bit, lane 1")


def values(rng, lanes):
    cases = CaseFile("values", [], lanes, designed=True)
    saturate(rng, cases)
    special(rng, cases)
    tile_flags(rng, cases)
    rounding_carries(rng, cases)
    if lanes == 2:
        sticky_bits(rng, cases)
    return cases


def ahb_errors(rng, lanes):
    cases = CaseFile("ahb_errors", random_pool(rng, 64, 0x9000), lanes)
    cases.add(8, 0, random_ipair(rng), f32(1e-3), random_scales(rng), "runs while the queue is full")
    cases.add(8, 8, random_ipair(rng), f32(1e-3), random_scales(rng), "queued while the queue is full")
    cases.add(16, 16, random_ipair(rng), f32(1e-3), random_scales(rng), "after the reset errors", flag_lane=1)
    cases.add(3, 32, random_ipair(rng), f32(1e-3), random_scales(rng), "started behind a waited transfer")
    return cases


def mixed(rng, lanes):
    cases = CaseFile("mixed", random_pool(rng, 256, 0xA000), lanes)
    offset = 0
    flagged = {31: 0, 19: 1, 40: 0}
    for count in (5, 31, 8, 47, 2, 19, 24, 1, 13, 40, 7, 16):
        cases.add(count, offset, random_ipair(rng), f32(rng.uniform(1e-4, 1e-2)), random_scales(rng), "random traffic",
                  flag_lane=flagged.get(count))
        offset += count
    return cases


def slow_clk(rng, lanes):
    cases = CaseFile("slow_clk", random_pool(rng, 64, 0xB000), lanes)
    cases.add(8, 0, random_ipair(rng), f32(1e-3), random_scales(rng), "one round")
    cases.add(21, 8, random_ipair(rng), f32(rng.uniform(1e-4, 1e-2)), random_scales(rng), "three rounds, queued")
    cases.add(30, 29, random_ipair(rng), f32(rng.uniform(1e-4, 1e-2)), random_scales(rng), "four rounds", flag_lane=1)
    return cases


def no_epilogue(rng, lanes):
    cases = CaseFile("no_epilogue", random_pool(rng, 96, 0xC000), lanes)
    cases.add(16, 0, random_ipair(rng), f32(1e-3), random_scales(rng), "shipped program")
    cases.add(24, 16, random_ipair(rng), f32(1e-3), random_scales(rng), "queued behind it", epilogue=False)
    cases.add(0, 0, random_ipair(rng), f32(1e-3), random_scales(rng), "empty", epilogue=False)
    cases.add(13, 40, random_ipair(rng), f32(2e-3), random_scales(rng), "queued behind one without epilogue",
              flag_lane=0)
    cases.add(9, 53, random_ipair(rng), f32(2e-3), random_scales(rng), "host gaps", epilogue=False)
    cases.add(17, 62, random_ipair(rng), f32(2e-3), random_scales(rng), "last")
    return cases


def reset_clk_ahb_abort(rng, lanes):
    cases = CaseFile("reset_clk_ahb_abort", random_pool(rng, 48, 0xD000), lanes)
    cases.add(16, 0, random_ipair(rng), f32(1e-3), random_scales(rng), "staged for the cut STARTs, never queued")
    cases.add(24, 16, random_ipair(rng), f32(1e-3), random_scales(rng), "after the cuts", flag_lane=1)
    return cases


def kernel_bubbles(rng, lanes):
    cases = CaseFile("kernel_bubbles", random_pool(rng, 64, 0xE000), lanes)
    labels = ("no held word", "round 2 held long", "round 2 held, one bubble short", "round 2 held at the limit",
              "round 2 held one cycle past the limit", "two cycles past", "three cycles past", "eight cycles past")
    for number, label in enumerate(labels):
        cases.add(32, 4 * number, random_ipair(rng), f32(rng.uniform(1e-4, 1e-2)), random_scales(rng), label,
                  flag_lane=1 if number == 2 else None)
    return cases


def start_after_reset_clk(rng, lanes):
    cases = CaseFile("start_after_reset_clk", random_pool(rng, 96, 0xF000), lanes)
    cases.add(40, 0, random_ipair(rng), f32(1e-3), random_scales(rng), "cut after word 0 of record 13, then repeated")
    cases.add(17, 40, random_ipair(rng), f32(1e-3), random_scales(rng), "queued behind the repeat", flag_lane=0)
    return cases


def start_queue_full(rng, lanes):
    cases = CaseFile("start_queue_full", random_pool(rng, 128, 0x11000), lanes)
    cases.add(64, 0, random_ipair(rng), f32(1e-3), random_scales(rng), "running while the queue is full")
    cases.add(24, 64, random_ipair(rng), f32(1e-3), random_scales(rng), "queued behind it")
    cases.add(16, 88, random_ipair(rng), f32(1e-3), random_scales(rng), "refused, started once an entry is free")
    cases.add(9, 104, random_ipair(rng), f32(1e-3), random_scales(rng), "last", flag_lane=1)
    return cases


def ahb_first_cycle_after_reset(rng, lanes):
    cases = CaseFile("ahb_first_cycle_after_reset", random_pool(rng, 64, 0x12000), lanes)
    cases.add(16, 0, random_ipair(rng), f32(1e-3), random_scales(rng), "after hresetn")
    cases.add(24, 16, random_ipair(rng), f32(1e-3), random_scales(rng), "offered from the first cycle after rst_n",
              flag_lane=0)
    return cases


def hresetn_start_sweep(rng, lanes):
    """A reference pass, one short pass for each START cut by hresetn, and a last pass.

    Each pass has its own descriptor, with a softening comparable to r2 and one record whose index is the
    i-index, so clearing EPS2, SCALE, COUNT or any register of I0 changes its result words. At two lanes lane 1
    gets a record of its own too, so the same holds for I1.
    """
    cases = CaseFile("hresetn_start_sweep", [], lanes)
    cuts = 36
    for number in range(cuts + 2):
        iparts = random_ipair(rng)
        centre = (iparts[0]["x"], iparts[0]["y"], iparts[0]["z"])
        count = rng.randrange(3, 9)
        records = [random_particle(rng, 0x13000 + 16 * number + n, spread=1 << 33, centre=centre)
                   for n in range(count)]
        records[rng.randrange(count)]["index"] = iparts[0]["index"]
        start = cases.extend(records)
        label = "reference START" if number == 0 else ("after the sweep" if number == cuts + 1 else "START cut by hresetn")
        cases.add(count, start, iparts, f32(rng.uniform(0.5, 2.0)), random_scales(rng), label,
                  flag_lane=1 if number == cuts + 1 else None)
    return cases


# custom kernel

CUSTOM_KERNEL = {1: "tests/cases/custom_kernel.s", 2: "tests/cases/dual/custom_kernel.s"}
SUBNORMAL = 0x00000123
OTHER_SUBNORMAL = 0x007FFF00


def custom_kernel_results(iparts, records, eps2, scales, lanes=1):
    """Result words of the custom kernel (tests/cases/custom_kernel.s, or tests/cases/dual/custom_kernel.s at two
    lanes), from the control-word and timing rules of the specification.

    Its body loads the record in words 0 to 2 and then, for that record, adds vy x 1 to ax, vx x 1 to ay with
    the skip flag of the record three iterations back, vx + vy and vz - m to the nearest neighbour, and the
    products vx x 3, vy x 0.5, vx x vy and the sum vx + vz, each through a register, to az, jx, jy and jz,
    and the i-particle's vx (multiplier source 7) times vy to the potential. The sum is moved from row 26 to
    row 31 on its way.
    """
    loop_extra = 1
    signed = model.scale_list(scales)
    padded = model.pad_records(records)
    rounds = len(padded) // model.TILES
    state = [[model.TileLane() for _ in range(lanes)] for _ in range(model.TILES)]

    def skip(record, ipart):
        return bool(record.get("null", 0)) or (record["index"] & MASK32) == (ipart["index"] & MASK32)

    def accumulate(lane, a, product):
        value, flag = fp32.to_fixed(product, signed[a // 3])
        lane.acc[a], clamped = fp32.acc_add(lane.acc[a], value)
        lane.flags[a] = lane.flags[a] or flag or clamped

    for tile in range(model.TILES):
        for lane, ipart in zip(state[tile], iparts[:lanes]):
            history = [None] * 4
            for k in range(rounds + loop_extra):
                slot = k * model.TILES + tile
                record = padded[slot] if k < rounds else None
                history = history[1:] + [record]
                newest, oldest = history[3], history[0]
                if slot >= len(records):
                    # the fields of a feeder or padding null record are not specified, so nothing may use them
                    if oldest is not None and not skip(oldest, ipart):
                        raise ValueError("the record of age 3 counts while a null record is staged")
                    continue
                vx, vy, vz, m = record["vx"], record["vy"], record["vz"], record["m"]
                if not skip(newest, ipart):
                    accumulate(lane, 0, fp32.fmul(vy, fp32.ONE))
                if oldest is not None and not skip(oldest, ipart):
                    accumulate(lane, 1, fp32.fmul(vx, fp32.ONE))
                if not skip(newest, ipart):
                    for r2 in (fp32.fadd(vx, vy), fp32.fsub(vz, m)):
                        lane.nn = min(lane.nn, (r2 << 32) | (record["index"] & MASK32))
                    accumulate(lane, 2, fp32.fmul(fp32.fmul(vx, fp32.THREE), fp32.ONE))
                    accumulate(lane, 3, fp32.fmul(fp32.fmul(vy, fp32.HALF), fp32.ONE))
                    accumulate(lane, 4, fp32.fmul(fp32.fmul(vx, vy), fp32.ONE))
                    accumulate(lane, 5, fp32.fmul(fp32.fadd(fp32.fadd(vx, vz), fp32.MINUS_ZERO), fp32.ONE))
                    accumulate(lane, 6, fp32.fmul(ipart["vx"], vy))
    return model.reduce_tiles(state, lanes)


def custom_kernel(rng, lanes):
    """Passes of a kernel that uses multiplier sources 3, 4 and 7, record age 3, rows 26 to 29 and 31, and zero sums.

    A zero sum reaches the result port only as the r2 of the nearest neighbour, where -0 (0x80000000) sorts
    above +0. Each pass that expects +0 therefore has one record, in tile 0, and the other sum of that record
    is -1.0, which sorts above both.

    At two lanes the kernel of the same body loads and drains lane 1 too. A record of age 3 that meets a null
    record must then be skipped in both lanes, so round rounds - 3 holds null records only. In the spread
    passes lane 1 also skips the record that both lanes would find nearest, and in the shorter one its
    i-particle has a NaN vx, which sets lane 1's potential flag alone.
    """
    source = CUSTOM_KERNEL[lanes]
    program = asm.parse((ROOT / source).read_text())
    if program.lanes != lanes:
        raise ValueError(f"{source} is a kernel of {program.lanes} lane(s)")
    cases = CaseFile("custom_kernel", [], lanes, kernel=(program, source), designed=True)
    iparts = random_ipair(rng)
    me = iparts[0]["index"]
    minus_one = f32(-1.0)
    zero, minus_zero = 0, fp32.MINUS_ZERO

    def values(index, vx, vy, vz, m, null=0):
        return particle(0, 0, 0, vx, vy, vz, m, index, null)

    def random_value():
        return f32(rng.uniform(-1.0, 1.0))

    def random_record(index, null=0):
        return values(index, random_value(), random_value(), random_value(), f32(rng.uniform(1e-4, 1e-2)), null)

    def self_or_null(index):
        return random_record(me) if rng.random() < 0.5 else random_record(index, null=1)

    def either_self_or_null(index):
        draw = rng.random()
        return random_record(index, null=1) if draw >= 2 / 3 else random_record(iparts[int(draw >= 1 / 3)]["index"])

    def spread_records(rounds, first_index):
        """Skipped records in the first rounds and all of round rounds - 3, real records elsewhere."""
        records = []
        for k in range(rounds):
            for tile in range(model.TILES):
                index = first_index + 8 * k + tile
                if lanes == 2 and k == rounds - 3:
                    records.append(random_record(index, null=1))
                elif lanes == 2 and k < rounds - 3 and rng.random() < 0.3:
                    records.append(either_self_or_null(index))
                elif k == rounds - 3 or (k < rounds - 3 and rng.random() < 0.3):
                    records.append(self_or_null(index))
                else:
                    records.append(random_record(index))
        return records

    def nearest_to_lane_1(records):
        """Gives lane 1 the index of the record that both lanes would otherwise take as nearest neighbour."""
        shared = [record for record in records if not record["null"] and record["index"] not in (me, iparts[1]["index"])]
        first = min(shared, key=lambda record: min(fp32.fadd(record["vx"], record["vy"]),
                                                   fp32.fsub(record["vz"], record["m"])))
        first["index"] = iparts[1]["index"]

    for rounds, first_index in ((6, 0x21000), (3, 0x22000)):
        records = spread_records(rounds, first_index)
        lane_parts = iparts
        if lanes == 2:
            nearest_to_lane_1(records)
            if rounds == 3:
                lane_parts = [iparts[0], dict(iparts[1], vx=QUIET_NAN)]
        start = cases.extend(records)
        cases.add(8 * rounds, start, lane_parts, f32(1e-3), random_scales(rng), "sources 3, 4 and 7, age 3, rows 26 to 29 and 31",
                  expected=custom_kernel_results)

    # sums that are -0 in every tile
    negative_adds = [(minus_zero, minus_zero), (SUBNORMAL | fp32.SIGN, minus_zero), (minus_zero, OTHER_SUBNORMAL | fp32.SIGN),
                     (SUBNORMAL | fp32.SIGN, OTHER_SUBNORMAL | fp32.SIGN)]
    negative_subtracts = [(minus_zero, zero), (SUBNORMAL | fp32.SIGN, zero), (minus_zero, OTHER_SUBNORMAL),
                          (SUBNORMAL | fp32.SIGN, SUBNORMAL)]
    records = []
    for tile in range(model.TILES):
        vx, vy = negative_adds[tile % 4]
        vz, m = negative_subtracts[(tile + 1) % 4]
        if fp32.fadd(vx, vy) != minus_zero or fp32.fsub(vz, m) != minus_zero:
            raise ValueError("a sum of the -0 pass is not -0")
        records.append(values(0x23000 + tile, vx, vy, vz, m))
    cases.add(8, cases.extend(records), iparts, f32(1e-3), random_scales(rng), "-0 sums in every tile",
              expected=custom_kernel_results)

    # sums that are +0, one per pass in tile 0
    positive_adds = [(zero, zero), (zero, minus_zero), (minus_zero, zero), (SUBNORMAL, OTHER_SUBNORMAL | fp32.SIGN),
                     (SUBNORMAL | fp32.SIGN, zero), (f32(1.5), f32(-1.5))]
    positive_subtracts = [(zero, zero), (zero, minus_zero), (minus_zero, minus_zero),
                          (SUBNORMAL | fp32.SIGN, OTHER_SUBNORMAL | fp32.SIGN), (f32(1.5), f32(1.5))]
    probes = [(a, b, minus_one, zero, "+0 from %08x + %08x" % (a, b)) for a, b in positive_adds]
    probes += [(minus_one, zero, a, b, "+0 from %08x - %08x" % (a, b)) for a, b in positive_subtracts]
    for number, (vx, vy, vz, m, label) in enumerate(probes):
        if min(fp32.fadd(vx, vy), fp32.fsub(vz, m)) != zero:
            raise ValueError(f"{label}: the smaller sum is not +0")
        index = 0x24000 + 16 * number
        records = [values(index, vx, vy, vz, m)] + [random_record(index + n, null=1) for n in range(1, 8)]
        cases.add(8, cases.extend(records), iparts, f32(1e-3), random_scales(rng), label,
                  expected=custom_kernel_results)

    # the executor of the microcode must agree, as a check of the kernel's timing
    image = [asm.encode_word(word) for word in program.words]
    prog = {"loop_start": program.loop_start, "loop_end": program.loop_end,
            "prog_end": len(program.words) - 1, "loop_extra": program.loop_extra}
    for entry in cases.passes:
        records = [cases.pool[entry["offset"] + n] for n in range(entry["count"])]
        executed = ucode_sim.run_pass(image, prog, entry["iparts"], records, entry["eps2"], entry["scales"], lanes)
        if executed != entry["results"]:
            raise ValueError(f"custom_kernel, {entry['label']}: the microcode executor disagrees")
    return cases


# two lanes

def two_lanes(rng, lanes):
    """Lane 1 alone saturates ay in tiles 1 and 5, then passes that meet in the result FIFO and stalls."""
    cases = CaseFile("two_lanes", random_pool(rng, 128, 0x14000), lanes)
    quarter = 1 << 30
    i1 = particle(1 << 36, -(3 << 34), 5 << 33, f32(0.25), f32(-0.5), f32(0.125), 0, 0x14F01)
    i0 = particle(i1["x"] - (1 << 41), i1["y"] + (1 << 40), i1["z"], f32(-0.5), f32(0.25), f32(0.75), 0, 0x14F00)
    blank = model.null_record()

    def beside(origin, dy, index):
        return dict(origin, y=origin["y"] + dy, m=f32(1e-2), index=index)

    # both tiles of column 1 clamp lane 1's ay, and each lane skips a record that would clamp its own
    records = [blank, beside(i1, quarter, 0x14E01), beside(i0, quarter, i0["index"]), blank,
               blank, beside(i1, 2 * quarter, 0x14E05), beside(i1, -quarter, i1["index"]), blank]
    scales = (70, 20, 20)
    start = cases.extend(records)
    cases.add(8, start, [i0, i1], f32(1e-3), scales, "lane 1 alone saturates ay in tiles 1 and 5")
    state = model.run_tiles([i0, i1], records, f32(1e-3), scales, lanes)
    flagged = [(tile, lane) for tile in range(model.TILES) for lane in range(lanes) if any(state[tile][lane].flags)]
    entry = cases.passes[-1]
    if entry["iparts"] != [i0, i1] or flagged != [(1, 1), (5, 1)] or entry["results"][-1] != (1 << 9) | (1 << 41):
        raise ValueError(f"two_lanes: flags in {flagged}, flag word {entry['results'][-1]:016x}")

    # three passes meet in the result FIFO, two more see random stalls
    offset = 0
    for count, flag_lane, label in ((16, None, "fills the result FIFO"), (24, 1, "waits for room, then fills it"),
                                    (9, None, "waits behind it"), (40, 0, "random result stalls"),
                                    (13, None, "random result stalls")):
        cases.add(count, offset, random_ipair(rng), f32(rng.uniform(1e-4, 1e-2)), random_scales(rng), label,
                  flag_lane=flag_lane)
        offset += count
    return cases


def check_lanes_apart(cases):
    """Every pass of a two-lane file has its own i-particle in each lane, and some pass with results shows each of
    these: each lane skipping a record of its own, different ones, and different flags and nearest neighbours."""
    own = 0
    flags = 0
    nearest = 0
    for entry in cases.passes:
        iparts, records, results = entry["iparts"], entry["records"], entry["results"]
        if model.pack_record(iparts[0]) == model.pack_record(iparts[1]):
            raise ValueError(f"{cases.name}, {entry['label']}: both lanes have one i-particle")
        if not results:
            continue
        skipped = [{n for n, record in enumerate(records) if not record.get("null", 0)
                    and record["index"] & MASK32 == part["index"] & MASK32} for part in iparts]
        own += int(all(skipped) and skipped[0] != skipped[1])
        fields = [((results[-1] >> (8 * lane)) & 0x7F, (results[-1] >> (32 + 8 * lane)) & 0x7F) for lane in (0, 1)]
        flags += int(fields[0] != fields[1])
        nearest += int(results[7] != results[15])
    if not (own and flags and nearest):
        raise ValueError(f"{cases.name}: passes with own skips {own}, different flags {flags}, "
                         f"different nearest neighbours {nearest}")
    return f"own skips in {own}, different flags in {flags}, different nearest neighbours in {nearest}"


RUNS = (workload, host_gaps, back_to_back, reset_clk, reset_ahb, backpressure, values, ahb_errors, mixed, slow_clk,
        no_epilogue, reset_clk_ahb_abort, kernel_bubbles, start_after_reset_clk, start_queue_full,
        ahb_first_cycle_after_reset, hresetn_start_sweep, custom_kernel)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, choices=(1, 2), default=1, help="lanes per tile of the block")
    parser.add_argument("--out", type=Path, help="default: tests/cases, or tests/cases/dual at two lanes")
    args = parser.parse_args()
    out = args.out or ROOT / "tests" / "cases" / ("" if args.lanes == 1 else "dual")
    out.mkdir(parents=True, exist_ok=True)
    runs = RUNS if args.lanes == 1 else RUNS + (two_lanes,)
    for number, run in enumerate(runs):
        cases = run(random.Random(1000 + number), args.lanes)
        cases.write(out)
        apart = "" if args.lanes == 1 else "; " + check_lanes_apart(cases)
        print(f"{cases.name}.hex: {len(cases.passes)} passes, {len(cases.pool)} pool records{apart}")


if __name__ == "__main__":
    main()
