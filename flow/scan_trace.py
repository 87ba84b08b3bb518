#!/usr/bin/env python3
"""Scan chain trace of a routed netlist"""

import argparse
import gzip
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

PORT = "PIN"
CONSTANT = "CONST"
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|//[^\n]*|/\*.*?\*/|(\S)",
                   re.S)
LIBERTY = re.compile(r'\b(cell|pin|pg_pin|bus|direction)\s*(?:\(\s*"?([^")\s]+)"?\s*\)|:\s*"?(\w+))')
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
ENABLE_GATE = re.compile(r"^AND2x")
CLOCK_GATE = re.compile(r"^ICG")
DEPTH = 256


class NetlistError(Exception):
    pass


def note(text):
    print(f"scan_trace: {text}", flush=True)


def base(pin):
    return pin.split("[")[0]


def read_directions(paths):
    """Pin directions of every cell in the Liberty files, by cell and pin or bus name."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as stream:
            text = stream.read()
        cell = pin = None
        for match in LIBERTY.finditer(text):
            keyword, name, value = match.groups()
            if keyword == "cell" and name:
                cell = cells.setdefault(name, {})
                pin = None
            elif keyword in ("pin", "bus") and name and cell is not None:
                pin = base(name)
            elif keyword == "pg_pin":
                pin = None
            elif keyword == "direction" and value and cell is not None and pin:
                cell[pin] = value
    return cells


class Netlist:
    """One flat module: its ports, instances and the nets between their pins."""

    def __init__(self):
        self.module = None
        self.ports = {}
        self.masters = {}
        self.pins = {}
        self.nets = defaultdict(list)

    def net(self, instance, pin):
        return self.pins.get((instance, pin))


class Parser:
    def __init__(self, text):
        self.tokens = []
        for match in TOKEN.finditer(text):
            escaped, name, constant, number, symbol = match.groups()
            if escaped is not None:
                self.tokens.append(("name", escaped))
            elif name is not None:
                self.tokens.append(("word", name))
            elif constant is not None:
                self.tokens.append(("constant", constant))
            elif number is not None:
                self.tokens.append(("number", number))
            elif symbol is not None:
                self.tokens.append(("symbol", symbol))
        self.tokens.append(("end", ""))
        self.position = 0
        self.widths = {}

    def peek(self):
        return self.tokens[self.position]

    def take(self, expected=None):
        kind, value = self.tokens[self.position]
        if expected is not None and value != expected:
            raise NetlistError(f"'{expected}' expected at token {self.position}, found '{value}'")
        if kind == "end":
            raise NetlistError("the netlist ends inside a statement")
        self.position += 1
        return kind, value

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def number(self):
        kind, value = self.take()
        if kind != "number":
            raise NetlistError(f"number expected at token {self.position}, found '{value}'")
        return int(value)

    def bit_range(self):
        self.take("[")
        high = self.number()
        low = high
        if self.peek()[1] == ":":
            self.take()
            low = self.number()
        self.take("]")
        return high, low

    def expression(self):
        """Bits of a connection, most significant first, and whether it is a vector."""
        kind, value = self.peek()
        if value == "{":
            self.take()
            if self.peek()[0] == "number" and self.tokens[self.position + 1][1] == "{":
                count = self.number()
                inner = self.expression()[0]
                self.take("}")
                return inner * count, True
            bits = []
            while True:
                bits += self.expression()[0]
                if self.take()[1] == "}":
                    return bits, True
        if kind in ("name", "word"):
            self.take()
            if self.peek()[1] == "[":
                high, low = self.bit_range()
                step = -1 if high >= low else 1
                bits = [f"{value}[{index}]" for index in range(high, low + step, step)]
                return bits, high != low
            if value in self.widths:
                high, low = self.widths[value]
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)], True
            return [value], False
        if kind == "constant":
            self.take()
            width, _, digits = value.partition("'")
            radix = {"b": 2, "o": 8, "d": 10, "h": 16}[digits.lstrip("sS")[0].lower()]
            digits = digits.lstrip("sS")[1:].replace("_", "")
            size = int(width) if width else 32
            try:
                number = int(digits, radix)
                bits = [f"1'b{(number >> index) & 1}" for index in range(size - 1, -1, -1)]
            except ValueError:
                bits = ["1'bx"] * size
            return bits, size > 1
        return [], False


def read_netlist(path, top=None):
    """Read the flat module of a structural netlist, with its assigns folded into the nets."""
    parser = Parser(Path(path).read_text())
    modules = []
    netlist = None
    aliases = []
    connections = []
    while parser.peek()[0] != "end":
        kind, value = parser.take()
        if kind == "word" and value == "module":
            name = parser.take()[1]
            parser.skip_statement()
            netlist = Netlist()
            netlist.module = name
            parser.widths = {}
            aliases = []
            connections = []
            continue
        if netlist is None:
            raise NetlistError(f"'{value}' outside a module")
        if kind == "word" and value == "endmodule":
            modules.append((netlist, aliases, connections))
            netlist = None
        elif kind == "word" and value in DECLARATIONS:
            width = parser.bit_range() if parser.peek()[1] == "[" else None
            while True:
                name = parser.take()[1]
                if width:
                    parser.widths[name] = width
                if value in ("input", "output", "inout"):
                    if width:
                        step = -1 if width[0] >= width[1] else 1
                        for index in range(width[0], width[1] + step, step):
                            netlist.ports[f"{name}[{index}]"] = value
                    else:
                        netlist.ports[name] = value
                if parser.take()[1] == ";":
                    break
        elif kind == "word" and value == "assign":
            left = parser.expression()[0]
            parser.take("=")
            right = parser.expression()[0]
            parser.take(";")
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
            aliases += zip(left, right)
        elif kind in ("word", "name"):
            master = value
            if parser.peek()[1] == "#":
                parser.take()
                parser.take("(")
                depth = 1
                while depth:
                    symbol = parser.take()[1]
                    depth += {"(": 1, ")": -1}.get(symbol, 0)
            instance = parser.take()[1]
            parser.take("(")
            while parser.peek()[1] != ")":
                if parser.peek()[1] == ",":
                    parser.take()
                    continue
                parser.take(".")
                pin = parser.take()[1]
                parser.take("(")
                bits, vector = parser.expression()
                parser.take(")")
                if vector:
                    for index, bit in enumerate(bits):
                        connections.append((instance, f"{pin}[{len(bits) - 1 - index}]", bit))
                elif bits:
                    connections.append((instance, pin, bits[0]))
            parser.take(")")
            parser.take(";")
            if instance in netlist.masters:
                raise NetlistError(f"instance {instance} appears twice")
            netlist.masters[instance] = master
        else:
            raise NetlistError(f"unexpected '{value}' in module {netlist.module}")
    if netlist is not None:
        raise NetlistError(f"module {netlist.module} has no endmodule")
    if top:
        chosen = [item for item in modules if item[0].module == top]
    else:
        chosen = modules if len(modules) == 1 else []
    if len(chosen) != 1:
        raise NetlistError(f"{len(modules)} modules and no single one to take (--top)")
    netlist, aliases, connections = chosen[0]

    # Fold the assigns, keeping a constant or a port as the net's name
    parent = {}

    def find(bit):
        parent.setdefault(bit, bit)
        while parent[bit] != bit:
            parent[bit] = parent[parent[bit]]
            bit = parent[bit]
        return bit

    def rank(bit):
        return 2 if bit.startswith("1'b") else 1 if bit in netlist.ports else 0

    for left, right in aliases:
        left, right = find(left), find(right)
        if left != right:
            keep, drop = (left, right) if rank(left) >= rank(right) else (right, left)
            if rank(drop) == 2:
                raise NetlistError(f"assign joins the constants {keep} and {drop}")
            parent[drop] = keep

    # Connect the pins and ports
    for instance, pin, bit in connections:
        net = find(bit)
        netlist.pins[(instance, pin)] = net
        netlist.nets[net].append((instance, pin))
    for port in netlist.ports:
        netlist.pins[(PORT, port)] = find(port)
        netlist.nets[find(port)].append((PORT, port))
    return netlist


class Tracer:
    def __init__(self, netlist, cells, enable):
        self.netlist = netlist
        self.cells = cells
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.errors = []
        self.clocks = {}
        self.shorted = set()

        # Sort every pin into drivers and loads
        unknown = defaultdict(int)
        for net, pins in netlist.nets.items():
            if net.startswith("1'b"):
                self.drivers[net].append((CONSTANT, net))
            for instance, pin in pins:
                if instance == PORT:
                    direction = {"input": "output", "output": "input"}.get(netlist.ports[pin], "inout")
                else:
                    master = netlist.masters[instance]
                    direction = cells.get(master, {}).get(base(pin))
                    if direction is None:
                        unknown[f"{master}/{base(pin)}"] += 1
                        continue
                if direction in ("output", "inout"):
                    self.drivers[net].append((instance, pin))
                if direction in ("input", "inout"):
                    self.loads[net].append((instance, pin))
        if unknown:
            shown = ", ".join(f"{name} ({count} pins)" for name, count in sorted(unknown.items())[:5])
            raise NetlistError(f"no direction in the Liberty files for {len(unknown)} cell pins: {shown}")

        # Collect the scan enable's buffer tree
        if enable not in netlist.ports:
            raise NetlistError(f"no port {enable}")
        self.enable_nets = set()
        todo = [self.port_net(enable)]
        while todo:
            net = todo.pop()
            if net is None or net in self.enable_nets:
                continue
            self.enable_nets.add(net)
            for instance, pin in self.loads[net]:
                if instance != PORT and pin == "A" and BUFFER.match(netlist.masters[instance]):
                    todo.append(netlist.net(instance, "Y"))

    def port_net(self, port):
        return self.netlist.pins.get((PORT, port))

    def master(self, instance):
        return self.netlist.masters.get(instance, "")

    def is_block(self, instance):
        pins = self.cells.get(self.master(instance), {})
        return pins.get("scan_in") == "input" and pins.get("scan_out") == "output"

    def through(self, instance, pin):
        """Output pin and inversion of a cell that the shifted bit passes, or None."""
        master = self.master(instance)
        if pin == "A" and BUFFER.match(master):
            return "Y", False
        if pin == "A" and INVERTER.match(master):
            return "Y", True
        if pin in ("A", "B") and ENABLE_GATE.match(master):
            other = self.netlist.net(instance, "B" if pin == "A" else "A")
            if other in self.enable_nets and self.netlist.net(instance, pin) not in self.enable_nets:
                return "Y", False
        return None

    def forward(self, net):
        """Every scan input that a net reaches through buffers, inverters and scan_en gates."""
        ends = []
        seen = set()
        todo = [(net, ())]
        while todo:
            net, inverters = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if len(self.drivers[net]) > 1:
                self.shorted.add(net)
            for instance, pin in self.loads[net]:
                if instance == PORT:
                    if SCAN_OUT.match(pin):
                        ends.append(("port", pin, inverters))
                    continue
                if pin == "SI" and SCAN_FLOP.match(self.master(instance)):
                    ends.append(("flop", instance, inverters))
                    continue
                if base(pin) == "scan_in" and self.is_block(instance):
                    ends.append(("block", (instance, pin), inverters))
                    continue
                step = self.through(instance, pin)
                if step:
                    output, inverting = step
                    todo.append((self.netlist.net(instance, output), inverters + ((instance,) if inverting else ())))
        return ends

    def backward(self, net):
        """Name what drives a scan input through buffers, inverters and scan_en gates, and the flop if any."""
        for _ in range(DEPTH):
            drivers = self.drivers.get(net, [])
            if net is None or not drivers:
                return "nothing", None
            if len(drivers) > 1:
                return f"{len(drivers)} drivers on {net}", None
            instance, pin = drivers[0]
            if instance == PORT:
                return f"port {pin}", None
            if instance == CONSTANT:
                return f"the constant {pin}", None
            master = self.master(instance)
            if SCAN_FLOP.match(master):
                return f"{pin} of {instance}", instance
            inputs = [name for name, direction in self.cells.get(master, {}).items()
                      if direction == "input" and self.through(instance, name)]
            if pin == "Y" and inputs:
                net = self.netlist.net(instance, inputs[0])
                continue
            return f"{instance} ({master}), no buffer, inverter or scan_en gate", None
        return f"a path of over {DEPTH} cells", None

    def clock(self, flop):
        """Clock port behind a flop, through clock buffers, inverters and clock gates."""
        net = self.netlist.net(flop, "CLK")
        passed = []
        for _ in range(DEPTH):
            if net in self.clocks:
                root = self.clocks[net]
                break
            passed.append(net)
            drivers = self.drivers.get(net, [])
            if net is None or len(drivers) != 1:
                root = None
                break
            instance, pin = drivers[0]
            master = self.master(instance)
            if instance == PORT:
                root = pin
                break
            if pin == "GCLK" and CLOCK_GATE.match(master):
                net = self.netlist.net(instance, "CLK")
            elif pin == "Y" and (BUFFER.match(master) or INVERTER.match(master)):
                net = self.netlist.net(instance, "A")
            else:
                root = None
                break
        else:
            root = None
        for net in passed:
            self.clocks[net] = root
        return root

    def trace(self, port, owner):
        """Follow one chain from its scan_in port, and return it as a dictionary."""
        index = int(SCAN_IN.match(port).group(1))
        chain = {"index": index, "in": port, "out": None, "flops": [], "inverters": [], "block": None}
        net = self.port_net(port)
        where = port
        for _ in range(len(self.netlist.masters) + 2):
            ends = self.forward(net)
            if not ends:
                self.errors.append(f"chain {index} breaks after {where}: no SI, scan_out port or block scan input "
                                   f"follows through buffers, inverters or a scan_en gate")
                return None
            if len(ends) > 1:
                shown = ", ".join(str(end[1]) for end in ends[:4])
                self.errors.append(f"chain {index} forks after {where} into {len(ends)} scan inputs: {shown}")
                return None
            kind, target, inverters = ends[0]
            chain["inverters"] += [len(chain["flops"])] * len(inverters)
            if kind == "port":
                chain["out"] = target
                return chain
            if kind == "block":
                instance, pin = target
                if chain["flops"] or chain["block"]:
                    self.errors.append(f"chain {index} enters {instance} at {pin} after {where}; "
                                       f"a chain of own flops and a block's chain together is not traced")
                    return None
                chain["block"] = (instance, pin)
                net = self.netlist.net(instance, pin.replace("scan_in", "scan_out"))
                where = f"{instance}/{pin.replace('scan_in', 'scan_out')}"
                continue
            if chain["block"]:
                self.errors.append(f"chain {index} leaves {chain['block'][0]} into the flop {target}; "
                                   f"a chain of own flops and a block's chain together is not traced")
                return None
            if target in owner:
                other = owner[target]
                text = "loops back to" if other == index else f"meets chain {other} at"
                self.errors.append(f"chain {index} {text} {target} after {where}")
                return None
            owner[target] = index
            chain["flops"].append(target)
            net = self.netlist.net(target, "QN")
            where = target
            if net is None:
                self.errors.append(f"chain {index} breaks at {target}, whose QN is open")
                return None
        self.errors.append(f"chain {index} runs through more links than the netlist has cells")
        return None


def write_chains(path, netlist, source, chains):
    own = [chain for chain in chains if not chain["block"]]
    through = [chain for chain in chains if chain["block"]]
    lines = [f"# {netlist.module} scan chains traced from {source}, flops in shift order from scan_in to scan_out.",
             "# Every SDFH shifts through QN and inverts the bit. inverters counts the inverter cells on the path,",
             "# inverted_links gives the links with an odd number of them, each by the flops ahead of it,",
             "# and polarity gives scan_out against scan_in."]

    # Name the blocks' chains, which the blocks' own lists hold
    blocks = defaultdict(list)
    for chain in through:
        instance, pin = chain["block"]
        local = int(re.search(r"\[(\d+)\]", pin).group(1))
        blocks[instance].append((chain["index"], local, chain["out"], len(chain["inverters"])))
    for block, members in sorted(blocks.items(), key=lambda item: min(item[1])):
        runs = []
        for index, local, out, inverters in sorted(members):
            if out != f"scan_out[{index}]" or inverters % 2:
                lines.append(f"# {block} carries chain {index} as its chain {local}, out through {out}, "
                             f"{inverters} inverters on the way")
            elif runs and index == runs[-1]["last"] + 1 and local == runs[-1]["local_last"] + 1:
                runs[-1]["last"] = index
                runs[-1]["local_last"] = local
            else:
                runs.append({"first": index, "last": index, "local_first": local, "local_last": local})
        for run in runs:
            if run["first"] == run["last"]:
                lines.append(f"# {block} carries chain {run['first']} as its chain {run['local_first']}")
            else:
                lines.append(f"# {block} carries chains {run['first']} to {run['last']} "
                             f"as its chains {run['local_first']} to {run['local_last']}")

    # List the own chains
    for chain in own:
        odd = sorted(link for link in set(chain["inverters"]) if chain["inverters"].count(link) % 2)
        polarity = "inverting" if (len(chain["flops"]) + len(odd)) % 2 else "noninverting"
        lines.append(f"chain {chain['index']} {chain['in']} {chain['out']} length {len(chain['flops'])} "
                     f"clock {chain['clock']} inverters {len(chain['inverters'])} "
                     f"inverted_links {','.join(map(str, odd)) or 'none'} polarity {polarity}")
        lines += [f"  {flop} {netlist.masters[flop]}" for flop in chain["flops"]]
    temporary = f"{path}.tmp"
    with open(temporary, "w") as out:
        out.write("\n".join(lines) + "\n")
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed structural netlist")
    parser.add_argument("--libs", required=True, help="Liberty files of the cells and macros, separated by spaces")
    parser.add_argument("--out", required=True, help="chain list to write")
    parser.add_argument("--top", help="module to trace, where the netlist holds several")
    parser.add_argument("--enable", default="scan_en", help="scan enable port")
    args = parser.parse_args()
    if os.path.exists(args.out):
        os.remove(args.out)

    # Read the pin directions and the netlist
    libs = args.libs.split()
    missing = [lib for lib in libs if not os.path.isfile(lib)]
    if not libs or missing:
        note(f"FAIL Liberty files missing: {' '.join(missing)}")
        sys.exit(1)
    cells = read_directions(libs)
    note(f"{len(cells)} cells with pin directions from {len(libs)} Liberty files")
    try:
        netlist = read_netlist(args.netlist, args.top)
        note(f"read {netlist.module} from {args.netlist}: {len(netlist.masters)} instances, {len(netlist.nets)} nets")
        tracer = Tracer(netlist, cells, args.enable)
    except (NetlistError, OSError, KeyError) as error:
        note(f"FAIL {args.netlist}: {error}")
        sys.exit(1)

    # Trace every chain from its scan_in port
    inputs = sorted((port for port in netlist.ports if SCAN_IN.match(port) and netlist.ports[port] == "input"),
                    key=lambda port: int(SCAN_IN.match(port).group(1)))
    outputs = {port for port in netlist.ports if SCAN_OUT.match(port) and netlist.ports[port] == "output"}
    if not inputs or not outputs:
        note(f"FAIL {netlist.module} has {len(inputs)} scan_in and {len(outputs)} scan_out ports")
        sys.exit(1)
    owner = {}
    chains = [chain for chain in (tracer.trace(port, owner) for port in inputs) if chain]
    note(f"{len(inputs)} scan inputs traced, {len(owner)} flops on chains")

    # Find each chain's clock
    for chain in chains:
        roots = {tracer.clock(flop) for flop in chain["flops"]}
        if None in roots:
            lost = [flop for flop in chain["flops"] if tracer.clock(flop) is None]
            tracer.errors.append(f"chain {chain['index']}: no clock port found behind {len(lost)} flops, "
                                 f"first {lost[0]}")
        chain["clock"] = ",".join(sorted(root for root in roots if root)) or "none"
        if not chain["block"]:
            note(f"chain {chain['index']}: {chain['in']} to {chain['out']}, {len(chain['flops'])} flops "
                 f"on {chain['clock']}, {len(chain['inverters'])} inverters")
    through = [chain for chain in chains if chain["block"]]
    if through:
        note(f"{len(through)} chains pass through {len({chain['block'][0] for chain in through})} blocks")

    # One driver on every net of the chains
    for net in sorted(tracer.shorted):
        drivers = ", ".join(f"{pin} of {instance}" for instance, pin in tracer.drivers[net])
        tracer.errors.append(f"net {net} on the chains has {len(tracer.drivers[net])} drivers: {drivers}")

    # Every scan output reached once
    reached = defaultdict(list)
    for chain in chains:
        reached[chain["out"]].append(chain["index"])
    for port in sorted(outputs, key=lambda port: int(SCAN_OUT.match(port).group(1))):
        if not reached[port]:
            tracer.errors.append(f"{port} ends no chain; it is driven by {tracer.backward(tracer.port_net(port))[0]}")

    # Every scan flop on a chain
    # Only the first flop of each run off the chains is named, since each of the
    # others follows the one before it.
    orphans = {name for name, master in netlist.masters.items() if SCAN_FLOP.match(master) and name not in owner}
    sources = {flop: tracer.backward(netlist.net(flop, "SI")) for flop in sorted(orphans)}
    heads = [flop for flop, (_, source) in sources.items() if source not in orphans]
    for flop in heads[:20]:
        tracer.errors.append(f"scan flop {flop} is on no chain; its SI is driven by {sources[flop][0]}")
    if orphans and not heads:
        tracer.errors.append(f"{len(orphans)} scan flops on no chain shift in a loop, each behind another, "
                             f"first {min(orphans)}")
    elif len(orphans) > min(len(heads), 20):
        tracer.errors.append(f"{len(orphans) - min(len(heads), 20)} more scan flops on no chain")

    if tracer.errors:
        for error in tracer.errors:
            note(f"FAIL {error}")
        note(f"{len(tracer.errors)} problems, no list written")
        sys.exit(1)
    write_chains(args.out, netlist, args.netlist, chains)
    own = [chain for chain in chains if not chain["block"]]
    note(f"{len(own)} chains of {len(owner)} flops written to {args.out}")


if __name__ == "__main__":
    main()
