Release 4.0
===========

Release 4.0 delivers the block in two speed grades from one RTL, release 3.0's: the standard grade
with ``clk`` at 1.0 ns (``mre_egress``, ``hoopoe_mre``) and the faster grade at 0.909 ns
(``mre_egress_1100``, ``hoopoe_mre_1100``), as *Hoopoe-MRE specification*, section Faster speed
grade, asks. Its build commit is ``710a7df``. It was built and signed off from a clean clone of that
commit placed beside the locked limits and the locked testbench, so that the ``lock`` check
compared them, with ``build/`` a link to an empty folder and the thread count fixed at eight. The
steps ran on the same build, in this order:

==========================================================  =========  ==========================
Step                                                        Time       Result
==========================================================  =========  ==========================
``make signoff THREADS=8``                                  72.0 min   PASS, all four levels
``signoff run signoff/mre_egress.toml --release``           12.6 min   PASS
``signoff run signoff/hoopoe_mre.toml --release``           19.3 min   PASS (beside the above)
``signoff run signoff/mre_egress_1100.toml --release``      13.9 min   PASS
``signoff run signoff/hoopoe_mre_1100.toml --release``      20.1 min   PASS (beside the above)
``make handoff THREADS=8``                                  4.0 min    passed, both grades
Power breakdown and pictures of each grade                  0.4 min    passed
==========================================================  =========  ==========================

The release runs went two at a time, each partition beside a top.

``make signoff`` rebuilt all four levels from synthesis to GDS and views, and for each grade in
turn signed off the partition and the top, checked the partition pins' arrivals against their
budgets on the routed top, wrote the storm IR reports, ran the own checks on the top, the spare
reach at 20 um on both levels and the proof of both gated netlists against release 1.2's RTL with
3.0's register core; then, once for the RTL, ``counter_clear`` with the counter preset at both
periods and the proof of the folded register core. Every check passed, ``lock``, the outline and
the storm-power goals of both grades among them, and ``signoff/pending`` holds no row::

    SIGNOFF PASS mre_egress: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hoopoe_mre: 31 passed; not applicable: frozen, antenna, faults
    arrival_table: PASS, every input group of every copy within its budget and after its minimum; outputs not compared
    so_flat_timing: PASS worst setup 105.7 ps (func SS), worst hold 7.6 ps (func FF)
    so_ir_sum: PASS worst rail 1.269% at 1.25 times storm power (limit 3%)
    signoff: grade 1000: both levels and every own check passed
    SIGNOFF PASS mre_egress_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hoopoe_mre_1100: 31 passed; not applicable: frozen, antenna, faults
    arrival_table: PASS, every input group of every copy within its budget and after its minimum; outputs not compared
    so_flat_timing: PASS worst setup 65.7 ps (func SS), worst hold 9.2 ps (func FF)
    so_ir_sum: PASS worst rail 1.384% at 1.25 times storm power (limit 3%)
    signoff: grade 1100: both levels and every own check passed
    counter-preset at 0.909 ns: PASS with drop_seen_matches_count armed, both counters preset to ffffffff and cleared
    fold-proof: 15540 points, 15540 proven, 0 unproven; 4523 output bits and 2440 named register bits matched, 0 not matched (18 s)
    signoff: every level of every grade and every own check passed

The release runs (``--release``) allow nothing open::

    SIGNOFF PASS mre_egress: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hoopoe_mre: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS mre_egress_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hoopoe_mre_1100: 31 passed; not applicable: frozen, antenna, faults

``make handoff`` gathered both grades' views into ``build/handoff/`` and ``build/handoff_1100/``,
each level with its grid script and settings, the top with its bump map, and each level with its
storm IR report, and read every view back. The verdict lines of ``make signoff`` and the release
runs are in ``excerpts/release_4_0_verdicts.txt``, the storm IR reports in
``excerpts/ir_NAME.txt`` and the power breakdowns in ``excerpts/power_breakdown_4_0_NAME.txt``.

The final DEFs of all four levels equal, byte for byte, those of the working build from which
the rows of ``signoff.csv`` were written (``--record``). The commits after ``710a7df`` change
documents, excerpts and pictures, comments in the partition's constraints, and the name under which
``make spare-reach RECORD=1`` saves the faster grade's pictures, which the release run had saved
as ``spare_reach_.png``; the faster grade's spare-reach pictures were copied from that run's
build. No file under ``tb/`` or ``rtl/`` changed.

What changed
------------

No routed build of this step showed a path class that the budgets, placement, tree and repair
could not hold above +20 ps at 0.909 ns, so the RTL is release 3.0's and the pick, the cycle
figures, the proofs and the mutant draw stand. The layout and the constraints changed in four
places, each from what a routed build showed.

Partition pin arrivals and budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/partition_arrivals.tcl`` had counted each partition copy's mean clock from the late
arrival at SS and the early one at FF, where the budgets count from the mean midway between
them, so it read every latest arrival about 20 ps early. The budgets of the first step were set
from those readings, and the top's flow, which times the partition's pins against its views,
never sees the budgets. With the mean taken midway, the first tops of this step missed several:
the standard grade's put the write bus at 724 ps (budget 650), the port disables at 639 ps
(500), the credit returns at 640 ps (620) and one scan input at 563 ps, and the faster grade's
the port disables at 526 ps (500).

The credit returns crossed because the top's hold repair padded each return with two ``BUFx2``
after its input buffer in the south strip (77.5 ps at SS on ``cr_return[60]``) against the
partition's minimum of 0. Their minimum is now -15 ps, which moves most of that padding into the
partition, whose budget leaves it the time. At -30 ps the faster grade's partition kept only
+16.8 ps at its return registers, which its tree clocks early.

The other budgets were measured again on both grades' tops and given room: the write bus 760 ps
in the standard grade and 650 ps in the faster one, the port disables 680 and 560 ps, the reset
450 ps, and the scan inputs 600 ps with a minimum of 10 ps, from their arrivals in mode
``shift``, since no flop takes them in mode ``func``.
``make top-arrivals`` now checks each group against these budgets and fails outside them. In the
release run:

================  ========================  ========================  ===========================
Inputs            Budget, minimum (ps)      Standard grade (ps)       Faster grade (ps)
================  ========================  ========================  ===========================
``rst_n``         450, 0                    305.5, earliest 38.1      323.0, earliest 37.8
``wr_*``          760 or 650, 20            662.2, earliest 41.0      626.3, earliest 33.1
``pt_disable``    680 or 560, 0             574.7, earliest 41.3      548.7, earliest 36.9
``cr_return``     620, -15                  600.1, earliest -3.1      616.9, earliest -2.8
``scan_in``       600, 10                   482.4, earliest 35.3      492.2, earliest 36.3
================  ========================  ========================  ===========================

Each figure is the latest arrival at SS over the four copies after the copy's mean register
clock, and the earliest at FF, on the flow's own parasitics (``make top-arrivals``).

A bound on each partition pin at the top (``set_max_delay`` from the budget, set behind the tree
at each stage) was built and dropped. A maximum delay to a pin with a setup check keeps the
capture clock's latency and the view's setup time in its required time, so the first version
bound nothing. The second, set against each pin's own check, drove the repair after the flow's
estimate, which read the arrivals 20 to 45 ps above flat timing: the standard grade's top fell
from +93 to +31.7 ps of flat setup, and the faster grade's to -3.2 ps of flat hold at the credit
return registers.

Spare reach at the top
~~~~~~~~~~~~~~~~~~~~~~

On the faster grade's first top, partition 0's reset flop stood at that partition's pin,
49.1 um from the nearest spares, since its one load lets the placer put it anywhere on the way
there, and the ``rst_n`` pins of partitions 0 and 3 lie outside the spare regions. The place
stage now moves the reset pipeline's partition flops (``u_reset.partition_*``) into the regions
after each global placement, in both grades. With only the last flop moved, the stage flop before
it took its place at the pin, hence both. Spare groups at the outer pins were the other choice;
they would have needed spare flops on a branch of the tree of their own, and the reset meets its
budget from inside the regions (306 and 323 ps of 450, flat).

=======================  ============================  ============================
Spare reach              Faster grade's first top      Release 4.0
=======================  ============================  ============================
Standard grade's top     18.9 um (b29c2a9)             18.8 um
Faster grade's top       49.1 um, failed               19.2 um
=======================  ============================  ============================

Hold
~~~~

The final repair had aimed at 5 ps of hold. In the faster grade's trial partition fill and the
last extraction left +1.6 ps by the flow, and sign-off read +3.3 ps on its own extraction, at
``scan_in[3]`` into the first flop of its chain. Both final repairs now aim at 10 ps. On the
faster grade's first top of this step, flat timing put ``u_ingress.stage_data[69]`` at +2.9 ps,
12.3 ps nearer than the top alone did: flat timing counts the ingress budget from a register at
the mean, which there is a partition register with little clock path in common with the capture.
The top therefore repairs its ingress and core scan inputs 15 ps early (5 ps before).

What limits hold now is each level's inputs. The faster partition's worst is a credit return
(+1.6 ps), whose minimum of -15 ps the partition pads itself, after fill and the last extraction
took up to 5 ps from the repair's aim and sign-off's extraction a few ps more; flat timing gives
that path more, since the returns never arrive sooner than -3.1 ps. The flat worst is a memory
input of a partition bank in the standard grade and of the ingress buffer in the faster one.

Own checks at both periods
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make trace-check`` and ``make load-rates`` now run the bench at 1.0 and 0.909 ns. Both passed
at both periods, and the load rates were equal line for line.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Standard grade (1.0 ns)
     - Faster grade (0.909 ns)
   * - Storm power, partition / block (goals 26.2 and 120.0 mW; 28.8 and 132.0 mW)
     - 25.47 / 117.53 mW
     - 27.87 / 128.73 mW
   * - Setup at SS: partition, top, flat
     - +61.5, +124.3, +105.7 ps
     - +65.4, +54.1, +65.7 ps
   * - Hold at FF: partition, top, flat
     - +5.4, +8.2, +7.6 ps
     - +1.6, +8.6, +9.2 ps
   * - Worst setup path, partition
     - ``wr_data[172]`` into ``u_write.in_data[172]``
     - ``cr_return[1]`` into ``u_credit.return_q[1]``
   * - Worst setup path, top
     - ``in_valid`` into ``u_ingress.stage_error``
     - ``in_valid`` into ``u_ingress.stage_data[11]``
   * - Worst setup path, flat
     - the register port's crossing (``u_reg_core.access_wdata[29]``)
     - the register port's crossing (``u_reg_core.access_addr[1]``)
   * - Worst hold path, partition
     - ``wr_data[129]`` into ``u_write.in_data[129]``
     - ``cr_return[15]`` into ``u_credit.return_q[15]``
   * - Insertion and skew at SS, flat block
     - 427 ps, 40 ps
     - 454 ps, 53 ps
   * - Insertion and skew at SS, partition
     - 240 ps, 24 ps
     - 244 ps, 30 ps
   * - Partition clock pins apart, SS / FF (plan: 10 ps)
     - 20.4 / 12.3 ps
     - 13.0 / 4.7 ps
   * - Port registers' mean clock at SS / FF, top
     - 408 / 242 ps
     - 430 / 252 ps
   * - Clock slew at TT, partition / top (limit 60 ps)
     - 44.5 / 30.4 ps
     - 40.7 / 32.9 ps
   * - Storm IR, top / partition (worst rail)
     - 0.81% / 0.21%
     - 0.89% / 0.24%
   * - IR sum at 1.25 times storm power (worst rail)
     - 1.269%
     - 1.384%
   * - Spare reach, partition / top
     - 17.5 / 18.8 um
     - 17.4 / 19.2 um
   * - SLVT share, partition / top
     - 3.20% / 1.62%
     - 0.57% / 3.04%
   * - Placed cells, partition / top
     - 31,212 / 18,842
     - 31,042 / 18,580
   * - Partition utilization
     - 57.27%
     - 57.19%
   * - Scan chains of the block
     - 9 of 92 to 2,609 flops
     - 9 of 96 to 2,608 flops

Before and after
~~~~~~~~~~~~~~~~

The trials' column is the faster grade's first placements with release 3.0's RTL and the first
step's budgets (*Speed grade trials*): sign-off's ``slack`` and ``clocks`` alone, the flow's own
timing otherwise.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Faster grade
     - Trials (first step)
     - Release 4.0
   * - Setup at SS, partition
     - +52.1 ps (trial, ``slack`` alone)
     - +65.4 ps
   * - Setup at SS, top
     - +107.8 ps (trial, ``slack`` alone)
     - +54.1 ps
   * - Setup at SS, flat
     - +64.3 ps (the flow's parasitics)
     - +65.7 ps (sign-off's)
   * - Hold at FF, partition
     - +3.3 ps (trial); +1.6 to +7.8 ps by the flow
     - +1.6 ps
   * - Hold at FF, top / flat
     - +6.5 / +6.8 ps
     - +8.6 / +9.2 ps
   * - TT clock slew, partition / top
     - 33.5 to 43.5 ps (flow, six placements) / passed
     - 40.7 / 32.9 ps
   * - Spare reach at the top
     - 49.1 um, failed
     - 19.2 um
   * - Credit returns after the partition's mean clock
     - 608.6 ps, read against the late clock, so about 20 ps early
     - 616.9 ps of 620
   * - Hold buffers ending at scan inputs, partition
     - not counted on the trial (407 in the standard grade's build of ``b29c2a9``)
     - 321 (285 in the standard grade)
   * - Storm power, partition / block
     - not run
     - 27.87 / 128.73 mW
   * - Storm IR, top / partition
     - not run
     - 0.89% / 0.24%
   * - Own checks at 0.909 ns
     - not run
     - every one passed

What was not run
----------------

- ``make reg-faults`` (the ten faulty copies of the register core) was not run on this tree. No
  file under ``rtl/`` or ``tb/`` changed since ``ac19213``, where it passed at both periods.
- ``make mutant-proofs`` and ``make model`` were not run; the RTL is release 3.0's.
- Of the checks' bad cases, only ``make top-arrivals-bad`` (new) was run in this step, on the
  working build. ``make handoff-bad``, ``make own-checks-bad``, ``make spare-reach-bad`` and the
  others were not run again.
- DRC ran on the sign-off command's sampled windows at every level, not on the whole die.
- The working build's flow ran with ``make -t`` once to mark its top current after a change of
  ``mk/top.mk`` that only renamed the pictures; the release run built everything from a clean
  clone.
- Each grade was built once at its release settings, so no spread over placements is known for
  the release figures.
- Release 3.0 was not signed off again. A clean clone of ``f223cd5`` built its partition to
  views in 56 s in this step, and ``signoff lock`` there failed, since the lock now holds the
  faster grade's limits and the testbench as of ``8d020ad``, which that release predates.
