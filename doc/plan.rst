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

What you see at the pins and registers is specified in *Hoopoe-MRE
interface*. This page gives the structure behind it, the floorplan, the
clocking and the power grid, and derives their sizes. Figures that rest on
the typical-only memory views, or on cell counts before synthesis, are marked
as estimates, and figures of the first synthesis are marked as such.

Levels
------

=================  ==============  ================================  =============  ===============
Level              Module          Instances                         Planned cells  Locked ceiling
=================  ==============  ================================  =============  ===============
Top                ``hoopoe_mre``  1                                 17,400         22,000
Egress partition   ``mre_egress``  ``u_egress0`` to ``u_egress3``    31,000 each    50,000
=================  ==============  ================================  =============  ===============

The partition is hardened once and placed four times in orientation R0, so
port numbers rise from west to east in MAC order. Partition k serves ports
16k to 16k+15. The locked ceiling is twice the size first estimated, because
synthesis settings alone move the count by half. The planned cells are the
placed counts measured with ``BANKS`` at 4 (see `Size`_), and the partition
utilization of 54% is the target that the floorplan is built for.

Size
~~~~

Before synthesis the block was estimated at about 111,000 placed cells,
25,000 in each partition and 11,000 at the top. The synthesized and placed
counts below are those of the clean-checkout sign-off of ``6854a17``. The
placed counts leave out taps, end caps, fill, decap and the memories, as the
sign-off command counts them.

=================  ==========  ===========  ======
Level              Estimate    Synthesized  Placed
=================  ==========  ===========  ======
Egress partition   25,000      26,601       30,867
Top                11,000      8,598        17,399
Block              111,000     115,002      140,867
=================  ==========  ===========  ======

The table below gives the placed cells of each level by class, as
``make cell-count`` reads them from the final layouts.

=====================================================  ==========  ==========
Class                                                  Partition   Top
=====================================================  ==========  ==========
Synthesized flops                                      4,569       2,429
Synthesized logic                                      21,634      6,076
Tie cells                                              65          256
Port buffers                                           1,465       4,914
Repeaters of the electrical repair                     17          835
Buffers of the setup repair                            1,609       1,295
Gates rebuilt by the setup repair                      310         91
Clock tree buffers and inverters                       135         110
Hold buffers at memory inputs                          41          67
Hold buffers at scan inputs                            555         135
Other hold buffers                                     467         1,191
Placed cells                                           30,867      17,399
=====================================================  ==========  ==========

Each class serves the function or a limit:

* Every port of either level has one buffer, because the sign-off needs a
  buffer at each port that switches. At the top these are the buffers in the
  south strip between the partition pins and the block's pins.
* The top's tie cells hold the write masks of the ingress buffer memories
  at 1, one cell for each of their 256 pins.
* The repeaters and the setup repair's buffers drive the long nets, most of
  them the write bus across the north strip and the bank read data.
* Most of the top's other hold buffers stand in front of the ingress input
  register, whose inputs the specification gives a minimum delay of 0. Most
  of the partition's stand on the scan paths between neighbouring flops and
  in front of its input register, whose write-bus inputs have a minimum of
  20 ps (see `Port budgets`_).

Two classes were recovered at their cause before this count. The router's
hold repair had padded ends that met the hold margin narrowly, so the top
held 4,648 hold buffers between the partitions' egress pins and the egress
ports, whose hold slack at FF was 20 to 50 ps before any repair. The flow now
pads only ends that miss the margin. The partition's input register had
about 530 hold buffers against a write-bus minimum of 0 that the top never
produces. The record is in the run records, section Hold buffers at the
top.

The banks need 50 ps of hold at their inputs. Their clock arrives with the
partition's registers (at FF, 131 to 151 ps at the banks' clock pins against
125 to 145 ps at the registers), and the logic in front of their inputs
already delays the data, so 41 hold buffers serve the 656 data and control
inputs of the partition's five memories. A bank clock scheduled ahead of its
launch registers would save at most those 41, and it would take the same
time from the hold of the read side, where the bank's output runs through
the crossbar into the port registers. The clock tree therefore balances the
banks with the registers.

``BANKS`` stays at 4, the smallest count that the storm allows (see
`Frame buffer`_), because each further bank would add a 256 x 128 memory and
more cells to every partition.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the commit that armed the RTL assertions after reset.
At freeze the block measures 565.06 x 190.89 um, each partition 134.03 x
135.0 um at 57.2% utilization, with 32,143 placed cells in a partition and
22,273 at the top (the clean-checkout sign-off run of the bank clearance
fix). The outline is a locked goal of the sign-off from then on: at most
18,100 um2 for the partition and 107,900 um2 for the block. Closure later
brought the placed cells to the counts of `Size`_ without a change of the
RTL. A later change of the RTL needs a reason from a sign-off report, a
review finding or a failing test, and its commit gives that reason.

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
are at most 25% of the cells at each level, LVT is free, and the clock tree uses
LVT. Synthesis gives every flop in LVT. From release 1.2 the layout starts every
scan flop in RVT, whose clock pin draws less power, and brings back LVT where a
path needs it.

All flops use a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. Each reset is synchronized in its domain, with
assertion and release both on the clock. The ready and acknowledge flops are
cleared by an early copy of the reset, one cycle before the logic behind them
enters reset. The top sends each partition a copy of the core reset through
two flops, and the partition registers it once more. The reset sequence and
minimum lengths are in *Hoopoe-MRE interface*, section Resets.

Data flow
---------

===============  ==========================================================================
Top unit         Function
===============  ==========================================================================
Ingress          registers the bus, checks framing, writes the ingress buffer, drives
                 ``in_ready`` from a flop
Lookup           reads the group mask from the active alias table, ANDs it with the active
                 tree mask, clears the arrival port, tags the epoch, queues the frame's
                 record
Admission        counts each partition's free entries and bank words, starts a frame only
                 when each target has room, launches the write bus, checks the epoch of
                 each retirement
Table control    shadow writes, commit, drain and flip
Register port    request and acknowledge on ``mgmt_clk``, crossing to ``clk``, register map
===============  ==========================================================================

=================  =========================================================================
Partition unit     Function
=================  =========================================================================
Write path         registers the write bus, allocates an entry and bank words, writes two
                   bank words per bus word, writes the descriptor, supplies the descriptor
                   of the most recent frame
Replication queue  32 entries in arrival order, one pick per port per cycle, retirement in
                   order, returns to the top
Port credits       one 8-bit frame-credit counter per port
Bank arbiter       per bank, a write first, then round-robin among the reading ports,
                   starting at port 0 after reset
Crossbar and port  4 x 16 crossbar of 128 bits, a 64-bit hold register per port, the 64-bit
                   egress register
=================  =========================================================================

The header is looked up while the frame is written into the ingress buffer.
Each frame's record (final mask, epoch, arrival port) waits in a record queue
of eight entries beside the buffer, and reaches admission one cycle after
the frame's first word can leave the buffer. A frame may start before its
record, at the cost of room in all four partitions, as *Hoopoe-MRE
interface* states under Admission. Every adjustment of the admission
counters is registered before it reaches them.

The top holds ``BANKS`` as a local parameter equal to the partition's
default, and instantiates the partition without a parameter override. The
partitions return each retired entry's epoch, which the top uses only in an
assertion that every retirement belongs to the active epoch, since the drain
retires every frame of the old epoch before a flip.

The register port passes each request from ``mgmt_clk`` to ``clk`` through a
synchronizer. The core side captures the address and data, performs the
access and then returns the acknowledge through a synchronizer. Alias reads
take the same three steps. The management side takes a new request only
after ``reg_req`` has fallen. The core reset input is also synchronized on
``mgmt_clk``, so the management side holds a request through a core reset
and the core side performs it once its reset ends. The management reset
input is also synchronized on ``clk``, and the core side takes no request
while that copy is low. The management side's request and held access are
cleared only when its reset acts, up to four ``mgmt_clk`` edges after the pin
falls, while a core reset of minimum length ends sooner, so at power-up the
core side would otherwise take an access that no host raised.

Latency
~~~~~~~

Edge 0 is the edge that transfers a frame's first word into an idle engine
with credits open. The pipeline reaches the MAC in 10 cycles against the
specification's 13. The interface gives the idle latency as exactly 10
cycles, or 11 when a frame's third bus word is transferred at edge 3, and the
bench, which offers each frame's words back to back, fails any figure but 10.
No grade may therefore add a stage that a port sees, on the write bus or
elsewhere. The ``latency`` run measures 10.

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
7     partition   descriptor from the write path's bypass, or loaded from the descriptor
                  memory
8     partition   bank granted, bank samples the read address
9     partition   bank data through the crossbar into the egress register
10    MAC         ``eg_valid`` and ``eg_sof`` sampled
====  ==========  ======================================================================

Egress partition
----------------

Frame buffer
~~~~~~~~~~~~

The frame buffer is ``BANKS`` banks of 256 words of 128 bits. ``BANKS`` is 4
(see `Size`_). Bank-word addresses are interleaved over
the banks, so word a lies in bank a mod ``BANKS`` and consecutive words fall
in different banks. A frame starts on an even address and holds at most 136
bank words. Each bus word writes two consecutive bank words in one cycle.
Writes take their banks unconditionally, because the top starts only a frame
that fits.

A port reads one bank word at a time. It has no word FIFO. The crossbar
feeds the egress register directly, and a 64-bit hold register keeps the
second half of the bank word for the next cycle, so the port rests for one
cycle after each bank grant. A port never reads a word that is not yet
written, so frames cut through. The readers see the write count one cycle
late, which costs nothing on the latency path.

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
16 ports at half rate ask for eight bank reads a cycle, so the storm stays
bank-bound without a FIFO. A partition holds 1,024 bank words, which is
seven frames of the largest size.

The ``storm`` run measures the steady state, averaging from the 20th frame
of 60, where four banks give about 573 cycles a frame, 27 below the limit.
A shorter window that starts while the partitions still fill reads below
the bank bound of 574 and says nothing about steady state. A smoke test of
the partition alone gave 573.8 cycles with four banks, 457 with five and
381 with six.

Queue and picks
~~~~~~~~~~~~~~~

Each of the 32 entries holds in flops its valid and complete bits, its epoch,
its allocated length in bank words and its 16-bit remaining-port mask. The
descriptor is in the 32 x 46 register file, which gives one read and one
write a cycle.

==========  =====================================================
Bits        Field
==========  =====================================================
2:0         bank of the first bank word
10:3        row of the first bank word
18:11       read length R in bank words
20:19       32-bit words valid in the last bank word, minus 1
21          error mark
22          epoch
28:23       arrival port
45:29       0
==========  =====================================================

In one cycle each port that is idle, holds a credit and is not disabled picks
the oldest entry whose mask bit for it is set. The same cycle takes the credit
and clears the bit. The pick, with its credit check and mask clear, must close
in one cycle, because a port may start a copy every cycle. A descriptor-read
arbiter grants one read a cycle to the ports that wait for the descriptor
memory, in turn by port number from the port after the last one granted,
and every port waiting for the entry read takes the result. After a core
reset the turn starts at port 0, so the first read goes to the
lowest-numbered waiting port. At most 15
reads go ahead of a pick, so the grant comes by edge p + 15, the read at
p + 16 and the load at p + 17, and a port has its descriptor at most 17
edges after its pick. An arbiter that served the oldest entry first let a
port wait 32 edges while other ports kept picking older entries. For the most recently written frame, complete or not, the write
path supplies the start address and the length written so far, and the
register file serves only older entries.

The credit counter applies a pick's decrement one cycle after the pick. No
pick sees the late value, because the port is busy in that cycle. A pick
comes at least four cycles before the frame's ``eg_sof``, more when the port
waits for its descriptor or a bank, and a copy counts as started from its
pick, also for port disable.

An entry retires when it is complete, its mask is zero and no port is still
copying it. Entries retire in queue order, one a cycle at most, and each
retirement returns the entry, its allocated bank words and its epoch to the
top. Retirement reads the length from the flops, never from the register
file. Port disable clears the port's mask bit in all entries, so a port
without credits cannot hold a retirement while it is disabled. One flop
drives ``eg_live`` for all 16 ports. The partition makes no framing checks,
because the top sends only well-framed frames.

The table-update protocol is model-checked, and its model is in ``models/``.

Table update
~~~~~~~~~~~~

The alias tables are double-buffered in two 256 x 64 memories and the tree
masks in flops. A commit closes the ingress at the next frame boundary, the
engine drains all frames of the current epoch from the ingress buffer, the
lookup, the write pipeline and all four queues, and then swaps active and
shadow copies and flips the epoch. The hardware copies nothing, and register
writes never wait for the flip. A commit takes effect from the cycle after
the core side performs it. The rules that software sees are in *Hoopoe-MRE
interface*, section Table update.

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
macros over the core area. The outline is sized at 54% utilization of the
synthesized netlist. The floorplan sums the area of the synthesized cells,
counting each flop at the area of its scan twin, adds the macros, and sets
the core width so that they fill 54% of a core of fixed height. The taps are
placed after the outline is sized and add 0.5%. The table gives the
derivation in the clean-checkout sign-off of 8977076 and the placed
utilization of the release 1.0 sign-off (clean checkout of ``bee1e02``),
whose synthesized netlist and outline are the same.

===========================================  ========================
Item                                         Partition
===========================================  ========================
Cells, flops at their scan twin's area       3,887.2 um2
Macros (4 banks, 1 descriptor)               5,720.1 um2
Area needed at 54%                           17,791.2 um2
Core height (496 rows of 0.27 um)            133.92 um
Core width at 54%                            132.850 um
Core width, rounded up to a pair of sites    132.948 um (2,462 sites)
Die, with a margin of 0.54 um                134.028 x 135.000 um
Die area                                     18,093.8 um2
Utilization of the synthesized netlist       53.96%
With the 3,083 taps and end caps (89.9 um2)  54.5%
Placed partition, release 1.0 sign-off       56.8%
===========================================  ========================

The synthesized netlist has 26,601 cells, of which 4,569 are flops. A bank
takes 1,404.5 um2 and the descriptor macro 102.1 um2. The core is never
narrower than the macro row of 124.98 um (four banks of 16.72 um, two
channels of 14.04 um and a centre column of at least 30.02 um), but at this
netlist the area sets the width, and the 7.96 um by which the core exceeds
the macro row widen the centre column to 37.99 um (see `Partition
placement`_). The placed partition measures 56.8% in the release 1.0
sign-off, because port buffers, the clock tree and timing repair raise the
cell area by 413.4 um2 (``make cell-count`` lists the placed cells by
class). The die must stay within the specification's 18,100 um2. A netlist
7.1 um2 larger widens the core by a pair of sites, to a die of 18,108.4 um2,
so every synthesis change that adds cells must be checked against that
limit.

The height follows from the banks. A bank is 84 um tall and cannot be
turned, so the banks stand in a row at the top of the core under their 1.2 um
keep-out. Their lower edges sit on the 2.16 um grid that the rows and the M4
tracks share, at y = 47.52 um, which gives a bank band of 86.94 um up to the
core's top edge. The port logic and the crossbar take the 45.78 um below the
banks' keep-out. The width then follows from the area.

The floorplan checks derive the outline again from the synthesized netlist
of the same build. They require the layout's die and core to equal that
derivation and to lie on the grid of 0.054 um sites and 0.27 um rows, and the
derived die to stay within the specification's limit. The placed
utilization is reported as a figure, without a limit.

Partition placement
~~~~~~~~~~~~~~~~~~~

The banks face their pins towards the logic that uses them. Banks 0 and 2 are
placed MY with their pins on the east side, banks 1 and 3 R0 with their pins
on the west side, so each pair shares a channel of logic between its pin
edges. Each channel holds the pin-side logic of two banks, including the hold
buffers that the banks' inputs need. The outer banks stand flush with the
west and east edges of the core, because their backs carry no pins. The
centre column between the two pairs holds the partition input register, the
write path, the queue flops and the descriptor register file.

The channels are 14.04 um wide and the centre column at least 30.02 um, both
whole multiples of two sites. The width by which the core exceeds the macro
row goes to the centre column, so the core of 132.95 um gives a centre
column of 30.02 + 132.95 - 124.98 = 37.99 um. The first layout of the
partition had logic margins of 4.7 um beside the outer banks instead. They
stayed almost empty while the centre column was the most crowded place on
the die, and giving their width to the centre column took the global route
from 662 to 22 gcell edges over capacity (run record *First layouts of the
egress partition*).

Each bank is then put on a step of two sites (0.108 um) and moved east or
west by whole steps, never out of the core, until each end of its M4 supply
stripes lies at least 150 nm from the centre of an M5 strap. A stripe end
nearer than that leaves a gap to the via's M4 landing that is under the
40 nm spacing rule. These steps moved bank 0 by 0.32 um east, bank 1 by
0.20 um west, bank 2 by 0.18 um east and bank 3 by 0.02 um west. The table
gives the columns as the flow plans them and as the layout of the release
1.0 sign-off (clean checkout of ``bee1e02``) has them, measured from its
DEF.

=================  ============  ==========  ============================================
Column             Planned (um)  Built (um)  Holds
=================  ============  ==========  ============================================
West margin        0             0.32
Bank 0 (MY)        16.72         16.72       bank
Channel A          14.04         13.52       pin logic of banks 0 and 1
Bank 1 (R0)        16.72         16.72       bank
Centre             37.99         38.36       write path, queue, descriptor register file
Bank 2 (MY)        16.72         16.72       bank
Channel B          14.04         13.84       pin logic of banks 2 and 3
Bank 3 (R0)        16.72         16.72       bank
East margin        0             0.02
Core               132.95        132.95
=================  ============  ==========  ============================================

The descriptor register file stands R0 at the banks' mid-height, with its
pins west towards the queue, from x = 62.32 to 68.40 um, where one M7 strap
of each rail crosses it (see `Partition grid`_). In the same layout the cells
in the bank band fill 56% of the centre column outside the macros' keep-outs
(1,676 um2), but only 10% of channel A and 11% of channel B (97 and
111 um2).

The read data of all four banks (512 bits) run east and west along the top
of the south band to 16 port columns, one per port in MAC order. A port
column is a sixteenth of the core width, 8.309 um. Each port's 71 south pins
stand at a pitch of 0.096 um in a group of 6.72 um that is centred on its
column. Every pin goes to the nearest 0.048 um track of M5, so the groups
stand 8.304 um apart, with one step of 8.352 um between ports 8 and 9. No
region holds the port logic in its column. Placement pulls each port's
egress register over its pins, and in the release layout 42 to 59 of the 64
data flops of each port's egress register lie in its own column. The hold
registers beside them spread further, and those of ports 0 and 15 stand
mostly one or two columns further in.

Die outline
~~~~~~~~~~~

The four partitions stand side by side with channels of 6 um, against the
specification's limit of 12 um. The north strip is set by the alias memories,
which are 42 um tall, with room for their keep-outs and the ingress bus pins.
The south strip holds one buffer for each egress and credit port. The top's
floorplan derives the die from the partition's outline as the table shows,
with the figures of the clean-checkout sign-off of 8977076.

==============================================  ============  ============
Region                                          Width (um)    Height (um)
==============================================  ============  ============
Partition                                       134.028       135.000
Partition row, with three channels of 6 um      554.112       135.000
Partition row and 5.4 um at each side           564.912
Die, width rounded up to 0.432 um               565.056       190.890
Core, 1.08 um inside the die                    562.896       188.730
North strip (185 rows)                          565.056       49.950
South strip (22 rows)                           565.056       5.940
==============================================  ============  ============

The die width is rounded up to a multiple of 0.432 um, which is eight sites
and nine M5 tracks, and the height of 707 rows is the sum of the strips and
the partition. The die measures 107,863.5 um2 against the specification's
limit of 107,900 um2, and a partition two sites wider would exceed it. The
die is 2.96 times as wide as it is tall. Each partition's origin is put on
the 0.048 um grid of the M5 tracks, so the partitions stand at y = 5.952 um
with channels of 5.988 um. The four ingress buffer memories stand in a row at
the centre of the north strip against its top edge, each under the ingress
pins of the 64 bits that it holds, with an alias memory at each end. The
memories west of the centre are mirrored, so every pin edge faces a gap of
logic. The register port sits to the west. At the first synthesis the top's
cells take about 1,300 um2 and its memories 2,341 um2 of about 28,500 um2, so
the strip is sized by its memories and by the wiring of the 256-bit buses,
not by its logic.

Pins
~~~~

The south edges carry the egress ports in MAC order, port 0 at the west end.
Each port has 71 pins (``eg_valid``, ``eg_sof``, ``eg_eof``, ``eg_half``,
``eg_err``, 64 bits of ``eg_data``, ``eg_live`` and ``cr_return``), which
stand together in the port's 8.31 um column in the order that *Hoopoe-MRE
integration* gives under Pin map. Each top pin stands straight below its
partition pin, with one buffer between them in the south strip.

==================  ==============  =====  ===========  ===========================================
Edge                Level           Pins   Layer        Pitch
==================  ==============  =====  ===========  ===========================================
South               partition       1,136  M5           0.096 um in a group of 6.72 um, groups 8.304 um apart (one step of 8.352 um)
South               top             4,544  M5           as the partition pins above them
North               partition       314    M5           0.384 um over 120.2 um
West, east          partition       9, 8   M4           scan ports, 0.96 um
North, ingress      top             269    M5           0.48 um, centred on the die
North, register     top             85     M5           0.96 um, west part
North, scan         top             19     M5           0.96 um, east of the ingress bus
==================  ==============  =====  ===========  ===========================================

On the partition's north edge the write bus, ``pt_disable`` and the
``pt_ret`` outputs spread over most of the width, with ``clk`` and ``rst_n``
at the centre. The 314 pins would need 135.6 um at 0.432 um, more than the
core is wide, so they stand at the widest multiple of the 0.048 um M5 track
pitch that fits. The top's ``clk`` and ``rst_n`` pins stand at the centre of
the north edge, and ``mgmt_clk`` and ``mgmt_rst_n`` with the register port.

Routing layers
~~~~~~~~~~~~~~

Partitions route signals on M2 to M6 and the top on M2 to M7, and clocks on
M4 and above. M1 holds only the cells' pins and the rails. M8 and M9 carry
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
The top is given 40 ps for the south-strip buffer and its wire on the egress
ports. The partition's input budgets are the arrivals that flat timing of both
grades' routed tops measures after the partition's mean clock, midway between
early and late arrival (``make top-arrivals``), with room to spare. Two of them
differ by grade, since the standard grade's top, timed at 1.0 ns, leaves its
repeaters slower and its partition has 91 ps more to take them.

=====================  ======  ==========================  ==================================
Port                   Level   External delay (max)        Left inside, after 30 ps uncertainty
=====================  ======  ==========================  ==================================
``in_*`` inputs        top     400 ps                      570 ps (479 ps at 0.909 ns)
``in_ready``           top     400 ps                      570 ps (479 ps)
``eg_*``, ``eg_live``  top     500 ps                      470 ps (379 ps)
``cr_return``          top     500 ps                      470 ps (379 ps)
``reg_*``              top     2.5 ns on ``mgmt_clk``      2.47 ns
``eg_*``, ``eg_live``  part.   540 ps                      430 ps (339 ps)
``cr_return``          part.   620 ps                      350 ps (259 ps)
``wr_*``               part.   760 ps; 650 ps at 0.909 ns  210 ps (229 ps)
``pt_disable``         part.   680 ps; 560 ps at 0.909 ns  290 ps (319 ps)
``rst_n``              part.   450 ps                      520 ps (429 ps)
``pt_ret_*``           part.   650 ps                      320 ps (229 ps)
``scan_in``            part.   600 ps in mode ``func``     370 ps (279 ps)
``scan_*``             both    4.0 ns in mode ``shift``    5.97 ns
=====================  ======  ==========================  ==================================

The minimum delays are 0 but for three groups at the partition. The write bus
leaves the launch register through the north strip's repeaters and never
arrives sooner than 28 ps after the mean at FF, so its minimum is 20 ps; with
a minimum of 0 each partition padded its input register and the logic behind
it with about 530 hold buffers against an arrival that the top never makes.
The scan inputs come from chain ends of the top, never sooner than 24 ps
after the mean at FF, so their minimum is 10 ps. The credit returns take a
minimum of -15 ps: with 0 the top padded each return with two hold buffers in
the south strip, after its input buffer, which brought the returns to 640 ps,
and the partition has the time to pad them itself. Flat timing across the
hierarchy checks the budgets together, and ``make top-arrivals`` checks each
group against its budget on every final top of both grades.

In mode ``func`` no flop takes the partitions' scan inputs. The top gates the
chain ends into partition 0 with ``scan_en``, so they hold at 0, and partitions
1 to 3 take the last chain flop of the partition before them, which toggles in
that mode. The top times chains 0 to 7 like the
ingress bus beside them and chain 8 like the register port, and the
partition times its scan inputs at the arrivals that flat timing measures in
mode ``shift``.

A partition's ``rst_n`` comes from the top's own flop of the reset pipeline,
which the top keeps inside its spare regions, up to 140 um from partition 3's
pin. That flop sits deep in the top's tree, so its output reaches the pin
later than its distance suggests: 306 and 323 ps after the partition's mean
clock at SS on the two grades' tops of release 4.0. The partition therefore
gives ``rst_n`` a budget of its own, 450 ps.

The reset inputs enter through synchronizers and are bounded by one period
of their clock. The register port crosses between the clocks through
synchronized request and acknowledge signals, and the words they qualify are
bounded by one period of ``clk``, so that the words settle before the
synchronized signal arrives. Hold is not checked on these paths.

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
The first synthesis has more cells but fewer flops, which gives about 17 mW
for a placed partition, so the table below keeps a margin.

===================  =============  =============  ===========
Level                Memories (mW)  Logic (mW)     Total (mW)
===================  =============  =============  ===========
Partition            16.6           20.0           36.6
Top, own             9.2            8.8            18.0
Block                75.6           88.8           164.4
===================  =============  =============  ===========

The block draws 235 mA at 0.7 V by this estimate. The sign-off storm run
measures 28.45 mW for each partition and 18.3 mW for the top's own cells and
memories, 132.1 mW (189 mA) for the block. After the recovery of release 1.2
it measures 27.46 mW, 16.92 mW and 126.75 mW (181 mA). The densest load is a bank, at
about 4.1 uA per um2, against 2.8 uA per um2 on average over a partition.

Clock gating
~~~~~~~~~~~~

From release 2.0 the clocks of register groups that hold their value in many
storm cycles are gated. Each gate is an instance of ``mre_clock_gate``
(rtl/common), which synthesis maps to the kit's integrated clock gate with
test enable (ENA, SE, CLK, GCLK) and which the layout sizes to
``ICGx8DC_ASAP7_75t_L``. Its ``test_enable`` is ``scan_en`` at both levels, so
every gated clock runs in mode ``shift``. Synthesis infers no gates of its own.

A group's enable is its existing load condition, with its synchronous reset
term, so a gate stops the clock only in cycles in which the group would have
kept its value, and nothing changes at any port or register. The gate samples
the enable ahead of the edge at its flops, so every enable comes from
registers through a few gates. The one-cycle pick (credit check, credit take,
mask clear) feeds no enable. The queue masks take a coarser enable from
registers instead: a pick or a disabled port only clears bits, so a mask that
is already zero keeps its value.

The load rates below were counted on release 1.2's RTL in the storm run, over
its power window (12,130 to 35,046 ns), by counters bound into the design
beside the locked testbench (``make load-rates``, tests/activity). The gated
RTL gives the same rates.

======  ===================  ==============================================  =====  =====  ======================================================  =========  ======
Level   Group                Registers                                       Flops  Gates  Enable (registers it comes from)                        Load rate  Saving
======  ===================  ==============================================  =====  =====  ======================================================  =========  ======
Part.   Egress data          ``u_out.eg_data``, 64 a port                    1,024  16     ``~rst_q | push | held``                                45.9%      0.76
Part.   Held upper half      ``u_out.held_data``, ``held_last``,             1,072  16     ``push``                                                23.0%      1.17
                             ``held_half``, ``held_err``, 67 a port
Part.   Queue entry mask     ``u_queue.mask[e]``, 16 an entry                512    32     ``~rst_q | alloc & tail == e | (|mask[e])``             15.6%      0.53
                                                                                           (``rst_q``, ``in_valid``, ``in_sof``, ``in_mask``,
                                                                                           ``tail``, ``mask``)
Part.   Word counts          ``u_queue.words``                               224    1      ``~rst_q | done`` (``in_valid``, ``in_mask``,           0.15%      0.33
                                                                                           ``in_eof``)
Part.   Write pointers       ``u_write`` ``lo_*``, ``hi_*``,                 55     1      ``~rst_q | take`` (``in_valid``, ``in_mask``)           10.1%      0.07
                             ``frame_words``, ``wb_*``
Top     Frame FIFO entry     ``u_frame_fifo.entry[e]``, 75 an entry          600    8      ``push & write_ptr == e`` (``record_valid``,            0.02%      0.87
                                                                                           ``write_ptr``)
Top     Tree masks           ``u_table_ctrl`` ``isl_*``, ``fport_*``         256    1      ``~rst_n | flip | tree_write`` (``closed``,             0%         0.38
                                                                                           ``drained``, ``capture``, ``access_*``)
Top     Frame head           ``u_launch.wr_epoch``, ``wr_port``,             71     1      ``~rst_n | launch_first`` (``read_valid``,              0.15%      0.10
                             ``wr_mask``                                                   ``read_first``)
======  ===================  ==============================================  =====  =====  ======================================================  =========  ======

Savings are in mW at TT. The gates cover 2,887 of a partition's 4,569 flops
and 927 of the top's 2,429. Each frame FIFO entry is a register of its own
(``g_entry[e].word``), because an array written under eight gated clocks
reads as a memory with eight write clocks. Groups that stay on the free clock:

===================================================  =====================================================================
Registers                                            Reason
===================================================  =====================================================================
``eg_valid``, ``eg_sof``, ``eg_eof``, ``eg_half``,   Written in every cycle (design review, R11)
``eg_err``
``u_reader`` frame state (32 a port)                 Its load condition holds the grant, the one-cycle pick. The coarse
                                                     enable from registers (reset, wait, descriptor, open, request) holds
                                                     in 74.7% of cycles, which saves about 0.1 mW a partition
``u_credit`` counts (8 a port)                       At the smallest group size; they load on the registered take in
                                                     0.34% of cycles, for about 0.14 mW a partition, left to a later
                                                     release with 16 more gated branches
``u_write`` bus register (272), ``u_ingress``        Written in every cycle; an enable would come from input ports
stage (262), ``u_launch.wr_data`` (256)
Queue state, heads, tails, counters, pipeline        Written in every cycle, or fewer than 8 flops on one condition
flags
``mre_reg_core``                                     The register file stays free, so the counter-clear ECO and its
                                                     faulty copies apply as they stand (design review, R13)
``mgmt_clk`` domain                                  Not gated
Memories                                             They keep their own enables
===================================================  =====================================================================

A gated flop saves, in each cycle that its gate is shut, its clock pin's
internal energy and the switching of its pin, about 1.5 fJ. The first figure
is release 1.2's sign-off breakdown (5.77 mW over 4,569 flops in a partition).
A gate costs about 3.4 fJ a cycle when shut (its 5.7 fF clock pin and latch)
and 6 fJ when open. Each group saves flops x (1 - rate) x 1.5 uW less gates x
(3.4 + 2.6 rate) uW. That gives 2.86 mW a partition, 1.36 mW at the top and
12.8 mW for the block. The tree's added leaves behind the larger gates are not
in this estimate, so the goals keep a reserve. The storm-power goals are 26.2
mW a partition and 120.0 mW for the block (release 1.2: 27.46 and 126.75 mW).

Each gate stands beside its flops and is sized like the leaf buffer that it
replaces (``ICGx8DC_ASAP7_75t_L``: 40 ps and 49 ps of slew into 30 fF at SS,
against 53 ps and 54 ps for ``BUFx8``). A gate with more flops than a leaf
drives leaf buffers that the tree builds. Its delay enters the clock budget,
and insertion, skew and the window of the port registers (gated ``eg_data``
with free ``eg_valid`` and ``cr_return``) are held to the limits of `Clocks,
modes and corners`_.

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
in both directions. On the 565.06 x 190.89 um die that gives 11 columns and
4 rows, 22 bumps for each rail, and 8.6 mA per bump at the storm power of
132.1 mW that sign-off measures. Each bump lands on a 16 um square of M9 and
joins the M9 straps of its own rail that run under it. M9 straps run north to
south and M8 straps east to west, both 1.6 um wide at a pitch of 5.2 um per
rail. A pad covers three straps of its rail in full, or two where it falls
between them.

The two layers act as a sheet of Rs p / w = 1.3 ohm per square in each
direction. Each bump feeds a cell of 4,900 um2, the area of a circle of
39.5 um radius, from a pad of 8 um radius. The spreading drop of a point feed
in a sheet is I Rs / (2 pi) (ln(R / r) - 1/2), which gives 2.0 mV (0.28%).

The sign-off analysis takes each partition as one load of 40.6 mA that
enters its M7 pins along the partition's middle row, rather than spread over
its area. The M8 straps over a partition are therefore placed so that a VDD
and a VSS strap flank that row, and they stay within the length of the pins,
so that every crossing gets its via array. The drop at the partition pins is
then 6.4 mV on VDD and 6.1 mV on VSS (0.91% and 0.87%) against the 9.8 mV
allowed, and the top's own cells see at most 3.9 mV. The north and south
strips repeat the partition's M1 to M7 pattern under the same M8 and M9
straps.

Each top memory gets M5 straps of its own, 0.12 um wide at 1.08 um per rail,
with a VDD and a VSS strap flanking its middle. They join the memory's M4
supply stripes to the M6 straps of the strip.

Scan
----

Eight chains on ``clk`` run through the top and then partitions 0 to 3, and
one chain on ``mgmt_clk`` covers the management side. Each partition passes
its eight chains from its west edge to its east edge. Synchronizer flops stay
off the chains. At the first synthesis a chain holds about 290 top flops and
580 in each partition, about 2,600 in all, and takes about 26 us to load at
100 MHz. The management chain holds 85 flops.

Spare cells
-----------

From release 2.1 both levels carry spare gates and flops in their base layers,
so that a change of a few gates and registers found after the base masks are
made can be made in the metal layers alone. RTL, testbench, ports, pins,
outlines, floorplans, grids and bump map stay as in release 2.0. The flow
adds the spares after the first global placement (flow/common/spares.tcl).

Group
~~~~~

A group is 15 cells in three rows, 2.484 um wide and 0.81 um tall, with its
own tie cell. Every gate input and each spare flop's ``D`` is tied low by the
group's ``TIELOx1``, so a later change frees an input by cutting one via and
one wire. Gate outputs are left open. Instances are named ``spare_GG_CELL``
(group ``GG``), so that every count and check finds them by name.

===========  =========================  =====  =============================================  =====================
Cell         Kit cell                   Count  Purpose                                        Pins tied low
===========  =========================  =====  =============================================  =====================
``inv0/1``   ``INVx2_ASAP7_75t_R``      2      inversion, polarity fix                        A
``nand0/1``  ``NAND2x1_ASAP7_75t_R``    2      gating a condition                             A, B
``nor0/1``   ``NOR2x1_ASAP7_75t_R``     2      gating a condition                             A, B
``and``      ``AND2x2_ASAP7_75t_R``     1      qualifying an enable or a load                 A, B
``or``       ``OR2x2_ASAP7_75t_R``      1      merging two conditions                         A, B
``xor``      ``XOR2x1_ASAP7_75t_R``     1      a compare or parity bit, a conditional invert  A, B
``ao22``     ``AO22x1_ASAP7_75t_R``     1      a two-way select (with an inverter)            A1, A2, B1, B2
``buf``      ``BUFx4_ASAP7_75t_L``      1      setup fix on a long or loaded net              A
``hold``     ``HB4xp67_ASAP7_75t_R``    1      hold fix, since a metal change adds no cell    A
``flop0/1``  ``SDFHx1_ASAP7_75t_R``     2      a new register bit, the project's scan flop    D (``SE`` on
                                                                                              ``scan_en``)
``tie``      ``TIELOx1_ASAP7_75t_R``    1      the group's low level                          (drives the rest)
===========  =========================  =====  =============================================  =====================

The gates and the tie are RVT, like the logic around them, and the setup
buffer is LVT. A group's cells area is 1.92 um2.

Spread
~~~~~~

Groups stand on a regular grid over the rows in which each level's flops lie.
The flow sets each region as a box with columns and rows of groups, and puts
each group at the free place nearest to its grid point. A group keeps 4 um
from every memory pin edge (and, at the top, from the partitions' pin edges),
which leaves the keep-out and the room beside it to the memories' hold
buffers. It keeps out of the partition's south 10.54 um, where the egress and
credit registers stand beside their pins, and out of the top's north 4 um,
where the ingress pins' buffers stand. The top's channels and the rows under
its partitions hold no logic and no group.

=========  ============================================================  =======  ======  =====  ==========
Level      Region (x, y in um)                                           Grid     Groups  Cells  Area (um2)
=========  ============================================================  =======  ======  =====  ==========
Partition  port band above its registers, 0.54 to 133.49 by 4 to 44      6 x 2    12
Partition  centre column, 49.03 to 84.94 by 48 to 132                    2 x 4    8
Partition  strip above the banks, 0.86 to 47.82 and 86.18 to 133.47      2 + 2    4
Partition  bank channels, at half the read-data pins                     1 + 1    2
Partition  total                                                                  26      390    50.0
Top        register port, 96 to 140 by 170 to 185.8                      2 x 1    2
Top        west of the first alias table, 140 to 226 by 145.8 to 185.8   4 x 3    12
Top        under the ingress buffer, 239.7 to 326 by 145.8 to 158.6      5 x 1    5
Top        the five gaps between alias tables and buffer slices          1 each   5
Top        east of the second alias table, 347.9 to 352                  1 x 3    3
Top        total                                                                  27      405    52.0
=========  ============================================================  =======  ======  =====  ==========

The spares are about 1.3% of a partition's 31,000 placed cells and 2.3% of
the top's 17,800, and add 0.28 points of placed utilization to a partition's
core (0.05 at the top), inside the released outline. The block holds 131
groups, 262 spare flops among them. The top's management reset
synchronizers follow their pin into the register port's span, so two groups
stand there.

Reach
~~~~~

Every synthesized flop of a level must lie within 20 um of a spare of every
kind, and within 20 um of a spare flop of its own clock. Distances run
between cell centres in a straight line, on the final layout, and
``make spare-reach`` measures them. The grids above leave 17.5 um in the
partition's final layout, 19.1 um at the top for the setup buffer (under the
first alias table) and 19.9 um for a ``mgmt_clk`` spare flop, whose flops move
between the first placement, where the groups take their clocks, and the
final layout. The final layout decides.

Clocks and chains
~~~~~~~~~~~~~~~~~

A spare flop's clock pin is joined to its clock port before the tree is
built, so the tree builder puts it on a leaf of the free tree, never behind
a clock gate. It keeps the level's skew, and its clock pin draws power in
the storm like any flop's. A group's flops take the clocks of the flops
within 20 um of it at the first placement: in the partitions that is always
``clk``. At the top a group with flops of both clocks in reach takes
``flop0`` on ``mgmt_clk`` and ``flop1`` on ``clk``, because the register
file's ``clk`` flops stand among the management flops there, and two
``mgmt_clk`` spares would leave them without a ``clk`` spare in reach. A
group with no flop in reach takes the clock of the nearest flop, since a
spare flop far from every flop of its clock stretches that clock's whole
tree (design review, S4).

Each spare flop joins the chain of its clock: the partition's chains take
their flops by location, spares included, and the top's ``mgmt_clk`` spares
join chain 8. The top sizes its share of chains 0 to 7 so that each whole
chain, through the four partitions, differs from the others by one flop at
most. The spare flops lengthen each partition chain by 6 flops (577 and
578), each whole core chain by about 30 (2,607 and 2,608) and chain 8 by 9
(94).

Marks and checks
~~~~~~~~~~~~~~~~

The spares are fixed in place. Gates, ties and the ties' nets are marked
``dont_touch``, so that no repair sizes, buffers or removes them. A spare
flop is not marked, since the tree builder stops on a marked sink, and is
kept by name. The place, tree, route and final stages of both levels count
the spares by kind against the grid's number and stop if a spare is lost,
moved or resized, has an input off its tie or an output in use, or if a
spare flop is off its clock's free tree.

Function and power
~~~~~~~~~~~~~~~~~~

A spare adds no path between registers or ports outside shift mode. In
shift mode the spare flops pass the chain like any other. Equivalence, the
RTL comparison and the gating proof compare as before. The storm power of
the spares is about 1.5 uW a spare flop at TT, about 0.4 mW for the block,
inside the storm-power goals of release 2.0 (26.2 mW a partition, 120.0 mW
for the block).

Use
~~~

A change in metal alone needs a stage of its own, which release 2.2 adds
(*ECOs of the released top*, section Metal-only change). It maps the new logic onto spares within reach, may use a spare flop as
a new register on its existing clock leaf and chain, keeps the fill and every
base-layer shape, routes only the changed nets with the other wires held, and
is signed off with ``[frozen]`` keeping ``base_layers`` and ``clock_tree``.
Such a change needs of the spares:

- a gate of each common kind within 20 um of any flop whose logic changes,
  with two of each of the three most common (inverter, NAND, NOR);
- a register bit of the same clock within 20 um, already on its leaf and
  chain, since the change can add neither a clock wire nor a chain;
- a setup buffer and a hold buffer within 20 um, since hold at the ECO's top
  is thin and a metal change can add no buffer;
- inputs freed by cutting one via and one wire, and outputs not in use.

Judged against these needs, one group makes any two-input function with at
most two of its gates, a two-way select from ``ao22`` and an inverter, an
enable on one register bit (``and`` or ``nand`` into a spare flop's path),
and one setup and one hold fix. Two groups or more lie within 20 um of 82% of
a partition's flops and 85% of the top's (release 2.1's layouts, a group
taken at its first flop), so a change of about two registers and ten gates
near one place can draw on them. A change of more than that, or of a memory's or a port's
timing, needs new base layers. The counter-clear
ECO stage adds cells, refills and moves its new cells' neighbours, so it
cannot make such a change. It stays for changes made before the base layers,
and leaves every spare where it stands and marked as it found it.

Release 2.2 made one such change, ``STATUS`` bit 3, with one spare flop and
eleven gates of four groups at the top, all inputs used, no hold buffer and
no setup buffer. Its cones read one net wired above M4 (the counter clear's
decode of ``DROP_COUNT``), which keeps its wires and takes a branch on M4, so
only M2 to M4 and their vias changed.

Full-mask revision (release 3.0)
--------------------------------

Release 3.0 is the next full set of masks. The counter clear of release 1.1
and ``STATUS`` bit 3 of release 2.2, both made on the released top, are
written into the RTL, the model and the testbench, and both levels are built
again from synthesis with their spares. The function is release 2.2's,
register for register, and releases 2.1 and 2.2 can still be built from
their own commits.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Decision
   * - Function
     - The register map of release 2.2 (*Hoopoe-MRE interface*, Register
       map). A write to ``DROP_COUNT`` or ``ERROR_COUNT`` clears it, and
       ``STATUS`` bit 3 is ``DROP_SEEN``. The partition's RTL is unchanged.
   * - RTL
     - The register core holds both changes as plain RTL, with the
       assertion ``drop_seen == (drop_count != 0)`` and its formal proof.
       Before any other RTL change, the folded top is proved equal on RTL to
       release 2.2's copy with both patches (``make fold-proof``), every
       output and register next state, and the bench passes on it.
   * - Model and testbench
     - The model and ``tb/`` take both changes: the counter preset, which
       also sets ``drop_seen``, the directed checks of both changes,
       ``clear_during_flip`` comparing bits 2 to 0 and taking bit 3 from the
       model, and bit 3 compared with the model wherever ``STATUS`` is read.
       ``counter_clear`` becomes the bench's twelfth run. The ten faulty
       copies of the register core are made again on the folded RTL and run
       past their first failure. Each names the check that fails first and
       must also fail at its own check.
   * - Survivors
     - Survivors of release 2.0's draw (partition 9, top 14) and of 3.0's
       get a test at the pins or a written reason: proved equivalent, or a
       behaviour that the interface specification leaves free. The bound on
       a credit return to ``eg_sof`` under descriptor contention is stated
       in the interface specification and held by a bench check.
   * - Levels
     - ``mre_egress`` and ``hoopoe_mre``, both from synthesis. The top is what
       3.0 hands over. The counter-clear ECO's top and the metal top, with
       their patches, edit list, start digest, stages and configurations,
       leave the tree (*ECOs of the released top* names release 2.2's
       commit). The flow's own repair of the routed database stays.
   * - Spares
     - As release 2.1: a grid of groups on each level after the first
       global placement, every synthesized flop within 20 um of a spare of
       each kind and of a spare flop of its clock, every spare tied low,
       marked, on a chain of its clock and counted at every stage.
   * - Margin
     - The spares of release 2.1 took SS setup from +83.3 to +46.3 ps in
       the partition and from +112.1 to +52.8 ps at the top. Four builds a
       level split the loss between the group sites, the spare flops'
       clocks and, in the partition, the tree aim (75 ps in 2.0, 68 ps in
       2.1): no groups, groups with their flops off the tree, spare flops
       clocked as in 2.1, and both aims. The top's final repair margin of
       30 ps is part of the split. Every trial tree is judged on TT clock
       slew against 60 ps, SS setup and FF hold, and the reach is measured
       at placement. A site move is bounded by the reach in hand (about
       3 um in the partition's south row, under 1 um at the top). The aim
       is release 2.0's figures, and what stays below them is listed with
       its cause (``runs/spare_setup.rst``).
   * - Hold
     - The top's hold repair keeps a margin on the ``in_*`` endpoints for
       the measured offset between flat and top-level hold, and flat hold
       at FF is checked after the top's route stage.
   * - Sign-off
     - The locked limits of both levels, the outline of release 2.1 and the
       storm-power goals of release 2.0 (26.2 mW a partition, 120.0 mW the
       block). Every own check of release 2.1 runs on the top in ``make
       signoff``, with the spare reach as a pass-or-fail check at 20 um and
       ``counter_clear`` with the preset. The gating proof compares with
       release 1.2's RTL with 3.0's register core laid over it, which holds
       because that file did not change from 1.2 to 2.2 and has no gate.
   * - Hand-off
     - Both levels' views as in release 2.1, the top's from
       ``build/hoopoe_mre``. The integration notes say that 3.0 carries
       2.2's function in its RTL and that every mask is new.

Both changes add one register and about 30 gates to the top's synthesis.
Storm power stays inside the goals, and the outline and grids are release
2.1's. The counter preset and the assertion name registers inside the
register core (``drop_count``, ``error_count``, ``drop_seen``), so the
folded RTL keeps those names. A change made to recover setup moves the whole
placement, and the top's placement reacts strongly to the spare flops'
clocks and to the group sites (*Design review*, rows S2 and S4), so each
change is judged at placement and after the tree at both corners before
routing.

Faster speed grade (release 4.0)
--------------------------------

Release 4.0 adds a second grade of the block, with ``clk`` at 1.1 GHz
(0.909 ns) at SS. The standard grade at 1.0 GHz stays, and both are built
from one RTL. Every other figure of the specification is kept, and so is
every cycle figure of the interface (*Hoopoe-MRE interface*): the idle
latency of 10 cycles (11 with the third bus word at edge 3), the return to ``eg_sof`` within 7 cycles and
within 37 under descriptor contention, the reset table and the edges of the
register port. Both grades are therefore one product to software and to the
chip.

The grade is made in two steps. The first changes no RTL. It makes the
testbench pass at both periods, adds the pick's hazard cases to it, lands
the grade's configurations, settles the constraints and the partition's
clock tree on trial placements of both grades, and measures the shortfall.
The testbench is then held fixed, and the second step closes the layout of
both grades and signs off all four levels. It needed no RTL change (section
Closure below).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Decision
   * - Clock
     - ``clk`` 0.909 ns in mode ``func``. ``mgmt_clk`` 5.0 ns, the shift
       clocks of 10 ns, the uncertainties (30 ps setup, 8 ps hold), the 5%
       derates and the corners are the standard grade's. Every level and
       the flat design keep +20 ps of setup at SS.
   * - Ports
     - The external delays stay in picoseconds: 400 ps for ``in_*``,
       500 ps for ``eg_*`` and ``cr_*``, 2.5 ns for ``reg_*``. The wires to
       the MACs and the switch core's output paths do not shorten with the
       clock, so the block gives up the 91 ps on its own side. The split
       between the levels is taken from the arrivals that the routed top
       measures (``make top-arrivals``), not scaled (section Port budgets).
   * - Constraints
     - One set of files by mode serves both grades. ``CLK_PERIOD_PS`` gives
       the period, and it drives the clock, the one-period bound on the
       reset input and the bounds on the register port's crossings. The
       partition's write-bus and port-disable budgets take a value for each
       grade, measured on that grade's tops, and the files stop at any
       other period.
       The Makefile takes it from the grade's design file, and each level's
       sign-off configuration sets it for its own mode ``func``.
   * - Levels
     - ``mre_egress_1100`` and ``hoopoe_mre_1100``, configured by
       ``signoff/mre_egress_1100.toml`` and ``signoff/hoopoe_mre_1100.toml``
       with the locked limits of their names. The modules stay
       ``mre_egress`` and ``hoopoe_mre``. ``make ... GRADE=1100`` builds
       into ``build/mre_egress_1100`` and ``build/hoopoe_mre_1100``, and the
       grade's top places four copies of the grade's partition and is timed
       against its views. ``make grade-check`` fails when a design file's
       period differs from its lock, or a grade's design file differs from
       the standard one in anything but its periods.
   * - Clock tree
     - Insertion at most 350 ps in a partition and 590 ps in the block,
       skew 80 and 100 ps, port registers within their window and TT
       clock-pin slew under 60 ps, as before. Each clock gate whose flops
       span more than 30 um is copied, and its flops are shared between the
       two copies (``runs/speed_grade_trials.rst``). The structure is the
       same in both grades.
   * - Floorplan
     - Release 3.0's outline, partitions, channels, pins, macro places,
       grids and bump map, so the grade takes the same slot in the chip.
       The partitions stay at 54% utilization, and the spare groups and
       their 20 um reach stay.
   * - Power
     - Memory power at one access per cycle rises with the clock (locked):
       4.4 mW for each 256x128, 2.42 mW for each 256x64, 1.32 mW for each
       64x64 and 0.66 mW for each 32x46. The storm-power goals are release
       2.0's at the same energy per cycle: 28.8 mW a partition and
       132.0 mW the block. The IR limits stay 1.0% and 1.4% at storm power.
       The activity runs take the period from the top's design file.
   * - RTL
     - A change for the grade serves both grades and keeps the function
       and every cycle figure above. No register stage is added on a path
       that a port sees, and the reset keeps its edges. The port's pick
       (credit check, credit take, mask clear) stays in one cycle: only the
       search for the oldest entry may use registered inputs, and the
       current cycle's busy, credit, disable and mask bit stay in its final
       term. The fold proof, the gating proof, the pick's proof, the
       queue-pipeline model and the mutant draw follow a changed RTL, and a
       changed RTL gives the standard grade a new build. Release 3.0 stays
       buildable from its commit.
   * - Testbench
     - Release 3.0's bench, made to pass at both periods before it is held
       fixed. Each timed trial of the counter-clear sweep chooses its own
       phase of ``clk`` against ``mgmt_clk``, and the bench simulates at
       100 fs, so that 0.909 ns is not rounded to 0.910 ns. It also carries
       the pick's two hazard cases (*Design review*, row R41). CI runs the
       bench at both periods.

Budget
~~~~~~

At 0.909 ns every register path loses 91 ps. The table gives each level's
worst setup at SS in the grade's first placements, built with release 3.0's
RTL and the settled constraints and tree (``runs/speed_grade_trials.rst``).

======================  ==============  ===============  ==================  ===============  ==============
Level                   Release 3.0     After the tree   Routed, before the  After the final  Short of +20 ps
                        at 1.0 ns       at 0.909 ns      final repair        repair           before it
======================  ==============  ===============  ==================  ===============  ==============
Partition (three        +85.4 ps        +17.1 to         +63.3 to +66.7 ps   +25.4 to         none after
placements)                             +27.0 ps                             +54.3 ps         routing
Top                     +131.3 ps       +34.3 ps         +32.0 ps            +102.3 ps        none
Flat                    +104.0 ps                                            +64.3 ps         none
======================  ==============  ===============  ==================  ===============  ==============

Release 3.0's column is its sign-off; the others are the flow's own timing. Sign-off's ``slack``
and ``clocks`` checks on the grade's partition of density 0.60 and its top gave +52.1 and
+107.8 ps of setup and +3.3 and +6.5 ps of hold at 0.909 ns, with both checks passed. The
partition's shortfall of the first plan (-72 to -13 ps before the repair, *Design review*, row
R38) came from release 3.0's layout less 91 ps; with the reset, credit-return and port-disable
budgets taken from measured arrivals, and the layout placed and repaired at 0.909 ns, the
partition stayed above +20 ps after routing. The tree stage alone left it 2.9 ps short at one
placement, and the final repair's hold buffers on the scan inputs cost up to 41 ps of setup. The
flat worst path is the register port's crossing, bounded by one period of ``clk``.

Closure
~~~~~~~

Release 4.0 closed the grade without an RTL change. The partition's input
budgets were measured again on both grades' routed tops against the mean
midway between early and late clock arrival (section Port budgets), the top
keeps each partition's reset flops inside its spare regions, and both final
repairs aim at 10 ps of hold. Sign-off of release 4.0 at 0.909 ns:

======================  ==================  ==================  ==============
Level                   Setup at SS         Hold at FF          TT clock slew
======================  ==================  ==================  ==============
Partition               +65.4 ps            +1.6 ps             40.7 ps
Top                     +54.1 ps            +8.6 ps             32.9 ps
Flat                    +65.7 ps            +9.2 ps
======================  ==================  ==================  ==============

The partition's worst setup path is a credit return into its return
register, whose clock arrives early, and its worst hold path is the same
input, whose minimum of -15 ps the partition pads itself. The top's worst
path is the ingress bus, and the flat one the register port's crossing. The
run record *Release 4.0* gives both grades' figures.

Each path class is fixed at its cause, in this order: budgets and
constraints that misstate an arrival, then placement and the tree (the
banks' and the port band's leaves balanced, units kept near their
memories), then RTL structure within the cycle figures above, and last the
choice of cells (LVT flops and gates on the worst paths, SLVT at most 25% of
the cells of every level). Every attempt is judged after placement and
after the tree at 0.909 ns, before any final repair, on setup, FF hold and
TT clock slew, in both grades.

Hazards:

- A bench run at the wrong period gives the standard grade's activity and a
  storm window 10% too long, so the grade's storm power would read low. The
  sign-off's design check compares the runs only with the design file's own
  period, hence ``make grade-check``.
- Each RTL change moves the standard grade's layout too, so every release
  run rebuilds and signs off all four levels.
- A pick that reads eligibility from the cycle before can take a second
  entry with one credit, since the credit falls one cycle after the pick,
  or copy an entry that a disable has retired. The pick's proof is
  combinational and cannot see either, so a sequential proof over the queue
  or the queue-pipeline model must cover the change, and the bench's hazard
  cases stand before it is held fixed.
- Faster cells cost power and hold, and hold margins are thin (+6.9 ps flat
  at FF in release 3.0).
- A larger setup repair adds buffers in an outline that is already 57%
  placed, so utilization and spare reach are checked at placement on every
  trial.


Values the flow sets
--------------------

The flow sets the values below. The planned column gives the value derived
before synthesis. Where the first synthesis and placement moved a value away
from it, the table gives the reason. A blank in the planned column marks a
value that only the flow sets.

.. list-table::
   :header-rows: 1
   :widths: 26 18 26 30

   * - Value
     - Planned
     - Set by the flow
     - Reason for a change
   * - Partition outline
     - 140.18 x 135.00 um
     - 135.54 x 135.00 um, core 134.46 x 133.92 um
     - the width follows the synthesized cell area, and the core keeps a
       0.54 um margin
   * - Partition utilization
     - 54%
     - 54%
     -
   * - Die outline
     - 589.54 x 190.89 um
     - 565.06 x 190.89 um, core margin 1.08 um
     - follows the partition width
   * - Channel between partitions
     - 6.0 um
     - 6.0 um
     -
   * - North strip, south strip
     - 49.95 um, 5.94 um
     - 49.95 um, 5.94 um
     -
   * - Bank band, port band
     - 86.4 um, 48.6 um
     - 86.94 um, 45.78 um
     - the banks sit on the 2.16 um grid below the core's top edge
   * - Bank channels, centre column
     - 14.00 um, 30.00 um
     - 14.04 um, 30.02 um
     - whole multiples of two sites
   * - Macro keep-out
     - 1.2 um
     - 1.2 um in the partition, 1.08 um at the top
     -
   * - Gap at the top memories' pin edges
     -
     - 10 um, of which the first 2 um is kept for the memories' hold
       buffers
     -
   * - Egress pin slot, north pin pitch
     - 8.76 um, 0.432 um
     - 8.31 um, 0.384 um
     - the narrower partition
   * - Partition M5 straps
     - 0.12 um at 2.16 um
     - 0.12 um at 2.16 um
     -
   * - Partition M6 straps
     - 0.288 um at 4.32 um
     - 0.288 um at 4.32 um
     -
   * - Partition M7 straps (supply pins)
     - 0.544 um at 10.8 um
     - 0.544 um at 10.8 um
     -
   * - Top M8 and M9 straps
     - 1.6 um at 8.0 um
     - 1.6 um at 5.2 um
     - the sign-off analysis loads each partition along its middle row, so
       the straps carry more current there than the spread estimate gives
   * - Bump pitch, bump pad
     - 50 um, 16 um
     - 50 um, 16 um
     -
   * - Taps and end caps
     -
     - ``TAPCELL_ASAP7_75t_L`` every 20 um
     -
   * - Routing layers, partition
     - M1 to M6
     - signals M2 to M6, clocks M4 to M6
     - M1 holds only cell pins and rails
   * - Routing layers, top
     - M1 to M7
     - signals M2 to M7, clocks M4 to M7
     - as for the partition
   * - Placement density
     -
     - 0.60 in the partition, 0.55 at the top
     -
   * - Partition clock insertion
     - 350 ps at most
     - not set, checked at sign-off
     -
   * - Clock skew bound of the tree builder
     -
     - 40 ps in the partition, 30 ps at the top
     - bounds the builder, while the budgets under Clocking are checked on
       the result
   * - Top pin latency L
     - 590 - I_max - 10 ps
     - not set, the tree builder balances the top's sinks to each
       partition's insertion from its timing view
     -
   * - Hold margin of timing repair
     -
     - 10 ps at both levels
     -
   * - Port drivers and loads
     -
     - ``BUFx2_ASAP7_75t_R``, 10 fF on egress ports and 4 fF on the others
     -

Verification
------------

One self-checking testbench of the top, written from *Hoopoe-MRE interface*,
tests every partition in place against its own model of the engine. Its runs
are selected by ``+test=NAME``.

=================  ======================================================================
Run                Checks
=================  ======================================================================
``latency``        24 single frames of 1 to 68 words into an idle engine,
                   ``FIGURE latency_cycles`` (13 at most), exactly 10 for the first copy in
                   each partition (words offered back to back), a lone port's word rate, and credit return to ``eg_sof``
                   (7 cycles at most) for five ports with frames queued and, after a core
                   reset, for every port in rising and then falling order
``storm``          60 frames of 2,148 bytes to all 64 ports, credits open,
                   ``FIGURE frame_cycles`` averaged over frames 21 to 60 (600 at most), and
                   the activity for power and IR drop over that window
``random``         random lengths, gaps, ports and masks under two sets of tables, with
                   stalling MACs, against the model
``credits``        one return to each of eight ports that hold two stored entries, of
                   which each must take one, returns to the 16 ports of partitions 0 and 1
                   in one cycle while they wait for different entries, the descriptor wait
                   of ports 16 and 15 while the other ports of their partitions keep
                   picking older entries, a
                   return held for three cycles, a full partition that must not hold back
                   frames for the others, 260 returns against a counter that saturates at
                   255, stalls under random traffic, and 40 rounds in which the ports that
                   copy one frame take its banks in round-robin order, from port 0 after a
                   core reset, and a single return to port 15 of partition 0 while ports 0
                   to 14 keep the descriptor memory and the banks busy, whose ``eg_sof``
                   must come within 37 cycles (also held in the two descriptor cases)
``tables``         commits on an idle bus, during an open frame and with the ingress backed
                   up behind a stalled port, BUSY answers while a flip is pending, and two
                   commits in a row under one-word traffic
``framing``        legal frames of 1 to 68 words, frames of 2,148, 2,152 and 2,176 bytes,
                   frames without an end, stray words, ``in_sof`` inside open frames and
                   discarded tails, zero final masks, and random framing errors
``disable``        a return to port 6 swept across the write that disables it while its
                   only entry is the head, the frame whole or not at all, a port without
                   credits that holds a commit until it is disabled, zero
                   final masks, the port enabled again, and ports disabled and enabled
                   under traffic
``resets``         the core reset alone in mid-traffic with accesses right after it, the
                   management reset while a write waits, the core reset during a register
                   write, and both resets together
``reset_sweep``    each reset at the minimum length, alone and together, started in each
                   cycle of a register write, with traffic running, the core reset at each
                   of 21 cycles after a broadcast frame's first word, so that it meets the
                   first word of every port, and six resets from a random state with
                   stalled and disabled ports, a pending flip and random inputs held off
                   by the reset
``long``           1,300 frames of one to three words with short last words, all delivered,
                   which shows that admission loses no bank words, and 16 frames offered
                   with five to nine cycles between bus words, which a port that catches up
                   with the write must not end early
``registers``      reset values, read and write patterns, the staging register, read-only
                   and unmapped addresses, the swap at a commit, the counters, and what
                   each reset clears
``counter_clear``  eight directed checks of ``STATUS`` bit 3 (set by a drop, cleared by a
                   clear, a clear meeting a drop, saturation, each reset alone), a burst of
                   events swept across one access of each counter, clears that meet an event
                   in their own cycle, clears under traffic and while a flip waits, and, in
                   the project's own builds with the counter preset, clears of saturated
                   counters and a clear in the cycle of an event at saturation
=================  ======================================================================

Every run that reads ``STATUS`` compares bit 3 with the model. In every run the testbench
also checks that ``in_ready`` and ``reg_ack``
change only on their clock edges and are 0 from the third edge of a reset,
that ``eg_live`` and ``in_ready`` rise in time after the core reset, and
that each access is acknowledged within 40 cycles of ``mgmt_clk``.

The review findings and the run that covers each are in *Design review*.
