# GDS merge of a routed DEF with the cell layouts

import sys

import pya


def merge():
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs.split()
    config.read_lef_with_def = False

    # Read the DEF, then clear every cell that a layout file will give
    layout = pya.Layout()
    print(f"def2gds: reading {def_}")
    layout.read(def_, options)
    top_cell = layout.cell(top)
    if top_cell is None:
        print(f"def2gds: FAIL no cell {top} in {def_}")
        return 1
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    for path in gds.split():
        print(f"def2gds: merging {path}")
        layout.read(path)

    # Copy the hierarchy under the top alone, and check that no cell stays empty
    # The macros named in empty have no layout in the kit, so they stay empty cells.
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(top_cell)
    allowed = set(empty.split())
    missing = [c.name for c in result.each_cell() if c.is_empty() and c.name not in allowed]
    for name in missing:
        print(f"def2gds: FAIL cell {name} has no layout")
    orphans = [c.name for c in result.each_cell() if c.name != top and c.parent_cells() == 0]
    for name in orphans:
        print(f"def2gds: FAIL orphan cell {name}")
    if missing or orphans:
        return 1

    result.write(out)
    print(f"def2gds: wrote {out}")
    print("flow: done gds")
    return 0


def_ = globals()["def"]
sys.exit(merge())
