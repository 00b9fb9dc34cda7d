#!/usr/bin/env python3
"""Static IR drop of both levels together"""

import argparse
import re

from so_common import CannotRun, read_json, run


def drops(verdict, path, module):
    """{supply net: drop in % of the supply} from a sign-off report."""
    verdict.say(f"reading {path}")
    report = read_json(path, "sign-off report")
    if report.get("top") != module:
        raise CannotRun(f"{path} is a report of {report.get('top')}, not {module}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise CannotRun(f"{path} has no ir check (not run: {', '.join(report.get('not_run') or []) or 'none'})")
    found = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = re.match(r"\s*(-?[\d.]+(?:e-?\d+)?)\s*%", item.get("text", ""))
        if not match:
            raise CannotRun(f"{path}: item {item['name']} gives no drop ({item.get('text')!r})")
        found[item["name"][len("drop/"):]] = float(match.group(1))
    if not found:
        raise CannotRun(f"{path}: the ir check has no drop item (status {check.get('status')})")
    return found


def main():
    parser = argparse.ArgumentParser(description="Adds the static IR drop of the top and the partition per rail, with the storm margin.")
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--partition-report", required=True)
    parser.add_argument("--top", default="hoopoe_mre")
    parser.add_argument("--partition", default="mre_egress")
    parser.add_argument("--limit", type=float, default=3.0, help="percent per rail at the margin")
    parser.add_argument("--margin", type=float, default=1.25, help="storm power factor")
    parser.add_argument("--top-share", type=float, default=1.4, help="percent at storm power")
    parser.add_argument("--partition-share", type=float, default=1.0, help="percent at storm power")
    args = parser.parse_args()

    def body(verdict):
        top = drops(verdict, args.top_report, args.top)
        partition = drops(verdict, args.partition_report, args.partition)
        if set(top) != set(partition):
            raise CannotRun(f"the levels' supply nets differ: {' '.join(sorted(top))} at the top, {' '.join(sorted(partition))} in the partition")

        # Judge each rail
        worst = 0.0
        for net in sorted(top):
            verdict.check(top[net] <= args.top_share, f"{net} top {top[net]:.3f}% (share {args.top_share:g}%)")
            verdict.check(partition[net] <= args.partition_share, f"{net} partition {partition[net]:.3f}% (share {args.partition_share:g}%)")
            total = args.margin * (top[net] + partition[net])
            worst = max(worst, total)
            verdict.check(total <= args.limit, f"{net} {args.margin:g} x ({top[net]:.3f} + {partition[net]:.3f}) = {total:.3f}% (limit {args.limit:g}%)")
        return f"worst rail {worst:.3f}% at {args.margin:g} times storm power (limit {args.limit:g}%)"

    run("so_ir_sum", body)


if __name__ == "__main__":
    main()
