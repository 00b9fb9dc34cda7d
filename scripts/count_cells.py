#!/usr/bin/env python3
"""Placed cells by class"""

import argparse
import re
import sys
from collections import Counter, defaultdict

from so_common import CannotRun, read_lefs, read_text, read_verilog

MEMORY = re.compile(r"^(fakeram|fakeregfile)")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
FLOP = re.compile(r"^(SDF|DFF|ASYNC|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK = re.compile(r"^(clk(buf|inv|load)_|clk_pin_delay\d*$)")
PORT = re.compile(r"^(input|output)\d+$")
HOLD = re.compile(r"^hold\d+$")
DESIGN_REPAIR = re.compile(r"^(wire|max_length|max_cap|load_slew|fanout)\d+$")
SETUP_BUFFER = re.compile(r"^(rebuffer|split)\d+$")
SETUP_GATE = re.compile(r"^(remap|clone)\d+$")
EGRESS_PIN = re.compile(r"^eg_")
SPARE = re.compile(r"^spare_\d+_")
LAYOUT_NAMES = (CLOCK, PORT, HOLD, DESIGN_REPAIR, SETUP_BUFFER, SETUP_GATE)

# Rows in the order of the table, and whether they count as placed cells
CLASSES = (
    ("flops", "Synthesized flops", True),
    ("clock_gates", "Clock gates (ICG*)", True),
    ("logic", "Synthesized logic", True),
    ("eco", "Gates of an ECO's new cones", True),
    ("ties", "Tie cells", True),
    ("spares", "Spare cells (spare_*)", True),
    ("ports", "Port buffers (input*, output*)", True),
    ("design", "Repeaters of repair_design", True),
    ("setup_buffers", "Buffers of repair_timing -setup", True),
    ("setup_gates", "Gates restructured by repair_timing -setup", True),
    ("clock", "Clock tree buffers and inverters", True),
    ("hold_memory", "Hold buffers ending at memory inputs", True),
    ("hold_egress", "Hold buffers from partition eg_* pins to eg_* ports", True),
    ("hold_scan", "Hold buffers ending at scan inputs (SI)", True),
    ("hold_other", "Other hold buffers", True),
    ("taps", "Taps and end caps", False),
    ("filler", "Filler cells", False),
    ("decap", "Decap cells", False),
    ("macros", "Macros", False),
)


# Row of the spares that a metal change used, shown only for a layout made by one
USED_SPARES = ("used_spares", "Spares used by a metal change", True)


def say(text):
    print(f"count_cells: {text}", flush=True)


def read_used_spares(path):
    """Spare instances that an edit list or a list of names names, in its first column."""
    used = set()
    for line in read_text(path, "list of used spares").splitlines():
        words = line.split("#", 1)[0].split()
        if words and SPARE.match(words[0]):
            used.add(words[0])
    if not used:
        raise CannotRun(f"{path} names no spare cell")
    return used


def rows(used_spares=None):
    """Rows of the table, with the used spares after the spares where a metal change used some."""
    if not used_spares:
        return CLASSES
    at = [key for key, _, _ in CLASSES].index("spares") + 1
    return CLASSES[:at] + (USED_SPARES,) + CLASSES[at:]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Design name, {instance: master} of placed components, connections of each net and the port of each net."""
    text = read_text(path, "DEF")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^\s*NETS\s+(\d+)\s*;(.*?)^\s*END\s+NETS", text, re.M | re.S)
    if not design or not section or not nets:
        raise CannotRun(f"{path} lacks a DESIGN line, or its COMPONENTS or NETS section")

    # Read the components, all of which must be placed
    components = {}
    unplaced = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if len(words) < 3 or words[0] != "-":
            raise CannotRun(f"{path}: unreadable component statement {' '.join(words[:6])}")
        name = unescape(words[1])
        components[name] = words[2]
        if not re.search(r"\+\s*(PLACED|FIXED|COVER)\s", statement):
            unplaced.append(name)
    if len(components) != int(section.group(1)):
        raise CannotRun(f"{path} declares {section.group(1)} components and lists {len(components)}")
    if unplaced:
        raise CannotRun(f"{len(unplaced)} components of {path} are not placed, such as {unplaced[0]}")

    # Read each net's connections, before its routing
    connections = {}
    for statement in re.split(r";\s*$", nets.group(2), flags=re.M):
        match = re.match(r"\s*-\s+(\S+)([^+]*)", statement)
        if not match:
            if statement.strip():
                raise CannotRun(f"{path}: unreadable net statement {statement.strip()[:80]}")
            continue
        pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
        connections[unescape(match.group(1))] = [(unescape(inst), unescape(pin)) for inst, pin in pairs]
    if len(connections) != int(nets.group(1)):
        raise CannotRun(f"{path} declares {nets.group(1)} nets and lists {len(connections)}")
    return design.group(1), components, connections


class Graph:
    """Drivers and loads of every net, by the directions of the LEF pins."""

    def __init__(self, components, connections, masters, design):
        self.components = components
        self.masters = masters
        self.loads = defaultdict(list)
        self.driver = {}
        self.net_of = {}
        for net, pins in connections.items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    # A top input port drives its net, and an output port loads it
                    self.loads[net].append((inst, pin))
                    continue
                direction = self.direction(inst, pin, design)
                if direction == "output":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def direction(self, inst, pin, design):
        master = self.masters.get(self.components.get(inst))
        if master is None:
            raise CannotRun(f"{design}: net pin {inst}/{pin} is on no placed component of a known master")
        bare = re.sub(r"\[\d+\]$", "", pin)
        direction = master.pins.get(pin) or master.pins.get(bare)
        if not direction:
            raise CannotRun(f"{design}: {master.name} has no pin {pin} in the LEF files given")
        return direction

    def output_net(self, inst):
        master = self.masters[self.components[inst]]
        nets = [self.net_of.get((inst, pin)) for pin, direction in master.pins.items() if direction == "output"]
        return next((net for net in nets if net), None)

    def input_net(self, inst):
        master = self.masters[self.components[inst]]
        nets = [self.net_of.get((inst, pin)) for pin, direction in master.pins.items() if direction == "input"]
        return next((net for net in nets if net), None)

    def ends(self, inst):
        """Loads that a cell reaches through buffers alone."""
        found, todo, seen = [], [self.output_net(inst)], set()
        while todo:
            net = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads.get(net, []):
                if load != "PIN" and BUFFER.match(self.components[load]):
                    todo.append(self.output_net(load))
                else:
                    found.append((load, pin))
        return found

    def source(self, inst):
        """Driver that a cell's input reaches back through buffers alone."""
        net, seen = self.input_net(inst), set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                ports = [pin for load, pin in self.loads.get(net, []) if load == "PIN"]
                return ("PIN", ports[0]) if ports else None
            if not BUFFER.match(self.components[driver[0]]):
                return driver
            net = self.input_net(driver[0])
        return None


def classes_of(design, components, connections, masters, synthesized, eco_prefix=None, used_spares=None):
    """Class of each component."""
    graph = Graph(components, connections, masters, design)
    used_spares = used_spares or set()
    absent = sorted(name for name in used_spares if name not in components)
    if absent:
        raise CannotRun(f"{design}: {len(absent)} used spares of the edit list are not in the layout, such as {absent[0]}")
    classes = {}
    unknown = []
    for name, master_name in components.items():
        master = masters.get(master_name)
        if master is None or master.width is None:
            raise CannotRun(f"{design}: master {master_name} of {name} is in no LEF file given")
        kind = master.kind

        # Cells outside the placed count
        if kind.startswith("BLOCK"):
            classes[name] = "macros"
        elif kind == "CORE WELLTAP" or kind.startswith("ENDCAP"):
            classes[name] = "taps"
        elif master_name.startswith("DECAP"):
            classes[name] = "decap"
        elif master_name.startswith("FILLER") or kind == "CORE SPACER":
            classes[name] = "filler"

        # Placed cells by origin
        elif SPARE.match(name):
            classes[name] = "used_spares" if name in used_spares else "spares"
        elif kind in ("CORE TIEHIGH", "CORE TIELOW") or master_name.startswith("TIE"):
            classes[name] = "ties"
        elif CLOCK_GATE.match(master_name):
            classes[name] = "clock_gates"
        elif CLOCK.match(name):
            classes[name] = "clock"
        elif PORT.match(name):
            classes[name] = "ports"
        elif DESIGN_REPAIR.match(name):
            classes[name] = "design"
        elif SETUP_BUFFER.match(name):
            classes[name] = "setup_buffers"
        elif SETUP_GATE.match(name):
            classes[name] = "setup_gates"
        elif HOLD.match(name):
            ends = graph.ends(name)
            source = graph.source(name)
            memory = [end for end in ends if end[0] != "PIN" and MEMORY.match(components[end[0]])]
            egress = (ends and all(end[0] == "PIN" and EGRESS_PIN.match(end[1]) for end in ends)
                      and source is not None and source[0] != "PIN" and masters[components[source[0]]].kind.startswith("BLOCK")
                      and EGRESS_PIN.match(source[1]))
            if memory and len(memory) == len(ends):
                classes[name] = "hold_memory"
            elif egress:
                classes[name] = "hold_egress"
            elif ends and all(end[1] == "SI" and end[0] != "PIN" and FLOP.match(components[end[0]]) for end in ends):
                classes[name] = "hold_scan"
            else:
                classes[name] = "hold_other"
        elif name in synthesized:
            classes[name] = "flops" if FLOP.match(master_name) else "logic"
        elif eco_prefix and re.fullmatch(re.escape(eco_prefix) + r"g\d+", name):
            classes[name] = "eco"
        else:
            unknown.append(name)
    if unknown:
        raise CannotRun(f"{design}: {len(unknown)} cells are neither synthesized nor named by a known layout step, "
                        f"such as {', '.join(sorted(unknown)[:5])}")
    return classes


def classify(design, components, connections, masters, synthesized, eco_prefix=None, used_spares=None):
    return Counter(classes_of(design, components, connections, masters, synthesized, eco_prefix, used_spares).values())


def table(design, counts, rst, classes=CLASSES):
    placed = sum(counts[key] for key, _, counted in classes if counted)
    width = max(len(label) for _, label, _ in classes) + 2
    lines = []
    rule = f"{'=' * width}  {'=' * 7}  {'=' * 7}"
    if rst:
        lines += [rule, f"{'Class':<{width}}  {'Cells':>7}  {'Share':>7}", rule]
    else:
        lines += [f"{design}", f"{'Class':<{width}}  {'Cells':>7}  {'Share':>7}"]
    for key, label, counted in classes:
        if counted:
            lines.append(f"{label:<{width}}  {counts[key]:>7,}  {100.0 * counts[key] / placed:>6.1f}%")
    lines.append(f"{'Placed cells':<{width}}  {placed:>7,}  {'':>7}")
    for key, label, counted in classes:
        if not counted:
            lines.append(f"{label + ', not counted':<{width}}  {counts[key]:>7,}  {'':>7}")
    if rst:
        lines.append(rule)
    return placed, "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Counts the placed cells of a level's layout by class.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final DEF of the level")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the level, which names its own cells")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, memory and partition LEF files")
    parser.add_argument("--eco-prefix", help="name prefix of the gates that an ECO added, for a layout made by an ECO")
    parser.add_argument("--used-spares", metavar="FILE",
                        help="edit list or list of names of the spares that a metal change used, counted as a class of their own")
    parser.add_argument("--rst", action="store_true", help="print the table as reStructuredText")
    args = parser.parse_args()

    try:
        used = read_used_spares(args.used_spares) if args.used_spares else None
        if used:
            say(f"{len(used)} used spares named in {args.used_spares}")
        masters = read_lefs(args.lef)
        say(f"reading {args.def_path}")
        design, components, connections = read_def(args.def_path)
        say(f"reading {args.netlist}")
        modules = read_verilog(args.netlist)
        if design not in modules:
            raise CannotRun(f"{args.netlist} holds no module {design}")
        synthesized = {instance.name for instance in modules[design].instances}
        laid = [name for name in synthesized if any(rule.match(name) for rule in LAYOUT_NAMES)]
        if laid:
            raise CannotRun(f"{args.netlist} holds cells that layout steps name, such as {laid[0]}, so it is not the synthesized netlist")
        counts = classify(design, components, connections, masters, synthesized, args.eco_prefix, used)
    except CannotRun as error:
        print(f"count_cells: FAIL, cannot run: {error}", flush=True)
        return 2
    placed, text = table(design, counts, args.rst, rows(used))
    if placed == 0:
        print(f"count_cells: FAIL, cannot run: {args.def_path} holds no placed cell", flush=True)
        return 2
    print(text)
    say(f"{design}: {placed:,} placed cells (no fill, decap, tap or macro)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
