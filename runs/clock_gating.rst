Clock gating
============

Release 2.0 is release 1.2 with clock gates in the RTL of both levels. Eight register groups,
66 gates in each partition and 10 at the top, hold their clocks in the storm cycles in which they
would have kept their values (*Hoopoe-MRE specification*, section Clock gating). The block's
storm power fell from 126.75 to 114.86 mW, and its logic and clock power from 49.7 to 37.8 mW
(24%). The goals were 26.2 mW a partition and 120.0 mW for the block, and both are met.

Figures come from the sign-off runs of release 1.2 (commit ``3aeb011``, ``release_1_2.rst``) and
of release 2.0 (commit ``74625f9``, ``release_2_0.rst``), both at 8 threads. Power is at TT over the
steady state of ``test=storm``. Figures marked as the flow's estimate come from
``make stage-power`` on the activity of ``make storm-activity``.

The gated groups
----------------

Load rates were counted on release 1.2's RTL over the storm window (``make load-rates``). The
expected saving is the specification's, made before the RTL: each gated flop saves about 1.5 fJ
in a shut cycle, and each gate costs 3.4 fJ shut and 6 fJ open. The measured saving is from
``make gating-savings`` on the sign-off power of each instance. Before is the group's flops in
release 1.2: in the partition, the flow's estimate on release 1.2's layout (10.55 mW of logic and
clock against sign-off's 10.49 mW); at the top, whose release 1.2 layout was not kept, each gated
flop at the mean of the top's free flops in release 2.0 (1.18 uW). After is the group's flops,
its gates and the tree cells behind them.

=================  =====  ===========  =========  ======  ======  ========  ========
Group              Flops  Gates, tree  Load rate  Before  After   Expected  Measured
=================  =====  ===========  =========  ======  ======  ========  ========
Egress data        1,024  16, 54       45.9%      1.504   1.120   0.76      0.38
Held upper half    1,072  16, 62       23.0%      1.372   0.615   1.17      0.76
Queue entry mask   512    32, 0        15.6%      0.600   0.162   0.53      0.44
Word counts        224    1, 7         0.15%      0.270   0.001   0.33      0.27
Write pointers     55     1, 3         10.1%      0.069   0.013   0.07      0.06
Frame FIFO entry   600    8, 49        0.02%      0.710   0.006   0.87      0.70
Tree masks         256    1, 8         0%         0.303   0.001   0.38      0.30
Frame head         71     1, 5         0.15%      0.084   0.001   0.10      0.08
=================  =====  ===========  =========  ======  ======  ========  ========

Power in mW. The partition's groups save 1.90 mW and the top's 1.09 mW. The egress data and
the held halves saved less than expected, for two reasons that the estimate left out. The tree
puts three or four BUFx4 leaves behind each of their gates (116 cells a partition, 0.38 mW with
the gates), and a flop whose data changes at each load draws more than its clock pin alone: the
egress data flops draw 0.89 mW at 46% load, against 1.50 mW free. Beyond the groups, the free
tree of the partition now reaches 1,753 sinks (the gates among them) in place of 4,574, and the
clock-tree class fell from 1.87 to 1.40 mW, the leaves behind the gates included.

Before and after
----------------

Sign-off figures, logic and clock only unless named, in mW:

==========================  =============  =============  =======  =======
Class                       Partition 1.2  Partition 2.0  Top 1.2  Top 2.0
==========================  =============  =============  =======  =======
Synthesized flops           5.977          3.580          2.892    1.777
Clock gates                 0              0.220          0        0.006
Synthesized logic           1.464          1.460          0.084    0.093
Port buffers                0.707          0.701          2.885    2.885
Repeaters and setup repair  0.468          0.468          0.293    0.323
Clock tree                  1.866          1.402          1.538    1.199
Hold buffers                0.010          0.035          0.032    0.035
Logic and clock             10.492         7.867          7.724    6.318
Memories                    16.966         16.967         9.205    9.205
Level                       27.458         24.834         126.75   114.86
==========================  =============  =============  =======  =======

The top's columns are its own cells; its level figure is the block's. Leakage is under 0.01 mW
a level and is counted with the classes. Full breakdowns are in
``excerpts/power_breakdown_2_0_*.txt``.

===========================================  ==============  =================
Figure                                       Release 1.2     Release 2.0
===========================================  ==============  =================
Partition power                              27.46 mW        24.83 mW
Block power                                  126.75 mW       114.86 mW
Block power after the ECO                    126.76 mW       114.86 mW
Block logic and clock                        49.69 mW        37.79 mW
Partition placed cells                       30,062          31,000
Partition cell area                          4,219.0 um2     4,317.7 um2
Partition clock gates, tree cells            0, 84           66, 178
Partition hold buffers                       320             881
Top placed cells                             17,235          17,788
Top cell area                                2,147.0 um2     2,243.6 um2
Top clock gates, tree cells                  0, 102          10, 186
Top hold buffers                             939             1,189
Partition setup at SS, hold at FF            +70.0, +8.2     +83.3, +7.1 ps
Top setup at SS, hold at FF                  +79.8, +5.9     +112.1, +6.1 ps
ECO's top setup at SS, hold at FF            +79.5, +5.9     +111.9, +4.7 ps
Flat setup at SS, hold at FF (released top)  +92.8, +5.9 ps  +82.3, +5.3 ps
Gate enable setup, hold (partition)          none            +119.9, +112.3 ps
Gate enable setup, hold (top)                none            +274.5, +142.2 ps
Insertion at SS, block and partition         399, 230 ps     410, 242 ps
Skew at SS, block and partition              56, 37 ps       45, 31 ps
Clock slew at TT, partition and top          (not kept)      53.4, 56.9 ps
Highest clock-tree slew at SS, flat          101.6 ps        101.5 ps
Port registers from their mean, partition    (not kept)      14.5 ps (SS)
Storm IR, top and partition                  0.88, 0.17%     0.79, 0.29%
IR sum at 1.25 times storm power             1.301%          1.355%
===========================================  ==============  =================

Setup and hold are sign-off's, flat figures the project's flat timing of both levels with the
partitions' own netlists, and insertion and skew the project's clock-tree check on the flat
design. Gate enable slack is the flow's, on the final stage's extracted wires at SS and FF
(``make gating-slack``); sign-off times the gates' enables with every other endpoint. The
partition's worst drop rose although its power fell. It lies at a clock leaf buffer of the
centre column (``clkbuf_leaf_7_clk`` at 70.5, 85.1 um, 2.03 mV), where release 1.2's worst was
1.15 mV at another leaf buffer; why the drop there grew was not looked into. It stays under the
1.0% budget, and the sum at 1.25 times storm power under 3%.

The tree
--------

The tree builder balances the branches behind the gates against the free ones, counting each
gate's delay. Every gate is ``ICGx8DC_ASAP7_75t_L``, whose 40 ps and 49 ps of slew into 30 fF at
SS match the BUFx8 leaf it replaces. In the final partition every gate hangs on a net of the level
above the leaves (BUFx12, 7 to 14 loads). The builder put three to five leaf buffers, mostly
BUFx4, behind 30 of the 32 out groups' gates, since 64 to 67 clock pins on one gate would have
passed the slew aim, and two ``eg_data`` gates drive their 64 flops directly. The queue masks'
gates, with 16 flops each, drive their flops directly. In the trial tree the builder had put a
BUFx8 ahead of each mask gate to delay it to the others.

The trial tree was built on the partition before the gating was frozen, at the release 1.2 aim
of 80 ps of clock slew:

=======================================  ==============  ==============
Figure                                   Trial, 80 ps    Final, 75 ps
=======================================  ==============  ==============
Clock tree cells                         194             178
Insertion at SS after the tree           219 to 246 ps   212 to 238 ps
Skew at SS after the tree                26.5 ps         26.5 ps
Port registers against their mean, SS    -14.1, +5.0 ps  -12.8, +8.1 ps
Largest slew at a register, SS estimate  80.4 ps         69.5 ps
=======================================  ==============  ==============

The port registers include each port's gated ``eg_data`` with its free ``eg_valid`` and
``cr_return``, and stay within the 30 ps of the plan. At the trial's aim, sign-off found 36 clock
pins at 62.4 ps at TT, over the 60 ps limit, so the final tree aims at 75 ps.

At the final layout the port registers of each port, gated ``eg_data`` with free ``eg_valid``
and ``cr_return``, sit within 14.5 ps of the port registers' mean at SS and within 14.3 ps at FF,
by sign-off's clocks check, against the 50 ps that it allows and the plan's 30 ps.

The four partition clock pins are 6.8 ps apart at SS and 11.4 ps at FF, against the plan's
10 ps. The top's tree builder balances each pin against the partition's insertion, which the
partition's view gives as a range, and leaves ``u_egress1``'s pin early (18 ps apart at SS in
release 1.2). After the tree the flow tries a buffer before each pin that is more than 4 ps
early at SS, of the size that brings it nearest the latest pin, and keeps it only where it
helps. For ``u_egress1`` the smallest LVT buffer overshoots at SS (12.4 ps late for 6.8 ps early),
so the pin is left as built, and the FF spread stays 1.4 ps over the plan. Every clock limit of
the specification is met.

What was tried and did not pay
------------------------------

==================================================  ==============================================
Trial                                               Outcome
==================================================  ==============================================
Partition tree at a clock slew aim of 80 ps         36 clock pins at 62.4 ps at TT (limit 60)
A buffer before the earliest partition clock pin    the smallest that helped at SS (BUFx3) put
                                                    u_egress1 12.4 ps late where it had been
                                                    6.8 ps early; left as built
ECO repair at placement aiming 50 ps past clock     the counters' new cones ended at +3.1 ps
Routing the clock nets first in the ECO             no change: the same trunk moved 5 um
Two free sites beside each new ECO cell             taken: the trunk stays, hold +5.6 ps
ECO final hold repair at 10 ps alone                -2.8 ps; hold buffers found no room to route
ECO hold repair at 25 ps at placement, everywhere   1,599 hold buffers, over the ECO's cell goal
Padding every scan input near the new cones         904 buffers; restricted to inputs that a gated
                                                    flop drives, 94, which held hold but broke the
                                                    ECO's cell and rerouting goals (456, 1,928)
Letting the ECO's global route end with overflow    no change: the nets round it were rerouted
Gating the reader's frame state (32 flops a port)   not made: its coarse enable holds in 74.7% of
                                                    cycles, about 0.1 mW a partition
Gating the credit counters (8 flops a port)         not made: 0.34% load rate, about 0.14 mW a
                                                    partition, for 16 more gated branches
==================================================  ==============================================

What was not run
----------------

The gated groups' measured saving rests on the flow's estimate of release 1.2's partition, not on
a sign-off run, since release 1.2's build was not kept; that estimate came within 0.5% of
sign-off's logic and clock figure on the same layout. The top's before figure is derived from the
mean of its free flops. The expected savings were made for the groups alone and leave out the
leaf buffers behind the gates and the change of the free tree. Only the chosen tree aims and the
ECO settings reached sign-off; the trials above were judged on the flow's own reports.
