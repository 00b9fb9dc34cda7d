#!/usr/bin/env python3
"""Broken copies of a level's hand-off views."""

import argparse
import os
import re
import sys


def cut(source, target):
    with open(source, "rb") as original:
        data = original.read()
    with open(target, "wb") as out:
        out.write(data[: len(data) // 2])


def edit(source, target, change):
    with open(source) as original:
        text = original.read()
    changed = change(text)
    if changed == text:
        raise ValueError(f"{target}: the change matched nothing in {source}")
    with open(target, "w") as out:
        out.write(changed)


def drop_group(text, head):
    """Drop the braced group that begins with head."""
    start = text.find(head)
    if start < 0:
        return text
    depth = 0
    for end in range(start + len(head) - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            return text[:start] + text[end + 1:]
    return text


def rename_cell(source, target, old, new):
    """Rename a GDS structure in place; both names have the same length."""
    with open(source, "rb") as original:
        data = original.read()
    if len(old) != len(new) or old.encode() not in data:
        raise ValueError(f"{target}: cannot rename {old} in {source}")
    with open(target, "wb") as out:
        out.write(data.replace(old.encode(), new.encode()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--good", required=True, help="the level's hand-off folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", default="clk", help="the signal pin that the abstract loses or moves")
    parser.add_argument("--output", default="eg_valid[0]", help="the output whose delays the constraints lose")
    parser.add_argument("--bump-map", help="the top's bump map, whose first bump is moved or shrunk")
    parser.add_argument("--top-gds", help="the top's GDS, in which the level is renamed")
    args = parser.parse_args()
    level = args.level
    os.makedirs(os.path.join(args.out, "cut"), exist_ok=True)

    def good(name):
        return os.path.join(args.good, name)

    def bad(name):
        print(f"handoff_bad_views: {name}")
        return os.path.join(args.out, name)

    # Cut each file that a tool parses in half
    for name in (f"{level}.lef", f"{level}_SS.lib", f"{level}_shift_SS.lib", f"{level}.v", f"{level}.spef", f"{level}.gds"):
        cut(good(name), bad(f"cut/{name}"))

    # Abstract: a pin renamed, a pin moved off the edge, the M3 blockage dropped, the outline widened
    pin = re.escape(args.pin)
    edit(good(f"{level}.lef"), bad(f"{level}.pin.lef"),
         lambda text: re.sub(rf"^(  (?:PIN|END) ){pin}$", r"\1renamed_pin", text, flags=re.MULTILINE))
    edit(good(f"{level}.lef"), bad(f"{level}.inside.lef"),
         lambda text: re.sub(rf"(  PIN {pin}\n.*?RECT )[^;]*;", r"\g<1>10 10 10.024 10.084 ;", text, count=1, flags=re.DOTALL))
    edit(good(f"{level}.lef"), bad(f"{level}.blockage.lef"),
         lambda text: re.sub(r"(  OBS\n(?:.*\n)*?)    LAYER M3 ;\n(?:\s+RECT [^\n]*\n)+", r"\1", text, count=1))
    edit(good(f"{level}.lef"), bad(f"{level}.size.lef"),
         lambda text: re.sub(r"SIZE ([\d.]+) BY", lambda size: f"SIZE {float(size.group(1)) + 1:.3f} BY", text, count=1))

    # Abstract: the macro under another name, then the power pin without its shapes
    edit(good(f"{level}.lef"), bad(f"{level}.macro.lef"),
         lambda text: re.sub(rf"^(MACRO|END) {level}$", rf"\1 {level}_renamed", text, flags=re.MULTILINE))
    edit(good(f"{level}.lef"), bad(f"{level}.supply.lef"),
         lambda text: re.sub(r"(  PIN VDD\n(?:    (?!PORT)[A-Z][^\n]*\n)*)(?:    PORT\n(?:[^\n]*\n)*?    END\n)+", r"\1", text, count=1))

    # Liberty: the cell under another name, then the cell without a pin
    edit(good(f"{level}_SS.lib"), bad(f"{level}_SS.cell.lib"),
         lambda text: text.replace(f'cell ("{level}")', f'cell ("{level}_renamed")', 1))
    edit(good(f"{level}_SS.lib"), bad(f"{level}_SS.pin.lib"), lambda text: drop_group(text, f'\n    pin("{args.pin}") {{'))
    edit(good(f"{level}_shift_SS.lib"), bad(f"{level}_shift_SS.cell.lib"),
         lambda text: text.replace(f'cell ("{level}")', f'cell ("{level}_renamed")', 1))

    # Layout: the top cell renamed, and with --top-gds the partition renamed under the top
    rename_cell(good(f"{level}.gds"), bad(f"{level}.name.gds"), level, level[:-1] + "x")
    if args.top_gds:
        rename_cell(args.top_gds, bad("top.partition.gds"), level, level[:-1] + "x")

    # Netlist: no port declarations
    with open(bad(f"{level}.empty.v"), "w") as out:
        out.write(f"module {level} ();\nendmodule\n")

    # Parasitics: the first net dropped
    edit(good(f"{level}.spef"), bad(f"{level}.net.spef"),
         lambda text: re.sub(r"\*D_NET .*?\*END\n", "", text, count=1, flags=re.DOTALL))

    # Constraints: the egress ports misnamed
    edit(good(f"{level}.func.sdc"), bad(f"{level}.ports.func.sdc"),
         lambda text: text.replace("get_ports {eg_", "get_ports {egress_"))

    # Constraints: the sign-off command's procedures sourced again, one output without its delays,
    # the clock slowed, and the clock tree left ideal
    edit(good(f"{level}.func.sdc"), bad(f"{level}.procedure.func.sdc"),
         lambda text: text + "source /opt/signoff/sdc.tcl\n")
    output = re.escape(args.output)
    edit(good(f"{level}.func.sdc"), bad(f"{level}.delay.func.sdc"),
         lambda text: re.sub(rf"^set_output_delay [^\n]*\[get_ports \{{{output}\}}\]\n", "", text, flags=re.MULTILINE))
    edit(good(f"{level}.func.sdc"), bad(f"{level}.period.func.sdc"),
         lambda text: re.sub(r"^(create_clock -name clk -period )1000\.0000", r"\g<1>1100.0000", text, flags=re.MULTILINE))
    edit(good(f"{level}.func.sdc"), bad(f"{level}.tree.func.sdc"),
         lambda text: re.sub(r"^set_propagated_clock .*\n", "", text, flags=re.MULTILINE))

    # Bump map: the first bump 1 mm east, then its pad narrower than a strap
    if args.bump_map:
        edit(args.bump_map, bad("bumps.off.csv"),
             lambda text: re.sub(r"^(B0_0,\w+,)([\d.]+)", lambda bump: f"{bump.group(1)}{float(bump.group(2)) + 1000:.3f}",
                                 text, count=1, flags=re.MULTILINE))
        edit(args.bump_map, bad("bumps.small.csv"),
             lambda text: re.sub(r"^(B0_0,\w+,[\d.]+,[\d.]+,)[\d.]+", r"\g<1>1.0", text, count=1, flags=re.MULTILINE))
    return 0


if __name__ == "__main__":
    sys.exit(main())
