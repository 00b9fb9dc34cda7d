#!/usr/bin/env python3
# Picture of the region that an ECO changed
#
# Draws the placed cells around the new ones from the start and the final DEF: cells that
# stayed in grey, cells that the ECO added in red, and the cells that it removed in blue at
# the places where they stood. Fill and taps are left out.

import argparse
import os
import re
import sys


def fail(message):
    print(f"eco_picture: FAIL {message}")
    sys.exit(1)


def cell_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def components(path):
    placed = {}
    units = None
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = pattern.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                placed[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    if not placed or units is None:
        fail(f"no placed components in {path}")
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF that the ECO started from")
    parser.add_argument("--final", required=True, help="the ECO's final DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=["FILLER", "DECAP", "TAPCELL"], help="cell masters left out")
    parser.add_argument("--margin", type=float, default=8.0, help="um around the new cells")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--title", default="ECO")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    import klayout.db as db
    import klayout.lay as lay

    sizes = cell_sizes(args.lef)
    start = components(args.start)
    final = components(args.final)
    print(f"eco_picture: {len(start)} cells at the start, {len(final)} at the end")

    def drawn(master):
        return not any(master.startswith(prefix) for prefix in args.skip)

    added = [name for name, place in final.items() if name not in start and drawn(place[0])]
    removed = [name for name, place in start.items() if name not in final and drawn(place[0])]
    if not added:
        fail("the final DEF adds no cell")
    for name in added + removed:
        master = (final.get(name) or start[name])[0]
        if master not in sizes:
            fail(f"no LEF size for {master}")

    def box(place):
        master, x, y, orient = place
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.DBox(x, y, x + width, y + height)

    frame = db.DBox()
    for name in added:
        frame += box(final[name])
    frame = frame.enlarged(args.margin, args.margin)

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("region")
    kept_layer = layout.layer(1, 0)
    added_layer = layout.layer(2, 0)
    removed_layer = layout.layer(3, 0)
    text_layer = layout.layer(4, 0)
    kept = 0
    for name, place in final.items():
        if name in start and drawn(place[0]) and place[0] in sizes and box(place).overlaps(frame):
            cell.shapes(kept_layer).insert(box(place) & frame)
            kept += 1
    for name in removed:
        cell.shapes(removed_layer).insert(box(start[name]) & frame)
    for name in added:
        cell.shapes(added_layer).insert(box(final[name]))

    # Caption under the frame
    writer = db.TextGenerator.default_generator()
    label = frame.width() / 70
    captions = [f"{args.title}: {len(added)} cells added (red), {len(removed)} removed (blue, where they stood), "
                f"{kept} kept (grey)",
                f"region ({frame.left:.1f}, {frame.bottom:.1f}) to ({frame.right:.1f}, {frame.top:.1f}) um, fill and taps not drawn"]
    for line, caption in enumerate(captions):
        shape = writer.text(caption, layout.dbu, label)
        cell.shapes(text_layer).insert(shape.moved(int(frame.left / layout.dbu), int((frame.bottom - (1.8 + 1.6 * line) * label) / layout.dbu)))
    outline = db.Region(frame.to_itype(layout.dbu)) - db.Region(frame.enlarged(-frame.width() / 800, -frame.width() / 800).to_itype(layout.dbu))
    cell.shapes(text_layer).insert(outline)

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    for layer, colour in ((kept_layer, 0xb0b0b0), (removed_layer, 0x2060e0), (added_layer, 0xe02020), (text_layer, 0x101010)):
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.source_cellview = index
        properties.fill_color = colour
        properties.frame_color = colour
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
    print(f"eco_picture: {len(added)} added, {len(removed)} removed, {kept} kept in the frame; "
          f"wrote {args.out}, {os.path.getsize(args.out) // 1024} KB")


if __name__ == "__main__":
    main()
