Release 2.0
===========

Release 2.0 is commit ``74625f9``: release 1.2 with clock gates in the RTL of both levels, the
counter-clear ECO made again on the gated top, and the flow and checks that the gates need
(``clock_gating.rst``). It was built and signed off as release 1.2 was, from a clean clone
placed beside the locked limits, so that the ``lock`` check compared the project's limits and
the locked testbench with them, with ``build/`` a link to an empty folder and the thread count
fixed at eight. The steps ran one after the other on the same build:

=============================================================  ==========  ============
Step                                                           Time        Result
=============================================================  ==========  ============
``make signoff THREADS=8``                                     75.0 min    PASS
``signoff run signoff/mre_egress.toml --release``              8.7 min     PASS
``signoff run signoff/hoopoe_mre.toml --release``              15.5 min    PASS
``signoff run signoff/hoopoe_mre_eco.toml --release``          15.2 min    PASS
``make handoff THREADS=8``                                     1.8 min     passed
=============================================================  ==========  ============

``make signoff`` shared the machine with a CI run and a working-build run for part of its
time, which slowed it against release 1.2's 43.8 minutes; the flow repeats exactly at a fixed
thread count, so its products do not depend on that.

``make signoff`` rebuilt the partition and the top from synthesis to GDS and views, signed both
off, made the ECO on the top's final database and signed it off, wrote the storm IR reports of
all three, ran the own checks on the released top and on the ECO's, and proved both gated
netlists equal to release 1.2's RTL. Every check of all three passed, the storm-power goals,
``lock``, ``frozen`` and the ECO's own goals among them, and ``signoff/pending`` holds no row::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mre_egress: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hoopoe_mre: 31 passed; not applicable: frozen, antenna, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 84 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hoopoe_mre_eco: 32 passed; not applicable: antenna, faults
    own-checks-eco: every own check passed on the ECO's top
    gating-proof: PASS at both levels
    signoff: every level and every own check passed

The release runs (``--release``) allow nothing open::

    SIGNOFF PASS mre_egress: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hoopoe_mre: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS hoopoe_mre_eco: 32 passed; not applicable: antenna, faults

Every verdict line of ``make signoff``, with the own checks, and the verdicts of the release runs
are in ``excerpts/release_2_0_verdicts.txt``. CI (``.ci/run``) passed in 9.2 minutes on a clean
clone of ``149a9a2`` with an empty HOME and ``THREADS=4``; that commit adds documents, the run
records and the ``make gating-slack`` report to ``74625f9``.

The figures of this build equal those of the working build of the same flow from which the
records were written (``runs/signoff.csv``), since the flow repeats exactly at eight threads.

Figures
-------

=================================================  =========================================
Figure                                             Release 2.0
=================================================  =========================================
Storm power, partition / block (goals 26.2, 120)   24.83 / 114.86 mW (ECO's top 114.86 mW)
Logic and clock, partition / top / block           7.87 / 6.32 / 37.79 mW
Setup at SS: partition, top, ECO's top, flat       +83.3, +112.1, +111.9, +82.3 ps
Hold at FF: partition, top, ECO's top, flat        +7.1, +6.1, +4.7, +4.7 ps
Insertion and skew at SS, flat block               410 ps, 45 ps
Insertion and skew at SS, partition                242 ps, 31 ps
Clock slew at TT, partition / top (limit 60 ps)    53.4 / 56.6 ps
Storm IR, top / partition (VDD)                    0.794% / 0.290%
IR sum at 1.25 times storm power, VDD / VSS        1.355% / 1.286%
Placed cells, partition / ECO's top                31,000 / 17,803
ECO: added, removed, resized, moved, rerouted      222, 207, 0, 0, 1,447 (goals 422, 414, 0, 0, 1,530)
Mutants, all / control, partition and top          96.7% / 95%, 93.3% / 95%
Gated registers proved equal to release 1.2        4,569 partition, 2,429 top
=================================================  =========================================

What was not run
----------------

DRC ran on the sign-off command's sampled windows only, and no extra draws were made on
release 2.0's layouts. ``make eco-faults`` ran on the working build (the unfaulted copy passed
and each of the five faulty copies failed ``counter_clear``), not in this clean build, since it
stays outside sign-off and CI.
