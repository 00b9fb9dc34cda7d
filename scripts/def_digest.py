#!/usr/bin/env python3
"""Digest of a DEF by section and layer"""

import argparse
import fnmatch
import hashlib
import re
import sys
from collections import defaultdict

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING_STATUS = {"COVER", "FIXED", "ROUTED", "NOSHIELD", "SHIELD"}
SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "FILLS")


class DefError(Exception):
    pass


def say(text):
    print(f"def_digest: {text}", flush=True)


# Technology LEF

def read_tech_lef(path):
    """Layers in LEF order with their type, and the layers of each fixed via."""
    try:
        text = open(path, errors="replace").read()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")
    text = re.sub(r"#[^\n]*", "", text)
    layers = {}
    vias = {}
    block = None
    name = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if block is None:
            if words[0] == "LAYER" and len(words) == 2:
                block, name = "layer", words[1]
                layers[name] = {"index": len(layers), "type": None}
            elif words[0] == "VIA" and len(words) >= 2:
                block, name = "via", words[1]
                vias[name] = []
            elif words[0] in ("VIARULE", "SITE", "MACRO", "SPACING", "PROPERTYDEFINITIONS", "NONDEFAULTRULE"):
                block, name = "other", words[1] if len(words) > 1 else words[0]
            continue
        if words[0] == "END" and (len(words) == 1 or words[1] == name):
            if len(words) == 1 and block != "other":
                continue
            block, name = None, None
            continue
        if block == "layer" and words[0] == "TYPE":
            layers[name]["type"] = words[1].rstrip(";")
        elif block == "layer" and words[0] == "WIDTH" and words[-1] == ";" and len(words) == 3 and "width" not in layers[name]:
            layers[name]["width"] = float(words[1])
        elif block == "layer" and words[0] == "WIREEXTENSION":
            layers[name]["extension"] = float(words[1])
        elif block == "via" and words[0] == "LAYER":
            vias[name].append(words[1].rstrip(";"))
    if not layers:
        raise DefError(f"no layers in {path}")
    return layers, vias


class Technology:
    """Layer order and via layers, from the technology LEF and the DEF's own vias."""

    def __init__(self, lef_path):
        self.layers, lef_vias = read_tech_lef(lef_path)
        self.vias = {}
        for name, names in lef_vias.items():
            self.add_via(name, names, f"LEF {name}")

    def add_via(self, name, names, signature):
        for layer in names:
            if layer not in self.layers:
                raise DefError(f"via {name} names the unknown layer {layer}")
        cuts = [layer for layer in names if self.layers[layer]["type"] == "CUT"]
        metals = sorted({layer for layer in names if self.layers[layer]["type"] == "ROUTING"},
                        key=lambda layer: self.layers[layer]["index"])
        if len(set(cuts)) != 1 or len(metals) != 2:
            raise DefError(f"via {name} does not join two metals through one cut: {names}")
        self.vias[name] = {"cut": cuts[0], "bottom": metals[0], "top": metals[1], "signature": signature}

    def via(self, name):
        if name not in self.vias:
            raise DefError(f"undefined via {name}")
        return self.vias[name]

    def other_end(self, name, layer):
        via = self.via(name)
        if layer == via["bottom"]:
            return via["top"]
        if layer == via["top"]:
            return via["bottom"]
        raise DefError(f"via {name} does not touch the wire's layer {layer}")


# Token stream of one statement

class Tokens:
    def __init__(self, words, where):
        self.words = words
        self.at = 0
        self.where = where

    def peek(self, ahead=0):
        index = self.at + ahead
        return self.words[index] if index < len(self.words) else None

    def take(self):
        if self.at >= len(self.words):
            raise DefError(f"{self.where}: statement ends early")
        word = self.words[self.at]
        self.at += 1
        return word

    def expect(self, word):
        got = self.take()
        if got != word:
            raise DefError(f"{self.where}: expected '{word}', found '{got}'")

    def number(self):
        word = self.take()
        try:
            return int(word)
        except ValueError:
            raise DefError(f"{self.where}: expected a number, found '{word}'")

    def done(self):
        return self.at >= len(self.words)

    def fail(self, what=None):
        context = " ".join(self.words[max(0, self.at - 4):self.at + 4])
        raise DefError(f"{self.where}: unparsed {what or 'word'} '{self.peek()}' in: ... {context} ...")


def point(tokens, previous):
    """A point ( x y [ext] ), with * taken from the previous point."""
    tokens.expect("(")
    values = []
    while tokens.peek() != ")":
        values.append(tokens.take())
    tokens.expect(")")
    if len(values) not in (2, 3):
        tokens.fail("point")
    x, y = values[0], values[1]
    if x == "*" or y == "*":
        if previous is None:
            raise DefError(f"{tokens.where}: '*' in a first point")
    try:
        x = previous[0] if x == "*" else int(x)
        y = previous[1] if y == "*" else int(y)
        ext = int(values[2]) if len(values) == 3 else None
    except ValueError:
        raise DefError(f"{tokens.where}: bad point {values}")
    return x, y, ext


def plain_point(tokens):
    tokens.expect("(")
    x = tokens.number()
    y = tokens.number()
    tokens.expect(")")
    return x, y


# Wiring
# Each shape is a tuple that starts with its kind and its layer (the cut layer for a via):
# ("wire", layer, net, width or rule, x1, y1, ext1, x2, y2, ext2, shape, mask),
# ("rect", layer, net, x1, y1, x2, y2, shape, mask), ("via", cut, net, name, signature, x, y, orient, shape, mask).

def segment(layer, net, width, start, end, shape, mask):
    first, second = sorted([start, end], key=lambda p: (p[0], p[1]))
    return ("wire", layer, net, width, first[0], first[1], first[2], second[0], second[1], second[2], shape, mask)


def via_shape(technology, net, name, x, y, orient, shape, mask):
    via = technology.via(name)
    return ("via", via["cut"], net, name, via["signature"], x, y, orient, shape, mask)


def regular_wiring(tokens, technology, net, rule, shapes):
    """One regular wiring statement after its status, up to the next '+' or the end."""
    while True:
        layer = tokens.take()
        if layer not in technology.layers:
            raise DefError(f"{tokens.where}: unknown layer '{layer}'")
        width = rule
        if tokens.peek() == "TAPER":
            tokens.take()
            width = "default"
        elif tokens.peek() == "TAPERRULE":
            tokens.take()
            width = tokens.take()
        style = None
        if tokens.peek() == "STYLE":
            tokens.take()
            style = tokens.number()
        shape = f"style{style}" if style is not None else ""
        previous = point(tokens, None)
        mask = ""
        while True:
            word = tokens.peek()
            if word is None or word in ("+", "NEW", ";"):
                break
            if word == "MASK":
                tokens.take()
                mask = tokens.take()
                continue
            if word == "(":
                current = point(tokens, previous)
                shapes.append(segment(layer, net, width, previous, current, shape, mask))
                previous = current
            elif word == "RECT":
                tokens.take()
                tokens.expect("(")
                dx1, dy1, dx2, dy2 = (tokens.number() for _ in range(4))
                tokens.expect(")")
                x, y = previous[0], previous[1]
                shapes.append(("rect", layer, net, x + dx1, y + dy1, x + dx2, y + dy2, shape, mask))
            elif word == "VIRTUAL":
                tokens.take()
                x, y = plain_point(tokens)
                previous = (x, y, None)
            elif word in technology.vias:
                tokens.take()
                orient = tokens.take() if tokens.peek() in ORIENTS else "N"
                shapes.append(via_shape(technology, net, word, previous[0], previous[1], orient, shape, mask))
                layer = technology.other_end(word, layer)
                previous = (previous[0], previous[1], None)
            else:
                tokens.fail("routing point")
            mask = ""
        if tokens.peek() == "NEW":
            tokens.take()
            continue
        return


def special_wiring(tokens, technology, net, shapes):
    """One special wiring statement after its status, up to the next '+' that ends it, or the end."""
    shape = ""
    mask = ""
    while tokens.peek() == "+" and tokens.peek(1) in ("SHAPE", "MASK"):
        tokens.take()
        if tokens.take() == "SHAPE":
            shape = tokens.take()
        else:
            mask = tokens.take()
    if tokens.peek() == "+" and tokens.peek(1) in ("RECT", "POLYGON", "VIA"):
        tokens.take()
        kind = tokens.take()
        if kind == "RECT":
            layer = tokens.take()
            a, b = plain_point(tokens), plain_point(tokens)
            shapes.append(("rect", layer, net, min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]), shape, mask))
        elif kind == "POLYGON":
            layer = tokens.take()
            corners = []
            while tokens.peek() == "(":
                corners.append(plain_point(tokens))
            shapes.append(("polygon", layer, net, tuple(corners), shape, mask))
        else:
            name = tokens.take()
            orient = tokens.take() if tokens.peek() in ORIENTS else "N"
            while tokens.peek() == "(":
                x, y = plain_point(tokens)
                shapes.append(via_shape(technology, net, name, x, y, orient, shape, mask))
        return
    while True:
        layer = tokens.take()
        if layer not in technology.layers:
            raise DefError(f"{tokens.where}: unknown layer '{layer}'")
        width = tokens.number()
        path_shape, path_mask, style = shape, mask, None
        while tokens.peek() == "+" and tokens.peek(1) in ("SHAPE", "STYLE", "MASK"):
            tokens.take()
            option = tokens.take()
            if option == "SHAPE":
                path_shape = tokens.take()
            elif option == "STYLE":
                style = tokens.number()
            else:
                path_mask = tokens.take()
        if style is not None:
            path_shape += f" style{style}"
        previous = point(tokens, None)
        point_mask = ""
        while True:
            word = tokens.peek()
            if word is None or word in ("+", "NEW", ";"):
                break
            if word == "MASK":
                tokens.take()
                point_mask = tokens.take()
                continue
            if word == "(":
                current = point(tokens, previous)
                shapes.append(segment(layer, net, width, previous, current, path_shape, point_mask or path_mask))
                previous = current
            elif word in technology.vias:
                tokens.take()
                orient = tokens.take() if tokens.peek() in ORIENTS else "N"
                x, y = previous[0], previous[1]
                if tokens.peek() == "DO":
                    tokens.take()
                    columns = tokens.number()
                    tokens.expect("BY")
                    rows = tokens.number()
                    tokens.expect("STEP")
                    step_x, step_y = tokens.number(), tokens.number()
                    for column in range(columns):
                        for row in range(rows):
                            shapes.append(via_shape(technology, net, word, x + column * step_x, y + row * step_y,
                                                    orient, path_shape, point_mask or path_mask))
                else:
                    shapes.append(via_shape(technology, net, word, x, y, orient, path_shape, point_mask or path_mask))
                layer = technology.other_end(word, layer)
                previous = (x, y, None)
            else:
                tokens.fail("routing point")
            point_mask = ""
        if tokens.peek() == "NEW":
            tokens.take()
            continue
        return


def connections(tokens):
    pins = []
    while tokens.peek() == "(":
        tokens.take()
        owner = tokens.take()
        pin = tokens.take()
        if tokens.peek() == "+" and tokens.peek(1) == "SYNTHESIZED":
            tokens.take()
            tokens.take()
        tokens.expect(")")
        pins.append((owner, pin))
    return pins


# Net options that a digest records as they stand
NET_OPTIONS = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "XTALK": 1, "PATTERN": 1, "ESTCAP": 1, "VOLTAGE": 1,
               "FREQUENCY": 1, "ORIGINAL": 1, "SHIELDNET": 1, "FIXEDBUMP": 0}


def net_statement(tokens, technology, special):
    """Name, sorted pins, recorded options and shapes of one net."""
    tokens.expect("-")
    name = tokens.take()
    pins = connections(tokens)
    options = []
    rule = "default"
    shapes = []
    while not tokens.done():
        tokens.expect("+")
        word = tokens.take()
        if word in WIRING_STATUS:
            if word == "SHIELD":
                tokens.take()
            if special:
                special_wiring(tokens, technology, name, shapes)
            else:
                regular_wiring(tokens, technology, name, rule, shapes)
        elif word == "NONDEFAULTRULE" and not special:
            rule = tokens.take()
            options.append(f"NONDEFAULTRULE {rule}")
        elif word in NET_OPTIONS:
            options.append(" ".join([word] + [tokens.take() for _ in range(NET_OPTIONS[word])]))
        elif word == "PROPERTY":
            options.append(f"PROPERTY {tokens.take()} {tokens.take()}")
        else:
            tokens.fail("net option")
    return name, sorted(pins), options, shapes


def component_statement(tokens):
    tokens.expect("-")
    name = tokens.take()
    master = tokens.take()
    fields = [name, master]
    while not tokens.done():
        tokens.expect("+")
        word = tokens.take()
        if word in ("PLACED", "FIXED", "COVER"):
            x, y = plain_point(tokens)
            orient = tokens.take()
            if orient not in ORIENTS:
                tokens.fail("orientation")
            fields += [word, str(x), str(y), orient]
        elif word == "UNPLACED":
            fields.append(word)
        elif word in ("SOURCE", "WEIGHT", "EEQMASTER"):
            fields += [word, tokens.take()]
        elif word == "REGION":
            fields += [word, tokens.take()]
        elif word == "HALO":
            words = [tokens.take() for _ in range(4)]
            fields += [word] + words
        elif word == "PROPERTY":
            fields += [word, tokens.take(), tokens.take()]
        else:
            tokens.fail("component option")
    return fields


def pin_statement(tokens):
    tokens.expect("-")
    fields = [tokens.take()]
    while not tokens.done():
        tokens.expect("+")
        word = tokens.take()
        if word in ("NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            fields += [word, tokens.take()]
        elif word in ("SPECIAL", "PORT"):
            fields.append(word)
        elif word == "LAYER":
            fields += [word, tokens.take()]
            while tokens.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                fields += [tokens.take(), tokens.take()]
            fields += [str(value) for value in plain_point(tokens) + plain_point(tokens)]
        elif word == "POLYGON":
            fields += [word, tokens.take()]
            while tokens.peek() == "(":
                fields += [str(value) for value in plain_point(tokens)]
        elif word == "VIA":
            fields += [word, tokens.take()]
            fields += [str(value) for value in plain_point(tokens)]
        elif word in ("PLACED", "FIXED", "COVER"):
            fields += [word] + [str(value) for value in plain_point(tokens)] + [tokens.take()]
        else:
            tokens.fail("pin option")
    return fields


def via_statement(tokens, technology):
    """A via of the VIAS section: its layers and a signature of its shapes or rule."""
    tokens.expect("-")
    name = tokens.take()
    signature = []
    layers = []
    while not tokens.done():
        tokens.expect("+")
        word = tokens.take()
        if word == "VIARULE":
            signature += [word, tokens.take()]
        elif word in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
            signature += [word, tokens.take(), tokens.take()]
        elif word in ("ENCLOSURE", "OFFSET"):
            signature += [word] + [tokens.take() for _ in range(4)]
        elif word == "LAYERS":
            names = [tokens.take() for _ in range(3)]
            layers += names
            signature += [word] + names
        elif word == "PATTERN":
            signature += [word, tokens.take()]
        elif word == "RECT":
            layer = tokens.take()
            if tokens.peek() == "+" and tokens.peek(1) == "MASK":
                tokens.take()
                tokens.take()
                signature += ["MASK", tokens.take()]
            layers.append(layer)
            signature += [word, layer] + [str(value) for value in plain_point(tokens) + plain_point(tokens)]
        elif word == "POLYGON":
            layer = tokens.take()
            layers.append(layer)
            signature.append(word)
            signature.append(layer)
            while tokens.peek() == "(":
                signature += [str(value) for value in plain_point(tokens)]
        else:
            tokens.fail("via option")
    technology.add_via(name, layers, "DEF " + " ".join(signature))
    return name


def fill_statement(tokens, technology, shapes):
    tokens.expect("-")
    kind = tokens.take()
    if kind == "LAYER":
        layer = tokens.take()
        mask = ""
        while tokens.peek() == "+":
            tokens.take()
            option = tokens.take()
            if option == "MASK":
                mask = tokens.take()
            elif option != "OPC":
                tokens.fail("fill option")
        while not tokens.done():
            word = tokens.take()
            if word == "RECT":
                a, b = plain_point(tokens), plain_point(tokens)
                shapes.append(("rect", layer, "FILL", a[0], a[1], b[0], b[1], "FILL", mask))
            elif word == "POLYGON":
                corners = []
                while tokens.peek() == "(":
                    corners.append(plain_point(tokens))
                shapes.append(("polygon", layer, "FILL", tuple(corners), "FILL", mask))
            else:
                tokens.fail("fill shape")
    elif kind == "VIA":
        name = tokens.take()
        while tokens.peek() == "+":
            tokens.take()
            tokens.take()
            if tokens.peek() not in ("(", "+"):
                tokens.take()
        while not tokens.done():
            x, y = plain_point(tokens)
            shapes.append(via_shape(technology, "FILL", name, x, y, "N", "FILL", ""))
    else:
        tokens.fail("fill kind")


# Reading a DEF section by section

def split_sections(path):
    """Lines of the file grouped into the sections that the digest reads."""
    try:
        lines = open(path, errors="strict").read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise DefError(f"cannot read {path}: {error}")
    sections = {}
    current = None
    body = []
    start = 0
    design = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if current is None:
            if words and words[0] in SECTIONS and len(words) >= 2:
                current, body, start = words[0], [], number
            elif words and words[0] == "DESIGN" and len(words) >= 2:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                sections["UNITS"] = int(words[3])
            continue
        if words[:2] == ["END", current]:
            if current in sections:
                raise DefError(f"{path}: section {current} given twice")
            sections[current] = (start, body)
            current = None
            continue
        body.append((number, line))
    if current is not None:
        raise DefError(f"{path}: section {current} has no end")
    if design is None or "END DESIGN" not in (line.strip() for line in lines[-3:]):
        raise DefError(f"{path}: no DESIGN statement or no END DESIGN, the file may be cut")
    return sections


def section_range(lines, name):
    """Index of a section's first line and of its END line in a DEF's lines."""
    start = next((i for i, line in enumerate(lines) if line.split()[:1] == [name]), None)
    if start is None:
        raise DefError(f"no {name} section")
    end = next((i for i in range(start, len(lines)) if lines[i].split()[:2] == ["END", name]), None)
    if end is None:
        raise DefError(f"section {name} has no end")
    return start, end


def read_names(path):
    """Names of a list file, one a line, without blank and comment lines."""
    return [line.strip() for line in open(path).read().splitlines() if line.strip() and not line.startswith("#")]


def statements(path, section, numbered_lines):
    """Statements of one section as (first line, words), each up to its ';'."""
    words = []
    first = None
    for number, line in numbered_lines:
        if "#" in line:
            line = line.split("#", 1)[0]
        for word in line.split():
            if first is None:
                first = number
            if word == ";":
                yield first, words
                words, first = [], None
            elif word.endswith(";") and len(word) > 1 and not word.startswith("("):
                words.append(word[:-1])
                yield first, words
                words, first = [], None
            else:
                words.append(word)
    if words:
        raise DefError(f"{path}: {section} ends inside a statement at line {first}")


class Design:
    """Cells, pins, nets and shapes of one DEF."""

    def __init__(self, path, technology):
        self.path = path
        self.technology = technology
        self.cells = []
        self.pins = []
        self.nets = {}
        self.net_shapes = {}
        self.shapes = []
        self.rules = {}
        sections = split_sections(path)
        for needed in ("UNITS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            if needed not in sections:
                raise DefError(f"{path}: no {needed} section")
        self.units = sections["UNITS"]
        if "VIAS" in sections:
            self.read(sections["VIAS"], "VIAS", lambda tokens: via_statement(tokens, technology))
        if "NONDEFAULTRULES" in sections:
            self.read(sections["NONDEFAULTRULES"], "NONDEFAULTRULES", self.add_rule)
        self.read(sections["COMPONENTS"], "COMPONENTS", lambda tokens: self.cells.append(component_statement(tokens)))
        self.read(sections["PINS"], "PINS", lambda tokens: self.pins.append(pin_statement(tokens)))
        self.read(sections["SPECIALNETS"], "SPECIALNETS", lambda tokens: self.add_net(tokens, True))
        self.read(sections["NETS"], "NETS", lambda tokens: self.add_net(tokens, False))
        if "FILLS" in sections:
            self.read(sections["FILLS"], "FILLS", lambda tokens: fill_statement(tokens, technology, self.shapes))

    def read(self, section, name, handle):
        start, numbered_lines = section
        count = 0
        for first, words in statements(self.path, name, numbered_lines):
            tokens = Tokens(words, f"{self.path}:{first}")
            handle(tokens)
            count += 1
        return count

    def add_net(self, tokens, special):
        name, pins, options, shapes = net_statement(tokens, self.technology, special)
        key = ("special " if special else "") + name
        if key in self.nets:
            raise DefError(f"{tokens.where}: net {name} given twice")
        self.nets[key] = (pins, options)
        self.net_shapes[key] = shapes
        self.shapes += shapes

    def add_rule(self, tokens):
        """Width of each layer under a non-default rule."""
        tokens.expect("-")
        name = tokens.take()
        widths = {}
        while not tokens.done():
            tokens.expect("+")
            word = tokens.take()
            if word == "LAYER":
                layer = tokens.take()
                while tokens.peek() in ("WIDTH", "SPACING", "DIAGWIDTH", "WIREEXT"):
                    option = tokens.take()
                    value = tokens.number()
                    if option == "WIDTH":
                        widths[layer] = value
                    elif option == "WIREEXT":
                        raise DefError(f"{tokens.where}: rule {name} sets a wire extension, which is not handled")
            elif word in ("HARDSPACING",):
                continue
            elif word in ("VIA", "VIARULE", "MINCUTS", "PROPERTY"):
                tokens.take()
                if word in ("MINCUTS", "PROPERTY"):
                    tokens.take()
            else:
                tokens.fail("rule option")
        self.rules[name] = widths

    def width(self, layer, rule):
        """Wire width on a layer under a rule, in database units."""
        if rule != "default" and layer in self.rules.get(rule, {}):
            return self.rules[rule][layer]
        if rule != "default" and rule not in self.rules:
            raise DefError(f"{self.path}: unknown rule {rule}")
        if "width" not in self.technology.layers[layer]:
            raise DefError(f"no width of layer {layer} in the LEF")
        return round(self.technology.layers[layer]["width"] * self.units)


def sha(lines):
    digest = hashlib.sha256()
    for line in sorted(lines):
        digest.update(line.encode())
        digest.update(b"\n")
    return digest.hexdigest()


def digest(design):
    """Items of the digest as {item: (count, sha)}."""
    items = {}
    cells = [" ".join(fields) for fields in design.cells]
    items["cells"] = (len(cells), sha(cells))
    pins = [" ".join(fields) for fields in design.pins]
    items["pins"] = (len(pins), sha(pins))
    nets = [f"{name} | {' '.join(options)} | {' '.join(f'{o}/{p}' for o, p in pins)}"
            for name, (pins, options) in design.nets.items()]
    items["connections"] = (len(nets), sha(nets))
    by_item = defaultdict(list)
    for shape in design.shapes:
        kind = "via" if shape[0] == "via" else "layer"
        by_item[f"{kind} {shape[1]}"].append(repr(shape))
    for item, lines in by_item.items():
        items[item] = (len(lines), sha(lines))
    return items


def item_order(technology):
    def key(item):
        words = item.split()
        if len(words) == 2 and words[1] in technology.layers:
            return (1, technology.layers[words[1]]["index"], words[0])
        return (0, ["cells", "pins", "connections"].index(item) if item in ("cells", "pins", "connections") else 9, item)
    return key


def read_digest(path):
    items = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise DefError(f"cannot read digest {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) < 3 or not words[-2].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", words[-1]):
            raise DefError(f"{path}:{number}: unparsed digest line '{line}'")
        items[" ".join(words[:-2])] = (int(words[-2]), words[-1])
    if "cells" not in items or "connections" not in items:
        raise DefError(f"{path}: digest has no cells or connections item")
    return items


def compare(expected, found, allowed):
    """Items that differ, each as a sentence, except those matching an allowed pattern."""
    differences = []
    for item in sorted(set(expected) | set(found)):
        if any(fnmatch.fnmatchcase(item, pattern) for pattern in allowed):
            continue
        if item not in found:
            differences.append(f"item {item} is missing (the digest has {expected[item][0]})")
        elif item not in expected:
            differences.append(f"item {item} is new ({found[item][0]}, none in the digest)")
        elif expected[item] != found[item]:
            count_then, _ = expected[item]
            count_now, _ = found[item]
            if count_then == count_now:
                differences.append(f"item {item} differs ({count_now}, as many as in the digest)")
            else:
                differences.append(f"item {item} differs ({count_now} against {count_then})")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True, help="technology LEF, for the layers and vias")
    parser.add_argument("--out", help="write the digest here")
    parser.add_argument("--check", metavar="DIGEST", help="compare with a committed digest")
    parser.add_argument("--allow", action="append", default=[],
                        help="item that may differ in --check, as a pattern such as 'layer M[1-4]'")
    parser.add_argument("--command", help="command to name in the digest's first line")
    args = parser.parse_args()

    try:
        technology = Technology(args.lef)
        say(f"reading {args.def_file}")
        design = Design(args.def_file, technology)
        items = digest(design)
    except DefError as error:
        say(f"FAIL {error}")
        return 1
    order = sorted(items, key=item_order(technology))
    say(f"{len(design.cells)} cells, {len(design.nets)} nets, {len(design.shapes)} shapes in {len(items) - 3} layer and via items")

    if args.out:
        command = args.command or f"scripts/def_digest.py {args.def_file}"
        with open(args.out, "w") as out:
            out.write(f"# Generated by {command}; do not edit\n")
            for item in order:
                out.write(f"{item} {items[item][0]} {items[item][1]}\n")
        say(f"wrote {args.out}")

    if args.check:
        try:
            expected = read_digest(args.check)
        except DefError as error:
            say(f"FAIL {error}")
            return 1
        differences = compare(expected, items, args.allow)
        allowed = [item for item in order if any(fnmatch.fnmatchcase(item, p) for p in args.allow)]
        if allowed:
            say(f"left out of the comparison: {', '.join(allowed)}")
        if differences:
            for difference in differences:
                print(f"start refused: {difference}", flush=True)
            say(f"FAIL {len(differences)} items differ from {args.check}")
            return 1
        say(f"PASS {len(expected) - len([i for i in expected if i in allowed])} items equal {args.check}")
    if not args.out and not args.check:
        for item in order:
            print(f"{item} {items[item][0]} {items[item][1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
