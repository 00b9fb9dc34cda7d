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
