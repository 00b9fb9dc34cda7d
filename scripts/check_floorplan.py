#!/usr/bin/env python3
"""Floorplan and scan targets of the placed egress partition."""

import argparse
import re
import sys
from collections import defaultdict

from so_common import CannotRun, read_lefs
from so_floorplan import Def, check_outline, die_goal, partition_outline, read_settings, utilization

TARGET_UTILIZATION = 54.0
TOP_SIGNAL_LAYER = 6
SCAN_ENABLE_FANOUT = 64
SCAN_PREFIX = "SDFH"
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7")
PORT_BITS = ("eg_valid", "eg_sof", "eg_eof", "eg_half", "eg_err", "eg_data", "eg_live", "cr_return")
EDGES = (
    (re.compile(r"^(eg_|cr_return)"), "S"),
    (re.compile(r"^(wr_|pt_|clk$|rst_n$)"), "N"),
    (re.compile(r"^(scan_in|scan_en)"), "W"),
    (re.compile(r"^scan_out"), "E"),
)


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return [item.strip() for item in match.group(1).split(";")] if match else []

    components = {}
    for item in section("COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", item, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name] = (master, float(x) / units, float(y) / units, orient)
        elif item.startswith("-"):
            words = item.split()
            components[words[1]] = (words[2], None, None, None)
    pins = {}
    for item in section("PINS"):
        match = re.match(r"-\s+(\S+)", item)
        if not match:
            continue
        layer = re.search(r"LAYER (\S+)", item)
        place = re.search(r"(PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", item)
        net = re.search(r"\+ NET (\S+)", item)
        pins[match.group(1)] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "net": net.group(1) if net else None,
        }
    nets = {}
    for item in section("NETS"):
        match = re.match(r"-\s+(\S+)", item)
        if match:
            body = item.split("+")[0]
            nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    return units, die, components, pins, nets


def unescape(name):
    return name.replace("\\", "")


class Report:
    """Progress and failure lines in this check's own form, for the outline checks of so_floorplan."""

    def __init__(self, fail):
        self.fail = fail

    def say(self, text):
        print(f"check_floorplan: {text}")

    def check(self, ok, text):
        if ok:
            self.say(f"ok   {text}")
        else:
            self.fail(text)
        return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist that the floorplan was sized from")
    parser.add_argument("--limits", required=True, help="the partition's locked limits")
    parser.add_argument("--module", default="mre_egress")
    args = parser.parse_args()

    print(f"check_floorplan: reading {args.def_path}")
    settings = read_settings(args.settings)
    masters = read_lefs(args.lef)
    sizes = {name: (master.width, master.height) for name, master in masters.items() if master.width is not None}
    classes = {name: master.kind for name, master in masters.items()}
    layout = Def(args.def_path)
    units, die, components, pins, nets = read_def(args.def_path)
    failures = []

    def fail(text):
        failures.append(text)
        print(f"check_floorplan: FAIL {text}")

    # Outline against its derivation from the synthesized netlist, and the placed utilization
    report = Report(fail)
    if layout.design != args.module:
        raise CannotRun(f"{args.def_path} is of {layout.design}, not {args.module}")
    print(f"check_floorplan: reading {args.netlist}")
    derived = partition_outline(args.netlist, args.module, masters, settings)
    check_outline(report, layout, derived, masters, die_goal(args.limits))
    print(f"check_floorplan: planned utilization {derived.planned:.2f}% of the synthesized netlist and macros")
    percent = utilization(report, layout, masters)
    if abs(float(settings["utilization"]) * 100 - TARGET_UTILIZATION) > 0.01:
        fail(f"the settings plan {settings['utilization']} utilization, not {TARGET_UTILIZATION:g}%")
    core = [value / layout.units for value in layout.core_dbu(masters)]
    macros = {n: c for n, c in components.items() if classes.get(c[0], "").startswith("BLOCK")}
    cells = {n: c for n, c in components.items() if n not in macros}
    unplaced = [n for n, c in components.items() if c[1] is None]
    if unplaced:
        fail(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")

    # Macros: orientation, inside the core, keep-out free of cells
    orients = {"R0": "N", "MY": "FN"}
    allowed = {orients[o] for o in settings["macro_orients"].split()}
    halo = float(settings["macro_halo"])
    boxes = []
    for name, (master, x, y, orient) in sorted(macros.items()):
        width, height = sizes[master]
        if orient not in allowed:
            fail(f"macro {unescape(name)} has orientation {orient}")
        if x < core[0] - 1e-6 or y < core[1] - 1e-6 or x + width > core[2] + 1e-6 or y + height > core[3] + 1e-6:
            fail(f"macro {unescape(name)} lies outside the core")
        boxes.append((name, x - halo, y - halo, x + width + halo, y + height + halo))
    print(f"check_floorplan: {len(macros)} macros, keep-out {halo} um")
    intruders = 0
    for name, (master, x, y, _) in cells.items():
        if x is None or master == settings["tap_master"]:
            continue
        width, height = sizes[master]
        for macro, x0, y0, x1, y1 in boxes:
            if x < x1 - 1e-6 and x + width > x0 + 1e-6 and y < y1 - 1e-6 and y + height > y0 + 1e-6:
                intruders += 1
                if intruders <= 5:
                    fail(f"cell {unescape(name)} lies in the keep-out of {unescape(macro)}")
    if intruders > 5:
        fail(f"{intruders} cells in all lie in macro keep-outs")

    # Pin sides, layers and the MAC order of the south edge
    def side(pin):
        distances = {"W": pin["x"] - die[0], "E": die[2] - pin["x"], "S": pin["y"] - die[1], "N": die[3] - pin["y"]}
        return min(distances, key=distances.get)

    signal_pins = {n: p for n, p in pins.items() if p["net"] not in ("VDD", "VSS")}
    top_signal = int(settings["signal_layers"].split("-")[1][1:])
    if top_signal > TOP_SIGNAL_LAYER:
        fail(f"signals may route up to M{top_signal}")
    wrong_side = 0
    for name, pin in signal_pins.items():
        if pin["x"] is None:
            fail(f"pin {name} is not placed")
            continue
        if pin["layer"] and int(pin["layer"][1:]) > TOP_SIGNAL_LAYER:
            fail(f"pin {name} is on {pin['layer']}")
        for pattern, wanted in EDGES:
            if pattern.match(name) and side(pin) != wanted:
                wrong_side += 1
                if wrong_side <= 5:
                    fail(f"pin {name} is on edge {side(pin)}, not {wanted}")
    if wrong_side > 5:
        fail(f"{wrong_side} pins in all are on the wrong edge")
    for name in ("clk", "rst_n"):
        if name in pins and abs(pins[name]["x"] - (die[0] + die[2]) / 2) > 5:
            fail(f"pin {name} is not at the centre of the north edge")
    spans = []
    ports = int(settings["ports"])
    for port in range(ports):
        names = []
        for bit in PORT_BITS:
            names += [f"eg_data[{64 * port + b}]" for b in range(64)] if bit == "eg_data" else [f"{bit}[{port}]"]
        xs = [pins[n]["x"] for n in names if n in pins]
        if len(xs) != len(names):
            fail(f"port {port} has {len(xs)} of its {len(names)} pins")
            continue
        spans.append((min(xs), max(xs)))
    for port in range(1, len(spans)):
        if spans[port][0] <= spans[port - 1][1]:
            fail(f"port {port}'s pins are not east of port {port - 1}'s")
    print(f"check_floorplan: {len(signal_pins)} signal pins, {len(spans)} ports in MAC order checked")

    # Scan chains: from each scan input through SI pins, buffers aside, to its scan output
    sinks = defaultdict(list)
    drivers = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            sinks[net].append((inst, pin))
            drivers.setdefault((inst, pin), net)
    outputs = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            outputs.setdefault(inst, {})[pin] = net
    port_of_net = {p["net"]: n for n, p in pins.items() if p["net"]}

    def next_stops(net):
        """SI pins and scan outputs that a net reaches through buffers alone."""
        found, todo, seen = [], [net], set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            if port_of_net.get(current, "").startswith("scan_out"):
                found.append(("PORT", port_of_net[current]))
            for inst, pin in sinks.get(current, []):
                master = components.get(inst, ("",))[0]
                if master.startswith(SCAN_PREFIX) and pin == "SI":
                    found.append((inst, pin))
                elif PASS_THROUGH.match(master) and pin == "A":
                    todo.append(outputs[inst].get("Y"))
        return found

    chains = int(settings["scan_chains"])
    scan_flops = {n for n, c in components.items() if c[0].startswith(SCAN_PREFIX)}
    other_flops = sorted(n for n, c in components.items() if re.match(r"^(DFF|ASYNC)", c[0]))
    if other_flops:
        fail(f"{len(other_flops)} flops are not scan flops, such as {unescape(other_flops[0])}")
    stitched = set()
    lengths = []
    for chain in range(chains):
        start = pins.get(f"scan_in[{chain}]", {}).get("net")
        length, net, end = 0, start, None
        while net is not None and length <= len(scan_flops):
            stops = next_stops(net)
            if len(stops) != 1:
                fail(f"chain {chain} forks or stops after {length} flops ({len(stops)} next stops)")
                break
            inst, pin = stops[0]
            if inst == "PORT":
                end = pin
                break
            if inst in stitched:
                fail(f"chain {chain} meets {unescape(inst)} a second time")
                break
            stitched.add(inst)
            length += 1
            net = outputs[inst].get("QN")
        if end != f"scan_out[{chain}]":
            fail(f"chain {chain} does not end on scan_out[{chain}]")
        lengths.append(length)
    missing = scan_flops - stitched
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, such as {unescape(sorted(missing)[0])}")
    print(f"check_floorplan: {chains} chains of {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} flops")
    if lengths and max(lengths) - min(lengths) > max(2, max(lengths) // 50):
        fail(f"chains differ in length by {max(lengths) - min(lengths)} flops")

    # Scan enable buffer tree
    enable = pins.get(settings["scan_enable"], {}).get("net")
    fanout = len(sinks.get(enable, []))
    print(f"check_floorplan: scan enable port drives {fanout} pins")
    if fanout > SCAN_ENABLE_FANOUT:
        fail(f"the scan enable port drives {fanout} pins without a buffer tree")

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        return 1
    print(f"check_floorplan: PASS, die {derived.die_width:.3f} x {derived.die_height:.3f} um as derived, placed utilization {percent:.2f}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"check_floorplan: FAIL, cannot run: {error}")
        sys.exit(2)
