.. ============================================================================
.. release_1.rst : both revisions from a clean checkout, release 1.0
.. ============================================================================

=======================================================
release_1: both revisions from a clean checkout
=======================================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a new clone of commit
688ee9d, with ``build/`` linked to an empty folder, on 15 cores (126 minutes
wall time, 790 minutes of CPU). The target synthesizes the frozen RTL, runs
the flow to the base's GDS, applies the late change to the base's final
database (``make revised-flow``) and writes its GDS, builds the revised
netlist, RTL and testbench, then runs the base's sign-off, the base's own
checks, the revised logic's sign-off and the revised layout's own checks,
one after the other.

Both layouts came out bit for bit as the project's own build: the base's
routed netlist and the revised layout's netlist and DEF have the same
checksums as those of route_5 and revision_1. The figures that the run
recorded in ``runs/signoff.csv`` equal those committed before it.

2. Base revision (route_5)
==========================

Flow: setup +13.5 ps at SS, hold +8.0 ps at FF, the routed database's
timing ECO stage had nothing to repair and the router left no violation.

The whole sign-off run of ``signoff/kangra_hds.toml`` (``-j 8``, about 47
minutes, 12 bench runs in ``design.json``):

::

   PASS  design       14 of 14 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 390 s
   PASS  bench        16 of 16 items passed, 585 s
   PASS  slack        42 of 42 items passed, 738 s
   PASS  rtl          6 of 6 items passed, 938 s
   PASS  coverage     3 of 3 items passed, 1284 s
   PASS  gatesim      24 of 24 items passed, 2033 s
   PASS  ir           2 of 2 items passed, 2193 s
   PASS  drc          3 of 3 items passed, 2633 s
   PASS  mutants      2 of 2 items passed, 2813 s
   figures: bench_line_rate_pct=99.948 bench_header_latency_cycles=11
            synth_cells=89511 power_mw=220.14 setup_slack_ns=0.019694
            hold_slack_ns=0.00715
   SIGNOFF PASS kangra_hds: 28 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults, record

The project's own checks on the base: floorplan passes, macro supply
passes, scan shift 32 chains and 0 wrong bits, reset states 13 of 13
known, SLVT share passes, clock-path slew 54.8 ps of 60 at SS. The channel
check fails as listed:

::

   FAIL channels            18 tracks of overflow in 5 of 21 macro channels
        channel 170.11 12.96 182.25 96.96 um: 8 tracks

3. Revised logic (revision_1)
=============================

Layout stage: 307 cells of the patch, 6 gates that take an input, 339 pins
rewired; 391 added, 154 resized, 0 removed, 383 moved, 1825 nets routed
again, 0 router violations. Setup +2.5 ps at SS, hold +5.9 ps at FF.

The whole sign-off run of ``signoff/kangra_hds_eco.toml`` (``-j 8``, about
56 minutes):

::

   PASS  frozen       9 of 9 items passed, 507 s
   PASS  equiv        6 of 6 items passed, 462 s
   PASS  bench        16 of 16 items passed, 535 s
   PASS  slack        42 of 42 items passed, 831 s
   PASS  rtl          6 of 6 items passed, 1112 s
   PASS  ir           2 of 2 items passed, 2179 s
   PASS  gatesim      24 of 24 items passed, 2609 s
   PASS  drc          3 of 3 items passed, 3198 s
   PASS  mutants      2 of 2 items passed, 3334 s
   OPEN  goals        4 of 5 items passed, 0 s
           fail eco_instances: 545 (at most 300)
   figures: setup_slack_ns=0.008212 hold_slack_ns=0.005353 power_mw=220.22
            eco_instances=545
   SIGNOFF OPEN kangra_hds_eco (not signed off): 28 passed; open: goals

The project's own checks on the revised layout: check-frozen passes, scan
shift 32 chains (27,054 scan flops) and 0 wrong bits, reset states 13 of 13
known, SLVT share passes, clock-path slew 54.8 ps of 60 at SS.

The target ended with ``make signoff: failed: channels``. The Makefile of
commit 688ee9d judged each sign-off run by its exit status, and SIGNOFF OPEN
exits 0, so the revised logic's open goal was missing from that list. The
target now reads each run's verdict line and counts only SIGNOFF PASS as
passed (commit 59ffa50). A second run the same way, from a clean checkout
of commit 8b4e7fb with another empty build folder (125 minutes), rebuilt
the same two layouts (same checksums), recorded the same figures, passed
the same own checks and ended with ``make signoff: failed: channels
signoff-eco``.

4. Equivalence of the revised layout
====================================

The project's direct proof of the revised layout's netlist against the
revised RTL was tried again with the equivalence checker, guided by the
frozen synthesis. The four claims and their results are listed below.

=============================== ======= ====================================
Claim                           Budget  Result
=============================== ======= ====================================
every power-up                  1800 s  inconclusive, no relation between
                                        the registers (the checker names the
                                        reset)
from the reset, 8 ticks         1800 s  inconclusive, 18 points differ under
                                        the pairing it tried (the write data
                                        register of the AXI writer)
from the reset, 16 ticks (the   3600 s  inconclusive as above, with the
make target below)                      search's share used up at 2483 s
from the reset, 8 ticks, guided 3600 s  inconclusive, no relation found
by the revised synthesis
=============================== ======= ====================================

In every run 170 registers of the layout have no partner in the revised RTL:
the base's per-group poison counters (``arrival_drop_group``,
``enqueued`` and their kin in ``u_egress``), which the revised RTL no longer
has and which the gate-level patch leaves in place, masked behind the
patch's gates. None of these runs is a proof either way. The sign-off
command's equiv check (layout against the base's routed netlist with the
patch) and rtl check (that netlist against the revised RTL) pass, and
the equivalence checker proves the revised synthesis equal to the revised
RTL. The reset-based claim is ``make equiv-revised-routed-reset``.

5. Release
==========

``signoff run --release`` was not run on either configuration. It applies
the release bars, on which every open item fails, and the project makes it
only with an empty ``signoff/pending``, which holds two rows: the base's
channel overflow and the late change's instance count. The
release goes out from these two layouts as they stand, and neither is
signed off as a whole: the base passes its sign-off run and fails the
project's channel check, the revised logic gives SIGNOFF OPEN.
