#!/usr/bin/env python3
# Picture of the metal-only change: the used spares and the new wires

import argparse
import os
import re
import sys

from eco_picture import cell_sizes, components


def fail(message):
    print(f"metal_picture: FAIL {message}")
    sys.exit(1)


def read_names(path):
    return [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]


# Wire segments of some nets, by layer, in um
def net_wires(path, wanted):
    wires = {}
    units = None
    inside = False
    current = None
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("NETS"):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside:
            text = line.strip()
            if text.startswith("- "):
                current = text.split()[1].replace("\\", "")
            if current not in wanted:
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(M\d)\s+(.*)$", text)
            if not match:
                continue
            layer, rest = match.groups()
            points = []
            for x, y in point.findall(rest):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
            for start, end in zip(points, points[1:]):
                wires.setdefault(layer, []).append((start, end))
    return wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", required=True, help="the metal top's final DEF")
    parser.add_argument("--used", required=True, help="list of the used spares")
    parser.add_argument("--changed", required=True, help="list of the changed nets")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--margin", type=float, default=6.0)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--title", default="Metal-only change")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    import klayout.db as db
    import klayout.lay as lay

    sizes = cell_sizes(args.lef)
    placed = components(args.final)
    used = read_names(args.used)
    changed = set(read_names(args.changed))
    groups = {name.split("_")[1] for name in used}
    for name in used:
        if name not in placed:
            fail(f"used spare {name} is not in {args.final}")
    wires = net_wires(args.final, changed)
    if not wires:
        fail(f"no wire of the changed nets in {args.final}")

    def box(place):
        master, x, y, orient = place
        width, height = sizes[master]
        return db.DBox(x, y, x + width, y + height)

    # Frame round the used spares and the new wires
    frame = db.DBox()
    for name in used:
        frame += box(placed[name])
    for segments in wires.values():
        for (x1, y1), (x2, y2) in segments:
            frame += db.DPoint(x1, y1)
            frame += db.DPoint(x2, y2)
    frame = frame.enlarged(args.margin, args.margin)

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("change")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(
        ("cell", "spare", "used", "M1", "M2", "M3", "M4", "text"), 1)}
    drawn = {"cell": 0, "spare": 0}
    for name, place in placed.items():
        if place[0] not in sizes or place[0].startswith(("FILLER", "DECAP", "TAPCELL")) or not box(place).overlaps(frame):
            continue
        if name in used:
            continue
        kind = "spare" if name.startswith("spare_") and name.split("_")[1] in groups else "cell"
        cell.shapes(layers[kind]).insert(box(place) & frame)
        drawn[kind] += 1
    for name in used:
        cell.shapes(layers["used"]).insert(box(placed[name]))
    length = 0.0
    above = 0
    for layer, segments in wires.items():
        target = layers.get(layer)
        if target is None:
            above += len(segments)
            continue
        for (x1, y1), (x2, y2) in segments:
            path = db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y2)], 0.12)
            cell.shapes(target).insert(path)
            length += abs(x2 - x1) + abs(y2 - y1)

    # Caption under the frame
    writer = db.TextGenerator.default_generator()
    label = frame.width() / 70
    captions = [f"{args.title}: {len(used)} spares used (red), other spares of their groups (green), "
                f"{drawn['cell']} cells (grey)",
                f"wires of the {len(changed)} changed nets on M2 (blue), M3 (orange), M4 (purple), {length:.0f} um drawn; "
                f"{above} kept segments above M4, fill and taps not drawn"]
    for line, caption in enumerate(captions):
        shape = writer.text(caption, layout.dbu, label)
        cell.shapes(layers["text"]).insert(shape.moved(int(frame.left / layout.dbu),
                                                      int((frame.bottom - (1.8 + 1.6 * line) * label) / layout.dbu)))
    outline = db.Region(frame.to_itype(layout.dbu)) - db.Region(
        frame.enlarged(-frame.width() / 800, -frame.width() / 800).to_itype(layout.dbu))
    cell.shapes(layers["text"]).insert(outline)

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    colours = {"cell": 0xc8c8c8, "spare": 0x60c060, "used": 0xe02020, "M1": 0x404040, "M2": 0x2060e0,
               "M3": 0xe08020, "M4": 0x9030c0, "text": 0x101010}
    for kind, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.source_cellview = index
        properties.fill_color = colours[kind]
        properties.frame_color = colours[kind]
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    extent = cell.dbbox().enlarged(label, label)
    view.zoom_box(extent)
    view.save_image(args.out, args.width, int(args.width * extent.height() / extent.width()))
    if not os.path.isfile(args.out) or os.path.getsize(args.out) == 0:
        fail(f"no picture written to {args.out}")
    print(f"metal_picture: {len(used)} used spares, {len(changed)} changed nets, {length:.0f} um of wire; "
          f"wrote {args.out}, {os.path.getsize(args.out) // 1024} KB")


if __name__ == "__main__":
    main()
