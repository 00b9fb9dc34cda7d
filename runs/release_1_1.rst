Release 1.1
===========

Release 1.1 is commit ``61ccd8b``: release 1.0 and the counter-clear ECO of the top
(``eco_counter_clear.rst``). It was built and signed off as release 1.0 was, from a clean clone
placed beside the locked limits, so that the ``lock`` check compared the project's limits and
the released RTL with them, with ``build/`` a link to an empty folder and the thread count fixed
at eight. The steps ran one after the other on the same build:

=============================================================  ==========  ============
Step                                                           Time        Result
=============================================================  ==========  ============
``make signoff THREADS=8``                                     73.7 min    passed
``make handoff THREADS=8``                                     1.9 min     passed
``signoff run signoff/mre_egress.toml --release``              8.6 min     SIGNOFF PASS
``signoff run signoff/hoopoe_mre.toml --release``              17.2 min    SIGNOFF PASS
``signoff run signoff/hoopoe_mre_eco.toml --release``          14.2 min    SIGNOFF PASS
=============================================================  ==========  ============

``make signoff`` rebuilt the partition and the top from synthesis to GDS and views, signed both
off, made the ECO on the top's final database and signed it off, wrote the storm IR reports of
all three, and ran the own checks on the released top and on the ECO's::

    SIGNOFF PASS mre_egress: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hoopoe_mre: 31 passed; not applicable: frozen, antenna, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 132 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hoopoe_mre_eco: 32 passed; not applicable: antenna, faults
    own-checks-eco: every own check passed on the ECO's top
    signoff: every level and every own check passed

The release runs of all three (``--release``, every check and the release bars, nothing
open)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mre_egress: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hoopoe_mre: 31 passed; not applicable: frozen, antenna, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 106 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hoopoe_mre_eco: 32 passed; not applicable: antenna, faults

Every verdict line of ``make signoff``, with the own checks, and the verdicts of the release
runs are in ``excerpts/release_1_1_verdicts.txt``. CI (``.ci/run``) passed in 9.3 minutes on a
clean clone of ``d53cda9`` with an empty HOME and ``THREADS=4``.

The released databases
----------------------

The rebuilt final DEFs of the partition and the top are release 1.0's, byte for byte, and the
partition's functional views too:

=====================================  ====================================  ==================================
File                                   MD5 (DEF) or SHA-256 prefix (views)   Against release 1.0
=====================================  ====================================  ==================================
``mre_egress/final.def``               ``ee3f52b201c2a62e5a465e306518f7bf``  the same
``hoopoe_mre/final.def``               ``839b4ce627c84ffe921d13538bcb6dc0``  the same
``mre_egress/views/mre_egress.lef``    ``a568f2ff18c4f78f``                  the same
``mre_egress_SS.lib``                  ``7259f6aded839c45``                  the same
``mre_egress_TT.lib``                  ``1629d1c6f6794e71``                  the same
``mre_egress_FF.lib``                  ``a56479ba6c675f85``                  the same
``hoopoe_mre_eco/final.def``           ``0baaaf1a0dc973bed65d69ee456db9c4``  new, the same in two earlier builds
                                                                             at eight threads
=====================================  ====================================  ==================================

Figures
-------

========================================  ==================  ======================  ======================
Figure                                    ``mre_egress``      ``hoopoe_mre`` (1.0)    ``hoopoe_mre_eco``
========================================  ==================  ======================  ======================
Setup slack, worst mode and corner        +50.5 ps            +95.0 ps                +51.8 ps
Hold slack, worst                         +5.9 ps             +6.4 ps                 +5.9 ps
Synthesized cells                         26,601              8,598                   8,577 (patched copy)
Placed cells                              30,867              17,399                  17,539
Cell area                                 4,300.6 um2         2,157.7 um2             2,167.2 um2
Storm power (TT)                          28.4 mW             130.7 mW with the       130.7 mW with the
                                                              partitions              partitions
IR drop at storm power, VDD / VSS         0.29% / 0.16%       0.91% / 0.86%           0.91% / 0.86%
Mutants, all / control                    96.7% / 100%        93.3% / 95%             93.3% / 95%
========================================  ==================  ======================  ======================

The own checks on the ECO's top, flat with the released partition: setup +50.5 ps and hold
+5.9 ps (func, SS and FF); insertion 403 ps from ``clk`` and 232 ps in a partition, skew 34 and
23 ps; clock slew at most 73.6 ps; SLVT 0.25% and 1.39%; the outlines equal their derivation;
IR of the levels added 1.498% at 1.25 times storm power; all 8 partition chains and 9 top chains
shifted; the X check and the trace check of the patched copy passed, and ``counter_clear`` in
the project's own build cleared both saturated counters. The IR report of the ECO's top is
excerpted in ``excerpts/ir_hoopoe_mre_eco.txt``.

Hand-off
--------

``make handoff`` gathered 12 files a level, the ECO's top beside release 1.0's partition, and
read each back. The ECO's abstract LEF equals release 1.0's (SHA-256 ``52e0881c``), since
ports, pins, outline and blockages did not change. Its Liberty differs, as its internal timing
does. The SDC files are self-contained, and the ``shift`` Liberty stands beside the ``func``
Liberty at each corner.

DRC
---

DRC runs on the sign-off command's sampled windows (228 of the top's 1,140). Two more draws on
the ECO's layout, ``--seed 1`` and ``--seed 2`` on the same final DEF in a working build, passed.
No run reads the whole die.

Later commits
-------------

Commits after ``61ccd8b`` change documents, run records and pictures, and add
``make eco-patch-bad``, which shows the ECO's edit search failing on two bad inputs. None of them
reaches the flow or the sign-off configurations.
