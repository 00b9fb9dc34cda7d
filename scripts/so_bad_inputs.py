#!/usr/bin/env python3
"""Bad inputs for the own sign-off checks"""

import argparse
import json
import math
import os
import re

FLOP = "SDFHx1_ASAP7_75t_L"
BUFFER = "BUFx2_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"
GATES = ("ICGx8DC_ASAP7_75t_L", "ICGx1_ASAP7_75t_R")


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


# Outline of a small partition: 200 flops of 0.3645 um2 at their scan twin's size, two banks of
# 5.4 x 5.4 um and a descriptor of 2.16 x 2.16 um fill 54% of a core 20 rows tall when it is
# 432 sites wide, which the macro row of 14.04 um does not reach
OUTLINE_FLOPS = 200
OUTLINE_CORE = (46656, 5400)
OUTLINE_MARGIN = 540
OUTLINE_SETTINGS = """# Bad partition settings
set utilization 0.54
set core_rows 20
set core_margin 0.54
set bank_master bad_bank
set desc_master bad_desc
set bank_channel 1.08
set centre_width 2.16
"""
OUTLINE_TOP_SETTINGS = """# Bad top settings
set edge_margin 1.08
set channel 2.16
set south_strip 2.16
set north_strip 2.16
set core_margin 1.08
"""
OUTLINE_MACROS = """VERSION 5.8 ;
MACRO bad_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 5.4 BY 5.4 ;
END bad_bank
MACRO bad_desc
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 2.16 BY 2.16 ;
END bad_desc
END LIBRARY
"""


def limits(goal):
    return f'kind = "block"\n\n[[goal]]\nfigure = "die_area_um2"\nmax = {goal}\n'


def outline_netlist():
    lines = ["module mre_egress (clk, d, q);", " input clk;", " input d;", f" output [{OUTLINE_FLOPS - 1}:0] q;",
             " bad_bank bank0 ();", " bad_bank bank1 ();", " bad_desc desc ();"]
    lines += [f" DFFHQNx1_ASAP7_75t_L flop{index} (.CLK(clk), .D(d), .QN(q[{index}]));" for index in range(OUTLINE_FLOPS)]
    return "\n".join(lines + ["endmodule", ""])


def rows(left, bottom, width, count):
    return [f"ROW ROW_{index} asap7sc7p5t {left} {bottom + index * 270} {'N' if index % 2 == 0 else 'FS'} DO {width // 54} BY 1 STEP 54 0 ;"
            for index in range(count)]


def partition_def(extra_width):
    """The small partition, its die widened by extra_width database units, rows on the derived core."""
    width = OUTLINE_CORE[0] + 2 * OUTLINE_MARGIN + extra_width
    height = OUTLINE_CORE[1] + 2 * OUTLINE_MARGIN
    components = ["- bank0 bad_bank + FIXED ( 540 540 ) N ;", "- bank1 bad_bank + FIXED ( 7020 540 ) FN ;",
                  "- desc bad_desc + FIXED ( 13500 540 ) N ;"]
    components += [f"- flop{index} SDFHx1_ASAP7_75t_L + PLACED ( {16200 + (index % 22) * 1350} {540 + (index // 22) * 270} ) N ;"
                   for index in range(OUTLINE_FLOPS)]
    text = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN mre_egress ;",
            "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {width} {height} ) ;",
            *rows(OUTLINE_MARGIN, OUTLINE_MARGIN, OUTLINE_CORE[0], OUTLINE_CORE[1] // 270),
            f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS", "END DESIGN", ""]
    return "\n".join(text), width, height


def top_def(partition_width, partition_height, channels):
    """A top of four partitions whose die and core follow the bad top settings, with the given channels."""
    width = math.ceil((2 * 1.08 + 4 * partition_width / 1000 + 3 * 2.16) / 0.432 - 1e-6) * 432
    height = math.ceil((2 * 2.16 + partition_height / 1000) / 0.27 - 1e-6) * 270
    places = [1080]
    for channel in channels:
        places.append(places[-1] + partition_width + channel)
    copies = [f"- u_egress{index} mre_egress + FIXED ( {x} 2160 ) N ;" for index, x in enumerate(places)]
    text = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN hoopoe_mre ;",
            "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {width} {height} ) ;",
            *rows(1080, 1080, width - 2160, 1), *rows(1080, height - 1350, width - 2160, 1),
            f"COMPONENTS {len(copies)} ;", *copies, "END COMPONENTS", "END DESIGN", ""]
    return "\n".join(text)


def floorplan_inputs():
    """A sound partition and top, a top whose middle channel is 14 um wide, and partitions one site wide and off the grid."""
    files = {"outline.v": outline_netlist(), "settings.tcl": OUTLINE_SETTINGS, "top_settings.tcl": OUTLINE_TOP_SETTINGS,
             "bad_macros.lef": OUTLINE_MACROS, "limits.toml": limits(1000), "limits_small.toml": limits(300),
             "top_limits.toml": limits(100000)}
    for name, extra in (("", 0), ("_wide", 54), ("_offgrid", 27)):
        partition, width, height = partition_def(extra)
        files[f"partition{name}.def"] = partition
        files[f"top{name}.def"] = top_def(width, height, (2160,) * 3)
    _, width, height = partition_def(0)
    files["top_channel.def"] = top_def(width, height, (2160, 14000, 2160))
    return files


def shifted_die(path, sites):
    """A placed DEF with the east edge of its die moved by a number of 0.054 um sites."""
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    match = re.search(r"^\s*DIEAREA\s+\(\s*0\s+0\s*\)\s*\(\s*(\d+)\s+\d+\s*\)\s*;", text, re.M)
    if not units or not match:
        raise SystemExit(f"so_bad_inputs: {path} has no UNITS line or no DIEAREA line from the origin")
    east = int(match.group(1)) + round(sites * 0.054 * int(units.group(1)))
    return text[:match.start(1)] + str(east) + text[match.end(1):]


def ir_reports():
    """Drops that pass at the top and break the partition's share and the sum on VSS."""
    def report(top, vdd, vss):
        items = [{"name": f"drop/{net}", "status": "pass", "text": f"{value:.5g} % (at most 5), {value * 7:.3g} mV at cell (1, 1)"}
                 for net, value in (("VDD", vdd), ("VSS", vss))]
        return json.dumps({"top": top, "verdict": "PASS", "checks": {"ir": {"status": "pass", "items": items}}}, indent=1)
    return report("hoopoe_mre", 1.2, 1.3), report("mre_egress", 0.8, 1.2)


def scan_netlist(cut_chain=None, stuck_chain=None, gated_chain=None, long_chain=None, loose_spare=False):
    """Eight chains of three flops behind buffers, one cut, one with its scan enable held low, ten
    flops behind two clock gates that only their test enable opens, one chain two flops longer, or a
    spare flop on no chain."""
    lines = ["module bad_chains (clk, scan_en, d, scan_in, scan_out);", " input clk;", " input scan_en;", " input d;",
             " input [7:0] scan_in;", " output [7:0] scan_out;"]
    clocks = {}
    if gated_chain is not None:
        lines += [" wire gclk0;", " wire gclk0_buf;", " wire gclk1;",
                  f" {GATES[0]} gate0 (.ENA(d), .SE(scan_en), .CLK(clk), .GCLK(gclk0));",
                  f" {BUFFER} gate0_buf (.A(gclk0), .Y(gclk0_buf));",
                  f" {GATES[1]} gate1 (.ENA(d), .SE(scan_en), .CLK(clk), .GCLK(gclk1));"]
        clocks = {(chain, 1): "gclk0_buf" for chain in range(8)}
        clocks.update({(gated_chain, stage): "gclk1" for stage in (0, 2)})
    if loose_spare:
        lines += [" wire spare_00_qn;",
                  f" {FLOP} spare_00_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(1'b0), .QN(spare_00_qn));"]
    for chain in range(8):
        previous = f"scan_in[{chain}]"
        for stage in range(5 if chain == long_chain else 3):
            name = f"c{chain}_{stage}"
            lines.append(f" wire {name}_si;")
            lines.append(f" wire {name}_qn;")
            source = "dangling" + name if chain == cut_chain and stage == 1 else previous
            lines.append(f" {BUFFER} {name}_buf (.A({source}), .Y({name}_si));")
            enable = "1'b0" if chain == stuck_chain and stage == 1 else "scan_en"
            clock = clocks.get((chain, stage), "clk")
            lines.append(f" {FLOP} {name} (.CLK({clock}), .D(d), .SE({enable}), .SI({name}_si), .QN({name}_qn));")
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
    parser.add_argument("--outline-from", metavar="DEF",
                        help="write only copies of this placed DEF with its die one site wide and half a site off the grid")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)

    if args.outline_from:
        write(args.folder, "die_wide.def", shifted_die(args.outline_from, 1))
        write(args.folder, "die_offgrid.def", shifted_die(args.outline_from, 0.5))
        return

    write(args.folder, "slvt.v", slvt_netlist())
    for name, text in floorplan_inputs().items():
        write(args.folder, name, text)
    top_report, partition_report = ir_reports()
    write(args.folder, "top.json", top_report)
    write(args.folder, "partition.json", partition_report)
    write(args.folder, "chain_cut.v", scan_netlist(cut_chain=3))
    write(args.folder, "chain_stuck.v", scan_netlist(stuck_chain=5))
    write(args.folder, "chain_gated.v", scan_netlist(gated_chain=6))
    write(args.folder, "chain_long.v", scan_netlist(long_chain=2))
    write(args.folder, "chain_spare.v", scan_netlist(loose_spare=True))
    block, top_netlist = timing_design()
    write(args.folder, "block.v", block)
    write(args.folder, "top.v", top_netlist)
    block_spef, top_spef = timing_parasitics()
    write(args.folder, "block.spef", block_spef)
    write(args.folder, "top.spef", top_spef)
    write(args.folder, "timing.sdc", TIMING_SDC)


if __name__ == "__main__":
    main()
