#!/usr/bin/env python3
"""Hand-off SDC against the project's SDC, as the timer read each on the final netlist."""

import argparse
import re
import sys

# Commands of the SDC standard and the object queries; anything else in a hand-off file is a
# procedure that the reader would need to have
SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock", "create_generated_clock",
    "current_design", "current_instance", "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins",
    "get_libs", "get_nets", "get_pins", "get_ports", "group_path", "list", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense",
    "set_clock_transition", "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive",
    "set_driving_cell", "set_false_path", "set_fanout_load", "set_hierarchy_separator", "set_ideal_latency",
    "set_ideal_network", "set_ideal_transition", "set_input_delay", "set_input_transition", "set_load",
    "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area", "set_max_capacitance",
    "set_max_delay", "set_max_fanout", "set_max_time_borrow", "set_max_transition", "set_min_capacitance",
    "set_min_delay", "set_min_pulse_width", "set_multicycle_path", "set_operating_conditions",
    "set_output_delay", "set_port_fanout_number", "set_propagated_clock", "set_resistance", "set_sense",
    "set_timing_derate", "set_units", "set_wire_load_min_block_size", "set_wire_load_mode",
    "set_wire_load_model", "set_wire_load_selection_group",
}

def commands(text):
    """Each command of a Tcl file on one line, comments left out."""
    joined = re.sub(r"\\\n", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.strip().startswith("#")]


def check_text(path):
    failures = []
    text = open(path).read()
    lines = commands(text)
    for number, line in enumerate(lines, 1):
        bare = line
        while re.search(r"\{[^{}]*\}", bare):
            bare = re.sub(r"\{[^{}]*\}", "_", bare)
        names = [bare.split()[0]] + re.findall(r"\[\s*([^\s\]]+)", bare)
        unknown = sorted({name for name in names if name not in SDC_COMMANDS})
        if unknown:
            failures.append(f"command {number} uses {', '.join(unknown)}, which is no SDC command: {line[:120]}")
    for match in re.finditer(r"(?<![\w\]])/(?:opt|usr|home|work|var|tmp)/\S*", text):
        failures.append(f"the file names the path {match.group(0)}")
    print(f"compare_sdc: {path}: {len(lines)} commands, {len(failures)} outside the SDC standard or naming a path")
    return failures


def read_record(path):
    record = {"clock": {}, "reference": {}, "delay": {}, "free": {}, "slack": {}}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        if kind == "clock":
            record["clock"][fields[1]] = (float(fields[2]), fields[3], fields[4])
        elif kind == "reference":
            record["reference"][tuple(fields[1:3])] = float(fields[3])
        elif kind == "delay":
            record["delay"][tuple(fields[1:7])] = (float(fields[7]), fields[8])
        elif kind == "free":
            record["free"][fields[1]] = set(name for name in fields[2].split(",") if name)
        elif kind == "slack":
            record["slack"][tuple(fields[1:5])] = float(fields[5])
        else:
            raise ValueError(f"{path}: unknown line {line!r}")
    return record


def compare(original_path, handoff_path, tolerance):
    original, handoff = read_record(original_path), read_record(handoff_path)
    failures = []

    # Clocks and periods
    for name in sorted(set(original["clock"]) | set(handoff["clock"])):
        before, after = original["clock"].get(name), handoff["clock"].get(name)
        if before is None or after is None or abs(before[0] - after[0]) > 1e-3 or before[1:] != after[1:]:
            failures.append(f"clock {name}: {before} in the project's SDC, {after} in the hand-off SDC")

    # Port delays, with the reference pins' arrivals
    missing = sorted(set(original["delay"]) - set(handoff["delay"]))
    extra = sorted(set(handoff["delay"]) - set(original["delay"]))
    if missing:
        failures.append(f"the hand-off SDC lacks {len(missing)} port delays, such as {' '.join(missing[0])}")
    if extra:
        failures.append(f"the hand-off SDC adds {len(extra)} port delays, such as {' '.join(extra[0])}")
    pins = set()
    for key in sorted(set(original["delay"]) & set(handoff["delay"])):
        (before, before_pin), (after, after_pin) = original["delay"][key], handoff["delay"][key]
        if abs(before - after) > 1e-3:
            failures.append(f"{' '.join(key)}: {before} in the project's SDC, {after} in the hand-off SDC")
        if (before_pin == "-") != (after_pin == "-"):
            failures.append(f"{' '.join(key)}: reference pin {before_pin} in the project's SDC, {after_pin} in the hand-off SDC")
        elif before_pin != "-":
            pins.add((before_pin, after_pin))
    corners = sorted({key[0] for key in original["slack"]})
    for before_pin, after_pin in sorted(pins):
        for corner in corners:
            offset = handoff["reference"][(after_pin, corner)] - original["reference"][(before_pin, corner)]
            same = "the same pin" if after_pin == before_pin else f"for {before_pin}"
            print(f"compare_sdc: {corner} reference pin {after_pin} {same}, {offset:+.3f} ps")
            if abs(offset) > tolerance:
                failures.append(f"{corner} reference pin {after_pin} arrives {offset:+.3f} ps from {before_pin}")
    for kind in sorted(set(original["free"]) | set(handoff["free"])):
        before, after = original["free"].get(kind, set()), handoff["free"].get(kind, set())
        if before != after:
            failures.append(f"ports without {kind}: {sorted(before)[:5]} in the project's SDC, {sorted(after)[:5]} in the hand-off SDC")

    # Worst slacks
    largest = 0.0
    for key in sorted(set(original["slack"]) | set(handoff["slack"])):
        before, after = original["slack"].get(key), handoff["slack"].get(key)
        label = " ".join(key)
        if before is None or after is None:
            failures.append(f"worst {label} slack: {before} in the project's SDC, {after} in the hand-off SDC")
            continue
        largest = max(largest, abs(after - before))
        verdict = "differs" if abs(after - before) > tolerance else "ok"
        print(f"compare_sdc: worst {label} slack {before:.2f} ps, hand-off {after:.2f} ps, {after - before:+.2f} ps, {verdict}")
        if verdict != "ok":
            failures.append(f"worst {label} slack {after:.2f} ps against {before:.2f} ps")
    if not failures:
        print(f"compare_sdc: {len(handoff['clock'])} clocks, {len(handoff['delay'])} port delays and {len(handoff['slack'])} "
              f"worst slacks at {', '.join(corners) or 'no corner'} match within {tolerance:g} ps, the largest slack difference "
              f"{largest:.2f} ps ({handoff_path.rsplit('/', 1)[-1]})")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="the hand-off SDC")
    parser.add_argument("--pair", nargs=3, action="append", default=[], metavar=("TOLERANCE", "ORIGINAL", "HANDOFF"),
                        help="ps allowed between worst slacks, then the records of the project's and the hand-off SDC")
    args = parser.parse_args()

    failures = check_text(args.sdc)
    if not args.pair:
        failures.append("no records to compare")
    for tolerance, original, handoff in args.pair:
        try:
            failures += compare(original, handoff, float(tolerance))
        except (OSError, ValueError, IndexError, KeyError) as error:
            failures.append(f"cannot compare {original} with {handoff}: {error!r}")

    for failure in failures:
        print(f"compare_sdc: FAIL {failure}")
    if failures:
        return 1
    print("flow: done compare_sdc")
    return 0


if __name__ == "__main__":
    sys.exit(main())
