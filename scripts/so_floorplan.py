#!/usr/bin/env python3
"""Partition utilization, channels and orientation"""

import argparse
import re

from so_common import CannotRun, read_lefs, read_text, run

SPACER = re.compile(r"^(FILLER|DECAP)")


class Def:
    def __init__(self, path):
        text = read_text(path, "DEF")
        self.path = path
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if not units or not die:
            raise CannotRun(f"{path} has no UNITS or DIEAREA line")
        scale = float(units.group(1))
        self.die = [int(value) / scale for value in die.groups()]
        self.design = (re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M) or [None, ""])[1]

        # Read rows in um
        self.rows = [(site, int(x) / scale, int(y) / scale, int(nx), int(ny), int(sx) / scale)
                     for site, x, y, nx, ny, sx in re.findall(
                         r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+\d+", text, re.M)]

        # Read placed components in um
        section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
        if not section:
            raise CannotRun(f"{path} has no COMPONENTS section")
        self.components = {}
        for statement in section.group(2).split(";"):
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                continue
            placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            if placed:
                placed = (int(placed.group(1)) / scale, int(placed.group(2)) / scale, placed.group(3))
            self.components[words[1].replace("\\", "")] = (words[2], *(placed or (None, None, None)))
        if len(self.components) != int(section.group(1)):
            raise CannotRun(f"{path} declares {section.group(1)} components and lists {len(self.components)}")


def utilization(verdict, layout, masters, target, low, high):
    if not layout.rows:
        raise CannotRun(f"{layout.path} has no ROW")

    # Take the core as the box around the rows
    heights = set()
    for site, *_ in layout.rows:
        if site not in masters or masters[site].height is None:
            raise CannotRun(f"site {site} is in no LEF file given")
        heights.add(masters[site].height)
    left = min(x for _, x, *_ in layout.rows)
    right = max(x + columns * step for _, x, _, columns, _, step in layout.rows)
    bottom = min(y for _, _, y, *_ in layout.rows)
    top = max(y + count * masters[site].height for site, _, y, _, count, _ in layout.rows)
    core = (right - left) * (top - bottom)
    verdict.say(f"{layout.design}: core {right - left:.3f} x {top - bottom:.3f} um, {core:.1f} um2")

    # Sum cells, taps and macros without fill and decap
    area = {"cells": 0.0, "macros": 0.0}
    unknown = set()
    unplaced = 0
    for master, x, _, _ in layout.components.values():
        if master not in masters or masters[master].width is None:
            unknown.add(master)
            continue
        if x is None:
            unplaced += 1
        if SPACER.match(master) or masters[master].kind == "CORE SPACER":
            continue
        kind = "macros" if masters[master].kind.startswith("BLOCK") else "cells"
        area[kind] += masters[master].width * masters[master].height
    if unknown:
        raise CannotRun(f"masters in no LEF file given: {' '.join(sorted(unknown)[:5])}")
    if unplaced:
        raise CannotRun(f"{unplaced} components of {layout.path} are not placed")
    percent = 100.0 * (area["cells"] + area["macros"]) / core
    verdict.check(low <= percent <= high,
                  f"{layout.design}: utilization {percent:.2f}% (cells and taps {area['cells']:.0f} um2, macros {area['macros']:.0f} um2; "
                  f"target {target:g}%, allowed {low:g} to {high:g}%)")
    return percent


def placement(verdict, top, partition, module, count, channel_limit):
    width = partition.die[2] - partition.die[0]
    height = partition.die[3] - partition.die[1]
    copies = sorted((x, name, y, orient) for name, (master, x, y, orient) in top.components.items() if master == module)
    if len(copies) != count:
        raise CannotRun(f"{top.path} places {len(copies)} instances of {module}, and {count} are expected")
    if any(x is None for x, *_ in copies):
        raise CannotRun(f"an instance of {module} is not placed in {top.path}")
    verdict.say(f"{module}: {width:.3f} x {height:.3f} um, placed at " + ", ".join(f"{name} ({x:g}, {y:g}) {orient}" for x, name, y, orient in copies))

    # Check orientation and order
    for _, name, _, orient in copies:
        verdict.check(orient == "N", f"{name} in R0 (DEF {orient})")
    names = [name for _, name, _, _ in copies]
    numbered = sorted(names, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    verdict.check(names == numbered, f"partitions from west to east: {' '.join(names)}")
    verdict.check(len({y for _, _, y, _ in copies}) == 1, "partitions side by side in one row")

    # Measure the channels
    gaps = []
    for (x, name, _, _), (next_x, next_name, _, _) in zip(copies, copies[1:]):
        gap = next_x - (x + width)
        gaps.append(gap)
        verdict.check(0 <= gap <= channel_limit, f"channel {name} to {next_name}: {gap:.3f} um (0 to {channel_limit:g} um)")
    return gaps


def main():
    parser = argparse.ArgumentParser(description="Partition utilization, channels between partitions and their orientation.")
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--module", default="mre_egress")
    parser.add_argument("--count", type=int, default=4, help="partition instances at the top")
    parser.add_argument("--target", type=float, default=54.0)
    parser.add_argument("--low", type=float, default=50.0)
    parser.add_argument("--high", type=float, default=58.0)
    parser.add_argument("--channel", type=float, default=12.0, help="widest channel, um")
    args = parser.parse_args()

    def body(verdict):
        masters = read_lefs(args.lef)
        verdict.say(f"reading {args.partition_def}")
        partition = Def(args.partition_def)
        if partition.design != args.module:
            raise CannotRun(f"{args.partition_def} is of {partition.design}, not {args.module}")
        percent = utilization(verdict, partition, masters, args.target, args.low, args.high)
        verdict.say(f"reading {args.top_def}")
        top = Def(args.top_def)
        gaps = placement(verdict, top, partition, args.module, args.count, args.channel)
        return f"utilization {percent:.2f}%, channels {min(gaps, default=0):.3f} to {max(gaps, default=0):.3f} um"

    run("so_floorplan", body)


if __name__ == "__main__":
    main()
