"""Generate the testbench vectors under tests/cases from the reference model.

Run from the repository root:

    python3 -m model.gen_cases            every case
    python3 -m model.gen_cases sizes      named cases only

Each case folder is rewritten whole. The files are committed with this
generator and are never edited by hand. The seeds are fixed, so a second run
gives the same files.
"""

import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from model import ifs_model as m

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
NONE = 0xFFFFFFFF
MASK128 = (1 << 128) - 1
ASSUMED_LH = 25


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


# CONTENT

def noise(rng, rows, cols, sigma):
    if sigma <= 0:
        return np.zeros((rows, cols), dtype=np.int64)
    return np.array([[int(round(rng.gauss(0.0, sigma))) for _ in range(cols)] for _ in range(rows)],
                    dtype=np.int64)


def uniform(rng, rows, cols, low=0, high=1023):
    return np.array([[rng.randint(low, high) for _ in range(cols)] for _ in range(rows)], dtype=np.int64)


def smooth(rng, rows, cols, low=0, high=1023, step=8, sigma=4.0):
    grid = uniform(rng, rows // step + 2, cols // step + 2, low, high)
    y = np.arange(rows)
    x = np.arange(cols)
    y0 = y // step
    x0 = x // step
    fy = (y % step)[:, None]
    fx = (x % step)[None, :]
    g00 = grid[y0][:, x0]
    g01 = grid[y0][:, x0 + 1]
    g10 = grid[y0 + 1][:, x0]
    g11 = grid[y0 + 1][:, x0 + 1]
    acc = (g00 * (step - fy) * (step - fx) + g01 * (step - fy) * fx
           + g10 * fy * (step - fx) + g11 * fy * fx)
    image = acc // (step * step) + noise(rng, rows, cols, sigma)
    return np.clip(image, 0, 1023)


def edges(rng, rows, cols):
    image = np.full((rows, cols), rng.randint(100, 900), dtype=np.int64)
    for _ in range(rng.randint(2, 5)):
        top = rng.randrange(rows)
        left = rng.randrange(cols)
        image[top:top + rng.randint(3, rows), left:left + rng.randint(3, cols)] = rng.randint(0, 1023)
    return np.clip(image + noise(rng, rows, cols, 3.0), 0, 1023)


def texture(rng, rows, cols, style):
    if style == "smooth":
        return smooth(rng, rows, cols)
    if style == "detail":
        return smooth(rng, rows, cols, step=3, sigma=12.0)
    if style == "edges":
        return edges(rng, rows, cols)
    if style == "noise":
        return uniform(rng, rows, cols)
    if style == "flat":
        return np.full((rows, cols), rng.randint(0, 1023), dtype=np.int64)
    raise ValueError(style)


def source(rng, ref, width, height, hphase, vphase, style, sigma=4.0):
    if style == "random":
        return uniform(rng, height, width)
    if style == "shift":
        dy = rng.randint(-3, 3)
        dx = rng.randint(-3, 3)
        base = ref[3 + dy:3 + dy + height, 3 + dx:3 + dx + width]
    elif style == "mix":
        weights = [rng.random() for _ in range(9)]
        scale = sum(weights)
        base = sum(w * m.predict_pair(ref, p, hphase, vphase) for p, w in enumerate(weights)) / scale
        base = np.rint(base).astype(np.int64)
    elif style.startswith("pair"):
        base = m.predict_pair(ref, int(style[4:]), hphase, vphase)
    else:
        raise ValueError(style)
    return np.clip(base + noise(rng, height, width, sigma), 0, 1023)


def random_phase(rng, kind):
    if kind == "00":
        return 0, 0
    if kind == "0x":
        return 0, rng.randint(1, 15)
    if kind == "x0":
        return rng.randint(1, 15), 0
    return rng.randint(1, 15), rng.randint(1, 15)


def random_lambda(rng):
    return int(2 ** rng.uniform(1.0, 13.0))


def random_qlog(rng):
    return rng.randint(300, 1400)


# CASES

@dataclass
class Entry:
    block: m.Block
    table: list
    framing: tuple
    junk: bool
    beats: list
    result: m.BlockResult


@dataclass
class Case:
    name: str
    number: int
    seed: int
    table0: list = field(default_factory=m.default_table)
    table1: list = None
    entries: list = field(default_factory=list)
    desc_barrier: int = NONE
    beat_barrier: int = NONE
    notes: list = field(default_factory=list)

    def __post_init__(self):
        self.rng = random.Random(self.seed)
        self.used_ids = set()

    def new_id(self):
        while True:
            ident = self.rng.randrange(1 << 16)
            if ident not in self.used_ids:
                self.used_ids.add(ident)
                return ident

    def filler(self):
        return lambda bits: self.rng.getrandbits(bits)

    def make_block(self, width, height, phases="xy", band=None, qlog=None, lam=None,
                   ref_style=None, src_style=None, sigma=None, note=""):
        rng = self.rng
        hphase, vphase = random_phase(rng, phases) if isinstance(phases, str) else phases
        if ref_style is None:
            ref_style = rng.choice(("smooth", "smooth", "detail", "edges"))
        if src_style is None:
            src_style = rng.choice(("mix", "shift", f"pair{rng.randrange(9)}", "mix"))
        if sigma is None:
            sigma = rng.choice((0.0, 2.0, 6.0, 20.0))
        ref = texture(rng, height + 7, width + 7, ref_style)
        src = source(rng, ref, width, height, hphase, vphase, src_style, sigma)
        return m.Block(self.new_id(), width, height, hphase, vphase,
                       rng.randrange(2) if band is None else band,
                       random_qlog(rng) if qlog is None else qlog,
                       random_lambda(rng) if lam is None else lam,
                       ref, src, note or f"{ref_style} reference, {src_style} source")

    def add(self, block, table=None, framing=("normal",), junk=False, beats=None):
        table = self.table0 if table is None else table
        if beats is None:
            beats = m.frame_beats(block, self.filler() if junk else None)
        beats = frame_with(beats, framing, self.rng)
        err = 0 if framing[0] == "normal" else 1
        result = m.search(block, table, err)
        self.entries.append(Entry(block, table, framing, junk, beats, result))
        return self.entries[-1]

    def set_barrier(self):
        self.desc_barrier = len(self.entries)
        self.beat_barrier = sum(len(e.beats) for e in self.entries)

    def beat_total(self):
        return sum(len(e.beats) for e in self.entries)

    def cycle_bound(self):
        return sum(5 * m.issue_cycles(e.block.width, e.block.height) + ASSUMED_LH for e in self.entries)


def frame_with(beats, framing, rng):
    kind = framing[0]
    if kind == "normal":
        return list(beats)
    if kind == "early":
        end = framing[1]
        require(0 <= end < len(beats) - 1, "early tlast must come before the last beat")
        return [(1 if i == end else 0, d) for i, (_, d) in enumerate(beats[:end + 1])]
    if kind == "late":
        extra = framing[1]
        require(extra >= 1, "a late tlast needs extra beats")
        body = [(0, d) for _, d in beats]
        tail = [(1 if i == extra - 1 else 0, rng.getrandbits(128)) for i in range(extra)]
        return body + tail
    raise ValueError(kind)


# OUTPUT

def write_case(case):
    folder = CASES_DIR / case.name
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.iterdir():
        old.unlink()

    beats = [b for e in case.entries for b in e.beats]
    meta = [len(case.entries), len(beats), case.desc_barrier, case.beat_barrier]
    write_lines(folder / "meta.hex", [f"{v:08x}" for v in meta])
    write_lines(folder / "desc.hex", [f"{e.block.descriptor():016x}" for e in case.entries])
    write_lines(folder / "stream.hex", [f"{t:01x}{d:032x}" for t, d in beats])
    write_lines(folder / "expect.hex", [f"{e.result.mask:016x}{e.result.word:016x}" for e in case.entries])
    write_lines(folder / "table0.hex", [f"{w:016x}" for w in case.table0])
    if case.table1 is not None:
        write_lines(folder / "table1.hex", [f"{w:016x}" for w in case.table1])
    write_lines(folder / "summary.txt", summary(case))


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def summary(case):
    lines = [f"Case {case.name}, generated by python3 -m model.gen_cases (seed {case.seed}).", ""]
    lines += case.notes
    if case.notes:
        lines.append("")
    if case.desc_barrier != NONE:
        lines.append(f"Barrier before descriptor {case.desc_barrier} and beat {case.beat_barrier}.")
        lines.append("")
    beat = 0
    for n, e in enumerate(case.entries):
        b = e.block
        r = e.result
        if e.framing[0] == "early":
            frame = f"early tlast at beat {e.framing[1]} of {m.beat_count(b.width, b.height)}"
        elif e.framing[0] == "late":
            extra = e.framing[1]
            frame = f"late tlast, {extra} extra beat{'s' if extra > 1 else ''}"
        else:
            frame = "normal frame"
        table = "table1" if case.table1 is not None and e.table is case.table1 else "table0"
        lines.append(f"block {n}  id {b.ident:04x}  {b.width}x{b.height}  phases ({b.hphase}, {b.vphase})"
                     f"  band {b.band}  qlog {b.qlog}  lambda {b.lam}  {table}")
        lines.append(f"  {b.note}, {frame}, beats {beat} to {beat + len(e.beats) - 1}")
        beat += len(e.beats)
        count = m.subblock_count(b.width, b.height)
        for s in r.slots:
            hf, vf = m.pair_filters(s.pair)
            state = "complete" if s.abandoned is None else f"abandoned at subblock {s.abandoned} of {count}"
            lines.append(f"  slot {s.slot}  pair {s.pair} ({m.FILTER_NAMES[hf]}, {m.FILTER_NAMES[vf]})"
                         f"  cost {s.cost}  {state}")
        shown = "saturated" if r.cost > m.RESULT_COST_MAX else str(r.cost)
        lines.append(f"  h* {r.hbest}  chosen pair {r.pair}  cost {shown}  err {r.err}"
                     f"  expect {r.word:016x} mask {r.mask:016x}")
        lines.append("")
    return lines


# CHECKS

def all_subblocks(case):
    for e in case.entries:
        for s in e.result.slots:
            for c in s.subblocks:
                yield e, s, c


def check_frames(case):
    for e in case.entries:
        b = e.block
        n = m.beat_count(b.width, b.height)
        tlasts = [t for t, _ in e.beats]
        require(tlasts.count(1) == 1 and tlasts[-1] == 1, "every frame ends with its one tlast")
        if e.framing[0] == "normal":
            require(len(e.beats) == n, "a normal frame has N beats")
            ref, src = m.decode_frame(e.beats, b.width, b.height)
            require(np.array_equal(ref, b.ref) and np.array_equal(src, b.src), "frame decodes to the block")
            require(e.result.mask == m.MASK64, "a normal block is fully checked")
        else:
            require(len(e.beats) != n, "an error frame has a wrong length")
            require(e.result.mask == m.ERROR_MASK and e.result.err == 1, "an error block checks id and err")
    ids = [e.block.ident for e in case.entries]
    require(len(set(ids)) == len(ids), "block ids are unique")


# CASE BUILDERS

def build_sizes(case):
    kinds = ("00", "0x", "x0", "xy")
    n = 0
    for height in m.SIZES:
        for width in m.SIZES:
            case.add(case.make_block(width, height, kinds[n % 4]))
            n += 1
    for kind in kinds + kinds:
        width = case.rng.choice(m.SIZES[:3])
        height = case.rng.choice(m.SIZES[:3])
        case.add(case.make_block(width, height, kind))

    sizes = {(e.block.width, e.block.height) for e in case.entries}
    require(len(sizes) == 16, "every size is present")
    phases = {(e.block.hphase == 0, e.block.vphase == 0) for e in case.entries}
    require(len(phases) == 4, "phases (0,0), (0,x), (x,0) and (x,y) are present")


def no_abandonment(result):
    return all(s.abandoned is None for s in result.slots)


def subblock_areas(width, height):
    for strip in range(width // 8):
        for row in range(height // 8):
            yield slice(8 * row, 8 * row + 8), slice(8 * strip, 8 * strip + 8)


def ordered_regions(rng, block, table, sigma, rounds=4000):
    """Source whose subblocks each follow one visited pair's prediction.

    A local search picks the pair for every subblock so that the costs of
    pairs (0,0), (1,0), (2,0), (2,1) and (2,2) never rise in slot order, with
    (2,0) strictly below the first two. Returns None when it finds none.
    """
    pairs = (0, 1, 2, 5, 8)
    width, height = block.width, block.height
    preds = [m.predict_pair(block.ref, p, block.hphase, block.vphase) for p in pairs]
    wiggle = noise(rng, height, width, sigma)
    sources = [np.clip(pred + wiggle, 0, 1023) for pred in preds]
    count = m.subblock_count(width, height)

    # cost[j][owner][pair]
    cost = [[[0] * 5 for _ in range(5)] for _ in range(count)]
    for owner, src in enumerate(sources):
        for p, pred in enumerate(preds):
            for j, stats in enumerate(m.subblock_stats(src, pred)):
                cost[j][owner][p] = m.subblock_cost(stats, block.band, block.qlog, block.lam, table).cost

    def shortfall(totals):
        short = sum(max(0, totals[i + 1] - totals[i]) for i in range(4))
        return short + max(0, totals[2] - totals[1] + 1)

    owners = [rng.randrange(5) for _ in range(count)]
    totals = [sum(cost[j][owners[j]][p] for j in range(count)) for p in range(5)]
    current = shortfall(totals)
    for _ in range(rounds):
        if current == 0:
            break
        j = rng.randrange(count)
        best_owner = owners[j]
        best = current
        for owner in range(5):
            trial = [totals[p] - cost[j][owners[j]][p] + cost[j][owner][p] for p in range(5)]
            score = shortfall(trial)
            if score < best or (score == best and rng.random() < 0.3):
                best_owner, best = owner, score
        for p in range(5):
            totals[p] += cost[j][best_owner][p] - cost[j][owners[j]][p]
        owners[j] = best_owner
        current = best
    if current:
        return None

    src = np.zeros((height, width), dtype=np.int64)
    for j, area in enumerate(subblock_areas(width, height)):
        src[area] = sources[owners[j]][area]
    return src


def build_workload(case):
    rng = case.rng
    trials = 0
    while len(case.entries) < 12:
        trials += 1
        require(trials < 500, "workload sampling did not converge")
        hphase, vphase = random_phase(rng, "xy")
        ref = texture(rng, 71, 71, rng.choice(("smooth", "detail", "edges")))
        block = m.Block(case.new_id(), 64, 64, hphase, vphase, rng.randrange(2),
                        rng.randint(100, 900), int(2 ** rng.uniform(0.0, 10.0)), ref,
                        np.zeros((64, 64), dtype=np.int64),
                        "each subblock follows one of the five visited pairs")
        src = ordered_regions(rng, block, case.table0, rng.choice((0.0, 0.5, 1.0, 2.0)))
        case.used_ids.discard(block.ident)
        if src is None:
            continue
        block.src = src
        case.used_ids.add(block.ident)
        result = m.search(block, case.table0)
        require(no_abandonment(result), "the constructed source abandons no slot")
        case.add(block)
    case.notes.append(f"Twelve 64x64 blocks kept from {trials} samples: no slot is abandoned.")

    for e in case.entries:
        require(no_abandonment(e.result), "no slot of the workload is abandoned")
        require((e.block.width, e.block.height) == (64, 64), "the workload is 64x64 only")


def abandoned_at_last(result, slot):
    s = result.slots[slot]
    return s.abandoned == len(s.subblocks) - 1


def tune_late_abort(case, width, height):
    """Slot 1 abandoned at its last subblock while slot 2 is the cheapest.

    The source follows pair 2 except in the last subblock, where it follows
    pair 0. A weight t pulls the rest toward pair 1 until pair 1's running
    cost only passes pair 0's complete cost at the last subblock.
    """
    rng = case.rng
    for attempt in range(400):
        hphase, vphase = random_phase(rng, "xy")
        ref = texture(rng, height + 7, width + 7, rng.choice(("smooth", "detail")))
        p0 = m.predict_pair(ref, 0, hphase, vphase)
        p1 = m.predict_pair(ref, 1, hphase, vphase)
        p2 = m.predict_pair(ref, 2, hphase, vphase)
        wiggle = noise(rng, height, width, 1.0)
        qlog = random_qlog(rng)
        lam = random_lambda(rng)
        band = rng.randrange(2)
        for step in range(41):
            t = step / 40
            src = np.rint((1 - t) * p2 + t * p1).astype(np.int64) + wiggle
            src[height - 8:, width - 8:] = p0[height - 8:, width - 8:]
            src = np.clip(src, 0, 1023)
            block = m.Block(case.new_id(), width, height, hphase, vphase, band, qlog, lam, ref, src,
                            "source tuned so that slot 1 is abandoned at its last subblock")
            result = m.search(block, case.table0)
            case.used_ids.discard(block.ident)
            if abandoned_at_last(result, 1) and result.pair == 2 and result.slots[2].abandoned is None:
                case.used_ids.add(block.ident)
                return block
    raise CaseError("no block abandons slot 1 at its last subblock")


def build_abandon(case):
    rng = case.rng
    late = tune_late_abort(case, 32, 32)
    case.add(late)
    late64 = tune_late_abort(case, 64, 16)
    case.add(late64)

    # early aborts in each of slots 1 to 4, at several sizes
    wanted = {1: 2, 2: 2, 3: 2, 4: 2}
    sizes = [(16, 16), (32, 16), (16, 64), (64, 32), (32, 32), (8, 32), (64, 8), (16, 32)]
    trials = 0
    while any(wanted.values()):
        trials += 1
        require(trials < 5000, "abandon sampling did not converge")
        width, height = sizes[trials % len(sizes)]
        if m.subblock_count(width, height) < 2:
            continue
        block = case.make_block(width, height, "xy", sigma=rng.choice((1.0, 3.0)),
                                src_style=f"pair{rng.choice((0, 1, 2, 3, 4, 5))}")
        result = m.search(block, case.table0)
        early = [s.slot for s in result.slots
                 if s.abandoned is not None and s.abandoned < len(s.subblocks) - 1]
        useful = [slot for slot in early if wanted.get(slot)]
        if useful:
            for slot in useful:
                wanted[slot] = max(0, wanted[slot] - 1)
            case.add(block)

    def slot_abandoned(slot, early=False):
        for e in case.entries:
            s = e.result.slots[slot]
            if s.abandoned is not None and (not early or s.abandoned < len(s.subblocks) - 1):
                return True
        return False

    first = case.entries[0].result
    require(abandoned_at_last(first, 1) and first.pair == 2, "block 0 abandons slot 1 at its last subblock")
    require(first.slots[2].abandoned is None, "slot 2 of block 0 is complete")
    for slot in (1, 2, 3, 4):
        require(slot_abandoned(slot, early=True), f"slot {slot} is abandoned early somewhere")
    sizes_seen = {(e.block.width, e.block.height) for e in case.entries}
    require(len(sizes_seen) >= 4, "abandonment at several sizes")
    case.notes.append("Block 0 (32x32) and block 1 (64x16) abandon slot 1 at its last subblock,"
                      " with slot 2 the cheapest.")


def reload_table():
    return m.curve_band(0.8, 0.3, 0.2) + m.curve_band(1.6, 1.0, 0.3)


def in_flight_block(case, band, table_old, table_new):
    """A 64x64 block that chooses its slot-4 pair on knots 0 to 24, which a reload writes while
    the block runs, and whose result tells the two tables apart."""
    rng = case.rng
    for attempt in range(400):
        block = case.make_block(64, 64, "xy", band=band, qlog=rng.randint(700, 1100), sigma=2.0,
                                src_style=f"pair{rng.choice((6, 7, 8))}")
        old = m.search(block, table_old)
        knots = [c.knot for s in old.slots for c in s.subblocks]
        if max(knots) <= 24 and old.pair >= 6 and old.word != m.search(block, table_new).word:
            return block
        case.used_ids.discard(block.ident)
    require(False, f"a band-{band} block for the in-flight reload")


def build_reload(case):
    rng = case.rng
    case.table1 = reload_table()
    merged = case.table0[:m.KNOTS] + case.table1[m.KNOTS:]
    require(case.table1[m.KNOTS:] != case.table0[m.KNOTS:], "band 1 changes")
    require(case.table1[:m.KNOTS] != case.table0[:m.KNOTS], "band 0 changes")

    # Band 1 is reloaded while the first block, on band 1, is in flight: the writes wait for it.
    case.add(in_flight_block(case, 1, case.table0, case.table1), case.table0)
    for width, height in ((64, 64), (32, 64), (64, 32), (32, 32), (16, 16)):
        case.add(case.make_block(width, height, "xy", band=0), case.table0)
    case.set_barrier()

    for width, height, band in ((32, 32, 1), (16, 8, 0), (64, 16, 1), (8, 8, 1), (32, 16, 0), (16, 32, 1)):
        for attempt in range(50):
            block = case.make_block(width, height, "xy", band=band, sigma=rng.choice((6.0, 20.0)))
            if band == 0 or m.search(block, case.table0).word != m.search(block, merged).word:
                break
            case.used_ids.discard(block.ident)
        case.add(block, merged)

    # Band 0 is reloaded while the last block, on band 0, is in flight.
    case.add(in_flight_block(case, 0, merged, case.table1), merged)

    for e in case.entries[case.desc_barrier:]:
        if e.block.band == 1:
            old = m.search(e.block, case.table0)
            require(old.word != e.result.word, "band 1 blocks tell the tables apart")
    before = case.entries[:case.desc_barrier]
    after = case.entries[case.desc_barrier:]
    require(before[0].block.band == 1 and before[0].table is case.table0,
            "the first block is on band 1 and priced with the old table")
    require(after[-1].block.band == 0 and after[-1].table is merged,
            "the last block is on band 0 and priced with the old band 0")
    require(all(e.block.band == 0 for e in before[1:]), "only band 0 after it, before the barrier")
    require({e.block.band for e in after} == {0, 1}, "both bands after the barrier")
    case.notes.append("table1 holds a new band 0 and a new band 1. The testbench reloads band 1 while"
                      " the first block runs and band 0 while the last block runs; both keep the old"
                      " contents of their band.")


def build_core_reset(case):
    for width, height in ((64, 64), (8, 8), (32, 16), (8, 8), (64, 64), (16, 32)):
        case.add(case.make_block(width, height))
    case.set_barrier()
    for width, height in ((8, 8), (32, 32), (64, 16), (16, 8), (64, 64)):
        case.add(case.make_block(width, height))
    before = {(e.block.width, e.block.height) for e in case.entries[:case.desc_barrier]}
    require((8, 8) in before and (64, 64) in before, "phase A has 8x8 and 64x64 blocks")
    require(case.desc_barrier < len(case.entries), "phase B is not empty")


def build_ring_reset(case):
    for width, height in ((32, 32), (16, 16), (64, 32), (8, 16), (32, 64), (16, 8), (64, 64), (8, 8)):
        case.add(case.make_block(width, height))


def build_ring(case):
    for width, height in ((16, 16), (8, 8), (32, 16), (8, 32)):
        case.add(case.make_block(width, height))


def build_backpressure(case):
    for _ in range(12):
        case.add(case.make_block(8, 8))
    for width, height in ((16, 8), (64, 16), (8, 64), (32, 32)):
        case.add(case.make_block(width, height))
    require(sum(1 for e in case.entries if e.block.width == e.block.height == 8) >= 10, "ten 8x8 blocks")


def build_tlast(case):
    rng = case.rng
    plans = [
        (16, 8, ("early", 0)),
        (32, 16, ("early", 40)),
        (8, 16, ("early", m.reference_beat_count(8, 16) - 1)),
        (16, 16, ("early", m.reference_beat_count(16, 16) + 9)),
        (64, 8, ("early", m.beat_count(64, 8) - 2)),
        (8, 8, ("late", 1)),
        (32, 8, ("late", 7)),
    ]
    for width, height, framing in plans:
        case.add(case.make_block(width, height), framing=framing, junk=True)
        case.add(case.make_block(rng.choice(m.SIZES[:3]), rng.choice(m.SIZES[:3])), junk=True)

    kinds = [e.framing for e in case.entries]
    for n, e in enumerate(case.entries):
        if e.framing[0] != "normal":
            require(case.entries[n + 1].framing[0] == "normal", "every error block is followed by a normal one")
    refs = [m.reference_beat_count(e.block.width, e.block.height) for e in case.entries]
    require(any(f[0] == "early" and f[1] < r for f, r in zip(kinds, refs)), "early tlast in the reference part")
    require(any(f[0] == "early" and f[1] >= r for f, r in zip(kinds, refs)), "early tlast in the source part")
    require(any(f[0] == "late" for f in kinds), "late tlast")


def build_stream(case):
    rng = case.rng
    sizes = [(8, 8), (64, 16), (16, 32), (32, 8), (8, 64), (16, 16), (32, 32), (8, 16),
             (64, 8), (16, 8), (32, 16), (8, 32), (16, 64)]
    for width, height in sizes[:4]:
        case.add(case.make_block(width, height), junk=True)

    # blocks n, n+2 and n+4 share one buffer and alternate true and complemented
    first = len(case.entries)
    base = case.make_block(32, 16, note="complement group, true pixels")
    beats = m.frame_beats(base, case.filler())
    for k in range(3):
        if k:
            case.add(case.make_block(rng.choice(m.SIZES[:2]), rng.choice(m.SIZES[:2])), junk=True)
        invert = k == 1
        frame = [(t, (~d) & MASK128) for t, d in beats] if invert else beats
        ref = 1023 - base.ref if invert else base.ref
        src = 1023 - base.src if invert else base.src
        block = m.Block(case.new_id(), 32, 16, rng.randint(0, 15), rng.randint(0, 15), rng.randrange(2),
                        random_qlog(rng), random_lambda(rng), ref, src,
                        "complement group, " + ("complemented pixels" if invert else "true pixels"))
        case.add(block, junk=True, beats=frame)

    for width, height in sizes[4:]:
        case.add(case.make_block(width, height), junk=True)

    group = case.entries[first:first + 5:2]
    for a, b in zip(group, group[1:]):
        for (_, x), (_, y) in zip(a.beats, b.beats):
            require(x ^ y == MASK128, "complemented beats")
    require(len(case.entries) >= 15, "many blocks")


def extremes_table(base):
    band = []
    for k in range(m.KNOTS):
        if k < 32:
            band.append(m.table_word(65000 + 16 * k, 4000, 800, -3000))
        else:
            band.append(m.table_word(120, -3000, 60000, 8000))
    return base[:m.KNOTS] + band


def build_extremes(case):
    rng = case.rng
    case.table0 = extremes_table(m.default_table())
    case.notes.append("Band 1 of table0 is a test band: knots 0 to 31 push the rate above 65535,"
                      " knots 32 to 63 push the rate below 0 and the distortion above 65535.")

    def ranged(width, height, low, high):
        return smooth(rng, height + 7, width + 7, low, high, sigma=2.0)

    # exact prediction by slots 0, 1 and 2
    for pair in (0, 1, 2):
        width, height = rng.choice(((16, 16), (32, 8), (8, 32)))
        hphase, vphase = random_phase(rng, "xy")
        ref = texture(rng, height + 7, width + 7, "detail")
        src = m.predict_pair(ref, pair, hphase, vphase)
        case.add(m.Block(case.new_id(), width, height, hphase, vphase, 0, random_qlog(rng),
                         random_lambda(rng), ref, src, f"source equal to pair {pair}"))

    # zero variance with a nonzero SSE
    ref = ranged(16, 16, 200, 800)
    src = m.predict_pair(ref, 0, 5, 9) + 7
    case.add(m.Block(case.new_id(), 16, 16, 5, 9, 0, 700, 300, ref, src, "pair 0 plus 7"))

    # extreme variance and the high clamp of u
    ref = np.full((71, 71), 512)
    src = uniform(rng, 64, 64)
    case.add(m.Block(case.new_id(), 64, 64, 7, 3, 0, 0, 40, ref, src, "flat reference, full-range source"))

    # the low clamp of u
    block = case.make_block(32, 32, "xy", band=0, qlog=2047, lam=500, src_style="pair1", sigma=2.0)
    case.add(block)

    # lambda 0 and saturation of the 43-bit cost
    case.add(case.make_block(16, 32, "xy", band=0, lam=0))
    block = case.make_block(64, 64, "xy", band=1, qlog=1500, lam=m.LAMBDA_MAX, src_style="pair4", sigma=20.0)
    case.add(block)
    block = case.make_block(16, 16, "xy", band=1, qlog=100, lam=2000, ref_style="noise", src_style="random")
    case.add(block)

    # knot boundaries: every subblock of pair 0 has V = 64 a^2
    for amplitude, qlog in ((4, 1280), (4, 1281), (4, 1279), (4, 640), (4, 609),
                            (256, 1), (256, 0), (16, 1024 + 64)):
        width, height = rng.choice(((16, 8), (8, 16), (16, 16)))
        hphase, vphase = random_phase(rng, "xy")
        low = amplitude + 40
        ref = ranged(width, height, low, 1023 - low)
        pred = m.predict_pair(ref, 0, hphase, vphase)
        pattern = np.array([[amplitude if (r + c) % 2 else -amplitude for c in range(width)]
                            for r in range(height)])
        src = pred + pattern
        require(src.min() >= 0 and src.max() <= 1023, "boundary pattern fits without clipping")
        case.add(m.Block(case.new_id(), width, height, hphase, vphase, 0, qlog, rng.randint(0, 3000),
                         ref, src, f"pair 0 plus a checkerboard of {amplitude}"))

    # tiny variances: unit pixels above the prediction give V = 1, 2 and 3 in every subblock
    for count in (1, 2, 3):
        hphase, vphase = random_phase(rng, "xy")
        ref = ranged(16, 16, 100, 900)
        pattern = np.zeros((16, 16), dtype=int)
        for row in (0, 8):
            for column in (0, 8):
                for i in range(count):
                    pattern[row + i, column + 2 * i] = 1
        src = m.predict_pair(ref, 0, hphase, vphase) + pattern
        case.add(m.Block(case.new_id(), 16, 16, hphase, vphase, 0, 100, rng.randint(100, 3000),
                         ref, src, f"pair 0 plus {count} unit pixels a subblock"))

    seen_u = set()
    fractions = set()
    zero_variance = False
    rate_low = rate_high = dist_low = dist_high = False
    for e, s, c in all_subblocks(case):
        if c.u is None:
            zero_variance = True
        else:
            seen_u.add(c.u)
        if c.u is not None and 0 <= c.u <= 2047:
            fractions.add(c.fraction)
        rate_low |= c.rate_raw < 0
        rate_high |= c.rate_raw > 0xFFFF
        dist_low |= c.dist_raw < 0
        dist_high |= c.dist_raw > 0xFFFF
    require(zero_variance, "zero variance reached")
    chosen = [c.variance for e in case.entries for s in e.result.slots if s.pair == e.result.pair
              for c in s.subblocks]
    require({1, 2, 3} <= set(chosen), "variances 1, 2 and 3 in a chosen pair")
    require(min(seen_u) < 0 and max(seen_u) > 2047, "both clamps of u hit")
    require({-1, 0, 1, 2047, 2048} <= seen_u, "u at -1, 0, 1, 2047 and 2048")
    require({0, 31} <= fractions, "fractions 0 and 31 inside the range")
    require(rate_low and rate_high and dist_low and dist_high, "rate and distortion clamps hit")
    require(any(e.result.cost > m.RESULT_COST_MAX for e in case.entries), "the 43-bit cost saturates")
    require(any(e.block.lam == 0 for e in case.entries), "lambda 0")
    require(any(e.block.lam == m.LAMBDA_MAX for e in case.entries), "lambda at its maximum")
    require({0, 2047} <= {e.block.qlog for e in case.entries}, "qlog 0 and 2047")
    for e in case.entries:
        seen = [c.u for s in e.result.slots for c in s.subblocks if c.u is not None]
        if e.block.qlog == 2047:
            require(min(seen) < 0, "qlog 2047 takes u below 0")
        if e.block.qlog == 0:
            require(max(seen) > 2047, "qlog 0 takes u above 2047")
    exact = [s for e in case.entries for s in e.result.slots
             if all(c.energy == 0 for c in s.subblocks)]
    require(len(exact) >= 3, "exact predictions")
    require(any(e.block.ref.max() == e.block.ref.min() and e.result.slots[0].subblocks[0].u > 2047
                for e in case.entries), "extreme variance on a flat reference")


def build_random(case):
    rng = case.rng
    while case.cycle_bound() < 36000:
        width = rng.choice(m.SIZES)
        height = rng.choice(m.SIZES)
        case.add(case.make_block(width, height, rng.choice(("00", "0x", "x0", "xy", "xy", "xy"))),
                 junk=rng.random() < 0.5)


BUILDERS = [
    ("sizes", build_sizes),
    ("workload", build_workload),
    ("abandon", build_abandon),
    ("reload", build_reload),
    ("ring", build_ring),
    ("core_reset", build_core_reset),
    ("ring_reset", build_ring_reset),
    ("backpressure", build_backpressure),
    ("tlast", build_tlast),
    ("stream", build_stream),
    ("extremes", build_extremes),
    ("random", build_random),
]


def main(names):
    known = [name for name, _ in BUILDERS]
    for name in names:
        if name not in known:
            print(f"unknown case {name}")
            return 2
    failed = 0
    for number, (name, builder) in enumerate(BUILDERS):
        if names and name not in names:
            continue
        case = Case(name, number, 1000 + 17 * number)
        try:
            builder(case)
            check_frames(case)
        except CaseError as error:
            print(f"{name}: FAILED, {error}")
            failed += 1
            continue
        write_case(case)
        abandoned = sum(1 for e in case.entries for s in e.result.slots if s.abandoned is not None)
        errors = sum(1 for e in case.entries if e.result.err)
        print(f"{name}: {len(case.entries)} blocks, {case.beat_total()} beats, {abandoned} slots abandoned,"
              f" {errors} error frames, at most {case.cycle_bound()} issue cycles")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
