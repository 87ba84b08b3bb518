#!/usr/bin/env python3
"""Port arcs of two sets of timing views, corner by corner"""

import argparse
import pathlib
import re
import statistics

STATEMENT = re.compile(r"""\s*(?:
    (?P<group>\w+)\s*\((?P<group_args>[^)]*)\)\s*\{ |
    (?P<simple>\w+)\s*:\s*(?P<value>[^;]*); |
    (?P<complex>\w+)\s*\((?P<complex_args>[^)]*)\)\s*; |
    (?P<close>\})
)""", re.X)

DELAYS = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")
SLEWS = ("rise_transition", "fall_transition")
WATCHED = ("setup", "hold", "clock to output, late", "clock to output, early")


def parse(path):
    text = re.sub(r"/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S).replace("\\\n", " ")
    root = {"type": "root", "args": "", "attrs": {}, "groups": []}
    stack = [root]
    at = 0
    while True:
        found = STATEMENT.match(text, at)
        if not found or found.end() == at:
            break
        at = found.end()
        if found["group"]:
            group = {"type": found["group"], "args": found["group_args"].strip().strip('"'), "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif found["simple"]:
            stack[-1]["attrs"][found["simple"]] = found["value"].strip().strip('"')
        elif found["complex"]:
            stack[-1]["attrs"][found["complex"]] = found["complex_args"]
        else:
            stack.pop()
    if text[at:].strip():
        raise SystemExit(f"arcs: cannot read {path} beyond character {at}")
    return root["groups"][0]


def pins(group):
    for child in group["groups"]:
        if child["type"] == "pin":
            yield child
        yield from pins(child)


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:e-?\d+)?", text)]


def kind_of(timing):
    kind = timing["attrs"].get("timing_type", "combinational")
    early = "sdf_cond" in timing["attrs"]
    if kind == "setup_rising":
        return "setup"
    if kind == "hold_rising":
        return "hold"
    if kind == "rising_edge":
        return "clock to output, early" if early else "clock to output, late"
    if kind == "combinational":
        return "through, early" if early else "through, late"
    return kind.replace("_", " ")


def arcs(path):
    """{(kind, pin, related): {table: (variables, axes, values)}} and {pin: capacitance}"""
    library = parse(path)
    templates = {"scalar": ([], [])}
    for group in library["groups"]:
        if group["type"] == "lu_table_template":
            variables = [group["attrs"][name] for name in ("variable_1", "variable_2") if name in group["attrs"]]
            axes = [numbers(group["attrs"][name]) for name in ("index_1", "index_2") if name in group["attrs"]]
            templates[group["args"]] = (variables, axes)
    found = {}
    capacitance = {}
    for pin in pins(library):
        name = pin["args"]
        if pin["attrs"].get("direction") == "input":
            capacitance[name] = float(pin["attrs"].get("capacitance", "nan"))
        for timing in pin["groups"]:
            if timing["type"] != "timing":
                continue
            key = (kind_of(timing), name, timing["attrs"].get("related_pin", ""))
            tables = {}
            for table in timing["groups"]:
                if table["type"] in DELAYS + SLEWS:
                    variables, axes = templates[table["args"]]
                    axes = [numbers(table["attrs"][index]) if index in table["attrs"] else axis
                            for index, axis in zip(("index_1", "index_2"), axes)]
                    tables[table["type"]] = (variables, axes, numbers(table["attrs"].get("values", "")))
            if key in found:
                raise SystemExit(f"arcs: {path} holds {key} twice")
            found[key] = tables
    return found, capacitance


def look_up(table, point):
    """Value of a table at a point {variable: value}, linear between and beyond its entries"""
    variables, axes, values = table
    if not axes:
        return values[0]

    def bracket(axis, x):
        if len(axis) == 1:
            return 0, 0, 0.0
        low = max(0, min(len(axis) - 2, sum(1 for value in axis if value <= x) - 1))
        return low, low + 1, (x - axis[low]) / (axis[low + 1] - axis[low])

    if len(axes) == 1:
        low, high, share = bracket(axes[0], point[variables[0]])
        return values[low] + share * (values[high] - values[low])
    columns = len(axes[1])
    row_low, row_high, row_share = bracket(axes[0], point[variables[0]])
    column_low, column_high, column_share = bracket(axes[1], point[variables[1]])
    at = lambda row, column: values[row * columns + column]
    low = at(row_low, column_low) + column_share * (at(row_low, column_high) - at(row_low, column_low))
    high = at(row_high, column_low) + column_share * (at(row_high, column_high) - at(row_high, column_low))
    return low + row_share * (high - low)


def grid(table):
    variables, axes, values = table
    points = [{}]
    for variable, axis in zip(variables, axes):
        points = [dict(point, **{variable: x}) for point in points for x in axis]
    return points


def change(before, after, names):
    """Mean level, mean change and largest change over the named tables

    The change is read at the first view's entries, or at the second's where
    its table has more variables. The two views' tables can stand on slightly
    different axes, because each view takes its largest slew and smallest load
    from its own wires, and a table that hardly varies along one axis can lose it.
    """
    levels = []
    shifts = []
    for name in names:
        if name not in before or name not in after:
            continue
        wider = after[name] if len(after[name][0]) > len(before[name][0]) else before[name]
        for point in grid(wider):
            level = look_up(before[name], point)
            levels.append(level)
            shifts.append(look_up(after[name], point) - level)
    if not shifts:
        return None
    return statistics.fmean(levels), statistics.fmean(shifts), max(shifts, key=abs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--router", required=True, help="folder of the views from the router's SPEF")
    parser.add_argument("--openroad", required=True, help="folder of the views from OpenROAD's SPEF")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--top", default="sca_tile")
    parser.add_argument("--worst", type=int, default=5)
    parser.add_argument("--arcs", required=True, help="TSV of every arc")
    args = parser.parse_args()

    table = open(args.arcs, "w")
    table.write("corner\tkind\tpin\trelated\tquantity\trouter_level\tmean_change\tlargest_change\n")
    for corner in args.corners:
        before, before_caps = arcs(f"{args.router}/{args.top}_{corner}.lib")
        after, after_caps = arcs(f"{args.openroad}/{args.top}_{corner}.lib")
        if set(before) != set(after):
            raise SystemExit(f"arcs: the {corner} views hold different arcs: {sorted(set(before) ^ set(after))[:5]}")
        print(f"Corner {corner}: {len(before)} arcs in each view, OpenROAD's less the router's (ps, or fF)")

        # Read every arc's delay or constraint, the output slews and the input loads
        rows = []
        for key in sorted(before):
            kind, pin, related = key
            for quantity, names in (("time", DELAYS), ("slew", SLEWS)):
                shift = change(before[key], after[key], names)
                if shift is not None:
                    rows.append((kind, pin, related, quantity, *shift))
        for pin in sorted(before_caps):
            shift = after_caps[pin] - before_caps[pin]
            rows.append(("input capacitance", pin, "", "fF", before_caps[pin], shift, shift))
        for row in rows:
            table.write(f"{corner}\t" + "\t".join(row[:4]) + "\t" + "\t".join(f"{value:.4f}" for value in row[4:]) + "\n")

        # Sum up each kind
        print(f"  {'kind':<26} {'quantity':<8} {'arcs':>5} {'level':>8} {'mean':>7} {'lowest':>7} {'highest':>7} "
              f"{'largest entry':>13}")
        groups = {}
        for row in rows:
            groups.setdefault((row[0], row[3]), []).append(row)
        for (kind, quantity), chosen in sorted(groups.items()):
            means = [row[5] for row in chosen]
            largest = max((row[6] for row in chosen), key=abs)
            print(f"  {kind:<26} {quantity:<8} {len(chosen):>5} {statistics.fmean(row[4] for row in chosen):>8.2f} "
                  f"{statistics.fmean(means):>+7.2f} {min(means):>+7.2f} {max(means):>+7.2f} {largest:>+13.2f}")

        # Name the pins that move most each way
        for kind in WATCHED:
            chosen = sorted((row for row in rows if row[0] == kind and row[3] == "time"), key=lambda row: row[5])
            for end, picked in (("highest", chosen[::-1]), ("lowest", chosen)):
                print(f"  {end}, {kind}: " + ", ".join(f"{row[1]} {row[5]:+.2f}" for row in picked[:args.worst]))
        print()
    table.close()


if __name__ == "__main__":
    main()
