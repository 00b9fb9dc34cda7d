# Hoopoe-MRE

Hoopoe-MRE is the broadcast and alias-multicast replication engine of a 64-port 64GFC Fibre
Channel switch. Frames arrive from the switch core on a 256-bit bus. The top (`hoopoe_mre`)
looks up each frame's port mask in a double-buffered alias table, applies the distribution tree
and sends the frame once on a write bus to four identical egress partitions (`mre_egress`). Each
partition stores the frame in four 256x128 banks and copies it to every one of its 16 ports that
the mask names, as the ports' credits allow. The block is built in ASAP7 with 26 SRAM macros, in
two speed grades from one RTL: the standard grade with `clk` at 1.0 GHz at the slow corner, and
the faster grade at 1.1 GHz (0.909 ns).

![Top-level layout](runs/pictures/hoopoe_mre.png)

The routed top of the standard grade in the release 4.1 run below (`make top-picture`); the
faster grade's is [runs/pictures/hoopoe_mre_1100.png](runs/pictures/hoopoe_mre_1100.png). The
spare groups of each level are drawn in `runs/pictures/spare_reach_NAME.png`.

**Release 4.1 is the signed-off release: both speed grades, four levels, signed off from one
run** (build commit `e650c0b`, [runs/release_4_1.rst](runs/release_4_1.rst)). It corrects the
register port at power-up: the core side now takes no register request while the management
reset is asserted, so a power-up with both resets at their minimum lengths performs no access
that a host did not raise. Both grades' tops were built again from synthesis; the partitions'
final DEFs are release 4.0's. `make signoff THREADS=8` on a clean clone of `e650c0b`, placed
beside the locked limits so that `lock` compared them, gave `SIGNOFF PASS` for `mre_egress`,
`hoopoe_mre`, `mre_egress_1100` and `hoopoe_mre_1100` in 111.7 minutes, with storm IR inside
its limits and every own check of both grades passed
([runs/excerpts/release_4_1_verdicts.txt](runs/excerpts/release_4_1_verdicts.txt)). `signoff
run --release` then passed for all four configurations, and `make handoff` built and read back
both grades' views. `signoff/pending` holds no row. The commits after `e650c0b` change documents,
excerpts and pictures only. Every figure below comes from that run ("4.1") unless its row names
another; release 4.0's are in [runs/release_4_0.rst](runs/release_4_0.rst).

## Targets and results

The partitions of release 4.1 are release 4.0's, so their figures are the same in both runs.
Release 3.0's figures are in [runs/release_3_0.rst](runs/release_3_0.rst). The faster grade's
limits are the standard grade's at 0.909 ns, with the storm-power goals and memory power scaled
to the clock (*Hoopoe-MRE specification*, section Faster speed grade).

| Target | Specification | Standard grade (1.0 GHz) | Faster grade (1.1 GHz) | Run |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.0 / 0.909 ns, and +20 ps kept at every level | +61.5 ps partition, +112.8 ps top, +105.7 ps flat | +65.4 ps partition, +72.1 ps top, +74.2 ps flat | 4.1 |
| Hold at SS and FF | >= 0 | +5.4 ps partition, +7.6 ps top, +7.6 ps flat | +1.6 ps partition, +7.2 ps top, +7.8 ps flat | 4.1 |
| Management clock, asynchronous | 5.0 ns | met, crossings listed and checked | met | 4.1 |
| Scan shift, both clocks | 10 ns | met; 8 partition chains of 577 to 578 flops, 9 block chains of 90 to 2,609 flops, all 12,475 flops behind clock gates and all 262 spare flops | met; 9 block chains of 92 to 2,609 flops | 4.1 |
| Partition input arrivals on the routed top | within the partition's budgets | every group within, credit returns 601.5 of 620 ps, port disables 627.8 of 680 ps | every group within, credit returns 591.9 of 620 ps, port disables 531.2 of 560 ps | 4.1 (`make top-arrivals`) |
| Spare reach | every synthesized flop within 20 um of a spare of each kind, and of a spare flop of its clock | 17.5 um partition, 18.9 um top | 17.4 um partition, 18.9 um top | 4.1 |
| I/O budgets of the block (in 400 ps, eg and cr 500 ps, reg 2.5 ns) | as stated | met; port registers within 11.4 ps of their mean in the partition and 6.2 ps at the top | met; within 12.9 and 3.8 ps | 4.1 |
| Latency, first word in to first word out | <= 13 cycles | 10 cycles | 10 cycles | bench `test=latency` |
| Register port after a power-up at the minimum reset lengths | `PORT_DISABLE` and `STATUS` read 0 (*Hoopoe-MRE interface*, Register map and Resets) | 0 in all 20 cases, both periods, five `mgmt_clk` phases | the same RTL | `make xcheck` |
| Storm, cycles per frame per partition | <= 600 | 573 | 573 | bench `test=storm` |
| Credit return to `eg_sof` under contention | <= 37 cycles (*Hoopoe-MRE interface*, Latency and throughput) | at most 25 cycles in run `credits` (RTL) | the same RTL | bench `test=credits` |
| Storm power (TT) | <= 26.2 / 28.8 mW a partition, <= 120.0 / 132.0 mW the block | 25.47 mW, 117.46 mW | 27.87 mW, 128.57 mW | 4.1 |
| Clock insertion within a partition / from `clk`, flat | <= 350 / 590 ps | 241 / 460 ps (SS) | 243 / 447 ps (SS) | own check, 4.1 |
| Skew within a partition / across the block | <= 80 / 100 ps | 24 / 36 ps (SS) | 30 / 54 ps (SS) | own check, 4.1 |
| Clock slew at TT | < 60 ps | 44.5 ps partition, 31.1 ps top | 40.7 ps partition, 33.8 ps top | 4.1 |
| Partition clock pins, spread | 10 ps (plan) | 11.7 ps at SS, 6.5 ps at FF (missed at SS) | 6.4 ps at SS, 5.9 ps at FF | own flat timing, 4.1 |
| SLVT share of cells | <= 25% each level | 3.20% partition, 1.72% top | 0.57% partition, 2.71% top | own check, 4.1 |
| Partition outline and utilization | 54% | outline held at release 1.2's; 57.27% placed | 57.19% placed | own check, 4.1 |
| Die | about 3:1, locked at 107,900 um2 (partition 18,100 um2) | 565.06 x 190.89 um, 107,864 um2; partition 134.03 x 135.0 um, 18,094 um2 | the same | 4.1 |
| Static IR drop at storm power, top / partition | <= 1.4% / 1.0% | 0.81% / 0.20% (VDD), 0.78% / 0.21% (VSS) | 0.89% / 0.22% (VDD), 0.85% / 0.24% (VSS) | 4.1 |
| Static IR drop, levels added, at 1.25 x storm power | <= 3% per rail | 1.268% | 1.383% | own check, 4.1 |
| Placed cells | about 111,000 (estimate) | 143,314 (4 x 31,212 + 18,466), of which 1,965 spares | 142,350 (4 x 31,042 + 18,182) | 4.1 |
| DRC, LVS, routing | clean | clean at every level (DRC on the sign-off command's sampled windows) | clean | 4.1 |
| Equivalence, RTL comparison, crossings, gate simulation | clean | clean at every level | clean | 4.1 |
| Gated netlists against release 1.2's RTL with the register core and register port change of the checkout | equal | proved at both levels | proved at both levels | 4.1 |
| Folded register core against release 2.2 with both patches and the register port change, on RTL | equal | proved: 15,547 points (one RTL for both grades) | | 4.1 |
| Coverage, mutants (all / control) | 90%, 85% / 70% | 100% lines, 97.2% branches at the top; 96.7% / 95% at each level | the same | 4.1 |

Storm power by class (`make power-breakdown`, TT, mW; the memories are at the specification's
figures, one access per cycle at each grade's clock). The top's columns are its own cells.

| Class | Partition 1.0 GHz | Partition 1.1 GHz | Top 1.0 GHz | Top 1.1 GHz |
|---|---|---|---|---|
| Synthesized flops | 3.59 | 3.94 | 1.78 | 1.96 |
| Clock gates | 0.31 | 0.35 | 0.01 | 0.01 |
| Synthesized logic | 1.43 | 1.62 | 0.09 | 0.09 |
| Spare cells | 0.06 | 0.07 | 0.06 | 0.06 |
| Port buffers | 0.71 | 0.78 | 2.89 | 3.17 |
| Repeaters and setup repair | 0.52 | 0.50 | 0.31 | 0.33 |
| Clock tree | 1.86 | 1.92 | 1.19 | 1.29 |
| Hold buffers | 0.03 | 0.04 | 0.05 | 0.05 |
| Logic and clock | 8.51 | 9.21 | 6.36 | 6.97 |
| Memories | 16.97 | 18.66 | 9.21 | 10.13 |
| Partitions | 0.00 | 0.00 | 101.89 | 111.48 |
| Level | 25.47 | 27.87 | 117.46 | 128.57 |

All macro timing rests on the kit's typical-only SRAM views, so figures on paths through the
memories, and the memories' share of power and IR drop, are estimates. The storm IR reports of
release 4.1 are excerpted in `runs/excerpts/ir_NAME.txt`, with pictures in
`runs/pictures/ir_NAME.png`; `make signoff` writes the full reports to `build/ir/NAME/` and
`build/ir_1100/NAME_1100/`.

Placed cells by class (`make cell-count`; taps, fill, decap and memories are not counted). The
specification (*Hoopoe-MRE specification*, section Size) says what each class serves.

| Class | Partition 1.0 GHz | Partition 1.1 GHz | Top 1.0 GHz | Top 1.1 GHz |
|---|---|---|---|---|
| Synthesized flops | 4,569 | 4,569 | 2,432 | 2,432 |
| Clock gates | 112 | 113 | 10 | 10 |
| Synthesized logic | 21,232 | 21,527 | 6,234 | 6,368 |
| Tie cells | 65 | 65 | 256 | 256 |
| Spare cells | 390 | 390 | 405 | 405 |
| Port buffers | 1,466 | 1,466 | 4,915 | 4,915 |
| Repeaters of the electrical repair | 15 | 19 | 832 | 719 |
| Buffers and rebuilt gates of the setup repair | 2,581 | 2,010 | 1,859 | 1,485 |
| Clock tree buffers and inverters | 224 | 199 | 156 | 160 |
| Hold buffers at memory inputs / scan inputs / other | 12 / 285 / 261 | 8 / 321 / 355 | 35 / 141 / 1,191 | 58 / 175 / 1,199 |
| Placed cells | 31,212 | 31,042 | 18,466 | 18,182 |

With the scan inputs' minimum of 10 ps, the partition's hold buffers that end at scan inputs
fell from 407 in the standard grade's build of `b29c2a9` to 285; the other hold buffers rose from
83 to 261 with the final repair's aim of 10 ps and the credit returns' minimum of -15 ps. The tops
of release 4.1 hold 376 and 398 fewer cells than release 4.0's (18,842 and 18,580), mostly
repeaters, setup buffers and hold buffers at scan inputs, from a new synthesis and placement of
the top with two more flops.

## Closed and open

Closed in release 4.1, at all four levels: every sign-off check, with `lock`, the locked outline
and both grades' storm-power goals; the release runs (`--release`); every own check of each grade
on its top (flat timing with flat hold at FF, clock tree, clock slew, SLVT share, floorplan, IR
sum, scan shift through every chain with the spare flops, X check with its power-up cases, trace
check at both periods and the cell count); the partition pin arrivals against their budgets on
both tops (`make top-arrivals`); the spare reach at 20 um on every level; the gating proof of
both grades' netlists; `counter_clear` with the counter preset at both periods; the fold proof;
both grades' hand-off views, each read back. Closed in this release:

- The register port at power-up: the management side's request and held access are cleared
  only when the management reset acts, up to 20 ns after its fall, while a core reset of
  minimum length ends sooner, so the core side could take and perform an access that no host
  raised (`PORT_DISABLE_LO` read 0xFFFFFFFF, or a held `COMMIT` flipped the epoch). The core
  side now synchronizes `mgmt_rst_n` on `clk` and takes no request while it is low. The X check
  adds 20 power-ups at the minimum reset lengths, at both periods and five `mgmt_clk` phases;
  on release 4.0's RTL 14 of them failed, and `make xcheck-powerup-bad` shows the check failing
  on a copy without the wait.
- Partition clock pins: the faster grade's tops put them 6.4 ps apart at SS, within the plan's
  10 ps (13.0 ps in release 4.0). The standard grade's are 11.7 ps apart (20.4 ps in 4.0).
- Margins at the faster top: the credit returns arrive at 591.9 of their 620 ps and the port
  disables at 531.2 of 560 ps (616.9 and 548.7 in 4.0), and the spare reach is 18.9 of 20 um
  (19.2).
- `make reg-faults`, `make mutant-proofs`, `make drop-seen-proof-bad` and the fold and gating
  proofs ran on this tree; the faulty register-core copies were written again for the new line
  numbers.

CI (`.ci/run`, which calls `make -k ci`) passed all 12 targets on clean clones with an empty
HOME and `THREADS=4`: of `e650c0b` in 25.5 minutes beside the release run's `make signoff` and a
partition build, of `8e75456` in 15.6 minutes on an idle machine, and of `378c942` in
16.8 minutes.

Open, with reasons:

- Thin margins: the faster grade's partition holds +1.6 ps at FF on a credit return, whose
  minimum of -15 ps the partition pads itself (flat timing gives that path more). Fill and the
  last extraction take up to 5 ps of hold from the final repair's 10 ps aim, and sign-off's own
  extraction a few ps more; the tops hold +7.6 and +7.2 ps.
- The standard grade's partition clock pins lie 11.7 ps apart at SS, against the plan's 10 ps.
  The top's tree left `u_egress0` 7.4 ps early, since the smallest pin buffer would have put it
  10.1 ps late, and routing widened the spread. The skew and insertion limits are met.
- The top's flow does not see the partition's input budgets, so only flat timing after the
  route shows a crossing (`make top-arrivals`). Bounding each partition pin at the top was tried
  and dropped ([runs/release_4_0.rst](runs/release_4_0.rst)). The write bus and port-disable
  budgets differ by grade, because the standard grade's top, timed at 1.0 ns, leaves those
  paths slower.
- Mutant survivors of 3.0's draw: partition 9 changes only the order of the first words after a
  core reset, which the interface specification leaves free; top 25 and 92 and partition 95 are
  proved equivalent (`make mutant-proofs`, outside CI and sign-off, passed on this tree). The proof of 92 assumes how
  the write path allocates and completes entries, and the proof of 95 holds `scan_en` at 0. The
  mutants check still counts all four as survivors, and its bars are met.
- The credit-return bound under contention (37 cycles) is derived from the descriptor turn and
  the bank's round robin; no run reaches it (the worst is 25 cycles), and the specification
  gives no bound while a frame is being written into the partition.
- The fold proof pairs signals by name and covers the partition and the memories by equal
  sources only.
- The clears of a saturated counter and the `DROP_SEEN` checks at saturation need a preset
  inside the design, so they run only in the project's own builds (`make counter-preset`, in CI
  and `make signoff`), and the sign-off bench reports them as skipped. `make reg-faults` (about
  ten minutes on an idle machine) is outside CI and sign-off.
- The gating proof compares with `scan_en` held at 0, so shift mode and each gate's test enable
  are covered by the scan shift check and not by the proof.
- DRC at each level runs on the sign-off command's sampled windows. No run reads the whole die.
- The RTL assertions are armed by a simulation-only bit with a zero initial value, so that gate
  simulation from random states does not fire them.
- The flat hold step at the end of `make top-final` and `make top-arrivals` time the flow's own
  parasitics; the flat own check in `make signoff` times sign-off's.

Weaknesses found and not answered:

- The tree settings were judged on six placements, three of each grade, and each grade was
  built once with its release settings, so the spread figures are few samples.
- Each hazard case of the pick is reached at a few ports, and the disable case at one port and
  one cycle; it sees a copy of a retired entry only through the frame that overwrites that
  entry's bank words. On both faulty copies the queue's own assertion `pick_when_eligible`
  fails before the bench's check, so `make pick-hazards` runs them past simulator errors. The
  trial phase of the counter-clear sweep assumes that the register port takes a request within
  eight management edges of the aligning edge.
- The top's layout reacts strongly to the spare flops' clocks, and a group takes its clocks from
  the flops near it at the first placement, so the top's spare flops on `clk` and `mgmt_clk`
  differ between the grades (49 and 5 in the standard grade's top, 47 and 7 in the faster one).
- Each frame FIFO entry is a register of its own under a new name (`g_entry[e].word`), which
  a tool that pairs registers with release 1.2 by name must map (`make gating-proof` does).
- No testbench check holds the interface specification's idle cycles between frames of one port.
  The figures come from a monitor and a stimulus that are not kept in the repository
  ([runs/port_idle_figure.rst](runs/port_idle_figure.rst)).
- `make stage-power` leaves out the pins of synthesized cells that the layout replaced (about
  2% of the partition's pins), which then take the timer's propagated activity.
- Nothing holds a port's logic to its column.
- The X check's power-ups start the management side with a held write to `PORT_DISABLE_LO` or
  to `COMMIT` only. Other held accesses meet the same wait but are not simulated, and neither is
  a power-up in which `mgmt_rst_n` falls after `rst_n` rises, which the power-up sequence of
  *Hoopoe-MRE integration* (section Resets) excludes and the wait does not cover. The sign-off
  bench and its gate simulations from random starts passed on release 4.0's RTL, so none of
  their start states met the fault.
- The `shift` Liberty differs from the `func` Liberty by at most 0.01 ps, since a timing model
  carries no port budgets and the scan flops' checks do not depend on the scan enable.

## Hand-off views

`make handoff` builds what is missing, gathers each level's views of each grade into
`build/handoff/NAME/` (standard grade) and `build/handoff_1100/NAME/` (faster grade), reads every
view back with a tool that uses it, and writes `MANIFEST.txt` with the commit and the make target
of each file. The files keep the module names `mre_egress` and `hoopoe_mre` in both grades.
Against release 4.0, each grade's partition is unchanged (its DEF, netlist and SPEF are equal
byte for byte, and its GDS differs only in the date stamps of its records), and every mask of
each grade's top is new, so no mask list is handed over. The netlists hold the clock gates, their
copies and the spare cells (`spare_*`), which carry no function and must be kept
(*Hoopoe-MRE integration*, Changes in release 4.0). `make handoff-bad`
shows each read failing on a broken copy.

| View | Built under | Target |
|---|---|---|
| GDS | `build/NAME/final.gds` | `egress-final`, `top-final` |
| Abstract LEF | `build/NAME/views/NAME.lef` | `egress-views`, `top-views` |
| Liberty of mode `func` at SS, TT and FF | `build/NAME/views/NAME_CORNER.lib` | `egress-views`, `top-views` |
| Liberty of mode `shift` at SS, TT and FF | `build/NAME/views_shift/NAME_shift_CORNER.lib` | `egress-shift-views`, `top-shift-views` |
| Netlist | `build/NAME/final.v` | `egress-final`, `top-final` |
| SPEF | `build/NAME/final.spef` | `egress-final`, `top-final` |
| SDC of modes `func` and `shift`, self-contained, all corners and each corner | `build/NAME/sdc/NAME.MODE.sdc`, `NAME.MODE.CORNER.sdc` | `handoff-sdc` |
| Bump map (`hoopoe_mre.bumps.csv`) | `flow/top/bumps.csv` | generated by `scripts/bumps.tcl`, checked by `make top-bumps` |
| Grid scripts with their settings (`NAME.pdn.tcl` or `NAME.grid.tcl`, `NAME.settings.tcl`) | `flow/egress/pdn.tcl`, `flow/top/grid.tcl`, `flow/*/settings.tcl` | committed |
| Storm IR reports (`NAME.ir.rpt`) | `build/ir/NAME/ir.rpt`, `build/ir_1100/NAME_1100/ir.rpt` | `make signoff` (`make ir-report`) |

Here NAME is `mre_egress` or `hoopoe_mre`, and the faster grade's build folders are
`build/NAME_1100/`. The SDC files hold
the project's constraints as the timer reads them on the final netlist and parasitics, with
numeric port budgets and no procedure of the sign-off command. Each corner's file times that
corner alone exactly as the project's file does, and the joint file all three corners together.

*Hoopoe-MRE integration* ([doc/integration.rst](doc/integration.rst)) gives the changes of
releases 1.1 to 4.1, each grade's clock and port-register arrival, the clock arrival, port timing, reset sequence, scan chains, storm power, IR budget
and known limitations.

## RTL freeze

The RTL was frozen at `02a46fe` for release 1.0. Release 2.0 changed it once, for the clock
gates, their wrapper and their enables, and for the frame FIFO entries that the gates made
registers of their own (`rtl/`, from `a405d54`), with function unchanged. Releases 1.1 to 2.2
made their changes of function as patches applied to a copy, and releases 2.1 and 2.2 added
spares by the flow. Release 3.0 writes both changes into the register core (`7500491`), proved
equal on RTL to release 2.2's copy with both patches (`make fold-proof`), and `make
gating-proof` proves each level's gated netlist equal to release 1.2's RTL with that register
core. Release 4.0 changed no RTL: both speed grades were built from release 3.0's, and the
testbench is held fixed as of the faster grade's first step. Release 4.1 changes the register
port's RTL (`4546dfc`: the core side waits for the management reset) and builds both grades'
tops again from synthesis; the partitions are release 4.0's. The fold proof and the gating proof
lay that change over their older references (`tests/cases/reference_register_port.patch`). A
change of function on released masks can instead be made as an ECO of the released top or on its
spares in the metal layers (*ECOs of the released top*, [doc/eco.rst](doc/eco.rst)); the scripts
and patches of both, which no release since 3.0 runs, are kept in release 2.2's commit `851d62b`
and rebuild from a checkout of it. The
outline is a block of 565.06 x 190.89 um (107,864 um2) with partitions of 134.03 x 135.0 um,
and it is a locked goal of the sign-off.

## Using the repository

You need the installed tools named in [tools/README.rst](tools/README.rst) (synthesis, the
router, the simulator, the equivalence checker, OpenROAD and KLayout), Verilator, Yosys with
SymbiYosys, rumur for the protocol models, Python 3, and the sign-off command `signoff`, which is
the project's sign-off. `build/` holds every product; make it a link to a roomy folder.

| Command | What it does |
|---|---|
| `make -k ci` | The test command, as `.ci/run` calls it: lock, design and bench of both levels, with coverage and mutants at the top, and lock, design and bench of the faster grade's top at 0.909 ns; the design files' periods against the lock; the pick's hazard cases on the RTL and on their faulty copies; the partition through global placement with its floorplan and scan check; equivalence of that netlist with the RTL; early sign-off of both levels; the gating proof; the formal proof of the pick; the proof of `DROP_SEEN` on `rtl/` and `counter_clear` with the counter preset at both periods |
| `make TARGET GRADE=1100` | The faster grade (`mre_egress_1100`, `hoopoe_mre_1100`, built in `build/NAME_1100/`); `GRADE=1000`, the default, is the standard grade. `make signoff` and `make handoff` take both grades in turn; `make signoff-grade` and `make handoff-grade` take the one that `GRADE` names |
| `make grade-check`, `make grade-check-bad` | Each level's design-file periods against its locked limits and its configuration, and each grade's design file against the standard one; the check failing on a design file left at 1.0 ns |
| `make pick-hazards` | The pick's two hazard cases (`credits`, `disable`) at both periods on the RTL and on two faulty copies of the queue (in CI, about four minutes) |
| `make top-arrivals`, `make top-arrivals-bad` | Flat timing of both levels' final netlists: each group of partition input pins' latest arrival at SS and earliest at FF after the copy's mean register clock, checked against the partition's budgets at the grade's period, with flat setup and hold (in `make signoff`); the check failing on budgets cut short |
| `scripts/path_classes.py` | The path classes of a stage's list of ends under +60 ps (`reports/STAGE.under60.tsv`) |
| `make signoff` | For each grade: rebuilds both levels to GDS and views, signs off the partition and the top, checks the partition pins' arrivals, writes the storm IR reports, runs the own checks on the top, the spare reach at 20 um on both levels and the gating proof; then `counter_clear` with the counter preset and the proof of the folded register core. A failing step fails the run |
| `make own-checks` | Flat timing, clock tree, clock slew, SLVT share, floorplan, IR sum, scan shift, X check (a reset and 20 power-ups at the minimum reset lengths), trace check at both periods and the cell count by class |
| `make handoff` | The hand-off views of both levels of both grades, with grid scripts, bump map and storm IR reports, each read back |
| `make power-breakdown` | Each level's sign-off storm power by cell class, after `make signoff` |
| `make gating-proof` | Each level's gated synthesized netlist proved equal to release 1.2's RTL with the register core of the checkout laid over it, register by register (also in `make signoff` and CI) |
| `make load-rates` | The storm load rates of the register groups, counted on the RTL at 1.0 and 0.909 ns |
| `make gating-savings`, `make gating-slack` | Each gated group's storm power before and after, and the gates' enable slack, after `make signoff` |
| `make storm-activity` | The storm activity of each level, from the testbench's storm run on its synthesized netlist (under two minutes) |
| `make stage-power LEVEL=egress STAGE=cts` | The flow's own storm-power estimate of a saved stage (`LEVEL=top` for the top), from the activity of `make storm-activity` |
| `make spare-reach` | Each level's spare reach by kind and clock on its final DEF, failing beyond 20 um, with a picture of the groups (`RECORD=1` copies the pictures to runs/pictures) |
| `make fold-proof` | The top's RTL proved equal to release 2.2's copy with both patches, every output and register next state (also in `make signoff`) |
| `make counter-preset`, `make drop-seen-proof` | `counter_clear` with the counter preset over `rtl/` and `tb/` at 1.0 and 0.909 ns, and the formal proof of `DROP_SEEN` on the register core (both in CI; the first also in `make signoff`) |
| `make reg-faults` | The ten faulty copies of the register core at 1.0 and 0.909 ns, each failing first at its named check and also at its own (outside CI, about eleven minutes) |
| `make mutant-proofs` | The proofs that mutant survivors 25, 92 and 95 change no output |
| `make reference-patch` | Writes `tests/cases/reference_register_port.patch` again from the register port's RTL commit, which the fold and gating proofs lay over their references |
| `make egress-clock-slew`, `make top-clock-slew` | Clock-pin slew at TT after the tree or the final stage, against the sign-off limit of 60 ps |
| `make model` | The Murphi protocol models (outside CI, about four minutes) |
| `make formal` | The formal proof of the one-cycle pick |
| `make top-hold-trace` | The egress hold paths through the top's route-stage repairs |
| `make own-checks-bad`, `make handoff-bad`, `make ir-report-bad`, `make power-breakdown-bad`, `make storm-activity-bad`, `make gating-proof-bad`, `make gating-savings-bad`, `make xcheck-bad`, `make xcheck-powerup-bad`, `make spare-check-bad`, `make spare-reach-bad`, `make fold-proof-bad`, `make counter-preset-bad`, `make drop-seen-proof-bad`, `make mutant-proofs-bad`, `make grade-check-bad`, `make top-arrivals-bad` | Each own check, read-back, report, the power breakdown, the activity, the gating proof, the group figures, the X check on a clock gate and on the register port's power-up, the flow's spare check, the spare reach and the register core's and survivors' proofs failing on a bad input |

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
- [runs/speed_grade_trials.rst](runs/speed_grade_trials.rst): budgets, tree and first
  placements of the faster grade
- [runs/release_4_0.rst](runs/release_4_0.rst): the release 4.0 runs, both grades' figures and
  what changed to close the faster grade
- [runs/release_4_1.rst](runs/release_4_1.rst): the register port's power-up fix, its tests and
  the release 4.1 runs
- [runs/port_idle_figure.rst](runs/port_idle_figure.rst): the idle cycles between two frames of
  one port, measured for the interface specification's row
