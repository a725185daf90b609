.. ============================================================================
.. release_3.rst : both revisions of release 1.2 from a clean checkout
.. ============================================================================

==============================================================
release_3: both revisions of release 1.2 from a clean checkout
==============================================================

1. Runs
=======

The runs were made in a new clone of the project, with ``build/`` linked to
an empty folder, on 15 cores.

1. ``make signoff THREADS=8 SIGNOFF_FLAGS="--record --release"`` at commit
   81d9c85 stopped at once with ``SIGNOFF ERROR: CI and releases compare
   figures with the record; write it in a run of your own``. The record and
   the release bars take runs of their own.
2. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at commit 81d9c85 (96.9
   minutes wall time, 610 minutes of CPU) synthesized the RTL, ran the flow
   to the base's GDS (route_7), applied the late change, built the revised
   netlist, RTL and testbench, and ran both sign-off configurations and the
   project's checks. Both configurations gave SIGNOFF PASS. The run ended
   with ``make signoff: failed: revised-clock-slew``: seven new flops on one
   clock leaf took its slew to 66.0 ps at SS (run record revision_3,
   section 3). Its record of the base's figures was lost before it was
   committed.
3. After the late-change stage was mended (commit 060580e), the clone was
   brought to that commit, and ``make revised-gds revised-netlist
   revised-rtl revised-tb`` rebuilt the revised layout alone, since no input
   of the base had changed. The base's sign-off was run again with
   ``--record`` and then with ``--release``, then the revised logic's with
   ``--record`` and with ``--release``, one run at a time. The first release
   run of the revised logic stopped when the disk filled (its bench could
   not be built), and it was run again after old build folders were
   removed.

The base layout of the clone is bit for bit that of the project's own build
(final DEF MD5 904001e0, routed netlist MD5 693d18eb), and so is the revised
layout (final DEF MD5 0634a2a1).

2. Base revision (route_7)
==========================

The whole sign-off run of ``signoff/kangra_hds.toml`` with ``--record``
(``-j 12``, 36.6 minutes) passed every group, with the same figures as the
first run at commit 81d9c85:

::

   PASS  bench        16 of 16 items passed, 202 s
   PASS  equiv        6 of 6 items passed, 326 s
   PASS  slack        42 of 42 items passed, 529 s
   PASS  rtl          6 of 6 items passed, 1021 s
   PASS  gatesim      24 of 24 items passed, 1290 s
   PASS  ir           2 of 2 items passed, 1543 s
   PASS  drc          3 of 3 items passed, 1686 s
   PASS  mutants      2 of 2 items passed, 1733 s
   PASS  clocks       16 of 16 items passed, 2180 s
   figures: bench_line_rate_pct=99.948 bench_header_latency_cycles=11
            synth_cells=90084 power_mw=218.19 setup_slack_ns=0.019893
            hold_slack_ns=0.016525
   SIGNOFF PASS kangra_hds: 28 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults, record

The project's own checks on the base, in the run at commit 81d9c85, all
pass: floorplan, macro supply, channels (no overflow in 21 macro channels,
1 track over the macros and 2 elsewhere), scan shift through 32 chains with
0 wrong bits, reset states 13 of 13 known, SLVT share 0%, clock-path slew at
most 52.8 ps of 60 at SS.

3. Revised logic (revision_3)
=============================

Layout stage at commit 060580e: 126 cells of the patch, 46 pins rewired,
11 new flops moved to other clock leaves, 208 added, 11 resized, 1 removed,
43 moved, 509 nets routed again, 0 router violations.

The whole sign-off run of ``signoff/kangra_hds_eco.toml`` with ``--record``
(``-j 14``, 31.0 minutes) passed every group, the late change's limits among
them:

::

   PASS  equiv        6 of 6 items passed, 240 s
   PASS  bench        16 of 16 items passed, 314 s
   PASS  slack        42 of 42 items passed, 454 s
   PASS  frozen       9 of 9 items passed, 465 s
   PASS  rtl          6 of 6 items passed, 816 s
   PASS  drc          3 of 3 items passed, 1675 s
   PASS  mutants      2 of 2 items passed, 1687 s
   PASS  ir           2 of 2 items passed, 1699 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: setup_slack_ns=0.000499 hold_slack_ns=0.016398 power_mw=218.27
            eco_instances=219
   SIGNOFF PASS kangra_hds_eco: 29 passed; not applicable: antenna,
            rebuilt, levels, faults, record

The frozen check counts 208 cells added, 11 resized and 43 moved, so 219
instances are added or resized against the specification's 300 and 43 moved
against its 800. The worst setup path is the input path from
``ntf_credit[3]`` into the new ``u_egress.refund_pending`` register, at +0.5
ps. The late-change stage read the changed paths at +3.3 ps, and the gap was
not traced. The project's own checks on the revised layout at commit 060580e
pass: check-frozen, scan shift through 32 chains with 0 wrong bits, reset
states 13 of 13 known, SLVT share 0%, clock-path slew at most 54.2 ps of 60 at
SS. At commit 81d9c85 the clock check had failed at 66.0 ps.

4. Release runs
===============

``signoff run signoff/kangra_hds.toml -j 12 --release`` on the base (30.0
minutes) passed every group, the record among them, whose 18 items compare
the figures with those that the base's run wrote to ``runs/signoff.csv``:

::

   PASS  mutants      2 of 2 items passed, 1540 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kangra_hds: 29 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults

``signoff run signoff/kangra_hds_eco.toml -j 14 --release`` on the revised
logic (32.3 minutes, the run after the disk had been cleared) passed every
group, the late change's limits and the record among them:

::

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kangra_hds_eco: 30 passed; not applicable: antenna,
            rebuilt, levels, faults

Both configurations of release 1.2 therefore pass their release runs, and
``signoff/pending`` is empty.

6. Equivalence
==============

The sign-off command's equiv and rtl checks pass on both layouts. The
equivalence checker proves route_7's routed netlist equal to the RTL of
revision 1.1 (``make equiv-routed``, EQUIVALENT in 30 s). The proof of the
revised layout against the revised RTL was not run again on revision_3; it
was inconclusive on revision_2.

7. Not run
==========

``make signoff`` was not run again as a whole after commit 060580e, and the
early sign-off run (``make early``) was not run on route_7 outside CI.

5. Figures of both revisions
============================

The following table compares the figures of the sign-off runs with those
of release 1.1 (run release_2). It is also the comparison of ``make
signoff``'s figures with the README's targets table, which takes them from
here.

=============================== ============ ============ ============ ============
Figure                          1.1 base     1.1 revised  1.2 base     1.2 revised
=============================== ============ ============ ============ ============
setup slack, func SS            +4.7 ps      +8.2 ps      +19.9 ps     +0.5 ps
hold slack, func FF             +13.6 ps     +13.6 ps     +16.5 ps     +16.4 ps
static IR drop (worst rail)     1.46%        1.46%        1.79%        1.79%
power, workload                 218.3 mW     218.4 mW     218.2 mW     218.3 mW
port register skew              21.0 ps      20.9 ps      23.1 ps      23.0 ps
lines, branches covered         99.7, 99.4%  99.6, 99.3%  99.7, 99.4%  99.6, 99.3%
mutants caught, all, control    90, 95%      90, 95%      93.3, 100%   93.3, 95%
added or resized, moved         -            220, 85      -            219, 43
channel overflow                1 in 1       -            0 in 21      -
=============================== ============ ============ ============ ============

The base's setup and hold at sign-off stand above those of release 1.1. The
revised logic's setup fell from +8.2 to +0.5 ps, on a path into a register
of the patch.
