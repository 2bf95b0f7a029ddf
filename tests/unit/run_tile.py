#!/usr/bin/env python3
"""Tile unit bench: directed timing programs and the shipped kernels, psum compared bit for bit."""

import argparse
import os
import random
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import fp32  # noqa: E402
from model import forcepipe_model as fm  # noqa: E402

RTL = ("arith_pkg.sv", "tile.sv", "lane.sv", "register_file.sv", "accumulator_bank.sv", "nearest_neighbor.sv",
       "clock_gate.sv", "fp32_mul.sv", "fp32_add.sv", "fp32_to_fixed.sv", "lane_frontend.sv",
       "rsqrt_seed_rom.sv")
MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1
NN_CLEARED = MASK64

# Control word fields: name -> (lsb, width)
FIELDS = {
    "ra": (0, 5), "rb": (5, 5),
    "mul_a": (10, 4), "mul_b": (14, 4), "add_a": (18, 4), "add_b": (22, 4),
    "add_sub": (26, 1), "mul_we": (27, 1), "mul_wa": (28, 5), "add_we": (33, 1), "add_wa": (34, 5),
    "acc": (39, 3), "acc_age": (42, 2), "nn": (44, 1), "nn_age": (45, 2), "fe": (47, 3),
    "load": (50, 4), "drain": (54, 2), "dsel": (56, 4), "clear": (60, 1), "last": (61, 1),
}

# Operand sources
RFA, RFB, FE, SVX, SVY, SVZ, SM, IVX, IVY, IVZ, EPS2, HALF, ONE_HALF, THREE, MZERO, ONE = range(16)
CONSTANTS = {HALF: fp32.HALF, ONE_HALF: fp32.ONE_HALF, THREE: fp32.THREE, MZERO: fp32.MINUS_ZERO,
             ONE: fp32.ONE}

# Loads
LOAD_J = (1, 2, 3)
LOAD_I = ((4, 5, 6), (12, 13, 14))
LOAD_PARAM = 7

# Distances of the specification's timing rules, in words
WRITE_DISTANCE = 6
FRONTEND_DISTANCE = 4
UPDATE_DISTANCE = 8


def encode(**fields):
    word = 0
    for name, value in fields.items():
        lsb, width = FIELDS[name]
        if value >> width:
            raise ValueError(f"{name}={value} does not fit")
        word |= value << lsb
    return word


def decode(word):
    return {name: (word >> lsb) & ((1 << width) - 1) for name, (lsb, width) in FIELDS.items()}


def lift(function, *args):
    """FP32 operation on possibly unknown (None) register contents."""
    if any(a is None for a in args):
        return None
    return function(*args)


class ScheduleError(Exception):
    pass


class TileReference:
    """One tile executing control words by the specification's timing rules, for directed programs."""

    def __init__(self, lanes):
        self.lanes = lanes
        self.rf = [[None] * 32 for _ in range(lanes)]
        self.frontend = [None] * lanes
        self.staging = [0, 0, 0]
        self.iwords = [[0, 0, 0] for _ in range(lanes)]
        self.param = 0
        self.history = [[(True, 0)] * 4 for _ in range(lanes)]
        self.acc = [[0] * 7 for _ in range(lanes)]
        self.flags = [[False] * 7 for _ in range(lanes)]
        self.nn = [NN_CLEARED] * lanes
        self.pending = []
        self.outputs = []

    def scales(self):
        return fm.scale_list(((self.param >> 32) & 0xFF, (self.param >> 40) & 0xFF, (self.param >> 48) & 0xFF))

    def land(self, n):
        keep = []
        for entry in self.pending:
            due, kind, lane, a, b = entry
            if due > n:
                keep.append(entry)
            elif kind == "rf":
                self.rf[lane][a] = b
            elif kind == "fe":
                self.frontend[lane] = b
            elif kind == "acc":
                value, flag = b
                self.acc[lane][a], clamped = fp32.acc_add(self.acc[lane][a], value)
                self.flags[lane][a] = self.flags[lane][a] or flag or clamped
            elif kind == "nn":
                self.nn[lane] = min(self.nn[lane], (a << 32) | b)
        self.pending = keep

    def item(self, lane, index):
        if lane >= self.lanes:
            return NN_CLEARED if index == 7 else 0
        if index == 7:
            return self.nn[lane]
        return self.acc[lane][index] & MASK64

    def flag_word(self):
        word = 0
        for lane in range(self.lanes):
            for a in range(7):
                if self.flags[lane][a]:
                    word |= 1 << (lane * 8 + a)
        return word

    def step(self, n, ucode, jword):
        f = decode(ucode)
        self.land(n)
        staging = fm.unpack_record(self.staging)
        eps2 = self.param & 0xFFFFFFFF
        scales = self.scales()

        # issue
        for lane in range(self.lanes):
            ipart = fm.unpack_record(self.iwords[lane])
            rfa = self.rf[lane][f["ra"]]
            rfb = self.rf[lane][f["rb"]]
            sources = [rfa, rfb, self.frontend[lane], staging["vx"], staging["vy"], staging["vz"],
                       staging["m"], ipart["vx"], ipart["vy"], ipart["vz"], eps2]
            sources += [CONSTANTS[s] for s in range(HALF, 16)]
            product = lift(fp32.fmul, sources[f["mul_a"]], sources[f["mul_b"]])
            adder = fp32.fsub if f["add_sub"] else fp32.fadd
            total = lift(adder, sources[f["add_a"]], sources[f["add_b"]])
            if f["mul_we"]:
                self.pending.append((n + WRITE_DISTANCE, "rf", lane, f["mul_wa"], product))
            elif f["add_we"]:
                self.pending.append((n + WRITE_DISTANCE, "rf", lane, f["add_wa"], total))
            if f["acc"]:
                skip, _ = self.history[lane][f["acc_age"]]
                if not skip:
                    if product is None:
                        raise ScheduleError(f"word {n} accumulates an unknown value")
                    a = f["acc"] - 1
                    converted = fp32.to_fixed(product, scales[min(a // 3, 2)])
                    self.pending.append((n + UPDATE_DISTANCE, "acc", lane, a, converted))
            if f["nn"]:
                skip, index = self.history[lane][f["nn_age"]]
                if not skip:
                    if total is None:
                        raise ScheduleError(f"word {n} sends an unknown r2")
                    self.pending.append((n + UPDATE_DISTANCE, "nn", lane, total, index))
            if f["fe"] in (1, 2, 3):
                axis = "xyz"[f["fe"] - 1]
                value = fp32.cvt_pos(staging[axis] - ipart[axis])
                self.pending.append((n + FRONTEND_DISTANCE, "fe", lane, 0, value))
            elif f["fe"] == 4:
                self.pending.append((n + FRONTEND_DISTANCE, "fe", lane, 0, lift(fp32.seed, rfa)))

        # drain, before the clear of the same word
        updates = [e for e in self.pending if e[1] in ("acc", "nn")]
        if f["drain"]:
            if updates:
                raise ScheduleError(f"word {n} drains while an update is in flight")
            if f["drain"] == 3:
                self.outputs.append(self.flag_word())
            else:
                self.outputs.append(self.item(f["dsel"] >> 3, f["dsel"] & 7))

        if f["clear"]:
            if updates:
                raise ScheduleError(f"word {n} clears while an update is in flight")
            self.acc = [[0] * 7 for _ in range(self.lanes)]
            self.flags = [[False] * 7 for _ in range(self.lanes)]
            self.nn = [NN_CLEARED] * self.lanes
            self.history = [[(True, 0)] * 4 for _ in range(self.lanes)]

        # loads, seen from the next word
        load = f["load"]
        if load in LOAD_J:
            self.staging[load - 1] = jword
            if load == 3:
                record = fm.unpack_record(self.staging)
                for lane in range(self.lanes):
                    own = fm.unpack_record(self.iwords[lane])["index"]
                    skip = bool(record["null"]) or record["index"] == own
                    self.history[lane] = [(skip, record["index"])] + self.history[lane][:3]
        for lane in range(self.lanes):
            if load in LOAD_I[lane]:
                self.iwords[lane][LOAD_I[lane].index(load)] = jword
        if load == LOAD_PARAM:
            for e in self.pending:
                if e[1] == "acc" and e[0] - UPDATE_DISTANCE >= n - 4:
                    raise ScheduleError(f"word {n} loads parameters under an accumulate in flight")
            self.param = jword

    def run(self, stimulus):
        for n, (ucode, jword) in enumerate(stimulus):
            self.step(n, ucode, jword)
        return self.outputs


# Directed programs

class Program:
    def __init__(self, name):
        self.name = name
        self.words = {}

    def put(self, n, jword=None, **fields):
        ucode, old_jword = self.words.get(n, (0, None))
        present = decode(ucode)
        for name, value in fields.items():
            if present[name] and present[name] != value:
                raise ValueError(f"{self.name}: word {n} sets {name} twice")
        ucode |= encode(**fields)
        if jword is not None and old_jword is not None:
            raise ValueError(f"{self.name}: two jwords in word {n}")
        self.words[n] = (ucode, jword if jword is not None else old_jword)

    def drain_all(self, start, lanes_drained=2):
        n = start
        for lane in range(lanes_drained):
            for item in range(8):
                self.put(n, drain=1 if item < 7 else 2, dsel=lane * 8 + item)
                n += 1
        self.put(n, drain=3, last=1)
        return n + 1

    def stimulus(self, rng):
        length = max(self.words) + 1
        result = []
        for n in range(length):
            ucode, jword = self.words.get(n, (0, None))
            if jword is None:
                jword = rng.getrandbits(128)
            result.append((ucode, jword))
        return result


def fixed_position(value):
    return int(round(value * 2.0 ** 32))


def particle(rng, index, null=0):
    return {
        "x": fixed_position(rng.uniform(-40.0, 40.0)),
        "y": fixed_position(rng.uniform(-40.0, 40.0)),
        "z": fixed_position(rng.uniform(-40.0, 40.0)),
        "vx": fp32.from_float(rng.uniform(-2.0, 2.0)),
        "vy": fp32.from_float(rng.uniform(-2.0, 2.0)),
        "vz": fp32.from_float(rng.uniform(-2.0, 2.0)),
        "m": fp32.from_float(rng.uniform(0.01, 1.0)),
        "index": index,
        "null": null,
    }


def setup(program, rng, eps2, scales, start=0):
    """Clear, parameters, both i-particles (indices 1 and 2) and one j-record (index 5)."""
    program.put(start, clear=1)
    program.put(start + 1, load=LOAD_PARAM, jword=fm.param_word(eps2, scales))
    n = start + 2
    for lane in range(2):
        words = fm.pack_record(particle(rng, lane + 1))
        for w in range(3):
            program.put(n, load=LOAD_I[lane][w], jword=words[w])
            n += 1
    words = fm.pack_record(particle(rng, 5))
    for w in range(3):
        program.put(n, load=LOAD_J[w], jword=words[w])
        n += 1
    return n


def program_register_distance(rng):
    """A write-back is read by the word 6 later, and the word 5 later still reads the old value."""
    p = Program("register_write_distance")
    n = setup(p, rng, fp32.from_float(2.75), (20, 18, 16))
    p.put(n, add_a=EPS2, add_b=MZERO, add_we=1, add_wa=3)
    p.put(n + 1, mul_a=EPS2, mul_b=HALF, mul_we=1, mul_wa=4)
    n += WRITE_DISTANCE
    p.put(n, add_a=EPS2, add_b=ONE, add_we=1, add_wa=3)
    p.put(n + 1, mul_a=EPS2, mul_b=THREE, mul_we=1, mul_wa=4)
    p.put(n + 5, ra=3, mul_a=RFA, mul_b=ONE, acc=1)
    p.put(n + 6, ra=3, mul_a=RFA, mul_b=ONE, acc=2)
    p.put(n + 6, rb=4, add_a=RFB, add_b=MZERO, add_we=1, add_wa=6)
    p.put(n + 7, rb=4, mul_a=RFB, mul_b=ONE, acc=4)
    p.put(n + 8, ra=3, rb=4, add_a=RFA, add_b=RFB, add_sub=1, add_we=1, add_wa=5)
    p.put(n + 12, ra=6, mul_a=RFA, mul_b=HALF, acc=5)
    p.put(n + 14, ra=5, mul_a=RFA, mul_b=HALF, acc=7)
    p.drain_all(n + 14 + UPDATE_DISTANCE)
    return p


def program_register_sweep(rng):
    """Every register in a dependent chain, through both read ports and both write-back sources."""
    p = Program("register_file_sweep")
    n = setup(p, rng, fp32.from_float(0.3125), (24, 24, 24))
    p.put(n, add_a=EPS2, add_b=ONE, add_we=1, add_wa=0)
    for r in range(1, 32):
        n += WRITE_DISTANCE
        port = {"ra": r - 1} if r % 2 else {"rb": r - 1}
        source = RFA if r % 2 else RFB
        if r % 3:
            p.put(n, add_a=source, add_b=ONE, add_we=1, add_wa=r, mul_a=source, mul_b=ONE, acc=7, **port)
        else:
            p.put(n, mul_a=source, mul_b=ONE_HALF, mul_we=1, mul_wa=r, acc=6, **port)
    n += WRITE_DISTANCE
    p.put(n, ra=31, rb=30, mul_a=RFA, mul_b=RFB, acc=1)
    p.put(n + 1, ra=0, rb=16, mul_a=RFB, mul_b=RFA, acc=2)
    p.drain_all(n + 1 + UPDATE_DISTANCE)
    return p


def program_frontend_distance(rng):
    """Front-end results are selected from the fourth word on, until the next result lands."""
    p = Program("frontend_distance")
    n = setup(p, rng, fp32.from_float(0.0625), (22, 20, 16))
    p.put(n, fe=2)
    n += 6
    p.put(n, fe=1)
    p.put(n + 3, mul_a=FE, mul_b=ONE, acc=1)
    p.put(n + 4, mul_a=FE, mul_b=ONE, acc=2)
    p.put(n + 5, fe=3)
    p.put(n + 8, mul_a=FE, mul_b=ONE, acc=3)
    p.put(n + 9, mul_a=FE, mul_b=ONE, acc=4)
    p.put(n + 10, add_a=EPS2, add_b=THREE, add_we=1, add_wa=9)
    p.put(n + 16, ra=9, fe=4)
    p.put(n + 19, mul_a=FE, mul_b=ONE, acc=5)
    p.put(n + 20, mul_a=FE, mul_b=ONE, acc=6)
    p.put(n + 21, mul_a=FE, mul_b=SVX, acc=7)
    p.drain_all(n + 21 + UPDATE_DISTANCE)
    return p


def program_records(rng):
    """Record ages, skips, nearest-neighbour ties, drain at distance 8, drain and push around a clear."""
    p = Program("records_and_clear")
    eps2 = fp32.from_float(1.25)
    n = setup(p, rng, eps2, (30, 30, 30))
    # records A (index 9) and B (index 7), newest B
    for index in (9, 7):
        words = fm.pack_record(particle(rng, index))
        for w in range(3):
            p.put(n, load=LOAD_J[w], jword=words[w])
            n += 1
    p.put(n, add_a=EPS2, add_b=MZERO, nn=1, nn_age=0)
    p.put(n + 1, add_a=EPS2, add_b=MZERO, nn=1, nn_age=1)
    p.put(n + 2, mul_a=EPS2, mul_b=SM, acc=7, acc_age=0)
    p.put(n + 2 + UPDATE_DISTANCE, drain=1, dsel=6)
    p.put(n + 3 + UPDATE_DISTANCE, drain=2, dsel=7)
    p.put(n + 4 + UPDATE_DISTANCE, drain=2, dsel=15)
    n += 5 + UPDATE_DISTANCE
    # a null record, then one with lane 0's own index
    for record in (particle(rng, 11, null=1), particle(rng, 1)):
        words = fm.pack_record(record)
        for w in range(3):
            p.put(n, load=LOAD_J[w], jword=words[w])
            n += 1
        p.put(n, mul_a=EPS2, mul_b=ONE, acc=1, acc_age=0)
        p.put(n + 1, mul_a=EPS2, mul_b=THREE, acc=2, acc_age=1)
        p.put(n + 2, add_a=HALF, add_b=MZERO, nn=1, nn_age=0)
        p.put(n + 3, mul_a=EPS2, mul_b=HALF, acc=3, acc_age=3)
        n += 4
    n += UPDATE_DISTANCE
    n = p.drain_all(n)
    # drain and clear in one word, push in the clearing word
    p.put(n, drain=1, dsel=0, clear=1)
    p.put(n + 1, drain=2, dsel=7)
    p.put(n + 2, drain=3)
    words = fm.pack_record(particle(rng, 20))
    p.put(n + 3, load=1, jword=words[0])
    p.put(n + 4, load=2, jword=words[1])
    p.put(n + 5, load=3, jword=words[2], clear=1)
    p.put(n + 6, add_a=EPS2, add_b=EPS2, nn=1, nn_age=0)
    p.put(n + 7, mul_a=SVX, mul_b=ONE, acc=6, acc_age=0)
    p.put(n + 8, mul_a=EPS2, mul_b=ONE, acc=1, acc_age=1)
    p.drain_all(n + 8 + UPDATE_DISTANCE)
    return p


def program_saturation(rng):
    """Accumulator clamp at both bounds, converter saturation, NaN and infinity, and the flag word."""
    p = Program("saturation_flags")
    n = setup(p, rng, fp32.from_float(3.0), (61, 100, 0))
    p.put(n, add_a=MZERO, add_b=EPS2, add_sub=1, add_we=1, add_wa=5)
    p.put(n + 1, add_a=MZERO, add_b=MZERO, add_we=1, add_wa=6)
    p.put(n + 2, mul_a=EPS2, mul_b=ONE, acc=1)
    p.put(n + 3, mul_a=EPS2, mul_b=ONE, acc=1)
    p.put(n + 4, mul_a=EPS2, mul_b=ONE, acc=1)
    p.put(n + 7, ra=6, fe=4)
    p.put(n + 8, ra=5, mul_a=RFA, mul_b=ONE, acc=2)
    p.put(n + 9, ra=5, mul_a=RFA, mul_b=ONE, acc=2)
    p.put(n + 10, mul_a=EPS2, mul_b=ONE, acc=4)
    p.put(n + 11, mul_a=FE, mul_b=ONE, acc=5)
    p.put(n + 12, mul_a=FE, mul_b=MZERO, acc=6)
    p.put(n + 13, mul_a=HALF, mul_b=ONE, acc=7)
    p.drain_all(n + 13 + UPDATE_DISTANCE)
    return p


def program_back_to_back(rng):
    """Updates of one accumulator in consecutive words, alternating pairs and a gap of one word."""
    p = Program("accumulate_back_to_back")
    n = setup(p, rng, fp32.from_float(1.75), (24, 26, 28))
    for k, source in enumerate((ONE, HALF, THREE, ONE_HALF)):
        p.put(n + k, mul_a=EPS2, mul_b=source, acc=1)
    n += 4
    for k in range(6):
        p.put(n + k, mul_a=SVX if k % 2 else SVY, mul_b=THREE, acc=2 + k % 2)
    n += 6
    for k in range(0, 8, 2):
        p.put(n + k, mul_a=EPS2, mul_b=SVZ, acc=5)
        p.put(n + k + 1, mul_a=EPS2, mul_b=ONE_HALF, acc=7)
    p.put(n + 8, mul_a=SM, mul_b=ONE, acc=7)
    p.drain_all(n + 8 + UPDATE_DISTANCE)
    return p


DIRECTED = (program_register_distance, program_back_to_back, program_register_sweep, program_frontend_distance,
            program_records, program_saturation)


# Kernel passes, played as the sequencer issues them

KERNELS = {1: "kernel", 2: "kernel_dual"}


def read_kernel(name):
    hex_path = os.path.join(ROOT, "microcode", name + ".hex")
    prog_path = os.path.join(ROOT, "microcode", name + ".prog")
    image = []
    with open(hex_path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            image.append(int(line, 16))
    if len(image) != 256:
        raise ValueError(f"{name}.hex has {len(image)} words")
    prog = None
    with open(prog_path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            prog = int(line.split()[0], 16)
            break
    if prog is None:
        raise ValueError(f"{name}.prog holds no PROG value")
    return image, prog_bounds(prog)


def prog_bounds(prog):
    return {
        "loop_start": prog & 0xFF,
        "loop_end": (prog >> 8) & 0xFF,
        "prog_end": (prog >> 16) & 0xFF,
        "loop_extra": (prog >> 24) & 0xF,
    }


def kernel_for(lanes):
    """The committed image built for this lane count."""
    image, bounds = read_kernel(KERNELS[lanes])
    drains = sum(1 for word in image[bounds["loop_end"] + 1:bounds["prog_end"] + 1] if decode(word)["drain"])
    if bounds["loop_start"] != 3 * lanes + 2 or drains != 8 * lanes + 1:
        raise ValueError(f"{KERNELS[lanes]}.hex is not a {lanes}-lane image")
    return image, bounds


def kernel_stimulus(rng, image, bounds, iparts, records, eps2, scales, max_bubbles, least_bubbles=0):
    """Words and jwords of one pass on one tile, with random bubbles at every loop head."""
    rounds = len(records)
    null_words = fm.pack_record(fm.null_record())
    ipart_words = [fm.pack_record(ipart) for ipart in iparts]
    param = fm.param_word(eps2, scales)
    stimulus = []

    def issue(address, iteration):
        ucode = image[address]
        load = decode(ucode)["load"]
        jword = rng.getrandbits(128)
        if load in LOAD_J:
            if iteration is None:
                raise ValueError(f"word {address} loads a j-word outside the loop body")
            words = fm.pack_record(records[iteration]) if iteration < rounds else null_words
            jword = words[load - 1]
        elif load in LOAD_I[0]:
            jword = ipart_words[0][LOAD_I[0].index(load)]
        elif load in LOAD_I[1]:
            jword = ipart_words[1][LOAD_I[1].index(load)]
        elif load == LOAD_PARAM:
            jword = param
        stimulus.append((ucode, jword))

    def bubbles():
        for _ in range(rng.randint(least_bubbles, max_bubbles)):
            stimulus.append((0, rng.getrandbits(128)))

    for address in range(bounds["loop_start"]):
        issue(address, None)
    for iteration in range(rounds + bounds["loop_extra"]):
        bubbles()
        for address in range(bounds["loop_start"], bounds["loop_end"] + 1):
            issue(address, iteration)
    bubbles()
    for address in range(bounds["loop_end"] + 1, bounds["prog_end"] + 1):
        issue(address, None)
    return stimulus


def kernel_expected(image, bounds, iparts, records, eps2, scales, lanes, stimulus):
    """psum words of the pass from the model: the tile's own accumulators for each drain word."""
    jrecs = []
    for record in records:
        jrecs.append(record)
        jrecs.extend(fm.null_record() for _ in range(fm.TILES - 1))
    state = fm.run_tiles(iparts[:lanes], jrecs, eps2, scales, lanes)
    tile = state[0]
    reduced = fm.run_pass(iparts[:lanes], jrecs, eps2, scales, lanes)
    expected = []
    for ucode, _ in stimulus:
        f = decode(ucode)
        if f["drain"] == 3:
            word = 0
            for lane in range(lanes):
                for a in range(7):
                    if tile[lane].flags[a]:
                        word |= 1 << (lane * 8 + a)
            expected.append(word)
        elif f["drain"]:
            lane, item = f["dsel"] >> 3, f["dsel"] & 7
            if lane >= lanes:
                expected.append(NN_CLEARED if item == 7 else 0)
            elif item == 7:
                expected.append(tile[lane].nn)
            else:
                expected.append(tile[lane].acc[item] & MASK64)
    # with one populated tile the reduced words are that tile's own
    tile_words = [w for lane in range(lanes) for w in
                  [tile[lane].acc[a] & MASK64 for a in range(7)] + [tile[lane].nn]]
    if reduced[:-1] != tile_words or (reduced[-1] & 0xFFFFFFFF) != (reduced[-1]):
        raise ValueError("model: run_pass and run_tiles disagree for a single tile")
    return expected


def kernel_case(rng, image, bounds, lanes, records_count, max_bubbles, extreme=False, least_bubbles=0):
    iparts = [particle(rng, 1000 + lane) for lane in range(2)]
    records = []
    for k in range(records_count):
        roll = rng.random()
        if roll < 0.1:
            record = particle(rng, rng.randint(0, 50), null=1)
        elif roll < 0.2:
            record = particle(rng, iparts[rng.randint(0, 1)]["index"])
        else:
            record = particle(rng, k)
        records.append(record)
    if extreme:
        eps2 = fp32.from_float(1e-6)
        scales = (70, 60, 75)
        close = dict(iparts[0])
        close["index"] = 77
        close["x"] += 1 << 20
        records[len(records) // 2] = close
    else:
        eps2 = fp32.from_float(rng.choice([0.01, 0.0625, 0.5]))
        scales = (40, 36, 40)
    stimulus = kernel_stimulus(rng, image, bounds, iparts, records, eps2, scales, max_bubbles, least_bubbles)

    # A one-lane image never loads lane 1, which keeps the i-particle of an earlier pass and still
    # computes with it. We load one ahead of the pass, so that lane 1's flags are known.
    if bounds["loop_start"] < 3 * lanes + 2:
        earlier = [(encode(load=LOAD_I[1][w]), word) for w, word in enumerate(fm.pack_record(iparts[1]))]
        stimulus = earlier + stimulus
    expected = kernel_expected(image, bounds, iparts, records, eps2, scales, lanes, stimulus)
    return stimulus, expected


# Simulation

def build(work, lanes, overrides):
    sources = [os.path.join(ROOT, "tests", "unit", "ICGx1_ASAP7_75t_R.sv")]
    for name in RTL:
        sources.append(overrides.get(name, os.path.join(ROOT, "rtl", name)))
    sources.append(os.path.join(ROOT, "tests", "unit", "tile_tb.sv"))
    object_dir = os.path.join(work, f"obj_lanes{lanes}" + ("_override" if overrides else ""))
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "tile_tb", f"-GLANES={lanes}", "-Mdir", object_dir, "-o", "tile_tb"]
    completed = subprocess.run(command + sources, capture_output=True, text=True)
    if completed.returncode != 0:
        sys.stdout.write(completed.stdout[-4000:])
        sys.stdout.write(completed.stderr[-4000:])
        return None
    return os.path.join(object_dir, "tile_tb")


def simulate(binary, work, name, stimulus):
    stimulus_path = os.path.join(work, f"{name}.stim")
    result_path = os.path.join(work, f"{name}.psum")
    with open(stimulus_path, "w") as handle:
        for ucode, jword in stimulus:
            handle.write(f"{ucode:016x} {jword:032x}\n")
    if os.path.exists(result_path):
        os.remove(result_path)
    completed = subprocess.run([binary, f"+stimulus={stimulus_path}", f"+results={result_path}"],
                               capture_output=True, text=True, timeout=600)
    if completed.returncode != 0 or not os.path.exists(result_path):
        raise RuntimeError(f"simulation of {name} failed: {completed.stdout[-2000:]}{completed.stderr[-2000:]}")
    words = []
    finished = False
    with open(result_path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("end"):
                if int(line.split()[1]) != len(stimulus):
                    raise RuntimeError(f"{name}: bench played {line.split()[1]} of {len(stimulus)} words")
                finished = True
            else:
                words.append(int(line, 16))
    if not finished:
        raise RuntimeError(f"{name}: result file has no end line")
    return words


def compare(name, expected, actual):
    if len(expected) != len(actual):
        print(f"FAIL {name}: {len(actual)} psum words, expected {len(expected)}")
        return False
    bad = [k for k in range(len(expected)) if expected[k] != actual[k]]
    for k in bad[:8]:
        print(f"  {name} drain {k}: psum {actual[k]:016x} expected {expected[k]:016x}")
    if bad:
        print(f"FAIL {name}: {len(bad)} of {len(expected)} words differ")
        return False
    print(f"PASS {name}: {len(expected)} words")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, nargs="+", default=[2, 1])
    parser.add_argument("--records", type=int, default=24, help="records of the tile per kernel pass")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "tile_unit"))
    parser.add_argument("--override", action="append", default=[],
                        help="use this file in place of the RTL file of the same name")
    args = parser.parse_args()

    overrides = {}
    for path in args.override:
        name = os.path.basename(path)
        if name not in RTL:
            sys.exit(f"no RTL file named {name}")
        overrides[name] = os.path.abspath(path)
    os.makedirs(args.work, exist_ok=True)

    passed = 0
    failed = 0
    if shutil.which("verilator") is None:
        print("verilator not found")
        print("0 passed, 1 failed")
        return 1

    for lanes in args.lanes:
        rng = random.Random(args.seed * 10 + lanes)
        start = time.time()
        binary = build(args.work, lanes, overrides)
        if binary is None:
            print(f"FAIL build LANES={lanes}")
            failed += 1
            continue
        print(f"bench for LANES={lanes} built in {time.time() - start:.1f} s")

        cases = []
        for make in DIRECTED:
            program = make(rng)
            stimulus = program.stimulus(rng)
            try:
                expected = TileReference(lanes).run(stimulus)
            except ScheduleError as error:
                print(f"FAIL {program.name}: program breaks a timing rule: {error}")
                failed += 1
                continue
            cases.append((program.name, stimulus, expected))

        try:
            own = kernel_for(lanes)
            other = kernel_for(3 - lanes)
        except (OSError, ValueError) as error:
            print(f"FAIL kernel LANES={lanes}: {error}")
            failed += 1
            own = None
        if own is not None:
            plans = [("kernel_no_bubbles", args.records, 0, False, own),
                     ("kernel_bubbles", args.records, 12, False, own),
                     ("kernel_one_round", 1, 40, False, own),
                     ("kernel_saturating", args.records, 5, True, own)]

            # the same number of bubbles at every loop head, exactly one included
            plans += [(f"kernel_bubbles_{n}", args.records, n, False, own) for n in (1, 2, 3, 7)]

            # The image of the other lane count, which software must not load. The tile drains
            # an absent lane's cleared state, or leaves its own lane 1 undrained.
            plans += [("kernel_other_image", args.records, 5, True, other)]
            for name, count, max_bubbles, extreme, (image, bounds) in plans:
                least = max_bubbles if name.startswith("kernel_bubbles_") else 0
                stimulus, expected = kernel_case(rng, image, bounds, lanes, count, max_bubbles, extreme, least)
                cases.append((name, stimulus, expected))
                try:
                    reference = TileReference(lanes).run(stimulus)
                except ScheduleError as error:
                    print(f"FAIL {name}: kernel breaks a timing rule: {error}")
                    failed += 1
                    continue
                if reference != expected:
                    print(f"FAIL {name}: kernel executed by the timing rules differs from the model")
                    failed += 1

        for name, stimulus, expected in cases:
            label = f"{name} LANES={lanes}"
            try:
                actual = simulate(binary, args.work, f"{name}_lanes{lanes}", stimulus)
            except RuntimeError as error:
                print(f"FAIL {label}: {error}")
                failed += 1
                continue
            if compare(label, expected, actual):
                passed += 1
            else:
                failed += 1

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
