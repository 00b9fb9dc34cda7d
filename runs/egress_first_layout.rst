First layouts of the egress partition
=====================================

The first committed RTL of ``mre_egress`` was taken from synthesis to GDS and abstract views with
``make egress-views egress-final egress-ci egress-equiv``. Synthesis gave 27,888 cells (4,617
flops), 3,662 um2 of cells beside 5,720 um2 of macros, and met the clock by its own estimate with
0 ps to spare. The planned size is 25,000 cells, and the locked ceiling 50,000. The floorplan
script sized the die to 135.5 x 135.0 um for 54% utilization, counting the flops at their scan
size.

The first layout kept the plan's logic margins beside the outer banks. Its placement met setup
with 53 ps to spare on estimated wires, but a global route of the same placement read -16.6 ps
(TNS -79 ps) and 662 gcell edges over their adjusted capacity. The congestion map showed the
centre column, which holds the queue and the write path around the descriptor macro, as the most
crowded place on the die, while the 4.7 um margins beside the outer banks, whose backs carry no
pins, held almost nothing. The second layout puts the outer banks flush with the core and gives
the margins' width to the centre column (30.0 to 39.5 um).

=============================== ====================== ======================
Figure                          Margins (plan)         Wider centre column
=============================== ====================== ======================
Cells placed                    31,126                 30,942
Utilization placed              56.2%                  55.9%
WNS at placement                +53.3 ps               +53.2 ps
Global route of the placement   -16.6 ps, TNS -79 ps   +10.0 ps, TNS 0
Gcell edges over capacity       662 (674 tracks)       22 (22 tracks)
WNS final                       +59.7 ps               +56.1 ps
Worst hold final                +8.9 ps                +10.8 ps
Cells final                     32,762                 32,914
Router violations               0                      0
=============================== ====================== ======================

In the second layout the clock tree reaches the registers in 209 to 227 ps at SS and 124 to 141 ps
at FF, against 350 ps of insertion and 80 ps of skew allowed, and the 1,473 port registers sit
within 11 ps of their mean. SLVT cells are 0.1% of the final cells.

The worst paths at placement (``reports/place.paths.rpt``) run from the queue's head pointer
through the oldest-entry pick to the descriptor-read request, about 20 gates::

    u_queue.after_head[3] (SDFHx1)          QN   99.3
    BUFx6f (fanout 18), OR2x2, AND3x1             304.4
    AND2x2, OA211x2, 4 x AND2                      593.3
    NOR2x2 (fanout 19), INVx2, OA33x2              805.4
    INVx1, OR4x1, OR5x2, OA331x1                   962.3   u_desc.wanted_q[8]/D, slack -16.6

Three more faults were found on the way, on the RTL before it was committed.

Supply vias at the bank edges
-----------------------------

With the M5 straps at the plan's 2.16 um pitch, the floorplan failed on 110 messages like::

    [WARNING PDN-0110] No via inserted between M4 and M5 at (113.4480, 47.5200) - (113.4600, 47.6160) on VSS

An M5 strap stood over the last 12 nm of the bank's M4 supply stripes, too little for a via, so
the bank's VSS stripes had one strap fewer than planned. The floorplan now moves each macro by
two sites at a time until neither end of its supply stripes stops under a strap. The banks moved
by at most 108 nm, and the warnings are gone.

Hold at the input ports after extraction
----------------------------------------

The routed stage met hold with the constraints read before extraction, but the final timing read
-25 ps at ``pt_disable`` and ``scan_in`` registers. The port budgets count from a reference register
near the mean clock arrival, and that register, chosen on estimated wires, was 22 ps earlier than
the mean that the extracted tree gives. The final stage now extracts first, then reads the
constraints and repairs on extracted wires. The worst hold went from -17.6 ps to +8.7 ps.

Flop flavour
------------

Synthesis maps flops to RVT when it may, since leakage is cheaper there. The plan puts the flops and
the clock tree on LVT, so RVT and SLVT flops are barred in synthesis and layout, and the clock tree
is built from LVT buffers.

Sign-off
--------

``signoff run signoff/mre_egress.toml --early build/mre_egress/place.def`` passed lock, placement,
exceptions and constrained, and failed sdc only because the configuration has no
``[[timing.port]]`` entries yet. With the partition's budgets given there (eg and cr 0.54 ns;
wr, pt and rst_n 0.65 ns; scan 4.0 ns in shift and 0.65 ns in func; BUFx2_ASAP7_75t_R; 10 fF on
eg and 4 fF on the rest), a copy of the configuration in ``build/`` passed the early run, and on
the second layout the whole run's placement, grid, macros, structure, equiv, rtl, lvs,
electrical, slack, routing, drc, exceptions, clocks, constrained and sdc checks::

    figures: die_area_um2=18298 core_area_um2=18007 cell_area_um2=4446.8 wire_length_um=3.0125e+05
             period_ns=1 setup_slack_ns=0.071729 hold_slack_ns=0.010465
    SIGNOFF PARTIAL mre_egress-preview (not signed off): 15 passed

On the first layout size, corners, parasitics and crossings passed as well.

Not checked
-----------

Power and static IR drop need the testbench's storm run and were not run.
