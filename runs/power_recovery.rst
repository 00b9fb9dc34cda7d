Storm power recovery
====================

Release 1.2 takes storm power out of both levels from placement on. RTL, testbench, synthesis,
floorplans, pins, power grids and bump map stay as in release 1.1. The memories' power is the
specification's figure and stays, so the work is on the logic and clock power, 53.6 mW of the
block's 130.7 mW in release 1.1. The goal was 10% of that, at most 48.2 mW, or 125.3 mW for the
block. The recovery reached 49.7 mW (7.3%), and the goals are missed. Every other check of the
partition and of both tops passes as before.

The figures below come from sign-off runs: release 1.1's (commit ``61ccd8b``,
``release_1_1.rst``) and release 1.2's (commit ``3aeb011``, ``release_1_2.rst``). The full
breakdowns of both are in ``excerpts/power_breakdown_1_1_*.txt`` and
``excerpts/power_breakdown_1_2_*.txt``. Power is at TT over the steady
state of ``test=storm``, as the sign-off command reports it (``power_mw``), and is split by
``make power-breakdown``. Figures marked as the flow's estimate come from ``make stage-power``,
which reads the storm activity that sign-off counted on release 1.1's netlists. At the clock tree
of release 1.1 that estimate was 11.44 mW against sign-off's 11.41 mW for the partition.

Where the power was
-------------------

Release 1.1, logic and clock only, in mW:

=============================================  ==========  ========
Class                                          Partition   Top
=============================================  ==========  ========
Synthesized flops                              6.254       3.006
Synthesized logic                              1.460       0.070
Port buffers                                   0.705       2.905
Repeaters and setup repair                     0.461       0.295
Clock tree                                     2.477       1.627
Hold buffers                                   0.053       0.044
Logic and clock                                11.411      7.947
=============================================  ==========  ========

Three items set most of it. The flops' clock pins draw 5.8 mW in each partition and 2.9 mW at the
top, whatever the data does: with the workload's activity removed, the partition's flops still
drew 5.79 mW. The output port buffers drive the 10 fF loads that the specification gives the
egress ports, 0.6 mW in each partition and 2.4 mW at the top. Of the partition's 1.76 mW of
clock-net switching, the clock pins of its 4,569 flops take about 1.1 mW. The block has no clock
gates, so no gate stands against its flops. Leakage is 0.02 mW a level, and the tie cells draw
nothing, since their outputs never switch.

What was changed
----------------

Each change was judged after the clock tree or at the routed stage with the flow's estimate, and
confirmed at sign-off.

Flops in RVT.
   The clock pin of an RVT scan flop draws about 5% less than LVT's. Every scan flop now starts
   in RVT before placement repair, and setup repair may bring back LVT where a path needs it. In
   release 1.2 every flop of the partition is RVT, and at the top all but 33 of 2,419 scan flops.
   The top's ten synchronizer flops keep LVT. At the partition's tree, this
   took the flops from 6.24 to 5.97 mW. Synthesis keeps its list of cells, and the layout may now
   use RVT flops.

The partition's clock leaves.
   The tree builder drove 132 leaves with BUFx12. Smaller buffers alone made it worse: with
   BUFx4 to BUFx8 the tree took 234 to 243 cells and 2.55 to 2.59 mW, and with BUFx2 to BUFx4
   509 cells and 2.77 mW. Leaves of up to 64 sinks at a slew of 80 ps need 84 cells, BUFx8
   mostly. The flops' clock energy rises with slew in the cells' tables (9% from 20 to 80 ps), but
   the flops drew no more than under the builder's own tree (5.96 against 5.97 mW), since most
   clock pins still see a fast edge.
   Pricing power in placement, so that registers line up along their clock, took another
   0.11 mW off the clock wires. The tree went from 2.48 to 1.87 mW.

Port buffers.
   Their size is now set, the smallest RVT buffer that the layout may use (BUFx2). LVT and SLVT
   buffers of that size drew 0.005 and 0.026 mW more in a partition. Left to itself at the top,
   the port buffering picked BUFx3 in SLVT once power was priced. The faster outputs then took
   4,548 hold buffers at the egress ports, 1.4 mW.

Tie cells.
   Kept as they are, one for each constant pin (65 in a partition, 256 at the top for the ingress
   buffers' write masks). They draw no storm power, so sharing them would save only area.

The ECO's repair.
   The counters that the ECO may not touch are now RVT flops, and the new cones missed the
   +20 ps floor (+8.3 ps) after routing. The ECO's repair at placement now aims 50 ps past the
   clock, and the ECO's top ended at +79.5 ps.

The top's synthesis.
   The top is synthesized against the partition's slow view. A new partition layout would change
   that view, and with it the top's netlist. The top's synthesis now reads release 1.1's view,
   kept in ``flow/top``, while its layout and sign-off read the new views.

What was tried and did not pay
------------------------------

All at the partition unless named, on the flow's estimate of logic and clock power:

==================================================  ==========  ============================================
Trial                                               Power       Outcome
==================================================  ==========  ============================================
``repair_timing -recover_power`` after the tree     -0.01 mW    setup fell from +69 to +23 ps at the tree
The same with RVT flops allowed                     -0.33 mW    every flop RVT; setup +14 ps at the tree
The final repair giving slack back                  0           no round was taken
Slack spent on area and power in placement          -0.03 mW    setup +35 ps at placement, +27 ps final
Power priced three times higher in placement        -0.04 mW    within the spread of runs, not taken
Leaf slew of 120 ps in place of 80                  -0.02 mW    the same tree, not taken
Clock tree in RVT or SLVT buffers                   +0.04 mW,   more cells in the tree
                                                    +0.15 mW
Every flop at twice the drive                       +0.05 mW    the larger flops draw more
Top's tree at a leaf slew of 80 ps                  +0.13 mW    clock -0.29 mW, but the later tree moved the
                                                                ports' reference and took 2,304 hold
                                                                buffers at the egress ports
Top's tree with leaves of 64 sinks                  +0.02 mW    clock -0.24 mW, and 1,480 hold buffers
==================================================  ==========  ============================================

The top's tree therefore stays as released.

Hold margin
-----------

The layout repairs hold to 10 ps beyond the 8 ps of hold uncertainty in the constraints, at the
tree and after global routing, and to 5 ps on extracted wires. The hold buffers drew 0.05 mW in
each level in release 1.1, because they sit on paths that rarely switch (scan inputs, memory
inputs). With RVT flops, whose clock-to-output is longer, the partition's hold buffers fell from
1,063 to 320 and the top's from 1,393 to 939. A margin of 5 ps left 340 buffers in the partition,
and none left 327, drawing 0.002 and 0.005 mW less. The margin stays at 10 ps, since it saves no power
and flat hold at FF is +5.9 ps, as thin as in release 1.1.

Before and after
----------------

Sign-off figures. The block sums four partitions, the top's own power and the top's memories.

==========================================  ============  ============
Figure                                      Release 1.1   Release 1.2
==========================================  ============  ============
Partition power                             28.38 mW      27.46 mW
Partition logic and clock                   11.41 mW      10.49 mW
Partition flops                             6.25 mW       5.98 mW
Partition clock tree                        2.48 mW       1.87 mW
Top's own logic and clock                   7.95 mW       7.72 mW
Top's flops                                 3.01 mW       2.89 mW
Top's clock tree                            1.63 mW       1.54 mW
Block power                                 130.66 mW     126.75 mW
Block logic and clock                       53.59 mW      49.69 mW
Block power after the ECO                   130.68 mW     126.76 mW
Partition placed cells                      30,867        30,062
Partition cell area                         4,300.6 um2   4,219.0 um2
Partition clock-tree cells                  135           84
Partition hold buffers                      1,063         320
Top placed cells                            17,399        17,235
Top cell area                               2,157.7 um2   2,147.0 um2
Top hold buffers                            1,393         939
Partition setup at SS, hold                 +50, +6 ps    +70, +8.2 ps
Top setup at SS, hold                       +95, +6 ps    +79.8, +5.9 ps
ECO's top setup at SS, hold                 +52, +6 ps    +79.5, +5.9 ps
Flat setup at SS, hold at FF (ECO's top)    +50.5, +5.9   +92.8, +5.9 ps
Insertion at SS, block and partition        403, 232 ps   399, 230 ps
Skew at SS, block and partition             34, 23 ps     56, 37 ps
Highest clock-tree slew                     73.6 ps       101.6 ps
Storm IR, top and partition                 0.91, 0.29%   0.88, 0.17%
IR sum at 1.25 times storm power            1.498%        1.301%
==========================================  ============  ============

The partition's skew and clock slew rose with the fuller leaves and stay within their limits
(80 ps in a partition, 100 ps across the block, no slew limit on the clock in the constraints).
The synthesized netlists of both levels and of the ECO's patched copy, and the partition's LEF,
are byte for byte as in release 1.1 (``release_1_2.rst`` gives the checksums). The ECO adds the
same 211 gates. It removes 207 gates, seven of them under other names, where the recovered top's
repair had rebuilt the dead cones.

What limits it
--------------

The recovery took 0.92 mW off each partition and 0.23 mW off the top, 3.9 mW in all, against the
5.4 mW aimed for. What is left does not move with placement, repair or the tree. The flops' clock
pins draw 5.8 mW a partition and 2.9 mW at the top, 26 mW for the block. The egress loads of the
specification take 4.7 mW, and the flops' clock pin capacitance about 5 mW of clock-net switching.
The rest of the logic, 1.5 mW a partition, is mostly the crossbar's switching. Clock gating would
be the next step, and it needs a change of RTL and synthesis. The goals stay in the sign-off
configurations, and ``signoff/pending`` lists the three misses.

What was not run
----------------

The flow's estimate was checked against sign-off on release 1.1 only, at the tree and at the
routed stage (11.44 and 11.49 against 11.41 mW). The trials ran on the partition and the top
alone, each from the released floorplan, and were judged after the tree or at the routed stage;
only the chosen settings reached sign-off. Differences of 0.04 mW or less were taken as noise,
since that much came and went with settings that had no cause of their own.
