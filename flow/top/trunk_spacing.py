#!/usr/bin/env python3
# Clock trunk spacing

import argparse
import math
import os
import re
import sys
import time
from collections import defaultdict

# Coordinates are kept in half database units, so that half of any wire's
# width stays an integer.
SCALE = 2

ORIENTS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}
TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"#]+')
DEF_SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "FILLS",
                "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "SCANCHAINS", "PINPROPERTIES", "COMPONENTMASKSHIFT"}
DEF_HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "DIEAREA", "ROW", "TRACKS",
              "GCELLGRID", "HISTORY"}
START = time.monotonic()


def note(text):
    print(f"trunk spacing: {text} ({time.monotonic() - START:.1f} s)", flush=True)


def fail(text):
    raise SystemExit(f"trunk spacing: FAIL {text}")


def turn(rect, orient):
    a, b, c, d = ORIENTS[orient]
    x1, y1, x2, y2 = rect
    xs = (a * x1 + b * y1, a * x2 + b * y2)
    ys = (c * x1 + d * y1, c * x2 + d * y2)
    return min(xs), min(ys), max(xs), max(ys)


def box(x1, y1, x2, y2):
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def slabs(points):
    """Rectangles that tile a rectilinear polygon."""
    edges = list(zip(points, points[1:] + points[:1]))
    if any(x0 != x1 and y0 != y1 for (x0, y0), (x1, y1) in edges):
        fail(f"a polygon at {points[0]} has a slanted edge")
    rects = []
    levels = sorted({y for _, y in points})
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(x0 for (x0, y0), (x1, y1) in edges if x0 == x1 and min(y0, y1) < middle < max(y0, y1))
        rects += [(crossings[k], low, crossings[k + 1], high) for k in range(0, len(crossings) - 1, 2)]
    return rects


def gap(first, second):
    dx = max(0, first[0] - second[2], second[0] - first[2])
    dy = max(0, first[1] - second[3], second[1] - first[3])
    return dx, dy


def gap_centre(first, second):
    centre = []
    for low, high in ((0, 2), (1, 3)):
        if first[high] < second[low]:
            centre.append((first[high] + second[low]) / 2)
        elif second[high] < first[low]:
            centre.append((second[high] + first[low]) / 2)
        else:
            centre.append((max(first[low], second[low]) + min(first[high], second[high])) / 2)
    return centre


class Technology:
    def __init__(self, units, layers):
        self.units = units
        self.layers = layers
        self.measure = "EUCLIDEAN"
        self.routing = []
        self.width = {}
        self.vias = {}
        self.macros = {}

    def scaled(self, text):
        value = float(text) * self.units * SCALE
        if abs(value - round(value)) > 1e-6:
            fail(f"{text} um is off the DEF's grid")
        return round(value)

    def read_lef(self, path):
        if not os.path.isfile(path):
            fail(f"no LEF {path}")
        with open(path) as handle:
            tokens = [t for t in TOKEN.findall(handle.read()) if not t.startswith("#")]

        # Find the end of a statement, or of a block closed by END name
        def past(index, name=None):
            if name is None:
                return tokens.index(";", index) + 1
            while not (tokens[index] == "END" and tokens[index + 1] == name):
                index += 1
            return index + 2

        # Read shapes from LAYER, RECT, POLYGON and VIA statements
        def shapes(index, stop, every_layer=False):
            found = []
            layer = None
            while index < stop and tokens[index] != "END":
                word = tokens[index]
                end = past(index)
                words = tokens[index + 1:end - 1]
                if words[:1] == ["MASK"]:
                    words = words[2:]
                if word == "LAYER":
                    layer = words[0]
                elif word == "RECT":
                    found.append((layer, box(*(self.scaled(n) for n in words[-4:]))))
                elif word == "POLYGON" and (layer in self.layers or every_layer):
                    points = [(self.scaled(words[k]), self.scaled(words[k + 1])) for k in range(0, len(words), 2)]
                    found += [(layer, rect) for rect in slabs(points)]
                elif word == "VIA":
                    x, y = self.scaled(words[0]), self.scaled(words[1])
                    if self.vias.get(words[2]) is None:
                        fail(f"{path}: via {words[2]} is not defined in fixed form")
                    found += [(via_layer, (a + x, b + y, c + x, d + y))
                              for via_layer, a, b, c, d in self.vias[words[2]]]
                elif word in ("PATH", "ITERATE") and layer in self.layers:
                    fail(f"{path}: {word} on {layer} is not read")
                index = end
            return found, index + 1

        i = 0
        while i < len(tokens):
            word = tokens[i]
            if word == "END" and tokens[i + 1] == "LIBRARY":
                break
            if word == "UNITS":
                i = past(i, "UNITS")
            elif word == "CLEARANCEMEASURE":
                self.measure = tokens[i + 1]
                i = past(i)
            elif word == "LAYER":
                name = tokens[i + 1]
                end = past(i + 2, name)
                statements = {}
                start = i + 2
                while start < end - 2:
                    stop = past(start) if ";" in tokens[start:end] else end
                    statements.setdefault(tokens[start], tokens[start + 1:stop - 1])
                    start = stop
                if statements.get("TYPE") == ["ROUTING"] and name not in self.routing:
                    self.routing.append(name)
                    self.width[name] = self.scaled(statements["WIDTH"][0])
                    if name in self.layers and "WIREEXTENSION" in statements:
                        fail(f"{path}: WIREEXTENSION on {name} is not read")
                i = end
            elif word == "VIA":
                name = tokens[i + 1]
                end = past(i + 2, name)
                if "VIARULE" in tokens[i:end]:
                    self.vias[name] = None
                else:
                    found, _ = shapes(i + 2 + (tokens[i + 2] in ("DEFAULT", "Default")), end - 2, True)
                    self.vias[name] = [(layer,) + rect for layer, rect in found]
                i = end
            elif word in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                i = past(i + 2, tokens[i + 1])
            elif word in ("SPACING", "PROPERTYDEFINITIONS"):
                i = past(i + 1, word)
            elif word == "MACRO":
                name = tokens[i + 1]
                macro = {"size": (0, 0), "origin": (0, 0), "shapes": []}
                i += 2
                while not (tokens[i] == "END" and tokens[i + 1] == name):
                    word = tokens[i]
                    if word == "SIZE":
                        macro["size"] = (self.scaled(tokens[i + 1]), self.scaled(tokens[i + 3]))
                        i = past(i)
                    elif word == "ORIGIN":
                        macro["origin"] = (self.scaled(tokens[i + 1]), self.scaled(tokens[i + 2]))
                        i = past(i)
                    elif word == "PIN":
                        pin = tokens[i + 1]
                        i += 2
                        while not (tokens[i] == "END" and tokens[i + 1] == pin):
                            if tokens[i] == "PORT":
                                found, i = shapes(i + 1, len(tokens))
                                macro["shapes"] += [(layer, rect, pin) for layer, rect in found if layer in self.layers]
                            else:
                                i = past(i)
                        i += 2
                    elif word == "OBS":
                        found, i = shapes(i + 1, len(tokens))
                        macro["shapes"] += [(layer, rect, None) for layer, rect in found if layer in self.layers]
                    elif word == "DENSITY":
                        i = tokens.index("END", i) + 1
                    else:
                        i = past(i)
                self.macros[name] = macro
                i += 2
            else:
                i = past(i)


def def_statements(path):
    """Each statement of a DEF, with the section it stands in."""
    section = None
    statement = []
    closing = False
    ended = False
    with open(path) as handle:
        for line in handle:
            words = TOKEN.findall(line) if '"' in line or "#" in line else line.replace(";", " ; ").split()
            for word in words:
                if word.startswith("#"):
                    break
                if closing:
                    if word != (section or "DESIGN"):
                        fail(f"END {word} inside {section}")
                    ended = section is None
                    section = None
                    closing = False
                elif word == ";":
                    if section is None and len(statement) == 2 and statement[0] in DEF_SECTIONS:
                        section = statement[0]
                    elif statement:
                        yield section, statement
                    statement = []
                elif not statement and word == "END":
                    closing = True
                elif not statement and section is None and word == "PROPERTYDEFINITIONS":
                    section = word
                else:
                    statement.append(word)
    if statement or section or not ended:
        fail(f"{path} ends before END DESIGN")


class Design:
    def __init__(self, technology, trunk_pattern, port_nets):
        self.technology = technology
        self.layers = technology.layers
        self.pattern = re.compile(trunk_pattern)
        self.port_nets = port_nets
        self.vias = {}
        self.via_routing = {}
        self.rules = {}
        self.instances = []
        self.wildcard = {}
        self.pin_nets = {}
        self.net_rules = {}
        self.trunk = set()
        self.named = set()
        self.shapes = []
        self.drops = defaultdict(list)
        self.blockages = 0
        self.nets = 0

    def add(self, layer, rect, owner, kind, taper=False):
        if layer in self.layers:
            self.shapes.append((layer, rect, owner, kind, taper))

    def define_via(self, name, shapes):
        routing = [layer for layer in self.technology.routing if any(s[0] == layer for s in shapes)]
        self.vias[name] = [s for s in shapes if s[0] in self.layers]
        self.via_routing[name] = routing

    def place_via(self, name, x, y, owner, kind, orient="N", taper=False):
        if name not in self.vias:
            fail(f"{owner}: via {name} is defined neither in the DEF nor in fixed form in the LEF")
        for layer, a, b, c, d in self.vias[name]:
            if orient != "N":
                a, b, c, d = turn((a, b, c, d), orient)
            self.shapes.append((layer, (a + x, b + y, c + x, d + y), owner, kind, taper))

    def read(self, path):
        for name, shapes in self.technology.vias.items():
            if shapes is not None:
                self.define_via(name, shapes)
        readers = {"VIAS": self.read_via, "NONDEFAULTRULES": self.read_rule, "COMPONENTS": self.read_component,
                   "PINS": self.read_pin, "BLOCKAGES": self.read_blockage, "SPECIALNETS": self.read_special_net,
                   "NETS": self.read_net, "FILLS": self.read_fill}
        for section, words in def_statements(path):
            if section is None:
                if words[0] not in DEF_HEADER:
                    fail(f"DEF statement {' '.join(words[:4])} is not read")
            elif section in readers:
                if words[0] != "-":
                    fail(f"{section} statement {' '.join(words[:4])} is not read")
                readers[section](words)
        for net in self.port_nets:
            if net not in self.named:
                fail(f"the DEF has no net {net}")

    def point(self, words, i):
        return int(words[i + 1]) * SCALE, int(words[i + 2]) * SCALE

    def points(self, words, i):
        found = []
        while i < len(words) and words[i] == "(":
            found.append(self.point(words, i))
            i += 4
        return found, i

    def skip_mask(self, words, i):
        while i < len(words) - 1 and words[i:i + 2] == ["+", "MASK"]:
            i += 3
        return i

    def read_via(self, words):
        name = words[1]
        shapes = []
        params = {}
        i = 2
        while i < len(words):
            if words[i] != "+":
                fail(f"via {name}: {words[i]} is not read")
            key = words[i + 1]
            if key in ("RECT", "POLYGON"):
                layer = words[i + 2]
                found, i = self.points(words, self.skip_mask(words, i + 3))
                rects = slabs(found) if key == "POLYGON" else [box(*found[0], *found[1])]
                shapes += [(layer,) + rect for rect in rects]
            else:
                end = i + 2
                while end < len(words) and words[end] != "+":
                    end += 1
                params[key] = words[i + 2:end]
                i = end
        if params:
            for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
                if key not in params:
                    fail(f"via {name} has a VIARULE without {key}")
            cut_width, cut_height = (int(w) * SCALE for w in params["CUTSIZE"])
            space_x, space_y = (int(w) * SCALE for w in params["CUTSPACING"])
            rows, columns = (int(w) for w in params.get("ROWCOL", ["1", "1"]))
            half_x = (columns * cut_width + (columns - 1) * space_x) // 2
            half_y = (rows * cut_height + (rows - 1) * space_y) // 2
            origin_x, origin_y = (int(w) * SCALE for w in params.get("ORIGIN", ["0", "0"]))
            enclosure = [int(w) * SCALE for w in params["ENCLOSURE"]]
            offset = [int(w) * SCALE for w in params.get("OFFSET", ["0"] * 4)]
            bottom, _, top = params["LAYERS"]
            for layer, k in ((bottom, 0), (top, 2)):
                x = origin_x + offset[k]
                y = origin_y + offset[k + 1]
                shapes.append((layer, x - half_x - enclosure[k], y - half_y - enclosure[k + 1],
                               x + half_x + enclosure[k], y + half_y + enclosure[k + 1]))
        self.define_via(name, shapes)

    def read_rule(self, words):
        rule = {}
        i = 2
        while i < len(words):
            if words[i:i + 2] == ["+", "LAYER"]:
                settings = rule.setdefault(words[i + 2], {})
                i += 3
                while i < len(words) and words[i] != "+":
                    settings[words[i]] = int(words[i + 1]) * SCALE
                    i += 2
            else:
                i += 1
        self.rules[words[1]] = rule

    def read_component(self, words):
        master = self.technology.macros.get(words[2])
        if master is None:
            fail(f"component {words[1]}: no LEF defines {words[2]}")
        if not master["shapes"]:
            return
        for i in range(3, len(words)):
            if words[i - 1] == "+" and words[i] in ("PLACED", "FIXED", "COVER"):
                x, y = self.point(words, i + 1)
                self.instances.append((words[1], words[2], x, y, words[i + 5]))
                return
        fail(f"component {words[1]} has shapes on the checked layers and no place")

    def read_pin(self, words):
        net = words[words.index("NET") + 1] if "NET" in words else words[1]
        pending = []
        i = 2
        while i < len(words):
            if words[i] != "+":
                fail(f"pin {words[1]}: {words[i]} is not read")
            key = words[i + 1]
            i += 2
            if key in ("LAYER", "POLYGON"):
                layer = words[i]
                i += 1
                while words[i] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    i += 2
                found, i = self.points(words, i)
                rects = slabs(found) if key == "POLYGON" else [box(*found[0], *found[1])]
                pending += [(layer, rect) for rect in rects]
            elif key == "VIA":
                name = words[i]
                i = i + 3 if words[i + 1] == "MASK" else i + 1
                if name not in self.vias:
                    fail(f"pin {words[1]}: via {name} is defined neither in the DEF nor in fixed form in the LEF")
                x, y = self.point(words, i)
                pending += [(layer, (a + x, b + y, c + x, d + y)) for layer, a, b, c, d in self.vias[name]]
                i += 4
            elif key in ("PLACED", "FIXED", "COVER"):
                x, y = self.point(words, i)
                for layer, rect in pending:
                    a, b, c, d = turn(rect, words[i + 4])
                    self.add(layer, (a + x, b + y, c + x, d + y), net, "I/O pin")
                pending = []
                i += 5
            else:
                while i < len(words) and words[i] != "+":
                    i += 1
        if any(layer in self.layers for layer, _ in pending):
            fail(f"pin {words[1]} has shapes on the checked layers and no place")

    def read_blockage(self, words):
        if words[1] == "LAYER" and words[2] in self.layers:
            self.blockages += 1

    def read_fill(self, words):
        i = self.skip_mask(words, 3)
        if words[1] == "LAYER":
            while i < len(words):
                if words[i] == "+":
                    i += 2
                    continue
                found, end = self.points(words, i + 1)
                if words[i] == "RECT":
                    rects = [box(*found[0], *found[1])]
                elif words[i] == "POLYGON":
                    rects = slabs(found)
                else:
                    fail(f"fill {' '.join(words[:6])} is not read")
                for rect in rects:
                    self.add(words[2], rect, "fill", "fill")
                i = end
        elif words[1] == "VIA":
            while i < len(words) and words[i] == "+":
                i += 2
            for x, y in self.points(words, i)[0]:
                self.place_via(words[2], x, y, "fill", "fill")
        else:
            fail(f"fill {' '.join(words[:6])} is not read")

    def connections(self, words, net):
        i = 2
        while i < len(words) and words[i] == "(":
            if words[i + 1] == "*":
                self.wildcard[words[i + 2]] = net
            elif words[i + 1] != "PIN":
                self.pin_nets[(words[i + 1], words[i + 2])] = net
            i = words.index(")", i) + 1
        return i

    def read_special_net(self, words):
        net = words[1]
        self.named.add(net)
        i = self.connections(words, net)
        while i < len(words):
            if words[i] != "+":
                fail(f"special net {net}: {words[i]} is not read")
            key = words[i + 1]
            i += 2
            if key == "SHIELD":
                i = self.special_wiring(words, i + 1, net)
            elif key in ("ROUTED", "FIXED", "COVER"):
                i = self.special_wiring(words, i, net)
            elif key in ("RECT", "POLYGON"):
                layer = words[i]
                found, i = self.points(words, self.skip_mask(words, i + 1))
                for rect in slabs(found) if key == "POLYGON" else [box(*found[0], *found[1])]:
                    self.add(layer, rect, net, "special wire")
            elif key == "VIA":
                name = words[i]
                i = self.skip_mask(words, i + 1)
                orient = "N"
                if words[i] in ORIENTS:
                    orient = words[i]
                    i += 1
                found, i = self.points(words, i)
                for x, y in found:
                    self.place_via(name, x, y, net, "special via", orient)
            elif key in ("SHAPE", "VOLTAGE", "SOURCE", "FIXEDBUMP", "ORIGINAL", "USE", "PATTERN", "ESTCAP",
                         "WEIGHT", "PROPERTY"):
                while i < len(words) and words[i] != "+":
                    i += 1
            else:
                fail(f"special net {net}: + {key} is not read")

    def special_wiring(self, words, i, net):
        """Paths of a special net, up to the next + keyword.

        Special wires end flush at their points unless a point gives an
        extension, as OpenDB reads and writes them.
        """
        layer = None
        last = None
        while i < len(words):
            word = words[i]
            if word == "NEW" or layer is None:
                if word == "NEW":
                    i += 1
                layer = words[i]
                width = int(words[i + 1]) * SCALE
                last = None
                i += 2
            elif word == "+":
                if words[i + 1] == "STYLE":
                    fail(f"special net {net} has a wire of STYLE {words[i + 2]}, which is not read")
                if words[i + 1] not in ("SHAPE", "MASK"):
                    return i
                i += 3
            elif word == "MASK":
                i += 2
            elif word == "(":
                x = last[0] if words[i + 1] == "*" else int(words[i + 1]) * SCALE
                y = last[1] if words[i + 2] == "*" else int(words[i + 2]) * SCALE
                extension = 0
                if words[i + 3] != ")":
                    extension = int(words[i + 3]) * SCALE
                    i += 1
                if last is not None:
                    self.segment(layer, last, (x, y), width, last_extension, extension, net, "special wire")
                last = (x, y)
                last_extension = extension
                i += 4
            elif word in self.vias:
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if words[i + 1:i + 2] == ["DO"]:
                    columns, rows = int(words[i + 2]), int(words[i + 4])
                    step_x, step_y = int(words[i + 6]) * SCALE, int(words[i + 7]) * SCALE
                    i += 7
                for column in range(columns):
                    for row in range(rows):
                        self.place_via(word, last[0] + column * step_x, last[1] + row * step_y, net, "special via")
                touched = self.via_routing[word]
                layer = touched[-1] if layer == touched[0] else touched[0]
                i += 1
            else:
                fail(f"special net {net}: {word} is not read")
        return i

    def segment(self, layer, start, end, width, start_extension, end_extension, net, kind, taper=False):
        if layer not in self.layers:
            return
        if end < start:
            start, end = end, start
            start_extension, end_extension = end_extension, start_extension
        (x0, y0), (x1, y1) = start, end
        half = width // 2
        if y0 == y1:
            rect = (x0 - start_extension, y0 - half, x1 + end_extension, y0 + half)
        elif x0 == x1:
            rect = (x0 - half, y0 - start_extension, x0 + half, y1 + end_extension)
        else:
            fail(f"{net} has a slanted wire on {layer} at ({x0 / SCALE}, {y0 / SCALE})")
        self.shapes.append((layer, rect, net, kind, taper))

    def read_net(self, words):
        net = words[1]
        self.named.add(net)
        self.nets += 1
        if self.nets % 10000 == 0:
            note(f"{self.nets} nets read")
        if self.pattern.search(net):
            self.trunk.add(net)
        i = self.connections(words, net)
        rule = None
        if "NONDEFAULTRULE" in words:
            rule = words[words.index("NONDEFAULTRULE") + 1]
            if rule not in self.rules:
                fail(f"net {net} has the rule {rule}, which the DEF does not define")
            self.net_rules[net] = rule
        while i < len(words):
            if words[i] != "+":
                fail(f"net {net}: {words[i]} is not read")
            key = words[i + 1]
            i += 2
            if key == "NONDEFAULTRULE":
                i += 1
            elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                i = self.regular_wiring(words, i, net, rule)
            elif key in ("SHIELDNET", "USE", "SOURCE", "FIXEDBUMP", "FREQUENCY", "ORIGINAL", "PATTERN", "ESTCAP",
                         "WEIGHT", "XTALK", "PROPERTY"):
                while i < len(words) and words[i] != "+":
                    i += 1
            else:
                fail(f"net {net}: + {key} is not read")

    def regular_wiring(self, words, i, net, rule):
        """Paths of a net, up to the next + keyword.

        Wires run on past their points by half their width, or by the rule's
        WIREEXT, unless a point gives an extension.
        """
        layers = self.layers
        vias = self.vias
        layer = None
        taper = None
        last = None
        while i < len(words):
            word = words[i]
            if word == "(":
                x = last[0] if words[i + 1] == "*" else int(words[i + 1]) * SCALE
                y = last[1] if words[i + 2] == "*" else int(words[i + 2]) * SCALE
                extension = None
                if words[i + 3] != ")":
                    extension = int(words[i + 3]) * SCALE
                    i += 1
                if last is not None and layer in layers:
                    width, half = self.wire_width(layer, rule, taper, net)
                    self.segment(layer, last, (x, y), width, half if last_extension is None else last_extension,
                                 half if extension is None else extension, net, "wire", taper is not None)
                last = (x, y)
                last_extension = extension
                i += 4
            elif word == "NEW" or layer is None:
                if word == "NEW":
                    i += 1
                layer = words[i]
                taper = None
                last = None
                i += 1
                while words[i] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                    if words[i] == "STYLE":
                        fail(f"net {net} has a wire of STYLE {words[i + 1]}, which is not read")
                    if words[i] == "TAPER":
                        taper = ""
                        i += 1
                    else:
                        taper = words[i + 1] if words[i] == "TAPERRULE" else taper
                        i += 2
            elif word in vias:
                orient = "N"
                if i + 1 < len(words) and words[i + 1] in ORIENTS:
                    orient = words[i + 1]
                    i += 1
                touched = self.via_routing[word]
                if layer not in touched:
                    fail(f"net {net}: via {word} does not touch {layer}")
                if vias[word]:
                    self.place_via(word, last[0], last[1], net, "via", orient, taper is not None)
                    if touched[0] not in layers:
                        self.drops[net].append(last)
                layer = touched[-1] if layer == touched[0] else touched[0]
                i += 1
            elif word == "RECT":
                if layer in layers:
                    dx1, dy1, dx2, dy2 = (int(w) * SCALE for w in words[i + 2:i + 6])
                    self.shapes.append((layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2),
                                        net, "patch", taper is not None))
                i += 7
            elif word == "VIRTUAL":
                last = self.point(words, i + 1)
                last_extension = None
                i += 5
            elif word == "MASK":
                i += 2
            elif word == "+":
                return i
            else:
                fail(f"net {net}: {word} is not read")
        return i

    def wire_width(self, layer, rule, taper, net):
        """Width and end extension of a wire, both in half units."""
        chosen = rule if taper is None else taper
        if chosen and chosen not in self.rules:
            fail(f"net {net} takes the rule {chosen}, which the DEF does not define")
        settings = self.rules[chosen].get(layer, {}) if chosen else {}
        width = settings.get("WIDTH", self.technology.width[layer])
        return width, settings.get("WIREEXT", width // 2)

    def place_macros(self):
        for name, master, x, y, orient in self.instances:
            macro = self.technology.macros[master]
            ox, oy = macro["origin"]
            outline = turn((0, 0) + macro["size"], orient)
            for layer, rect, pin in macro["shapes"]:
                a, b, c, d = turn((rect[0] + ox, rect[1] + oy, rect[2] + ox, rect[3] + oy), orient)
                placed = (a - outline[0] + x, b - outline[1] + y, c - outline[0] + x, d - outline[1] + y)
                if pin is None:
                    self.add(layer, placed, f"{name} ({master})", "macro obstruction")
                else:
                    owner = self.pin_nets.get((name, pin), self.wildcard.get(pin, f"{name}/{pin}"))
                    self.add(layer, placed, owner, "macro pin")


def main():
    parser = argparse.ArgumentParser(
        description="Check the clock trunk's own spacing rule, which sign-off does not measure, in a routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True,
                        help="the technology LEF first, then the LEFs of every master the DEF places")
    parser.add_argument("--nets", required=True, help="regular expression of the trunk nets")
    parser.add_argument("--rule", required=True, help="the trunk's non-default rule")
    parser.add_argument("--spacing", type=float, required=True, help="the rule's spacing, um")
    parser.add_argument("--layers", required=True, help="the rule's layers, such as M6-M7 or M6,M7")
    parser.add_argument("--port-nets", default="", help="nets from the ports to the trunk, measured and listed apart")
    parser.add_argument("--pin-reach", type=float, default=1.0,
                        help="reach of a pin way around each drop of the trunk below its layers, um")
    parser.add_argument("--bucket", type=float, default=2.0, help="side of the search grid's buckets, um")
    parser.add_argument("--out", required=True, help="file for the report")
    args = parser.parse_args()
    if os.path.exists(args.out):
        os.remove(args.out)

    # Read the DEF's units and the technology's layers
    if not os.path.isfile(args.def_file):
        fail(f"no DEF {args.def_file}")
    with open(args.def_file) as handle:
        units = next((int(line.split()[3]) for line in handle if line.startswith("UNITS DISTANCE MICRONS")), None)
    if units is None:
        fail(f"{args.def_file} gives no UNITS")
    technology = Technology(units, set())
    technology.read_lef(args.lef[0])
    if technology.measure not in ("EUCLIDEAN", "MAXXY"):
        fail(f"CLEARANCEMEASURE {technology.measure} is not read")
    if "-" in args.layers:
        low, high = args.layers.split("-")
        if low not in technology.routing or high not in technology.routing:
            fail(f"{args.layers} are not routing layers of {args.lef[0]}")
        layers = technology.routing[technology.routing.index(low):technology.routing.index(high) + 1]
    else:
        layers = args.layers.split(",")
    for layer in layers:
        if layer not in technology.routing:
            fail(f"{layer} is no routing layer of {args.lef[0]}")

    # Read the masters' shapes on the rule's layers, then the design
    technology = Technology(units, set(layers))
    for path in args.lef:
        technology.read_lef(path)
    note(f"read {len(args.lef)} LEFs: {len(technology.routing)} routing layers, {len(technology.vias)} vias, "
         f"{len(technology.macros)} masters")
    design = Design(technology, args.nets, [net for net in args.port_nets.split(",") if net])
    design.read(args.def_file)
    design.place_macros()
    note(f"read {args.def_file}: {design.nets} nets, {len(design.shapes)} shapes on {', '.join(layers)}")

    # Check the trunk's nets against the rule
    faults = []
    spacing = round(args.spacing * units * SCALE)
    rule = design.rules.get(args.rule)
    if rule is None:
        fail(f"the DEF has no rule {args.rule}")
    for layer in layers:
        asked = rule.get(layer, {}).get("SPACING")
        if asked != spacing:
            faults.append(f"the DEF's {args.rule} asks {asked and asked / SCALE / units} um on {layer}, "
                          f"not {args.spacing}")
    trunk = sorted(design.trunk)
    if not trunk:
        fail(f"no net matches {args.nets}")
    for net in trunk:
        if design.net_rules.get(net) != args.rule:
            faults.append(f"{net} has the rule {design.net_rules.get(net)}, not {args.rule}")
    for net, name in sorted(design.net_rules.items()):
        if name == args.rule and net not in design.trunk:
            faults.append(f"{net} has the rule {args.rule} but does not match {args.nets}")

    # Sort the trunk's shapes
    # A shape the router drew TAPER took the layer's own rule. Near a drop
    # below the rule's layers that is the way into a pin, which the rule
    # leaves to the router; anywhere else the rule holds for it.
    reach = args.pin_reach * units * SCALE
    measured = design.trunk | set(design.port_nets)
    own = []
    for layer, rect, owner, kind, taper in design.shapes:
        if owner not in measured:
            continue
        if owner in design.port_nets:
            group = "port net"
        elif not taper:
            group = "rule"
        elif any(max(gap(rect, (x, y, x, y))) <= reach for x, y in design.drops[owner]):
            group = "pin way"
        else:
            group = "taper"
        own.append((layer, rect, owner, kind, group))
    for net in trunk:
        if not any(shape[2] == net for shape in own):
            faults.append(f"{net} has no shape on {', '.join(layers)}")
    note(f"{len(own)} shapes of {len(measured)} measured nets, {len(design.shapes) - len(own)} other shapes")

    # Put every shape into the grid
    bucket = round(args.bucket * units * SCALE)
    grid = defaultdict(list)
    for index, (layer, rect, _, _, _) in enumerate(design.shapes):
        for bx in range(rect[0] // bucket, rect[2] // bucket + 1):
            for by in range(rect[1] // bucket, rect[3] // bucket + 1):
                grid[(layer, bx, by)].append(index)
    note(f"{len(grid)} buckets of {args.bucket} um")

    # Find each measured shape's nearest other shape, and all within the spacing
    # The search widens fourfold until the nearest shape found lies inside it.
    euclidean = technology.measure == "EUCLIDEAN"
    extent = max((max(abs(c) for c in shape[1]) for shape in design.shapes), default=0) * 2
    limit = spacing * spacing
    nearest = {}
    near = []
    for layer, rect, owner, kind, group in own:
        radius = spacing
        best = None
        while True:
            seen = set()
            for bx in range((rect[0] - radius) // bucket, (rect[2] + radius) // bucket + 1):
                for by in range((rect[1] - radius) // bucket, (rect[3] + radius) // bucket + 1):
                    for index in grid.get((layer, bx, by), ()):
                        other = design.shapes[index]
                        if index in seen or other[2] == owner:
                            continue
                        seen.add(index)
                        dx, dy = gap(rect, other[1])
                        value = dx * dx + dy * dy if euclidean else max(dx, dy) ** 2
                        if best is None or (value, index) < best:
                            best = (value, index)
                        if radius == spacing and value < limit:
                            near.append((value, layer, rect, owner, kind, group, index))
            if (best is not None and best[0] <= radius * radius) or radius > extent:
                break
            radius *= 4
        key = (owner, layer, group)
        if best and (nearest.get(key) is None or best[0] < nearest[key][0]):
            nearest[key] = (best[0], rect, best[1])
        else:
            nearest.setdefault(key, None)
    note(f"{len(near)} pairs of shapes within {args.spacing} um")

    # Write the report
    scale = SCALE * units
    counts = defaultdict(int)
    for layer, _, owner, _, group in own:
        counts[(owner, layer, group)] += 1

    def um(rect):
        return "(" + " ".join(f"{c / scale:.4f}" for c in rect) + ")"

    def pair(value, rect, index):
        other = design.shapes[index]
        x, y = gap_centre(rect, other[1])
        return (f"{math.sqrt(value) / scale:.4f} um to {other[2]} ({other[3]}) at ({x / scale:.4f}, {y / scale:.4f}), "
                f"shapes {um(rect)} and {um(other[1])}")

    lines = [f"Trunk spacing in {args.def_file}: rule {args.rule}, {args.spacing} um on {', '.join(layers)}, "
             f"{technology.measure.lower()} measure",
             f"{len(trunk)} trunk nets match {args.nets}. Port nets measured apart: "
             f"{', '.join(design.port_nets) or 'none'}.",
             f"{len(design.shapes) - len(own)} other shapes on {', '.join(layers)}: wires, vias and patches of nets, "
             f"special wires and vias, I/O pins, macro pins and obstructions, fill."]
    lines.append(f"Routing blockages on {', '.join(layers)}, left out as no metal: {design.blockages}.")
    lines += ["", f"Groups: rule, the trunk's shapes drawn under the rule; pin way, TAPER shapes within "
                  f"{args.pin_reach} um of a drop below {layers[0]}, left to the router; taper, TAPER shapes "
                  f"elsewhere, held to the rule; port net, not on the rule.",
              "", f"{'net':36} {'layer':5} {'group':8} {'shapes':>6} {'nearest um':>10}  other, kind, at (um)"]
    for key in sorted(nearest, key=lambda k: (k[0] in design.port_nets, k)):
        owner, layer, group = key
        found = nearest[key]
        if found:
            other = design.shapes[found[2]]
            x, y = gap_centre(found[1], other[1])
            text = f"{math.sqrt(found[0]) / scale:10.4f}  {other[2]}, {other[3]}, ({x / scale:.4f}, {y / scale:.4f})"
        else:
            text = f"{'none':>10}"
        lines.append(f"{owner:36} {layer:5} {group:8} {counts[key]:6d} {text}")
    for net in design.port_nets:
        if not any(key[0] == net for key in nearest):
            lines.append(f"{net:36} {'-':5} {'port net':8} {0:6d} {'-':>10}  no shape on {', '.join(layers)}")
    headings = {"rule": "Violations of the rule",
                "taper": "Violations of the rule at tapers away from pins",
                "pin way": f"Pin ways nearer than {args.spacing} um (TAPER within {args.pin_reach} um of a drop "
                           f"below {layers[0]}, left to the router)",
                "port net": f"Port net shapes nearer than {args.spacing} um (not on the rule)"}
    violations = 0
    for group, heading in headings.items():
        found = sorted((p for p in near if p[5] == group), key=lambda p: (p[3], p[1], p[0], p[2], p[6]))
        lines += ["", f"{heading}: {len(found)}"]
        failing = group in ("rule", "taper")
        for value, layer, rect, owner, kind, _, index in found:
            lines.append(f"{'FAIL ' if failing else ''}{owner} {kind} on {layer}: {pair(value, rect, index)}")
        violations += len(found) if failing else 0
    lines.append("")
    lines += [f"FAIL {fault}" for fault in faults]
    lines.append(f"trunk spacing: {len(trunk)} nets, {sum(1 for s in own if s[4] != 'port net')} trunk shapes, "
                 f"{violations} violations, {len(faults)} faults")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    sys.exit(1 if violations or faults else 0)


if __name__ == "__main__":
    main()
