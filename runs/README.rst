Runs
====

One row for each run that reached a stage and decided something. Timing is at SS with 5% OCV
(10% on the macros), by the router's own extraction after routing; hold is the worst of SS and
FF. Figures near the macros rest on their typical-only models and are estimates. Records of single
runs stand beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router violations
     - Cells
     - Area (um2)
     - Record
   * - ``mre_egress`` first synthesis
     - synthesis
     - 0 (estimate)
     - 0
     -
     -
     -
     - 27,888
     - 3,662 cells, 5,720 macros
     - ``egress_first_layout.rst``
   * - ``mre_egress`` layout with the plan's margins
     - GDS and views
     - +59.7
     - 0
     - +8.9
     - 662 gcell edges at placement
     - 0
     - 32,762
     - 4,454 cells, 5,720 macros
     - ``egress_first_layout.rst``
   * - ``mre_egress`` layout with a wider centre column
     - GDS and views
     - +56.1
     - 0
     - +10.8
     - 22 gcell edges at placement
     - 0
     - 32,914
     - 4,447 cells, 5,720 macros
     - ``egress_first_layout.rst``
   * - First whole sign-off, both levels (``eb4908f``)
     - GDS, sign-off
     - +47 partition, +128 top
     - 0
     - +8.8
     - none
     - 0; 12 DRC markers at the top
     - 32,597 and 17,839 placed
     - 4,436 and 2,191 cells
     - ``whole_signoff_1.rst``
   * - ``mre_egress`` whole sign-off, descriptor macro on the core grid
     - GDS, sign-off
     - +49.8
     - 0
     - +8.5
     - not kept
     - 0
     - 26,721 synthesized
     - 4,334 cells, 5,720 macros
     - ``egress_signoff_1.rst``
   * - ``mre_egress`` whole sign-off with the descriptor grid, recorded (``a14a93f``)
     - GDS, sign-off
     - +117.3
     - 0
     - +8.8
     - 23 gcell edges at routing
     - 0
     - 31,096
     - 4,300 cells, 5,720 macros
     - ``egress_signoff_1.rst``
   * - ``hoopoe_mre`` whole sign-off, chains behind the scan gate, fed at the bumps
     - GDS, sign-off
     - +128.8
     - 0
     - +6.0
     - 1,954 gcell edges at routing, all in the north strip
     - 0; 22 DRC markers inside the partitions
     - 24,297 placed
     - 2,741 cells, 74,716 macros
     - ``top_signoff_1.rst``
   * - ``hoopoe_mre`` whole sign-off, recorded
     - GDS, sign-off
     - +128.8
     - 0
     - +6.0
     - 1,954 gcell edges at routing, all in the north strip
     - 0; 22 DRC markers inside the partitions
     - 24,297 placed
     - 2,741 cells, 74,716 macros
     - ``top_signoff_1.rst``
   * - Whole sign-off from a clean checkout (``e5a1e31``)
     - GDS, sign-off
     - +117 partition, +129 top
     - 0
     - +6.0
     - none
     - 0; 22 DRC markers inside the partition GDS
     - 31,096 and 24,297 placed
     - 4,300 and 2,741 cells
     - ``whole_signoff_2.rst``
   * - ``mre_egress`` banks clear of the strap via landings (``3225ad2``)
     - GDS and views
     - +38 (flow)
     - 0
     - +9.4
     - none
     - 0; M4.S.2 scan of the whole GDS 34 before, 0 after
     -
     -
     - ``egress_m4_spacing.rst``
   * - Whole sign-off from a clean checkout (``3225ad2``)
     - GDS, sign-off
     - +44.5 partition, +84.5 top
     - 0
     - +8.7
     - none
     - 0; no DRC marker
     - 32,143 and 22,273 placed
     - 4,370 and 2,551 cells
     - ``whole_signoff_3.rst``
   * - Whole sign-off from a clean checkout (``8977076``), renewed record
     - GDS, SIGNOFF PASS at both levels
     - +44.5 partition, +84.5 top
     - 0
     - +8.7
     - none
     - 0; no DRC marker
     - 32,143 and 22,273 placed
     - 4,370 and 2,551 cells
     - ``excerpts/release_4_verdicts.txt``
   * - Whole sign-off from a clean checkout beside the lock (``cdb54b1``)
     - GDS, SIGNOFF PASS at both levels, lock and goals compared
     - +44.5 partition, +84.5 top
     - 0
     - +8.7
     - none
     - 0; no DRC marker
     - 32,143 and 22,273 placed
     - 4,370 and 2,551 cells
     - ``whole_signoff_5.rst``
   * - ``hoopoe_mre`` hold trace at global route, padding of met ends (``8977076`` build)
     - global route
     - +111.3 (flow)
     - 0
     - +10.1 (flow), 3,063 hold buffers; 43 with the fix
     - 1,592 gcell edges over the adjusted capacity, all with free tracks
     -
     -
     -
     - ``hold_closure.rst``
   * - Whole sign-off from a clean checkout, hold padding removed, write-bus minimum (``6854a17``)
     - GDS, SIGNOFF PASS partition; top failed only the record, renewed
     - +50.5 partition, +95.0 top, +50.5 flat
     - 0
     - +5.9 partition, +6.4 top, +6.2 flat
     - none
     - 0; no DRC marker
     - 30,867 and 17,399 placed
     - 4,301 and 2,158 cells
     - ``hold_closure.rst``
   * - Release 1.0, whole sign-off, hand-off and release runs from a clean checkout (``bee1e02``)
     - GDS, SIGNOFF PASS at both levels, release bars passed
     - +50.5 partition, +95.0 top, +50.5 flat
     - 0
     - +5.9 partition, +6.4 top, +6.2 flat
     - none
     - 0; no DRC marker
     - 30,867 and 17,399 placed
     - 4,301 and 2,158 cells
     - ``release_1_0.rst``
   * - Counter-clear ECO of the top, first complete build, repair at placement added (working build of ``f368682``)
     - GDS; every sign-off check but bench, power, IR and DRC passed; then all but ``levels`` and ``record``
     - +51.8 top (+21.0 in the flow; -523.9 before the repair at placement was added)
     - 0
     - +5.9 top
     - none
     - 0
     - 17,539 placed at the top (347 added, 268 removed)
     - 2,167 cells
     - ``eco_counter_clear.rst``
   * - Release 1.1, whole sign-off with the ECO, hand-off and release runs from a clean checkout (``61ccd8b``)
     - GDS, SIGNOFF PASS at all three configurations
     - +50.5 partition, +51.8 ECO top, +50.5 flat
     - 0
     - +5.9 partition, +5.9 ECO top, +5.9 flat
     - none
     - 0; no DRC marker
     - 30,867 and 17,539 placed
     - 4,301 and 2,167 cells
     - ``release_1_1.rst``
   * - Storm-power recovery, first whole sign-off (working build of ``ec0a80c``)
     - GDS; every check passed but the storm-power goals, ``levels`` and ``record``; the record renewed
     - +70.0 partition, +79.8 top, +79.5 ECO top, +92.8 flat
     - 0
     - +8.2 partition, +5.9 ECO top, +5.9 flat
     - none
     - 0; no DRC marker
     - 30,062 and 17,241 placed
     - 4,219 and 2,147 cells
     - ``power_recovery.rst``
   * - Release 1.2 candidate from a clean checkout (``a8e699c``)
     - GDS, SIGNOFF OPEN at all three (storm-power goals); ``make handoff`` failed at the partition's TT hand-off SDC (5.1 ps)
     - +70.0 partition, +79.5 ECO top, +92.8 flat
     - 0
     - +8.2 partition, +5.9 ECO top, +5.9 flat
     - none
     - 0; no DRC marker
     - 30,062 and 17,241 placed
     - 4,219 and 2,147 cells
     - ``release_1_2.rst``
   * - Release 1.2, whole sign-off with the ECO, hand-off and release runs from a clean checkout (``3aeb011``)
     - GDS, SIGNOFF OPEN at all three (storm-power goals)
     - +70.0 partition, +79.5 ECO top, +92.8 flat
     - 0
     - +8.2 partition, +5.9 ECO top, +5.9 flat
     - none
     - 0; no DRC marker
     - 30,062 and 17,241 placed
     - 4,219 and 2,147 cells
     - ``release_1_2.rst``
   * - Clock gating, partition trial tree at a clock slew aim of 80 ps (working build)
     - GDS; sign-off power 24.85 mW, 36 clock pins over 60 ps at TT
     - +48.8 partition (flow)
     - 0
     - +5.1 (flow)
     - none
     - 0
     - 
     - 
     - ``clock_gating.rst``
   * - Clock gating, working build of both levels and the ECO (the flow of ``74625f9``)
     - GDS, sign-off of all three: every check but ``record`` (written then) and ``levels``
     - +83.3 partition, +111.9 ECO top
     - 0
     - +7.1 partition, +4.7 ECO top
     - none
     - 0; no DRC marker
     - 31,000 and 17,803 placed
     - 4,318 and 2,245 cells
     - ``clock_gating.rst``
   * - Release 2.0, whole sign-off with the ECO, hand-off and release runs from a clean checkout (``74625f9``)
     - GDS, SIGNOFF PASS at all three, release runs passed, hand-off passed
     - +83.3 partition, +111.9 ECO top, +82.3 flat
     - 0
     - +7.1 partition, +4.7 ECO top, +4.7 flat
     - none
     - 0; no DRC marker
     - 31,000 and 17,803 placed
     - 4,318 and 2,245 cells
     - ``release_2_0.rst``
   * - Spare cells, first partition with groups, tree aimed at 75 ps (working build)
     - GDS, sign-off: every check but ``clocks`` (12 clock pins at 62.3 ps at TT)
     - +66.4 partition
     - 0
     - +8.0 partition
     - none
     - 0
     - 31,126 placed
     - 4,339 cells
     - ``spare_cells.rst``
   * - Spare cells, partition tree at 75 ps with clusters of 30 um at most (trial build)
     - GDS; stopped at the flow's figures (71.5 ps of clock slew at TT on 30 pins)
     - +16.4 partition (flow)
     - 0
     - +5.5 (flow)
     - none
     - 0
     -
     -
     - ``spare_cells.rst``
   * - Spare cells, top with clocks from the flops within 30 um (working build)
     - detailed route, stopped: 618 violations at its 20th pass
     - 
     - 
     - 1,787 hold buffers at routing
     - 24,709 at the route stage's global route
     - 618
     -
     -
     - ``spare_cells.rst``
   * - Spare cells, working build of both levels and the ECO (the flow of ``c90284c``)
     - GDS, sign-off of all three with ``--record``: every other check passed
     - +46.3 partition, +52.8 top, +63.2 ECO top
     - 0
     - +7.5 partition, +5.5 top, +4.9 ECO top
     - none
     - 0; no DRC violation beyond the stock classes, whose markers sign-off does not judge
     - 31,126 and 18,309 placed
     - 4,340 and 2,312 cells
     - ``spare_cells.rst``
   * - Release 2.1, whole sign-off with the ECO, hand-off and release runs from a clean checkout (``c90284c``)
     - GDS, SIGNOFF PASS at all three, release runs passed, hand-off passed
     - +46.3 partition, +63.2 ECO top, +46.3 flat
     - 0
     - +7.5 partition, +4.9 ECO top, +1.7 flat
     - none
     - 0; no DRC violation beyond the stock classes, whose markers sign-off does not judge
     - 31,126 and 18,309 placed
     - 4,340 and 2,312 cells
     - ``release_2_1.rst``
   * - Metal-only change, trial edit list of group 09 (working build, never released)
     - final views; 5 changed nets routed with 0 violations
     -
     -
     -
     - none
     - 0
     - 18,309 placed, no cell added
     -
     - ``metal_change.rst``
   * - Metal-only change, the edit list of ``STATUS`` bit 3 (working build, the flow of ``f104a71``)
     - GDS, sign-off of ``hoopoe_mre_metal`` with ``--record``: SIGNOFF PASS, 31 passed
     - +64.4 metal top, +46.3 flat
     - 0
     - +4.9 metal top, +1.2 flat
     - none
     - 0; 28 nets rerouted, 0 router and rule-check violations
     - 18,309 placed, 12 spares used
     - 2,312 cells
     - ``metal_change.rst``
   * - Release 2.2, whole sign-off with the ECO and the metal-only change, hand-off and release runs from a clean checkout (``851d62b``)
     - GDS, SIGNOFF PASS at all four, release runs passed, hand-off passed
     - +46.3 partition, +63.2 ECO top, +64.4 metal top, +46.3 flat
     - 0
     - +7.5 partition, +4.9 ECO top, +4.9 metal top, +1.2 flat
     - none
     - 0; no DRC violation beyond the stock classes, whose markers sign-off does not judge
     - 31,126 and 18,309 placed, 12 spares used
     - 4,340 and 2,312 cells
     - ``release_2_2.rst``
   * - Spare-cell margin trials: no groups, spare flops off the tree, 2.1's clocks, both tree aims, gate placement and leaf structures, final repair margins (flow of ``a505436`` to ``310cc05``, each from its own synthesis)
     - final views; sign-off subset (``slack``, ``electrical``, ``clocks``) on two builds
     - partition +15.3 to +89.3, top +36.9 to +124.7 (the flow's final stage)
     - 0
     - partition +5.1 to +8.8, top +5.3 to +9.0
     - none
     -
     -
     -
     - ``spare_setup.rst``
   * - Release 3.0 working build, ``make signoff`` of a clean clone of ``38c80dd``, then both levels with ``--record``
     - GDS; every sign-off check and own check passed but ``record`` (rows of release 2.2), then SIGNOFF PASS with the rows written
     - +85.4 partition, +131.3 top, +104.0 flat
     - 0
     - +7.2 partition, +6.9 top, +6.9 flat
     - none
     - 0; no DRC violation beyond the stock classes, whose markers sign-off does not judge
     - 31,370 and 17,786 placed
     - 4,365 and 2,230 cells
     - ``release_3_0.rst``
   * - Release 3.0, whole sign-off, hand-off and release runs from a clean checkout (``f223cd5``)
     - GDS, SIGNOFF PASS at both levels, release runs passed, hand-off passed
     - +85.4 partition, +131.3 top, +104.0 flat
     - 0
     - +7.2 partition, +6.9 top, +6.9 flat
     - none
     - 0; no DRC violation beyond the stock classes, whose markers sign-off does not judge
     - 31,370 and 17,786 placed
     - 4,365 and 2,230 cells
     - ``release_3_0.rst``
   * - Speed grade trials: partition pin arrivals on release 3.0 and the grade's first top, tree settings at the mask gates on three placements of each grade, first placements of the grade at 0.909 ns (flow of ``2190d55`` to ``803660a``, each in a build root of its own)
     - final views of every trial; sign-off ``slack`` and ``clocks`` on the grade's partition and top
     - grade partition +25.4 to +54.3 after the final repair (+63.3 to +66.7 before it), grade top +102.3, flat +64.3 at 0.909 ns (the flow's); sign-off +52.1 partition, +107.8 top
     - 0
     - grade partition +1.6 to +7.8, top +5.1, flat +6.8 (the flow's); sign-off +3.3 and +6.5
     - none
     -
     -
     -
     - ``speed_grade_trials.rst``
   * - Standard grade with the settled budgets and tree: working build of ``cc77d5a`` with ``--record``, then ``make signoff`` of a clean clone of ``b29c2a9``
     - GDS; SIGNOFF PASS at both levels, every own check passed; final DEFs equal in both builds
     - +102.0 partition, +127.3 top, +101.2 flat
     - 0
     - +6.9 partition, +7.2 top, +6.7 flat
     - none
     - 0; no DRC violation beyond the stock classes, whose markers sign-off does not judge
     - 30,994 and 17,793 placed
     - 4,358 and 2,228 cells
     - ``excerpts/standard_grade_verdicts.txt``
   * - Faster grade, second step: the first tops of both grades with the measured budgets, and a bound on each partition pin at the top, tried and dropped (working build, ``80f53be`` and earlier trees of it)
     - final views and flat timing of both grades at each setting
     - with the bound: flat +31.7 (standard) and +33.3 (faster); without it: flat +93.1 and +64.9 (the flow's)
     - 0
     - with the bound: flat +7.1 and -3.2; without it: flat +9.2 and +10.1 (the flow's)
     - none
     -
     -
     -
     - ``release_4_0.rst``
   * - Release 4.0, both grades: working build of ``710a7df`` with ``--record``, then ``make signoff``, the release runs and ``make handoff`` of a clean clone of ``710a7df``
     - GDS; SIGNOFF PASS at all four levels, every own check of both grades passed, release runs passed, hand-off of both grades passed
     - standard +61.5 partition, +124.3 top, +105.7 flat; faster +65.4, +54.1, +65.7
     - 0
     - standard +5.4, +8.2, +7.6; faster +1.6, +8.6, +9.2
     - none
     - 0; no DRC violation beyond the stock classes, whose markers sign-off does not judge
     - standard 31,212 and 18,842 placed; faster 31,042 and 18,580
     - standard 4,387 and 2,308 cells; faster 4,372 and 2,355
     - ``release_4_0.rst``
   * - Release 4.0 rebuilt on a new machine: ``make signoff`` of a clean clone of ``975bcb4``, stopped after the standard grade
     - GDS; SIGNOFF PASS at ``mre_egress`` and ``hoopoe_mre``, every own check of the standard grade passed
     - +61.5 partition, +124.3 top, +105.7 flat
     - 0
     - +5.4, +8.2, +7.6
     - none
     - 0
     - 31,212 and 18,842 placed
     - 4,387 and 2,308 cells
     - ``release_4_1.rst``
   * - Release 4.1, both grades, the register port's power-up fix: working build of ``e650c0b`` with ``--record``, then ``make signoff``, the release runs and ``make handoff`` of a clean clone of ``e650c0b``
     - GDS; SIGNOFF PASS at all four levels, every own check of both grades passed, release runs passed, hand-off of both grades passed
     - standard +61.5 partition, +112.8 top, +105.7 flat; faster +65.4, +72.1, +74.2
     - 0
     - standard +5.4, +7.6, +7.6; faster +1.6, +7.2, +7.8
     - none
     - 0; no DRC violation beyond the stock classes, whose markers sign-off does not judge
     - standard 31,212 and 18,466 placed; faster 31,042 and 18,182
     - standard 4,387 and 2,280 cells; faster 4,372 and 2,281
     - ``release_4_1.rst``
