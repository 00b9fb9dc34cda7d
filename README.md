# Hoopoe-MRE

Hoopoe-MRE is the broadcast and alias-multicast replication engine of a 64-port 64GFC Fibre
Channel switch. Frames arrive from the switch core on a 256-bit bus. The top (`hoopoe_mre`)
looks up each frame's port mask in a double-buffered alias table, applies the distribution tree
and sends the frame once on a write bus to four identical egress partitions (`mre_egress`). Each
partition stores the frame in four 256x128 banks and copies it to every one of its 16 ports that
the mask names, as the ports' credits allow. The block is built in ASAP7 for 1.0 GHz at the slow
corner, with 26 SRAM macros.

![Top-level layout](runs/pictures/hoopoe_mre.png)

The routed top of release 3.0 (`make top-picture`). The spare groups of both levels are drawn in
[runs/pictures/spare_reach_hoopoe_mre.png](runs/pictures/spare_reach_hoopoe_mre.png) and
[runs/pictures/spare_reach_mre_egress.png](runs/pictures/spare_reach_mre_egress.png).

**Release 3.0 is a full set of new masks with release 2.2's function in its RTL.** The counter
clear of release 1.1 and `STATUS` bit 3 (`DROP_SEEN`) of release 2.2, both made on earlier
released tops, are written into the register core, the model and the testbench, and both levels
are built again from synthesis with their spare groups (*Hoopoe-MRE specification*, section
Full-mask revision). The folded top is proved equal on RTL to release 2.2's copy with both
patches (`make fold-proof`). The counter-clear ECO's top and the metal top leave the tree; their
scripts are in release 2.2's commit `851d62b` (*ECOs of the released top*). The setup that the
spares took in release 2.1 was traced and recovered ([runs/spare_setup.rst](runs/spare_setup.rst)):
the partition's tree aims at 75 ps again with its clock gates moved to the middle of their flops,
the final repair keeps 90 ps of setup in hand in the partition and 110 ps at the top, and the
top's hold repair allows for the offset between flat and top-level hold.

`make signoff THREADS=8` on a clean clone of commit `f223cd5`, placed beside the locked limits
so that the `lock` check compared them, gave `SIGNOFF PASS` for `mre_egress` and `hoopoe_mre`,
with `lock`, the outline and the storm-power goals passed, storm IR inside its limit, and every
own check passed on the top; `signoff/pending` holds no row. The `--release` runs passed at both
levels, and `make handoff` then passed on the same build. Every figure below comes from that run
([runs/release_3_0.rst](runs/release_3_0.rst)) unless its row names another. Later commits change
only documents, run records, excerpts and pictures.

## Targets and results

Release 2.2's figures are in [runs/release_2_2.rst](runs/release_2_2.rst), and release 2.1's
(whose partition and top release 2.2 kept) in [runs/release_2_1.rst](runs/release_2_1.rst).

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.0 ns, and +20 ps kept at every level | +85.4 ps partition, +131.3 ps top, +104.0 ps flat (release 2.2: +46.3, +52.8 released top, +46.3 flat) | release 3.0 |
| Hold at SS and FF | >= 0 | +7.2 ps partition, +6.9 ps top, +6.9 ps flat (release 2.2: +7.5, +5.5, +1.2 flat with the metal top) | release 3.0 |
| Management clock, asynchronous | 5.0 ns | met, crossings listed and checked | release 3.0 |
| Scan shift, both clocks | 10 ns | met; 8 partition chains of 577 to 578 flops and 9 top chains of 96 to 2,608 flops shift, with all 12,475 flops behind clock gates and all 262 spare flops | release 3.0 |
| Spare reach | every synthesized flop within 20 um of a spare of each kind, and of a spare flop of its clock | 17.5 um partition, 18.65 um top; spare flops 17.0 um (`clk`) in the partition, 18.4 um (`clk`) and 15.7 um (`mgmt_clk`) at the top (`make spare-reach`, pass or fail in `make signoff`) | release 3.0 |
| I/O budgets (in 400 ps, eg and cr 500 ps, reg 2.5 ns) | as stated | met at both corners; port registers within 14.9 ps of their mean in the partition and 5.4 ps at the top (sign-off's `clocks`, worst corner) | release 3.0 |
| Latency, first word in to first word out | <= 13 cycles | 10 cycles | bench `test=latency`, release 3.0 |
| Storm, cycles per frame per partition | <= 600 | 573 (steady state, frames 21 to 60) | bench `test=storm`, release 3.0 |
| Credit return to `eg_sof` under contention | <= 37 cycles (*Hoopoe-MRE interface*, Latency and throughput) | at most 25 cycles in run `credits` (RTL) | bench `test=credits` |
| Storm power (TT), goals of release 2.0 | <= 26.2 mW a partition, <= 120.0 mW the block | 25.01 mW a partition, 115.61 mW the block (spares 0.31 mW) | release 3.0 |
| Clock insertion within a partition | <= 350 ps | 242 ps (SS, flat) | own check, release 3.0 |
| Clock insertion from `clk`, flat | <= 590 ps | 445 ps (SS) | own check, release 3.0 |
| Skew within a partition / across the block | <= 80 / 100 ps | 33 / 61 ps (SS) | own check, release 3.0 |
| Clock slew at TT | <= 60 ps | 58.6 ps partition, 32.5 ps top | release 3.0 |
| Partition clock pins, spread | 10 ps (plan) | 3.5 ps at SS, 3.9 ps at FF | own check, release 3.0 |
| SLVT share of cells | <= 25% each level | 0.23% partition, 1.34% top | own check, release 3.0 |
| Partition outline and utilization | 54% | outline held at release 1.2's; 57.15% placed | own check, release 3.0 |
| Channels between partitions | <= 12 um | 5.99 um | own check, release 3.0 |
| Die | about 3:1, locked at 107,900 um2 (partition 18,100 um2) | 565.06 x 190.89 um, 3.0:1, 107,864 um2; partition 134.03 x 135.0 um, 18,094 um2 | release 3.0 |
| Static IR drop at storm power, top / partition | <= 1.4% / 1.0% | 0.80% / 0.25% (VDD), 0.84% / 0.25% (VSS) | release 3.0 |
| Static IR drop, levels added, at 1.25 x storm power | <= 3% per rail | 1.371% (VSS) | own check, release 3.0 |
| Placed cells | about 111,000 (estimate) | 143,266 placed (4 x 31,370 + 17,786), of which 1,965 spares | release 3.0 |
| DRC, LVS, routing | clean | clean at every level (DRC on the sign-off command's sampled windows) | release 3.0 |
| Equivalence, RTL comparison, crossings, gate simulation | clean | clean at every level | release 3.0 |
| Folded register core against release 2.2 with both patches, on RTL | equal | proved: 15,540 points, 4,523 output bits and 2,440 register bits of the top (`make fold-proof`) | release 3.0 |
| Gated netlists against release 1.2's RTL with 3.0's register core, register by register | equal | proved: 4,569 registers in the partition, 2,430 at the top (`make gating-proof`) | release 3.0 |
| Coverage, mutants (all / control) | 90%, 85% / 70% | 100% lines, 97.2% branches at the top; 96.7% / 95% partition, 96.7% / 95% top | release 3.0 |

Storm power by class (`make power-breakdown`, TT, mW; the memories are at the specification's
figures). The top's columns are its own cells. Release 2.1's columns are those of its released
top.

| Class | Partition 2.1 | Partition 3.0 | Top 2.1 | Top 3.0 |
|---|---|---|---|---|
| Synthesized flops | 3.58 | 3.58 | 1.79 | 1.78 |
| Clock gates | 0.20 | 0.30 | 0.01 | 0.01 |
| Synthesized logic | 1.43 | 1.43 | 0.09 | 0.09 |
| Spare cells | 0.06 | 0.06 | 0.06 | 0.06 |
| Port buffers | 0.70 | 0.70 | 2.88 | 2.88 |
| Repeaters and setup repair | 0.50 | 0.49 | 0.33 | 0.29 |
| Clock tree | 1.52 | 1.44 | 1.27 | 1.21 |
| Hold buffers | 0.03 | 0.04 | 0.04 | 0.04 |
| Logic and clock | 8.01 | 8.04 | 6.47 | 6.36 |
| Memories | 16.97 | 16.97 | 9.21 | 9.21 |
| Level | 24.98 | 25.01 | 115.60 | 115.61 |

The partition's clock gates draw more since each stands in the middle of its flops, and its tree
less, at the higher slew aim. All macro timing rests on the kit's typical-only SRAM views, so
figures on paths through the memories, and the memories' share of power and IR drop, are
estimates. The storm IR reports of every level are excerpted in `runs/excerpts/ir_*.txt`, with
pictures of the drop in `runs/pictures/ir_*.png`. `make signoff` writes the full reports to
`build/ir/NAME/`.

Placed cells by class (`make cell-count`; taps, fill, decap and memories are not counted). The
specification (*Hoopoe-MRE specification*, section Size) says what each class serves.

| Class | Partition 2.1 | Partition 3.0 | Top 2.1 | Top 3.0 |
|---|---|---|---|---|
| Synthesized flops | 4,569 | 4,569 | 2,429 | 2,430 |
| Clock gates | 66 | 66 | 10 | 10 |
| Synthesized logic | 20,922 | 21,421 | 5,895 | 6,142 |
| Tie cells | 65 | 65 | 256 | 256 |
| Spare cells | 390 | 390 | 405 | 405 |
| Port buffers | 1,465 | 1,465 | 4,916 | 4,911 |
| Repeaters of the electrical repair | 4 | 4 | 866 | 567 |
| Gates of the ECO's new cones | | | 210 | |
| Buffers and rebuilt gates of the setup repair | 2,836 | 2,345 | 1,905 | 1,631 |
| Clock tree buffers and inverters | 210 | 156 | 185 | 147 |
| Hold buffers at memory inputs / scan inputs / other | 0 / 271 / 328 | 20 / 310 / 559 | 60 / 247 / 925 | 59 / 199 / 1,029 |
| Placed cells | 31,126 | 31,370 | 18,309 | 17,786 |

The top of release 2.1 in this table is the counter-clear ECO's top. Release 3.0's top
synthesizes both changes with the rest of its logic. Release 2.1's power columns are as release
2.2's README gave them.

## Closed and open

Closed in release 3.0: every sign-off check of both levels, with `lock`, the locked outline and
the storm-power goals of release 2.0; the `--release` runs of both levels; every own check on
the top (flat timing with flat hold at FF, clock tree, clock slew, SLVT share, floorplan, IR
sum, scan shift through every chain with the spare flops, X check, trace check and the cell
count with the spares as a class of their own); the spare reach at 20 um on both levels as a
pass-or-fail check; `counter_clear` with the counter preset over `rtl/` and `tb/`; the fold
proof against release 2.2 with both patches; the formal proof of `DROP_SEEN` on `rtl/`; the
gating proof against release 1.2 with 3.0's register core; and the release 2.0 setup figures of
both levels. CI (`.ci/run`, which calls `make -k ci`) passed on a clean clone of `f223cd5` with an empty
HOME and `THREADS=4`, in 10.3 minutes.

Open, with reasons:

- The partition's clock slew at TT is 58.6 ps against the limit of 60 ps, at the clock gates of
  the queue entries' masks, whose 16 flops each span the port band. The aim of 75 ps holds on
  the release placement only: the same flow at placement densities of 0.59 and 0.61 left those
  flops at 70.4 and 71.5 ps. Splitting such a gate between two leaf buffers held every placement
  tried under 54 ps at 23 ps more skew, and stays a trial switch, off, until a sign-off shows its
  skew and hold cost ([runs/spare_setup.rst](runs/spare_setup.rst)).
- The setup figures rest on the final repair's margins (90 ps in the partition, 110 ps at the
  top), which resize about a hundred cells at each level, and not on a better placement: below
  those margins the worst path landed anywhere between +19 and +78 ps in the partition and +37
  and +100 ps at the top from one layout to the next. Part of the top's loss since release 2.0 is
  a longer path from the second alias table to the frame FIFO (one more repeater and one more
  logic level).
- Mutant survivors of 3.0's draw: partition 9 changes only the order of the first words after a
  core reset, which the interface specification leaves free; top 25 and 92 and partition 95 are
  proved equivalent (`make mutant-proofs`, outside CI and sign-off). The proof of 92 assumes how
  the write path allocates and completes entries, and the proof of 95 holds `scan_en` at 0. The
  mutants check still counts all four as survivors, and its bars are met.
- The credit-return bound under contention (37 cycles) is derived from the descriptor turn and
  the bank's round robin; no run reaches it (the worst is 25 cycles), and the specification
  gives no bound while a frame is being written into the partition.
- The fold proof pairs signals by name and covers the partition and the memories by equal
  sources only. Today the folded RTL is byte for byte release 2.2's copy with both patches.
- The clears of a saturated counter and the `DROP_SEEN` checks at saturation need a preset
  inside the design, so they run only in the project's own builds (`make counter-preset`, in CI
  and `make signoff`), and the sign-off bench reports them as skipped. The ten faulty copies of
  the register core run past the RTL assertion's failures (`make reg-faults`, about ten
  minutes, outside CI and sign-off).
- The gating proof compares with `scan_en` held at 0, so shift mode and each gate's test enable
  are covered by the scan shift check and not by the proof.
- DRC at each level runs on the sign-off command's sampled windows. No run reads the whole die.
- The RTL assertions are armed by a simulation-only bit with a zero initial value, so that gate
  simulation from random states does not fire them.
- The flat hold step at the end of `make top-final` times the flow's own parasitics; the flat
  own check in `make signoff` times sign-off's.

Weaknesses found and not answered:

- Margins stay thin: hold at FF is +6.9 ps at the top and flat and +7.2 ps in the partition,
  and the partition's clock slew at TT has 1.4 ps in hand.
- The top's layout reacts strongly to the spare flops' clocks, and a group takes its clocks from
  the flops near it at the first placement, so the top's spare flops changed from 45 on `clk`
  and 9 on `mgmt_clk` in release 2.1 to 43 and 11.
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

The RTL was frozen at `02a46fe` for release 1.0. Release 2.0 changed it once, for the clock
gates, their wrapper and their enables, and for the frame FIFO entries that the gates made
registers of their own (`rtl/`, from `a405d54`), with function unchanged. Releases 1.1 to 2.2
made their changes of function as patches applied to a copy, and releases 2.1 and 2.2 added
spares by the flow. Release 3.0 writes both changes into the register core (`7500491`), proved
equal on RTL to release 2.2's copy with both patches (`make fold-proof`), and `make
gating-proof` proves each level's gated netlist equal to release 1.2's RTL with that register
core. A later change of function on released masks is made as an ECO of the released top or on
its spares in the metal layers (*ECOs of the released top*, [doc/eco.rst](doc/eco.rst)). The
outline is a block of 565.06 x 190.89 um (107,864 um2) with partitions of 134.03 x 135.0 um,
and it is a locked goal of the sign-off.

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
| `make fold-proof` | The top's RTL proved equal to release 2.2's copy with both patches, every output and register next state (also in `make signoff`) |
| `make counter-preset`, `make drop-seen-proof` | `counter_clear` with the counter preset over `rtl/` and `tb/`, and the formal proof of `DROP_SEEN` on the register core (both in CI; the first also in `make signoff`) |
| `make reg-faults` | The ten faulty copies of the register core, each failing first at its named check and also at its own (outside CI, about ten minutes) |
| `make mutant-proofs` | The proofs that mutant survivors 25, 92 and 95 change no output |
| `make egress-clock-slew`, `make top-clock-slew` | Clock-pin slew at TT after the tree or the final stage, against the sign-off limit of 60 ps |
| `make model` | The Murphi protocol models (outside CI, about four minutes) |
| `make formal` | The formal proof of the one-cycle pick |
| `make top-hold-trace` | The egress hold paths through the top's route-stage repairs |
| `make own-checks-bad`, `make handoff-bad`, `make ir-report-bad`, `make power-breakdown-bad`, `make storm-activity-bad`, `make gating-proof-bad`, `make gating-savings-bad`, `make xcheck-bad`, `make spare-check-bad`, `make spare-reach-bad`, `make fold-proof-bad`, `make counter-preset-bad`, `make drop-seen-proof-bad`, `make mutant-proofs-bad` | Each own check, read-back, report, the power breakdown, the activity, the gating proof, the group figures, the X check, the flow's spare check, the spare reach and the register core's and survivors' proofs failing on a bad input |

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
- [runs/spare_setup.rst](runs/spare_setup.rst): the setup that the spares took, traced and
  recovered for release 3.0
- [runs/release_3_0.rst](runs/release_3_0.rst): the release 3.0 runs
