#!/usr/bin/env python3
"""Bad inputs for the own sign-off checks"""

import argparse
import json
import os

FLOP = "SDFHx1_ASAP7_75t_L"
BUFFER = "BUFx2_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as stream:
        stream.write(text)
    print(f"so_bad_inputs: wrote {path}")


def slvt_netlist():
    """100 cells, one SLVT cell more than 25% allows."""
    lines = ["module bad_slvt (a, y);", " input a;", " output [99:0] y;"]
    for index in range(100):
        flavour = "SL" if index < 26 else "R"
        lines.append(f" BUFx2_ASAP7_75t_{flavour} cell{index} (.A(a), .Y(y[{index}]));")
    return "\n".join(lines + ["endmodule", ""])


def floorplan_defs():
    """A partition at 54% and a top whose middle channel is 14 um wide."""
    rows = [f"ROW ROW_{index} asap7sc7p5t 0 {index * 270} {'N' if index % 2 == 0 else 'FS'} DO 200 BY 1 STEP 54 0 ;" for index in range(10)]
    flops = [f"- flop{index} {FLOP} + PLACED ( {(index % 8) * 1350} {(index // 8) * 270} ) N ;" for index in range(43)]
    partition = "\n".join(["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN mre_egress ;",
                           "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 10800 2700 ) ;", *rows,
                           f"COMPONENTS {len(flops)} ;", *flops, "END COMPONENTS", "END DESIGN", ""])
    places = [1000, 17800, 42600, 59400]
    copies = [f"- u_egress{index} mre_egress + FIXED ( {x} 1000 ) N ;" for index, x in enumerate(places)]
    top = "\n".join(["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN hoopoe_mre ;",
                     "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 71200 4700 ) ;",
                     f"COMPONENTS {len(copies)} ;", *copies, "END COMPONENTS", "END DESIGN", ""])
    return partition, top


def ir_reports():
    """Drops that pass at the top and break the partition's share and the sum on VSS."""
    def report(top, vdd, vss):
        items = [{"name": f"drop/{net}", "status": "pass", "text": f"{value:.5g} % (at most 5), {value * 7:.3g} mV at cell (1, 1)"}
                 for net, value in (("VDD", vdd), ("VSS", vss))]
        return json.dumps({"top": top, "verdict": "PASS", "checks": {"ir": {"status": "pass", "items": items}}}, indent=1)
    return report("hoopoe_mre", 1.2, 1.3), report("mre_egress", 0.8, 1.2)


def scan_netlist(cut_chain=None, stuck_chain=None):
    """Eight chains of three flops behind buffers, one cut or one with its scan enable held low."""
    lines = ["module bad_chains (clk, scan_en, d, scan_in, scan_out);", " input clk;", " input scan_en;", " input d;",
             " input [7:0] scan_in;", " output [7:0] scan_out;"]
    for chain in range(8):
        previous = f"scan_in[{chain}]"
        for stage in range(3):
            name = f"c{chain}_{stage}"
            lines.append(f" wire {name}_si;")
            lines.append(f" wire {name}_qn;")
            source = "dangling" + name if chain == cut_chain and stage == 1 else previous
            lines.append(f" {BUFFER} {name}_buf (.A({source}), .Y({name}_si));")
            enable = "1'b0" if chain == stuck_chain and stage == 1 else "scan_en"
            lines.append(f" {FLOP} {name} (.CLK(clk), .D(d), .SE({enable}), .SI({name}_si), .QN({name}_qn));")
            previous = f"{name}_qn"
        lines.append(f" {INVERTER} c{chain}_out (.A({previous}), .Y(scan_out[{chain}]));")
    return "\n".join(lines + ["endmodule", ""])


def timing_design():
    """A block of four copies whose clock runs through 30 buffers, and a top path of 100 inverters."""
    block = ["module bad_block (clk, d, q);", " input clk;", " input d;", " output q;", " wire q_n;"]
    clock = "clk"
    for index in range(30):
        block += [f" wire ck{index};", f" {BUFFER} ckbuf{index} (.A({clock}), .Y(ck{index}));"]
        clock = f"ck{index}"
    block += [f" {FLOP} flop (.CLK({clock}), .D(d), .SE(1'b0), .SI(1'b0), .QN(q_n));",
              f" {INVERTER} out (.A(q_n), .Y(q));", "endmodule", ""]
    top = ["module hoopoe_mre (clk, d, q);", " input clk;", " input d;", " output [3:0] q;", " wire launch_n;", " wire p0;"]
    top += [f" {FLOP} launch (.CLK(clk), .D(d), .SE(1'b0), .SI(1'b0), .QN(launch_n));",
            f" {INVERTER} path0 (.A(launch_n), .Y(p0));"]
    for index in range(1, 100):
        top += [f" wire p{index};", f" {INVERTER} path{index} (.A(p{index - 1}), .Y(p{index}));"]
    top += [" wire capture_n;", f" {FLOP} capture (.CLK(clk), .D(p99), .SE(1'b0), .SI(1'b0), .QN(capture_n));"]
    for index in range(4):
        top.append(f" bad_block u_egress{index} (.clk(clk), .d(capture_n), .q(q[{index}]));")
    return "\n".join(block), "\n".join(top + ["endmodule", ""])


def spef(design, nets):
    """Parasitics with one resistor from each driver to each load, 1 fF a net."""
    lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{design}"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""', '*VERSION ""',
             '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
             "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for net, driver, loads in nets:
        kind = lambda pin: "*P" if ":" not in pin else "*I"
        lines += [f"*D_NET {net} 0.001", "*CONN", f"{kind(driver)} {driver} {'I' if ':' not in driver else 'O'}"]
        lines += [f"{kind(load)} {load} {'O' if ':' not in load else 'I'}" for load in loads]
        lines += ["*CAP", f"1 {net}:1 0.001", "*RES", f"1 {driver} {net}:1 1.0"]
        lines += [f"{index + 2} {net}:1 {load} 1.0" for index, load in enumerate(loads)]
        lines += ["*END", ""]
    return "\n".join(lines)


def timing_parasitics():
    block = [("clk", "clk", ["ckbuf0:A"])]
    block += [(f"ck{index}", f"ckbuf{index}:Y", [f"ckbuf{index + 1}:A"]) for index in range(29)]
    block += [("ck29", "ckbuf29:Y", ["flop:CLK"]), ("d", "d", ["flop:D"]), ("q_n", "flop:QN", ["out:A"]), ("q", "out:Y", ["q"])]
    top = [("clk", "clk", ["launch:CLK", "capture:CLK"] + [f"u_egress{index}:clk" for index in range(4)]),
           ("d", "d", ["launch:D"]), ("launch_n", "launch:QN", ["path0:A"])]
    top += [(f"p{index}", f"path{index}:Y", [f"path{index + 1}:A"]) for index in range(99)]
    top += [("p99", "path99:Y", ["capture:D"])]
    top += [("capture_n", "capture:QN", [f"u_egress{index}:d" for index in range(4)])]
    top += [(f"q[{index}]", f"u_egress{index}:q", [f"q[{index}]"]) for index in range(4)]
    return spef("bad_block", block), spef("hoopoe_mre", top)


TIMING_SDC = """# Bad constraints: a clock-path slew limit that no tree meets
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty 30 [get_clocks clk]
set_max_transition -clock_path 1 [get_clocks clk]
set_input_delay -clock clk 0 [get_ports d]
set_output_delay -clock clk 0 [get_ports q*]
"""


def main():
    parser = argparse.ArgumentParser(description="Writes the small bad inputs on which each own check must fail.")
    parser.add_argument("folder")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)

    write(args.folder, "slvt.v", slvt_netlist())
    partition, top = floorplan_defs()
    write(args.folder, "partition.def", partition)
    write(args.folder, "top.def", top)
    top_report, partition_report = ir_reports()
    write(args.folder, "top.json", top_report)
    write(args.folder, "partition.json", partition_report)
    write(args.folder, "chain_cut.v", scan_netlist(cut_chain=3))
    write(args.folder, "chain_stuck.v", scan_netlist(stuck_chain=5))
    block, top_netlist = timing_design()
    write(args.folder, "block.v", block)
    write(args.folder, "top.v", top_netlist)
    block_spef, top_spef = timing_parasitics()
    write(args.folder, "block.spef", block_spef)
    write(args.folder, "top.spef", top_spef)
    write(args.folder, "timing.sdc", TIMING_SDC)


if __name__ == "__main__":
    main()
