#!/usr/bin/env python3
"""Coupling capacitance shared between the ends of long wire segments"""

import argparse
import collections
import re
import sys


def rewrite(lines, long_ohms):
    net = lines[0].split()[1]
    pins = {line.split()[1] for line in lines if line.startswith(("*I ", "*P "))}

    def own(node):
        return node.startswith(net + ":") or node in pins

    caps = [index for index, line in enumerate(lines) if line.startswith("*CAP")]
    resistors = [index for index, line in enumerate(lines) if line.startswith("*RES")]
    if not caps or not resistors:
        return lines, 0
    cap_start, res_start = caps[0], resistors[0]
    end = next(index for index, line in enumerate(lines) if line.startswith("*END"))

    # Find the longest segment at each node
    longest = {}
    for line in lines[res_start + 1:end]:
        words = line.split()
        if len(words) != 4:
            continue
        a, b, ohms = words[1], words[2], float(words[3])
        for node, other in ((a, b), (b, a)):
            if ohms > longest.get(node, (None, 0.0))[1]:
                longest[node] = (other, ohms)

    # Move half of each coupling capacitor to the far end of its node's long segment
    kept = []
    added = []
    moved = 0
    for line in lines[cap_start + 1:res_start]:
        words = line.split()
        if len(words) == 4:
            node, other, farad = words[1], words[2], float(words[3])
            if not own(node):
                node, other = other, node
            far, ohms = longest.get(node, (None, 0.0))
            if far is not None and ohms >= long_ohms and farad > 0:
                kept.append(f"{words[0]} {node} {other} {farad / 2:.6g}")
                added.append((far, other, farad / 2))
                moved += 1
                continue
        kept.append(line.rstrip("\n"))
    count = len(kept)
    for far, other, farad in added:
        count += 1
        kept.append(f"{count} {far} {other} {farad:.6g}")
    head = lines[:cap_start + 1]
    tail = lines[res_start:]
    return head + [line + "\n" for line in kept] + tail, moved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef_in")
    parser.add_argument("spef_out")
    parser.add_argument("--match", required=True, help="nets whose names match this expression")
    parser.add_argument("--long-ohms", type=float, default=100.0)
    args = parser.parse_args()
    pattern = re.compile(args.match)

    names = {}
    nets = 0
    moved = 0
    with open(args.spef_in) as source, open(args.spef_out, "w") as target:
        block = None
        for line in source:
            words = line.split()
            if block is not None:
                block.append(line)
                if words and words[0] == "*END":
                    block, count = rewrite(block, args.long_ohms)
                    moved += count
                    target.writelines(block)
                    block = None
                continue
            if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                names[words[0]] = words[1]
            if words and words[0] == "*D_NET" and pattern.match(names.get(words[1], words[1])):
                block = [line]
                nets += 1
                continue
            target.write(line)
    print(f"split_coupling: {nets} nets, {moved} coupling capacitors split", file=sys.stderr)


if __name__ == "__main__":
    main()
