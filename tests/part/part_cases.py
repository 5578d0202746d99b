#!/usr/bin/env python3
"""Stimulus and expected results for the gpm_part unit bench."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gpm_model  # noqa: E402

RESET_EDGES = 10
FIRST_EDGE = 20
RESULT_DELAY = 39


def random_arrays(rng, W, H, style):
    """Source, P0 and P1 of one visit."""
    def plane(function):
        return [[max(0, min(1023, function(r, c))) for c in range(W)] for r in range(H)]

    if style == "noise":
        return [plane(lambda r, c: rng.randrange(1024)) for _ in range(3)]
    if style == "equal":
        source = plane(lambda r, c: rng.randrange(1024))
        low = plane(lambda r, c: rng.randrange(1024))
        return [source, low, [row[:] for row in low]]
    if style == "extreme":
        source = plane(lambda r, c: 1023)
        zero = plane(lambda r, c: 0)
        return [source, zero, [row[:] for row in zero]]

    # two smooth regions split by a random straight edge, with some noise
    dx = rng.uniform(-1.0, 1.0)
    dy = rng.uniform(-1.0, 1.0)
    cut = rng.uniform(-0.3, 0.3) * (W + H)
    left = rng.randrange(100, 900)
    right = rng.randrange(100, 900)
    noise = 40 if style == "edge" else 3

    def region(r, c):
        return (c - W / 2) * dx + (r - H / 2) * dy > cut

    source = plane(lambda r, c: (right if region(r, c) else left) + rng.randrange(-noise, noise + 1))
    low = plane(lambda r, c: left + rng.randrange(-noise, noise + 1))
    high = plane(lambda r, c: right + rng.randrange(-noise, noise + 1))
    return [source, low, high]


def line_segments(arrays, kind, line, W, H, rng):
    """Broadcast segments of one line."""
    source, low, high = arrays
    n = W if kind == 0 else H
    if kind == 0:
        values = [(source[line][i], low[line][i], high[line][i]) for i in range(n)]
    else:
        values = [(source[i][line], low[i][line], high[i][line]) for i in range(n)]
    count = 1 if n <= 16 else 2
    segments = []
    for seg in range(count):
        data = 0
        mask = 0
        for k in range(16):
            i = 16 * seg + k
            if i < n:
                sample = values[i]
                mask |= 1 << k
            else:
                # fill samples off the line with noise, which the mask must remove
                sample = tuple(rng.randrange(1024) for _ in range(3))
            for array, value in enumerate(sample):
                data |= value << (160 * array + 10 * k)
        segments.append({"kind": kind, "line": line, "seg": seg, "last": seg == count - 1, "mask": mask, "data": data})
    return segments


def pack_event(event):
    word = event.get("data", 0)
    word |= event.get("mask", 0) << 480
    word |= event.get("valid", 0) << 496
    word |= event.get("kind", 0) << 497
    word |= event.get("slot", 0) << 498
    word |= event.get("line", 0) << 499
    word |= event.get("seg", 0) << 504
    word |= int(event.get("last", False)) << 505
    word |= event.get("start", 0) << 506
    word |= event.get("start_slot", 0) << 507
    word |= event.get("shape", 0) << 508
    word |= event.get("pair", 0) << 512
    word |= event.get("reset", 0) << 517
    word |= event["edge"] << 544
    return word


def build(seed, visits, reset_visit=None):
    rng = random.Random(seed)
    events = {}
    expected = []
    read_edges = set()

    def forbidden(edge):
        # a last segment sampled at this edge would be written on a read edge
        return edge + 3 in read_edges

    def load(arrays, W, H, slot, edge):
        lines = [(0, y) for y in range(H)] + [(1, x) for x in range(W)]
        rng.shuffle(lines)
        for kind, line in lines:
            segments = line_segments(arrays, kind, line, W, H, rng)
            while forbidden(edge + len(segments) - 1) or any(e in events and events[e].get("valid") for e in range(edge, edge + len(segments))):
                edge += 1
            for segment in segments:
                event = events.setdefault(edge, {"edge": edge})
                event.update(segment)
                event["valid"] = 1
                event["slot"] = slot
                edge += 1
            # leave a gap now and then
            edge += rng.choice((0, 0, 0, 1, 3))
        return edge + 2

    loaded = load(visits[0][3], visits[0][0], visits[0][1], 0, FIRST_EDGE)
    start = loaded + 3
    for index, (W, H, pair, arrays, gap) in enumerate(visits):
        slot = index % 2
        longest = max(W, H)
        for line in range(longest):
            read_edges.add(start + 2 + 32 * line)
        event = events.setdefault(start, {"edge": start})
        event.update({"start": 1, "start_slot": slot, "shape": gpm_model.size_code(W, H), "pair": pair})

        if index == reset_visit:
            # Reset for 8 edges during this visit, which then gives no result. The next pair is loaded
            # from the first edge that the partitions accept after the reset.
            first = start + 40
            for edge in range(first, first + 8):
                events.setdefault(edge, {"edge": edge})["reset"] = 1
            following = visits[index + 1]
            loaded = load(following[3], following[0], following[1], 1 - slot, first + 9)
            start = loaded + 3
            continue

        # the next pair is loaded during this visit
        if index + 1 < len(visits):
            following = visits[index + 1]
            loaded = load(following[3], following[0], following[1], 1 - slot, start + 1)

        # expected best of each partition
        costs = gpm_model.pair_costs(arrays[0], arrays[1], arrays[2], W, H)
        for part in range(4):
            best = None
            for split in range(16 * part, 16 * part + 16):
                for code in range(4):
                    if best is None or costs[split][code] < best[0]:
                        best = (costs[split][code], split, code)
            expected.append((start + 32 * longest + RESULT_DELAY, part, best[0], best[1], best[2], pair))

        following_start = start + 32 * longest + gap
        start = max(following_start, loaded + 3)
    return [events[e] for e in sorted(events)], expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reset", action="store_true", help="reset the partitions during the second visit")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    shapes = [(32, 32, "edge"), (32, 32, "noise"), (16, 16, "edge"), (8, 8, "edge"), (8, 32, "smooth"),
              (32, 8, "edge"), (16, 32, "noise"), (32, 16, "smooth"), (8, 16, "edge"), (16, 8, "equal"),
              (32, 32, "extreme"), (8, 8, "noise"), (32, 32, "smooth")]
    visits = []
    for W, H, style in shapes:
        gap = rng.choice((0, 0, 5))
        visits.append((W, H, rng.randrange(20), random_arrays(rng, W, H, style), gap))

    if args.reset:
        visits = visits[:5]
    events, expected = build(args.seed, visits, 1 if args.reset else None)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "events.hex"), "w") as handle:
        for event in events:
            handle.write("%0144x\n" % pack_event(event))
    with open(os.path.join(args.out, "expected.hex"), "w") as handle:
        for edge, part, cost, split, code, pair in expected:
            word = cost | (split << 20) | (code << 26) | (pair << 28) | (part << 33) | (edge << 64)
            handle.write("%024x\n" % word)
    print("part_cases: %d visits, %d events, %d results, last result at edge %d"
          % (len(visits), len(events), len(expected), max(e[0] for e in expected)))


if __name__ == "__main__":
    main()
