#!/usr/bin/env python3
"""Slack of the tile on two extractions, run by run"""

import argparse
import statistics

SIDES = ("router", "openroad")
NEAR_PS = 100.0


def read_summary(path):
    found = {}
    for line in open(path):
        words = line.split(maxsplit=1)
        if len(words) == 2:
            found[words[0]] = words[1].strip()
    return found


def read_ends(path):
    ends = {}
    with open(path) as table:
        next(table)
        for line in table:
            pin, setup, hold = line.rstrip("\n").split("\t")
            ends[pin] = {check: float(slack) for check, slack in (("setup", setup), ("hold", hold)) if slack != "none"}
    return ends


def spread(values):
    values = sorted(values)
    at = lambda share: values[min(len(values) - 1, int(share * len(values)))]
    return (f"mean {statistics.fmean(values):+6.2f}, median {statistics.median(values):+6.2f}, "
            f"5% {at(0.05):+6.2f}, 95% {at(0.95):+6.2f}, from {values[0]:+6.2f} to {values[-1]:+6.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", required=True, help="folder of the timing sessions")
    parser.add_argument("--runs", nargs="+", required=True, help="mode_corner of each session")
    parser.add_argument("--finish", required=True, help="summary of the tile's finishing stage")
    args = parser.parse_args()

    # Both corners in one session, against the finishing stage's own figures
    finish = read_summary(args.finish)
    both = {side: read_summary(f"{args.timing}/{side}_corners.txt") for side in SIDES}
    print("Both corners in one session, func, ps (finishing stage, router, OpenROAD, change)")
    for key in ("ss_setup_wns_ps", "ss_hold_wns_ps", "ff_setup_wns_ps", "ff_hold_wns_ps"):
        a, b = (float(both[side][key]) for side in SIDES)
        print(f"  {key:<16} {float(finish[key]):8.1f} {a:8.1f} {b:8.1f} {b - a:+6.1f}")
    same = all(both["router"][key] == finish[key] for key in finish if key.endswith("_wns_ps"))
    print(f"  the router's side {'repeats' if same else 'does not repeat'} the finishing stage's slack")
    print()

    # Worst slack and its path on each side
    print("Worst slack, ps (router, OpenROAD, change)")
    for run in args.runs:
        summary = {side: read_summary(f"{args.timing}/{side}_{run}.txt") for side in SIDES}
        for side in SIDES:
            for key in ("unannotated_drivers", "partial_drivers", "unclocked_registers"):
                if summary[side][key] != summary["router"][key]:
                    print(f"  {run}: {key} {summary['router'][key]} on the router's SPEF, {summary[side][key]} on {side}'s")
        for check in ("setup", "hold"):
            a, b = (float(summary[side][f"{check}_wns_ps"]) for side in SIDES)
            print(f"  {run:<9} {check:<5} {a:8.1f} {b:8.1f} {b - a:+6.1f}")
            for side in SIDES:
                print(f"      {side:<8} {summary[side][f'{check}_start']} -> {summary[side][f'{check}_end']}")
    print()

    # Slack of every end
    print(f"Slack change at each end, OpenROAD's less the router's, ps (ends under {NEAR_PS:.0f} ps on the router's)")
    for run in args.runs:
        ends = {side: read_ends(f"{args.timing}/{side}_{run}_ends.tsv") for side in SIDES}
        for check in ("setup", "hold"):
            shared = sorted(pin for pin in set(ends["router"]) & set(ends["openroad"])
                            if check in ends["router"][pin] and check in ends["openroad"][pin])
            changes = {pin: ends["openroad"][pin][check] - ends["router"][pin][check] for pin in shared}
            near = [changes[pin] for pin in shared if ends["router"][pin][check] < NEAR_PS]
            print(f"  {run:<9} {check:<5} {len(shared)} ends: {spread(changes.values())}")
            if near:
                print(f"  {'':<9} {'':<5} {len(near)} near: {spread(near)}")
            moved = sorted(shared, key=lambda pin: -abs(changes[pin]))[:3]
            print(f"  {'':<9} {'':<5} most moved: " + ", ".join(
                f"{pin} {ends['router'][pin][check]:.1f} to {ends['openroad'][pin][check]:.1f}" for pin in moved))


if __name__ == "__main__":
    main()
