# Hoopoe-MRE

Hoopoe-MRE is the broadcast and alias-multicast replication engine of a 64-port 64GFC Fibre
Channel switch. Frames arrive from the switch core on a 256-bit bus. The top (`hoopoe_mre`)
looks up each frame's port mask in a double-buffered alias table, applies the distribution tree
and sends the frame once on a write bus to four identical egress partitions (`mre_egress`). Each
partition stores the frame in four 256x128 banks and copies it to every one of its 16 ports that
the mask names, as the ports' credits allow. The block is built in ASAP7 for 1.0 GHz at the slow
corner, with 26 SRAM macros.

![Top-level layout](runs/pictures/hoopoe_mre.png)

**Status: not signed off.** The partition gives SIGNOFF PASS. The top fails DRC on 22 M4 spacing
markers that lie inside the partition's GDS (see Open). The RTL is frozen (see below). The
figures come from `make signoff` on a clean clone of commit `e5a1e31`
([runs/release_2.rst](runs/release_2.rst)) unless the run column names another.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.0 ns | +117 ps partition, +129 ps top, +111 ps flat | release_2 |
| Hold at SS and FF | >= 0 | +8.8 ps partition, +6.0 ps top, +1.2 ps flat | release_2 |
| Management clock, asynchronous | 5.0 ns | met, crossings listed and checked | release_2 |
| Scan shift, both clocks | 10 ns | met; 8 partition chains of 571 to 572 flops shift | release_2 |
| I/O budgets (in 400 ps, eg and cr 500 ps, reg 2.5 ns) | as stated | met at both corners, register pins within 5 ps of their mean | release_2 |
| Latency, first word in to first word out | <= 13 cycles | 10 cycles | bench `test=latency` |
| Storm, cycles per frame per partition | <= 600 | 573 (steady state, frames 21 to 60) | bench `test=storm` |
| Clock insertion within a partition | <= 350 ps | 214 ps (SS) | own check, release_2 |
| Clock insertion from `clk`, flat | <= 590 ps | 409 ps (SS) | own check, release_2 |
| Skew within a partition / across the block | <= 80 / 100 ps | 13 / 34 ps (SS) | own check, release_2 |
| SLVT share of cells | <= 25% each level | 0.08% partition, 1.23% top | own check, release_2 |
| Partition utilization | 54% | 56.8% | own check, release_2 |
| Channels between partitions | <= 12 um | 6.0 um | own check, release_2 |
| Die | about 3:1 | 565.06 x 190.89 um, 3.0:1; partition 134.03 x 135.0 um | release_2 |
| Static IR drop at storm power, top / partition | <= 1.4% / 1.0% | 0.91% / 0.20% | release_2 |
| Static IR drop, levels added, at 1.25 x storm power | <= 3% per rail | 1.395% | own check, release_2 |
| Storm power (TT) | | 28.4 mW a partition, 132.1 mW the block | release_2 |
| Placed cells | about 111,000 | about 149,000 (4 x 31,096 + 24,297) | release_2 |
| DRC | clean | partition clean in its sampled windows; top 22 M4.S.2 markers | release_2 |
| LVS, routing, equivalence, RTL comparison | clean | clean at both levels | release_2 |
| Coverage, mutants | 90%, 85% / 70% | 100% lines and branches; 86.7% / 95% partition, 90% / 90% top | release_2 |

All macro timing rests on the kit's typical-only SRAM views, so figures on paths through the
memories, and the memories' share of power and IR drop, are estimates.

## Closed and open

Closed in release_2: timing in both modes at every corner at both levels and flat, clock
insertion, skew and slew, electrical limits, routing, LVS, equivalence and the RTL comparison,
crossings, gate simulation, coverage, mutants, power and static IR drop at each level and added,
the floorplan and SLVT targets, the X check and the trace check against the Python model. CI
(`make -k ci`) passed in 8 minutes 15 seconds on a clean clone of `e5a1e31`.

Open, each listed in `signoff/pending`:

- **DRC at the top**: 22 M4.S.2 markers inside every copy of the partition, where an M4 signal
  wire ends 32 nm from the M4 landing of a VIA45 array on a bank's supply pins. The partition's
  own DRC run reads 40 of its 196 windows and did not draw them, so the partition's pass does not
  cover them. The fix belongs in the partition's grid or routing, and is not yet tried.
- **Placed cells**: about 149,000 against the requirement's about 111,000. Four banks is the
  smallest count that meets the storm limit, every cell serves the function, and 8,279 of the
  top's cells are hold buffers, most of them between the partitions' egress pins and the output
  ports.

Weaknesses found and not yet answered:

- The scan shift check on the top failed in release_2 because that commit's copy of the check
  stopped at the partitions' scan gate. The check that follows the gate came in `9280abe` and
  passed on the top's recorded layout (9 chains of 85 to 2,580 flops), not yet in a whole run.
- The flat hold margin at the `in_data` port registers is 1.2 ps.
- Four mutant survivors at the partition level cannot be seen at any pin or change only the order
  in which ports of one partition start; the mutant check passes with them (release_2).
- The top's epoch assertion and the partition assertions are armed by a simulation-only bit with a
  zero initial value, so that gate simulation from random states does not fire them.

## RTL freeze

The RTL is frozen at `02a46fe` (assertion arming; the last change of logic was `645045f`, the
scan gate in front of the partitions). Later RTL changes need a reason from a report, a review
or a failing test. The frozen outline is a block of 565.06 x 190.89 um (107,864 um2) with
partitions of 134.03 x 135.0 um at 56.8% utilization.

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
