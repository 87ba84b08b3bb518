#!/usr/bin/env python3
"""Clock agreement between the flow's extraction and sign-off's.

Reads two sessions of flow/top/clock_agreement.tcl on the same routed top and
corner, one on the flow's SPEF and one on the SPEF that sign-off's run wrote,
and checks:

- each trunk net's wire delay, driver to each load, within DELAY_LIMIT_PS
  between the two extractions;
- the slew at every trunk buffer and tap input within SLEW_LIMIT_PS on both;
- the mean middle arrival (the mean of early and late, sign-off's measure)
  over the top's registers and over the port registers of each clock within
  MEAN_LIMIT_PS between the two, over the same registers.

A missing or empty file, an unparsed line, a net or register found on one side
only, or a clock without registers fails the check.
"""

import argparse
import csv
import os
import sys

DELAY_LIMIT_PS = 0.5
SLEW_LIMIT_PS = 70.0
MEAN_LIMIT_PS = 3.0
CLOCKS = ["core_clk", "fab_clk"]


class Check:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, text):
        if condition:
            self.passed += 1
            print(f"PASS {text}", flush=True)
        else:
            self.failed += 1
            print(f"FAIL {text}", flush=True)
        return condition


def read_table(path, columns):
    """Rows of a tab-separated file with the given header; any fault is fatal."""
    if not os.path.isfile(path):
        raise SystemExit(f"clock agreement: {path} is missing")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != columns:
        raise SystemExit(f"clock agreement: {path} does not start with the header {columns}")
    table = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(columns):
            raise SystemExit(f"clock agreement: {path} line {number} has {len(row)} fields, not {len(columns)}")
        table.append(dict(zip(columns, row)))
    if not table:
        raise SystemExit(f"clock agreement: {path} has no rows")
    return table


def number(value, path):
    try:
        return float(value)
    except ValueError:
        raise SystemExit(f"clock agreement: {path} holds '{value}' where a time is expected")


def read_session(folder):
    """Registers, port registers and trunk pins of one session."""
    path = os.path.join(folder, "registers.tsv")
    registers = {}
    for row in read_table(path, ["pin", "clock", "early", "late"]):
        registers[row["pin"]] = (row["clock"], number(row["early"], path), number(row["late"], path))
    path = os.path.join(folder, "port_registers.tsv")
    ports = {row["pin"] for row in read_table(path, ["pin"])}
    path = os.path.join(folder, "trunk.tsv")
    trunk = {}
    for row in read_table(path, ["net", "pin", "role", "early", "late", "slew"]):
        trunk.setdefault(row["net"], []).append(
            (row["pin"], row["role"], number(row["late"], path), number(row["slew"], path)))
    return registers, ports, trunk


def wire_delays(pins, net, path):
    """Delay from the net's driver to each load, and each load's slew."""
    drivers = [pin for pin in pins if pin[1] == "driver"]
    if len(drivers) != 1:
        raise SystemExit(f"clock agreement: net {net} in {path} has {len(drivers)} drivers")
    driver = drivers[0]
    loads = {}
    for pin in pins:
        if pin is driver:
            continue
        if pin[1] != "load":
            raise SystemExit(f"clock agreement: net {net} in {path} has a pin of role {pin[1]}")
        loads[pin[0]] = (pin[2] - driver[2], pin[3])
    if not loads:
        raise SystemExit(f"clock agreement: net {net} in {path} has no load")
    return loads


def means(registers, names):
    """Mean middle and late arrival of each clock over the named registers."""
    result = {}
    for clock in CLOCKS:
        picked = [registers[name] for name in names if registers[name][0] == clock]
        if not picked:
            raise SystemExit(f"clock agreement: no register of {clock}")
        middle = sum((early + late) / 2 for _, early, late in picked) / len(picked)
        late = sum(late for _, _, late in picked) / len(picked)
        result[clock] = (middle, late, len(picked))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flow", required=True, help="session folder on the flow's SPEF")
    parser.add_argument("--signoff", required=True, help="session folder on sign-off's SPEF")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--report", help="file for the table of figures")
    args = parser.parse_args()

    check = Check()
    flow_registers, flow_ports, flow_trunk = read_session(args.flow)
    signoff_registers, signoff_ports, signoff_trunk = read_session(args.signoff)
    lines = [f"Clock agreement at {args.corner}: flow's SPEF ({args.flow}) against sign-off's ({args.signoff})", ""]

    # Trunk nets, load by load
    check.expect(set(flow_trunk) == set(signoff_trunk),
                 f"the same {len(flow_trunk)} trunk nets in both sessions")
    lines.append(f"{'trunk net':32} {'load':34} {'flow ps':>8} {'sign-off ps':>11} {'diff ps':>8} "
                 f"{'slew flow':>9} {'slew s-o':>9}")
    worst_delay = 0.0
    worst_slew = 0.0
    for net in sorted(set(flow_trunk) & set(signoff_trunk)):
        flow_loads = wire_delays(flow_trunk[net], net, args.flow)
        signoff_loads = wire_delays(signoff_trunk[net], net, args.signoff)
        check.expect(set(flow_loads) == set(signoff_loads), f"{net}: the same loads in both sessions")
        for load in sorted(set(flow_loads) & set(signoff_loads)):
            flow_delay, flow_slew = flow_loads[load]
            signoff_delay, signoff_slew = signoff_loads[load]
            difference = signoff_delay - flow_delay
            worst_delay = max(worst_delay, abs(difference))
            worst_slew = max(worst_slew, flow_slew, signoff_slew)
            lines.append(f"{net:32} {load:34} {flow_delay:8.2f} {signoff_delay:11.2f} {difference:+8.2f} "
                         f"{flow_slew:9.1f} {signoff_slew:9.1f}")
            check.expect(abs(difference) <= DELAY_LIMIT_PS,
                         f"{net} to {load}: wire delay {flow_delay:.2f} ps on the flow's wires, "
                         f"{signoff_delay:.2f} ps on sign-off's, {difference:+.2f} ps (limit {DELAY_LIMIT_PS})")
            # A load that is a port has no input slew to judge.
            if "/" in load:
                check.expect(flow_slew <= SLEW_LIMIT_PS and signoff_slew <= SLEW_LIMIT_PS,
                             f"{load}: input slew {flow_slew:.1f} ps on the flow's wires, {signoff_slew:.1f} ps "
                             f"on sign-off's (limit {SLEW_LIMIT_PS:.0f})")

    # Mean arrivals over the same registers
    check.expect(set(flow_registers) == set(signoff_registers),
                 f"the same {len(flow_registers)} top register clock pins in both sessions")
    check.expect(flow_ports == signoff_ports, f"the same {len(flow_ports)} port register pins in both sessions")
    common = sorted(set(flow_registers) & set(signoff_registers))
    common_ports = sorted(set(common) & flow_ports & signoff_ports)
    if not common_ports:
        raise SystemExit("clock agreement: no port register is among the top's register clock pins")
    lines += ["", f"{'registers':16} {'clock':9} {'count':>6} {'flow middle':>11} {'s-o middle':>10} "
                  f"{'diff':>7} {'flow late':>9} {'s-o late':>9}"]
    for label, names in (("top registers", common), ("port registers", common_ports)):
        flow_means = means(flow_registers, names)
        signoff_means = means(signoff_registers, names)
        for clock in CLOCKS:
            flow_middle, flow_late, count = flow_means[clock]
            signoff_middle, signoff_late, _ = signoff_means[clock]
            difference = signoff_middle - flow_middle
            lines.append(f"{label:16} {clock:9} {count:6d} {flow_middle:11.1f} {signoff_middle:10.1f} "
                         f"{difference:+7.1f} {flow_late:9.1f} {signoff_late:9.1f}")
            check.expect(abs(difference) <= MEAN_LIMIT_PS,
                         f"{clock} over {count} {label}: mean middle arrival {flow_middle:.1f} ps on the flow's "
                         f"wires, {signoff_middle:.1f} ps on sign-off's, {difference:+.1f} ps (limit {MEAN_LIMIT_PS})")

    lines += ["", f"largest trunk delay difference {worst_delay:.2f} ps, largest trunk input slew {worst_slew:.1f} ps"]
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"clock agreement: {check.passed} passed, {check.failed} failed")
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
