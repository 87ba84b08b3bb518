#!/usr/bin/env python3
"""Mean clock arrivals of the arrival sessions"""

import argparse
import csv
import os
import statistics
import sys


def load(path):
    with open(path) as table:
        return {row["pin"]: row for row in csv.DictReader(table, delimiter="\t")}


def load_ports(path):
    groups = {}
    if os.path.exists(path):
        with open(path) as table:
            for row in csv.DictReader(table, delimiter="\t"):
                groups.setdefault(row["pin"], set()).add(row["group"])
    return groups


def mean(rows, key):
    values = [key(row) for row in rows]
    return statistics.fmean(values) if values else float("nan")


def middle(row):
    return (float(row["early"]) + float(row["late"])) / 2


def late(row):
    return float(row["late"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="arrival tables written by arrivals.tcl")
    parser.add_argument("--registers", help="file of register clock pins to list one by one")
    args = parser.parse_args()

    # Summarize each session
    print(f"{'session':34} {'clock':9} {'top pins':>8} {'top mid':>8} {'top late':>8} "
          f"{'ports':>6} {'port mid':>8} {'port late':>9} {'intf mid':>8}")
    sessions = {}
    for path in args.tables:
        name = os.path.basename(path).removesuffix(".tsv")
        rows = load(path)
        ports = load_ports(path.removesuffix(".tsv") + "_ports.tsv")
        sessions[name] = rows
        for clock in ("core_clk", "fab_clk"):
            top = [row for row in rows.values() if row["kind"] == "top" and row["clock"] == clock]
            at_ports = [row for pin, row in rows.items() if pin in ports and row["clock"] == clock]
            interface = [row for pin, row in rows.items() if "interface" in ports.get(pin, ()) and row["clock"] == clock]
            print(f"{name:34} {clock:9} {len(top):8d} {mean(top, middle):8.1f} {mean(top, late):8.1f} "
                  f"{len(at_ports):6d} {mean(at_ports, middle):8.1f} {mean(at_ports, late):9.1f} "
                  f"{mean(interface, middle):8.1f}")

    # List the named registers
    if args.registers:
        print()
        print(f"{'register':66} " + " ".join(f"{name[:20]:>20}" for name in sessions))
        for pin in (line.strip() for line in open(args.registers)):
            if not pin:
                continue
            cells = []
            for rows in sessions.values():
                row = rows.get(pin)
                cells.append(f"{middle(row):8.1f} {late(row):11.1f}" if row else f"{'-':>20}")
            print(f"{pin:66} " + " ".join(cells))
    print(f"compare: {len(sessions)} sessions", file=sys.stderr)


if __name__ == "__main__":
    main()
