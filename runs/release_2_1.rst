Release 2.1
===========

Release 2.1 is commit ``c90284c``: release 2.0 with spare cells in the base layers of both
levels, the counter-clear ECO made again on the new top, and the flow and checks that the
spares need (``spare_cells.rst``). It was built and signed off as release 2.0 was, from a clean
clone placed beside the locked limits, so that the ``lock`` check compared the project's limits
and the locked testbench with them, with ``build/`` a link to an empty folder and the thread
count fixed at eight. The steps ran one after the other on the same build:

=============================================================  ==========  ============
Step                                                           Time        Result
=============================================================  ==========  ============
``make signoff THREADS=8``                                     55.6 min    PASS
``signoff run signoff/mre_egress.toml --release``              7.7 min     PASS
``signoff run signoff/hoopoe_mre.toml --release``              14.8 min    PASS
``signoff run signoff/hoopoe_mre_eco.toml --release``          14.7 min    PASS
``make handoff THREADS=8``                                     1.9 min     passed
=============================================================  ==========  ============

``make signoff`` shared the machine with a CI run for its first ten minutes; the flow repeats
exactly at a fixed thread count, so its products do not depend on that.

``make signoff`` rebuilt the partition and the top from synthesis to GDS and views, with their
spares, signed both off, made the ECO on the top's final database and signed it off, wrote the
storm IR reports of all three, ran the own checks on the released top and on the ECO's, and
proved both gated netlists equal to release 1.2's RTL. Every check of all three passed, the
storm-power goals, ``lock``, ``frozen`` and the ECO's own goals among them, and
``signoff/pending`` holds no row::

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
    PASS  frozen       7 of 7 items passed, 91 s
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
are in ``excerpts/release_2_1_verdicts.txt``. CI (``.ci/run``) passed in 10.3 minutes on a clean
clone of ``c90284c`` with an empty HOME and ``THREADS=4``.

The final DEFs of all three levels equal those of the working build from which the records were
written (``runs/signoff.csv``) byte for byte, since the flow repeats exactly at eight threads.
``make spare-reach`` on this build gives the figures of ``spare_cells.rst``.

Figures
-------

=================================================  =========================================
Figure                                             Release 2.1
=================================================  =========================================
Storm power, partition / block (goals 26.2, 120)   24.98 / 115.60 mW (spares 0.31 mW)
Logic and clock, partition / top / block           8.01 / 6.47 / 38.52 mW
Setup at SS: partition, top, ECO's top, flat       +46.3, +52.8, +63.2, +46.3 ps
Hold at FF: partition, top, ECO's top, flat        +7.5, +5.5, +4.9, +1.7 ps
Insertion and skew at SS, flat block               442 ps, 63 ps
Insertion and skew at SS, partition                242 ps, 31 ps
Partition clock pins apart, SS / FF                8.4 / 8.2 ps
Clock slew at TT, partition / top (limit 60 ps)    58.7 / 29.4 ps
Storm IR, top / partition (VDD)                    0.799% / 0.198%
IR sum at 1.25 times storm power, VDD / VSS        1.246% / 1.192%
Placed cells, partition / ECO's top                31,126 / 18,309 (390 and 405 spares)
Spare reach, partition / top (limit 20 um)         17.5 / 19.1 um; spare flops 17.0 / 18.7 um
                                                   on ``clk``, 19.9 um on ``mgmt_clk``
Scan chains                                        0 to 7: 2,607 to 2,608 flops; 8: 94 flops;
                                                   all 262 spare flops shift
ECO: added, removed, resized, moved, rerouted      224, 207, 0, 0, 1,319 (goals 422, 414, 0, 0,
                                                   1,510)
Mutants, all / control, partition and top          96.7% / 95%, 93.3% / 95%
Gated registers proved equal to release 1.2        4,569 partition, 2,429 top
=================================================  =========================================

What was not run
----------------

DRC ran on the sign-off command's sampled windows only, and no extra draws were made on
release 2.1's layouts. ``make eco-faults`` ran on the working build (the unfaulted copy passed
and each of the five faulty copies failed ``counter_clear``), not in this clean build, since it
stays outside sign-off and CI. ``make spare-check-bad``, ``make spare-reach-bad`` and
``make own-checks-bad`` ran on the working build. No change was made with the spares.
