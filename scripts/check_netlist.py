#!/usr/bin/env python3
"""Netlist cell count, area and threshold shares."""

import argparse
import collections
import re
import sys

FLAVOURS = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT"}
SCAN_TWIN = re.compile(r"^(DFFHQN|SDFH)x\d_ASAP7_75t_(L|R|SL)$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7|^TIE(HI|LO)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
    return sizes


def instances(path, top):
    """Cell name of every instance in the top module of a flat netlist."""
    text = open(path).read()
    body = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not body:
        sys.exit(f"check_netlist: FAIL no module {top} in {path}")
    statements = re.sub(r"//[^\n]*", "", body.group(1)).split(";")
    cells = []
    for statement in statements:
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", statement)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "module"):
            cells.append(match.group(1))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-slvt", type=float, default=25.0, help="percent of cells")
    parser.add_argument("--report")
    args = parser.parse_args()

    print(f"check_netlist: reading {args.netlist}")
    sizes = lef_sizes(args.lef)
    cells = instances(args.netlist, args.top)
    counts = collections.Counter(cells)
    failures = []

    unknown = sorted(name for name in counts if name not in sizes)
    if unknown:
        failures.append(f"cells without a LEF: {' '.join(unknown[:10])}")
    macros = {name for name in counts if not name.endswith(tuple(FLAVOURS))}
    standard = [name for name in cells if name not in macros and not PHYSICAL.match(name)]
    flavour = collections.Counter(next(v for s, v in FLAVOURS.items() if name.endswith(s)) for name in standard)
    flops = [name for name in standard if FLOP.match(name)]
    no_twin = sorted({name for name in flops if not SCAN_TWIN.match(name)})
    if no_twin:
        failures.append(f"flops without a scan twin: {' '.join(no_twin)}")

    total = len(standard)
    if total == 0:
        failures.append("no standard cells")
        total = 1
    slvt = 100.0 * flavour["SLVT"] / total
    if slvt > args.max_slvt:
        failures.append(f"SLVT share {slvt:.1f}% over {args.max_slvt}%")

    buffers = sum(1 for name in standard if BUFFER.match(name))
    lines = [
        f"cells            {len(standard)}",
        f"cells_no_buffers {len(standard) - buffers}",
        f"flops            {len(flops)}",
        f"macros           {sum(counts[name] for name in macros)}",
        f"cell_area_um2    {sum(sizes.get(name, 0.0) for name in standard):.1f}",
        f"macro_area_um2   {sum(sizes.get(name, 0.0) * counts[name] for name in macros):.1f}",
    ]
    lines += [f"share_{name:<10} {100.0 * flavour[name] / total:.1f}%" for name in ("LVT", "RVT", "SLVT")]
    lines.append("")
    lines += [f"{counts[name]:8d} {name}" for name in sorted(counts, key=lambda n: -counts[n])]
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    print("\n".join(f"check_netlist: {line}" for line in lines[:9]))

    for failure in failures:
        print(f"check_netlist: FAIL {failure}")
    if failures:
        return 1
    print("check_netlist: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
