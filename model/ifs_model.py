import math
from dataclasses import dataclass

import numpy as np

# FILTERS
# Tap t multiplies ref[c + t], one row a phase.

REGULAR = (
    (0, 0, 0, 128, 0, 0, 0, 0), (0, 2, -6, 126, 8, -2, 0, 0),
    (0, 2, -10, 122, 18, -4, 0, 0), (0, 2, -12, 116, 28, -8, 2, 0),
    (0, 2, -14, 110, 38, -10, 2, 0), (0, 2, -14, 102, 48, -12, 2, 0),
    (0, 2, -16, 94, 58, -12, 2, 0), (0, 2, -14, 84, 66, -12, 2, 0),
    (0, 2, -14, 76, 76, -14, 2, 0), (0, 2, -12, 66, 84, -14, 2, 0),
    (0, 2, -12, 58, 94, -16, 2, 0), (0, 2, -12, 48, 102, -14, 2, 0),
    (0, 2, -10, 38, 110, -14, 2, 0), (0, 2, -8, 28, 116, -12, 2, 0),
    (0, 0, -4, 18, 122, -10, 2, 0), (0, 0, -2, 8, 126, -6, 2, 0),
)

SMOOTH = (
    (0, 0, 0, 128, 0, 0, 0, 0), (0, 2, 28, 62, 34, 2, 0, 0),
    (0, 0, 26, 62, 36, 4, 0, 0), (0, 0, 22, 62, 40, 4, 0, 0),
    (0, 0, 20, 60, 42, 6, 0, 0), (0, 0, 18, 58, 44, 8, 0, 0),
    (0, 0, 16, 56, 46, 10, 0, 0), (0, -2, 16, 54, 48, 12, 0, 0),
    (0, -2, 14, 52, 52, 14, -2, 0), (0, 0, 12, 48, 54, 16, -2, 0),
    (0, 0, 10, 46, 56, 16, 0, 0), (0, 0, 8, 44, 58, 18, 0, 0),
    (0, 0, 6, 42, 60, 20, 0, 0), (0, 0, 4, 40, 62, 22, 0, 0),
    (0, 0, 4, 36, 62, 26, 0, 0), (0, 0, 2, 34, 62, 28, 2, 0),
)

SHARP = (
    (0, 0, 0, 128, 0, 0, 0, 0), (-2, 2, -6, 126, 8, -2, 2, 0),
    (-2, 6, -12, 124, 16, -6, 4, -2), (-2, 8, -18, 120, 26, -10, 6, -2),
    (-4, 10, -22, 116, 38, -14, 6, -2), (-4, 10, -22, 108, 48, -18, 8, -2),
    (-4, 10, -24, 100, 60, -20, 8, -2), (-4, 10, -24, 90, 70, -22, 10, -2),
    (-4, 12, -24, 80, 80, -24, 12, -4), (-2, 10, -22, 70, 90, -24, 10, -4),
    (-2, 8, -20, 60, 100, -24, 10, -4), (-2, 8, -18, 48, 108, -22, 10, -4),
    (-2, 6, -14, 38, 116, -22, 10, -4), (-2, 6, -10, 26, 120, -18, 8, -2),
    (-2, 4, -6, 16, 124, -12, 6, -2), (0, 2, -2, 8, 126, -6, 2, -2),
)

FILTERS = (REGULAR, SMOOTH, SHARP)
FILTER_NAMES = ("regular", "smooth", "sharp")


def check_filters(filters=FILTERS):
    for kernel in filters:
        assert len(kernel) == 16, "a filter needs 16 phases"
        for phase, taps in enumerate(kernel):
            assert len(taps) == 8, "a phase needs 8 taps"
            assert sum(taps) == 128, f"phase {phase} sums to {sum(taps)}"


check_filters()

# FORMATS

SIZES = (8, 16, 32, 64)
WORDS_PER_ROW = {8: 2, 16: 2, 32: 4, 64: 6}
PIXEL_MAX = 1023
INTER_MIN = -(1 << 15)
INTER_MAX = (1 << 15) - 1
KNOTS = 64
TABLE_WORDS = 2 * KNOTS
SUM_BITS = 18
ENERGY_BITS = 27
SUBBLOCK_COST_BITS = 39
PAIR_COST_BITS = 45
RESULT_COST_BITS = 43
RESULT_COST_MAX = (1 << RESULT_COST_BITS) - 1
LAMBDA_MAX = (1 << 24) - 1
QLOG_MAX = (1 << 11) - 1
MASK64 = (1 << 64) - 1
ERROR_MASK = 0x0000_0000_0010_FFFF   # id and err of a block with the error flag


def round2(x, n):
    return (x + (1 << (n - 1))) >> n


def size_code(size):
    return SIZES.index(size)


def pair_filters(pair):
    return pair % 3, pair // 3


def subblock_count(width, height):
    return (width // 8) * (height // 8)


def issue_cycles(width, height, lanes=4):
    return (height + 7) * width // lanes


def beat_count(width, height):
    return (height + 7) * WORDS_PER_ROW[width] + height * width // 8


def reference_beat_count(width, height):
    return (height + 7) * WORDS_PER_ROW[width]


# PREDICTION

def predict(ref, hfilter, vfilter, hphase, vphase):
    ref = np.asarray(ref, dtype=np.int64)
    height = ref.shape[0] - 7
    width = ref.shape[1] - 7
    htaps = FILTERS[hfilter][hphase]
    vtaps = FILTERS[vfilter][vphase]

    acc = np.zeros((height + 7, width), dtype=np.int64)
    for t in range(8):
        acc += htaps[t] * ref[:, t:t + width]
    inter = round2(acc, 3)
    assert inter.min() >= INTER_MIN and inter.max() <= INTER_MAX

    acc = np.zeros((height, width), dtype=np.int64)
    for t in range(8):
        acc += vtaps[t] * inter[t:t + height, :]
    return np.clip(round2(acc, 11), 0, PIXEL_MAX)


def predict_pair(ref, pair, hphase, vphase):
    hfilter, vfilter = pair_filters(pair)
    return predict(ref, hfilter, vfilter, hphase, vphase)


# SUBBLOCK STATISTICS

def subblock_stats(src, pred):
    """Return (S, E, V) of every 8x8 subblock, strip by strip, top to bottom."""
    resid = np.asarray(src, dtype=np.int64) - np.asarray(pred, dtype=np.int64)
    height, width = resid.shape
    stats = []
    for strip in range(width // 8):
        for row in range(height // 8):
            sub = resid[8 * row:8 * row + 8, 8 * strip:8 * strip + 8]
            total = int(sub.sum())
            energy = int((sub * sub).sum())
            variance = energy - ((total * total) >> 6)
            assert -(1 << (SUM_BITS - 1)) <= total < (1 << (SUM_BITS - 1))
            assert 0 <= energy < (1 << ENERGY_BITS)
            assert 0 <= variance <= energy
            stats.append((total, energy, variance))
    return stats


# CURVE TABLE

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def table_word(rate_knot, rate_slope, dist_knot, dist_slope):
    assert 0 <= rate_knot <= 0xFFFF and 0 <= dist_knot <= 0xFFFF
    assert -0x8000 <= rate_slope <= 0x7FFF and -0x8000 <= dist_slope <= 0x7FFF
    return ((dist_slope & 0xFFFF) << 48) | (dist_knot << 32) | ((rate_slope & 0xFFFF) << 16) | rate_knot


def table_fields(word):
    rate_knot = word & 0xFFFF
    rate_slope = signed16(word >> 16)
    dist_knot = (word >> 32) & 0xFFFF
    dist_slope = signed16(word >> 48)
    return rate_knot, rate_slope, dist_knot, dist_slope


def table_band(rates, dists):
    """Pack 64 knot values into words whose slopes reach the next knot."""
    assert len(rates) == KNOTS and len(dists) == KNOTS
    words = []
    for k in range(KNOTS):
        if k + 1 < KNOTS:
            rate_slope = rates[k + 1] - rates[k]
            dist_slope = dists[k + 1] - dists[k]
        else:
            rate_slope = 0
            dist_slope = 0
        words.append(table_word(rates[k], rate_slope, dists[k], dist_slope))
    return words


def knot_ratio(k):
    return 2.0 ** (-16 + k / 2)


def curve_band(rate_scale, rate_knee, dist_knee):
    """Rate 0.5*scale*log2(1 + ratio/knee) bits a pixel, distortion 1/(1 + ratio/knee)."""
    rates = []
    dists = []
    for k in range(KNOTS):
        ratio = knot_ratio(k)
        rate = 0.5 * rate_scale * math.log2(1.0 + ratio / rate_knee)
        rates.append(min(0xFFFF, int(round(256.0 * rate))))
        dists.append(min(0xFFFF, int(round(32768.0 / (1.0 + ratio / dist_knee)))))
    return table_band(rates, dists)


def default_table():
    return curve_band(1.0, 0.25, 1.0 / 12) + curve_band(1.25, 0.5, 0.125)


def check_table(table):
    assert len(table) == TABLE_WORDS
    for word in table:
        assert 0 <= word <= MASK64


# CURVE MODEL

def log2_q6(value):
    assert 0 < value < (1 << ENERGY_BITS)
    lead = value.bit_length() - 1
    mantissa = ((value << (26 - lead)) >> 20) & 63
    return 64 * lead + mantissa


def knot_position(variance, qlog):
    """Return (u, k, f); u is None for zero variance."""
    if variance == 0:
        return None, 0, 0
    u = log2_q6(variance) - 384 - qlog + 1024
    if u < 0:
        return u, 0, 0
    if u > 2047:
        return u, 63, 0
    return u, u >> 5, u & 31


@dataclass
class SubblockCost:
    total: int
    energy: int
    variance: int
    u: object
    knot: int
    fraction: int
    rate_raw: int
    dist_raw: int
    rate: int
    dist: int
    dist_cost: int
    rate_cost: int
    cost: int


def subblock_cost(stats, band, qlog, lam, table):
    total, energy, variance = stats
    u, knot, fraction = knot_position(variance, qlog)
    rate_knot, rate_slope, dist_knot, dist_slope = table_fields(table[band * KNOTS + knot])
    rate_raw = rate_knot + ((rate_slope * fraction) >> 5)
    dist_raw = dist_knot + ((dist_slope * fraction) >> 5)
    rate = min(max(rate_raw, 0), 0xFFFF)
    dist = min(max(dist_raw, 0), 0xFFFF)
    dist_cost = (energy * dist) >> 15
    rate_cost = (lam * rate) >> 2
    cost = dist_cost + rate_cost
    assert dist_cost < (1 << 28) and rate_cost < (1 << 38) and cost < (1 << SUBBLOCK_COST_BITS)
    return SubblockCost(total, energy, variance, u, knot, fraction, rate_raw, dist_raw,
                        rate, dist, dist_cost, rate_cost, cost)


# BLOCKS

@dataclass
class Block:
    ident: int
    width: int
    height: int
    hphase: int
    vphase: int
    band: int
    qlog: int
    lam: int
    ref: np.ndarray
    src: np.ndarray
    note: str = ""

    def __post_init__(self):
        assert self.width in SIZES and self.height in SIZES
        assert 0 <= self.ident <= 0xFFFF
        assert 0 <= self.hphase < 16 and 0 <= self.vphase < 16
        assert self.band in (0, 1)
        assert 0 <= self.qlog <= QLOG_MAX and 0 <= self.lam <= LAMBDA_MAX
        self.ref = np.asarray(self.ref, dtype=np.int64)
        self.src = np.asarray(self.src, dtype=np.int64)
        assert self.ref.shape == (self.height + 7, self.width + 7)
        assert self.src.shape == (self.height, self.width)
        assert self.ref.min() >= 0 and self.ref.max() <= PIXEL_MAX
        assert self.src.min() >= 0 and self.src.max() <= PIXEL_MAX

    def descriptor(self):
        return descriptor_word(self.ident, self.width, self.height, self.hphase,
                               self.vphase, self.band, self.qlog, self.lam)


def descriptor_word(ident, width, height, hphase, vphase, band, qlog, lam):
    return (ident
            | (size_code(width) << 16)
            | (size_code(height) << 18)
            | (hphase << 20)
            | (vphase << 24)
            | (band << 28)
            | (qlog << 29)
            | (lam << 40))


def result_word(ident, pair, err, cost):
    return ident | (pair << 16) | (err << 20) | (min(cost, RESULT_COST_MAX) << 21)


# SEARCH

@dataclass
class SlotResult:
    slot: int
    pair: int
    subblocks: list
    cost: int
    abandoned: object = None     # subblock index of the abort, or None


@dataclass
class BlockResult:
    slots: list
    hbest: int
    pair: int
    cost: int
    err: int
    word: int
    mask: int = MASK64


def slot_pair(slot, hbest):
    if slot < 3:
        return slot
    if slot == 3:
        return 3 + hbest
    return 6 + hbest


def pair_cost(block, pair, table):
    pred = predict_pair(block.ref, pair, block.hphase, block.vphase)
    stats = subblock_stats(block.src, pred)
    costs = [subblock_cost(s, block.band, block.qlog, block.lam, table) for s in stats]
    total = sum(c.cost for c in costs)
    assert total < (1 << PAIR_COST_BITS)
    return costs, total


def least(candidates):
    """Index of the least cost, ties to the earliest entry."""
    best = 0
    for i, cost in enumerate(candidates):
        if cost < candidates[best]:
            best = i
    return best


def search(block, table, err=0, abandon=True):
    check_table(table)
    slots = []
    for slot in range(3):
        costs, total = pair_cost(block, slot, table)
        slots.append(SlotResult(slot, slot, costs, total))
    hbest = least([s.cost for s in slots])
    for slot in (3, 4):
        pair = slot_pair(slot, hbest)
        costs, total = pair_cost(block, pair, table)
        slots.append(SlotResult(slot, pair, costs, total))

    chosen = least([s.cost for s in slots])
    pair = slots[chosen].pair
    cost = slots[chosen].cost

    # Abandonment as the cost unit sees it. Subblocks arrive slot after slot,
    # so the best complete cost is known before the next slot's first subblock.
    best = None
    best_slot = None
    hsim = None
    for s in slots:
        running = 0
        for j, c in enumerate(s.subblocks):
            running += c.cost
            if abandon and best is not None and running > best:
                s.abandoned = j
                break
        if s.abandoned is None and (best is None or s.cost < best):
            best = s.cost
            best_slot = s.slot
        if s.slot == 2:
            hsim = best_slot
    assert hsim == hbest, "h* differs under abandonment"
    assert best_slot == chosen, "abandonment changed the choice"

    word = result_word(block.ident, pair, err, cost)
    mask = ERROR_MASK if err else MASK64
    return BlockResult(slots, hbest, pair, cost, err, word, mask)


# STREAM FRAMING

def reference_beats(block, filler=None):
    """Window rows top to bottom, 12 pixels a beat; filler(bits) fills ignored bits."""
    wpr = WORDS_PER_ROW[block.width]
    beats = []
    for r in range(block.height + 7):
        for j in range(wpr):
            data = 0
            for i in range(12):
                col = 12 * j + i
                if col < block.width + 7:
                    pixel = int(block.ref[r, col])
                elif filler is not None:
                    pixel = filler(10)
                else:
                    pixel = 0
                data |= pixel << (10 * i)
            if filler is not None:
                data |= filler(8) << 120
            beats.append(data)
    return beats


def source_beats(block, filler=None):
    """Raster order, 8 pixels of one strip row a beat in 16-bit containers."""
    beats = []
    for r in range(block.height):
        for s in range(block.width // 8):
            data = 0
            for i in range(8):
                pixel = int(block.src[r, 8 * s + i])
                if filler is not None:
                    pixel |= filler(6) << 10
                data |= pixel << (16 * i)
            beats.append(data)
    return beats


def frame_beats(block, filler=None):
    """Return the frame as (tlast, tdata) pairs, tlast on the last source beat."""
    data = reference_beats(block, filler) + source_beats(block, filler)
    assert len(data) == beat_count(block.width, block.height)
    return [(1 if i == len(data) - 1 else 0, d) for i, d in enumerate(data)]


def decode_frame(beats, width, height):
    """Pixels of a complete frame, ignoring the unused bits."""
    assert len(beats) == beat_count(width, height)
    wpr = WORDS_PER_ROW[width]
    ref = np.zeros((height + 7, width + 7), dtype=np.int64)
    for r in range(height + 7):
        for j in range(wpr):
            data = beats[r * wpr + j][1]
            for i in range(12):
                col = 12 * j + i
                if col < width + 7:
                    ref[r, col] = (data >> (10 * i)) & 1023
    src = np.zeros((height, width), dtype=np.int64)
    first = reference_beat_count(width, height)
    for r in range(height):
        for s in range(width // 8):
            data = beats[first + r * (width // 8) + s][1]
            for i in range(8):
                src[r, 8 * s + i] = (data >> (16 * i)) & 1023
    return ref, src
