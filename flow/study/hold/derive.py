#!/usr/bin/env python3
"""Derive the hold buffers that each end needs on sign-off's wires."""

import argparse
import collections
import math

# Delay of one cell driving a scan flop's pin (0.6 fF), ps, from the kit's
# Liberty at FF and SS (flow/study/hold/cell_delays.sh)
CELL_DELAY = {
    "BUFx2": {"FF": 13.0, "SS": 26.2},
    "HB4xp67": {"FF": 36.1, "SS": 72.7},
}


def read_ends(path):
    ends = {}
    with open(path) as stream:
        for line in stream:
            cls, pin, slack, buffers, buffer_delay, without = line.split()
            ends[pin] = (cls, float(slack), int(buffers), float(without))
    return ends


def read_counts(path):
    counts = collections.Counter()
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                break
            if len(fields) == 3 and fields[2].isdigit() and fields[0] != "class":
                counts[fields[0]] += int(fields[2])
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--classes", required=True, help="hold_classes_STAGE_FF.txt; its .ends and the SS twin are read too")
    parser.add_argument("--margin", type=float, default=15.0, help="hold margin that repair aims for, ps")
    args = parser.parse_args()

    fast = read_ends(args.classes + ".ends")
    slow = read_ends(args.classes.replace("_FF.txt", "_SS.txt") + ".ends")
    counts = read_counts(args.classes)
    total = sum(counts.values())

    rows = collections.defaultdict(lambda: collections.Counter())
    for pin, (cls, slack, buffers, without) in fast.items():
        need_fast = max(0.0, args.margin - without)
        need_slow = max(0.0, args.margin - slow[pin][3]) if pin in slow else 0.0
        row = rows[cls]
        row["ends"] += 1
        row["ends_needing"] += need_fast > 0 or need_slow > 0
        row["need_ps"] += need_fast
        for cell, delay in CELL_DELAY.items():
            row[cell] += max(math.ceil(need_fast / delay["FF"]), math.ceil(need_slow / delay["SS"]))

    print(f"{'class':24s} {'buffers':>7s} {'share':>6s} {'ends':>5s} {'needing':>7s} {'mean need ps':>12s} "
          f"{'BUFx2':>6s} {'HB4xp67':>7s}")
    sums = collections.Counter()
    for cls in sorted(rows, key=lambda name: -counts[name]):
        row = rows[cls]
        print(f"{cls:24s} {counts[cls]:7d} {100 * counts[cls] / total:5.1f}% {row['ends']:5d} {row['ends_needing']:7d} "
              f"{row['need_ps'] / row['ends']:12.1f} {row['BUFx2']:6d} {row['HB4xp67']:7d}")
        sums.update(row)
        sums["buffers"] += counts[cls]
    print(f"{'all':24s} {total:7d} {'':6s} {sums['ends']:5d} {sums['ends_needing']:7d} {'':12s} "
          f"{sums['BUFx2']:6d} {sums['HB4xp67']:7d}")
    unplaced = total - sums["buffers"]
    if unplaced:
        print(f"{unplaced} buffers on classes without a timed end")


if __name__ == "__main__":
    main()
