#!/usr/bin/env python3
"""Clock insertion and skew of the flat design"""

import argparse

from so_common import CannotRun, number, run, sessions


def middle(early, late, what):
    """Arrivals are taken midway between early and late, which takes the derates back out."""
    return (number(early, what) + number(late, what)) / 2


def corner_tree(verdict, session, clock, limits):
    corner = session.corner
    ports = [row for row in session.all("port") if row[0] == clock]
    if len(ports) != 1:
        raise CannotRun(f"{session.path} has no arrival at port {clock}")
    source = middle(*ports[0][1:3], f"arrival at {clock}")

    # Collect flop and memory clock pins
    sinks, unclocked = {}, []
    for pin, cell, clocks, early, late in session.all("sink"):
        if not clocks:
            unclocked.append(pin)
        elif clock in clocks.split(","):
            sinks[pin] = (middle(early, late, f"arrival at {pin}") - source, cell)
    if not sinks:
        raise CannotRun(f"{session.path}: {clock} reaches no register")
    verdict.check(not unclocked, f"{corner}: {len(unclocked)} register clock pins that no clock reaches {' '.join(unclocked[:3])}".rstrip())
    memories = sum(1 for _, cell in sinks.values() if "_ASAP7_75t_" not in cell)
    verdict.say(f"{corner}: {len(sinks)} sinks of {clock}, {memories} of them memory clock pins")

    # Judge the whole block
    latest = max(sinks, key=lambda pin: sinks[pin][0])
    earliest = min(sinks, key=lambda pin: sinks[pin][0])
    insertion = sinks[latest][0]
    skew = insertion - sinks[earliest][0]
    verdict.check(insertion <= limits.block_insertion, f"{corner} block insertion {insertion:.1f} ps at {latest} (limit {limits.block_insertion:g})")
    verdict.check(skew <= limits.block_skew, f"{corner} block skew {skew:.1f} ps, {earliest} to {latest} (limit {limits.block_skew:g})")

    # Judge each partition from its clock root
    roots = {}
    for copy, pin, early, late in session.all("root"):
        roots[copy] = min(roots.get(copy, float("inf")), middle(early, late, f"arrival at {pin}") - source)
    copies = session.one("copies")
    worst = (0.0, 0.0)
    for copy in copies:
        if copy not in roots:
            raise CannotRun(f"{session.path} has no clock cell behind {copy}/clk")
        inside = {pin: value for pin, (value, _) in sinks.items() if pin.startswith(copy + "/")}
        if not inside:
            raise CannotRun(f"{session.path}: {clock} reaches no register in {copy}")
        part_insertion = max(inside.values()) - roots[copy]
        part_skew = max(inside.values()) - min(inside.values())
        worst = (max(worst[0], part_insertion), max(worst[1], part_skew))
        verdict.check(part_insertion <= limits.partition_insertion,
                      f"{corner} {copy}: insertion {part_insertion:.1f} ps after {roots[copy]:.1f} ps to its clock root (limit {limits.partition_insertion:g})")
        verdict.check(part_skew <= limits.partition_skew, f"{corner} {copy}: skew {part_skew:.1f} ps (limit {limits.partition_skew:g})")
    return f"{corner} insertion {insertion:.0f} ps, skew {skew:.0f} ps, partition insertion {worst[0]:.0f} ps and skew {worst[1]:.0f} ps"


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew of every flop and memory on the flat design.")
    parser.add_argument("--folder", required=True, help="results of so_flat_session.tcl, one MODE.CORNER.tsv each")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--block-insertion", type=float, default=590.0, help="ps")
    parser.add_argument("--block-skew", type=float, default=100.0, help="ps")
    parser.add_argument("--partition-insertion", type=float, default=350.0, help="ps")
    parser.add_argument("--partition-skew", type=float, default=80.0, help="ps")
    args = parser.parse_args()

    def body(verdict):
        figures = []
        for (_, corner), session in sessions(args.folder, [args.mode], args.corners).items():
            verdict.say(f"{args.clock} at {corner}, from {session.path}")
            figures.append(corner_tree(verdict, session, args.clock, args))
        return "; ".join(figures)

    run("so_clock_tree", body)


if __name__ == "__main__":
    main()
