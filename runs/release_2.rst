.. ============================================================================
.. release_2.rst : both revisions of release 1.1 from a clean checkout
.. ============================================================================

==============================================================
release_2: both revisions of release 1.1 from a clean checkout
==============================================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a new clone of commit
52f643e, with ``build/`` linked to an empty folder, on 15 cores shared with
other jobs (100.5 minutes wall time, 616 minutes of CPU). The target
synthesizes the RTL of revision 1.1, runs the flow to the base's GDS
(route_6), applies the late change to the base's final database (revision_2)
and writes its GDS, builds the revised netlist, RTL and testbench, then runs
the base's sign-off, the base's own checks, the revised logic's sign-off and
the revised layout's own checks, one after the other.

Both layouts came out bit for bit as the project's own build of route_6 and
revision_2: the base's routed netlist (MD5 9b66ea22) and the revised DEF
(MD5 ffa6c8d3) have the same checksums. The run ended with
``make signoff: failed: channels``, the one check that the project lists as
open.

2. Base revision (route_6)
==========================

The whole sign-off run of ``signoff/kangra_hds.toml`` (``-j 8``, about 37
minutes) passed every group:

::

   PASS  equiv        6 of 6 items passed, 177 s
   PASS  slack        42 of 42 items passed, 462 s
   PASS  bench        16 of 16 items passed, 509 s
   PASS  rtl          6 of 6 items passed, 775 s
   PASS  ir           2 of 2 items passed, 1510 s
   PASS  gatesim      24 of 24 items passed, 1681 s
   PASS  drc          3 of 3 items passed, 2079 s
   PASS  mutants      2 of 2 items passed, 2182 s
   figures: bench_line_rate_pct=99.948 bench_header_latency_cycles=11
            synth_cells=90084 power_mw=218.33 setup_slack_ns=0.004675
            hold_slack_ns=0.013634
   SIGNOFF PASS kangra_hds: 28 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults, record

The project's own checks on the base: floorplan passes, macro supply passes,
scan shift 32 chains and 0 wrong bits, reset states 13 of 13 known, SLVT
share 0%, clock-path slew at most 52.8 ps of 60 at SS. The channel check
fails as listed in ``signoff/pending``:

::

   congestion: channel overflow 1 tracks in 1 of 21 macro channels, over macros 8, elsewhere 7
   FAIL channels            1 tracks of overflow in 1 of 21 macro channels
        channel 89.37 90.48 99.23 110.16 um: 1 tracks

3. Revised logic (revision_2)
=============================

Layout stage: 127 cells of the patch, 43 pins rewired, 158 added, 62
resized, 12 removed, 85 moved, 522 nets routed again, 0 router violations.

The whole sign-off run of ``signoff/kangra_hds_eco.toml`` (``-j 8``, about
47 minutes) passed every group, the late change's limits among them:

::

   PASS  equiv        6 of 6 items passed, 245 s
   PASS  frozen       9 of 9 items passed, 326 s
   PASS  slack        42 of 42 items passed, 706 s
   PASS  bench        16 of 16 items passed, 1253 s
   PASS  ir           2 of 2 items passed, 1795 s
   PASS  rtl          6 of 6 items passed, 2018 s
   PASS  drc          3 of 3 items passed, 2671 s
   PASS  mutants      2 of 2 items passed, 2833 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: setup_slack_ns=0.008184 hold_slack_ns=0.013634 power_mw=218.43
            eco_instances=220
   SIGNOFF PASS kangra_hds_eco: 29 passed; not applicable: antenna,
            rebuilt, levels, faults, record

The frozen check counts 158 cells added, 62 resized and 85 moved, so 220
instances are added or resized against the specification's 300 and 85
moved against its 800. The project's own checks on the revised layout pass:
check-frozen, scan shift through 32 chains with 0 wrong bits, reset states
13 of 13 known, SLVT share 0%, clock-path slew at most 52.9 ps of 60 at SS.

4. Figures of both revisions
============================

The following table compares the figures of the two sign-off runs with
those of release 1.0 (run release_1).

=============================== ============ ============ ============ ============
Figure                          1.0 base     1.0 revised  1.1 base     1.1 revised
=============================== ============ ============ ============ ============
setup slack, func SS            +19.7 ps     +8.2 ps      +4.7 ps      +8.2 ps
hold slack, func FF             +7.2 ps      +5.4 ps      +13.6 ps     +13.6 ps
static IR drop (worst rail)     1.87%        1.89%        1.46%        1.46%
power, workload                 220.1 mW     220.2 mW     218.3 mW     218.4 mW
port register skew              17.8 ps      not noted    21.0 ps      20.9 ps
lines, branches covered         99.6, 99.3%  99.6, 99.3%  99.7, 99.4%  99.6, 99.3%
mutants caught, all, control    90, 100%     90, 100%     90, 95%      90, 95%
added or resized, moved         -            545, 383     -            220, 85
channel overflow                18 in 5      -            1 in 1       -
=============================== ============ ============ ============ ============

5. After the run
================

The testbench gained two rounds of the random run after commit 52f643e
(commit 83718d9), which catch the two tracker mutants that survived (an
acknowledgment matched ahead of its poison's commit, and a cancel freeing its
entry before its notification's release). The layouts do not change with
it. The base's function groups were run again on the final testbench
(``signoff run signoff/kangra_hds.toml --only
lock,design,bench,coverage,mutants,gatesim -j 8``, 16 minutes): all six pass,
lines 99.7% and branches 99.4% covered, 28 of 30 mutants caught (93.3%) and
20 of 20 control mutants (100%). ``make bench-revised`` passes 16 of 16 runs
on the revised RTL with the same testbench. Two survivors remain that no port can show: a
constant of the header slot search that matters only with more slots held
than entries exist, and a write enable of pool 7's ring held high, whose
write lands in the entry just read and is overwritten before it is read
again.

6. Equivalence
==============

The sign-off command's equiv and rtl checks pass on both layouts, and the
equivalence checker proves the base's routed netlist equal to the RTL of
revision 1.1 (``make equiv-routed``, EQUIVALENT in 27 s). The
project's own proof of the restructured RTL against the frozen RTL of
release 1.0 (``make equiv-frozen-rtl``, from the reset, 16 ticks, 1800 s)
ended inconclusive: the equivalence checker found no relation between the
registers at the design's size, while a 152-entry model of the same change
is proved in 2 s. The open equivalence tools prove the three changed modules
equal to release 1.0's (``make equiv-frozen-open``, run record route_6). The project's own proof of the revised layout against the
revised RTL from the reset (``make equiv-revised-routed-reset``, 4 threads,
1800 s) ended inconclusive on this layout as on the trial base of revision_2
and on release 1.0: the search for a relation used up its share after
1457 s, and the 170 registers of the base's poison counts stay in the layout
with no partner in the revised RTL.

7. Release
==========

``signoff run --release`` was not run on either configuration, since
``signoff/pending`` holds the base's channel overflow. Release 1.1 goes out
from these two layouts: the revised logic is signed off, and the base passes
its sign-off run and fails only the project's channel check, by one track.
