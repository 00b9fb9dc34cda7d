#!/usr/bin/env python3
"""Partition pin arrivals and flat slacks of the routed top, as a table, with each input group's
latest and earliest arrival checked against the partition's budgets."""
import argparse
import fnmatch
import re
import sys

# A pin of each input group, to find the budget line whose ports name it
GROUP_PINS = {"rst_n": "rst_n", "write_bus": "wr_sof", "disable": "pt_disable[0]", "credits": "cr_return[0]"}
BUDGET_LINE = re.compile(r"^set_input_delay \{\*\}\$outside -(max|min) (-?[0-9.]+) \[get_ports \{?([^\]}]+)\}?\]$")
# A budget that differs by grade stands in a switch on the period, one line a period
PERIOD_LINE = re.compile(r"^(\d+) \{ (set_input_delay .*) \}$")


def read_budgets(path, period):
    """{(max|min): [(pattern, ps)]} from the partition's input delays at the period"""
    budgets = {"max": [], "min": []}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.strip()
            by_period = PERIOD_LINE.match(line)
            if by_period:
                if int(by_period.group(1)) != period:
                    continue
                line = by_period.group(2)
            if not line.startswith("set_input_delay"):
                continue
            match = BUDGET_LINE.match(line)
            if not match:
                sys.exit(f"arrival_table: FAIL, unparsed budget line {number} of {path}: {line}")
            for pattern in match.group(3).split():
                budgets[match.group(1)].append((pattern, float(match.group(2))))
    if not budgets["max"] or not budgets["min"]:
        sys.exit(f"arrival_table: FAIL, no input budgets in {path}")
    return budgets


def budget_of(budgets, kind, pin):
    found = [ps for pattern, ps in budgets[kind] if fnmatch.fnmatchcase(pin, pattern)]
    if len(found) != 1:
        sys.exit(f"arrival_table: FAIL, {len(found)} {kind} budgets name {pin}")
    return found[0]


def read_rows(path):
    rows = []
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header[:3] != ["copy", "group", "direction"]:
            sys.exit(f"arrival_table: FAIL, {path} has no header")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"arrival_table: FAIL, unparsed line {number} of {path}")
            rows.append(dict(zip(header, fields)))
    if not rows:
        sys.exit(f"arrival_table: FAIL, {path} holds no arrivals")
    return rows


def read_slacks(path):
    slacks = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                slacks[fields[1]] = (float(fields[2]), fields[3])
    if not slacks:
        sys.exit(f"arrival_table: FAIL, no slack lines in {path}")
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument("--late", required=True, nargs="+", help="arrivals at SS, a file a mode")
parser.add_argument("--early", required=True, nargs="+", help="arrivals at FF, a file a mode")
parser.add_argument("--late-session", required=True)
parser.add_argument("--early-session", required=True)
parser.add_argument("--budgets", required=True, help="the partition's functional constraints")
parser.add_argument("--period", required=True, type=int, help="the core clock's period in ps")
args = parser.parse_args()

budgets = read_budgets(args.budgets, args.period)
late = [row for path in args.late for row in read_rows(path)]
early = [row for path in args.early for row in read_rows(path)]
print("Arrivals at the partitions' pins after each copy's mean register clock (ps)")
print(f"{'group':<12} {'direction':<9} {'latest at SS':>13} {'copy':>10} {'budget':>7} {'earliest at FF':>15} {'copy':>10} {'minimum':>8}")
misses = []
for group in dict.fromkeys(row["group"] for row in late):
    worst = max((row for row in late if row["group"] == group), key=lambda row: float(row["budget_ps"]))
    rows = [row for row in early if row["group"] == group]
    if not rows:
        sys.exit(f"arrival_table: FAIL, group {group} has no arrival at FF")
    least = min(rows, key=lambda row: float(row["budget_ps"]))
    latest, earliest = float(worst["budget_ps"]), float(least["budget_ps"])
    if worst["direction"] == "input":
        pin = GROUP_PINS.get(group, group)
        most, fewest = budget_of(budgets, "max", pin), budget_of(budgets, "min", pin)
        if latest > most:
            misses.append(f"{group} arrived {latest:.1f} ps after the mean clock of {worst['copy']}, over its budget of {most:g} ps")
        if earliest < fewest:
            misses.append(f"{group} arrived {earliest:.1f} ps after the mean clock of {least['copy']}, before its minimum of {fewest:g} ps")
        limits = (f"{most:>7g}", f"{fewest:>8g}")
    else:
        limits = (f"{'-':>7}", f"{'-':>8}")
    print(f"{group:<12} {worst['direction']:<9} {latest:>13.1f} {worst['copy']:>10} {limits[0]} "
          f"{earliest:>15.1f} {least['copy']:>10} {limits[1]}")

setup = read_slacks(args.late_session)["setup"]
hold = read_slacks(args.early_session)["hold"]
print(f"flat setup at SS {setup[0]:.1f} ps at {setup[1]}")
print(f"flat hold at FF {hold[0]:.1f} ps at {hold[1]}")
for miss in misses:
    print(f"arrival_table: MISS {miss}")
if misses:
    print(f"arrival_table: FAIL, {len(misses)} input groups outside their budgets")
    sys.exit(1)
print("arrival_table: PASS, every input group of every copy within its budget and after its minimum; outputs not compared")
