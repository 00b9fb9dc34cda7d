Release 4.1
===========

Release 4.1 corrects the register port at power-up. With both resets released at their minimum
lengths, the core side could perform a register write that no host had raised. The fix is in the
top's RTL, so both grades' tops were laid out again from synthesis. The partitions of both grades
are release 4.0's: their RTL, constraints (comments aside) and final DEFs are unchanged.

Its build commit is ``e650c0b``. It was built and signed off from a clean clone of that commit
placed beside the locked limits and the locked testbench, so that the ``lock`` check compared
them, with ``build/`` a link to an empty folder and the thread count fixed at eight. The steps
ran on the same build, in this order:

==========================================================  =========  ==========================
Step                                                        Time       Result
==========================================================  =========  ==========================
``make signoff THREADS=8``                                  111.7 min  PASS, all four levels
Power breakdown, pictures and spare-reach pictures          3 min      passed, both grades
``signoff run signoff/mre_egress.toml --release``           16.9 min   PASS
``signoff run signoff/hoopoe_mre.toml --release``           23.7 min   PASS (beside the above)
``signoff run signoff/mre_egress_1100.toml --release``      13.5 min   PASS
``signoff run signoff/hoopoe_mre_1100.toml --release``      20.4 min   PASS (beside the above)
``make handoff THREADS=8``                                  4.8 min    passed, both grades
==========================================================  =========  ==========================

``make signoff`` ran beside a CI run, a partition build and the working build's last own checks
during its first half hour, on another machine than release 4.0's, and took 111.7 minutes
against 72.0. Every check passed, ``lock``, the outline and the
storm-power goals of both grades among them, and ``signoff/pending`` holds no row::

    SIGNOFF PASS mre_egress: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hoopoe_mre: 31 passed; not applicable: frozen, antenna, faults
    arrival_table: PASS, every input group of every copy within its budget and after its minimum; outputs not compared
    so_flat_timing: PASS worst setup 105.7 ps (func SS), worst hold 7.6 ps (func FF)
    so_ir_sum: PASS worst rail 1.268% at 1.25 times storm power (limit 3%)
    xcheck: PASS, 21 cases
    signoff: grade 1000: both levels and every own check passed
    SIGNOFF PASS mre_egress_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hoopoe_mre_1100: 31 passed; not applicable: frozen, antenna, faults
    arrival_table: PASS, every input group of every copy within its budget and after its minimum; outputs not compared
    so_flat_timing: PASS worst setup 74.2 ps (func SS), worst hold 7.8 ps (func FF)
    so_ir_sum: PASS worst rail 1.383% at 1.25 times storm power (limit 3%)
    xcheck: PASS, 21 cases
    signoff: grade 1100: both levels and every own check passed
    fold-proof: 15547 points, 15547 proven, 0 unproven; 4523 output bits and 2442 named register bits matched, 0 not matched (39 s)
    signoff: every level of every grade and every own check passed

The verdict lines of ``make signoff`` and the release runs are in
``excerpts/release_4_1_verdicts.txt``, the storm IR reports in ``excerpts/ir_NAME.txt`` and the
power breakdowns in ``excerpts/power_breakdown_4_1_NAME.txt``. The hand-off manifest names the
build commit and four changed files in the clone's tree, the top pictures that the run's own
picture steps had written before it. The final DEFs of all four levels
equal, byte for byte, those of the working build from which the tops' rows of ``signoff.csv``
were written (``--record``); the partitions' rows are release 4.0's. The commits after
``e650c0b`` change documents, excerpts, pictures and the tools' README only.

In the working build the first ``--record`` run of the standard top started while its
partition's own sign-off was still running. Its ``levels`` check failed, and its power read
15.57 mW, the top's cells without the partitions, so the figures were recorded again after the
partition's run had ended. The release run signs the partition off first, as ``make signoff``
orders it.

Register port at power-up
-------------------------

*Hoopoe-MRE interface*, section Resets, gives both resets a minimum length of 16 cycles of their
clocks and says that this covers the crossing of the register handshake in both directions. The
management side's ``request`` and its held access (``hold_write``, ``hold_addr``,
``hold_wdata``) are cleared only by the management reset, at the fourth ``mgmt_clk`` edge after
``mgmt_rst_n`` falls, up to 20 ns after the fall, and the held access has no reset at all. A core
reset of 16 cycles releases the core side's early reset about 18 ns after the fall (about 16 ns
at 0.909 ns), and nothing told the core side whether the management reset had acted. From a
power-up state with a held write of all ones to ``PORT_DISABLE_LO``, the core side took the
access at about 20 ns and wrote the register at about 21 ns, so ports 0 to 31 received no frame
until software wrote it again. Other power-up states gave a ``COMMIT``, a shadow write, a new
``ALIAS_HI`` staging value or a counter clear.

The management reset input is now also synchronized on ``clk`` (``u_reset.u_mgmt_up_sync``), and
the core side takes no request while that copy is low. At power-up the copy is low from the
second ``clk`` edge, long before the core side leaves reset, and rises two ``clk`` edges after
``mgmt_rst_n``, when the management side has long been cleared. A core reset alone is unchanged,
and so is the acknowledge of an access held through it. During a management reset alone an
access that the core side has not yet taken is not performed, which the interface allows ("An
access in progress when it asserts is performed completely or not at all"). The synchronizer
stages are kept off the scan chains by their names, and the crossing list of both tops names the
new synchronizer.

The X check's 20 power-up cases (*Hoopoe-MRE verification*, section Power-up at the minimum
reset lengths) start the management side with a held write and release both resets after
exactly 16 cycles of each clock:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - RTL of release 4.0
     - Release 4.1
   * - Held write of all ones to ``PORT_DISABLE_LO``
     - ``PORT_DISABLE_LO`` reads ffffffff in 7 of 10 cases
     - reads 0 in all 10 cases
   * - Held write of 1 to ``COMMIT``
     - ``STATUS`` reads 00000002 (epoch flipped) in 7 of 10 cases
     - reads 0 in all 10 cases
   * - First ``mgmt_clk`` edge after the fall at which the access was taken
     - 2.5 to 4.5 ns at 1.0 ns, 1.5 to 4.5 ns at 0.909 ns
     - none
   * - X check cases passed
     - 7 of 21
     - 21 of 21

The earlier X check held both resets for 20 cycles of ``mgmt_clk``, and its flops start
unknown, which the simulator reads as a false condition, so it could not see the write. ``make
xcheck-powerup-bad`` plants the fault again in a copy of the RTL and passes only if the check
fails.

Proofs and faulty copies
~~~~~~~~~~~~~~~~~~~~~~~~

The fold proof compares the top's RTL with release 2.2's copy and its two patches, and the gating
proof with release 1.2's RTL and the checkout's register core. Both references now take the
register port change from ``tests/cases/reference_register_port.patch``, written by ``make
reference-patch`` from the RTL commit ``4546dfc``. The fold proof passed with 15,547 points
(15,540 before), and the gating proofs of both grades passed at both levels. The ten faulty copies
of the register core were written for release 3.0's line numbers, and the project applies them
without offset, so they were written again for the new lines. Each changes the same lines as
before, and ``make reg-faults`` saw all 20 runs fail at their named checks.

Both tops
---------

Each grade's top was built again from synthesis with the release 4.0 flow and settings. The top
gains two flops (the new synchronizer), and its synthesis and placement move with it. Figures of
the tops, release 4.0 against 4.1 (sign-off, flat timing and ``make top-arrivals``):

=====================================  ===================  ===================  ===================  ===================
Figure                                 Standard, 4.0        Standard, 4.1        Faster, 4.0          Faster, 4.1
=====================================  ===================  ===================  ===================  ===================
Setup at SS, top / flat                +124.3 / +105.7 ps   +112.8 / +105.7 ps   +54.1 / +65.7 ps     +72.1 / +74.2 ps
Hold at FF, top / flat                 +8.2 / +7.6 ps       +7.6 / +7.6 ps       +8.6 / +9.2 ps       +7.2 / +7.8 ps
Storm power of the block               117.53 mW            117.46 mW            128.73 mW            128.57 mW
Storm IR at the top, VDD               0.81%                0.81%                0.89%                0.89%
IR sum at 1.25 x storm power           1.269%               1.268%               1.384%               1.383%
Port registers' mean arrival, SS / FF  408 / 242 ps         453 / 259 ps         430 / 252 ps         440 / 261 ps
Partition clock pins apart, SS         20.4 ps              11.7 ps              13.0 ps              6.4 ps
Credit returns, latest (620 ps)        600.1 ps             601.5 ps             616.9 ps             591.9 ps
Port disables, latest (680 / 560 ps)   574.7 ps             627.8 ps             548.7 ps             531.2 ps
Write bus, latest (760 / 650 ps)       662.2 ps             686.7 ps             626.3 ps             597.3 ps
Spare reach at the top                 18.8 um              18.9 um              19.2 um              18.9 um
Placed cells of the top                18,842               18,466               18,580               18,182
=====================================  ===================  ===================  ===================  ===================

The standard grade's port registers sit 45 ps later on the top's tree at SS than in release 4.0;
the skew limits hold, and *Hoopoe-MRE integration*, section Changes in release 4.1, gives the
new arrival for the chip's interface registers. Flat timing's worst setup of the standard grade
is a crossing of the register port, bounded by one ``clk`` period, at ``u_reg_mgmt.reg_rdata[5]``
(release 4.0: ``u_reg_core.access_wdata[29]``, by the same 105.7 ps), and its worst hold is a
memory input inside partition 0, which is unchanged. The partitions' own sign-off figures are
release 4.0's.

What was not run
----------------

* ``make model`` was not run: the protocol models hold no register port, and no protocol
  changed.
* Of the checks' bad cases, ``make xcheck-powerup-bad``, ``make drop-seen-proof-bad`` and the
  faulty copies of ``make reg-faults`` ran on this tree; the others were not run again.
* ``make load-rates``, ``make storm-activity``, ``make stage-power``, ``make gating-savings`` and
  ``make gating-slack`` were not run on this tree.
* The power-up cases start the management side with two held writes only, and no case lets
  ``mgmt_rst_n`` fall after ``rst_n`` rises, which the power-up sequence of *Hoopoe-MRE
  integration* (section Resets) excludes and the new wait does not cover.
* The rebuild of release 4.0 on the new machine was stopped after the standard grade; its faster
  grade's partition was built to GDS and compared, its top was not built.

Release 4.0 on a new machine
----------------------------

The session's machine was new, so a clean clone of release 4.0's last commit (``975bcb4``) was
built first with ``make signoff THREADS=8`` beside the lock. The standard grade passed every step
with release 4.0's figures to the last digit (flat setup +105.7 ps, flat hold +7.6 ps, IR sum
1.269%, ``excerpts/release_4_0_rebuild_verdicts.txt``), and the run was then stopped to free the
machine for this release. The faster grade's partition of that clone, built to GDS alone, and
both grades' partitions of release 4.1 are equal: DEF, netlist and SPEF byte for byte, and the
GDS apart from the date stamps of its library and structure records.
