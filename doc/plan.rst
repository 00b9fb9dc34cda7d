Hoopoe-MRE specification
========================

Hoopoe-MRE is the broadcast and alias-multicast replication engine of a
64-port 64GFC Fibre Channel switch. Frames come from the unicast switch core
on one 256-bit bus. The top level parses each header, reads the group's port
mask, applies the distribution tree and sends the frame once over a write bus
to four identical egress partitions. Each partition stores the frame once in
its banks and copies it to each of its 16 ports that the mask names, as
the port's credits allow. The block is built in ASAP7 for 1.0 GHz at the slow
corner.

What you see at the pins and registers is specified in ``interface.rst``.
This page gives the structure behind it, the floorplan, the clocking and the
power grid, and derives their sizes. Figures that rest on the typical-only
memory views, or on cell counts before synthesis, are marked as estimates.

Levels
------

=================  ==============  ================================  =============  ===============
Level              Module          Instances                         Planned cells  Locked ceiling
=================  ==============  ================================  =============  ===============
Top                ``hoopoe_mre``  1                                 11,000         22,000
Egress partition   ``mre_egress``  ``u_egress0`` to ``u_egress3``    25,000 each    50,000
=================  ==============  ================================  =============  ===============

The partition is hardened once and placed four times in orientation R0, so
port numbers rise from west to east in MAC order. Partition k serves ports
16k to 16k+15. The locked ceiling is twice the planned size, because
synthesis settings alone move the count by half. The planned size and the
partition utilization of 54% are the targets that the floorplan is built for.

Clocks, modes and corners
-------------------------

``clk`` runs at 1.0 ns and reaches the partitions, the top datapath, the alias
tables and the ingress buffer. ``mgmt_clk`` runs at 5.0 ns, asynchronous to
``clk``, and reaches only the management side of the register port. In mode
``func`` ``scan_en`` is 0. In mode ``shift`` ``scan_en`` is 1 and both clocks
run at 10.0 ns.

Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks in both
modes. Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV
on cells and nets. TT (0.7 V) is the corner for power and IR drop. SLVT cells
are at most 25% of the cells at each level, LVT is free, and the flops and the
clock tree use LVT.

All flops use a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. Each reset is synchronized in its domain, with
assertion and release both on the clock. The ready and acknowledge flops are
cleared by an early copy of the reset, one cycle before the logic behind them
enters reset. The top sends each partition a copy of the core reset through
two flops, and the partition registers it once more. The reset sequence and
minimum lengths are in ``interface.rst``.

Data flow
---------

===============  ==========================================================================
Top unit         Function
===============  ==========================================================================
Ingress          registers the bus, checks framing, writes the ingress buffer, drives
                 ``in_ready`` from a flop
Lookup           reads the group mask from the active alias table, ANDs it with the active
                 tree mask, clears the arrival port, tags the epoch
Admission        counts each partition's free entries and bank words, starts a frame only
                 when each target has room, launches the write bus
Table control    shadow writes, commit, drain and flip
Register port    request and acknowledge on ``mgmt_clk``, crossing to ``clk``, register map
===============  ==========================================================================

=================  =========================================================================
Partition unit     Function
=================  =========================================================================
Write path         registers the write bus, allocates an entry and bank words, writes two
                   bank words per bus word, writes the descriptor
Replication queue  32 entries in arrival order, one pick per port per cycle, retirement in
                   order, returns to the top
Port credits       one 8-bit frame-credit counter per port
Bank arbiter       per bank, a write first, then round-robin among the reading ports
Crossbar and port  4 x 16 crossbar of 128 bits, a small FIFO of 128-bit words per port,
                   the 64-bit egress register
=================  =========================================================================

The header is looked up while the frame is written into the ingress buffer,
so the mask is ready when the first word leaves the buffer.

Latency
~~~~~~~

Edge 0 is the edge that transfers a frame's first word into an idle engine
with credits open. The pipeline reaches the MAC in 11 cycles against the
specification's 13, which leaves two spare cycles. A repeater stage on the
write bus, if placement needs one, spends one of them.

====  ==========  ======================================================================
Edge  Level       Event
====  ==========  ======================================================================
0     top         input register holds word 0
1     top         word 0 written to the ingress buffer, alias memory samples the group index
2     top         ingress buffer samples the read address, final mask registered
3     top         write-bus launch register, at the centre of the north strip
4     partition   partition input register
5     partition   bank words 0 and 1 written, entry valid, descriptor written
6     partition   each named port picks the entry, takes a credit, clears its mask bit
7     partition   descriptor memory read, or bypass from the write path for the entry
                  being written
8     partition   bank samples the read address
9     partition   bank data through the crossbar into the port FIFO
10    partition   egress register loaded
11    MAC         ``eg_valid`` and ``eg_sof`` sampled
====  ==========  ======================================================================

Egress partition
----------------

Frame buffer
~~~~~~~~~~~~

The frame buffer is ``BANKS`` banks of 256 words of 128 bits. ``BANKS`` is 4.
Trial synthesis may raise it to 5 or 6, and the top instantiates the partition
without overriding it. Bank-word addresses are interleaved over the banks, so
word a lies in bank a mod ``BANKS`` and consecutive words fall in different
banks. A frame starts on an even address and holds at most 136 bank words.
Each bus word writes two consecutive bank words in one cycle. Writes take
their banks unconditionally, because the top starts only a frame that fits.
Reads fill each port's FIFO one bank word at a time, and a port never reads a
word that is not yet written, so frames cut through.

The storm fixes the bank count. A 2,148-byte frame costs a partition 136
bank writes and 16 x 135 bank reads.

===========  ============  ================  ===============
``BANKS``    Bank cycles   Cycles per frame  Margin to 600
===========  ============  ================  ===============
3            2,296         765               none, rejected
4            2,296         574               26
5            2,296         460               140
6            2,296         383               217
===========  ============  ================  ===============

With four banks, bank arbitration may lose at most 26 cycles a frame. The
storm run measures the real figure. A partition holds 1,024 bank words, which
is seven frames of the largest size.

Queue and picks
~~~~~~~~~~~~~~~

Each of the 32 entries holds in flops its valid and complete bits, its epoch,
its allocated length in bank words and its 16-bit remaining-port mask. The
descriptor (start address, read length R, last-word size, error, epoch and
arrival port) is in the 32 x 46 register file, which gives one read and one
write a cycle.

In one cycle each port that is idle, holds a credit and is not disabled picks
the oldest entry whose mask bit for it is set. The same cycle takes the credit
and clears the bit. The pick, with its credit check and mask clear, must close
in one cycle, because a port may start a copy every cycle. A descriptor-read
arbiter grants one entry a cycle, the oldest that a picking port waits for,
and every port waiting for that entry takes the result. A port therefore
waits at most 16 cycles for its descriptor when ports pick different entries
in one cycle. For the entry being written, the write path supplies the start
address and the length written so far.

An entry retires when it is complete, its mask is zero and no port is still
copying it. Entries retire in queue order, one a cycle at most, and each
retirement returns the entry, its allocated bank words and its epoch to the
top. Retirement reads the length from the flops, never from the register
file. Port disable clears the port's mask bit in all entries, so a port
without credits cannot hold a retirement while it is disabled.

The queue and the table update are model-checked before their RTL, and
``models.rst`` gives what the models cover and what they found.

Table update
~~~~~~~~~~~~

The alias tables are double-buffered in two 256 x 64 memories and the tree
masks in flops. A commit closes the ingress at the next frame boundary, the
engine drains all frames of the current epoch from the ingress buffer, the
lookup, the write pipeline and all four queues, and then swaps active and
shadow copies and flips the epoch. The hardware copies nothing, and register
writes never wait for the flip. The rules that software sees are in
``interface.rst``.

Memories
--------

Each memory sits behind a wrapper module with a model written in the
project. Footprints are the LEF sizes of the ASAP7 platform's macros. All
macro timing and power rests on typical-only views, so the figures derived
from them below are estimates.

=================  ======================  =========  =====  ================  ==============  ============
Use                Macro                   Level      Count  Size (um)         Area (um2)      Power (mW)
=================  ======================  =========  =====  ================  ==============  ============
Frame banks        ``fakeram_256x128``     partition  4      16.72 x 84.00     1,404.5         4.0
Descriptors        ``fakeregfile_32x46``   partition  1      6.08 x 16.80      102.1           0.6
Alias tables       ``fakeram_256x64``      top        2      16.72 x 42.00     702.2           2.2
Ingress buffer     ``fakeregfile_64x64``   top        4      8.36 x 28.00      234.1           1.2
=================  ======================  =========  =====  ================  ==============  ============

The power column is the specification's figure for IR analysis, at one
access a cycle. All macros have their pins on M4 along one side edge, so only
R0 and MY are used. A bank's read data leave from the lower 37 um of that edge
and its write data from the 37 um above, with address and control at the top.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

Utilization is counted as sign-off counts it, with standard cells, taps and
macros over the core area. The cell area is an estimate until the first
synthesis. About 30% of a partition's cells are flops, mostly the port FIFOs,
the egress registers, the input register and the queue. At 0.36 um2 for a scan
flop and about 0.10 um2 for the rest, the mean cell is about 0.18 um2.

==================================  ====================
Item                                Partition
==================================  ====================
Standard cells (25,000 x 0.18 um2)  4,500 um2
Macros (4 banks, 1 descriptor)      5,720 um2
Core at 54%                         18,930 um2
Height (500 rows of 0.27 um)        135.00 um
Width (2,596 sites of 0.054 um)     140.18 um
Utilization                         54.0%
==================================  ====================

The height follows from the banks. A bank is 84 um tall and cannot be turned,
so the banks stand in a row across a north band of 86.4 um (320 rows), which
leaves 1.2 um above and below each bank for its keep-out. The port logic and
the crossbar take the south band of 48.6 um (180 rows). The width then follows
from the area.

Partition placement
~~~~~~~~~~~~~~~~~~~

The banks face their pins towards the logic that uses them. Banks 0 and 2 are
placed MY with their pins on the east side, banks 1 and 3 R0 with their pins
on the west side, so each pair shares a channel of logic between its pin
edges. Each channel holds the pin-side logic of two banks, including the hold
buffers that the banks' inputs need. The centre column holds the partition
input register, the write path, the queue flops and the descriptor register
file, placed R0 with its pins towards the queue.

=================  ===========  ============================================
Column             Width (um)   Holds
=================  ===========  ============================================
West margin        7.65         logic
Bank 0 (MY)        16.72        bank
Channel A          14.00        pin logic of banks 0 and 1
Bank 1 (R0)        16.72        bank
Centre             30.00        write path, queue, descriptor register file
Bank 2 (MY)        16.72        bank
Channel B          14.00        pin logic of banks 2 and 3
Bank 3 (R0)        16.72        bank
East margin        7.65         logic
=================  ===========  ============================================

The read data of all four banks (512 bits) run east and west along the top of
the south band to 16 port columns of 8.76 um, one per port in MAC order.
Each port column holds its crossbar slice, FIFO, credit counter and egress
register, right above its pins.

Die outline
~~~~~~~~~~~

The four partitions stand side by side with channels of 6 um, against the
specification's limit of 12 um. The north strip is set by the alias memories,
which are 42 um tall, with room for their keep-outs and the ingress bus pins.
The south strip holds one buffer for each egress and credit port.

========================  ============  ============
Region                    Width (um)    Height (um)
========================  ============  ============
Partition                 140.18        135.00
Partition row             578.74        135.00
Die (5.4 um each side)    589.54        190.89
North strip (185 rows)    589.54        49.95
South strip (22 rows)     589.54        5.94
========================  ============  ============

The die is 3.09 times as wide as it is tall. The north strip holds the
ingress, the lookup and the admission at the centre, the alias memories and
the ingress buffer beside them, and the register port to the west. Its cells
take about 1,650 um2 and its macros 2,341 um2 of about 29,400 um2, so the
strip is sized by its macros and by the wiring of the 256-bit buses, not by
its logic.

Pins
~~~~

The south edges carry the egress ports in MAC order, port 0 at the west end.
Each port has 71 pins (``eg_valid``, ``eg_sof``, ``eg_eof``, ``eg_half``,
``eg_err``, 64 bits of ``eg_data``, ``eg_live`` and ``cr_return``), which
stand together in the port's 8.76 um column in the order that
``integration.rst`` gives. Each top pin stands straight
below its partition pin, with one buffer between them in the south strip.

==================  ==============  =====  ===========  ===========================================
Edge                Level           Pins   Layer        Pitch
==================  ==============  =====  ===========  ===========================================
South               partition       1,136  M5           0.096 um in a group of 6.82 um, groups 8.76 um apart
South               top             4,544  M5           as the partition pins above them
North               partition       314    M5           0.432 um over 135.6 um
West, east          partition       9, 8   M4           scan ports, 0.96 um
North, ingress      top             269    M5           0.48 um, centred on the die
North, register     top             85     M5           0.96 um, west part
North, scan         top             19     M5           0.96 um, east of the ingress bus
==================  ==============  =====  ===========  ===========================================

On the partition's north edge the write bus, ``pt_disable`` and the
``pt_ret`` outputs spread over the whole width, with ``clk`` and ``rst_n`` at
the centre. The top's ``clk`` and ``rst_n`` pins stand at the centre of the north edge, and
``mgmt_clk`` and ``mgmt_rst_n`` with the register port.

Routing layers
~~~~~~~~~~~~~~

Partitions route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry
power only. The 256-bit write bus runs along the north strip on M6 and M7 and
drops into each partition's north pins. Keep-outs around each macro leave
room for hold buffers at its pins.

Clocking
--------

The clock enters at the north centre. The requirements give 350 ps of
insertion inside a partition and 590 ps from ``clk`` to any flop or memory,
with 80 ps of skew inside a partition and 100 ps across the block. The switch
core and the MACs trade their buses unretimed, so all port registers (the
``in_`` registers at the top and the ``eg_`` and ``cr_`` registers in the
partitions) must sit at one clock latency.

The top's tree reaches the four partition clock pins at equal latency L. I is
the partition's insertion from its pin to its flops and memories, as its
timing view gives it, with I_min and I_max its range. The top's own flops and
memories are balanced to L plus the partition's mean insertion, not to the
partition pins.

=========================================  ===================================  ==========
Quantity                                   Budget                               Limit
=========================================  ===================================  ==========
Partition insertion I                      at most 350 ps                       350 ps
Partition skew, I_max - I_min              at most 80 ps                        80 ps
Spread of L over the four partition pins   at most 10 ps                        derived
Top pin latency L, latest pin              at most 590 - I_max - 10 ps          derived
Top's own sinks                            within 5 ps of the range of the
                                           partitions' sink arrivals            derived
Block insertion                            at most 590 ps                       590 ps
Block skew                                 80 + 10 + 2 x 5 = 100 ps at most     100 ps
Port registers                             within 30 ps of their mean arrival   derived
=========================================  ===================================  ==========

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the port registers. The top's
are the specification's. A partition's budgets follow from the top's, less
what the top spends between the partition pin and the top's own pin or
register.
The top is given 40 ps for the south-strip buffer and its wire, and 650 ps
for the write bus, which runs from the launch register at the centre to the
far end of an outer partition, about 300 um.

=====================  ======  ==========================  ==================================
Port                   Level   External delay (max)        Left inside, after 30 ps uncertainty
=====================  ======  ==========================  ==================================
``in_*`` inputs        top     400 ps                      570 ps
``in_ready``           top     400 ps                      570 ps
``eg_*``, ``eg_live``  top     500 ps                      470 ps
``cr_return``          top     500 ps                      470 ps
``reg_*``              top     2.5 ns on ``mgmt_clk``      2.47 ns
``eg_*``, ``eg_live``  part.   540 ps                      430 ps
``cr_return``          part.   540 ps                      430 ps
``wr_*``, ``rst_n``,   part.   650 ps                      320 ps
``pt_disable``
``pt_ret_*``           part.   650 ps                      320 ps
``scan_*``             both    4.0 ns in mode ``shift``    5.97 ns
=====================  ======  ==========================  ==================================

Every minimum delay is 0, so each level holds its hold margin at its
pins. Flat timing across the hierarchy checks the budgets together.

Power and grid
--------------

Storm power
~~~~~~~~~~~

In the broadcast storm every bank is busy every cycle and all credits are
open, so it sets the grid. The memories are taken at the specification's
figures. Logic power is an estimate from the planned cell counts, to be
replaced by the sign-off power figure of the storm run. At TT and 1 GHz a
scan flop costs about 1.8 uW (clock pin, internal energy and its share of the
clock tree) and a gate about 0.3 uW at an activity of 0.25. With 30% flops
that is about 0.8 uW per cell. Leakage at TT is under 1% and is left out.

===================  =============  =============  ===========
Level                Memories (mW)  Logic (mW)     Total (mW)
===================  =============  =============  ===========
Partition            16.6           20.0           36.6
Top, own             9.2            8.8            18.0
Block                75.6           88.8           164.4
===================  =============  =============  ===========

The block draws 235 mA at 0.7 V. The densest load is a bank, at about
4.1 uA per um2, against 2.8 uA per um2 on average over a partition.

IR budget
~~~~~~~~~

The specification allows 3% of static drop per rail at 1.25 times storm
power. Drop is linear in current, so the limits are set at storm power
itself, where the drops of the two levels add.

=====================================  ======  ======
Path                                   Limit   At 0.7 V
=====================================  ======  ======
Top, bumps to partition M7 pins        1.4%    9.8 mV
Partition, M7 pins to cells            1.0%    7.0 mV
Sum at storm power                     2.4%    16.8 mV
Sum at 1.25 times                      3.0%    21.0 mV
=====================================  ======  ======

The straps are sized so that the estimate below uses at most half of each
level's limit, because a lumped estimate leaves out the current crowding at
pads and via arrays. Sheet resistances are the platform's extraction values
(M1 0.56, M2 0.53, M5 0.46, M6 0.38 and M7 0.40 ohm per square) and 0.4 ohm per
square for M8 and M9. Via resistances are 17.2 ohm per cut for V1 to V3,
11.8 for V4 and V5 and 8.2 for V6 and V7.

Partition grid
~~~~~~~~~~~~~~

Each rail is a ladder. The M1 and M2 rails (each rail every 0.54 um) are fed
by the M5 straps, the M5 straps by the M6 straps, the M6 straps by the M7
straps, and the M7 straps, which are the partition's supply pins, by the top's
M8 straps. A strap of width w and sheet resistance Rs that collects the
current density J over its pitch p, fed at both ends of a span s, drops
J p Rs s^2 / (8 w) at mid-span. The table uses the bank density of
4.1 uA per um2 everywhere. Pitches are per rail, with VDD and VSS straps
alternating at half the pitch.

==========  ==========  ==========  =========  ===========  ===========
Layer       Width (um)  Pitch (um)  Span (um)  Drop (mV)    Tracks used
==========  ==========  ==========  =========  ===========  ===========
M1, M2      0.018       0.54        2.16       0.02
M5          0.12        2.16        4.32       0.08         11%
M6          0.288       4.32        10.8       0.34         13%
M7          0.544       10.8        8.0        0.26         10%
V2 to V4    1 cut each                         0.22
V5          2 cuts                             0.23
V6          4 cuts                             0.39
Total                                          1.5 (0.22%)
==========  ==========  ==========  =========  ===========  ===========

The total is well inside half of 7.0 mV. Doubling the M5 and M6 pitches
would free about 5% of the M5 and 6% of the M6 tracks for the crossbar, but
the estimate would then reach 3.8 mV, more than half the limit, so the
pitches stay as planned.
The banks' M4 supply pins are joined by the M5 straps that cross them.

Top grid and bumps
~~~~~~~~~~~~~~~~~~

The bumps stand on a 50 um pitch over the whole die, VDD and VSS alternating
in both directions. That gives 12 columns and 4 rows on the planned die, 24
bumps for each rail, and 9.8 mA per bump at storm power. Each bump lands on a
16 um square of M9 and joins the M9 straps of its own rail that run under it.
M9 straps run north to south and M8 straps east to west, both 1.6 um wide at
a pitch of 8.0 um per rail. A pad covers at least one strap of its rail in
full, and usually two.

The two layers act as a sheet of Rs p / w = 2.0 ohm per square in each
direction. Each bump feeds a cell of 4,690 um2, the area of a circle of
38.6 um radius, from a pad of 8 um radius. The spreading drop of a point feed
in a sheet is I Rs / (2 pi) (ln(R / r) - 1/2), which gives 3.4 mV. The via
arrays from M8 to the partitions' M7 pins carry about 0.35 mA each and add
about 0.35 mV, so the estimate is 3.8 mV (0.54%), within half of 9.8 mV. The
north and south strips repeat the partition's M1 to M7 pattern under the
same M8 and M9 straps.

Scan
----

Eight chains on ``clk`` run through the top and then partitions 0 to 3, and
one chain on ``mgmt_clk`` covers the management side. Each partition passes
its eight chains from its west edge to its east edge. Synchronizer flops stay
off the chains. At about 7,500 flops a partition and 3,300 at the top (an
estimate), a chain holds about 4,200 flops and takes about 42 us to load at
100 MHz.

Values the flow sets
--------------------

These are the planned values. The flow sets them, and they are updated here
after the first synthesis and placement.

======================================  ===================
Value                                   Planned
======================================  ===================
Partition outline                       140.18 x 135.00 um
Partition utilization                   54%
Die outline                             589.54 x 190.89 um
Channel between partitions              6.0 um
North strip, south strip                49.95 um, 5.94 um
Bank band, port band                    86.4 um, 48.6 um
Macro keep-out                          1.2 um
Partition M5 straps                     0.12 um at 2.16 um
Partition M6 straps                     0.288 um at 4.32 um
Partition M7 straps (supply pins)       0.544 um at 10.8 um
Top M8 and M9 straps                    1.6 um at 8.0 um
Bump pitch, bump pad                    50 um, 16 um
Partition clock insertion target        350 ps at most
Top pin latency L                       590 - I_max - 10 ps
======================================  ===================

Verification
------------

One self-checking testbench of the top, written from ``interface.rst``, tests
every partition in place. Its runs are selected by ``+test=NAME``.

=================  ======================================================================
Run                Checks
=================  ======================================================================
``latency``        single frames into an idle engine, ``FIGURE latency_cycles`` (13 at most)
``storm``          2,148-byte frames to all 64 ports, credits open, ``FIGURE frame_cycles``
                   (600 at most), and the activity for power and IR drop
``random``         random traffic, lengths, masks and credit returns against the model
``credits``        credit stalls, returns to several ports at once, returns at the maximum
``tables``         commits under traffic, on an idle bus and during a frame, BUSY answers
``framing``        each framing error and the frame lengths at the 68-word limit
``disable``        port disable during traffic and during a drain
``core_reset``     the core reset alone in mid-traffic and during register accesses
``mgmt_reset``     the management reset alone in mid-traffic and during register accesses
``resets``         both resets at the minimum length, alone and together, from a random start
``leak``           many frames with short last words, then full throughput and a commit
``registers``      all registers, the handshake timing and the staging register
=================  ======================================================================

The review findings and the run that covers each are in
``design_review.rst``.
