#!/usr/bin/env python3
"""Partition and top outlines, channels and orientation"""

import argparse
import math
import re
import tomllib

from so_common import CannotRun, read_lefs, read_text, read_verilog, run

SPACER = re.compile(r"^(FILLER|DECAP)")
FLOP = re.compile(r"^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$")
SITE = "asap7sc7p5t"

# The top floorplan rounds the die width up to 0.432 um, eight sites and nine M5 tracks
TOP_WIDTH_STEP = 0.432


class Def:
    def __init__(self, path):
        text = read_text(path, "DEF")
        self.path = path
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
        if not units or not die:
            raise CannotRun(f"{path} has no UNITS or DIEAREA line, or a die that is not a rectangle")
        self.units = int(units.group(1))
        scale = float(self.units)
        self.die_dbu = [int(value) for value in die.groups()]
        self.die = [value / scale for value in self.die_dbu]
        self.design = (re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M) or [None, ""])[1]

        # Read rows in database units
        self.rows_dbu = [(site, int(x), int(y), int(nx), int(ny), int(sx), int(sy))
                         for site, x, y, nx, ny, sx, sy in re.findall(
                             r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)]
        declared = re.findall(r"^\s*ROW\s", text, re.M)
        if len(declared) != len(self.rows_dbu):
            raise CannotRun(f"{path} has {len(declared)} ROW lines, of which {len(self.rows_dbu)} could be read")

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

    def core_dbu(self, masters):
        """Box around the rows, as the placer takes the core."""
        if not self.rows_dbu:
            raise CannotRun(f"{self.path} has no ROW")
        boxes = []
        for site, x, y, columns, count, step_x, step_y in self.rows_dbu:
            if site not in masters or masters[site].height is None:
                raise CannotRun(f"site {site} is in no LEF file given")
            width = round(masters[site].width * self.units)
            height = round(masters[site].height * self.units)
            right = x + (columns - 1) * step_x + width if columns > 1 else x + width
            top = y + (count - 1) * step_y + height if count > 1 else y + height
            boxes.append((x, y, right, top))
        return [min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes)]


# Read the flow's settings and the locked goal

def read_settings(path):
    """Values of the 'set NAME VALUE' lines of a Tcl settings file."""
    settings = {}
    for line in read_text(path, "settings").splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def setting(settings, name, path="the settings"):
    if name not in settings:
        raise CannotRun(f"{path} set no {name}")
    try:
        return float(settings[name])
    except ValueError:
        raise CannotRun(f"{name} in {path} is not a number: {settings[name]!r}") from None


def die_goal(path):
    """The locked goal's largest die area, um2."""
    try:
        limits = tomllib.loads(read_text(path, "limits"))
    except tomllib.TOMLDecodeError as error:
        raise CannotRun(f"{path} is not TOML ({error})") from None
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2" and "max" in goal]
    if len(goals) != 1:
        raise CannotRun(f"{path} has {len(goals)} die_area_um2 goals with a max, and one is expected")
    return float(goals[0]["max"])


# Derive the outlines as the floorplans do

class Outline:
    def __init__(self, name, die_width, die_height, core):
        self.name = name
        self.die_width = die_width
        self.die_height = die_height
        self.core = core
        self.notes = []


def site_of(masters):
    if SITE not in masters or masters[SITE].width is None:
        raise CannotRun(f"site {SITE} is in no LEF file given")
    return masters[SITE].width, masters[SITE].height


def partition_outline(netlist, module, masters, settings):
    """Die and core of the partition from its synthesized netlist, each flop at its scan twin's size."""
    modules = read_verilog(netlist)
    if module not in modules:
        raise CannotRun(f"{netlist} holds no module {module}")
    site_width, row_height = site_of(masters)

    # Sum cell and macro area
    cell_area = 0.0
    macro_area = 0.0
    banks = 0
    descriptors = 0
    bank_master = settings["bank_master"]
    unknown = set()
    for instance in modules[module].instances:
        master = masters.get(instance.master)
        if master is None or master.width is None:
            unknown.add(instance.master)
            continue
        if master.kind.startswith("BLOCK"):
            macro_area += master.width * master.height
            banks += instance.master == bank_master
            descriptors += instance.master == settings["desc_master"]
            continue
        flop = FLOP.match(instance.master)
        if flop:
            twin = masters.get(f"SDFHx{flop.group(1)}_ASAP7_75t_{flop.group(2)}")
            if twin is None or twin.width is None:
                raise CannotRun(f"{instance.master} has no scan twin in the LEF files given")
            master = twin
        elif re.match(r"^(DFF|ASYNC)", instance.master):
            raise CannotRun(f"flop {instance.name} ({instance.master}) has no scan twin")
        cell_area += master.width * master.height
    if unknown:
        raise CannotRun(f"masters of {netlist} in no LEF file given: {' '.join(sorted(unknown)[:5])}")
    if banks < 1 or descriptors != 1:
        raise CannotRun(f"{netlist} has {banks} bank and {descriptors} descriptor macros")

    # Size the core for the utilization at the fixed height, never narrower than the macro row
    utilization = setting(settings, "utilization")
    core_height = setting(settings, "core_rows") * row_height
    bank_width = masters[bank_master].width
    units = banks // 2 + banks % 2
    macro_row = banks * bank_width + units * setting(settings, "bank_channel") + setting(settings, "centre_width")
    needed = (cell_area + macro_area) / utilization / core_height
    core_width = max(needed, macro_row)
    core_width = math.ceil(core_width / (2 * site_width)) * 2 * site_width
    # A released outline, where the settings hold one, stands in for the derived width
    held = settings.get("core_width_released")
    if held is not None:
        core_width = float(held)
    margin = setting(settings, "core_margin")
    outline = Outline(module, core_width + 2 * margin, core_height + 2 * margin,
                      (margin, margin, margin + core_width, margin + core_height))
    outline.cell_area = cell_area
    outline.macro_area = macro_area
    outline.planned = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    outline.notes.append(f"cells {cell_area:.1f} um2 with scan flops, macros {macro_area:.1f} um2 "
                         f"({banks} banks, {descriptors} descriptor), core of {utilization * 100:g}% {needed:.3f} um wide, "
                         f"macro row {macro_row:.3f} um" + (f", outline held at a core {core_width:.3f} um wide" if held is not None else ""))
    outline.target = utilization * 100.0
    return outline


def top_outline(partition_width, partition_height, count, settings, masters):
    """Die and core of the top around its partitions in a row."""
    site_width, row_height = site_of(masters)
    width = 2 * setting(settings, "edge_margin") + count * partition_width + (count - 1) * setting(settings, "channel")
    width = math.ceil(width / TOP_WIDTH_STEP - 1e-6) * TOP_WIDTH_STEP
    height = setting(settings, "south_strip") + partition_height + setting(settings, "north_strip")
    height = math.ceil(height / row_height - 1e-6) * row_height
    margin = setting(settings, "core_margin")
    outline = Outline("top", width, height, (margin, margin, width - margin, height - margin))
    outline.notes.append(f"{count} partitions of {partition_width:.3f} x {partition_height:.3f} um")
    return outline


def check_outline(verdict, layout, derived, masters, goal):
    """The DEF's die and core equal the derivation, lie on the site and row grid, and the die meets the goal."""
    site_width, row_height = site_of(masters)
    units = layout.units
    for note in derived.notes:
        verdict.say(f"{layout.design}: {note}")

    # Compare the die and core with the derivation
    die = layout.die_dbu
    core = layout.core_dbu(masters)
    wanted_die = [0, 0, round(derived.die_width * units), round(derived.die_height * units)]
    wanted_core = [round(value * units) for value in derived.core]
    um = lambda box: f"({box[0] / units:g}, {box[1] / units:g}) to ({box[2] / units:g}, {box[3] / units:g})"
    verdict.check(die == wanted_die, f"{layout.design}: die {um(die)} um, derived {um(wanted_die)} um")
    verdict.check(core == wanted_core, f"{layout.design}: core {um(core)} um, derived {um(wanted_core)} um")

    # Check the grid
    site = round(site_width * units)
    row = round(row_height * units)
    off = [f"die {um(die)}"] if any(value % site for value in die[0::2]) or any(value % row for value in die[1::2]) else []
    off += [f"core {um(core)}"] if any(value % site for value in core[0::2]) or any(value % row for value in core[1::2]) else []
    verdict.check(not off, f"{layout.design}: die and core on the grid of {site_width:g} um sites and {row_height:g} um rows"
                  + (f" (off: {', '.join(off)})" if off else ""))

    # Check the goal
    area = derived.die_width * derived.die_height
    verdict.check(area <= goal, f"{layout.design}: derived die {derived.die_width:.3f} x {derived.die_height:.3f} um, "
                  f"{area:.1f} um2 (goal at most {goal:g} um2)")
    return area


def utilization(verdict, layout, masters):
    """Cells, taps and macros without fill and decap over the core, as a figure."""
    core = layout.core_dbu(masters)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / float(layout.units) ** 2
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    unknown = set()
    unplaced = 0
    for master, x, _, _ in layout.components.values():
        if master not in masters or masters[master].width is None:
            unknown.add(master)
            continue
        if x is None:
            unplaced += 1
        kind = masters[master].kind
        if SPACER.match(master) or kind == "CORE SPACER":
            continue
        group = "macros" if kind.startswith("BLOCK") else "taps" if kind == "CORE WELLTAP" else "cells"
        area[group] += masters[master].width * masters[master].height
    if unknown:
        raise CannotRun(f"masters in no LEF file given: {' '.join(sorted(unknown)[:5])}")
    if unplaced:
        raise CannotRun(f"{unplaced} components of {layout.path} are not placed")
    percent = 100.0 * sum(area.values()) / core_area
    verdict.say(f"{layout.design}: placed utilization {percent:.2f}% (cells {area['cells']:.1f} um2, taps {area['taps']:.1f} um2, "
                f"macros {area['macros']:.1f} um2 over a core of {core_area:.1f} um2)")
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
    parser = argparse.ArgumentParser(description="Partition and top outlines against their derivation, channels between partitions and their orientation.")
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the partition")
    parser.add_argument("--settings", required=True, help="the partition's layout settings")
    parser.add_argument("--top-settings", required=True, help="the top's layout settings")
    parser.add_argument("--limits", required=True, help="the partition's locked limits")
    parser.add_argument("--top-limits", required=True, help="the top's locked limits")
    parser.add_argument("--module", default="mre_egress")
    parser.add_argument("--count", type=int, default=4, help="partition instances at the top")
    parser.add_argument("--channel", type=float, default=12.0, help="widest channel, um")
    args = parser.parse_args()

    def body(verdict):
        masters = read_lefs(args.lef)
        verdict.say(f"reading {args.partition_def}")
        partition = Def(args.partition_def)
        if partition.design != args.module:
            raise CannotRun(f"{args.partition_def} is of {partition.design}, not {args.module}")
        verdict.say(f"reading {args.netlist}")
        derived = partition_outline(args.netlist, args.module, masters, read_settings(args.settings))
        check_outline(verdict, partition, derived, masters, die_goal(args.limits))
        verdict.say(f"{args.module}: planned utilization {derived.planned:.2f}% of the synthesized netlist and macros")
        verdict.check(derived.planned <= derived.target + 1.0,
                      f"{args.module}: planned utilization {derived.planned:.2f}%, at most 1 point over the target of {derived.target:g}%")
        percent = utilization(verdict, partition, masters)

        verdict.say(f"reading {args.top_def}")
        top = Def(args.top_def)
        width = partition.die[2] - partition.die[0]
        height = partition.die[3] - partition.die[1]
        top_derived = top_outline(width, height, args.count, read_settings(args.top_settings), masters)
        check_outline(verdict, top, top_derived, masters, die_goal(args.top_limits))
        gaps = placement(verdict, top, partition, args.module, args.count, args.channel)
        return (f"derived partition {derived.die_width:.3f} x {derived.die_height:.3f} um, placed utilization {percent:.2f}%, "
                f"derived top {top_derived.die_width:.3f} x {top_derived.die_height:.3f} um, "
                f"channels {min(gaps, default=0):.3f} to {max(gaps, default=0):.3f} um")

    run("so_floorplan", body)


if __name__ == "__main__":
    main()
