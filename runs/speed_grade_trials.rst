Speed grade trials
==================

These builds prepared the faster speed grade (*Hoopoe-MRE specification*, section Faster speed
grade) with release 3.0's RTL: the partition's port budgets were set from the arrivals that the
routed top measures, the tree at the queue's mask gates was settled on three placements of each
grade, and both levels of the grade were placed, routed and timed at 0.909 ns to measure the
shortfall. Every build is a build root of its own (``make BUILD=... GRADE=...``) at ``THREADS=4``,
with the placement density set by ``PLACE_DENSITY`` (0.59, 0.60 and 0.61; the flow's own is
0.60) and the tree settings by the trial switches named below. All figures in this record are the
flow's own timing on its own extraction (``report_stage``, ``make egress-clock-slew``,
``make top-arrivals``), not sign-off's, unless a line says otherwise.

Port budgets
------------

``make top-arrivals`` times both levels' final netlists flat and reports, for each group of
partition pins, the latest arrival at SS and the earliest at FF after the copy's own mean register
clock, which is what the partition's budgets count from (``scripts/partition_arrivals.tcl``).

=====================  ==============  ======================  ======================  ==========
Pins                   Old budget      Release 3.0, 1.0 ns     Grade, first top        New budget
=====================  ==============  ======================  ======================  ==========
``rst_n``              650 ps          336.5 ps (u_egress3)    286.6 ps (u_egress0)    400 ps
``wr_*``               650 ps          567.4 ps (u_egress0)    576.4 ps (u_egress0)    650 ps
``pt_disable``         650 ps          461.7 ps (u_egress3)    464.6 ps (u_egress3)    500 ps
``cr_return``          540 ps          562.4 ps (u_egress1)    606.3 ps (u_egress0)    620 ps
=====================  ==============  ======================  ======================  ==========

The release 3.0 column is the release build's sign-off netlists and parasitics; the grade's
column is its first top (``top1100a``, partitions built before the tree was settled, at
0.909 ns, after both final repairs). The earliest arrival at FF was 13 to 133 ps after the mean
in every group, so every minimum stays 0 (20 ps on the write bus).

The reset is driven by the top's own flop of the reset pipeline at each partition's pin, but
that flop sits at the end of a ten-level branch of the top's tree (454.8 ps at SS against
173 ps at the partition's clock pin). Its budget of 400 ps replaces the write bus's 650 ps, so
release 3.0's worst partition path (``rst_n`` into ``g_port[0].u_out.rst_q``, +85.4 ps at
sign-off) is no longer a budget artefact. The credit returns had been given 40 ps of top buffer
and wire beyond the MACs' 500 ps, but reached the pins 62 to 106 ps later, so the flat timing was
the only place that timed them right. The write bus keeps its 650 ps, which still holds 74 ps
over the 576 ps measured at 0.909 ns.

Clock tree at the mask gates
----------------------------

Each queue entry's mask is clocked by one gate that drives 16 flops, one at each port's pick
logic, which the placer puts in two clusters up to 33 um apart. Release 3.0 met the 60 ps limit
on TT clock-pin slew at those flops on its own placement only. The settings below were built on
the same six placements (three densities, both grades), through the final stage, and judged on
the highest TT clock-pin slew after the final extraction, the highest pin behind a clock gate,
the register skew at SS, the routed setup before the final repair, and FF hold after it.

=====================================  ================  ==========  ==========  ==============
Setting (trial switch)                 Highest TT slew   Pins over   Skew, SS    Routed setup
                                       (behind a gate)   60 ps       (ps)        1.0 / 0.909 ns
=====================================  ================  ==========  ==========  ==============
One gate, centred (release 3.0)        50.8 to 93.7      8, 11       23 to 29    +104 / +13
                                       (64.4, 93.7)      (2 of 6)
Flops split behind two leaf buffers    50.7 to 74.8      20          32 to 56    +56 / +7.5
(``GATE_SPLIT_SPAN=40``)                                 (1 of 6)
Gated nets at twice width and          52.6 to 68.4      1, 8, 4     23 to 29    +100 / +14.7
spacing (``GATED_CLOCK_NDR=wide``)                       (3 of 6)
Tree builder's own gate copies         52.2 to 93.7      8, 11       21 to 29    as one gate
(``CLOCK_GATE_COPIES=on``)                               (2 of 6)
Bound of 75 ps on every clock pin      48.6 to 68.3      12, 6       22 to 34    +109 / +19.8
(``CLOCK_SINK_SLEW=75``)                                 (2 of 6)
Gates copied above 40 um               44.2 to 65.3      6           31 to 51    +112 / -4.7
(``GATE_CLONE_SPAN=40``)               (43.1 to 45.9)    (1 of 6)
Gates copied above 30 um               45.9 to 55.0      0           21 to 35    +110 / +12.9
(``GATE_CLONE_SPAN=30``)               (44.6 to 51.0)
Copied above 30 um, bound of 75 ps     43.5 to 55.1      0           26 to 36    +91 / +34.0
=====================================  ================  ==========  ==========  ==============

The routed setup column gives the lowest of the three placements of each grade. FF hold after the
final repair stayed between +1.3 and +9.2 ps in every build. Copying a gate adds no stage, so its
flops keep the latency of the other gated flops, and the skew stays within a few ps of the single
gate's. The buffer split adds a stage behind the gate, which put those flops 20 to 40 ps behind
the rest of the tree. Routing the gated nets wide moved the worst net rather than curing it, and
the tree builder made no copies of its own. The scan inputs carried 10 to 15 hold buffers in all
in the one-gate builds and 11 to 15 in those copied above 30 um, against up to 22 (seven on
``scan_in[6]``) in the split. The bound builds were not counted.

The copies then held the gated nets, but on the new placements with the settled budgets (first
below) an ordinary leaf still went over the limit now and then. With the copies alone, two of four
builds did: 61.9 ps (``u_reader.entry`` flops of seven ports, 1.1 GHz, 0.61) and 66.9 ps (port
registers of ports 7 and 8 in the south rows, 1.0 GHz, 0.59); a fifth build (1.0 GHz, 0.61)
failed its slew check, and its folder was reused before its report was read. With the copies and
a bound of 75 ps on every register clock pin, one of six did: 61.7 ps at the standard grade's own
placement (a leaf of 43 sinks with two spare flops, 104 um of wire). A bound of 65 ps
(``clock_sink_slew``) cleared all six:

=========  =======  ============  ============  ==========  =================  ==========
Grade      Density  Highest TT    Behind a      Skew, SS    Port registers,    FF skew
                    slew (ps)     gate (ps)     (ps)        SS spread (ps)     (ps)
=========  =======  ============  ============  ==========  =================  ==========
1.0 GHz    0.59     40.0          36.3          27.3        -15.9 to +8.5      23.3
1.0 GHz    0.60     33.5          30.2          32.2        -15.0 to +8.8      22.1
1.0 GHz    0.61     39.3          39.3          35.3        -16.7 to +9.4      25.6
1.1 GHz    0.59     40.7          40.7          33.9        -17.4 to +6.7      26.7
1.1 GHz    0.60     40.9          34.9          25.4        -13.3 to +9.4      16.1
1.1 GHz    0.61     43.5          43.5          25.8        -12.9 to +7.9      16.2
=========  =======  ============  ============  ==========  =================  ==========

The settled tree copies each clock gate whose flops span more than 30 um
(``clock_gate_clone_span``) and bounds every register clock pin at 65 ps (``clock_sink_slew``),
in both grades. A leaf span of 25 um left the standard grade's placement at the same 61.7 ps.

First placements of the grade
-----------------------------

The grade's partition was built at the three densities with the new budgets and the settled
tree, and its top on the partition of density 0.60 (``top1100s``). Before any final repair, at
0.909 ns:

=========  ========  =================  ===========  ==============  ==================
Level      Density   After placement    After tree   Routed, before  After the final
                                                     final repair    repair (aim 90 ps)
=========  ========  =================  ===========  ==============  ==================
Partition  0.59      +53.3              +27.0        +66.7           +25.4
Partition  0.60      +49.8              +17.1        +63.3           +53.4
Partition  0.61      +65.8              +23.0        +65.6           +54.3
Top        0.60      +81.1              +34.3        +32.0           +102.3 (aim 110 ps)
=========  ========  =================  ===========  ==============  ==================

The partition's tree stage repairs setup and hold at both corners and its route stage repairs on
the global route's estimate, so the routed figure is the first on the final extraction and comes
before the final repair. The worst path there was above +60 ps in every partition, and the
top's +32.0 ps is an egress output. After the tree the partition of density 0.60 stood at
+17.1 ps, 2.9 ps short of +20 ps; the route stage's repair took it to +63.3 ps. After the final
repair the partition lost setup on its scan inputs (below) and ended at +25.4 to +54.3 ps, and FF
hold at +1.6 to +7.8 ps against the repair's 5 ps aim. The grade's partitions were 56.5 to 56.6% placed after detailed
placement, as the standard grade's.

Sign-off's ``slack`` and ``clocks`` checks alone were run on the grade's partition of density
0.60 and on ``top1100s`` (``signoff run signoff/NAME_1100.toml --only slack,clocks``): setup
+52.1 ps in the partition and +107.8 ps at the top, hold +3.3 and +6.5 ps, and both checks
passed, TT clock slew included.

``make spare-reach GRADE=1100`` passed in the partition and failed at the top: the top put
``u_reset.partition_rst_n[0]``, the reset flop of partition 0, at that partition's pin at
(72.5, 143.2) um, 49.1 um from the nearest spare of each kind and 65.8 um from a spare flop of
``clk``. The top's spare regions cover the north strip from x = 96 to 352 um only, and the
partition pins of ``rst_n`` of partitions 0 and 3 lie outside it (at x = 72.6 and 492.7 um). In
release 3.0, and in the standard grade's build with the new budgets, that flop stood at x = 171 um
inside the regions, so the standard grade passes. A group at each of those two pins is the fix
for the grade's top, with the RTL change of the second step.

Path classes under +60 ps
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/path_classes.py`` groups each stage's list of ends under +60 ps
(``reports/STAGE.under60.tsv``). In the partition of density 0.60:

======================================  =============  ===============================================
Class                                   Worst (stage)  Where the time goes
======================================  =============  ===============================================
``u_queue.mask`` to                     +49.8 (place)  13 gates, 573 ps of logic and 113 ps of wire over
``g_port[*].u_reader.entry``                           66 um, nine registers
``u_queue.after_head`` to               +50.9 (place)  10 gates and 3 buffers, 89 um
``u_queue.mask``
``g_port[*].u_reader.bank`` to a        +31.0 (tree)   11 gates, 515 ps of logic and 99 ps of wire over
bank's ``addr_in``                                     140 um, capture 23.6 ps early
``g_port[*].u_reader.entry`` to         +52.2 (tree)   16 gates, 631 ps of logic
``u_desc.tag``
``u_desc.tag`` to the descriptor        +56.9 (tree)   15 gates, 582 ps of logic, capture 28.8 ps early
store's ``raddr_in``
``scan_in`` to the first flop of each   +36.6 (tree),  650 ps of budget, 69 to 105 ps of hold buffers,
chain                                   +53.4 (final)  capture 33 to 44 ps early
``scan_en`` to the flops (layout        +17.1 (tree)   16 buffers of the enable's tree; mode ``func``
constraints only)                                      holds ``scan_en`` at 0, so sign-off does not
                                                       time these
======================================  =============  ===============================================

After routing no class of the partition is under +60 ps before the final repair. The final
repair takes the partition's scan inputs back under +60 ps: its hold buffers on those inputs
(min 0 in mode ``func``) cost setup, and at density 0.59 the worst path after the repair is
``scan_in`` into ``u_queue.mask`` at +25.4 ps.

At the top (``top1100s``) nothing was under +60 ps after placement. After the tree the ingress
bus into ``u_ingress`` (``in_sof`` into ``stage_error``, ``stage_last`` and ``closed``, and
``in_valid`` into ``in_ready``) stood at +34.3 to +57.9 ps, with its captures 56 to 58 ps before
the mean that the budget counts from and 84 to 196 ps of hold buffers from the 5 ps that the
top's hold repair keeps on ``in_*``. After routing only the egress outputs were under +60 ps:
``u_egress2/eg_data`` to ``eg_data`` at +32.0 ps, launched 445.5 ps after the top's mean (the
partition's pin 151.8 ps late, then its own tree and clock to output) through one 53 ps buffer.
The final repair took the top to +102.3 ps.

Flat timing at 0.909 ns
~~~~~~~~~~~~~~~~~~~~~~~

``make top-arrivals GRADE=1100`` times both levels' final netlists and the flow's own
parasitics flat (after both final repairs): setup +64.3 ps at SS at
``u_reg_core.access_wdata[26]``, hold +6.8 ps at FF at ``u_egress2/u_credit.return_q[5]``. The
worst setup path is the register port's crossing from ``mgmt_clk``, whose bound is one period of
``clk`` (909 ps); release 3.0's flat worst was the same crossing at +104.0 ps at 1.0 ns. The
arrivals of that run (``top1100s``) were 289.6 ps for the reset, 574.7 ps for the write bus,
435.0 ps for the port disables and 608.6 ps for the credit returns, each inside its new budget;
the credit returns by 11.4 ps only.

Fix for each class
~~~~~~~~~~~~~~~~~~

In the plan's order:

1. Budgets. The reset, credit-return and port-disable budgets above are done. The partition's
   scan inputs in mode ``func`` take the write bus's 650 ps, though no flop takes them in that
   mode, and their hold buffers cost the most setup after the final repair; a budget from the
   measured arrival of the neighbouring chain end is the next budget to set.
2. Placement and tree. The captures into the banks' ``addr_in`` and the descriptor store come
   24 to 29 ps early: the banks' leaves are to be balanced with the port band's. The readers'
   bank paths run 140 um, so the readers are to be kept nearer their banks.
3. RTL within the cycle figures. The oldest-entry search (mask into ``u_reader.entry``, 13 to 16
   gates) may take registered inputs, with the current cycle's busy, credit, disable and mask bit
   kept in the final term (*Design review*, row R41).
4. Cells. LVT flops and gates on the remaining paths, with SLVT at most 25% at every level.

What was not run
----------------

Sign-off ran only its ``slack`` and ``clocks`` checks on the grade's builds (above), so every
other figure of the grade is the flow's own; its storm power, IR drop and every own check of
``make signoff`` were not run at 0.909 ns. The standard grade at density 0.60 with the settled
tree is signed off by its own ``make signoff`` (``README.md``). Each setting was built at six placements, so the spread figures are few samples.
``CLOCK_LEAF_SINKS=32`` was started and stopped unfinished once the bound of 65 ps had cleared every
placement.

Later findings
--------------

The arrivals in this record were read against each copy's late clock arrival at SS and early one
at FF, not against the mean midway between them that the budgets count from, so the latest
arrivals read about 20 ps early. The second step measured them again, changed the budgets, kept
the reset flops inside the top's spare regions and closed both grades without an RTL change (run
record *Release 4.0*, and *Design review*, rows R45 to R48).
