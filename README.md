# Hoopoe-MRE

Hoopoe-MRE is the broadcast and alias-multicast replication engine of a 64-port 64GFC Fibre
Channel switch. Frames arrive from the switch core on a 256-bit bus. The top (`hoopoe_mre`)
looks up each frame's port mask in a double-buffered alias table, applies the distribution tree
and sends the frame once on a write bus to four identical egress partitions (`mre_egress`). Each
partition stores the frame in four 256x128 banks and copies it to every one of its 16 ports that
the mask names, as the ports' credits allow. The block is built in ASAP7 for 1.0 GHz at the slow
corner, with 26 SRAM macros.

![Top-level layout](runs/pictures/hoopoe_mre.png)

The routed top of release 2.1 (`make top-picture`), whose base layers release 2.2 keeps. The
metal-only change of release 2.2 is drawn in
[runs/pictures/hoopoe_mre_metal_change.png](runs/pictures/hoopoe_mre_metal_change.png), the spare
groups of both levels in [runs/pictures/spare_reach_hoopoe_mre.png](runs/pictures/spare_reach_hoopoe_mre.png)
and [runs/pictures/spare_reach_mre_egress.png](runs/pictures/spare_reach_mre_egress.png), and the
region that the counter-clear ECO changes in
[runs/pictures/hoopoe_mre_eco_region.png](runs/pictures/hoopoe_mre_eco_region.png).

**Release 2.2 is release 2.1 with one change of function made in the metal layers alone.**
`STATUS` bit 3 (`DROP_SEEN`) reads 1 once a frame has been dropped since the last clear of
`DROP_COUNT` or core reset (*Hoopoe-MRE interface*, section Register map). The change is a
second patch of the register core, applied after the counter clear in a copy of its own, and it
reaches the layout on 12 spare cells of the counter-clear ECO's top (one spare flop and eleven
spare gates of four groups): no cell is added, removed, moved or resized, and only M2, M3, M4,
V1, V2 and V3 differ from release 2.1 (*ECOs of the released top*, section Metal-only change;
[runs/metal_change.rst](runs/metal_change.rst)). RTL, testbench, limits, partitions, the
released top and the counter-clear ECO's top are release 2.1's. The top that release 2.2 hands
over is the metal top, `hoopoe_mre_metal`.

`make signoff THREADS=8` on a clean clone of commit `851d62b`, placed beside the locked limits
so that the `lock` check compared them, gave `SIGNOFF PASS` for `mre_egress`, `hoopoe_mre`,
`hoopoe_mre_eco` and `hoopoe_mre_metal`, with `lock`, `frozen`, the storm-power goals and the
goals of the ECO and of the metal-only change passed, storm IR inside its limit, and every own
check passed on the released top, the ECO's and the metal top; `signoff/pending` holds no row.
The `--release` runs passed at all four levels, and `make handoff` then passed on the same build.
Every figure below comes from that run ([runs/release_2_2.rst](runs/release_2_2.rst)) unless its
row names another. Later commits change only documents, run records, excerpts and pictures.

## Targets and results

The top's figures are those of the metal top (`hoopoe_mre_metal`), which is what release 2.2
hands over, unless a row names the counter-clear ECO's top or the released top. Release 2.1's
figures are in [runs/release_2_1.rst](runs/release_2_1.rst), and the change of release 2.2 in
[runs/metal_change.rst](runs/metal_change.rst).

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.0 ns, and +20 ps kept at every level | +46.3 ps partition, +64.4 ps top (ECO's top +63.2 ps, released top +52.8 ps), +46.3 ps flat | release 2.2 |
| Hold at SS and FF | >= 0 | +7.5 ps partition, +4.9 ps top (ECO's top +4.9 ps, released top +5.5 ps), +1.2 ps flat | release 2.2 |
| The change's paths, setup at SS / hold at FF | +20 ps / >= 0 | into `drop_seen` (`spare_15_flop0`) +355.4 / +64.2 ps; into `response[3]` +181.1 / +52.9 ps (release 2.1: +248.6 / +69.7 ps) | `make metal-report`, release 2.2 build |
| Clock gates' enable setup and hold, SS and FF | >= 0 | +63.8 / +103.1 ps partition, +230.6 / +130.0 ps top (the flow's, `make gating-slack`) | release 2.1 build |
| Management clock, asynchronous | 5.0 ns | met, crossings listed and checked | release 2.1 |
| Scan shift, both clocks | 10 ns | met; 8 partition chains and 9 top chains shift, with all 12,475 flops behind clock gates and all 262 spare flops, `spare_15_flop0` (now `drop_seen`) on chain 2 among them; chains 0 to 7 within one flop (2,607 to 2,608) | release 2.2 |
| Spare reach | every synthesized flop within 20 um of a spare of each kind, and of a spare flop of its clock (release 2.1's base layers) | 17.5 um partition, 19.1 um top; spare flops 17.0 um (`clk`) in the partition, 18.7 um (`clk`) and 19.9 um (`mgmt_clk`) at the top (`make spare-reach`) | release 2.1 build |
| Spare reach after the change, used spares left out | reported only | 26.6 um (AO22), 25.9 um (AND2), 25.8 um (NOR2), every other kind within 20 um (`make spare-reach-metal`) | release 2.2 build |
| I/O budgets (in 400 ps, eg and cr 500 ps, reg 2.5 ns) | as stated | met at both corners, port registers within 15 ps of their mean at each level | release 2.1 |
| Latency, first word in to first word out | <= 13 cycles | 10 cycles | bench `test=latency`, release 2.1 |
| Storm, cycles per frame per partition | <= 600 | 573 (steady state, frames 21 to 60) | bench `test=storm`, release 2.1 |
| Storm power (TT), goals of release 2.0 | <= 26.2 mW a partition, <= 120.0 mW the block | 24.98 mW a partition, 115.60 mW the block (spares 0.31 mW, the used spares 0.001 mW) | release 2.2 |
| Clock insertion within a partition | <= 350 ps | 242 ps (SS, flat) | own check, release 2.2 |
| Clock insertion from `clk`, flat | <= 590 ps | 443 ps (SS) | own check, release 2.2 |
| Skew within a partition / across the block | <= 80 / 100 ps | 31 / 64 ps (SS) | own check, release 2.2 |
| Clock slew at TT | <= 60 ps | 58.7 ps partition, 29.4 ps top | release 2.2 |
| Partition clock pins, spread | 10 ps (plan) | 8.4 ps at SS, 8.2 ps at FF | own check, release 2.1 |
| SLVT share of cells | <= 25% each level | 0.15% partition, 1.81% top | own check, release 2.1 |
| Partition outline and utilization | 54% | outline held at release 1.2's; 57.0% placed, the spares 0.28 points of it | own check, release 2.1 |
| Channels between partitions | <= 12 um | 5.99 um | own check, release 2.1 |
| Die | about 3:1, locked at 107,900 um2 (partition 18,100 um2) | 565.06 x 190.89 um, 3.0:1, 107,864 um2; partition 134.03 x 135.0 um, 18,094 um2 | release 2.1 |
| Static IR drop at storm power, top / partition | <= 1.4% / 1.0% | 0.80% / 0.20% (VDD) | release 2.2 |
| Static IR drop, levels added, at 1.25 x storm power | <= 3% per rail | 1.246% | own check, release 2.2 |
| Placed cells | about 111,000 (estimate) | 142,813 placed (4 x 31,126 + 18,309), of which 1,965 spares, 12 of them used by the change | release 2.2 |
| DRC, LVS, routing | clean | clean at every level (DRC on the sign-off command's sampled windows) | release 2.2 |
| Equivalence, RTL comparison, crossings, gate simulation | clean | clean at every level; at the metal top 2,452 register next states and 4,514 outputs proved against the synthesized copy with both patches | release 2.2 |
| Gated netlists against release 1.2's RTL, register by register | equal | proved: 4,569 registers in the partition, 2,429 at the top (`make gating-proof`; the synthesized netlists, which hold no spares) | release 2.1 |
| Coverage, mutants (all / control) | 90%, 85% / 70% | 100% lines, 95.8% / 97.2% branches; 96.7% / 95% partition, 93.3% / 95% top | release 2.2 |

The metal-only change's own targets, set from the edit list before its layout run, and its
frozen items (`signoff/hoopoe_mre_metal.toml` of `851d62b`, against the counter-clear ECO's final DEF):

| Metal-only figure | Goal | Result |
|---|---|---|
| Cells added / removed / resized / moved | 0 / 0 / 0 / 0 | 0 / 0 / 0 / 0 |
| Nets rerouted | <= 28 (11 new, 13 that gain or lose a pin, 4 ties) | 28 |
| Spares used | one flop and the gates of the groups within reach | 12 of the 60 in groups 13, 14, 15 and 19: `spare_15_flop0`, five NOR2, two NAND2, two AND2, an OR2 and an AO22 |
| Ports, pins, pin order, outline, clock tree, placement, base layers | unchanged | unchanged |
| M5 to M9, V4 to V8 | unchanged | unchanged; `eco1_n73`, the one reused net wired above M4, keeps its wires and takes a branch on M4 |
| Masks that change | M1 to M4 and their vias (plan) | M2, M3, M4, V1, V2, V3 (`make metal-masks`) |
| Router and rule-check violations | 0 | 0 |
| Start | release 2.1's ECO top | equal to the committed digest of its cells, connections and every layer's shapes |

The counter-clear ECO's own targets, set from the patch before its layout run, and its frozen
items, as in release 2.1:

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
fill, decap and memories are not counted). At the metal top (`make own-checks-metal`) 12 of
the top's 405 spares move to a class of their own, spares used by a metal change, and every
other class is as in the top 2.1 column. The specification (*Hoopoe-MRE specification*,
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

Closed in release 2.2: every sign-off check of all four configurations, the storm-power goals
among them, the metal-only change's own targets and frozen items (base layers, clock tree and
M5 to M9 held), the counter-clear ECO's targets as in release 2.1, every own check on the
released top, the ECO's and the metal top, the proof of the edit list against the synthesized
patched copy, the formal proof of `DROP_SEEN`, the five faulty copies of the patched register
core, and the proof of the gated netlists against release 1.2. CI (`.ci/run`, which calls `make -k ci`) passed on a clean clone of
`851d62b` with an empty HOME and `THREADS=4`, in 11.9 minutes, with the bench of the copy with
both patches and the proof of `DROP_SEEN`.

Open, with reasons:

- The change uses `eco1_n73`, a net wired on M1 to M6, because every net that gives bit 2 of
  the address where bit 3 is set is wired on M5 or M6. It keeps its wires and takes a branch on
  M4, so M5 and M6 keep their masks, but the plan's rule of nets wired on M1 to M4 alone does
  not hold for that one net.
- New wires keep the default spacing to the held clock wires, not the clock nets' double
  spacing. Sign-off's DRC does not check that rule, and no crosstalk analysis was made. The
  flat hold at FF fell from +1.7 to +1.2 ps at `u_ingress.stage_data[54]`, which stands among
  the new wires (258.0, 172.5 um): its clock arrives 0.6 ps later at FF. The cause was not
  traced further.
- Spare reach after the change is 26.6 um for an AO22, 25.9 um for an AND2 and 25.8 um for a
  NOR2 at the top, since groups 13, 14, 15 and 19 gave up those cells. The 20 um rule binds
  release 2.1's base layers and is reported only for the metal top.
- The faulty copies of the patched register core run past the RTL assertion's failures, since
  the assertion stops the bench before it reaches the copy's own check otherwise; the
  unfaulted copy runs with the assertion armed and stopping. `make metal-faults` (about six
  minutes) and `make eco-faults` run outside sign-off and CI.
- The clears of a saturated counter and the `DROP_SEEN` checks at saturation need a preset
  inside the design, so they run only in the project's own builds (`make metal-bench`,
  `make own-checks-metal`), and the sign-off bench reports them as skipped.
- Partition mutant 9 and top mutant 14 of earlier draws are caught only by testbench checks
  bound inside the partition (`turn_after_reset`, `descriptor_by_edge_17` in
  `tb/mre_tb_desc_checks.sv`, run by the project's own builds) and by the RTL assertion
  `descriptor_in_time`; the sign-off bench may not look inside the design, and the testbench is
  locked. The mutants checks pass at every level.
- The gated RTL's draw has two survivors, both equivalent: partition control mutant 95 and top
  mutant 25 (*Assertions and formal proof*, section Survivors of the clock-gated RTL).
- The gating proof compares with `scan_en` held at 0, so shift mode and each gate's test
  enable are covered by the scan shift check and not by the proof.
- DRC at each level runs on the sign-off command's sampled windows. No run reads the whole die.
  The metal stage's own rule check reads the whole top.
- The RTL assertions are armed by a simulation-only bit with a zero initial value, so that gate
  simulation from random states does not fire them.

Weaknesses found and not answered:

- Margins stay thin: hold at FF is +1.2 ps flat with the metal top and +4.9 ps at the top,
  setup at SS is +46.3 ps in the partition, the partition's clock slew at TT is 58.7 ps against
  60, and the spare reach of release 2.1's base layers is 19.9 um for a `mgmt_clk` spare flop.
- The metal stage routes a changed net whole on M2 to M4 unless it is wired above M4 and only
  gains pins. A later change that takes a pin off a net wired above M4 stops the stage, and would
  change those layers' masks.
- The route of the changed nets does not see timing; the change was closed by its choice of
  spares, checked by the estimate before layout and by sign-off after it. The read net from
  group 13 runs round the first alias table's memory and is 84 um long.
- The counter-clear ECO is made again in every build, and the metal stage refuses a start that
  differs from release 2.1's digest. The flow repeats exactly at a fixed thread count; a start
  rebuilt otherwise must be refused, and no other start was tried beyond the bad case.
- The top's layout reacts strongly to the spare flops' clocks, a group takes its clocks at the
  first placement, and the plan's group near the management side has one flop on each clock
  (design review, S1), as in release 2.1.
- The ECO's final stage repairs timing only, and its edit search handles a patch that changes
  only registers' data inputs; the metal stage repairs nothing.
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
the make target of each file. From release 3.0 the top's views are those of the top as the main
flow routes it (`build/hoopoe_mre/`), and every mask of both levels is new, so no mask list is
handed over. Release 2.2 took the top from the metal top's folder, with its mask list, and the
make targets that built it are in commit `851d62b`. The netlists hold the clock gates and the
spare cells (`spare_*`), which carry no function and must be kept (*Hoopoe-MRE integration*,
Changes in release 3.0). `make handoff-bad` shows each read failing on a broken copy.

| View | Built under | Target |
|---|---|---|
| GDS | `build/NAME/final.gds` | `egress-final`, `top-final` |
| Abstract LEF | `build/NAME/views/NAME.lef` | `egress-views`, `top-views` |
| Liberty of mode `func` at SS, TT and FF | `build/NAME/views/NAME_CORNER.lib` | `egress-views`, `top-views` |
| Liberty of mode `shift` at SS, TT and FF | `build/NAME/views_shift/NAME_shift_CORNER.lib` | `egress-shift-views`, `top-shift-views` |
| Netlist | `build/NAME/final.v` | `egress-final`, `top-final` |
| SPEF | `build/NAME/final.spef` | `egress-final`, `top-final` |
| SDC of modes `func` and `shift`, self-contained, all corners and each corner | `build/NAME/sdc/NAME.MODE.sdc`, `NAME.MODE.CORNER.sdc` | `handoff-sdc` |
| Bump map | `flow/top/bumps.csv` | generated by `scripts/bumps.tcl`, checked by `make top-bumps` |
| Grid scripts | `flow/egress/pdn.tcl`, `flow/top/grid.tcl` | committed |
| Storm IR reports | `build/ir/NAME/ir.rpt`, `ir.png` | `make signoff` (`make ir-report`) |

Here NAME is `mre_egress` or `hoopoe_mre`. The SDC files hold
the project's constraints as the timer reads them on the final netlist and parasitics, with
numeric port budgets and no procedure of the sign-off command. Each corner's file times that
corner alone exactly as the project's file does, and the joint file all three corners together.

*Hoopoe-MRE integration* ([doc/integration.rst](doc/integration.rst)) gives the changes of
releases 1.1, 1.2, 2.0, 2.1, 2.2 and 3.0, the clock arrival, port timing, reset sequence, scan chains, storm power, IR budget
and known limitations.

## RTL freeze

The RTL was frozen at `02a46fe` for release 1.0. Releases 2.1 and 2.2 leave it as release 2.0
has it: the spares are added by the flow, and the changes of releases 1.1 and 2.2 were patches
applied to a copy. Release 3.0 writes both changes into the register core (`7500491`). Release
2.0 changed it once, for the clock gates, their wrapper and their enables, and for the frame FIFO entries that the gates made
registers of their own (`rtl/`, from `a405d54`). Function is unchanged: `make gating-proof`
proves each level's gated netlist equal to release 1.2's RTL. A later change of function on
released masks is made as an ECO of the released top or on its spares in the metal layers
(*ECOs of the released top*, [doc/eco.rst](doc/eco.rst)). The outline is a block of 565.06 x 190.89 um (107,864 um2) with
partitions of 134.03 x 135.0 um, and it is a locked goal of the sign-off.

## Using the repository

You need the installed tools named in [tools/README.rst](tools/README.rst) (synthesis, the
router, the simulator, the equivalence checker, OpenROAD and KLayout), Verilator, Yosys with
SymbiYosys, rumur for the protocol models, Python 3, and the sign-off command `signoff`, which is
the project's sign-off. `build/` holds every product; make it a link to a roomy folder.

| Command | What it does |
|---|---|
| `make -k ci` | The test command, as `.ci/run` calls it: lock, design and bench of both levels, with coverage and mutants at the top; the partition through global placement with its floorplan and scan check; equivalence of that netlist with the RTL; early sign-off of both levels; the gating proof; the formal proof of the pick; the proof of `DROP_SEEN` on `rtl/` and `counter_clear` with the counter preset |
| `make signoff` | Rebuilds both levels to GDS and views, signs off the partition and the top, writes the storm IR reports, then runs the own checks on the top, the spare reach at 20 um on both levels, `counter_clear` with the counter preset, the proof of the folded register core and the gating proof |
| `make own-checks` | Flat timing, clock tree, clock slew, SLVT share, floorplan, IR sum, scan shift, X check, trace check and the cell count by class |
| `make handoff` | The hand-off views of both levels, each read back |
| `make power-breakdown` | Each level's sign-off storm power by cell class, after `make signoff` |
| `make gating-proof` | Each level's gated synthesized netlist proved equal to release 1.2's RTL with the register core of the checkout laid over it, register by register (also in `make signoff` and CI) |
| `make load-rates` | The storm load rates of the register groups, counted on the RTL |
| `make gating-savings`, `make gating-slack` | Each gated group's storm power before and after, and the gates' enable slack, after `make signoff` |
| `make storm-activity` | The storm activity of each level, from the testbench's storm run on its synthesized netlist (under two minutes) |
| `make stage-power LEVEL=egress STAGE=cts` | The flow's own storm-power estimate of a saved stage (`LEVEL=top` for the top), from the activity of `make storm-activity` |
| `make spare-reach` | Each level's spare reach by kind and clock on its final DEF, failing beyond 20 um, with a picture of the groups (`RECORD=1` copies the pictures to runs/pictures) |
| `make model` | The Murphi protocol models (outside CI, about four minutes) |
| `make formal` | The formal proof of the one-cycle pick |
| `make top-hold-trace` | The egress hold paths through the top's route-stage repairs |
| `make own-checks-bad`, `make handoff-bad`, `make ir-report-bad`, `make power-breakdown-bad`, `make storm-activity-bad`, `make gating-proof-bad`, `make gating-savings-bad`, `make xcheck-bad`, `make spare-check-bad`, `make spare-reach-bad` | Each own check, read-back, report, the power breakdown, the activity, the gating proof, the group figures, the X check, the flow's spare check and the spare reach failing on a bad input |

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking, budgets and size
- [doc/interface.rst](doc/interface.rst): ports and registers, fully enough to verify from
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/verification.rst](doc/verification.rst), [doc/models.rst](doc/models.rst): assertions,
  proofs and protocol models
- [doc/flow.rst](doc/flow.rst): the flow
- [doc/eco.rst](doc/eco.rst): ECOs of the released top, the methods of the counter clear of
  release 1.1 and the metal-only change of release 2.2
- [runs/README.rst](runs/README.rst): the run table and records
- [runs/clock_gating.rst](runs/clock_gating.rst): the clock gating of release 2.0
- [runs/spare_cells.rst](runs/spare_cells.rst): the spare cells of release 2.1
- [runs/metal_change.rst](runs/metal_change.rst): the metal-only change of release 2.2
