#!/usr/bin/env python3
# Naastra-GPM model self-check

import argparse
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_vectors
import gpm_model as model


def constant(value, W, H):
    return [[value] * W for _ in range(H)]


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def test_edges():
    # split 17 is partition 1, k 0, o 1: X = 16 - 2 = 14 on every row of 8x8
    check([model.sample_edge(1, 0, 1, l, 8, 8) for l in range(8)] == [4] * 8, "split 17 on 8x8")

    # split 3 on row 0 of 32x32: X = 64 + 24 + 64 = 152
    check(model.sample_edge(0, 0, 3, 0, 32, 32) == 38, "b = 38")

    # split 60 on column 0 of 32x32: X = 64 - 24 - 64 = -24, floor(-22 / 4) = -6
    check(model.sample_edge(3, 3, 0, 0, 32, 32) == -6, "b = -6")

    # split 60 on column 0 of 32x8: X = 16 - 6 - 64 = -54, floor(-52 / 4) = -13
    check(model.sample_edge(3, 3, 0, 0, 32, 8) == -13, "b = -13")


def test_weights():
    table = {
        1: [8, 24],
        2: [4, 12, 20, 28],
        4: [2, 6, 10, 14, 18, 22, 26, 30],
        8: list(range(1, 32, 2)),
    }
    for h, weights in table.items():
        check([model.weight(j, h) for j in range(2 * h)] == weights, "weights of h = %d" % h)

    # round half up after the sum
    check(model.blend(0, 800, 8) == 200, "blend 0, 800, 8")
    check(model.blend(0, 800, 24) == 600, "blend 0, 800, 24")
    check(model.blend(1023, 0, 1) == 991, "blend 1023, 0, 1")
    check(model.blend(0, 800, 29) == 725, "blend 0, 800, 29")
    check(model.blend(0, 1023, 1) == 32, "blend 0, 1023, 1")
    check(model.blend(1, 0, 16) == 1, "blend 1, 0, 16")


def step_cu():
    """8x8 with P0 = 0, P1 = 800 and every source row 0 0 0 200 600 800 800 800."""
    source = [[0, 0, 0, 200, 600, 800, 800, 800] for _ in range(8)]
    return [source, constant(0, 8, 8), constant(800, 8, 8)] + [constant(0, 8, 8)] * 3


def test_band_by_hand():
    arrays = step_cu()
    costs = model.pair_costs(arrays[0], arrays[1], arrays[2], 8, 8)

    # split 17 (b = 4): h = 1 blends 200 and 600 exactly, h = 2 misses by 100 four times a row
    check(costs[17] == [0, 3200, 9600, 16000], "split 17 costs %s" % costs[17])

    # split 16 (b = 3): h = 1 costs 200 + 400 + 200 a row
    check(costs[16][0] == 6400, "split 16 width 0 cost %d" % costs[16][0])


def test_step_result():
    arrays = step_cu()
    word, D = model.cu_result(arrays, 8, 8, 0x5A, 1, [(0, 1)])
    expected = (17 << 20) | (1 << 36) | (0x5A << 43) | (1 << 51)
    check(word == expected, "result 0x%016x, expected 0x%016x" % (word, expected))
    check(D == 460, "D %d" % D)


def test_low_extreme():
    # only column 0 differs, with P1 = 800 against a source of 0
    p1 = constant(0, 32, 32)
    for row in p1:
        row[0] = 800
    costs = model.pair_costs(constant(0, 32, 32), constant(0, 32, 32), p1, 32, 32)

    # b = -6: bands of h = 1 to 4 miss the line, h = 8 blends rows 0 and 1 to 725 and 775
    check(costs[60] == [25600, 25600, 25600, 25500], "split 60 costs %s" % costs[60])


def test_high_extreme():
    # only row 0 differs, with P0 = 800 against a source of 0
    p0 = constant(0, 32, 32)
    p0[0] = [800] * 32
    costs = model.pair_costs(constant(0, 32, 32), p0, constant(0, 32, 32), 32, 32)

    # b = 38: h = 8 blends columns 30 and 31 to 775 and 725
    check(costs[3] == [25600, 25600, 25600, 25500], "split 3 costs %s" % costs[3])


def test_pair_tie():
    # pairs 1 and 2 predict the source exactly at every choice, pair 0 never does
    source = [[3 * r + 5 * c for c in range(8)] for r in range(8)]
    arrays = [source, source, source, constant(0, 8, 8), constant(1023, 8, 8), constant(0, 8, 8)]
    word, D = model.cu_result(arrays, 8, 8, 0x00, 3, [(2, 3), (0, 1), (1, 0)])
    expected = (1 << 28) | (1 << 36) | (3 << 51)
    check(word == expected, "result 0x%016x, expected 0x%016x" % (word, expected))
    check(D == 972, "D %d" % D)


def test_tie_order():
    # pair 1 matches pair 0 at a lower split, and split 40 matches split 10 at a lower width
    first = [[900] * 4 for _ in range(64)]
    second = [[900] * 4 for _ in range(64)]
    first[40][3] = 7
    first[50][0] = 7
    second[5][0] = 7
    check(model.best_choice([first, second]) == (7, 0, 40, 3), "pair before split")
    first[10][3] = 7
    check(model.best_choice([first, second]) == (7, 0, 10, 3), "split before width")
    first[10][1] = 7
    check(model.best_choice([first, second]) == (7, 0, 10, 1), "lower width")


def test_largest_cost():
    arrays = [constant(1023, 32, 32)] + [constant(0, 32, 32)] * 5
    word, D = model.cu_result(arrays, 32, 32, 0xFF, 1, [(0, 0)])
    fields = model.unpack_result(word)
    check(fields["cost"] == 1047552 == 0xFFC00, "cost %d" % fields["cost"])
    check(fields["size"] == 10, "size %d" % fields["size"])
    check(D == 1228, "D %d" % D)


def test_error_and_latency():
    word = model.error_result(3, 0xF, 0xA5, 20)
    expected = (0xF << 39) | (0xA5 << 43) | (20 << 51) | (1 << 56) | (3 << 57)
    check(word == expected, "error result 0x%016x" % word)
    check(model.latency(32, 32, 20) == 20684, "D of 32x32, N = 20")
    check(model.latency(8, 16, 2) == 1228, "D of 8x16, N = 2")


def test_beats():
    # 8x8 source numbered in raster order, so beat 0 holds 0 to 15
    arrays = [[[8 * r + c for c in range(8)] for r in range(8)]] + [constant(1023, 8, 8)] * 5
    beats = model.cu_beats(arrays, 8, 8)
    check(len(beats) == 24, "beat count %d" % len(beats))
    check(beats[0] == sum(k << (10 * k) for k in range(16)), "beat 0")
    check(beats[1] == sum((16 + k) << (10 * k) for k in range(16)), "beat 1")
    check(beats[4] == (1 << 160) - 1, "beat 4 is C0")

    # 32-wide beats hold half a row
    wide = [[[(32 * r + c) % 1024 for c in range(32)] for r in range(32)]] + [constant(0, 32, 32)] * 5
    beats = model.cu_beats(wide, 32, 32)
    check(len(beats) == 384, "32x32 beat count %d" % len(beats))
    check(beats[1] & 0x3FF == 16, "beat 1 starts at column 16")
    check(model.beats_to_arrays(beats, 32, 32) == wide, "beats to arrays")


def random_array(rng, W, H, smooth):
    if not smooth:
        return [[rng.randrange(1024) for _ in range(W)] for _ in range(H)]
    base = rng.randrange(1024)
    gx = rng.uniform(-30, 30)
    gy = rng.uniform(-30, 30)
    return [[max(0, min(1023, int(base + gx * c + gy * r + rng.gauss(0, 8)))) for c in range(W)]
            for r in range(H)]


def test_cost_forms():
    rng = random.Random(7)
    for W, H in gen_vectors.SHAPES:
        for draw in range(3):
            source, p0, p1 = (random_array(rng, W, H, draw > 0) for _ in range(3))
            direct = model.pair_costs_direct(source, p0, p1, W, H)
            lines = model.pair_costs_lines(source, p0, p1, W, H)
            check(direct == lines, "cost forms differ on %dx%d draw %d" % (W, H, draw))


def test_prediction_cost():
    # a source equal to one prediction costs 0 there
    rng = random.Random(11)
    for W, H in gen_vectors.SHAPES:
        p0, p1 = random_array(rng, W, H, True), random_array(rng, W, H, True)
        split = rng.randrange(64)
        code = rng.randrange(4)
        source = model.predict_cu(p0, p1, W, H, split, code)
        costs = model.pair_costs(source, p0, p1, W, H)
        check(costs[split][code] == 0, "prediction of %dx%d split %d width %d" % (W, H, split, code))


def test_vector_words():
    pairs = [(j % 5, (4 * j + 1) % 5) for j in range(20)]
    word = gen_vectors.pack_header(16, 32, 0xC3, 20, pairs, 192)
    fields = gen_vectors.unpack_header(word)
    check(fields["size"] == 9 and fields["tag"] == 0xC3 and fields["N"] == 20, "header fields")
    check(fields["pairs"] == pairs and fields["beats"] == 192 and fields["spare"] == 0, "header pairs")
    check((word >> 17) & 0x3F == (1 << 3) | 0, "pair 0 field")
    check((word >> (17 + 6 * 19)) & 0x3F == (2 << 3) | 4, "pair 19 field")


def check_vectors(directory):
    """Recompute every record of the .vec files in a directory."""
    tests = []
    for name in sorted(os.listdir(directory)):
        if not name.endswith(".vec"):
            continue
        path = os.path.join(directory, name)

        def run(path=path):
            with open(path) as handle:
                check(handle.readline().rstrip("\n") == gen_vectors.HEADER_LINE, "first line")
            for index, item in enumerate(gen_vectors.read_vectors(path)):
                shape = model.shape_of(item["size"])
                check(shape is not None, "record %d size" % index)
                W, H = shape
                check(item["beats"] == 6 * W * H // 16, "record %d beat count" % index)
                check(item["spare"] == 0 and item["expect_spare"] == 0, "record %d spare bits" % index)
                check(all(pair == (0, 0) for pair in item["unused"]), "record %d unused pairs" % index)
                arrays = model.beats_to_arrays(item["beat_words"], W, H)
                word, D = model.cu_result(arrays, W, H, item["tag"], item["N"], item["pairs"])
                check(word == item["result"], "record %d result 0x%016x, file 0x%016x" % (index, word, item["result"]))
                check(D == item["D"], "record %d D" % index)

        tests.append(("vectors " + name, run))
    check(tests, "no .vec files in %s" % directory)
    return tests


def mutant_edge_truncated(part, k, o, line, W, H):
    n, L = model.line_geometry(part, W, H)
    X = 2 * n + (2 * o - 3) * n // 4 + model.SLOPES[part][k] * (line - L // 2)
    return int((X + 2) / 4)


def mutant_blend_floor(p0, p1, w):
    return (p0 * (32 - w) + p1 * w) >> 5


def mutant_prefix_wrap(prefix, index):
    if index < 0:
        return 0
    return prefix[index % model.PREFIX_ENTRIES]


def mutant_best_late(pair_table):
    best = None
    for j, costs in enumerate(pair_table):
        for split in range(64):
            for code in range(4):
                if best is None or costs[split][code] <= best[0]:
                    best = (costs[split][code], j, split, code)
    return best


MUTANTS = {
    "edge-truncated": ("sample_edge", mutant_edge_truncated),
    "blend-floor": ("blend", mutant_blend_floor),
    "prefix-wrap": ("prefix_entry", mutant_prefix_wrap),
    "best-late": ("best_choice", mutant_best_late),
}

TESTS = [
    ("sample edges by hand", test_edges),
    ("weights and rounding", test_weights),
    ("band costs by hand", test_band_by_hand),
    ("step CU result", test_step_result),
    ("edge b = -6 on 32 samples", test_low_extreme),
    ("edge b = 38 on 32 samples", test_high_extreme),
    ("tie to the lower pair", test_pair_tie),
    ("tie order of pair, split, width", test_tie_order),
    ("largest cost", test_largest_cost),
    ("error result and D", test_error_and_latency),
    ("beat packing", test_beats),
    ("cost forms on every shape", test_cost_forms),
    ("prediction costs 0", test_prediction_cost),
    ("vector header words", test_vector_words),
]


def main():
    parser = argparse.ArgumentParser(description="Self-check of the Naastra-GPM reference model.")
    parser.add_argument("--vectors", metavar="DIRECTORY", help="also recompute every .vec file in DIRECTORY")
    parser.add_argument("--mutate", choices=sorted(MUTANTS),
                        help="replace one model function by a known wrong one; the run must then fail")
    options = parser.parse_args()

    # plant the mutant before any test runs
    if options.mutate:
        name, replacement = MUTANTS[options.mutate]
        setattr(model, name, replacement)
        print("mutant %s replaces %s" % (options.mutate, name))

    tests = list(TESTS)
    if options.vectors:
        tests += check_vectors(options.vectors)

    passed = 0
    failed = 0
    for name, run in tests:
        try:
            run()
        except Exception as error:
            failed += 1
            reason = str(error) or type(error).__name__
            print("FAIL %s: %s" % (name, reason), flush=True)
            if not isinstance(error, AssertionError):
                traceback.print_exc()
        else:
            passed += 1
            print("PASS %s" % name, flush=True)

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
