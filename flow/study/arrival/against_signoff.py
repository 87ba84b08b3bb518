#!/usr/bin/env python3
"""Arrivals of a session against sign-off's own sink figures"""

import argparse
import csv


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="arrival table written by arrivals.tcl")
    parser.add_argument("facts", help="sign-off's sta.tsv of the same release, mode and corner")
    args = parser.parse_args()

    # Read sign-off's sinks, in ns
    sinks = {}
    with open(args.facts) as facts:
        for line in facts:
            words = line.rstrip("\n").split("\t")
            if words[0] == "sink":
                sinks[(words[1], words[2])] = float(words[3]) * 1000

    # Compare the mean of early and late pin by pin
    shifts = []
    with open(args.table) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            key = (row["clock"], row["pin"])
            if key in sinks:
                shifts.append((float(row["early"]) + float(row["late"])) / 2 - sinks[key])
    worst = max(abs(shift) for shift in shifts)
    print(f"against_signoff: {len(shifts)} of {len(sinks)} sinks compared, largest difference {worst:.4f} ps")


if __name__ == "__main__":
    main()
