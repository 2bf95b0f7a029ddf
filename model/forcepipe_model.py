"""Reference model of one pass of the block, computed from the interaction equations."""

try:
    from model import fp32
except ImportError:
    import fp32

TILES = 8

# Lanes per tile, the tile's LANES parameter
LANES = 1
ITEMS = 8
ACCUMULATORS = 7
NN_INITIAL = (1 << 64) - 1
MASK64 = (1 << 64) - 1

ACC_NAMES = ("ax", "ay", "az", "jx", "jy", "jz", "pot")


# records and words

def null_record():
    return {"x": 0, "y": 0, "z": 0, "vx": 0, "vy": 0, "vz": 0, "m": 0, "index": 0, "null": 1}


def pack_record(rec):
    """The three 128-bit words of a j-record or an i-particle."""
    x = rec["x"] & MASK64
    y = rec["y"] & MASK64
    z = rec["z"] & MASK64
    word0 = x | (y << 64)
    word1 = z | ((rec["vx"] & 0xFFFFFFFF) << 64) | ((rec["vy"] & 0xFFFFFFFF) << 96)
    word2 = (rec["vz"] & 0xFFFFFFFF)
    word2 |= (rec.get("m", 0) & 0xFFFFFFFF) << 32
    word2 |= (rec["index"] & 0xFFFFFFFF) << 64
    word2 |= (rec.get("null", 0) & 1) << 127
    return [word0, word1, word2]


def _signed64(v):
    v &= MASK64
    return v - (1 << 64) if v >> 63 else v


def unpack_record(words):
    word0, word1, word2 = words
    return {
        "x": _signed64(word0),
        "y": _signed64(word0 >> 64),
        "z": _signed64(word1),
        "vx": (word1 >> 64) & 0xFFFFFFFF,
        "vy": (word1 >> 96) & 0xFFFFFFFF,
        "vz": word2 & 0xFFFFFFFF,
        "m": (word2 >> 32) & 0xFFFFFFFF,
        "index": (word2 >> 64) & 0xFFFFFFFF,
        "null": (word2 >> 127) & 1,
    }


def param_word(eps2, scales):
    scale_acc, scale_jerk, scale_pot = scales
    word = eps2 & 0xFFFFFFFF
    word |= (scale_acc & 0xFF) << 32
    word |= (scale_jerk & 0xFF) << 40
    word |= (scale_pot & 0xFF) << 48
    return word


def pad_records(jrecs):
    """Records of a pass padded with null records to whole rounds."""
    padded = list(jrecs)
    while len(padded) % TILES:
        padded.append(null_record())
    return padded


# interaction

def interaction(ipart, jrec, eps2):
    mul = fp32.fmul
    add = fp32.fadd
    sub = fp32.fsub

    skip = bool(jrec.get("null", 0)) or (jrec["index"] & 0xFFFFFFFF) == (ipart["index"] & 0xFFFFFFFF)

    # front end
    rx = fp32.cvt_pos(jrec["x"] - ipart["x"])
    ry = fp32.cvt_pos(jrec["y"] - ipart["y"])
    rz = fp32.cvt_pos(jrec["z"] - ipart["z"])
    dvx = sub(jrec["vx"], ipart["vx"])
    dvy = sub(jrec["vy"], ipart["vy"])
    dvz = sub(jrec["vz"], ipart["vz"])

    # distance
    x2 = mul(rx, rx)
    y2 = mul(ry, ry)
    z2 = mul(rz, rz)
    s1 = add(x2, y2)
    r2 = add(s1, z2)
    r2e = add(r2, eps2)
    h = mul(r2e, fp32.HALF)

    # two Newton steps from the seed
    y0 = fp32.seed(r2e)
    t1 = mul(y0, y0)
    t2 = mul(t1, h)
    t3 = sub(fp32.ONE_HALF, t2)
    y1 = mul(y0, t3)
    u1 = mul(y1, y1)
    u2 = mul(u1, h)
    u3 = sub(fp32.ONE_HALF, u2)
    rinv = mul(y1, u3)

    rinv2 = mul(rinv, rinv)
    mr = mul(jrec["m"], rinv)
    mr3 = mul(mr, rinv2)

    # acceleration
    ax = mul(mr3, rx)
    ay = mul(mr3, ry)
    az = mul(mr3, rz)

    # jerk
    p1 = mul(rx, dvx)
    p2 = mul(ry, dvy)
    p3 = mul(rz, dvz)
    q1 = add(p1, p2)
    rv = add(q1, p3)
    a1 = mul(rv, rinv2)
    alpha = mul(a1, fp32.THREE)
    bx = mul(alpha, rx)
    by = mul(alpha, ry)
    bz = mul(alpha, rz)
    cx = sub(dvx, bx)
    cy = sub(dvy, by)
    cz = sub(dvz, bz)
    jx = mul(mr3, cx)
    jy = mul(mr3, cy)
    jz = mul(mr3, cz)

    return {
        "products": [ax, ay, az, jx, jy, jz, mr],
        "r2": r2,
        "skip": skip,
    }


# pass

class TileLane:
    """Accumulators, flags and nearest neighbour of one lane of one tile."""

    def __init__(self):
        self.acc = [0] * ACCUMULATORS
        self.flags = [False] * ACCUMULATORS
        self.nn = NN_INITIAL

    def update(self, result, index, scales):
        if result["skip"]:
            return
        for a, product in enumerate(result["products"]):
            value, flag = fp32.to_fixed(product, scales[a // 3])
            self.acc[a], clamped = fp32.acc_add(self.acc[a], value)
            self.flags[a] = self.flags[a] or flag or clamped
        word = (result["r2"] << 32) | (index & 0xFFFFFFFF)
        self.nn = min(self.nn, word)


def scale_list(scales):
    """Signed (scale_acc, scale_jerk, scale_pot) from their 8-bit fields."""
    return [s - 256 if s >= 128 else s for s in (v & 0xFF for v in scales)]


def run_tiles(iparts, jrecs, eps2, scales, lanes=LANES):
    """State of every tile lane after the pass, indexed [tile][lane]."""
    signed = scale_list(scales)
    state = [[TileLane() for _ in range(lanes)] for _ in range(TILES)]
    for r, jrec in enumerate(jrecs):
        tile = r % TILES
        for lane in range(lanes):
            result = interaction(iparts[lane], jrec, eps2)
            state[tile][lane].update(result, jrec["index"], signed)
    return state


def reduce_tiles(state, lanes=LANES):
    words = []
    flag_word = 0
    for lane in range(lanes):
        for a in range(ACCUMULATORS):
            total = sum(state[t][lane].acc[a] for t in range(TILES))
            clamped_total, clamped = fp32.clamp64(total)
            words.append(clamped_total & MASK64)
            if clamped:
                flag_word |= 1 << (32 + lane * 8 + a)
            if any(state[t][lane].flags[a] for t in range(TILES)):
                flag_word |= 1 << (lane * 8 + a)
        words.append(min(state[t][lane].nn for t in range(TILES)))
    words.append(flag_word)
    return words


def run_pass(iparts, jrecs, eps2, scales, lanes=LANES):
    """Result words of a pass in the shipped order: 8 per lane, then the flag word."""
    state = run_tiles(iparts, jrecs, eps2, scales, lanes)
    return reduce_tiles(state, lanes)
