#!/usr/bin/env python3
"""List the clock trunk's wires by layer and width from a routed DEF, and check them.

Each trunk net is to run on its rule's layers at its rule's width. Wire on
other layers is allowed only as the way into a pin, up to --pin-way um a net.
Patches at pins are left out, and tapers at pins, which take the layers' own
width, are listed apart. A net that is missing, has
no wire, or has no rule fails, as does any wire on a rule layer at another
width.
"""

import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def(path, pattern):
    """Units, non-default rules and the routing of the nets matching pattern."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rules = {}
    block = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    if block:
        for name, body in re.findall(r"-\s+(\S+)(.*?);", block.group(1), re.S):
            rules[name] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", body)}
    nets = {}
    ruled = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"trunk wires: {path} has no NETS section")
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
        if rule:
            ruled[head.group(1)] = rule.group(1)
        if not re.search(pattern, head.group(1)):
            continue
        routed = re.search(r"\+ ROUTED (.*)", statement, re.S)
        nets[head.group(1)] = (rule.group(1) if rule else None, routed.group(1) if routed else "")
    return units, rules, nets, ruled


def segments(routing):
    """Each routed piece: layer, taper, list of points, or a patch."""
    for piece in re.split(r"\bNEW\b", routing):
        piece = piece.strip()
        if not piece:
            continue
        words = piece.split()
        layer = words[0]
        taper = "TAPER" in words
        patch = "RECT" in words
        points = []
        last = None
        for x, y in POINT.findall(piece.split("RECT")[0]):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            points.append((x, y))
            last = (x, y)
        yield layer, taper, patch, points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, help="regular expression of the trunk nets")
    parser.add_argument("--rule", required=True, help="the trunk's non-default rule")
    parser.add_argument("--layers", required=True, help="the rule's layers, such as M6,M7")
    parser.add_argument("--width", type=float, required=True, help="the rule's width on those layers, um")
    parser.add_argument("--default-width", type=float, required=True,
                        help="the layers' own width, which a taper at a pin takes, um")
    parser.add_argument("--pin-way", type=float, default=2.0, help="wire allowed off the rule's layers, um a net")
    parser.add_argument("--out", help="file for the listing")
    args = parser.parse_args()

    units, rules, nets, ruled = read_def(args.def_file, args.nets)
    layers = args.layers.split(",")
    width = round(args.width * units)
    faults = []
    lines = [f"Trunk wires in {args.def_file}: rule width {args.width} um on {', '.join(layers)}", "",
             f"{'net':30} {'rule':8} {'layer':5} {'width um':>8} {'length um':>10} {'longest run um':>14} {'vias':>5}"]
    if not nets:
        faults.append(f"no net matches {args.nets}")
    if args.rule not in rules:
        faults.append(f"the DEF has no rule {args.rule}")
    for name, rule in sorted(ruled.items()):
        if rule == args.rule and name not in nets:
            faults.append(f"{name} has the rule {args.rule} but is not a trunk net")
    for name in sorted(nets):
        rule, routing = nets[name]
        if not routing:
            faults.append(f"{name} has no wire")
            continue
        if rule != args.rule or rule not in rules:
            faults.append(f"{name} has the rule {rule}, not {args.rule}")
            continue
        lengths = defaultdict(float)
        longest = defaultdict(float)
        vias = defaultdict(int)
        off_rule = 0.0
        for layer, taper, patch, points in segments(routing):
            if patch:
                continue
            if len(points) == 1:
                vias[layer] += 1
                continue
            drawn = round(rules[rule].get(layer, 0)) if not taper else None
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                length = (abs(x1 - x0) + abs(y1 - y0)) / units
                key = (layer, "taper" if taper else f"{drawn / units:.3f}")
                lengths[key] += length
                longest[key] = max(longest[key], length)
                if layer not in layers:
                    off_rule += length
                elif (round(args.default_width * units) if taper else drawn) != width:
                    faults.append(f"{name} has {length:.2f} um on {layer} at width "
                                  f"{args.default_width if taper else drawn / units}, not {args.width}")
        for (layer, drawn) in sorted(lengths):
            lines.append(f"{name:30} {rule:8} {layer:5} {drawn:>8} {lengths[(layer, drawn)]:10.2f} "
                         f"{longest[(layer, drawn)]:14.2f} {vias.get(layer, 0):5d}")
        lines.append(f"{name:30} {'':8} {'vias':5} {'':>8} {'':>10} {'':>14} {sum(vias.values()):5d}")
        if off_rule > args.pin_way:
            faults.append(f"{name} has {off_rule:.2f} um off {args.layers}, over the {args.pin_way} um of pin ways")
    lines.append("")
    lines += [f"FAIL {fault}" for fault in faults]
    lines.append(f"trunk wires: {len(nets)} nets, {len(faults)} faults")
    text = "\n".join(lines)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    print(text)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
