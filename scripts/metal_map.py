#!/usr/bin/env python3
# Proof of the metal-only edit list against the synthesized patched copy
#
# Applies the edit list to the start's netlist, pairs its registers with the patched synthesis
# netlist by their RTL names (the used spare flop takes the name of the new register), and proves
# that the data input of every register that the edits reach computes the patched netlist's function.
# Counts the spares used by kind against those of the groups within reach, and lists the nets.

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch


def fail(message):
    print(f"metal_map: FAIL {message}")
    sys.exit(1)


def read_edits(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) not in (3, 4) or (len(fields) == 4 and fields[3] != "existing"):
            fail(f"{path}:{number}: unparsed row '{line}'")
        rows.append(fields)
    if not rows:
        fail(f"{path} holds no edit")
    return rows


def read_spares(path):
    spares = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        name, master, location, orient, group, clock = line.rstrip("\n").split("\t")
        x, y = (int(value) for value in location.split())
        spares[name] = (master, x, y, group, clock)
    return spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the start")
    parser.add_argument("--start-registers", required=True, help="register record of the start's synthesis")
    parser.add_argument("--patched", required=True, help="synthesis netlist of the patched copy")
    parser.add_argument("--patched-registers", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--spares", required=True, help="spare record of the start")
    parser.add_argument("--register", required=True, help="RTL name of the new register")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = eco_patch.read_lefs(args.lef)
    print("metal_map: reading the netlists")
    start = eco_patch.Design(args.start, None, library)
    start.registers = eco_patch.read_registers(args.start_registers)
    patched = eco_patch.Design(args.patched, args.patched_registers, library)
    spares = read_spares(args.spares)
    rows = read_edits(args.edits)

    # Apply the edits: each row takes a pin off its net and puts it on the named net
    used = []
    new_nets = []
    reused = collections.OrderedDict()
    ends = []
    for name, pin, net, *existing in rows:
        inst = start.instances.get(name)
        if inst is None:
            fail(f"no instance {name} in the start")
        if name not in spares and not existing:
            fail(f"{name} is not a spare, and its row is not marked existing")
        if name in spares and existing:
            fail(f"{name} is a spare, and its row is marked existing")
        if name in spares and name not in used:
            used.append(name)
        direction = library[inst.cell].get(pin)
        if direction is None:
            fail(f"cell {inst.cell} of {name} has no pin {pin}")
        old = inst.pins.get(pin, [None])[0] if inst.pins.get(pin) else None
        if old is not None:
            if old not in reused and old not in new_nets:
                reused[old] = len(start.loads[old])
            if direction == "output":
                start.driver.pop(old, None)
            else:
                start.loads[old].remove((name, pin, 0))
        if net not in start.driver and net not in start.loads and net not in new_nets:
            new_nets.append(net)
        elif net not in new_nets and net not in reused:
            reused[net] = len(start.loads[net])
        inst.pins[pin] = [net]
        if direction == "output":
            if net in start.driver:
                fail(f"{name}/{pin} drives {net}, which {start.driver[net][0]} already drives")
            start.driver[net] = (name, pin, 0)
        else:
            start.loads[net].append((name, pin, 0))
            if start.kind(name) == "state" and (name, pin) not in ends:
                ends.append((name, pin))
    for net in new_nets:
        if net not in start.driver:
            fail(f"new net {net} has no driver")
        if not start.loads[net]:
            fail(f"new net {net} has no load")

    # Pair registers: the spare flop that the edits reach takes the new register's name
    patched_instance = {source: inst for inst, source in patched.registers.items()}
    if args.register not in patched_instance:
        fail(f"no register {args.register} in the patched netlist")
    flops = [name for name in used if start.kind(name) == "state"]
    if len(flops) != 1:
        fail(f"the edits use {len(flops)} spare flops, not one")
    start.registers[flops[0]] = args.register

    # Prove each reached data input against the patched netlist
    start_points = {}
    patched_points = {}
    for name, pin in ends:
        key = ("state", start.state_name(name), pin, 0)
        start_points[key] = start.instances[name].pins[pin][0]
        inst = patched_instance.get(start.state_name(name))
        if inst is None or pin not in patched.instances[inst].pins:
            fail(f"register {start.state_name(name)} pin {pin} is not in the patched netlist")
        patched_points[key] = patched.instances[inst].pins[pin][0]
    unproven = eco_patch.compare_endpoints(start, patched, sorted(start_points), start_points, patched_points,
                                           args.liberty, args.work)
    for name, pin in ends:
        state = start.state_name(name)
        verdict = "not proven" if ("state", state, pin, 0) in unproven else "proven"
        print(f"metal_map: {name}/{pin} ({state}) {verdict}")

    # Spares used by kind, against those of the groups that the used spares stand in
    groups = sorted({spares[name][3] for name in used})
    kinds = collections.Counter(spares[name][0] for name in used)
    offered = collections.Counter(spares[name][0] for name in spares if spares[name][3] in groups)
    lines = [f"# Metal-only edit list: {len(rows)} rows, {len(used)} spares in groups {', '.join(groups)}"]
    lines.append("# kind\tused\tin those groups")
    for master in sorted(offered):
        lines.append(f"{master}\t{kinds.get(master, 0)}\t{offered[master]}")
    lines.append("# spares used")
    lines += [f"spare\t{name}\t{spares[name][0]}\t{spares[name][3]}" for name in used]
    lines.append("# new nets")
    lines += [f"new\t{net}\t{len(start.loads[net])} loads" for net in new_nets]
    lines.append("# nets of the start that gain or lose a pin")
    touched = list(reused)
    lines += [f"reused\t{net}" for net in touched]
    lines.append(f"# nets routed at most\t{len(new_nets) + len(touched)}")
    lines.append("# registers whose data input changed")
    lines += [f"end\t{name}/{pin}\t{start.state_name(name)}\t{'not proven' if ('state', start.state_name(name), pin, 0) in unproven else 'proven'}"
              for name, pin in ends]
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"metal_map: {len(used)} spares used in groups {', '.join(groups)}: "
          + ", ".join(f"{kinds[m]} {m.split('_')[0]}" for m in sorted(kinds)))
    print(f"metal_map: {len(new_nets)} new nets and {len(touched)} nets of the start that gain or lose a pin, "
          f"so at most {len(new_nets) + len(touched)} nets routed; wrote {args.report}")
    if unproven:
        fail(f"{len(unproven)} changed inputs not proven equal to the patched netlist")
    print("metal_map: PASS")


if __name__ == "__main__":
    main()
