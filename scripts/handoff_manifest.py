#!/usr/bin/env python3
"""Hand-off manifest of one level."""

import argparse
import hashlib
import os
import subprocess
import sys
import time


def git(root, *arguments):
    return subprocess.run(["git", "-C", root, *arguments], check=True, capture_output=True, text=True).stdout


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--made", action="append", default=[], metavar="NAME=TARGET",
                        help="a file of the folder and the make target that writes it")
    parser.add_argument("--committed", action="append", default=[], metavar="NAME=PATH",
                        help="a file of the folder copied from a committed file")
    parser.add_argument("--read-back", default="", help="the read-back checks that passed")
    args = parser.parse_args()

    # Name the checkout
    try:
        commit = git(args.root, "rev-parse", "HEAD").strip()
        changes = [line for line in git(args.root, "status", "--porcelain").splitlines() if line.strip()]
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"handoff_manifest: FAIL cannot read the checkout at {args.root}: {error}")
        return 1
    state = "clean tree" if not changes else f"tree with {len(changes)} changed or untracked files"

    # Every file listed must be in the folder, and every file of the folder listed
    origins = {}
    for entry in args.made:
        name, target = entry.split("=", 1)
        origins[name] = f"make {target}"
    for entry in args.committed:
        name, path = entry.split("=", 1)
        origins[name] = f"committed {path}"
    present = sorted(name for name in os.listdir(args.folder) if name != "MANIFEST.txt")
    missing = sorted(set(origins) - set(present))
    unlisted = sorted(set(present) - set(origins))
    if missing or unlisted:
        print(f"handoff_manifest: FAIL {args.level}: missing {missing}, not listed {unlisted}")
        return 1

    width = max(len(name) for name in origins)
    lines = [
        f"Hand-off views of {args.level}",
        "",
        f"Commit {commit}, {state}",
        f"Gathered by make handoff at {time.strftime('%Y-%m-%d %H:%M', time.gmtime())} UTC",
        f"Read back: {args.read_back}",
        "",
        f"{'File':<{width}}  {'Bytes':>11}  {'SHA-256':<64}  Written by",
    ]
    for name in sorted(origins):
        path = os.path.join(args.folder, name)
        print(f"handoff_manifest: {args.level}: {name}")
        lines.append(f"{name:<{width}}  {os.path.getsize(path):>11}  {digest(path)}  {origins[name]}")

    with open(os.path.join(args.folder, "MANIFEST.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: {args.level}: {len(origins)} files at {commit[:12]}, {state}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
