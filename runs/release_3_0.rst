Release 3.0
===========

Release 3.0 is commit ``f223cd5``: a full set of new masks for both levels, with release 2.2's
function written into the RTL (*Hoopoe-MRE specification*, section Full-mask revision). The
counter clear of release 1.1 and ``STATUS`` bit 3 (``DROP_SEEN``) of release 2.2 are now part of
the register core, the model and the testbench (``7500491``), and the partition and the top are
built from synthesis with their spare groups and the flow changes that recovered the setup of
release 2.0 (``spare_setup.rst``). It was built and signed off from a clean clone placed beside
the locked limits, so that the ``lock`` check compared them, with ``build/`` a link to an empty
folder and the thread count fixed at eight. The steps ran one after the other on the same build:

==================================================================  ==========  ============
Step                                                                Time        Result
==================================================================  ==========  ============
``make signoff THREADS=8``                                          33.2 min    PASS
``signoff run signoff/mre_egress.toml --release``                   6.6 min     PASS
``signoff run signoff/hoopoe_mre.toml --release``                   13.2 min    PASS
``make handoff THREADS=8``                                          1.8 min     passed
==================================================================  ==========  ============

``make signoff`` rebuilt both levels from synthesis to GDS and views, signed off the partition
and the top, wrote the storm IR reports, ran the own checks on the top, the spare reach at 20 um
on both levels, ``counter_clear`` with the counter preset over ``rtl/`` and ``tb/``, the proof of
the folded register core against release 2.2 with both patches, and the proof of both gated
netlists against release 1.2's RTL with 3.0's register core. Every check passed, ``lock``, the
outline and the storm-power goals among them, and ``signoff/pending`` holds no row::

    SIGNOFF PASS mre_egress: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hoopoe_mre: 31 passed; not applicable: frozen, antenna, faults
    so_flat_timing: PASS worst setup 104.0 ps (func SS), worst hold 6.9 ps (func FF)
    so_scan_shift: PASS 9 of 9 chains of 96 to 2608 flops shifted, with 12475 of 12475 flops behind clock gates and 262 of 262 spare flops
    spare_reach: PASS hoopoe_mre: every synthesized flop within 20 um of a spare of each kind
    counter-preset: PASS with drop_seen_matches_count armed, both counters preset to ffffffff and cleared
    fold-proof: 15540 points, 15540 proven, 0 unproven; 4523 output bits and 2440 named register bits matched, 0 not matched
    gating-proof: PASS at both levels
    signoff: every level and every own check passed

The release runs (``--release``) allow nothing open::

    SIGNOFF PASS mre_egress: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hoopoe_mre: 31 passed; not applicable: frozen, antenna, faults

``make handoff`` gathered both levels' views, the top's from ``build/hoopoe_mre``, and read each
back. Every verdict line of ``make signoff`` and the release runs is in
``excerpts/release_3_0_verdicts.txt``. CI (``.ci/run``) passed in 10.3 minutes on a clean clone
of ``f223cd5`` with an empty HOME and ``THREADS=4``, while ``make signoff`` ran beside it.

The final DEFs of both levels equal those of the working build of ``38c80dd`` from which the
records were written (``runs/signoff.csv``, with ``--record``) byte for byte. That build had
passed every sign-off check and own check but ``record``, whose rows were still release 2.2's.
The commits between the two change documents, the run records, the checks of run ``credits``
in the testbench (which no layout reads) and the survivors' proofs outside the flow.

The lock now holds the limits of ``mre_egress`` and ``hoopoe_mre`` only. On a clean clone of
release 2.2's commit ``851d62b`` placed beside it, ``signoff lock`` passed (0 of 2 locked files
missing or changed), and ``--only lock`` passed for all four of that release's configurations
(``mre_egress``, ``hoopoe_mre``, ``hoopoe_mre_eco``, ``hoopoe_mre_metal``).

Figures
-------

=================================================  =========================================
Figure                                             Release 3.0
=================================================  =========================================
Storm power, partition / block (goals 26.2, 120)   25.01 / 115.61 mW (spares 0.31 mW)
Setup at SS: partition, top, flat                  +85.4, +131.3, +104.0 ps
Hold at FF: partition, top, flat                   +7.2, +6.9, +6.9 ps
Worst setup paths                                  partition: ``rst_n`` to
                                                   ``g_port[0].u_out.rst_q``; top: second
                                                   alias table to ``u_lookup.drop_event``
Insertion and skew at SS, flat block               445 ps, 61 ps
Insertion and skew at SS, partition                242 ps, 33 ps
Partition clock pins apart, SS / FF                3.5 / 3.9 ps
Clock slew at TT, partition / top (limit 60 ps)    58.6 / 32.5 ps
Storm IR, top / partition (VDD)                    0.799% / 0.251%
IR sum at 1.25 times storm power (VSS, worst)      1.371%
Placed cells, partition / top                      31,370 / 17,786 (390 and 405 spares)
Spare reach, partition / top                       17.5 / 18.65 um (setup buffer at the top)
Scan chains, partition / block                     8 of 577 to 578 flops / 8 of 2,607 to
                                                   2,608 flops and 96 on ``mgmt_clk``
Coverage, lines / branches, partition and top      100% / 95.8%, 100% / 97.2%
Mutants, all / control, partition and top          96.7% / 95%, 96.7% / 95%
Gated registers proved equal to release 1.2        4,569 partition, 2,430 top
Fold proof against release 2.2 with both patches   15,540 points, 2,440 register bits,
                                                   4,523 output bits
=================================================  =========================================

Checks of release 2.2 that left and that moved
----------------------------------------------

Release 2.2's ``make signoff`` also built and signed off the counter-clear ECO's top and the
metal top. With those tops, these checks were retired (their targets are in ``851d62b``):

- sign-off of ``hoopoe_mre_eco`` and ``hoopoe_mre_metal``, with ``frozen`` and the goals of the
  ECO and of the metal-only change, and their lock, design and bench runs in CI;
- the ECO's edit search and stage, the metal stage with its start digest, the proof of the edit
  list (``make metal-map``), the estimate of the change's paths and the mask list
  (``make metal-masks``);
- the own checks of the ECO's top and of the metal top (``make own-checks-eco``,
  ``make own-checks-metal``), the spare reach after the change (report only) and their bad cases;
- the benches of the patched copies (``make metal-bench``, ``make metal-bench-unpatched``) and
  the faulty copies of both patches (``make eco-faults``, ``make metal-faults``).

These moved to the top and to ``rtl/``:

- ``counter_clear`` with the counter preset, which ran on the patched copies, now runs over
  ``rtl/`` and ``tb/`` (``make counter-preset``, in CI and ``make signoff``), and
  ``counter_clear`` is the sign-off bench's twelfth run;
- the proof of ``DROP_SEEN`` reads ``rtl/`` (``make drop-seen-proof``, in CI);
- scan shift through the spare flops, which release 2.2 checked through the used spare flop of
  the metal top, now runs through all 262 spare flops of the top's chains;
- the cell count keeps the spares as a class of their own at the top, with no used spares;
- flat timing, with flat hold at FF, runs on the top, and the flow's flat hold step ends
  ``make top-final``;
- the spare reach is a pass-or-fail check of both levels in ``make signoff``;
- the ten faulty copies of the register core are made again on the folded RTL
  (``make reg-faults``, outside CI and sign-off).

What was not run
----------------

DRC ran on the sign-off command's sampled windows only. ``make reg-faults`` (ten faulty copies),
``make mutant-proofs`` and the bad cases (``make fold-proof-bad``, ``drop-seen-proof-bad``,
``counter-preset-bad``, ``mutant-proofs-bad``, ``own-checks-bad``, ``spare-reach-bad``,
``handoff-bad``) ran on the working tree or on other clean clones, not in this build.
