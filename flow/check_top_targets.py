#!/usr/bin/env python3
"""Top target check on the placed DEF, the scan chain list and the flow's settings."""

import argparse
import fnmatch
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
EDGE_TOLERANCE_UM = 1.0
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
FLOPS = re.compile(r"^(SDF|DFF|DLL|DHL)")
TILE = "sca_tile"
SRAM = "fakeram_256x128"
MIRRORED = {"FN", "FS"}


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
    return name.replace("\\", "")


def section(text, name):
    found = re.search(rf"^{name}\b.*?;\s*$(.*?)^END {name}\b", text, re.M | re.S)
    if not found:
        sys.exit(f"check_top_targets: no {name} section in the DEF")
    return [item.strip() for item in found.group(1).split(";") if item.strip()]


def read_def(path):
    text = open(path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = [float(value) / unit for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    pins = {}
    for item in section(text, "PINS"):
        name = plain(item.split()[1])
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
        place = re.search(r"\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        components[plain(words[1])] = {
            "master": words[2],
            "x": float(place.group(1)) / unit if place else None,
            "y": float(place.group(2)) / unit if place else None,
            "orient": place.group(3) if place else None,
        }

    nets = {}
    for item in section(text, "NETS"):
        words = item.split()
        pairs = [(plain(instance), plain(pin)) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", item)]
        nets[plain(words[1])] = pairs
    return box, pins, components, nets


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        master = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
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
            chains[current] = {"in": words[2], "out": words[3], "clock": words[words.index("clock") + 1],
                               "flops": []}
        else:
            chains[current]["flops"].append(plain(line.split()[0]))
    return chains


def indexes(name):
    return [int(number) for number in re.findall(r"\d+", name)]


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
            master = components.get(instance, {}).get("master", "")
            if instance == "PIN" or pin != "A":
                continue
            if instance.startswith("scan_gate_") and master.startswith("AND2"):
                output = pin_net.get((instance, "Y"))
                if output:
                    todo.append((output, inverted))
                continue
            if BUFFERS.match(master) or INVERTERS.match(master):
                output = pin_net.get((instance, "Y"))
                if output:
                    todo.append((output, inverted ^ bool(INVERTERS.match(master))))
    return False


def clock_root(nets, pin_net, components, flop):
    """Trace a flop's clock pin back through buffers, inverters and clock gates to a port."""
    net = pin_net.get((flop, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        ports = [pin for instance, pin in nets[net] if instance == "PIN"]
        if ports:
            return ports[0]
        drivers = [(instance, pin) for instance, pin in nets[net]
                   if instance != "PIN" and pin in ("Y", "GCLK")]
        if not drivers:
            return None
        instance, pin = drivers[0]
        net = pin_net.get((instance, "CLK" if pin == "GCLK" else "A"))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    settings = dict(line.split(None, 1) for line in open(args.settings).read().strip().splitlines())
    settings = {key: value.strip() for key, value in settings.items()}
    print(f"check_top_targets: reading {args.def_file}", flush=True)
    box, pins, components, nets = read_def(args.def_file)
    sizes = read_sizes(args.lef)
    chains = read_chains(args.chains)
    check = Check()
    centre = (box[0] + box[2]) / 2

    # Ports on the south edge
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    off_edge = sorted(name for name, pin in signal.items()
                      if pin["y"] is None or pin["y"] - box[1] > EDGE_TOLERANCE_UM)
    check.expect(signal and not off_edge, f"{len(signal)} ports on the south edge {off_edge[:5]}")

    # Routing layers
    top = settings["TOP_MAX_ROUTING_LAYER"]
    check.expect(top in LAYERS and LAYERS.index(top) <= LAYERS.index("M7"),
                 f"signal routing up to {top}, within M7")
    high = sorted(name for name, pin in signal.items()
                  if any(LAYERS.index(layer) > LAYERS.index("M7") for layer in pin["layers"] if layer in LAYERS))
    check.expect(not high, f"port shapes on M7 or below {high[:5]}")

    # Macros by kind, level and side
    tiles = {}
    srams = {}
    for name, component in components.items():
        if component["master"] == TILE:
            tiles[indexes(name)[-1]] = (name, component)
        elif component["master"] == SRAM:
            srams[name] = component
    check.expect(sorted(tiles) == list(range(8)), f"tiles {sorted(tiles)}, 0 to 7 expected")
    check.expect(len(srams) == 8, f"{len(srams)} SRAMs, 8 expected")
    if TILE not in sizes:
        sys.exit("check_top_targets: no LEF gives the tile's size (--lef)")
    tile_width, tile_height = sizes[TILE]

    # Tile sides and orientations
    # Tile 2p is west and unmirrored, 2p+1 east and mirrored, so both face the spine.
    for index, (name, tile) in sorted(tiles.items()):
        west = tile["x"] + tile_width / 2 < centre
        want_west = index % 2 == 0
        mirrored = tile["orient"] in MIRRORED
        check.expect(west == want_west and mirrored != want_west,
                     f"tile {index} {'west' if west else 'east'}, {tile['orient']}")

    # Tile levels and channels
    for side in (0, 1):
        column = [tiles[2 * level + side][1] for level in range(4) if 2 * level + side in tiles]
        ordered = all(lower["y"] < upper["y"] for lower, upper in zip(column, column[1:]))
        check.expect(ordered, f"{'west' if side == 0 else 'east'} tiles rise with their level")
        limit = float(settings["TOP_CHANNEL_LIMIT"])
        gaps = [upper["y"] - lower["y"] - tile_height for lower, upper in zip(column, column[1:])]
        check.expect(all(0 <= gap <= limit for gap in gaps),
                     f"channels of {', '.join(f'{gap:.2f}' for gap in gaps)} um, at most {limit}")

    # SRAM orientations
    # fakeram pins are on its west edge, so a west SRAM is mirrored and an east one is not.
    sram_width = sizes.get(SRAM, (0.0, 0.0))[0]
    for name, sram in sorted(srams.items()):
        west = sram["x"] + sram_width / 2 < centre
        mirrored = sram["orient"] in MIRRORED
        check.expect(mirrored == west, f"SRAM {name} {'west' if west else 'east'}, {sram['orient']}")

    # Chains by clock and length
    pin_net = {}
    for net, pairs in nets.items():
        for pair in pairs:
            pin_net[pair] = net
    first = int(settings["TOP_FIRST_CHAIN"])
    core = int(settings["TOP_CORE_CHAINS"])
    fab = int(settings["TOP_FAB_CHAINS"])
    expected = {index: "core_clk" for index in range(first, first + core)}
    expected.update({index: "fab_clk" for index in range(first + core, first + core + fab)})
    check.expect(sorted(chains) == sorted(expected), f"chains {min(chains, default=0)} to {max(chains, default=0)}")
    longest = int(settings["TOP_SCAN_MAX_LENGTH"])
    for index, chain in sorted(chains.items()):
        roots = {clock_root(nets, pin_net, components, flop) for flop in chain["flops"]}
        check.expect(roots == {expected.get(index)} and chain["clock"] == expected.get(index),
                     f"chain {index} on {expected.get(index)} alone, clocks {sorted(map(str, roots))}")
        check.expect(len(chain["flops"]) <= longest, f"chain {index} holds {len(chain['flops'])} flops, at most {longest}")
        last = chain["flops"][-1] if chain["flops"] else ""
        check.expect(not fnmatch.fnmatchcase(last, settings["TOP_SYNC_PATTERN"]),
                     f"chain {index} ends on {last}, no synchronizer's first stage")

    # Every own flop on one chain
    flops = {name for name, component in components.items() if FLOPS.match(component["master"])}
    unswapped = sorted(name for name in flops if not components[name]["master"].startswith("SDF"))
    check.expect(not unswapped, f"every flop is a scan flop {unswapped[:3]}")
    chained = [flop for chain in chains.values() for flop in chain["flops"]]
    check.expect(len(chained) == len(set(chained)), "no flop on two chains")
    missing = sorted(flops - set(chained))
    check.expect(not missing, f"{len(flops)} flops, {len(set(chained))} on chains {missing[:3]}")

    # Own chain connections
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

    # Tile chains straight through
    broken = []
    for index, (name, _) in sorted(tiles.items()):
        for local in range(16):
            chain = 16 * index + local
            into = pin_net.get(("PIN", f"scan_in[{chain}]"))
            if into is None or not reaches(nets, pin_net, components, into, (name, f"scan_in[{local}]")):
                broken.append(f"scan_in[{chain}]")
            out = pin_net.get((name, f"scan_out[{local}]"))
            if out is None or not reaches(nets, pin_net, components, out, ("PIN", f"scan_out[{chain}]")):
                broken.append(f"scan_out[{chain}]")
    check.expect(not broken, f"tile chains 0 to 127 pass through {broken[:3]}")

    print(f"{check.passed} passed, {check.failed} failed", flush=True)
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
