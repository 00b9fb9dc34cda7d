#!/usr/bin/env python3
"""RTL equivalence of the top with a reference copy"""

import argparse
import filecmp
import json
import os
import re
import subprocess
import sys
import time


class CannotRun(Exception):
    pass


def say(text):
    print(f"fold-proof: {text}", flush=True)


def design_files(root, design_file):
    with open(os.path.join(root, design_file)) as handle:
        design = json.load(handle)
    files = [os.path.join(root, name) for name in design["files"]]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        raise CannotRun(f"missing sources: {' '.join(missing)}")
    return design["top"], files, design["macros"]


def macro_files(root, macros):
    files = []
    for name in macros:
        path = os.path.join(root, "tb", "macros", f"{name}.v")
        if os.path.isfile(path):
            files.append(path)
    return files


def tree_files(root, path):
    top = os.path.join(root, path)
    if os.path.isfile(top):
        return {path}
    found = set()
    for folder, _, names in os.walk(top):
        found.update(os.path.relpath(os.path.join(folder, name), root) for name in names)
    return found


def same_sources(reference, design, paths):
    differ = []
    for path in paths:
        left = tree_files(reference, path)
        right = tree_files(design, path)
        if not left and not right:
            differ.append(f"{path} (missing)")
        differ += sorted(left ^ right)
        differ += [name for name in sorted(left & right)
                   if not filecmp.cmp(os.path.join(reference, name), os.path.join(design, name), shallow=False)]
    return differ


def side_script(name, top, files, boxes, work):
    boxed = " ".join(f"--blackboxed-module {box}" for box in boxes)
    selection = " ".join(f"{name}/t:{box}" for box in boxes)
    return "\n".join([
        f"read_slang --ignore-assertions --top {top} {boxed} {' '.join(files)}",
        f"hierarchy -top {top}",
        "proc",
        "memory",
        "flatten",
        "opt_clean",
        f"rename {top} {name}",
        f"write_json {os.path.join(work, name + '.json')}",
        f"expose -evert {selection}",
        f"design -stash {name}",
        "",
    ])


def register_bits(module):
    registers = set()
    for cell in module["cells"].values():
        if cell["type"].startswith("$") and ("dff" in cell["type"] or "dlatch" in cell["type"]):
            registers.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    return registers


def named(module, bits):
    names = {}
    for wire, data in module["netnames"].items():
        if wire.startswith("$"):
            continue
        for index, bit in enumerate(data["bits"]):
            if bit in bits and bit not in names:
                names[bit] = f"{wire}[{index}]"
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="root of the reference copy")
    parser.add_argument("--design", required=True, help="root of the design under proof")
    parser.add_argument("--design-file", default="designs/hoopoe_mre.json")
    parser.add_argument("--black-box", nargs="*", default=[], help="further modules to compare at their pins")
    parser.add_argument("--same", nargs="*", default=[], help="paths that must be equal in both copies")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seq", type=int, default=5)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    start = time.time()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # Read both file lists
    top, gold_files, macros = design_files(args.reference, args.design_file)
    gate_top, gate_files, gate_macros = design_files(args.design, args.design_file)
    if gate_top != top or sorted(gate_macros) != sorted(macros):
        raise CannotRun("the two copies name another top or other macros")
    boxes = sorted(set(macros) | set(args.black_box))
    say(f"top {top}, black boxes compared at their pins: {' '.join(boxes)}")

    # Hold the black boxes' sources equal
    differ = same_sources(args.reference, args.design, args.same)
    if differ:
        raise CannotRun(f"black-boxed sources differ from the reference: {' '.join(differ)}")
    say(f"black-boxed sources equal in both copies: {' '.join(args.same)}")

    # Write and run the proof
    script = os.path.join(work, "fold_proof.ys")
    with open(script, "w") as out:
        out.write(side_script("gold", top, gold_files + macro_files(args.reference, macros), boxes, work))
        out.write(side_script("gate", top, gate_files + macro_files(args.design, macros), boxes, work))
        out.write("\n".join([
            "design -copy-from gold -as gold gold",
            "design -copy-from gate -as gate gate",
            "equiv_make gold gate equiv",
            "hierarchy -top equiv",
            "async2sync",
            f"equiv_simple -seq {args.seq}",
            f"equiv_induct -seq {args.seq}",
            "equiv_status",
            f"write_json {os.path.join(work, 'equiv.json')}",
            "equiv_status -assert",
            "",
        ]))
    log = os.path.join(work, "fold_proof.log")
    for stale in ("equiv.json", "gold.json", "gate.json"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))
    say(f"proving with equiv_simple -seq {args.seq} and equiv_induct -seq {args.seq}, log in {log}")
    try:
        status = subprocess.run(["yosys", "-q", "-l", log, "-s", script], stdout=subprocess.DEVNULL,
                                stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the proof ran past {args.timeout} s")
    text = open(log).read() if os.path.exists(log) else ""
    summaries = re.findall(r"Found (\d+) \$equiv cells in equiv:\s*\n\s*Of those cells (\d+) are proven and (\d+) are unproven", text)
    if not summaries:
        raise CannotRun(f"no equivalence summary (exit {status}), see {log}")
    points, proven, unproven = (int(value) for value in summaries[-1])

    # Count what was compared
    with open(os.path.join(work, "gold.json")) as handle:
        gold = json.load(handle)["modules"]["gold"]
    outputs = {port: data for port, data in gold["ports"].items() if data["direction"] == "output"}
    output_bits = sum(len(data["bits"]) for data in outputs.values())
    registers = register_bits(gold)
    register_names = named(gold, registers)
    latches = sum(len(cell["connections"]["Q"]) for cell in gold["cells"].values() if "dlatch" in cell["type"])
    say(f"reference: {len(outputs)} outputs ({output_bits} bits), {len(registers)} register bits "
        f"({latches} of them latches, {len(registers) - len(register_names)} unnamed)")

    # Show every output and named register matched to a point
    missing = []
    if os.path.exists(os.path.join(work, "equiv.json")):
        with open(os.path.join(work, "equiv.json")) as handle:
            equiv = json.load(handle)["modules"]["equiv"]
        checked = set()
        for cell in equiv["cells"].values():
            if cell["type"] == "$equiv":
                checked.update(cell["connections"]["Y"])
        nets = equiv["netnames"]
        for port, data in outputs.items():
            for index in range(len(data["bits"])):
                if port not in nets or nets[port]["bits"][index] not in checked:
                    missing.append(f"output {port}[{index}]")
        for name in sorted(set(register_names.values())):
            wire, index = name.rsplit("[", 1)
            index = int(index[:-1])
            if wire not in nets or nets[wire]["bits"][index] not in checked:
                missing.append(f"register {name}")
        pins = 0
        for port, data in equiv["ports"].items():
            if data["direction"] == "output" and port not in outputs:
                pins += len(data["bits"])
                missing += [f"black-box pin {port}[{index}]" for index, bit in enumerate(data["bits"]) if bit not in checked]
        say(f"black-box input pins compared: {pins} bits")
        for item in missing[:20]:
            say(f"not compared: {item}")
    else:
        missing.append("no equivalence module written")

    # Judge
    unproven_lines = dict.fromkeys(line.strip() for line in re.findall(r"^\s*Unproven \$equiv .*$", text, re.M))
    for line in list(unproven_lines)[:20]:
        say(f"unproven: {line}")
    say(f"{points} points, {proven} proven, {unproven} unproven; {output_bits} output bits and "
        f"{len(register_names)} named register bits matched, {len(missing)} not matched "
        f"({time.time() - start:.0f} s)")
    if status != 0 or unproven or missing or proven != points:
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, OSError, ValueError, KeyError) as error:
        say(f"FAIL, cannot run: {error}")
        sys.exit(1)
