#!/usr/bin/env python3
"""Simulation models of the standard cells"""

import argparse
import gzip
import os
import re
import subprocess
import sys

from so_common import CannotRun, read_text, read_verilog

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", re.M)
PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
GATE_KIND = re.compile(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?")
GATE_ROLE = re.compile(r"clock_gate_(clock|enable|test|out)_pin\s*:\s*true")
MODULE = re.compile(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", re.M | re.S)


def say(text):
    print(f"gate_models: {text}", flush=True)


def liberty_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as stream:
            return stream.read()
    except OSError as error:
        raise CannotRun(f"cannot read the Liberty file {path}: {error}")


def clock_gates(paths):
    """{cell: (kind, {role: pin})} of every integrated clock gate in the Liberty files."""
    gates = {}
    for path in paths:
        text = liberty_text(path)
        starts = list(CELL.finditer(text))
        for number, start in enumerate(starts):
            body = text[start.end():starts[number + 1].start() if number + 1 < len(starts) else len(text)]
            kind = GATE_KIND.search(body)
            if not kind:
                continue
            roles = {}
            pins = list(PIN.finditer(body))
            for index, pin in enumerate(pins):
                block = body[pin.end():pins[index + 1].start() if index + 1 < len(pins) else len(body)]
                for role in GATE_ROLE.findall(block):
                    roles[role] = pin.group(1)
            gates[start.group(1)] = (kind.group(1), roles)
    return gates


def gate_model(name, kind, roles):
    """The gate's function, which the Liberty gives as a statetable that the cell reader leaves out."""
    if kind not in ("latch_posedge", "latch_posedge_precontrol") or not {"clock", "enable", "out"} <= set(roles):
        raise CannotRun(f"clock gate {name} is of kind {kind} with pins {roles}, which has no model here")
    clock, enable, out = roles["clock"], roles["enable"], roles["out"]
    test = roles.get("test")
    inputs = [enable] + ([test] if test else []) + [clock]
    opens = f"{enable} | {test}" if test else enable
    return f"""module {name} ({out}, {", ".join(inputs)});
  output {out};
  input {", ".join(inputs)};
  reg open_q;

  // Latch the enable while the clock is low, so the gated edge follows the enable before it
  always @({" or ".join(inputs)})
    if (!{clock})
      open_q = {opens};

  assign {out} = {clock} & open_q;
endmodule
"""


def read_models(text):
    """{module: (ports, body)} of a Verilog text."""
    return {match.group(1): (match.group(2), match.group(3)) for match in MODULE.finditer(text)}


def drives(body, port):
    return re.search(rf"(^|\s)(assign\s+{port}\s*=|{port}\s*<?=)", body, re.M) is not None


def main():
    parser = argparse.ArgumentParser(description="Writes Verilog models of the standard cells from their Liberty, with the clock gates' own models.")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty files")
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists whose every cell must get a model")
    parser.add_argument("--model", nargs="*", default=[], help="Verilog models of the macros and blocks that the netlists instantiate")
    parser.add_argument("--out", required=True, help="models file to write")
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()

    try:
        # Write the models of the Liberty functions
        say(f"reading {len(args.liberty)} Liberty files")
        raw = args.out + ".cells.v"
        script = "; ".join([f"read_liberty -ignore_miss_func {path}" for path in args.liberty] + [f"write_verilog -noattr {raw}"])
        result = subprocess.run([*args.yosys.split(), "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(raw):
            raise CannotRun(f"the cell models were not written: {result.stderr.strip()[-400:]}")
        with open(raw) as stream:
            text = stream.read()
        os.remove(raw)
        models = read_models(text)

        # Replace each clock gate by its own model
        gates = clock_gates(args.liberty)
        for name in gates:
            if name in models:
                text = re.sub(rf"^module\s+{name}\s*\(.*?^endmodule\n?", "", text, flags=re.M | re.S)
        text += "\n" + "\n".join(gate_model(name, *gates[name]) for name in sorted(gates))
        models = read_models(text)
        say(f"{len(models)} cell models, {len(gates)} of them clock gates")

        # Check that every cell of the netlists has a model that drives its outputs
        blocks = set()
        for path in args.model:
            blocks |= set(re.findall(r"^\s*module\s+(\w+)", read_text(path, "model"), re.M))
        for path in args.netlist:
            modules = read_verilog(path)
            used = {instance.master for module in modules.values() for instance in module.instances}
            missing = sorted(used - set(models) - set(modules) - blocks)
            if missing:
                raise CannotRun(f"{path} uses {len(missing)} cells without a model, such as {', '.join(missing[:5])}")
            for name in sorted(used & set(models)):
                ports, body = models[name]
                outputs = re.findall(r"^\s*output\s+(\w+)\s*;", body, re.M)
                dead = [port for port in outputs if not drives(body, port)]
                if not outputs or dead:
                    raise CannotRun(f"the model of {name} drives no output {' '.join(dead)}; its Liberty function was not read")
            say(f"{path}: {len(used & set(models))} cell types, each with a model")
    except CannotRun as error:
        print(f"gate_models: FAIL, cannot run: {error}", flush=True)
        return 2

    with open(args.out, "w") as stream:
        stream.write(text)
    say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
