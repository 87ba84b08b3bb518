#!/usr/bin/env python3
"""Derivation of the top's clock trunk: runs, repeaters, slews and expected arrival.

The trunk's geometry follows from the floorplan: four tap levels on the
spine's centre line and the clock ports at the south edge. Each run between
two trunk buffers is a straight M7 wire at the layer's own width with no
neighbour within the rule's spacing, and a via stack (V1 to V6, one cut
each) at each end. The runs' resistance and capacitance per um come from the
platform's extraction rules (--r, --c). A run's delay is Elmore's, and the
slew at its far end the driver's output slew and K_SLEW times the Elmore
delay in quadrature. Buffer delay and output slew come from the kit's NLDM
tables at the run's lumped load and the slew that reaches the buffer.

This table sets the longest run. The expected arrivals come from timing the
planned path in sta (trunk_sta.py, --sta-table): release 1.3's arrivals on
sign-off's extraction, less its own taps' output arrival (measured by
flow/top/clock_agreement.tcl on its layout, --reference), plus the planned
taps' output arrival. The trees below the taps keep their method, so they
are taken as release 1.3's. Release 1.3's trunk is also modelled here from
its own SPEF (--old-spef), to show how far the hand model reads from sta.
"""

import argparse
import csv
import gzip
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "arrival"))
from spef_nets import elmore as spef_elmore, read_nets  # noqa: E402

LIB_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
VIA_STACK_OHM = 17.2 * 3 + 11.8 * 2 + 8.2   # V1 to V6, one cut each, from the platform's setRC.tcl
K_SLEW = 3.4                                 # far-end slew over Elmore delay, release 1.3's worst trunk net
DERATE_LATE = 1.05                           # the constraints' OCV on cells and nets, late
PORT_SLEW_PS = 19.2                          # at the root's input, release 1.3's sessions

# Release 1.3's arrivals on sign-off's extraction, in ps.
# Middle: the mean of early and late over the top's registers, sign-off's own
# figure (run 054, clock_arrival_*_func_SS_ns). Late: the clock report's
# measure over the port registers and over the top's registers, on sign-off's
# SPEF (run 052, release 1.2's top, whose clock is release 1.3's).
RELEASE_1_3 = {
    "SS": {"core_clk": {"middle": 565.8, "ports_late": 605.6, "registers_late": 606.1},
           "fab_clk": {"middle": 200.7, "ports_late": 214.4, "registers_late": 215.7}},
    "FF": {"core_clk": {"ports_late": 387.3, "registers_late": 386.8},
           "fab_clk": {"ports_late": 131.5, "registers_late": 133.0}},
}


def nldm(corner, cell):
    """Input capacitance, delay and slew tables of a buffer at a corner."""
    vt = {"L": "LVT", "SL": "SLVT", "R": "RVT"}[cell.rsplit("_", 1)[1]]
    path = os.path.join(LIB_DIR, f"asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz")
    with gzip.open(path, "rt") as handle:
        text = handle.read()
    start = text.index(f"cell ({cell})")
    body = text[start:text.index("cell (", start + 10)]
    cap = float(re.search(r"pin \(A\).*?capacitance : ([\d.]+)", body, re.S).group(1))
    tables = {}
    for kind in ("cell_rise", "rise_transition"):
        match = re.search(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);"
                          r"\s*values \((.*?)\);", body, re.S)
        axis1 = [float(x) for x in match.group(1).split(",")]
        axis2 = [float(x) for x in match.group(2).split(",")]
        rows = [[float(x) for x in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
        tables[kind] = (axis1, axis2, rows)
    return cap, tables


def lookup(table, slew, load):
    """Bilinear interpolation, extrapolated at the edges."""
    axis1, axis2, rows = table

    def bracket(axis, value):
        for index in range(len(axis) - 2):
            if value <= axis[index + 1]:
                return index
        return len(axis) - 2
    i, j = bracket(axis1, slew), bracket(axis2, load)
    tx = (slew - axis1[i]) / (axis1[i + 1] - axis1[i])
    ty = (load - axis2[j]) / (axis2[j + 1] - axis2[j])
    return (rows[i][j] * (1 - tx) * (1 - ty) + rows[i + 1][j] * tx * (1 - ty)
            + rows[i][j + 1] * (1 - tx) * ty + rows[i + 1][j + 1] * tx * ty)


def new_runs(levels, port_y, fab_run, max_run, r, c):
    """Runs of the new trunk from the root to a tap: (name, R ohm, C wire fF, loads)."""
    south = levels[0] / 2
    centre = (levels[1] + levels[2]) / 2
    mid = (south + centre) / 2
    branch = (levels[0] + levels[1]) / 2
    legs = {"core_clk": [("root to south", south - port_y, 1, 1), ("south to mid", mid - south, 1, 1),
                         ("mid to centre", centre - mid, 2, 1), ("centre to branch", centre - branch, 1, 1),
                         ("branch to taps", branch - levels[0], 2, 2)],
            "fab_clk": [("root to tap", fab_run, 1, 1)]}
    result = {}
    for clock, clock_legs in legs.items():
        runs = []
        for name, length, loads, arms in clock_legs:
            # Runs are split into equal steps; the branch point's two arms are
            # one net, and each arm is one run.
            steps = max(1, math.ceil(length / max_run - 1e-6)) if arms == 1 else 1
            for step in range(steps):
                last = step == steps - 1
                runs.append((f"{name}{'' if steps == 1 else f' {step + 1}/{steps}'}", length / steps,
                             r * length / steps, c * length / steps * arms, loads if last else 1, None))
        result[clock] = runs
    return result


def old_runs(spef):
    """Release 1.3's runs to tap 0 and to the fabric tap, read from its SPEF.

    Each is (name, length, R ohm, C wire fF, loads, Elmore ps to the first load
    on the path), the Elmore delay taken from the SPEF's own network.
    """
    chains = {"core_clk": [("core_trunk_root_net", "core_trunk_south/A"), ("core_trunk_south_net", "core_trunk_mid/A"),
                           ("core_trunk_mid_net", "core_trunk_centre_lower/A"),
                           ("core_trunk_centre_lower_net", "core_trunk_lower/A"), ("core_trunk_lower_net", "core_tap_0/A")],
              "fab_clk": [("fab_trunk_root_net", "fab_tap/A")]}
    names, nets = read_nets(spef, {name for chain in chains.values() for name, _ in chain})
    result = {}
    for clock, chain in chains.items():
        runs = []
        for name, load in chain:
            if name not in nets:
                raise SystemExit(f"derive: {name} is not in {spef}")
            figures = spef_elmore(nets[name], names)
            path_r, delay = figures["loads"][load.replace("/", ":")]
            wire = (figures["ground_c"] + figures["coupled_c"]) * 1000.0
            runs.append((name, 0.0, path_r, wire, len(figures["loads"]), delay))
        result[clock] = runs
    return result


def time_runs(runs, corner, cell, tap_cell, tap_load):
    """Modelled time from the root buffer's input to a tap's output, and the slew at each load."""
    pin, tables = nldm(corner, cell)
    tap_pin, tap_tables = nldm(corner, tap_cell)
    slew = PORT_SLEW_PS
    time = 0.0
    rows = []
    for index, (name, length, resistance, wire, loads, measured) in enumerate(runs):
        last = index == len(runs) - 1
        pin_load = (tap_pin if last else pin)
        load = wire + pin_load * loads
        delay = lookup(tables["cell_rise"], slew, load)
        out_slew = lookup(tables["rise_transition"], slew, load)
        if measured is not None:
            elmore = measured
        else:
            # A branch point's net has two arms of equal length; each sees half
            # of the wire and one load.
            arm_wire = wire / 2 if loads == 2 and name.startswith("branch") else wire
            elmore = (VIA_STACK_OHM * load + resistance * (arm_wire / 2 + pin_load)
                      + VIA_STACK_OHM * pin_load) / 1000.0
        slew = math.hypot(out_slew, K_SLEW * elmore)
        time += delay + elmore
        rows.append((name, length, resistance, load, delay, elmore, slew, time))
    tap_delay = lookup(tap_tables["cell_rise"], slew, tap_load)
    return rows, time + tap_delay, tap_delay


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--levels", default="85.3,221.1,356.8,492.3", help="the taps' heights, um")
    parser.add_argument("--port-y", type=float, default=1.0)
    parser.add_argument("--fab-run", type=float, default=107.0, help="fab_clk's port buffer to its tap, um")
    parser.add_argument("--max-run", type=float, default=110.0)
    parser.add_argument("--r", type=float, default=12.51, help="M7 ohm/um at 0.032 um (RESOVER)")
    parser.add_argument("--c", type=float, default=0.1515,
                        help="M7 fF/um over M6 and under M8, no neighbour within 0.288 um (OVER 6 UNDER 8)")
    parser.add_argument("--cell", default="BUFx16f_ASAP7_75t_SL")
    parser.add_argument("--old-cell", default="BUFx16f_ASAP7_75t_L")
    parser.add_argument("--tap-load", type=float, default=20.0, help="a tap's load, fF, as in release 1.3")
    parser.add_argument("--old-spef", required=True, help="release 1.3's SPEF from sign-off")
    parser.add_argument("--sta-table", help="trunk_sta.py's output")
    parser.add_argument("--reference", help="release 1.3's sessions, a folder with SS/ and FF/")
    args = parser.parse_args()
    levels = [float(x) for x in args.levels.split(",")]
    new = new_runs(levels, args.port_y, args.fab_run, args.max_run, args.r, args.c)
    old = old_runs(args.old_spef)

    for corner in ("SS", "FF"):
        for clock in ("core_clk", "fab_clk"):
            old_rows, old_time, old_tap = time_runs(old[clock], corner, args.old_cell, args.old_cell, args.tap_load)
            new_rows, new_time, new_tap = time_runs(new[clock], corner, args.cell, args.cell, args.tap_load)
            print(f"\n{corner} {clock}: new trunk, {args.cell}, runs up to {args.max_run} um, "
                  f"r {args.r} ohm/um, c {args.c} fF/um")
            print(f"  {'run':24} {'um':>6} {'ohm':>6} {'load fF':>8} {'buffer ps':>9} {'wire ps':>8} "
                  f"{'slew ps':>8} {'at load':>8}")
            for name, length, resistance, load, delay, elmore, slew, time in new_rows:
                print(f"  {name:24} {length:6.1f} {resistance:6.0f} {load:8.1f} {delay:9.1f} {elmore:8.1f} "
                      f"{slew:8.1f} {time:8.1f}")
            print(f"  release 1.3's trunk, {args.old_cell}, as modelled:")
            for name, length, resistance, load, delay, elmore, slew, time in old_rows:
                print(f"  {name:28} {resistance:8.0f} {load:8.1f} {delay:9.1f} {elmore:8.1f} {slew:8.1f} {time:8.1f}")
            print(f"  root input to tap output, hand model: release 1.3 {old_time:.1f} ps (tap {old_tap:.1f}), "
                  f"new {new_time:.1f} ps (tap {new_tap:.1f})")

    if args.sta_table and args.reference:
        expected(args.sta_table, args.reference)


def read_tsv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def expected(sta_table, reference):
    """Expected mean arrivals from the planned path's sta timing and release 1.3's sessions."""
    planned = {}
    for row in read_tsv(sta_table):
        if row["pin"].endswith("/Y"):
            planned[(row["corner"], row["clock"])] = (float(row["early"]), float(row["late"]))
    print("\nExpected mean arrival, ps (release 1.3 on sign-off's extraction, its taps' outputs replaced by "
          "the planned ones)")
    print(f"{'corner':6} {'clock':9} {'1.3 tap out mid/late':>21} {'new tap out mid/late':>21} "
          f"{'registers middle':>17} {'ports middle':>13} {'ports late':>11} {'registers late':>15}")
    for corner in ("SS", "FF"):
        folder = os.path.join(reference, corner, "signoff")
        taps = read_tsv(os.path.join(folder, "taps.tsv"))
        registers = read_tsv(os.path.join(folder, "registers.tsv"))
        for clock, prefix in (("core_clk", "core_tap_"), ("fab_clk", "fab_tap")):
            old = [(float(t["early"]), float(t["late"])) for t in taps if t["pin"].startswith(prefix)]
            if not old:
                raise SystemExit(f"derive: no tap of {clock} in {folder}")
            old_mid = sum((e + l) / 2 for e, l in old) / len(old)
            old_late = sum(l for _, l in old) / len(old)
            new_early, new_late = planned[(corner, clock)]
            new_mid = (new_early + new_late) / 2
            picked = [r for r in registers if r["clock"] == clock]
            middle = sum((float(r["early"]) + float(r["late"])) / 2 for r in picked) / len(picked)
            ports = {row["pin"] for row in read_tsv(os.path.join(folder, "port_registers.tsv"))}
            port_picked = [r for r in picked if r["pin"] in ports]
            port_middle = sum((float(r["early"]) + float(r["late"])) / 2 for r in port_picked) / len(port_picked)
            reference_late = RELEASE_1_3[corner][clock]
            print(f"{corner:6} {clock:9} {old_mid:10.1f} {old_late:10.1f} {new_mid:10.1f} {new_late:10.1f} "
                  f"{middle - old_mid + new_mid:17.1f} {port_middle - old_mid + new_mid:13.1f} "
                  f"{reference_late['ports_late'] - old_late + new_late:11.1f} "
                  f"{reference_late['registers_late'] - old_late + new_late:15.1f}")


if __name__ == "__main__":
    main()
