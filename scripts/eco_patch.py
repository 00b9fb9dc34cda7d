#!/usr/bin/env python3
# Functional ECO patch from two netlists
#
# Compares the released and the patched synthesis netlists endpoint by endpoint, takes the
# fan-in cones of the endpoints that changed from the patched netlist, and writes the edits
# that copy them into the routed database, whose netlist is read from its written Verilog.
# Registers pair by their RTL names through the synthesis register records; gate and net
# names are never matched. The edits are a Tcl file of plain calls that the ECO stage sources.

import argparse
import collections
import re
import sys

sys.setrecursionlimit(100000)


def fail(message):
    print(f"eco_patch: FAIL {message}")
    sys.exit(1)


# Pin directions and clock pins of every cell and macro
def read_lefs(paths):
    cells = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {}
                elif words[0] == "CLASS" and name and not pin:
                    cells[name]["CLASS"] = words[1]
                elif words[0] == "PIN" and name:
                    pin = words[1]
                elif words[0] == "DIRECTION" and name and pin:
                    cells[name][re.sub(r"\[\d+\]$", "", pin)] = words[1].lower()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return cells


Instance = collections.namedtuple("Instance", "cell name pins")


# Flat netlist: ports, and instances with each pin's list of bit nets (MSB first)
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    instances = {}
    widths = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire")):
            continue
        match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        if match:
            for port in match.group(5).split(","):
                port = port.strip()
                ports[port] = match.group(1)
                if match.group(2):
                    widths[port] = (int(match.group(3)), int(match.group(4)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"{path}: unparsed statement '{statement[:80]}'")
        cell, name, body = match.groups()
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            pins[pin] = expand(expression.strip(), widths, path)
        instances[name] = Instance(cell, name, pins)
    bits = {}
    for port, direction in ports.items():
        if port in widths:
            high, low = widths[port]
            step = -1 if high >= low else 1
            for bit in range(high, low + step, step):
                bits[f"{port}[{bit}]"] = direction
        else:
            bits[port] = direction
    return bits, instances


def expand(expression, widths, path):
    if expression == "":
        return []
    if expression.startswith("{"):
        items = [item.strip() for item in expression.strip("{} \n").split(",")]
        return [net for item in items for net in expand(item, widths, path)]
    if re.fullmatch(r"1'b[01]", expression):
        return ["const" + expression[-1]]
    name = expression[1:].strip() if expression.startswith("\\") else expression
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [re.sub(r"\s+\[", "[", name)]


# Register records: instance name -> RTL register name
def read_registers(path):
    names = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 3 and fields[1] == "kept":
            names[fields[2]] = fields[0]
    return names


class Design:
    def __init__(self, netlist, registers, library):
        self.ports, self.instances = read_netlist(netlist)
        self.registers = read_registers(registers) if registers else {}
        self.library = library
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        for inst in self.instances.values():
            if inst.cell not in library:
                fail(f"{netlist}: no LEF for cell {inst.cell} of {inst.name}")
            for pin, nets in inst.pins.items():
                direction = library[inst.cell].get(pin)
                if direction is None:
                    fail(f"{netlist}: cell {inst.cell} has no pin {pin}")
                for position, net in enumerate(nets):
                    if direction == "output":
                        self.driver[net] = (inst.name, pin, position)
                    else:
                        self.loads[net].append((inst.name, pin, position))

    def kind(self, name):
        pins = self.library[self.instances[name].cell]
        if self.instances[name].cell.startswith("TIE"):
            return "tie"
        if pins.get("CLASS") == "BLOCK" or "CLK" in pins:
            return "state"
        if not any(direction == "output" for direction in pins.values()):
            return "physical"
        return "gate"

    # Name of a state element that both netlists share: the RTL register, else the instance
    def state_name(self, name):
        return self.registers.get(name, name)


# Structural signature of a net, up to ports, state outputs and ties, as an interned number
# Drive strength, flavour, buffers and inverter pairs are left out, and like pins are sorted.
def cell_function(cell):
    return re.sub(r"x[0-9p]+$", "", cell.split("_ASAP7")[0])


class Signatures:
    def __init__(self):
        self.table = {}
        self.inverse = {}

    def number(self, key):
        if key not in self.table:
            self.table[key] = len(self.table)
        return self.table[key]

    def of(self, design, net, memo):
        if net in memo:
            return memo[net]
        source = design.driver.get(net)
        if net.startswith("const"):
            key = (net,)
        elif source is None:
            key = ("undriven", net)
        elif source[0] == "port":
            key = ("port", source[1])
        else:
            name, pin, position = source
            inst = design.instances[name]
            kind = design.kind(name)
            function = cell_function(inst.cell)
            inputs = [(p, nets[0]) for p, nets in inst.pins.items() if design.library[inst.cell][p] != "output"]
            if kind == "tie":
                key = ("tie", function)
            elif kind == "state":
                key = ("state", design.state_name(name), pin, position)
            elif re.fullmatch(r"BUF|HB\d", function) and len(inputs) == 1:
                memo[net] = self.of(design, inputs[0][1], memo)
                return memo[net]
            elif function == "INV" and len(inputs) == 1:
                driven = self.of(design, inputs[0][1], memo)
                if driven in self.inverse:
                    memo[net] = self.inverse[driven]
                    return memo[net]
                key = ("inv", driven)
            else:
                memo[net] = -1 - len(memo)
                key = ("gate", function, pin,
                       tuple(sorted((re.sub(r"\d", "", p), self.of(design, n, memo)) for p, n in inputs)))
        number = self.number(key)
        if key[0] == "inv":
            self.inverse[number] = key[1]
        memo[net] = number
        return number


# Endpoints: every input of a state element, and every output port
def endpoints(design):
    points = {}
    for name, inst in design.instances.items():
        if design.kind(name) != "state":
            continue
        for pin, nets in inst.pins.items():
            if design.library[inst.cell][pin] == "output":
                continue
            for position, net in enumerate(nets):
                points[("state", design.state_name(name), pin, position)] = net
    for port, direction in design.ports.items():
        if direction == "output":
            points[("port", port)] = port
    return points


# Gates of the fan-in cone of some nets, up to ports, state outputs and ties
def cone(design, nets):
    gates = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        source = design.driver.get(net)
        if source is None or source[0] == "port":
            continue
        name = source[0]
        if name in gates or design.kind(name) != "gate":
            continue
        gates.add(name)
        inst = design.instances[name]
        for pin, pin_nets in inst.pins.items():
            if design.library[inst.cell][pin] != "output":
                stack.extend(pin_nets)
    return gates


# Combinational model of some endpoints for the equivalence run, with shared leaf and endpoint names
def write_combinational(design, points, leaf_names, module, path):
    nets = {}
    gates = cone(design, list(points.values()))

    def name_of(net):
        if net.startswith("const"):
            return "1'b" + net[-1]
        source = design.driver.get(net)
        if source is None:
            fail(f"undriven net {net} in the cone of a changed endpoint")
        if source[0] == "port":
            key = ("port", source[1])
        elif design.kind(source[0]) == "tie":
            return "1'b1" if design.instances[source[0]].cell.startswith("TIEHI") else "1'b0"
        elif design.kind(source[0]) == "state":
            key = ("state", design.state_name(source[0]), source[1], source[2])
        else:
            if net not in nets:
                nets[net] = f"{module}_w{len(nets)}"
            return nets[net]
        if key not in leaf_names:
            leaf_names[key] = f"l{len(leaf_names)}"
        return leaf_names[key]

    lines = []
    for index, gate in enumerate(sorted(gates)):
        inst = design.instances[gate]
        pins = ", ".join(f".{pin}({name_of(nets_[0])})" for pin, nets_ in sorted(inst.pins.items()))
        lines.append(f"  {inst.cell} {module}_g{index} ({pins});")
    for point, net in points.items():
        lines.append(f"  assign {point} = {name_of(net)};")
    return lines, nets


def compare_endpoints(released, patched, candidates, released_points, patched_points, liberty, folder):
    import os
    import subprocess
    folder = os.path.abspath(folder)
    os.makedirs(folder, exist_ok=True)
    names = {point: f"e{index}" for index, point in enumerate(candidates)}
    leaf_names = {}
    bodies = {}
    for module, design, points in (("released", released, released_points), ("patched", patched, patched_points)):
        lines, nets = write_combinational(design, {names[p]: points[p] for p in candidates}, leaf_names, module, None)
        bodies[module] = (lines, nets)
    for module, (lines, nets) in bodies.items():
        with open(os.path.join(folder, f"{module}.v"), "w") as out:
            ports = sorted(leaf_names.values()) + sorted(names.values())
            out.write(f"module {module}({', '.join(ports)});\n")
            for leaf in sorted(leaf_names.values()):
                out.write(f"  input {leaf};\n")
            for name in sorted(names.values()):
                out.write(f"  output {name};\n")
            for net in nets.values():
                out.write(f"  wire {net};\n")
            out.write("\n".join(lines) + "\nendmodule\n")
    script = os.path.join(folder, "compare.ys")
    with open(script, "w") as out:
        for lib in liberty:
            out.write(f"read_liberty -ignore_miss_func -ignore_miss_dir {lib}\n")
        out.write("read_verilog released.v patched.v\n")
        out.write("hierarchy -check\nflatten\nopt_clean\n")
        out.write("equiv_make released patched equiv\nhierarchy -top equiv\n")
        out.write("equiv_struct\nequiv_simple\nequiv_status\n")
    log = os.path.join(folder, "compare.log")
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-l", log + ".full", "-s", "compare.ys"], cwd=folder,
                                stdout=handle, stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp")).returncode
    text = open(log + ".full").read() if os.path.exists(log + ".full") else ""
    if status != 0 or "Found " not in text:
        fail(f"the equivalence run of the candidate endpoints did not finish (exit {status}), see {log}.full")
    match = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if not match:
        fail(f"no equivalence summary in {log}.full")
    unproven = set(re.findall(r"^ *Unproven \$equiv \S+ \\(e\d+)_gold \\e\d+_gate$", text, re.M))
    back = {name: point for point, name in names.items()}
    changed = sorted(back[name] for name in unproven)
    if len(changed) != int(match.group(2)):
        fail(f"could not read every unproven endpoint from {log}.full")
    return changed


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="released synthesis netlist")
    parser.add_argument("--released-registers", required=True)
    parser.add_argument("--patched", required=True, help="patched synthesis netlist")
    parser.add_argument("--patched-registers", required=True)
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty for the equivalence run")
    parser.add_argument("--work", required=True, help="folder for the equivalence run")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--edits", required=True, help="Tcl edits to write")
    parser.add_argument("--report", required=True, help="summary to write")
    parser.add_argument("--removed", required=True, help="list of removed routed cells to write")
    args = parser.parse_args()

    library = read_lefs(args.lef)
    print("eco_patch: reading the netlists")
    released = Design(args.released, args.released_registers, library)
    patched = Design(args.patched, args.patched_registers, library)
    routed = Design(args.routed, None, library)

    # Changed endpoints, by signature
    print("eco_patch: comparing the endpoints' cones")
    released_points = endpoints(released)
    patched_points = endpoints(patched)
    if set(released_points) != set(patched_points):
        missing = sorted(set(released_points) ^ set(patched_points))[:5]
        fail(f"the patch adds or removes endpoints, which this stage does not handle: {missing}")
    signatures = Signatures()
    released_memo = {}
    patched_memo = {}
    candidates = sorted(point for point in patched_points
                        if signatures.of(released, released_points[point], released_memo)
                        != signatures.of(patched, patched_points[point], patched_memo))
    print(f"eco_patch: {len(candidates)} of {len(patched_points)} endpoints differ in structure, proving each")
    changed = compare_endpoints(released, patched, candidates, released_points, patched_points,
                                args.liberty, args.work) if candidates else []
    if not changed:
        fail("no endpoint changed")
    for point in changed:
        if point[0] != "state" or point[2] != "D":
            fail(f"changed endpoint {point} is not a register's data input, which this stage does not handle")
    print(f"eco_patch: {len(changed)} of {len(patched_points)} endpoints changed")

    # Routed registers by RTL name, and their data pins
    routed_register = {}
    released_instance = {source: name for name, source in released.registers.items()}
    for point in changed:
        name = released_instance.get(point[1])
        if name is None or name not in routed.instances:
            fail(f"register {point[1]} is not in the routed database")
        routed_register[point] = name

    # New gates from the patched netlist, and the routed nets of their leaves
    new_gates = sorted(cone(patched, [patched_points[point] for point in changed]))
    net_map = {}

    def routed_net(net):
        if net in net_map:
            return net_map[net]
        source = patched.driver.get(net)
        if net.startswith("const") or source is None:
            fail(f"patched cone reads constant or undriven net {net}")
        if source[0] == "port":
            mapped = source[1]
        else:
            name, pin, position = source
            kind = patched.kind(name)
            if kind == "gate":
                mapped = None
            elif kind == "tie":
                mapped = None
            else:
                state = patched.state_name(name)
                routed_name = released_instance.get(state, state)
                inst = routed.instances.get(routed_name)
                if inst is None or pin not in inst.pins:
                    fail(f"leaf {state} pin {pin} is not in the routed database")
                mapped = inst.pins[pin][position]
        net_map[net] = mapped
        return mapped

    # Ties inside the cone become new ties as well
    new_ties = set()
    for gate in new_gates:
        for pin, nets in patched.instances[gate].pins.items():
            if library[patched.instances[gate].cell][pin] != "output":
                for net in nets:
                    source = patched.driver.get(net)
                    if source and source[0] != "port" and patched.kind(source[0]) == "tie":
                        new_ties.add(source[0])
    new_cells = new_gates + sorted(new_ties)
    instance_name = {gate: f"{args.prefix}g{index}" for index, gate in enumerate(new_cells)}
    new_nets = {}
    for gate in new_cells:
        for pin, nets in patched.instances[gate].pins.items():
            if library[patched.instances[gate].cell][pin] == "output":
                new_nets[nets[0]] = f"{args.prefix}n{len(new_nets)}"
    for net in list(new_nets):
        net_map[net] = new_nets[net]

    # Old cones: disconnect the changed data pins, then sweep every gate left without loads
    removed = set()
    loads = {net: set(items) for net, items in routed.loads.items()}
    cut = set()
    for point in changed:
        inst = routed.instances[routed_register[point]]
        net = inst.pins["D"][0]
        loads[net].discard((inst.name, "D", 0))
        cut.add(net)
    output_ports = {port for port, direction in routed.ports.items() if direction == "output"}
    stack = list(cut)
    while stack:
        net = stack.pop()
        source = routed.driver.get(net)
        if source is None or source[0] == "port" or net in output_ports:
            continue
        name = source[0]
        if name in removed or routed.kind(name) not in ("gate", "tie"):
            continue
        inst = routed.instances[name]
        outputs = [nets[0] for pin, nets in inst.pins.items() if library[inst.cell][pin] == "output"]
        if any(loads.get(out) or out in output_ports for out in outputs):
            continue
        removed.add(name)
        for pin, nets in inst.pins.items():
            if library[inst.cell][pin] != "output":
                for position, in_net in enumerate(nets):
                    loads.get(in_net, set()).discard((name, pin, position))
                    stack.append(in_net)
    dead_nets = sorted({nets[0] for name in removed for pin, nets in routed.instances[name].pins.items()
                        if library[routed.instances[name].cell][pin] == "output"})

    # Write the edits
    with open(args.edits, "w") as out:
        out.write("# Generated by scripts/eco_patch.py: the edits of one functional ECO\n")
        out.write(f"# released {args.released}, patched {args.patched}, routed {args.routed}\n\n")
        out.write("# Disconnect the changed registers' data pins\n")
        for point in changed:
            out.write(f"eco_disconnect {tcl_word(routed_register[point])} D\n")
        out.write("\n# Remove the gates that the patch leaves without loads\n")
        for name in sorted(removed):
            out.write(f"eco_remove {tcl_word(name)}\n")
        for net in dead_nets:
            out.write(f"eco_remove_net {tcl_word(net)}\n")
        out.write("\n# Add the new cones\n")
        for net in new_nets.values():
            out.write(f"eco_net {tcl_word(net)}\n")
        for gate in new_cells:
            out.write(f"eco_add {tcl_word(instance_name[gate])} {patched.instances[gate].cell}\n")
        for gate in new_cells:
            inst = patched.instances[gate]
            for pin, nets in sorted(inst.pins.items()):
                mapped = routed_net(nets[0])
                if mapped is None:
                    fail(f"net {nets[0]} of {gate} has no routed net")
                out.write(f"eco_connect {tcl_word(instance_name[gate])} {pin} {tcl_word(mapped)}\n")
        out.write("\n# Connect the registers to their new cones\n")
        for point in changed:
            mapped = routed_net(patched_points[point])
            out.write(f"eco_connect {tcl_word(routed_register[point])} D {tcl_word(mapped)}\n")

    with open(args.removed, "w") as out:
        for name in sorted(removed):
            out.write(f"{name}\t{routed.instances[name].cell}\n")

    # Count the nets whose pins change: those the new cones and the registers connect to, and those
    # that lose loads to the sweep and stay; the ECO's rerouting goal is set from this count
    touched = {routed_net(nets[0]) for gate in new_cells for nets in patched.instances[gate].pins.values()}
    touched |= {routed_net(patched_points[point]) for point in changed}
    swept_inputs = {net for name in removed for pin, nets in routed.instances[name].pins.items()
                    if library[routed.instances[name].cell][pin] != "output" for net in nets}
    touched |= (swept_inputs | cut) - set(dead_nets)

    cells = collections.Counter(patched.instances[gate].cell for gate in new_cells)
    with open(args.report, "w") as out:
        out.write("# Generated by scripts/eco_patch.py\n")
        out.write(f"changed_endpoints\t{len(changed)}\n")
        registers = sorted({point[1] for point in changed})
        out.write(f"changed_registers\t{len(registers)}\n")
        out.write(f"cells_new\t{len(new_cells)}\n")
        out.write(f"cells_removed\t{len(removed)}\n")
        out.write(f"nets_new\t{len(new_nets)}\n")
        out.write(f"nets_removed\t{len(dead_nets)}\n")
        out.write(f"nets_touched\t{len(touched)}\n")
        for register in registers:
            out.write(f"register\t{register}\n")
        for cell, count in sorted(cells.items()):
            out.write(f"new_cell\t{cell}\t{count}\n")
        for gate in new_cells:
            out.write(f"new\t{instance_name[gate]}\t{gate}\t{patched.instances[gate].cell}\n")
    print(f"eco_patch: {len(changed)} endpoints of {len(registers)} registers, "
          f"{len(new_cells)} cells added, {len(removed)} removed, {len(new_nets)} nets added, {len(dead_nets)} removed, "
          f"{len(touched)} touched")
    print("eco_patch: PASS")


if __name__ == "__main__":
    main()
