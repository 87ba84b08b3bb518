#!/usr/bin/env python3
"""Top spare cell check on the routed DEF, the netlist and the scan chain list."""

import argparse
import collections
import glob
import os
import re
import sys

PLATFORM_LEF = "/opt/orfs/flow/platforms/asap7/lef"
CELL_LEFS = ["asap7sc7p5t_28_R_1x_*.lef", "asap7sc7p5t_28_L_1x_*.lef", "asap7sc7p5t_28_SL_1x_*.lef"]
MACROS = ["sca_tile", "fakeram_256x128"]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
PHYSICAL_CLASSES = {"SPACER", "WELLTAP"}
TREE_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTERS = re.compile(r"^(INV|CKINV)")
PLACED = {"PLACED", "FIXED", "COVER"}
SPARE = re.compile(r"^spare_(\d+)_(.+)$")
TRACE_LIMIT = 64
SHOWN = 4


class Unreadable(Exception):
    pass


class Check:
    def __init__(self):
        self.passed = 0
        self.total = 0

    def item(self, name, test):
        self.total += 1
        try:
            passed, text = test()
        except Unreadable as error:
            passed, text = False, str(error)
        if passed:
            self.passed += 1
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


def need(*sources):
    for source in sources:
        if isinstance(source, Unreadable):
            raise source


def load(label, reader, *arguments):
    print(f"spares: reading {label}", flush=True)
    try:
        return reader(*arguments)
    except OSError as error:
        return Unreadable(f"{label}: {error.strerror.lower()}")
    except (ValueError, IndexError, KeyError, Unreadable) as error:
        return Unreadable(f"{label} unreadable ({error})")


def shown(names):
    names = sorted(names)
    extra = f" and {len(names) - SHOWN} more" if len(names) > SHOWN else ""
    return ", ".join(names[:SHOWN]) + extra


class Library:
    def __init__(self):
        self.masters = {}
        self.sites = {}

    def pins(self, master, direction):
        return [name for name, (pin_direction, use) in self.known(master)["pins"].items()
                if pin_direction == direction and use not in ("POWER", "GROUND")]

    def known(self, master):
        if master not in self.masters:
            raise Unreadable(f"no LEF holds {master}")
        return self.masters[master]


def read_lefs(paths):
    if not paths:
        raise Unreadable("no cell LEF found")
    library = Library()
    for path in paths:
        master = pin = site = None
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    library.masters[master] = {"class": "", "size": None, "pins": {}}
                elif words[0] == "SITE" and master is None and ";" not in line:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    library.sites[site] = (float(words[1]), float(words[3]))
                elif master and pin is None and words[0] == "CLASS":
                    library.masters[master]["class"] = " ".join(words[1:])
                elif master and pin is None and words[0] == "SIZE":
                    library.masters[master]["size"] = (float(words[1]), float(words[3]))
                elif master and words[0] == "PIN":
                    pin = words[1]
                    library.masters[master]["pins"][pin] = ("INPUT", "SIGNAL")
                elif pin and words[0] in ("DIRECTION", "USE"):
                    direction, use = library.masters[master]["pins"][pin]
                    if words[0] == "DIRECTION":
                        direction = words[1]
                    else:
                        use = words[1]
                    library.masters[master]["pins"][pin] = (direction, use)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
                    elif words[1] == site:
                        site = None
    if not library.masters:
        raise Unreadable("no MACRO in the cell LEFs")
    return library


class Layout:
    def __init__(self):
        self.unit = None
        self.rows = []
        self.components = {}
        self.masters = collections.Counter()
        self.nets = {}
        self.pin_net = {}

    def physical(self, master, library):
        cell = library.masters.get(master)
        return bool(PHYSICAL.match(master)) or bool(cell and set(cell["class"].split()) & PHYSICAL_CLASSES)


def read_def(path, library):
    layout = Layout()
    sections = set()
    section = None
    words = []
    net = None
    connecting = False
    with open(path) as stream:
        for line in stream:
            if section is None:
                head = line.split()
                if not head:
                    continue
                if head[0] == "UNITS":
                    layout.unit = float(head[3])
                elif head[0] == "ROW":
                    layout.rows.append(head[2:])
                elif head[0] in ("COMPONENTS", "NETS"):
                    section = head[0]
                    sections.add(section)
                    print(f"spares: reading DEF {section.lower()}", flush=True)
                continue

            # Components, one statement to each cell
            if section == "COMPONENTS":
                if line.startswith("END COMPONENTS"):
                    section = None
                    continue
                words += line.split()
                if not words or not words[-1].endswith(";"):
                    continue
                statement, words = words, []
                if statement[0] != "-":
                    continue
                name, master = plain(statement[1]), statement[2]
                layout.masters[master] += 1
                if layout.physical(master, library):
                    continue
                status, x, y = "UNPLACED", None, None
                for index, word in enumerate(statement):
                    if word in PLACED and statement[index + 1] == "(":
                        status, x, y = word, int(statement[index + 2]), int(statement[index + 3])
                layout.components[name] = (master, status, x, y)
                continue

            # Nets, connections up to the first property
            # Routed nets run to many lines, which are only scanned for the closing semicolon.
            if line.startswith("END NETS"):
                section = None
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                head = stripped.split()
                net = plain(head[1])
                layout.nets[net] = []
                connecting = True
                tokens = head[2:]
            elif connecting:
                tokens = stripped.split()
            else:
                if stripped.endswith(";"):
                    net = None
                continue
            for index, token in enumerate(tokens):
                if token == "+" or token == ";":
                    connecting = False
                    break
                if token == "(" and index + 3 < len(tokens) and tokens[index + 3] == ")":
                    pair = (plain(tokens[index + 1]), plain(tokens[index + 2]))
                    layout.nets[net].append(pair)
                    layout.pin_net[pair] = net
            if stripped.endswith(";"):
                net = None
                connecting = False

    if layout.unit is None:
        raise Unreadable("no UNITS in the DEF")
    for name in ("COMPONENTS", "NETS"):
        if name not in sections:
            raise Unreadable(f"no {name} section in the DEF")
    if not layout.rows:
        raise Unreadable("no ROW in the DEF")
    print(f"spares: {sum(layout.masters.values())} components, {len(layout.nets)} nets", flush=True)
    return layout


def read_netlist(path):
    cells = {}
    modules = 0
    lines = []
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith("module "):
                modules += 1
            if stripped == "endmodule" or not stripped:
                lines = []
                continue
            lines.append(line)
            if not stripped.endswith(";"):
                continue
            statement, lines = "".join(lines), []
            if "spare_" not in statement[:200]:
                continue
            found = instance.match(statement)
            if not found or not plain(found.group(2)).startswith("spare_"):
                continue
            pins = {pin: plain(net.strip()) for pin, net in connection.findall(found.group(3))}
            cells[plain(found.group(2))] = (found.group(1), {pin: net for pin, net in pins.items() if net})
    if not modules:
        raise Unreadable("no module in the netlist")
    return cells


def read_chains(path):
    counts = collections.Counter()
    chains = 0
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            if line.startswith("chain "):
                chains += 1
            elif line[0].isspace() and chains:
                counts[plain(line.split()[0])] += 1
            else:
                raise Unreadable(f"stray line {line.strip()[:40]!r}")
    if not chains:
        raise Unreadable("no chain in the list")
    return counts


def read_used(path):
    used = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] != ["used"]:
                continue
            pins = dict(word.split("=", 1) for word in words[3:])
            used[words[1]] = (words[2], pins)
    return used


def read_held(path):
    held = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 4 or words[2] != "dont_touch" or words[3] not in ("0", "1"):
                raise Unreadable(f"stray line {line.strip()[:40]!r}")
            held[words[0]] = words[3] == "1"
    if not held:
        raise Unreadable("no spare cell listed")
    return held


def core_area(layout, library):
    """Bound the rows, in database units, as the placer's core area is."""
    box = None
    for row in layout.rows:
        site, x, y, orient = row[0], int(row[1]), int(row[2]), row[3]
        columns = rows = 1
        step_x = step_y = 0
        if "DO" in row:
            columns, rows = int(row[row.index("DO") + 1]), int(row[row.index("DO") + 3])
        if "STEP" in row:
            step_x, step_y = int(row[row.index("STEP") + 1]), int(row[row.index("STEP") + 2])
        if site not in library.sites:
            raise Unreadable(f"no LEF holds site {site}")
        width, height = (round(size * layout.unit) for size in library.sites[site])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        corners = (x, y, x + (columns - 1) * step_x + width, y + (rows - 1) * step_y + height)
        box = corners if box is None else (min(box[0], corners[0]), min(box[1], corners[1]),
                                           max(box[2], corners[2]), max(box[3], corners[3]))
    return box


def spare_points(box, unit, pitch, band):
    """Step the points as the place stage does, in the same floating-point order."""
    x_min, y_min, x_max, y_max = box
    band_y = y_min / unit + band / 2.0
    spine_x = (x_min + x_max) / 2.0 / unit
    row = []
    x = x_min / unit + pitch / 2.0
    while x < x_max / unit:
        row.append((x, band_y))
        x += pitch
    column = []
    y = band_y + pitch
    while y < y_max / unit:
        column.append((spine_x, y))
        y += pitch
    return row, column


def expected_ties(library, gates, tie_pins):
    """Count the ties that the place stage packs for one group."""
    pins = tie_pins
    ties = 0
    for master in gates:
        inputs = len(library.pins(master, "INPUT"))
        if pins + inputs > tie_pins:
            pins = 0
            ties += 1
        pins += inputs
    return ties


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--netlist", required=True, help="routed netlist of the top")
    parser.add_argument("--chains", required=True, help="scan chain list of the place stage")
    parser.add_argument("--pitch", type=float, required=True, help="group pitch, um")
    parser.add_argument("--reach", type=float, required=True, help="largest distance of a cell from a group, um")
    parser.add_argument("--near", type=float, default=10.0, help="largest distance of a spare from its point, um")
    parser.add_argument("--south-band", type=float, default=20.0, help="height of the south band, um")
    parser.add_argument("--gates", required=True, help="gate masters of one group, in index order")
    parser.add_argument("--tie", required=True, help="tie-low master")
    parser.add_argument("--flop", required=True, help="scan flop master")
    parser.add_argument("--tie-pins", type=int, required=True, help="most input pins on one tie net")
    parser.add_argument("--clock", default="core_clk", help="clock port of the spare flops")
    parser.add_argument("--lef", action="append", default=[],
                        help="cell LEF, repeated; the ASAP7 R, L and SL LEFs by default")
    parser.add_argument("--macros", default=" ".join(MACROS), help="masters of the macros")
    parser.add_argument("--used", help="record of an ECO on the spares, whose used gates are rewired")
    parser.add_argument("--dont-touch", help="dont_touch flag of each spare cell, from the ECO's database")
    args = parser.parse_args()
    gates = args.gates.split()
    macros = set(args.macros.split())
    lefs = args.lef or sorted(path for pattern in CELL_LEFS for path in glob.glob(os.path.join(PLATFORM_LEF, pattern)))

    library = load("cell LEFs", read_lefs, lefs)
    cells = Library() if isinstance(library, Unreadable) else library
    layout = load(f"DEF {args.def_file}", read_def, args.def_file, cells)
    netlist = load(f"netlist {args.netlist}", read_netlist, args.netlist)
    chains = load(f"scan chains {args.chains}", read_chains, args.chains)
    used = load(f"ECO record {args.used}", read_used, args.used) if args.used else {}
    held = load(f"dont_touch list {args.dont_touch}", read_held, args.dont_touch) if args.dont_touch else None
    used_names = set() if isinstance(used, Unreadable) else set(used)
    check = Check()
    print("spares: checking", flush=True)

    # Group the spare cells by their index
    groups = collections.defaultdict(dict)
    if not isinstance(layout, Unreadable):
        for name, cell in layout.components.items():
            found = SPARE.match(name)
            if found:
                groups[int(found.group(1))][found.group(2)] = (name,) + cell
    spares = [cell for group in groups.values() for cell in group.values()]
    flops = {index: group["flop"] for index, group in groups.items() if "flop" in group}

    def points():
        need(layout, library)
        try:
            box = core_area(layout, library)
        except (ValueError, IndexError) as error:
            raise Unreadable(f"DEF rows unreadable ({error})")
        return box, spare_points(box, layout.unit, args.pitch, args.south_band)

    # Match the groups to the points
    def test_groups():
        box, (row, column) = points()
        count = len(row) + len(column)
        width, height = ((box[2] - box[0]) / layout.unit, (box[3] - box[1]) / layout.unit)
        empty = [str(index) for index in range(count) if index not in groups]
        extra = [str(index) for index in groups if index >= count]
        text = (f"{len(groups)} groups for {count} points ({len(row)} along the south band, "
                f"{len(column)} up the spine) on a {width:.2f} x {height:.2f} um core")
        if empty:
            text += f", no group at points {shown(empty)}"
        if extra:
            text += f", groups {shown(extra)} beyond the last point"
        return not empty and not extra, text
    check.item("groups", test_groups)

    # Measure each spare from its point
    def test_placement():
        _, (row, column) = points()
        every = row + column
        if not spares:
            raise Unreadable("no spare cells in the DEF")
        worst, worst_name, far = 0.0, "", []
        for index, group in groups.items():
            for name, _, status, x, y in group.values():
                if status not in PLACED or index >= len(every):
                    far.append(name)
                    continue
                distance = abs(x / layout.unit - every[index][0]) + abs(y / layout.unit - every[index][1])
                if distance > worst:
                    worst, worst_name = distance, name
                if distance > args.near:
                    far.append(name)
        return not far, (f"{len(spares)} spare cells within {args.near:g} um of their points, worst {worst:.2f} um "
                         f"({worst_name})" + (f", {len(far)} away: {shown(far)}" if far else ""))
    check.item("placement", test_placement)

    # Compare the cells of each group
    def test_contents():
        need(layout, library)
        if not groups:
            raise Unreadable("no spare groups in the DEF")
        ties = expected_ties(library, gates, args.tie_pins)
        want = {str(position): master for position, master in enumerate(gates)}
        want.update({f"tie_{position}": args.tie for position in range(ties)})
        want.update({"flop": args.flop, "flop_tie": args.tie})
        faults = collections.defaultdict(list)
        for index, group in sorted(groups.items()):
            have = {kind: cell[1] for kind, cell in group.items()}
            for kind in set(want) | set(have):
                if kind not in have:
                    faults[f"no {kind}"].append(index)
                elif kind not in want:
                    faults[f"extra {kind} ({have[kind]})"].append(index)
                elif have[kind] != want[kind]:
                    faults[f"{kind} is {have[kind]}"].append(index)
        listed = []
        for fault, indexes in sorted(faults.items()):
            where = "every group" if len(indexes) == len(groups) else \
                f"group{'s' if len(indexes) > 1 else ''} {', '.join(map(str, indexes))}"
            listed.append(f"{fault} in {where}")
        return not faults, (f"{len(groups)} groups of {len(gates)} gates, {ties} ties, one {args.flop} and its tie"
                            + (f", {'; '.join(listed)}" if listed else ""))
    check.item("contents", test_contents)

    def drivers(net):
        found = []
        for instance, pin in layout.nets.get(net, []):
            cell = layout.components.get(instance)
            if cell and cell[0] not in macros and pin in library.pins(cell[0], "OUTPUT"):
                found.append(instance)
        return found

    def tied(pair):
        net = layout.pin_net.get(pair)
        found = drivers(net)
        return net if len(found) == 1 and layout.components[found[0]][0] == args.tie else None

    def tied_pins():
        need(layout, library)
        pins = []
        for group in groups.values():
            for kind, (name, master, *_) in group.items():
                if kind.isdigit():
                    pins += [(name, pin) for pin in library.pins(master, "INPUT")
                             if name not in used_names or used[name][1].get(pin) == "tie"]
                elif kind == "flop":
                    pins.append((name, "D"))
        if not pins:
            raise Unreadable("no spare inputs found")
        return pins

    # Follow each spare input to a tie
    def test_ties():
        pins = tied_pins()
        loose = [f"{name}/{pin}" for name, pin in pins if tied((name, pin)) is None]
        return not loose, (f"{len(pins)} gate inputs and flop D pins on nets driven by {args.tie}"
                           + (f", {len(loose)} not: {shown(loose)}" if loose else ""))
    check.item("ties", test_ties)

    # Count the load on each tie net
    def test_tie_load():
        nets = {tied(pair) for pair in tied_pins()} - {None}
        if not nets:
            raise Unreadable("no tie nets found")
        loads = {net: len(layout.nets[net]) - 1 for net in nets}
        heavy = [f"{net} {count}" for net, count in loads.items() if count > args.tie_pins]
        worst = max(loads, key=lambda net: (loads[net], net))
        return not heavy, (f"{len(nets)} tie nets with at most {args.tie_pins} inputs, worst {loads[worst]} ({worst})"
                           + (f", over: {shown(heavy)}" if heavy else ""))
    check.item("tie load", test_tie_load)

    # Gate outputs
    def test_outputs():
        need(layout, library)
        outputs = [(name, pin) for group in groups.values() for kind, (name, master, *_) in group.items()
                   if kind.isdigit() and name not in used_names for pin in library.pins(master, "OUTPUT")]
        if not outputs:
            raise Unreadable("no spare gate outputs found")
        driven = [f"{name}/{pin}" for name, pin in outputs if (name, pin) in layout.pin_net]
        return not driven, (f"{len(outputs)} unused spare gate outputs open"
                            + (f", {len(driven)} connected: {shown(driven)}" if driven else ""))
    check.item("outputs", test_outputs)

    # Compare the used spares with the ECO's record
    def test_used():
        if not args.used:
            return True, "no ECO record given, so every spare gate counts as unused"
        need(layout, used)
        if not used:
            raise Unreadable("no used spare in the ECO record")
        wrong = []
        for name, (master, pins) in sorted(used.items()):
            cell = layout.components.get(name)
            if cell is None:
                wrong.append(f"{name} not in the DEF")
                continue
            if cell[0] != master:
                wrong.append(f"{name} is {cell[0]}")
            for pin, net in pins.items():
                have = layout.pin_net.get((name, pin))
                if net == "tie":
                    if tied((name, pin)) is None:
                        wrong.append(f"{name}/{pin} off its tie")
                elif have != net:
                    wrong.append(f"{name}/{pin} on {have}, recorded {net}")
        rewired = sorted(name for name, master, *_ in spares if SPARE.match(name).group(2).isdigit()
                         and any(tied((name, pin)) is None for pin in library.pins(master, "INPUT")))
        extra = [name for name in rewired if name not in used]
        wrong += [f"{name} rewired but not recorded" for name in extra]
        return not wrong, (f"{len(used)} used spare gate{'s' if len(used) != 1 else ''} wired as the ECO records "
                           f"({shown(used)}), {len(rewired)} rewired in the DEF"
                           + (f", {len(wrong)} faults: {shown(wrong)}" if wrong else ""))
    check.item("used", test_used)

    # Hold every unused spare dont_touch
    def test_held():
        if held is None:
            return True, "no dont_touch list given"
        need(layout, held, used)
        wrong = []
        count = 0
        for index, group in groups.items():
            for kind, (name, *_) in group.items():
                if kind == "flop_tie":
                    continue
                if name not in held:
                    wrong.append(f"{name} not listed")
                elif name in used_names:
                    if held[name]:
                        wrong.append(f"{name} used but dont_touch")
                elif not held[name]:
                    wrong.append(f"{name} unused and free")
                else:
                    count += 1
        return not wrong, (f"{count} unused spare gates, ties and flops dont_touch, {len(used_names)} used and free"
                           + (f", {len(wrong)} faults: {shown(wrong)}" if wrong else ""))
    check.item("dont touch", test_held)

    # Trace the flop clocks back to the port
    def trace(flop):
        net = layout.pin_net.get((flop, "CLK"))
        levels = inversions = 0
        for _ in range(TRACE_LIMIT):
            if net is None:
                return f"{flop} clock open"
            pairs = layout.nets.get(net, [])
            if ("PIN", args.clock) in pairs:
                if levels == 0:
                    return f"{flop} on the {args.clock} port net"
                if inversions % 2:
                    return f"{flop} clock inverted"
                return levels
            found = drivers(net)
            if len(found) != 1:
                return f"{flop} clock net {net} has {len(found)} drivers"
            master = layout.components[found[0]][0]
            inputs = library.pins(master, "INPUT")
            if not TREE_CELLS.match(master) or len(inputs) != 1:
                return f"{flop} clock through {found[0]} ({master})"
            net = layout.pin_net.get((found[0], inputs[0]))
            levels += 1
            inversions += bool(INVERTERS.match(master))
        return f"{flop} clock deeper than {TRACE_LIMIT} cells"

    def test_clock():
        need(layout, library)
        if not flops:
            raise Unreadable("no spare flops in the DEF")
        results = {name: trace(name) for name, *_ in flops.values()}
        bad = [result for result in results.values() if isinstance(result, str)]
        depths = [result for result in results.values() if isinstance(result, int)]
        span = ""
        if depths:
            levels = f"{min(depths)}" if min(depths) == max(depths) else f"{min(depths)} to {max(depths)}"
            span = f", {levels} tree cells from {args.clock}"
        return not bad, f"{len(depths)} of {len(results)} spare flops on tree leaves{span}" + (
            f", {len(bad)} not: {shown(bad)}" if bad else "")
    check.item("clock", test_clock)

    # Scan pins
    def test_scan_pins():
        need(layout)
        if not flops:
            raise Unreadable("no spare flops in the DEF")
        open_pins = [f"{name}/{pin}" for name, *_ in flops.values() for pin in ("SI", "SE", "QN")
                     if len(layout.nets.get(layout.pin_net.get((name, pin)), [])) < 2]
        return not open_pins, (f"{len(flops)} spare flops with SI, SE and QN connected"
                               + (f", {len(open_pins)} open: {shown(open_pins)}" if open_pins else ""))
    check.item("scan pins", test_scan_pins)

    # Count the flops on the chains
    def test_chains():
        need(layout, chains)
        if not flops:
            raise Unreadable("no spare flops in the DEF")
        names = {name for name, *_ in flops.values()}
        listed = {name for name in chains if SPARE.match(name)}
        wrong = [f"{name} {chains[name]} times" for name in sorted(names) if chains[name] != 1]
        wrong += [f"{name} not in the DEF" for name in sorted(listed - names)]
        return not wrong, (f"{len(names)} spare flops, {sum(chains[name] == 1 for name in names)} on one chain each"
                           + (f", {shown(wrong)}" if wrong else ""))
    check.item("chains", test_chains)

    # Compare the netlist with the DEF
    def test_netlist():
        need(layout, netlist)
        if not spares:
            raise Unreadable("no spare cells in the DEF")
        placed_pins = collections.defaultdict(dict)
        for (instance, pin), net in layout.pin_net.items():
            if SPARE.match(instance):
                placed_pins[instance][pin] = net
        wrong = []
        for name, master, *_ in spares:
            if name not in netlist:
                wrong.append(f"{name} missing")
            elif netlist[name][0] != master:
                wrong.append(f"{name} is {netlist[name][0]}")
            elif netlist[name][1] != placed_pins[name]:
                differ = sorted(set(netlist[name][1].items()) ^ set(placed_pins[name].items()))
                wrong.append(f"{name} {'/'.join(sorted({pin for pin, _ in differ}))}")
        wrong += [f"{name} not in the DEF" for name in netlist
                  if SPARE.match(name) and name not in layout.components]
        return not wrong, (f"{len(spares)} spare cells with the same masters and nets as in the DEF"
                           + (f", {len(wrong)} differ: {shown(wrong)}" if wrong else ""))
    check.item("netlist", test_netlist)

    # Masters
    def test_masters():
        need(layout, library)
        unknown = [f"{master} x{count}" for master, count in layout.masters.items()
                   if master not in library.masters and master not in macros]
        text = f"{len(layout.masters)} masters in the DEF, all in the LEFs or macros"
        if unknown:
            text = f"{len(layout.masters)} masters in the DEF, not in the LEFs or macros: {shown(unknown)}"
        return not unknown, text
    check.item("masters", test_masters)

    # Measure every cell from the nearest point
    def test_spread():
        _, (row, column) = points()
        every = row + column
        if not every:
            raise Unreadable("no group points")
        print(f"spares: measuring {len(layout.components)} cells against {len(every)} points", flush=True)
        unit = layout.unit
        worst, worst_name, count, far, unplaced = -1.0, "", 0, [], []
        for name, (master, status, x, y) in layout.components.items():
            if master in macros or library.masters.get(master, {}).get("class", "").startswith("BLOCK"):
                continue
            if status not in PLACED:
                unplaced.append(name)
                continue
            x, y = x / unit, y / unit
            distance = min(abs(x - px) + abs(y - py) for px, py in every)
            count += 1
            if distance > worst:
                worst, worst_name = distance, name
            if distance > args.reach:
                far.append(name)
        text = f"{count} cells within {args.reach:g} um of a group point, worst {worst:.2f} um ({worst_name})"
        if far:
            text += f", {len(far)} beyond: {shown(far)}"
        if unplaced:
            text += f", {len(unplaced)} unplaced: {shown(unplaced)}"
        return count > 0 and not far and not unplaced, text
    check.item("spread", test_spread)

    # Spare count and area
    def test_area():
        need(layout, library)
        if not spares:
            raise Unreadable("no spare cells in the DEF")
        area = 0.0
        for name, master, *_ in spares:
            size = library.known(master)["size"]
            if size is None:
                raise Unreadable(f"no SIZE for {master}")
            area += size[0] * size[1]
        per_group = area / len(groups)
        return True, f"{len(spares)} spare cells of {area:.2f} um2, {per_group:.2f} um2 a group"
    check.item("area", test_area)

    print(f"spares: {check.passed} of {check.total} items passed", flush=True)
    sys.exit(0 if check.passed == check.total else 1)


if __name__ == "__main__":
    main()
