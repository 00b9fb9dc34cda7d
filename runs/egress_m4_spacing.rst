M4 spacing at the banks' supply pins
====================================

The top's DRC in the clean-checkout run of ``e5a1e31`` found 22 markers of rule M4.S.2 (40 nm
between M4 shapes), all at local x = 31.25 um inside every copy of the partition, on the pin edge
of bank 1. The partition's own DRC run reads 40 of its 196 windows and had not drawn them.

A scan of the whole partition GDS for that one rule (KLayout, the deck's M4.S.2 expression on the
merged M4 layer, run by hand in ``build/``) found 34 gaps of 32 nm, every 2.3 um in y between
49.9 and 114.4 um, each between x = 31.236 and 31.268 um. Bank 1 stood at x = 31.212 um with its
M4 supply stripes starting 48 nm inside the macro, and a core M5 strap was centred at
x = 31.320 um. The VIA45 array that joins that strap to each stripe lands on M4 84 nm either side
of the strap's centre, so its landing ended 32 nm from the stripe's end.

The floorplan already kept the stripe ends clear of the straps, but its rule took a strap's
offset for the strap's left edge and left out the via landing. The rule now keeps every stripe end
at least 150 nm from a strap centre (``3225ad2``). Banks 0, 1 and 2 moved by 0.324, 0.108 and
0.324 um.

=======================================  ==============  ==============
Figure                                   ``e5a1e31``     ``3225ad2``
=======================================  ==============  ==============
M4.S.2 gaps in the partition GDS (scan)  34              0
Flow's final setup slack at SS           +101 ps         +38 ps
Flow's final hold slack                  +8.9 ps         +9.4 ps
=======================================  ==============  ==============

The scan covers only this rule. The rest of the deck still runs on the sign-off command's sampled
windows.
