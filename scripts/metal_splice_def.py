#!/usr/bin/env python3
"""Splice of routed nets into an edited DEF"""

import argparse
import sys

from def_digest import (DefError, Tokens, Technology, connections, net_statement, read_names, section_range,
                        split_sections, statements, via_statement)
from metal_hold_def import OPEN_LAYERS


def say(text):
    print(f"metal_splice_def: {text}", flush=True)


def net_blocks(lines, start, end):
    """Each net statement of a section as {name: (first line, last line)}."""
    blocks = {}
    index = start + 1
    while index < end:
        words = lines[index].split()
        if not words:
            index += 1
            continue
        if words[0] != "-" or len(words) < 2:
            raise DefError(f"line {index + 1}: unparsed net statement '{lines[index].strip()}'")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise DefError(f"net {words[1]} has no end")
        blocks[words[1]] = (first, index)
        index += 1
    return blocks


def pins_of(lines, block, where):
    words = " ".join(lines[block[0]:block[1] + 1]).split()
    if words[-1] == ";":
        words = words[:-1]
    elif words[-1].endswith(";"):
        words[-1] = words[-1][:-1]
    tokens = Tokens(words, where)
    tokens.expect("-")
    tokens.take()
    return sorted(connections(tokens))


def inside_tap(line, tap, technology):
    """Whether one line of a branch's wires is a segment or patch on the tap's layer inside the tap, which
    the net's own segment already covers and which would only overlap it."""
    layer, x1, y1, x2, y2 = tap
    words = line.split()
    if words[:2] != ["NEW", layer] or words[2] != "(" or words[5] != ")":
        return False
    x, y = int(words[3]), int(words[4])
    rest = words[6:]
    if len(rest) == 4 and rest[0] == "(" and rest[3] == ")":
        end_x = x if rest[1] == "*" else int(rest[1])
        end_y = y if rest[2] == "*" else int(rest[2])
        half = round(technology.layers[layer]["width"] * 1000) // 2
        box = (min(x, end_x) - half, min(y, end_y) - half, max(x, end_x) + half, max(y, end_y) + half)
    elif len(rest) == 7 and rest[:2] == ["RECT", "("] and rest[6] == ")":
        dx1, dy1, dx2, dy2 = (int(value) for value in rest[2:6])
        box = (x + dx1, y + dy1, x + dx2, y + dy2)
    else:
        return False
    return box[0] >= x1 and box[1] >= y1 and box[2] <= x2 and box[3] <= y2


def via_blocks(lines):
    """Each via of the VIAS section as {name: text}."""
    try:
        start, end = section_range(lines, "VIAS")
    except DefError:
        return {}, None
    vias = {}
    current = None
    for index in range(start + 1, end):
        words = lines[index].split()
        if words[:1] == ["-"]:
            current = words[1]
            vias[current] = []
        if current is None:
            raise DefError(f"line {index + 1}: text outside a via")
        vias[current].append(lines[index])
    return {name: "\n".join(text) for name, text in vias.items()}, (start, end)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True, help="DEF with the edits and every old wire")
    parser.add_argument("--routed", required=True, help="DEF of the scratch route")
    parser.add_argument("--changed", required=True, help="changed nets, one a line")
    parser.add_argument("--branches", required=True, help="changed nets that keep their wires and get a branch")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        changed = read_names(args.changed)
        taps = {}
        for line in read_names(args.branches):
            name, layer, *box = line.split()
            taps[name] = (layer, *(int(value) for value in box))
        branched = list(taps)
        technology = Technology(args.lef)
        edited = open(args.edited).read().splitlines()
        routed = open(args.routed).read().splitlines()
        edited_nets = net_blocks(edited, *section_range(edited, "NETS"))
        routed_nets = net_blocks(routed, *section_range(routed, "NETS"))

        # The scratch route must hold the changed nets alone, with the edited pins, and each branch
        # with pins of its net and the tap
        whole = [name for name in changed if name not in branched]
        extra = sorted(set(routed_nets) - set(whole) - {f"{name}__branch" for name in branched})
        if extra:
            raise DefError(f"the scratch route has regular nets that are not changed: {', '.join(extra[:5])}")
        for name in changed:
            routed_name = f"{name}__branch" if name in branched else name
            if name not in edited_nets or routed_name not in routed_nets:
                raise DefError(f"changed net {name} is missing from the edited or the routed DEF")
            edited_pins = pins_of(edited, edited_nets[name], args.edited)
            routed_pins = pins_of(routed, routed_nets[routed_name], args.routed)
            if name in branched:
                tap = ("PIN", f"{name}__tap")
                if tap not in routed_pins or not set(routed_pins) - {tap} <= set(edited_pins) or len(routed_pins) < 2:
                    raise DefError(f"the branch of {name} has pins that the net does not have")
            elif edited_pins != routed_pins:
                raise DefError(f"changed net {name} has other pins in the scratch route than in the edited DEF")

        # Vias that the router made go into the VIAS section
        edited_vias, edited_range = via_blocks(edited)
        routed_vias, _ = via_blocks(routed)
        new_vias = []
        for name, text in routed_vias.items():
            if name in edited_vias:
                if text != edited_vias[name]:
                    raise DefError(f"via {name} differs between the scratch route and the edited DEF")
            else:
                new_vias.append(text)

        # Replace each changed net's statement, keeping every other line as it stands; a branched net
        # keeps its own statement and takes the branch's wires after its own
        replacement = {}
        for name in whole:
            first, last = routed_nets[name]
            replacement[edited_nets[name][0]] = (edited_nets[name][1], routed[first:last + 1])
        for name in branched:
            first, last = routed_nets[f"{name}__branch"]
            wiring = next((i for i in range(first, last + 1) if routed[i].split()[:2] == ["+", "ROUTED"]), None)
            if wiring is None:
                raise DefError(f"the branch of {name} has no wires")
            branch = routed[wiring:last + 1]
            branch[0] = branch[0].replace("+ ROUTED", "NEW", 1)
            branch[-1] = branch[-1].rstrip().rstrip(";").rstrip()
            branch = [line for line in branch if not inside_tap(line, taps[name], technology)]
            if not branch:
                raise DefError(f"the branch of {name} has no wires outside its tap")
            own_first, own_last = edited_nets[name]
            own = edited[own_first:own_last + 1]
            own[-1] = own[-1].rstrip().rstrip(";").rstrip()
            replacement[own_first] = (own_last, own + branch[:-1] + [branch[-1] + " ;"])
        out_lines = []
        index = 0
        while index < len(edited):
            if index in replacement:
                last, text = replacement[index]
                out_lines += text
                index = last + 1
                continue
            if edited_range and index == edited_range[0] and new_vias:
                out_lines.append(f"VIAS {len(edited_vias) + len(new_vias)} ;")
                index += 1
                continue
            if edited_range and index == edited_range[1] and new_vias:
                out_lines += new_vias
            out_lines.append(edited[index])
            index += 1
        if new_vias and not edited_range:
            raise DefError("the router made vias, and the edited DEF has no VIAS section to take them")

        # Check that the new wires stay on M1 to M4
        sections = split_sections(args.routed)
        if "VIAS" in sections:
            for first, words in statements(args.routed, "VIAS", sections["VIAS"][1]):
                via_statement(Tokens(words, f"{args.routed}:{first}"), technology)
        for first, words in statements(args.routed, "NETS", sections["NETS"][1]):
            name, _, _, shapes = net_statement(Tokens(words, f"{args.routed}:{first}"), technology, False)
            upper = sorted({shape[1] for shape in shapes} - OPEN_LAYERS)
            if upper:
                raise DefError(f"the router wired {name} on {', '.join(upper)}")
            if not shapes and len(pins_of(routed, routed_nets[name], args.routed)) > 1:
                raise DefError(f"the scratch route left {name} without wires")
    except (DefError, OSError) as error:
        say(f"FAIL {error}")
        return 1

    with open(args.out, "w") as out:
        out.write("\n".join(out_lines) + "\n")
    say(f"{len(whole)} nets spliced whole, {len(branched)} with a branch, {len(new_vias)} new vias, "
        f"{len(edited_nets) - len(changed)} nets kept as they stand")
    say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
