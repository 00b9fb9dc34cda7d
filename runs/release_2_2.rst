Release 2.2
===========

Release 2.2 is commit ``851d62b``: release 2.1 with one change of function made in the metal
layers alone, ``STATUS`` bit 3 (``DROP_SEEN``), on twelve spares of the counter-clear ECO's top
(``metal_change.rst``). It was built and signed off as release 2.1 was, from a clean clone
placed beside the locked limits, so that the ``lock`` check compared the project's limits, the
new locked limits of the metal top among them, and the locked testbench with them, with
``build/`` a link to an empty folder and the thread count fixed at eight. The steps ran one
after the other on the same build:

==================================================================  ==========  ============
Step                                                                Time        Result
==================================================================  ==========  ============
``make signoff THREADS=8``                                          85.9 min    PASS
``signoff run signoff/mre_egress.toml --release``                   6.7 min     PASS
``signoff run signoff/hoopoe_mre.toml --release``                   14.0 min    PASS
``signoff run signoff/hoopoe_mre_eco.toml --release``               15.0 min    PASS
``signoff run signoff/hoopoe_mre_metal.toml --release``             15.7 min    PASS
``make handoff THREADS=8``                                          2.0 min     passed
==================================================================  ==========  ============

``make signoff`` shared the machine for its first half hour with a CI run and with the end of an
earlier candidate's run (below); the flow repeats exactly at a fixed thread count, so its
products do not depend on that.

``make signoff`` rebuilt the partition and the top from synthesis to GDS and views, signed both
off, made the counter-clear ECO on the top's final database and signed it off, proved the edit
list against the synthesized copy with both patches, made the metal-only change on the ECO's
final database and signed it off, wrote the storm IR reports of all four, ran the own checks on
the released top, the ECO's and the metal top, reported the spare reach after the change and
the masks that it changes, and proved both gated netlists equal to release 1.2's RTL. Every
check of all four passed, ``lock``, ``frozen``, the storm-power goals and the goals of the ECO
and of the metal-only change among them, and ``signoff/pending`` holds no row::

    SIGNOFF PASS mre_egress: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hoopoe_mre: 31 passed; not applicable: frozen, antenna, faults
    PASS  frozen       7 of 7 items passed, 124 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS hoopoe_mre_eco: 32 passed; not applicable: antenna, faults
    PASS  equiv        6 of 6 items passed, 74 s
    PASS  frozen       17 of 17 items passed, 105 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS hoopoe_mre_metal: 32 passed; not applicable: antenna, faults
    own-checks-metal: every own check passed on the metal top
    gating-proof: PASS at both levels
    signoff: every level and every own check passed

The release runs (``--release``) allow nothing open::

    SIGNOFF PASS mre_egress: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hoopoe_mre: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS hoopoe_mre_eco: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS hoopoe_mre_metal: 32 passed; not applicable: antenna, faults

``make handoff`` gathered the metal top's views with ``hoopoe_mre.masks.txt`` and read each back,
the mask list against the GDS beside it. The top's LEF holds the same lines as release 2.1's in
another order of pins.

Every verdict line of ``make signoff``, with the metal stage's, the own checks and the mask
list, and the verdicts of the release runs are in ``excerpts/release_2_2_verdicts.txt``. CI
(``.ci/run``) passed in 11.9 minutes on a clean clone of ``851d62b`` with an empty HOME and
``THREADS=4``.

The final DEFs of all four levels equal those of the working build from which the records were
written (``runs/signoff.csv``) byte for byte, and those of the partition, the released top and
the counter-clear ECO's top equal release 2.1's.

An earlier candidate, ``8d27dee``, passed every step of ``make signoff`` but the metal top's
sign-off, which failed ``equiv``, ``size``, ``gatesim`` and ``record`` because the target did
not synthesize the copy with both patches in a clean build. ``851d62b`` makes the metal top's
sign-off depend on that synthesis and proves the edit list in ``make signoff``; the other
commits between the two change documents only. Its CI run passed in 11.4 minutes.

Figures
-------

=================================================  =========================================
Figure                                             Release 2.2
=================================================  =========================================
Storm power, partition / block (goals 26.2, 120)   24.98 / 115.60 mW (the used spares 0.001 mW)
Setup at SS: partition, top, ECO's top, metal      +46.3, +52.8, +63.2, +64.4 ps
top, flat with the metal top                       and +46.3 ps
Hold at FF: partition, top, ECO's top, metal top,  +7.5, +5.5, +4.9, +4.9 ps and +1.2 ps
flat with the metal top
The change's paths, setup SS / hold FF             ``drop_seen`` +355.4 / +64.2 ps,
                                                   ``response[3]`` +181.1 / +52.9 ps
Metal-only goals: added, removed, resized, moved,  0, 0, 0, 0, 28 (goals 0, 0, 0, 0, 28)
rerouted
Masks that change against release 2.1              M2, V1, V2, M3, V3, M4
Insertion and skew at SS, flat block               443 ps, 64 ps (metal top)
Clock slew at TT, partition / top (limit 60 ps)    58.7 / 29.4 ps
Storm IR, top / partition (VDD)                    0.799% / 0.198%
IR sum at 1.25 times storm power, VDD              1.246%
Placed cells, partition / metal top                31,126 / 18,309 (390 and 405 spares, 12 used)
Spare reach after the change (report only)         AO22 26.6 um, AND2 25.9 um, NOR2 25.8 um
Mutants, all / control, partition and top          96.7% / 95%, 93.3% / 95%
Gated registers proved equal to release 1.2        4,569 partition, 2,429 top
=================================================  =========================================

What was not run
----------------

DRC ran on the sign-off command's sampled windows only; the metal stage's own rule check read
the whole top. ``make metal-faults`` and ``make eco-faults`` stay outside sign-off and CI, and
ran on the working build (each faulty copy failed, the unfaulted copies passed), not in this
clean build. ``make metal-start-bad``, ``make metal-spare-check-bad``, ``make metal-map-bad``,
``make formal-drop-seen-bad``, ``make own-checks-metal-bad``, ``make spare-reach-metal-bad`` and
``make metal-masks-bad`` ran on the working build, each failing on its bad input as it must.
