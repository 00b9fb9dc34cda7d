#!/usr/bin/env python3
"""Proof that a clock-gated netlist equals a released RTL, register by register, by eqcheck."""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

from equiv import netlist_copy

FATES = {"kept", "merged", "copied", "removed", "moved", "made", "unknown"}
LOG_LINE = re.compile(r"^\[\d{4}-\d\d-\d\d \d\d:\d\d:\d\d\.\d+\] \[(\w+)\] \[eqcheck\] (.*)$")
LOG_PROGRESS = re.compile(r"^eqcheck: the search is at work, \d+ s of \d+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
EXIT_MEANING = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "the candidate is refused",
    4: "the job, a library or the golden is refused",
    5: "the checker could not run",
}


class Stop(Exception):
    """Ends the proof with a result other than PROVED."""

    def __init__(self, result, reason):
        super().__init__(reason)
        self.result = result
        self.reason = reason


def say(name, text):
    print(f"gating-proof: {name}: {text}", flush=True)


def sha(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def need(path, what):
    if not os.path.isfile(path):
        raise Stop("ERROR", f"missing input: {what} {path}")
    return os.path.realpath(path)


def read_record(path):
    """Register record of a synthesis: source name to (fate, instance, detail)."""
    record = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 6 or fields[1] not in FATES or fields[0] in record:
                raise Stop("ERROR", f"unparsed line {number} of {path}: {line[:120]}")
            record[fields[0]] = (fields[1], fields[2], fields[5])
    if not record:
        raise Stop("ERROR", f"no register in {path}")
    return record


def read_instances(path):
    """Instance name to cell name of a flat structural netlist."""
    instances = {}
    with open(path) as source:
        for line in source:
            found = INSTANCE.match(line)
            if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                instances[found.group(2).lstrip("\\")] = found.group(1)
    return instances


def liberty_cells(paths):
    cells = set()
    for path in paths:
        with open(path) as source:
            cells.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", source.read(), re.M))
    return cells


def drop_port(path, top, port):
    """Takes an output off a module's port list; its net stays as a wire."""
    text = open(path).read()
    module = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not module:
        raise Stop("ERROR", f"no module {top} in {path}")
    ports = [p.strip() for p in module.group(1).split(",")]
    if port not in ports:
        raise Stop("ERROR", f"no port {port} in module {top} of {path}")
    text = text[:module.start(1)] + ", ".join(p for p in ports if p != port) + text[module.end(1):]
    declaration = re.compile(r"^\s*output(\s*\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;[ \t]*\n", re.M)
    wire = re.compile(r"^\s*wire(\s*\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    if wire.search(text):
        text, count = declaration.subn("", text)
    else:
        text, count = declaration.subn(lambda m: f"  wire{m.group(1) or ''} {port};\n", text)
    if count != 1:
        raise Stop("ERROR", f"no single output declaration of {port} in {path}")
    with open(path, "w") as out:
        out.write(text)


def read_log(path):
    """Lines of the checker's log: level and message, or an error on a line of another form."""
    entries = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if not line.strip() or LOG_PROGRESS.match(line):
                continue
            found = LOG_LINE.match(line)
            if not found:
                raise Stop("ERROR", f"unparsed line {number} of {path}: {line[:120]}")
            entries.append((found.group(1), found.group(2)))
    return entries


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--release", required=True, help="folder of the released rtl/ and designs/")
    parser.add_argument("--release-label", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True, help="register record of the netlist")
    parser.add_argument("--newer-than", nargs="*", default=[], help="files that the netlist must not be older than")
    parser.add_argument("--workdir", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--macro-libs", nargs="+", required=True)
    parser.add_argument("--macro-lefs", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--effort", required=True)
    parser.add_argument("--dont-use", required=True)
    parser.add_argument("--synth-script", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--scan-enable", required=True)
    parser.add_argument("--scan-out", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", type=int, default=900)
    parser.add_argument("--rename", nargs=2, action="append", default=[], metavar=("RELEASED", "GATED"),
                        help="a regular expression on the release's register names and the netlist's name for it")
    args = parser.parse_args()

    # The checker refuses links and inputs in its own folder: work in the real path, inputs below it
    workdir = os.path.realpath(args.workdir)
    shutil.rmtree(workdir, ignore_errors=True)
    os.makedirs(os.path.join(workdir, "in"))
    report = os.path.join(workdir, "report.txt")
    state = {"start": time.time(), "figures": [], "left_out": [], "failing": [], "undecided": [],
             "registers": [], "conditions": [], "notes": []}
    try:
        prove(args, workdir, state)
        result, reason = "PROVED", "every compare point is proved"
    except Stop as stop:
        result, reason = stop.result, stop.reason
    write_report(report, args, state, result, reason)
    say(args.name, f"{result}: {reason}")
    say(args.name, f"report {report}")
    return 0 if result == "PROVED" else 1


def prove(args, workdir, state):
    name = args.name

    # Inputs: the released design, the gated netlist and its register record, libraries
    design_file = need(os.path.join(args.release, "designs", args.top + ".json"), "released design description")
    try:
        release_files = json.load(open(design_file))["files"]
    except (ValueError, KeyError) as error:
        raise Stop("ERROR", f"unparsed design description {design_file}: {error}")
    release_rtl = [need(os.path.join(args.release, f), "released RTL") for f in release_files]
    netlist = need(args.netlist, "gated netlist")
    registers = need(args.registers, "register record of the gated netlist")
    libs = [need(path, "cell Liberty") for path in args.libs]
    macro_libs = [need(path, "macro Liberty") for path in args.macro_libs]
    macro_lefs = [need(path, "macro LEF") for path in args.macro_lefs]
    sdc = need(args.sdc, "constraints")
    synth_script = need(args.synth_script, "synthesis script")
    for variable in ("TECH_LEF", "CELL_LEFS", "PLATFORM_DIR"):
        if not os.environ.get(variable):
            raise Stop("ERROR", f"missing input: environment variable {variable} of the synthesis script")
    for path in args.newer_than:
        if os.path.getmtime(need(path, "RTL of the netlist")) > os.path.getmtime(netlist):
            raise Stop("ERROR", f"the netlist {netlist} is older than {path}: synthesize it again")
    state["netlist"] = f"{netlist} (sha256 {sha(netlist)})"
    say(name, f"{len(release_rtl)} files of {args.release_label}, netlist {netlist}")

    # Synthesize the release with the flow's script, and keep its words reference
    synth_dir = os.path.join(workdir, "release_synth")
    os.makedirs(synth_dir)
    words = os.path.join(workdir, "in", "ref.v")
    env = dict(os.environ, THREADS=str(args.threads), SYNTH_TOP=args.top, SYNTH_OUT_DIR=synth_dir,
               SYNTH_RTL=" ".join(release_rtl), SYNTH_SDC=sdc, SYNTH_LIBS=" ".join(libs),
               MACRO_LIBS=" ".join(macro_libs), MACRO_LEFS=" ".join(macro_lefs), DONT_USE_CELLS=args.dont_use,
               SYNTH_EFFORT=args.effort, SYNTH_SCRIPT=synth_script, SYNTH_WORDS=words)
    say(name, f"synthesis of {args.release_label} with its word-level reference")
    started = time.time()
    log = os.path.join(workdir, "release_synth.log")
    try:
        with open(log, "w") as out:
            status = subprocess.run(["gatesyn", os.path.join(os.path.dirname(__file__), "synth_words.tcl")],
                                    cwd=synth_dir, env=env, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=3600).returncode
    except subprocess.TimeoutExpired:
        raise Stop("ERROR", f"the release synthesis ran past 3600 s, see {log}")
    state["figures"].append(("Release synthesis (s)", f"{time.time() - started:.1f}"))
    errors = [line for line in open(log) if line.startswith("ERROR")]
    if status != 0 or errors or not os.path.isfile(words):
        raise Stop("ERROR", f"the release synthesis failed (exit {status}), see {log}")

    # Drop the release's synthesis stages, which the proof does not read and which take 50 MB
    shutil.rmtree(os.path.join(synth_dir, "synth_stages"), ignore_errors=True)

    # Registers of both syntheses: each kept bit of the release must be a kept bit of the netlist
    released = read_record(os.path.join(synth_dir, "synth_registers.tsv"))
    gated = read_record(registers)

    # Registers that the gated RTL names otherwise: pair them under the netlist's name, and give their
    # flip-flops in the reference the netlist's instance names
    renamed = {}
    for pattern, replacement in args.rename:
        count = 0
        for source in sorted(released):
            if re.fullmatch(pattern, source):
                new_name = re.sub(pattern, replacement, source)
                if new_name in released or new_name in renamed.values():
                    raise Stop("ERROR", f"renaming {source} to {new_name} meets a name that the release has")
                renamed[source] = new_name
                count += 1
        if count == 0:
            raise Stop("ERROR", f"the rename {pattern} matches no register of {args.release_label}")
        state["figures"].append((f"Registers renamed by {pattern}", str(count)))
    if renamed:
        text = open(words).read()
        for source, new_name in renamed.items():
            if new_name not in gated:
                raise Stop("FAILED", f"register {source} of {args.release_label}, renamed {new_name}, is not in the netlist's record")
            old_instance = released[source][1]
            new_instance = gated[new_name][1]
            escaped = "\\" + old_instance + " "
            if text.count(escaped) != 1:
                raise Stop("ERROR", f"flip-flop {old_instance} is not named once in {words}")
            text = text.replace(escaped, "\\" + new_instance + " ")
            released[new_name] = (released[source][0], new_instance, released[source][2])
            del released[source]
        with open(words, "w") as out:
            out.write(text)
        say(name, f"{len(renamed)} registers of {args.release_label} paired under the netlist's names")
    kept = sorted((s for s, r in released.items() if r[0] == "kept"), key=natural)
    for source, (fate, instance, detail) in sorted(released.items()):
        if fate != "kept":
            if fate != "removed" or detail != "unused":
                raise Stop("UNDECIDED", f"release register {source} is {fate} ({detail}); the reference takes "
                           "such a bit on trust")
            state["left_out"].append((source, f"no flip-flop in either synthesis: nothing reads it ({detail})"))
    for source, (fate, instance, detail) in sorted(gated.items()):
        if fate == "kept" and released.get(source, ("",))[0] != "kept":
            raise Stop("FAILED", f"register {source} of the netlist has no register in {args.release_label}")
        if fate != "kept" and released.get(source, ("",))[0] == "kept":
            raise Stop("FAILED", f"register {source} of {args.release_label} is {fate} in the netlist ({detail})")
        if fate != "kept" and (fate != "removed" or detail != "unused"):
            raise Stop("UNDECIDED", f"netlist register {source} is {fate} ({detail})")
    missing = [s for s in kept if s not in gated]
    if missing:
        raise Stop("FAILED", f"{len(missing)} registers of {args.release_label} are not in the netlist's record, "
                   f"such as {missing[0]}")

    # Cells of both sides: flip-flops under the record's names, clock gates and boxes of the netlist
    reference_cells = read_instances(words)
    netlist_cells = read_instances(netlist)
    for source in kept:
        if released[source][1] not in reference_cells:
            raise Stop("ERROR", f"flip-flop {released[source][1]} of the record is not in {words}")
        if gated[source][1] not in netlist_cells:
            raise Stop("ERROR", f"flip-flop {gated[source][1]} of the record is not in {netlist}")
    gates = sorted((i for i, c in netlist_cells.items() if c.startswith("ICG")), key=natural)
    macros = liberty_cells(macro_libs)
    boxes = sorted((i for i, c in netlist_cells.items() if c in macros), key=natural)
    gate_of = {}
    for source in kept:
        found = re.search(r"behind the clock gate (\S+)", gated[source][2])
        gate_of[source] = found.group(1) if found else ""
        if gate_of[source] and gate_of[source] not in gates:
            raise Stop("ERROR", f"register {source} is behind {gate_of[source]}, which is no clock gate of the netlist")
    say(name, f"{len(kept)} registers of the release, {len(gates)} clock gates, {len(boxes)} boxes")

    # Inputs without the scan outputs, which only the stitched layout drives
    candidate = os.path.join(workdir, "in", "net.v")
    try:
        netlist_copy(netlist, candidate, args.top, [args.scan_out], ["TAPCELL", "FILLER", "DECAP"])
    except SystemExit as error:
        raise Stop("ERROR", str(error))
    drop_port(words, args.top, args.scan_out)
    state["left_out"].append((f"output {args.scan_out}", "taken off both sides: only the stitched layout drives it"))

    # Job: registers paired by name, each library clock gate read as the enable of its flops
    job = [
        "input_paths: ['in/ref.v', 'in/net.v']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs + macro_libs) + "]",
        "registers: paired",
        "clock_gates: as_enables",
        "coarse_cells: words",
        "controls: plain",
        "golden_x: free",
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clocks) + "]",
        f"constants: {{{args.scan_enable}: 0}}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "max_reported_differences: 64",
        "report_json: report.json",
    ]
    # Several clocks need the control rule off: the guard against new pulses does not cross clocks
    if len(args.clocks) > 1:
        job.append("control_rule: off")
    with open(os.path.join(workdir, "job.yaml"), "w") as out:
        out.write("\n".join(job) + "\n")

    # Prove
    say(name, f"eqcheck, {args.threads} threads, at most {args.wall} s")
    started = time.time()
    log = os.path.join(workdir, "eqcheck.log")
    try:
        with open(log, "w") as out:
            status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=workdir, stdout=out,
                                    stderr=subprocess.STDOUT, timeout=args.wall + 300).returncode
    except subprocess.TimeoutExpired:
        raise Stop("UNDECIDED", f"eqcheck ran past {args.wall + 300} s and was stopped, see {log}")
    state["figures"].append(("eqcheck (s)", f"{time.time() - started:.1f}"))
    entries = read_log(log)
    verdicts = [m for level, m in entries if m.startswith("Verdict: ")]
    if len(verdicts) != 1:
        raise Stop("ERROR", f"{len(verdicts)} verdict lines in {log}")
    state["notes"] += [f"{level}: {m}" for level, m in entries if level != "info"]
    say(name, verdicts[0][:160])
    result_file = os.path.join(workdir, "report.json")
    if not os.path.isfile(result_file):
        raise Stop("ERROR", f"eqcheck exited with {status} ({EXIT_MEANING.get(status, 'unknown')}) and wrote no report")
    try:
        result = json.load(open(result_file))
        verdict = result["verdict"]
        designs = result["designs"]
        comparison = result["comparison"]
    except (ValueError, KeyError) as error:
        raise Stop("ERROR", f"unparsed report {result_file}: {error}")
    if not verdicts[0].startswith(f"Verdict: {verdict} (exit {status})"):
        raise Stop("ERROR", f"the log's verdict and exit {status} disagree with the report's {verdict}")
    state["conditions"] = result.get("assumes", [])
    state["claim"] = result.get("claim", "")

    # Points that differ or stay open
    differing = {}
    for difference in comparison.get("differences", []) + (result.get("diagnosis") or {}).get("failing", []):
        point = difference.get("golden") or difference.get("candidate")
        differing.setdefault(point, difference)
    state["failing"] = sorted(differing, key=natural)
    state["failing_found"] = max(comparison.get("differences_found", 0),
                                 (result.get("diagnosis") or {}).get("failing_found", 0))
    for design in designs:
        points = design["compare_points"]
        for kind in ("open", "agreed_open", "broken"):
            if points.get(kind):
                state["undecided"].append(f"{points[kind]} compare points of the {design['role']} are {kind}")
        for kind, count in points.get("skipped", {}).items():
            if count:
                state["undecided"].append(f"{count} compare points of the {design['role']} are skipped ({kind})")
    undecided = (result.get("diagnosis") or {}).get("undecided", 0)
    if undecided:
        state["undecided"].append(f"{undecided} compare points are undecided")
    for reason in result.get("reasons") or []:
        state["undecided"].append(f"{reason.get('code')}: {reason.get('detail')}")

    # Per register: proved only under a proof of every point
    failed_cells = {point.split(":")[0] for point in differing}
    proved = status == 0 and verdict == "EQUIVALENT" and result.get("end") == "pass"
    for source in kept:
        if proved:
            outcome = "proved"
        elif released[source][1] in failed_cells or gated[source][1] in failed_cells:
            outcome = "differs"
        else:
            outcome = "not proved"
        state["registers"].append((source, gate_of[source] or "free clock", outcome))

    golden, netside = designs[0]["compare_points"], designs[1]["compare_points"]
    pairing = result.get("registers") or {}
    state["figures"] += [
        (f"Registers of {args.release_label}", str(len(kept))),
        ("Registers paired by the checker", str(pairing.get("paired", "not reported"))),
        ("Registers proved", str(sum(1 for r in state["registers"] if r[2] == "proved"))),
        ("Registers behind a clock gate", str(sum(1 for s in kept if gate_of[s]))),
        ("Clock gates taken as enables", str((result.get("opened_count") or [0, "not reported"])[1])),
        ("Compare points", f"{comparison.get('compare_points_compared', 0)} of {golden.get('collected', 0)}"),
        ("  outputs", str(golden.get("top_outputs", 0))),
        ("  register inputs", str(golden.get("sequential_inputs", 0))),
        ("  box pins", str(golden.get("other", 0))),
        ("Boxes compared at their pins", str(len(boxes))),
    ]
    state["boxes"] = boxes
    state["gates"] = gates

    if status == 1 or verdict == "NOT-EQUIVALENT":
        raise Stop("FAILED", f"{state['failing_found']} compare points differ ({result.get('why', '')})")
    if status == 2 or verdict == "INCONCLUSIVE":
        raise Stop("UNDECIDED", f"no answer: {result.get('why', '')}")
    if not proved:
        raise Stop("ERROR", f"eqcheck exited with {status} ({EXIT_MEANING.get(status, 'unknown')}): "
                   f"{result.get('why', '')}")
    if state["undecided"] or state["failing"]:
        raise Stop("UNDECIDED", "the checker passed with points that are not proved")

    # The pass must be the one asked for: every register paired, only the gates without partner
    if "register by register" not in state["claim"]:
        raise Stop("ERROR", f"the pass does not pair registers one to one: {state['claim']}")
    if pairing.get("paired") != len(kept) or pairing.get("unpaired") != [0, len(gates)]:
        raise Stop("ERROR", f"the checker paired {pairing.get('paired')} registers (unpaired "
                   f"{pairing.get('unpaired')}), against {len(kept)} registers and {len(gates)} clock gates")
    # The report lists only the first few gates that it opened, and counts them all
    opened = result.get("opened") or [[], []]
    if result.get("opened_count") != [0, len(gates)] or not set(opened[1]) <= set(gates) or opened[0]:
        raise Stop("ERROR", f"the checker took {result.get('opened_count')} cells as enables, against the "
                   f"netlist's {len(gates)} clock gates")
    if golden.get("one_sided") or netside.get("one_sided", 0) != len(gates):
        raise Stop("ERROR", f"compare points on one side only: {golden.get('one_sided')} of the reference, "
                   f"{netside.get('one_sided')} of the netlist against {len(gates)} clock gates")


def write_report(path, args, state, result, reason):
    lines = [
        f"Gating proof of {args.top}: the gated netlist against {args.release_label}, register by register",
        "",
        f"Result: {result}",
        f"Reason: {reason}",
        f"Netlist: {state.get('netlist', args.netlist)}",
        f"Reference: {args.release_label}, as read by synthesis in words, flip-flops under the netlist's names",
        "",
        "Figures",
    ]
    figures = state["figures"] + [("Total time (s)", f"{time.time() - state['start']:.1f}")]
    width = max(len(label) for label, _ in figures)
    lines += [f"  {label.ljust(width)}  {value}" for label, value in figures]

    lines += ["", "Not proved: failing and undecided points"]
    if state["failing"]:
        lines += [f"  differs: {point}" for point in state["failing"]]
        hidden = state.get("failing_found", 0) - len(state["failing"])
        if hidden > 0:
            lines.append(f"  differs: {hidden} more points, not listed by the checker")
    lines += [f"  undecided: {item}" for item in state["undecided"]]
    if result != "PROVED" and not state["failing"] and not state["undecided"]:
        lines.append(f"  the proof did not finish: {reason}")
    if result == "PROVED":
        lines.append("  none")

    lines += ["", "Not proved: points left out, with the reason"]
    lines += [f"  {item}: {why}" for item, why in state["left_out"]]
    lines.append(f"  {args.scan_enable} held at 0: scan shift, and the test enable of each clock gate, are not "
                 "compared")
    if state.get("gates"):
        lines.append(f"  {len(state['gates'])} clock gates read as the enables of their flops: that each latch "
                     "holds its enable through the high phase, and the enable's setup and hold at the gate, "
                     "are left to timing")
    if state.get("boxes"):
        lines.append(f"  {len(state['boxes'])} boxes compared at their pins alone, not inside: "
                     + ", ".join(state["boxes"]))
    if len(args.clocks) > 1:
        lines.append(f"  control rule off for the clocks {', '.join(args.clocks)}: pulses on clocks and clears "
                     "that the netlist adds, and the crossings between the clocks, are not checked")

    if state["conditions"] or state.get("claim"):
        lines += ["", "Conditions of the checker's pass"]
        lines += [f"  {condition}" for condition in state["conditions"]]
        if state.get("claim"):
            lines.append(f"  claim: {state['claim']}")
    if state["notes"]:
        lines += ["", "Checker messages other than information"]
        lines += [f"  {note}" for note in state["notes"]]

    if state["registers"]:
        lines += ["", "Registers", ""]
        width = max(len(r[0]) for r in state["registers"])
        clock_width = max(len(r[1]) for r in state["registers"])
        lines.append(f"  {'register'.ljust(width)}  {'clock'.ljust(clock_width)}  result")
        lines += [f"  {r[0].ljust(width)}  {r[1].ljust(clock_width)}  {r[2]}" for r in state["registers"]]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
