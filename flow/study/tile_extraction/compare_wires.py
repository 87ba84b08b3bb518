#!/usr/bin/env python3
"""Two extractions of one layout, net by net"""

import argparse
import collections
import re
import statistics
import sys

LAYER_SHARE = 0.85
SMALL_FF = 0.5
LONG_OHMS = 100.0


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    names = {}
    nets = {}
    net = None
    part = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if net is None:
                if head == "*D_NET":
                    name = plain(names.get(words[1], words[1]))
                    net = nets[name] = {"id": words[1], "total": float(words[2]), "ground": 0.0, "coupling": 0.0,
                                        "resistance": 0.0, "longest": 0.0, "driver": None, "loads": [],
                                        "caps": collections.defaultdict(float), "edges": collections.defaultdict(list)}
                    part = None
                elif head.startswith("*") and head[1:].isdigit() and len(words) == 2:
                    names[head] = words[1]
                elif head in ("*C_UNIT", "*R_UNIT") and words[1:] not in (["1", "PF"], ["1", "OHM"]):
                    raise SystemExit(f"wires: {path} gives {line.strip()}, and 1 PF and 1 OHM are read")
                continue

            # Gather one net
            if head in ("*CONN", "*CAP", "*RES"):
                part = head
            elif head == "*END":
                net = None
            elif part == "*CONN" and head in ("*I", "*P"):
                pin, direction = words[1], words[2]
                if (head == "*I" and direction == "O") or (head == "*P" and direction == "I"):
                    net["driver"] = pin
                else:
                    net["loads"].append(pin)
            elif part == "*CAP" and len(words) == 3:
                net["ground"] += float(words[2])
                net["caps"][words[1]] += float(words[2])
            elif part == "*CAP" and len(words) == 4:
                net["coupling"] += float(words[3])
                node = words[1] if own(words[1], net) else words[2]
                net["caps"][node] += float(words[3])
            elif part == "*RES" and len(words) == 4:
                ohms = float(words[3])
                net["resistance"] += ohms
                net["longest"] = max(net["longest"], ohms)
                net["edges"][words[1]].append((words[2], ohms))
                net["edges"][words[2]].append((words[1], ohms))
    for net in nets.values():
        net["elmore"] = elmore(net)
        del net["caps"], net["edges"], net["id"]
    return nets


def own(node, net):
    return node.split(":")[0] == net["id"] or node == net["driver"] or node in net["loads"]


def elmore(net):
    """Largest Elmore delay in ps from the driver to a load, coupling taken as grounded"""
    root = net["driver"]
    if root is None or not net["edges"] or not net["loads"]:
        return 0.0
    parent = {root: (None, 0.0)}
    order = [root]
    for node in order:
        for other, ohms in net["edges"][node]:
            if other not in parent:
                parent[other] = (node, ohms)
                order.append(other)
    below = dict(net["caps"])
    for node in reversed(order):
        up, _ = parent[node]
        if up is not None:
            below[up] = below.get(up, 0.0) + below.get(node, 0.0)
    delay = {root: 0.0}
    for node in order[1:]:
        up, ohms = parent[node]
        delay[node] = delay[up] + ohms * below.get(node, 0.0)
    return max((delay.get(load, 0.0) for load in net["loads"]), default=0.0)


def read_def(path):
    """Wire length by layer and use of every routed net, in um"""
    nets = {}
    scale = 1000.0
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    in_nets = False
    name = None
    text = []

    def finish():
        body = " ".join(text)
        lengths = collections.defaultdict(float)
        for piece in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+", body)[1:]:
            layer = piece.split()[0]
            piece = re.sub(r"RECT\s*\([^)]*\)", "", piece)
            last = None
            for x, y in point.findall(piece):
                if last is not None:
                    x = last[0] if x == "*" else float(x)
                    y = last[1] if y == "*" else float(y)
                    lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / scale
                else:
                    x, y = float(x), float(y)
                last = (x, y)
        use = re.search(r"\+\s*USE\s+(\w+)", body)
        nets[plain(name)] = {"use": use.group(1) if use else "SIGNAL", "lengths": dict(lengths)}

    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1] == "DISTANCE":
                scale = float(words[3])
            elif words[0] == "NETS":
                in_nets = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                break
            elif in_nets and words[0] == "-":
                name = words[1]
                text = [line]
            elif in_nets and name is not None:
                text.append(line)
            if in_nets and name is not None and line.rstrip().endswith(";"):
                finish()
                name = None
    return nets


def spread(values):
    values = sorted(values)
    if not values:
        return "none"
    at = lambda share: values[min(len(values) - 1, int(share * len(values)))]
    return (f"mean {statistics.fmean(values):+.1f}, median {statistics.median(values):+.1f}, "
            f"5% {at(0.05):+.1f}, 95% {at(0.95):+.1f}, from {values[0]:+.1f} to {values[-1]:+.1f}")


def percent(new, old):
    return 100.0 * (new - old) / old


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--router", required=True)
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--nets", required=True, help="TSV of every net")
    args = parser.parse_args()

    # Read both extractions and the routes
    print(f"wires: reading {args.router}", file=sys.stderr)
    router = read_spef(args.router)
    print(f"wires: reading {args.openroad}", file=sys.stderr)
    openroad = read_spef(args.openroad)
    print(f"wires: reading {args.def_file}", file=sys.stderr)
    routes = read_def(args.def_file)
    shared = sorted(set(router) & set(openroad))
    print(f"wires: {len(router)} nets in {args.router}, {len(openroad)} in {args.openroad}, {len(shared)} in both")
    for name in sorted(set(router) ^ set(openroad))[:10]:
        print(f"wires: {name} is in one SPEF only")

    # Sort each net by kind and main layer
    rows = []
    for name in shared:
        a, b = router[name], openroad[name]
        route = routes.get(name, {"use": "SIGNAL", "lengths": {}})
        length = sum(route["lengths"].values())
        layer, share = "none", 0.0
        if length > 0:
            layer, most = max(route["lengths"].items(), key=lambda item: item[1])
            share = most / length
        kind = "clock" if route["use"] == "CLOCK" else "port" if (
            a["driver"] and ":" not in a["driver"]) or any(":" not in load for load in a["loads"]) else "signal"
        rows.append({"net": name, "kind": kind, "length": length,
                     "layer": layer if share >= LAYER_SHARE else "mixed", "router": a, "openroad": b})

    with open(args.nets, "w") as table:
        table.write("net\tkind\tlength_um\tlayer\t" + "\t".join(
            f"{side}_{field}" for side in ("router", "openroad")
            for field in ("total_ff", "ground_ff", "coupling_ff", "resistance_ohm", "elmore_ps")) + "\n")
        for row in rows:
            values = [row["net"], row["kind"], f"{row['length']:.2f}", row["layer"]]
            for side in ("router", "openroad"):
                net = row[side]
                values += [f"{net['total'] * 1e3:.4f}", f"{net['ground'] * 1e3:.4f}", f"{net['coupling'] * 1e3:.4f}",
                           f"{net['resistance']:.2f}", f"{net['elmore']:.3f}"]
            table.write("\t".join(values) + "\n")

    # Sum over the tile
    print()
    print("Sums over every net in both (router, OpenROAD, change)")
    for field, unit, factor in (("total", "pF", 1), ("ground", "pF", 1), ("coupling", "pF", 1),
                                ("resistance", "kohm", 1e-3)):
        a = sum(row["router"][field] for row in rows) * factor
        b = sum(row["openroad"][field] for row in rows) * factor
        print(f"  {field:<11} {a:10.3f} {b:10.3f} {unit:<5} {percent(b, a):+6.1f}%")
    print("  coupling below 0.1 fF is grounded by OpenROAD and kept by the router")
    for side, nets in (("router", router), ("OpenROAD", openroad)):
        long_runs = sum(1 for net in nets.values() if net["longest"] >= LONG_OHMS)
        longest = max(net["longest"] for net in nets.values())
        print(f"  {side}: {long_runs} nets with a resistor of {LONG_OHMS:.0f} ohm or more, the longest {longest:.0f} ohm")

    # Spread of the change by kind of net
    print()
    print(f"Change per net, OpenROAD against the router, nets of {SMALL_FF} fF or more on the router")
    for kind in ("all", "signal", "port", "clock"):
        chosen = [row for row in rows if (kind == "all" or row["kind"] == kind)
                  and row["router"]["total"] * 1e3 >= SMALL_FF]
        if not chosen:
            continue
        print(f"  {kind}, {len(chosen)} nets")
        print(f"    total, %:        {spread(percent(r['openroad']['total'], r['router']['total']) for r in chosen)}")
        grounded = [r for r in chosen if r["router"]["ground"] > 0]
        print(f"    ground, %:       {spread(percent(r['openroad']['ground'], r['router']['ground']) for r in grounded)}")
        print(f"    total, fF:       {spread(1e3 * (r['openroad']['total'] - r['router']['total']) for r in chosen)}")
        print(f"    coupling, fF:    {spread(1e3 * (r['openroad']['coupling'] - r['router']['coupling']) for r in chosen)}")
        wired = [r for r in chosen if r["router"]["resistance"] > 0]
        print(f"    resistance, %:   "
              f"{spread(percent(r['openroad']['resistance'], r['router']['resistance']) for r in wired)}")
        print(f"    Elmore, ps:      {spread(r['openroad']['elmore'] - r['router']['elmore'] for r in chosen)}")

    # Nets that keep to one layer
    print()
    print(f"Nets with {LAYER_SHARE:.0%} or more of their wire on one layer: capacitance per um of wire "
          "(router, OpenROAD) and median change")
    print(f"  {'layer':<6} {'nets':>6} {'wire um':>9} {'total fF/um':>15} {'ground fF/um':>15} "
          f"{'total %':>8} {'ground %':>9} {'res %':>7}")
    for layer in sorted({row["layer"] for row in rows}):
        chosen = [row for row in rows if row["layer"] == layer and row["router"]["total"] * 1e3 >= SMALL_FF]
        if layer in ("none", "mixed") or len(chosen) < 10:
            continue
        length = sum(row["length"] for row in chosen)
        per_um = lambda side, field: 1e3 * sum(row[side][field] for row in chosen) / length
        total = statistics.median(percent(r["openroad"]["total"], r["router"]["total"]) for r in chosen)
        ground = statistics.median(percent(r["openroad"]["ground"], r["router"]["ground"])
                                   for r in chosen if r["router"]["ground"] > 0)
        resistance = statistics.median(percent(r["openroad"]["resistance"], r["router"]["resistance"])
                                       for r in chosen if r["router"]["resistance"] > 0)
        print(f"  {layer:<6} {len(chosen):>6} {length:>9.0f} {per_um('router', 'total'):>7.4f} "
              f"{per_um('openroad', 'total'):>7.4f} {per_um('router', 'ground'):>7.4f} "
              f"{per_um('openroad', 'ground'):>7.4f} {total:>+8.1f} {ground:>+9.1f} {resistance:>+7.1f}")

    # The worst nets
    for title, key, unit in (
            ("total capacitance", lambda r: 1e3 * (r["openroad"]["total"] - r["router"]["total"]), "fF"),
            ("resistance", lambda r: r["openroad"]["resistance"] - r["router"]["resistance"], "ohm"),
            ("Elmore delay to the farthest load", lambda r: r["openroad"]["elmore"] - r["router"]["elmore"], "ps")):
        print()
        print(f"Largest changes of {title}, in {unit}")
        print(f"  {'net':<60} {'kind':<7} {'layer':<6} {'wire um':>8} {'router':>10} {'OpenROAD':>10} {'change':>9}")
        value = {"fF": lambda r, s: 1e3 * r[s]["total"], "ohm": lambda r, s: r[s]["resistance"],
                 "ps": lambda r, s: r[s]["elmore"]}[unit]
        for row in sorted(rows, key=lambda r: -abs(key(r)))[:10]:
            print(f"  {row['net'][:60]:<60} {row['kind']:<7} {row['layer']:<6} {row['length']:>8.1f} "
                  f"{value(row, 'router'):>10.2f} {value(row, 'openroad'):>10.2f} {key(row):>+9.2f}")


if __name__ == "__main__":
    main()
