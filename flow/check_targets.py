#!/usr/bin/env python3
"""Tile target check on the placed or routed DEF, the scan chain list and the flow's settings."""

import argparse
import fnmatch
import glob
import os
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
PIN_LAYERS = {"M4", "M5", "M6"}
EDGE_TOLERANCE_UM = 1.0
ASPECT_RATIO = 2.0
ASPECT_TOLERANCE = 0.05
FINAL_UTILIZATION_PCT = 62.0
FANOUT_LIMIT = 16
FILLERS = re.compile(r"^(FILLER|DECAP)")
POWER_PIN_LAYER = "M6"
TOP_ROUTING_LAYER = "M6"
SCAN_CHAINS = 16
SCAN_CHAIN_LIMIT = 500
SLVT_LIMIT_PCT = 28.0
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")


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


def plain(name):
    """Drop the DEF escapes, which the chain list leaves out."""
    return name.replace("\\", "")


def section(text, name):
    found = re.search(rf"^{name}\b.*?;\s*$(.*?)^END {name}\b", text, re.M | re.S)
    if not found:
        sys.exit(f"check_targets: no {name} section in the DEF")
    return [item.strip() for item in found.group(1).split(";") if item.strip()]


def read_def(path):
    text = open(path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = [float(value) / unit for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count, _, step, _ = row.groups()
        rows.append((site, float(x) / unit, float(y) / unit, int(count) * float(step) / unit))

    pins = {}
    for item in section(text, "PINS"):
        name = item.split()[1]
        layers = re.findall(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", item)
        use = re.search(r"\+ USE (\w+)", item)
        pins[name] = {
            "layers": layers,
            "x": float(place.group(1)) / unit if place else None,
            "y": float(place.group(2)) / unit if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    components = {}
    for item in section(text, "COMPONENTS"):
        words = item.split()
        components[plain(words[1])] = words[2]

    nets = {}
    for item in section(text, "NETS"):
        words = item.split()
        pairs = re.findall(r"\( (\S+) (\S+) \)", item.split(" + ")[0])
        nets[words[1]] = [(plain(instance), pin) for instance, pin in pairs]
    return box, rows, pins, components, nets


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        master = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = float(words[1]) * float(words[3])
    return sizes


def read_chains(path):
    chains = {}
    current = None
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        if line.startswith("chain "):
            words = line.split()
            current = int(words[1])
            chains[current] = {"in": words[2], "out": words[3], "flops": []}
        else:
            chains[current]["flops"].append(line.split()[0])
    return chains


def netlist_cells(path):
    """List the master of every instance in a flat gate-level netlist."""
    cells = []
    for line in open(path):
        found = re.match(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", line)
        if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            cells.append(found.group(1))
    return cells


def reaches(nets, pin_net, components, start, goal):
    """Follow a net through buffers and inverter pairs to the goal pin, with its polarity kept."""
    seen = set()
    todo = [(start, 0)]
    while todo:
        net, inverted = todo.pop()
        if (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        for pair in nets.get(net, []):
            if pair == goal and not inverted:
                return True
            instance, pin = pair
            master = components.get(instance, "")
            if instance == "PIN" or pin != "A":
                continue
            if BUFFERS.match(master) or INVERTERS.match(master):
                output = pin_net.get((instance, "Y"))
                if output:
                    todo.append((output, inverted ^ bool(INVERTERS.match(master))))
    return False


def leaf_sinks(nets, pin_net, components, net):
    """Count the sinks behind a net, through buffers and inverters, ports included."""
    sinks = 0
    seen = {net}
    todo = [net]
    while todo:
        for instance, pin in nets.get(todo.pop(), []):
            master = components.get(instance, "")
            if instance == "PIN":
                sinks += 1
            elif pin == "A" and (BUFFERS.match(master) or INVERTERS.match(master)):
                output = pin_net.get((instance, "Y"))
                if output and output not in seen:
                    seen.add(output)
                    todo.append(output)
            elif pin not in ("Y", "QN", "Q"):
                sinks += 1
    return sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--stage", choices=["placed", "final"], default="placed")
    parser.add_argument("--netlist", help="routed netlist for the final Vt mix, by default the .v beside the DEF")
    args = parser.parse_args()

    settings = dict(line.split(None, 1) for line in open(args.settings).read().strip().splitlines())
    settings = {key: value.strip() for key, value in settings.items()}
    lefs = args.lef or sorted(glob.glob(os.path.join(
        os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    print(f"check_targets: reading {args.def_file}", flush=True)
    box, rows, pins, components, nets = read_def(args.def_file)
    sizes = read_sizes(lefs)
    chains = read_chains(args.chains)
    check = Check()

    # Outline
    width = box[2] - box[0]
    height = box[3] - box[1]
    aspect = height / width
    check.expect(abs(aspect / ASPECT_RATIO - 1) <= ASPECT_TOLERANCE,
                 f"aspect ratio {aspect:.3f} within 5% of {ASPECT_RATIO} ({width:.2f} x {height:.2f} um)")

    # Utilization of the core rows
    core = sum(length * 0.27 for _, _, _, length in rows)
    missing = sorted({master for master in components.values() if master not in sizes})
    check.expect(not missing, f"every master has a LEF size {missing[:3]}")
    used = sum(sizes.get(master, 0.0) for master in components.values() if not FILLERS.match(master))
    utilization = 100 * used / core
    check.expect(float(settings["CORE_UTIL"]) == FINAL_UTILIZATION_PCT,
                 f"flow sizes the core for {settings['CORE_UTIL']}% at the end, {FINAL_UTILIZATION_PCT}% wanted")
    if args.stage == "placed":
        check.expect(utilization <= FINAL_UTILIZATION_PCT,
                     f"utilization {utilization:.1f}% at placement leaves room below {FINAL_UTILIZATION_PCT}%")
    else:
        check.expect(utilization >= FINAL_UTILIZATION_PCT,
                     f"utilization {utilization:.1f}% of the core rows, routed, at least {FINAL_UTILIZATION_PCT}%")

    # Threshold voltage mix
    # The routed DEF also holds fill, so the final share is counted on the netlist.
    if args.stage == "placed":
        logic = [master for master in components.values() if not master.startswith("TAPCELL")]
        source = "cells"
    else:
        netlist = args.netlist or os.path.splitext(args.def_file)[0] + ".v"
        if not os.path.exists(netlist):
            sys.exit(f"check_targets: no routed netlist {netlist}")
        logic = [master for master in netlist_cells(netlist) if not FILLERS.match(master)
                 and not master.startswith("TAPCELL")]
        source = f"the {len(logic)} cells of {netlist}"
    slvt = 100 * sum(master.endswith("_ASAP7_75t_SL") for master in logic) / max(len(logic), 1)
    check.expect(logic and slvt <= SLVT_LIMIT_PCT, f"SLVT share {slvt:.1f}% of {source}, at most {SLVT_LIMIT_PCT}%")

    # Pins
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    off_edge = [name for name, pin in signal.items()
                if pin["x"] is None or box[2] - pin["x"] > EDGE_TOLERANCE_UM]
    check.expect(not off_edge, f"{len(signal)} signal pins on the east edge {off_edge[:5]}")
    bad_layer = [name for name, pin in signal.items() if not set(pin["layers"]) <= PIN_LAYERS or not pin["layers"]]
    check.expect(not bad_layer, f"signal pins on M4 to M6 {bad_layer[:5]}")
    power_layer = POWER_PIN_LAYER
    bad_supply = [name for name, pin in supply.items() if set(pin["layers"]) != {power_layer}]
    check.expect(supply and not bad_supply, f"supply pins {sorted(supply)} on {power_layer} only {bad_supply}")

    # Routing layers
    low = LAYERS.index(settings["MIN_ROUTING_LAYER"])
    high = LAYERS.index(settings["MAX_ROUTING_LAYER"])
    check.expect(0 <= low <= high <= LAYERS.index(TOP_ROUTING_LAYER),
                 f"signal routing on {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, within M1 to {TOP_ROUTING_LAYER}")

    # Sinks of the arithmetic pipeline registers
    pin_net = {}
    for net, pairs in nets.items():
        for pair in pairs:
            pin_net[pair] = net
    flops = {name for name, master in components.items() if re.match(r"^(SDF|DFF|DLL|DHL)", master)}
    patterns = settings["CLONE_PATTERNS"].split()
    check.expect(int(settings["CLONE_FANOUT"]) == FANOUT_LIMIT,
                 f"flow clones registers over {settings['CLONE_FANOUT']} sinks, {FANOUT_LIMIT} wanted")
    if args.stage == "final":
        wide = []
        arithmetic = [name for name in flops if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        for name in arithmetic:
            output = pin_net.get((name, "QN")) or pin_net.get((name, "Q"))
            sinks = leaf_sinks(nets, pin_net, components, output) if output else 0
            if sinks > FANOUT_LIMIT:
                wide.append(f"{name} ({sinks})")
        check.expect(arithmetic and not wide,
                     f"{len(arithmetic)} arithmetic pipeline registers drive at most {FANOUT_LIMIT} sinks {sorted(wide)[:3]}")
    else:
        print("check_targets: register sinks are checked on the routed tile, after the clock tree stage clones", flush=True)

    if args.stage == "final":
        print("check_targets: chain links are left to the scan shift simulation of the final netlist", flush=True)
        print(f"{check.passed} passed, {check.failed} failed", flush=True)
        sys.exit(1 if check.failed else 0)

    # Scan flops and chains
    plain = sorted(name for name in flops if not components[name].startswith("SDF"))
    check.expect(not plain, f"every flop is a scan flop {plain[:3]}")
    chained = [flop for chain in chains.values() for flop in chain["flops"]]
    check.expect(len(chained) == len(set(chained)), "no flop on two chains")
    check.expect(set(chained) == flops, f"{len(flops)} flops, {len(set(chained))} on chains")
    check.expect(sorted(chains) == list(range(SCAN_CHAINS)), f"{len(chains)} chains, {SCAN_CHAINS} expected")
    longest = SCAN_CHAIN_LIMIT
    lengths = [len(chain["flops"]) for chain in chains.values()]
    check.expect(max(lengths, default=0) <= longest, f"chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, at most {longest}")

    # Chain connections
    for index, chain in sorted(chains.items()):
        broken = []
        net = pin_net.get(("PIN", chain["in"]))
        for flop in chain["flops"]:
            if net is None or not reaches(nets, pin_net, components, net, (flop, "SI")):
                broken.append(flop)
            if pin_net.get((flop, "SE")) is None:
                broken.append(f"{flop}/SE")
            net = pin_net.get((flop, "QN"))
        if net is None or not reaches(nets, pin_net, components, net, ("PIN", chain["out"])):
            broken.append(chain["out"])
        check.expect(not broken, f"chain {index} runs from {chain['in']} to {chain['out']} {broken[:3]}")

    print(f"{check.passed} passed, {check.failed} failed", flush=True)
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
