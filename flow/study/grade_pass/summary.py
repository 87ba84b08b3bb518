#!/usr/bin/env python3
"""Tables of the 1,200 MHz grade's first pass by path class."""

import argparse
import csv
import json
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(__file__))
from classes import path_class  # noqa: E402

NEAR_PS = 20.0
PERIOD_PS = 833.3
SLVT_LIMIT_PCT = 28.0


def read_facts(path):
    if not os.path.exists(path):
        sys.exit(f"summary: no {path}")
    facts = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        facts[words[0]] = words[1:]
    if facts.get("done") != ["1"]:
        sys.exit(f"summary: {path} is incomplete")
    return facts


def read_rows(path, level):
    if not os.path.exists(path):
        sys.exit(f"summary: no table {path}")
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    for row in rows:
        row["slack"] = float(row["slack"])
        row["class"] = path_class(row, level)
    return rows


def table(headers, rows, right=()):
    widths = [max(len(str(value)) for value in column) for column in zip(headers, *rows)]

    def line(values):
        cells = [str(value).rjust(width) if index in right else str(value).ljust(width)
                 for index, (value, width) in enumerate(zip(values, widths))]
        return "  ".join(cells).rstrip()
    return [line(headers), "  ".join("-" * width for width in widths)] + [line(row) for row in rows]


def heading(out, title, mark="-"):
    out.extend(["", title, mark * len(title)])


def figure(facts, key, index=0):
    return float(facts[key][index])


def class_rows(rows):
    """Ends under 0 and under +20 ps, worst slack and failing total of each class, worst class first."""
    classes = {}
    for row in rows:
        entry = classes.setdefault(row["class"], {"failing": 0, "near": 0, "listed": 0, "total": 0.0, "worst": row})
        entry["listed"] += 1
        if row["slack"] < NEAR_PS:
            entry["near"] += 1
        if row["slack"] < 0:
            entry["failing"] += 1
            entry["total"] += row["slack"]
        if row["slack"] < entry["worst"]["slack"]:
            entry["worst"] = row
    return sorted(classes.items(), key=lambda item: item[1]["worst"]["slack"])


def class_table(out, rows):
    ranked = class_rows(rows)
    if not ranked:
        out.append("No end listed.")
        return
    out.extend(table(["class", "under 0", f"under +{NEAR_PS:.0f}", "listed", "worst", "TNS"],
                     [[name, entry["failing"], entry["near"], entry["listed"], f"{entry['worst']['slack']:.1f}",
                       f"{entry['total']:.1f}"] for name, entry in ranked], right=(1, 2, 3, 4, 5)))
    out.append("")
    out.append("Worst path of each class (depth counts the cells after the launch register; cell and wire delay and the "
               "clock arrivals at the launch and capture registers in ps)")
    for name, entry in ranked:
        worst = entry["worst"]
        out.append(f"  {name}: slack {worst['slack']:.1f}, depth {worst['depth']}, cell {float(worst['cell']):.1f}, "
                   f"wire {float(worst['wire']):.1f}, launch {arrival(worst['launch_arrival'])}, "
                   f"capture {arrival(worst['capture_arrival'])}")
        out.append(f"    from {worst['start']}")
        out.append(f"    to   {worst['end']}")


def arrival(text):
    return "-" if text == "-" else f"{float(text):.1f}"


def totals(facts, check):
    rows_below = facts[f"{check}_listed"]
    return (f"WNS {figure(facts, check + '_wns'):+.1f} ps, TNS {figure(facts, check + '_tns'):.1f} ps, "
            f"{int(rows_below[0])} ends listed below {float(rows_below[1]):+.0f} ps")


def failing(rows):
    return sum(row["slack"] < 0 for row in rows)


def capture_offset(path):
    """Clock offset at the capture pin of the worst path into a tile, from a full clock report."""
    if not os.path.exists(path):
        sys.exit(f"summary: no {path}")
    capture = open(path).read().split("data arrival time", 1)[-1]
    offsets = [float(value) for value in re.findall(
        r"^\s*(-?\d+\.\d)\s+-?\d+\.\d\s+(?:clock network delay \(ideal\)|macro clock tree delay)", capture, re.M)]
    offsets = [offset for offset in offsets if offset]
    if not offsets:
        sys.exit(f"summary: no capture clock offset in {path}")
    return offsets[0]


def flow_report(path):
    if not os.path.exists(path):
        return None
    return dict(line.split(None, 1) for line in open(path).read().strip().splitlines())


# Placement
def placement(out, build, tile_build, top_build):
    heading(out, "1. Placement, estimated wires and ideal clocks", "=")
    runs = {name: read_facts(os.path.join(build, "place", f"{name}.txt"))
            for name in ("place_tile_SS", "place_tile_FF", "place_top_SS", "place_top_FF", "check_top_SS")}
    rows = []
    for level in ("tile", "top"):
        slow = runs[f"place_{level}_SS"]
        fast = runs[f"place_{level}_FF"]
        ends = read_rows(os.path.join(build, "place", f"place_{level}_SS.setup.tsv"), level)
        hold = read_rows(os.path.join(build, "place", f"place_{level}_FF.hold.tsv"), level)
        cells = int(slow["cells"][0])
        slvt = int(slow["slvt"][0])
        cell_area = figure(slow, "cell_area_um2")
        taps = figure(slow, "taps", 1)
        area = figure(slow, "core_area_um2") if level == "tile" else figure(slow, "row_area_um2")
        rows.append([level, f"{figure(slow, 'setup_wns'):+.1f}", f"{figure(slow, 'setup_tns'):.1f}", failing(ends),
                     sum(row["slack"] < NEAR_PS for row in ends),
                     f"{figure(fast, 'hold_wns'):+.1f} ({failing(hold)})", cells,
                     f"{slvt} ({100 * slvt / cells:.1f}%)", f"{cell_area:.1f}", f"{figure(slow, 'core_area_um2'):.1f}",
                     f"{slow['die_um'][0]} x {slow['die_um'][1]}", f"{100 * (cell_area + taps) / area:.1f}%"])
    out.extend(table(["level", "WNS", "TNS", "under 0", f"under +{NEAR_PS:.0f}", "hold FF (failing)", "cells",
                      "SLVT", "cell area", "core area", "die (um)", "utilization"], rows,
                     right=(1, 2, 3, 4, 6, 8, 9)))
    out.append("")
    out.append("Setup is timed at SS and hold at FF, both in func, in ps. Areas are in um2. Cells leave out tap, fill "
               "and decap cells and the macros, as flow/check_targets.py and flow/check_top_targets.py count them, and "
               f"the SLVT share, which may reach {SLVT_LIMIT_PCT:.0f}%, is taken of them. Utilization is the cells "
               "and taps over the core for the tile and over the core rows for the top, as the flow's placement "
               "reports compute it.")
    tile_report = flow_report(os.path.join(tile_build, "3_report.txt"))
    slow = runs["place_tile_SS"]
    if tile_report:
        out.append(f"The flow's report of the tile ({tile_build}/3_report.txt) reads setup {tile_report['setup_wns_ps'].strip()} "
                   f"ps, hold at SS {tile_report['hold_wns_ps'].strip()} ps, {tile_report['cells'].strip()} cells and "
                   f"{tile_report['slvt_pct'].strip()}% SLVT. OpenROAD reads {figure(slow, 'setup_wns'):+.1f} ps, "
                   f"{figure(slow, 'hold_wns'):+.1f} ps, {slow['cells'][0]} cells and "
                   f"{100 * int(slow['slvt'][0]) / int(slow['cells'][0]):.1f}%.")
    if not os.path.exists(os.path.join(top_build, "3_report.txt")):
        out.append(f"The top has no {top_build}/3_report.txt, so its figures are those that the tile's report lists.")
    check = runs["check_top_SS"]
    router_offset = capture_offset(os.path.join(build, "place", "place_top_SS.tile_path.txt"))
    openroad_offset = capture_offset(os.path.join(build, "place", "check_top_SS.tile_path.txt"))
    out.append(f"OpenROAD, reading the top's DEF with the same views, finds setup {figure(check, 'setup_wns'):+.1f} ps "
               f"(TNS {figure(check, 'setup_tns'):.1f} ps) and hold at SS {figure(check, 'hold_wns'):+.1f} ps. With ideal "
               f"clocks it moves the capture edge at a tile pin by {openroad_offset:.1f} ps for the tile view's clock "
               f"tree arcs, where the router moves it by {router_offset:.1f} ps and so counts the tile's own tree as "
               "ideal, as the flow's placement does. The router's figures stand in the tables.")
    for level in ("tile", "top"):
        heading(out, f"{level.capitalize()} at placement, setup at SS by class")
        ends = read_rows(os.path.join(build, "place", f"place_{level}_SS.setup.tsv"), level)
        out.append(f"Ends listed up to {float(runs[f'place_{level}_SS']['setup_listed'][1]):+.0f} ps of slack; "
                   f"{runs[f'place_{level}_SS']['layout'][0]} read by {'OpenROAD' if level == 'tile' else 'the router'}.")
        class_table(out, ends)
        hold = read_rows(os.path.join(build, "place", f"place_{level}_FF.hold.tsv"), level)
        out.append("")
        out.append(f"Hold at FF: {totals(runs[f'place_{level}_FF'], 'hold')}")
        if hold:
            class_table(out, hold)


def signoff_figures(folder):
    path = os.path.join(folder or "", "report.json")
    if not folder or not os.path.exists(path):
        return None, {}
    return path, json.load(open(path)).get("figures", {})


def signoff_lines(out, folder, items):
    path, figures = signoff_figures(folder)
    for label, facts, key, mode, corner, check in items:
        name = f"{check}_slack_{mode}_{corner}_ns"
        if name in figures:
            out.append(f"{label}: {figure(facts, key):+.2f} ps here, {1000 * figures[name]:+.2f} ps in {path} ({name})")


# Routed timing
def routed(out, build, runs, facts, signoff):
    heading(out, "2. Routed timing", "=")
    if "tile_func_SS" in runs:
        heading(out, "Tile alone")
        slow = facts["tile_func_SS"]
        out.append(f"func, SS, setup: {totals(slow, 'setup')}")
        if "tile_func_FF" in runs:
            out.append(f"func, FF, hold: {totals(facts['tile_func_FF'], 'hold')}")
        out.append(f"func, SS, hold: {totals(slow, 'hold')}")
        if "tile_shift_SS" in runs:
            shift = facts["tile_shift_SS"]
            out.append(f"shift, SS: setup {totals(shift, 'setup')}; hold {totals(shift, 'hold')}")
        if signoff:
            out.append("")
            items = [("func, SS, setup", slow, "setup_wns", "func", "SS", "setup")]
            if "tile_func_FF" in runs:
                items.append(("func, FF, hold", facts["tile_func_FF"], "hold_wns", "func", "FF", "hold"))
            if "tile_shift_SS" in runs:
                items.append(("shift, SS, setup", facts["tile_shift_SS"], "setup_wns", "shift", "SS", "setup"))
            signoff_lines(out, signoff[0], items)
        out.append("")
        class_table(out, read_rows(os.path.join(build, "tile_func_SS.setup.tsv"), "tile"))
        if "tile_func_FF" in runs:
            hold = read_rows(os.path.join(build, "tile_func_FF.hold.tsv"), "tile")
            if hold:
                out.append("")
                out.append("Hold at FF by class")
                class_table(out, hold)
        ports(out, build)
    if "top_func_SS" in runs:
        heading(out, "Top alone, on the tile's timing views")
        out.append(f"func, SS, setup: {totals(facts['top_func_SS'], 'setup')}")
        if "top_func_FF" in runs:
            out.append(f"func, FF, hold: {totals(facts['top_func_FF'], 'hold')}")
        if signoff:
            items = [("func, SS, setup", facts["top_func_SS"], "setup_wns", "func", "SS", "setup")]
            if "top_func_FF" in runs:
                items.append(("func, FF, hold", facts["top_func_FF"], "hold_wns", "func", "FF", "hold"))
            signoff_lines(out, signoff[1], items)
        out.append("")
        class_table(out, read_rows(os.path.join(build, "top_func_SS.setup.tsv"), "top"))
        if "top_func_FF" in runs:
            hold = read_rows(os.path.join(build, "top_func_FF.hold.tsv"), "top")
            if hold:
                out.append("")
                out.append("Hold at FF by class")
                class_table(out, hold)
    if "flat_func_SS" in runs:
        heading(out, "Flat, the top with its eight tiles")
        out.append(f"func, SS, setup: {totals(facts['flat_func_SS'], 'setup')}")
        out.append(f"func, FF, hold: {totals(facts['flat_func_FF'], 'hold')}")
        out.append("")
        class_table(out, read_rows(os.path.join(build, "flat_func_SS.setup.tsv"), "flat"))
        hold = read_rows(os.path.join(build, "flat_func_FF.hold.tsv"), "flat")
        if hold:
            out.append("")
            out.append("Hold at FF by class")
            class_table(out, hold)
        out.append("")
        out.append("Crossings of the tile boundary, slack in ps. Through the pins takes every path through a tile pin; "
                   "register to register leaves out the paths that start or end at a top port.")
        rows = []
        for run, check in (("flat_func_SS", "setup"), ("flat_func_FF", "hold")):
            for kind in ("into_tiles", "out_of_tiles"):
                through = facts[run][f"{check}_{kind}"]
                registers = facts[run][f"{check}_{kind}_registers"]
                rows.append([f"{check}, {run.split('_')[2]}", kind.replace("_", " "), f"{float(through[0]):.1f}",
                             f"{float(registers[0]):.1f}", registers[1], f"{registers[2]} -> {registers[3]}"])
        out.extend(table(["check", "kind", "through pins", "reg to reg", "failing", "worst register path"], rows,
                         right=(2, 3, 4)))


def ports(out, build):
    path = os.path.join(build, "tile_func_SS.ports.tsv")
    if not os.path.exists(path):
        return
    groups = {}
    untimed = set()
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            group = row["port"].split("[")[0]
            if row["slack"] == "none":
                untimed.add(group)
                continue
            key = (row["direction"], group)
            slack = float(row["slack"])
            count, worst, port = groups.get(key, (0, None, None))
            if worst is None or slack < worst:
                worst, port = slack, row["port"]
            groups[key] = (count + 1, worst, port)
    out.append("")
    out.append("Port paths of the tile at SS, worst port of each group, slack in ps")
    out.extend(table(["direction", "group", "ports", "worst port", "slack"],
                     [[direction, group, count, port, f"{worst:.1f}"] for (direction, group), (count, worst, port)
                      in sorted(groups.items(), key=lambda item: item[1][1])], right=(2, 4)))
    if untimed:
        out.append(f"Ports without a timed path in func: {', '.join(sorted(untimed))}.")


# Clock trees
def clock_rows(path, level, references):
    with open(path) as table_file:
        pins = list(csv.DictReader(table_file, delimiter="\t"))
    groups = []
    if level == "tile":
        groups = [
            ("all flops", lambda pin: pin["kind"] == "tile"),
            ("port input registers", lambda pin: "input" in pin["port_group"]),
            ("port output registers", lambda pin: "output" in pin["port_group"]),
        ]
    else:
        groups = [
            ("top registers", lambda pin: pin["kind"] == "top"),
            ("port registers, interfaces", lambda pin: "interface" in pin["port_group"] and pin["kind"] != "tile_view"),
            ("port registers, scan", lambda pin: "scan" in pin["port_group"] and pin["kind"] != "tile_view"),
            ("port registers, all", lambda pin: pin["port_group"] != "-" and pin["kind"] != "tile_view"),
            ("tile clock pins (views)", lambda pin: pin["kind"] == "tile_view"),
            ("tile registers", lambda pin: pin["kind"] == "tile"),
            ("SRAM clock pins", lambda pin: pin["kind"] == "sram"),
        ]
    rows = []
    figures = {}
    for clock in ("core_clk", "fab_clk"):
        for label, keep in groups:
            values = [float(pin["late"]) for pin in pins if pin["clock"] == clock and keep(pin)]
            if not values:
                continue
            mean = statistics.mean(values)
            off = max(abs(value - mean) for value in values)
            figures[(clock, label)] = (mean, off)
            rows.append([clock, label, len(values), f"{min(values):.1f}", f"{mean:.1f}", f"{max(values):.1f}",
                         f"{max(values) - min(values):.1f}", f"{off:.1f}"])
    for clock, name in references:
        found = [float(pin["late"]) for pin in pins if pin["pin"] == name]
        if found:
            rows.append([clock, f"reference register ({name})", 1, "", f"{found[0]:.1f}", "", "", ""])
    return rows, figures


def midway(path, level):
    """Insertion midway between early and late, as sign-off's helper takes it, over the level's registers."""
    kinds = {"tile": {"tile"}, "top": {"top"}, "flat": {"top", "tile"}}[level]
    with open(path) as table_file:
        pins = [pin for pin in csv.DictReader(table_file, delimiter="\t") if pin["clock"] == "core_clk"]
    times = {pin["pin"]: (float(pin["early"]) + float(pin["late"])) / 2 for pin in pins if pin["kind"] in kinds}
    mean = statistics.mean(times.values())
    ports = [times[pin["pin"]] for pin in pins if pin["port_group"] != "-" and pin["pin"] in times]
    return len(times), mean, max(times.values()) - min(times.values()), max(abs(time - mean) for time in ports)


def signoff_clock(folder):
    path, figures = signoff_figures(folder)
    keys = ("clock_latency_ns", "clock_skew_ns", "port_skew_ns")
    if not all(key in figures for key in keys):
        return None
    return path, [1000 * figures[key] for key in keys]


def clocks(out, build, runs, facts, signoff):
    heading(out, "3. Clock trees, late arrival in ps", "=")
    out.append("Insertion is the late arrival of the rising edge at each register's clock pin, with the derates of "
               "the SDC. Spread is the maximum less the minimum, and off mean the largest distance from the group's "
               "mean. The timer's skew is its own figure (report_clock_latency), the latest late arrival less the "
               "earliest early one over every register of the clock.")
    bar = 0.05 * PERIOD_PS
    for run in runs:
        level = run.split("_")[0]
        path = os.path.join(build, f"{run}.clocks.tsv")
        if not os.path.exists(path):
            continue
        heading(out, f"{level.capitalize()}{' alone' if level != 'flat' else ''}, {run.split('_')[2]}")
        references = [(key[10:], value[0]) for key, value in sorted(facts[run].items()) if key.startswith("reference_")]
        rows, figures = clock_rows(path, level, references)
        out.extend(table(["clock", "registers", "pins", "min", "mean", "max", "spread", "off mean"], rows,
                         right=(2, 3, 4, 5, 6, 7)))
        for key in sorted(facts[run]):
            if key.startswith("latency_"):
                low, high, skew = facts[run][key]
                out.append(f"Timer, {key[8:]}: latency {float(low):.1f} to {float(high):.1f} ps, skew {float(skew):.1f} ps")
        count, mean, spread, ports_off = midway(path, level)
        out.append(f"Midway between early and late, core_clk: mean {mean:.1f} ps over {count} registers, spread "
                   f"{spread:.1f} ps, port registers at most {ports_off:.1f} ps from the mean")
        found = signoff_clock(signoff[0 if level == "tile" else 1]) if signoff and run in ("tile_func_SS", "top_func_SS") \
            else None
        if found:
            latency, skew, port_skew = found[1]
            out.append(f"Sign-off ({found[0]}): clock latency {latency:.1f} ps, clock skew {skew:.1f} ps, "
                       f"port skew {port_skew:.1f} ps. Its latency is the mean at SS, and its two skews are the larger "
                       "of the SS and FF figures of the same level.")
        for label in ("port registers, interfaces", "port registers, all", "port input registers",
                      "port output registers"):
            if ("core_clk", label) in figures:
                mean, off = figures[("core_clk", label)]
                out.append(f"core_clk at the {label}: mean {mean:.1f} ps, largest distance from it {off:.1f} ps, "
                           f"{'within' if off <= bar else 'over'} {bar:.1f} ps (5% of the period)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--wires", required=True)
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--tile-build", required=True)
    parser.add_argument("--top-build", required=True)
    parser.add_argument("--tile-signoff")
    parser.add_argument("--top-signoff")
    args = parser.parse_args()

    routed_build = os.path.join(args.build, args.wires)
    facts = {run: read_facts(os.path.join(routed_build, f"{run}.txt")) for run in args.runs}
    out = ["Iguana-SCA at 1,200 MHz, first pass by path class", "=" * 49, ""]
    out.append(f"The grade's tile ({args.tile_build}) and top ({args.top_build}) are timed against "
               f"core_clk at {PERIOD_PS} ps, at placement with the flow's estimates and after routing with "
               f"{'sign-off' if args.wires == 'signoff' else 'the layout flow'}'s extraction. Slack is in ps, and an "
               f"end counts under +{NEAR_PS:.0f} ps when its slack is below that.")
    stand_ins = sorted({facts[run]["top_spef"][0] for run in args.runs if "top_spef" in facts[run]
                        and args.wires == "signoff" and "/signoff/" not in facts[run]["top_spef"][0]})
    if stand_ins:
        out.append(f"Sign-off's extraction of the top was not written in time, so the top's wires come from "
                   f"{', '.join(stand_ins)}, the layout flow's own.")

    heading(out, "Inputs")
    place = os.path.join(args.build, "place")
    for name, label in (("place_tile_SS", "place_tile_SS and _FF"), ("place_top_SS", "place_top_SS and _FF"),
                        ("check_top_SS", "check_top_SS")):
        item = read_facts(os.path.join(place, f"{name}.txt"))
        out.append(f"{label}: {item['layout'][0]}, {item['sdc'][0]}")
    for run in args.runs:
        item = facts[run]
        files = [item["sdc"][0]]
        for key in ("tile_netlist", "tile_spef", "top_netlist", "top_spef", "tile_view"):
            if key in item:
                files.append(item[key][0])
        out.append(f"{run}: {', '.join(files)}")
    out.append("Every session reads the kit's L, R and SL libraries of its corner (flow/tile.mk). The top's sessions "
               f"also read the SRAM's typical view, and at placement the tile's views from {args.tile_build}/views.")

    placement(out, args.build, args.tile_build, args.top_build)
    signoff = (args.tile_signoff, args.top_signoff) if args.wires == "signoff" else None
    routed(out, routed_build, args.runs, facts, signoff)
    clocks(out, routed_build, [run for run in args.runs if "_func_" in run], facts, signoff)

    heading(out, "Wires")
    for run in args.runs:
        item = facts[run]
        unannotated, partial, loaded = item["unannotated"][:3]
        out.append(f"{run}: {unannotated} drivers without wires ({loaded} of them loaded), {partial} with part of them")
    print("\n".join(out))


if __name__ == "__main__":
    main()
