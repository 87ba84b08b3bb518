#!/usr/bin/env python3
# Top-level cell and power analysis

import argparse
import json
import math
import os
import re
import sys
import textwrap
import time
from collections import Counter, defaultdict

TILE_MASTER = "sca_tile"
SRAM_MASTER = re.compile(r"fakeram")
PHYSICAL_MASTER = re.compile(r"(FILLER|TAPCELL|DECAP)")
REGISTER_MASTER = re.compile(r"(DFF|SDF|ASYNC)")
LATCH_MASTER = re.compile(r"(DHL|DLL)")
GATE_MASTER = re.compile(r"ICG")
TIE_MASTER = re.compile(r"TIE(HI|LO)")
BUFFER_MASTER = re.compile(r"(BUF|HB\d|INV|CKINV)")
INVERTER_MASTER = re.compile(r"INV")

# Cell classes, in report order
CLASSES = [
    ("clock", "Clock network"),
    ("register", "Registers"),
    ("logic", "Data logic"),
    ("repair", "Repair buffers"),
    ("hold", "Hold buffers"),
    ("port", "Port buffers"),
    ("scan", "Scan cells and ties"),
    ("spare", "Spare gates and their ties"),
    ("other", "Other cells (catch-all)"),
]
CLOCK_NAME = re.compile(r"(core|fab)_trunk_\w+|(core|fab)_tap(_\d+)?|clkbuf_\w+|sram_clkbuf_\d+|clkload\d+")
REPAIR_NAME = re.compile(r"(rebuffer|load_slew|max_length|split|wire)\d+")
REMAP_NAME = re.compile(r"remap\d+")
HOLD_NAME = re.compile(r"hold\d+")
PORT_NAME = re.compile(r"(input|output)\d+|port_buffer_\d+")
SCAN_NAME = re.compile(r"scan_gate_\d+")
SPARE_NAME = re.compile(r"spare_\d+_\w+")
LOGIC_NAME = re.compile(r"_\d+_|eco_cell_\d+")

# Units of the sizing table, by register name
UNITS = [
    ("activation_feeders", "Activation feeders",
     r"g_level\[\d+\]\.g_feeder\[\d+\]\.u_activation\."),
    ("weight_feeders", "Weight feeders",
     r"g_level\[\d+\]\.g_feeder\[\d+\]\.g_weight\.u_weight\."),
    ("weight_links", "Weight link and credit slices",
     r"g_level\[\d+\]\.g_weight\[\d+\]\.(u_slice|g_credit\[\d+\]\.g_slice\.u_slice)\."),
    ("activation_links", "Activation link and credit slices",
     r"g_level\[\d+\]\.g_feeder\[\d+\]\.u_activation_(credit_)?slice\."),
    ("settings", "Layer settings up the spine",
     r"level_(rst|cfg_start|feed_start|accumulate|relu|scale|taps|wstart|astart)\["),
    ("results", "Result registers",
     r"g_level\[\d+\]\.g_result\[\d+\]\.g_slice\.u_slice\."),
    ("collector", "Result collector", r"u_collector\."),
    ("loader", "Fiber loader and write path",
     r"u_loader\.|level_write_(valid|dest|address|data)\["),
    ("sram_ports", "SRAM port arbiters and SRAM inputs",
     r"g_level\[\d+\]\.u_(activation|weight)_port\."),
    ("regs", "ahb_regs", r"u_regs\."),
    ("ctrl", "core_ctrl and reset synchronizers",
     r"u_ctrl\.|u_(core|fab)_rst_(core|fab)\."),
    ("sums", "Step, match and error sums",
     r"g_level\[\d+\]\.(step_total|match_total)\[|level_error\["),
    ("spares", "Spare flops", r"spare_\d+_flop$"),
]
UNIT_RULES = [(key, re.compile(pattern)) for key, _, pattern in UNITS]

# Endpoints that belong to no unit of the table
EXTRA_UNITS = [
    ("scan_wiring", "Scan chain pins (SI, SE, scan ports)"),
    ("clock_pins", "Clock pins"),
    ("unattributed", "No endpoint found (catch-all)"),
]
UNIT_TITLES = dict((key, title) for key, title, _ in UNITS)
UNIT_TITLES.update(EXTRA_UNITS)
UNIT_ORDER = dict((key, index) for index, key in enumerate(UNIT_TITLES))
REGISTER_SCAN_PINS = {"SI", "SE"}
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
BIT_INDEX = re.compile(r"\[\d+\]$")

SPAN_BINS = [(25, "<25"), (50, "25-50"), (100, "50-100"), (200, "100-200"), (400, "200-400"), (None, ">400")]
FANOUT_BINS = [(1, "1"), (4, "2-4"), (16, "5-16"), (64, "17-64"), (None, ">64")]
CHAIN_BINS = [(1, "1"), (2, "2"), (4, "3-4"), (8, "5-8"), (None, ">8")]
LEAF_KINDS = ["register", "gate", "tile", "sram", "port"]
HOLD_KINDS = ["register D", "register SI", "register SE", "register other", "tile pin", "SRAM pin",
              "output port", "top gate", "no load"]
LEAF_TITLES = {"register": "top registers", "gate": "top gates", "tile": "tile pins",
               "sram": "SRAM pins", "port": "output ports"}


class AnalysisError(Exception):
    pass


def fail(message):
    raise AnalysisError(message)


def progress(message):
    print(f"analysis: {message}", flush=True)


def unescape(name):
    if "\\" in name:
        return re.sub(r"\\(.)", r"\1", name)
    return name


def bin_label(value, bins, inclusive):
    for limit, label in bins:
        if limit is None or value < limit or (inclusive and value == limit):
            return label
    fail(f"no bin for {value}")


# LEF

class Macro:
    def __init__(self):
        self.kind = None
        self.width = None
        self.height = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.buses = defaultdict(list)


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.box = None

    def add_point(self, x, y):
        if self.box is None:
            self.box = [x, y, x, y]
        else:
            self.box = [min(self.box[0], x), min(self.box[1], y), max(self.box[2], x), max(self.box[3], y)]


class Library:
    def __init__(self):
        self.macros = {}
        self.layers = {}
        self.layer_order = []
        self.vias = {}

    def add_via(self, name, layers, source):
        cuts = [layer for layer in layers if self.layers.get(layer) == "CUT"]
        metals = sorted((layer for layer in layers if self.layers.get(layer) == "ROUTING"),
                        key=self.layer_order.index)
        if len(cuts) != 1 or len(metals) != 2:
            fail(f"{source}: via {name} has layers {layers}, not one cut between two metals")
        self.vias[name] = (cuts[0], metals[0], metals[1])


class TokenStream:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.index = 0
        self.source = source

    def more(self):
        return self.index < len(self.tokens)

    def peek(self):
        if self.index >= len(self.tokens):
            fail(f"{self.source}: unexpected end of file")
        return self.tokens[self.index]

    def next(self):
        word = self.peek()
        self.index += 1
        return word

    def expect(self, word):
        found = self.next()
        if found != word:
            fail(f"{self.source}: expected '{word}' but found '{found}' at token {self.index}")

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_block(self, name):
        while True:
            if self.next() == "END" and self.peek() == name:
                self.next()
                return


LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"]+')


def read_lef(path, library):
    with open(path) as handle:
        text = handle.read()
    stream = TokenStream([word for word in LEF_TOKEN.findall(text) if not word.startswith("#")], path)
    while stream.more():
        word = stream.next()
        if word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            stream.skip_block(word)
        elif word in ("SITE", "VIARULE", "NONDEFAULTRULE"):
            stream.skip_block(stream.next())
        elif word == "LAYER":
            read_lef_layer(stream, library)
        elif word == "VIA":
            read_lef_via(stream, library)
        elif word == "MACRO":
            read_lef_macro(stream, library)
        elif word == "END":
            stream.next()
        else:
            stream.statement()


def read_lef_layer(stream, library):
    name = stream.next()
    while True:
        word = stream.peek()
        if word == "END":
            stream.next()
            if stream.next() != name:
                fail(f"{stream.source}: layer {name} is not closed")
            return
        words = stream.statement()
        if words[0] == "TYPE":
            if name not in library.layers:
                library.layer_order.append(name)
            library.layers[name] = words[1]


def read_lef_via(stream, library):
    name = stream.next()
    layers = []
    while True:
        word = stream.next()
        if word == "END":
            if stream.next() != name:
                fail(f"{stream.source}: via {name} is not closed")
            break
        if word.upper() in ("DEFAULT", "GENERATED"):
            continue
        words = [word] + stream.statement()
        if words[0] == "LAYER":
            layers.append(words[1])
    library.add_via(name, layers, stream.source)


def read_lef_macro(stream, library):
    name = stream.next()
    macro = Macro()
    while True:
        word = stream.next()
        if word == "END":
            if stream.next() != name:
                fail(f"{stream.source}: macro {name} is not closed")
            break
        if word == "PIN":
            pin = read_lef_pin(stream)
            macro.pins[pin.name] = pin
        elif word == "OBS":
            while stream.peek() != "END":
                stream.statement()
            stream.next()
        else:
            words = [word] + stream.statement()
            if words[0] == "CLASS":
                macro.kind = words[1]
            elif words[0] == "SIZE":
                macro.width, macro.height = float(words[1]), float(words[3])
            elif words[0] == "ORIGIN":
                macro.origin = (float(words[1]), float(words[2]))
    if macro.width is None or macro.kind is None:
        fail(f"{stream.source}: macro {name} has no SIZE or CLASS")
    for pin_name in macro.pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin_name)
        if match:
            macro.buses[match.group(1)].append(int(match.group(2)))
    known = library.macros.get(name)
    if known and (known.width, known.height) != (macro.width, macro.height):
        fail(f"{stream.source}: macro {name} redefined with another size")
    library.macros[name] = macro


def read_lef_pin(stream):
    pin = Pin(stream.next())
    while True:
        word = stream.next()
        if word == "END":
            if stream.next() != pin.name:
                fail(f"{stream.source}: pin {pin.name} is not closed")
            return pin
        if word == "PORT":
            while stream.peek() != "END":
                words = stream.statement()
                if words[0] in ("RECT", "POLYGON"):
                    numbers = words[1:]
                    if numbers[0] == "MASK":
                        numbers = numbers[2:]
                    try:
                        values = [float(value) for value in numbers]
                    except ValueError:
                        fail(f"{stream.source}: bad shape {' '.join(words)} in pin {pin.name}")
                    for x, y in zip(values[0::2], values[1::2]):
                        pin.add_point(x, y)
            stream.next()
        else:
            words = [word] + stream.statement()
            if words[0] == "DIRECTION":
                pin.direction = words[1]


# DEF

class Layout:
    def __init__(self):
        self.units = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_use = {}
        self.wire = {}
        self.via_counts = {}
        self.patches = Counter()


def read_def(path, library):
    layout = Layout()
    handlers = {
        "COMPONENTS": read_def_component,
        "PINS": read_def_pin,
        "NETS": read_def_net,
        "VIAS": read_def_via,
    }
    section = None
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout.units = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "VIAS", "SPECIALNETS", "BLOCKAGES",
                                  "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "GROUPS", "REGIONS",
                                  "FILLS", "SCANCHAINS"):
                    section = words[0]
                    if section in ("NETS", "COMPONENTS"):
                        progress(f"reading DEF {section.lower()}")
                continue
            if not statement and words[0] == "END" and words[1:] == [section]:
                section = None
                continue
            handler = handlers.get(section)
            if handler is None:
                continue
            if words[-1].endswith(";") and words[-1] != ";":
                words[-1:] = [words[-1][:-1], ";"]
            statement.extend(words)
            if words[-1] != ";":
                continue
            if statement[0] != "-" or statement.count(";") != 1:
                fail(f"{path}:{number}: cannot read the {section} statement ending here")
            try:
                handler(statement, layout, library)
            except (IndexError, ValueError) as error:
                fail(f"{path}:{number}: cannot read the {section} statement ending here ({error})")
            statement = []
    if section is not None or statement:
        fail(f"{path}: ends inside {section}")
    if layout.units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    return layout


def read_def_via(words, layout, library):
    layers = []
    for index, word in enumerate(words):
        if word == "LAYERS":
            layers.extend(words[index + 1:index + 4])
        elif word in ("RECT", "POLYGON"):
            layers.append(words[index + 1])
    library.add_via(words[1], sorted(set(layers)), "DEF VIAS")


def read_def_component(words, layout, library):
    name = unescape(words[1])
    master = words[2]
    place = None
    index = 3
    while words[index] != ";":
        if words[index] != "+":
            fail(f"component {name}: unexpected '{words[index]}'")
        key = words[index + 1]
        index += 2
        if key in ("PLACED", "FIXED", "COVER"):
            if words[index] != "(" or words[index + 3] != ")":
                fail(f"component {name}: bad placement")
            place = (int(words[index + 1]), int(words[index + 2]), words[index + 4])
            index += 5
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
            index += 1
        elif key != "UNPLACED":
            fail(f"component {name}: unsupported option + {key}")
    if name in layout.components:
        fail(f"component {name} is placed twice")
    layout.components[name] = (master, place)


def read_def_pin(words, layout, library):
    name = unescape(words[1])
    net = None
    use = "SIGNAL"
    rect = None
    place = None
    index = 2
    while words[index] != ";":
        if words[index] != "+":
            fail(f"pin {name}: unexpected '{words[index]}'")
        key = words[index + 1]
        index += 2
        if key == "NET":
            net = unescape(words[index])
            index += 1
        elif key == "USE":
            use = words[index]
            index += 1
        elif key == "DIRECTION":
            index += 1
        elif key in ("SPECIAL", "PORT"):
            pass
        elif key == "LAYER":
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            if [words[index], words[index + 3], words[index + 4], words[index + 7]] != ["(", ")", "(", ")"]:
                fail(f"pin {name}: bad LAYER shape")
            if rect is None:
                rect = [int(words[index + offset]) for offset in (1, 2, 5, 6)]
            index += 8
        elif key in ("POLYGON", "VIA"):
            while words[index] not in ("+", ";"):
                index += 1
        elif key in ("PLACED", "FIXED", "COVER"):
            if place is None:
                place = (int(words[index + 1]), int(words[index + 2]), words[index + 4])
            index += 5
        else:
            fail(f"pin {name}: unsupported option + {key}")
    if use in ("POWER", "GROUND"):
        return
    if net is None or rect is None or place is None:
        fail(f"pin {name}: no net, shape or placement")
    centre_x = (rect[0] + rect[2]) / 2
    centre_y = (rect[1] + rect[3]) / 2
    flips = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}
    if place[2] not in flips:
        fail(f"pin {name}: orientation {place[2]} is not handled")
    sign_x, sign_y = flips[place[2]]
    point = ((place[0] + sign_x * centre_x) / layout.units, (place[1] + sign_y * centre_y) / layout.units)
    layout.pins[name] = (net, point)


def read_def_net(words, layout, library):
    name = unescape(words[1])
    connections = []
    index = 2
    while words[index] == "(":
        instance, pin = words[index + 1], words[index + 2]
        index += 3
        if words[index] == "+" and words[index + 1] == "SYNTHESIZED":
            index += 2
        if words[index] != ")" or instance == "*":
            fail(f"net {name}: bad connection")
        index += 1
        connections.append((None if instance == "PIN" else unescape(instance), unescape(pin)))
    use = "SIGNAL"
    lengths = Counter()
    vias = Counter()
    while words[index] != ";":
        if words[index] != "+":
            fail(f"net {name}: unexpected '{words[index]}'")
        key = words[index + 1]
        index += 2
        if key == "USE":
            use = words[index]
            index += 1
        elif key in ("NONDEFAULTRULE", "SOURCE", "WEIGHT"):
            index += 1
        elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index = read_def_wiring(words, index, name, library, lengths, vias, layout.patches)
        else:
            fail(f"net {name}: unsupported option + {key}")
    if name in layout.nets:
        fail(f"net {name} appears twice")
    layout.nets[name] = connections
    layout.net_use[name] = use
    if lengths or vias:
        layout.wire[name] = lengths
        layout.via_counts[name] = vias


ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def read_def_wiring(words, index, name, library, lengths, vias, patches):
    layer = None
    last = None
    while words[index] not in ("+", ";"):
        word = words[index]
        if layer is None:
            if library.layers.get(word) != "ROUTING":
                fail(f"net {name}: unknown routing layer {word}")
            layer = word
            last = None
            index += 1
            while words[index] in ("TAPER", "TAPERRULE", "STYLE"):
                index += 1 if words[index] == "TAPER" else 2
        elif word == "NEW":
            layer = None
            index += 1
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) not in (2, 3) or (last is None and "*" in values[:2]):
                fail(f"net {name}: bad point {' '.join(values)}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                step_x, step_y = abs(x - last[0]), abs(y - last[1])
                if step_x and step_y:
                    fail(f"net {name}: diagonal wire on {layer}")
                lengths[layer] += step_x + step_y
            last = (x, y)
            index = close + 1
        elif word == "RECT":
            if words[index + 1] != "(" or words[index + 6] != ")":
                fail(f"net {name}: bad RECT")
            left, bottom, right, top = (int(value) for value in words[index + 2:index + 6])
            patches[layer] += abs(abs(right - left) - abs(top - bottom))
            patches["count"] += 1
            index += 7
        elif word == "VIRTUAL":
            last = (int(words[index + 2]), int(words[index + 3]))
            index += 5
        elif word == "MASK":
            index += 2
        else:
            via = library.vias.get(word)
            if via is None:
                fail(f"net {name}: unknown via {word}")
            cut, lower, upper = via
            if layer not in (lower, upper):
                fail(f"net {name}: via {word} placed on {layer}")
            vias[cut] += 1
            layer = upper if layer == lower else lower
            index += 1
            if words[index] in ORIENTATIONS:
                index += 1
    return index


# Netlist

class Netlist:
    def __init__(self):
        self.instances = {}
        self.ports = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.pin_nets = defaultdict(dict)


VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+)|(\S)")


def read_netlist(path, library):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = [escaped or word or symbol for escaped, word, symbol in VERILOG_TOKEN.findall(text)]
    stream = TokenStream(tokens, path)
    netlist = Netlist()
    vectors = {}
    aliases = []

    def bits():
        word = stream.next()
        if word == "{":
            found = []
            while True:
                found.extend(bits())
                if stream.next() == "}":
                    return found
        if "'" in word or word[0].isdigit():
            fail(f"{path}: constant {word} in a connection is not handled")
        if stream.peek() == "[":
            stream.next()
            index = stream.next()
            if stream.next() != "]":
                fail(f"{path}: part select of {word} is not handled")
            return [f"{word}[{index}]"]
        return bits_of(word, vectors.get(word))

    # module header
    stream.expect("module")
    while stream.next() != ";":
        pass

    # declarations and instances
    while True:
        word = stream.next()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            span = None
            if stream.peek() == "[":
                stream.next()
                high = int(stream.next())
                stream.expect(":")
                low = int(stream.next())
                stream.expect("]")
                span = (high, low)
            names = [stream.next()]
            while stream.peek() == ",":
                stream.next()
                names.append(stream.next())
            stream.expect(";")
            for name in names:
                if span:
                    vectors[name] = span
                if word != "wire":
                    for bit in bits_of(name, span):
                        netlist.ports[bit] = word
        elif word == "assign":
            left = bits()
            stream.expect("=")
            right = bits()
            stream.expect(";")
            if len(left) != len(right):
                fail(f"{path}: assign of {len(right)} bits to {len(left)}")
            aliases.extend(zip(left, right))
        elif word == "module":
            fail(f"{path}: more than one module; a flat netlist is expected")
        else:
            master = word
            name = stream.next()
            if name == "#":
                fail(f"{path}: parameters on an instance of {master} are not handled")
            stream.expect("(")
            connections = {}
            while stream.peek() != ")":
                stream.expect(".")
                pin = stream.next()
                stream.expect("(")
                connections[pin] = [] if stream.peek() == ")" else bits()
                stream.expect(")")
                if stream.peek() == ",":
                    stream.next()
            stream.expect(")")
            stream.expect(";")
            if name in netlist.instances:
                fail(f"{path}: instance {name} appears twice")
            netlist.instances[name] = (master, connections)
    if stream.more():
        fail(f"{path}: text after endmodule")

    # join assigned nets
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        left_root, right_root = root(left), root(right)
        if left_root != right_root:
            parent[left_root] = right_root

    # pins on nets
    for name, (master, connections) in netlist.instances.items():
        macro = library.macros.get(master)
        if macro is None:
            fail(f"{path}: instance {name} has master {master}, which no LEF defines")
        for pin, nets in connections.items():
            if not nets:
                continue
            if pin in macro.pins:
                if len(nets) != 1:
                    fail(f"{path}: {len(nets)} nets on pin {pin} of {name}")
                pairs = [(pin, nets[0])]
            elif pin in macro.buses:
                indices = sorted(macro.buses[pin], reverse=True)
                if len(indices) != len(nets):
                    fail(f"{path}: {len(nets)} nets on bus {pin}[{len(indices)}] of {name}")
                pairs = [(f"{pin}[{index}]", net) for index, net in zip(indices, nets)]
            else:
                fail(f"{path}: {master} has no pin {pin} (instance {name})")
            for bit, net in pairs:
                net = root(net)
                direction = macro.pins[bit].direction
                netlist.pin_nets[name][bit] = net
                if direction == "OUTPUT":
                    if net in netlist.drivers:
                        fail(f"{path}: net {net} has two drivers")
                    netlist.drivers[net] = (name, bit)
                elif direction == "INPUT":
                    netlist.loads[net].append((name, bit))
                else:
                    fail(f"{path}: pin {bit} of {name} is {direction}")
    for port, direction in netlist.ports.items():
        net = root(port)
        if direction == "input":
            if net in netlist.drivers:
                fail(f"{path}: input port {port} drives a net with another driver")
            netlist.drivers[net] = (None, port)
        elif direction == "output":
            netlist.loads[net].append((None, port))
        else:
            fail(f"{path}: port {port} is {direction}")
    for net in netlist.loads:
        if net not in netlist.drivers:
            fail(f"{path}: net {net} has loads but no driver")
    return netlist


def bits_of(name, span):
    if span is None:
        return [name]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# Power

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != POWER_COLUMNS:
            fail(f"{path}: header {header}, expected {POWER_COLUMNS}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} columns")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power value is not a number")
            # The listed total is rounded to single precision, so it may differ from the sum by 1e-7.
            # Liberty allows a cell a little negative internal power, so only the other parts must be positive.
            if min(values[1:]) < 0 or abs(values[3] - sum(values[:3])) > 1e-6 * max(abs(values[3]), 1e-12):
                fail(f"{path}:{number}: total is not the sum of internal, switching and leakage")
            if fields[0] in power:
                fail(f"{path}:{number}: instance {fields[0]} listed twice")
            power[fields[0]] = (fields[1], values[0], values[1], values[2])
    return power


# Cells and their classes

class Total:
    def __init__(self):
        self.cells = 0
        self.flops = 0
        self.area = []
        self.internal = []
        self.switching = []
        self.leakage = []

    def add(self, area, power, flop=False):
        self.cells += 1
        self.flops += flop
        self.area.append(area)
        self.internal.append(power[1])
        self.switching.append(power[2])
        self.leakage.append(power[3])

    def merge(self, other):
        self.cells += other.cells
        self.flops += other.flops
        self.area += other.area
        self.internal += other.internal
        self.switching += other.switching
        self.leakage += other.leakage

    def figures(self):
        internal = math.fsum(self.internal) * 1e3
        switching = math.fsum(self.switching) * 1e3
        leakage = math.fsum(self.leakage) * 1e3
        return {
            "cells": self.cells,
            "flops": self.flops,
            "area_um2": math.fsum(self.area),
            "internal_mw": internal,
            "switching_mw": switching,
            "leakage_mw": leakage,
            "total_mw": math.fsum(self.internal + self.switching + self.leakage) * 1e3,
        }


def classify(name, master, macro):
    if PHYSICAL_MASTER.match(master):
        return "physical"
    if macro.kind == "BLOCK":
        if master == TILE_MASTER:
            return "tile"
        if SRAM_MASTER.match(master):
            return "sram"
        fail(f"block {name} of master {master} is neither a tile nor an SRAM")
    if LATCH_MASTER.match(master):
        fail(f"latch {name} ({master}) is not handled")
    if REGISTER_MASTER.match(master):
        return "register"
    if SPARE_NAME.fullmatch(name):
        return "spare"
    if TIE_MASTER.match(master):
        return "scan"
    if GATE_MASTER.match(master):
        return "clock"
    for cell_class, pattern in (("clock", CLOCK_NAME), ("repair", REPAIR_NAME), ("hold", HOLD_NAME),
                                ("port", PORT_NAME)):
        if pattern.fullmatch(name):
            if not BUFFER_MASTER.match(master):
                fail(f"{name} is named as a {cell_class} cell, but its master {master} is no buffer or inverter")
            return cell_class
    if REMAP_NAME.fullmatch(name):
        return "repair" if re.match(r"(BUF|HB\d)", master) else "logic"
    if SCAN_NAME.fullmatch(name):
        return "scan"
    if LOGIC_NAME.fullmatch(name):
        return "logic"
    return "other"


def register_unit(name):
    found = [key for key, rule in UNIT_RULES if rule.match(name)]
    if len(found) != 1:
        fail(f"register {name} matches {len(found)} units {found}, not one")
    return found[0]


def nearest(results):
    best = None
    counts = Counter()
    for found in results:
        if found is None:
            continue
        depth, units = found
        if best is None or depth < best:
            best = depth
            counts = Counter(units)
        elif depth == best:
            counts.update(units)
    return (best, counts) if best is not None else None


def pick(counts):
    best = max(counts.values())
    leaders = sorted((unit for unit, count in counts.items() if count == best), key=UNIT_ORDER.get)
    return leaders[0], len(counts) > 1, len(leaders) > 1


class Design:
    def __init__(self, library, netlist, layout, power):
        self.library = library
        self.netlist = netlist
        self.layout = layout
        self.power = power
        self.kind = {}
        self.cell_class = {}
        self.master = {}
        self.unit = {}
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.forward = {}
        self.backward = {}
        self.notes = Counter()

    # check the three views against each other
    def check_views(self):
        netlist, layout, power = self.netlist, self.layout, self.power
        for name, (master, _) in netlist.instances.items():
            component = layout.components.get(name)
            if component is None:
                fail(f"instance {name} of the netlist is not in the DEF")
            if component[0] != master:
                fail(f"instance {name} is {master} in the netlist but {component[0]} in the DEF")
        for name, (master, _) in layout.components.items():
            if name not in netlist.instances and not PHYSICAL_MASTER.match(master):
                fail(f"DEF component {name} ({master}) is not in the netlist")
        for name in power:
            if name not in layout.components:
                fail(f"power is listed for {name}, which is not in the DEF")

        # classes and placement
        for name, (master, _) in netlist.instances.items():
            macro = self.library.macros[master]
            kind = classify(name, master, macro)
            self.master[name] = master
            if kind == "physical":
                self.kind[name] = kind
                continue
            if layout.components[name][1] is None:
                fail(f"instance {name} is not placed")
            row = power.get(name)
            if row is None:
                fail(f"no power is listed for {name}")
            if row[0] != master:
                fail(f"{name} is {master} in the netlist but {row[0]} in the power list")
            if kind in ("tile", "sram", "register"):
                self.kind[name] = kind
            else:
                self.kind[name] = "comb"
            if kind == "tile" and any(row[1:]):
                fail(f"tile {name} has power in the top's list, so it would be counted twice")
            if kind == "register":
                self.unit[name] = register_unit(name)
            if kind not in ("tile", "sram"):
                self.cell_class[name] = kind
        for name, (master, _) in layout.components.items():
            if name not in netlist.instances:
                self.kind[name] = "physical"
                self.master[name] = master

        # nets, matched pin by pin
        def_net_of = {}
        for net, connections in layout.nets.items():
            for connection in connections:
                if connection in def_net_of:
                    fail(f"DEF pin {connection} is on two nets")
                def_net_of[connection] = net
        self.def_net = {}
        owner = {}
        pins = 0
        for net in netlist.drivers:
            connections = [netlist.drivers[net]] + netlist.loads.get(net, [])
            for connection in connections:
                pins += 1
                def_net = def_net_of.get(connection)
                if def_net is None:
                    fail(f"pin {connection} of net {net} is not connected in the DEF")
                if self.def_net.setdefault(net, def_net) != def_net:
                    fail(f"net {net} of the netlist is split over DEF nets {self.def_net[net]} and {def_net}")
                if owner.setdefault(def_net, net) != net:
                    fail(f"DEF net {def_net} joins netlist nets {owner[def_net]} and {net}")
        if pins != len(def_net_of):
            extra = [connection for connection in def_net_of if connection[0] is not None
                     and connection[1] not in netlist.pin_nets.get(connection[0], {})]
            fail(f"the DEF has {len(def_net_of)} net pins, the netlist {pins} (for example {extra[:3]})")
        self.clock_nets = {net for net, def_net in self.def_net.items() if layout.net_use[def_net] == "CLOCK"}

        # pins of every own cell
        for name, pins_of_cell in netlist.pin_nets.items():
            macro = self.library.macros[self.master[name]]
            for pin, net in sorted(pins_of_cell.items()):
                if macro.pins[pin].direction == "OUTPUT":
                    self.outputs[name].append(net)
                else:
                    self.inputs[name].append((pin, net))

    def area(self, name):
        macro = self.library.macros[self.master[name]]
        return macro.width * macro.height

    def pin_point(self, instance, pin):
        if instance is None:
            found = self.layout.pins.get(pin)
            if found is None:
                fail(f"port {pin} has no DEF pin")
            return found[1]
        master, (x, y, orient) = self.layout.components[instance]
        macro = self.library.macros[master]
        box = macro.pins[pin].box
        if box is None:
            fail(f"pin {pin} of {master} has no shape")
        pin_x = (box[0] + box[2]) / 2 + macro.origin[0]
        pin_y = (box[1] + box[3]) / 2 + macro.origin[1]
        x, y = x / self.layout.units, y / self.layout.units
        width, height = macro.width, macro.height
        if orient == "N":
            return x + pin_x, y + pin_y
        if orient == "S":
            return x + width - pin_x, y + height - pin_y
        if orient == "FN":
            return x + width - pin_x, y + pin_y
        if orient == "FS":
            return x + pin_x, y + height - pin_y
        fail(f"{instance}: orientation {orient} is not handled")

    def single_input(self, name):
        nets = [net for pin, net in self.inputs[name]]
        if len(nets) != 1:
            fail(f"buffer {name} has {len(nets)} connected inputs")
        return nets[0]

    # order the gates from inputs to outputs
    def order_gates(self):
        gates = [name for name, kind in self.kind.items() if kind == "comb"]
        waiting = dict.fromkeys(gates, 0)
        for name in gates:
            for pin, net in self.inputs[name]:
                driver = self.netlist.drivers[net][0]
                if driver is not None and self.kind[driver] == "comb":
                    waiting[name] += 1
        ready = [name for name in gates if waiting[name] == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for net in self.outputs[name]:
                for load, pin in self.netlist.loads.get(net, []):
                    if load is not None and self.kind[load] == "comb":
                        waiting[load] -= 1
                        if waiting[load] == 0:
                            ready.append(load)
        if len(order) != len(gates):
            looped = [name for name in gates if waiting[name] > 0]
            fail(f"combinational loop through {len(looped)} cells, for example {looped[:5]}")
        return order

    def driver_backward(self, net):
        instance = self.netlist.drivers[net][0]
        if instance is None:
            return None
        kind = self.kind[instance]
        if kind == "register":
            return 1, {self.unit[instance]: 1}
        if kind == "comb":
            found = self.backward.get(instance)
            return (found[0] + 1, found[1]) if found else None
        return None

    def backward_unit(self, net):
        found = self.driver_backward(net)
        return pick(found[1])[0] if found else "unattributed"

    # Tile inputs and output ports take the unit of the nearest register that drives them.
    def endpoint_unit(self, net, instance, pin):
        if net in self.clock_nets:
            return "clock_pins"
        if instance is None:
            return "scan_wiring" if pin.startswith("scan_") else self.backward_unit(net)
        kind = self.kind[instance]
        if kind == "register":
            return "scan_wiring" if pin in REGISTER_SCAN_PINS else self.unit[instance]
        if kind == "sram":
            return "sram_ports"
        if kind == "tile":
            return "scan_wiring" if pin.startswith("scan_") else self.backward_unit(net)
        fail(f"{instance} is no endpoint")

    def load_forward(self, net, instance, pin):
        if instance is not None and self.kind[instance] == "comb":
            found = self.forward.get(instance)
            return (found[0] + 1, found[1]) if found else None
        return 1, {self.endpoint_unit(net, instance, pin): 1}

    def net_forward(self, net):
        return nearest(self.load_forward(net, instance, pin) for instance, pin in self.netlist.loads.get(net, []))

    # units of the gates, nearest endpoint first
    def assign_units(self):
        order = self.order_gates()
        for name in order:
            found = nearest(self.driver_backward(net) for pin, net in self.inputs[name])
            if found:
                self.backward[name] = found
        for name in reversed(order):
            found = nearest(self.net_forward(net) for net in self.outputs[name])
            if found:
                self.forward[name] = found

        # Gates that drive nothing fall back on the register behind them.
        self.gate_unit = {}
        for name in order:
            if name in self.forward:
                unit, shared, tied = pick(self.forward[name][1])
                fallback = False
            elif name in self.backward:
                unit, shared, tied = pick(self.backward[name][1])
                fallback = True
            else:
                unit, shared, tied, fallback = "unattributed", False, False, False
            self.gate_unit[name] = unit
            if self.cell_class[name] in ("logic", "other"):
                self.notes["shared"] += shared
                self.notes["tied"] += tied
                self.notes["backward"] += fallback
        for name in order:
            if self.cell_class[name] in ("repair", "hold"):
                self.unit[name] = self.driver_unit(self.layout_root(name))
            elif self.cell_class[name] in ("logic", "other"):
                self.unit[name] = self.gate_unit[name]

    def layout_root(self, name):
        net = self.single_input(name)
        while True:
            driver = self.netlist.drivers[net][0]
            if driver is None or self.cell_class.get(driver) not in ("repair", "hold"):
                return net
            net = self.single_input(driver)

    def driver_unit(self, net):
        instance = self.netlist.drivers[net][0]
        if instance is None or self.kind[instance] in ("tile", "sram"):
            found = self.net_forward(net)
            return pick(found[1])[0] if found else "unattributed"
        if self.kind[instance] == "register":
            return self.unit[instance]
        if self.cell_class[instance] in ("repair", "hold"):
            return self.driver_unit(self.layout_root(instance))
        return self.gate_unit[instance]

    def leaf_kind(self, instance):
        if instance is None:
            return "port"
        kind = self.kind[instance]
        return "gate" if kind == "comb" else kind

    def wire_of(self, nets):
        lengths = Counter()
        vias = Counter()
        for net in nets:
            def_net = self.def_net[net]
            lengths.update(self.layout.wire.get(def_net, {}))
            vias.update(self.layout.via_counts.get(def_net, {}))
        return lengths, vias


# Sections

def power_section(design):
    classes = {key: Total() for key, _ in CLASSES}
    srams = Total()
    tiles = Total()
    physical = Total()
    for name, kind in design.kind.items():
        row = design.power.get(name, (None, 0.0, 0.0, 0.0))
        if kind == "physical":
            physical.add(design.area(name), row)
        elif kind == "sram":
            srams.add(design.area(name), row)
        elif kind == "tile":
            tiles.add(design.area(name), row)
        else:
            cell_class = design.cell_class[name]
            classes[cell_class].add(design.area(name), row, cell_class == "register")
    own = Total()
    for total in classes.values():
        own.merge(total)
    top = Total()
    top.merge(own)
    top.merge(srams)
    return {
        "classes": {key: total.figures() for key, total in classes.items()},
        "srams": srams.figures(),
        "own": own.figures(),
        "top": top.figures(),
        "tiles": tiles.figures(),
        "physical": physical.figures(),
        "remap": sum(1 for name, cell_class in design.cell_class.items()
                     if REMAP_NAME.fullmatch(name)),
        "remap_class": sorted({cell_class for name, cell_class in design.cell_class.items()
                               if REMAP_NAME.fullmatch(name)}),
        "other_names": sorted(name for name, cell_class in design.cell_class.items() if cell_class == "other"),
    }


def unit_section(design):
    rows = {}
    for name, cell_class in design.cell_class.items():
        if cell_class in ("clock", "port", "scan", "spare"):
            row_key = "class:" + cell_class
        else:
            row_key = design.unit[name]
        group = cell_class if cell_class in ("register", "repair", "hold") else "gates"
        totals = rows.setdefault(row_key, {})
        totals.setdefault(group, Total()).add(design.area(name), design.power[name], cell_class == "register")
    result = {}
    for row_key, totals in rows.items():
        entry = {"groups": {group: total.figures() for group, total in totals.items()}}
        entry["flops"] = sum(total.flops for total in totals.values())
        entry["cells"] = sum(total.cells for total in totals.values())
        entry["area_um2"] = math.fsum(math.fsum(total.area) for total in totals.values())
        entry["total_mw"] = math.fsum(figures["total_mw"] for figures in entry["groups"].values())
        result[row_key] = entry
    return result


def repair_section(design):
    netlist = design.netlist
    repair = {name for name, cell_class in design.cell_class.items() if cell_class == "repair"}
    roots = set()
    for name in repair:
        net = design.single_input(name)
        while netlist.drivers[net][0] in repair:
            net = design.single_input(netlist.drivers[net][0])
        roots.add(net)
    trees = []
    seen = 0
    tree_nets = set()
    for root in sorted(roots):
        driver, driver_pin = netlist.drivers[root]
        nets = [root]
        buffers = []
        leaves = []
        for net in nets:
            for instance, pin in netlist.loads.get(net, []):
                if instance in repair:
                    buffers.append(instance)
                    nets.extend(design.outputs[instance])
                else:
                    leaves.append((instance, pin))
        seen += len(buffers)
        tree_nets.update(nets)
        start = design.pin_point(driver, driver_pin)
        points = [start] + [design.pin_point(instance, pin) for instance, pin in leaves]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        lengths, vias = design.wire_of(nets)
        units = design.layout.units
        trees.append({
            "root_net": root,
            "driver": f"{driver}/{driver_pin}" if driver is not None else f"port {driver_pin}",
            "driver_master": design.master[driver] if driver is not None else "port",
            "unit": design.driver_unit(root),
            "buffers": len(buffers),
            "leaves": len(leaves),
            "leaf_kinds": dict(Counter(design.leaf_kind(instance) for instance, pin in leaves)),
            "span_um": (max(xs) - min(xs)) + (max(ys) - min(ys)),
            "longest_um": max((abs(x - start[0]) + abs(y - start[1]) for x, y in points[1:]), default=0.0),
            "routed_um": sum(lengths.values()) / units,
            "routed_by_layer_um": {layer: length / units for layer, length in sorted(lengths.items())},
            "vias": dict(sorted(vias.items())),
            "area_um2": math.fsum(design.area(name) for name in buffers),
            "power_mw": math.fsum(design.power[name][1] + design.power[name][2] + design.power[name][3]
                                  for name in buffers) * 1e3,
        })
    if seen != len(repair):
        fail(f"repair trees hold {seen} buffers but there are {len(repair)}")

    # routed length by layer
    layers = {"repair": Counter(), "signal": Counter(), "clock": Counter()}
    vias = {"repair": Counter(), "signal": Counter(), "clock": Counter()}
    for net, def_net in design.def_net.items():
        group = "repair" if net in tree_nets else "clock" if net in design.clock_nets else "signal"
        layers[group].update(design.layout.wire.get(def_net, {}))
        vias[group].update(design.layout.via_counts.get(def_net, {}))
    return trees, layers, vias


def hold_section(design):
    netlist = design.netlist
    hold = {name for name, cell_class in design.cell_class.items() if cell_class == "hold"}
    passing = {name for name, cell_class in design.cell_class.items() if cell_class in ("repair", "hold")}
    placement = Counter()
    mixed = 0
    for name in sorted(hold):
        found = Counter()
        nets = list(design.outputs[name])
        for net in nets:
            for instance, pin in netlist.loads.get(net, []):
                if instance in passing:
                    nets.extend(design.outputs[instance])
                    continue
                found[hold_endpoint(design, net, instance, pin)] += 1
        if not found:
            found[("unattributed", "no load")] += 1
        if len(found) > 1:
            mixed += 1
        best = max(found.values())
        choice = min((key for key, count in found.items() if count == best),
                     key=lambda key: (UNIT_ORDER[key[0]], key[1]))
        placement[choice] += 1

    # chains of hold buffers
    chains = Counter()
    roots = set()
    for name in hold:
        net = design.single_input(name)
        while netlist.drivers[net][0] in hold:
            net = design.single_input(netlist.drivers[net][0])
        roots.add(net)
    for root in roots:
        nets = [root]
        count = 0
        for net in nets:
            for instance, pin in netlist.loads.get(net, []):
                if instance in hold:
                    count += 1
                    nets.extend(design.outputs[instance])
        chains[count] += 1
    return placement, mixed, chains


def hold_endpoint(design, net, instance, pin):
    if instance is None:
        kind = "output port"
    elif design.kind[instance] == "register":
        kind = {"D": "register D", "SI": "register SI", "SE": "register SE"}.get(pin, "register other")
        return design.unit[instance], kind
    elif design.kind[instance] == "tile":
        kind = "tile pin"
    elif design.kind[instance] == "sram":
        kind = "SRAM pin"
    else:
        return design.unit.get(instance) or design.gate_unit[instance], "top gate"
    return design.endpoint_unit(net, instance, pin), kind


def inverter_section(design):
    netlist = design.netlist
    result = defaultdict(Counter)
    by_class = defaultdict(Counter)
    for name, master in sorted(design.master.items()):
        if design.kind[name] != "comb" or not INVERTER_MASTER.match(master):
            continue
        net = design.single_input(name)
        driver, driver_pin = netlist.drivers[net]
        from_qn = driver is not None and design.kind[driver] == "register" and driver_pin == "QN"
        driven = Counter()
        for output in design.outputs[name]:
            for instance, pin in netlist.loads.get(output, []):
                if instance is not None and design.kind[instance] == "register" and pin == "D":
                    driven[design.unit[instance]] += 1
        cell_class = design.cell_class[name]
        by_class[cell_class]["inverters"] += 1
        if from_qn:
            result[design.unit[driver]]["from_qn"] += 1
            by_class[cell_class]["from_qn"] += 1
        if driven:
            unit = pick(driven)[0]
            result[unit]["to_d"] += 1
            by_class[cell_class]["to_d"] += 1
            for target, count in driven.items():
                result[target]["d_pins"] += count
            if from_qn:
                result[unit]["qn_to_d"] += 1
                by_class[cell_class]["qn_to_d"] += 1
    return result, by_class


def register_section(design):
    words = defaultdict(Counter)
    for name, cell_class in design.cell_class.items():
        if cell_class == "register":
            words[design.unit[name]][BIT_INDEX.sub("", REGISTER_SUFFIX.sub("", name))] += 1
    return words


def family(word):
    return re.sub(r"\[\d+\]", "[*]", word)


# Report

def render(headers, rows, left=1):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]

    def line(row):
        cells = [str(value).ljust(widths[column]) if column < left else str(value).rjust(widths[column])
                 for column, value in enumerate(row)]
        return "  ".join(cells).rstrip()

    return [line(headers), "  ".join("-" * width for width in widths)] + [line(row) for row in rows] + [""]


def heading(title):
    return [title, "-" * len(title), ""]


def paragraph(text):
    return textwrap.wrap(text, 100) + [""]


def mw(value):
    return f"{value:.3f}"


def um2(value):
    return f"{value:.2f}"


def um(value):
    return f"{value:.1f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def power_lines(power):
    top_total = power["top"]["total_mw"]
    rows = []

    def row(title, figures):
        rows.append([title, figures["cells"], um2(figures["area_um2"]), mw(figures["internal_mw"]),
                     mw(figures["switching_mw"]), mw(figures["leakage_mw"]), mw(figures["total_mw"]),
                     share(figures["total_mw"], top_total)])

    row("SRAMs", power["srams"])
    for key, title in CLASSES:
        row(title, power["classes"][key])
    row("Own cells", power["own"])
    row("Top (own cells and SRAMs)", power["top"])
    lines = heading("1. Power of the top at the workload")
    lines += render(["Group", "Cells", "Area um2", "Internal mW", "Switching mW", "Leakage mW", "Total mW",
                     "Share %"], rows)
    registers = power["classes"]["register"]
    lines += paragraph(f"The registers take {mw(registers['internal_mw'])} mW internal power, most of it in "
                       f"their clock pins, {mw(registers['switching_mw'])} mW switching and "
                       f"{mw(registers['leakage_mw'])} mW leakage.")
    lines += paragraph(f"The {power['tiles']['cells']} tiles ({um2(power['tiles']['area_um2'])} um2) are listed "
                       f"with 0 W, because their power is counted in the tile sign-off. The "
                       f"{power['physical']['cells']} fill, tap and decap cells take "
                       f"{mw(power['physical']['total_mw'])} mW.")
    lines += paragraph(f"The {power['remap']} remapped gates (remap*) are classed as "
                       f"{', '.join(power['remap_class']) or 'none'} by their masters.")
    others = power["other_names"]
    lines += paragraph(f"Other cells (catch-all): {len(others)}" +
                       (f", for example {', '.join(others[:10])}." if others else "."))
    return lines


def unit_lines(units, notes, logic_cells):
    keys = [key for key in UNIT_TITLES if key in units]
    keys += [key for key in ("class:clock", "class:port", "class:scan", "class:spare") if key in units]
    titles = dict(UNIT_TITLES)
    titles.update({"class:clock": "Clock network", "class:port": "Port buffers", "class:scan": "Scan cells and ties",
                   "class:spare": "Spare gates and their ties"})
    rows = []
    sums = defaultdict(list)
    for key in keys:
        entry = units[key]
        groups = entry["groups"]

        def count(group):
            return groups[group]["cells"] if group in groups else 0

        def power(group):
            return groups[group]["total_mw"] if group in groups else 0.0

        values = [entry["flops"], count("gates"), count("repair"), count("hold"), entry["cells"] - entry["flops"],
                  entry["cells"], entry["area_um2"], power("register"), power("gates"), power("repair"),
                  power("hold"), entry["total_mw"]]
        for index, value in enumerate(values):
            sums[index].append(value)
        rows.append([titles[key]] + format_unit_values(values))
    totals = [sum(sums[index]) if index < 6 else math.fsum(sums[index]) for index in range(12)]
    rows.append(["Own cells"] + format_unit_values(totals))
    lines = heading("2. Own cells and power by unit")
    lines += paragraph("Registers are placed in units by their names, and gates by the nearest register, SRAM "
                       "input, tile input or output port that they feed. Tile inputs and output ports take the "
                       "unit of the nearest register that drives them. Repair and hold buffers are counted with "
                       "the unit of their tree's root driver. Clock, port and scan cells keep rows of their own, "
                       "where the gates column counts them.")
    lines += render(["Unit", "Flops", "Gates", "Repair", "Hold", "Other cells", "Cells", "Area um2",
                     "Registers mW", "Gates mW", "Repair mW", "Hold mW", "Total mW"], rows)
    lines += paragraph(f"Of the {logic_cells} data logic and catch-all gates, {notes['shared']} reach more "
                       f"than one unit at their nearest depth and take the one reached by most paths. Of these, "
                       f"{notes['tied']} tie on paths and take the first unit in table order. "
                       f"{notes['backward']} gates reach no endpoint and take the unit of the nearest register "
                       f"behind them.")
    return lines


def format_unit_values(values):
    return [values[0], values[1], values[2], values[3], values[4], values[5], um2(values[6])] + \
        [mw(value) for value in values[7:]]


def repair_lines(trees, layers, vias, patches, hold, units_of_layout):
    placement, mixed, chains = hold
    lines = heading("3. Repair buffers")
    buffers = sum(tree["buffers"] for tree in trees)
    leaves = sum(tree["leaves"] for tree in trees)
    lines += paragraph(f"{buffers} repair buffers in {len(trees)} trees drive {leaves} leaf loads. A tree "
                       f"starts at a net whose driver is no repair buffer and holds every repair buffer reached "
                       f"through repair buffers alone.")

    # by root unit
    by_unit = defaultdict(lambda: [0, 0, 0, [], [], 0.0])
    for tree in trees:
        entry = by_unit[tree["unit"]]
        entry[0] += 1
        entry[1] += tree["buffers"]
        entry[2] += tree["leaves"]
        entry[3].append(tree["area_um2"])
        entry[4].append(tree["power_mw"])
        entry[5] += tree["routed_um"]
    rows = [[UNIT_TITLES[key], entry[0], entry[1], entry[2], um2(math.fsum(entry[3])), mw(math.fsum(entry[4])),
             um(entry[5])] for key, entry in sorted(by_unit.items(), key=lambda item: UNIT_ORDER[item[0]])]
    lines.append("By the unit of the root driver:")
    lines.append("")
    lines += render(["Unit", "Trees", "Buffers", "Leaves", "Area um2", "Power mW", "Routed um"], rows)

    # histograms
    for title, field, bins, inclusive in (("By span (half-perimeter of driver and leaves, um):", "span_um",
                                           SPAN_BINS, False),
                                          ("By leaf fanout:", "leaves", FANOUT_BINS, True)):
        counts = defaultdict(lambda: [0, 0, 0])
        for tree in trees:
            entry = counts[bin_label(tree[field], bins, inclusive)]
            entry[0] += 1
            entry[1] += tree["buffers"]
            entry[2] += tree["leaves"]
        rows = [[label] + counts[label] for limit, label in bins]
        lines.append(title)
        lines.append("")
        lines += render(["Bin", "Trees", "Buffers", "Leaves"], rows)

    # by leaf kind
    kind_rows = []
    for kind in LEAF_KINDS:
        having = [tree for tree in trees if kind in tree["leaf_kinds"]]
        kind_rows.append([LEAF_TITLES[kind], len(having), sum(tree["buffers"] for tree in having),
                          sum(tree["leaf_kinds"][kind] for tree in having)])
    lines.append("By leaf kind (a tree with several kinds counts under each):")
    lines.append("")
    lines += render(["Leaf kind", "Trees", "Buffers", "Leaves of kind"], kind_rows)
    mixes = defaultdict(lambda: [0, 0])
    for tree in trees:
        mix = " + ".join(LEAF_TITLES[kind] for kind in LEAF_KINDS if kind in tree["leaf_kinds"]) or "none"
        mixes[mix][0] += 1
        mixes[mix][1] += tree["buffers"]
    rows = [[mix, entry[0], entry[1]] for mix, entry in sorted(mixes.items(), key=lambda item: -item[1][1])]
    lines += render(["Leaf kinds of the tree", "Trees", "Buffers"], rows)

    # layers
    all_layers = sorted({layer for counter in layers.values() for layer in counter},
                        key=lambda layer: int(re.sub(r"\D", "", layer) or 0))
    totals = {group: sum(counter.values()) for group, counter in layers.items()}
    rows = []
    for layer in all_layers:
        rows.append([layer] + [value for group in ("repair", "signal", "clock")
                               for value in (um(layers[group][layer] / units_of_layout),
                                             share(layers[group][layer], totals[group]))])
    rows.append(["All"] + [value for group in ("repair", "signal", "clock")
                           for value in (um(totals[group] / units_of_layout), "100.0")])
    lines += paragraph("Routed length by layer, for the nets of the repair trees, all other signal nets and "
                       "the clock nets:")
    lines += render(["Layer", "Repair um", "%", "Other signal um", "%", "Clock um", "%"], rows)
    centre = sum(totals.values()) / units_of_layout
    patch = sum(length for layer, length in patches.items() if layer != "count") / units_of_layout
    lines += paragraph(f"Wire centre lines add up to {um(centre)} um. OpenDB's wire length, which the flow "
                       f"reports, also counts the {patches['count']} patch rectangles as their long side less "
                       f"the short side ({um(patch)} um), which gives {um(centre + patch)} um.")
    cuts = sorted({cut for counter in vias.values() for cut in counter}, key=lambda cut: int(cut[1:]))
    rows = [[cut] + [vias[group][cut] for group in ("repair", "signal", "clock")] for cut in cuts]
    rows.append(["All"] + [sum(vias[group].values()) for group in ("repair", "signal", "clock")])
    lines += render(["Via layer", "Repair", "Other signal", "Clock"], rows)

    # largest trees
    largest = sorted(trees, key=lambda tree: (-tree["buffers"], tree["root_net"]))[:25]
    rows = []
    for tree in largest:
        kinds = ", ".join(f"{count} {kind}" for kind, count in sorted(tree["leaf_kinds"].items()))
        rows.append([tree["driver"], tree["driver_master"], UNIT_TITLES[tree["unit"]], kinds,
                     tree["buffers"], tree["leaves"], um(tree["span_um"]), um(tree["longest_um"]),
                     um(tree["routed_um"])])
    lines.append("The 25 trees with the most buffers:")
    lines.append("")
    lines += render(["Root driver", "Master", "Unit", "Leaves by kind", "Buffers", "Leaves", "Span um",
                     "Longest um", "Routed um"], rows, left=4)

    # hold buffers
    lines += paragraph("Hold buffers, by the unit and kind of the endpoint that they feed through hold and "
                       "repair buffers:")
    kinds = [kind for kind in HOLD_KINDS if any(found == kind for unit, found in placement)]
    units = sorted({unit for unit, kind in placement}, key=UNIT_ORDER.get)
    rows = [[UNIT_TITLES[unit]] + [placement[(unit, kind)] for kind in kinds] +
            [sum(placement[(unit, kind)] for kind in kinds)] for unit in units]
    rows.append(["All"] + [sum(placement[(unit, kind)] for unit in units) for kind in kinds] +
                [sum(placement.values())])
    lines += render(["Endpoint unit"] + kinds + ["Hold buffers"], rows)
    lines += paragraph(f"{mixed} hold buffers feed endpoints of more than one unit or kind and are counted "
                       f"with the most frequent.")
    rows = [[label, sum(count for size, count in chains.items() if bin_label(size, CHAIN_BINS, True) == label),
             sum(size * count for size, count in chains.items() if bin_label(size, CHAIN_BINS, True) == label)]
            for limit, label in CHAIN_BINS]
    lines.append("Hold buffer chains (buffers in a row behind one driver):")
    lines.append("")
    lines += render(["Chain", "Chains", "Buffers"], rows)
    return lines


def inverter_lines(result, by_class):
    lines = heading("4. Inverters next to registers")
    lines += paragraph("Counted are INV* cells whose input is a register's QN, those that drive a register's D, "
                       "and those that do both. An inverter that drives D pins of several units is counted with "
                       "the unit of most of them.")
    rows = []
    for key in sorted(result, key=UNIT_ORDER.get):
        counts = result[key]
        rows.append([UNIT_TITLES[key], counts["from_qn"], counts["to_d"], counts["qn_to_d"], counts["d_pins"]])
    rows.append(["All"] + [sum(result[key][field] for key in result)
                           for field in ("from_qn", "to_d", "qn_to_d", "d_pins")])
    lines += render(["Unit", "From QN", "To D", "QN to D", "D pins fed"], rows)
    titles = dict(CLASSES)
    rows = [[titles[key], counts["inverters"], counts["from_qn"], counts["to_d"], counts["qn_to_d"]]
            for key, counts in sorted(by_class.items(), key=lambda item: [k for k, _ in CLASSES].index(item[0]))]
    lines += render(["Class", "Inverters", "From QN", "To D", "QN to D"], rows)
    return lines


def register_lines(words):
    lines = heading("5. Registers by unit")
    lines += paragraph("Words are register names without the last index and the synthesis suffix. Generate "
                       "indices are shown as [*] here, and every word is listed in the appendix.")
    rows = [[UNIT_TITLES[key], len(words[key]), sum(words[key].values())]
            for key in sorted(words, key=UNIT_ORDER.get)]
    rows.append(["All", sum(row[1] for row in rows), sum(row[2] for row in rows)])
    lines += render(["Unit", "Words", "Bits"], rows)
    for key in sorted(words, key=UNIT_ORDER.get):
        families = defaultdict(lambda: [0, 0])
        for word, bits in words[key].items():
            families[family(word)][0] += 1
            families[family(word)][1] += bits
        lines.append(f"{UNIT_TITLES[key]}:")
        lines.append("")
        lines += render(["Word", "Words", "Bits"], [[name, entry[0], entry[1]]
                                                     for name, entry in sorted(families.items())])
    return lines


def appendix_lines(words):
    lines = heading("Appendix: register words")
    for key in sorted(words, key=UNIT_ORDER.get):
        lines.append(f"{UNIT_TITLES[key]}:")
        lines.append("")
        lines += render(["Word", "Bits"], [[word, bits] for word, bits in sorted(words[key].items(),
                                                                               key=lambda item: natural(item[0]))])
    return lines


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# Main

def run(arguments):
    library = Library()
    for path in arguments.lef:
        progress(f"reading LEF {path}")
        read_lef(path, library)
    progress(f"{len(library.macros)} macros, {len(library.vias)} vias")

    progress(f"reading netlist {arguments.netlist}")
    netlist = read_netlist(arguments.netlist, library)
    progress(f"{len(netlist.instances)} instances, {len(netlist.drivers)} driven nets")

    progress(f"reading DEF {arguments.def_path}")
    layout = read_def(arguments.def_path, library)
    progress(f"{len(layout.components)} components, {len(layout.nets)} nets, {len(layout.wire)} routed")

    progress(f"reading power {arguments.power}")
    power = read_power(arguments.power)

    design = Design(library, netlist, layout, power)
    design.check_views()
    own = len(design.cell_class)
    registers = sum(1 for cell_class in design.cell_class.values() if cell_class == "register")
    progress(f"{own} own cells, {registers} registers")

    progress("assigning units")
    design.assign_units()

    progress("summing power")
    power_figures = power_section(design)
    units = unit_section(design)
    progress("tracing repair and hold buffers")
    trees, layers, vias = repair_section(design)
    hold = hold_section(design)
    inverters, inverters_by_class = inverter_section(design)
    words = register_section(design)
    logic_cells = sum(1 for cell_class in design.cell_class.values() if cell_class in ("logic", "other"))

    # text report
    lines = ["Iguana-SCA top: own cells, power and repair buffers", ""]
    lines.append(f"DEF      {arguments.def_path}")
    lines.append(f"Netlist  {arguments.netlist}")
    lines.append(f"Power    {arguments.power}")
    lines.append("")
    lines += paragraph("Own cells are the cells of sca_top other than the SRAMs, the tiles and the fill, tap "
                       "and decap cells. Power is in mW at the TT corner under the bench workload.")
    lines += power_lines(power_figures)
    lines += unit_lines(units, design.notes, logic_cells)
    lines += repair_lines(trees, layers, vias, layout.patches, hold, layout.units)
    lines += inverter_lines(inverters, inverters_by_class)
    lines += register_lines(words)
    lines += appendix_lines(words)
    directory = os.path.dirname(arguments.out)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")

    # same figures as JSON
    placement, mixed, chains = hold
    figures = {
        "inputs": {"def": arguments.def_path, "netlist": arguments.netlist, "power": arguments.power,
                   "lef": arguments.lef},
        "power": power_figures,
        "units": units,
        "unit_titles": UNIT_TITLES,
        "unit_notes": dict(design.notes),
        "repair_trees": trees,
        "routed_um_by_layer": {group: {layer: length / layout.units for layer, length in sorted(counter.items())}
                               for group, counter in layers.items()},
        "vias_by_layer": {group: dict(sorted(counter.items())) for group, counter in vias.items()},
        "patch_rectangles": layout.patches["count"],
        "patch_um": sum(length for layer, length in layout.patches.items() if layer != "count") / layout.units,
        "hold": {"by_endpoint": [{"unit": unit, "kind": kind, "buffers": count}
                                 for (unit, kind), count in sorted(placement.items())],
                 "mixed": mixed, "chains": {str(size): count for size, count in sorted(chains.items())}},
        "inverters": {"by_unit": {key: dict(counts) for key, counts in inverters.items()},
                      "by_class": {key: dict(counts) for key, counts in inverters_by_class.items()}},
        "register_words": {key: dict(sorted(counter.items(), key=lambda item: natural(item[0])))
                           for key, counter in words.items()},
    }
    json_path = os.path.splitext(arguments.out)[0] + ".json"
    with open(json_path, "w") as handle:
        json.dump(figures, handle, indent=1, sort_keys=False)
        handle.write("\n")
    progress(f"wrote {arguments.out} and {json_path}")


def main():
    parser = argparse.ArgumentParser(description="Own cells, power and repair buffers of the routed top")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist")
    parser.add_argument("--power", required=True, help="per-instance power list (TSV)")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--out", required=True, help="text report; the JSON is written beside it")
    arguments = parser.parse_args()
    start = time.time()
    try:
        run(arguments)
    except (AnalysisError, OSError) as error:
        print(f"analysis: error: {error}", file=sys.stderr, flush=True)
        return 1
    progress(f"finished in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
