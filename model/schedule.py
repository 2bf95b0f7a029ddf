#!/usr/bin/env python3
"""Modulo scheduler that writes the tile kernel source from the interaction dataflow."""

import argparse
import os
import random
import sys

try:
    from model import asm
except ImportError:
    import asm

II = asm.BODY_WORDS
NEG_ZERO = "-0.0"

# The nearest-neighbour update rides on a move of r2, because r2 is ready
# before the record's word 2 (which carries the index) has been loaded.
NEAREST_MOVE = "r2_nn"

# Values needed for more than one interval are carried by exact moves
# (x + -0.0) into fresh registers, and each consumer names the copy it reads.
# A front-end result is read from source 2 by its square and its first move.
# The position converted last (x) keeps its front-end result until the seed is
# issued, so its first move can wait and one copy carries it to bx. The y and z
# results are moved early and need two copies. The mass is moved because word 2
# must be loaded within the interval of word 0, too early for mr. dvz comes from
# word 2, loaded late, so it lasts without a copy.
OPERAND_OVERRIDES = {
    ("x2", "rx"): ("fe", "fe_x"),
    ("y2", "ry"): ("fe", "fe_y"),
    ("z2", "rz"): ("fe", "fe_z"),
    ("p1", "rx"): ("reg", "rx_m"),
    ("p2", "ry"): ("reg", "ry_m"),
    ("p3", "rz"): ("reg", "rz_c"),
    ("ax", "rx"): ("reg", "rx_c"),
    ("ay", "ry"): ("reg", "ry_d"),
    ("az", "rz"): ("reg", "rz_d"),
    ("bx", "rx"): ("reg", "rx_c"),
    ("by", "ry"): ("reg", "ry_d"),
    ("bz", "rz"): ("reg", "rz_d"),
    ("t1", "y0"): ("fe", "fe_seed"),
    ("y1", "y0"): ("reg", "y0_m"),
    ("mr", "j.m"): ("reg", "m_m"),
    ("cx", "dvx"): ("reg", "dvx_c"),
    ("cy", "dvy"): ("reg", "dvy_c"),
}
MOVES = [
    ("rx_m", ("fe", "fe_x")),
    ("ry_m", ("fe", "fe_y")),
    ("rz_m", ("fe", "fe_z")),
    ("y0_m", ("fe", "fe_seed")),
    ("m_m", ("stage", "ld_j2", "j.m")),
    ("rx_c", ("reg", "rx_m")),
    ("ry_c", ("reg", "ry_m")),
    ("ry_d", ("reg", "ry_c")),
    ("rz_c", ("reg", "rz_m")),
    ("rz_d", ("reg", "rz_c")),
    ("dvx_c", ("reg", "dvx")),
    ("dvy_c", ("reg", "dvy")),
    (NEAREST_MOVE, ("reg", asm.NEAREST)),
]
STAGING_WORD = {"j.vx": "j1", "j.vy": "j1", "j.vz": "j2", "j.m": "j2"}
ACC_OF = asm.ACCUMULATED


class Node:
    def __init__(self, name, kind, operands=(), subtract=False):
        self.name = name
        self.kind = kind
        self.operands = list(operands)
        self.subtract = subtract
        self.acc = ACC_OF.get(name)
        self.nn = name == NEAREST_MOVE
        # accumulate-only products and the nearest-neighbour move need no write-back
        self.wb = kind in ("mul", "add") and not (self.acc and name != "mr") and not self.nn

    def reg_reads(self):
        return [operand[1] for operand in self.operands if operand[0] == "reg"]


def build_graph():
    nodes = {}
    for word in ("j0", "j1", "j2"):
        nodes["ld_" + word] = Node("ld_" + word, "load")
    nodes["fe_x"] = Node("fe_x", "fe", [("stage", "ld_j0")])
    nodes["fe_y"] = Node("fe_y", "fe", [("stage", "ld_j0")])
    nodes["fe_z"] = Node("fe_z", "fe", [("stage", "ld_j1")])

    for name, op, a, b in asm.INTERACTION:
        operands = []
        for operand in (a, b):
            if operand is None:
                continue
            if (name, operand) in OPERAND_OVERRIDES:
                operands.append(OPERAND_OVERRIDES[(name, operand)])
            elif operand in STAGING_WORD:
                operands.append(("stage", "ld_" + STAGING_WORD[operand], operand))
            elif operand in asm.SOURCES:
                operands.append(("fixed", operand))
            else:
                operands.append(("reg", operand))
        if op == "seed":
            nodes["fe_seed"] = Node("fe_seed", "fe", operands)
        else:
            unit = "mul" if op == "mul" else "add"
            nodes[name] = Node(name, unit, operands, subtract=op == "sub")

    for name, source in MOVES:
        nodes[name] = Node(name, "add", [source, ("fixed", NEG_ZERO)])
    return nodes


def constraints(nodes):
    """Difference constraints (a, b, low, high): low <= t[b] - t[a] <= high."""
    edges = []
    for node in nodes.values():
        for operand in node.operands:
            kind, ref = operand[0], operand[1]
            if kind == "reg":
                edges.append((ref, node.name, asm.RF_DISTANCE, II))
            elif kind == "fe":
                edges.append((ref, node.name, asm.FE_DISTANCE, II - 1))
            elif kind == "stage":
                edges.append((ref, node.name, 1, II))
        if node.nn:
            edges.append(("ld_j2", node.name, 1, None))
    return edges


class Problem:
    def __init__(self, nodes, horizon):
        self.nodes = nodes
        self.names = ["origin"] + list(nodes)
        self.index = {name: i for i, name in enumerate(self.names)}
        size = len(self.names)
        low = float("-inf")
        dist = [[low] * size for _ in range(size)]
        for i in range(size):
            dist[i][i] = 0

        def bound(a, b, value):
            i, j = self.index[a], self.index[b]
            dist[i][j] = max(dist[i][j], value)

        for a, b, lo, hi in constraints(nodes):
            bound(a, b, lo)
            if hi is not None:
                bound(b, a, -hi)
        for name, node in nodes.items():
            bound("origin", name, 0)
            bound(name, "origin", -(II - 1) if node.kind == "load" else -horizon)
        bound("origin", "ld_j0", 0)
        bound("ld_j0", "origin", 0)

        # longest paths
        for k in range(size):
            dk = dist[k]
            for i in range(size):
                dik = dist[i][k]
                if dik == low:
                    continue
                di = dist[i]
                for j in range(size):
                    v = dik + dk[j]
                    if v > di[j]:
                        di[j] = v
        for i in range(size):
            if dist[i][i] > 0:
                raise ValueError("the dataflow constraints contradict each other")
        self.dist = dist

        self.readers = {name: [] for name in nodes}
        for node in nodes.values():
            for operand in node.operands:
                if operand[0] in ("reg", "fe"):
                    self.readers[operand[1]].append(node.name)


class Slots:
    """Modulo reservation table of one interval."""

    def __init__(self):
        self.unit = {}
        self.wb = set()
        self.reads = {}
        self.fe_ops = {}

    def fits(self, node, t):
        s = t % II
        unit = "load" if node.kind == "load" else node.kind
        if (unit, s) in self.unit:
            return False
        if node.wb and s in self.wb:
            return False
        reads = set(node.reg_reads())
        if reads:
            present = self.reads.get(s, {})
            if len(set(present) | reads) > 2:
                return False
        return True

    def place(self, node, t):
        s = t % II
        unit = "load" if node.kind == "load" else node.kind
        self.unit[(unit, s)] = node.name
        if node.wb:
            self.wb.add(s)
        for value in node.reg_reads():
            self.reads.setdefault(s, {}).setdefault(value, 0)
            self.reads[s][value] += 1
        if node.kind == "fe":
            self.fe_ops[s] = node.name

    def remove(self, node, t):
        s = t % II
        unit = "load" if node.kind == "load" else node.kind
        del self.unit[(unit, s)]
        if node.wb:
            self.wb.discard(s)
        for value in node.reg_reads():
            self.reads[s][value] -= 1
            if not self.reads[s][value]:
                del self.reads[s][value]
        if node.kind == "fe":
            del self.fe_ops[s]


def fe_windows_ok(problem, times, slots, node, t):
    """No other front-end op may issue between an FE op and a reader of its result."""
    pairs = []
    if node.kind == "fe":
        for reader in problem.readers[node.name]:
            if reader in times:
                pairs.append((t, times[reader]))
    for kind, ref in [(o[0], o[1]) for o in node.operands]:
        if kind == "fe" and ref in times:
            pairs.append((times[ref], t))
    for f, r in pairs:
        for gap in range(1, r - f):
            if (f + gap) % II in slots.fe_ops:
                return False
    if node.kind == "fe":
        s = t % II
        for name, tf in times.items():
            if problem.nodes[name].kind != "fe":
                continue
            for reader in problem.readers[name]:
                if reader in times:
                    span = times[reader] - tf
                    if 1 <= (s - tf) % II <= span - 1:
                        return False
    return True


class Search:
    """Depth-first search that always places the op with the fewest feasible
    times next (ties go to the earlier op of the priority order)."""

    def __init__(self, problem, priority, late, budget, rng=None):
        self.problem = problem
        self.priority = {name: i for i, name in enumerate(priority)}
        self.late = late
        self.budget = budget
        self.rng = rng
        self.steps = 0
        self.times = {}
        self.slots = Slots()
        size = len(problem.names)
        self.lo = [problem.dist[0][u] for u in range(size)]
        self.hi = [-problem.dist[u][0] for u in range(size)]

    def assign(self, name, t):
        p = self.problem
        u = p.index[name]
        saved = (list(self.lo), list(self.hi))
        du = p.dist[u]
        for v in range(1, len(p.names)):
            if p.names[v] in self.times or v == u:
                continue
            low = t + du[v]
            if low > self.lo[v]:
                self.lo[v] = low
            high = t - p.dist[v][u]
            if high < self.hi[v]:
                self.hi[v] = high
            if self.lo[v] > self.hi[v]:
                self.lo, self.hi = saved
                return None
        self.times[name] = t
        return saved

    def feasible(self, name, limit):
        node = self.problem.nodes[name]
        u = self.problem.index[name]
        lo, hi = self.lo[u], self.hi[u]
        candidates = range(hi, lo - 1, -1) if name in self.late else range(lo, hi + 1)
        found = []
        for t in candidates:
            if self.slots.fits(node, t) and fe_windows_ok(self.problem, self.times, self.slots, node, t):
                found.append(t)
                if len(found) >= limit:
                    break
        return found

    def pick(self):
        best = None
        for name in self.priority:
            if name in self.times:
                continue
            found = self.feasible(name, 6)
            key = (len(found), self.priority[name])
            if best is None or key < best[0]:
                best = (key, name, found)
                if not found:
                    break
        return best[1], best[2]

    def solve(self):
        if len(self.times) == len(self.priority):
            return True
        self.steps += 1
        if self.steps > self.budget:
            return False
        name, found = self.pick()
        if len(found) == 6:
            found = self.feasible(name, 200)
        if self.rng and len(found) > 1 and self.rng.random() < 0.2:
            i = self.rng.randrange(min(3, len(found)))
            found.insert(0, found.pop(i))
        node = self.problem.nodes[name]
        for t in found:
            saved = self.assign(name, t)
            if saved is None:
                continue
            self.slots.place(node, t)
            if self.solve():
                return True
            self.slots.remove(node, t)
            del self.times[name]
            self.lo, self.hi = saved
            if self.steps > self.budget:
                return False
        return False


def allocate_registers(nodes, times):
    """Circular-arc colouring of value lifetimes (issue of the write, last read]."""
    arcs = []
    for name, node in nodes.items():
        if not node.wb:
            continue
        readers = [n for n, other in nodes.items() if ("reg", name) in [(o[0], o[1]) for o in other.operands]]
        if node.kind == "add" or node.kind == "mul":
            last = max(times[r] for r in readers) if readers else times[name] + asm.RF_DISTANCE
            arcs.append((times[name], last, name))
    arcs.sort(key=lambda arc: (-(arc[1] - arc[0]), arc[0]))

    def slots_of(start, end):
        return {t % II for t in range(start + 1, end + 1)}

    busy = [set() for _ in range(asm.REGISTERS)]
    register = {}
    for start, end, name in arcs:
        need = slots_of(start, end)
        for r in range(asm.REGISTERS):
            if not (busy[r] & need):
                busy[r] |= need
                register[name] = r
                break
        else:
            return None
    return register


CHAIN = (
    "fe_y", "y2", "ry_m", "fe_z", "z2", "rz_m", "fe_x", "x2",
    "s1", "r2", "r2e", "h", "fe_seed", "t1", "y0_m", "t2", "t3", "y1",
    "u1", "u2", "u3", "rinv", "rinv2", "mr", "mr3", "a1", "alpha",
    "bx", "by", "bz", "cx", "cy", "cz", "jx", "jy", "jz",
)


def search_order(nodes, problem, late):
    """The critical chain first, then the other ops by earliest time, the ops
    placed as late as possible last."""
    earliest = {n: problem.dist[0][problem.index[n]] for n in nodes}
    rest = sorted((n for n in nodes if n not in CHAIN),
                  key=lambda n: (n in late, earliest[n]))
    return list(CHAIN) + rest


def find_schedule(budget=3000, restarts=40, verbose=False):
    nodes = build_graph()
    copies = {name for name, _ in MOVES if name[-2:] in ("_c", "_d")} | {NEAREST_MOVE}
    late = copies | {"dvx", "dvy", "dvz", "ld_j2", "rx_m", "m_m"}

    # any length up to three intervals keeps loop_extra at 2, so start with the loosest
    horizon = 3 * II - 1
    while horizon >= 2 * II:
        try:
            problem = Problem(nodes, horizon)
        except ValueError:
            break
        priority = search_order(nodes, problem, late)
        for attempt in range(restarts):
            rng = random.Random(attempt) if attempt else None
            search = Search(problem, priority, late, budget, rng)
            found = search.solve()
            if verbose:
                print(f"horizon {horizon} attempt {attempt}: {'found' if found else 'none'} "
                      f"after {search.steps} steps", file=sys.stderr)
            if found:
                registers = allocate_registers(nodes, search.times)
                if registers is not None:
                    return nodes, search.times, registers
        horizon -= 8
    raise RuntimeError("no schedule found")


def operand_text(nodes, times, registers, operand):
    kind, ref = operand[0], operand[1]
    if kind == "reg":
        return f"r{registers[ref]}"
    if kind == "fe":
        return "fe"
    if kind == "stage":
        return operand[2]
    return ref


def emit(nodes, times, registers, lanes=None):
    lanes = asm.LANES if lanes is None else lanes
    load_j2 = times["ld_j2"]
    last = max(times[name] for name, node in nodes.items() if node.acc or node.nn)
    loop_extra = last // II

    body = [[] for _ in range(II)]
    notes = [[] for _ in range(II)]
    for name, t in sorted(times.items(), key=lambda item: item[1]):
        node = nodes[name]
        s = t % II
        stage = t // II
        if node.kind == "load":
            body[s].append(f"load {name[3:]}")
        elif node.kind == "fe":
            if name == "fe_seed":
                body[s].append(f"fe seed r{registers[node.operands[0][1]]}")
            else:
                body[s].append(f"fe {name[3:]}")
        else:
            a = operand_text(nodes, times, registers, node.operands[0])
            b = operand_text(nodes, times, registers, node.operands[1])
            dest = f"r{registers[name]} = " if node.wb else ""
            if node.kind == "mul":
                text = f"mul {dest}{a} * {b}"
            else:
                text = f"add {dest}{a} {'-' if node.subtract else '+'} {b}"
            if node.acc or node.nn:
                age = (t - load_j2 - 1) // II
                text += f" acc {node.acc} age {age}" if node.acc else f" nn age {age}"
            body[s].append(text)
        notes[s].append(f"{name}/{stage}" if stage else name)

    epilogue_gap = max(0, max(t % II for name, t in times.items()
                              if nodes[name].acc or nodes[name].nn) + asm.ACC_TO_DRAIN - II)

    lines = [
        "# Generated by model/schedule.py from the interaction dataflow; do not edit.",
        f".loop_extra {loop_extra}",
    ]
    # the one-lane image is the released block's, whose source has no .lanes line
    if lanes != 1:
        lines.append(f".lanes {lanes}")
    lines += ["", "# i-particles and parameters"]
    lane_loads = [f"i{lane}.{word}" for lane in range(lanes) for word in range(3)]
    for load in lane_loads + ["param"]:
        lines.append(f"load {load}")
    lines.append("clear")
    lines.append("")
    lines.append("# body, one record per lane; a note value/k belongs to the record of k iterations back")
    lines.append(".loop")
    width = max(len(" ; ".join(slot)) for slot in body)
    for s in range(II):
        text = " ; ".join(body[s]) if body[s] else "nop"
        lines.append(f"{text:<{width}}  # {s:2d} {' '.join(notes[s])}")
    lines.append(".end_loop")
    lines.append("")
    lines.append("# drain")
    for _ in range(epilogue_gap):
        lines.append("nop")
    for lane in range(lanes):
        for item in range(8):
            lines.append(f"drain {'sum' if item < 7 else 'min'} {lane}.{item}")
    lines.append("drain or ; last")
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, choices=(1, 2), default=1)
    parser.add_argument("-o", "--output", help="default: microcode/kernel.s, or kernel_dual.s at two lanes")
    args = parser.parse_args(argv)
    if args.output is None:
        name = "kernel.s" if args.lanes == 1 else "kernel_dual.s"
        args.output = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                    "..", "microcode", name))

    nodes, times, registers = find_schedule()
    text = emit(nodes, times, registers, args.lanes)
    with open(args.output, "w") as handle:
        handle.write(text)
    asm.assemble(text)
    print(f"{args.output}: interaction spans {max(times.values()) + 1} words, "
          f"{len(set(registers.values()))} registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
