Hoopoe-MRE integration
======================

Hoopoe-MRE is delivered as one hard block, ``hoopoe_mre``, that contains the
top logic and four copies of the egress partition ``mre_egress``. The unicast
switch core abuts its north edge and drives the ingress bus. The 64 MACs sit
across the die and connect to the egress ports and credit returns on the south
edge. The register port on the north edge connects to the management bus.
The behaviour at the pins is specified in *Hoopoe-MRE interface* and the
derivation of the sizes below in *Hoopoe-MRE specification*.

Clocking
--------

``clk`` (1.0 ns) enters at the centre of the north edge. ``mgmt_clk`` (5.0 ns)
enters beside the register port and is asynchronous to ``clk``. In scan
shift both clocks run at 10 ns.

The block holds all port registers at one clock latency. The ``in_``
registers at the top and the ``eg_`` and ``cr_`` registers in the partitions
are balanced to each other within 30 ps, and the block's insertion from its
``clk`` pin to any flop or memory is at most 590 ps. The switch core and the
MACs trade their buses with the block unretimed, so you must clock the switch
core's and the MACs' interface registers at the same latency as the block's
port registers. The block's Liberty views give that latency for each corner.
Place the block's ``clk`` pin earlier on the chip's tree by that amount.

The port budgets count from the mean clock arrival at the block's port
registers.

=======================  =========  ===================  ===========================
Port                     Direction  Clock                Delay outside the block
=======================  =========  ===================  ===========================
``in_*``                 in         ``clk``              400 ps
``in_ready``             out        ``clk``              400 ps
``eg_*``, ``eg_live``    out        ``clk``              500 ps
``cr_return``            in         ``clk``              500 ps
``reg_*``                both       ``mgmt_clk``         2.5 ns
=======================  =========  ===================  ===========================

The switch core abuts the block, so its 400 ps covers its flop and the
short abutted wire. The MACs sit across the die, so their 500 ps must cover
the chip's repeaters on the egress and credit buses.

Pin map
-------

North edge, from west to east:

#. ``mgmt_clk``, ``mgmt_rst_n`` and the register port (``reg_req``,
   ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``)
#. the ingress bus (``in_valid``, ``in_sof``, ``in_eof``, ``in_port``,
   ``in_words``, ``in_data``, ``in_ready``), centred on the die, with
   ``clk`` and ``rst_n`` at its centre
#. the scan ports (``scan_en``, ``scan_in``, ``scan_out``)

South edge, from west to east, ports 0 to 63 in MAC order. Each port's 71
pins stand together in one group, ordered from west to east as
``eg_valid``, ``eg_sof``, ``eg_eof``, ``eg_half``, ``eg_err``,
``eg_data[0]`` to ``eg_data[63]``, ``eg_live`` and ``cr_return``. The groups
repeat every 8.40 um inside a partition, and ports 16k to 16k+15 lie below
partition k.

The block's LEF gives the exact pin positions. The east and west edges carry
no pins.

Bump map
--------

Bumps stand on a 50 um grid over the whole block, VDD and VSS alternating in
both directions. With the outline of the first synthesis, 571.10 x 190.89 um,
the grid has 12 columns and 4 rows, centred on the die. The bump in column i
and row j stands at x = 10.552 + 50 i um and y = 20.445 + 50 j um from the
block's south-west corner, and it is VDD when i + j is even and VSS
otherwise. The south-west bump is therefore VDD. Each bump lands on a 16 um
square of M9. If the outline changes, the grid stays centred and keeps the
same rule, and the flow writes the bump map for the outline it builds.

======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Row     0      1      2      3      4      5      6      7      8      9      10     11
======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
3       VSS    VDD    VSS    VDD    VSS    VDD    VSS    VDD    VSS    VDD    VSS    VDD
2       VDD    VSS    VDD    VSS    VDD    VSS    VDD    VSS    VDD    VSS    VDD    VSS
1       VSS    VDD    VSS    VDD    VSS    VDD    VSS    VDD    VSS    VDD    VSS    VDD
0       VDD    VSS    VDD    VSS    VDD    VSS    VDD    VSS    VDD    VSS    VDD    VSS
======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

Power
-----

The block has one supply, VDD and VSS, at 0.7 V typical and 0.63 V at the
slow corner. M8 and M9 carry only power, and the bumps feed M9 directly. The
block's static drop from its bumps to its cells is at most 2.4% of the supply
at broadcast-storm power, which is 3% at 1.25 times that power. The chip must
hold the supply at the bumps, and its drop up to them is outside that
budget.

Storm power is estimated at 164 mW, or 235 mA, of which the memories take
76 mW. The logic share is an estimate from the planned cell counts. The
sign-off power figure of the storm run replaces it, and the storm IR report
of each level gives the measured drop.

Resets
------

``rst_n`` resets the core domain and ``mgmt_rst_n`` the management domain.
Both are active low and may be driven asynchronously, because each is
synchronized inside the block. Each must stay low for at least 16 cycles of
its clock, with both clocks running. They may be asserted and released in
any order, alone or together.

At power-up, assert both, run both clocks for at least 16 cycles of each and
release them. Then program the tables:

#. Write the alias entries and tree masks into the shadow copies.
#. Write ``COMMIT`` and wait until ``STATUS`` bit 0 reads 0.
#. Write the same alias entries and tree masks again, because the shadow now
   holds the tables that were active before the flip.

Until the first commit, the tree masks are zero and every frame is dropped.
The alias memories are not cleared by any reset.

A core reset alone cuts off all frames in the block and clears all credit
counters. ``eg_live`` of each port is 0 while its partition is in reset, and
the 16 ports of a partition switch together. When
``eg_live`` rises, the MAC must discard any partial frame it has received and
return one credit, by a ``cr_return`` pulse, for each free frame buffer it
holds. Pulses sent while ``eg_live`` is 0 are ignored, and a counter holds at
most 255 credits, so a MAC must not offer more than 255 frame buffers to one
port.
The tables must be programmed again after a core reset. A register access
that a core reset overlaps is acknowledged exactly once. It may have taken
effect before the reset, which then cleared it, so read the register if you
need its state.

A management reset alone leaves the traffic and the tables as they are. An
access that it cuts off is never acknowledged, so the management bus must
start over with a new access after it.

Scan
----

The block has nine scan chains. Chains 0 to 7 run on ``clk`` from
``scan_in[7:0]`` through the top logic and then through partitions 0 to 3, in
that order, to ``scan_out[7:0]``. Chain 8 runs on ``mgmt_clk`` from
``scan_in[8]`` to ``scan_out[8]`` through the management side of the register
port. ``scan_en`` at 1 selects shift, at 100 MHz on both clocks. Reset
synchronizer flops are not on any chain. The scan chain description delivered
with the netlist gives each chain's flops in order.

Hand-off views
--------------

The Makefile builds all views from a clean checkout. Each is given for the
top and for the partition.

==================  ===============================================================
View                Content
==================  ===============================================================
GDS                 the layout, the top with the four partitions merged in
LEF                 the abstract with pins, obstructions and supply pins
Liberty             timing at the slow and fast corners, one file a corner
Netlist             the routed Verilog netlist, with scan
SPEF                parasitics of the routed design at each corner
SDC                 constraints for modes ``func`` and ``shift``
Bump map            the bump positions and their nets
Grid scripts        the power grid of each level
Storm IR report     static drop of each level at storm power
==================  ===============================================================

Memory timing and power in all views rest on typical-only memory models, so
the timing figures near the memories are estimates.
