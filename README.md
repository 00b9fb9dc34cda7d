# Hoopoe-MRE

Hoopoe-MRE is the broadcast and alias-multicast replication engine of a 64-port 64GFC Fibre
Channel switch. Frames arrive from the switch core on a 256-bit bus. The top (`hoopoe_mre`)
looks up each frame's port mask in a double-buffered alias table, applies the distribution tree
and sends the frame once on a write bus to four identical egress partitions (`mre_egress`). Each
partition stores the frame in four 256x128 banks and copies it to every one of its 16 ports that
the mask names, as the ports' credits allow. The block is built in ASAP7 for 1.0 GHz at the slow
corner, with 26 SRAM macros.

![Top-level layout](runs/pictures/hoopoe_mre.png)

**Status: SIGNOFF PASS at both levels.** `make signoff` on a clean clone of commit `8977076`
gave `SIGNOFF PASS mre_egress: 27 passed` and `SIGNOFF PASS hoopoe_mre: 30 passed`, with storm
IR inside its limit at each level and added, and the project's own checks passed (excerpt in
[runs/excerpts/release_4_verdicts.txt](runs/excerpts/release_4_verdicts.txt)). Its layouts are
the same as those of the run of `3225ad2` ([runs/release_3.rst](runs/release_3.rst)), whose
figures the table gives. The one requirement not met is the placed cell count (see Open). The RTL
is frozen (see below).

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.0 ns | +44.5 ps partition, +84.5 ps top, +48.6 ps flat | release_3 |
| Hold at SS and FF | >= 0 | +8.7 ps partition, +10.1 ps top, +8.7 ps flat | release_3 |
| Management clock, asynchronous | 5.0 ns | met, crossings listed and checked | release_3 |
| Scan shift, both clocks | 10 ns | met; 8 partition chains and 9 top chains shift | release_3 |
| I/O budgets (in 400 ps, eg and cr 500 ps, reg 2.5 ns) | as stated | met at both corners, port registers within 12 ps of their mean | release_3 |
| Latency, first word in to first word out | <= 13 cycles | 10 cycles | bench `test=latency` |
| Storm, cycles per frame per partition | <= 600 | 573 (steady state, frames 21 to 60) | bench `test=storm` |
| Clock insertion within a partition | <= 350 ps | 230 ps (SS, flat) | own check, release_3 |
| Clock insertion from `clk`, flat | <= 590 ps | 399 ps (SS) | own check, release_3 |
| Skew within a partition / across the block | <= 80 / 100 ps | 23 / 42 ps (SS) | own check, release_3 |
| SLVT share of cells | <= 25% each level | 0.05% partition, 0.59% top | own check, release_3 |
| Partition utilization | 54% | 57.2% | own check, release_3 |
| Channels between partitions | <= 12 um | 6.0 um | own check, release_3 |
| Die | about 3:1 | 565.06 x 190.89 um, 3.0:1; partition 134.03 x 135.0 um | release_3 |
| Static IR drop at storm power, top / partition | <= 1.4% / 1.0% | 0.91% / 0.31% | release_3 |
| Static IR drop, levels added, at 1.25 x storm power | <= 3% per rail | 1.524% | own check, release_3 |
| Storm power (TT) | | 28.4 mW a partition, 131.6 mW the block | release_3 |
| Placed cells | about 111,000 | about 151,000 (4 x 32,143 + 22,273) | release_3 |
| DRC, LVS, routing | clean | clean at both levels (DRC on the sign-off command's sampled windows) | release_3 |
| Equivalence, RTL comparison, crossings, gate simulation | clean | clean at both levels | release_3 |
| Coverage, mutants | 90%, 85% / 70% | 100% lines and branches; 86.7% / 95% partition, 90% / 90% top | release_3 |

All macro timing rests on the kit's typical-only SRAM views, so figures on paths through the
memories, and the memories' share of power and IR drop, are estimates.

## Closed and open

Closed: every sign-off check of both levels and every own check, in the clean-checkout run of
`8977076`. CI (`make -k ci`) passed in 8 minutes on a clean clone of
`022643e` with an empty HOME.

Open:

- **Placed cells**: about 151,000 against the requirement's about 111,000, listed in
  `signoff/pending`. Four banks is the smallest count that meets the storm limit, every cell
  serves the function, and most of the top's added cells are hold buffers between the
  partitions' egress pins and the output ports.
- **Hand-off views of the top**: the make file writes no abstract LEF or Liberty of the top yet.

Weaknesses found and not yet answered:

- DRC at each level runs on the sign-off command's sampled windows. A fault inside the partition
  that the partition's own sampled run missed was found only at the top
  ([runs/egress_m4_spacing.rst](runs/egress_m4_spacing.rst)); only that one rule was then scanned
  over the whole partition GDS.
- The top holds about 8,000 hold buffers on the egress paths, added by hold repair after setup
  repair at global route.
- Four mutant survivors at the partition level cannot be seen at any pin or change only the order
  in which ports of one partition start; the mutant check passes with them.
- The RTL assertions are armed by a simulation-only bit with a zero initial value, so that gate
  simulation from random states does not fire them.

## RTL freeze

The RTL is frozen at `02a46fe` (assertion arming; the last change of logic was `645045f`, the
scan gate in front of the partitions). Later RTL changes need a reason from a report, a review
or a failing test. The frozen outline is a block of 565.06 x 190.89 um (107,864 um2) with
partitions of 134.03 x 135.0 um at 57.2% utilization.

## Using the repository

You need the installed tools named in [tools/README.rst](tools/README.rst) (synthesis, the
router, the simulator, the equivalence checker, OpenROAD and KLayout), Verilator, Yosys with
SymbiYosys, rumur for the protocol models, Python 3, and the sign-off command `signoff`, which is
the project's sign-off. `build/` holds every product; make it a link to a roomy folder.

| Command | What it does |
|---|---|
| `make -k ci` | The test command, as `.ci/run` calls it: lock, design, bench, coverage and mutants; the partition through global placement with its floorplan and scan check; equivalence of that netlist with the RTL; early sign-off of both levels; the formal proof of the pick |
| `make signoff` | Rebuilds both levels to GDS and views, signs off the partition and the top, then runs the own checks |
| `make own-checks` | Flat timing, clock tree, clock slew, SLVT share, floorplan, IR sum, scan shift, X check and trace check |
| `make model` | The Murphi protocol models (outside CI, about four minutes) |
| `make formal` | The formal proof of the one-cycle pick |
| `make egress-final egress-views`, `make top-final` | The layouts alone |

The partition's hand-off views (GDS, abstract LEF, Liberty for SS, TT and FF, netlist and SPEF)
are built under `build/mre_egress/` and `build/mre_egress/views/`, and the top's GDS, netlist and
SPEF under `build/hoopoe_mre/`; the SDC of each level and mode is in `constraints/`. The make
file does not yet write an abstract LEF or Liberty of the top. The bump map and the grid scripts
are `flow/top/bumps.csv`, `flow/egress/pdn.tcl` and `flow/top/grid.tcl`, and the storm IR reports
are excerpted under `runs/excerpts/`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports and registers, fully enough to verify from
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/verification.rst](doc/verification.rst), [doc/models.rst](doc/models.rst): assertions,
  proofs and protocol models
- [doc/flow.rst](doc/flow.rst): the flow
- [runs/README.rst](runs/README.rst): the run table and records
