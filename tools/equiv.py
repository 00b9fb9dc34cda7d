#!/usr/bin/env python3
"""Equivalence of a layout netlist with the RTL, by gatesyn's reference and eqcheck."""

import argparse
import os
import re
import shutil
import subprocess
import sys


def run(command, log):
    print("equiv: " + " ".join(command[:3]) + " ...")
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode


def netlist_copy(source, target, top, removed_outputs, dropped_cells):
    """The netlist without the scan outputs as ports and without cells that have no logic."""
    text = open(source).read()
    module = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not module:
        sys.exit(f"equiv: FAIL no module {top} in {source}")
    ports = [p.strip() for p in module.group(1).split(",")]
    kept = [p for p in ports if p not in removed_outputs]
    text = text[:module.start(1)] + ",\n    ".join(kept) + text[module.end(1):]
    for port in removed_outputs:
        text = re.sub(r"\boutput(\s*\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", text)
    cells = "|".join(dropped_cells)
    text = re.sub(r"^\s*(?:" + cells + r")\w*\s+\S+\s*\(\s*\)\s*;[ \t]*\n", "", text, flags=re.M)
    with open(target, "w") as out:
        out.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--workdir", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--scan-enable", required=True)
    parser.add_argument("--scan-out", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--define", nargs="*", default=[])
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="1800")
    args = parser.parse_args()

    # The checker refuses links and inputs in its own folder: work in the real path, inputs below it
    workdir = os.path.realpath(args.workdir)
    inputs = os.path.join(workdir, "in")
    shutil.rmtree(workdir, ignore_errors=True)
    os.makedirs(inputs)

    # Read the RTL with the defines of synthesis, so that each clock gate wrapper holds the kit's gate
    # as the netlist does. The reference reader takes no define option: a header read first sets them.
    sources = list(args.rtl)
    if args.define:
        header = os.path.join(workdir, "defines.svh")
        with open(header, "w") as out:
            out.writelines(f"`define {name} 1\n" for name in args.define)
        sources.insert(0, header)

    # Reference from the RTL, without the scan outputs that only the layout drives
    reference = os.path.join(inputs, "ref.v")
    command = ["gatesyn", "ref", "--top", args.top, "-o", reference, "--remove-port", args.scan_out,
               "--findings", os.path.join(workdir, "findings.txt")]
    for lib in args.libs:
        command += ["--lib", lib]
    if run(command + sources, os.path.join(workdir, "ref.log")) != 0:
        print(f"equiv: FAIL the reference could not be written, see {workdir}/ref.log")
        return 1

    # Netlist without scan outputs, taps and fill
    candidate = os.path.join(inputs, "net.v")
    netlist_copy(args.netlist, candidate, args.top, [args.scan_out], ["TAPCELL", "FILLER", "DECAP"])

    # Job: functional mode, scan enable held off
    boxes = reference + ".boxes"
    lines = [
        "input_paths:\n  - ['in/ref.v', 'in/ref.v.boxes']\n  - ['in/net.v', 'in/ref.v.boxes']" if os.path.exists(boxes)
        else "input_paths: ['in/ref.v', 'in/net.v']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in args.libs) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: ['{args.clock}']",
        f"constants: {{{args.scan_enable}: 0}}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
    ]
    if args.stages and os.path.isdir(args.stages):
        shutil.copytree(args.stages, os.path.join(inputs, "stages"))
        lines.append("hints: ['in/stages']")
    with open(os.path.join(workdir, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")

    print(f"equiv: proving {args.netlist} against the RTL in {workdir}")
    log = os.path.join(workdir, "eqcheck.log")
    with open(log, "w") as out:
        status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=workdir,
                                stdout=out, stderr=subprocess.STDOUT).returncode
    tail = open(log).read().strip().splitlines()[-5:]
    for line in tail:
        print(f"equiv: {line}")
    if status != 0:
        print(f"equiv: FAIL eqcheck exited with {status} (0 is a proof; 1 a difference; 2 no answer)")
        return 1
    print("equiv: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
