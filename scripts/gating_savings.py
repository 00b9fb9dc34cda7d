#!/usr/bin/env python3
"""Storm power of each clock-gated register group, before and after the gates"""

import argparse
import json
import re
import sys

# Groups by the names of their registers (the netlist of either release) and of their gates
GROUPS = {
    "mre_egress": [
        ("Egress data", r"g_port\[\d+\]\.u_out\.eg_data\[", r"u_out\.u_gate_data\."),
        ("Held upper half", r"g_port\[\d+\]\.u_out\.held_(data|last|half|err)", r"u_out\.u_gate_held\."),
        ("Queue entry mask", r"u_queue\.mask\[", r"u_queue\.g_entry\[\d+\]\.u_gate_mask\."),
        ("Word counts", r"u_queue\.words\[", r"u_queue\.u_gate_words\."),
        ("Write pointers", r"u_write\.(lo_|hi_|frame_words|wb_)", r"u_write\.u_gate_frame\."),
    ],
    "hoopoe_mre": [
        ("Frame FIFO entry", r"u_frame_fifo\.(entry\[|g_entry\[\d+\]\.word\[)", r"u_frame_fifo\.g_entry\[\d+\]\.u_gate_entry\."),
        ("Tree masks", r"u_table_ctrl\.(isl|fport)_(active|shadow)\[", r"u_table_ctrl\.u_gate_masks\."),
        ("Frame head", r"u_launch\.wr_(epoch|port|mask)", r"u_launch\.u_gate_head\."),
    ],
}


def fail(message):
    sys.exit(f"gating_savings: FAIL {message}")


def clean(name):
    return name.replace("\\", "")


def read_estimate(path):
    """Per-instance power in mW from the flow's estimate (JSON of report_power)."""
    try:
        rows = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    power = {}
    for row in rows:
        try:
            power[clean(row["name"])] = float(row["total"]) * 1e3
        except (KeyError, TypeError, ValueError):
            fail(f"unparsed entry in {path}: {row}")
    return power


def read_signoff(path):
    """Per-instance power in mW from the sign-off report (instances.tsv)."""
    power = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        fail(f"{path} has no header line")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"unparsed line in {path}: {line}")
        try:
            power[clean(fields[0])] = float(fields[5]) * 1e3
        except ValueError:
            fail(f"unparsed line in {path}: {line}")
    return power


def read_cones(path):
    """Tree cells behind each clock gate."""
    cones = {}
    try:
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"unparsed line in {path}: {line.strip()}")
            cones.setdefault(clean(fields[0]), []).append(clean(fields[1]))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return cones


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(GROUPS))
    parser.add_argument("--before", help="release 1.2's power by instance: the flow's JSON or sign-off's TSV")
    parser.add_argument("--before-free-flops", action="store_true",
                        help="without release 1.2's figures: take each gated flop at the mean of the free flops after")
    parser.add_argument("--after", required=True, help="the gated release's sign-off power/instances.tsv")
    parser.add_argument("--cones", required=True, help="gate_cones.tcl's list of the gated layout")
    parser.add_argument("--estimate", nargs="*", default=[], help="expected net saving of each group, mW, in order")
    args = parser.parse_args()

    if bool(args.before) == args.before_free_flops:
        fail("give either --before or --before-free-flops")
    after = read_signoff(args.after)
    cones = read_cones(args.cones)
    if args.before:
        before = read_estimate(args.before) if args.before.endswith(".json") else read_signoff(args.before)
    else:
        # Free flops: registers outside every group and behind no gate
        grouped = re.compile("|".join("(" + flops + ")" for _, flops, _ in GROUPS[args.level]))
        free = [n for n in after if "$" in n and not grouped.match(n)]
        if not free:
            fail("no free flops to take the mean of")
        mean = sum(after[n] for n in free) / len(free)
        print(f"Before: each gated flop at {mean * 1e3:.3f} uW, the mean of {len(free)} free flops after")
        before = {n: mean for n in after if "$" in n and grouped.match(n)}
    groups = GROUPS[args.level]
    if args.estimate and len(args.estimate) != len(groups):
        fail(f"{len(args.estimate)} estimates for {len(groups)} groups")

    print(f"{'Group':<18} {'Flops':>6} {'Gates':>5} {'Tree':>5} {'Before':>8} {'Flops':>8} {'Gates+tree':>10} {'After':>8} {'Saved':>8} {'Expected':>8}")
    total_saved = 0.0
    claimed = set()
    for index, (label, flops, gate) in enumerate(groups):
        flop_re = re.compile(r"^(" + flops + r")")
        gate_re = re.compile(gate)
        before_flops = [n for n in before if flop_re.match(n) and "$" in n]
        after_flops = [n for n in after if flop_re.match(n) and "$" in n]
        gates = [g for g in cones if gate_re.search(g)]
        if not before_flops or not after_flops or not gates:
            fail(f"group {label}: {len(before_flops)} flops before, {len(after_flops)} after, {len(gates)} gates")
        if len(before_flops) != len(after_flops):
            fail(f"group {label}: {len(before_flops)} flops before and {len(after_flops)} after")
        tree = [cell for g in gates for cell in cones[g]]
        missing = [cell for cell in tree if cell not in after]
        if missing:
            fail(f"group {label}: {missing[0]} is not in {args.after}")
        claimed.update(tree)
        power_before = sum(before[n] for n in before_flops)
        power_flops = sum(after[n] for n in after_flops)
        power_tree = sum(after[c] for c in tree)
        saved = power_before - power_flops - power_tree
        total_saved += saved
        expected = f"{float(args.estimate[index]):8.2f}" if args.estimate else f"{'':>8}"
        print(f"{label:<18} {len(after_flops):>6} {len(gates):>5} {len(tree) - len(gates):>5} {power_before:8.3f} "
              f"{power_flops:8.3f} {power_tree:10.3f} {power_flops + power_tree:8.3f} {saved:8.3f} {expected}")
    unclaimed = [g for g in cones if g not in claimed]
    if unclaimed:
        fail(f"clock gate {unclaimed[0]} belongs to no group")
    print(f"{'All groups':<18} {'':>6} {'':>5} {'':>5} {'':>8} {'':>8} {'':>10} {'':>8} {total_saved:8.3f}")
    print("Power in mW at TT over the storm window. Before: the group's flops in release 1.2. After: its flops, its gates "
          "and the tree cells behind them.")


if __name__ == "__main__":
    main()
