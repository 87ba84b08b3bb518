#!/usr/bin/env python3
"""Port arcs of two timing views side by side"""

import argparse
import re
import statistics


def block_end(text, start):
    depth = 1
    at = start
    brace = re.compile(r"[{}]")
    while depth:
        found = brace.search(text, at)
        depth += 1 if found.group() == "{" else -1
        at = found.end()
    return at


def arcs(path):
    text = open(path).read()
    found = {}
    for pin_match in re.finditer(r'\bpin\("?([^")]+)"?\)\s*\{', text):
        pin = pin_match.group(1)
        body = text[pin_match.end():block_end(text, pin_match.end())]
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            block = body[timing.end():block_end(body, timing.end())]
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', block)
            kind = re.search(r"timing_type\s*:\s*(\w+)", block)
            if not related or not kind or kind.group(1) == "min_pulse_width":
                continue
            for table in re.finditer(r"(\w+)\(\w+\)\s*\{(.*?)\}", block, re.S):
                values = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", " ".join(
                    re.findall(r'values\((.*?)\);', table.group(2), re.S)))]
                if values:
                    found[(pin, related.group(1), kind.group(1), table.group(1))] = values
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--list", action="store_true", help="list every arc, not only the groups")
    args = parser.parse_args()
    before, after = arcs(args.before), arcs(args.after)
    shared = sorted(set(before) & set(after))
    print(f"view_arcs: {len(before)} and {len(after)} tables, {len(shared)} in both")

    # Group the shifts by port family and kind of arc
    groups = {}
    for key in shared:
        pin, related, kind, table = key
        if not table.startswith(("cell_", "rise_constraint", "fall_constraint")):
            continue
        shifts = [b - a for a, b in zip(before[key], after[key])]
        shift = statistics.fmean(shifts)
        family = re.sub(r"\[\d+\]", "", pin)
        groups.setdefault((family, related, kind, table), []).append(shift)
        if args.list:
            print(f"{pin:24} {related:10} {kind:18} {table:18} {shift:8.2f}")
    print(f"{'ports':22} {'clock':10} {'arc':18} {'table':18} {'count':>5} {'min':>7} {'mean':>7} {'max':>7}")
    for (family, related, kind, table), shifts in sorted(groups.items()):
        print(f"{family:22} {related:10} {kind:18} {table:18} {len(shifts):5d} {min(shifts):7.1f} "
              f"{statistics.fmean(shifts):7.1f} {max(shifts):7.1f}")


if __name__ == "__main__":
    main()
