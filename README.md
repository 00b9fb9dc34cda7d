# Hoopoe-MRE

Hoopoe-MRE is the broadcast and alias-multicast replication engine of a 64-port 64GFC Fibre
Channel switch. Frames arrive from the switch core on a 256-bit bus. The top (`hoopoe_mre`)
looks up each frame's port mask in a double-buffered alias table, applies the distribution tree
and sends the frame once on a write bus to four identical egress partitions (`mre_egress`). Each
partition stores the frame in four 256x128 banks and copies it to every one of its 16 ports that
the mask names, as the ports' credits allow. The block is built in ASAP7 for 1.0 GHz at the slow
corner, with 26 SRAM macros.

![Top-level layout](runs/pictures/hoopoe_mre.png)

The routed top of release 2.1 (`make top-picture`). The spare groups of both levels are marked
in [runs/pictures/spare_reach_hoopoe_mre.png](runs/pictures/spare_reach_hoopoe_mre.png) and
[runs/pictures/spare_reach_mre_egress.png](runs/pictures/spare_reach_mre_egress.png), and the
region that the counter-clear ECO changes in
[runs/pictures/hoopoe_mre_eco_region.png](runs/pictures/hoopoe_mre_eco_region.png).

**Release 2.1 is release 2.0 with spare cells in the base layers.** Each partition holds 26
spare groups and the top 27, 15 cells a group (gates of seven kinds, a setup buffer, a hold
buffer, two scan flops and a tie cell), fixed on a grid so that every synthesized flop lies
within 20 um of a spare of every kind and of a spare flop of its own clock
(*Hoopoe-MRE specification*, section Spare cells). A later change of a few gates and
registers can then be made in the metal layers alone, by a stage that is not part of this
release. RTL, testbench, ports, floorplans, outlines, pins, power grids and bump map are
those of release 2.0; the netlists, layouts and timing views of both levels are new. The
counter-clear ECO is made again, by the same stage, on the new top, and leaves every spare
as it found it. The spares cost 0.31 mW of storm power; the block draws 115.60 mW against the
goal of 120.0 mW ([runs/spare_cells.rst](runs/spare_cells.rst)).

`make signoff THREADS=8` on a clean clone of commit `c90284c`, placed beside the locked limits
so that the `lock` check compared them, gave `SIGNOFF PASS` for `mre_egress`, `hoopoe_mre` and
`hoopoe_mre_eco`, with `lock`, `frozen`, the storm-power goals and the ECO's own goals passed,
storm IR inside its limit, and every own check passed on the released top and on the ECO's;
`signoff/pending` holds no row. The `--release` runs passed at all three levels, and
`make handoff` then passed on the same build. Every figure below comes from that run
([runs/release_2_1.rst](runs/release_2_1.rst)) unless its row names another. Later commits
change only documents, run records, excerpts and pictures.

## Targets and results

The top's figures are those of the ECO's top (`hoopoe_mre_eco`), which is what release 2.1
hands over, unless a row names the released top. Release 2.0's figures are in
[runs/release_2_0.rst](runs/release_2_0.rst), and the changes of release 2.1 in
[runs/spare_cells.rst](runs/spare_cells.rst).

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.0 ns, and +20 ps kept at every level | +46.3 ps partition, +63.2 ps top (+52.8 ps released top), +46.3 ps flat | release 2.1 |
| Hold at SS and FF | >= 0 | +7.5 ps partition, +4.9 ps top (+5.5 ps released top), +1.7 ps flat | release 2.1 |
| Clock gates' enable setup and hold, SS and FF | >= 0 | +63.8 / +103.1 ps partition, +230.6 / +130.0 ps top (the flow's, `make gating-slack`) | release 2.1 build |
| Management clock, asynchronous | 5.0 ns | met, crossings listed and checked | release 2.1 |
| Scan shift, both clocks | 10 ns | met; 8 partition chains and 9 top chains shift, with all 12,475 flops behind clock gates and all 262 spare flops; chains 0 to 7 within one flop (2,607 to 2,608) | release 2.1 |
| Spare reach | every synthesized flop within 20 um of a spare of each kind, and of a spare flop of its clock | 17.5 um partition, 19.1 um top; spare flops 17.0 um (`clk`) in the partition, 18.7 um (`clk`) and 19.9 um (`mgmt_clk`) at the top (`make spare-reach`) | release 2.1 build |
| I/O budgets (in 400 ps, eg and cr 500 ps, reg 2.5 ns) | as stated | met at both corners, port registers within 15 ps of their mean at each level | release 2.1 |
| Latency, first word in to first word out | <= 13 cycles | 10 cycles | bench `test=latency`, release 2.1 |
| Storm, cycles per frame per partition | <= 600 | 573 (steady state, frames 21 to 60) | bench `test=storm`, release 2.1 |
| Storm power (TT), goals of release 2.0 | <= 26.2 mW a partition, <= 120.0 mW the block | 24.98 mW a partition, 115.60 mW the block (spares 0.31 mW) | release 2.1 |
| Clock insertion within a partition | <= 350 ps | 242 ps (SS, flat) | own check, release 2.1 |
| Clock insertion from `clk`, flat | <= 590 ps | 442 ps (SS) | own check, release 2.1 |
| Skew within a partition / across the block | <= 80 / 100 ps | 31 / 63 ps (SS) | own check, release 2.1 |
| Clock slew at TT | <= 60 ps | 58.7 ps partition, 29.4 ps top | release 2.1 |
| Partition clock pins, spread | 10 ps (plan) | 8.4 ps at SS, 8.2 ps at FF | own check, release 2.1 |
| SLVT share of cells | <= 25% each level | 0.15% partition, 1.81% top | own check, release 2.1 |
| Partition outline and utilization | 54% | outline held at release 1.2's; 57.0% placed, the spares 0.28 points of it | own check, release 2.1 |
| Channels between partitions | <= 12 um | 5.99 um | own check, release 2.1 |
| Die | about 3:1, locked at 107,900 um2 (partition 18,100 um2) | 565.06 x 190.89 um, 3.0:1, 107,864 um2; partition 134.03 x 135.0 um, 18,094 um2 | release 2.1 |
| Static IR drop at storm power, top / partition | <= 1.4% / 1.0% | 0.80% / 0.20% (VDD) | release 2.1 |
| Static IR drop, levels added, at 1.25 x storm power | <= 3% per rail | 1.246% | own check, release 2.1 |
| Placed cells | about 111,000 (estimate) | 142,813 placed (4 x 31,126 + 18,309), of which 1,965 spares | release 2.1 |
| DRC, LVS, routing | clean | clean at every level (DRC on the sign-off command's sampled windows) | release 2.1 |
| Equivalence, RTL comparison, crossings, gate simulation | clean | clean at every level, with the spares in the final netlists | release 2.1 |
| Gated netlists against release 1.2's RTL, register by register | equal | proved: 4,569 registers in the partition, 2,429 at the top (`make gating-proof`; the synthesized netlists, which hold no spares) | release 2.1 |
| Coverage, mutants (all / control) | 90%, 85% / 70% | 100% lines, 95.8% / 97.2% branches; 96.7% / 95% partition, 93.3% / 95% top | release 2.1 |

The ECO's own targets, set from the patch before its layout run, and its frozen items:

| ECO figure | Goal | Result |
|---|---|---|
| Cells added | <= 422 | 224 (211 gates of the new cones, 13 of the repairs) |
| Cells removed | <= 414 | 207 |
| Cells resized / start cells moved | 0 / 0 | 0 / 0 |
| Nets rerouted | <= 1,510 | 1,319 |
| Spares | as on the released top | 405 in 27 groups, every one in place, tied and marked as on the released top |
| Ports, pins, pin order, outline, clock tree, placement | unchanged | unchanged, the 207 removed gates of the old cones excepted |

Storm power by class (`make power-breakdown`, TT, mW; the memories are at the specification's
figures). The top's columns are its own cells.

| Class | Partition 2.0 | Partition 2.1 | Top 2.0 | Top 2.1 |
|---|---|---|---|---|
| Synthesized flops | 3.58 | 3.58 | 1.78 | 1.79 |
| Clock gates | 0.22 | 0.20 | 0.01 | 0.01 |
| Synthesized logic | 1.46 | 1.43 | 0.09 | 0.09 |
| Spare cells | | 0.06 | | 0.06 |
| Port buffers | 0.70 | 0.70 | 2.89 | 2.88 |
| Repeaters and setup repair | 0.47 | 0.50 | 0.32 | 0.33 |
| Clock tree | 1.40 | 1.52 | 1.20 | 1.27 |
| Hold buffers | 0.04 | 0.03 | 0.04 | 0.04 |
| Logic and clock | 7.87 | 8.01 | 6.32 | 6.47 |
| Memories | 16.97 | 16.97 | 9.21 | 9.21 |
| Level | 24.83 | 24.98 | 114.86 | 115.60 |

All macro timing rests on the kit's typical-only SRAM views, so figures on paths through the
memories, and the memories' share of power and IR drop, are estimates. The storm IR reports of
every level, with the worst drop per rail, where it is, the storm power and the supply points,
are excerpted in `runs/excerpts/ir_*.txt`, with pictures of the drop in `runs/pictures/ir_*.png`.
`make signoff` writes the full reports to `build/ir/NAME/`.

Placed cells by class (`make cell-count`, and `make own-checks-eco` for the ECO's top; taps,
fill, decap and memories are not counted). The specification (*Hoopoe-MRE specification*,
section Size) says what each class serves.

| Class | Partition 2.0 | Partition 2.1 | Top 2.0 | Top 2.1 |
|---|---|---|---|---|
| Synthesized flops | 4,569 | 4,569 | 2,429 | 2,429 |
| Clock gates | 66 | 66 | 10 | 10 |
| Synthesized logic | 21,611 | 20,922 | 5,886 | 5,895 |
| Gates of the ECO's new cones | | | 211 | 210 |
| Tie cells | 65 | 65 | 256 | 256 |
| Spare cells | | 390 | | 405 |
| Port buffers | 1,466 | 1,465 | 4,913 | 4,916 |
| Repeaters of the electrical repair | 7 | 4 | 767 | 866 |
| Buffers and rebuilt gates of the setup repair | 2,157 | 2,836 | 1,956 | 1,905 |
| Clock tree buffers and inverters | 178 | 210 | 186 | 185 |
| Hold buffers at memory inputs / scan inputs / other | 28 / 224 / 629 | 0 / 271 / 328 | 39 / 295 / 855 | 60 / 247 / 925 |
| Placed cells | 31,000 | 31,126 | 17,803 | 18,309 |

The tops are the ECO's. The partition's synthesized logic fell and its setup-repair class
rose, since the flow's timing repair restructured more gates around the fixed groups; in all
the placed cells rose by 126, of which 390 are spares.

## Closed and open

Closed in release 2.1: every sign-off check of all three configurations, the storm-power goals
among them, the ECO's own targets and frozen items, every own check, the proof of the gated
netlists against release 1.2, and the spare reach at both levels. The four partition clock
pins now lie 8.4 ps apart at SS and 8.2 ps at FF, inside the plan's 10 ps (release 2.0: 11.4 ps
at FF). CI (`.ci/run`, which calls `make -k ci`) passed on a clean clone of `c90284c` with an empty HOME and `THREADS=4`, in 10.3 minutes, with the partition's place stage creating its spares.

Open, with reasons:

- No change has been made with the spares. The stage that maps a change onto them, keeps the
  base layers and routes only the changed nets is a later job (*Hoopoe-MRE specification*,
  section Spare cells, Use), so nothing here shows a routed metal-only change or a sign-off
  with `base_layers` and `clock_tree` frozen.
- Partition mutant 9 and top mutant 14 of earlier draws are caught only by testbench checks
  bound inside the partition (`turn_after_reset`, `descriptor_by_edge_17` in
  `tb/mre_tb_desc_checks.sv`, run by the project's own builds) and by the RTL assertion
  `descriptor_in_time`; the sign-off bench may not look inside the design, and the testbench is
  locked. A check from the pins would need an order of first words after a core reset and a
  bound from a credit return to `eg_sof` while ports wait for descriptors, which the
  specification does not state. The mutants checks pass at both levels.
- The gated RTL's draw has two survivors, both equivalent: partition control mutant 95 and top
  mutant 25 (*Assertions and formal proof*, section Survivors of the clock-gated RTL).
- The clear of a saturated counter needs a preset inside the design, so it runs only in the
  project's own build (`make own-checks-eco`), and the sign-off bench reports it as skipped.
- No mutant of the sign-off command's draw lies in the ECO's changed logic, so that logic is
  checked by fault only through five faulty copies in tests/cases, which `make eco-faults` runs
  outside sign-off and CI (each fails `counter_clear`, and the unfaulted copy passes).
- The gating proof compares with `scan_en` held at 0, so shift mode and each gate's test
  enable are covered by the scan shift check and not by the proof. It reads the synthesized
  netlists, which hold no spares; the final netlists with the spares are compared with them by
  sign-off's `equiv` and with the RTL by its `rtl` check.
- DRC at each level runs on the sign-off command's sampled windows. No run reads the whole die,
  and no extra draws were made on release 2.1's layouts.
- The RTL assertions are armed by a simulation-only bit with a zero initial value, so that gate
  simulation from random states does not fire them.

Weaknesses found and not answered:

- Margins are thinner than in release 2.0. Hold at FF is +1.7 ps flat with the ECO's top
  (release 2.0: +4.7 ps), at an ingress port register, and +4.9 ps at the ECO's top. Setup at SS
  is +46.3 ps in the partition (+83.3 ps), on the one-cycle pick. The partition's clock slew
  at TT is 58.7 ps against 60. The spare reach at the top is 19.1 um for a setup buffer and
  19.9 um for a `mgmt_clk` spare flop, against 20.
- The top's layout reacts strongly to the spare flops' clocks: taking clocks from the flops
  within 30 um in place of 20 um left 1,787 hold buffers at routing and a detailed route that
  did not converge. Each level repeats exactly at a fixed thread count, but a small change of
  the spares' settings may need its layout closed again.
- A group takes its clocks from the flops near it at the first placement. The flops move
  afterwards, so at the top two groups west of the register file now serve no flop and the
  farthest management flop is 19.9 um from a `mgmt_clk` spare.
- The plan gave a group near the management side two `mgmt_clk` flops; the layout gives it one
  on each clock, since `clk` flops of the register file stand among the management flops
  (design review, S1).
- The ECO's final stage repairs timing only and leaves slews and loads to the start's repair
  and to its own repair at placement; sign-off's electrical check passes on its result, but a
  patch whose new cones load long wires after routing would not be repaired there.
- The ECO's edit search handles a patch that changes only registers' data inputs. A patch that
  adds or removes a register, or changes a memory input or an output port, stops it.
- Each frame FIFO entry is a register of its own under a new name (`g_entry[e].word`), which
  a tool that pairs registers with release 1.2 by name must map (`make gating-proof` does).
- `make stage-power` leaves out the pins of synthesized cells that the layout replaced (about
  2% of the partition's pins), which then take the timer's propagated activity.
- Nothing holds a port's logic to its column.
- The `shift` Liberty differs from the `func` Liberty by at most 0.01 ps, since a timing model
  carries no port budgets and the scan flops' checks do not depend on the scan enable.

## Hand-off views

`make handoff` builds what is missing, gathers each level's views into `build/handoff/NAME/`,
reads every view back with a tool that uses it, and writes `MANIFEST.txt` with the commit and
the make target of each file. The top's views are those of the ECO (`build/hoopoe_mre_eco/`).
In release 2.1 the Liberty, netlist, SPEF and GDS of both levels are new, the netlists hold
the clock gates and the spare cells (`spare_*`, which carry no function and must be kept), and
the partition's LEF keeps its pins and outline. `make handoff-bad` shows each read failing on a broken copy.

| View | Built under | Target |
|---|---|---|
| GDS | `build/NAME/final.gds` | `egress-final`, `eco-gds` |
| Abstract LEF | `build/NAME/views/NAME.lef` | `egress-views`, `top-views` |
| Liberty of mode `func` at SS, TT and FF | `build/NAME/views/NAME_CORNER.lib` | `egress-views`, `top-views` |
| Liberty of mode `shift` at SS, TT and FF | `build/NAME/views_shift/NAME_shift_CORNER.lib` | `egress-shift-views`, `top-shift-views` |
| Netlist | `build/NAME/final.v` | `egress-final`, `eco-final` |
| SPEF | `build/NAME/final.spef` | `egress-final`, `eco-final` |
| SDC of modes `func` and `shift`, self-contained, all corners and each corner | `build/NAME/sdc/NAME.MODE.sdc`, `NAME.MODE.CORNER.sdc` | `handoff-sdc` |
| Bump map | `flow/top/bumps.csv` | generated by `scripts/bumps.tcl`, checked by `make top-bumps` |
| Grid scripts | `flow/egress/pdn.tcl`, `flow/top/grid.tcl` | committed |
| Storm IR reports | `build/ir/NAME/ir.rpt`, `ir.png` | `make signoff` (`make ir-report`) |

Here NAME is `mre_egress` or, for the top, `hoopoe_mre` in the ECO's folder. The SDC files hold
the project's constraints as the timer reads them on the final netlist and parasitics, with
numeric port budgets and no procedure of the sign-off command. Each corner's file times that
corner alone exactly as the project's file does, and the joint file all three corners together.

*Hoopoe-MRE integration* ([doc/integration.rst](doc/integration.rst)) gives the changes of
releases 1.1, 1.2, 2.0 and 2.1, the clock arrival, port timing, reset sequence, scan chains, storm power, IR budget
and known limitations.

## RTL freeze

The RTL was frozen at `02a46fe` for release 1.0. Release 2.1 leaves it as release 2.0 has
it; the spares are added by the flow. Release 2.0 changed it once, for the clock gates, their wrapper and their enables, and for the frame FIFO entries that the gates made
registers of their own (`rtl/`, from `a405d54`). Function is unchanged: `make gating-proof`
proves each level's gated netlist equal to release 1.2's RTL. Later changes of function go in a
patch in `eco/` and reach the layout as an ECO of the released top (*ECOs of the released top*,
[doc/eco.rst](doc/eco.rst)). The outline is a block of 565.06 x 190.89 um (107,864 um2) with
partitions of 134.03 x 135.0 um, and it is a locked goal of the sign-off.

## Using the repository

You need the installed tools named in [tools/README.rst](tools/README.rst) (synthesis, the
router, the simulator, the equivalence checker, OpenROAD and KLayout), Verilator, Yosys with
SymbiYosys, rumur for the protocol models, Python 3, and the sign-off command `signoff`, which is
the project's sign-off. `build/` holds every product; make it a link to a roomy folder.

| Command | What it does |
|---|---|
| `make -k ci` | The test command, as `.ci/run` calls it: lock, design, bench, coverage and mutants; the partition through global placement with its floorplan and scan check; equivalence of that netlist with the RTL; early sign-off of both levels; the formal proof of the pick |
| `make signoff` | Rebuilds both levels to GDS and views, signs off the partition and the top, makes the ECO on the top's final database and signs it off, writes the storm IR reports, then runs the own checks on the released top and on the ECO's, and the gating proof |
| `make own-checks` | Flat timing, clock tree, clock slew, SLVT share, floorplan, IR sum, scan shift, X check, trace check and the cell count by class |
| `make handoff` | The hand-off views of both levels, each read back |
| `make eco-final eco-gds` | The ECO of the top (*ECOs of the released top*, [doc/eco.rst](doc/eco.rst)) |
| `make own-checks-eco` | The own checks on the ECO's top, and the X, trace and saturated-clear checks of the patched copy |
| `make power-breakdown` | Each level's sign-off storm power by cell class, after `make signoff` |
| `make gating-proof` | Each level's gated synthesized netlist proved equal to release 1.2's RTL, register by register (also in `make signoff` and CI) |
| `make load-rates` | The storm load rates of the register groups, counted on the RTL |
| `make gating-savings`, `make gating-slack` | Each gated group's storm power before and after, and the gates' enable slack, after `make signoff` |
| `make storm-activity` | The storm activity of each level, from the testbench's storm run on its synthesized netlist (under two minutes) |
| `make stage-power LEVEL=egress STAGE=cts` | The flow's own storm-power estimate of a saved stage (`LEVEL=top` for the top), from the activity of `make storm-activity` |
| `make spare-reach` | Each level's spare reach by kind and clock on its final DEF, with a picture of the groups (`RECORD=1` copies the pictures to runs/pictures) |
| `make eco-faults` | The ECO's five faulty copies in tests/cases, each failing `counter_clear` (outside CI, about five minutes) |
| `make model` | The Murphi protocol models (outside CI, about four minutes) |
| `make formal` | The formal proof of the one-cycle pick |
| `make top-hold-trace` | The egress hold paths through the top's route-stage repairs |
| `make own-checks-bad`, `make handoff-bad`, `make ir-report-bad`, `make eco-patch-bad`, `make power-breakdown-bad`, `make storm-activity-bad`, `make gating-proof-bad`, `make gating-savings-bad`, `make xcheck-bad`, `make spare-check-bad`, `make spare-reach-bad` | Each own check, read-back, report, the ECO's edit search, the power breakdown, the activity, the gating proof, the group figures, the X check, the flow's spare check and the spare reach failing on a bad input |

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking, budgets and size
- [doc/interface.rst](doc/interface.rst): ports and registers, fully enough to verify from
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/verification.rst](doc/verification.rst), [doc/models.rst](doc/models.rst): assertions,
  proofs and protocol models
- [doc/flow.rst](doc/flow.rst): the flow
- [doc/eco.rst](doc/eco.rst): ECOs of the released top, and the counter clear of release 1.1
- [runs/README.rst](runs/README.rst): the run table and records
- [runs/clock_gating.rst](runs/clock_gating.rst): the clock gating of release 2.0
- [runs/spare_cells.rst](runs/spare_cells.rst): the spare cells of release 2.1
