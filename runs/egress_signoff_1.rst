Whole sign-off of the egress partition
======================================

The partition was signed off whole four times with
``signoff run signoff/mre_egress.toml --out build/so_egress -j 6``, each on the layout that
``make egress-final egress-views`` had built from the working tree of the time. The first run read
the layout of the RTL before the round-robin descriptor arbiter. The sign-off's memory views without
power (``a0da429``) and the storm's steady-state window (``88b8f8d``) came between the runs, and the
last run, on ``a14a93f`` with the changes below, wrote the partition's row of ``runs/signoff.csv``
(``--record``). Excerpts of its report and of its storm IR analysis are in ``excerpts/mre_egress/``.

First run
---------

Twenty-four checks passed, among them slack, clocks, routing, DRC, LVS, equivalence, bench and
coverage. The failures were::

    FAIL  ir           0 of 2 items passed, 1078 s
            fail drop/VDD: 1.2119 % (at most 1), 8.48 mV at u_desc.u_store.u_macro (66.976, 88.464)
            fail drop/VSS: 1.1851 % (at most 1), 8.3 mV at u_desc.u_store.u_macro (66.976, 87.696)
    FAIL  gatesim      0 of 22 items passed, 1176 s
            fail synth/test=latency: fails from seed1, seed2, seed3, ones: %Error: hoopoe_mre.sv:373:
                 Assertion failed in hoopoe_mre_tb.dut.unnamedblk1: 'assert' failed.
    FAIL  mutants      1 of 2 items passed, 1413 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mre_egress: run once with --record, and commit it

Static IR drop at the descriptor macro
--------------------------------------

Only the descriptor macro missed the limit. No cell dropped more than 2.5 mV. The power check then
added the specification's 0.6 mW to the 5.5 mW that the kit's view of ``fakeregfile_32x46`` gives
at one access a cycle, so the macro drew 8.7 mA from 102 um2, twenty times a bank's density.
Under the core straps it met three M5 straps of each rail, and its VDD current ran along M6 to the
M7 straps on either side of it.

The supply grid of the same routed layout was rebuilt in a scratch session and analysed with the
same instance power, to size a grid for the macro alone. The macro was also moved so that one M7
strap of each rail crosses it. Without that, M6 straps confined to the macro left its VDD grid
open (``PSM-0069``), because no VDD M7 strap passed over it.

================================================== ========== ==========
Grid at the descriptor macro (pitches per rail)    VDD        VSS
================================================== ========== ==========
Core straps, centred in the column (first run)     1.21%      1.19%
Core straps, under one M7 strap of each rail       1.11%      1.13%
M5 at 0.54 um, centred                             1.13%      0.58%
M5 at 0.54 um, under the M7 straps                 0.83%      0.83%
M5 at 1.08 um, M6 at 2.16 um, under the M7 straps  0.82%      0.79%
M5 at 0.54 um, M6 at 2.16 um, under the M7 straps  0.68%      0.65%
M5 at 1.08 um, M6 at 1.08 um, under the M7 straps  0.58%      0.59%
M5 at 0.54 um, M6 at 1.08 um, under the M7 straps  0.48%      0.46%
================================================== ========== ==========

The last row is the first within half of the 1.0% limit, as the plan asks of the grid, and it is
now the flow's (``flow/egress/pdn.tcl``, ``flow/egress/floorplan.tcl``, derived in
``doc/flow.rst`` under Power grid). The floorplan stops when an M7 strap of either rail misses the
macro. The memory views without power then took the macro back to the specification's 0.6 mW. At
that power the first layout read 0.27% and 0.18% with the core straps alone, and the new layout
0.20% and 0.18% with the descriptor grid, so the grid now guards against the kit's figure, at the
cost of M5 and M6 tracks over a 6 x 17 um area. The flow's KLayout deck, run on the six windows
over the macro, found no rule beyond the stock ones away from the edges of the cut.

Scan chain through a clock inverter
-----------------------------------

On the new RTL the floorplan check of ``make egress-ci`` failed::

    check_floorplan: FAIL chain 3 forks or stops after 475 flops (0 next stops)
    check_floorplan: FAIL chain 3 does not end on scan_out[3]
    check_floorplan: FAIL 96 scan flops are on no chain, such as g_port[12].u_out.held_data[47]$_DFFE_PP_

Timing repair had moved the scan input of ``g_port[12].u_reader.push_bank[2]`` behind the
``CKINVDCx20`` that the QN of ``g_port[14].u_reader.push`` drives for the logic, then through an
``INVx1`` and a ``BUFx6f``. The two inversions keep the chain right, but the check followed only
``BUF``, ``HB`` and ``INV`` cells. It now follows ``CKINV`` cells too, and finds eight chains of
571 to 572 flops. ``make egress-ci egress-early egress-equiv`` passes.

Before and after
----------------

=============================== ============================== ==============================
Figure                          First run                      Recorded run
=============================== ============================== ==============================
Cells after synthesis           26,721                         26,601
Setup slack, SS                 +49.8 ps                       +117.3 ps
Hold slack, FF                  +8.5 ps                        +8.8 ps
Wire length                     301,450 um                     296,430 um
Storm power, TT                 45.2 mW (kit memory power      28.4 mW
                                added)
IR drop, VDD                    1.21% at the descriptor        0.20% at a clock buffer
IR drop, VSS                    1.19% at the descriptor        0.19% beside the descriptor's
                                                               keep-out
Checks passed                   24                             25
Checks failed                   ir, gatesim, mutants, record   gatesim, mutants
=============================== ============================== ==============================

Open
----

Both remaining failures lie in the RTL and the testbench, not in the layout.

* ``gatesim``: all 22 items fail from seed2, seed3 and all ones, at the first clock edge
  (1,000 ps), on the admission assertion ``counts_in_range`` (``rtl/top/mre_admission.sv`` line
  111). Its ``disable iff (rst_n !== 1'b1)`` reads a register that a random start can set to 1
  before the reset has acted. From seed1 every item passes. Run on the RTL from a random start
  (``+verilator+rand+reset+2``, seeds 1 and 6), the partition's own ``head_start`` assertion
  (``rtl/egress/mre_eg_queue.sv`` line 208) fails the same way. The second run also saw one
  watchdog in ``test=resets`` on the synthesized netlist from seed1, after "both resets together
  in mid-traffic" (``in_ready`` 0, 75 words queued), which the newer testbench did not show again.
* ``mutants``: 24 of 30 caught (80%, at least 85%), with survivors in
  ``mre_eg_reader.sv`` lines 88 and 103, ``mre_eg_out.sv`` line 59, ``mre_eg_bank.sv`` line 43,
  ``mre_eg_desc.sv`` line 65, ``mre_eg_oldest.sv`` line 26 and ``mre_eg_credit.sv`` line 64.

Not checked here: the sign-off's DRC read 40 of the die's 196 windows, the project's own checks
(flat timing, clock tree, IR sum with the top, scan shift) were not run on this layout, and the top
was not rebuilt on it.
