Hoopoe-MRE interface
====================

Hoopoe-MRE copies broadcast and alias-group Fibre Channel frames from the
unicast switch core to the 64 egress ports of the switch. Frames arrive on a
256-bit ingress bus. The top level (``hoopoe_mre``) looks up each frame's port
mask and sends the frame once over a shared write bus to four egress
partitions (``mre_egress``, instances ``u_egress0`` to ``u_egress3``).
Partition k stores the frame once and copies it to each of its ports
16k to 16k+15 that the mask names, as the port's credits allow.

This page states what you see at the pins of ``hoopoe_mre`` and of
``mre_egress``, and what the registers do. A testbench that checks the
rules below checks the block. Where two requests can meet on one resource,
the outcome is given in `Requests that meet`_. The structure behind these
rules is described in *Hoopoe-MRE specification*.

Clocks
------

=============  ======  =======================================================
Clock          Period  Reaches
=============  ======  =======================================================
``clk``        1.0 ns  ingress, lookup, tables, admission, all partitions
``mgmt_clk``   5.0 ns  the management side of the register port
=============  ======  =======================================================

The two clocks are asynchronous to each other. All flops are clocked on the
rising edge. All ports except ``reg_*`` and ``mgmt_rst_n`` belong to ``clk``.
In mode ``shift`` both clocks run at 10 ns and ``scan_en`` is 1. In normal
operation ``scan_en`` must be 0.

In this page "edge" means a rising edge of the clock of the port concerned,
and a signal "at edge t" is the value that edge samples.

Ports of hoopoe_mre
-------------------

=====================  ===  =====  ==========  ==========================================
Port                   Dir  Width  Clock       Meaning
=====================  ===  =====  ==========  ==========================================
``clk``                in   1                  core clock
``rst_n``              in   1                  core reset, active low, asynchronous input
``mgmt_clk``           in   1                  management clock
``mgmt_rst_n``         in   1                  management reset, active low, asynchronous input
``in_valid``           in   1      clk         a word is offered
``in_sof``             in   1      clk         first word of a frame
``in_eof``             in   1      clk         last word of a frame
``in_port``            in   6      clk         arrival port, read with ``in_sof``
``in_words``           in   3      clk         32-bit words valid in the ``in_eof`` word, 0 means 8
``in_data``            in   256    clk         eight 32-bit words
``in_ready``           out  1      clk         the block takes the offered word
``eg_valid``           out  64     clk         bit p: port p presents a word
``eg_sof``             out  64     clk         bit p: first word of a frame
``eg_eof``             out  64     clk         bit p: last word of a frame
``eg_half``            out  64     clk         bit p: only the low 32 bits of the last word are valid
``eg_err``             out  64     clk         bit p: the frame ends in error
``eg_data``            out  4096   clk         port p is ``eg_data[64p+63:64p]``
``eg_live``            out  64     clk         bit p: port p's credit counter is counting
``cr_return``          in   64     clk         bit p: a one-cycle pulse returns one frame credit to port p
``reg_req``            in   1      mgmt_clk    register request
``reg_write``          in   1      mgmt_clk    1 for a write, 0 for a read
``reg_addr``           in   16     mgmt_clk    word address of a 32-bit register
``reg_wdata``          in   32     mgmt_clk    write data
``reg_ack``            out  1      mgmt_clk    one-cycle acknowledge
``reg_rdata``          out  32     mgmt_clk    read data or write status, valid with ``reg_ack``
``scan_en``            in   1                  scan shift enable
``scan_in``            in   9                  chains 0 to 7 on ``clk``, chain 8 on ``mgmt_clk``
``scan_out``           out  9                  chain outputs
=====================  ===  =====  ==========  ==========================================

All outputs of the block come from flops.

Ingress bus
-----------

Transfers
~~~~~~~~~

A word is transferred at an edge where ``in_valid`` and ``in_ready`` are both
1. ``in_ready`` comes straight from a flop and does not depend on
``in_valid`` in the same cycle. The switch core may hold ``in_valid`` high
while ``in_ready`` is 0, and may change the offered word at any edge at which
no transfer takes place, since a word is taken only at a transfer.

``in_ready`` falls when the ingress buffer holds 62 of its 64 bus words or
the lookup records of six frames, while the ingress is closed for a table
flip, and during a core reset. The thresholds leave room for the words that
are already on their way when the registered ``in_ready`` falls. You must
not rely on the cycle in which back-pressure starts. An idle engine with no
flip pending holds ``in_ready`` at 1.

Word and byte order
~~~~~~~~~~~~~~~~~~~

The engine moves 32-bit words and never reorders bytes inside one. Word i of
a bus word is ``in_data[32i+31:32i]`` and word 0 is the first in the frame.
Within a word, bit 31 is the first bit of the first transmitted byte, as in
the Fibre Channel frame header, where the first word holds R_CTL in bits 31
to 24 and D_ID in bits 23 to 0. The group index of a frame is therefore
``g = in_data[7:0]`` of its first bus word, which is D_ID bits 7 to 0.

Frames
~~~~~~

A frame is 1 to 68 bus words. The word with ``in_sof`` starts it and the word
with ``in_eof`` ends it. A one-word frame has both. ``in_port`` is read only
with ``in_sof`` and ``in_words`` only with ``in_eof``. Words in between may be
offered with gaps. With n bus words and w valid words in the last one (an
``in_words`` of 0 read as 8), the frame holds D = 8(n-1) + w 32-bit words.
The largest legal frame is 2,148 bytes, which is 537 words in 68 bus words
with w = 1. Words above w in the last bus word are ignored.

The rules for words that break this framing are in `Framing errors`_.

Lookup
------

The final mask of a frame is

    ``ALIAS[g] & (TREE_ISL | LOCAL_FPORT)`` with bit ``in_port`` cleared,

where the alias entry and both tree masks are read from the active copies.
The frame is tagged with the active epoch. A frame whose final mask is zero
is read out of the ingress buffer and discarded. ``DROP_COUNT`` counts it
at edge 3, where edge 0 transfers its first word, possibly before its last
word arrives. A read performed in the core cycle that starts at edge 3
already returns the new count.
Any other frame goes to each partition k whose slice
``mask[16k+15:16k]`` is not zero. Port disable is applied later, in the
partitions, and does not change the final mask or ``DROP_COUNT``.

After a core reset both tree masks are zero, so all frames are dropped until
you write the tree masks and commit them.

Admission
---------

The top keeps, for each partition, a count of free queue entries (0 to 32) and
of free bank words (0 to 1,024 with four banks). A frame starts on the write
bus only when each partition that it targets has at least one free entry and
at least 136 free bank words. At the start the top charges each target one
entry and 136 bank words. When it sends the frame's last word it gives back
136 - 2n bank words, and the retirement in the partition gives back one entry
and 2n words, so the net charge is 2n. Frames go on the write bus whole, in
arrival order, at most one bus word a cycle.

Two cases ask for more room:

* The lookup record of a frame arrives one cycle after its first word can
  leave the ingress buffer. A frame that starts before its record is ready
  needs room in all four partitions and is charged to all four. On the next
  edge the partitions that it does not target get their charge back, and a
  dropped frame gives back all four.
* Every adjustment passes through a register before it reaches the counters.
  While a charge is still on its way, a partition must have room for two
  frames (two entries and 272 bank words).

Neither case changes which frames a port receives or their order.

Egress ports
------------

Egress word format
~~~~~~~~~~~~~~~~~~

Each port sends a frame as 64-bit egress words, the lower 32-bit word of the
frame in ``eg_data[31:0]``. A frame of D words gives ceil(D/2) egress words.

=============  ===========================================================
Signal         Value
=============  ===========================================================
``eg_valid``   1 for each egress word
``eg_sof``     1 on the first egress word of a frame
``eg_eof``     1 on the last egress word of a frame
``eg_half``    1 on the last egress word when D is odd, and 0 otherwise
``eg_err``     1 on the last egress word of a frame that ends in error
``eg_data``    frame words 2j and 2j+1 in bits 31:0 and 63:32 of word j
=============  ===========================================================

When ``eg_half`` is 1, ``eg_data[63:32]`` is 0. ``eg_half`` and ``eg_err``
are 0 whenever ``eg_eof`` is 0. When ``eg_valid`` is 0, ``eg_sof``,
``eg_eof``, ``eg_half`` and ``eg_err`` are 0 and ``eg_data`` holds the last
word that the port sent. After a reset ``eg_data`` is 0 until the port's
first word.

Lengths
~~~~~~~

The partition stores a bus word as two 128-bit bank words, so a frame of n
bus words is allocated 2n bank words. A port reads only the bank words that
hold data, R = 2(n-1) + 1 when w is 4 or less and R = 2(n-1) + 2 when w is
greater than 4. The partition reports the allocated length 2n when the frame
retires.

===========  ====  ==  ==  =========  ===  ============  ===========
Frame        D     n   w   Allocated  R    Egress words  ``eg_half``
===========  ====  ==  ==  =========  ===  ============  ===========
4 bytes      1     1   1   2          1    1             1
32 bytes     8     1   8   2          2    4             0
36 bytes     9     2   1   4          3    5             1
60 bytes     15    2   7   4          4    8             1
2,148 bytes  537   68  1   136        135  269           1
===========  ====  ==  ==  =========  ===  ============  ===========

Order and gaps
~~~~~~~~~~~~~~

Each port sends, in arrival order, exactly the frames whose final mask names
it, less the copies that port disable removes. Frames on one port never
interleave. A frame's egress words may have gaps with ``eg_valid`` at 0,
because 16 ports share the read bandwidth of a partition's banks. A port that
has picked a frame always sends it whole, without needing further credits
and whatever its disable bit does. Ports run independently, so the order of
frames across ports is free.

Credits
~~~~~~~

Each port has an 8-bit frame-credit counter. It is 0 after reset, rises by
one for each cycle in which ``cr_return`` is 1 (a level held for several
cycles returns one credit a cycle) and falls by one for each frame that the port
starts. A port starts a frame when it picks it from the queue, at least four
cycles before the frame's ``eg_sof``, and only while its counter is at least
1. The counter applies a pick one cycle after it. A MAC must not offer more
than 255 frame buffers to a port. At 255 a return is lost, also one that
reaches the counter in the cycle of a pick (a ``cr_return`` pulse sampled at
the edge before the pick), which then leaves it at 254. ``cr_return`` passes
through an input register, so a return can be used for a start a few cycles
after its pulse. The bound that you can rely on is given under `Latency and
throughput`_.

``eg_live[p]`` is 0 while port p's partition is in reset and rises one cycle
after the partition's internal reset releases. One flop drives the
``eg_live`` bits of a partition, so its 16 ports rise and fall together.
Returns are counted only while ``eg_live`` is 1, and pulses seen while it is
0 are ignored. When ``eg_live[p]`` rises, the MAC must discard any partial
frame it holds and return one credit for each free frame buffer it has. A testbench acts as the
MAC and follows the same rule.

Port disable
~~~~~~~~~~~~

A port is disabled while its bit in ``PORT_DISABLE_LO`` or
``PORT_DISABLE_HI`` is 1. A disabled port takes no new frame. Its bit is
cleared in all queued entries, and in each entry allocated while it is
disabled, without sending and without taking a credit. A copy that the port
picked before the disable reached its partition counts as started, because
its credit is already taken, so it is sent whole even if its ``eg_sof`` comes
after the ``reg_ack`` of the write. A disabled port therefore never holds
back a retirement or a table flip. Credits are still counted while the port
is disabled.

Every frame is delivered to a port whole or not at all. A frame whose first
word is transferred after the ``reg_ack`` of the write that disables the port
is not sent to it. A frame whose first word is transferred after the
``reg_ack`` of the write that enables it again is sent to it if the mask
names the port. Frames queued while the port was disabled are not sent to it
after it is enabled. For a frame that is in the engine when the write takes
effect, either outcome is allowed.

Latency and throughput
----------------------

Latency counts from the edge that transfers a frame's first word (edge 0) to
the first edge at which ``eg_valid`` and ``eg_sof`` are 1 at a port that the
frame goes to, with the engine idle and credits open.

===========================  ==================================================
Figure                       Value
===========================  ==================================================
Latency                      10 cycles in each partition that the frame goes to,
                             or 11 when the frame's third bus word is transferred
                             at edge 3
Ingress and write bus        one bus word a cycle
Egress port                  one 64-bit word a cycle at most
Port idle between frames     2 cycles from ``eg_eof`` to the next ``eg_sof``
                             after a frame of an even number of egress words and
                             3 after an odd number, one fewer when the next frame
                             is the newest written into the partition (a lone
                             port with credits open and its frames stored)
Credit return to ``eg_sof``  at most 7 cycles, frame already queued, no other
                             frame being written into the partition
Credit return to ``eg_sof``  at most 37 cycles, frame already stored, whatever the
under contention             other ports do, while no frame is being written into
                             the partition
Storm frame time             at most 600 cycles per 2,148-byte frame per partition
===========================  ==================================================

In an idle engine with credits open, the first copy of a frame in each
partition that it goes to has its ``eg_sof`` exactly 10 cycles after edge 0,
or 11 when the frame's third bus word is transferred at edge 3. That word's
bank write then takes bank 0 in the cycle of the first read. The requirement
allows 13. Further ports of the same partition share its
banks and start later.

A port that is the only one of its partition that the frame goes to sends one
egress word a cycle from ``eg_sof`` to ``eg_eof`` when the frame's bus words
are offered back to back. While the frame is still
being written, the writes take the banks unconditionally, so the port may
rest for exactly one cycle before egress word 4k (k at least 1), and at no
other word. A frame that is already stored is sent without a rest, while no
other frame is being written into its partition.

A frame that waits for a credit starts from its stored descriptor. When a
port has frames queued and no credit, in an otherwise idle engine, in which
no frame but that next one is being written into the partition, the
``eg_sof`` of its next frame comes at most 7 cycles after the edge that
samples a single ``cr_return`` pulse.

Other ports of the same partition can delay that start in two places. The
descriptor memory gives one read a cycle to the waiting ports in turn, so at
most 15 reads for other ports go ahead of the port's own. The bank that holds
the frame's first word then serves the ports that ask for it in round-robin
order, so at most 15 reads for other ports go ahead there as well, as long as
no frame is being written into the partition, because a write takes the bank
first. The bound under contention in the table is therefore the idle figure
plus 30 cycles. It applies to a port that has a stored frame queued and no
credit when the return arrives.

In the broadcast storm, frames of 2,148 bytes go back to back to all 64
ports with credits open. A partition then needs 136 bank writes and
16 x 135 bank reads per frame, 2,296 bank cycles or 574 cycles on four banks,
so each port runs at about half its rate and ``in_ready`` is 0 for most of
the time. The storm run measures the mean number of cycles per frame in each
partition.

Register port
-------------

Handshake
~~~~~~~~~

You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and
hold all four until ``reg_ack``. The block pulses ``reg_ack`` for one cycle,
with ``reg_rdata`` valid in that cycle. You drop ``reg_req`` in the next
cycle and keep it low for at least that cycle. The table gives the values
held in each cycle of ``mgmt_clk``.

=======  ===========  ===========  =============  ======================================
Cycle    ``reg_req``  ``reg_ack``  ``reg_rdata``  Event
=======  ===========  ===========  =============  ======================================
a        1            0                           request raised
a+1      1            0                           access in progress, until cycle k
k        1            1            valid          acknowledge
k+1      0            0                           request low
k+2      1 or 0       0                           earliest next request
=======  ===========  ===========  =============  ======================================

The edge that ends cycle k still samples the old request, and the block
ignores it. The block takes the next request only after it has seen
``reg_req`` low. A synchronous master that sees ``reg_ack`` at that edge and
drops ``reg_req`` right after it meets the rule. Each access is
acknowledged within 40 cycles of ``mgmt_clk`` when no core reset is in
progress (about 12 is expected). Accesses never wait for a table flip.

Register map
~~~~~~~~~~~~

Addresses are word addresses.

==============  ===================  ======  ==========  ===============================================
Address         Name                 Access  Reset       Meaning
==============  ===================  ======  ==========  ===============================================
0x0000          ``ID``               RO      0x4D524531  constant
0x0001          ``STATUS``           RO      0           bit 0 flip pending, bit 1 active epoch, bit 2 ingress closed for a flip, bit 3 frame dropped (``DROP_SEEN``)
0x0002          ``COMMIT``           WO                  a write with bit 0 set requests a flip, bit 0 clear does nothing
0x0004          ``PORT_DISABLE_LO``  RW      0           ports 31 to 0, 1 disables
0x0005          ``PORT_DISABLE_HI``  RW      0           ports 63 to 32
0x0008          ``DROP_COUNT``       RC      0           frames with a zero final mask, saturates at 0xFFFFFFFF
0x0009          ``ERROR_COUNT``      RC      0           framing errors, saturates at 0xFFFFFFFF
0x0010          ``TREE_ISL_LO``      RW      0           shadow, ISLs on the principal tree, ports 31 to 0
0x0011          ``TREE_ISL_HI``      RW      0           shadow, ports 63 to 32
0x0012          ``LOCAL_FPORT_LO``   RW      0           shadow, local F_Ports, ports 31 to 0
0x0013          ``LOCAL_FPORT_HI``   RW      0           shadow, ports 63 to 32
0x1000 + 2g     ``ALIAS_LO[g]``      RW      not reset   shadow alias entry g (0 to 255), bits 31 to 0
0x1001 + 2g     ``ALIAS_HI[g]``      RW      not reset   shadow alias entry g, bits 63 to 32
==============  ===================  ======  ==========  ===============================================

The alias entries are written 64 bits at a time. A write to any
``ALIAS_HI[g]`` stores its data in a single staging register (reset value 0)
and does not write the table. A write to ``ALIAS_LO[g]`` stores the staging
register and its data together into shadow entry g. The staging register
keeps its value afterwards. A read of ``ALIAS_LO[g]`` or ``ALIAS_HI[g]``
returns the shadow entry's bits, never the staging register. The alias
tables are memories that no reset clears, so you must write each entry you
use after power-up.

Reads of the tree masks and alias entries return the shadow copies. Reads of
``COMMIT`` and of any address not in the map return 0. Writes to read-only
registers and to addresses not in the map are ignored.

Access RC (from release 1.1): a read returns the count, and a write of any
data clears the counter to 0. The clear is performed like any other write,
also while a flip is pending, and is acknowledged with ``reg_rdata`` 0. It
takes effect in the core cycle that performs the access, and a read
acknowledged after it counts only events from that cycle on. A read returns
the count held at the start of the core cycle that performs it. The core reset
clears both counters as well, and the management reset clears neither.
A clear and an event in the same core cycle leave the counter at 1 (see
`Requests that meet`_), and a clear of a saturated counter leaves it at 0.
A clear that is the first access after a core reset, including one raised
during the reset, is performed only once the core side has left reset, so
it meets the counter at its reset value 0. The counter then reads the events
counted from the cycle of the clear on, that cycle included as above. A
clear that is the first access after a management reset alone clears the
count that the core side kept through that reset.

Bit 3 of ``STATUS`` (from release 2.2), ``DROP_SEEN``, tells you that a
frame has been dropped since ``DROP_COUNT`` was last cleared, without a
second read. It is 1 exactly when ``DROP_COUNT`` is not 0, at every core
cycle, and follows these rules:

* It is set in the core cycle in which ``DROP_COUNT`` counts a frame, also
  while the counter is saturated at 0xFFFFFFFF.
* It is cleared in the core cycle that performs a write to ``DROP_COUNT``.
  A clear and a dropped frame in one core cycle leave it at 1, as the counter
  is left at 1. A clear of a saturated counter with no frame in that cycle
  leaves it at 0.
* Writes to other addresses, ``ERROR_COUNT`` included, never change it.
* The core reset clears it, and the management reset does not. A clear that
  is the first access after a core reset is performed once the core side has
  left reset, as for the counter, and leaves the bit at 0 unless a frame is
  dropped in that cycle.
* A read of ``STATUS`` returns the bit as held at the start of the core cycle
  that performs the read, the same rule as for the counters, so a read
  performed in the cycle of a clear still returns 1.

Write acknowledge
~~~~~~~~~~~~~~~~~

For a write, ``reg_rdata`` with ``reg_ack`` is 0 when the write was performed
and 1 (BUSY) when it was refused. While a flip is pending, writes to the
shadow tree masks, to ``ALIAS_LO[g]`` and every write to ``COMMIT``, whatever
its bit 0, are refused and change nothing. All other writes are performed,
including ``ALIAS_HI[g]`` into the staging register and ``PORT_DISABLE``.

Table update
------------

The alias table is held twice, in two 256 x 64 memories, and the tree masks
twice, in flops. The lookup reads the active copy and the register port writes
the shadow copy. To change the tables you write the shadow and then write
``COMMIT``.

#. The commit sets the flip pending (``STATUS`` bit 0) and takes effect from
   the cycle after the core domain performs it. Its ``reg_ack`` comes only
   after that.
#. The ingress closes at the next frame boundary. If no frame is open, it
   closes at once. Otherwise it closes at the edge that transfers the open
   frame's last word. That is its ``in_eof`` word, a word with ``in_sof``
   that ends it (see `Framing errors`_) or, for a frame cut short, the
   ``in_eof`` word that ends the discarded tail. While closed, ``in_ready``
   is 0 and ``STATUS`` bit 2 is 1. A frame is never split.
#. The engine drains. It waits until the ingress buffer, the lookup and the
   write pipeline are empty and all four partitions have all 32 entries free,
   which means all frames have left all ports.
#. The flip swaps active and shadow copies of the alias table and the tree
   masks, toggles the epoch (``STATUS`` bit 1), clears the flip pending and
   reopens the ingress.

A frame whose first word is transferred before you raise ``reg_req`` for a
commit that is performed is looked up in the old tables, and a frame whose
first word is transferred after its ``reg_ack`` in the new ones. Of the
frames in between, any number of the earliest may use the old tables, and
all the others use the new ones. Each frame uses one set of tables whole. A
port without credits holds the flip, and the ingress with it, until its
credits return or it is disabled.

The hardware copies nothing at a flip. The shadow then holds the tables that
were active before it. You must write your changes into the shadow again
before the next commit, or that commit will bring back the older tables.

Framing errors
--------------

The ingress handles words that break the framing rules as follows. Each case
counts one in ``ERROR_COUNT`` at edge 1, where edge 0 transfers the word that
breaks the framing, and no frame is split. A read performed in the core cycle
that starts at edge 1 already returns the new count.

=================================================  ==================================================
Case                                               Outcome
=================================================  ==================================================
Word without ``in_sof`` while no frame is open     discarded
Word with ``in_sof`` while a frame is open         stored as the open frame's last word with w = 8 and
                                                   the error mark, and starts no new frame
68th word without ``in_eof``                       the frame ends at this word with w = 8 and the error
                                                   mark. Later words up to and including the next
                                                   ``in_eof`` word are transferred and discarded
68th word with ``in_eof`` and ``in_words`` not 1   the frame ends at this word with w = ``in_words``
                                                   (0 read as 8) and the error mark
=================================================  ==================================================

A frame with the error mark is sent like any other, with ``eg_err`` on its
last egress word. Words of a discarded tail are discarded up to and
including its ``in_eof`` word, even when they carry ``in_sof``, and are not
counted again. When two rules apply to the word that ends a frame, the
``in_sof`` rule wins. A frame of 68 words whose last word has ``in_eof`` and
an ``in_words`` of 1 is legal.

Requests that meet
------------------

=================================================  ==================================================
Case                                               Outcome
=================================================  ==================================================
Several ports pick in one cycle                    all picks succeed, on one entry or several. Each
                                                   port takes a credit and clears its mask bit.
                                                   The descriptor memory gives one read a cycle,
                                                   to the waiting ports in turn by port number,
                                                   from port 0 after a core reset, and every port
                                                   waiting for that entry takes it. A port has its
                                                   descriptor at most 17 edges after its pick. The
                                                   order of their first words is free
A pick and a retirement in one cycle               independent, because they concern different
                                                   entries. An entry retires only when its mask is
                                                   zero and no port is copying it, so an entry that
                                                   a port picks cannot retire in that cycle
Credit return at 255                               lost, the counter stays at 255
Credit return and pick in one cycle                the counter does not change (also at 1),
                                                   except at 255, where the return is lost
Credit return while ``eg_live`` is 0               ignored
Shadow register write while a flip is pending      refused with BUSY, shadow unchanged
``COMMIT`` while a flip is pending                 refused with BUSY whatever its bit 0, the pending
                                                   flip is unchanged
``COMMIT`` with the ingress idle                   the ingress closes at once and the flip follows
                                                   the drain
``COMMIT`` during a frame                          the frame is transferred whole, then the ingress
                                                   closes
Bank write and bank reads in one cycle             the write takes the bank, reads wait. Ports that
                                                   want one bank are served in round-robin order
Read of a bank word not yet written                never issued, the port waits for the write path
                                                   (cut-through)
Descriptor write and read of one entry in a cycle  never happens. The write path supplies the
                                                   descriptor of the most recently written frame,
                                                   complete or not, and the register file serves
                                                   only older entries
Frame for a partition without room                 the frame waits at the head of the ingress buffer
                                                   and all later frames wait behind it, even one
                                                   for other partitions. ``in_ready`` falls at the
                                                   thresholds given under Transfers
Register write and lookup on one alias entry       the write goes to the shadow memory and the lookup
                                                   reads the active one, so they never meet
Counter clear and counted event in one cycle       the counter is 1 after that cycle: the clear
                                                   takes the old count and the event counts after
                                                   it, also when the count was saturated
``DROP_COUNT`` clear and dropped frame in one      ``STATUS`` bit 3 is 1 after that cycle, as
cycle                                              ``DROP_COUNT`` is 1
``PORT_DISABLE`` write during a copy               the copy finishes, also when the port has picked
                                                   the frame but not yet sent ``eg_sof``
=================================================  ==================================================

Resets
------

Sequence
~~~~~~~~

``rst_n`` and ``mgmt_rst_n`` are asynchronous inputs. Each is synchronized in
its clock domain with both assertion and release taken on the clock,
through two synchronizer flops and one reset flop. Take edge 1 as the first
edge at which the first synchronizer flop samples the reset low.

=====  =========================================================================
Edge   Core reset (``rst_n``)
=====  =========================================================================
1      first synchronizer flop samples 0
2      early reset asserted
3      ``in_ready`` cleared, last edge at which a word can be transferred
4      top logic cleared
7      partition logic cleared, ``eg_*`` outputs and ``eg_live`` at 0
=====  =========================================================================

The management side follows the same count on ``mgmt_clk``, with
``reg_ack`` cleared at edge 3 and the management logic cleared at edge 4.
If the reset falls close to an edge, edge 1 may be the next one. The release
follows the same chain. Counting the first edge that samples ``rst_n`` high
as edge 1, the top logic runs again from edge 4 and the partitions from
edge 7. ``eg_live`` rises within 10 cycles, and ``in_ready`` within 16 cycles,
of the rise of ``rst_n``.

No port accepts a transfer while the logic behind it is in reset.
``in_ready`` and ``reg_ack`` are 0 from the edge before their logic enters
reset until that logic has left it, and ``cr_return`` is ignored while
``eg_live`` is 0. No register access is performed while the core side is in
reset. The core side also takes no new access from the second ``clk`` edge
that samples ``mgmt_rst_n`` low until the second that samples it high, so a
power-up with both resets at their minimum lengths performs no access that a
host did not raise, whatever state the management side starts in.

Minimum length
~~~~~~~~~~~~~~

``rst_n`` must stay low for at least 16 cycles of ``clk``, and ``mgmt_rst_n``
for at least 16 cycles of ``mgmt_clk``, with both clocks running. This covers
the synchronizer, the reset pipeline to the partitions and the crossing of
the register handshake in both directions. A pulse of at least that length
always takes effect, and a shorter one may or may not.

What each reset clears
~~~~~~~~~~~~~~~~~~~~~~

==============================  ====================================  ==============================
State                           Core reset                            Management reset
==============================  ====================================  ==============================
Ingress buffer, lookup          emptied                               kept
Admission counts                all entries and bank words free       kept
Queues, copies in progress      emptied, partial frames cut off       kept
Credit counters, ``eg_live``    0                                     kept
``eg_*`` outputs                0                                     kept
Active table select, epoch      table 0, epoch 0                      kept
Flip pending, ingress closed    cleared                               kept
Tree masks, both copies         0                                     kept
Alias tables, staging register  tables kept, staging 0                kept
``PORT_DISABLE``, counters      0                                     kept
``STATUS`` bit 3                0                                     kept
Register handshake              core side cleared                     management side cleared,
                                                                      ``reg_ack`` 0
==============================  ====================================  ==============================

A core reset alone does not disturb the management side, which holds an
access that is in progress, or that starts during the core reset, until the
core side has left reset. The core side then performs it on the reset state
and acknowledges it exactly once. It may also have been performed once
before the reset, but the reset then cleared its effect.

An access that the core side performed just before ``rst_n`` fell may
instead be acknowledged from before the reset. It is then not performed
again, and the reset clears its effect, so you must read the register to
learn its state. Such a ``reg_ack`` comes at most 4 cycles of ``clk`` plus 5
cycles of ``mgmt_clk`` after ``rst_n`` falls. Every later ``reg_ack``
acknowledges an access performed after the core reset.

A frame that a port was sending when the core reset came is cut off, and the
MAC discards it when ``eg_live`` rises.

A management reset alone does not disturb the core domain. Traffic, the
tables and a pending flip go on. An access in progress when it asserts is
performed completely or not at all. Its ``reg_ack`` may still come at edges
1 to 3 of the reset, and then the access was performed. From edge 4 none
comes. You can read
``STATUS`` or the register concerned afterwards to find out which. You may
raise ``reg_req`` in the first cycle after ``mgmt_rst_n`` rises, and the
access is then taken once the management logic has left reset.

Egress partition ports
----------------------

The partition is hardened once and placed four times. The top connects
partition k's ``eg_*``, ``eg_live`` and ``cr_return`` to ports 16k to 16k+15,
and gives it bits 16k to 16k+15 of the final mask and of ``PORT_DISABLE``.

=================  ===  =====  =====================================================
Port               Dir  Width  Meaning
=================  ===  =====  =====================================================
``clk``            in   1      core clock
``rst_n``          in   1      synchronous reset, active low, a pipelined copy of
                               the top's core reset
``wr_valid``       in   1      a bus word is on the write bus
``wr_sof``         in   1      first word of a frame
``wr_eof``         in   1      last word of a frame
``wr_words``       in   3      valid 32-bit words in the ``wr_eof`` word, 0 means 8
``wr_err``         in   1      with ``wr_eof``, the frame is in error
``wr_epoch``       in   1      table epoch of the frame
``wr_port``        in   6      arrival port of the frame
``wr_data``        in   256    bank word 2j in bits 127:0, bank word 2j+1 in 255:128
``wr_mask``        in   16     this partition's slice of the final mask
``pt_disable``     in   16     port disable bits, a level
``pt_ret_valid``   out  1      an entry retired this cycle
``pt_ret_words``   out  8      bank words allocated to the retired entry (2n)
``pt_ret_epoch``   out  1      epoch of the retired entry
``eg_valid``       out  16     as at the top, port i of the partition in bit i
``eg_sof``         out  16
``eg_eof``         out  16
``eg_half``        out  16
``eg_err``         out  16
``eg_data``        out  1024   port i is ``eg_data[64i+63:64i]``
``eg_live``        out  16
``cr_return``      in   16
``scan_en``        in   1      scan shift enable
``scan_in``        in   8      chain inputs
``scan_out``       out  8      chain outputs
=================  ===  =====  =====================================================

The write bus is shared by all four partitions. ``wr_epoch``, ``wr_port``
and ``wr_mask`` are held for all words of a frame. A partition
takes a word only when ``wr_valid`` is 1 and its ``wr_mask`` is not zero, so a
frame for other partitions passes it by. The partition makes no framing
checks, since the top puts only well-framed frames on the write bus. A frame
starts on an even bank-word address, and bank word a is in bank a mod
``BANKS`` (4), so each bus word writes two banks in one cycle.
``pt_ret_valid`` pulses at most once a cycle, for the oldest entry, and
entries retire in arrival order. The top reads ``pt_ret_epoch`` only in an
assertion that every retired entry belongs to the active epoch.

All partition outputs come straight from flops, and all inputs go into
flops before any logic, so no path runs from an input pin to an output pin.
``pt_disable`` is in the ``clk`` domain. The partition registers its
``rst_n`` once more before use.
