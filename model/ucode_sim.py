"""Cycle-level executor of the tile microcode, for testing the kernel schedule only."""

# This is not a reference. Results are compared with forcepipe_model, which
# computes from the equations and never runs microcode.

try:
    from model import fp32
    from model import forcepipe_model as fm
except ImportError:
    import fp32
    import forcepipe_model as fm

MASK64 = (1 << 64) - 1
CONSTANTS = {11: fp32.HALF, 12: fp32.ONE_HALF, 13: fp32.THREE, 14: fp32.MINUS_ZERO, 15: fp32.ONE}
LANE_LOADS = {4: (0, 0), 5: (0, 1), 6: (0, 2), 12: (1, 0), 13: (1, 1), 14: (1, 2)}


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


class Control:
    """Fields of one control word."""

    def __init__(self, bits):
        self.bits = bits
        self.ra = field(bits, 0, 5)
        self.rb = field(bits, 5, 5)
        self.mul_a = field(bits, 10, 4)
        self.mul_b = field(bits, 14, 4)
        self.add_a = field(bits, 18, 4)
        self.add_b = field(bits, 22, 4)
        self.add_sub = field(bits, 26, 1)
        self.mul_we = field(bits, 27, 1)
        self.mul_wa = field(bits, 28, 5)
        self.add_we = field(bits, 33, 1)
        self.add_wa = field(bits, 34, 5)
        self.acc = field(bits, 39, 3)
        self.acc_age = field(bits, 42, 2)
        self.nn = field(bits, 44, 1)
        self.nn_age = field(bits, 45, 2)
        self.fe = field(bits, 47, 3)
        self.load = field(bits, 50, 4)
        self.drain = field(bits, 54, 2)
        self.dsel = field(bits, 56, 4)
        self.clear = field(bits, 60, 1)
        self.last = field(bits, 61, 1)


class Lane:
    def __init__(self):
        self.regs = [0] * 32
        self.iwords = [0, 0, 0]
        self.fe_result = 0
        self.acc = [0] * 7
        self.flags = [False] * 7
        self.nn = fm.NN_INITIAL

    def ipart(self):
        return fm.unpack_record(self.iwords)


class Tile:
    def __init__(self, lanes=fm.LANES):
        self.lanes = [Lane() for _ in range(lanes)]
        self.staging = [0, 0, 0]
        self.param = 0
        self.history = [None] * 4
        self.cycle = 0
        self.pending = {}
        self.psum = {}
        self.decoded = {}

    def later(self, delay, action):
        self.pending.setdefault(self.cycle + delay, []).append(action)

    def scales(self):
        return fm.scale_list((field(self.param, 32, 8), field(self.param, 40, 8), field(self.param, 48, 8)))

    def operand(self, lane, source, port_a, port_b):
        if source == 0:
            return port_a
        if source == 1:
            return port_b
        if source == 2:
            return lane.fe_result
        if source == 3:
            return field(self.staging[1], 64, 32)
        if source == 4:
            return field(self.staging[1], 96, 32)
        if source == 5:
            return field(self.staging[2], 0, 32)
        if source == 6:
            return field(self.staging[2], 32, 32)
        if source in (7, 8, 9):
            ip = lane.ipart()
            return ip[("vx", "vy", "vz")[source - 7]]
        if source == 10:
            return field(self.param, 0, 32)
        return CONSTANTS[source]

    def entry(self, lane, age):
        pushed = self.history[3 - age]
        if pushed is None:
            return True, 0
        null, index = pushed
        return bool(null) or index == lane.ipart()["index"], index

    def step(self, bits, jword=0):
        """One cycle with control word bits at the ucode port."""
        for action in self.pending.pop(self.cycle, []):
            action()
        c = self.decoded.get(bits)
        if c is None:
            c = self.decoded[bits] = Control(bits)

        if c.clear:
            for lane in self.lanes:
                lane.acc = [0] * 7
                lane.flags = [False] * 7
                lane.nn = fm.NN_INITIAL
            self.history = [None] * 4

        scales = self.scales()
        for lane in self.lanes:
            self.lane_step(c, lane, scales)

        if c.drain:
            self.drain(c)

        # loads are seen from the next word
        if c.load in (1, 2, 3):
            self.staging[c.load - 1] = jword
            if c.load == 3:
                self.history = self.history[1:] + [(jword >> 127, field(jword, 64, 32))]
        elif c.load in LANE_LOADS:
            lane_number, w = LANE_LOADS[c.load]
            if lane_number < len(self.lanes):
                self.lanes[lane_number].iwords[w] = jword
        elif c.load == 7:
            self.param = jword
        self.cycle += 1

    def lane_step(self, c, lane, scales):
        port_a = lane.regs[c.ra]
        port_b = lane.regs[c.rb]

        if c.mul_we or c.acc:
            a = self.operand(lane, c.mul_a, port_a, port_b)
            b = self.operand(lane, c.mul_b, port_a, port_b)
            product = fp32.fmul(a, b)
            if c.mul_we:
                self.later(6, lambda r=c.mul_wa, v=product, ln=lane: ln.regs.__setitem__(r, v))
            if c.acc:
                skip, _ = self.entry(lane, c.acc_age)
                if not skip:
                    self.later(8, lambda a=c.acc - 1, p=product, ln=lane: self.accumulate(ln, a, p, scales))

        if c.add_we or c.nn:
            a = self.operand(lane, c.add_a, port_a, port_b)
            b = self.operand(lane, c.add_b, port_a, port_b)
            total = fp32.fsub(a, b) if c.add_sub else fp32.fadd(a, b)
            if c.add_we:
                self.later(6, lambda r=c.add_wa, v=total, ln=lane: ln.regs.__setitem__(r, v))
            if c.nn:
                skip, index = self.entry(lane, c.nn_age)
                if not skip:
                    word = (total << 32) | index
                    self.later(8, lambda w=word, ln=lane: setattr(ln, "nn", min(ln.nn, w)))

        if c.fe in (1, 2, 3):
            ip = lane.ipart()
            if c.fe == 1:
                d = field(self.staging[0], 0, 64) - ip["x"]
            elif c.fe == 2:
                d = field(self.staging[0], 64, 64) - ip["y"]
            else:
                d = field(self.staging[1], 0, 64) - ip["z"]
            value = fp32.cvt_pos(d)
            self.later(4, lambda v=value, ln=lane: setattr(ln, "fe_result", v))
        elif c.fe == 4:
            value = fp32.seed(port_a)
            self.later(4, lambda v=value, ln=lane: setattr(ln, "fe_result", v))

    @staticmethod
    def accumulate(lane, a, product, scales):
        value, flag = fp32.to_fixed(product, scales[a // 3])
        lane.acc[a], clamped = fp32.acc_add(lane.acc[a], value)
        lane.flags[a] = lane.flags[a] or flag or clamped

    def drain(self, c):
        if c.drain == 3:
            word = 0
            for number, lane in enumerate(self.lanes):
                for a in range(7):
                    if lane.flags[a]:
                        word |= 1 << (number * 8 + a)
        elif (c.dsel >> 3) >= len(self.lanes):
            # an absent lane drains its cleared state, as the RTL ties it off
            word = fm.NN_INITIAL if c.dsel & 7 == 7 else 0
        else:
            lane = self.lanes[c.dsel >> 3]
            item = c.dsel & 7
            word = lane.nn if item == 7 else lane.acc[item] & MASK64
        self.psum[self.cycle + 3] = (c.drain, c.dsel, c.last, word)


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                words.append(int(line, 16))
    return words


def read_prog(path):
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                prog = int(line, 16)
    return {
        "loop_start": prog & 0xFF,
        "loop_end": (prog >> 8) & 0xFF,
        "prog_end": (prog >> 16) & 0xFF,
        "loop_extra": (prog >> 24) & 0xF,
    }


def sequence(image, prog, rounds, bubbles):
    """Control words of one pass with bubbles before every iteration and the epilogue.

    Yields (word, k) with k the iteration of a body word, None elsewhere.
    """
    for a in range(prog["loop_start"]):
        yield image[a], None
    for k in range(rounds + prog["loop_extra"]):
        for _ in range(bubbles()):
            yield 0, None
        for a in range(prog["loop_start"], prog["loop_end"] + 1):
            yield image[a], k
    for _ in range(bubbles()):
        yield 0, None
    for a in range(prog["loop_end"] + 1, prog["prog_end"] + 1):
        yield image[a], None


def run_pass(image, prog, iparts, jrecs, eps2, scales, lanes=fm.LANES, bubbles=None, tiles=None):
    """Result words of one pass, reduced across the tiles like the top does."""
    bubbles = bubbles or (lambda: 0)
    records = fm.pad_records(jrecs)
    rounds = len(records) // fm.TILES
    ipart_words = [fm.pack_record(ip) for ip in iparts]
    param = fm.param_word(eps2, scales)
    null_words = fm.pack_record(fm.null_record())
    tiles = tiles or [Tile(lanes) for _ in range(fm.TILES)]

    for bits, k in list(sequence(image, prog, rounds, bubbles)):
        load = field(bits, 50, 4)
        for t, tile in enumerate(tiles):
            jword = 0
            if load in (1, 2, 3):
                r = k * fm.TILES + t
                words = fm.pack_record(records[r]) if k < rounds else null_words
                jword = words[load - 1]
            elif load in LANE_LOADS:
                lane_number, w = LANE_LOADS[load]
                if lane_number < lanes:
                    jword = ipart_words[lane_number][w]
            elif load == 7:
                jword = param
            tile.step(bits, jword)
    for _ in range(8):
        for tile in tiles:
            tile.step(0)
    return reduce(tiles, lanes)


def reduce(tiles, lanes):
    results = []
    east_flags = 0
    for cycle in sorted(tiles[0].psum):
        function, dsel, _, _ = tiles[0].psum[cycle]
        words = [tile.psum[cycle][3] for tile in tiles]
        if function == 1:
            total = sum(w - (1 << 64) if w >> 63 else w for w in words)
            value, clamped = fp32.clamp64(total)
            if clamped and (dsel & 7) < 7:
                east_flags |= 1 << (32 + (dsel >> 3) * 8 + (dsel & 7))
            results.append(value & MASK64)
        elif function == 2:
            results.append(min(words))
        else:
            value = 0
            for w in words:
                value |= w
            results.append(value | east_flags)
            east_flags = 0
    for tile in tiles:
        tile.psum.clear()
    return results


def random_bubbles(rng, often=0.5, most=6):
    def draw():
        if rng.random() >= often:
            return 0
        if rng.random() < 0.1:
            return rng.randint(20, 60)
        return rng.randint(1, most)
    return draw

