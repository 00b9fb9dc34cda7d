# Hoopoe-MRE

Hoopoe-MRE is the broadcast and alias-multicast replication engine of a 64-port 64GFC Fibre
Channel switch. Frames arrive from the switch core on a 256-bit bus. The top (`hoopoe_mre`)
looks up each frame's port mask in a double-buffered alias table, applies the distribution tree
and sends the frame once on a write bus to four identical egress partitions (`mre_egress`). Each
partition stores the frame in four 256x128 banks and copies it to every one of its 16 ports that
the mask names, as the ports' credits allow. The block is built in ASAP7 for 1.0 GHz at the slow
corner, with 26 SRAM macros.

![Top-level layout](runs/pictures/hoopoe_mre.png)

**Status: not signed off.** The figures below come from the whole sign-off run of commit
`eb4908f` (runs/release_1.rst), unless the run column names another. What is closed and what is
open is listed after the table.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1.0 ns | +47 ps partition, +128 ps top, +46.2 ps flat | release_1 |
| Hold at SS and FF | >= 0 | +8.8 ps partition (FF), +10.3 ps top, +8.8 ps flat | release_1 |
| Management clock | 5.0 ns, asynchronous | met; crossings listed | release_1 |
| Scan shift | 10 ns | +5.7 ns setup | release_1 |
| Latency, first word in to first word out | <= 13 cycles | 10 cycles | bench `test=latency` |
| Storm, cycles per frame per partition | <= 600 | 573 | bench `test=storm`, steady state |
| Clock insertion within a partition | <= 350 ps | 213 ps (SS) | own check, release_1 |
| Clock insertion from `clk`, flat | <= 590 ps | 377 ps (SS) | own check, release_1 |
| Skew within a partition / across the block | <= 80 / 100 ps | 19 / 46 ps | own check, release_1 |
| SLVT share of cells | <= 25% each level | 0.13% partition, 0.35% top | own check, release_1 |
| Partition utilization | 54% | 56.9% | own check, release_1 |
| Channels between partitions | <= 12 um | 6.0 um | own check, release_1 |
| Die aspect | about 3:1 | 571.1 x 190.9 um, 3.0:1 | release_1 |
| Static IR drop at 1.25 x storm power | <= 3% per rail | open (see below) | |
| Placed cells | about 111,000 | about 148,000 (4 x 32,597 + 17,839) | release_1 |
| DRC, LVS | clean | partition clean; top 12 M4 spacing markers, LVS clean | release_1 |

## Closed and open

Closed at the last whole run: timing in both modes at every corner at both levels and flat,
clock insertion and skew, slew, capacitance and fanout, routing, LVS, equivalence of the
partition, coverage (100% of lines and branches), mutants, gate simulation, scan shift through
every chain, SLVT share and the floorplan targets.

Open:

- The top's DRC shows 12 M4 spacing markers on the partitions' north edges.
- The top's equivalence and RTL comparison failed on the partitions' scan inputs; the RTL now
  gates them with `scan_en` and the top's scan stitching is being moved behind that gate.
- IR drop of the two levels added is not yet measured on one run: the partition's IR check
  could not run in release_1. A later run of the partition alone gave a pass of its 1.0% share.
- The placed cell count is about a third over the requirement's 111,000. Four banks is the
  smallest count that meets the storm limit, and every cell serves the function.
- `signoff/pending` lists every miss with its figure.

## Using the repository

You need the installed tools named in [tools/README.rst](tools/README.rst) (synthesis, the
router, the simulator, the equivalence checker, OpenROAD and KLayout), Verilator, Yosys with
SymbiYosys, rumur for the protocol models, Python 3 and the sign-off command `signoff`, which is
the project's sign-off. `build/` holds every product; make it a link to a roomy folder.

| Command | What it does |
|---|---|
| `make -k ci` | The test command, as `.ci/run` calls it: lock, design and bench with mutants, the partition through global placement with its floorplan check, equivalence of that netlist with the RTL, early sign-off of both levels, and the formal proof of the pick |
| `make signoff` | Rebuilds both levels to GDS and views, signs off the partition and the top, then runs the own checks |
| `make own-checks` | Flat timing, clock tree, clock slew, SLVT share, floorplan, IR sum, scan shift, X check and trace check |
| `make model` | The Murphi protocol models (outside CI, about four minutes) |
| `make formal` | The formal proof of the one-cycle pick |
| `make egress-final egress-views`, `make top-final` | The layouts alone |

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports and registers, fully enough to verify from
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/verification.rst](doc/verification.rst), [doc/models.rst](doc/models.rst): assertions,
  proofs and protocol models
- [doc/flow.rst](doc/flow.rst): the flow
- [runs/README.rst](runs/README.rst): the run table and records
