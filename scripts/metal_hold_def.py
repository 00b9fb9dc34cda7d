#!/usr/bin/env python3
"""Held copy of a DEF for a metal-only route"""

import argparse
import sys

from def_digest import DefError, Design, Technology, read_names, section_range

# Layers that the change may wire on, and the cut layers between them
OPEN_LAYERS = {"M1", "M2", "M3", "M4", "V1", "V2", "V3"}


def say(text):
    print(f"metal_hold_def: {text}", flush=True)


def special_path(design, shape):
    """A held wire segment as a special path with both ends given, so that it keeps its exact extent."""
    _, layer, _, rule, x1, y1, ext1, x2, y2, ext2, _, mask = shape
    if mask:
        raise DefError(f"masked wire of {shape[2]} is not handled")
    if "extension" in design.technology.layers[layer]:
        raise DefError(f"layer {layer} has a wire extension, which is not handled")
    width = design.width(layer, rule)
    if width % 2:
        raise DefError(f"odd width {width} on {layer} cannot be held exactly")
    half = width // 2
    ext1 = half if ext1 is None else ext1
    ext2 = half if ext2 is None else ext2
    if (x1, y1) == (x2, y2) or (x1 != x2 and y1 != y2):
        raise DefError(f"wire of {shape[2]} from ( {x1} {y1} ) to ( {x2} {y2} ) is not held: neither level nor upright")
    return f"{layer} {width} ( {x1} {y1} {ext1} ) ( {x2} {y2} {ext2} )"


def held_statement(design, name, pins, options, shapes):
    lines = [f"    - {name} " + " ".join(f"( {owner} {pin} )" for owner, pin in pins)]
    for option in options:
        if not option.startswith("NONDEFAULTRULE"):
            lines.append(f"      + {option}")

    # Paths and vias go into one special wire, each patch into one of its own
    paths = []
    rects = []
    for shape in shapes:
        kind = shape[0]
        if kind == "wire":
            paths.append(special_path(design, shape))
        elif kind == "rect":
            _, layer, _, x1, y1, x2, y2, _, mask = shape
            if mask:
                raise DefError(f"masked patch of {name} is not handled")
            rects.append(f"+ ROUTED + RECT {layer} ( {min(x1, x2)} {min(y1, y2)} ) ( {max(x1, x2)} {max(y1, y2)} )")
        elif kind == "via":
            _, cut, _, via_name, _, x, y, orient, _, mask = shape
            if orient != "N" or mask:
                raise DefError(f"rotated or masked via of {name} is not handled")
            bottom = design.technology.via(via_name)["bottom"]
            paths.append(f"{bottom} 0 ( {x} {y} ) {via_name}")
        else:
            raise DefError(f"{kind} shape of {name} is not handled")
    for index, path in enumerate(paths):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + path)
    lines += ["      " + rect for rect in rects]
    lines[-1] += " ;"
    return lines


def wire_rect(design, shape):
    """Extent of a held wire segment, as the database draws it."""
    _, layer, _, rule, x1, y1, ext1, x2, y2, ext2, _, _ = shape
    half = design.width(layer, rule) // 2
    ext1 = half if ext1 is None else ext1
    ext2 = half if ext2 is None else ext2
    if y1 == y2:
        return x1 - ext1, y1 - half, x2 + ext2, y2 + half
    return x1 - half, y1 - ext1, x2 + half, y2 + ext2


def cell_places(design):
    places = {}
    for fields in design.cells:
        for status in ("PLACED", "FIXED", "COVER"):
            if status in fields:
                index = fields.index(status)
                places[fields[0]] = (int(fields[index + 1]), int(fields[index + 2]))
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="edited DEF")
    parser.add_argument("--start", required=True, help="DEF of the start, for the pins that each net had")
    parser.add_argument("--changed", required=True, help="nets to route, one a line")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--branches", required=True,
                        help="list of the nets that keep their wires and get a branch, each with its tap's layer and box")
    args = parser.parse_args()

    try:
        changed = read_names(args.changed)
        if not changed:
            raise DefError(f"{args.changed} names no net")
        technology = Technology(args.lef)
        design = Design(args.def_file, technology)
        start = Design(args.start, technology)
        lines = open(args.def_file).read().splitlines()

        # A changed net wired above M4 keeps its wires if it only gains pins, and gets a branch to them
        # from one of its own segments on M2 to M4. Any other changed net is routed again whole.
        faults = []
        branches = {}
        for name in changed:
            if name not in design.nets:
                faults.append(f"changed net {name} is not a regular net of {args.def_file}")
                continue
            pins, _ = design.nets[name]
            upper = sorted({shape[1] for shape in design.net_shapes[name]} - OPEN_LAYERS)
            if not upper:
                ports = [pin for owner, pin in pins if owner == "PIN"]
                if ports:
                    faults.append(f"changed net {name} reaches the port {ports[0]}, whose pin is above M4")
                continue
            old_pins = start.nets[name][0] if name in start.nets else []
            lost = sorted(set(old_pins) - set(pins))
            taps = [shape for shape in design.net_shapes[name] if shape[0] == "wire" and shape[1] in ("M2", "M3", "M4")]
            if not old_pins or lost or not taps:
                faults.append(f"changed net {name} has wires on {', '.join(upper)} and "
                              f"{'loses pins' if lost else 'no segment on M2 to M4 to branch from'}; routing it "
                              f"again on M1 to M4 would change those masks, so map the change onto another net")
                continue
            branches[name] = (sorted(set(pins) - set(old_pins)), old_pins, taps)
        if faults:
            for fault in faults:
                say(f"FAIL {fault}")
            return 1

        # Tap of each branch: the net's segment on M2 to M4 nearest the middle of the pins that it gains
        places = cell_places(design)
        for name, (gained, old_pins, taps) in branches.items():
            points = [places[owner] for owner, _ in gained]
            middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

            def distance(shape):
                x1, y1, x2, y2 = wire_rect(design, shape)
                return abs((x1 + x2) / 2 - middle[0]) + abs((y1 + y2) / 2 - middle[1])
            tap = min(taps, key=distance)
            branches[name] = (gained, old_pins, tap)
            say(f"{name} keeps its wires and branches to {len(gained)} new pins from its {tap[1]} segment "
                f"at {wire_rect(design, tap)}")

        # Block pins that stand for the taps
        pins_start, pins_end = section_range(lines, "PINS")
        pin_count = int(lines[pins_start].split()[1])
        out_lines = lines[:pins_start] + [f"PINS {pin_count + len(branches)} ;"] + lines[pins_start + 1:pins_end]
        for name, (_, _, tap) in branches.items():
            x1, y1, x2, y2 = wire_rect(design, tap)
            out_lines += [f"    - {name}__tap + NET {name}__branch + DIRECTION INPUT + USE SIGNAL",
                          "      + PORT",
                          f"        + LAYER {tap[1]} ( 0 0 ) ( {x2 - x1} {y2 - y1} )",
                          f"        + FIXED ( {x1} {y1} ) N ;"]
        out_lines += lines[pins_end:]
        lines = out_lines

        # Special nets: the supplies as they stand, then every held net, a branched one without its tap
        special_start, special_end = section_range(lines, "SPECIALNETS")
        nets_start, nets_end = section_range(lines, "NETS")
        held = [key for key in design.nets if not key.startswith("special ") and (key not in changed or key in branches)]
        special_count = sum(1 for key in design.nets if key.startswith("special "))
        out_lines = lines[:special_start]
        out_lines.append(f"SPECIALNETS {special_count + len(held)} ;")
        out_lines += lines[special_start + 1:special_end]
        held_shapes = 0
        for name in held:
            pins, options = design.nets[name]
            shapes = design.net_shapes[name]
            if name in branches:
                _, pins, tap = branches[name]
                shapes = [shape for shape in shapes if shape is not tap]
            out_lines += held_statement(design, name, pins, options, shapes)
            held_shapes += len(shapes)
        out_lines.append("END SPECIALNETS")
        out_lines += lines[special_end + 1:nets_start]

        # Regular nets: the changed ones without their old wires, and the branches
        routed = [name for name in changed if name not in branches]
        out_lines.append(f"NETS {len(routed) + len(branches)} ;")
        old_shapes = 0
        for name in routed:
            pins, options = design.nets[name]
            old_shapes += len(design.net_shapes[name])
            statement = f"    - {name} " + " ".join(f"( {owner} {pin} )" for owner, pin in pins)
            statement += "".join(f" + {option}" for option in options) + " ;"
            out_lines.append(statement)
        for name, (gained, _, _) in branches.items():
            out_lines.append(f"    - {name}__branch ( PIN {name}__tap ) " + " ".join(f"( {owner} {pin} )" for owner, pin in gained)
                             + " + USE SIGNAL ;")
        out_lines.append("END NETS")
        out_lines += lines[nets_end + 1:]
    except (DefError, OSError) as error:
        say(f"FAIL {error}")
        return 1

    with open(args.out, "w") as out:
        out.write("\n".join(out_lines) + "\n")
    with open(args.branches, "w") as out:
        for name, (_, _, tap) in branches.items():
            out.write(f"{name} {tap[1]} {' '.join(str(value) for value in wire_rect(design, tap))}\n")
    say(f"{len(held) - len(branches)} nets held as special nets, {len(branches)} held with a branch to route, "
        f"{held_shapes} shapes")
    say(f"{len(routed)} nets to route again, {old_shapes} shapes of their old wires taken out")
    say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
