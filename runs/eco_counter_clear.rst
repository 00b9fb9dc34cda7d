Counter-clear ECO of the top
============================

Release 1.1 adds one change to release 1.0: a write of any data to ``DROP_COUNT`` or
``ERROR_COUNT`` clears that counter. It was made as an ECO on the top's released final
database, with the released RTL, scripts and partition left as they are. The figures below come
from the release 1.1 run (``release_1_1.rst``) unless a line names another run.

The patch
---------

``eco/counter_clear.patch`` changes one module of the RTL, ``mre_reg_core``::

    assign clear_drop = capture & access_write & (access_addr == ADDR_DROP_COUNT);
    ...
    if (clear_drop) begin
      drop_count <= {31'd0, drop_event};
    end else if (drop_event & (drop_count != 32'hFFFF_FFFF)) begin
      drop_count <= drop_count + 32'd1;
    end

and the same for ``error_count``. The write response was already 0 for these addresses, also
while a flip is pending. The patch also brings the model's clear and the bench's new run
``counter_clear`` (*Assertions and formal proof*, section Counter clear).

Edits
-----

Synthesis of the patched copy with the released top's script and settings gave 8,577 cells
against the released 8,598. Synthesis restructures logic far from the change, so 2,109 of the
11,423 endpoints differ in structure between the two netlists. The proof of each left exactly
the 64 counter registers, in 20 seconds. The project's equivalence checker stops at the first
difference, so it could not list them (``tools/README.rst``).

=========================================  ==========
Edit                                       Count
=========================================  ==========
Registers whose next state changed          64
Gates of their new cones, added             211
Gates of the old cones left without loads   207, removed
Nets that the edits touch                   302
=========================================  ==========

Layout
------

The new cones came from synthesis on ideal wires: a 15-level chain of OR gates from
``drop_count[9]`` to ``drop_count[11]``, for one. Placed as they were and repaired only after
routing, they missed setup by 524 ps, since the repair after routing could not reach so deep a
miss. The route stage therefore repairs them on the placement estimate first, with every start
cell kept as it is (``repair_design``, ``repair_timing -setup``). That took the worst slack of
the new paths to +32.2 ps at placement, and the repair after routing then took it from -85.7 ps
on extracted wires to +21.3 ps, in the flow's own view.

The new cells were legalized with every start cell locked. The fill was taken out for that and
put back wherever no new cell stood: 89,811 of 90,035 fill cells returned to their places, and
new fill closed the rest of the gaps. The detailed router needed five passes to reach no
violation on the touched nets, and moved 1,266 nets in all, the touched ones and their
neighbours. The whole ECO, from synthesis of the patched copy to the final DEF, took 3.1 minutes
at eight threads, and a second run gave the same final DEF byte for byte.

.. image:: pictures/hoopoe_mre_eco_region.png

Cells added in red, removed in blue where they stood, kept in grey (``make eco-picture``). The
new cones sit where the counters' flops are, between the alias table and the first ingress
buffer memory, and along the edges of the memories' halos.

================================  ==============
Sign-off figure (``[frozen]``)    ECO
================================  ==============
Cells added                       347
Cells removed                     268
Cells resized                     0
Start cells moved                 0
Nets rerouted                     1,266
================================  ==============

By name, the 347 cells added are the 211 gates of the new cones, 61 tie cells and 75 repeaters
(``load_slew``, ``max_length``, ``wire``) of the electrical repair, which split the new cones'
constant inputs and long nets. Compared by name, the final DEF lacks the 207 gates of the old
cones and 224 fill and decap cells of the start; which 61 of those the sign-off command adds to
its count of 268 was not found out.

Before and after
----------------

Release 1.0 against release 1.1, both from their clean-checkout runs. The partition is the same
in both.

========================================  ==================  ==================
Figure                                    Release 1.0         Release 1.1
========================================  ==================  ==================
Top setup slack, worst                    +95.0 ps            +51.8 ps
Top hold slack, worst                     +6.4 ps             +5.9 ps
Partition setup / hold                    +50.5 / +5.9 ps     +50.5 / +5.9 ps
Flat setup / hold                         +50.5 / +6.2 ps     +50.5 / +5.9 ps
Storm power, block (TT)                   130.7 mW            130.7 mW
Top IR drop at storm power, VDD / VSS     0.91% / 0.86%       0.91% / 0.86%
Levels added at 1.25 x storm power        1.498%              1.498%
Placed cells of the top                   17,399              17,539
========================================  ==================  ==================

The worst setup path of the top is now in the new cones (``drop_count[9]`` to
``drop_count[10]``, +51.8 ps at SS), which are slower than the logic that synthesis had built
for the released counters.

What was not run
----------------

* DRC at the top runs on the sign-off command's sampled windows. It is not known whether they
  cover the changed region. Two more draws (``--seed 1`` and ``--seed 2``) passed on the same
  layout in a working build.
* The saturated clears run only in the project's own build of the bench, not in sign-off's.
* No mutant of the sign-off command's draw lies in the changed logic.
