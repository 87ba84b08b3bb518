#!/usr/bin/env python3
# Functional ECO patch of one register's cone

import argparse
import gzip
import random
import re
import sys

WIDTH = 1024
MASK = (1 << WIDTH) - 1
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+\s|\w+)\s*;", re.M)


def log(text):
    print(f"eco patch: {text}", flush=True)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


# Liberty functions and pin directions
class Library:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self.read(handle)

    def read(self, handle):
        cell = None
        pin = None
        bus = None
        depth = 0
        bus_depth = 0
        for line in handle:
            line = line.strip()
            depth += line.count("{") - line.count("}")
            if bus is not None and depth < bus_depth:
                bus = None
                pin = None
            if line.startswith("cell (") or line.startswith("cell("):
                name = line.split("(", 1)[1].split(")", 1)[0].strip().strip('"')
                cell = self.cells.setdefault(name, {"pins": {}, "sequential": False})
                pin = None
                bus = None
            elif cell is None:
                continue
            elif line.startswith("bus (") or line.startswith("bus("):
                bus = line.split("(", 1)[1].split(")", 1)[0].strip().strip('"')
                bus_depth = depth
                pin = cell["pins"].setdefault(bus, {"direction": None, "function": None, "bus": True})
            elif line.startswith("pin (") or line.startswith("pin("):
                name = line.split("(", 1)[1].split(")", 1)[0].strip().strip('"')
                if bus is None:
                    pin = cell["pins"].setdefault(name, {"direction": None, "function": None, "bus": False})
            elif line.startswith("ff (") or line.startswith("ff(") or line.startswith("latch") \
                    or line.startswith("statetable"):
                cell["sequential"] = True
            elif pin is not None and line.startswith("direction"):
                if pin["direction"] is None:
                    pin["direction"] = line.split(":", 1)[1].strip().rstrip(";").strip().strip('"')
            elif pin is not None and line.startswith("function"):
                pin["function"] = line.split(":", 1)[1].strip().rstrip(";").strip().strip('"')

    def direction(self, cell, pin):
        info = self.cells.get(cell)
        if info is None:
            return None
        base = pin.split("[", 1)[0]
        entry = info["pins"].get(pin) or info["pins"].get(base)
        return entry["direction"] if entry else None

    # Give a Python expression of an output pin, or None for a state or macro output
    def expression(self, cell, pin):
        info = self.cells.get(cell)
        if info is None or info["sequential"]:
            return None
        entry = info["pins"].get(pin)
        if entry is None or entry["function"] is None:
            return None
        text = entry["function"]
        text = text.replace("!", "~").replace("*", "&").replace("+", "|")
        text = re.sub(r"\b1\b", "MASK", text)
        text = re.sub(r"\b0\b", "0", text)
        return compile(text, f"{cell}/{pin}", "eval")


# Flat netlist: instances, their pins and the nets' drivers and loads
class Netlist:
    def __init__(self, path, library):
        self.path = path
        text = open(path).read()
        self.instances = {}
        self.ports = {}
        for match in PORT.finditer(text):
            direction, high, low, name = match.groups()
            name = net_name(name)
            if high is None:
                self.ports[name] = direction
            else:
                step = 1 if int(high) >= int(low) else -1
                for index in range(int(low), int(high) + step, step):
                    self.ports[f"{name}[{index}]"] = direction
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            if cell in KEYWORDS:
                continue
            pins = {}
            for pin, value in CONNECTION.findall(body):
                if not value:
                    continue
                value = value.strip()
                if value.startswith("{"):
                    bits = [net_name(bit) for bit in value[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = net_name(value)
            self.instances[net_name(name)] = (cell, pins)
        self.aliases = {net_name(left): net_name(right) for left, right in ASSIGN.findall(text)}
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                direction = library.direction(cell, pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
        for left, right in self.aliases.items():
            self.loads.setdefault(right, []).append(("assign", left))
        log(f"{path}: {len(self.instances)} instances, {len(self.ports)} ports")


# Random simulation over the registers, macros and ports
class Simulator:
    def __init__(self, netlist, library, seed):
        self.netlist = netlist
        self.library = library
        self.seed = seed
        self.values = {}

    def leaf(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        return generator.getrandbits(WIDTH)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result, missing = self.evaluate(current)
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = result
            stack.pop()
        return self.values[net]

    def evaluate(self, net):
        if net in ("1'b0", "1'h0"):
            return 0, []
        if net in ("1'b1", "1'h1"):
            return MASK, []
        if net in self.netlist.aliases:
            source = self.netlist.aliases[net]
            if source in self.values:
                return self.values[source], []
            return None, [source]
        driver = self.netlist.driver.get(net)
        if driver is None:
            if net in self.netlist.ports:
                return self.leaf(f"port:{net}"), []
            return self.leaf(f"floating:{net}"), []
        name, pin = driver
        cell, pins = self.netlist.instances[name]
        code = self.library.expression(cell, pin)
        if code is None:
            return self.leaf(f"state:{name}:{pin}"), []
        inputs = {}
        missing = []
        for input_pin in code.co_names:
            if input_pin == "MASK":
                continue
            source = pins.get(input_pin)
            if source is None:
                raise SystemExit(f"eco patch: {name} ({cell}) has no net on {input_pin}")
            if source in self.values:
                inputs[input_pin] = self.values[source]
            else:
                missing.append(source)
        if missing:
            return None, missing
        inputs["MASK"] = MASK
        return eval(code, {}, inputs) & MASK, []


def find_register(netlist, name):
    found = [instance for instance in netlist.instances
             if instance == name or instance.startswith(name + "$")]
    if len(found) != 1:
        raise SystemExit(f"eco patch: register {name} matches {len(found)} instances in {netlist.path}")
    return found[0]


# Start of a generated patch, with the lookups that refuse a missing name
def tcl_prelude(generator, lists):
    text = f"# Generated by {generator} from the patched netlist. Do not edit.\n"
    text += "set eco_block [ord::get_db_block]\nset eco_db [ord::get_db]\n"
    text += "".join(f"set {name} {{}}\n" for name in lists)
    text += ("proc eco_find_inst {name} {\n    set inst [$::eco_block findInst $name]\n"
             "    if {$inst eq \"NULL\"} {\n        error \"eco: no instance $name\"\n    }\n"
             "    return $inst\n}\n")
    text += ("proc eco_old_net {name} {\n    set net [$::eco_block findNet $name]\n"
             "    if {$net eq \"NULL\"} {\n        error \"eco: no net $name\"\n    }\n"
             "    lappend ::eco_nets $net\n    return $net\n}\n")
    return text


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description="Copy a changed register's cone from a new netlist into a layout")
    parser.add_argument("--reference", required=True, help="netlist of the patched RTL")
    parser.add_argument("--netlist", required=True, help="netlist of the layout")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files, one or more")
    parser.add_argument("--register", action="append", required=True, help="changed register, by RTL name")
    parser.add_argument("--data-pin", default="D")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", default="sca")
    arguments = parser.parse_args()

    libraries = []
    for item in arguments.lib:
        libraries.extend(item.split())
    library = Library(libraries)
    log(f"{len(library.cells)} cells from {len(libraries)} Liberty files")
    reference = Netlist(arguments.reference, library)
    layout = Netlist(arguments.netlist, library)
    new = Simulator(reference, library, arguments.seed)
    old = Simulator(layout, library, arguments.seed)

    # Signatures of every net of the layout driven by a cell
    log("simulating the layout")
    candidates = {}
    for net, (name, pin) in layout.driver.items():
        cell = layout.instances[name][0]
        signature = old.value(net)
        if name.startswith("FILLER") or cell.startswith("TAPCELL"):
            continue
        candidates.setdefault(signature, []).append((len(layout.loads.get(net, [])), net))
    for signature in candidates:
        candidates[signature].sort()

    # Map the new cone onto the layout, adding a gate only where no net matches
    added = []
    mapping = {}
    changes = []
    for register in arguments.register:
        new_register = find_register(reference, register)
        old_register = find_register(layout, register)
        new_data = reference.instances[new_register][1][arguments.data_pin]
        old_data = layout.instances[old_register][1][arguments.data_pin]
        if new.value(new_data) == old.value(old_data):
            log(f"{register}: next state unchanged")
            continue
        stack = [new_data]
        order = []
        while stack:
            net = stack.pop()
            if net in mapping:
                continue
            signature = new.value(net)
            if signature in candidates:
                mapping[net] = ("old", candidates[signature][0][1])
                continue
            driver = reference.driver.get(net)
            if driver is None:
                raise SystemExit(f"eco patch: {net} of the new cone has no driver and no match")
            name, pin = driver
            cell, pins = reference.instances[name]
            if library.expression(cell, pin) is None:
                raise SystemExit(f"eco patch: state output {name}/{pin} has no match in the layout")
            mapping[net] = ("new", f"{arguments.prefix}_net_{len(added)}")
            added.append((f"{arguments.prefix}_cell_{len(added)}", cell, name, pin, net))
            order.append(net)
            for input_pin in library.expression(cell, pin).co_names:
                if input_pin != "MASK":
                    stack.append(pins[input_pin])
        changes.append((old_register, old_data, new_data))
        log(f"{register}: layout {old_register}/{arguments.data_pin} on {old_data}, new cone mapped")

    # Sweep the gates that drive nothing once the data pins move
    load_count = {net: len(loads) for net, loads in layout.loads.items()}
    for _, old_data, _ in changes:
        load_count[old_data] -= 1
    for kind, target in mapping.values():
        if kind == "old":
            load_count[target] = load_count.get(target, 0) + 1
    removed = []
    queue = [old_data for _, old_data, _ in changes]
    while queue:
        net = queue.pop()
        if load_count.get(net, 0) > 0 or net in layout.ports or net not in layout.driver:
            continue
        name, pin = layout.driver[net]
        cell, pins = layout.instances[name]
        if library.expression(cell, pin) is None or name in removed:
            continue
        outputs = [other for other_pin, other in pins.items() if library.direction(cell, other_pin) == "output"]
        if any(load_count.get(other, 0) > 0 for other in outputs):
            continue
        removed.append(name)
        for input_pin, source in pins.items():
            if library.direction(cell, input_pin) == "input":
                load_count[source] -= 1
                queue.append(source)

    # Write the database edits
    with open(arguments.tcl, "w") as tcl:
        tcl.write(tcl_prelude("flow/eco/cone_patch.py", ["eco_added", "eco_removed", "eco_nets"]))
        for _, net in [(None, value[1]) for value in mapping.values() if value[0] == "new"]:
            tcl.write(f"set eco_net({net}) [odb::dbNet_create $eco_block {net}]\n")
            tcl.write(f"lappend eco_nets $eco_net({net})\n")
        for instance, cell, source, pin, net in added:
            tcl.write(f"\n# {instance}: {cell}, as {source} of the patched netlist\n")
            tcl.write(f"set inst [odb::dbInst_create $eco_block [$eco_db findMaster {cell}] {instance}]\n")
            tcl.write("lappend eco_added $inst\n")
            pins = reference.instances[source][1]
            for input_pin in sorted(library.expression(cell, pin).co_names):
                if input_pin == "MASK":
                    continue
                kind, target = mapping[pins[input_pin]]
                if kind == "new":
                    tcl.write(f"[$inst findITerm {input_pin}] connect $eco_net({target})\n")
                else:
                    tcl.write(f"[$inst findITerm {input_pin}] connect [eco_old_net {{{odb_name_net(target)}}}]\n")
            tcl.write(f"[$inst findITerm {pin}] connect $eco_net({mapping[net][1]})\n")
        for old_register, old_data, new_data in changes:
            kind, target = mapping[new_data]
            tcl.write(f"\n# Move {old_register} to its new next state\n")
            tcl.write(f"set term [[eco_find_inst {{{odb_name(old_register)}}}] findITerm {arguments.data_pin}]\n")
            tcl.write(f"lappend eco_nets [$term getNet]\n$term disconnect\n")
            if kind == "new":
                tcl.write(f"$term connect $eco_net({target})\n")
            else:
                tcl.write(f"$term connect [eco_old_net {{{odb_name_net(target)}}}]\n")
        for name in removed:
            tcl.write(f"\n# Remove {name}, which drives nothing now\n")
            tcl.write(f"set inst [eco_find_inst {{{odb_name(name)}}}]\n")
            tcl.write("foreach term [$inst getITerms] {\n    if {[$term getNet] ne \"NULL\" && ![$term isSpecial]} {\n"
                      "        lappend eco_nets [$term getNet]\n    }\n}\n")
            tcl.write("lappend eco_removed [$inst getName]\nodb::dbInst_destroy $inst\n")

    with open(arguments.report, "w") as report:
        report.write(f"registers {' '.join(arguments.register)}\n")
        report.write(f"cells_added {len(added)}\n")
        report.write(f"cells_removed {len(removed)}\n")
        for instance, cell, source, pin, net in added:
            report.write(f"added {instance} {cell} {source}/{pin}\n")
        for name in removed:
            report.write(f"removed {name} {layout.instances[name][0]}\n")
        for net, (kind, target) in sorted(mapping.items()):
            if kind == "old":
                report.write(f"reused {net} {target}\n")
    log(f"{len(added)} cells added, {len(removed)} removed, {sum(1 for kind, _ in mapping.values() if kind == 'old')} nets reused")


def odb_name_net(name):
    if name.endswith("]") and "." not in name and "\\" not in name:
        return name
    return odb_name(name)


if __name__ == "__main__":
    sys.exit(main())
