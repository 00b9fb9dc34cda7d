#!/usr/bin/env python3
"""Scan shift through every chain of a routed netlist"""

import argparse
import os
import re
import subprocess

from count_cells import read_used_spares
from so_common import CannotRun, bit_name, read_lefs, read_verilog, run

PASS_THROUGH = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)\w*$")
INVERTING = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
GATE_PINS = {"ENA", "SE", "CLK", "GCLK"}
SPARE = re.compile(r"^spare_\d+_")


class Design:
    """Drivers of every net bit, per module, with pin directions from the LEF files and the block's netlist."""

    def __init__(self, modules, masters):
        self.modules = modules
        self.masters = masters
        self.drivers = {}
        self.chains = {}
        self.own = {}
        self.gated = {}
        self.spares = {}
        self.sources = {}
        self.chain_of = {}

    def direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].directions.get(pin, "")
        lef = self.masters.get(master)
        if lef is None:
            raise CannotRun(f"cell {master} is in no LEF file given and no netlist")
        return lef.pins.get(pin) or lef.pins.get(f"{pin}[0]", "")

    def pin_index(self, instance, pin, position):
        """Bit number of the position-th bit (most significant first) of a bus pin."""
        bits = instance.pins[pin]
        if instance.master in self.modules and pin in self.modules[instance.master].ranges:
            return self.modules[instance.master].bits(pin)[position][1]
        return None if len(bits) == 1 else len(bits) - 1 - position

    def driver_map(self, name):
        if name in self.drivers:
            return self.drivers[name]
        module = self.modules[name]
        drivers = {}
        for port, direction in module.directions.items():
            if direction == "input":
                for bit in module.bits(port):
                    drivers[bit] = ("port", bit)
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                if self.direction(instance.master, pin) != "output":
                    continue
                for position, bit in enumerate(bits):
                    drivers[bit] = ("cell", instance, pin, self.pin_index(instance, pin, position))
        for left, right in module.assigns:
            for target, source in zip(left, right):
                drivers[target] = ("assign", source)
        self.drivers[name] = drivers
        return drivers

    def from_enable(self, drivers, net):
        while net in drivers:
            driver = drivers[net]
            if driver[0] == "port":
                return driver[1][0] == "scan_en"
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, pin, index = driver
            if not PASS_THROUGH.match(instance.master):
                return False
            inputs = [p for p in instance.pins if self.direction(instance.master, p) == "input"]
            net = self.single(instance, inputs[0])
        return False

    def is_flop(self, master):
        pins = self.masters[master].pins if master in self.masters else {}
        return "CLK" in pins and not CLOCK_GATE.match(master) and bool({"Q", "QN"} & set(pins))

    def clock_gate(self, name, net):
        """The clock gate whose GCLK reaches the net through buffers and inverters, or None."""
        key = (name, net)
        if key in self.sources:
            return self.sources[key]
        drivers = self.driver_map(name)
        gate, seen = None, set()
        while net in drivers and net not in seen:
            seen.add(net)
            driver = drivers[net]
            if driver[0] == "port":
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, pin, _ = driver
            if CLOCK_GATE.match(instance.master) and pin == "GCLK":
                gate = instance.name
                break
            if instance.master in self.modules or not PASS_THROUGH.match(instance.master):
                break
            inputs = [p for p in instance.pins if self.direction(instance.master, p) == "input"]
            if len(inputs) != 1:
                break
            net = self.single(instance, inputs[0])
        self.sources[key] = gate
        return gate

    def behind_gate(self, name, instance):
        return "CLK" in instance.pins and self.clock_gate(name, self.single(instance, "CLK")) is not None

    def gated_flops(self, name):
        """Flops behind clock gates in the module and every module below it, each copy counted."""
        count = 0
        for instance in self.modules[name].instances:
            if instance.master in self.modules:
                count += self.gated_flops(instance.master)
            elif self.is_flop(instance.master) and self.behind_gate(name, instance):
                count += 1
        return count

    def spare_flops(self, name):
        """Spare flops in the module and every module below it, each copy counted."""
        count = 0
        for instance in self.modules[name].instances:
            if instance.master in self.modules:
                count += self.spare_flops(instance.master)
            elif self.is_flop(instance.master) and SPARE.match(instance.name):
                count += 1
        return count

    def trace(self, name, chain, scan_in, scan_out):
        """Flops from the module's scan_out[chain] back to scan_in[chain], and whether the chain inverts."""
        key = (name, chain)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[name]
        drivers = self.driver_map(name)
        net = (scan_out, chain)
        flops, own, gated, spares, inverts = 0, 0, 0, 0, False
        seen = set()
        while True:
            if net not in drivers:
                raise Miss(f"chain {chain} of {name} is cut: nothing drives {bit_name(net)}")
            driver = drivers[net]
            if driver[0] == "port":
                if driver[1] != (scan_in, chain):
                    raise Miss(f"chain {chain} of {name} starts at port {bit_name(driver[1])}")
                break
            if driver[0] == "assign":
                net = driver[1]
                if net[0] in ("0", "1", "x"):
                    raise Miss(f"chain {chain} of {name} is tied to a constant")
                continue
            _, instance, pin, index = driver
            if instance.name in seen:
                raise Miss(f"chain {chain} of {name} loops through {instance.name}")
            seen.add(instance.name)
            master = instance.master
            if master in self.modules:
                if pin != scan_out:
                    raise Miss(f"chain {chain} of {name} comes from {instance.name}/{pin}[{index}], not from a chain of {master}")
                length, inner = self.trace(master, index, scan_in, scan_out)
                flops += length
                gated += self.gated[(master, index)]
                spares += self.spares[(master, index)]
                inverts ^= inner
                net = instance.pins[scan_in][self.modules[master].bits(scan_in).index((scan_in, index))]
            elif master not in self.masters:
                raise Miss(f"chain {chain} of {name} passes through {instance.name} ({master}), which is in no LEF file given")
            elif {"SI", "SE"} <= set(self.masters[master].pins) and pin in ("Q", "QN"):
                flops += 1
                own += 1
                self.chain_of[(name, instance.name)] = chain
                gated += self.behind_gate(name, instance)
                spares += SPARE.match(instance.name) is not None
                inverts ^= pin == "QN"
                net = self.single(instance, "SI")
            elif re.match(r"^AND2x", master):
                inputs = [pin for pin in instance.pins if self.direction(master, pin) == "input"]
                others = [pin for pin in inputs if not self.from_enable(drivers, self.single(instance, pin))]
                if len(others) != 1:
                    raise Miss(f"chain {chain} of {name} passes through {instance.name} ({master}) with no scan enable input")
                net = self.single(instance, others[0])
            elif PASS_THROUGH.match(master):
                inverts ^= bool(INVERTING.match(master))
                inputs = [pin for pin in instance.pins if self.direction(master, pin) == "input"]
                if len(inputs) != 1:
                    raise Miss(f"chain {chain} of {name} passes through {instance.name} ({master}) with {len(inputs)} inputs")
                net = self.single(instance, inputs[0])
            else:
                raise Miss(f"chain {chain} of {name} passes through {instance.name} ({master}), which is no scan flop, buffer or inverter")
            if net[0] in ("0", "1", "x"):
                raise Miss(f"chain {chain} of {name} is cut at {instance.name}: its input is tied to {net[0]}")
        self.chains[key] = (flops, inverts)
        self.own[key] = own
        self.gated[key] = gated
        self.spares[key] = spares
        return flops, inverts

    def source(self, name, instance, pin):
        """What drives one pin of a cell in the module, as text."""
        net = self.single(instance, pin)
        drivers = self.driver_map(name)
        while True:
            if net[0] in ("0", "1", "x"):
                return f"constant {net[0]}"
            driver = drivers.get(net)
            if driver is None:
                return f"nothing ({bit_name(net)} is undriven)"
            if driver[0] == "port":
                return f"port {bit_name(driver[1])}"
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, cell, output, _ = driver
            return f"{cell.name}/{output} ({cell.master})"

    @staticmethod
    def single(instance, pin):
        bits = instance.pins.get(pin, [])
        if len(bits) != 1:
            raise Miss(f"{instance.name} has {len(bits)} bits on {pin}")
        return bits[0]


class Miss(Exception):
    """A chain that can't be traced."""


def cell_models(verdict, libraries, folder, yosys):
    """Verilog models of the standard cells, written from their Liberty."""
    path = os.path.join(folder, "cells.v")
    script = "; ".join([f"read_liberty -ignore_miss_func {library}" for library in libraries] + [f"write_verilog -noattr {path}"])
    verdict.say(f"writing cell models from {len(libraries)} Liberty files")
    result = subprocess.run([*yosys.split(), "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(path):
        raise CannotRun(f"the cell models were not written: {result.stderr.strip()[-400:]}")
    return path


def gate_models(verdict, masters, path, modelled):
    """Models of the clock gate cells, whose function the Liberty reader leaves out, or shells with GCLK undriven."""
    lines = []
    for master in sorted(masters):
        lines += [f"module {master} (ENA, SE, CLK, GCLK);", "  input ENA, SE, CLK;", "  output GCLK;"]
        if modelled:
            lines += ["  reg IQ;", "", "  always @(CLK or ENA or SE)", "    if (!CLK) IQ = ENA | SE;", "",
                      "  assign GCLK = CLK & IQ;"]
        lines += ["endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))
    verdict.say(f"{'modelling' if modelled else 'leaving out the model of'} {len(masters)} clock gate cells: {' '.join(sorted(masters)) or 'none'}")
    return path


def strip_physical(source, target):
    """Copy a netlist without the instances that connect nothing (fill, decap, taps)."""
    with open(source) as text, open(target, "w") as copy:
        for line in text:
            if not re.match(r"^\s*\S+\s+\S+\s*\(\s*\)\s*;\s*$", line):
                copy.write(line)
    return target


def testbench(path, module, chains, lengths, inverts, clocks, scan_enable, scan_in, scan_out):
    cycles = max(lengths) + 200
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in clocks:
            connections.append(f".{port}(clock)")
        elif port == scan_enable:
            connections.append(f".{port}(1'b1)")
        elif port in (scan_in, scan_out):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    width = len(module.bits(scan_in))
    text = f"""`timescale 1ns/1ps
module so_scan_tb;
  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{", ".join(str(length) for length in lengths)}}};
  localparam bit INVERTS [CHAINS] = '{{{", ".join(str(int(flag)) for flag in inverts)}}};

  logic clock = 1'b0;
  logic [{width - 1}:0] {scan_in} = '0;
  wire [{width - 1}:0] {scan_out};
  bit history [CHAINS][CYCLES];
  int mismatches [CHAINS];
  logic [31:0] pattern [CHAINS];

  {module.name} dut ({", ".join(connections)});

  always #5 clock = ~clock;

  initial begin
    for (int c = 0; c < CHAINS; c++) pattern[c] = 32'h2545_F491 ^ (c * 32'h9E37_79B9 + 1);
    for (int t = 0; t < CYCLES; t++) begin
      // drive one bit into each chain, then read each chain's end
      for (int c = 0; c < CHAINS; c++) begin
        {scan_in}[c] = pattern[c][0];
        history[c][t] = pattern[c][0];
        pattern[c] = {{pattern[c][30:0], pattern[c][31] ^ pattern[c][21] ^ pattern[c][1] ^ pattern[c][0]}};
      end
      #2;
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= LENGTH[c] && {scan_out}[c] !== (history[c][t - LENGTH[c]] ^ INVERTS[c])) mismatches[c]++;
      end
      #8;
    end
    for (int c = 0; c < CHAINS; c++) $display("chain %0d length %0d mismatches %0d of %0d", c, LENGTH[c], mismatches[c], CYCLES - LENGTH[c]);
    $display("SCAN DONE");
    $finish;
  end
endmodule
"""
    with open(path, "w") as stream:
        stream.write(text)
    return path


def main():
    parser = argparse.ArgumentParser(description="Traces each scan chain of a routed netlist and shifts a pattern through it in simulation.")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then those of its hardened blocks")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files, for pin directions")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty files, for the simulation models")
    parser.add_argument("--model", nargs="*", default=[], help="Verilog models of the memories")
    parser.add_argument("--clocks", nargs="+", default=["clk", "mgmt_clk"])
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--balanced-chains", type=int, default=0,
                        help="number of leading chains whose lengths may differ by one flop at most")
    parser.add_argument("--used-spares", metavar="FILE",
                        help="edit list of a metal change on the top: its spare flops must shift on their chains")
    parser.add_argument("--without-gate-model", action="store_true",
                        help="simulate the clock gates as the Liberty reader leaves them, with GCLK undriven")
    args = parser.parse_args()

    def body(verdict):
        os.makedirs(args.out, exist_ok=True)

        # Read the netlists
        modules = {}
        for path in args.netlist:
            verdict.say(f"reading {path}")
            modules.update(read_verilog(path))
        if args.top not in modules:
            raise CannotRun(f"no module {args.top} in {' '.join(args.netlist)}")
        top = modules[args.top]
        for port in (args.scan_in, args.scan_out, args.scan_enable):
            if port not in top.directions:
                raise CannotRun(f"{args.top} has no port {port}")
        chains = len(top.bits(args.scan_out))
        design = Design(modules, read_lefs(args.lef))

        # Check the clock gate cells
        gates = {instance.master for module in modules.values() for instance in module.instances if CLOCK_GATE.match(instance.master)}
        for master in sorted(gates):
            if master not in design.masters:
                raise CannotRun(f"clock gate {master} is in no LEF file given")
            signals = {pin for pin in design.masters[master].pins if pin not in ("VDD", "VSS")}
            if signals != GATE_PINS:
                raise CannotRun(f"clock gate {master} has pins {' '.join(sorted(signals))}, not {' '.join(sorted(GATE_PINS))}")
        all_gated = design.gated_flops(args.top)
        verdict.say(f"{args.top}: {all_gated} flops behind clock gates, counting every copy of a hardened block")
        all_spares = design.spare_flops(args.top)
        verdict.say(f"{args.top}: {all_spares} spare flops, counting every copy of a hardened block")

        # Find the spare flops that the metal change used, on the top itself
        used_flops = []
        if args.used_spares:
            used = read_used_spares(args.used_spares)
            cells = {instance.name: instance for instance in top.instances}
            absent = sorted(name for name in used if name not in cells)
            if absent:
                raise CannotRun(f"{len(absent)} used spares of {args.used_spares} are not in {args.top}, such as {absent[0]}")
            used_flops = sorted(name for name in used if design.is_flop(cells[name].master))
            verdict.say(f"{args.top}: {len(used)} used spares in {args.used_spares}, of which {len(used_flops)} flops: "
                        f"{' '.join(used_flops) or 'none'}")

        # Trace each chain from its end back to its start
        lengths, inverts = [], []
        for chain in range(chains):
            try:
                length, inverted = design.trace(args.top, chain, args.scan_in, args.scan_out)
            except Miss as miss:
                verdict.miss(str(miss))
                length, inverted = 0, False
            else:
                verdict.check(length > 0, f"chain {chain}: {length} flops{', inverting' if inverted else ''}")
            lengths.append(length)
            inverts.append(inverted)
        for (name, chain), (length, _) in sorted(design.chains.items()):
            if name != args.top:
                verdict.say(f"     {name} chain {chain}: {length} flops, {design.gated[(name, chain)]} behind clock gates, "
                            f"{design.spares[(name, chain)]} spare")
        for name in used_flops:
            chain = design.chain_of.get((args.top, name))
            if chain is None:
                verdict.miss(f"used spare flop {name} is on no chain of {args.top}")
            else:
                verdict.say(f"ok   used spare flop {name} on chain {chain}, D from {design.source(args.top, cells[name], 'D')}")
        if args.balanced_chains:
            balanced = lengths[:args.balanced_chains]
            verdict.check(max(balanced) - min(balanced) <= 1,
                          f"chains 0 to {args.balanced_chains - 1} hold {min(balanced)} to {max(balanced)} flops, at most one apart")
        scan_flops = {name: sum(1 for instance in module.instances
                                if instance.master in design.masters and {"SI", "SE"} <= set(design.masters[instance.master].pins))
                      for name, module in modules.items()}
        for name, count in scan_flops.items():
            chained = sum(own for (module, _), own in design.own.items() if module == name)
            if count or chained:
                verdict.say(f"{name}: {chained} of its {count} scan flops on the chains")
        if verdict.misses:
            return f"chains of {', '.join(str(length) for length in lengths)} flops, not simulated"

        # Build the simulation
        netlists = [strip_physical(path, os.path.join(args.out, f"netlist{index}.v")) for index, path in enumerate(args.netlist)]
        for model in args.model:
            if not os.path.isfile(model):
                raise CannotRun(f"there is no model {model}")
        bench = testbench(os.path.join(args.out, "so_scan_tb.sv"), top, chains, lengths, inverts,
                          args.clocks, args.scan_enable, args.scan_in, args.scan_out)
        models = gate_models(verdict, gates, os.path.join(args.out, "gates.v"), not args.without_gate_model)
        sources = [cell_models(verdict, args.liberty, args.out, args.yosys), models, *args.model, *netlists, bench]
        objects = os.path.join(args.out, "obj")
        command = [*args.verilator.split(), "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--x-initial", "unique", "--x-assign", "unique", "--timescale", "1ns/1ps", "-j", str(args.jobs), "--top-module", "so_scan_tb",
                   "-Mdir", objects, "-o", "so_scan_tb", "-CFLAGS", "-O1", *sources]
        verdict.say(f"building the simulation of {args.top} in {objects}")
        with open(os.path.join(args.out, "build.log"), "w") as log:
            if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                raise CannotRun(f"the simulation did not build; see {log.name}")

        # Shift a pseudo-random pattern through every chain at once
        verdict.say(f"shifting {max(lengths) + 200} cycles")
        result = subprocess.run([os.path.join(objects, "so_scan_tb"), "+verilator+rand+reset+2", "+verilator+seed+7"],
                                capture_output=True, text=True)
        with open(os.path.join(args.out, "shift.log"), "w") as log:
            log.write(result.stdout + result.stderr)
        found = {int(chain): (int(length), int(bad), int(total)) for chain, length, bad, total in
                 re.findall(r"^chain (\d+) length (\d+) mismatches (\d+) of (\d+)$", result.stdout, re.M)}
        if result.returncode != 0 or "SCAN DONE" not in result.stdout or len(found) != chains:
            raise CannotRun(f"the simulation did not finish; see {log.name}")
        passed, shifted, spares_shifted = 0, 0, 0
        for chain, (length, bad, total) in sorted(found.items()):
            gated = design.gated[(args.top, chain)]
            spares = design.spares[(args.top, chain)]
            if verdict.check(bad == 0, f"chain {chain}: {length} flops ({gated} behind clock gates, {spares} spare), "
                                       f"{bad} of {total} bits wrong at {args.scan_out}[{chain}]"):
                passed += 1
                shifted += gated
                spares_shifted += spares

        # Count a gated flop as shifted only on a chain that passed
        verdict.check(shifted == all_gated, f"{shifted} of the {all_gated} flops behind clock gates shifted")
        verdict.check(spares_shifted == all_spares, f"{spares_shifted} of the {all_spares} spare flops shifted")

        # A used spare flop shifts when its chain does
        used_shifted = 0
        for name in used_flops:
            chain = design.chain_of[(args.top, name)]
            length, bad, total = found[chain]
            if verdict.check(bad == 0, f"used spare flop {name} on chain {chain}: "
                                       + ("shifted" if bad == 0 else f"not shifted, {bad} of {total} bits wrong")):
                used_shifted += 1
        figure = (f"{passed} of {chains} chains of {min(lengths)} to {max(lengths)} flops shifted, with {shifted} of {all_gated} "
                  f"flops behind clock gates and {spares_shifted} of {all_spares} spare flops")
        if args.used_spares:
            figure += f", {used_shifted} of the {len(used_flops)} used spare flops among them"
        return figure

    run("so_scan_shift", body)


if __name__ == "__main__":
    main()
