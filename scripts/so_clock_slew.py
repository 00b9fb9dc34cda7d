#!/usr/bin/env python3
"""Slew on the clock paths of the flat design"""

import argparse

from so_common import number, run, sessions


def main():
    parser = argparse.ArgumentParser(description="Slew at every clock-tree pin against the SDC's set_max_transition -clock_path.")
    parser.add_argument("--folder", required=True, help="results of so_flat_session.tcl, one MODE.CORNER.tsv each")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    args = parser.parse_args()

    def body(verdict):
        limited = False
        worst = None
        for (mode, corner), session in sessions(args.folder, args.modes, args.corners).items():
            limits = {}
            for clock, value in session.rows.get("clock_limit", []):
                limits[clock] = min(limits.get(clock, float("inf")), number(value, f"clock-path limit of {clock}"))
            limited = limited or bool(limits)
            verdict.say(f"{mode} at {corner}: " + (", ".join(f"{clock} at most {value:g} ps" for clock, value in limits.items()) or "no clock-path limit"))

            # Compare each tree pin with its clocks' limit
            over = []
            highest = (0.0, "", "")
            for pin, clocks, slew in session.all("clock_pin"):
                value = number(slew, f"slew at {pin}")
                bounds = [limits[clock] for clock in clocks.split(",") if clock in limits]
                if value > highest[0]:
                    highest = (value, pin, clocks)
                if bounds and value > min(bounds):
                    over.append((value, pin, min(bounds)))
            pins = len(session.all("clock_pin"))
            verdict.say(f"     {mode} {corner}: {pins} clock-tree pins, highest slew {highest[0]:.1f} ps at {highest[1]} ({highest[2]})")
            if limits:
                over.sort(reverse=True)
                verdict.check(not over, f"{mode} {corner}: {len(over)} clock-tree pins over their limit"
                              + (f", worst {over[0][0]:.1f} ps at {over[0][1]} (limit {over[0][2]:g})" if over else ""))
            if worst is None or highest[0] > worst[0]:
                worst = (highest[0], mode, corner)
        figure = f"highest clock-tree slew {worst[0]:.1f} ps ({worst[1]} {worst[2]})"
        return figure if limited else figure + ", and no SDC sets a clock-path limit"

    run("so_clock_slew", body)


if __name__ == "__main__":
    main()
