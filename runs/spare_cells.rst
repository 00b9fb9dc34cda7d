Spare cells
===========

Release 2.1 is release 2.0 with spare gates and flops in the base layers of both levels, so
that a later change of a few gates and registers can be made in the metal layers alone
(*Hoopoe-MRE specification*, section Spare cells). RTL, testbench, floorplans, outlines, pins,
grids and bump map are release 2.0's. The flow adds 26 groups to each partition and 27 to the
top, 131 groups and 1,965 cells in the block, 262 of them spare flops. Every synthesized flop
of each level lies within 20 um of a spare of every kind and of a spare flop of its own
clock, and every sign-off check, goal and own check passes.

Figures come from the working build of the release 2.1 flow at 8 threads, which the release
run repeats exactly (``release_2_1.rst``), and from release 2.0's sign-off
(``release_2_0.rst``). Power is at TT over the steady state of ``test=storm``.

The groups
----------

A group is 15 cells in three rows, 2.484 um wide and 0.81 um tall (1.92 um2): two ``INVx2``,
two ``NAND2x1``, two ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``XOR2x1``, ``AO22x1``, an LVT
``BUFx4``, an ``HB4xp67`` and two ``SDFHx1``, with one ``TIELOx1`` on every gate input and
each flop's D. The grids:

=========  ======  =====  ==============  ======================  =========================
Level      Groups  Cells  Spare flops     Share of placed cells   Added utilization
=========  ======  =====  ==============  ======================  =========================
Partition  26      390    52 on clk       390 of 31,126 (1.25%)   0.28 points of the core
Top        27      405    45 clk, 9 mgmt  405 of 18,292 (2.21%)   0.05 points of the core
=========  ======  =====  ==============  ======================  =========================

Reach
-----

``make spare-reach`` on the final DEFs (``excerpts/spare_reach_2_1.txt``; pictures
``pictures/spare_reach_mre_egress.png`` and ``pictures/spare_reach_hoopoe_mre.png``). Each
figure is the farthest synthesized flop from its nearest spare of the kind, centre to centre:

========================  =========  =======  ===========================================
Kind                      Partition  Top      Farthest flop at the top
========================  =========  =======  ===========================================
Inverter, NAND2, NOR2     17.1 um    18.8 um  a tree mask flop under the first alias table
AND2, OR2, XOR2, AO22     17.5 um    18.8 um  the same
Setup buffer              17.2 um    19.1 um  the same
Hold buffer               17.2 um    18.9 um  the same
Spare flop on ``clk``     17.0 um    18.7 um  an ingress stage flop in a slice gap
Spare flop on mgmt_clk    none       19.9 um  ``u_reset.u_core_up_sync.stage0``
========================  =========  =======  ===========================================

The ECO's top keeps the released top's spares and flops, so its figures are the same. The
partition's farthest flops are egress data registers on its south edge, below the port
band's groups. The top's are the flops in the rows under the alias tables, which no group
may reach more closely without standing beside a partition's pins, and a management reset
synchronizer, which moved 8 um between the first placement, where the groups take their
clocks, and the final layout.

Before and after
----------------

Sign-off figures unless named:

==================================================  ===================  ===================
Figure                                              Release 2.0          Release 2.1
==================================================  ===================  ===================
Setup at SS: partition, top, ECO's top, flat        +83.3, +112.1,       +46.3, +52.8,
                                                    +111.9, +82.3 ps     +63.2, +46.3 ps
Hold at FF: partition, top, ECO's top, flat         +7.1, +6.1, +4.7,    +7.5, +5.5, +4.9,
(flat with the ECO's top)                           +4.7 ps              +1.7 ps
Insertion and skew at SS, flat block                410 ps, 45 ps        442 ps, 63 ps
Insertion and skew at SS, partition                 242 ps, 31 ps        242 ps, 31 ps
Partition clock pins apart, SS / FF                 6.8 / 11.4 ps        8.4 / 8.2 ps
Clock slew at TT, partition / top (limit 60 ps)     53.4 / 56.6 ps       58.7 / 29.4 ps
Partition port registers from their mean, SS        14.5 ps              15.0 ps
Top port registers, mean arrival SS / FF            395 / 231 ps         429 / 251 ps
Storm power, partition / block                      24.83 / 114.86 mW    24.98 / 115.60 mW
Logic and clock, partition / top / block            7.87 / 6.32 /        8.01 / 6.47 /
                                                    37.79 mW             38.52 mW
Spares' storm power, partition / top / block                             0.063 / 0.057 /
                                                                         0.31 mW
Storm IR, top / partition (VDD)                     0.794% / 0.290%      0.799% / 0.198%
IR sum at 1.25 times storm power, VDD / VSS         1.355% / 1.286%      1.246% / 1.192%
Placed cells, partition / ECO's top                 31,000 / 17,803      31,126 / 18,309
==================================================  ===================  ===================

The flat figures and the partition clock pins are the project's own checks on the ECO's top
(``make own-checks-eco``); the top's figures are the ECO's top unless named. The spares draw
0.31 mW in the storm, almost all in the spare flops' clock pins (``make power-breakdown``,
``excerpts/power_breakdown_2_1_*.txt``). The rest of the rise in the partition is its tree,
which its lower slew aim made larger (1.52 against 1.40 mW). The partition's worst static drop
fell from 0.29% at a clock leaf to 0.20%. Setup fell at both levels. In the partition the worst path is the one-cycle pick from a
port's reader into a bank's ``after_last`` register (+46.3 ps at SS, +66.4 ps before the tree
aimed at 68 ps); at the top it runs from the second alias table to a frame FIFO entry. How
much of the loss comes from the fixed groups in the placement and how much from the changed
trees was not traced. Both stay above the 20 ps that the specification keeps at every level.

What was tried and did not pay
------------------------------

====================================================  ===============================================
Trial                                                 Outcome
====================================================  ===============================================
Partition tree at a clock slew aim of 75 ps           12 clock pins at 62.3 ps at TT (limit 60), by
                                                      leaves that reach the spare flops; 68 ps taken
Partition tree at 75 ps with clusters of 30 um at     worse: 71.5 ps at TT on 30 pins, and the flow's
most (``-sink_clustering_max_diameter``)              final setup fell to +16.4 ps; dropped
Top west region from 176 um, three columns            the management reset synchronizers stood at
                                                      147 um, 37 um from a spare; the region now
                                                      starts at 140 um with four columns
Top west region from 140 um alone                     the synchronizers then stood at 121 um; two
                                                      groups added in the register port's span
Top east region 9 um wide, two groups                 19.3 um under the second alias table; now
                                                      4 um wide with three groups
Register port groups on ``clk`` with no ``clk`` flop  the top's tree reached 107 um and the partition
near                                                  clock pins came 31 ps later; clocks now follow
                                                      the flops near each group
Clocks from the flops within 30 um, for margin on     1,001 hold buffers at the tree and 1,787 at
the ``mgmt_clk`` reach                                routing, a global-route overflow of 24,709 and
                                                      a detailed route that did not converge
                                                      (618 violations at its 20th pass); stopped,
                                                      back to 20 um
Top final repair aiming at 0                          a memory-to-FIFO path at +24.7 ps (the flow's);
                                                      the repair now keeps 30 ps in hand (+41.7 ps)
ECO final repair with its slew rounds                 1,669 nets rerouted against the goal of 1,510;
                                                      the stage now repairs timing only (1,319)
====================================================  ===============================================

What was not run
----------------

The reach is measured between cell centres in a straight line, not along routes. No change
was made with the spares: the metal-only stage that would use them is a later job, so the
claim that a change fits in the metal layers rests on the reach and the ties, not on a
routed change. The spare gates' inputs are checked to be on their tie at every stage, but
no run cuts a tie and routes a spare.
