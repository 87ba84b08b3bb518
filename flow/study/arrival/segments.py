#!/usr/bin/env python3
"""Clock path of one register, stage by stage, in several sessions"""

import argparse
import csv
import os


def load(path, register):
    with open(path) as table:
        return [row for row in csv.DictReader(table, delimiter="\t") if row["register"] == register]


PARTS = ("port to trunk", "trunk buffers", "trunk wires", "tap", "tree", "clock gate", "leaf net", "total")


def part(row, previous, last):
    name = row["pin"].split("/")[0]
    if previous is None or previous["cell"] == "port":
        return "port to trunk"
    if last:
        return "leaf net"
    if "_tap" in name and "clkbuf" not in name and row["pin"].endswith("/Y"):
        return "tap"
    if "_trunk_" in name or ("_tap" in name and "clkbuf" not in name):
        return "trunk buffers" if row["pin"].endswith("/Y") else "trunk wires"
    if row["cell"].startswith("ICG") and row["pin"].endswith("/GCLK"):
        return "clock gate"
    return "tree"


def summarize(paths, names, time):
    print(f"{'session':34} " + " ".join(f"{name:>13}" for name in PARTS))
    for name, rows in zip(names, paths):
        sums = dict.fromkeys(PARTS, 0.0)
        previous = None
        for index, row in enumerate(rows):
            step = time(row) - (time(previous) if previous else 0.0)
            sums[part(row, previous, index == len(rows) - 1)] += step
            previous = row
        sums["total"] = time(rows[-1])
        print(f"{name:34} " + " ".join(f"{sums[key]:13.1f}" for key in PARTS))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("register")
    parser.add_argument("traces", nargs="+", help="trace tables written by arrivals.tcl")
    parser.add_argument("--late", action="store_true", help="late arrivals rather than the mean of early and late")
    parser.add_argument("--summary", action="store_true", help="sum the steps by part of the clock network")
    args = parser.parse_args()

    def time(row):
        return float(row["late"]) if args.late else (float(row["early"]) + float(row["late"])) / 2

    paths = [load(path, args.register) for path in args.traces]
    names = [os.path.basename(path).removesuffix("_trace.tsv") for path in args.traces]
    if args.summary:
        summarize(paths, names, time)
        return

    # Line the sessions up pin by pin
    pins = [row["pin"] for row in paths[0]]
    by_pin = [{row["pin"]: row for row in path} for path in paths]
    print(f"{'pin':44} {'cell':22} " + " ".join(f"{name[:24]:>24}" for name in names))
    print(f"{'':44} {'':22} " + " ".join(f"{'at':>8} {'step':>7} {'slew':>7}" for name in names))
    before = [0.0] * len(paths)
    for pin in pins:
        cells = []
        for index, rows in enumerate(by_pin):
            row = rows.get(pin)
            if row is None:
                cells.append(f"{'-':>24}")
                continue
            at = time(row)
            cells.append(f"{at:8.1f} {at - before[index]:7.1f} {float(row['slew']):7.1f}")
            before[index] = at
        cell = paths[0][pins.index(pin)]["cell"]
        print(f"{pin[:44]:44} {cell[:22]:22} " + " ".join(cells))


if __name__ == "__main__":
    main()
