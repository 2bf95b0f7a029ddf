#!/usr/bin/env python3
"""Assembler and schedule checker of the tile microcode."""

import argparse
import os
import sys

BODY_WORDS = 48
PROGRAM_WORDS = 256
REGISTERS = 32
# lanes of a kernel without a .lanes directive
LANES = 1
HISTORY = 4

# latencies of the tile, in words
RF_DISTANCE = 6
FE_DISTANCE = 4
ACC_TO_DRAIN = 8
DRAIN_LATENCY = 3

SOURCES = {
    "fe": 2, "j.vx": 3, "j.vy": 4, "j.vz": 5, "j.m": 6,
    "i.vx": 7, "i.vy": 8, "i.vz": 9, "eps2": 10,
    "0.5": 11, "1.5": 12, "3.0": 13, "-0.0": 14, "1.0": 15,
}

ACCUMULATORS = ("ax", "ay", "az", "jx", "jy", "jz", "pot")
FRONT_END = {"x": 1, "y": 2, "z": 3, "seed": 4}
LOADS = {
    "j0": 1, "j1": 2, "j2": 3,
    "i0.0": 4, "i0.1": 5, "i0.2": 6,
    "i1.0": 12, "i1.1": 13, "i1.2": 14,
    "param": 7,
}
DRAINS = {"sum": 1, "min": 2, "or": 3}

# Operation sequence of one interaction, shared by the scheduler and the
# dataflow check. Leaves are the front-end conversions rx, ry, rz, the staging
# and i-particle fields, eps2 and constants.
INTERACTION = [
    ("dvx", "sub", "j.vx", "i.vx"),
    ("dvy", "sub", "j.vy", "i.vy"),
    ("dvz", "sub", "j.vz", "i.vz"),
    ("x2", "mul", "rx", "rx"),
    ("y2", "mul", "ry", "ry"),
    ("z2", "mul", "rz", "rz"),
    ("s1", "add", "x2", "y2"),
    ("r2", "add", "s1", "z2"),
    ("r2e", "add", "r2", "eps2"),
    ("h", "mul", "r2e", "0.5"),
    ("y0", "seed", "r2e", None),
    ("t1", "mul", "y0", "y0"),
    ("t2", "mul", "t1", "h"),
    ("t3", "sub", "1.5", "t2"),
    ("y1", "mul", "y0", "t3"),
    ("u1", "mul", "y1", "y1"),
    ("u2", "mul", "u1", "h"),
    ("u3", "sub", "1.5", "u2"),
    ("rinv", "mul", "y1", "u3"),
    ("rinv2", "mul", "rinv", "rinv"),
    ("mr", "mul", "j.m", "rinv"),
    ("mr3", "mul", "mr", "rinv2"),
    ("ax", "mul", "mr3", "rx"),
    ("ay", "mul", "mr3", "ry"),
    ("az", "mul", "mr3", "rz"),
    ("p1", "mul", "rx", "dvx"),
    ("p2", "mul", "ry", "dvy"),
    ("p3", "mul", "rz", "dvz"),
    ("q1", "add", "p1", "p2"),
    ("rv", "add", "q1", "p3"),
    ("a1", "mul", "rv", "rinv2"),
    ("alpha", "mul", "a1", "3.0"),
    ("bx", "mul", "alpha", "rx"),
    ("by", "mul", "alpha", "ry"),
    ("bz", "mul", "alpha", "rz"),
    ("cx", "sub", "dvx", "bx"),
    ("cy", "sub", "dvy", "by"),
    ("cz", "sub", "dvz", "bz"),
    ("jx", "mul", "mr3", "cx"),
    ("jy", "mul", "mr3", "cy"),
    ("jz", "mul", "mr3", "cz"),
]
ACCUMULATED = {"ax": "ax", "ay": "ay", "az": "az", "jx": "jx", "jy": "jy", "jz": "jz", "mr": "pot"}
NEAREST = "r2"
FRONT_END_LEAVES = {"x": "rx", "y": "ry", "z": "rz"}


class AsmError(Exception):
    pass


# source parsing

class Op:
    def __init__(self, unit, dest, a, b, subtract=False, acc=None, nn=False, age=None):
        self.unit = unit
        self.dest = dest
        self.a = a
        self.b = b
        self.subtract = subtract
        self.acc = acc
        self.nn = nn
        self.age = age


class Word:
    def __init__(self, line):
        self.line = line
        self.mul = None
        self.add = None
        self.fe = None
        self.fe_reg = None
        self.load = None
        self.drain = None
        self.dsel = 0
        self.clear = False
        self.last = False
        self.ports = [None, None]

    def registers(self):
        regs = []
        for op in (self.mul, self.add):
            if op:
                for operand in (op.a, op.b):
                    if operand.startswith("r") and operand not in regs:
                        regs.append(operand)
        if self.fe_reg and self.fe_reg not in regs:
            regs.append(self.fe_reg)
        return regs


def register_number(token, line):
    if token.startswith("r") and token[1:].isdigit():
        n = int(token[1:])
        if 0 <= n < REGISTERS:
            return n
    raise AsmError(f"line {line}: bad register {token!r}")


def check_operand(token, line):
    if token in SOURCES:
        return token
    register_number(token, line)
    return token


def parse_age(tokens, line):
    if len(tokens) != 2 or tokens[0] != "age" or not tokens[1].isdigit():
        raise AsmError(f"line {line}: expected 'age N', got {' '.join(tokens)!r}")
    age = int(tokens[1])
    if age >= HISTORY:
        raise AsmError(f"line {line}: age {age} is beyond the record history")
    return age


def parse_arith(unit, tokens, line):
    dest = None
    if len(tokens) >= 2 and tokens[1] == "=":
        dest = tokens[0]
        register_number(dest, line)
        tokens = tokens[2:]
    if len(tokens) < 3:
        raise AsmError(f"line {line}: incomplete {unit} slot")
    a, sign, b = tokens[:3]
    rest = tokens[3:]
    a = check_operand(a, line)
    b = check_operand(b, line)
    op = Op(unit, dest, a, b)
    if unit == "mul":
        if sign != "*":
            raise AsmError(f"line {line}: multiplier slot needs '*'")
        if rest:
            if rest[0] != "acc" or len(rest) < 2 or rest[1] not in ACCUMULATORS:
                raise AsmError(f"line {line}: bad accumulate {' '.join(rest)!r}")
            op.acc = rest[1]
            op.age = parse_age(rest[2:], line)
    else:
        if sign not in "+-" or len(sign) != 1:
            raise AsmError(f"line {line}: adder slot needs '+' or '-'")
        op.subtract = sign == "-"
        if rest:
            if rest[0] != "nn":
                raise AsmError(f"line {line}: bad adder option {' '.join(rest)!r}")
            op.nn = True
            op.age = parse_age(rest[1:], line)
    if dest is None and op.acc is None and not op.nn:
        raise AsmError(f"line {line}: {unit} slot has no effect")
    return op


# One source line is one control word, its slots separated by ';':
#   mul [rD =] A * B [acc NAME age N]    add [rD =] A +|- B [nn age N]
#   fe x|y|z    fe seed rN    load j0..j2|i0.0..i1.2|param
#   drain sum|min LANE.ITEM    drain or    clear    last    nop
# Operands are r0..r31 or the names in SOURCES. The assembler puts the
# registers on the read ports, the seed register on port A.
def parse_word(text, line, lanes=None):
    lanes = LANES if lanes is None else lanes
    word = Word(line)
    for slot in text.split(";"):
        tokens = slot.split()
        if not tokens:
            raise AsmError(f"line {line}: empty slot")
        kind = tokens[0]
        if kind == "nop" and len(tokens) == 1:
            continue
        if kind in ("mul", "add"):
            if getattr(word, kind):
                raise AsmError(f"line {line}: two {kind} slots in one word")
            setattr(word, kind, parse_arith(kind, tokens[1:], line))
        elif kind == "fe":
            if word.fe or len(tokens) < 2 or tokens[1] not in FRONT_END:
                raise AsmError(f"line {line}: bad front-end slot")
            word.fe = tokens[1]
            if word.fe == "seed":
                if len(tokens) != 3:
                    raise AsmError(f"line {line}: seed needs one register")
                register_number(tokens[2], line)
                word.fe_reg = tokens[2]
            elif len(tokens) != 2:
                raise AsmError(f"line {line}: bad front-end slot")
        elif kind == "load":
            if word.load or len(tokens) != 2 or tokens[1] not in LOADS:
                raise AsmError(f"line {line}: bad load slot")
            word.load = tokens[1]
        elif kind == "drain":
            if word.drain or len(tokens) < 2 or tokens[1] not in DRAINS:
                raise AsmError(f"line {line}: bad drain slot")
            word.drain = tokens[1]
            if word.drain == "or":
                if len(tokens) != 2:
                    raise AsmError(f"line {line}: drain or takes no item")
            else:
                item = tokens[2].split(".") if len(tokens) == 3 else []
                if len(item) != 2 or not all(t.isdigit() for t in item):
                    raise AsmError(f"line {line}: drain needs LANE.ITEM")
                lane, index = int(item[0]), int(item[1])
                if lane >= lanes or index > 7:
                    raise AsmError(f"line {line}: drain item {tokens[2]} out of range")
                word.dsel = (lane << 3) | index
        elif kind == "clear" and len(tokens) == 1:
            word.clear = True
        elif kind == "last" and len(tokens) == 1:
            word.last = True
        else:
            raise AsmError(f"line {line}: cannot parse {slot.strip()!r}")

    if word.mul and word.mul.dest and word.add and word.add.dest:
        raise AsmError(f"line {line}: two write-backs in one word (one write port)")
    regs = word.registers()
    if len(regs) > 2:
        raise AsmError(f"line {line}: reads {len(regs)} registers, the file has two read ports")
    if word.fe_reg:
        word.ports = [word.fe_reg, None]
        for reg in regs:
            if reg != word.fe_reg:
                word.ports[1] = reg
    else:
        for i, reg in enumerate(regs):
            word.ports[i] = reg
    return word


class Program:
    def __init__(self):
        self.words = []
        self.loop_start = None
        self.loop_end = None
        self.loop_extra = None
        self.lanes = LANES

    @property
    def prologue(self):
        return self.words[:self.loop_start]

    @property
    def body(self):
        return self.words[self.loop_start:self.loop_end + 1]

    @property
    def epilogue(self):
        return self.words[self.loop_end + 1:]


def parse(text):
    program = Program()
    for number, raw in enumerate(text.splitlines(), start=1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        if line.startswith("."):
            tokens = line.split()
            if tokens[0] == ".loop" and len(tokens) == 1:
                if program.loop_start is not None:
                    raise AsmError(f"line {number}: second loop")
                program.loop_start = len(program.words)
            elif tokens[0] == ".end_loop" and len(tokens) == 1:
                if program.loop_start is None or program.loop_end is not None:
                    raise AsmError(f"line {number}: .end_loop without .loop")
                program.loop_end = len(program.words) - 1
            elif tokens[0] == ".loop_extra" and len(tokens) == 2 and tokens[1].isdigit():
                program.loop_extra = int(tokens[1])
            elif tokens[0] == ".lanes" and len(tokens) == 2 and tokens[1] in ("1", "2"):
                if program.words:
                    raise AsmError(f"line {number}: .lanes must come before the first word")
                program.lanes = int(tokens[1])
            else:
                raise AsmError(f"line {number}: unknown directive {line!r}")
            continue
        program.words.append(parse_word(line, number, program.lanes))

    if program.loop_start is None or program.loop_end is None:
        raise AsmError("the program has no .loop ... .end_loop")
    if program.loop_extra is None or program.loop_extra > 15:
        raise AsmError("the program needs .loop_extra N with N at most 15")
    if len(program.body) != BODY_WORDS:
        raise AsmError(f"the loop body has {len(program.body)} words, the kernel needs {BODY_WORDS}")
    if len(program.words) > PROGRAM_WORDS:
        raise AsmError(f"the program has {len(program.words)} words, the SRAM holds {PROGRAM_WORDS}")
    return program


# encoding

def source_code(operand, word):
    if operand in SOURCES:
        return SOURCES[operand]
    return word.ports.index(operand)


def encode_word(word):
    bits = 0
    if word.ports[0]:
        bits |= register_number(word.ports[0], word.line)
    if word.ports[1]:
        bits |= register_number(word.ports[1], word.line) << 5
    if word.mul:
        op = word.mul
        bits |= source_code(op.a, word) << 10
        bits |= source_code(op.b, word) << 14
        if op.dest:
            bits |= 1 << 27
            bits |= register_number(op.dest, word.line) << 28
        if op.acc:
            bits |= (ACCUMULATORS.index(op.acc) + 1) << 39
            bits |= op.age << 42
    if word.add:
        op = word.add
        bits |= source_code(op.a, word) << 18
        bits |= source_code(op.b, word) << 22
        if op.subtract:
            bits |= 1 << 26
        if op.dest:
            bits |= 1 << 33
            bits |= register_number(op.dest, word.line) << 34
        if op.nn:
            bits |= 1 << 44
            bits |= op.age << 45
    if word.fe:
        bits |= FRONT_END[word.fe] << 47
    if word.load:
        bits |= LOADS[word.load] << 50
    if word.drain:
        bits |= DRAINS[word.drain] << 54
        bits |= word.dsel << 56
    if word.clear:
        bits |= 1 << 60
    if word.last:
        bits |= 1 << 61
    return bits


def prog_value(program):
    loop_end = program.loop_end
    prog_end = len(program.words) - 1
    return program.loop_start | (loop_end << 8) | (prog_end << 16) | (program.loop_extra << 24)


# dataflow check

class Expressions:
    """Hash-consed expression trees; add and mul are commutative, x + (-0.0) is x."""

    def __init__(self):
        self.table = {}
        self.keys = []

    def make(self, *key):
        if key[0] in ("mul", "add"):
            a, b = key[1], key[2]
            if key[0] == "add":
                if b == self.make("-0.0"):
                    return a
                if a == self.make("-0.0"):
                    return b
            key = (key[0], min(a, b), max(a, b))
        if key not in self.table:
            self.table[key] = len(self.keys)
            self.keys.append(key)
        return self.table[key]

    def show(self, node, depth=3):
        key = self.keys[node]
        if len(key) == 1 or depth == 0:
            return key[0] if len(key) == 1 else "..."
        args = ", ".join(self.show(k, depth - 1) for k in key[1:])
        return f"{key[0]}({args})"


def reference(exprs):
    values = {leaf: exprs.make(leaf) for leaf in ("rx", "ry", "rz")}
    for name, op, a, b in INTERACTION:
        def leaf(operand):
            if operand in values:
                return values[operand]
            return exprs.make(operand)
        if op == "seed":
            values[name] = exprs.make("seed", leaf(a))
        elif op == "sub":
            values[name] = exprs.make("add", leaf(a), exprs.make("neg", leaf(b)))
        else:
            values[name] = exprs.make(op, leaf(a), leaf(b))
    expected = {ACCUMULATED[name]: values[name] for name in ACCUMULATED}
    return expected, values[NEAREST]


class Value:
    __slots__ = ("expr", "records")

    def __init__(self, expr, records):
        self.expr = expr
        self.records = records


UNDEFINED = Value(None, frozenset())


def combine(exprs, kind, a, b):
    if a.expr is None or b.expr is None:
        return UNDEFINED
    return Value(exprs.make(kind, a.expr, b.expr), a.records | b.records)


class Checker:
    """Walks two passes of the program word by word, in issue order, without bubbles.

    Every rule that decides what a word sees is checked so that the outcome does
    not depend on bubbles at a loop head, so one walk without bubbles stands for
    every bubble pattern.
    """

    def __init__(self, program, rounds=6):
        self.program = program
        self.rounds = rounds
        self.errors = []
        self.reported = set()
        self.exprs = Expressions()
        self.expected, self.nearest = reference(self.exprs)
        self.expected_by_expr = {e: name for name, e in self.expected.items()}

    def error(self, n, message):
        word = self.sequence[n][0]
        if (word.line, message) in self.reported:
            return
        self.reported.add((word.line, message))
        self.errors.append(f"line {word.line} ({self.sequence[n][1]}): {message}")

    def build_sequence(self):
        program = self.program
        iterations = self.rounds + program.loop_extra
        sequence = []
        for pass_number in range(2):
            for i, word in enumerate(program.prologue):
                sequence.append((word, f"pass {pass_number} prologue word {i}", pass_number, None))
            for k in range(iterations):
                for i, word in enumerate(program.body):
                    sequence.append((word, f"pass {pass_number} iteration {k} body word {i}", pass_number, k))
            for i, word in enumerate(program.epilogue):
                sequence.append((word, f"pass {pass_number} epilogue word {i}", pass_number, None))
        self.sequence = sequence

    def check_structure(self):
        program = self.program
        for words in (program.prologue, program.epilogue):
            for word in words:
                if word.load in ("j0", "j1", "j2"):
                    self.errors.append(f"line {word.line}: j-record load outside the loop body")
                if (word.mul and word.mul.acc) or (word.add and word.add.nn):
                    self.errors.append(f"line {word.line}: accumulator update outside the loop body")
        for word in program.body:
            if word.drain or word.clear:
                self.errors.append(f"line {word.line}: drain or clear inside the loop body")
            if word.load and not word.load.startswith("j"):
                self.errors.append(f"line {word.line}: only j-record loads belong in the loop body")
        loads = [w.load for w in program.body if w.load]
        for name in ("j0", "j1", "j2"):
            if loads.count(name) != 1:
                self.errors.append(f"the loop body loads j-record word {name[1]} {loads.count(name)} times, "
                                   f"it must read one record")
        for word in program.prologue:
            if word.drain:
                self.errors.append(f"line {word.line}: drain in the prologue")

        drains = [w for w in program.epilogue if w.drain]
        expected = []
        for lane in range(program.lanes):
            for item in range(8):
                expected.append(("sum" if item < 7 else "min", (lane << 3) | item))
        expected.append(("or", 0))
        got = [(w.drain, w.dsel if w.drain != "or" else 0) for w in drains]
        if got != expected:
            self.errors.append(f"the epilogue drains {got}, the result order needs {expected}")
        for w in program.words:
            if w.last and w is not (drains[-1] if drains else None):
                self.errors.append(f"line {w.line}: last belongs on the final drain only")
        if drains and not drains[-1].last:
            self.errors.append(f"line {drains[-1].line}: the final drain needs last")

    def run(self):
        self.check_structure()
        self.build_sequence()
        exprs = self.exprs

        regs = [UNDEFINED] * REGISTERS
        reg_writes = [-100] * REGISTERS
        fe_results = []
        staging = {"j0": None, "j1": None, "j2": None}
        loaded = set()
        history = ["skip"] * HISTORY
        in_flight = []
        last_update = -100
        updates = {}

        for n, (word, _, pass_number, k) in enumerate(self.sequence):
            # register reads
            read_values = {}
            for reg in word.registers():
                r = register_number(reg, word.line)
                distance = n - reg_writes[r]
                if 0 < distance < RF_DISTANCE:
                    self.error(n, f"reads {reg} {distance} words after its write-back was issued "
                                  f"(needs {RF_DISTANCE})")
                read_values[reg] = regs[r]

            def operand(name, n=n, word=word):
                if name in read_values:
                    return read_values[name]
                if name == "fe":
                    return self.front_end_value(n, fe_results)
                if name.startswith("j."):
                    field_word = "j1" if name in ("j.vx", "j.vy") else "j2"
                    record = staging[field_word]
                    if record is None:
                        return UNDEFINED
                    return Value(exprs.make(name), frozenset([record]))
                if name.startswith("i.") or name == "eps2":
                    needed = "param" if name == "eps2" else ("i0.1" if name != "i.vz" else "i0.2")
                    lane1 = "param" if name == "eps2" or self.program.lanes == 1 else needed.replace("i0", "i1")
                    if needed not in loaded or lane1 not in loaded:
                        self.error(n, f"reads {name} before it is loaded")
                    return Value(exprs.make(name), frozenset())
                return Value(exprs.make(name), frozenset())

            results = {}
            for op in (word.mul, word.add):
                if not op:
                    continue
                a = operand(op.a)
                b = operand(op.b)
                if op.unit == "mul":
                    value = combine(exprs, "mul", a, b)
                elif op.subtract:
                    if b.expr is None:
                        value = UNDEFINED
                    else:
                        value = combine(exprs, "add", a, Value(exprs.make("neg", b.expr), b.records))
                else:
                    value = combine(exprs, "add", a, b)
                results[op.unit] = value
                if op.acc or op.nn:
                    self.check_update(n, op, value, history, pass_number, updates)
                    last_update = n
                in_flight.append((n, 8 if (op.acc or op.nn) else RF_DISTANCE))

            # front end reads its inputs in the issue word
            if word.fe:
                if word.fe == "seed":
                    source = read_values[word.fe_reg]
                    value = UNDEFINED
                    if source.expr is not None:
                        value = Value(exprs.make("seed", source.expr), source.records)
                else:
                    field_word = "j1" if word.fe == "z" else "j0"
                    record = staging[field_word]
                    lane_word = "i0.1" if word.fe == "z" else "i0.0"
                    other_lane = lane_word if self.program.lanes == 1 else lane_word.replace("i0", "i1")
                    if lane_word not in loaded or other_lane not in loaded:
                        self.error(n, f"front end {word.fe} before the i-position is loaded")
                    if record is None:
                        value = UNDEFINED
                    else:
                        value = Value(exprs.make(FRONT_END_LEAVES[word.fe]), frozenset([record]))
                fe_results.append((n, value))
                in_flight.append((n, FE_DISTANCE))

            # write-backs, seen in issue order because close reads are refused above
            for op in (word.mul, word.add):
                if op and op.dest:
                    r = register_number(op.dest, word.line)
                    regs[r] = results[op.unit]
                    reg_writes[r] = n

            if word.load:
                if word.load in staging:
                    staging[word.load] = (pass_number, k)
                    if word.load == "j2":
                        history = history[1:] + [(pass_number, k)]
                else:
                    loaded.add(word.load)
                in_flight.append((n, 1))

            if word.drain:
                if n - last_update < ACC_TO_DRAIN:
                    self.error(n, f"drain {n - last_update} words after an accumulator update "
                                  f"(needs {ACC_TO_DRAIN})")
                in_flight.append((n, DRAIN_LATENCY))

            if word.clear:
                busy = [m for m, length in in_flight if m < n and m + length > n]
                if busy:
                    self.error(n, f"clear while the op of line {self.sequence[busy[0]][0].line} is in flight")
                history = ["skip"] * HISTORY
            in_flight = [(m, length) for m, length in in_flight if m + length > n]

        self.check_complete(updates)
        return self.errors

    def front_end_value(self, n, fe_results):
        # Source 2 must read the result of the latest front-end op, landed.
        # Reading an older result while a newer op is in flight would depend
        # on bubbles whenever a loop head falls in between, so it is refused.
        if not fe_results:
            self.error(n, "reads the front end before any front-end op")
            return UNDEFINED
        m, value = fe_results[-1]
        if n - m < FE_DISTANCE:
            self.error(n, f"reads the front-end result {n - m} words after the front-end op "
                          f"of line {self.sequence[m][0].line} (needs {FE_DISTANCE})")
        return value

    def check_update(self, n, op, value, history, pass_number, updates):
        entry = history[HISTORY - 1 - op.age]
        target = op.acc if op.acc else "nn"
        expected = self.nearest if op.nn else self.expected[op.acc]

        def owners(records):
            found = []
            for record in sorted(records):
                if record in history:
                    found.append(str(HISTORY - 1 - history.index(record)))
                else:
                    found.append("beyond the history")
            if len(found) > 1:
                return "mix records of ages " + ", ".join(found)
            if found[0].isdigit():
                return "are of the record of age " + found[0]
            return "are of a record beyond the history"

        if entry == "skip":
            real = [rec for rec in value.records if rec[0] == pass_number]
            if value.expr is not None and real:
                self.error(n, f"{target} update has age {op.age}, which points at a cleared history "
                              f"entry, but its operands {owners(real)}")
            return
        if value.expr is None:
            self.error(n, f"{target} update of a loaded record from an undefined value")
            return
        if value.records != frozenset([entry]):
            self.error(n, f"{target} update has age {op.age}, but its operands {owners(value.records)}")
            return
        if value.expr != expected:
            name = self.expected_by_expr.get(value.expr, self.exprs.show(value.expr))
            self.error(n, f"{target} receives {name} instead of its own product")
            return
        key = (entry, target)
        updates[key] = updates.get(key, 0) + 1

    def check_complete(self, updates):
        for pass_number in range(2):
            for k in range(self.rounds):
                for target in ACCUMULATORS + ("nn",):
                    count = updates.get(((pass_number, k), target), 0)
                    if count != 1:
                        self.errors.append(
                            f"pass {pass_number} record {k}: {target} is updated {count} times "
                            f"(loop_extra {self.program.loop_extra})")
                        return


def check(program):
    errors = Checker(program).run()
    if errors:
        more = f"\n... {len(errors) - 20} more" if len(errors) > 20 else ""
        raise AsmError("\n".join(errors[:20]) + more)


def assemble(text):
    program = parse(text)
    check(program)
    return program


def register_count(program):
    used = set()
    for word in program.words:
        for op in (word.mul, word.add):
            if op and op.dest:
                used.add(op.dest)
    return len(used)


def write_outputs(program, source_name, hex_path, prog_path):
    notice = f"// Generated by model/asm.py from {source_name}; do not edit."
    lines = [notice]
    for a in range(PROGRAM_WORDS):
        word = encode_word(program.words[a]) if a < len(program.words) else 0
        lines.append(f"{word:016x}")
    with open(hex_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    prog = prog_value(program)
    with open(prog_path, "w") as handle:
        handle.write(notice + "\n")
        handle.write(f"// loop_start {program.loop_start}, loop_end {program.loop_end}, "
                     f"prog_end {len(program.words) - 1}, loop_extra {program.loop_extra}\n")
        handle.write(f"{prog:08x}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("--check", action="store_true", help="check only, write nothing")
    args = parser.parse_args(argv)

    with open(args.source) as handle:
        text = handle.read()
    try:
        program = assemble(text)
    except AsmError as error:
        print(f"{args.source}: rejected\n{error}", file=sys.stderr)
        return 1

    print(f"{args.source}: {program.lanes} lane(s), {len(program.words)} words, body {len(program.body)}, "
          f"loop_extra {program.loop_extra}, {register_count(program)} registers, "
          f"PROG {prog_value(program):08x}")
    if not args.check:
        base = os.path.splitext(args.source)[0]
        source_name = os.path.relpath(args.source, os.path.join(os.path.dirname(__file__), ".."))
        write_outputs(program, source_name, base + ".hex", base + ".prog")
    return 0


if __name__ == "__main__":
    sys.exit(main())
