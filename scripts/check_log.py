#!/usr/bin/env python3
"""Verdict on one layout stage from its exit status and log."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the tool")
    parser.add_argument("--fail", action="append", default=[], help="regular expression of a message that fails the stage")
    args = parser.parse_args()

    failures = []
    if args.status != 0:
        failures.append(f"the tool exited with {args.status}")
    try:
        lines = open(args.log, errors="replace").read().splitlines()
    except OSError as error:
        lines = []
        failures.append(f"no log: {error}")

    # Require the stage's closing line, so that a crash or a kill is never read as a pass
    if f"flow: done {args.stage}" not in lines:
        failures.append("the stage did not reach its end")
    failures += [line for line in lines if line.startswith("flow: FAIL")]
    for pattern in args.fail:
        expression = re.compile(pattern)
        failures += [f"message: {line.strip()}" for line in lines if expression.search(line)]

    for failure in failures[:40]:
        print(f"check_log: {args.stage}: FAIL {failure}")
    if failures:
        print(f"check_log: {args.stage}: {len(failures)} failures, see {args.log}")
        return 1
    print(f"check_log: {args.stage}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
