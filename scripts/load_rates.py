#!/usr/bin/env python3
"""Storm load rates of register groups"""

import argparse
import re
import sys

LINE = re.compile(r"^LOADS (\S+) (\S+) (\d+) (\d+) (\d+) (\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of the storm run with the load counters bound in")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Sum each group over its instances and lanes
    groups = {}
    order = []
    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        sys.exit(f"load_rates: FAIL cannot read {args.log}: {error}")
    for line in lines:
        if not line.startswith("LOADS"):
            continue
        match = LINE.match(line)
        if not match:
            sys.exit(f"load_rates: FAIL unparsed line: {line}")
        instance, group, flops, lanes, cycles, loads = match.groups()
        flops, lanes, cycles, loads = int(flops), int(lanes), int(cycles), int(loads)
        if cycles == 0:
            sys.exit(f"load_rates: FAIL no cycles in the window for {instance}")
        if group not in groups:
            order.append(group)
            groups[group] = {"flops": flops, "lanes": 0, "lane_cycles": 0, "loads": 0, "instances": 0}
        entry = groups[group]
        if entry["flops"] != flops:
            sys.exit(f"load_rates: FAIL group {group} has lanes of {entry['flops']} and {flops} flops")
        entry["lanes"] += lanes
        entry["lane_cycles"] += lanes * cycles
        entry["loads"] += loads
        entry["instances"] += 1
    if not groups:
        sys.exit("load_rates: FAIL no LOADS lines in the log")
    if "BENCH PASS" not in lines:
        sys.exit("load_rates: FAIL the storm run did not end with BENCH PASS")

    # Write the table
    rows = ["group                 flops/lane  lanes  instances  load rate"]
    for group in order:
        entry = groups[group]
        rate = entry["loads"] / entry["lane_cycles"]
        rows.append(f"{group:<20}  {entry['flops']:>10}  {entry['lanes']:>5}  {entry['instances']:>9}  {rate:9.4f}")
    with open(args.out, "w") as out:
        out.write("\n".join(rows) + "\n")
    print("\n".join(rows))
    print(f"load_rates: wrote {args.out}")


if __name__ == "__main__":
    main()
