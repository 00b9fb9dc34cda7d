# Hand-off GDS read back

import re
import sys

import pya


def main():
    print(f"read_gds: reading {gds}")
    layout = pya.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        print(f"read_gds: FAIL cannot read {gds}: {error}")
        return 1

    # Find the one top cell, named as the design
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        print(f"read_gds: FAIL top cells {tops}, expected [{top!r}]")
        return 1
    cell = layout.cell(top)
    box = cell.dbbox()
    print(f"read_gds: top cell {top}, {layout.cells()} cells, bounding box {box.width():.3f} x {box.height():.3f} um")

    # Match the outline with the abstract's size
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", open(lef).read(), re.MULTILINE)
    if size is None:
        print(f"read_gds: FAIL no SIZE in {lef}")
        return 1
    width, height = float(size.group(1)), float(size.group(2))
    if box.left != 0 or box.bottom != 0 or abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
        print(f"read_gds: FAIL the layout spans {box}, the abstract {width} x {height} um")
        return 1

    # Check that every cell named below the top holds a layout and is placed
    for name in globals().get("subcells", "").split():
        sub = layout.cell(name)
        placed = sum(1 for instance in cell.each_inst() if instance.cell.name == name)
        if sub is None or sub.is_empty() or placed == 0:
            print(f"read_gds: FAIL no layout of {name} placed under {top}")
            return 1
        print(f"read_gds: {name} placed {placed} times")
    print("flow: done read_gds")
    return 0


sys.exit(main())
