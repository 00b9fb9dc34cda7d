Metal-only change
=================

Release 2.2 is release 2.1 with one change of function made in the metal layers alone:
``STATUS`` bit 3 (``DROP_SEEN``) on twelve spare cells of the counter-clear ECO's top
(*ECOs of the released top*, section Metal-only change). No cell was added, removed, moved or
resized, and only M2, M3, M4, V1, V2 and V3 differ from release 2.1's ECO top. The metal top
signs off with ``frozen`` (``base_layers``, ``clock_tree`` and M5 to M9 held) and its goals
passed.

Figures come from the working build of the release 2.2 flow at 8 threads, at commit
``f104a71`` for the layout and ``de76f19`` for the path reports, and from ``signoff run
signoff/hoopoe_mre_metal.toml --record`` on that build. The release run repeats them
(``release_2_2.rst``). Release 2.1's figures are those of the same ECO top, which the start
digest holds equal to release 2.1's.

The edit list
-------------

``flow/metal/edits.tsv`` holds 37 rows. ``drop_seen`` is held in ``spare_15_flop0``, whose QN
gives it inverted. The set and clear take ``spare_19_and`` (the clear of ``DROP_COUNT``),
``spare_15_or``, ``spare_15_and`` and ``spare_15_nor0``. The decode of a ``STATUS`` read takes
``spare_19_nor0``, ``spare_19_nand0``, ``spare_19_nor1`` (address ``0x0001``) and
``spare_13_nor0``, ``spare_13_nand0`` (``rst_n``, ``capture``, a read). ``spare_14_nor0`` and
``spare_14_ao22`` drive the new input of ``response[3]``.

=====  ===============================  ===================================================
Group  Place (um)                       Spares used
=====  ===============================  ===================================================
13     214.0, 178.7, beside the         NOR2, NAND2
       register port's flops
14     247.1, 151.7, beside             NOR2, AO22
       ``response[3]``
15     264.3, 151.7, beside             SDFHx1 (``drop_seen``), OR2, AND2, NOR2
       ``drop_event``
19     240.9, 172.0, beside the         AND2, two NOR2, NAND2
       address decode
=====  ===============================  ===================================================

The plan expected the ``clk`` groups 08 to 13 west of the register core. The nets that the
cones read stand further east, from 237 to 291 um, so groups 14, 15 and 19 serve them, and
group 13 the reset, capture and write flops. The four groups offer 60 spare cells, of which
12 are used.

``make metal-map`` proved both changed register inputs equal to the synthesized patched copy's
and counted 11 new nets, 13 nets of the start that gain a load or lose one, and the 4 ties of
the used groups::

  metal_map: spare_15_flop0/D (u_reg_core.drop_seen) proven
  metal_map: u_reg_core.response[3]$_SDFFE_PP0P_/D (u_reg_core.response[3]) proven
  metal_map: 12 spares used in groups 13, 14, 15, 19: 2 AND2x2, 1 AO22x1, 2 NAND2x1, 5 NOR2x1, 1 OR2x2, 1 SDFHx1
  metal_map: 11 new nets and 17 nets of the start that gain or lose a pin, so at most 28 nets routed

The nets rerouted goal of the sign-off configuration was set to 28 from that count before the
layout run.

Routing and layers
------------------

The route stage held 23,423 nets as special nets and routed 27 nets whole on M2 to M4. The
28th, ``eco1_n73`` (the counter clear's decode of ``DROP_COUNT``), is wired on M1 to M6 and only
gains a pin, so it kept its wires and took a branch from its M4 segment. Every net that gives
bit 2 of the address where bit 3 is set is wired on M5 or M6, so the clear could not be made
without such a net. The router reported no violation on the changed nets, and the rule check
of the whole layout none.

==============================  ===========  ===========  ===========  ===========
Wire of the 28 changed nets     M2           M3           M4           M5, M6
==============================  ===========  ===========  ===========  ===========
Release 2.1 (um)                32.6         57.2         20.6         14.6
Release 2.2 (um)                87.6         207.2        101.6        14.6
==============================  ===========  ===========  ===========  ===========

The picture ``pictures/hoopoe_mre_metal_change.png`` (``make metal-picture``) shows the used
spares and the new wires. Group 13 stands west of the first alias table's memory (x 219 to
236 um), over which M1 to M4 are blocked, so the read net from group 13 to group 14
(``metal_read_n``) runs round it and is 84 um long, the longest of the change.

Timing of the changed paths
---------------------------

``make metal-report METAL_ENDPOINTS=...`` on the metal top and on release 2.1's ECO top, on
extracted wires, setup at SS and hold at FF:

======================================  ====================  ====================
Endpoint                                Release 2.1           Release 2.2
======================================  ====================  ====================
``spare_15_flop0/D`` (``drop_seen``)    none (tied low)       +355.4 / +64.2 ps
``response[3]/D``                       +248.6 / +69.7 ps     +181.1 / +52.9 ps
======================================  ====================  ====================

The estimate before layout (``make metal-estimate``, wires from placement) gave hold of
+61.0 ps into the spare flop and +48.7 ps into ``response[3]``, so no hold buffer was placed,
and the routed figures agree within 5 ps. The worst paths of the level do not change: setup
+64.4 ps at SS and hold +4.9 ps at FF in sign-off (release 2.1: +63.2 and +4.9 ps).

Flat with the partitions (``make own-checks-metal``), the worst hold at FF fell from +1.7 to
+1.2 ps, at ``u_ingress.stage_data[54]``, a flop at (258.0, 172.5) um among the new wires. Its
clock arrives 0.6 ps later at FF (235.4 against 234.8 ps), its data 0.04 ps later, and the
new wires' coupling to its clock net is the likely cause. That was not traced further; the
path still meets hold.

Sign-off
--------

``signoff run signoff/hoopoe_mre_metal.toml --record`` gave ``SIGNOFF PASS hoopoe_mre_metal:
31 passed``. ``frozen`` passed 17 items, ``equiv`` proved 2,452 register next states and 4,514
outputs against the synthesized copy with both patches, ``rtl`` passed against its RTL, and
``gatesim`` passed every run on the final netlist. The goals:

==================  ======  ======
Goal                Limit   Result
==================  ======  ======
Cells added         0       0
Cells removed       0       0
Cells resized       0       0
Cells moved         0       0
Nets rerouted       28      28
Storm power (mW)    120.0   115.60
==================  ======  ======

Storm IR drop is 0.799% at the top, as in release 2.1.

Masks
-----

``make metal-masks`` compared the metal top's GDS with the ECO top's layer by layer, within
the windows of every cell that differs. M2, V1, V2, M3, V3 and M4 change, and no base layer
and no layer above M4. ``make metal-masks-bad`` shows the comparison listing base layers on a
copy of the ECO's GDS with one cell moved.

What did not pay, and what went unchecked
-----------------------------------------

- The first stage rerouted every changed net whole and refused a net wired above M4. With
  ``eco1_n73`` in the list that would have changed M5, M6, V4 and V5, so nets that only gain a
  pin now keep their wires and take a branch.
- A development run on an edit list of another group (a NOR2, an INV and a flop of group 09)
  served to test the stage; it is not part of the release.
- New wires keep the default spacing to the held clock wires, not the clock nets'
  double-spacing rule. Sign-off's DRC does not check that rule, and no crosstalk analysis was
  made.
- The router's 12 violations between the branch of ``eco1_n73`` and the held net itself are not
  counted in the route stage; the whole-layout rule check and sign-off's DRC and LVS pass on
  the spliced result.
- DRC ran on sign-off's sampled windows, as for every level.
