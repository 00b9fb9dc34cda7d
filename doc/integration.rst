Hoopoe-MRE integration
======================

Hoopoe-MRE is delivered as one hard block, ``hoopoe_mre``, that contains the
top logic and four copies of the egress partition ``mre_egress``. The unicast
switch core abuts its north edge and drives the ingress bus. The 64 MACs sit
across the die and connect to the egress ports and credit returns on the south
edge. The register port on the north edge connects to the management bus.
The behaviour at the pins is specified in *Hoopoe-MRE interface* and the
derivation of the sizes below in *Hoopoe-MRE specification*.

The measured figures on this page come from the release 2.1 sign-off (``runs/release_2_1.rst``)
unless a section names another release, and are those of the ECO's top unless a row says
otherwise. The metal top of release 2.2 keeps them, since it keeps the ECO's cells, clock tree
and upper layers. Release 3.0 was built again from synthesis and signed off; its own figures,
and what changes for you, are in `Changes in release 3.0`_. Release 4.0 adds a faster grade and
builds both grades again; its figures are in `Changes in release 4.0`_. Release 4.1 corrects the
register port at power-up and builds both grades' tops again (`Changes in release 4.1`_).

Changes in release 4.1
----------------------

Release 4.1 corrects the register port at power-up. In release 4.0 a power-up with both resets
at their minimum lengths could perform a register access that no host raised, from the state in
which the management side's flops came up. A write of all ones to ``PORT_DISABLE_LO`` then left
ports 0 to 31 without frames, and a ``COMMIT`` flipped the tables. The core side now also
synchronizes ``mgmt_rst_n`` on ``clk`` and takes no request while it is low (*Hoopoe-MRE
interface*, section Resets).

Ports, pins, pin order, outlines, power grids, the bump map and every cycle figure are release
4.0's. Each grade's partition is release 4.0's, and each grade's top was built again from
synthesis, so the top's netlist, DEF, SPEF, GDS and Liberty are new.

=======================================  ==========================  ==========================
Item                                     Standard grade              Faster grade
=======================================  ==========================  ==========================
Port registers' mean ``clk`` arrival     453 ps at SS, 259 ps at FF  440 ps at SS, 261 ps at FF
after the block's ``clk`` pin            (408 and 242 in 4.0)        (430 and 252 in 4.0)
Storm power, partition / block           25.47 / 117.46 mW           27.87 / 128.57 mW
Storm IR, top / partition (VDD)          0.81% / 0.20%               0.89% / 0.22%
Setup at SS: partition, top, flat        +61.5, +112.8, +105.7 ps    +65.4, +72.1, +74.2 ps
Hold at FF: partition, top, flat         +5.4, +7.6, +7.6 ps         +1.6, +7.2, +7.8 ps
Scan chains 0 to 7 / 8                   2,608 to 2,609 / 90 flops   2,608 to 2,609 / 92 flops
=======================================  ==========================  ==========================

The figures are those of the release 4.1 sign-off (run record *Release 4.1*).

What changes for you:

* Hold both resets low together at power-up, with both clocks running, for at least 16 cycles
  of each clock (`Resets`_). The core side's wait relies on ``mgmt_rst_n`` being low before
  ``rst_n`` rises.
* Clock each grade's switch core and MAC interface registers at the new mean arrival of the
  block's port registers (table above), 45 ps later at SS than in release 4.0 in the standard
  grade and 10 ps later in the faster one, and place the block's ``clk`` pin earlier on the
  chip's tree by that latency (`Clocking`_).
* Take each grade's top views from the release 4.1 hand-off folders. The partitions' views are
  unchanged.
* Software needs no change. ``PORT_DISABLE_LO``, ``PORT_DISABLE_HI`` and ``STATUS`` read 0 after
  a power-up, as the register map gives.

Changes in release 4.0
----------------------

Release 4.0 delivers the block in two speed grades, built from one RTL, which is release 3.0's
(*Hoopoe-MRE specification*, section Faster speed grade). Ports, pins, pin order, outlines, power
grids and the bump map are release 3.0's, and so is every cycle figure of *Hoopoe-MRE interface*,
so both grades take the same slot in the chip and are one product to software.

=======================================  ==========================  ==========================
Item                                     Standard grade              Faster grade
=======================================  ==========================  ==========================
Levels                                   ``mre_egress``,             ``mre_egress_1100``,
                                         ``hoopoe_mre``              ``hoopoe_mre_1100``
``clk`` in mode ``func``                 1.0 ns                      0.909 ns (1.1 GHz)
``mgmt_clk``, shift clocks               5.0 ns, 10 ns               5.0 ns, 10 ns
Block's port budgets (``in_``, ``eg_``,  400, 500, 500 ps,           the same
``cr_``, ``reg_``)                       2.5 ns
Port registers' mean ``clk`` arrival     408 ps at SS, 242 ps at FF  430 ps at SS, 252 ps at FF
after the block's ``clk`` pin
Storm power, partition / block           25.47 / 117.53 mW           27.87 / 128.73 mW
Storm IR, top / partition (VDD)          0.81% / 0.21%               0.89% / 0.24%
Setup at SS: partition, top, flat        +61.5, +124.3, +105.7 ps    +65.4, +54.1, +65.7 ps
Hold at FF: partition, top, flat         +5.4, +8.2, +7.6 ps         +1.6, +8.6, +9.2 ps
Hand-off folder                          ``build/handoff/``          ``build/handoff_1100/``
=======================================  ==========================  ==========================

The figures are those of the release 4.0 sign-off (run record *Release 4.0*), the flat ones from
the project's flat timing of both levels on the sign-off parasitics.

What changes for you:

* Choose the grade's views from its own hand-off folder. The two grades' netlists, DEF, SPEF,
  GDS and Liberty differ, and so do their SDC files, which carry the grade's period. The LEFs
  hold the same pins and outline.
* Clock each grade's switch core and MAC interface registers at that grade's mean arrival of
  the block's port registers (table above), and place the block's ``clk`` pin earlier on the
  chip's tree by that latency (`Clocking`_).
* The hand-off folders now also hold each level's grid script with the settings it reads, the
  top's bump map and each level's storm IR report (`Hand-off views`_).
* Both grades' netlists hold the same clock-gate copies as the standard grade's build after
  release 3.0: each clock gate whose flops span more than 30 um is copied, and its flops are
  shared between the copies (111 gates a partition).
* The partition's own input budgets now follow the arrivals that flat timing of both grades'
  tops measures, and two of them differ by grade (*Hoopoe-MRE specification*, section Port
  budgets). They matter only if you time a partition alone. The top's budgets at the block's
  pins are unchanged.

Changes in release 3.0
----------------------

Release 3.0 is a full set of new masks. Its function is release 2.2's, register for register:
the counter clear of release 1.1 and ``STATUS`` bit 3 (``DROP_SEEN``) of release 2.2 are now
written in the RTL of the top's register core, and the top is synthesized, placed and routed
from that RTL like the partition. Ports, pins, pin order, outlines, power grids and the bump map
are release 2.1's:

* ``DROP_COUNT`` and ``ERROR_COUNT`` clear on a write, and ``STATUS`` bit 3 equals
  ``DROP_COUNT != 0`` at every core cycle, exactly as in release 2.2 (*Hoopoe-MRE interface*,
  section Register map). Software written for release 2.2 needs no change.
* Every mask of both levels is new, and so are the netlists, DEF, SPEF, GDS and Liberty of
  both levels. No mask is shared with release 2.1 or 2.2, so the hand-off holds no mask list.
* Both levels hold spare groups as in release 2.1, each instance named ``spare_GG_CELL``, with
  the same 15 cells a group. None of them carries function: the 12 spares that the metal-only
  change of release 2.2 used are ordinary spares again, every gate input and each spare flop's
  D is tied low, and the spare flops feed only the scan chains of their clocks. Keep them for
  a later change in the metal layers alone.
* Each partition holds 26 spare groups (390 cells, 52 spare flops on ``clk``) and the top 27
  (405 cells, 43 spare flops on ``clk`` and 11 on ``mgmt_clk``), 1,965 spare cells in the
  block. The partition's 8 scan chains hold 577 to 578 flops each, and the block's 8 ``clk``
  chains through the top and the four partitions 2,607 to 2,608 flops, with the 96 flops of the
  ``mgmt_clk`` chain.
* Storm power is 25.01 mW a partition and 115.61 mW for the block. Setup at SS is +85.4 ps in
  the partition and +131.3 ps at the top (+104.0 ps flat), and hold at FF +7.2 ps, +6.9 ps and
  +6.9 ps (run record *Release 3.0*).
* The top's views are taken from the main flow's top, ``build/hoopoe_mre/``, and the
  partition's from ``build/mre_egress/`` (`Hand-off views`_).

Changes in release 2.2
----------------------

Release 2.2 is release 2.1 with one change of function made in the metal layers alone, on
spare cells of the top. The partitions, ports, pins, pin order, outline, cell placement,
power grid and bump map are unchanged, and so is every layer below M2 and above M4:

* ``STATUS`` bit 3 (``DROP_SEEN``) reads 1 once a frame has been dropped since the last clear
  of ``DROP_COUNT`` or core reset, so at every core cycle it equals ``DROP_COUNT != 0``. A write
  to ``DROP_COUNT`` clears it, a clear and a drop in one cycle leave it at 1, the core reset
  clears it and the management reset does not (*Hoopoe-MRE interface*, section Register map).
  Software that masked ``STATUS`` to bits 2 to 0 is not affected.
* The change uses 12 spares of the top, which now carry function and must be kept as they
  are: ``spare_15_flop0`` holds ``drop_seen``, and ``spare_13_nor0``, ``spare_13_nand0``,
  ``spare_14_nor0``, ``spare_14_ao22``, ``spare_15_or``, ``spare_15_and``, ``spare_15_nor0``,
  ``spare_19_and``, ``spare_19_nor0``, ``spare_19_nand0`` and ``spare_19_nor1`` form its set,
  clear and read. ``spare_15_flop0`` stays on its scan chain. 1,953 spares stay unused.
* The masks to remake against release 2.1 are M2, M3, M4, V1, V2 and V3. Every base layer
  and M1, M5 to M9 and V4 to V8 are release 2.1's.
* The top's netlist, DEF, SPEF, GDS and Liberty are new. Its LEF holds the same pins, shapes
  and obstructions as release 2.1's, and only the order of the pins in the file differs, since
  the metal stage reads its database back from DEF.
* The top's views are taken from the metal top's build folder, and its hand-off folder holds
  ``hoopoe_mre.masks.txt``, the layer-by-layer comparison with release 2.1's GDS.

Changes in release 2.1
----------------------

Release 2.1 is release 2.0 with spare cells in the base layers of both levels. Function, RTL,
ports, pins, pin order, outlines, power grids and bump map are unchanged:

* The netlists, DEF, SPEF, GDS and Liberty of both levels are new. The partition's LEF keeps
  its pins and outline.
* Each netlist holds spare groups, every instance named ``spare_GG_CELL``: 26 groups in each
  partition and 27 at the top, 15 cells a group (two ``INVx2``, two ``NAND2x1``, two
  ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``XOR2x1``, ``AO22x1``, ``BUFx4`` LVT, ``HB4xp67``, two
  ``SDFHx1`` and a ``TIELOx1``), 1,965 cells in the block. They carry no function: every gate
  input and each spare flop's D is tied low by its group's tie cell, the gate outputs are open,
  and the spare flops feed only the scan chains. Keep them: a tool that sweeps unloaded cells
  must spare ``spare_*``, and a later change in the metal layers alone will use them
  (*Hoopoe-MRE specification*, section Spare cells).
* The 262 spare flops are on the free clock tree of their clock and on the scan chain of that
  clock, so the chains are longer: 2,607 or 2,608 flops on chains 0 to 7 (release 2.0: 2,575 to
  2,580) and 94 on chain 8 (85). A full load takes 2,608 shift cycles. The spare flops reset to
  no known value and take 0 on D in mode ``func``.
* Storm power rises from 114.9 to 115.6 mW for the block, from 24.83 to 24.98 mW a partition,
  almost all in the spare flops' clock pins (`Power`_). The goals of 26.2 and 120.0 mW hold.
* Worst setup slack at SS is +46.3 ps in the partition, +63.2 ps at the ECO's top and +46.3 ps
  flat. Worst hold slack at FF is +7.5 ps in the partition, +4.9 ps at the ECO's top and +2.3 ps
  flat.
* The mean clock arrival of the top's port registers moves to the figures in `Clocking`_.
* The counter-clear ECO is made again on the new top, with the same logic. It leaves every
  spare in place and marked as it found it.

Changes in release 2.0
----------------------

Release 2.0 is release 1.2 with clock gates in the RTL of both levels. Function, ports, pins,
pin order, outlines, power grids and bump map are unchanged:

* The netlists, DEF, SPEF, GDS and Liberty of both levels are new, at every corner and in both
  modes. The partition's LEF keeps its pins and outline.
* Each netlist holds integrated clock gates (``ICGx8DC_ASAP7_75t_L``): 66 in each partition and
  10 at the top. Their test enable (SE) is ``scan_en`` at both levels, so in mode ``shift``
  every gated clock runs and the scan chains shift through every flop. Hold ``scan_en`` at 0 in
  mode ``func``, as before. The gates are on no scan chain. A tool that reads the netlists must
  take the gate's state function from its Liberty (a latch open while CLK is low on ENA or SE,
  GCLK = CLK and the latch); a cell reader that leaves it out sees the gated flops unclocked.
* Storm power falls from 27.5 to 24.8 mW a partition and from 126.8 to 114.9 mW for the block
  (`Power`_). The static IR drop at storm power is 0.79% at the top and 0.29% in a
  partition, and the two levels together reach 1.355% at 1.25 times storm power (`IR drop`_).
* The mean clock arrival of the top's port registers is 395 ps at SS and 231 ps at FF, by the
  sign-off clocks check of the ECO's top (`Clocking`_). Clock the switch core's and the MACs'
  interface registers at these figures.
* Worst setup slack at SS is +83.3 ps in the partition, +111.9 ps at the top and +82.3 ps
  flat. Worst hold slack at FF is +7.1 ps in the partition, +4.7 ps at the top and
  +4.7 ps flat.
* Each frame FIFO entry of the top is a register of its own, so its flops are named
  ``u_frame_fifo.g_entry[e].word`` in place of ``u_frame_fifo.entry[e]``.
* The counter-clear ECO of release 1.1 is made again on the new top, with the same logic.

Changes in release 1.2
----------------------

Release 1.2 is release 1.1 with its storm power recovered in layout. RTL, function, ports,
pins, pin order, outlines, power grids and bump map are unchanged:

* Storm power falls from 28.4 to 27.5 mW a partition and from 130.7 to 126.8 mW for the block
  (`Power`_). The static IR drop at storm power falls to 0.88% at the top and 0.17% in a
  partition (`IR drop`_).
* The Liberty of both levels changes, at every corner and in both modes, since flops, clock
  tree and repair changed. The partition's LEF is byte for byte release 1.1's, and so are the
  top's ports, pins and outline. The netlists, DEF, SPEF and GDS of both levels are new.
* The mean clock arrival of the port registers moves from 387 to 372 ps at SS and from 237 to
  232 ps at FF (`Clocking`_). Clock the switch core's and the MACs' interface registers at the
  new figures. The port registers stay within 24 ps of their mean, inside the 30 ps of the
  specification.
* Worst setup slack at SS is +70.0 ps in the partition, +79.5 ps at the top and +92.8 ps flat.
  Worst hold slack at FF is +8.2 ps in the partition and +5.9 ps at the top and flat.
* The counter-clear ECO of release 1.1 is made again on the new top, with the same logic.
* The hand-off adds the SDC of each mode at each corner, written with that corner alone
  (`Constraints`_). The joint SDC of each mode stays.

Changes in release 1.1
----------------------

Release 1.1 is release 1.0 with one ECO of the top, the counter clear. Nothing else
changes for you:

* ``DROP_COUNT`` (0x0008) and ``ERROR_COUNT`` (0x0009) are now cleared by a write of any
  data, also while a flip is pending, and the write is acknowledged with ``reg_rdata`` 0.
  In release 1.0 such a write was ignored. *Hoopoe-MRE interface*, section Register map,
  gives the outcome when a clear meets a counted event and after each reset. Firmware that
  restarts the statistics now writes the counter instead of resetting the core.
* The top's netlist, DEF, SPEF, GDS, LEF and Liberty are those of the ECO's top. Ports,
  pins, pin order, outline, clock tree and the place of every cell that stays are as in
  release 1.0, and so is the bump map. The top's views
  differ only where the ECO changed the counters' logic, which no port reads directly.
* The partition ``mre_egress`` and all its views are release 1.0's, byte for byte.
* The hand-off now also holds each level's SDC of both modes as plain commands, and
  Liberty of mode ``shift`` at SS, TT and FF (see `Hand-off views`_).
* The top's worst setup slack is +51.8 ps at SS (release 1.0: +95.0 ps), on a path inside
  the new counter logic, and its worst hold slack +5.9 ps at FF (+6.4 ps). The top holds
  17,539 placed cells (17,399).

Clocking
--------

``clk`` (1.0 ns, or 0.909 ns in the faster grade) enters at the centre of the north edge. ``mgmt_clk`` (5.0 ns)
enters beside the register port and is asynchronous to ``clk``. In scan
shift both clocks run at 10 ns.

The block holds all port registers at one clock latency. The ``in_``
registers at the top and the ``eg_`` and ``cr_`` registers in the partitions
are balanced to within 30 ps of their mean arrival, and the insertion from the
block's ``clk`` pin to any flop or memory is at most 590 ps. The switch core
and the MACs trade their buses with the block unretimed, so you must clock
their interface registers at the mean arrival of the block's port registers.
Place the block's ``clk`` pin earlier on the chip's tree by that latency,
429 ps at SS and 251 ps at FF in release 2.1 (the sign-off clocks check of the ECO's top, over
its 289 port registers; release 2.0: 395 and 231 ps; the partitions' port registers lie within
15 ps of their own mean).

In release 4.1 the sign-off clocks check of each grade's top gives 453 ps at SS and 259 ps at FF
in the standard grade and 440 and 261 ps in the faster one, with the port registers within
6.2 and 3.8 ps of their mean at the top. The project's flat clock check gives an insertion of
460 and 447 ps at SS, a skew of 36 and 54 ps, and 241 and 243 ps of insertion with 24 and 30 ps
of skew inside a partition (release 4.0: 408 and 242 ps, 430 and 252 ps). The table below is
from release 1.2.

The table gives the arrival of ``clk`` after the block's ``clk`` pin, midway
between early and late arrival. It comes from the project's flat timing of both
levels on the sign-off parasitics, in the release 1.2 sign-off, and was not made again for
release 2.0 or 2.1. In release 2.1 the project's flat clock check of the ECO's top gives an
insertion of 442 ps at SS and 262 ps at FF, a skew of 63 and 35 ps, and 242 ps of insertion and
31 ps of skew inside a partition at SS, and the partition clock pins lie 8.4 ps apart at SS and
8.2 ps at FF (release 2.0: 410 and 252 ps, 45 and 35 ps, 6.8 and 11.4 ps). A partition's
clock pin is read at the first buffer behind it. The port registers are those
that take a block input or drive a block output of ``clk``'s ports (``in_``,
``eg_`` and ``cr_``).

=============================================  ============  ============
Point                                          SS (ps)       FF (ps)
=============================================  ============  ============
Partition clock pins, ``u_egress0`` to 3       151 to 169    91 to 108
Partition flops and memories, after its pin    192 to 230    116 to 148
Top's own flops and memories                   383 to 391    223 to 235
Port registers, mean                           372           232
Port registers, around their mean              -24 to +17    -24 to +16
Every flop and memory on ``clk``               343 to 399    206 to 256
Flops on ``mgmt_clk``, after its pin           111 to 114    66 to 69
=============================================  ============  ============

In release 1.2 the skew was 56 ps across the block at SS and 50 ps at FF, against 100 ps,
and 37 ps inside a partition, against 80 ps, and the four partition clock pins
differed by 18.0 ps at SS and 17.5 ps at FF.

Power
-----

The block has one supply, VDD and VSS, at 0.7 V typical and 0.63 V at the
slow corner. M8 and M9 carry only power, and the bumps feed M9 directly. The
chip must hold the supply at the bumps, and its drop up to them is outside the
block's budget.

Storm power is measured by the sign-off power check of each level at TT, over
the steady state of the ``storm`` run, in the release 2.1 sign-off. The
memories count at the specification's figure for each macro, so the figures
are estimates. Release 2.0's figures are in brackets.

==================  ===================  ==========  ===============
Level               Storm power          Memories    Logic and clock
==================  ===================  ==========  ===============
Partition, each     24.98 mW (24.83)     16.97 mW    8.01 mW (7.87)
Top's own           15.68 mW (15.52)     9.21 mW     6.47 mW (6.32)
Block               115.60 mW (114.86)   77.1 mW     38.5 mW (37.8)
==================  ===================  ==========  ===============

The spare cells draw 0.063 mW in each partition and 0.057 mW at the top, 0.31 mW for the
block, almost all in the spare flops' clock pins. The block draws 165 mA at 0.7 V in the storm. The clock gates hold the clocks
of 2,887 flops a partition and 927 at the top in the cycles in which they keep
their values. The top's figures are those of the ECO's top, which draws the
same as the top without it to 0.01 mW.

IR drop
-------

The static drop may reach 3% per rail at 1.25 times storm power. The drops of
the two levels add, so the specification shares the limit between them at
storm power itself. Each level's sign-off measures its own share with ideal
supply points, the top from its bumps' feed points to the partition pins and
the partition from its M7 pins to its cells. The figures are from the
release 2.1 sign-off, the top's from the ECO's top (release 2.0's in brackets).

======================================  ================  =========================  =========================
Path                                    Share             VDD                        VSS
======================================  ================  =========================  =========================
Top, bumps to partition M7 pins         1.4% (9.8 mV)     0.799% (5.59 mV; 0.794%)   0.761% (5.32 mV; 0.756%)
Partition, M7 pins to cells             1.0% (7.0 mV)     0.198% (1.39 mV; 0.290%)   0.193% (1.35 mV; 0.273%)
Both levels at storm power              2.4% (16.8 mV)    0.997% (6.98 mV; 1.084%)   0.954% (6.67 mV; 1.029%)
Both levels at 1.25 times storm power   3.0% (21.0 mV)    1.246% (1.355%)            1.192% (1.286%)
======================================  ================  =========================  =========================

The top's worst drop on both rails is at the supply point of ``u_egress2``,
because the top's analysis takes each partition as one load along its middle
row. The sum adds each level's worst point, wherever it lies. The storm IR
report of each level gives the worst pins, the drop at every memory and
partition, the supply points used and a histogram of the drop. Those of this
run are kept in ``runs/excerpts/ir_hoopoe_mre.txt`` and
``runs/excerpts/ir_mre_egress.txt``, with pictures of the drop over each die in
``runs/pictures/ir_hoopoe_mre.png`` and ``runs/pictures/ir_mre_egress.png``.
``make signoff`` writes them for its own build into ``build/ir/``, and
``make ir-report`` writes them again from the last sign-off results.

Resets
------

``rst_n`` resets the core domain and ``mgmt_rst_n`` the management domain.
Both are active low and may be driven asynchronously, because each is
synchronized inside the block. Each must stay low for at least 16 cycles of
its clock, with both clocks running. They may be asserted and released in
any order, alone or together. After ``rst_n`` rises, ``eg_live`` rises within
10 cycles and ``in_ready`` within 16 cycles.

At power-up, hold both low together, with both clocks running, for at least
16 cycles of each clock, and then release them in any order. Then program the
tables:

#. Write the alias entries and tree masks into the shadow copies.
#. Write ``COMMIT`` and wait until ``STATUS`` bit 0 reads 0.
#. Write the same alias entries and tree masks again, because the shadow now
   holds the tables that were active before the flip.

Until the first commit, the tree masks are zero and every frame is dropped.
The alias memories are not cleared by any reset.

A core reset alone cuts off all frames in the block and clears all credit
counters. ``eg_live`` of each port is 0 while its partition is in reset, and
the 16 ports of a partition switch together. When ``eg_live`` rises, the MAC
must discard any partial frame it has received and return one credit for
each free frame buffer it holds. ``cr_return`` returns one credit for each
cycle in which it is 1. Returns while ``eg_live`` is 0 are ignored, and a
counter holds at most 255 credits, so a MAC must not offer more than 255
frame buffers to one port. The tables must be programmed again after a core
reset. A register access that a core reset overlaps is acknowledged exactly
once. It may have taken effect before the reset, which then cleared it, so
read the register if you need its state.

A management reset alone leaves the traffic, the tables and a pending flip as
they are. An access that it cuts off is performed completely or not at all.
Its ``reg_ack`` may still come at edges 1 to 3 of the reset, and then the
access was performed. From edge 4 none comes, so read ``STATUS`` or the
register concerned and start a new access. You may raise ``reg_req`` in the first cycle after
``mgmt_rst_n`` rises.

Scan
----

The block has nine scan chains. ``scan_en`` at 1 selects shift, at 100 MHz on
both clocks. Chains 0 to 7 run on ``clk`` from ``scan_in[7:0]`` through the
top logic and then through partitions 0 to 3, in that order, to
``scan_out[7:0]``. Chain 8 runs on ``mgmt_clk`` from ``scan_in[8]`` to
``scan_out[8]`` through the management side of the register port. Reset
synchronizer flops are not on any chain. The scan chain description delivered
with the netlist gives each chain's flops in order.

The lengths are those that the project's scan shift simulation drove through the routed
netlists of release 4.1. They differ between the grades, because each grade's top orders its own
flops. Each chain holds spare flops (*Hoopoe-MRE specification*, section Spare cells), 262 in
the block. The top sizes its share of each core chain so that the whole chains differ by one
flop at most. An inverting chain delivers at ``scan_out`` the complement of the bit shifted in.

=====  ============  ===============  ===============  ===============  ==================
Chain  Clock         Partition flops  Standard grade   Faster grade     Inverting
=====  ============  ===============  ===============  ===============  ==================
0      ``clk``       4 x 577          2,609            2,609            both grades
1      ``clk``       4 x 578          2,609            2,609            both grades
2      ``clk``       4 x 577          2,609            2,608            standard grade
3      ``clk``       4 x 578          2,609            2,608            standard grade
4      ``clk``       4 x 578          2,608            2,608            no
5      ``clk``       4 x 577          2,608            2,608            no
6      ``clk``       4 x 578          2,608            2,608            no
7      ``clk``       4 x 578          2,608            2,608            no
8      ``mgmt_clk``                   90               92               no
=====  ============  ===============  ===============  ===============  ==================

The top's share of a core chain is its length less the partition flops. A full load takes
2,609 shift cycles, 26.1 us at 100 MHz.

Known limitations
-----------------

The figures are from the release 1.0 sign-off (clean checkout of
``bee1e02``). The layouts of release 1.2 were not counted again for this table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Limitation
     - Figure
   * - DRC runs on sampled windows
     - The sign-off deck ran on 40 of the partition's 196 windows and on 228
       of the top's 1,140, about 20% of each die. The top's GDS holds the
       partitions, so its windows sample them as well. Only rule M4.S.2 has
       been scanned over a whole partition GDS (run record *M4 spacing at the
       banks' supply pins*).
   * - Markers of stock rules are not judged
     - 34,681 markers in 11 rules in the partition and 251,905 in 17 rules at
       the top, in rules that stock ASAP7 blocks break too.
   * - Memories are black boxes in DRC and LVS
     - They are taken as their LEF pins at both levels.
   * - LVS traces metal only
     - ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the
       cells' pins and no device was extracted.
   * - Memory timing is typical only
     - Every path through a memory is an estimate, with 10% derate on the
       memories' own delays instead of 5%. The top's worst setup path
       (+95.0 ps at SS) starts at an alias table memory.
   * - Memory power is the specification's figure
     - The memories take 17.0 of the 28.4 mW of a partition and 9.2 of the
       17.2 mW of the top's own power, so storm power and IR drop are
       estimates.

Hand-off views
--------------

``make handoff`` gathers the views of each level of each grade into a folder of its own,
``build/handoff/hoopoe_mre/`` and ``build/handoff/mre_egress/`` for the standard grade and
``build/handoff_1100/hoopoe_mre/`` and ``build/handoff_1100/mre_egress/`` for the faster one
(``make handoff-grade GRADE=1100`` hands over one grade). The files keep the module names in
both grades. It builds
what is missing or out of date, from synthesis on if need be, and copies
nothing that is current. Every view is then read back by a tool that uses it
(see Read-back below), and the target fails if a read fails. Last, each folder
gets ``MANIFEST.txt``, which names the commit of the checkout and whether its
tree was clean, and gives each file's size, SHA-256 and the make target that
wrote it.

From release 3.0 the top is taken from ``build/hoopoe_mre/``, the top as the main flow routes
it, and the partition from ``build/mre_egress/``; the faster grade's from
``build/hoopoe_mre_1100/`` and ``build/mre_egress_1100/``. ``HANDOFF_TOP_BUILD`` names another build
folder of the top. Give such a run ``HANDOFF`` and ``HANDOFF_CHECKS`` folders of its own.
In the table ``build/NAME/`` stands for the level's build folder.

.. list-table::
   :header-rows: 1
   :widths: 14 26 36 24

   * - View
     - File in ``build/handoff/NAME/``
     - Built as
     - Target (partition, top)
   * - GDS
     - ``NAME.gds``
     - ``build/NAME/final.gds``, the routed layout with the cells merged in,
       and at the top the four partitions
     - ``egress-final``, ``top-final``
   * - LEF
     - ``NAME.lef``
     - ``build/NAME/views/NAME.lef``
     - ``egress-views``, ``top-views``
   * - Liberty, mode ``func``
     - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - ``build/NAME/views/``, one corner a session
     - ``egress-views``, ``top-views``
   * - Liberty, mode ``shift``
     - ``NAME_shift_SS.lib``, ``NAME_shift_TT.lib``, ``NAME_shift_FF.lib``
     - ``build/NAME/views_shift/``, one corner a session
     - ``egress-shift-views``, ``top-shift-views``
   * - Netlist
     - ``NAME.v``
     - ``build/NAME/final.v``, the routed netlist with scan, fill and taps
     - ``egress-final``, ``top-final``
   * - SPEF
     - ``NAME.spef``
     - ``build/NAME/final.spef``, one extraction of the routed layout, since
       the kit's extraction rules have a single corner
     - ``egress-final``, ``top-final``
   * - SDC
     - ``NAME.func.sdc``, ``NAME.shift.sdc``, and ``NAME.MODE.CORNER.sdc``
       for SS, TT and FF
     - ``build/NAME/sdc/``, the constraints of ``constraints/`` as the timer
       reads them on the final netlist, written back as plain SDC
     - ``handoff-sdc``
   * - Grid script
     - ``mre_egress.pdn.tcl`` and ``mre_egress.settings.tcl``, ``hoopoe_mre.grid.tcl`` and
       ``hoopoe_mre.settings.tcl``
     - ``flow/egress/pdn.tcl``, ``flow/top/grid.tcl`` and the settings that they read
     - committed
   * - Bump map
     - ``hoopoe_mre.bumps.csv``
     - ``flow/top/bumps.csv``
     - committed (``make top-bumps`` checks it)
   * - Storm IR report
     - ``NAME.ir.rpt``
     - ``build/ir/NAME/ir.rpt``, or ``build/ir_1100/NAME_1100/ir.rpt``
     - ``ir-report``, in ``make signoff``

The bump map, the grid scripts and the storm IR reports are described under
Bump map, Power grid and Power above.

Abstracts
~~~~~~~~~

The partition's abstract has its signal pins on M4 and M5 at its edges and its
supply pins on its M7 straps, and blocks M1 to M7 over the die. The top's
abstract has its 4,919 signal pins on M5 on the north and south edges, in the
order of the pin map, and blocks M1 to M9 over the die. Its supply pins are the
bump pads, 22 of each rail, each a 16 um square of M9 at a position of
``flow/top/bumps.csv``. The M9 straps of both rails cross every pad, so the
abstract gives the pads alone as supply pins, and the blockage covers the
straps. The bump at each pad must connect only to the straps of its own rail,
as the bump map's feed points do. ``flow/top/views.tcl`` stops if a pad lies
off the die or covers no M9 strap of its rail.

Timing models
~~~~~~~~~~~~~

Each Liberty file holds one corner of one mode. It is written from the routed
database and its parasitics, with the clock tree propagated, under the mode's
constraints without their ``set_driving_cell`` lines. With several corners
loaded the fast model would take the slow clock-to-output delays, and the
driving cell would be counted into every arc. The top's models read the
partitions through the partition's Liberty of the same corner and mode. Each
model gives the insertion from the clock pin to the registers as its clock tree
path.

``scan_en`` is held at 0 in mode ``func`` and at 1 in mode ``shift``, so it has
no arcs in either model. Note that the two modes give models with the same arcs.
A model carries no port budgets, and the kit's scan flops check their D and SI
inputs whatever the value of their scan enable, so no arc is switched off by
either value. On the release 1.0 databases the shift models differ from the
functional ones by at most 0.01 ps in any value, apart from the library name.
Use them with ``NAME.shift.sdc`` when you time the scan chains through the
block.

The models leave out the exceptions of the constraint files that name an end
point (``-to``), which at the top are the bounds on the crossings between
``clk`` and ``mgmt_clk``. The one arc across these clocks, from ``rst_n`` to the
management side, may therefore come out tighter in the model than in the file.

Constraints
~~~~~~~~~~~

The hand-off SDC files are self-contained. They hold SDC commands with numbers
and object names only, and you need no tool of the project to read them.
``scripts/handoff_sdc.tcl`` reads the final netlist and SPEF, reads the
level's file of ``constraints/`` on the routed clock tree, and writes the
constraints back as the timer holds them. It writes ``NAME.MODE.sdc`` with the
SS, TT and FF Liberty together, and ``NAME.MODE.CORNER.sdc`` with one corner's
Liberty alone.

The files in ``constraints/`` count the port budgets from the mean clock
arrival at the level's registers, which a Tcl procedure of the sign-off
command finds on the routed tree. In the hand-off file each budget is a plain
``set_input_delay`` or ``set_output_delay`` with the same value, given against
the clock arrival at one register (``-reference_pin``). That register is the
one that lies nearest the mean at the corners loaded. Read the file after the
netlist and the SPEF, with the clock tree propagated, as the file itself sets
it.

The sign-off reads ``constraints/`` one corner at a time, and takes the
register nearest the mean of that corner. Use ``NAME.MODE.CORNER.sdc`` when
you time one corner at a time, and ``NAME.MODE.sdc`` when you load all three.
Each times exactly as the project's file does in the same session. The joint
file read at one corner alone can differ by a few picoseconds, since a
different reference register shares a different part of the clock tree with
the port's register: 5.1 ps at the partition's outputs at TT on the release
1.2 databases, which is why release 1.2 adds the files of each corner.

The writer names the slow corner's library in every ``set_driving_cell``, and
``scripts/handoff_sdc.tcl`` removes that name, so that a session of any corner
finds ``BUFx2_ASAP7_75t_R`` in its own library.

Read-back
~~~~~~~~~

Each level's views are read back in sessions of their own. The logs and
reports go to ``build/handoff_checks/NAME/``.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Read
     - Session
     - Fails when
   * - LEF and Liberty
     - ``scripts/read_views.tcl`` reads the technology LEF and the abstract,
       the three corners' Liberty of one mode after the kit's cells and
       memories, a wrapper that instantiates the block port for port from the
       netlist's port list, and the mode's SDC, and times the wrapper at every
       corner, one session a mode
     - a file does not parse, the netlist declares no ports, the abstract
       lacks the macro or its pins differ from the netlist's ports, a pin
       lies off the edges, a layer from M1 to M7 is not blocked, a supply pin
       has no shape, a library lacks the cell or its pins differ from the
       ports, or ``check_setup`` reports a gap
   * - Netlist and SPEF
     - ``scripts/read_netlist.tcl`` links the netlist on the SS Liberty and the
       cells' LEF, and reads the SPEF and one mode's SDC on the routed tree,
       one session a mode
     - a file does not parse, a net with a load has no parasitics, a
       constraint names an object that the design lacks, or ``check_setup``
       reports a gap
   * - SDC
     - ``scripts/sdc_record.tcl`` reads the netlist and SPEF with one SDC and
       records its clocks, every port delay and the worst setup and hold
       slack of each path group, over all paths, from the inputs and to the
       outputs. It reads the joint hand-off SDC and the file of
       ``constraints/`` with the three corners together, then each corner's
       hand-off SDC and the project's file at that corner alone, and
       ``scripts/compare_sdc.py`` compares each pair of records
     - the hand-off SDC uses a command outside the SDC standard or names a
       path, a clock or its period differs, a port delay is missing, added or
       different, or a worst slack differs by more than 0.01 ps
   * - GDS
     - ``scripts/read_gds.py`` in KLayout
     - the file does not read, its one top cell is not the level's, its
       outline differs from the abstract's size, or at the top a partition is
       not placed

The wrapper holds the block as one cell, so the read drops the reference pins
from the SDC, and the wrapper's budgets and slacks count from the block's
clock pin. Its slacks therefore include the block's insertion. The read-back
prints them and those of the netlist at SS, but it judges no timing, which is
the sign-off's task.

``make handoff-bad`` shows every read and check above failing once. It writes
broken copies of the views to ``build/handoff_bad/files/`` with
``scripts/handoff_bad_views.py``, runs the read or check on each, and fails
unless every one of them fails with its expected message.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Read or check
     - Broken copies
   * - LEF and Liberty
     - The partition's abstract cut in half, with its macro renamed, with
       ``clk`` renamed, with ``clk`` moved inside the die, without its M3
       blockage and without the shapes of VDD. Its SS Liberty cut in half,
       with the cell renamed and without ``clk``. Its shift SS Liberty cut in
       half and with the cell renamed. A netlist without port declarations.
   * - Netlist and SPEF
     - The partition's netlist cut in half, its SPEF cut in half and without
       its first net, and its functional SDC with ``egress_`` for ``eg_``.
   * - SDC
     - The partition's functional SDC with the sign-off command's Tcl file
       sourced at its end, without the output delays of ``eg_valid[0]``, with
       a clock period of 1.1 ns, and without ``set_propagated_clock``. These
       are compared at SS only.
   * - GDS
     - The partition's GDS cut in half, with its top cell renamed, and read
       against an abstract 1 um wider. The top's GDS with the partition
       renamed.
   * - Top abstract
     - The bump map with the first bump moved 1 mm east, and with its pad
       1 um wide.
   * - Manifest
     - A folder that lacks the files listed.

Memory timing and power in all views rest on typical-only memory models, so
the timing figures near the memories are estimates.
