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

Metal-only change (release 2.2)
-------------------------------

Release 2.2 changes the function of the counter-clear ECO's top in the metal layers alone, on
spare cells of release 2.1: ``STATUS`` bit 3 (``DROP_SEEN``, see *Hoopoe-MRE interface*,
section Register map). No cell is added, removed, moved or resized, the fill stays, and only
M2 to M4 and the vias V1 to V3 change. The partitions, the released top and the counter-clear
ECO are built exactly as in release 2.1.

==================================  ==========================================================
File                                Contents
==================================  ==========================================================
``eco/drop_seen.patch``             RTL, model and bench of ``DROP_SEEN``, applied after the
                                    counter clear
``designs/hoopoe_mre_metal.json``   Design description of the copy with both patches
``mk/top_metal.mk``                 Copy, synthesis, bench, faulty copies and proof
``flow/metal/edits.tsv``            The edit list: instance, pin and net
``scripts/metal_map.py``            Proof of the edit list against the patched synthesis
``mk/metal_map.mk``                 Proof, its bad case and the timing estimate
``flow/metal/start.digest``         Digest of release 2.1's ECO top (generated)
``flow/metal/edit.tcl``             Edits on the ECO's final database
``flow/metal/route.tcl``            Route of the changed nets with every other net held
``flow/metal/final.tcl``            Checks, timing, netlist, DEF and SPEF, no repair
``mk/metal_layout.mk``              Targets of the stage
``signoff/hoopoe_mre_metal.toml``   Sign-off of the metal top, with ``[frozen]`` and goals
``tests/cases/metal_*.patch``       Faulty copies of the patched register core
==================================  ==========================================================

The RTL change
~~~~~~~~~~~~~~

``make metal-src`` copies ``rtl``, ``model`` and ``tb`` into ``build/metal/src`` and applies
``eco/counter_clear.patch`` and then ``eco/drop_seen.patch``, each without fuzz or offset.
The counter clear's own copy in ``build/eco/src`` never sees the second patch, because the
counter-clear ECO's edit search refuses a patch that adds a register. The patch adds the
register ``drop_seen`` to ``mre_reg_core``, its set and clear, bit 3 of the ``STATUS`` read,
and the assertion ``drop_seen_matches_count`` (``drop_seen == (drop_count != 0)``, armed after
the first reset). Its bench compares bit 3 of every ``STATUS`` read with the model, takes bit 3
from the model in the counter clear's reads around a clear, and presets ``drop_seen`` with the
counter. ``counter_clear`` opens with directed checks of each rule of the bit.

================================ ================================================================
Target                           What it does
================================ ================================================================
``metal-bench``                  ``counter_clear`` with the preset bound, and ``registers``,
                                 ``tables``, ``resets`` and ``reset_sweep``, on the copy with both
                                 patches (in continuous integration)
``metal-bench-unpatched``        The patched bench on the counter clear's RTL, which must fail
``formal-drop-seen``             Proof of ``drop_seen == (drop_count != 0)`` on the patched
                                 register core, by PDR and by k-induction (in continuous
                                 integration); ``formal-drop-seen-bad`` shows it failing on the
                                 ``clear_wins`` copy
``metal-faults``                 ``counter_clear`` on the unfaulted copy and on five faulty copies
================================ ================================================================

Each faulty copy must fail first at its own check. A faulty copy runs past the assertion's
failures, which stop the bench before it reaches its check otherwise; the unfaulted copy runs
with the assertion armed and stopping. On the bench without the second patch's RTL,
``counter_clear`` fails first at ``set by a drop``.

========================== ============================================ ==========================================
Case                       Fault                                        First ``BENCH FAIL`` line
========================== ============================================ ==========================================
``saturated_clear_lost``   A clear that meets a drop at saturation      cycle 6204: clear meeting a drop at
                           leaves ``DROP_SEEN`` at 0                    saturation, ``STATUS`` reads 00000002
``clear_kept``             The clear leaves ``DROP_SEEN`` set           cycle 1074: cleared by a clear,
                                                                        ``STATUS`` reads 0000000a
``clear_wins``             A clear that meets a drop leaves 0           cycle 5409: clear meeting a drop,
                                                                        ``STATUS`` reads 00000002
``mgmt_reset``             The management reset clears ``DROP_SEEN``    cycle 6459: management reset alone,
                                                                        ``STATUS`` reads 00000002
``other_address``          Bit 3 is read at 0x0007, not at ``STATUS``   cycle 924: set by a drop, ``STATUS``
                                                                        reads 00000002
========================== ============================================ ==========================================

The mapping
~~~~~~~~~~~

The changed endpoints are the new register and the data input of ``response[3]`` in the
register core. They are written in ``flow/metal/edits.tsv`` as cones over nets of the start,
on spare cells only: ``drop_seen`` on ``spare_15_flop0`` (a ``clk`` spare, whose QN gives
``drop_seen`` inverted) and eleven spare gates of groups 13, 14, 15 and 19. Each net that the
cones read was found by its function on random states of the start's registers, and every
one but ``eco1_n73`` is wired on M1 to M4 alone. A group's only tie is low, so every gate is
used with all its inputs.

=================================  ==========================================================
Net of the start                   Function
=================================  ==========================================================
``_02257_``, ``_03855_``           ``rst_n`` of the core, inverted
``_02259_``                        ``capture``, inverted
``net9062``                        ``access_write``, inverted
``_02288_``                        ``drop_event``, inverted (QN of its register)
``_03799_``                        ``capture`` and ``access_write``
``eco1_n73``                       ``access_addr == 0x0008``, the counter clear's decode
``_07848_``                        ``access_addr[15:4] != 0``
``eco1_n20``                       ``access_addr[3]``
``_03806_``                        ``access_addr[0]`` and not ``access_addr[1]``
``_03809_``                        ``access_addr == 0x0005``
``_07875_``                        The old data input of ``response[3]``
=================================  ==========================================================

The set and clear take four gates (an AND2 for the clear of ``DROP_COUNT``, an OR2, an AND2
and a NOR2), the decode of ``STATUS`` five (two NOR2 and a NAND2 for the address, a NOR2 and a
NAND2 for ``rst_n``, ``capture`` and a read), and the read two (a NOR2 with ``drop_seen`` and
an AO22 whose second pair takes the old input twice). Bit 2 of the address is clear in
``0x0001`` and ``0x0008`` alike, and no net wired on M1 to M4 alone gives it where bit 3 is
set, so the clear reads ``eco1_n73``, which is wired up to M6. The address ``0x0001`` is
built without bit 2 from ``0x0005``: an address with bits 0 and 1 as in ``0x0001``, bit 3 clear
and bits 15 to 4 clear is ``0x0001`` exactly when it is not ``0x0005``.

``make metal-map`` applies the edit list to the start's netlist, pairs registers by RTL name
(the spare flop takes ``u_reg_core.drop_seen``), and proves both changed inputs equal to the
synthesized patched copy's with Yosys's ``equiv_simple``. It writes the spares used by kind
against those of the four groups (12 of 60) and the nets: 11 new, 13 of the start that gain a
load, and 4 ties that lose pins, so 28 nets are routed at most. ``make metal-map-bad`` shows
the proof refusing a list with one input on another net. ``make metal-estimate`` applies the
list in a session of its own and times the new paths with wires estimated from placement:
hold at FF was +61.0 ps into the spare flop and +48.7 ps into ``response[3]``, far over the
8 ps hold uncertainty, so no hold buffer is used.

The stage
~~~~~~~~~

=========================== ============================================================ =====================
Target                      What it does                                                 Writes
=========================== ============================================================ =====================
``metal-start``             Compares the ECO's ``final.def`` with the committed digest   ``start.ok``
                            of release 2.1's: cells, masters, places, orientations,
                            connections, and each layer's wires and vias
``metal-edit``              Frees the used spares' inputs from their ties, connects      ``metal_edit.odb``
                            them, moves the input of ``response[3]``, checks the spares
``metal-route``             Routes the changed nets with every other net held            ``metal_route.odb``
``metal-final``             Checks the spares, the digest and the rules, extracts,       ``final.*``
                            times both corners, writes netlist, DEF and SPEF
``metal-gds``               GDS with the partition's GDS                                 ``final.gds``
=========================== ============================================================ =====================

The router moves neighbours and clock trunks even when their wires are fixed, so the route
stage writes a DEF in which every net that the edits leave alone is a special net, its wires
and vias as special wires, and routes the changed nets in a scratch session read from that
DEF, on M2 to M4. The new wires are then spliced into the edited DEF, which is read back. The
ties of the used groups and the old input of ``response[3]`` lose pins, so they are routed
again whole. ``eco1_n73`` only gains a pin and is wired above M4, so it keeps its wires and a
branch is routed from its M4 wire to the new pin. Each stage compares its DEF with the start's
digest and allows only the connections, M1 to M4 and V1 to V3 to differ. The spare check
takes the used spares off the expected count and holds them in place. ``make
metal-start-bad`` shows the start refused with one filler moved by a site, and ``make
metal-spare-check-bad`` the spare check failing with an unused spare moved.

Timing is closed by the choice of spares and routes alone: the final stage repairs nothing.
New wires keep the default spacing to held clock wires, not the clock's double spacing.

Sign-off and masks
~~~~~~~~~~~~~~~~~~

``signoff/hoopoe_mre_metal.toml`` signs off the metal top against the counter-clear ECO's
final DEF (``[frozen]``): ports, pins, pin order, outline, clock tree, placement, base layers,
and M5 to M9 with V4 to V8. Its goals were set from the edit list before the layout run: no
cell added, removed, resized or moved, and at most 28 nets rerouted, so a neighbour moved on
M1 to M4 fails. The storm-power goal of release 2.0 holds. ``make own-checks-metal`` runs the
own checks on it. ``make metal-masks`` compares the GDS with the ECO's layer by layer: M2, M3,
M4, V1, V2 and V3 change, and no base layer.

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
