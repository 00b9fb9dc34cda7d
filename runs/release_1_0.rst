Release 1.0
===========

Release 1.0 is commit ``bee1e02``. It was built and signed off from a clean clone placed beside
the locked limits, so that the ``lock`` check compared the project's limits with them, with
``build/`` a link to an empty folder and the thread count fixed at eight. The steps ran one after
the other on the same build:

=============================================================  ==========  ============
Step                                                           Time        Result
=============================================================  ==========  ============
``make signoff THREADS=8``                                     36.3 min    passed
``make handoff THREADS=8``                                     0.6 min     passed
``signoff run signoff/mre_egress.toml --release``              8.0 min     SIGNOFF PASS
``signoff run signoff/hoopoe_mre.toml --release``              17.5 min    SIGNOFF PASS
=============================================================  ==========  ============

``make signoff`` rebuilt both levels from synthesis to GDS and views, signed off the partition and
the top, wrote the storm IR reports and ran the own checks::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mre_egress: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hoopoe_mre: 31 passed; not applicable: frozen, antenna, faults
    signoff: every level and every own check passed

The release runs of both levels (``--release``, every check and the release bars, nothing open)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mre_egress: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hoopoe_mre: 31 passed; not applicable: frozen, antenna, faults

Every verdict line of the run, with the own checks, is in ``excerpts/release_1_0_verdicts.txt``.
The routed DEFs are byte for byte those of the run of ``6854a17`` (``hold_closure.rst``), since no
change between the two reaches the flow.

Figures
-------

========================================  ==================  ======================
Figure                                    ``mre_egress``      ``hoopoe_mre``
========================================  ==================  ======================
Setup slack, worst mode and corner        +50.5 ps            +95.0 ps
Hold slack, worst                         +5.9 ps             +6.4 ps
Synthesized cells                         26,601              8,598
Placed cells                              30,867              17,399
Cell area                                 4,300.6 um2         2,157.7 um2
Utilization                               56.8%               72.5% with macros
Die                                       134.03 x 135.0 um   565.06 x 190.89 um
Storm power (TT)                          28.4 mW             130.7 mW, all levels
Static IR drop at storm power, VDD / VSS  0.29% / 0.16%       0.91% / 0.86%
Clock insertion, skew (SS)                223 ps, 23 ps       394 ps, 9 ps
DRC markers, router violations            0, 0                0, 0
Coverage, lines and branches              100%, 100%          100%, 100%
Mutants caught, all and control           96.7%, 100%         93.3%, 95%
Storm cycles a frame, latency             573, 10 cycles      573, 10 cycles
========================================  ==================  ======================

Own checks, all passed:

* flat timing across both levels: setup +50.5 ps (func SS), hold +6.2 ps (func FF);
* clock tree: insertion 402 ps from ``clk`` and skew 35 ps across the block, 232 ps and 23 ps
  in a partition (SS);
* clock slew: at most 73.6 ps (func SS);
* SLVT share: 0.25% in the partition, 1.35% at the top;
* floorplan: both outlines equal their derivation from the synthesized netlists, placed
  utilization 56.79%, channels 5.99 um;
* IR drop of the two levels added at 1.25 times storm power: 1.498% on VDD and 1.282% on VSS,
  against 3%;
* scan shift through the 8 partition chains and the 9 top chains (85 to 2,580 flops);
* the four-state X check, the trace check against the Python model, and the cell count by class
  (30,867 and 17,399 placed cells, every one in a known class).

``make handoff`` gathered GDS, abstract LEF, Liberty at SS, TT and FF, the routed netlist, SPEF
and both modes' SDC of each level into ``build/handoff/NAME/`` and read each view back. Its
manifests name ``bee1e02`` with a clean tree.

Further DRC draws
-----------------

The sign-off command's DRC reads a sampled set of windows, 40 of the partition's 196 and 228 of
the top's 1,140. After the release it ran again on the same build with other draws of windows
(``signoff run signoff/NAME.toml --only drc --seed N``): seeds 1, 2 and 3 in the partition and
seeds 1 and 2 at the top. Every draw passed (``PASS  drc  3 of 3 items passed``) with no marker
outside the rules that stock blocks break. How far the draws overlap was not measured.

Not run
-------

* DRC of the whole die at either level: the release's draw and the further draws above read
  sampled windows, with the memories as black boxes.
* No LVS deck exists for the kit: sign-off traced the GDS's metal and vias to the cells' pins.
* ``make model`` is outside the release run. It ran separately on the same models in 4.7 minutes,
  and both models passed with the state counts that the models page gives (2,082,336 and
  5,345,916 states).
* The hand-off views were read back but not used in a chip-level session.
