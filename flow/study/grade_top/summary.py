#!/usr/bin/env python3
"""Tables of the top speed grade study."""

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))
from check_targets import netlist_cells  # noqa: E402

SLVT_LIMIT_PCT = 28.0
PORT_SKEW_BAR_PS = {"core_clk": 0.05 * 833.3}
TILE = re.compile(r"^g_tile\[(\d)\]\.u_tile/(.*)$")
RESET_PORTS = {"core_rst_n", "fab_rst_n"}


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def top_unit(name):
    """Unit of a top register or macro by its instance name."""
    rules = [
        (r"_sram\b|u_(weight|activation)_sram", "SRAM macro"),
        (r"u_(weight|activation)_port", "SRAM port"),
        (r"u_slice|u_activation_slice|u_activation_credit_slice", "spine slice"),
        (r"g_feeder\[\d\]\.(g_weight\.u_weight|u_activation)\.", "feeder"),
        (r"^u_loader\.", "loader"),
        (r"^u_collector\.", "collector"),
        (r"^u_ctrl\.", "control"),
        (r"^u_regs\.", "registers"),
        (r"^level_|^g_level\[\d\]\.(step_total|match_total)", "level settings"),
        (r"^u_\w+_rst_\w+\.", "reset synchronizer"),
        (r"^clockgate", "clock gate"),
    ]
    for pattern, unit in rules:
        if re.search(pattern, name):
            return unit
    return "other"


def tile_unit(inner):
    """Unit of a register inside a tile."""
    rules = [
        (r"^u_drain\.", "drain"),
        (r"^g_pe\[\d+\]\.u_pe\.", "PE"),
        (r"^u_abuf\.", "activation buffer"),
        (r"^(a_data_pin|a_valid_pin|w_data_pin|w_valid_pin|accumulate_pin|w_credit|r_done|r_match|r_step)", "pin registers"),
    ]
    for pattern, unit in rules:
        if re.search(pattern, inner):
            return unit
    return "settings and other"


def port_group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    if base.startswith(("s_axis", "m_axis")):
        return "AXI stream"
    if base.startswith("ahb_") or base == "irq":
        return "AHB"
    if base.startswith("scan_"):
        return "scan"
    return "other"


def side(pin, level):
    """Where a start or end lies: port, tile pin, tile register, SRAM or top register."""
    owner = instance(pin)
    if owner is None:
        return "port", port_group(pin), pin
    found = TILE.match(pin)
    if found:
        inner = found.group(2)
        copy = f"g_tile[{found.group(1)}]"
        if "/" not in inner or level == "top":
            return "tile pin", inner, copy
        return "tile", tile_unit(inner), copy
    unit = top_unit(owner)
    return ("sram" if unit == "SRAM macro" else "top"), unit, owner


def classify(row, level):
    """Path class of one failing end."""
    start_kind, start_unit, start_owner = side(row["start"], level)
    end_kind, end_unit, end_owner = side(row["end"], level)
    if start_kind == "port" and row["start"] in RESET_PORTS:
        return "reset ports (max_delay)"
    if row["launch_clock"] != row["capture_clock"] and "-" not in (row["launch_clock"], row["capture_clock"]):
        return f"{row['launch_clock']} to {row['capture_clock']} (max_delay)"
    if start_kind == "port" or end_kind == "port":
        group = start_unit if start_kind == "port" else end_unit
        return f"ports, {group}"
    if end_kind == "tile pin":
        return "into tile pins"
    if start_kind == "tile pin":
        return "out of tile pins"
    if start_kind in ("top", "sram") and end_kind == "tile":
        return "crossing, top to tile"
    if start_kind == "tile" and end_kind in ("top", "sram"):
        return "crossing, tile to top"
    if start_kind == "tile" and end_kind == "tile":
        if start_owner != end_owner:
            return "tile to another tile"
        return f"tile, {end_unit}"
    if start_kind == "sram":
        return "SRAM, out of the macro"
    if end_kind == "sram":
        return "SRAM, into the macro"
    return end_unit


def read_facts(path):
    facts = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        facts[words[0]] = words[1:]
    if facts.get("done") != ["1"]:
        sys.exit(f"summary: {path} is incomplete")
    return facts


def read_ends(path, level):
    if not os.path.exists(path):
        sys.exit(f"summary: no table {path}")
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    for row in rows:
        row["slack"] = float(row["slack"])
        row["class"] = classify(row, level)
    return rows


def class_table(rows, details=True):
    """Failing ends, ends below the margin, worst slack and total of each class, the worst class first."""
    classes = {}
    for row in rows:
        entry = classes.setdefault(row["class"], {"failing": 0, "near": 0, "total": 0.0, "worst": row})
        entry["near"] += 1
        if row["slack"] < 0:
            entry["failing"] += 1
            entry["total"] += row["slack"]
        if row["slack"] < entry["worst"]["slack"]:
            entry["worst"] = row
    ranked = sorted(classes.items(), key=lambda item: item[1]["worst"]["slack"])
    lines = [f"{'Class':34s} {'failing':>7s} {'listed':>6s} {'worst':>8s} {'TNS':>10s}"]
    for name, entry in ranked:
        lines.append(f"{name:34s} {entry['failing']:7d} {entry['near']:6d} {entry['worst']['slack']:8.1f} "
                     f"{entry['total']:10.1f}")
    if details:
        lines.append("")
        lines.append("Worst path of each class: cell and wire delay of the data path, late launch and early")
        lines.append("capture clock arrival at the registers (for a port, its arrival with the input delay), in ps")
        for name, entry in ranked:
            worst = entry["worst"]
            lines.append(f"  {name}: slack {worst['slack']:.1f}")
            lines.append(f"    from {worst['start']}")
            lines.append(f"    to   {worst['end']}")
            lines.append(f"    cell {float(worst['cell']):.1f}, wire {float(worst['wire']):.1f}, "
                         f"launch {worst['launch_clock']} at {arrival(worst['launch_arrival'])}, "
                         f"capture {worst['capture_clock']} at {arrival(worst['capture_arrival'])}")
    return lines


def arrival(text):
    return "-" if text == "-" else f"{float(text):.1f}"


def unit_pairs(rows, level, limit=12):
    pairs = {}
    for row in rows:
        key = tuple("tile pin" if kind == "tile pin" else unit
                    for kind, unit, _ in (side(row["start"], level), side(row["end"], level)))
        entry = pairs.setdefault(key, [0, float("inf")])
        entry[0] += 1
        entry[1] = min(entry[1], row["slack"])
    lines = [f"{'Start unit':22s} {'End unit':22s} {'ends':>6s} {'worst':>8s}"]
    for (start, end), (count, worst) in sorted(pairs.items(), key=lambda item: -item[1][0])[:limit]:
        lines.append(f"{start:22s} {end:22s} {count:6d} {worst:8.1f}")
    return lines


def totals(facts, label):
    return f"WNS {float(facts[label + '_wns'][0]):+.1f} ps, TNS {float(facts[label + '_tns'][0]):.1f} ps, " \
           f"{int(facts[label + '_failing'][0])} failing ends"


def slvt_share(netlist, swaps):
    cells = netlist_cells(netlist)
    logic = [master for master in cells if master not in ("sca_tile", "fakeram_256x128")
             and not re.match(r"^(TAPCELL|FILLER|DECAP)", master)]
    before = sum(master.endswith("_ASAP7_75t_SL") for master in logic)
    return len(logic), before, before + swaps


def read_swaps(path):
    counts = {"top": 0, "tile": 0}
    for line in open(path):
        owner = line.split("\t")[0]
        counts[owner] += 1
    return counts


def clock_table(path, clock="core_clk"):
    """Port register and insertion figures of one clock."""
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    lines = [f"{'Registers':28s} {'pins':>6s} {'min':>7s} {'mean':>7s} {'max':>7s} {'spread':>7s} {'off mean':>8s}"]
    groups = [
        ("port registers, interfaces", lambda row: "interface" in row["port_group"]),
        ("port registers, scan", lambda row: "scan" in row["port_group"]),
        ("port registers, all", lambda row: row["port_group"] != "-"),
        ("all registers, top", lambda row: row["level"] == "top"),
        ("all registers, tiles", lambda row: row["level"] == "tile"),
    ]
    figures = {}
    for label, keep in groups:
        values = [float(row["arrival"]) for row in rows if row["clock"] == clock and keep(row)]
        if not values:
            lines.append(f"{label:28s} {0:6d}")
            continue
        mean = sum(values) / len(values)
        off = max(abs(value - mean) for value in values)
        figures[label] = off
        lines.append(f"{label:28s} {len(values):6d} {min(values):7.1f} {mean:7.1f} {max(values):7.1f} "
                     f"{max(values) - min(values):7.1f} {off:8.1f}")
    return lines, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    args = parser.parse_args()

    facts = {run: read_facts(os.path.join(args.build, f"{run}.txt")) for run in args.runs}
    out = []

    def section(title):
        out.extend(["", title, "=" * len(title), ""])

    out.append("Iguana-SCA top, 1,200 MHz grade, measured on the released layout")
    out.append("")
    out.append("Inputs")
    first = facts[args.runs[0]]
    out.append(f"  top netlist   {first['top_netlist'][0]}")
    out.append(f"  tile netlist  {args.tile_netlist}")
    for run in args.runs:
        line = f"  {run:13s} {facts[run]['sdc'][0]}, top SPEF {facts[run]['top_spef'][0]}"
        if "tile_spef" in facts[run]:
            line += f", tile SPEF {facts[run]['tile_spef'][0]}"
        else:
            line += f", tile view {facts[run]['tile_view'][0]}"
        out.append(line)
    out.append("  Every session reads the kit's L, R and SL libraries of its corner (flow/tile.mk) and the SRAM's")
    out.append("  typical view, with recovery, removal and clock gating checks on, as sign-off times.")

    # Top alone
    section("1. Top alone, func")
    calibration = facts["top_SS_0937"]
    slow = facts["top_SS_0833"]
    out.append(f"SS at 0.9375 ns: {totals(calibration, 'setup')} (sign-off: +106.4 ps)")
    out.append(f"SS at 0.8333 ns: {totals(slow, 'setup')}")
    margin = float(calibration["setup_wns"][0]) - 104.2
    out.append(f"Period cut 937.5 - 833.3 = 104.2 ps, so the +{float(calibration['setup_wns'][0]):.1f} ps margin becomes "
               f"{margin:+.1f} ps if every path kept its shape; measured {float(slow['setup_wns'][0]):+.1f} ps.")
    out.append("")
    out.append(f"Ends are listed up to {float(slow['near'][0]):.0f} ps of setup slack, failing ends below 0.")
    rows = read_ends(os.path.join(args.build, "top_SS_0833.setup.tsv"), "top")
    out.extend(class_table(rows))
    out.append("")
    out.append("Listed ends by start and end unit, most ends first")
    out.extend(unit_pairs(rows, "top", 25))
    fast = facts["top_FF_0833"]
    out.append("")
    out.append(f"Hold at FF (0.8333 ns): {totals(fast, 'hold')}")
    hold_rows = read_ends(os.path.join(args.build, "top_FF_0833.hold.tsv"), "top")
    if hold_rows:
        out.extend(class_table(hold_rows, details=False))

    # Flat
    section("2. Flat timing, func")
    for run, period in (("flat_SS_0937", "0.9375"), ("flat_SS_0833", "0.8333")):
        out.append(f"SS at {period} ns: {totals(facts[run], 'setup')}")
    out.append(f"FF at 0.8333 ns: hold {totals(facts['flat_FF_0833'], 'hold')}")
    out.append("")
    out.append(f"Ends are listed up to {float(facts['flat_SS_0833']['near'][0]):.0f} ps of setup slack.")
    rows = read_ends(os.path.join(args.build, "flat_SS_0833.setup.tsv"), "flat")
    out.extend(class_table(rows))
    out.append("")
    out.append("Listed ends by start and end unit, most ends first")
    out.extend(unit_pairs(rows, "flat"))
    hold_rows = read_ends(os.path.join(args.build, "flat_FF_0833.hold.tsv"), "flat")
    if hold_rows:
        out.append("")
        out.append("Hold at FF, failing ends by class")
        out.extend(class_table(hold_rows, details=False))

    out.append("")
    out.append("Crossings of the tile boundary (setup at SS; hold at FF), slack in ps")
    out.append("Through the pins counts every path through a tile pin, as the specification's +138.6 and +134.6 ps")
    out.append("were measured. Register to register leaves out the paths that start or end at a top port.")
    out.append(f"{'Run':22s} {'kind':14s} {'through pins':>12s} {'reg to reg':>10s} {'failing':>8s}")
    for run, label in (("flat_SS_0937", "setup"), ("flat_SS_0833", "setup"), ("flat_SS_0833", "swap_setup"),
                       ("flat_FF_0833", "hold")):
        for kind in ("into_tiles", "out_of_tiles"):
            key = f"{label}_{kind}"
            if key not in facts[run]:
                continue
            through = float(facts[run][key][0])
            registers = facts[run][key + "_registers"]
            out.append(f"{run + ' ' + label:22s} {kind:14s} {through:12.1f} {float(registers[0]):10.1f} {int(registers[1]):8d}")
    out.append("")
    for run, label in (("flat_SS_0937", "setup"), ("flat_SS_0833", "setup")):
        for kind in ("into_tiles", "out_of_tiles"):
            words = facts[run][f"{label}_{kind}"]
            out.append(f"  {run} {kind}: {words[1]} -> {words[2]}")

    # Clocks
    section("3. Clock trees, flat, late arrival in ps")
    for run in ("flat_SS_0833", "flat_FF_0833"):
        corner = run.split("_")[1]
        for clock in ("core_clk", "fab_clk"):
            lines, figures = clock_table(os.path.join(args.build, f"{run}.clocks.tsv"), clock)
            out.append(f"{corner}, {clock}")
            out.extend(lines)
            if clock in PORT_SKEW_BAR_PS:
                bar = PORT_SKEW_BAR_PS[clock]
                for label in ("port registers, interfaces", "port registers, all"):
                    if label in figures:
                        verdict = "within" if figures[label] <= bar else "over"
                        out.append(f"  {label}: largest deviation {figures[label]:.1f} ps, {verdict} {bar:.1f} ps")
            out.append("")

    # SLVT
    section("4. SLVT swap on the failing setup cones at 0.8333 ns")
    swaps = read_swaps(os.path.join(args.build, "top_SS_0833.swaps.tsv"))
    rounds = [int(slow[key][0]) for key in sorted(slow) if key.startswith("swap_round_")]
    out.append(f"Top alone: {swaps['top']} top cells swapped in {len(rounds)} rounds ({', '.join(map(str, rounds))})")
    out.append(f"  before: SS {totals(slow, 'setup')}")
    if "swap_setup_wns" in slow:
        out.append(f"  after:  SS {totals(slow, 'swap_setup')}")
        out.append(f"  after:  FF hold {totals(fast, 'swap_hold')} (before {totals(fast, 'hold')})")
        out.append(f"  cones below +{float(slow['swap_target'][0]):.0f} ps swapped, the release's goal for the top")
        rows = read_ends(os.path.join(args.build, "top_SS_0833.swap_setup.tsv"), "top")
        if rows:
            out.extend(class_table(rows, details=False))
    count, before, after = slvt_share(args.top_netlist, swaps["top"])
    out.append(f"  top SLVT share: {before} of {count} cells ({100 * before / count:.1f}%) released, "
               f"{after} ({100 * after / count:.1f}%) after the swap, limit {SLVT_LIMIT_PCT:.0f}%")
    out.append("")
    flat = facts["flat_SS_0833"]
    flat_fast = facts["flat_FF_0833"]
    flat_swaps = read_swaps(os.path.join(args.build, "flat_SS_0833.swaps.tsv"))
    rounds = [int(flat[key][0]) for key in sorted(flat) if key.startswith("swap_round_")]
    out.append(f"Flat: {flat_swaps['top']} top cells and {flat_swaps['tile']} tile cells (each in all eight copies) "
               f"swapped in {len(rounds)} rounds ({', '.join(map(str, rounds))})")
    out.append(f"  before: SS {totals(flat, 'setup')}")
    if "swap_setup_wns" in flat:
        out.append(f"  after:  SS {totals(flat, 'swap_setup')}")
        out.append(f"  after:  FF hold {totals(flat_fast, 'swap_hold')} (before {totals(flat_fast, 'hold')})")
        rows = read_ends(os.path.join(args.build, "flat_SS_0833.swap_setup.tsv"), "flat")
        if rows:
            out.extend(class_table(rows, details=False))
    count, before, after = slvt_share(args.top_netlist, flat_swaps["top"])
    out.append(f"  top SLVT share: {after} of {count} cells ({100 * after / count:.1f}%) after the swap")
    count, before, after = slvt_share(args.tile_netlist, flat_swaps["tile"])
    out.append(f"  tile SLVT share: {before} of {count} cells ({100 * before / count:.1f}%) released, "
               f"{after} ({100 * after / count:.1f}%) after the swap")

    print("\n".join(out))


if __name__ == "__main__":
    main()
