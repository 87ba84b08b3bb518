#!/usr/bin/env python3
"""Top target check on the placed or routed DEF, the scan chain list and the flow's settings."""

import argparse
import fnmatch
import os
import re
import sys

from check_targets import netlist_cells
from scan_trace import NetlistError, read_netlist

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
EDGE_TOLERANCE_UM = 1.0
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
FLOPS = re.compile(r"^(SDF|DFF|DLL|DHL)")
TILE = "sca_tile"
SRAM = "fakeram_256x128"
PIN_EDGE_TOLERANCE_UM = 0.001
SLVT_LIMIT_PCT = 28.0

# Macro orientations of the floorplan: west tiles unmirrored (N), east tiles
# mirrored (FN), activation buffers west and mirrored, weight buffers east and
# unmirrored. The pin edge of each then faces the spine's centre line.
TILE_ORIENT = {"west": "N", "east": "FN"}
SRAM_SIDE = {"activation": ("west", "FN"), "weight": ("east", "N")}
EDGE_FLIPS = {"N": {}, "FN": {"W": "E", "E": "W"}, "FS": {"N": "S", "S": "N"},
              "S": {"W": "E", "E": "W", "N": "S", "S": "N"}}

# Clock limits at the port registers, at every corner
# The port budgets count from the mean clock arrival. Before the tree is built
# the constraints cover every clock error with the setup uncertainty, so the
# registers of the functional interfaces may spread by no more than it, which a
# path out of one port and back into another through the engine sees in full.
# The scan ports carry nothing in func and shift at 100 MHz with half of each
# period outside, so their registers count only for the insertion delay. The
# engine must delay its own clock by the block's insertion delay to use the
# budgets, which is held to one period.
CORNERS = ["SS", "TT", "FF"]

# Mean late clock arrival at the port registers and at the top's registers,
# in ps, as the clock report measures them: release 1.4's reference arrivals,
# derived in the specification's clock trunk section from the planned trunk
# (flow/study/trunk) and release 1.3's trees. The port budgets count from the
# mean arrival, and a layout may move it by the tolerance.
ARRIVAL_PS = {"SS": {"core_clk": 568.7, "fab_clk": 203.2}, "FF": {"core_clk": 362.0, "fab_clk": 126.7}}
REGISTER_ARRIVAL_PS = {"SS": {"core_clk": 569.2, "fab_clk": 204.5}, "FF": {"core_clk": 361.5, "fab_clk": 128.2}}
ARRIVAL_TOLERANCE_PS = 10.0
CLOCK_PERIOD_PS = {"core_clk": 937.5, "fab_clk": 2500.0}
PORT_SKEW_LIMIT_PS = {"core_clk": 28.0, "fab_clk": 75.0}


def read_targets(path):
    """Clock targets of another speed grade, in place of the ones above."""
    import tomllib
    global ARRIVAL_PS, REGISTER_ARRIVAL_PS, ARRIVAL_TOLERANCE_PS, CLOCK_PERIOD_PS
    targets = tomllib.load(open(path, "rb"))
    try:
        CLOCK_PERIOD_PS = {clock: float(value) for clock, value in targets["clock_period_ps"].items()}
        ARRIVAL_PS = {corner: {clock: float(value) for clock, value in clocks.items()}
                      for corner, clocks in targets["port_arrival_ps"].items()}
        REGISTER_ARRIVAL_PS = {corner: {clock: float(value) for clock, value in clocks.items()}
                               for corner, clocks in targets["register_arrival_ps"].items()}
        ARRIVAL_TOLERANCE_PS = float(targets["arrival_tolerance_ps"])
    except (KeyError, TypeError, ValueError) as error:
        sys.exit(f"check_top_targets: {path} lacks or misstates {error}")
    if set(CLOCK_PERIOD_PS) != set(PORT_SKEW_LIMIT_PS):
        sys.exit(f"check_top_targets: {path} names clocks {sorted(CLOCK_PERIOD_PS)}")
    print(f"check_top_targets: clock targets from {path}", flush=True)


# Missed targets that the project lists in signoff/pending under keys of its
# own, PENDING_NAME:top-final-check:ITEM. Such an item is still judged and
# printed, as OPEN with its row's reason; a listed item that passes fails the
# check, since its row must then go.
PENDING_NAME = "iguana"
PENDING_CHECK = "top-final-check"


def read_pending(path):
    """Items of this check that the pending list names, with their reasons."""
    items = {}
    if not path or not os.path.exists(path):
        return items
    for number, line in enumerate(open(path), start=1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        parts = key.split(":")
        if len(parts) == 3 and parts[0] == PENDING_NAME and parts[1] == PENDING_CHECK:
            if not reason.strip():
                sys.exit(f"check_top_targets: {path} line {number} lists {key} with no reason")
            items[parts[2]] = reason.strip()
    return items


class Check:
    def __init__(self, pending=None):
        self.passed = 0
        self.failed = 0
        self.open = 0
        self.pending = dict(pending or {})
        self.seen = set()

    def expect(self, condition, text, item=None):
        if item is not None:
            self.seen.add(item)
        if condition:
            self.passed += 1
            print(f"PASS {text}", flush=True)
            if item in self.pending:
                self.failed += 1
                print(f"FAIL {PENDING_NAME}:{PENDING_CHECK}:{item} is listed in the pending list but passes; "
                      f"remove its row", flush=True)
        elif item in self.pending:
            self.open += 1
            print(f"OPEN {text} (pending: {self.pending[item]})", flush=True)
        else:
            self.failed += 1
            print(f"FAIL {text}", flush=True)

    def finish(self):
        for item in sorted(set(self.pending) - self.seen):
            self.failed += 1
            print(f"FAIL {PENDING_NAME}:{PENDING_CHECK}:{item} is listed in the pending list but judged by no item",
                  flush=True)
        print(f"{self.passed} passed, {self.open} open, {self.failed} failed", flush=True)
        sys.exit(1 if self.failed else 0)


def plain(name):
    return name.replace("\\", "")


def section(text, name):
    found = re.search(rf"^{name}\b.*?;\s*$(.*?)^END {name}\b", text, re.M | re.S)
    if not found:
        sys.exit(f"check_top_targets: no {name} section in the DEF")
    return [item.strip() for item in found.group(1).split(";") if item.strip()]


def read_def(path, with_nets=True):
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
    for item in section(text, "NETS") if with_nets else []:
        words = item.split()
        pairs = [(plain(instance), plain(pin)) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", item)]
        nets[plain(words[1])] = pairs
    return box, pins, components, nets


def read_macros(lefs):
    """Read each macro's size and the edges that its signal pins touch."""
    macros = {}
    for lef in lefs:
        master = pin = None
        for line in open(lef):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                macros[master] = {"size": None, "pins": {}}
            elif master and words[0] == "SIZE":
                macros[master]["size"] = (float(words[1]), float(words[3]))
            elif master and words[0] == "PIN":
                pin = words[1]
                macros[master]["pins"][pin] = {"use": "SIGNAL", "rects": []}
            elif pin and words[0] == "USE":
                macros[master]["pins"][pin]["use"] = words[1]
            elif pin and words[0] == "RECT":
                numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
                macros[master]["pins"][pin]["rects"].append(numbers[-4:])
            elif words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif words[0] == "END" and words[1:2] == [master]:
                master = None
    return macros


def pin_edges(macro):
    """Give the edges that the signal pins touch, and the pins that touch none."""
    width, height = macro["size"]
    edges = set()
    inside = []
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        touched = set()
        for x1, y1, x2, y2 in pin["rects"]:
            touched |= {edge for edge, near in (("W", x1), ("S", y1), ("E", width - x2), ("N", height - y2))
                        if near <= PIN_EDGE_TOLERANCE_UM}
        edges |= touched
        if not touched:
            inside.append(name)
    return edges, inside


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
        elif current is not None and line[0].isspace() and len(line.split()) == 2:
            chains[current]["flops"].append(plain(line.split()[0]))
        else:
            sys.exit(f"check_top_targets: {path}: cannot read '{line.strip()[:60]}'")
    return chains


def read_clock_report(path):
    """Read the tables of one corner's clock report, keyed by table, row label and clock."""
    tables = {}
    title = None
    for line in open(path):
        if line.startswith("#"):
            continue
        if not line.strip():
            title = None
            continue
        label, words = line[:22].strip(), line[22:].split()
        if title is None:
            title = label
            tables[title] = {}
        elif len(words) >= 2:
            tables[title][(label, words[0])] = words[1:]
    return tables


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
    parser.add_argument("--chains", required=True, help="scan chain list, the placement's or the traced one")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--stage", choices=["placed", "final"], default="placed")
    parser.add_argument("--netlist", help="routed netlist, for the final stage")
    parser.add_argument("--clocks", help="folder of the clock report, for the final stage")
    parser.add_argument("--reference", help="DEF whose macro places and orientations must be kept")
    parser.add_argument("--gates", type=int, help="clock gates that synthesis inferred, for the final stage")
    parser.add_argument("--hold-buffers", type=int, help="most hold buffers, for the final stage")
    parser.add_argument("--pending", help="the pending list, whose rows of this check's own items stay open")
    parser.add_argument("--targets", help="clock periods and reference arrivals of another speed grade")
    args = parser.parse_args()
    if args.targets:
        read_targets(args.targets)
    if args.stage == "final" and not (args.netlist and args.clocks):
        parser.error("the final stage needs --netlist and --clocks")

    settings = dict(line.split(None, 1) for line in open(args.settings).read().strip().splitlines())
    settings = {key: value.strip() for key, value in settings.items()}
    print(f"check_top_targets: reading {args.def_file}", flush=True)
    box, pins, components, nets = read_def(args.def_file, with_nets=args.stage == "placed")
    macros = read_macros(args.lef)
    check = Check(read_pending(args.pending) if args.stage == "final" else {})
    centre = (box[0] + box[2]) / 2

    # Ports on the south edge
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    off_edge = sorted(name for name, pin in signal.items()
                      if pin["y"] is None or pin["y"] - box[1] > EDGE_TOLERANCE_UM)
    check.expect(signal and not off_edge, f"{len(signal)} ports on the south edge {off_edge[:5]}")

    # Routing layers
    if args.stage == "placed":
        top = settings["TOP_MAX_ROUTING_LAYER"]
        check.expect(top in LAYERS and LAYERS.index(top) <= LAYERS.index("M7"),
                     f"signal routing up to {top}, within M7")
        high = sorted(name for name, pin in signal.items()
                      if any(LAYERS.index(layer) > LAYERS.index("M7") for layer in pin["layers"] if layer in LAYERS))
        check.expect(not high, f"port shapes on M7 or below {high[:5]}")
    else:
        print("check_top_targets: wire and port layers of the routed top are left to the sign-off's routing check",
              flush=True)

    # Macros by kind, level and side
    tiles = {}
    srams = {}
    for name, component in components.items():
        if component["master"] == TILE:
            tiles[indexes(name)[-1]] = (name, component)
        elif component["master"] == SRAM:
            srams[name] = component
    check.expect(sorted(tiles) == list(range(8)), f"tiles {sorted(tiles)}, 0 to 7 expected")

    # Macro places of the reference
    if args.reference:
        print(f"check_top_targets: reading {args.reference}", flush=True)
        reference = read_def(args.reference, with_nets=False)[2]
        kept = {name: (item["x"], item["y"], item["orient"]) for name, item in reference.items()
                if item["master"] in (TILE, SRAM)}
        moved = sorted(name for name, place in kept.items() if name not in components
                       or (components[name]["x"], components[name]["y"], components[name]["orient"]) != place)
        check.expect(len(kept) == 16 and not moved,
                     f"{len(kept)} tiles and SRAMs where {args.reference} has them {moved[:3]}")
    check.expect(len(srams) == 8, f"{len(srams)} SRAMs, 8 expected")
    for master in (TILE, SRAM):
        if master not in macros or macros[master]["size"] is None:
            sys.exit(f"check_top_targets: no LEF gives the size of {master} (--lef)")
    tile_width, tile_height = macros[TILE]["size"]
    sram_width, sram_height = macros[SRAM]["size"]

    # Pin edges of the macros
    edges = {}
    for master in (TILE, SRAM):
        edges[master], inside = pin_edges(macros[master])
        check.expect(len(edges[master]) == 1 and not inside,
                     f"{master} has its signal pins on one edge, {''.join(sorted(edges[master]))} {inside[:3]}")

    def facing(master, orient):
        flips = EDGE_FLIPS.get(orient)
        return None if flips is None else "".join(sorted(flips.get(edge, edge) for edge in edges[master]))

    # Tile sides, orientations and pin edges
    # Tile 2p is west and 2p+1 east, and both face the spine.
    for index, (name, tile) in sorted(tiles.items()):
        side = "west" if tile["x"] + tile_width / 2 < centre else "east"
        want = "west" if index % 2 == 0 else "east"
        pins_face = facing(TILE, tile["orient"])
        check.expect(side == want and tile["orient"] == TILE_ORIENT[want] and pins_face == ("E" if want == "west" else "W"),
                     f"tile {index} {side}, {tile['orient']}, pins on its {pins_face} edge")

    # Tile levels and channels
    limit = float(settings["TOP_CHANNEL_LIMIT"])
    for side in (0, 1):
        column = [tiles[2 * level + side][1] for level in range(4) if 2 * level + side in tiles]
        ordered = all(lower["y"] < upper["y"] for lower, upper in zip(column, column[1:]))
        check.expect(ordered, f"{'west' if side == 0 else 'east'} tiles rise with their level")
        gaps = [upper["y"] - lower["y"] - tile_height for lower, upper in zip(column, column[1:])]
        check.expect(len(gaps) == 3 and all(0 <= gap <= limit for gap in gaps),
                     f"channels of {', '.join(f'{gap:.2f}' for gap in gaps)} um, at most {limit}")

    # SRAM levels, sides, orientations and pin edges
    # Level p holds activation buffer p and weight buffer p in the spine, beside the tiles of level p.
    spine = (tile_width, box[2] - tile_width)
    for name, sram in sorted(srams.items()):
        kind = "activation" if re.search(r"activation", name) else "weight" if re.search(r"weight", name) else None
        level = indexes(name)[0] if indexes(name) else None
        if kind is None or level not in range(4) or 2 * level not in tiles:
            check.expect(False, f"SRAM {name} is no activation or weight buffer of levels 0 to 3")
            continue
        band = tiles[2 * level][1]["y"], tiles[2 * level][1]["y"] + tile_height
        side = "west" if sram["x"] + sram_width / 2 < centre else "east"
        want_side, want_orient = SRAM_SIDE[kind]
        in_place = spine[0] <= sram["x"] and sram["x"] + sram_width <= spine[1] \
            and band[0] <= sram["y"] and sram["y"] + sram_height <= band[1]
        pins_face = facing(SRAM, sram["orient"])
        check.expect(in_place and side == want_side and sram["orient"] == want_orient
                     and pins_face == ("E" if want_side == "west" else "W"),
                     f"SRAM {name} in the spine at level {level}, {side}, {sram['orient']}, pins on its {pins_face} edge")

    # Nets of the chains, from the DEF or the routed netlist
    if args.stage == "final":
        final_checks(check, args)
        print(f"check_top_targets: reading {args.netlist} for the chains", flush=True)
        try:
            netlist = read_netlist(args.netlist)
        except (NetlistError, OSError) as error:
            sys.exit(f"check_top_targets: cannot read {args.netlist}: {error}")
        nets = netlist.nets
        pin_net = netlist.pins
        components = {name: {"master": master} for name, master in netlist.masters.items()}
    else:
        pin_net = {}
        for net, pairs in nets.items():
            for pair in pairs:
                pin_net[pair] = net
    print(f"check_top_targets: reading {args.chains}", flush=True)
    chains = read_chains(args.chains)

    # Chains by clock and length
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

    check.finish()


def final_checks(check, args):
    """Judge the routed netlist's threshold voltages and the clock report."""

    # Threshold voltage mix
    cells = netlist_cells(args.netlist)
    unknown = sorted({master for master in cells
                      if not re.search(r"_ASAP7_75t_(L|R|SL)$", master) and master not in (TILE, SRAM)})
    check.expect(not unknown, f"every cell of the routed netlist is a kit cell or a macro {unknown[:3]}")
    logic = [master for master in cells if master not in (TILE, SRAM) and not re.match(r"^(TAPCELL|FILLER|DECAP)", master)]
    slvt = 100 * sum(master.endswith("_ASAP7_75t_SL") for master in logic) / max(len(logic), 1)
    check.expect(logic and slvt <= SLVT_LIMIT_PCT,
                 f"SLVT share {slvt:.1f}% of the routed netlist's {len(logic)} cells, at most {SLVT_LIMIT_PCT}%")

    # Clock gates and their test enables
    # Each gate's test enable must reach scan_en through buffers alone, or its
    # registers stop their chain in shift.
    text = open(args.netlist).read()
    instances = re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);", text, re.M | re.S)
    driver = {}
    enables = {}
    holds = 0
    for master, name, body in instances:
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
        if BUFFERS.match(master) and "Y" in pins:
            driver[pins["Y"]] = pins.get("A")
        if master.startswith("ICG"):
            enables[name] = pins.get("SE", "")
        if re.fullmatch(r"hold\d+", name):
            holds += 1
    loose = []
    for name, net in enables.items():
        for _ in range(64):
            if net == "scan_en" or net not in driver:
                break
            net = driver[net]
        if net != "scan_en":
            loose.append(name)
    if args.gates is not None:
        check.expect(len(enables) == args.gates and not loose,
                     f"{len(enables)} clock gates, {args.gates} from synthesis, every test enable on scan_en {loose[:3]}")
    if args.hold_buffers is not None:
        check.expect(holds <= args.hold_buffers, f"{holds} hold buffers, at most {args.hold_buffers}", "hold_buffers")

    # Clocks at the port registers
    for corner in CORNERS:
        path = os.path.join(args.clocks, f"{corner}.txt")
        if not os.path.exists(path):
            check.expect(False, f"clock report {path} exists")
            continue
        with open(path) as report:
            header = report.readline().strip()
        if header != f"# sca_top clocks, mode func, corner {corner}":
            check.expect(False, f"{path} reports func at {corner}, not '{header}'")
            continue
        tables = read_clock_report(path)
        rows = tables.get("Port registers", {})
        for clock, period in CLOCK_PERIOD_PS.items():
            try:
                count, low, mean, high, skew = read_row(rows, "interfaces", clock)
                limit = PORT_SKEW_LIMIT_PS[clock]
                check.expect(count > 0 and skew <= limit,
                             f"{corner} {clock}: skew {skew:.1f} ps at {count} interface port registers, at most {limit:.1f}")
                count, low, mean, high, skew = read_row(rows, "all ports", clock)
                check.expect(count > 0 and high <= period,
                             f"{corner} {clock}: insertion delay {low:.1f} to {high:.1f} ps at {count} port registers, "
                             f"at most {period:.1f}")
            except ValueError as error:
                check.expect(False, f"{corner} {clock}: {error} in {path}")

        # Ungated interface registers
        gated = re.search(r"^Gated port registers\s+(\d+)", open(path).read(), re.MULTILINE)
        check.expect(gated is not None and int(gated.group(1)) == 0,
                     f"{corner}: {gated.group(1) if gated else 'no count of'} interface port registers behind a clock gate")

        # Arrival at the port registers against the derived reference
        for clock, reference in ARRIVAL_PS.get(corner, {}).items():
            try:
                count, low, mean, high, skew = read_row(rows, "all ports", clock)
            except ValueError as error:
                check.expect(False, f"{corner} {clock}: {error} in {path}")
                continue
            check.expect(abs(mean - reference) <= ARRIVAL_TOLERANCE_PS,
                         f"{corner} {clock}: mean arrival {mean:.1f} ps at {count} port registers, "
                         f"derived {reference:.1f} +- {ARRIVAL_TOLERANCE_PS:.0f}", f"{corner}_{clock}_port_arrival")
        for clock, reference in REGISTER_ARRIVAL_PS.get(corner, {}).items():
            words = tables.get("Insertion delay", {}).get(("top registers", clock))
            if not words or len(words) < 4:
                check.expect(False, f"{corner} {clock}: no row 'top registers' in {path}")
                continue
            count, mean = int(words[0]), float(words[2])
            check.expect(abs(mean - reference) <= ARRIVAL_TOLERANCE_PS,
                         f"{corner} {clock}: mean arrival {mean:.1f} ps at {count} top registers, "
                         f"derived {reference:.1f} +- {ARRIVAL_TOLERANCE_PS:.0f}", f"{corner}_{clock}_register_arrival")


def read_row(rows, label, clock):
    """Take pins, min, mean, max and skew from a row of the port register table."""
    words = rows.get((label, clock))
    if not words or len(words) != 5:
        raise ValueError(f"no row '{label}' of five figures")
    return int(words[0]), *map(float, words[1:])


if __name__ == "__main__":
    main()
