#!/usr/bin/env python3
"""Masks that change between two GDS"""

import argparse
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as tree
from collections import Counter, defaultdict

import klayout.db as db

# ASAP7 layers below M1 (front end and middle of line) are base layers; M1 to M9 and V1 to V9 are metal
BASE_LAYERS = {"well", "fin", "Gate", "Dummy", "GCut", "Active", "Nselect", "Pselect", "LIG", "LISD", "V0", "SDT",
               "SLVT", "LVT", "SRAMVT", "SRAMDRC", "P_SUB"}
METAL_LAYER = re.compile(r"^(M|V)[1-9]$")
LOGIC_CELL = re.compile(r"^(A|AO|AOI|NAND|NOR|OR|OA|OAI|INV|XOR|XNOR|SDF|DFF|BUF|MAJ)\w*_ASAP7_")


class CannotRun(Exception):
    """An input that cannot be read or compared."""


def say(text):
    print(f"mask_diff: {text}", flush=True)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def layer_names(path):
    """{(layer, datatype): name} from a KLayout layer properties file."""
    if not path:
        return {}
    try:
        root = tree.parse(path).getroot()
    except (OSError, tree.ParseError) as error:
        raise CannotRun(f"cannot read the layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = entry.findtext("source") or ""
        name = entry.findtext("name") or ""
        numbers = re.match(r"^(\d+)/(\d+)", source)
        if numbers and name:
            # Names read like "19 / 0  M1 drawing 19/0@1"
            name = re.sub(r"^\d+\s*/\s*\d+\s+", "", name)
            names[(int(numbers.group(1)), int(numbers.group(2)))] = re.sub(r"\s+\d+/\d+(@\d+)?$", "", name).strip()
    if not names:
        raise CannotRun(f"{path} names no layer")
    return names


def layer_class(name):
    first = name.split()[0] if name else ""
    if first in BASE_LAYERS:
        return "base"
    if METAL_LAYER.match(first):
        return "metal"
    return "other"


def read_gds(path):
    if not os.path.isfile(path):
        raise CannotRun(f"there is no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def instance_keys(cell, names):
    """Instances of a cell by child name, transformation and array, each key with its instances."""
    found = defaultdict(list)
    for instance in cell.each_inst():
        array = (instance.na, instance.nb, str(instance.a), str(instance.b)) if instance.is_regular_array() else None
        found[(names[instance.cell_index], str(instance.cplx_trans), array)].append(instance)
    return found


class Side:
    """One GDS: its layout, top cell, layer indexes and cell names."""

    def __init__(self, path):
        started = time.monotonic()
        self.path = path
        self.layout, self.top = read_gds(path)
        self.layers = {(info.layer, info.datatype): index for index, info in zip(self.layout.layer_indexes(), self.layout.layer_infos())}
        self.names = {index: self.layout.cell_name(index) for index in range(self.layout.cells())}
        self.cells = {name: index for index, name in self.names.items()}
        say(f"read {path}: {len(self.cells)} cells, {len(self.layers)} layers, in {time.monotonic() - started:.1f} s")

    def own(self, cell, key):
        index = self.layers.get(key)
        return db.Region(cell.shapes(index)) if index is not None else db.Region()

    def texts(self, cell, key):
        index = self.layers.get(key)
        if index is None:
            return Counter()
        return Counter(str(shape.text) for shape in cell.shapes(index).each(db.Shapes.STexts))

    def placements(self, name):
        """Transformations of every placement of a cell in the top cell's coordinates."""
        if self.names[self.top.cell_index()] == name:
            return [db.ICplxTrans()]
        walker = db.RecursiveInstanceIterator(self.layout, self.top)
        walker.targets = [self.cells[name]]
        return [item.trans() * item.inst_trans() for item in walker.each()]

    def flat(self, key, window):
        """The layer's shapes, flattened, inside a window region."""
        index = self.layers.get(key)
        if index is None:
            return db.Region()
        return db.Region(db.RecursiveShapeIterator(self.layout, self.top, index, window, False)) & window


def compare_cell(reference, changed, name, layers, windows, labels):
    """Differences of one cell defined in both files, as windows per layer in the cell's coordinates."""
    cell_a = reference.layout.cell(reference.cells[name])
    cell_b = changed.layout.cell(changed.cells[name])
    found = defaultdict(db.Region)

    # Own shapes: the exclusive-or of the merged shapes of each layer
    for key in layers:
        difference = reference.own(cell_a, key) ^ changed.own(cell_b, key)
        if not difference.is_empty():
            found[key] += difference
        if reference.texts(cell_a, key) != changed.texts(cell_b, key):
            labels.add(key)

    # Instances: every placement that is not in both, with the layers that its cell draws on
    keys_a = instance_keys(cell_a, reference.names)
    keys_b = instance_keys(cell_b, changed.names)
    moved = 0
    for side, mine, other in ((reference, keys_a, keys_b), (changed, keys_b, keys_a)):
        for key, instances in mine.items():
            extra = len(instances) - len(other.get(key, ()))
            if extra <= 0:
                continue
            moved += extra
            child = side.layout.cell(instances[0].cell_index)
            # Placements under one key are alike, so any of them stands for the extra ones
            for instance in instances[:extra]:
                for layer in layers:
                    index = side.layers.get(layer)
                    if index is not None and not child.bbox(index).empty():
                        found[layer].insert(instance.bbox(index))
    if found:
        for key, region in found.items():
            windows[name][key] += region
    return moved


def compare(reference, changed):
    """Layers whose flattened shapes differ, with the differing area, and the layers whose labels differ."""
    if reference.layout.dbu != changed.layout.dbu:
        raise CannotRun(f"the database units differ: {reference.layout.dbu} and {changed.layout.dbu}")
    top = reference.names[reference.top.cell_index()]
    if changed.names[changed.top.cell_index()] != top:
        raise CannotRun(f"the top cells differ: {top} and {changed.names[changed.top.cell_index()]}")
    layers = sorted(set(reference.layers) | set(changed.layers))

    # Cells defined in both files, compared one by one
    started = time.monotonic()
    windows = defaultdict(lambda: defaultdict(db.Region))
    labels = set()
    common = sorted(set(reference.cells) & set(changed.cells))
    differing, placements = [], 0
    for name in common:
        moved = compare_cell(reference, changed, name, layers, windows, labels)
        if name in windows:
            differing.append(name)
        if name == top:
            placements = moved
    say(f"compared {len(common)} cells defined in both files in {time.monotonic() - started:.1f} s: "
        f"{len(differing)} differ ({', '.join(differing[:8]) or 'none'}{', ...' if len(differing) > 8 else ''}), "
        f"{placements} placements of the top cell are in one file only")

    # Windows in the top cell's coordinates, through every placement of a differing cell in either file
    started = time.monotonic()
    top_windows = defaultdict(db.Region)
    for name in differing:
        for side in (reference, changed):
            for placement in side.placements(name):
                for key, region in windows[name].items():
                    top_windows[key] += region.transformed(placement)

    # Flatten both files inside the windows and compare the merged shapes
    result = {}
    for key in layers:
        window = top_windows.get(key)
        if window is None or window.is_empty():
            result[key] = (False, 0.0, 0)
            continue
        window.merge()
        difference = reference.flat(key, window) ^ changed.flat(key, window)
        area = difference.area() * reference.layout.dbu ** 2
        result[key] = (not difference.is_empty(), area, window.count())
    say(f"flattened {sum(1 for key in layers if result[key][2])} layers inside their windows in {time.monotonic() - started:.1f} s")
    return layers, result, labels, differing, placements


def report(args, reference, changed, names):
    layers, result, labels, differing, placements = compare(reference, changed)
    rows = []
    for key in layers:
        name = names.get(key, "")
        differs, area, count = result[key]
        rows.append((f"{key[0]}/{key[1]}", name or "-", layer_class(name), differs, area, count, key in labels))
    changed_rows = [row for row in rows if row[3]]
    by_class = Counter(row[2] for row in changed_rows)

    def label(row):
        return f"{row[1]} ({row[0]})" if row[1] != "-" else row[0]

    lines = [f"Mask list of {reference.names[reference.top.cell_index()]}", "",
             f"Reference  {os.path.relpath(reference.path)}  {os.path.getsize(reference.path)} bytes  sha256 {digest(reference.path)}",
             f"Changed    {os.path.relpath(changed.path)}  {os.path.getsize(changed.path)} bytes  sha256 {digest(changed.path)}",
             f"Cells      {len(differing)} defined differently in the two files"
             + (f" ({', '.join(differing)})" if differing else "")
             + f", {placements} placements of the top cell in one file only", "",
             f"{'Layer':<20} {'GDS':<8} {'Class':<6} {'Mask':<8} {'Windows':>8} {'XOR um2':>12}  Labels"]
    for gds, name, kind, differs, area, count, relabelled in rows:
        lines.append(f"{name:<20} {gds:<8} {kind:<6} {'changes' if differs else 'same':<8} "
                     f"{count:>8} {area:>12.4f}  {'differ' if relabelled else 'same'}")
    lines += ["",
              "Masks that change: " + (", ".join(label(row) for row in changed_rows) or "none"),
              "Base layers that change: " + (", ".join(label(row) for row in changed_rows if row[2] == "base") or "none"),
              "",
              "Each cell defined in both files is compared by its own shapes (the exclusive-or of each layer's merged shapes) "
              "and its placements (child, transformation, array). Every difference gives a window on each layer that it draws on, "
              "in the top cell's coordinates through every placement of the cell. Each layer is then flattened inside its windows "
              "in both files, and its mask changes where the exclusive-or of the merged shapes is not empty. Outside the windows "
              "the two files are equal by construction. Labels are compared as text and are no mask."]
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        say(f"wrote {args.out}")
    print("\n".join(lines), flush=True)
    say(f"{len(changed_rows)} of {len(rows)} layers change: " + ", ".join(f"{by_class[kind]} {kind}" for kind in ("base", "metal", "other")))
    return 0


def moved_copy(args):
    """Write a copy of a GDS with one logic cell of its top moved by one site."""
    layout, top = read_gds(args.move_from)
    shift = int(round(args.shift_um / layout.dbu))
    candidates = [instance for instance in top.each_inst()
                  if not instance.is_regular_array() and LOGIC_CELL.match(layout.cell_name(instance.cell_index))]
    if not candidates:
        raise CannotRun(f"{args.move_from} places no logic cell in its top cell")
    chosen = min(candidates, key=lambda instance: (instance.bbox().bottom, instance.bbox().left))
    before = chosen.bbox()
    chosen.transform(db.Trans(shift, 0))
    layout.write(args.moved_copy)
    say(f"moved {layout.cell_name(chosen.cell_index)} at ({before.left * layout.dbu:.3f}, {before.bottom * layout.dbu:.3f}) um "
        f"by {args.shift_um} um in x, wrote {args.moved_copy}")
    return 0


def check_list(args):
    """The mask list must be whole and made from the GDS that is handed over."""
    if not os.path.isfile(args.check):
        raise CannotRun(f"there is no mask list {args.check}")
    text = open(args.check).read()
    made_from = re.search(r"^Changed\s+\S+\s+(\d+) bytes\s+sha256 ([0-9a-f]{64})$", text, re.M)
    if not made_from or not re.search(r"^Masks that change: ", text, re.M) or not re.search(r"^Base layers that change: ", text, re.M):
        raise CannotRun(f"{args.check} lacks its Changed line or its summary")
    if not os.path.isfile(args.gds):
        raise CannotRun(f"there is no GDS {args.gds}")
    if made_from.group(2) != digest(args.gds):
        say(f"FAIL the mask list {args.check} was made from another GDS than {args.gds}")
        return 1
    say(f"the mask list {args.check} was made from {args.gds} ({made_from.group(1)} bytes)")
    say("PASS " + re.search(r"^Masks that change: .*$", text, re.M).group(0))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Lists the GDS layers whose shapes differ between a reference layout and a changed one.")
    parser.add_argument("reference", nargs="?", help="GDS of the reference layout")
    parser.add_argument("changed", nargs="?", help="GDS of the changed layout")
    parser.add_argument("--layer-properties", help="KLayout layer properties (.lyp) that name the layers")
    parser.add_argument("--out", help="mask list to write")
    parser.add_argument("--moved-copy", metavar="GDS", help="write a copy of --from with one logic cell moved, and compare nothing")
    parser.add_argument("--from", dest="move_from", metavar="GDS", help="the GDS to copy for --moved-copy")
    parser.add_argument("--shift-um", type=float, default=0.054, help="distance of the move, by default one ASAP7 site")
    parser.add_argument("--check", metavar="LIST", help="check that a mask list was made from --gds, and compare nothing")
    parser.add_argument("--gds", help="the GDS that --check expects")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        if args.moved_copy:
            if not args.move_from:
                raise CannotRun("--moved-copy needs --from")
            return moved_copy(args)
        if args.check:
            return check_list(args)
        if not args.reference or not args.changed:
            raise CannotRun("give the reference and the changed GDS")
        names = layer_names(args.layer_properties)
        status = report(args, Side(args.reference), Side(args.changed), names)
    except CannotRun as error:
        print(f"mask_diff: FAIL, cannot run: {error}", flush=True)
        return 2
    say(f"done in {time.monotonic() - started:.1f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
