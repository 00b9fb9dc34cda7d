#!/usr/bin/env python3
"""Flat timing across the hierarchy"""

import argparse

from so_common import number, run, sessions


def main():
    parser = argparse.ArgumentParser(description="Setup and hold slack of the flat design in each mode at each corner.")
    parser.add_argument("--folder", required=True, help="results of so_flat_session.tcl, one MODE.CORNER.tsv each")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    args = parser.parse_args()

    def body(verdict):
        worst = {}
        for (mode, corner), session in sessions(args.folder, args.modes, args.corners).items():
            verdict.say(f"{mode} at {corner}, from {session.path}")

            # Check parasitics
            loaded, partial, *names = session.one("annotation")
            verdict.check(int(loaded) == 0, f"{mode} {corner}: {loaded} loaded nets without parasitics {' '.join(names[:3])}".rstrip())
            if partial != "0":
                verdict.say(f"note {mode} {corner}: {partial} nets with partial parasitics")

            # Judge worst slacks
            for check, slack, endpoint in session.all("slack"):
                value = number(slack, f"{check} slack of {mode} at {corner}")
                verdict.check(value >= 0, f"{mode} {corner} {check} {value:.1f} ps at {endpoint}")
                if check not in worst or value < worst[check][0]:
                    worst[check] = (value, mode, corner)
            for region, *pairs in session.all("region"):
                verdict.say(f"     {mode} {corner} {region}: " + ", ".join(f"{check} {float(slack):.1f} ps" for check, slack in zip(pairs[::2], pairs[1::2])))
        return ", ".join(f"worst {check} {value:.1f} ps ({mode} {corner})" for check, (value, mode, corner) in sorted(worst.items(), reverse=True))

    run("so_flat_timing", body)


if __name__ == "__main__":
    main()
