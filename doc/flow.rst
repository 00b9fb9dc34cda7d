Implementation flow of the egress partition
===========================================

The egress partition ``mre_egress`` is hardened once and placed four times by the top. Its flow is
a sequence of Tcl scripts, one for each stage, driven by make. Each stage starts from the database
that the stage before it saved, so a change to one script reruns that stage and the ones after
it only. The tools that run each step, and their versions, are listed in ``tools/README.rst``.

Running the flow
----------------

Run every target from the repository root. Products go to ``build/mre_egress/``, logs to
``build/mre_egress/logs/`` and reports and pictures to ``build/mre_egress/reports/``. With
``GRADE=1100`` every target builds the faster speed grade (*Hoopoe-MRE specification*, section
Faster speed grade) into ``build/mre_egress_1100/`` and ``build/hoopoe_mre_1100/`` and signs off
with ``signoff/mre_egress_1100.toml`` and ``signoff/hoopoe_mre_1100.toml``; ``GRADE=1000``, the
default, builds the standard grade. ``make signoff`` and ``make handoff`` take both grades in turn.

======================= ================================================================ ==========================
Target                  What it does                                                      Writes
======================= ================================================================ ==========================
``egress-synth``        Synthesis at the slow corner, then cell count and SLVT share     ``synth.v``
``egress-floorplan``    Die, macros, taps, power grid, pins, scan swap                   ``floorplan.odb``
``egress-place``        Placement, scan stitching, port buffers, repair                  ``place.odb``, ``place.def``
``egress-cts``          Clock tree, then setup and hold repair at SS and FF              ``cts.odb``
``egress-route``        Global route, repair, detailed route                             ``route.odb``
``egress-final``        Repair on extracted wires, fill, netlist, parasitics, GDS        ``final.def``, ``final.v``,
                                                                                          ``final.spef``, ``final.gds``
``egress-views``        LEF, and Liberty at SS, TT and FF, each in a session of its own  ``views/``
``egress-shift-views``  Liberty of mode ``shift`` at SS, TT and FF, one session each      ``views_shift/``
``egress-ci``           Constraint check of both modes and the floorplan check
``egress-early``        ``signoff run signoff/mre_egress.toml --early`` on ``place.def``
``egress-equiv``        Equivalence of the placed, scan-stitched netlist with the RTL     ``equiv/``
``egress-report``       Congestion, worst paths and pictures of the placement            ``reports/place.*``
``egress-picture``      Cell density map and macros of the routed partition, 500 pixels  ``runs/pictures/``
                        wide, for the run records                                         ``mre_egress.png``
``handoff-sdc``         Self-contained SDC of both levels and modes, written on the       ``sdc/``
                        final netlist (*Hoopoe-MRE integration*, section Constraints)
``handoff``             Hand-off views of both levels of both grades, each read back,    ``build/handoff/``,
                        with a manifest (*Hoopoe-MRE integration*, section Hand-off      ``build/handoff_1100/``
                        views)
``handoff-bad``         The hand-off reads, each failing on a broken copy of a view      ``build/handoff_bad/``
======================= ================================================================ ==========================

``make egress-views egress-final`` runs the whole flow, synthesis included, in about two minutes
on six threads at the current size. Set ``THREADS`` to change the thread count, which is fixed for
every run, and ``STAGE_TIMEOUT`` (3,600 s) to change the time after which a layout stage is
killed.

A stage passes only if the tool exits cleanly, its log ends with ``flow: done STAGE``, it printed
no ``flow: FAIL`` line, and none of the messages listed in ``tools/README.rst`` appears. A crash, a
kill or a time-out therefore fails the stage. ``make ci`` runs ``egress-ci``, ``egress-equiv`` and
``egress-early`` with the other fragments' checks.

Floorplan
---------

Data flow
~~~~~~~~~

The write bus arrives on the north edge and is written into the banks. The banks' read data
leaves from the lower part of their pin edge and runs south to the crossbar, the port FIFOs and
the egress registers, which face the MACs on the south edge. The floorplan follows that order:
the banks stand in a row across the north band, and the port logic fills a band along the south.

The plan (section Floorplan) derives the outline, the columns and the bands. The script keeps
its figures, lets the width follow the cell area, and gives the width left over the macro row to
the centre column rather than to margins beside the outer banks (see Macros).

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Holds
   * - Die
     - 134.0 x 135.0 um (core 132.9 x 133.9 um, 0.54 um margin)
     -
   * - North band
     - 87.5 um, from the bank bottoms at y = 47.52 um to the core top
     - Banks in facing pairs, and the write path, the queue and the descriptor macro in a centre
       column of 38.0 um
   * - South band
     - 45.8 um below the banks' keep-outs
     - Crossbar, port FIFOs, credit counters and egress registers

Size
~~~~

The die height is fixed at 500 rows (135.0 um), of which 496 are core rows inside a 0.54 um
margin. The floorplan script sums the netlist's cell area, counting every flop at the area of its
scan twin, adds the macro area, and sets the core width so that cells and macros fill 54% of the
core. The width never falls below the macro row of 124.98 um, and it is rounded up to two sites.
The first synthesis (3,999 um2 of cells with scan flops and 5,720 um2 of macros) gave a core
134.5 um wide and a centre column of 39.5 um. The current RTL synthesizes to 3,887 um2 with scan flops, which gives a core 132.9 um wide
and a centre column of 38.0 um. Port buffers, the scan enable tree and repair bring the placed
utilization to 56.8% (release 1.0 sign-off). From release 2.0 the core width is held at that
outline (``core_width_released``, 132.948 um), since the clock gates' area would otherwise widen
it; the floorplan reports the width that the target asks for beside it (133.8 um, a planned
utilization of 54.35%).

Macros
~~~~~~

The script finds the banks by their master ``fakeram_256x128`` and orders them by instance name.
Bank i is placed MY (pins east) when i is even and R0 (pins west) when i is odd, so each pair faces
one 14.04 um channel that takes the pins of both banks and their hold buffers. The first half of
the pairs stands at the west and the rest at the east, the outer banks flush with the core, with
the centre column between them. The outer banks' backs carry no pins, so the plan's logic margins
beside them stayed nearly empty in the first placement, while the centre column, which holds the
queue and the write path, was the most crowded place on the die. The width of the margins went
to the centre column, which took the global route from 662 to 22 gcell edges over capacity. The
descriptor macro ``fakeregfile_32x46`` stands R0 near the middle of the centre column, at the
height of the banks' middle, with its pins west towards the queue that reads it. Its west edge is
placed just left of an M7 strap, so that one M7 strap of each rail crosses it, and the floorplan
stops if that is not so (see Power grid). Every macro stands on a two-site step in x, and in y on
the 2.16 um grid that the rows and the M4 tracks share, so that its M4 pins land on tracks. The
script then moves each bank by two sites at a time, east or west and never out of the core, until
each end of its M4 supply stripes lies at least 150 nm from the centre of an M5 strap. The M4
landing of a VIA45 reaches 84 nm either side of the strap's centre, and a stripe end nearer than
that leaves an M4 gap under the 40 nm spacing rule (``runs/egress_m4_spacing.rst``). The
descriptor needs no such step, because its own straps stand at fixed offsets from its edges.

Every macro has a 1.2 um keep-out, in which the rows are cut. The channels and the centre column
leave room beyond the keep-outs for the hold buffers that the macros' 50 ps hold time needs at
their inputs.

Pins
~~~~

The script places every pin by name at a computed position, on the nearest free track of its
layer, and fails if a port is left without a place.

===================================== ====== =====================================================
Pins                                  Edge   Placement
===================================== ====== =====================================================
``eg_*``, ``cr_return``               south  M5, one slot of 1/16 of the core width per port, port 0
                                             at the west; each port's 71 pins at 0.096 um in the
                                             middle of its slot, in the order ``eg_valid``,
                                             ``eg_sof``, ``eg_eof``, ``eg_half``, ``eg_err``,
                                             ``eg_data[0]`` to ``eg_data[63]``, ``eg_live``,
                                             ``cr_return``
``wr_data[127:0]``, write control     north  M5, west of the centre
``clk``, ``rst_n``                    north  M5, at the centre
``pt_disable``, ``pt_ret_*``,         north  M5, east of the centre; the north pins stand at the
``wr_data[255:128]``                         plan's 0.432 um pitch or, on a narrower die, at the
                                             widest track multiple at which the longer half fits
``scan_in[7:0]``, ``scan_en``         west   M4 at 0.96 um around mid-height, chain 0 at the south
``scan_out[7:0]``                     east   M4 at the heights of the matching ``scan_in``, so that
                                             the chains of neighbouring partitions join straight
===================================== ====== =====================================================

Power grid
~~~~~~~~~~

The core grid is the plan's (section Partition grid), where the widths and pitches are derived
from the storm current and the partition's 1.0% share of the static drop. The descriptor macro
has a denser grid of its own, derived below from the current that the storm run measured. Pitches
are per rail, with VDD and VSS straps alternating at half the pitch.

============ ============ ============ ===============================================
Layer        Width (um)   Pitch (um)   Use
============ ============ ============ ===============================================
M1, M2       0.018        rows         Rails
M5           0.12         2.16         Straps; over the banks they take the banks' M4
                                       supply stripes
M6           0.288        4.32         Straps
M7           0.544        10.8         Straps, the partition's supply pins
M5           0.12         0.54         Descriptor grid, over the descriptor macro only,
                                       from 0.44 um inside its west edge
M6           0.288        1.08         Descriptor grid, from 0.3 um above its south edge
============ ============ ============ ===============================================

The M6 to M7 cuts are spaced 80 nm apart in both grids, since the default array breaks the deck's
V6 spacing. The descriptor grid replaces the core's M5 and M6 straps over the macro and its
keep-out, and the cells beside the keep-out draw from the core straps on either side.

Storm current
^^^^^^^^^^^^^

The sign-off power check of the storm run gives 28.4 mW at TT, which is 40.6 mA at 0.7 V. The
memories take 17.0 mW of it at the specification's figures, and the logic and the clock tree
11.5 mW.

=================== =============== ============== ============ ================
Load                Power (mW)      Current (mA)   Area (um2)   uA per um2
=================== =============== ============== ============ ================
Logic and clock     11.5            16.5           12,084       1.4
Bank                4.0             5.7            1,404        4.1
Descriptor macro    0.6             0.86           102          8.4
Descriptor, kit     6.1             8.7            102          85
=================== =============== ============== ============ ================

The logic draws a third of the 4.1 uA per um2 that the plan assumed everywhere. The sign-off reads
higher rail resistances than the plan's estimate used (1.27 and 0.83 ohm per square on M1 and M2,
against 0.56 and 0.53), and the two roughly cancel: no cell drops more than 1.4 mV (0.20%),
against the plan's estimate of 1.5 mV. The last row is the kit's timing view of the descriptor
macro, which gives it 5.5 mW of internal power and leakage at one access a cycle on top of the
specification's 0.6 mW. The sign-off counts the specification's figure alone, but the descriptor's
grid is sized for the larger one, so that the drop stays within half the limit under either figure.

Descriptor grid
^^^^^^^^^^^^^^^

The descriptor macro is 6.08 x 16.8 um, and its eleven M4 supply stripes of each rail are 5.9 um
long. Under the core straps alone it met three M5 straps of each rail, 33 vias, and its current
went up four M6 straps of each rail and along them to the M7 straps of its rail on either side of
it. At the kit's current that read 8.5 mV (1.21%) at the macro in the first sign-off run,
while no cell dropped more than 2.5 mV.

The macro is therefore placed so that one M7 strap of each rail crosses it, near its west and east
edges, which needs a macro at least half an M7 pitch and one strap width wide (5.94 um). An M6
strap of width w, sheet resistance Rs and pitch p that runs a length L from its M7 strap and
collects the macro's current I spread over its height H drops I p Rs L / (2 w H). With
L = 5.6 um, H = 16.8 um and I = 8.7 mA, a pitch of 1.08 um gives 2.1 mV. Ten M5 straps of each
rail at 0.54 um make 110 vias to the M4 stripes, 0.9 mV at 11.8 ohm each. The estimate of 3.0 mV
(0.43%) is within half of the 7.0 mV limit. At the specification's 0.6 mW the same grid drops
about 0.3 mV.

On the first layout with the kit's current, the descriptor grid took the drop at the macro from
8.5 to 3.4 mV (0.48%). Coarser straps on that layout read 0.58% with M5 at 1.08 um and 0.68% with
M6 at 2.16 um, both over half the limit. The grid takes 44% of the M5 tracks and 53% of the M6
tracks over the macro, an area of 6 x 17 um, beside 11% and 13% elsewhere.

Taps and end caps are ``TAPCELL_ASAP7_75t_L`` every 20 um, which keeps every cell within 10 um of
a tap, a third of the kit's 30 um rule.

Scan
----

Synthesis maps every register to a ``DFFHQN`` of LVT: the flops without a scan twin (``DFFHQx4``),
those of the other flavours, the scan flops themselves, and set/reset, falling-edge and latch
cells are barred. The floorplan stage rebuilds each ``DFFHQNxN`` as the ``SDFHxN`` of the same
drive under the same name, with ``SE`` on ``scan_en``. Both cells have only QN, so the function keeps
its polarity.

After a first global placement the flops are stitched into eight chains by location. The flops are
sorted from south to north and cut into eight bands of equal count; chain i takes band i, runs
from ``scan_in[i]`` on the west edge to ``scan_out[i]`` on the east edge, and snakes up and down
through columns about as wide as the band is tall. The RTL ties ``scan_out`` to 0, and the
stitching replaces that tie. Every SDFH inverts, so a chain of n flops inverts n times. The
partition has no synchronizer, so no chain can end on a first stage. ``repair_design`` then builds
the buffer tree of ``scan_en``.

Storm power
-----------

From release 1.2 the layout keeps storm power down at both levels, with synthesis as before.
Placement swaps every LVT scan flop to its RVT twin before repair, since an RVT flop's clock pin
draws about 5% less in the storm, and setup repair brings back LVT where a path needs it. The
layout's list of cells allows RVT flops for this, and synthesis keeps its own. Placement also
prices power (the router's ``place_start`` hook), so that registers line up along their clock.
The port buffers are ``BUFx2`` in RVT (``port_buffer`` in the settings), the smallest buffer
that the layout may use. The partition's tree builds leaves of up to 64 sinks
(``clock_leaf_sinks``) at a slew of 80 ps (``clock_max_slew``, passed by the router's
``cts_options`` hook): 84 tree cells where the builder's own choice took 135, and the flops
drew no more power than under the builder's own tree. The top's tree stays as in release 1.1, since a
slower top tree moved the ports' reference and took thousands of hold buffers at the egress
ports.

Clock gates
-----------

From release 2.0 the RTL gates the clocks of eight register groups (*Hoopoe-MRE specification*,
section Clock gating). Synthesis maps each instance of ``mre_clock_gate`` to the kit's
integrated clock gate and makes none of its own. The floorplan stage sizes every gate as
``ICGx8DC_ASAP7_75t_L`` (``clock_gate_cell``), whose delay and slew into a leaf's load match the
BUFx8 leaf that it replaces. The tree builder counts each gate's delay when it balances, hangs
the gates on the level above the leaves, and builds leaves behind the gates that drive more pins
than the slew aim allows. With the gates the partition's tree aims at 75 ps of clock slew: at
80 ps, 36 clock pins passed the 60 ps limit at TT. The gate's enable comes from registers, and the
flow leaves ``scan_en`` free, so every gated register is timed in mode ``func`` and in shift
through the gate's SE. ``make gating-slack`` gives the worst setup and hold at the gates' enables
of each final stage.

Before the tree, each clock gate whose flops span more than 30 um (``clock_gate_clone_span``, half
perimeter of their box) is copied: its flops are halved along the longer side of the box, the
second half moves to a copy of the gate on the same clock, enable and test enable, and each gate
goes to the middle of its half (``clone_wide_gates``). A queue entry's mask gate drives 16 flops
in two clusters, and behind one gate the far flops reached 64 to 94 ps of TT slew on some
placements. The copies add no stage, so their flops keep the latency of the other gated flops.
Equivalence proves each copy as the enable of its own flops. ``make egress-clock-slew`` lists the
highest pin behind every gate in ``reports/STAGE.gated_slew_tt.rpt``, and the run record *Speed
grade trials* gives the placements and the settings tried.

At the top, after the tree, a buffer goes before a partition clock pin that is more than 4 ps
earlier than the latest at SS, of the size (BUFx2 to BUFx4 in LVT) that brings it nearest, and
only where that helps (``partition_pin_buffers``, ``partition_pin_spread``). In release 2.0 no
buffer helped, and the pins are 6.8 ps apart at SS and 11.4 ps at FF.

``make gating-proof`` proves each level's gated synthesized netlist equal to release 1.2's RTL,
register by register with every gate read as the enable of its flops, and ``make load-rates``
counts the storm load rate of every group on the RTL. The run record *Clock gating* gives the
tree, the savings and what was tried.

``make stage-power LEVEL=egress STAGE=cts`` estimates the storm power of a saved stage with the
flow's own power report, from the storm activity of ``make storm-activity``, and writes
``reports/STAGE.power.json``, ``.rpt`` and ``.def``. ``POWER_BUILD`` names another folder that
holds the stage and takes the reports.

``make storm-activity`` runs the storm test of the testbench on the RTL for the storm window
(``FIGURE storm_from_ns`` and ``storm_to_ns``). Then the partition's synthesized netlist
runs in the RTL top, and the top's netlist around the RTL partitions, each with cell models
written from the typical Liberty. The clock gates get their own model there, since their
function is a state table that the Liberty reader leaves out. Each run counts the transitions
and the time high of every net of the level over the window, in the testbench's partition
``u_egress0`` or in the top. ``build/activity/LEVEL.activity`` then gives, for every input port,
every output of a synthesized cell, macro or partition, every register's clock pin and every
clock gate's enable, the transitions a second and the duty. The format is
described at the top of ``scripts/storm_activity.py``.

The timer takes a gated clock at the full rate of its source when it knows nothing of the gate's
enable, so the estimate sets the activity of every gate output and of every register clock pin
from the file. A gate's output activity reaches the tree buffers that the layout put behind it,
and a register's own clock activity wins over it. The estimate fails when a gate or a register
behind one has no activity of its own, and on any line that it cannot parse.

``make power-breakdown`` splits each level's sign-off power by the classes of ``make cell-count``,
with the clock gates (``ICG*``) in a class of their own. The run record *Storm power recovery*
gives what each change gained and what did not pay.

Spare cells
-----------

From release 2.1 the place stage of each level creates the spare groups right after the
first global placement (``flow/common/spares.tcl``), from the regions, clearance, keep-outs
and reach in the level's ``settings.tcl``. Each group is put at the free place nearest to its
grid point: three rows with one common free span, clear of taps and of every memory's pin
edge by 4 um. Its cells are fixed, its gates, tie and tie net are marked ``dont_touch``, and
its flops take their clock port, ``scan_en`` on SE and the tie on D. The stitching that
follows takes the spare flops into the chains like any other flop. The record
``build/NAME/spares.tsv`` lists each spare with its place, group and clock, and the place,
tree, route and final stages compare the layout with it (``check_spares``) and stop on any
lost, moved, resized, untied, used or unmarked spare, or a spare flop that is not on a free
leaf of its clock. ``make spare-check-bad`` shows the check failing on the final partition
with one spare removed. ``make spare-reach`` measures the reach on each level's final DEF and
fails where a synthesized flop lies more than 20 um from a spare of some kind or from a spare
flop of its clock. ``make signoff`` runs it on both levels, and ``make spare-reach-bad`` shows it
failing on a partition without one group, on the top held to 10 um and on a cut layout.

From release 3.0 the partition's tree aims at a clock slew of 75 ps again, with each clock gate
first moved to the middle of its flops, and the final repair aims at 90 ps of setup in the
partition and 110 ps at the top, because below those figures the worst path lands anywhere in a
band of about 60 ps from one layout to the next (run record *Spare cells and setup margin*).
Release 2.1 had aimed the tree at 68 ps (*Design review*, row S5) and kept 30 ps in hand at the
top. The top's layout constraints repair hold from the ingress and core scan inputs 15 ps early
(5 ps before release 4.0), for the offset between flat and top-level hold, and ``make
top-final`` ends with a flat hold check at FF in both modes (*Design review*, rows R32 and
R48). From release 4.0 both final repairs aim at 10 ps of hold, and the top's place stage moves
the reset pipeline's partition flops (``region_flops``) into the spare regions after each global
placement, since their single load lets the placer leave them anywhere on the way to a partition
pin outside the regions (*Design review*, row R46).

``check_spares`` also takes a list of used spares, for a change made later on the spares in the
metal layers alone: they must still stand in place in their own masters, a used flop on its free
leaf, and the rest are checked and counted as before. Such a change is described in *ECOs of the
released top*, section Metal-only change.

Constraints
-----------

``constraints/mre_egress.func.sdc`` and ``constraints/mre_egress.shift.sdc`` hold the two modes in
ps and fF. They differ only in the period of ``clk`` and in the case analysis of ``scan_en`` (0 and
1). In mode ``func`` the period is the speed grade's, from ``CLK_PERIOD_PS`` (1,000 ps in the
standard grade, 909 ps in the faster one), and the file fails when it is not set; in mode ``shift``
it is 10,000 ps. The setup uncertainty is 30 ps and the hold uncertainty 8 ps. Cells and
nets carry a 5% derate early and late, and the typical-only macros 10%.

Port budgets count from the mean clock arrival at the registers (``at_mean_arrival``). The
inputs' budgets are the arrivals that flat timing of both grades' tops measured (``make
top-arrivals``), and two of them differ by grade; the file stops at any other period. Drivers are
``BUFx2_ASAP7_75t_R``, and loads are 10 fF on the egress ports and 4 fF on the others.

============================= ================ ====================================================
Ports                         Delay (ps)       Reason
============================= ================ ====================================================
``eg_*`` outputs              540, min 0       The MACs take 500 ps, and the top's south-strip
                                               buffer and its wire 40 ps (the plan, section Port
                                               budgets)
``cr_return`` inputs          620, min -15     The MACs' 500 ps and the top's input buffer; the
                                               negative minimum keeps the hold padding inside the
                                               partition
``wr_*`` inputs               760 (1.0 ns),    The launch register at the centre of the north strip
                              650 (0.909 ns),  is about 300 um from the far end of an outer
                              min 20           partition
``pt_disable`` inputs         680 (1.0 ns),    Their registers stand on a late branch of the top's
                              560 (0.909 ns)   tree
``rst_n`` input               450              The top's reset flop stays in its spare regions and
                                               is clocked late in the top's tree
``pt_ret_*`` outputs          650              The same wire back to the top's admission counters
``scan_in``                   600, min 10      The top's chain ends, measured in mode ``shift``;
                              (func); 4,000    no flop takes them in mode ``func``
                              (shift)
``scan_out``                  650 (func);      The plan's scan budget
                              4,000 (shift)
============================= ================ ====================================================

The layout stages read ``build/mre_egress/flow.sdc``, which make writes from the functional file
with ``scan_en`` given an input delay in place of its case analysis. The shift paths into the scan
inputs then get hold repair, and ``scan_en`` gets a buffer tree. Each stage reads the constraints
once the parasitics it times with exist, after the clock tree with ``clock_tree_built`` set, so that
the port budgets count from that stage's mean latency.

The views are written from a copy of the functional file without its ``set_driving_cell`` lines,
one corner a session, because the timing model would otherwise count the driver into every arc
and, with several corners loaded, give every view the slow clock-to-output delay.

Views for the top
-----------------

The top reads the partition from these files, all written by ``make egress-views egress-final``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``build/mre_egress/views/mre_egress.lef``
     - Abstract with signal pins on M4 and M5, VDD and VSS pins on the M7 straps, and every used layer blocked over the die
   * - ``build/mre_egress/views/mre_egress_SS.lib``
     - Timing model at SS, likewise ``_TT`` and ``_FF``
   * - ``build/mre_egress/final.v``
     - Routed netlist with scan
   * - ``build/mre_egress/final.def``
     - Routed layout
   * - ``build/mre_egress/final.gds``
     - Layout with the cells merged; the macros are empty cells, since the kit has no layout for them
   * - ``build/mre_egress/final.spef``
     - Parasitics of the routed layout
   * - ``build/mre_egress/scan_chains.tsv``
     - Flops of each chain in shift order, from ``scan_in[i]``

The Liberty models carry the partition's clock insertion, so the top's tree balances its own
registers to its pin latency plus that insertion.

Checks
------

``make egress-ci`` takes the partition through placement and fails on:

* an endpoint without a constraint, in either committed mode or in the layout constraints
  (``check_setup``);
* a constraint that names an object the design lacks, or an exception that matches nothing
  (the messages listed in ``tools/README.rst``);
* a macro outside the core, off the manufacturing grid, overlapping another, or in an orientation
  other than R0 or MY, or a descriptor macro that an M7 strap of either rail does not cross;
* a supply pin left unconnected or a grid that ``check_power_grid`` rejects;
* an SLVT share over 25% of the cells, or a flop without a scan twin (``scripts/check_netlist.py``,
  after synthesis, placement and the final stage).

``scripts/check_floorplan.py`` then holds ``place.def`` and ``flow/egress/settings.tcl`` to the
floorplan and scan targets: utilization within 4 points below and 10 above 54%, no cell in a macro
keep-out, every pin on its edge and in MAC order, macros R0 or MY, signal routing and pins no
higher than M6, eight chains of equal length from ``scan_in[i]`` to ``scan_out[i]`` that hold every
scan flop once (through buffers and inverters that repair may add), and a buffered ``scan_en``.

Results
-------

Figures of the RTL before its freeze, with the layout settings of release 1.0. Timing is at SS with the derates, by the router's own extraction;
hold is the worst of SS and FF. The sign-off figures are from ``signoff run`` on the same layout
(``runs/egress_signoff_1.rst``). Figures near the macros rest on their typical-only models and
are estimates.

============================== ======================================
Figure                         Value
============================== ======================================
Cells after synthesis          26,601 (4,569 flops)
Cells placed                   29,537
Cells final                    31,096
Cell area, final               4,300 um2, beside 5,720 um2 of macros
Utilization, placed            55.8%
SLVT share, final              0.1%
WNS, TNS at placement          +61 ps, 0
WNS at global route            +77 ps
Overflow at global route       23 gcell edges, 23 tracks
WNS final                      +101 ps
Worst hold final               +8.9 ps
Clock insertion, SS            204 to 217 ps (skew 13 ps)
Port registers, SS             within 4.1 ps of their mean
Router violations              0
Sign-off slack, setup and hold +117 ps, +8.8 ps
Storm power, TT                28.4 mW
Static IR drop at storm power  0.20% (VDD), 0.19% (VSS), limit 1.0%
============================== ======================================

On the first RTL the worst paths at placement ran from the queue's head pointer through the
oldest-entry pick to the descriptor-read request (``u_queue.after_head`` to ``u_desc.wanted_q``),
about 20 gates, and from the head pointer through a row of AO21 cells to the remaining-port masks
(``reports/place.paths.rpt``). The round-robin descriptor arbiter removed the first of these. The
worst sign-off path now runs from the descriptor arbiter's tag register to the descriptor macro's
read address.
