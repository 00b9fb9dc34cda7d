Assertions and formal proof
===========================

The top-level testbench checks what you see at the ports. Some rules of the
egress partition show there only late or not at all: a wrong retirement may
surface thousands of cycles later as a table flip that never completes, and a
retirement tagged with the wrong epoch leaves the port traffic unchanged. The
RTL therefore carries concurrent assertions for these rules, and a formal
proof covers the one-cycle pick of each port.

Assertions
----------

The assertions sit at the end of the module whose state they read. Each one
is checked at every rising edge of ``clk`` while the module is out of reset.

=======================  =================  =========================================================
Assertion                Module             Rule
=======================  =================  =========================================================
``pick_when_eligible``   ``mre_eg_queue``   A port picks exactly when it is idle, holds a credit, is
                                            not disabled and is named by some entry
``pick_oldest``          ``mre_eg_queue``   The picked entry names the port, and no entry between the
                                            head and it does
``pick_clears_own_bit``  ``mre_eg_queue``   A pick clears its own mask bit and no other bit of the
                                            port, apart from an entry allocated in the same cycle
``retire_not_copied``    ``mre_eg_queue``   No entry retires while a port is still copying it
``alloc_free``           ``mre_eg_queue``   A frame is allocated only into a free entry
``retire_drained``       ``mre_eg_queue``   Only the head retires, and only when it is complete with
                                            a zero mask
``retire_in_order``      ``mre_eg_queue``   At most one entry leaves the queue in a cycle, and it is
                                            the head
``head_start``           ``mre_eg_queue``   The search start of the pick is the thermometer of the
                                            head pointer
``credit_at_start``      ``mre_eg_credit``  A frame starts only while the counter, less a start not
                                            yet taken and plus a return not yet added, is at least 1
``credit_no_wrap``       ``mre_eg_credit``  The counter moves by one at most in a cycle and never
                                            wraps between 0 and 255
``read_written``         ``mre_eg_reader``  A bank read of a frame being written stays below the
                                            written count, and of a complete frame below its read
                                            length R
``descriptor_in_time``   ``mre_eg_reader``  A port has its descriptor at most 17 edges after its
                                            pick, so it never waits 17 cycles in state DESC
``one_access``           ``mre_eg_bank``    A bank serves the write or one requesting port in a cycle
``two_banks``            ``mre_eg_write``   Every bus word taken writes exactly two banks
``counts_in_range``      ``mre_admission``  Free bank words stay within 0 to 1,024 and free entries
                                            within 0 to 32 for every partition
=======================  =================  =========================================================

The immediate assertion in ``hoopoe_mre`` checks that every retirement
returned by a partition carries the active epoch.

The bound of 17 edges comes from the descriptor arbiter. If 16 ports pick 16
different older entries at edge p, the arbiter reads one descriptor a cycle
from edge p+1, and the last port loads its descriptor at edge p+17. The
arbiter takes the waiting ports in turn for this reason. An arbiter that
grants the oldest waiting entry instead fails ``descriptor_in_time`` in run
``tables``, because ports that copy short, older frames pick again and again
and keep taking the read. There, port 47 picked entry 7 at 17,327 ns and had
its descriptor 59 edges later, and the bench passed.

Each check stays off until the module's reset flop reads 1, so a four-state
simulation that starts that flop at X does not fail before reset. A check
that looks one cycle back (``|=>`` with ``$past``) also starts only in a
cycle out of reset, because the four-state simulator evaluates the disable
condition at the end of the check and not at its start. The counts of free
words and entries are checked as registers. A count taken below zero wraps to
a value above the size, so the upper bound catches both directions.

Simulators and synthesis
------------------------

Verilator checks the assertions by default, and the sign-off bench therefore
runs them in every run. The four-state simulator checks them too. The
assertions use only what Verilator accepts: ``|->`` and ``|=>`` with a
Boolean consequent, ``$past``, ``$onehot0`` and ``$countones``. Verilator
takes no cycle-delay range (``##[1:17]``) and no repetition, which is why the
descriptor bound is written as 17 samples of state DESC.

Synthesis drops the assertions, and the netlist of each level is the same
with and without them. Yosys must read the RTL with ``read_slang
--ignore-assertions``, as the sign-off command does, because ``read_slang``
without it stops at the first implication (``unsupported SVA feature``) and
at ``$onehot0``.

Broken copies
-------------

Each assertion was shown to fail on a copy of the RTL with one change, in
Verilator and in the four-state simulator. The table gives the run, the
cycle of the first failure in Verilator, and what the bench itself reported
on the same copy in the four-state simulator.

=======================  ======================================  ===========  ========  ===============================
Assertion                Change                                  Run          Fails at  Bench on the same copy
=======================  ======================================  ===========  ========  ===============================
``pick_when_eligible``   no pick when only wrapped entries wait  ``random``   3,286 ns  fails at cycle 7,651
``pick_oldest``          search from entry 0, ignoring the head  ``random``   3,277 ns  fails at cycle 6,942
``pick_clears_own_bit``  clear the next port's bit               ``random``   1,594 ns  fails at cycle 1,618
``retire_not_copied``    retire while a port still copies        ``random``   1,645 ns  passes
``alloc_free``           admission counts 33 entries             ``credits``  2,468 ns  fails at cycle 2,476
``retire_drained``       retire with mask bits left              ``random``   2,347 ns  fails at cycle 6,562
``retire_in_order``      clear the entry after the head          ``random``   1,903 ns  watchdog at cycle 60,001
``head_start``           search start wraps one entry early      ``random``   4,694 ns  flip incomplete at cycle 21,619
``credit_at_start``      credit always reported                  ``credits``  1,502 ns  fails at cycle 1,505
``credit_no_wrap``       no saturation at 255                    ``credits``  2,381 ns  watchdog at cycle 30,001
``read_written``         cut-through limit two words high        ``tables``   8,605 ns  fails at cycle 7,927
``descriptor_in_time``   odd entries' reads not signalled        ``random``   1,908 ns  watchdog at cycle 60,001
``one_access``           read granted beside the write           ``storm``    365 ns    fails at cycle 369
``two_banks``            upper half not written                  ``latency``  471 ns    fails at cycle 577
``counts_in_range``      end-of-frame return counted twice       ``random``   1,679 ns  flip incomplete at cycle 21,469
retirement epoch         entry tagged with the other epoch       ``latency``  492 ns    passes
=======================  ======================================  ===========  ========  ===============================

Formal proof of the pick
------------------------

``formal/pick.sv`` instantiates ``mre_eg_pick`` as one port of the queue
uses it. The mask column, the head pointer and the port's idle, credit and
disable bits are free inputs. The search start is built from the head as a
thermometer, and the reference walks the 32 entries from the head and takes
the first whose bit is set. The proof shows, for every value of these
inputs, that:

* the port picks exactly when it is eligible and some entry names it;
* the grant vector, which clears the mask bit, has one bit, that of the
  reference entry, and none when the port does not pick;
* the encoded entry, which the port's reader loads, is the reference entry.

The pick is combinational, so the proof has no state. ``make formal`` runs
it with two engines, ``abc pdr`` and ``smtbmc`` on Z3, in about 4 seconds,
and fails unless both pass. It runs in continuous integration. A copy of
``mre_eg_first`` that masks a group only behind the group just before it,
instead of behind every earlier group, fails both engines with the head at 2
and the mask ``0xe0080f62``.

Mutant survivors
----------------

The mutants check of the sign-off command draws 30 mutants over all modules,
and 20 more in control logic, at each level, and the benches must catch 26 of
the 30 and 14 of the 20. At the partition level every mutant sits in all four
partitions at once, and at the top in one instance. The mutated RTL is
simulated flattened and without its assertions, so only a check of the
testbench at the pins catches a mutant. The check replaces a mutant that its
own prover shows to change no output, and sets aside one that changes only a
memory's idle pins, unused reads or scan mode.

Release 3.0 changed only the top's register core. The partition drew the
survivors of release 2.0 again (9 and 95), and so did the top (14, 25 and 92),
each with the same change. The top's draw holds one mutant in the register
core (8, a reset of ``response_from_table``), which ``registers`` catches.
The check proved top mutants 15, 16 and 91 equivalent and set aside top
mutant 4. Both draws were compared with release 2.0's by their survivors only,
since no list of release 2.0's draw was kept.

=========  =======  ==============================  ==============================
Level      Draw     Testbench of ``7500491``        Testbench of ``23d63ac``
=========  =======  ==============================  ==============================
partition  all      29 of 30, 96.7% (at least 85%)  29 of 30, 96.7%
partition  control  19 of 20, 95% (at least 70%)    19 of 20, 95%
top        all      28 of 30, 93.3% (at least 85%)  29 of 30, 96.7%
top        control  19 of 20, 95% (at least 70%)    19 of 20, 95%
=========  =======  ==============================  ==============================

The runs were ``signoff run signoff/hoopoe_mre.toml --only
lock,design,bench,coverage,mutants`` and ``signoff run
signoff/mre_egress.toml --only lock,design,bench,mutants``, one at a time with
``-j 4``. On the testbench of ``23d63ac`` the top's run
took 85 s for the bench (23.8 s of simulation over its twelve runs, against
27.7 s before, within the noise of the machine), 93 s for coverage and 414 s
for mutants, and the partition's 61 s for the bench (19.3 s of simulation
over its eleven runs) and 126 s for mutants. Coverage stayed at 100% of lines and
97.2% of branches (282 of 290). The draw at each level was the same in both
runs, mutant for mutant.

=====  ==========  ==================================================  ===============================
No.    Level       Change                                              Answer
=====  ==========  ==================================================  ===============================
14     top         partition 0's descriptor turn leaves port 15 out    caught by ``credits`` at the
                   after any other grant (``grant[15]`` inverted in    contended bound (below)
                   ``after_grant``)
25     top         the lookup's ``record_port`` takes the arrival      equivalent, proved by
                   port only during a reset (its reset condition       ``make mutant-proof-lookup``
                   inverted)
92     top, ctrl   retirement leaves the entry's valid bit set         equivalent, proved by
                                                                       ``make mutant-proof-queue``
9      partition   the descriptor turn after a core reset leaves       order of first words, which the
                   port 8 out (bit 8 of the reset value of             specification leaves free
                   ``after_last`` inverted)
95     partition,  ``lo_row`` of the write pointers loads on every     equivalent, proved by
       ctrl        edge of its gated clock (``take`` stuck at 1)       ``make mutant-proof-write``
=====  ==========  ==================================================  ===============================

Contended credit return
~~~~~~~~~~~~~~~~~~~~~~~

Mutant 14 lets port 15 of partition 0 wait for its descriptor for as long as
any other port of the partition asks for one. The interface specification
bounds the credit return to ``eg_sof`` when other ports contend for the
descriptor memory and the banks (section Latency and throughput): 7 cycles as
in an idle engine, plus one cycle for each of at most 15 descriptor reads of
other ports, which the turn by port number allows ahead of the port's own,
plus one for each of at most 15 reads of other ports on the bank of the
frame's first word, which its round robin allows. Writes take the bank first,
so the bound is stated while no frame is written into the partition.

``credits`` holds the bound at the pins in a case of its own. Entry k of
partition 0 names ports 0 to k (k up to 14), entry 30 names port 15 alone and
entry 31 ports 0 to 14. Ports 0 to 14 get all their credits at once and copy
their one-word frames, each one entry ahead of the port below it, so each of
their frames needs a descriptor read of its own. Port 15 gets a single return
12 cycles later, while they keep the descriptor memory and the banks busy.
Entry 30 is not the frame last written, so port 15 reads its descriptor from
the memory. For every port of the partition, the first ``eg_sof`` after a
return that finds the port idle without credits must come within 37 cycles.
The two earlier descriptor cases of ``credits`` (below) hold the same bound
over ports 0 to 31, since all their frames are stored before the returns.

========================================  ===========================================
Copy of the RTL                           ``credits``
========================================  ===========================================
``rtl/``                                  passes. In the new case port 15 starts 10
                                          cycles after its return and the worst port
                                          (14) after 21, and the worst start of the
                                          run is 25 cycles (port 15, in the second
                                          round of the first descriptor case)
mutant 14 planted in partition 0 alone    fails in the new case alone, ``port 15
                                          started 335 cycles after a return under
                                          contention, expected 37 at most``. In the
                                          case with 30 older entries port 15 starts
                                          after 33 cycles, inside the bound
========================================  ===========================================

The mutant was planted by hand in a copy of ``rtl/`` (``u_egress0`` takes a
copy of ``mre_egress`` whose ``mre_eg_desc`` inverts ``grant[15]`` in
``after_grant``), and all twelve runs were built and run on it with the
assertions off, as in the mutants check: ``credits`` failed at the new check
and the eleven other runs passed. In the mutants check of the testbench of
``23d63ac``, mutant 14 fails ``credits`` with the same message
(``mutants/runs/14.log``). The case adds about 1,300 cycles to ``credits``
(22,164 against 20,879): about 500 for the case itself, about 500 for
loading its 16 groups into the tables, and the rest in the later random
cases, which now draw among more groups. The run still takes 2.2 to 2.5 s.

No case reaches the bound. The descriptor and bank delays add up to 37 only
when a port loses both turns in full, and the run's worst start is 25 cycles.

Equivalent mutants
~~~~~~~~~~~~~~~~~~

Mutants 25, 92 and 95 change no output, so no test can kill them. Each has a
proof that ``make mutant-proofs`` runs, and ``make mutant-proofs-bad`` runs
each proof again on a planted change of the same logic that does reach an
output, and passes only if every proof fails there. The proofs read copies
of the RTL that ``formal/mutant_copy.py`` writes into the build folder,
without the concurrent assertions, which the proof's reader does not take.

========  ================================  ========================================  ===========================================
Mutant    Target and files                  What is proved                            Planted change that the proof rejects
========  ================================  ========================================  ===========================================
25        ``mutant-proof-lookup``,          every bit of ``u_lookup.record_port``     the descriptor read returns bit 23 of the
          ``formal/mutant_lookup_port.ys``  reaches no output of the flattened top    stored word in bit 0: the cone reaches
                                            (forward cone over single-bit cells)      ``eg_*``
92        ``mutant-proof-queue``,           every complete entry is valid, so a       retirement leaves complete set: PDR finds
          ``formal/mutant_queue_valid.*``   valid bit kept after retirement gives     a counterexample at step 6
                                            the same drained term
95        ``mutant-proof-write``,           every edge of the gated clock of the      the gate always open: PDR finds a
          ``formal/mutant_write_take.*``    write pointers out of reset comes with    counterexample at step 9
                                            ``take`` at 1
========  ================================  ========================================  ===========================================

Mutant 25 leaves the arrival port of every lookup record at 0. The field
passes through the frame FIFO and the write bus (``wr_port``) into bits 28
to 23 of the descriptor, and the descriptor store returns bits 21 to 0 only.
The final mask is cleared with its own registered copy of the arrival port,
which the mutant leaves alone. The proof reads the whole top with the
descriptor store's model (``tb/macros/fakeregfile_32x46.v``) and the other
memories as black boxes, maps it to single-bit cells and wires, and follows
the register forward through every cell. The cone ends in bits 45 to 22 of
the four descriptor stores.

Mutant 92 keeps an entry's valid bit set after the entry retires. Valid is
read only in the drained term, valid and complete with a zero mask, and
retirement still clears complete. The proof runs on ``mre_eg_queue`` with a
copy of the mutant's valid bits beside it, under the write path's rules
(no allocation or completion during a reset, an allocation only into a free
entry and only with no frame open, a completion once on the entry allocated
for the frame). It shows that every complete entry is valid, so the drained
term is the same in both designs, and with it every register and output.
The entry masks' clock gates take the free clock in this proof, which the
gating proof covers.

Mutant 95 loads ``lo_row`` in every cycle in which the gated clock
``frame_clk`` of the write pointers rises, not only with a bus word taken.
That clock rises only when ``~rst_q | take`` held before the edge, so out of
reset ``take`` is already 1 at every such edge. The proof keeps the gate's
latch (``multiclock on``) and samples ``rst_q`` and ``take`` on
``frame_clk`` itself. It holds ``scan_en`` at 0, as the sign-off bench does.
In mode ``shift`` the gate opens on every edge and the mutant would differ,
but that mode only shifts the chains.

Both SBY proofs run PDR on ABC and k-induction on Z3 (depth 2 for the queue,
4 for the write path), and each task must pass. ``make mutant-proofs`` took
12 s for the queue, 3 s for the write path and 39 s for the cone of
mutant 25, and ``make mutant-proofs-bad`` took 12 s, 4 s and 179 s. Neither
target runs in continuous integration or in ``make signoff``.

Turn after a core reset
~~~~~~~~~~~~~~~~~~~~~~~

Mutant 9 changes only which port gets the first descriptor read after a core
reset, when port 8 and a higher port wait and no lower port does. From the
first grant on, the turn is as written. The ports' descriptor reads are
visible at the pins only in the order of their first words, and the row
*Several ports pick in one cycle* of the interface specification's table
*Requests that meet* leaves that free ("The order of their first words is
free"). Port 8 still waits behind at most 15 other reads, so the bound of 17
edges and the contended credit return both hold. A test that rejected the
mutant would reject a design that the specification allows. The project's own
bound check ``turn_after_reset`` (below) catches it inside the partition.

Earlier draws
~~~~~~~~~~~~~

The first sign-off at commit ``8977076`` left ten survivors at the two levels
(partition 26 of 30 and 19 of 20, top 27 of 30 and 18 of 20). Six of them
got tests at the pins (below), mutants 9 and 14 got bound checks inside the
partition, and mutants 24 and 92 of the top were found equivalent by
reading. The clock gates of release 2.0 changed the draw, which left
partition 9 and 95 and top 14, 25 and 92, with the figures that release 3.0
starts from. Mutants 9 and 14 were then caught only by the bound checks that
look inside the partition, which the mutants check does not arm.

Checks added for earlier survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reset_sweep`` times a core reset of minimum length to each of 21 cycles
after a broadcast frame's first word, twice. The ports of a partition send
their first words one cycle apart, so every port meets the reset in some
cycle. The frame arrives on port 63 in the first pass and on port 0 in the
second, because the arrival port gets no copy. The existing rule that
``eg_sof``, ``eg_eof``, ``eg_half`` and ``eg_err`` are 0 while ``eg_valid``
is 0 then fails on mutant 7 of the first draw.

``long`` offers 16 frames with five to nine cycles between bus words, each to
one port of every partition. The port catches up with the write and must
wait for each word, and the scoreboard fails a frame that ends early.

``credits`` checks the round-robin order of the banks from the egress ports.
While the ports of a partition copy one frame, bank word k of the frame lies
in the same bank for every port, so the bench can follow each bank by k
mod 4. A port is granted bank word k two cycles before egress word 2k, and
asks for word k + 1 from two cycles after that grant. A run fails when a bank
serves a port while a waiting port lies nearer after the one granted last,
serves two ports in one cycle, or, with no write in the partition, idles
while a port waits. In each of 40 rounds a set of ports copies one frame of
12 to 30 bus words. In the first 16 rounds each port of a partition is once
the highest that copies, with all ports below it, in the next 16 with a
random half of them, and in the last 8 the ports are random. The first round
follows a core reset, so every bank must start its turn at port 0. Three
rounds in four start ports before and during the write and offer the frame
with gaps of up to three cycles. Banks 1 and 3 hold the odd bank words of
every frame, and a port asks for an odd word two cycles after its even word,
so these banks see two waiting ports only when a write has held a reader
back. A gap of more than three cycles would let a reader catch up with the
write and stop asking, which the check cannot see.

``latency`` gives every port a single credit return after a core reset, with
two one-word frames queued for each port and no credit anywhere else. The
ports are served in rising and then in falling order, and each must send
``eg_sof`` within 7 cycles of the return, as the specification states for an
otherwise idle engine. This reaches the descriptor read of every port, where
five ports were checked before.

``credits`` runs its first two descriptor cases in partitions 0 and 1. Each group
of the cases names a port of partition 1 and the port one lower in
partition 0, so that port 15 waits behind 30 older entries of ports 0 to 14
as port 16 waits behind ports 17 to 31. Port 15 gets its two returns four
cycles after the others, so it starts to wait while the turn is at a lower
port and the others keep picking. On the RTL, port 15 has its descriptor 13
edges after its pick and port 16 7 edges after its own.

Two checks of the testbench look inside the partition. They are bound by
module into every partition from ``tb/mre_tb_desc_checks.sv``.

=========================  =================  =================================================
Check                      Bound into         Rule
=========================  =================  =================================================
``turn_after_reset``       ``mre_eg_desc``    From a core reset to the first descriptor read,
                                              every port counts as after the last one granted,
                                              so the turn starts at port 0
``descriptor_by_edge_17``  ``mre_eg_reader``  A port loads its descriptor at most 17 edges
                                              after its pick
=========================  =================  =================================================

The second restates ``descriptor_in_time`` from the testbench's side. The
sign-off bench must not look inside the design, and its design check fails
on a ``bind``, so only the project's own builds read this file: the
four-state check (``make xcheck``) and the Verilator build of
``make bench-build``, which ``make trace-check`` runs.

On a copy of the RTL with mutant 9, ``turn_after_reset`` fails at 106 ns in
every run of the Verilator build, and the four-state check fails in all four
partitions. On a copy with mutant 14 in partition 0 alone,
``descriptor_by_edge_17`` and ``descriptor_in_time`` both fail for port 15
in runs ``credits`` and ``tables`` (at 2,241 ns and 17,312 ns on the
testbench of release 2.0). On the RTL every run passes.

The bank check follows grants only while the ports of a partition copy one
frame. A bank fault that acts only when a bank stays unused after one of its
highest ports has been served, or only when a few of the lowest ports wait,
is seldom reached there.

Counter clear and DROP_SEEN
---------------------------

A write of any data to ``DROP_COUNT`` or ``ERROR_COUNT`` clears that counter, and ``STATUS``
bit 3 (``DROP_SEEN``) reads 1 once a frame has been dropped since the last clear of
``DROP_COUNT`` or core reset. Both were changes to the released top in releases 1.1 and 2.2,
and since release 3.0 they are part of ``mre_reg_core`` in ``rtl/``. The run ``counter_clear``
checks the clear from the pins:

==================================  ==========================================================
Case                                How it is reached
==================================  ==========================================================
Clear and event in one core cycle   On an idle engine, a burst of four events (stray words, or
                                    dropped one-word frames) is stepped one core cycle at a
                                    time against a read, then against a clear. Every trial
                                    starts at one phase of ``clk`` (see `Trial phase`_), so a
                                    step lands in the same cycle each time, and a clear there
                                    must keep 4 less the read. Four such clears per counter
Clear in mid-traffic                Eight rounds under traffic with framing errors and
                                    zero-mask groups. The cleared counter must lie within its
                                    bounds, and the other must not fall
Clear of a saturated counter        A preset to 0xFFFFFFFD and four events read 0xFFFFFFFF, a
                                    clear then reads 0. A preset to 0xFFFFFFFF cleared in the
                                    cycle of an event reads 1
Clear while a flip is pending       Port 9 without credits holds the flip. Both clears are
                                    acknowledged with 0, ``STATUS`` and six shadow registers
                                    read as before, and the flip then completes
First access after each reset       A clear raised during a core reset, a clear as the first
                                    access after a core reset, and each counter cleared as the
                                    first access after a management reset alone
==================================  ==========================================================

The run opens with directed checks of ``DROP_SEEN``, each failing with a message of its own:

==================================  ==========================================================
Check                               Case
==================================  ==========================================================
set by a drop                       0 before any drop since the core reset, 1 after one
cleared by a clear                  0 after a clear of ``DROP_COUNT`` with no drop; a write to
                                    ``ERROR_COUNT`` leaves it
clear meeting a drop                a one-drop sweep of the clear's offset; where
                                    ``DROP_COUNT`` reads 1 the clear met the drop, and bit 3
                                    must be 1
clear of a saturated counter        preset to 0xFFFFFFFF, a clear with no drop leaves 0
drop while saturated                preset to 0xFFFFFFFF, a drop leaves 1
clear meeting a drop at saturation  preset to 0xFFFFFFFF, a clear in the drop's cycle leaves 1,
                                    read right after that step
management reset alone              1 stays through a management reset
core reset alone                    the core reset clears it, and a clear as the first access
                                    after it leaves 0
==================================  ==========================================================

The bench compares bit 3 of every ``STATUS`` read with its model, which knows the bit wherever
the range of ``DROP_COUNT`` leaves out 0. The check around the clears while a flip is pending
compares bits 2 to 0 and takes bit 3 from the model. The ``registers`` and ``random`` runs
follow the same register map, and the model clears its counters on the same writes, so the
trace check replays them.

Counter preset
~~~~~~~~~~~~~~

The saturated cases need a counter near 0xFFFFFFFF. The bench presets it by writing
``drop_count`` or ``error_count`` inside the register core, and ``drop_seen`` with it, which
the sign-off bench must not do. Only the project's own builds read
``tb/mre_tb_count_preset.sv`` (it is listed in ``tb/tb.f``), and the sign-off bench, which also
runs on netlists, reports the saturated cases as skipped.

``make counter-preset`` builds the bench from ``tb/tb.f`` over ``rtl/`` and ``tb/`` with the
assertions on, in ``build/regs_preset``, and runs ``counter_clear`` at 1.0 and 0.909 ns
(``REGS_PERIODS``). It passes
only on ``BENCH PASS`` with no failure of any kind, a log that shows both counters preset to
``ffffffff`` and cleared, and ``drop_seen_matches_count`` in the build. It takes about a
minute, most of it the build, and runs in continuous integration and in ``make signoff``. With
both periods it printed::

    counter-preset at 1.0 ns: PASS with drop_seen_matches_count armed, both counters preset to ffffffff and cleared (3 s, ...)
    counter-preset at 0.909 ns: PASS with drop_seen_matches_count armed, both counters preset to ffffffff and cleared (2 s, ...)

``make counter-preset-bad`` runs the same check on a copy of ``rtl/`` whose ``clear_drop`` and
``clear_error`` are tied to 0, and passes only if the bench fails there at every period. It
fails first at ``cleared by a clear``. A build whose file list leaves out the preset reports the saturated
cases as skipped, and the check fails on the missing preset lines.

Assertion and proof of DROP_SEEN
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register core carries the assertion ``drop_seen_matches_count``, which holds
``drop_seen == (drop_count != 0)`` at every edge out of reset and is armed after the first
reset like the others. ``make drop-seen-proof`` proves the same rule on
``rtl/top/mre_reg_core.sv`` alone (``formal/drop_seen.sby``), with every input free and a reset
in the first cycle. Two tasks must both pass: PDR on ABC, with Z3 for its traces, and
k-induction on Z3 at depth 4. Yices is not used, because the counter is 32 bits wide. The proof
takes about a second and runs in continuous integration. ``make drop-seen-proof-bad`` runs it on
a copy with ``reg_seen_clear_wins.patch`` and passes only if both tasks fail, as they do at
``flag_matches_count``.

Fold proof
~~~~~~~~~~

Before any other change to the RTL of release 3.0, the folded top was proven equal to release
2.2's top with both of its patches. ``make fold-proof`` unpacks commit ``851d62b`` with
``git archive`` into ``build/regs_fold/reference`` and applies ``eco/counter_clear.patch`` and
then ``eco/drop_seen.patch`` there without fuzz or offset. It therefore needs the history of
the checkout, and fails without it. Yosys reads both copies with ``read_slang
--ignore-assertions``, and ``equiv_make``, ``equiv_simple -seq 5`` and ``equiv_induct -seq 5``
compare every output, every register and every input pin of the black boxes. The egress partition and the four memory
macros are black boxes, and the target fails unless their sources are the same in both copies.
The clock gates' latches are compared like registers. An unproven point, or an output or named
register without a point, fails the proof. It takes about 15 seconds and runs in
``make signoff``. On a clean clone of commit ``42cf532`` it printed::

    fold-proof: reference: 11 outputs (4523 bits), 2440 register bits (10 of them latches, 0 unnamed)
    fold-proof: black-box input pins compared: 2042 bits
    fold-proof: 15540 points, 15540 proven, 0 unproven; 4523 output bits and 2440 named register bits matched, 0 not matched (16 s)
    fold-proof: PASS

The equivalence checker of ``tools/`` compares a netlist with the RTL and did not read RTL as
its golden design, so Yosys runs this step. ``make fold-proof-bad`` takes ``STATUS`` bit 3 from
bit 0 of ``drop_count`` in a copy and passes only if the proof fails there. It leaves
``u_reg_core.read_value[3]`` unproven.

Faulty copies
~~~~~~~~~~~~~

Ten faulty copies of the register core, five of the counter clear and five of ``DROP_SEEN``,
are kept as patches against ``rtl/`` in ``tests/cases/reg_*.patch``. ``make reg-faults``
applies each to a copy of ``rtl/`` and ``tb/`` without fuzz or offset and runs
``counter_clear`` with the preset, at 1.0 and at 0.909 ns from one build. The armed assertion and the ``DROP_SEEN`` checks that open
the run catch several counter-clear faults before their own check, so the simulator runs past
assertion failures (``+verilator+error+limit``) and the bench past its first failure. A copy
passes when it fails, its first failure is the one named for it in ``mk/regs.mk``, and its own
check is among its failures. The unfaulted copy must pass with no failure. The target prints
one line per copy and period and runs outside continuous integration and sign-off. With the
bench's trial phase it passed at both periods in 11 minutes, every copy failing first where
named and at its own check at each, with lines such as::

    reg-faults: count_clear_wins at 0.909 ns: failed as expected with 12 bench failures (12 printed) and 1067 assertion failures; first: assertion drop_seen_matches_count; own check at failure 426: DROP_COUNT clear at offset 13 kept 0 events, expected 1 (3 s)
    reg-faults: count_clears_both at 0.909 ns: failed as expected with 15 bench failures (15 printed) and 0 assertion failures; first: ERROR_COUNT reads 0, expected 13 to 17; own check at failure 2: ...
    reg-faults: seen_clear_wins at 0.909 ns: failed as expected with 2 bench failures (2 printed) and 1084 assertion failures; first: assertion drop_seen_matches_count; own check at failure 145: drop_seen: clear meeting a drop: ...

The sweep's own checks (``count_clear_wins`` and ``seen_clear_wins``) fail at 0.909 ns at the
offsets one cycle later than at 1.0 ns (13 and 16 against 12 and 15), where the clear meets
the burst at that period.

==============================  ======================================  ===========================  ===================================
Copy                            Fault                                   First failure                Own check
==============================  ======================================  ===========================  ===================================
``count_clear_wins``            a clear in the cycle of an event        ``drop_seen_matches_count``  a clear at an offset keeps one event
                                leaves 0                                                             too few
``count_clears_both``           a write to ``DROP_COUNT`` also clears   ``ERROR_COUNT`` below its    ``ERROR_COUNT`` falls while
                                ``ERROR_COUNT``                         range in mid-traffic         ``DROP_COUNT`` is cleared
``count_flip_blocks``           no clear while a flip is pending        ``STATUS`` bit 3 during the  a counter not 0 after a clear with
                                                                        flip                         the ingress closed
``count_saturated_event_lost``  a saturated counter cleared in the      ``drop_seen_matches_count``  a saturated counter cleared in the
                                cycle of an event leaves 0                                           cycle of an event reads 0
``count_saturated_kept``        a clear of a saturated counter leaves   ``drop_seen_matches_count``  a clear of a saturated counter
                                0xFFFFFFFF                                                           leaves 0xFFFFFFFF
``seen_saturated_clear_lost``   a clear that meets a drop at            ``drop_seen_matches_count``  clear meeting a drop at saturation
                                saturation leaves ``DROP_SEEN`` at 0
``seen_clear_kept``             a write to ``DROP_COUNT`` leaves        ``drop_seen_matches_count``  cleared by a clear
                                ``DROP_SEEN`` set
``seen_clear_wins``             a clear in the cycle of a drop leaves   ``drop_seen_matches_count``  clear meeting a drop
                                ``DROP_SEEN`` at 0
``seen_mgmt_reset``             the management reset clears             ``drop_seen_matches_count``  management reset alone
                                ``DROP_SEEN``
``seen_other_address``          ``DROP_SEEN`` read at 0x0007, not in    set by a drop                set by a drop
                                ``STATUS``
==============================  ======================================  ===========================  ===================================

The target was seen to fail on a copy whose patch changes only a comment (``did not fail``)
and on a copy named with another first failure. The bench prints only its first 25 failures. Every own check falls within them, the latest
being ``count_saturated_kept``, whose run reports 52 bench failures.

Testbench at both clock periods
-------------------------------

The same testbench serves the standard grade (``clk`` at 1.0 ns) and the faster grade (0.909
ns). Each design file gives its grade's period, the sign-off command adds it to every run as
``+period_ns``, and ``mgmt_clk`` stays at 5.0 ns.

Trial phase
~~~~~~~~~~~

The timed trials count ``clk`` edges from an aligning edge of ``mgmt_clk``: the burst swept
across an access in ``counter_clear``, the drop swept across a clear in its checks of
``DROP_SEEN``, the clear in the cycle of an event at saturation, and the credit return swept
across a disable in ``disable``. The register port takes the request
on a later management edge, and how many ``clk`` edges lie between the two edges depends on
the phase of ``clk`` at the aligning edge unless the periods have a whole ratio. At 0.909 ns
the ratio is about 5.5, so the count changed between trials, and release 3.0's bench failed five
checks of the sweep there, the first being ``DROP_COUNT reads 1 events at offset 15 after 3 at
the offset below``.

The bench now chooses each trial's phase. Before its first timed trial it measures both
periods from the clock edges and marks the phases of ``clk`` at which a management edge, or one
of the eight after it, meets a ``clk`` edge. The marks cut the ``clk`` period into gaps, and
each trial starts at the first management edge whose phase lies inside the widest gap, so
every trial sees the same count of ``clk`` edges to each of the eight later management edges.
At a whole ratio every mark falls on the ``clk`` edge, and any management edge that does not
meet a ``clk`` edge is taken. The run prints the gap, and ``counter_clear`` also the number
of management edges that it skipped::

    [1374] trial phase: clk 0.9090 ns, mgmt_clk 5.0000 ns, trials start where clk rose 0.0000 to 0.4510 ns before a management edge (open)
    [15323] counter_clear: 2 management edges skipped to keep the trial phase

Every check of the sweep stays: a read may lose at most one event of the burst from one offset
to the next, each clear must keep the burst less the read at its offset, and some clear must
meet an event in its own cycle. The sweep of ``DROP_COUNT`` at seed 1:

========  ===============================  ===============================  =======================
Period    Events ahead of a read           Kept by a clear                  Clears meeting an event
========  ===============================  ===============================  =======================
1.0 ns    4 at offsets 1 to 11, then       0 1 2 3 4 at offsets 11 to 15    4
          3 2 1 0 at 12 to 15
0.909 ns  4 at offsets 1 to 12, then       0 1 2 3 4 at offsets 12 to 16    4
          3 2 1 0 at 13 to 16
========  ===============================  ===============================  =======================

``counter_clear`` was run at 1.0, 0.909, 0.910, 0.95, 0.833 and 1.25 ns, each at seeds 1, 2,
3 and 7, and passed in all 24 runs.

Time precision
~~~~~~~~~~~~~~

The bench files and the ``timescale`` of both design files' bench are ``1ns/100fs``. At 1 ps
the half period of 0.909 ns (0.4545 ns) rounds to 0.455 ns, so the bench ran at 0.910 ns,
0.1% slow. At 100 fs both periods are exact, and the sign-off's bench check reports ``the runs
applied 0.909 ns``. The RTL has no ``timescale`` of its own. The four-state simulator of
``tools/`` ran a small module at ``1ns/100fs`` with the exact period; its storm run of the
whole bench was not repeated here.

Run times
~~~~~~~~~

``signoff run signoff/hoopoe_mre.toml --only design,bench`` passed, and so did the same
command on an untracked copy of the design file and configuration with ``period_ns`` 0.909.
The grade's own configuration files are not part of this change. Each run's wall time from
its log, on a machine that was running layout jobs at the same time:

=================  ========  ==========
Run                1.0 ns    0.909 ns
=================  ========  ==========
``latency``        1.6 s     1.2 s
``storm``          3.9 s     4.1 s
``random``         2.3 s     2.2 s
``credits``        2.6 s     2.9 s
``tables``         2.7 s     2.8 s
``framing``        3.6 s     4.1 s
``disable``        2.3 s     2.2 s
``resets``         2.6 s     2.7 s
``reset_sweep``    2.9 s     3.6 s
``long``           0.6 s     0.9 s
``registers``      1.0 s     0.9 s
``counter_clear``  3.1 s     3.1 s
All 12             29.1 s    30.7 s
=================  ========  ==========

The command's own figure ``rtl_simulation_s`` was 21.2 s at 1.0 ns and 21.8 s at 0.909 ns,
against the 40 seconds that the design file allows. The partition's configuration
(``signoff/mre_egress.toml``, 11 runs) passed ``design`` and ``bench`` at 1.0 ns with 19.6 s,
and on an untracked copy at 0.909 ns with 19.9 s.

Hazard cases of the pick
~~~~~~~~~~~~~~~~~~~~~~~~

A port's pick must see the current cycle's busy, credit, disable and mask bits. A pick fed
from the cycle before can take a second entry on one credit, or copy an entry that a disable
has just retired. The formal proof of the pick is combinational over free inputs and cannot
tell either apart, so two bench cases cover them. Both open their run, so that a fault there
is the run's first bench failure.

======================  ===========  ==================================================================
Case                    Run          How it is reached and checked
======================  ===========  ==================================================================
One credit and two      ``credits``  Ports 15, 0 to 2 and 16 to 19 each hold two stored entries and no
entries                              credit, and all get one return in the same cycle. The counter falls
                                     two cycles after the pick, and the port is busy from the cycle after
                                     it. Each port must send one frame on that credit
                                     (``one credit and two entries: port P sent N frames on one
                                     credit``) and its second after one more return (``... on two
                                     credits``)
Disable before a pick   ``disable``  Port 6 holds one stored frame of 2,148 bytes and no credit, six more
                                     for ports 8 to 13 fill the partition's banks behind it, and a
                                     seventh for port 14 waits at the ingress for the room that port 6's
                                     frame frees. Port 6's return comes a set number of ``clk`` cycles
                                     after an aligning edge, and the write that disables it is raised two
                                     management edges after that edge. Either outcome is allowed, but the
                                     frame must come whole or not at all (``disable before a pick: port 6
                                     sent frame F with wrong data from word W``). The offset is bisected
                                     between 1 (sent) and 48 (not sent) in eight trials, so both sides of
                                     the cycle where the outcome changes are run. A port that kept its
                                     credit must spend it on the next frame
======================  ===========  ==================================================================

On the RTL, port 6 took its frame with the return up to 17 cycles after the aligning edge and
not from 18 at 1.0 ns, and up to 18 and not from 19 at 0.909 ns. Each case adds under a second
to its run.

Two faulty copies of ``mre_eg_queue`` feed the pick from the cycle before and are kept as
patches in ``tests/cases/``:

==============================  ==========================================  ===========  ==========================
Copy                            Fault                                       Run          Hazard check
==============================  ==========================================  ===========  ==========================
``pick_stale_eligible.patch``   each port's eligibility (idle, credit,      ``credits``  one credit and two entries
                                enabled) from a register
``pick_stale_mask.patch``       the waiting bits from a register, and the   ``disable``  disable before a pick
                                disable left to the mask clear
==============================  ==========================================  ===========  ==========================

``make pick-hazards`` copies ``rtl/``, ``tb/`` and ``designs/`` into ``build/pick_hazards``,
builds the bench as the sign-off command does (the design file's RTL and bench files, the
macro models, and its ``timescale``), and runs ``credits`` and ``disable`` at 1.0 and 0.909 ns
(``PICK_PERIODS``). The unfaulted copy must pass every run. Each faulty copy gets its patch
without fuzz or offset, and its run must fail with its hazard check among the bench's
failures. The queue's own assertion ``pick_when_eligible`` fails first on both copies, so the
simulator runs past assertion failures there (``+verilator+error+limit``). The target takes
about 3.5 minutes, nearly all of it three builds, and is not part of continuous integration.
It printed::

    pick-hazards: unfaulted: credits at 1.0 ns: BENCH PASS (1.7 s)
    pick-hazards: unfaulted: credits at 0.909 ns: BENCH PASS (1.8 s)
    pick-hazards: unfaulted: disable at 1.0 ns: BENCH PASS (1.5 s)
    pick-hazards: unfaulted: disable at 0.909 ns: BENCH PASS (1.4 s)
    pick-hazards: stale_eligible: credits at 1.0 ns: failed as expected with 5018 bench errors and 1191 assertion failures (assertion pick_when_eligible, ...); check at bench failure 1: one credit and two entries: port 15 sent 1 frames on two credits, expected 2 (4.7 s)
    pick-hazards: stale_eligible: credits at 0.909 ns: failed as expected with 5018 bench errors and 1191 assertion failures (assertion pick_when_eligible, ...); check at bench failure 1: one credit and two entries: port 15 sent 1 frames on two credits, expected 2 (4.8 s)
    pick-hazards: stale_mask: disable at 1.0 ns: failed as expected with 89 bench errors and 1192 assertion failures (assertion pick_when_eligible, ...); check at bench failure 1: disable before a pick: port 6 sent frame 51 with wrong data from word 40, credit 19 cycles after the aligning edge (2.0 s)
    pick-hazards: stale_mask: disable at 0.909 ns: failed as expected with 89 bench errors and 1495 assertion failures (assertion pick_when_eligible, ...); check at bench failure 1: disable before a pick: port 6 sent frame 59 with wrong data from word 40, credit 20 cycles after the aligning edge (1.7 s)
    pick-hazards: PASS, the RTL passed both runs and each faulty copy failed at its hazard check

With the eligible terms registered, a port picks its second entry in the cycle after the
first, and that entry's bit is cleared without a copy, so the port never sends it. With the
waiting bits registered, port 6 picks its frame two cycles later than on the RTL, in the cycle
in which the entry retires. The target fails when a copy passes, when its hazard check is
missing from its failures, or when a patch does not apply. It failed on its first try, when
the queue's assertion stopped both faulty copies before the bench's check (``the run did not
finish``).

Periods of the design files
---------------------------

The sign-off command's design check compares the bench runs only with the design file's own
period, so a grade's design file left at 1.0 ns would pass it, and the grade's storm power would
then be read over the standard grade's activity. ``make grade-check`` compares, for each of the
four levels, the design file's ``clk`` and ``mgmt_clk`` periods with the locked limits of the same
name and with the ``CLK_PERIOD_PS`` that the level's configuration gives its constraints, and
checks that each grade's design file equals the standard grade's in everything but its periods.
``make grade-check-bad`` copies the design files and configurations, leaves
``designs/hoopoe_mre_1100.json`` at 1.0 ns, and passes only if the check fails there::

    grade-check-bad: failed as expected: check_grade: MISS hoopoe_mre_1100: clk period_ns is 1.0 ns in the design file, 0.909 ns in the lock

The check first failed for real when the bench moved to 100 fs: both grade files still said
``1ns/1ps``. CI runs ``grade-check``, the lock, design and bench of ``hoopoe_mre_1100``
(``ci-bench-1100``) beside those of the standard grade, and ``pick-hazards``, so every landing
runs the bench at both periods and sees both hazard cases fail on their faulty copies.
``make reg-faults`` stays outside CI (10.6 minutes at both periods).

Own bench runs at both periods
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make trace-check`` replays a random run through the Python model at 1.0 and at 0.909 ns, and
``make load-rates`` counts the storm load rates at both periods, each in a run of its own. Both
count in clock cycles, so the period should change nothing. On the tree of this release the trace
check passed at both periods (100 ingress items, 2,516 egress copies compared), and the two tables
of load rates were equal line for line.

Partition pin arrivals
----------------------

Each partition's constraints give its inputs budgets, counted from the mean clock arrival at its
registers. The top's flow times those pins against the partition's timing views, which know only
the partition's inside, so only flat timing shows whether a routed top keeps the budgets. ``make
top-arrivals`` times both levels' final netlists flat, in mode ``func`` at SS and FF and in mode
``shift`` for the scan inputs (no flop takes them in mode ``func``, where partition 0's are gated
to 0 and those of partitions 1 to 3 follow the last chain flop of the partition before). For each
copy it takes the mean clock midway between early and late arrival, as the budgets count, and for
each group of input pins it compares the latest arrival at SS with the
maximum delay of ``constraints/mre_egress.func.sdc`` at the grade's period and the earliest at FF
with the minimum. It fails outside either, on a line of the constraints that it cannot read, or on a
group without an arrival. ``make signoff`` runs it for both grades. ``make top-arrivals-bad`` cuts
the credit returns' budget to 500 ps and the scan inputs' minimum to 100 ps and passes only if the
check fails on both::

    top-arrivals-bad: failed as expected:
    arrival_table: MISS credits arrived 600.1 ps after the mean clock of u_egress2, over its budget of 500 ps

Before this check the script took the late clock arrival at SS and the early one at FF as the
mean, which read the arrivals about 20 ps early at SS. The partition budgets of the first step of
the faster grade were set from those readings (*Design review*, row R45).

Power-up at the minimum reset lengths
-------------------------------------

``make xcheck`` simulates the block in four states, first from both resets held for 20 cycles of
``mgmt_clk``, then in 20 power-ups. In each power-up both resets fall together at time 0 and rise
after exactly their minimum lengths, 16 cycles of each clock, with ``clk`` at 1.0 or 0.909 ns and
the first ``mgmt_clk`` edge 0.5, 1.5, 2.5, 3.5 or 4.5 ns after the fall. The management side's
request and held access start as a held write, of all ones to ``PORT_DISABLE_LO`` or of 1 to
``COMMIT``, and every other flop starts unknown. An unknown request alone would not do, because
the simulator reads an unknown condition as false and would hide a taken access. Each run reads
``PORT_DISABLE_LO``, ``PORT_DISABLE_HI`` and ``STATUS`` right after ``mgmt_rst_n`` rises and
fails unless each reads 0. It then loads a table and sends frames, and fails on any unknown
control output or ``eg_data`` from the fourth ``mgmt_clk`` edge of the reset on.

``make xcheck-powerup-bad`` takes the core side's wait for the management reset out of a copy of
the RTL and passes only if the check fails there with both held writes::

    xcheck-powerup-bad: the X check failed as expected: xcheck: FAIL, 14 of 21 cases failed
    XCHECK FAIL at 127.5 ns: PORT_DISABLE_LO reads ffffffff after power-up, expected 0

On that copy the write is performed when the first ``mgmt_clk`` edge comes 2.5 ns or more after
the fall at 1.0 ns, and 1.5 ns or more at 0.909 ns.

What is not covered
-------------------

* The assertions are checked only on the traffic the bench produces. No
  proof covers the queue, the credit counters, the descriptor arbiter or the
  bank arbiters.
* The proof takes the search start as the thermometer of the head. That the
  queue keeps it so is checked by ``head_start`` in simulation only, and so is
  the mask clear by ``pick_clears_own_bit``.
* The eligibility term of the harness restates the queue's own. The credit
  side is checked by ``credit_at_start``.
* ``read_written`` compares a complete frame with the read length that the
  port loaded. A wrong length in the descriptor itself is left to the bench,
  which compares every egress word with the model.
* Whether the pick closes timing in one cycle of 1.0 ns is a matter of the
  timing checks, not of the proof.
* The framing, lookup, table update and register port of the top carry no
  assertions. The bench and the models of the protocol cover them.
* Each hazard case of the pick is reached in a few ports and, for the disable, at one port
  and one cycle. The disable case sees a copy of a retired entry only through the frame that
  overwrites its bank words, so a fault that copied a retired entry before anything
  overwrote it would pass. The trial phase assumes that the register port takes a request
  within eight management edges of the aligning edge.
* The power-up cases start the management side with a held write to ``PORT_DISABLE_LO`` or to
  ``COMMIT`` only. Other held accesses (a tree mask, an alias entry, the staging register, a
  counter clear) meet the same wait but are not simulated, and neither is a power-up in which
  ``mgmt_rst_n`` falls after ``rst_n`` rises, which the power-up sequence of *Hoopoe-MRE
  integration* (section Resets) excludes.
