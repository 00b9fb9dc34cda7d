Protocol models
===============

Two Murphi models check the ordering rules of Hoopoe-MRE before the RTL of
the queue and table control is final. Every port must receive exactly the
frames that the mask of their own epoch names, in arrival order, with no
duplicate and no gap across an epoch flip, under credit stalls and port
disable. ``models/table_update.m`` is a message model of the table-update
protocol across the top and the partitions. ``models/queue_pipeline.m``
follows one partition's queue cycle by cycle. Both run at the smallest size
at which requests collide, and both are checked exhaustively by rumur
(Debian package ``rumur``, version 2025.02.02).

Running the models
------------------

Run both models from the repository root with::

    make model

which is the same as ``make -f mk/model.mk model``. Each model is compiled
to a verifier in ``build/models/``, built with ``-O2 -mcx16`` and run on four
threads. The run prints every cover with its hit count, the states explored
and PASS or FAIL, and the full log stays in ``build/models/NAME.log``. A
model fails on any error, on a cover that is never hit, on a crash, on a
missing ``rumur`` and when it runs longer than 300 seconds. ``make model``
is not part of CI.

==================  ==========  =============  ========  ======
Model               States      Rules fired    Time (s)  Result
==================  ==========  =============  ========  ======
``table_update``    2,082,336   18,451,092     95        PASS
``queue_pipeline``  5,345,916   22,439,788     140       PASS
==================  ==========  =============  ========  ======

The times are for four threads of the build machine.

Table update model
------------------

The model is a set of units that exchange messages. A message that a unit
does not expect in its present state is an error, for example a frame end
with no frame in progress, a frame start with no free entry, or a
retirement return that the top has not charged.

=====================  =============================================================
Unit                   What it does in the model
=====================  =============================================================
Switch core            sends frames of one or two bus words while ``in_ready`` is 1
Ingress and lookup     accepts words, looks frames up in arrival order in the active
                       table and tags them with the epoch
Admission              charges one entry and 4 bank words per target partition at
                       the frame start, returns the unused part at the frame end
Write bus              carries START and FINISH messages to each target partition
Partition              allocates entries and bank words, clears disabled ports,
                       retires in order and sends retirement returns to the top
Port                   picks the oldest entry that names it, reads the frame's R
                       bank words and delivers it
Table control          COMMIT, closing at a frame boundary, drain and flip
Register port          shadow writes, ``COMMIT`` and ``PORT_DISABLE``, with BUSY
                       while a flip is pending
Software               records what it wrote and committed, as the scoreboard's
                       reference
=====================  =============================================================

===========================  ======================================================
Size                         Value
===========================  ======================================================
Partitions                   2, with one port each
Queue entries                2 per partition
Bank words                   6 per partition, 4 reserved at a frame start
Frames                       2, of one or two bus words, last bank word half used
Ingress buffer               2 frames
Write-bus channel            1 message per partition
Table values                 3 (both ports, port 0 only, no port)
MAC with no credit return    none, port 0 or port 1, chosen at reset
===========================  ======================================================

The model checks the following properties.

===========================================  ===================================================
Property                                     Check
===========================================  ===================================================
Each port receives its frames in order       at each delivery, no older frame that names the
                                             port is still owed, and no frame arrives twice
Masks follow the epoch                       the lookup mask equals the mask of the tables that
                                             software committed for the frame's epoch
Tables                                       the active table is the one committed, the shadow
                                             holds exactly the writes acknowledged without BUSY
Ingress closes at a frame boundary           invariant, and only while a flip is pending
Bank words and entries are conserved         free count at the top, reservations, write-bus
                                             messages, owned words and returns add up to the
                                             partition's size
Ownership                                    a frame start overlaps no owned word, a port reads
                                             only words of its own frame, a word is never freed
                                             twice
Returns                                      every retirement return carries the active epoch
Drain and flip                               from every state you can reach a state with all
                                             frames delivered and no flip pending (liveness)
===========================================  ===================================================

Fourteen covers show that the interesting cases occur, among them a flip
held by a queued frame, shadow writes and commits refused with BUSY, a
commit during an open frame, a copy discarded by port disable, a port that
picks an entry still being written, and a flip after the dead MAC's port
was disabled.

The model leaves the following out:

- Credits are not counted. A live port may pick at any later step, which
  covers every pattern of credit returns, and the port whose MAC never
  returns a credit never picks. The pipeline model counts credits.
- Register accesses are atomic with their acknowledgement, and the crossing
  to the management clock is not modelled.
- Frames arrive from a port outside the model. Framing errors, frame data,
  resets and ``eg_live`` are not modelled.
- Port disable selects at most one port at a time.
- An empty partition restarts its bank-word ring at address 0, which is
  equivalent by rotation and only reduces the states.

Queue pipeline model
--------------------

The model follows one partition edge by edge, in the order of the
specification's latency table. Each clock step takes the inputs of one
cycle (the write-bus word with its mask and length, and the credit returns
of every port), decides everything from the present registers, and then
updates them together.

=======================  ============================================================
Stage                    Behaviour in the model
=======================  ============================================================
Input register           holds the write-bus word launched by the top's admission
Write path               writes two bank words, allocates the entry on the first
                         word, publishes the frame in progress (entry, start, open,
                         count), writes the descriptor with the last word
Pick                     an idle port with a credit picks the oldest entry that
                         names it, clears its mask bit and takes the credit one
                         cycle late
Descriptor               a waiting port takes the published frame (bypass),
                         otherwise asks the descriptor memory; one read a cycle, in
                         turn by port number, and every port waiting for the read
                         entry takes it
Bank arbiter             the write takes its two banks, then round robin over the
                         requesting ports
Reader                   registered request, one cycle of rest after each grant,
                         reads up to the published count while the frame is open
Retirement               the head retires when complete, with a zero mask and no
                         port copying it, and returns its allocated words
Top                      takes the return one cycle later and admits a frame only
                         with one entry and 4 bank words free
=======================  ============================================================

===========================  ======================================================
Size                         Value
===========================  ======================================================
Ports                        2
Queue entries                3
Banks                        2 of 4 words (8 bank words)
Frames                       1 or 2 bus words, last bank word full or half used
Credit counter               0 to 2, saturating
===========================  ======================================================

The model checks the following properties.

===========================================  ===================================================
Property                                     Check
===========================================  ===================================================
Data                                         every bank read returns a written word of the
                                             port's own frame, at the expected word index
Order                                        a port starts a frame only when no older entry
                                             still owes it a copy, and never starts one twice
Ownership                                    no write overwrites a live word, no word is freed
                                             twice, nothing is returned that the top did not
                                             charge, and all entries and words are back when
                                             the partition is idle
Descriptors                                  the bypass and the descriptor memory give the
                                             frame's own start and read length, and a port
                                             never follows the write count of another frame
Credits                                      a port starts a frame only with a credit, counted
                                             by a separate reference counter
Descriptor wait                              a port spends at most 2 cycles (the number of
                                             ports) waiting for the descriptor memory
Progress                                     from any state, with no new frame and every credit
                                             returned, the partition never goes more than one
                                             cycle without a pick, grant, read, write or
                                             retirement until it is idle
===========================================  ===================================================

The progress check replaces a liveness property. From any state the
environment may enter a drain mode, in which the top sends no new frame and
every credit returns each cycle. Since the work left is then finite, a
bound on the cycles without progress proves that the partition drains. Both
bounds are tight: lowering either one gives a counterexample.

Thirteen covers show the collisions, among them two ports picking different
entries in one cycle, two ports taking one descriptor read, the bypass for
a frame in progress and for a complete newest frame, a write taking the
bank a port asks for, two ports asking for one bank, a port reading the
last word published, and a retirement while the next frame is written.

The model leaves the following out:

- Port disable and the epoch, which the table update model covers.
- The crossbar, the egress register and the egress word format. Data is
  checked where the bank is read, since the word cannot change before it
  reaches the egress register.
- The top's launch register. The top's choice goes straight into the
  partition input register, so freed words can be written again one cycle
  earlier than in the design, which makes the check stricter.
- Resets and ``eg_live``.
- With two banks every write takes both banks, so a read never proceeds
  beside a write in the same cycle.
- Entry numbers and bank-word addresses are renumbered after each cycle so
  that the head entry is 0 and the oldest frame starts at address 0, which
  is equivalent by rotation. A published frame that has retired is
  forgotten, since no port can ask for it.

Decisions
---------

The specification settles which frames use the old tables around a commit
(*Hoopoe-MRE interface*, Table update), which copies port disable may drop
(Port disable), the credit rules (Credits) and the descriptor of the newest
frame (Requests that meet). The models follow those rules. The following
points were decided in the models because the specification does not state
them. They belong in the specification, and each one can also be an RTL
assertion.

#. Retirement returns always carry the active epoch. The drain waits for
   every entry, so a return with the other epoch means that a flip left a
   frame behind. The top's RTL asserts this on ``pt_ret_epoch``.
#. The drain is judged on the top's own admission counters, as in the RTL.
   All 32 entries are free in the top's count only after every retirement
   return has arrived, so no return can cross a flip.
#. The drain must include the ingress buffer and the lookup, not only the
   queues. A flip with a frame still in the ingress buffer looks that frame
   up in the new tables (see the counterexamples).
#. A port that follows the published count of an open frame never sees the
   count of another frame. The write path publishes each state for at least
   one cycle and the port samples it every cycle, so the reader need not
   compare entry numbers. The pipeline model asserts it.
#. The head may retire in the cycle after a port's last bank grant. The
   read data is taken on the next edge, and the top cannot write the freed
   words until at least three edges later.

Counterexamples
---------------

The committed models have no counterexample. To show that each check works,
the faults below were put into copies of the models in ``build/models/``.
Each copy reported the listed error, and none of them was kept. The last
column names the testbench case that should catch the same fault in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 28 28 8 36

   * - Fault in the copy
     - Error reported
     - Steps
     - Testbench case
   * - Flip without waiting for the queues
     - retirement return from a past epoch
     - 13
     - ``tables``: commit with a frame queued for a port without credits. The flip,
       and ``STATUS`` bit 0, must wait until that frame is sent.
   * - Flip without waiting for the ingress buffer and lookup
     - lookup used a table that software did not commit for the frame's epoch
     - 4
     - ``tables``: commit right after a frame's first word, with a shadow table that
       differs from the active one. The frame must use the old tables.
   * - Shadow write performed during a pending flip
     - active table is the one software committed
     - 3
     - ``tables``: shadow write while ``STATUS`` bit 0 is 1. It must answer BUSY, and
       the frames after the flip must use the committed value.
   * - Top returns 4 - R instead of 4 - 2n at the frame end
     - bank words are conserved
     - 5
     - ``long``: many frames with short last words. No bank word may be lost or
       reused early.
   * - Port picks the younger of two entries
     - gap: a port received a frame before an older one that names it
     - 14
     - ``random`` and ``credits``: two frames queued for a stalled port, then one
       credit. They must arrive in order.
   * - Port disable leaves the port's bit in queued entries
     - liveness: traffic drains and every flip completes
     - 25
     - ``disable``: a port without credits holds a commit until it is disabled, and
       the flip must then complete.
   * - Ingress closes at the commit in the middle of a frame
     - ingress closes only at a frame boundary
     - 2
     - ``tables``: commit during an open frame. The frame must arrive whole.
   * - Pipeline: pick of the youngest eligible entry
     - gap: a port started a frame before an older one that names it
     - 11
     - ``random`` and ``credits``, as above.
   * - Pipeline: no bypass, the frame in progress read from the descriptor memory
     - descriptor read of an entry whose descriptor is not yet written
     - 22
     - ``latency``: a port picks a frame whose last word is not yet written.
   * - Pipeline: retirement while a port still copies the head
     - frame retired before a port that its mask names received it
     - 4
     - ``random``: every egress word checked against the model.
   * - Pipeline: reader limit one word past the published count
     - port read a bank word that holds no written data
     - 25
     - ``random``: gaps on the write bus while ports cut through.
   * - Pipeline: retirement returns R instead of 2n
     - every entry and bank word comes back when idle
     - 22
     - ``long``, as above.
   * - Pipeline: late credit decrement lost
     - a port started a frame without a credit
     - 7
     - ``credits``: 260 returns against the saturating counter, then count the
       frames sent.
   * - Pipeline: descriptor wait bound lowered to 1 cycle
     - a picked port waited too long for its descriptor
     - 7
     - ``credits``: returns to several ports while they wait for different entries.
       The RTL's descriptor assertion allows 16 cycles at 16 ports.
   * - Pipeline: drain bound lowered to 0 cycles
     - no progress while draining
     - 8
     - ``random``: every frame is delivered at the end of the run.

An earlier version of the pipeline model granted descriptor reads to the
oldest waiting entry, as the first version of the specification did, and let
a port request its first bank word in the cycle its descriptor arrived. In a
scripted run of a copy with four ports and six entries, one port waited more
than 4 cycles (the number of ports) for its descriptor, because the other
ports finished one-word frames and picked older entries again while it
waited. The specification has since changed the arbiter to turns by port
number, which the model now follows. With the specification's reader timing,
a similar scripted run with four ports and seven entries stays within 4
cycles for both arbiters, because a port that finishes a copy comes back to
the arbiter only after the waiting port is served. The long wait then needs
more ports than the model can hold, and the specification reports it at full
size.
