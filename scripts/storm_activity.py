#!/usr/bin/env python3
"""Storm activity of a level from its gate-level run"""

# The activity file is text with one line per port bit or cell pin, its fields separated by tabs:
#   port  NAME  -    TRANSITIONS_PER_S  DUTY
#   pin   CELL  PIN  TRANSITIONS_PER_S  DUTY
# NAME is a bit of an input port of the level (wr_data[5]), CELL a cell of the synthesized netlist
# without escapes (g_port[0].u_out.eg_data[0]$_DFFE_PP_) and PIN one of its pins (QN, rd_out[3]).
# TRANSITIONS_PER_S counts rising and falling edges in the storm window, and DUTY is the share of
# that window in which the net is high. Lines that begin with # are comments. The pins are every
# output of every synthesized cell, macro and partition, the clock pin of every register and the
# enable of every clock gate.

import argparse
import re
import sys

from so_common import CannotRun, Master, bit_name, read_lefs, read_text, read_verilog

TOKEN = re.compile(r"\(|\)|(?:\\.|[^\s()\\])+")
CLOCK_GATE = re.compile(r"^ICG")
SCALE = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def say(text):
    print(f"storm_activity: {text}", flush=True)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_saif(path, scope):
    """Seconds of the window and {net: (T0, T1, TX, TC)} of the nets directly in the scope."""
    text = read_text(path, "activity")
    stack = []
    path_names = []
    nets = {}
    header = {}
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token == "(":
            stack.append([None, []])
        elif token == ")":
            if not stack:
                raise CannotRun(f"{path}: unbalanced parentheses")
            keyword, values = stack.pop()
            if keyword == "INSTANCE":
                path_names.pop()
            elif keyword in ("T0", "T1", "TX", "TC") and len(stack) >= 2 and stack[-2][0] == "NET" and path_names == scope:
                stack[-1][1].append((keyword, int(values[0])))
            elif stack and stack[-1][0] == "NET" and path_names == scope:
                counts = dict(values)
                if set(counts) != {"T0", "T1", "TX", "TC"}:
                    raise CannotRun(f"{path}: net {keyword} lacks one of T0, T1, TX and TC")
                nets[unescape(keyword)] = (counts["T0"], counts["T1"], counts["TX"], counts["TC"])
            elif keyword in ("DURATION", "TIMESCALE"):
                header[keyword] = values
        elif stack and stack[-1][0] is None:
            stack[-1][0] = token
        elif stack:
            stack[-1][1].append(token)
            if stack[-1][0] == "INSTANCE" and len(stack[-1][1]) == 1:
                path_names.append(unescape(token))
    if stack:
        raise CannotRun(f"{path} ends inside a group")
    try:
        unit = "".join(header["TIMESCALE"])
        number, name = re.fullmatch(r"(\d+)\s*([a-z]+)", unit).groups()
        seconds = int(header["DURATION"][0]) * int(number) * SCALE[name]
    except (KeyError, AttributeError, IndexError, ValueError):
        raise CannotRun(f"{path} gives no DURATION and TIMESCALE that can be read")
    if not nets:
        raise CannotRun(f"{path} holds no net of the scope {'.'.join(scope)}")
    return seconds, nets


def main():
    parser = argparse.ArgumentParser(description="Writes the storm activity of a level's synthesized cells from a SAIF file of its gate-level run.")
    parser.add_argument("--saif", required=True, help="activity of the run, for the level's instance in the testbench")
    parser.add_argument("--scope", required=True, help="the level's instance in the testbench, such as hoopoe_mre_tb.dut.u_egress0")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files, for pin directions")
    parser.add_argument("--blocks", nargs="*", default=[], help="netlists of the blocks that the level instantiates, for their pin directions")
    parser.add_argument("--from-ns", type=int, required=True, help="start of the storm window")
    parser.add_argument("--to-ns", type=int, required=True, help="end of the storm window")
    parser.add_argument("--out", required=True, help="activity file to write")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        for path in args.blocks:
            for name, block in read_verilog(path).items():
                master = masters.setdefault(name, Master(name))
                master.pins.update(block.directions)
        say(f"reading {args.netlist}")
        modules = read_verilog(args.netlist)
        if args.top not in modules:
            raise CannotRun(f"{args.netlist} holds no module {args.top}")
        module = modules[args.top]
        say(f"reading {args.saif}")
        seconds, nets = read_saif(args.saif, args.scope.split("."))
        window = (args.to_ns - args.from_ns) * 1e-9
        if abs(seconds - window) > 1e-12:
            raise CannotRun(f"{args.saif} covers {seconds * 1e9:.3f} ns, not the window of {window * 1e9:.0f} ns")

        unknown = []

        def activity(bit):
            name, _ = bit
            if name in ("0", "1") and bit[1] is None:
                return 0.0, float(name)
            key = bit_name(bit)
            if key not in nets:
                unknown.append(key)
                return None
            low, high, _, toggles = nets[key]
            return toggles / seconds, high / (low + high) if low + high else 0.5

        lines = []
        counts = {"port": 0, "register": 0, "clock gate": 0, "other": 0}

        # Input ports
        for port in module.ports:
            if module.directions.get(port) != "input":
                continue
            for bit in module.bits(port):
                value = activity(bit)
                if value:
                    lines.append(("port", bit_name(bit), "-", *value))
                    counts["port"] += 1

        # Outputs of every cell, the clock of every register and the enable of every clock gate
        clock_pins = {}
        gate_outputs = {}
        for instance in module.instances:
            master = masters.get(instance.master)
            if master is None:
                raise CannotRun(f"cell {instance.master} of {instance.name} is in no LEF file given")
            if CLOCK_GATE.match(instance.master):
                kind = "clock gate"
                gate_outputs.update({bit_name(bit): instance.name for bit in instance.pins.get("GCLK", [])})
            elif "CLK" in master.pins and {"Q", "QN"} & set(master.pins):
                kind = "register"
            else:
                kind = "other"
            counts[kind] += 1
            for pin, bits in instance.pins.items():
                direction = master.pins.get(pin) or master.pins.get(f"{pin}[0]")
                if direction is None:
                    raise CannotRun(f"{instance.master} has no pin {pin} in the LEF files given")
                wanted = direction == "output" or (kind == "register" and pin == "CLK") or (kind == "clock gate" and pin == "ENA")
                if not wanted:
                    continue
                for position, bit in enumerate(bits):
                    name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    value = activity(bit)
                    if value:
                        lines.append(("pin", instance.name, name, *value))
                    if kind == "register" and pin == "CLK":
                        clock_pins.setdefault(bit_name(bit), []).append(value)
        if unknown:
            raise CannotRun(f"{len(unknown)} nets of {args.netlist} have no activity in {args.saif}, such as {', '.join(unknown[:3])}")
    except CannotRun as error:
        print(f"storm_activity: FAIL, cannot run: {error}", flush=True)
        return 2

    # Registers behind the clock gates, and their clock against the free clock
    free = nets.get("clk", (0, 0, 0, 0))[3] / seconds
    behind = [value for net, values in clock_pins.items() if net in gate_outputs for value in values]
    share = sum(density for density, _ in behind) / len(behind) / free if behind and free else 0.0
    unknown_time = sum(1 for low, high, between, _ in nets.values() if between)
    with open(args.out, "w") as stream:
        stream.write(f"# Storm activity of {args.top}, {args.scope} from {args.from_ns} to {args.to_ns} ns\n")
        stream.write("# kind\tname\tpin\ttransitions_per_s\tduty\n")
        for kind, name, pin, density, duty in lines:
            stream.write(f"{kind}\t{name}\t{pin}\t{density:.6g}\t{duty:.6g}\n")
    say(f"{counts['port']} input bits, {counts['register']} registers, {counts['clock gate']} clock gates, "
        f"{counts['other']} other cells; {unknown_time} nets are unknown for part of the window")
    say(f"{len(behind)} registers behind {len(set(gate_outputs.values()))} clock gates, clocked at "
        f"{100.0 * share:.2f}% of the free clock on average")
    say(f"wrote {len(lines)} lines to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
