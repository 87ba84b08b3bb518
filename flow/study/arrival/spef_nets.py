#!/usr/bin/env python3
"""Wire resistance, capacitance and Elmore delay of named nets in SPEF files"""

import argparse
import collections
import re
import sys


def read_nets(path, wanted, pattern=None):
    names = {}
    reverse = {}
    nets = {}
    current = None
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            head = words[0]

            # Read the name map
            if section == "map" and head.startswith("*") and head[1:].isdigit():
                names[head] = words[1]
                if words[1] in wanted or (pattern and pattern.match(words[1])):
                    reverse[head] = words[1]
                continue
            if head == "*NAME_MAP":
                section = "map"
                continue
            if head == "*D_NET":
                section = "net"
                label = reverse.get(words[1])
                if label is None and (words[1] in wanted or (pattern and pattern.match(words[1]))):
                    label = words[1]
                current = None
                if label:
                    current = nets[label] = {"total": float(words[2]), "pins": [], "caps": [], "res": []}
                continue
            if current is None:
                continue

            # Collect one wanted net
            if head in ("*CONN", "*CAP", "*RES"):
                part = head
                current["part"] = part
                continue
            if head == "*END":
                current = None
                continue
            part = current.get("part")
            if part == "*CONN" and head in ("*P", "*I"):
                current["pins"].append((words[1], words[2]))
            elif part == "*CAP":
                if len(words) == 3:
                    current["caps"].append((words[1], float(words[2]), None))
                else:
                    current["caps"].append((words[1], float(words[3]), words[2]))
            elif part == "*RES":
                current["res"].append((words[1], words[2], float(words[3])))
    return names, nets


def expand(node, names):
    if ":" in node:
        base, tail = node.rsplit(":", 1)
        return names.get(base, base) + ":" + tail
    return names.get(node, node)


def elmore(net, names):
    ground = collections.defaultdict(float)
    coupled = collections.defaultdict(float)
    for node, cap, other in net["caps"]:
        if other is None:
            ground[expand(node, names)] += cap
        else:
            coupled[expand(node, names)] += cap
    graph = collections.defaultdict(list)
    total_r = 0.0
    for a, b, r in net["res"]:
        a, b = expand(a, names), expand(b, names)
        graph[a].append((b, r))
        graph[b].append((a, r))
        total_r += r
    pins = [(expand(p, names), d) for p, d in net["pins"]]
    drivers = [p for p, d in pins if (d == "O") or (d == "I" and ":" not in p and "/" not in p)]
    driver = drivers[0] if drivers else pins[0][0]

    # Walk the tree from the driver
    parent = {driver: (None, 0.0)}
    order = [driver]
    for node in order:
        for other, r in graph[node]:
            if other not in parent:
                parent[other] = (node, r)
                order.append(other)
    downstream = {}
    for node in reversed(order):
        downstream[node] = downstream.get(node, 0.0) + ground[node] + coupled[node]
        up = parent[node][0]
        if up is not None:
            downstream[up] = downstream.get(up, 0.0) + downstream[node]
    delay = {driver: 0.0}
    path_r = {driver: 0.0}
    for node in order[1:]:
        up, r = parent[node]
        delay[node] = delay[up] + r * downstream[node]
        path_r[node] = path_r[up] + r
    loads = {}
    for pin, direction in pins:
        if pin != driver:
            loads[pin] = (path_r.get(pin), delay.get(pin))
    return {"driver": driver, "total_c": net["total"], "ground_c": sum(ground.values()),
            "coupled_c": sum(coupled.values()), "total_r": total_r, "resistors": len(net["res"]), "loads": loads}


def profile(net, names):
    ground = collections.defaultdict(float)
    coupled = collections.defaultdict(float)
    for node, cap, other in net["caps"]:
        (ground if other is None else coupled)[expand(node, names)] += cap
    graph = collections.defaultdict(list)
    for a, b, r in net["res"]:
        a, b = expand(a, names), expand(b, names)
        graph[a].append((b, r))
        graph[b].append((a, r))
    driver = [expand(pin, names) for pin, direction in net["pins"] if direction == "O"][0]
    distance = {driver: 0.0}
    order = [driver]
    for node in order:
        for other, r in graph[node]:
            if other not in distance:
                distance[other] = distance[node] + r
                order.append(other)
    for node in order:
        print(f"{node}\t{distance[node]:.1f}\t{ground[node] * 1000:.2f}\t{coupled[node] * 1000:.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", nargs="+")
    parser.add_argument("--nets", help="file of lines 'net load', the load as instance/pin")
    parser.add_argument("--match", help="every load of the nets whose names match this expression")
    parser.add_argument("--profile", help="list each node of this net: ohms from the driver, ground and coupling fF")
    args = parser.parse_args()
    if args.profile:
        for path in args.spef:
            names, nets = read_nets(path, {args.profile})
            print(f"spef_nets: {path}")
            print("node\tohm\tground_fF\tcoupling_fF")
            profile(nets[args.profile], names)
        return
    pairs = [line.split() for line in open(args.nets) if line.strip()] if args.nets else []
    wanted = {pair[0] for pair in pairs}
    pattern = re.compile(args.match) if args.match else None
    print("spef\tnet\tC_fF\tcoupled_fF\tR_ohm\tresistors\tload\tpath_R_ohm\telmore_ps")
    for path in args.spef:
        print(f"spef_nets: reading {path}", file=sys.stderr)
        names, nets = read_nets(path, wanted, pattern)
        listed = pairs or [(name, None) for name in sorted(nets)]
        for name, only in listed:
            if name not in nets:
                print(f"{path}\t{name}\tmissing")
                continue
            figures = elmore(nets[name], names)
            loads = {pin.replace("\\", "").replace(":", "/"): value for pin, value in figures["loads"].items()}
            if only and only not in loads:
                print(f"{path}\t{name}\t{only} not found")
                continue
            for load in [only] if only else sorted(loads):
                r, t = loads[load]
                print(f"{path}\t{name}\t{figures['total_c'] * 1000:.2f}\t{figures['coupled_c'] * 1000:.2f}\t"
                      f"{figures['total_r']:.1f}\t{figures['resistors']}\t{load}\t"
                      f"{r if r is None else round(r, 1)}\t{t if t is None else round(t, 3)}")


if __name__ == "__main__":
    main()
