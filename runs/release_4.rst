.. ============================================================================
.. release_4.rst : the three configurations of release 1.3
.. ============================================================================

==================================================================
release_4: the three configurations of release 1.3, clean checkout
==================================================================

1. Runs
=======

The runs were made in a new clone of the project at commit 58d1a50, with
``build/`` linked to an empty folder, on 15 cores.

1. ``make THREADS=8 gds revised-gds revised-netlist revised-rtl revised-tb
   metal-gds metal-netlist metal-rtl metal-tb`` (4.4 minutes) synthesized
   the RTL, ran the flow to the base's GDS, applied the late change and the
   metal-only change, and built the three RTL and testbench copies. The
   three layouts are bit for bit those of the project's own build: final
   DEF MD5 1a56b0d7 (base), 4c9f3c5c (revised) and 7ee105ea (revision 1.3),
   patched netlists d548fe04 (revised) and 903e2a7d (revision 1.3).
2. ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` ran the three sign-off
   configurations with ``--record`` and every project check, one sign-off
   run at a time (118.3 minutes). Every configuration gave SIGNOFF PASS and
   the target ended with ``make signoff: every check passed``.
3. ``signoff run --release`` of each configuration, one at a time
   (section 5).

2. Base (route_8)
=================

The base's run (``-j 14``, 29.3 minutes) passed every group:

::

   PASS  bench        16 of 16 items passed, 169 s
   PASS  equiv        6 of 6 items passed, 227 s
   PASS  rtl          6 of 6 items passed, 352 s
   PASS  slack        42 of 42 items passed, 384 s
   PASS  gatesim      24 of 24 items passed, 935 s
   PASS  drc          3 of 3 items passed, 1214 s
   PASS  ir           2 of 2 items passed, 1226 s
   PASS  mutants      2 of 2 items passed, 1276 s
   PASS  clocks       16 of 16 items passed, 1757 s
   SIGNOFF PASS kangra_hds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of the base's first whole run in the project's own
build (run route_8): setup +19.8 ps, hold +17.1 ps, 218.49 mW. The
project's checks that follow it passed: floorplan, macro supply, channels
(0 tracks in the 21 channels), scan shift (32 chains, 0 wrong bits),
four-state reset (13 of 13), SLVT share (0%), clock-path slew (53.6 ps at
SS) and the spare check.

3. Revised logic (revision_4)
=============================

The revised logic's run (``-j 14``, 33.7 minutes) passed every group:

::

   PASS  equiv        6 of 6 items passed, 217 s
   PASS  bench        16 of 16 items passed, 258 s
   PASS  frozen       9 of 9 items passed, 373 s
   PASS  slack        42 of 42 items passed, 492 s
   PASS  rtl          6 of 6 items passed, 768 s
   PASS  gatesim      24 of 24 items passed, 1251 s
   PASS  drc          3 of 3 items passed, 1464 s
   PASS  mutants      2 of 2 items passed, 1503 s
   PASS  clocks       16 of 16 items passed, 2023 s
   SIGNOFF PASS kangra_hds_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +18.7 ps, hold +10.9 ps, 232 instances added or resized and 29 moved,
as in the first whole run (run revision_4). The project's checks that
follow it passed: the frozen check (macros, pins, rows, grid), scan shift,
four-state reset, SLVT share, clock-path slew and the spare check, which
finds every spare of the base untouched.

4. Revision 1.3 (metal_1)
=========================

Revision 1.3's run (``-j 14``, 34.9 minutes) passed every group:

::

   PASS  crossings    5 of 5 items passed, 212 s
   PASS  equiv        6 of 6 items passed, 216 s
   PASS  bench        16 of 16 items passed, 276 s
   PASS  frozen       9 of 9 items passed, 425 s
   PASS  slack        42 of 42 items passed, 584 s
   PASS  gatesim      24 of 24 items passed, 1365 s
   PASS  mutants      2 of 2 items passed, 1701 s
   PASS  rtl          7 of 7 items passed, 2003 s
           note: not a full proof: 1283 of 84551 compare points rest on 20000 random cycles
   PASS  clocks       16 of 16 items passed, 2089 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS kangra_hds_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check finds no change in the base layers, fill, ports, pins, pin
order, outline, clock tree or the grid's M8 and M9, and the goals 0 cells
added, removed, resized and moved; 75 nets were rerouted. Setup is +9.9 ps
and hold +10.9 ps. The rtl check pairs the guard's registers with no
register of the RTL by name (they are spare flops under their base names,
listed as retimed), so the points behind them rest on random cycles. The
project's checks that follow it passed: scan shift (32 chains, 0 wrong
bits), four-state reset (13 of 13), SLVT share (0%), clock-path slew and
the spare check with the change's used list.

Table 1 compares the three runs' recorded figures with those of the
project's own first whole runs (route_8 and revision_4) and the metal
change's sign-off timing run (metal_1).

.. table:: Table 1. Figures of release_4 against the first runs

   ==================  =========  =========  ==========  ==========  =========  =========
   Figure              Base       Base       Revised     Revised     Metal      Metal
                       route_8    release_4  revision_4  release_4   metal_1    release_4
   ==================  =========  =========  ==========  ==========  =========  =========
   setup (ps)          +19.8      +19.8      +18.7       +18.7       +9.9       +9.9
   hold (ps)           +17.1      +17.1      +10.9       +10.9       +10.9      +10.9
   power (mW)          218.49     218.49     218.58      218.58      not run    218.59
   changed instances                         232         232         0          0
   ==================  =========  =========  ==========  ==========  =========  =========

The figures are the same, as the layouts are, and they are the figures of
the README.

5. Release runs
===============

After the record, each configuration was run with ``--release`` in the same
clone (``-j 14``), one run at a time, against the figures just recorded in
``runs/signoff.csv``.

.. table:: Table 2. Release runs

   ====================  ============  ==========================  =========
   Configuration         Minutes       Verdict                     Record
   ====================  ============  ==========================  =========
   kangra_hds            31.4          SIGNOFF PASS, 29 passed     18 of 18
   kangra_hds_eco        35.1          SIGNOFF PASS, 30 passed     19 of 19
   kangra_hds_metal      31.2          SIGNOFF PASS, 30 passed     18 of 18
   ====================  ============  ==========================  =========

The three release runs pass, so nothing is listed in ``signoff/pending``.
No check was skipped or waived. The rtl check of revision 1.3 rests on
random cycles for the points behind the guard's registers (section 4).
