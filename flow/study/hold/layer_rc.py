#!/usr/bin/env python3
"""Fit each routing layer's resistance and capacitance per micron to an extracted SPEF."""

import argparse
import re
import sys

import numpy as np

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
VIAS = ["V1", "V2", "V3", "V4", "V5", "V6"]


def read_def(path, skip):
    """Return {net: (use, {layer: um}, {via layer: count})} of the routed nets."""
    nets = {}
    units = 1000.0
    in_nets = False
    name = None
    use = "SIGNAL"
    lengths = via_counts = None
    layer = None
    point = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                use = "SIGNAL"
                lengths = dict.fromkeys(LAYERS, 0.0)
                via_counts = dict.fromkeys(VIAS, 0)
                nets[name] = (use, lengths, via_counts)
            if "+ USE" in text:
                use = text.split("+ USE")[1].split()[0]
                nets[name] = (use, lengths, via_counts)
            found = re.search(r"(?:ROUTED|NEW) (M\d)\s+(.*)", text)
            if not found:
                continue
            layer, rest = found.group(1), found.group(2)
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
            point = None
            for x, y in points:
                if point is None:
                    point = (float(x), float(y))
                    continue
                new = (point[0] if x == "*" else float(x), point[1] if y == "*" else float(y))
                if layer in lengths:
                    lengths[layer] += (abs(new[0] - point[0]) + abs(new[1] - point[1])) / units
                point = new
            via = re.search(r"\)\s+(VIA(\d)\d\S*)", rest)
            if via:
                via_counts[f"V{via.group(2)}"] += 1
    return {net: value for net, value in nets.items() if not re.search(skip, net)}


def read_spef(path):
    """Return {net: (capacitance fF, sum of resistances ohm)}."""
    names = {}
    totals = {}
    net = None
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map" and line.startswith("*") and not line.startswith("*D_NET"):
                parts = line.split()
                if len(parts) == 2:
                    names[parts[0]] = parts[1].replace("\\", "")
                    continue
            if line.startswith("*D_NET"):
                section = None
                parts = line.split()
                net = names.get(parts[1], parts[1])
                totals[net] = [float(parts[2]) * 1000.0, 0.0]
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "res":
                parts = line.split()
                if len(parts) == 4:
                    totals[net][1] += float(parts[3])
    return totals


def fit(rows, columns):
    matrix = np.array([row[0] for row in rows])
    target = np.array([row[1] for row in rows])
    solution, *_ = np.linalg.lstsq(matrix, target, rcond=None)
    predicted = matrix @ solution
    error = np.abs(predicted - target).sum() / target.sum()
    return dict(zip(columns, solution)), error


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--skip", default=r"^(core|fab)_trunk_.*_net$|^(core|fab)_clk$")
    parser.add_argument("--use", default="ALL", help="SIGNAL, CLOCK or ALL")
    args = parser.parse_args()

    print(f"layer rc: reading {args.def_file}", file=sys.stderr)
    nets = read_def(args.def_file, args.skip)
    print(f"layer rc: reading {args.spef}", file=sys.stderr)
    totals = read_spef(args.spef)

    cap_rows = []
    res_rows = []
    for net, (use, lengths, via_counts) in nets.items():
        if args.use != "ALL" and use != args.use:
            continue
        if net not in totals or sum(lengths.values()) < 1.0:
            continue
        capacitance, resistance = totals[net]
        cap_rows.append(([lengths[layer] for layer in LAYERS] + [1.0], capacitance))
        res_rows.append(([lengths[layer] for layer in LAYERS] + [via_counts[via] for via in VIAS], resistance))
    print(f"layer rc: {len(cap_rows)} nets fitted ({args.use})")

    capacitance, cap_error = fit(cap_rows, LAYERS + ["pins"])
    resistance, res_error = fit(res_rows, LAYERS + VIAS)
    print(f"{'layer':6s} {'fF/um':>8s} {'ohm/um':>8s}")
    for layer in LAYERS:
        print(f"{layer:6s} {capacitance[layer]:8.4f} {resistance[layer]:8.2f}")
    for via in VIAS:
        print(f"{via:6s} {'':8s} {resistance[via]:8.2f}")
    print(f"fixed capacitance a net {capacitance['pins']:.3f} fF")
    print(f"mean error: capacitance {100 * cap_error:.1f}%, resistance {100 * res_error:.1f}%")


if __name__ == "__main__":
    main()
