import random
import sys

import numpy as np

from model import ifs_model as m


def check_filter_sums():
    m.check_filters()
    bad = [list(row) for row in m.REGULAR]
    bad[5][3] += 2
    try:
        m.check_filters([bad])
    except AssertionError:
        return
    raise AssertionError("a phase summing to 130 was accepted")


def check_phase_zero_identity():
    rng = random.Random(11)
    for width in m.SIZES:
        for height in m.SIZES:
            ref = np.array([[rng.randrange(1024) for _ in range(width + 7)] for _ in range(height + 7)])
            for pair in range(9):
                pred = m.predict_pair(ref, pair, 0, 0)
                assert np.array_equal(pred, ref[3:3 + height, 3:3 + width]), (width, height, pair)


def check_prediction_by_loops():
    rng = random.Random(14)
    for pair in range(9):
        width, height = rng.choice(((8, 8), (16, 8), (8, 16)))
        hphase, vphase = rng.randrange(16), rng.randrange(16)
        ref = [[rng.randrange(1024) for _ in range(width + 7)] for _ in range(height + 7)]
        htaps = m.FILTERS[pair % 3][hphase]
        vtaps = m.FILTERS[pair // 3][vphase]
        inter = [[(sum(htaps[t] * ref[r][c + t] for t in range(8)) + 4) >> 3 for c in range(width)]
                 for r in range(height + 7)]
        pred = [[min(1023, max(0, (sum(vtaps[t] * inter[r + t][c] for t in range(8)) + 1024) >> 11))
                 for c in range(width)] for r in range(height)]
        assert np.array_equal(m.predict_pair(np.array(ref), pair, hphase, vphase), np.array(pred)), pair


def check_variance_never_negative():
    rng = random.Random(12)
    for trial in range(200):
        kind = trial % 4
        src = np.array([[rng.randrange(1024) for _ in range(16)] for _ in range(16)])
        if kind == 0:
            pred = np.zeros((16, 16), dtype=np.int64)
        elif kind == 1:
            pred = np.full((16, 16), 1023)
        elif kind == 2:
            pred = src - rng.randrange(-3, 4)
            pred = np.clip(pred, 0, 1023)
        else:
            pred = np.array([[rng.randrange(1024) for _ in range(16)] for _ in range(16)])
        for total, energy, variance in m.subblock_stats(src, pred):
            assert variance >= 0
            assert variance == energy - ((total * total) >> 6)


def check_log2():
    assert m.log2_q6(1) == 0
    assert m.log2_q6(2) == 64
    assert m.log2_q6(3) == 96
    assert m.log2_q6(256) == 512
    assert m.log2_q6((1 << 27) - 1) == 26 * 64 + 63


def check_clamps():
    # zero variance and both ends of the knot range
    assert m.knot_position(0, 0) == (None, 0, 0)
    assert m.knot_position(1, 2047) == (-1407, 0, 0)
    assert m.knot_position((1 << 27) - 1, 0) == (2367, 63, 0)

    # exact ends: V = 2^p gives L = 64p
    assert m.knot_position(1 << 10, 640 - 384 + 1024 - 0) == (0, 0, 0)
    assert m.knot_position(1 << 10, 640 - 384 + 1024 - 1)[0] == 1
    assert m.knot_position(1 << 10, 640 - 384 + 1024 + 1) == (-1, 0, 0)
    assert m.knot_position(1 << 26, 0) == (64 * 26 - 384 + 1024, 63, 0)
    assert m.knot_position(1 << 26, 2304 - 2047) == (2047, 63, 31)
    assert m.knot_position(1 << 26, 2304 - 2048) == (2048, 63, 0)

    # rate and distortion clamps
    table = [0] * m.TABLE_WORDS
    table[63] = m.table_word(65000, 0, 100, 0)
    table[32] = m.table_word(65000, 32767, 100, -32768)
    qlog = 64 * 20 - 384 + 1024 - 32 * 32 - 31     # V = 2^20 lands on knot 32, f = 31
    cost = m.subblock_cost((0, 1 << 20, 1 << 20), 0, qlog, 4, table)
    assert (cost.knot, cost.fraction) == (32, 31)
    assert cost.rate == 0xFFFF and cost.dist == 0
    assert cost.dist_cost == 0 and cost.rate_cost == 0xFFFF


def check_hand_example():
    # 8x8 block, flat reference 100, phases (0, 0): every pair predicts 100.
    # Source 103 in columns 0..3 and 99 in columns 4..7, so e = 3 or -1:
    #   S = 32*3 - 32 = 64, E = 32*9 + 32*1 = 320, V = 320 - (64*64 >> 6) = 256
    #   L(256) = 64*8 + 0 = 512, qlog 5: u = 512 - 384 - 5 + 1024 = 1147
    #   k = 1147 >> 5 = 35, f = 1147 & 31 = 27
    # Band 0 knot 35 holds rate 1000, slope -65, dist 16384, slope -3200:
    #   rp = 1000 + (-1755 >> 5) = 1000 - 55 = 945
    #   dp = 16384 + (-86400 >> 5) = 16384 - 2700 = 13684
    #   D = 320*13684 >> 15 = 4378880 >> 15 = 133
    #   LR = 10*945 >> 2 = 2362, C = 2495
    # All five pairs cost 2495, so pair 0 is chosen and h* = 0.
    ref = np.full((15, 15), 100)
    src = np.array([[103] * 4 + [99] * 4 for _ in range(8)])
    table = [0] * m.TABLE_WORDS
    table[35] = m.table_word(1000, -65, 16384, -3200)
    block = m.Block(0x1234, 8, 8, 0, 0, 0, 5, 10, ref, src)

    result = m.search(block, table)
    first = result.slots[0].subblocks[0]
    assert (first.total, first.energy, first.variance) == (64, 320, 256)
    assert (first.u, first.knot, first.fraction) == (1147, 35, 27)
    assert (first.rate, first.dist) == (945, 13684)
    assert (first.dist_cost, first.rate_cost, first.cost) == (133, 2362, 2495)
    assert [s.pair for s in result.slots] == [0, 1, 2, 3, 6]
    assert [s.cost for s in result.slots] == [2495] * 5
    assert [s.abandoned for s in result.slots] == [None] * 5
    assert (result.hbest, result.pair, result.cost) == (0, 0, 2495)
    assert result.word == 0x1234 | (2495 << 21)
    assert block.descriptor() == 0x1234 | (5 << 29) | (10 << 40)


def check_saturation():
    assert m.result_word(1, 8, 1, 1 << 44) == 1 | (8 << 16) | (1 << 20) | (m.RESULT_COST_MAX << 21)
    assert m.result_word(0, 0, 0, m.RESULT_COST_MAX) >> 21 == m.RESULT_COST_MAX


def check_frame():
    rng = random.Random(13)
    for width in m.SIZES:
        for height in m.SIZES:
            ref = np.array([[rng.randrange(1024) for _ in range(width + 7)] for _ in range(height + 7)])
            src = np.array([[rng.randrange(1024) for _ in range(width)] for _ in range(height)])
            block = m.Block(0, width, height, 0, 0, 0, 0, 0, ref, src)
            beats = m.frame_beats(block)
            assert len(beats) == m.beat_count(width, height)
            assert [t for t, _ in beats].count(1) == 1 and beats[-1][0] == 1
            wpr = m.WORDS_PER_ROW[width]
            first_source = m.reference_beat_count(width, height)
            assert (beats[wpr][1] & 1023) == ref[1, 0]
            assert (beats[1][1] >> 10) & 1023 == ref[0, 13]
            last_row = first_source + (height - 1) * width // 8
            assert (beats[last_row + width // 8 - 1][1] >> 112) & 1023 == src[height - 1, width - 1]
    assert m.beat_count(8, 8) == 38 and m.beat_count(64, 64) == 938


CHECKS = [
    check_filter_sums,
    check_phase_zero_identity,
    check_prediction_by_loops,
    check_variance_never_negative,
    check_log2,
    check_clamps,
    check_hand_example,
    check_saturation,
    check_frame,
]


def main():
    failed = 0
    for check in CHECKS:
        try:
            check()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {check.__name__}: {error}")
    print(f"{len(CHECKS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
