#!/usr/bin/env python3
"""SLVT share of each level"""

import argparse
import collections
import re

from so_common import CannotRun, read_verilog, run

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def share(verdict, level, path, limit):
    verdict.say(f"reading {path}")
    modules = read_verilog(path)
    if level not in modules:
        raise CannotRun(f"{path} has no module {level}")
    masters = collections.Counter(instance.master for instance in modules[level].instances)

    # Count standard cells with a signal pin, as the final netlist holds them
    flavours = collections.Counter()
    for master, count in masters.items():
        match = FLAVOUR.search(master)
        if match and not PHYSICAL.match(master):
            flavours[match.group(1)] += count
    cells = sum(flavours.values())
    if cells == 0:
        raise CannotRun(f"{path} holds no standard cell in {level}")

    percent = 100.0 * flavours["SL"] / cells
    split = ", ".join(f"{name} {flavours[name]}" for name in ("L", "R", "SL", "SRAM") if flavours[name])
    verdict.check(percent <= limit, f"{level}: {flavours['SL']} SLVT of {cells} cells, {percent:.2f}% (limit {limit:g}%; {split})")
    return f"{level} {percent:.2f}%"


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of each level's netlist.")
    parser.add_argument("levels", nargs="+", metavar="MODULE=NETLIST")
    parser.add_argument("--limit", type=float, default=25.0, help="percent")
    args = parser.parse_args()

    def body(verdict):
        figures = []
        for pair in args.levels:
            level, _, path = pair.partition("=")
            if not path:
                raise CannotRun(f"'{pair}' is not MODULE=NETLIST")
            figures.append(share(verdict, level, path, args.limit))
        return "SLVT " + ", ".join(figures) + f" (limit {args.limit:g}%)"

    run("so_slvt_share", body)


if __name__ == "__main__":
    main()
