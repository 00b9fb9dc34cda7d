Design review
=============

Before design work began, the architecture was reviewed against the
requirements independently of its design. The review worked concrete cases
through it and kept only faults that it could show. A second review then
worked the resets, the credit loop and the table update through the revised
architecture. The table keeps each finding, the fix that the design now
has, and the testbench run or flow step that covers it. Runs are named by
their ``+test`` value and are described in *Hoopoe-MRE specification*,
section Verification.

Rows about the counter-clear ECO's top and the metal top name make targets
and configurations (``hoopoe_mre_eco``, ``hoopoe_mre_metal``, ``make
eco-faults``, ``make metal-faults``, ``make metal-masks`` and others) that
left the tree with release 3.0. They are in release 2.2's commit
``851d62b``, and release 3.0's rows say what covers the folded design.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Credits return to ports 3 and 7 in one cycle, and in the next cycle
       they pick entries 4 and 9. The descriptor memory gives one read a
       cycle, and retirement also read the length from it.
     - serious
     - A descriptor-read arbiter serves the oldest entry that a picking port
       waits for, and every port waiting for it takes the result. The
       allocated length is kept in flops for retirement.
     - ``credits`` (returns to the 16 ports of a partition in one cycle while
       they wait for different entries, each port starting its frames within
       a bound)
   * - R2
     - A copy of the active alias table after each flip shares the table's
       single port with every lookup. One-word frames starve it, so
       ``reg_ack`` never comes, and a commit during the copy activates a
       half-copied table.
     - serious
     - The hardware copies nothing at a flip. Software writes its changes
       into the shadow again. Shadow writes and a commit while a flip is
       pending are refused with BUSY (the review had them wait, which case
       S4 changed).
     - ``tables`` (two commits in a row under one-word traffic, each
       frame's mask checked against the tables of its epoch)
   * - R3
     - A commit stopped admission only. Frames taken during the drain were
       looked up in the old tables and entered the queues after the flip.
     - serious
     - The commit closes the ingress, and the drain covers the ingress
       buffer, the lookup, the write pipeline and all four queues.
     - ``tables`` (commit with the ingress backed up behind a stalled
       port), the model of the table-update protocol
   * - R4
     - The top's own flops and memories were balanced to the partition clock
       pins, so they led the partition flops by the partition's insertion.
       About 1,150 write-bus endpoints then needed hold delay and an egress
       output missed.
     - serious
     - The top's flops and memories are balanced to the partition pin latency plus
       the partition's insertion, so all port registers sit at one
       latency.
     - clock insertion and skew of all sinks on the flat design, flat
       timing across the hierarchy (``make signoff``)
   * - R5
     - ``rst_n`` falls inside a cycle and the synchronously reset
       ``in_ready`` still shows 1 at the next edge, so a word is taken and
       lost while the logic is in reset. ``reg_ack`` has the same window.
     - serious
     - Replaced by S6. The first fix gated ``in_ready`` and ``reg_ack``
       with the asynchronously cleared synchronizer output.
     - ``resets`` (each reset asserted at a random point of a cycle in
       mid-traffic), ``reset_sweep``, and in every run the check that
       ``in_ready`` and ``reg_ack`` are 0 from the third edge of a reset
   * - R6
     - With three banks a storm frame needs 2,296 / 3 = 765 cycles against
       the limit of 600, and the latency budget loses its spare cycles.
     - serious
     - Four banks, and only five or six after trial synthesis. Four leave
       26 cycles a frame, and the first synthesis kept four.
     - ``storm`` (``FIGURE frame_cycles``)
   * - R7
     - A frame of 2,149 to 2,176 bytes fills exactly 68 bus words and was
       neither cut nor marked.
     - minor
     - The 68th word ends the frame in error unless it has ``in_eof`` and
       one valid word.
     - ``framing`` (2,148, 2,152 and 2,176 bytes, and a frame with no end)
   * - R8
     - ``in_words`` has three bits and cannot say 8.
     - minor
     - An ``in_words`` of 0 means 8.
     - ``framing`` (legal frames of 1 to 68 words, with ``in_words`` of 0
       for full last words), ``random``
   * - R9
     - A bank is 84 um tall and may only be placed R0 or MY, so the banks do
       not fit the north half of a 130 um partition.
     - minor
     - The banks take the north 86 um and the port logic and crossbar a band
       of about 44 um along the south.
     - first placement of the partition, with utilization and congestion,
       in the run table
   * - R10
     - The locked cell figure of 50,000 would let a 75,000-cell partition
       pass, since sign-off allows 1.5 times it.
     - not changed
     - The locked figure is a ceiling at twice the planned size, because
       synthesis settings alone move the count by half. The planned sizes
       and the 54% utilization stay the targets.
     - placed cells and utilization at each synthesis and placement, in the
       run table

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A core reset clears all credit counters, but the MACs returned their
       credits before it. No port can start a frame again, and the first
       commit waits forever.
     - serious
     - Each port drives ``eg_live``, which rises after the partition leaves
       reset. Returns count only while it is 1. When it rises, the MAC drops
       any partial frame and returns one credit for each free buffer.
     - ``resets`` (core resets in mid-traffic, credits returned when
       ``eg_live`` rises, traffic resumed), ``reset_sweep``
   * - S2
     - A port whose link has failed never returns credits. Its mask bits keep
       the entries from retiring, so the drain never ends and the ingress
       stays closed after a commit.
     - serious
     - ``PORT_DISABLE`` clears the port's bit in all queued entries and at
       allocation, without sending or taking credit. A copy already started
       finishes.
     - ``disable`` (commit while a port without credits is disabled)
   * - S3
     - A partition returned the read length R of a retired frame, 135 bank
       words for a 2,148-byte frame, against the 136 charged. Each frame
       with a short last word leaked words until admission stopped.
     - serious
     - The partition returns the allocated 2n. The top charges 136 at the
       start, gives back 136 - 2n with the last word and 2n at retirement.
     - ``long`` (1,300 frames with short last words, all delivered)
   * - S4
     - A shadow write waits for a pending flip, and ``mgmt_rst_n`` falls
       during the wait. The core side still performs the write after the
       reset, and its late acknowledge is taken for the next access.
     - serious
     - Accesses never wait. Refused writes answer BUSY. An access cut by a
       management reset is performed completely or not at all and never
       acknowledged.
     - ``resets`` (management reset while a write waits), ``reset_sweep``
       (management reset in each cycle of a write), ``tables`` and
       ``disable`` (BUSY answers while a flip is pending)
   * - S5
     - The commit closed the ingress at the next ``in_sof``. On an idle bus
       none comes and the flip never happens, and a flop-driven
       ``in_ready`` cannot fall in the cycle of the ``in_sof`` it sees.
     - serious
     - The ingress closes at a frame boundary, at once when no frame is open,
       otherwise at the edge that takes the open frame's last word.
     - ``tables`` (commit on an idle bus and during a frame)
   * - S6
     - The R5 fix gated ``in_ready`` with an asynchronously cleared flop, so
       ``in_ready`` could fall anywhere in a cycle. The switch core and the
       ingress register then disagree on whether the word at that edge was
       taken, and the gating path is not timed.
     - serious
     - Both resets are asserted and released on the clock of their domain. The ready
       and acknowledge flops are cleared by an early copy of the reset, one
       cycle before the logic behind them enters reset.
     - ``reset_sweep`` (each reset alone and together, at the minimum
       length, in each cycle of a register write), ``resets``, and in every
       run the check that ``in_ready`` and ``reg_ack`` change only on their
       clock edges

Review of the changes after the RTL
-----------------------------------

The changes made while the RTL was written (the hold register in place of
the port FIFO, admission before the lookup record, the room rule, the credit
taken at the pick and the descriptor bound) were reviewed the same way, by
working concrete cases through the specification and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - 32 one-word frames wait in one partition without credits. Entries 0
       to 29 name ports 1 to 15, two each, and entries 30 and 31 name
       port 0. Every port then gets two credits. Port 0 picks entry 30,
       and the oldest-first descriptor arbiter keeps serving the older
       entries that ports 1 to 15 pick, so port 0 loads its descriptor 32
       edges after its pick, against the bound of 17.
     - serious
     - The arbiter serves the waiting ports in the order they picked, so
       at most 15 reads go ahead of any pick.
     - ``credits`` (this case), the RTL assertion of the 17-edge bound
   * - C2
     - The storm figure of 558 cycles lies below the bank bound of 574, so
       it was measured while the partitions filled, and the margin to 600
       is 27 cycles, not 42.
     - minor
     - The storm run averages from the 20th of 60 frames.
     - ``storm``
   * - C3
     - The placed partition holds about 32,900 cells at 55.9%, so the
       block comes to about 140,000 cells against the planned 111,000.
     - minor
     - None in the design. The count is recorded in the run table and the
       README, with the reason that four banks is the smallest count the
       requirements allow below the throughput limit.
     - Run table
   * - C4
     - The interface gave back-pressure at 61 words and five records, but
       ``in_ready`` stays 1 up to those counts and falls at 62 and six.
     - minor
     - The interface now gives 62 and six.
     - ``random``, ``long``

Review of the closure changes
-----------------------------

One change made during closure moves a budget between the levels. It was
worked through in the same way, on the routed top and partition.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - With a minimum delay of 0 on the write bus, each partition padded
       its input register with about 530 hold buffers, 2,100 in the block,
       although the earliest write-bus bit reaches a partition pin 32 ps
       after the mean register latency at FF, because the bus passes the
       north strip's repeaters.
     - minor
     - The partition's minimum on ``wr_*`` is 20 ps. Its timing view
       carries the hold requirement that follows to the top, whose own
       hold repair meets it. The other inputs keep a minimum of 0.
     - Flat timing across the hierarchy at SS and FF, hold at the
       partition pins

Review of the clock gating
--------------------------

The clock gating of release 2.0 (*Hoopoe-MRE specification*, section Clock
gating) was reviewed before its RTL, in rows R11 to R14. Rows from G1 on are
faults that the gated design showed on its way to layout.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R11
     - ``eg_valid`` and the other egress flags are cleared in every cycle
       without a push or a held half. Gated with ``eg_data`` on
       ``!rst_q | push | held``, they keep 1 in the rest cycles, so the MAC
       takes each word again and a short frame repeats ``eg_sof`` and
       ``eg_eof``.
     - serious
     - Only ``eg_data`` is gated at the egress register. The five flags are
       written in every cycle and stay on the free clock.
     - The testbench on the RTL and on the netlists of both levels
       (``storm``, ``credits``, ``framing``), and ``make gating-proof``,
       which proves each level's gated netlist equal to release 1.2's RTL
       register by register
   * - R12
     - One ``ICGx1`` driving a port's 64 ``eg_data`` clock pins (30.5 fF)
       rises in 225 ps at SS, against 64 ps for the ``BUFx8`` leaf that it
       replaces. Partition insertion, skew and the port window then break
       their limits, and hold at FF fails on the push and scan paths.
     - serious
     - Every gate is ``ICGx8DC_ASAP7_75t_L`` (LVT, 40 ps into 30 fF at SS),
       placed beside its flops, and drives its flops or leaf buffers that
       the tree builds. The tree was measured on a trial layout of the
       partition before the gating was frozen.
     - The partition's trial tree, and at the final layout the project's
       clock-tree, clock-slew and flat-timing checks at every corner, with
       sign-off's timing and clocks checks
   * - R13
     - Gating ``DROP_COUNT`` and ``ERROR_COUNT`` puts the counter clear into
       a gate's enable, which the ECO's edit search takes as a
       non-register endpoint and refuses. Any gate in ``mre_reg_core.sv``
       also shifts the patch's hunk.
     - serious
     - The register file stays on the free clock, so the patch and its
       five faulty copies apply as they stand.
     - ``make signoff`` of ``hoopoe_mre_eco`` with ``frozen`` and the ECO's
       goals, and ``make eco-faults``
   * - R14
     - The project's scan shift simulation reads cells from Liberty, which
       leaves the gate's state function out. GCLK is then undriven, and
       about 2,900 gated flops a partition never shift.
     - serious
     - The scan shift simulation has its own model of the gate (latch open
       on ENA or SE while CLK is low, GCLK = CLK and the latch), and
       reports the gated flops that shifted.
     - ``make so-scan-shift`` in ``make signoff``, and its bad-input case
       without the gate's model
   * - G1
     - The top's chain stitching sorts scan flops by the clock port on
       their clock pin. A flop behind a gate has the gate's output there,
       so placement stopped on the first FIFO entry flop.
     - serious
     - The stitching looks through one clock gate to its clock port.
     - The top's placement stage, and ``make so-scan-shift`` on the top
   * - G2
     - The partition's floorplan sized its core from the cell area. The
       gates add about 46 um2, which would have widened the outline that
       the top's floorplan, pins and grid are built around.
     - serious
     - The core width is held at release 1.2's 132.948 um, and the
       utilization that the cell area asks for is reported beside it.
     - ``make signoff`` of both levels (outline goals) and the hand-off
       LEF comparison
   * - G3
     - Each frame FIFO entry, written under its own gated clock, turned the
       entry array into a memory with eight write clocks. The sign-off RTL
       comparison and the mutation prover could not map it to flops, so
       the RTL comparison stopped and no top mutant could be proved
       harmless.
     - serious
     - Each entry is a register of its own in its generate block
       (``g_entry[e].word``), and the array is its read view. The gating
       proof pairs the renamed flops with release 1.2's ``entry[e]``.
     - ``make signoff`` of ``hoopoe_mre`` (``rtl``, ``mutants``), and
       ``make gating-proof``
   * - G4
     - With the gates, the partition's tree aimed at 80 ps of clock slew
       left 36 clock pins at 62.4 ps at TT, over the 60 ps limit.
     - serious
     - The tree aims at 75 ps.
     - ``make signoff`` of ``mre_egress`` (``clocks``), and the project's
       clock-slew check
   * - G5
     - The ECO's routing moved a clock trunk near its new cells by 5 um on
       the gated top, so 154 flops clocked 18 ps later. Scan paths into
       them from the early flops behind the table control's gate then
       missed hold, and the final repair found no room to route hold
       buffers.
     - serious
     - At legalization each new ECO cell keeps two free sites on either
       side, so its cone no longer packs round the counters, the global
       route has no overflow and the trunk stays where it was built.
     - ``make signoff`` of ``hoopoe_mre_eco`` (``slack``, ``frozen``, the
       ECO's goals)

Review of the spare cells
-------------------------

The spare cells of release 2.1 (*Hoopoe-MRE specification*, section Spare
cells) were reviewed against release 2.0's flow, scan, tree, ECO and budgets
before the flow was changed, in rows R15 to R20. Rows from S1 on are faults
that the first layouts with spares showed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R15
     - The only stage that turns a patch into layout is the counter-clear
       ECO stage, which adds cells and refills, so it keeps no base layer.
       Hold at the ECO's top is +4.7 ps, and a metal-only change can add no
       hold buffer.
     - serious
     - A metal-only change gets a stage of its own in a later release.
       Each group carries a hold buffer (``HB4xp67``) beside its LVT setup
       buffer.
     - ``make spare-reach``: a hold buffer within 20 um of every
       synthesized flop of each level. The metal-only stage and its
       sign-off with ``base_layers`` and ``clock_tree`` are not built yet
   * - R16
     - Every spare flop took ``clk``. A fix to a management register would
       need a new clock wire to a spare, and would leave that flop in a
       ``clk`` chain, so shift would change clocks in mid-chain.
     - serious
     - Groups within 20 um of a ``mgmt_clk`` flop take a flop on a
       ``mgmt_clk`` leaf, which joins chain 8 (see S1). The reach rule
       counts spare flops of the flop's own clock.
     - ``make spare-reach`` by clock, and ``make so-scan-shift`` through
       chain 8 with its spare flops
   * - R17
     - The ECO stage marked every start cell for its repair and then
       unmarked the same list, spares included, so its final repair ran on
       unmarked spares. It failed only on moved or resized start cells.
     - serious
     - The ECO marks only the start cells that are not marked, unmarks the
       same list, stops on any removed start cell that its patch does not
       remove (fill aside, which it refills), and checks the spares, their
       marks and ties at its start, after routing and at the end.
     - ``make signoff`` of ``hoopoe_mre_eco`` with ``frozen`` and the
       ECO's goals, and the ECO's spare count against the released top's
   * - R18
     - The project's cell count stops on any cell that is neither
       synthesized nor named by a known layout step, so own checks and the
       power breakdown fail on the first layout with spares.
     - serious
     - Spares are named ``spare_GG_CELL`` and take a class of their own in
       the cell count and the power breakdown. Each stage compares the
       count by kind with the grid's number.
     - ``make own-checks`` and ``own-checks-eco`` with the spare row, and
       ``make power-breakdown-bad``, which still fails on an unnamed cell
   * - R19
     - The top's floorplan drops row pieces narrower than a channel, so a
       group fixed in a channel would stand off the rows.
     - minor
     - The top's spread covers only its north strip, and each group is put
       on free row pieces.
     - The place stage's placement check and sign-off's ``placement``
   * - R20
     - The plan's first figures were low: up to about 60 groups at the top
       and about 300 spare flops drawing about 0.5 mW in the storm.
     - minor
     - The figures were corrected in the plan. The top's flops lie in
       about a half of its north strip, so 27 groups reach them.
     - The power breakdown's spare row at each level, against the goals of
       26.2 and 120.0 mW
   * - S1
     - At the top, ``clk`` flops of the register file stand among the
       ``mgmt_clk`` flops. A group within 20 um of a management flop that
       takes two ``mgmt_clk`` spares leaves those ``clk`` flops 35 to
       37 um from a ``clk`` spare flop.
     - serious
     - Such a group takes one spare flop on each clock.
     - ``make spare-reach`` by clock at the top
   * - S2
     - Placement pulls the management reset synchronizers towards their
       pin in the register port: they stood at 147 um in the first top
       with spares, 37 um from the west grid, which began at 176 um, and
       at 121 um in the second.
     - serious
     - The west region starts at 140 um with four columns, whose east
       column also reaches the flops under the first alias table, and two
       groups stand in the register port's span from 96 to 140 um.
     - ``make spare-reach`` at the top
   * - S3
     - Every partition chain runs through the four partitions, so a
       difference of one flop between partition chains became five
       between whole chains (2,575 to 2,580 in release 2.0).
     - minor
     - The top sizes its share of each core chain from the partition's
       chain listing, so that whole chains differ by one flop at most.
     - ``make so-scan-shift`` (chains 0 to 7 within one flop), with its
       bad-input case
   * - S4
     - The two groups in the register port's span took ``clk`` with no
       ``clk`` flop near. The top's ``clk`` tree then reached 107 um for
       them and put the partition clock pins 31 ps later (208 against
       177 ps at SS).
     - serious
     - A group's flops take the clocks of the flops within 20 um of it,
       and with none in reach the clock of the nearest flop.
     - The top's tree stage (partition clock pin latency), and the own
       clock-tree check
   * - S5
     - The partition's tree, aimed at 75 ps, left 12 clock pins at
       62.3 ps at TT beside the spare flops, over the 60 ps limit.
     - serious
     - The tree aims at 68 ps (58.7 ps at TT at sign-off). Release 3.0
       aims at 75 ps again, with each clock gate moved to the middle of its
       flops first (row R30).
     - ``make signoff`` of ``mre_egress`` (``clocks``)
   * - S6
     - The ECO's final repair rerouted round its slew buffers and took the
       ECO on the top with spares to 1,669 rerouted nets, against its goal
       of 1,510 set from the patch.
     - serious
     - The ECO's final stage repairs timing only. The start's slews and
       loads were signed off, and the new cones are repaired at placement.
     - ``make signoff`` of ``hoopoe_mre_eco`` (``electrical``, the ECO's
       goals)

Review of the metal-only change
-------------------------------

The metal-only change of release 2.2 (*Hoopoe-MRE specification*, section
Metal-only change) was reviewed against the counter-clear ECO, its bench and
the sign-off's frozen checks before any script was written, in rows R21 to
R26. Rows from M1 on are faults that the mapping and the first layout runs
showed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R21
     - Applied to the counter clear's copy, the second patch gives that
       copy's synthesis one more register. The counter-clear ECO's edit
       search refuses a patch that adds a register, so its top, the metal
       stage's start, would never be built, and its five faulty copies
       would meet shifted hunks.
     - serious
     - The metal change has a copy of its own (``build/metal/src``) with
       both patches and its own design file. The counter-clear ECO's copy,
       synthesis, layout and faulty copies stay as in release 2.1.
     - ``make signoff`` of ``hoopoe_mre_eco`` with ``frozen`` and its
       goals as in 2.1, and the metal stage's start digest
   * - R22
     - The counter clear's ``clear_during_flip`` reads ``STATUS`` before and
       after a clear of both counters and fails unless both reads agree.
       With bit 3 the first read is 0xD and the second 0x5, so the
       unfaulted copy would fail, and every faulty copy would fail there
       instead of at its own check.
     - serious
     - A write to ``DROP_COUNT`` clears bit 3 by specification. The checks
       that read ``STATUS`` around a clear compare bits 2 to 0 and take bit
       3 from the model.
     - ``make metal-bench`` and ``make metal-faults``, each faulty copy
       failing at its own check
   * - R23
     - The bench's counter preset writes 0xFFFFFFFF into ``drop_count``
       after a clear has left ``drop_seen`` at 0, so the assertion
       ``drop_seen == (drop_count != 0)`` would fire on the unfaulted copy.
       A fault "not set while saturated" differs from the correct design
       only when a clear meets a drop at saturation.
     - serious
     - The preset also sets ``drop_seen`` to the preset value's ``!= 0``.
       That fault is defined as a clear meeting a drop at saturation that
       leaves the bit at 0, and ``STATUS`` is read right after that step.
     - ``make metal-faults``: the unfaulted copy passing with the
       assertions armed, the saturation fault failing at its read
   * - R24
     - Hold was to be checked before layout on ``drop_seen`` back to its
       own input, which starts and ends at one clock pin and cannot fail.
       The paths that can fail are between different clock leaves:
       ``drop_event`` through the set logic to the spare flop, and
       ``drop_seen`` through the read logic to ``response[3]``.
     - minor
     - Both paths are estimated at FF from the edit list before layout
       (``make metal-estimate``), and a group's ``HB4xp67`` goes on any path
       with less than the 8 ps hold uncertainty in hand.
     - The estimate, and hold at FF of both paths in the metal top's
       sign-off timing and the flat own check
   * - R25
     - ``clock_tree`` compares cells, places and sinks, and ``layers``
       covers the untouched layers only, so a clock or signal wire pushed
       aside on M1 to M4 passes both.
     - minor
     - The ``nets_rerouted`` goal is the edit list's count of new and
       changed nets, so any other net moved fails it.
     - Goals of ``hoopoe_mre_metal``
   * - R26
     - A start rebuilt with the same cells but other wires (the flow repeats
       exactly only at one thread count) passes a digest of cells and
       connections, while its upper layers differ from release 2.1's masks.
     - minor
     - The start digest also holds each layer's wire and via shapes.
     - ``make metal-start-bad`` (one cell moved, refused), and the digest
       taken from release 2.1's ECO top
   * - M1
     - The clear of ``DROP_COUNT`` needs bit 2 of the address where bit 3
       is set, and every net of the start that gives it is wired on M5 or
       M6. A stage that routes each changed net whole on M1 to M4 would
       take those wires off and change M5, M6, V4 and V5.
     - serious
     - The edit list reads the smallest such net, ``eco1_n73`` (three pins).
       A changed net wired above M4 that only gains pins keeps its wires as
       a held net and takes a branch from its M4 segment. A net wired above
       M4 that loses a pin stops the route stage.
     - Sign-off of ``hoopoe_mre_metal`` (``frozen`` with M5 to M9 and V4 to
       V8), and ``make metal-masks``
   * - M2
     - The register core's assertion fires on four of the five faulty
       copies before the bench reaches the copy's own check, and its error
       stops the run, so those copies would fail without naming their check.
     - minor
     - The faulty copies run past assertion failures, and the target counts
       them beside the first ``BENCH FAIL`` line. The unfaulted copy runs
       with the assertion armed and stopping.
     - ``make metal-faults``
   * - M3
     - The held clock nets are special nets in the route's scratch session,
       so new wires keep the default spacing to them, not the clock's double
       spacing. Flat hold at FF fell from +1.7 to +1.2 ps at a flop among
       the new wires, whose clock arrives 0.6 ps later.
     - minor
     - None: the path meets hold, and sign-off's DRC does not check the
       clock's rule. Listed as open in the README.
     - ``make own-checks-metal`` (flat timing)
   * - M4
     - The router reports violations between the branch of ``eco1_n73`` and
       the held copy of the same net, which the splice joins into one net.
     - minor
     - Those violations are not counted in the route stage. The final stage
       checks the whole spliced layout against the rules.
     - The metal stage's rule check (0 violations), and sign-off's ``drc``,
       ``lvs`` and ``routing``

Review of the full-mask revision
--------------------------------

Release 3.0 (*Hoopoe-MRE specification*, section Full-mask revision) moves
both changes into the RTL and builds both levels again from synthesis. It
was reviewed against the 2.x chain, the bench and the spare-cell layouts
before the RTL was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R27
     - Both patches change the register core and the testbench, which the
       lock held with the ECO and metal tops' limits. The fold would fail
       ``lock`` at every level, and removing the 2.x limits would fail it
       again.
     - serious
     - The lock holds the limits of ``mre_egress`` and ``hoopoe_mre`` only.
       Release 2.2's four configurations still pass ``lock`` against it at
       their own commit.
     - ``lock`` of both levels in CI and in ``make signoff``
   * - R28
     - CI builds the patched copies and runs the ECO and metal
       configurations, and the ``DROP_SEEN`` proof reads the metal copy.
       With the chain removed, CI stops on a missing rule before the top's
       bench, and the only run that binds the counter preset goes with it.
     - serious
     - CI runs the two levels only, the ``DROP_SEEN`` proof on ``rtl/``, and
       ``counter_clear`` with the preset over ``rtl/`` and ``tb/``, which is
       also an own check in ``make signoff``.
     - ``.ci/run`` on a clean clone of release 3.0, within about 20 minutes
   * - R29
     - On the folded bench the armed assertion stops the run at its first
       error, and the ``DROP_SEEN`` checks at the start of
       ``counter_clear`` catch several counter-clear faults first. One copy
       would print no ``BENCH FAIL`` line, and two pairs of copies would
       fail first at one check.
     - serious
     - The ten faulty copies run past the first failure. Each copy names
       the check that fails first on the folded bench, and its own check
       must be among its failures.
     - ``make reg-faults``, with the unfaulted copy passing and its
       assertion armed
   * - R30
     - A build without the groups takes away both their sites and the spare
       flops' clocks, so it cannot split the two. The top has no tree aim,
       and the partition's aim was lowered because the leaves of the spare
       flops passed 60 ps at TT, which earlier trials missed until sign-off.
     - serious
     - Four builds a level: no groups, groups with their flops off the
       tree, spare flops clocked as in 2.1, and in the partition both tree
       aims. The top's final repair margin is named. Every trial tree is
       judged on TT clock-pin slew as well.
     - ``runs/spare_setup.rst``, and ``clocks`` and the own clock-slew check
       on the release build
   * - R31
     - Moving a group breaks the 20 um reach. The partition's south row has
       about 3 um in hand, the top 0.92 um for the setup buffer and 0.14 um
       for a ``mgmt_clk`` flop, and ``make signoff`` never ran the reach as a
       pass-or-fail check.
     - serious
     - The reach fails ``make signoff`` beyond 20 um, is measured at
       placement on every trial, and bounds every site move.
     - ``make spare-reach`` in ``make signoff``
   * - R32
     - Flat hold at FF fell from +5.3 to +2.3 ps with the groups and to
       +1.2 ps with the metal wires. The top's hold repair times the top
       against the partitions' Liberty, so a top that passes its own timing
       can fail flat.
     - serious
     - The top's hold repair keeps a margin on the ``in_*`` endpoints that
       covers the measured offset between flat and top-level hold, and
       flat hold at FF is checked after the top's route stage.
     - The flat timing own check at FF in ``make signoff``, and the route
       stage's flat hold in the run record
   * - R33
     - Partition survivor 9 changes only the order of the first words after
       a core reset, which the specification leaves free, and 25, 92 and 95
       are equivalent. A test that kills them would reject a correct
       design.
     - minor
     - Such survivors are listed with their reason. Where the design keeps
       a bound that the specification lacks (a credit return to ``eg_sof``
       under descriptor contention, top survivor 14), the specification
       states it and a test holds it.
     - The mutants check of both levels on 3.0's draw, with the reasons in
       *Hoopoe-MRE verification*. The bound (37 cycles) is held at the pins
       in run ``credits``, and ``make mutant-proofs`` proves 25, 92 and 95
       equivalent.
   * - R34
     - The hand-off's default top is the metal top's folder, which 3.0 no
       longer builds.
     - minor
     - The top's views come from ``build/hoopoe_mre``.
     - ``make handoff`` on the release 3.0 build
   * - R35
     - The gating proof was to compare with release 1.2's RTL with both
       patches, but the patches leave the tree, and the counter clear also
       patches ``model/`` and ``tb/``, which the proof does not unpack.
     - minor
     - The reference is release 1.2's RTL with 3.0's register core laid
       over it. That file did not change from 1.2 to 2.2 and holds no clock
       gate.
     - ``make gating-proof`` in ``make signoff`` and in CI
   * - R36
     - The plan cited the wrong rows of the spare-cell review for the top's
       reaction to group sites and spare-flop clocks.
     - minor
     - It cites rows S2 and S4.
     - None needed (document)

Review of the faster speed grade
--------------------------------

Release 4.0 adds a grade with ``clk`` at 0.909 ns (*Hoopoe-MRE
specification*, section Faster speed grade). The plan was reviewed against
release 3.0's run records, the bench, the pick's proof and the design check
before any change. A run of the sign-off bench at 0.909 ns on release 3.0,
made before the review, failed ``counter_clear`` with five errors. Rows R45
to R48 were found while the grade was closed, in its second step.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R37
     - Registering the alias table's output moves the final mask to edge 3
       and ``eg_sof`` to edge 11, but the interface gives exactly 10 and the
       bench fails any other latency. A stage on the pick or credit path
       moves the return bounds of 7 and 37 cycles. The fold proof compares
       with release 2.2's copy and fails on any RTL change.
     - serious
     - The grade keeps every cycle figure of the interface and adds no
       stage that a port sees. The fold proof, gating proof, pick proof,
       queue-pipeline model and mutant draw follow a changed RTL, and a
       changed RTL gives a new standard-grade build. Release 3.0 stays
       buildable from its commit.
     - The bench's ``latency`` and ``credits`` runs at both periods in CI
       (``ci-bench``, ``ci-bench-1100``): passed, 10 cycles at both periods.
       Release 4.0 changes no RTL, so the fold, gating and pick proofs, the
       model and the draw stand on release 3.0's RTL; ``make signoff`` ran
       all four levels and the fold and gating proofs of both grades:
       passed (run record *Release 4.0*)
   * - R38
     - The shortfalls in the first plan were wrong. Before the final repair
       the partition lands at -72 to -13 ps at 0.909 ns and the top at -54
       to +9 ps, flat +104.0 ps becomes +13.0 ps, and the repair never took
       the partition past +89.3 ps at 1.0 ns.
     - serious
     - The budget is a table by level, with the flat worst path as a class
       of its own.
     - ``runs/speed_grade_trials.rst``, from the grade's first placements
       and the flat timing at 0.909 ns (``make top-arrivals GRADE=1100``);
       release 4.0's sign-off at 0.909 ns kept more than +20 ps at every
       level and flat (run record *Release 4.0*)
   * - R39
     - The partition's TT clock slew of 58.6 ps held on one placement only
       (70.4 and 71.5 ps at densities 0.59 and 0.61, at the queue's mask
       gates). The gate split that held it added 23 ps of skew and put
       ``scan_in[6]`` into ``u_queue.mask[444]`` at +67.7 ps, -23.3 ps at
       0.909 ns.
     - serious
     - The tree at the mask gates and the scan-input hold padding are
       settled first, on several placements of both grades, judged on TT
       slew, setup and hold.
     - ``make egress-clock-slew`` on three placements of each grade after
       the tree and after the final stage (``runs/speed_grade_trials.rst``);
       sign-off's ``clocks`` at all four levels of release 4.0: passed, TT
       slew under 60 ps (run record *Release 4.0*)
   * - R40
     - The partition's worst path, ``rst_n`` into
       ``g_port[0].u_out.rst_q`` at +85.4 ps, is timed at the write bus's
       650 ps, though the top drives each partition's reset from its own
       flop at the pin. At 0.909 ns it reads -5.6 ps. A reset stage in each
       port band would let ``eg_live`` fall a cycle before ``eg_valid``
       clears after a reset in mid-frame.
     - serious
     - The reset input gets its own budget from the measured arrival of
       the top's flop, with the reason in the constraints. No reset stage
       is added.
     - ``make top-arrivals`` on every final top of both grades, in ``make
       signoff``: the reset arrived at most 306 and 323 ps after the mean
       clock, within the 450 ps of row R45; the partition's sign-off at
       both grades and the bench's ``reset_sweep`` run at both periods:
       passed
   * - R41
     - The pick's proof is combinational over free inputs, so it proves a
       pick fed from last cycle's registers as readily as today's. With
       eligibility registered early, a port with one credit picks two
       entries in two cycles, and a disable that clears the last bit of a
       complete entry lets a port copy the entry's freed words.
     - serious
     - Only the oldest-entry search may use registered inputs. A sequential
       proof over the queue or the queue-pipeline model covers any change,
       and the bench gains both hazard cases before it is locked.
     - The first steps of the bench's ``credits`` and ``disable`` runs,
       passing on the RTL at both periods and failing on two faulty copies
       of the queue (``make pick-hazards``, in CI): passed. Release 4.0
       changes no RTL, so no sequential proof was needed
   * - R42
     - The latency section let a repeater stage on the write bus spend one
       of three spare cycles, though the interface gives exactly 10.
     - minor
     - It says that the design measures 10 and that no grade adds a stage
       that a port sees.
     - None needed (document)
   * - R43
     - The constraints row derived every budget from the period, against
       the ports row and the write bus's hazard.
     - minor
     - The period drives only the clock and the one-period bounds on the
       crossings and the reset inputs.
     - The functional constraints of both levels (``CLK_PERIOD_PS``).
       Release 4.0 gives two partition budgets a value by grade, each
       measured on that grade's tops, with an error for any other period
       (row R45)
   * - R44
     - The sign-off design check compares the bench runs only with the
       design file's own period, so a grade's design file left at 1.0 ns
       passes and its storm power reads 10% low.
     - minor
     - An own check fails when a grade's design-file period differs from
       its locked period, and the activity runs take the period from the
       design file.
     - ``make grade-check`` in CI, seen failing by ``make grade-check-bad``:
       passed
   * - R45
     - ``make top-arrivals`` took each copy's late clock arrival at SS and
       its early one at FF as the mean that the budgets count from, so it
       read the arrivals about 20 ps early, and the budgets of the first
       step were set from those readings. Nor does the top's flow see the
       partition's budgets: it times the pins against the views. On the
       first tops of this step the standard grade's brought the write bus
       to 724 ps (budget 650), the port disables to 639 ps (500), the
       credit returns to 640 ps (620) and a scan input to 563 ps.
     - serious
     - The script takes the mean midway between early and late, and
       ``make top-arrivals`` fails when any input group of any copy lies
       outside its budget, latest at SS or earliest at FF, in ``make
       signoff`` for both grades. The budgets are re-derived from both
       grades' tops, the write bus (760 and 650 ps) and the port disables
       (680 and 560 ps) by grade. The credit returns keep 620 ps, and their
       minimum of -15 ps moves the hold padding from the top's south strip
       into the partition. Bounding each partition pin at the top by its
       budget was tried and dropped: the repair chased the flow's estimate,
       which ran 20 to 45 ps above flat timing, and flat hold fell to
       -3.2 ps.
     - ``make top-arrivals`` in ``make signoff``, seen failing by ``make
       top-arrivals-bad``: passed at both grades (run record *Release
       4.0*)
   * - R46
     - On the faster grade's first top the reset flop of partition 0 stood
       at that partition's pin, 49.1 um from the nearest spares, outside
       the top's spare regions, and ``make spare-reach GRADE=1100`` failed.
       With that flop kept out, the stage flop before it took its place.
     - serious
     - The place stage moves the flops of the reset pipeline that drive
       the partitions (``u_reset.partition_*``) into the spare regions
       after each global placement, in both grades. The reset still meets
       its budget there. Spare groups at the outer pins would need spare
       flops on a branch of the tree of their own.
     - ``make spare-reach`` of both grades in ``make signoff``: passed
       (run record *Release 4.0*)
   * - R47
     - The partition's scan inputs took the write bus's 650 ps and a
       minimum of 0 in mode ``func``, though no flop takes them in that
       mode. The hold buffers of the minimum cost up to 41 ps of setup
       at 0.909 ns.
     - moderate
     - The scan inputs take 600 ps and a minimum of 10 ps, from the
       arrivals that flat timing measures in mode ``shift``, where the
       chain ends drive them.
     - ``make top-arrivals`` of both grades: passed; the partition's
       sign-off in both modes at both grades: passed
   * - R48
     - The final repair aimed at 5 ps of hold. Fill and the last
       extraction left the faster grade's partition at +1.6 ps by the
       flow, and sign-off read +3.3 ps at ``scan_in[3]``. On the grade's
       first top of this step flat timing put ``u_ingress.stage_data[69]``
       12.3 ps nearer than the top alone did (+2.9 ps flat), since flat
       timing counts the ingress budget from a partition register with
       little clock path in common with the capture.
     - moderate
     - Both final repairs aim at 10 ps, and the top repairs the hold of
       its ingress and core scan inputs 15 ps early. Fill and extraction
       still take up to 5 ps from the partition's figure.
     - Sign-off's hold at FF at all four levels and the flat hold at the
       end of ``make top-final`` and in the own checks: positive at every
       level (run record *Release 4.0*)

Power-up of the register port
-----------------------------

Row R49 was found after release 4.0, in a simulation of a power-up from a chosen start state of
the management side, and release 4.1 mends it. The change was worked through each case of
*Hoopoe-MRE interface*, section Resets: a core reset alone, a management reset alone and both
together, at their minimum lengths. It was not reviewed apart from its design.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R49
     - A power-up with both resets falling together and released at
       their minimum lengths, with the management side holding a write of
       all ones to ``PORT_DISABLE_LO`` from power-up: the management
       reset clears ``request`` only at its fourth ``mgmt_clk`` edge, up
       to 20 ns after the fall, and the core side left its 16-cycle reset
       at about 18 ns and performed the write. ``PORT_DISABLE_LO`` then
       read 0xFFFFFFFF.
     - serious
     - The management reset is also synchronized on ``clk``, and the
       core side takes no request while that copy is low (release 4.1).
     - The X check's 20 power-up cases at both periods and five
       ``mgmt_clk`` phases: 14 failed on release 4.0's RTL, all pass
       (run record *Release 4.1*); ``make xcheck-powerup-bad``
