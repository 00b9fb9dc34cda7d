#!/usr/bin/env python3
"""Mutant copy of one RTL module for an equivalence proof."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="RTL file")
    parser.add_argument("output", help="file to write")
    parser.add_argument("--rename", nargs=2, metavar=("MODULE", "NEW"), help="rename the module")
    parser.add_argument("--replace", nargs=2, action="append", default=[], metavar=("OLD", "NEW"),
                        help="replace text that occurs exactly once")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    # Drop the concurrent assertions, which the proof's reader does not take
    text, dropped = re.subn(r"^[ \t]*\w+:[ \t]*assert property\b.*?\);[ \t]*\n", "", text,
                            flags=re.MULTILINE | re.DOTALL)
    if "assert property" in text:
        sys.exit(f"mutant_copy: {args.source}: an assertion was left in place")

    if args.rename:
        text, count = re.subn(rf"^module {args.rename[0]}\b", f"module {args.rename[1]}", text,
                              flags=re.MULTILINE)
        if count != 1:
            sys.exit(f"mutant_copy: {args.source}: module {args.rename[0]} not found")

    for old, new in args.replace:
        old = old.encode().decode("unicode_escape")
        new = new.encode().decode("unicode_escape")
        if text.count(old) != 1:
            sys.exit(f"mutant_copy: {args.source}: '{old}' occurs {text.count(old)} times, expected once")
        text = text.replace(old, new)

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"mutant_copy: {args.output} ({dropped} assertions dropped, {len(args.replace)} changes)")


if __name__ == "__main__":
    main()
