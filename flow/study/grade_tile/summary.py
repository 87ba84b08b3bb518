#!/usr/bin/env python3
"""Tables of the 1,200 MHz grade study of the released tile."""

import argparse
import csv
import filecmp
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))
from check_targets import FILLERS, SLVT_LIMIT_PCT, netlist_cells  # noqa: E402

STEPS = ["base", "a", "b", "c"]
STEP_NAMES = {
    "base": "released tile",
    "a": "a, worst path of each failing end",
    "b": "b, all failing cones",
    "c": "c, cones and clock buffers",
}
UNCERTAINTY_PS = 28.0
INSIDE_SHARE = 0.45
SKEW_SHARE = 0.05


def read_checks(path):
    if not os.path.exists(path):
        sys.exit(f"summary: no {path}")
    figures = {}
    classes = {}
    for line in open(path):
        line = line.rstrip("\n")
        if " class\t" in line:
            label, rest = line.split(" ", 1)
            _, name, count, worst = rest.split("\t")
            classes.setdefault(label, {})[name] = (int(count), float(worst))
            continue
        words = line.split(None, 2)
        if len(words) == 2:
            figures[words[0]] = words[1]
        elif len(words) == 3:
            figures[(words[0], words[1])] = words[2]
    return figures, classes


def read_tsv(path):
    if not os.path.exists(path):
        sys.exit(f"summary: no {path}")
    with open(path) as file:
        return list(csv.DictReader(file, delimiter="\t"))


def table(headers, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(headers, *rows)]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(headers, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    return "\n".join(lines)


def check_line(figures, label):
    return (f"WNS {float(figures[(label, 'wns_ps')]):.1f} ps, TNS {float(figures[(label, 'tns_ps')]):.1f} ps, "
            f"{figures[(label, 'failing')]} failing ends")


def port_group(name):
    return re.sub(r"\[\d+\]$", "", name)


def spread(rows, pins, mean):
    times = [float(row["insertion_ps"]) for row in rows if row["pin"].rsplit("/", 1)[0] in pins]
    return (min(times), statistics.mean(times), max(times), max(abs(time - mean) for time in times), len(times))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--router-spef", required=True)
    parser.add_argument("--sdc", required=True)
    args = parser.parse_args()

    setup, setup_classes = read_checks(os.path.join(args.build, "ss", "checks.txt"))
    hold, hold_classes = read_checks(os.path.join(args.build, "ff", "hold_checks.txt"))
    period = float(setup["period_ps"])
    out = []

    out.append("Iguana-SCA tile at 1,200 MHz, timing of the released layout")
    out.append("=" * len(out[0]))
    out.append("")
    out.append(f"The released tile's routed netlist ({args.netlist}) is timed with OpenROAD's sta against "
               f"{args.sdc} (core_clk {period:.1f} ps). Every figure uses sign-off's extraction "
               f"({args.spef}/SS.spef for setup, FF.spef for hold) unless it says otherwise. "
               "The SLVT steps swap cells in the timer's memory only, and the wires stay as extracted. "
               "Slack is in ps.")
    out.append("")

    # Cross-checks
    checks = {name: read_checks(os.path.join(args.build, "checks", f"{name}.txt"))[0]
              for name in ("release_SS", "router_SS", "shift_SS")}
    out.append("Checks of the method")
    out.append("--------------------")
    out.append(f"Released period ({float(checks['release_SS']['period_ps']):.1f} ps), func, SS: "
               f"{check_line(checks['release_SS'], 'setup')}. Sign-off reads +27.9 ps.")
    out.append(f"Router's SPEF ({args.router_spef}), func, SS, {period:.1f} ps: {check_line(checks['router_SS'], 'setup')}.")
    out.append(f"Shift, SS, {float(checks['shift_SS']['period_ps']):.0f} ps: setup {check_line(checks['shift_SS'], 'setup')}; "
               f"hold {check_line(checks['shift_SS'], 'hold')}.")
    out.append("")

    # Vt mix
    cells = [master for master in netlist_cells(args.netlist)
             if not FILLERS.match(master) and not master.startswith("TAPCELL")]
    slvt_base = sum(master.endswith("_ASAP7_75t_SL") for master in cells)
    swaps = read_tsv(os.path.join(args.build, "ss", "swaps.tsv"))
    swapped = {step: [row for row in swaps if row["step"] == step] for step in STEPS[1:]}

    gates = next(key[1] for key in setup if isinstance(key, tuple) and key[0] == "cells_clock_other")

    # Setup steps
    out.append(f"Setup at SS, func, {period:.1f} ps, and hold after each step")
    out.append("-" * 60)
    rows = []
    total = 0
    registers = 0
    for step in STEPS:
        if step != "base":
            total += len(swapped[step])
            registers += sum(row["from"].startswith("SDF") for row in swapped[step])
        slvt = slvt_base + total
        rows.append([STEP_NAMES[step], f"{float(setup[(step, 'wns_ps')]):.1f}", f"{float(setup[(step, 'tns_ps')]):.1f}",
                     setup[(step, "failing")], total, registers, f"{slvt} ({100 * slvt / len(cells):.1f}%)",
                     f"{float(setup[(step + '_hold', 'wns_ps')]):.1f} ({setup[(step + '_hold', 'failing')]})",
                     f"{float(hold[(step, 'wns_ps')]):.1f} ({hold[(step, 'failing')]})"])
    out.append(table(["step", "WNS", "TNS", "failing", "cells swapped", "of them flops", "SLVT cells",
                      "hold SS (failing)", "hold FF (failing)"], rows))
    out.append("")
    out.append(f"The tile has {len(cells)} cells, counted as flow/check_targets.py counts them (no fill, decap or "
               f"tap cells). SLVT may take at most {SLVT_LIMIT_PCT:.0f}% ({int(len(cells) * SLVT_LIMIT_PCT / 100)} cells). "
               f"Swaps are cumulative. Cells without an SLVT twin: "
               + ", ".join(f"{setup[(step, 'no_twin')]} in step {step}" for step in STEPS[1:]) + ". "
               f"Cells already SLVT among those picked: "
               + ", ".join(f"{setup[(step, 'already_slvt')]} in step {step}" for step in STEPS[1:]) + ". "
               f"Clock cells other than buffers, left alone in step c: {gates} clock gates.")
    out.append("")

    # Classes
    out.append("Failing setup ends by class, count and worst slack")
    out.append("-" * 50)
    names = []
    for step in STEPS:
        for name in setup_classes.get(step, {}):
            if name not in names:
                names.append(name)
    rows = []
    for name in names:
        row = [name]
        for step in STEPS:
            found = setup_classes.get(step, {}).get(name)
            row.append(f"{found[0]}, {found[1]:.1f}" if found else "-")
        rows.append(row)
    out.append(table(["class", "released", "after a", "after b", "after c"], rows))
    out.append("")

    # Worst paths
    out.append("Worst path of each class, released tile")
    out.append("-" * 39)
    paths = read_tsv(os.path.join(args.build, "ss", "base_paths.tsv"))
    rows = [[row["class"], row["slack_ps"], row["start"], row["end"], row["depth"], row["cell_ps"], row["wire_ps"],
             row["launch_clock_ps"], row["capture_clock_ps"], row["crpr_ps"], row["setup_ps"]] for row in paths]
    out.append(table(["class", "slack", "start", "end", "depth", "cell", "wire", "launch clk", "capture clk",
                      "CRPR", "setup"], rows))
    out.append("")
    out.append("Depth counts the cells between the launch point and the capture register. Cell time includes the "
               "launch flop's clock to output. Wire time is the RC delay of the nets alone, because the load of each "
               "wire is part of its driver's cell delay. The launch clock is the late arrival at the launch flop, "
               "or at the reference register of the port budgets for a port. The capture clock is the early arrival "
               "at the capture flop. For an output the setup column holds the output delay.")
    out.append("")

    # Hold at FF
    out.append("Hold at FF, func, by class")
    out.append("-" * 26)
    for step in STEPS:
        out.append(f"{STEP_NAMES[step]}: {check_line(hold, step)}")
    names = []
    for step in STEPS:
        for name in hold_classes.get(step, {}):
            if name not in names:
                names.append(name)
    if names:
        rows = []
        for name in names:
            row = [name]
            for step in STEPS:
                found = hold_classes.get(step, {}).get(name)
                row.append(f"{found[0]}, {found[1]:.1f}" if found else "-")
            rows.append(row)
        out.append("")
        out.append(table(["class", "released", "after a", "after b", "after c"], rows))
    out.append(f"Worst hold path of the released tile: {hold[('base', 'worst_start')]} to {hold[('base', 'worst_end')]}.")
    out.append("")

    # Ports
    budget = INSIDE_SHARE * period - UNCERTAINTY_PS
    out.append(f"Port paths at SS, inside budget {INSIDE_SHARE * period:.1f} ps, {budget:.1f} ps after uncertainty")
    out.append("-" * 70)
    groups = {}
    untimed = []
    for row in read_tsv(os.path.join(args.build, "ss", "ports.tsv")):
        if row["slack_ps"] == "none":
            untimed.append(row["port"])
            continue
        key = (row["direction"], port_group(row["port"]))
        slack = float(row["slack_ps"])
        count, worst, worst_port = groups.get(key, (0, None, None))
        if worst is None or slack < worst:
            worst, worst_port = slack, row["port"]
        groups[key] = (count + 1, worst, worst_port)
    rows = [[direction, group, count, port, f"{worst:.1f}", f"{budget - worst:.1f}"]
            for (direction, group), (count, worst, port) in sorted(groups.items(), key=lambda item: (item[0][0], item[1][1]))]
    out.append(table(["direction", "group", "ports", "worst port", "margin", "inside used"], rows))
    out.append("")
    out.append("The margin is the port path's slack, which the tile keeps inside its share. Inside used is the "
               "budget less the margin, and holds the tile's own logic, wire, setup time and clock offset from the "
               f"reference register. Ports without a timed path in func: {', '.join(sorted({port_group(p) for p in untimed})) or 'none'}.")
    for row in paths:
        if row["class"].startswith("worst"):
            out.append(f"{row['class'].capitalize()}: {row['start']} to {row['end']}, slack {row['slack_ps']} ps, "
                       f"{row['depth']} cells, cell {row['cell_ps']} ps, wire {row['wire_ps']} ps.")
    out.append("")

    # Clock
    limit = SKEW_SHARE * period
    port_registers = {row[0] for row in csv.reader(open(os.path.join(args.build, "ss", "port_registers.tsv")), delimiter="\t")}
    inputs = {row[0] for row in csv.reader(open(os.path.join(args.build, "ss", "port_registers.tsv")), delimiter="\t")
              if row[1] == "input"}
    outputs = port_registers - inputs
    out.append(f"Clock insertion delay, against {limit:.1f} ps ({SKEW_SHARE:.0%} of the period)")
    out.append("-" * 60)
    rows = []
    reference = setup["reference_pin"]
    for corner, folder in (("SS", "ss"), ("FF", "ff")):
        arrivals = read_tsv(os.path.join(args.build, folder, f"clock_{corner}.tsv"))
        times = [float(row["insertion_ps"]) for row in arrivals]
        mean = statistics.mean(times)
        all_pins = {row["pin"].rsplit("/", 1)[0] for row in arrivals}
        reference_time = [float(row["insertion_ps"]) for row in arrivals if row["pin"] == reference]
        for label, pins in (("all flops", all_pins), ("port input registers", inputs), ("port output registers", outputs)):
            low, average, high, off, count = spread(arrivals, pins, mean)
            rows.append([corner, label, count, f"{low:.1f}", f"{average:.1f}", f"{high:.1f}", f"{off:.1f}",
                         "yes" if off <= limit else "no"])
        rows.append([corner, "reference register", 1, "", f"{reference_time[0]:.1f}", "", f"{abs(reference_time[0] - mean):.1f}", ""])
    out.append(table(["corner", "registers", "count", "min", "mean", "max", "off mean", f"within {limit:.1f}"], rows))
    out.append("")
    out.append("Insertion delay is taken midway between the early and late arrival, as the sign-off helper takes it "
               f"when it picks the reference register ({reference}). Off mean is the largest distance "
               "from the mean over all flops of the same corner.")
    out.append("")

    # Limits
    same = all(filecmp.cmp(os.path.join(args.spef, "SS.spef"), os.path.join(args.spef, f"{corner}.spef"), shallow=False)
               for corner in ("TT", "FF"))
    scan_only = all(set(hold_classes.get(step, {})) <= {"scan chain link"} for step in STEPS) and \
        all(set(setup_classes.get(step + "_hold", {})) <= {"scan chain link"} for step in STEPS)
    out.append("Limits of the method")
    out.append("--------------------")
    out.append(("Sign-off's SS, TT and FF SPEF files are the same file, so the fast corner differs from the slow one "
                "in its Liberty only. " if same else "Sign-off's SPEF files differ by corner. ")
               + "The swaps keep every wire as extracted, which holds because the Vt flavours share footprints and "
               "pins, but the pin capacitances of the new cells are taken into the delays. Leakage was not measured. "
               "The SDC is read once, before any swap, so the port budgets keep the released tree's reference register "
               "and count from its new arrival after step c. "
               + ("Every hold failure after a swap is a scan link (QN to SI) from a flop that was swapped, timed in "
                  "func as sign-off times it. " if scan_only else "")
               + "Shift is timed with the case analysis "
               "on the scan flops' SE pins instead of the scan_en port, and with the paths from scan_en cut, because "
               "the timer passes no clock through a clock gate whose test enable is held at 1.")
    print("\n".join(out))


if __name__ == "__main__":
    main()
