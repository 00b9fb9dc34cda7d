ECOs of the released top
========================

A change to the top's function after its masks are made can be made in two ways without a new
synthesis of the block. The counter-clear ECO changes the function on the top's final database,
with new cells placed and routed around the released ones. The metal-only change uses the spare
cells of the base layers and changes only metal and via layers. Releases 1.1 to 2.2 made one of
each on the released top:

* the counter clear (releases 1.1 to 2.1): a write to ``DROP_COUNT`` or ``ERROR_COUNT`` clears
  that counter;
* ``STATUS`` bit 3, ``DROP_SEEN`` (release 2.2): set by every dropped frame, cleared with
  ``DROP_COUNT``.

Both rules are given in *Hoopoe-MRE interface*, section Register map. Release 3.0 makes a new
set of masks, and both changes are written into the register core (``rtl/top/mre_reg_core.sv``),
the model and the testbench, so the top is built from synthesis like the partition and neither
method runs in the build. Release 4.1 changes the register port in the RTL and builds both
grades' tops again from synthesis, so neither method runs there either. This guide keeps the
methods for the next late change.

Where release 2.2 keeps them
----------------------------

The scripts, patches, the edit list, the start digest, the stages and the sign-off
configurations of the ECO's top (``hoopoe_mre_eco``) and of the metal top (``hoopoe_mre_metal``)
are in release 2.2's commit ``851d62b``. You rebuild either top from a checkout of that commit:

==================================  ==========================================================
Folder or file in ``851d62b``       Contents
==================================  ==========================================================
``eco/``                            The two patches of RTL, model and testbench
``flow/eco/``, ``mk/top_eco.mk``    The counter-clear ECO's stages and targets
``flow/metal/``                     The metal-only stage, the edit list and the start digest
``mk/top_metal*.mk``,               Copy with both patches, mapping proof, stage, own checks
``mk/metal_*.mk``                   and mask list
``scripts/``                        The edit search (``eco_patch.py``), the mapping proof, the
                                    digest, the splice of held nets and the mask comparison
``signoff/hoopoe_mre_eco*.toml``,   Sign-off of both tops, with ``[frozen]`` and goals
``signoff/hoopoe_mre_metal*.toml``
``tests/cases/``                    Faulty copies of both patched register cores
==================================  ==========================================================

The run records in ``runs/`` of release 2.2, of the counter-clear ECO and of the metal-only
change give the figures of those builds.

Counter-clear ECO
-----------------

The change is written as a patch of ``rtl``, ``model`` and ``tb`` that applies to a copy of
the released trees without fuzz or offset. The copy is synthesized with the released top's
script and settings. The partitions are not touched.

Finding the edits
~~~~~~~~~~~~~~~~~

No tool computes a functional patch, so the edits are built from two synthesis netlists, the
released one and the patched one, and from the netlist of the routed database.

#. Every endpoint (a register's or macro's input, an output port) gets a signature of its
   fan-in cone up to registers, macros, ports and ties. Registers pair by their RTL names
   through the synthesis register records, and drive strength, flavour, buffers and
   inverter pairs are left out. Synthesis restructures logic far from the change, so about
   2,100 of 11,423 endpoints differed in structure for the counter clear.
#. Each of those is proved equal or not with Yosys's ``equiv_simple`` on the two netlists,
   cut at the registers. For the counter clear, exactly the 64 counter registers differed.
#. The new cones of the changed registers are taken from the patched netlist (211 gates),
   and their leaves are found in the routed netlist by register name.
#. The changed registers' data pins are disconnected in the routed netlist, and every gate
   that is then left without loads is removed (207 gates).

The search stops when the patch adds or removes a register, or changes anything other than a
register's data input, because such a patch needs more than this method. It also stops on a
netlist that it cannot read, and when no endpoint changed.

Layout
~~~~~~

The route stage starts from the top's ``final.odb`` and records where every cell stands. It
keeps the global routes, takes the fill out, makes the edits, and seeds each new cell at the
mean place of the cells that it connects to. The new cells are then legalized with every start
cell locked, each keeping two free sites on either side. Packed into the gaps round the
counters on release 2.0's top, the new cones overflowed the global route, and the nets rerouted
round the overflow took a clock trunk 5 um further, which put 154 flops 18 ps later and broke
hold on scan paths into them.

The new cones come from synthesis on ideal wires, so they are repaired on the placement
estimate with every start cell kept as it is. The repair aims 100 ps past the clock, because
the counters are RVT flops that the ECO may not change, and on release 2.0's top cones repaired
to 50 ps past the clock ended at +3.1 ps on extracted wires. The fill goes back wherever no new
cell stands, and the nets that the edits and the repair touched are routed again. The final
stage locks the start cells again, repairs timing on extracted wires with the flow's margins,
fills the gaps, and writes DEF, netlist and SPEF. It leaves slews and loads to the start's own
repair, since on release 2.1's top the slew rounds rerouted round their buffers and took the
rerouted nets past the goal (1,669 against 1,510). Both stages stop if a start cell has moved
or changed size, or if one is gone that the patch does not remove.

On a start with spare cells the ECO neither uses nor touches them. For its repair at placement
it marks only the start cells that are not marked already and unmarks the same list afterwards,
so the spares keep their own marks, and both stages check the spares against the top's record
by kind, place, size, tie, mark and clock.

Sign-off
~~~~~~~~

The ECO's top has a sign-off configuration of its own with the top's limits. Its ``[frozen]``
table compares the ECO's final DEF with the top's: ports, pins, pin order, outline, clock tree
and placement, with only the removed gates excepted by name. Its goals bound the cells added,
removed, resized and moved, and the nets rerouted, and are set from the edit search before the
layout run. On release 2.1's top the edits added 211 gates, removed 207 and touched 302 nets,
so the goals were at most 422 cells added, 414 removed and 1,510 nets rerouted.

Faulty copies
~~~~~~~~~~~~~

The sign-off command's mutants never reached the counters or their clear, so the ECO's logic
was checked with five faulty copies of the patched register core, each a patch whose first
lines name the rule that it breaks. The bench ran ``counter_clear`` with the counter preset
(``tb/mre_tb_count_preset.sv``) bound, since the saturated faults show only with it, and every
copy had to end with a ``BENCH FAIL`` line while the unfaulted copy passed.

Metal-only change
-----------------

The metal-only change of release 2.2 changed the function of the counter-clear ECO's top on
spare cells of release 2.1. No cell was added, removed, moved or resized, the fill stayed, and
only M2 to M4 and the vias V1 to V3 changed.

The RTL change
~~~~~~~~~~~~~~

The change is a second patch, applied after the first to a copy of its own, so that the first
patch's copy, synthesis, layout and faulty copies stay as released. The second patch added the
register ``drop_seen`` to ``mre_reg_core``, its set and clear, bit 3 of the ``STATUS`` read, and
the assertion ``drop_seen_matches_count`` (``drop_seen == (drop_count != 0)``, armed after the
first reset), with a formal proof of the assertion. Its bench compared bit 3 of every ``STATUS``
read with the model. Five faulty copies each had to fail ``counter_clear`` first at their own
check, and ran past the assertion's failures to reach it.

The mapping
~~~~~~~~~~~

The changed endpoints (the new register and the data input of ``response[3]``) are written as
an edit list of instance, pin and net: cones over nets of the start, on spare cells only. In
release 2.2 ``drop_seen`` went onto one ``clk`` spare flop, whose QN gives ``drop_seen``
inverted, and eleven spare gates of four groups: four for the set and clear, five for the
decode of ``STATUS`` and two for the read. Each net that the cones read was found by its
function on random states of the start's registers, and all but one are wired on M1 to M4
alone. A group's only tie is low, so a gate is used with all its inputs, or with one input on
the tie only where 0 is not its controlling value.

The edit list is applied to the start's netlist, registers are paired by RTL name (the spare
flop takes the new register's name), and both changed inputs are proved equal to the
synthesized patched copy's with Yosys's ``equiv_simple``. The same proof counts the spares
used and the nets to route (28 in release 2.2). Before the layout run the new paths are timed
with wires estimated from placement. Hold at FF was +61.0 ps into the spare flop and +48.7 ps
into ``response[3]``, far over the 8 ps hold uncertainty, so no hold buffer was used.

The stage
~~~~~~~~~

The stage first compares the start's ``final.def`` with a committed digest of the released
top's cells, masters, places, orientations, connections and each layer's wires and vias, and
refuses any other start. It then frees the used spares' inputs from their ties, connects them,
and moves the old input of ``response[3]``.

The router moves neighbours and clock trunks even when their wires are fixed. The route step
therefore writes a DEF in which every net that the edits leave alone is a special net, routes
the changed nets in a scratch session read from that DEF on M2 to M4, and splices the new wires
into the edited DEF. The ties of the used groups and the old input of ``response[3]`` lose
pins, so they are routed again whole. A net that only gains a pin and is wired above M4 keeps
its wires and gets a branch from its M4 wire. Each step compares its DEF with the start's
digest and allows only the connections, M1 to M4 and V1 to V3 to differ. The spare check
takes the used spares off the expected count and holds them in place.

Timing is closed by the choice of spares and routes alone, since the final step repairs
nothing. New wires keep the default spacing to held clock wires, not the clock's double
spacing.

Sign-off and masks
~~~~~~~~~~~~~~~~~~

The metal top's configuration signs it off against the counter-clear ECO's final DEF
(``[frozen]``): ports, pins, pin order, outline, clock tree, placement, base layers, and M5 to
M9 with V4 to V8. Its goals are set from the edit list before the layout run: no cell added,
removed, resized or moved, and at most the edit list's count of nets rerouted, so that a
neighbour moved on M1 to M4 fails. The own checks count the used spares as a class of their
own and follow the used spare flop through its scan chain (``--used-spares`` of
``scripts/count_cells.py`` and ``scripts/so_scan_shift.py``). A comparison of the two GDS layer
by layer lists the masks that change: M2, M3, M4, V1, V2 and V3 in release 2.2, and no base
layer.

Making the next change
----------------------

Release 3.0's top holds the spares of release 2.1 on the same grid (*Hoopoe-MRE specification*,
section Spare cells), so a later change can take either path.

#. Write the change in the RTL, the model and the testbench of a copy of the release, and keep
   the difference as a patch. Update the specification and the bench in the same patch.
#. Take the stage that fits from ``851d62b``: the counter-clear ECO for a change made before
   the base layers, the metal-only stage for one made on the spares. Point its start at
   release 3.0's ``build/hoopoe_mre/final.odb``, and make its digest again from that top.
#. For an ECO, run the edit search and read its report: the changed registers and the cells
   added and removed. For a metal-only change, write the edit list and prove it.
#. Set the goals and the ``[frozen]`` items of the new top's configuration from that report
   or list, before the layout run.
#. Build, sign off and hand over the new top, with the mask list for a metal-only change.
