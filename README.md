# Hoopoe-MRE

Hoopoe-MRE is the broadcast and alias-multicast replication engine of a 64-port 64GFC Fibre
Channel switch. Frames arrive from the switch core on a 256-bit bus. The top (`hoopoe_mre`)
looks up each frame's port mask in a double-buffered alias table, applies the distribution tree
and sends the frame once on a write bus to four identical egress partitions (`mre_egress`). Each
partition stores the frame in four 256x128 banks and copies it to every one of its 16 ports that
the mask names, as the ports' credits allow. The block is built in ASAP7 for 1.0 GHz at the slow
corner, with 26 SRAM macros.

![Top-level layout](runs/pictures/hoopoe_mre.png)

The routed top of release 1.2 (`make top-picture`). The region that the counter-clear ECO
changes is drawn in [runs/pictures/hoopoe_mre_eco_region.png](runs/pictures/hoopoe_mre_eco_region.png).

**Release 1.2 is release 1.1 with its storm power recovered**, from placement on. RTL,
testbench, synthesis, floorplans, pins, power grids and bump map are those of release 1.1, and
the synthesized netlists and the partition's LEF are unchanged byte for byte. The scan flops are
RVT, the partition's clock tree has fewer and fuller leaves, and the port buffers are the smallest
RVT buffer. The counter-clear ECO of release 1.1 is made again, by the same stage, on the
recovered top. The block's logic and clock power fell from 53.6 to 49.7 mW (7.3%) and the block's
storm power from 130.7 to 126.8 mW. The goal was 10% (125.3 mW), and it is missed
([runs/power_recovery.rst](runs/power_recovery.rst)).

`make signoff THREADS=8` on a clean clone of commit `3aeb011`, placed beside the locked limits
so that the `lock` check compared them, gave `SIGNOFF OPEN` for `mre_egress`, `hoopoe_mre` and
`hoopoe_mre_eco`: every check passed except the storm-power goal of each, which
`signoff/pending` lists, and at the tops `levels`, which is open because the partition is.
`lock`, `frozen` and the ECO's own goals passed, storm IR is inside its limit, and every own
check passed on the released top and on the ECO's. `make handoff` then passed on the same build.
Every figure below comes from that run ([runs/release_1_2.rst](runs/release_1_2.rst)) unless
its row names another. Later commits change only documents, run records, pictures and one case
of `make power-breakdown-bad`.

## Targets and results

The top's figures are those of the ECO's top (`hoopoe_mre_eco`), which is what release 1.2
hands over. Release 1.1's figures are in [runs/release_1_1.rst](runs/release_1_1.rst), and the
changes of release 1.2 in [runs/power_recovery.rst](runs/power_recovery.rst).

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.0 ns, and +20 ps kept at every level | +70.0 ps partition, +79.5 ps top, +92.8 ps flat | release 1.2 |
| Hold at SS and FF | >= 0 | +8.2 ps partition, +5.9 ps top, +5.9 ps flat | release 1.2 |
| Management clock, asynchronous | 5.0 ns | met, crossings listed and checked | release 1.2 |
| Scan shift, both clocks | 10 ns | met; 8 partition chains and 9 top chains shift | release 1.2 |
| I/O budgets (in 400 ps, eg and cr 500 ps, reg 2.5 ns) | as stated | met at both corners, port registers within 15 ps of their mean at each level | release 1.2 |
| Latency, first word in to first word out | <= 13 cycles | 10 cycles | bench `test=latency`, release 1.2 |
| Storm, cycles per frame per partition | <= 600 | 573 (steady state, frames 21 to 60) | bench `test=storm`, release 1.2 |
| Storm power (TT), goal of release 1.2 | 10% off release 1.1's logic and clock power: <= 27.24 mW a partition, <= 125.3 mW the block | 27.46 mW a partition, 126.76 mW the block (logic and clock 49.7 mW, 7.3% off); missed | release 1.2 |
| Clock insertion within a partition | <= 350 ps | 230 ps (SS, flat) | own check, release 1.2 |
| Clock insertion from `clk`, flat | <= 590 ps | 399 ps (SS) | own check, release 1.2 |
| Skew within a partition / across the block | <= 80 / 100 ps | 37 / 56 ps (SS) | own check, release 1.2 |
| SLVT share of cells | <= 25% each level | 0.06% partition, 1.37% top | own check, release 1.2 |
| Partition utilization | 54% | sized at 54.0% of the synthesized netlist (53.96%, 54.5% with taps); 56.3% placed | own check, release 1.2 |
| Channels between partitions | <= 12 um | 5.99 um | own check, release 1.2 |
| Die | about 3:1, locked at 107,900 um2 (partition 18,100 um2) | 565.06 x 190.89 um, 3.0:1, 107,864 um2; partition 134.03 x 135.0 um, 18,094 um2 | release 1.2 |
| Static IR drop at storm power, top / partition | <= 1.4% / 1.0% | 0.88% / 0.16% (VDD), 0.84% / 0.17% (VSS) | release 1.2 |
| Static IR drop, levels added, at 1.25 x storm power | <= 3% per rail | 1.301% (VDD), 1.252% (VSS) | own check, release 1.2 |
| Placed cells | about 111,000 (estimate) | 137,489 placed (4 x 30,062 + 17,241) | release 1.2 |
| DRC, LVS, routing | clean | clean at every level (DRC on the sign-off command's sampled windows) | release 1.2 |
| Equivalence, RTL comparison, crossings, gate simulation | clean | clean at every level | release 1.2 |
| Coverage, mutants (all / control) | 90%, 85% / 70% | 100% lines and branches; 96.7% / 100% partition, 93.3% / 95% top | release 1.2 |

The ECO's own targets, set from the patch before its layout run, and its frozen items:

| ECO figure | Goal | Result |
|---|---|---|
| Cells added | <= 422 | 213 (211 gates of the new cones, 2 of the repairs) |
| Cells removed | <= 414 | 207 |
| Cells resized / start cells moved | 0 / 0 | 0 / 0 |
| Nets rerouted | <= 1,530 | 588 |
| Ports, pins, pin order, outline, clock tree, placement | unchanged | unchanged, the 207 removed gates of the old cones excepted |

Storm power by class (`make power-breakdown`, TT, mW; the memories are at the specification's
figures):

| Class | Partition 1.1 | Partition 1.2 | Top 1.1 | Top 1.2 |
|---|---|---|---|---|
| Synthesized flops | 6.25 | 5.98 | 3.01 | 2.89 |
| Synthesized logic | 1.46 | 1.46 | 0.07 | 0.08 |
| Port buffers | 0.71 | 0.71 | 2.91 | 2.89 |
| Repeaters and setup repair | 0.46 | 0.47 | 0.30 | 0.29 |
| Clock tree | 2.48 | 1.87 | 1.63 | 1.54 |
| Hold buffers | 0.05 | 0.01 | 0.04 | 0.03 |
| Logic and clock | 11.41 | 10.49 | 7.95 | 7.72 |
| Memories | 16.97 | 16.97 | 9.21 | 9.21 |
| Level | 28.38 | 27.46 | 130.66 | 126.75 |

All macro timing rests on the kit's typical-only SRAM views, so figures on paths through the
memories, and the memories' share of power and IR drop, are estimates. The storm IR reports of
every level, with the worst drop per rail, where it is, the storm power and the supply points,
are excerpted in `runs/excerpts/ir_*.txt`, with pictures of the drop in `runs/pictures/ir_*.png`.
`make signoff` writes the full reports to `build/ir/NAME/`.

Placed cells by class (`make cell-count`, and `make own-checks-eco` for the ECO's top; taps,
fill, decap and memories are not counted). The specification (*Hoopoe-MRE specification*,
section Size) says what each class serves and plans 31,000 cells a partition and 17,400 at the
top.

| Class | Partition 1.1 | Partition 1.2 | Top 1.1 | Top 1.2 |
|---|---|---|---|---|
| Synthesized flops | 4,569 | 4,569 | 2,429 | 2,429 |
| Synthesized logic | 21,634 | 21,651 | 5,876 | 5,948 |
| Gates of the ECO's new cones | | | 211 | 211 |
| Tie cells | 65 | 65 | 317 | 256 |
| Port buffers | 1,465 | 1,466 | 4,914 | 4,914 |
| Repeaters of the electrical repair | 17 | 21 | 910 | 698 |
| Buffers and rebuilt gates of the setup repair | 1,919 | 1,886 | 1,379 | 1,744 |
| Clock tree buffers and inverters | 135 | 84 | 110 | 102 |
| Hold buffers at memory inputs / scan inputs / other | 41 / 555 / 467 | 4 / 131 / 185 | 67 / 135 / 1,191 | 47 / 28 / 864 |
| Placed cells | 30,867 | 30,062 | 17,539 | 17,241 |

The tops are the ECO's. In release 1.0, closure removed 4,648 hold buffers that the router had
put between the partitions' egress pins and the output ports, and about 530 a partition in front
of the write-bus register ([runs/hold_closure.rst](runs/hold_closure.rst)). In release 1.2 the
RVT flops' longer clock-to-output took the partition's hold buffers from 1,063 to 320.

## Closed and open

Closed: every sign-off check of all three configurations but the storm-power goals, and every
own check, in release 1.2. The ECO's own targets and its frozen items passed. CI (`.ci/run`,
which calls `make -k ci`) passed on a clean clone with an empty HOME and `THREADS=4`, in 5.9
minutes on commit `043ecb2`, which adds records and one case of `make power-breakdown-bad` to
the release commit.

Open, with reasons:

- The storm-power goals are missed at every level: 27.46 mW against 27.24 mW a partition, and
  126.76 mW against 125.3 mW for the block. The recovery took 3.9 mW (7.3%) off the block's
  53.6 mW of logic and clock power, against 5.4 mW aimed for. What is left is mostly the flops'
  clock pins (26 mW for the block), the 10 fF egress loads of the specification (4.7 mW) and the
  clock pins' capacitance, which placement, repair and the tree do not move. Clock gating would
  need a change of RTL and synthesis ([runs/power_recovery.rst](runs/power_recovery.rst),
  section What limits it). `signoff/pending` lists the three goals, so the verdicts of
  `make signoff` are `SIGNOFF OPEN`, and the `--release` runs, which allow nothing open, fail on
  the goals alone, and at the tops on `levels`, which follows the partition's verdict.
- Partition mutant 9 and top mutant 14 survive the mutants check. Testbench checks bound inside
  the partition catch both (`turn_after_reset`, `descriptor_by_edge_17` in
  `tb/mre_tb_desc_checks.sv`, run by the project's own builds), and the RTL assertion
  `descriptor_in_time` catches 14. The sign-off bench may not look inside the design, and the
  mutated RTL carries no assertions. A check from the pins would need an order of first words
  after a core reset and a bound from a credit return to `eg_sof` while ports wait for
  descriptors, which the specification does not state. Two more survivors at the top change no
  output (*Assertions and formal proof*, section Mutant survivors).
- No mutant of the sign-off command's draw lies in the ECO's changed logic, so that logic is
  checked by fault only through five faulty copies in tests/cases, which `make eco-faults` runs
  outside sign-off and CI (each fails `counter_clear`).
- The clear of a saturated counter needs a preset inside the design, so it runs only in the
  project's own build (`make own-checks-eco`), and the sign-off bench reports it as skipped.
- DRC at each level runs on the sign-off command's sampled windows (40 of 196 in the partition,
  228 of 1,140 at the top). Three more draws in the partition and two at the released top passed
  on the release 1.0 build, and two more on the ECO's top, but no run reads the whole die, and it
  is not known which windows cover the ECO's region. A fault inside the partition that the
  partition's own sampled run missed was once found only at the top
  ([runs/egress_m4_spacing.rst](runs/egress_m4_spacing.rst)); only that rule was then scanned
  over the whole partition GDS.
- The RTL assertions are armed by a simulation-only bit with a zero initial value, so that gate
  simulation from random states does not fire them.

Weaknesses found and not answered:

- The ECO's new cones are slower than the logic that synthesis built for the released counters,
  and on the recovered top they read RVT flops that the ECO may not touch. Repaired to the clock
  alone they ended at +8.3 ps, so the ECO's repair now aims 50 ps past the clock; the ECO's top
  ends at +79.5 ps.
- The ECO's edit search handles a patch that changes only registers' data inputs. A patch that
  adds or removes a register, or changes a memory input or an output port, stops it.
- In release 1.1 the sign-off command counted 268 cells removed by the ECO, and in release 1.2
  it counts 207, the gates of the old cones alone. Why the count of release 1.1 was higher was
  not found out.
- Hold margins are thin (+8.2 ps partition, +5.9 ps ECO top and flat at FF).
- The four partitions' clock pins are 18.0 ps apart at SS and 17.5 ps at FF, over the 10 ps that
  the plan derives for them (10.5 and 11.5 ps in release 1.1). With the partition's fuller clock
  leaves, its skew rose from 23 to 37 ps, the block's from 34 to 56 ps and the highest clock-tree
  slew from 73.6 to 101.6 ps. Every clock limit of the specification is met.
- The top is synthesized against release 1.1's slow view of the partition, kept in `flow/top`,
  so that its netlist stays as released. A later change of the partition's interface timing
  reaches the top's synthesis only once that model is replaced.
- `make stage-power` reads the storm activity that `make storm-activity` counts on the
  synthesized netlists. Cells that a layout adds take the timer's propagated activity, and the
  pins of synthesized cells that the layout replaced are left out (about 2% of the partition's
  pins). On release 1.2's partition the estimate gives 10.55 mW of logic and clock
  against sign-off's 10.49 mW.
- Nothing holds a port's logic to its column: 42 to 59 of each port's 64 egress data flops sit
  in their own 8.31 um column.
- The partition's outline is 6.2 um2 under its locked 18,100 um2. A netlist 7.1 um2 larger
  widens the core by two sites and breaks the goal.
- The `shift` Liberty differs from the `func` Liberty by at most 0.01 ps, since a timing model
  carries no port budgets and the scan flops' checks do not depend on the scan enable.

## Hand-off views

`make handoff` builds what is missing, gathers each level's views into `build/handoff/NAME/`,
reads every view back with a tool that uses it, and writes `MANIFEST.txt` with the commit and
the make target of each file. The top's views are those of the ECO (`build/hoopoe_mre_eco/`).
In release 1.2 the Liberty, netlist, SPEF and GDS of both levels are new, and the partition's
LEF is unchanged. `make handoff-bad` shows each read failing on a broken copy.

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
releases 1.1 and 1.2, the clock arrival, port timing, reset sequence, scan chains, storm power, IR budget
and known limitations.

## RTL freeze

The RTL is frozen at `02a46fe` (assertion arming; the last change of logic was `645045f`, the
scan gate in front of the partitions). Later RTL changes need a reason from a report, a review
or a failing test. The frozen outline is a block of 565.06 x 190.89 um (107,864 um2) with
partitions of 134.03 x 135.0 um, and it is a locked goal of the sign-off.

Release 1.0's RTL is locked: the sign-off command's `lock` check fails on any edit under `rtl/`.
Later changes of function go in a patch in `eco/` and reach the layout as an ECO of the released
top (*ECOs of the released top*, [doc/eco.rst](doc/eco.rst)).

## Using the repository

You need the installed tools named in [tools/README.rst](tools/README.rst) (synthesis, the
router, the simulator, the equivalence checker, OpenROAD and KLayout), Verilator, Yosys with
SymbiYosys, rumur for the protocol models, Python 3, and the sign-off command `signoff`, which is
the project's sign-off. `build/` holds every product; make it a link to a roomy folder.

| Command | What it does |
|---|---|
| `make -k ci` | The test command, as `.ci/run` calls it: lock, design, bench, coverage and mutants; the partition through global placement with its floorplan and scan check; equivalence of that netlist with the RTL; early sign-off of both levels; the formal proof of the pick |
| `make signoff` | Rebuilds both levels to GDS and views, signs off the partition and the top, makes the ECO on the top's final database and signs it off, writes the storm IR reports, then runs the own checks on the released top and on the ECO's |
| `make own-checks` | Flat timing, clock tree, clock slew, SLVT share, floorplan, IR sum, scan shift, X check, trace check and the cell count by class |
| `make handoff` | The hand-off views of both levels, each read back |
| `make eco-final eco-gds` | The ECO of the top (*ECOs of the released top*, [doc/eco.rst](doc/eco.rst)) |
| `make own-checks-eco` | The own checks on the ECO's top, and the X, trace and saturated-clear checks of the patched copy |
| `make power-breakdown` | Each level's sign-off storm power by cell class, after `make signoff` |
| `make storm-activity` | The storm activity of each level, from the testbench's storm run on its synthesized netlist (under two minutes) |
| `make stage-power LEVEL=egress STAGE=cts` | The flow's own storm-power estimate of a saved stage (`LEVEL=top` for the top), from the activity of `make storm-activity` |
| `make eco-faults` | The ECO's five faulty copies in tests/cases, each failing `counter_clear` (outside CI, about five minutes) |
| `make model` | The Murphi protocol models (outside CI, about four minutes) |
| `make formal` | The formal proof of the one-cycle pick |
| `make top-hold-trace` | The egress hold paths through the top's route-stage repairs |
| `make own-checks-bad`, `make handoff-bad`, `make ir-report-bad`, `make eco-patch-bad`, `make power-breakdown-bad` | Each own check, read-back, report, the ECO's edit search and the power breakdown failing on a bad input |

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
