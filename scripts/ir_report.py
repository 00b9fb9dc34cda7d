#!/usr/bin/env python3
"""Storm IR report of one level"""

import argparse
import csv
import json
import os
import sys
import tomllib
import traceback

NAME = "ir_report"
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
LOG_KEYS = ["Total power", "Supply voltage", "Worstcase voltage", "Average IR drop", "Worstcase IR drop", "Percentage drop"]
HISTOGRAM_BINS = 10
WORST_PINS = 5


class CannotWrite(Exception):
    """An input is missing or can't be read, so no report is written."""


def say(text):
    print(f"{NAME}: {text}", flush=True)


def need_file(path, what):
    if not os.path.isfile(path):
        raise CannotWrite(f"{what}: there is no file {path}")
    if os.path.getsize(path) == 0:
        raise CannotWrite(f"{what}: {path} is empty")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CannotWrite(f"{where}: {text!r} is not a number") from None
    if value != value or value in (float("inf"), float("-inf")):
        raise CannotWrite(f"{where}: {text!r} is not a finite number")
    return value


# Sign-off results

def read_report(path, level):
    say(f"reading {path}")
    try:
        with open(need_file(path, "sign-off report")) as stream:
            report = json.load(stream)
    except json.JSONDecodeError as error:
        raise CannotWrite(f"{path} is not JSON ({error})") from None
    if report.get("name") != level:
        raise CannotWrite(f"{path} is a report of {report.get('name')}, not {level}")
    checks = report.get("checks") or {}
    for check in ("ir", "power"):
        if check not in checks:
            raise CannotWrite(f"{path} has no {check} check (not run: {', '.join(report.get('not_run') or []) or 'none'})")
    nets = [item["name"][len("drop/"):] for item in checks["ir"].get("items", []) if item.get("name", "").startswith("drop/")]
    if not nets:
        raise CannotWrite(f"{path}: the ir check names no supply net")
    if "power_mw" not in (report.get("figures") or {}):
        raise CannotWrite(f"{path} has no power_mw figure")
    return report, nets


def read_log(path):
    say(f"reading {path}")
    found = {}
    with open(need_file(path, "IR log"), errors="replace") as stream:
        for line in stream:
            key, colon, value = line.partition(":")
            if colon and key.strip() in LOG_KEYS:
                found[key.strip()] = number(value.split()[0] if value.split() else "", f"{path}: {key.strip()}")
    missing = [key for key in LOG_KEYS if key not in found]
    if missing:
        raise CannotWrite(f"{path} gives no {', '.join(missing)}; the solver may not have finished")
    return found


def read_rows(path, header, what):
    """Rows of a solver CSV file, after its header, each with the header's number of fields."""
    with open(need_file(path, what), newline="") as stream:
        reader = csv.reader(stream)
        first = next(reader, None)
        if first != header:
            raise CannotWrite(f"{path}: the header is {first}, not {header}")
        for row in reader:
            if len(row) != len(header):
                raise CannotWrite(f"{path} line {reader.line_num}: {len(row)} fields, {len(header)} expected")
            yield reader.line_num, row


def read_voltages(path, net_volts):
    """[(drop in V, instance, layer, x, y)] of every pin in a voltage file."""
    say(f"reading {path}")
    pins = []
    for line, row in read_rows(path, VOLTAGE_HEADER, "voltage file"):
        where = f"{path} line {line}"
        pins.append((abs(net_volts - number(row[5], where)), row[0].replace("\\", ""), row[2],
                     number(row[3], where), number(row[4], where)))
    if not pins:
        raise CannotWrite(f"{path} holds no pin")
    return pins


def read_currents(path):
    """{layer or via: [segments, highest current in A, x, y]} of a current file."""
    say(f"reading {path}")
    layers = {}
    for line, row in read_rows(path, CURRENT_HEADER, "current file"):
        where = f"{path} line {line}"
        current = abs(number(row[6], where))
        layer = row[0] if row[0] == row[3] else f"{row[0]}-{row[3]}"
        entry = layers.setdefault(layer, [0, -1.0, 0.0, 0.0])
        entry[0] += 1
        if current > entry[1]:
            entry[1:] = [current, number(row[1], where), number(row[2], where)]
    if not layers:
        raise CannotWrite(f"{path} holds no segment")
    return layers


# Configuration and layout

def read_config(path, root):
    """Power sources and macro names of a sign-off configuration and the files that it includes."""
    sources, macros, seen = {}, set(), set()

    def load(name):
        full = os.path.normpath(os.path.join(root, name))
        if full in seen:
            return
        seen.add(full)
        say(f"reading {full}")
        try:
            with open(need_file(full, "sign-off configuration"), "rb") as stream:
                config = tomllib.load(stream)
        except tomllib.TOMLDecodeError as error:
            raise CannotWrite(f"{full} is not TOML ({error})") from None
        for net, points in (config.get("power", {}).get("sources") or {}).items():
            for point in points:
                if len(point) != 3:
                    raise CannotWrite(f"{full}: power.sources.{net} holds {point}, not [layer, x, y]")
                sources.setdefault(net, []).append((str(point[0]), float(point[1]), float(point[2])))
        macros.update(entry["name"] for entry in config.get("macro", []))
        included = config.get("include", [])
        for other in [included] if isinstance(included, str) else included:
            load(other)

    load(path)
    return sources, macros


def placed(box, origin, orientation, where):
    """A pin shape placed at origin in one of the orientations that keep it upright."""
    signs = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}
    if orientation not in signs:
        raise CannotWrite(f"{where}: pin orientation {orientation} is not read")
    sx, sy = signs[orientation]
    xs = sorted((origin[0] + sx * box[0], origin[0] + sx * box[2]))
    ys = sorted((origin[1] + sy * box[1], origin[1] + sy * box[3]))
    return (xs[0], ys[0], xs[1], ys[1])


def read_def(path, masters):
    """Die box, macro instances {name: master} and supply pin shapes {net: [(layer, box)]} of a DEF file, in um."""
    say(f"reading {path}")
    scale, die, instances, pins = None, None, {}, {}
    section, words = None, []
    with open(need_file(path, "layout"), errors="replace") as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if section is None:
                if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = number(fields[3], f"{path} UNITS")
                elif fields[0] == "DIEAREA":
                    die = [number(field, f"{path} DIEAREA") for field in fields if field not in ("DIEAREA", "(", ")", ";")]
                elif fields[0] in ("COMPONENTS", "PINS"):
                    section = fields[0]
                continue
            if fields[:2] == ["END", section]:
                section = None
                continue
            if section == "COMPONENTS":
                if fields[0] == "-" and len(fields) > 2 and fields[2] in masters:
                    instances[fields[1].replace("\\", "")] = fields[2]
                continue

            # Collect each supply pin's words up to its semicolon
            words += fields
            if words[-1] != ";":
                continue
            pin, words = words, []
            if "USE" not in pin or pin[pin.index("USE") + 1] not in ("POWER", "GROUND"):
                continue
            net = pin[pin.index("NET") + 1]
            shapes, group = [], []
            at = 0
            while at < len(pin):
                if pin[at] == "LAYER":
                    group.append((pin[at + 1], [number(pin[index], f"{path} pin {pin[1]}") for index in (at + 3, at + 4, at + 7, at + 8)]))
                    at += 10
                elif pin[at] in ("FIXED", "PLACED", "COVER"):
                    origin = (number(pin[at + 2], f"{path} pin {pin[1]}"), number(pin[at + 3], f"{path} pin {pin[1]}"))
                    shapes += [(layer, placed(box, origin, pin[at + 5], f"{path} pin {pin[1]}")) for layer, box in group]
                    group = []
                    at += 6
                else:
                    at += 1
            if group:
                raise CannotWrite(f"{path}: supply pin {pin[1]} has shapes without a placement")
            pins.setdefault(net, []).extend((layer, tuple(value / scale for value in box)) for layer, box in shapes)
    if scale is None or die is None or len(die) != 4:
        raise CannotWrite(f"{path} gives no UNITS or no DIEAREA rectangle")
    return [value / scale for value in die], instances, pins


def read_bumps(path):
    say(f"reading {path}")
    with open(need_file(path, "bump map"), newline="") as stream:
        lines = [line for line in stream if not line.startswith("#")]
    bumps = []
    for row in csv.DictReader(lines):
        try:
            bumps.append((row["bump"], row["net"], float(row["x_um"]), float(row["y_um"]), float(row["pad_um"])))
        except (KeyError, TypeError, ValueError):
            raise CannotWrite(f"{path}: row {row} is not bump,net,x_um,y_um,pad_um") from None
    if not bumps:
        raise CannotWrite(f"{path} holds no bump")
    return bumps


# Report

def shown(path, root):
    """A path relative to the project root where it lies inside it."""
    relative = os.path.relpath(os.path.abspath(path), os.path.abspath(root))
    return path if relative.startswith("..") else relative


def histogram(drops, top):
    """Text lines of a drop histogram in mV, from 0 to top."""
    step = top / HISTOGRAM_BINS if top > 0 else 1.0
    counts = [0] * HISTOGRAM_BINS
    for drop in drops:
        counts[min(HISTOGRAM_BINS - 1, int(drop / step))] += 1
    widest = max(counts)
    lines = []
    for index, count in enumerate(counts):
        bar = "#" * round(40 * count / widest) if widest else ""
        lines.append(f"    {index * step:6.3f} to {(index + 1) * step:6.3f} mV  {count:8d}  {100 * count / len(drops):5.1f}%  {bar}")
    return lines


def supply_lines(level, sources, pins, bumps, nets):
    """Text lines that name the supply points of each net, and {net: [(kind, box)]} for the picture."""
    lines, marks = [], {net: [] for net in nets}
    if sources:
        for net in nets:
            points = sources.get(net, [])
            if not points:
                raise CannotWrite(f"the configuration gives sources for {', '.join(sorted(sources))}, none for {net}")
            layers = sorted({layer for layer, _, _ in points})
            lines.append(f"  {net}: {len(points)} feed points on {', '.join(layers)} (power.sources)")
        if bumps:
            lines.append("")
            lines.append(f"  {'Bump':<8} {'Net':<4} {'x (um)':>9} {'y (um)':>9} {'Pad (um)':>9} {'Feed points':>12}")
            fed = set()
            for name, net, x, y, pad in bumps:
                inside = [point for point in sources.get(net, []) if abs(point[1] - x) <= pad / 2 and abs(point[2] - y) <= pad / 2]
                fed.update((net,) + point for point in inside)
                lines.append(f"  {name:<8} {net:<4} {x:9.3f} {y:9.3f} {pad:9.1f} {len(inside):12d}")
                if net in marks:
                    marks[net].append((x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2))
            for net in nets:
                loose = len(sources[net]) - sum(1 for point in fed if point[0] == net)
                lines.append(f"  {net}: {sum(1 for bump in bumps if bump[1] == net)} bumps; {loose} feed points under no bump pad")
        else:
            for net in nets:
                marks[net] = [(x - 1, y - 1, x + 1, y + 1) for _, x, y in sources[net]]
        return lines, marks

    # Without sources the net is fed over its pins on their highest layer
    for net in nets:
        shapes = pins.get(net, [])
        if not shapes:
            raise CannotWrite(f"{level} has no power.sources and no supply pin on {net}")
        highest = max((layer for layer, _ in shapes), key=lambda name: int(name[1:]) if name[1:].isdigit() else -1)
        boxes = sorted(box for layer, box in shapes if layer == highest)
        centres = ", ".join(f"{(box[0] + box[2]) / 2:.2f}" for box in boxes)
        lines.append(f"  {net}: {len(boxes)} pin shapes on {highest}, {boxes[0][2] - boxes[0][0]:.3f} um wide, "
                     f"y {min(box[1] for box in boxes):.3f} to {max(box[3] for box in boxes):.3f} um")
        lines.append(f"       at x = {centres} um")
        marks[net] = boxes
    return lines, marks


def write_report(path, level, args, report, nets, logs, pins, currents, supplies, macros, base_volts):
    ir_check = report["checks"]["ir"]
    power_check = report["checks"]["power"]
    figures = report["figures"]
    layout_hash = next((value for name, value in (report.get("inputs") or {}).items() if name.endswith(".def")), "not given")

    lines = [f"Storm IR report of {level}",
             "",
             f"Sign-off results  {shown(args.signoff, args.root)} (verdict {report.get('verdict')}, ir check {ir_check.get('status')})",
             f"Configuration     {shown(args.config, args.root)}",
             f"Layout            sha256 {layout_hash}",
             f"Written by        scripts/ir_report.py, which reads these results and judges nothing",
             "",
             "Sign-off's ir check"]
    lines += [f"  {item['name']}: {item['text']}" for item in ir_check.get("items", [])]
    lines += [f"  note: {note}" for note in ir_check.get("notes", [])]

    lines += ["", "Storm power (sign-off's power check)"]
    lines += [f"  {item['name']}: {item['text']}" for item in power_check.get("items", []) if item.get("name") == "total"]
    for figure in ("power_mw", "macro_power_mw", "clock_power_mw", "leakage_power_mw"):
        if figure in figures:
            lines.append(f"  {figure:<18} {figures[figure]:9.2f}")
    lines += [f"  note: {note}" for note in power_check.get("notes", [])]

    lines += ["", f"Drop per rail at storm power, in % of the {base_volts:g} V supply"]
    lines.append(f"  {'Net':<5} {'Worst (mV)':>10} {'Worst (%)':>9} {'Pin mean (mV)':>13} {'Grid mean (mV)':>14} "
                 f"{'Solver power (mW)':>17}  Worst pin")
    for net in nets:
        worst = max(pins[net], key=lambda pin: pin[0])
        mean = 1000 * sum(pin[0] for pin in pins[net]) / len(pins[net])
        lines.append(f"  {net:<5} {1000 * worst[0]:10.3f} {100 * worst[0] / base_volts:9.3f} {mean:13.3f} "
                     f"{1000 * logs[net]['Average IR drop']:14.3f} {1000 * logs[net]['Total power']:17.1f}  "
                     f"{worst[1]} on {worst[2]} at ({worst[3]:.3f}, {worst[4]:.3f}) um")
    lines.append("  Worst and pin mean are over the pins of NET.voltage.csv, grid mean is the solver's over its nodes (NET.log).")

    for net in nets:
        lines += ["", f"Worst {net} pins"]
        for drop, instance, layer, x, y in sorted(pins[net], key=lambda pin: -pin[0])[:WORST_PINS]:
            lines.append(f"  {1000 * drop:8.3f} mV  {layer:<3} ({x:9.3f}, {y:9.3f})  {instance}")

    if macros:
        lines += ["", "Drop at each macro's supply point, in mV"]
        lines.append(f"  {'Instance':<40} {'Master':<20} " + " ".join(f"{net:>7}" for net in nets))
        for instance, master in sorted(macros.items()):
            drops = []
            for net in nets:
                found = [pin[0] for pin in pins[net] if pin[1] == instance]
                drops.append(f"{1000 * max(found):7.3f}" if found else f"{'none':>7}")
            lines.append(f"  {instance:<40} {master:<20} " + " ".join(drops))

    lines += ["", "Supply points"] + supplies

    for net in nets:
        top = 1000 * max(pins[net])[0]
        lines += ["", f"{net} drop histogram over {len(pins[net])} pins"] + histogram([1000 * pin[0] for pin in pins[net]], top)

    for net in nets:
        lines += ["", f"{net} current by layer and via, from {net}.current.csv (not judged)",
                  f"  {'Layer':<8} {'Segments':>9} {'Highest (mA)':>13}  Where (um)"]
        for layer, (count, current, x, y) in sorted(currents[net].items()):
            lines.append(f"  {layer:<8} {count:9d} {1000 * current:13.4f}  ({x:.3f}, {y:.3f})")

    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    say(f"wrote {path}")


# Picture

PALETTE = [0x30123b, 0x4145ab, 0x4675ed, 0x39a2fc, 0x1bcfd4, 0x24eca6, 0x61fc6c, 0xa4fc3b,
           0xd1e834, 0xf3c63a, 0xfe9b2d, 0xf36315, 0xd93806, 0xb11901, 0x7a0403]


def shade_of(drop, top):
    return min(len(PALETTE) - 1, int(len(PALETTE) * drop / top)) if top > 0 else 0


def draw_picture(path, level, die, nets, pins, marks, macros, width_pixels):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(level)
    colours = [layout.layer(index + 1, 0) for index in range(len(PALETTE))]
    outline = layout.layer(100, 0)
    text = layout.layer(101, 0)
    supply = layout.layer(102, 0)
    writer = db.TextGenerator.default_generator()

    # Lay out one panel per rail, beside each other on a square die and stacked on a wide one
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    stacked = die_width > 1.5 * die_height
    gap = 0.25 * min(die_width, die_height)
    label = 0.06 * max(die_width, die_height) if not stacked else 0.05 * die_width
    top = 1000 * max(max(pins[net])[0] for net in nets)
    step = max(die_width / 200, die_height / 100)

    for index, net in enumerate(nets):
        dx = 0 if stacked else index * (die_width + gap)
        dy = -index * (die_height + gap + 1.5 * label) if stacked else 0

        # Colour each tile by the worst pin in it
        tiles = {}
        for drop, _, _, x, y in pins[net]:
            key = (int((x - die[0]) / step), int((y - die[1]) / step))
            tiles[key] = max(tiles.get(key, 0.0), 1000 * drop)
        for (column, row), drop in tiles.items():
            box = db.DBox(dx + column * step, dy + row * step, dx + (column + 1) * step, dy + (row + 1) * step)
            cell.shapes(colours[shade_of(drop, top)]).insert(box)

        # Enlarge the macros, which the solver loads at one point each
        for drop, instance, _, x, y in pins[net]:
            if instance in macros:
                box = db.DBox(dx + x - die[0], dy + y - die[1], dx + x - die[0], dy + y - die[1]).enlarged(2 * step, 2 * step)
                cell.shapes(colours[shade_of(1000 * drop, top)]).insert(box)
                cell.shapes(supply).insert(db.Region(box.to_itype(layout.dbu)) - db.Region(box.enlarged(-step / 3, -step / 3).to_itype(layout.dbu)))

        # Draw the die outline, the supply points and the panel's title
        frame = db.DBox(dx, dy, dx + die_width, dy + die_height)
        thickness = die_width / 400
        cell.shapes(outline).insert(db.Region(frame.to_itype(layout.dbu)) - db.Region(frame.enlarged(-thickness, -thickness).to_itype(layout.dbu)))
        for box in marks.get(net, []):
            mark = db.DBox(dx + box[0] - die[0], dy + box[1] - die[1], dx + box[2] - die[0], dy + box[3] - die[1])
            inner = mark.enlarged(-thickness / 2, -thickness / 2) if mark.width() > thickness and mark.height() > thickness else db.DBox()
            cell.shapes(supply).insert(db.Region(mark.to_itype(layout.dbu)) - db.Region(inner.to_itype(layout.dbu)))
        title = f"{net}, worst {1000 * max(pins[net])[0]:.2f} mV"
        cell.shapes(text).insert(writer.text(title, layout.dbu, label * 0.6).moved(int(dx / layout.dbu), int((dy + die_height + 0.4 * label) / layout.dbu)))

    # Draw the colour scale below the panels
    bottom = -(len(nets) - 1) * (die_height + gap + 1.5 * label) if stacked else 0
    key_width = (die_width if stacked else len(nets) * die_width + (len(nets) - 1) * gap) / len(PALETTE)
    for shade in range(len(PALETTE)):
        x = shade * key_width
        cell.shapes(colours[shade]).insert(db.DBox(x, bottom - 1.6 * label, x + key_width, bottom - 0.8 * label))
    for shade in range(0, len(PALETTE) + 1, 3):
        value = f"{top * shade / len(PALETTE):.2f}"
        cell.shapes(text).insert(writer.text(value, layout.dbu, label * 0.45).moved(int(shade * key_width / layout.dbu), int((bottom - 2.4 * label) / layout.dbu)))
    captions = [f"{level} static drop at storm power in mV, worst pin of each tile, blank where no pin lies",
                "outlined: supply points, and the macros, which the solver loads at one point each"]
    for line, caption in enumerate(captions):
        cell.shapes(text).insert(writer.text(caption, layout.dbu, label * 0.4).moved(0, int((bottom - (3.2 + 0.7 * line) * label) / layout.dbu)))

    # Render the cell through a layout view
    view = lay.LayoutView()
    view_index = view.show_layout(layout, False)
    for layer, colour in [(layer, PALETTE[shade]) for shade, layer in enumerate(colours)] + [(outline, 0x101010), (text, 0x101010), (supply, 0x101010)]:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.source_cellview = view_index
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    extent = cell.dbbox().enlarged(label / 2, label / 2)
    view.zoom_box(extent)
    height_pixels = int(width_pixels * extent.height() / extent.width())
    view.save_image(path, width_pixels, height_pixels)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CannotWrite(f"the layout view wrote no picture to {path}")
    say(f"wrote {path} ({width_pixels} x {height_pixels} pixels, {os.path.getsize(path) // 1024} KB)")


def main():
    parser = argparse.ArgumentParser(description="Writes the static IR report and drop picture of one level from its sign-off results.")
    parser.add_argument("--level", required=True, help="design name, as in signoff/NAME.toml")
    parser.add_argument("--signoff", required=True, help="the sign-off command's output folder of the level")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--root", default=".", help="project root, which the configuration's paths start from")
    parser.add_argument("--bumps", help="bump map CSV, for a level fed at bumps")
    parser.add_argument("--out", required=True, help="folder for ir.rpt and ir.png")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    args = parser.parse_args()

    # Clear the last run's results
    os.makedirs(args.out, exist_ok=True)
    for name in ("ir.rpt", "ir.png"):
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))

    try:
        report, nets = read_report(os.path.join(args.signoff, "report.json"), args.level)
        logs, pins, currents = {}, {}, {}
        for net in nets:
            logs[net] = read_log(os.path.join(args.signoff, "ir", f"{net}.log"))
        base_volts = max(log["Supply voltage"] for log in logs.values())
        if base_volts <= 0:
            raise CannotWrite(f"no net of {', '.join(nets)} has a supply above 0 V")
        for net in nets:
            pins[net] = read_voltages(os.path.join(args.signoff, "ir", f"{net}.voltage.csv"), logs[net]["Supply voltage"])
            currents[net] = read_currents(os.path.join(args.signoff, "ir", f"{net}.current.csv"))
        sources, masters = read_config(args.config, args.root)
        die, macros, supply_pins = read_def(os.path.join(args.signoff, "layout", "final.def"), masters)
        bumps = read_bumps(args.bumps) if args.bumps else []
        supplies, marks = supply_lines(args.level, sources, supply_pins, bumps, nets)

        # Draw the picture, then write the report, so that a report stands only beside its picture
        draw_picture(os.path.join(args.out, "ir.png"), args.level, die, nets, pins, marks, macros, args.width)
        write_report(os.path.join(args.out, "ir.rpt"), args.level, args, report, nets, logs, pins, currents, supplies, macros, base_volts)
    except CannotWrite as error:
        say(f"FAIL, cannot write the report: {error}")
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        say("FAIL, cannot write the report: the script stopped on an error")
        sys.exit(1)
    say(f"done: {args.level} {', '.join(f'{net} {1000 * max(pins[net])[0]:.2f} mV' for net in nets)} worst drop at storm power")


if __name__ == "__main__":
    main()
