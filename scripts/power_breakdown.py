#!/usr/bin/env python3
"""Storm power by cell class"""

import argparse
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict

from count_cells import MEMORY, classes_of, read_def, read_used_spares, rows
from so_common import CannotRun, read_lefs, read_verilog

# Rows after the placed classes of cell-count: the memories and the partitions
OTHER_ROWS = [
    ("memories", "Memories (their own cells, plus the specification's figure)"),
    ("partitions", "Partitions (their own sign-off power)"),
    ("unplaced", "Taps, fill and decap"),
]
PARTS = ("internal", "switching", "leakage")


def table_rows(used_spares=None):
    return [(key, label) for key, label, counted in rows(used_spares) if counted] + OTHER_ROWS


def say(text):
    print(f"power_breakdown: {text}", flush=True)


def read_instances(path):
    """{instance: (cell, internal, switching, leakage)} in watts, from a sign-off instance table."""
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise CannotRun(f"cannot read the power report {path}: {error.strerror}")
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        wanted = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != wanted:
            raise CannotRun(f"{path} does not begin with the columns {' '.join(wanted)}")
        rows = {}
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(wanted):
                raise CannotRun(f"{path}:{number}: unparsed line")
            try:
                rows[fields[0].replace("\\", "")] = (fields[1], *(float(value) for value in fields[2:5]))
            except ValueError:
                raise CannotRun(f"{path}:{number}: unparsed number")
    if not rows:
        raise CannotRun(f"{path} lists no instance")
    return rows


def read_flow_json(path):
    """The same table from the flow's own report of a stage, in watts."""
    try:
        items = json.load(open(path))
    except (OSError, ValueError) as error:
        raise CannotRun(f"cannot read the power report {path}: {error}")
    rows = {}
    for item in items:
        try:
            rows[item["name"].replace("\\", "")] = (None, float(item["internal"]), float(item["switching"]),
                                                    float(item["leakage"]))
        except (KeyError, TypeError, ValueError):
            raise CannotRun(f"{path}: unparsed entry {str(item)[:80]}")
    if not rows:
        raise CannotRun(f"{path} lists no instance")
    return rows


def memory_figures(path):
    """Milliwatts that the specification gives each memory, from the level's limits."""
    try:
        limits = tomllib.load(open(path, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CannotRun(f"cannot read the limits {path}: {error}")
    figures = limits.get("power", {}).get("macro_mw")
    if not figures:
        raise CannotRun(f"{path} gives no [power] macro_mw")
    return figures


def partition_power(path):
    try:
        figure = json.load(open(path))["figures"]["power_mw"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"cannot read power_mw from the partition's sign-off report {path}: {error}")
    return float(figure)


def breakdown(args):
    masters = read_lefs(args.lef)
    say(f"reading {args.def_path}")
    design, components, connections = read_def(args.def_path)
    if design != args.level:
        raise CannotRun(f"{args.def_path} holds {design}, not {args.level}")
    modules = read_verilog(args.netlist)
    if design not in modules:
        raise CannotRun(f"{args.netlist} holds no module {design}")
    synthesized = {instance.name for instance in modules[design].instances}

    # Class of each instance, by the rules of cell-count
    classes = {}
    for name, key in classes_of(design, components, connections, masters, synthesized, args.eco_prefix, args.used).items():
        if key == "macros":
            key = "memories" if MEMORY.match(components[name]) else "partitions"
        elif key in ("taps", "filler", "decap"):
            key = "unplaced"
        classes[name] = key

    # Power of each class
    say(f"reading {args.power}")
    rows = read_flow_json(args.power) if args.power.endswith(".json") else read_instances(args.power)
    missing = sorted(set(rows) - set(classes))
    if missing:
        raise CannotRun(f"{len(missing)} instances of the power report are not in {args.def_path}, such as {missing[0]}")
    absent = sorted(name for name in classes if name not in rows and classes[name] != "unplaced")
    if absent:
        raise CannotRun(f"{len(absent)} placed instances have no row in the power report, such as {absent[0]}")
    totals = defaultdict(lambda: [0.0, 0.0, 0.0])
    cells = defaultdict(int)
    for name, key in classes.items():
        if key is None:
            raise CannotRun(f"{design}: no class takes {name} ({components[name]})")
        cells[key] += 1
        # The flow's memory and partition views carry power of their own, which the specification's
        # figure and the partition's own sign-off power replace
        if key in ("memories", "partitions") and args.power.endswith(".json"):
            continue
        if name in rows:
            for index in range(3):
                totals[key][index] += rows[name][index + 1] * 1e3

    # The specification's memory figures, and the partitions' own sign-off power
    figures = memory_figures(args.limits)
    for name, key in classes.items():
        if key == "memories":
            master_name = components[name]
            if master_name not in figures:
                raise CannotRun(f"{args.limits} gives no figure for memory {master_name}")
            totals[key][0] += float(figures[master_name])
    if cells["partitions"]:
        if not args.partition_report:
            raise CannotRun(f"{design} holds partitions, and no --partition-report gives their power")
        totals["partitions"][0] += cells["partitions"] * partition_power(args.partition_report)
    return design, totals, cells


def table(design, totals, cells, args):
    shown = table_rows(args.used)
    width = max(len(label) for _, label in shown) + 2
    logic = sum(sum(totals[key]) for key, _ in shown if key not in ("memories", "partitions"))
    whole = sum(sum(totals[key]) for key, _ in shown)
    rule = f"{'=' * width}  {'=' * 6}  {'=' * 9}  {'=' * 9}  {'=' * 9}  {'=' * 9}  {'=' * 6}"
    lines = [f"Storm power of {design} at TT, from {args.power}", "", rule,
             f"{'Class':<{width}}  {'Cells':>6}  {'Internal':>9}  {'Switching':>9}  {'Leakage':>9}  {'Total':>9}  {'Share':>6}", rule]
    for key, label in shown:
        internal, switching, leakage = totals[key]
        total = internal + switching + leakage
        share = f"{100.0 * total / whole:5.1f}%" if whole else "-"
        lines.append(f"{label:<{width}}  {cells[key]:>6,}  {internal:>9.3f}  {switching:>9.3f}  {leakage:>9.3f}  {total:>9.3f}  {share:>6}")
    lines.append(f"{'Logic and clock (all but memories and partitions)':<{width}}  {'':>6}  {'':>9}  {'':>9}  {'':>9}  {logic:>9.3f}  {'':>6}")
    lines.append(f"{'Level':<{width}}  {'':>6}  {'':>9}  {'':>9}  {'':>9}  {whole:>9.3f}  {'':>6}")
    lines.append(rule)
    lines.append("Power in mW. Memories count the specification's figure as internal power.")
    return "\n".join(lines), logic, whole


def main():
    parser = argparse.ArgumentParser(description="Breaks a level's storm power down by the classes of cell-count.")
    parser.add_argument("--level", required=True, help="design name of the level")
    parser.add_argument("--power", required=True, help="instance power: a sign-off instances.tsv, or the flow's stage .json")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the same layout")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the level")
    parser.add_argument("--limits", required=True, help="the level's limits, with the memories' figures")
    parser.add_argument("--partition-report", help="the partition's sign-off report, for a level that holds partitions")
    parser.add_argument("--eco-prefix", help="name prefix of the gates that an ECO added")
    parser.add_argument("--used-spares", metavar="FILE", help="edit list of a metal change, whose spares get a row of their own")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, memory and partition LEF files")
    parser.add_argument("--out", help="also write the table to this file")
    args = parser.parse_args()
    try:
        args.used = read_used_spares(args.used_spares) if args.used_spares else None
        design, totals, cells = breakdown(args)
    except CannotRun as error:
        print(f"power_breakdown: FAIL, cannot run: {error}", flush=True)
        return 2
    text, logic, whole = table(design, totals, cells, args)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    say(f"{design}: {logic:.3f} mW of logic and clock, {whole:.3f} mW in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
