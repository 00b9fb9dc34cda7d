Release 1.2
===========

Release 1.2 is commit ``3aeb011``: release 1.1 with its storm power recovered in the layout of
both levels, and the counter-clear ECO made again on the recovered top
(``power_recovery.rst``). It was built and signed off as release 1.1 was, from a clean clone
placed beside the locked limits, so that the ``lock`` check compared the project's limits, the
released RTL and the locked testbench with them, with ``build/`` a link to an empty folder and
the thread count fixed at eight. The steps ran one after the other on the same build:

=============================================================  ==========  ============
Step                                                           Time        Result
=============================================================  ==========  ============
``make signoff THREADS=8``                                     43.8 min    OPEN
``make handoff THREADS=8``                                     1.9 min     passed
``signoff run signoff/mre_egress.toml --release``              6.7 min     FAIL
``signoff run signoff/hoopoe_mre.toml --release``              12.1 min    FAIL
``signoff run signoff/hoopoe_mre_eco.toml --release``          12.9 min    FAIL
=============================================================  ==========  ============

``make signoff`` rebuilt the partition and the top from synthesis to GDS and views, signed both
off, made the ECO on the top's final database and signed it off, wrote the storm IR reports of
all three, and ran the own checks on the released top and on the ECO's. Every check passed but
the storm-power goal of each level, which ``signoff/pending`` lists, so each verdict is
``SIGNOFF OPEN``. At the tops, ``levels`` is open too, because the partition's own verdict is::

    PASS  lock         3 of 3 items passed, 0 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail power_mw: 27.458 (at most 27.24) [open: ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN mre_egress (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed, 0 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail mre_egress: build/signoff/mre_egress/report.json says OPEN [open: listed at the block's level]
    OPEN  goals        3 of 4 items passed, 0 s
            fail power_mw: 126.75 (at most 125.3) [open: ...]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN hoopoe_mre (not signed off): 29 passed; open: levels, goals; not applicable: frozen, antenna, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 76 s
    OPEN  levels       0 of 1 items passed, 0 s
    OPEN  goals        8 of 9 items passed, 0 s
            fail power_mw: 126.76 (at most 125.3) [open: ...]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN hoopoe_mre_eco (not signed off): 30 passed; open: levels, goals; not applicable: antenna, faults
    own-checks-eco: every own check passed on the ECO's top
    signoff: every level and every own check passed

The release runs (``--release``) allow nothing open, so each failed on its storm-power goal, and
the tops on ``levels`` too, since the partition's release run had failed. Every other check of
all three passed, with the release bars::

    FAIL  goals        1 of 2 items passed, 0 s
    SIGNOFF FAIL mre_egress (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  levels       0 of 1 items passed, 0 s
    FAIL  goals        3 of 4 items passed, 0 s
    SIGNOFF FAIL hoopoe_mre (not signed off): 29 passed; failed: levels, goals; not applicable: frozen, antenna, faults
    FAIL  levels       0 of 1 items passed, 0 s
    FAIL  goals        8 of 9 items passed, 0 s
    SIGNOFF FAIL hoopoe_mre_eco (not signed off): 30 passed; failed: levels, goals; not applicable: antenna, faults

Every verdict line of ``make signoff``, with the own checks, and the verdicts of the release
runs are in ``excerpts/release_1_2_verdicts.txt``. CI (``.ci/run``) passed in 8.2 minutes on a
clean clone of ``a8e699c`` with an empty HOME and ``THREADS=4``, and in 5.9 minutes on
``043ecb2``, which adds records and one case of ``make power-breakdown-bad`` to ``3aeb011``.

A first clean build, of ``a8e699c``, gave the same verdicts and figures from ``make signoff``
(46.6 minutes), but its ``make handoff`` failed. Read one corner at a time, the partition's
joint hand-off SDC timed the outputs' hold at TT 5.1 ps away from the project's file, over the
5 ps that the read-back allowed: with the fuller clock leaves, the register nearest the joint
mean arrival lies further from each corner's. ``3aeb011`` adds a hand-off SDC for each corner,
written with that corner alone, and the read-back now holds every file to 0.01 ps. It changes
nothing else, and the build above is of ``3aeb011``.

What stayed as released
-----------------------

Synthesis, its settings, the floorplans, pins, grids and bump map are those of release 1.1. The
rebuilt synthesized netlists and the partition's LEF are release 1.1's, byte for byte:

=====================================  ====================================  ==============================
File                                   MD5                                   Against release 1.1
=====================================  ====================================  ==============================
``mre_egress/synth.v``                 ``518f072594ce7f4677e8f4f76b5fbe99``  the same
``hoopoe_mre/synth.v``                 ``1ef81eddd7fdd03a84c4a70eac51e7e6``  the same
``hoopoe_mre_eco/synth.v``             ``9985f35ed083e608e567469542533746``  the same
``mre_egress/views/mre_egress.lef``    ``e8a34bd7e6a435b83ad3c50d04e8c9a0``  the same
``mre_egress/final.def``               ``2498fc32f86656c6e80664791a3de222``  new; the same in a working
                                                                             build at eight threads
``hoopoe_mre/final.def``               ``dd7f8ef3599ed577b26fd466a3c32597``  new; the same in a working
                                                                             build at eight threads
=====================================  ====================================  ==============================

The partition's Liberty is new at every corner (SHA-256 prefixes ``d8eeb35f`` at SS,
``d4685aa6`` at TT and ``7fca3af6`` at FF, against ``7259f6ad``, ``1629d1c6`` and ``a56479ba``).
The ECO's edit list adds the same 211 gates as on release 1.1's top, and removes 207 gates, seven
of them under other names (``power_recovery.rst``).

Figures
-------

========================================  ==================  ======================  ======================
Figure                                    ``mre_egress``      ``hoopoe_mre``          ``hoopoe_mre_eco``
========================================  ==================  ======================  ======================
Setup slack, worst mode and corner        +70.0 ps            +79.8 ps                +79.5 ps
Hold slack, worst                         +8.2 ps             +5.9 ps                 +5.9 ps
Synthesized cells                         26,601              8,598                   8,577 (patched copy)
Placed cells                              30,062              17,235                  17,241
Cell area                                 4,219.0 um2         2,147.0 um2             2,147.1 um2
Storm power (TT)                          27.46 mW            126.75 mW with the      126.76 mW with the
                                                              partitions              partitions
IR drop at storm power, VDD / VSS         0.16% / 0.17%       0.88% / 0.84%           0.88% / 0.84%
Mutants, all / control                    96.7% / 100%        93.3% / 95%             93.3% / 95%
========================================  ==================  ======================  ======================

The ECO's own goals: 213 cells added (at most 422), 207 removed (at most 414), none resized or
moved, and 588 nets rerouted (at most 1,530).

The own checks on the ECO's top, flat with the partition: setup +92.8 ps and hold +5.9 ps (func,
SS and FF); insertion 399 ps from ``clk`` and 230 ps in a partition, skew 56 and 37 ps; clock
slew at most 101.6 ps; SLVT 0.06% and 1.37%; the outlines equal their derivation; IR of the
levels added 1.301% at 1.25 times storm power; all 8 partition chains and 9 top chains shifted;
the X check and the trace check of the patched copy passed, and ``counter_clear`` in the
project's own build cleared both saturated counters. The IR report of the ECO's top is excerpted
in ``excerpts/ir_hoopoe_mre_eco.txt``.

Hand-off
--------

``make handoff`` gathered 18 files a level and read each back. The partition's LEF (MD5
``e8a34bd7``) and the top's (SHA-256 ``52e0881c``) are release 1.1's, since ports, pins,
outlines and blockages did not change. Liberty, netlist, SPEF and GDS of both
levels are new. Each mode's SDC is there for all corners together and for each corner alone, and
every one matched the project's constraints within 0.01 ps in its own session.

DRC
---

DRC runs on the sign-off command's sampled windows (40 of the partition's 196, 228 of the top's
1,140). No run reads the whole die, and no extra draw was made on the layouts of release 1.2.
