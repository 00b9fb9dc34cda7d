#!/usr/bin/env python3
"""Reach of the spare cells"""

import argparse
import math
import os
import re
import sys
import time
from collections import Counter, defaultdict

from count_cells import read_used_spares
from so_common import CannotRun, read_lefs

# Kind of a spare by its master, and the cells of one group by kind
SPARE_KINDS = {
    "INVx2_ASAP7_75t_R": "inv",
    "NAND2x1_ASAP7_75t_R": "nand2",
    "NOR2x1_ASAP7_75t_R": "nor2",
    "AND2x2_ASAP7_75t_R": "and2",
    "OR2x2_ASAP7_75t_R": "or2",
    "XOR2x1_ASAP7_75t_R": "xor2",
    "AO22x1_ASAP7_75t_R": "ao22",
    "BUFx4_ASAP7_75t_L": "buf",
    "HB4xp67_ASAP7_75t_R": "hold",
    "SDFHx1_ASAP7_75t_R": "flop",
    "TIELOx1_ASAP7_75t_R": "tie",
}
GROUP = Counter(inv=2, nand2=2, nor2=2, and2=1, or2=1, xor2=1, ao22=1, buf=1, hold=1, flop=2, tie=1)
GATE_KINDS = ("inv", "nand2", "nor2", "and2", "or2", "xor2", "ao22", "buf", "hold")

SPARE_NAME = re.compile(r"^spare_(\d{2})_(inv[01]|nand[01]|nor[01]|and|or|xor|ao22|buf|hold|flop[01]|tie)$")
FLOP = re.compile(r"^(SDFH|DFF|ASYNC)")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SIDEWAYS = ("E", "W", "FE", "FW")

CLOCK_COLOURS = {"clk": 0x2060e0, "mgmt_clk": 0xe08000}
OTHER_COLOURS = (0x20a040, 0x9040c0, 0x008080)


def say(text):
    print(f"spare_reach: {text}", flush=True)


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}


def read_def(path):
    """Components, pins and net connections of a DEF, without its routing."""
    if not os.path.isfile(path):
        raise CannotRun(f"there is no DEF {path}")
    layout = Layout()
    declared = {}
    section = None
    statement = []
    net = None
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, start=1):
            stripped = line.strip()

            # Header and section starts
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] == "DESIGN" and len(words) > 1:
                    layout.design = words[1]
                elif words[0] == "UNITS" and len(words) > 3:
                    layout.units = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    if len(values) != 4:
                        raise CannotRun(f"{path}:{number}: unparsed DIEAREA")
                    layout.die = values
                elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) > 1:
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if stripped.startswith("END ") and stripped.split()[1] == section:
                if statement:
                    raise CannotRun(f"{path}:{number}: {section} ends inside a statement")
                section = None
                net = None
                continue

            # Nets: connections up to the first option, then skip the routing
            if section == "NETS":
                if stripped.startswith("- "):
                    words = stripped.split(None, 2)
                    net = unescape(words[1])
                    if net in layout.nets:
                        raise CannotRun(f"{path}:{number}: net {net} is listed twice")
                    layout.nets[net] = []
                    rest = words[2] if len(words) > 2 else ""
                elif net is None:
                    continue
                else:
                    rest = stripped
                ends = [at for at in (rest.find("+"), rest.find(";")) if at >= 0]
                cut = min(ends) if ends else len(rest)
                layout.nets[net].extend((unescape(inst), unescape(pin)) for inst, pin in PAIR.findall(rest[:cut]))
                if ends:
                    net = None
                continue

            # Components and pins, one statement to each semicolon
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            words = text.split()
            if len(words) < 3 or words[0] != "-":
                raise CannotRun(f"{path}:{number}: unparsed {section} statement {text[:80]}")
            name = unescape(words[1])
            if section == "COMPONENTS":
                placement = PLACEMENT.search(text)
                if not placement:
                    raise CannotRun(f"{path}:{number}: component {name} is not placed")
                _, x, y, orient = placement.groups()
                layout.components[name] = (words[2], int(x), int(y), orient)
            else:
                found = re.search(r"\+\s*NET\s+(\S+)", text)
                direction = re.search(r"\+\s*DIRECTION\s+(\S+)", text)
                layout.pins[name] = (unescape(found.group(1)) if found else None,
                                     direction.group(1).lower() if direction else "")

    # Each section whole
    if section is not None:
        raise CannotRun(f"{path} ends inside its {section} section")
    if layout.design is None or layout.units is None or layout.die is None:
        raise CannotRun(f"{path} lacks its DESIGN, UNITS or DIEAREA line")
    for name, found in (("COMPONENTS", layout.components), ("PINS", layout.pins), ("NETS", layout.nets)):
        if name not in declared:
            raise CannotRun(f"{path} has no {name} section")
        if len(found) != declared[name]:
            raise CannotRun(f"{path} declares {declared[name]} {name.lower()} and lists {len(found)}")
    return layout


class Clocks:
    """Clock port of each clock pin, back through the tree's buffers, inverters and gates."""

    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.pin_net = {}
        for net, pairs in layout.nets.items():
            for pair in pairs:
                self.pin_net[pair] = net
        self.port_of = {}

    def driver(self, net):
        for inst, pin in self.layout.nets[net]:
            if inst == "PIN":
                if self.layout.pins.get(pin, (None, ""))[1] == "input":
                    return inst, pin
            elif self.masters[self.layout.components[inst][0]].pins.get(pin) == "output":
                return inst, pin
        return None

    def step(self, net):
        """The net one stage nearer the port, the port itself, or the reason that the trace stops."""
        source = self.driver(net)
        if source is None:
            return "fault", f"net {net} has no driver"
        cell, pin = source
        if cell == "PIN":
            return "port", pin
        master = self.layout.components[cell][0]
        if CLOCK_GATE.match(master):
            entry = "CLK"
        elif CLOCK_BUFFER.match(master):
            inputs = [name for name, direction in self.masters[master].pins.items() if direction == "input"]
            entry = inputs[0] if len(inputs) == 1 else None
        else:
            entry = None
        if entry is None:
            return "fault", f"net {net} is driven by {cell} ({master}), which is no clock buffer, inverter or gate"
        if (cell, entry) not in self.pin_net:
            return "fault", f"{cell}/{entry} is on no net"
        return "net", self.pin_net[(cell, entry)]

    def trace(self, inst):
        """Clock port of a flop, or raises ValueError with the reason."""
        net = self.pin_net.get((inst, "CLK"))
        if net is None:
            raise ValueError(f"{inst}/CLK is on no net")
        walked = []
        while True:
            if net in self.port_of:
                result = self.port_of[net]
                break
            if net in walked:
                result = ValueError(f"the clock path through net {net} is a loop")
                break
            walked.append(net)
            kind, value = self.step(net)
            if kind == "net":
                net = value
                continue
            result = value if kind == "port" else ValueError(value)
            break
        for net in walked:
            self.port_of[net] = result
        if isinstance(result, ValueError):
            raise result
        return result


def centres(layout, masters):
    """Centre of every component in um."""
    found = {}
    for name, (master, x, y, orient) in layout.components.items():
        cell = masters.get(master)
        if cell is None or cell.width is None:
            raise CannotRun(f"master {master} of {name} is in no LEF file given")
        width, height = (cell.height, cell.width) if orient in SIDEWAYS else (cell.width, cell.height)
        found[name] = (x / layout.units + width / 2, y / layout.units + height / 2)
    return found


def farthest(flops, spares):
    """Distance in um from the flop farthest from its nearest spare, and its name."""
    worst, worst_name = -1.0, None
    for name, (x, y) in flops:
        nearest = min((x - sx) * (x - sx) + (y - sy) * (y - sy) for sx, sy in spares)
        if nearest > worst:
            worst, worst_name = nearest, name
    return math.sqrt(worst), worst_name


def ranges(numbers):
    """Group numbers as runs, such as 00-04, 07."""
    runs = []
    for number in sorted(numbers):
        if runs and number == runs[-1][1] + 1:
            runs[-1][1] = number
        else:
            runs.append([number, number])
    return ", ".join(f"{a:02d}" if a == b else f"{a:02d}-{b:02d}" for a, b in runs)


def draw(path, level, layout, masters, flops, groups, group_clock, limit, worst, width):
    """Picture of the level's logic: macros, flops by clock, groups with their numbers and reach."""
    try:
        import klayout.db as db
        import klayout.lay as lay
    except ImportError as error:
        raise CannotRun(f"no klayout module for the picture ({error})")

    units = layout.units

    def outline_of(name):
        master, x, y, orient = layout.components[name]
        width_um, height_um = masters[master].width, masters[master].height
        if orient in SIDEWAYS:
            width_um, height_um = height_um, width_um
        return db.DBox(x / units, y / units, x / units + width_um, y / units + height_um)

    # Frame the flops and groups with their reach, so that the top's strip fills the width
    die = db.DBox(*(value / units for value in layout.die))
    frame = db.DBox()
    for centre, _ in flops.values():
        frame += db.DPoint(*centre)
    for members in groups.values():
        for name in members:
            frame += outline_of(name)
    frame = frame.enlarged(limit, limit) & die if not frame.empty() else die

    picture = db.Layout()
    picture.dbu = 0.001
    cell = picture.create_cell("spare_reach")
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = picture.layer(len(layers) + 1, 0)
        return layers[name]

    # Draw outlines as thin rings, because the view fills every shape
    stroke = int(frame.width() / width * 1.2 / picture.dbu)
    clip = db.Region(frame.to_itype(picture.dbu))

    def outline(polygon):
        shape = db.Region(polygon.to_itype(picture.dbu))
        return (shape - shape.sized(-stroke)) & clip

    # Frame and macros
    cell.shapes(layer("frame")).insert(outline(db.DPolygon(frame)))
    for name, (master, *_) in layout.components.items():
        if masters[master].kind.startswith("BLOCK"):
            cell.shapes(layer("macro")).insert(outline(db.DPolygon(outline_of(name))))

    # Flops by clock
    dot = max(0.4, 2.5 * frame.width() / width)
    clocks = sorted({clock for _, clock in flops.values()}, key=lambda clock: (clock not in CLOCK_COLOURS, clock))
    for centre, clock in flops.values():
        x, y = centre
        cell.shapes(layer(f"flop {clock}")).insert(db.DBox(x - dot / 2, y - dot / 2, x + dot / 2, y + dot / 2))

    # Groups, their reach and their numbers
    writer = db.TextGenerator.default_generator()
    label = frame.width() / 90
    for number, members in sorted(groups.items()):
        box = db.DBox()
        for name in members:
            box += outline_of(name)
        box = box.enlarged(max(0.3, dot / 2), max(0.3, dot / 2))
        centre = box.center()
        cell.shapes(layer("group")).insert(box)
        reach = db.DBox(centre.x - limit, centre.y - limit, centre.x + limit, centre.y + limit)
        cell.shapes(layer("reach")).insert(outline(db.DPolygon.ellipse(reach, 72)))
        text = writer.text(f"{number:02d}", picture.dbu, label)
        cell.shapes(layer("number")).insert(text.moved(int(box.left / picture.dbu), int((box.top + label * 0.3) / picture.dbu)))

    # Ring the farthest flop of all kinds
    if worst:
        x, y = worst
        ring = db.DBox(x - 3 * dot, y - 3 * dot, x + 3 * dot, y + 3 * dot)
        cell.shapes(layer("worst")).insert(outline(db.DPolygon.ellipse(ring, 24)).sized(stroke // 2))

    # Caption under the frame
    caption_size = frame.width() / 70
    by_clock = defaultdict(list)
    for number in groups:
        by_clock[group_clock[number]].append(number)
    counts = Counter(clock for _, clock in flops.values())
    captions = [
        f"{level}: {len(groups)} spare groups (red, numbered), circles of {limit:g} um around each group",
        "synthesized flops: " + ", ".join(f"{clock} {counts[clock]:,} ({colour_name(clock, position)})"
                                          for position, clock in enumerate(clocks)),
        "macros as grey outlines" + (", farthest flop from its nearest spare ringed in black" if worst else ""),
        "groups by the clocks of their flops: " + ("; ".join(f"{clock} {ranges(numbers)}" for clock, numbers in sorted(by_clock.items()))
                                                   if by_clock else "none"),
        f"region ({frame.left:.1f}, {frame.bottom:.1f}) to ({frame.right:.1f}, {frame.top:.1f}) um "
        f"of the die ({die.width():.1f} x {die.height():.1f} um)",
    ]
    for row, caption in enumerate(captions):
        shape = writer.text(caption, picture.dbu, caption_size)
        cell.shapes(layer("caption")).insert(shape.moved(int(frame.left / picture.dbu),
                                                        int((frame.bottom - (1.8 + 1.6 * row) * caption_size) / picture.dbu)))

    # Colours, every layer solid
    view = lay.LayoutView()
    index = view.show_layout(picture, False)
    view.clear_layers()
    styles = {"frame": 0x101010, "macro": 0x808080, "reach": 0x70b070, "group": 0xd01010, "number": 0xa00000,
              "worst": 0x000000, "caption": 0x101010}
    for position, clock in enumerate(clocks):
        styles[f"flop {clock}"] = clock_colour(clock, position)
    for name in ("frame", "macro", "reach") + tuple(f"flop {clock}" for clock in clocks) + ("group", "number", "worst", "caption"):
        if name not in layers:
            continue
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layers[name]
        properties.source_cellview = index
        properties.fill_color = styles[name]
        properties.frame_color = styles[name]
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    extent = cell.dbbox().enlarged(caption_size, caption_size)
    view.zoom_box(extent)
    view.save_image(path, width, int(width * extent.height() / extent.width()))
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CannotRun(f"no picture written to {path}")
    return os.path.getsize(path)


def clock_colour(clock, position):
    return CLOCK_COLOURS.get(clock, OTHER_COLOURS[position % len(OTHER_COLOURS)])


def colour_name(clock, position):
    names = {0x2060e0: "blue", 0xe08000: "orange", 0x20a040: "green", 0x9040c0: "violet", 0x008080: "teal"}
    return names[clock_colour(clock, position)]


def measure(args, misses, over):
    """Read the level, trace its clocks, and measure the reach of each kind. Returns the report's lines."""
    level = args.name
    started = time.monotonic()
    used = read_used_spares(args.used_spares) if args.used_spares else set()
    say(f"{level}: reading {len(args.lef)} LEF files")
    masters = read_lefs(args.lef)
    say(f"{level}: reading {args.def_path}")
    layout = read_def(args.def_path)
    place = centres(layout, masters)
    say(f"{level}: {len(layout.components):,} components, {len(layout.pins):,} pins, {len(layout.nets):,} nets "
        f"read in {time.monotonic() - started:.1f} s")

    # Flops and spares by name and master
    synthesized = []
    spares = defaultdict(list)
    left_out = defaultdict(list)
    groups = defaultdict(list)
    faults = []
    for name, (master, *_) in layout.components.items():
        if name.startswith("spare_"):
            kind = SPARE_KINDS.get(master)
            match = SPARE_NAME.match(name)
            if kind is None:
                faults.append(f"spare {name} has master {master}, which is no kind of spare")
            elif match is None:
                faults.append(f"spare {name} does not name its group as spare_<two digits>_<cell>")
            else:
                (left_out if name in used else spares)[kind].append(name)
                groups[int(match.group(1))].append(name)
        elif FLOP.match(master):
            synthesized.append(name)
    for fault in faults:
        misses.append(fault)
        say(f"MISS {fault}")

    # Used spares stay in their groups but serve no reach
    found = {name for names in left_out.values() for name in names}
    if used - found:
        raise CannotRun(f"{len(used - found)} used spares of {args.used_spares} are no spare of the layout, "
                        f"such as {sorted(used - found)[0]}")
    if used:
        say(f"{level}: leaving out {len(used)} used spares of {args.used_spares}: "
            + ", ".join(f"{len(left_out[kind])} {kind}" for kind in SPARE_KINDS.values() if left_out[kind]))

    # Clock of every flop
    say(f"{level}: tracing the clocks of {len(synthesized):,} synthesized and {len(spares['flop'])} spare flops")
    tracer = Clocks(layout, masters)
    clock_of = {}
    untraced = []
    for name in synthesized + spares["flop"] + left_out["flop"]:
        try:
            clock_of[name] = tracer.trace(name)
        except ValueError as error:
            untraced.append(f"{name}: {error}")
    if untraced:
        for line in untraced[:5]:
            say(f"no clock port for {line}")
        misses.append(f"{len(untraced)} flops have no clock traced to a port, such as {untraced[0]}")
        say(f"MISS {misses[-1]}")
    flop_clocks = Counter(clock_of[name] for name in synthesized if name in clock_of)
    say(f"{level}: synthesized flops by clock: " + ", ".join(f"{clock} {count:,}" for clock, count in sorted(flop_clocks.items())))
    if not synthesized:
        raise CannotRun(f"{args.def_path} holds no synthesized flop")

    # Groups whole, numbered without a gap
    group_clock = {}
    incomplete = []
    for number in range(min(groups, default=0), max(groups, default=-1) + 1):
        members = groups.get(number, [])
        kinds = Counter(SPARE_KINDS[layout.components[name][0]] for name in members)
        group_clock[number] = "+".join(sorted({clock_of.get(name, "none") for name in members
                                               if SPARE_KINDS[layout.components[name][0]] == "flop"})) or "none"
        if not members:
            incomplete.append(f"group {number:02d} is missing (0 of {sum(GROUP.values())} cells)")
        elif kinds != GROUP:
            lacking = ", ".join(f"{GROUP[kind] - kinds[kind]} {kind}" for kind in GROUP if kinds[kind] < GROUP[kind])
            extra = ", ".join(f"{kinds[kind] - GROUP[kind]} {kind}" for kind in kinds if kinds[kind] > GROUP[kind])
            incomplete.append(f"group {number:02d} has {len(members)} of {sum(GROUP.values())} cells"
                              + (f", lacking {lacking}" if lacking else "") + (f", with {extra} too many" if extra else ""))
    for line in incomplete:
        misses.append(line)
        say(f"MISS {line}")
    by_clock = defaultdict(list)
    for number in groups:
        by_clock[group_clock[number]].append(number)
    say(f"{level}: {len(groups)} spare groups" + "".join(f", {clock} {len(numbers)}" for clock, numbers in sorted(by_clock.items())))

    # Reach of each kind, and of the spare flops by clock; a report alone lists reach beyond the limit apart
    beyond, judged = ("over", over) if args.report_only else ("MISS", misses)
    flop_places = [(name, place[name]) for name in synthesized]
    rows = []
    worst = None
    if not any(spares.values()):
        misses.append(f"{level} holds no spare cell")
        say(f"MISS {misses[-1]}")
    else:
        reaches = [(kind, None, spares[kind], flop_places) for kind in GATE_KINDS]
        spare_clocks = {clock_of[name] for name in spares["flop"] if name in clock_of}
        for clock in sorted(set(flop_clocks) | spare_clocks):
            mine = [name for name in spares["flop"] if clock_of.get(name) == clock]
            reaches.append(("flop", clock, mine, [(name, place[name]) for name in synthesized if clock_of.get(name) == clock]))
        for kind, clock, names, targets in reaches:
            what = f"{kind} ({clock})" if clock else kind
            if not names:
                rows.append((kind, clock or "", 0, None, "", None))
                judged.append(f"no spare {what} for {len(targets):,} flops")
                say(f"{beyond} {judged[-1]}")
                continue
            if not targets:
                rows.append((kind, clock or "", len(names), None, "", None))
                say(f"ok   {what}: {len(names)} placed, no synthesized flop of that clock")
                continue
            distance, flop = farthest(targets, [place[name] for name in names])
            rows.append((kind, clock or "", len(names), distance, flop, place[flop]))
            verdict = "ok  " if distance <= args.limit else beyond
            say(f"{verdict} {what}: {len(names)} placed, farthest flop {flop} at {distance:.2f} um")
            if distance > args.limit:
                judged.append(
                    f"{what}: flop {flop} at ({place[flop][0]:.2f}, {place[flop][1]:.2f}) is {distance:.2f} um "
                    f"from its nearest spare (limit {args.limit:g})")
            if worst is None or distance > worst[0]:
                worst = (distance, place[flop])

    # Report
    lines = [f"Spare reach of {level}", "",
             f"Layout            {args.def_path}",
             f"Limit             {args.limit:g} um from every synthesized flop to its nearest spare of each kind, "
             "and to its nearest spare flop of its own clock" + (", reported and not judged" if args.report_only else ""),
             "Synthesized flops " + ", ".join(f"{count:,} on {clock}" for clock, count in sorted(flop_clocks.items()))
             + (f", {len(untraced)} untraced" if untraced else ""),
             f"Spare groups      {len(groups)}"
             + "".join(f"; {clock}: {len(numbers)} ({ranges(numbers)})" for clock, numbers in sorted(by_clock.items())),
             f"Spare ties        {len(spares['tie'])}",
             "Incomplete groups " + ("; ".join(incomplete) if incomplete else "none"), ""]
    if used:
        lines[-1:-1] = [f"Used spares       {len(used)}, left out (named in {args.used_spares}): " + ", ".join(sorted(used))]
    if rows:
        name_width = max(len("Farthest flop"), *(len(row[4]) for row in rows))
        lines.append(f"{'Kind':<6} {'Clock':<9} {'Placed':>6} {'Reach um':>9}  {'Farthest flop':<{name_width}}  {'At (um)':<18} Verdict")
        for kind, clock, count, distance, flop, at in rows:
            if distance is None:
                lines.append(f"{kind:<6} {clock:<9} {count:>6} {'-':>9}  {'-':<{name_width}}  {'-':<18} " + ("ok" if count else beyond))
                continue
            where = f"({at[0]:.2f}, {at[1]:.2f})"
            lines.append(f"{kind:<6} {clock:<9} {count:>6} {distance:>9.2f}  {flop:<{name_width}}  {where:<18} "
                         + ("ok" if distance <= args.limit else beyond))
        lines.append("")
        lines.append("Reach: the distance between centres from the farthest synthesized flop to its nearest spare of the kind.")

    # Picture
    if args.picture:
        say(f"{level}: drawing {args.picture}")
        flops = {name: (place[name], clock_of.get(name, "untraced")) for name in synthesized}
        size = draw(args.picture, level, layout, masters, flops, groups, group_clock, args.limit, worst and worst[1], args.width)
        if size >= 300 * 1024:
            misses.append(f"the picture {args.picture} has {size:,} bytes, over 300 kB")
            say(f"MISS {misses[-1]}")
        say(f"{level}: wrote {args.picture}, {size // 1024} kB")
    say(f"{level}: measured in {time.monotonic() - started:.1f} s")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Reports how far each synthesized flop of a level lies from its nearest spare cells.")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, memory and partition LEF files")
    parser.add_argument("--name", help="name of the level in the report, by default its design")
    parser.add_argument("--limit", type=float, default=20.0, help="greatest distance in um from a flop to a spare of each kind")
    parser.add_argument("--report", help="text report to write")
    parser.add_argument("--picture", help="PNG picture to write")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("--used-spares", metavar="FILE", help="edit list of a metal change: its spares are left out of the reach")
    parser.add_argument("--report-only", action="store_true",
                        help="report reach beyond the limit without failing; a layout that cannot be read still fails")
    args = parser.parse_args()
    if args.name is None:
        args.name = os.path.basename(os.path.dirname(os.path.abspath(args.def_path)))

    misses, over = [], []
    try:
        lines = measure(args, misses, over)
    except CannotRun as error:
        print(f"spare_reach: FAIL, cannot run: {args.name}: {error}", flush=True)
        return 1
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        say(f"{args.name}: wrote {args.report}")
    print("\n".join(lines), flush=True)
    if misses:
        more = f" and {len(misses) - 1} more" if len(misses) > 1 else ""
        print(f"spare_reach: FAIL {args.name}: {misses[0]}{more}", flush=True)
        return 1
    if args.report_only:
        print(f"spare_reach: REPORTED {args.name}: " + (f"{len(over)} kinds beyond {args.limit:g} um, such as {over[0]}" if over
              else f"every synthesized flop within {args.limit:g} um of a spare of each kind"), flush=True)
        return 0
    print(f"spare_reach: PASS {args.name}: every synthesized flop within {args.limit:g} um of a spare of each kind", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
