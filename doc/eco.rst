ECOs of the released top
========================

Release 1.0's RTL is frozen. A later change to the top's function is made as an ECO on the
top's final database, with its RTL change in a patch that ``make`` applies to a copy. Release
1.1 holds one ECO, the counter clear: a write to ``DROP_COUNT`` or ``ERROR_COUNT`` clears that
counter (see *Hoopoe-MRE interface*, section Register map). The partitions are not touched.
Release 1.2 recovers storm power in the layout of both levels and makes the same ECO again, by
the same stage, on the recovered top's final database, and release 2.0 makes it again on the
clock-gated top. The top's register file stays on the free clock, so the patch and its faulty
copies apply as they stand.

Files
-----

==================================  ==========================================================
File                                Contents
==================================  ==========================================================
``eco/counter_clear.patch``         RTL, model and testbench changes, for ``patch -p1``
``designs/hoopoe_mre_eco.json``     Design description of the patched copy
``scripts/eco_patch.py``            Changed endpoints, new cones and dead gates, as edits
``flow/eco/route.tcl``              Edits, placement, repair and routing on the final top
``flow/eco/final.tcl``              Repair on extracted wires, fill, netlist, DEF, SPEF
``flow/eco/report.tcl``             Worst paths of a saved ECO stage (``make eco-report``)
``mk/top_eco.mk``                   Targets of the ECO
``signoff/hoopoe_mre_eco.toml``     Sign-off of the ECO's top, with ``[frozen]`` and goals
``tests/cases/eco_*.patch``         Faulty copies of the patched register core
``mk/eco_faults.mk``                The faulty copies' bench runs (``make eco-faults``)
==================================  ==========================================================

Running it
----------

``make eco-final`` builds everything the ECO needs, the released partition and top
included, and ``make eco-gds`` merges its GDS. ``make signoff`` does both after signing off
the released levels, then signs off ``hoopoe_mre_eco`` and runs the own checks on it.

======================= ============================================================ ==============================
Target                  What it does                                                 Writes
======================= ============================================================ ==============================
``eco-src``             Copies ``rtl``, ``model`` and ``tb`` and applies the patch,  ``build/eco/src/``
                        which must apply without fuzz or offset
``eco-synth``           Synthesis of the patched copy with the released top's        ``build/hoopoe_mre_eco/synth.v``
                        script and settings
``eco-patch``           The edits of the routed database                             ``eco/edits.tcl``, ``eco/patch.rpt``,
                                                                                     ``eco/removed.tsv``
``eco-route``           Edits, placement, repair at placement, routing               ``eco_route.odb``
``eco-final``           Repair on extracted wires, fill, netlist, DEF, SPEF          ``final.*``
``eco-gds``             GDS with the partition's GDS                                 ``final.gds``
``eco-picture``         Picture of the changed region                                ``runs/pictures/``
``own-checks-eco``      The own checks on the ECO's top, X check and trace check of  ``build/own_checks/hoopoe_mre_eco/``
                        the patched copy
``eco-faults``          ``counter_clear`` on the unfaulted patched copy and on five  ``build/eco_faults/``
                        faulty copies (see Faulty copies below)
======================= ============================================================ ==============================

How the edits are found
-----------------------

No tool computes a functional patch, so ``scripts/eco_patch.py`` builds it from two
synthesis netlists, the released one and the patched one, and from the netlist of the
routed database.

#. Every endpoint (a register's or macro's input, an output port) gets a signature of its
   fan-in cone up to registers, macros, ports and ties. Registers pair by their RTL names
   through the synthesis register records, and drive strength, flavour, buffers and
   inverter pairs are left out. Synthesis restructures logic far from the change, so about
   2,100 of 11,423 endpoints differ in structure for the counter clear.
#. Each of those is proved equal or not with Yosys's ``equiv_simple`` on the two netlists,
   cut at the registers. For the counter clear, exactly the 64 counter registers differ.
#. The new cones of the changed registers are taken from the patched netlist (211 gates),
   and their leaves are found in the routed netlist by register name.
#. The changed registers' data pins are disconnected in the routed netlist, and every gate
   that is then left without loads is removed (207 gates).

The stage stops when the patch adds or removes a register, or changes anything other than a
register's data input. Such a patch needs more than this script. It also stops on a netlist
that it cannot read, and when no endpoint changed. ``make eco-patch-bad`` shows the last two
on the released netlist given as the patched one, and on a netlist cut short.

Layout
------

``flow/eco/route.tcl`` starts from the top's ``final.odb`` and records where every
cell stands. It keeps the global routes, takes the fill out, makes the edits, and seeds each
new cell at the mean place of the cells that it connects to. The new cells are then
legalized with every start cell locked, each keeping two free sites on either side. Packed
into the gaps round the counters on release 2.0's top, the new cones overflowed the global
route, and the nets rerouted round the overflow took a clock trunk 5 um further, which put
154 flops 18 ps later and broke hold on scan paths into them. The new cones come from
synthesis on ideal wires, so they are repaired on the placement estimate (``repair_design``,
``repair_timing -setup``) with every start cell kept as it is. The repair aims 100 ps past
the clock: the counters are RVT flops, which the ECO may not change, and on release 2.0's top
cones repaired to 50 ps past the clock ended at +3.1 ps on extracted wires. The fill goes back wherever no new cell stands, and
the nets that the edits and the repair touched are routed again. ``flow/eco/final.tcl``
locks the start cells again, repairs timing on extracted wires with the flow's margins, fills
the gaps, and writes DEF, netlist and SPEF. It leaves slews and loads to the start's own
repair and to the repair at placement, since on release 2.1's top the slew rounds rerouted
round their buffers and took the rerouted nets past the goal (1,669 against 1,510). Both
stages stop if a start cell has moved or changed size, or if one is gone that the patch does
not remove (fill aside, which the stage takes out and puts back). The stage repeats exactly at
a fixed thread count.

From release 2.1 the start holds spare cells (*Hoopoe-MRE specification*, section Spare
cells). The ECO neither uses nor touches them: for its repair at placement it marks only the
start cells that are not marked already and unmarks the same list afterwards, so the spares
keep their own marks, and both stages check the spares against the released top's record
(``build/hoopoe_mre/spares.tsv``) at the start, after routing and at the end, by kind, place,
size, tie, mark and clock. Making a change with the spares, in the metal layers alone, needs a
stage of its own, which this one is not.

The sign-off configuration ``signoff/hoopoe_mre_eco.toml`` compares the ECO's final DEF
with the top's (``[frozen]``): ports, pins, pin order, outline, clock tree and placement.
Only the 207 removed gates are excepted, by name, as ``eco/removed.tsv`` lists them for the
start database. Its goals bound the cells added, removed, resized and moved, and the nets
rerouted, and are set from the patch before the layout run: on release 2.1's top the edits add
211 gates, remove 207 and touch 302 nets (``nets_touched`` in ``eco/patch.rpt``), so at most
422 cells added, 414 removed and 1,510 nets rerouted (release 2.0: 211, 207 and 306 nets). The new cones are the same as on release 1.0's
top. Seven of the removed gates have other names, where the recovered top's repair had rebuilt
the dead cones.

Faulty copies
-------------

The mutants of the sign-off command never reach the counters or their clear, so the ECO's
logic is checked with five faulty copies of the patched register core
(``rtl/top/mre_reg_core.sv``). Each fault is a patch in ``tests/cases/eco_NAME.patch`` that
applies to ``build/eco/src`` with ``patch -p1 -F0``, and its first lines name the rule of
*Hoopoe-MRE interface*, section Register map, that it breaks.

``make eco-faults`` copies ``build/eco/src`` to ``build/eco_faults/NAME`` for each case,
applies the patch, builds the bench as ``make own-checks-eco`` does, with
``tb/mre_tb_count_preset.sv`` bound, and runs ``counter_clear``. Every case must end with a
``BENCH FAIL`` line. The unfaulted copy is built and run the same way first and must pass
with both saturated counters cleared, so a case that fails does so because of its fault. A
patch that does not apply without fuzz or offset, a build error or a run without a
``BENCH FAIL`` line fails the target, which runs every case before it exits. The two
saturated cases fail only with the preset bound, and the sign-off bench skips them.

======================== ============================================ ===========================================
Case                     Fault                                        First ``BENCH FAIL`` line
======================== ============================================ ===========================================
``clear_wins``           A clear in the cycle of an event leaves 0,   cycle 4034: DROP_COUNT clear at offset 12
                         not 1                                        kept 0 events, expected 1
``clears_both``          A write to ``DROP_COUNT`` also clears        cycle 11259: ERROR_COUNT reads 0, expected
                         ``ERROR_COUNT``                              10 to 14
``flip_blocks``          No clear while a flip is pending             cycle 19459: DROP_COUNT reads 28, expected
                                                                      0 to 0
``saturated_event_lost`` A saturated counter cleared in the cycle of  cycle 9199: saturated DROP_COUNT cleared in
                         an event leaves 0, not 1                     the cycle of an event reads 00000000,
                                                                      expected 1
``saturated_kept``       A clear of a saturated counter leaves        cycle 8969: DROP_COUNT reads 4294967295,
                         0xFFFFFFFF                                   expected 0 to 0
======================== ============================================ ===========================================

The target builds six benches one after the other and takes about four and a half minutes,
so it runs outside continuous integration and outside ``make signoff``. With
``eco_flip_blocks.patch`` replaced by a copy that changes nothing, it reported that case as
not failing and exited with an error.

Making the next ECO
-------------------

#. Write the change in a copy of ``rtl``, ``model`` and ``tb``, and replace the patch in
   ``eco/`` with the difference against the released trees. Set ``ECO_PATCH`` and
   ``ECO_PREFIX`` in ``mk/top_eco.mk``.
#. Update the specification and the bench in the patch.
#. Run ``make eco-patch`` and read ``build/hoopoe_mre_eco/eco/patch.rpt``: the changed
   registers, the cells added and removed.
#. Set the goals of ``signoff/hoopoe_mre_eco.toml`` from that report, before the layout
   run, and list ``eco/removed.tsv`` under ``[frozen] except``.
#. Run ``make eco-final eco-gds`` and sign off.
