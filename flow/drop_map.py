#!/usr/bin/env python3
"""Static drop map of a routed level from the voltages of the power analysis."""

import argparse
import collections
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of the power analysis")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--bin-x", type=float, default=8.0)
    parser.add_argument("--bin-y", type=float, default=4.0)
    parser.add_argument("--y-max", type=float, default=40.0)
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so drop is its rise")
    args = parser.parse_args()

    # Take the worst point of each bin
    worst = collections.defaultdict(float)
    overall = (0.0, None)
    with open(args.voltages) as handle:
        for row in csv.DictReader(handle):
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
            drop = volts if args.ground else args.supply - volts
            if drop > overall[0]:
                overall = (drop, (row["Instance"], x, y))
            if y < args.y_max:
                key = (int(x // args.bin_x), int(y // args.bin_y))
                worst[key] = max(worst[key], drop)
    if overall[1] is None:
        sys.exit("drop_map: no points read")

    # Print the map, north at the top, in millivolts
    columns = max(key[0] for key in worst) + 1
    rows = int(args.y_max // args.bin_y)
    print(f"worst drop {overall[0] * 1000:.2f} mV ({overall[0] / args.supply * 100:.2f}%) "
          f"at {overall[1][0]} ({overall[1][1]:.1f}, {overall[1][2]:.1f}) um")
    print(f"worst drop in mV per {args.bin_x:g} x {args.bin_y:g} um bin, y below {args.y_max:g} um")
    for row in reversed(range(rows)):
        cells = [f"{worst[(column, row)] * 1000:4.1f}" if (column, row) in worst else "   ."
                 for column in range(columns)]
        print(f"{row * args.bin_y:5.0f} " + " ".join(cells))
    print("  x/um " + " ".join(f"{column * args.bin_x:4.0f}" for column in range(columns)))


if __name__ == "__main__":
    main()
