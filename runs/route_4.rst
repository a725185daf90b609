.. ============================================================================
.. route_4.rst : timing ECO stage and second sign-off run
.. ============================================================================

==========================================
route_4: timing ECO on the routed database
==========================================

1. Setup
========

The RTL, floorplan and flow up to detailed routing are those of route_3. A
new stage (``flow/eco.tcl``) runs between the routed database and the final
stage. It extracts the routed wires, reads the constraints again so that the
port budgets take their reference register from the extracted tree, sizes
cells on the paths that miss setup at the slow corner with a 5 ps margin,
checks hold at both corners, legalizes only the changed cells, destroys the
wires of their nets and reroutes them incrementally.

Route_3's sign-off run had shown the cause of the one miss. Its final stage
chose the reference register of the port budgets on estimated clock wires,
and sign-off chose it on the extracted tree, 8 ps later for the ``ntf_ready``
paths into the egress output register. With the constraints read again, the
flow saw those paths as sign-off did.

2. Results
==========

The following table compares the flow's own timing before and after the
stage, on the same routed database.

=============================== ========== ========== ===========
Figure                          route_3    ECO input  route_4
=============================== ========== ========== ===========
setup, slow (ps)                -3.3       -10.7      +4.5
setup, fast (ps)                +149.6     +142.2     +154.2
hold, slow (ps)                 +24.5      +24.5      +24.5
hold, fast (ps)                 +8.7       +8.7       +8.7
cells changed                                         40 resized
nets routed again                                     101
router violations               0                     0
area (um2)                      46,683                46,684
=============================== ========== ========== ===========

The ECO input column is the same routing timed with the port budgets from
the extracted tree. The stage takes about 30 s. The routed netlist proves
equivalent to the RTL (``make equiv-routed``, 30 s).

3. Sign-off
===========

The whole sign-off command ran once on this layout with six cores
(``--record``, 52 minutes) in a separate checkout at commit 189714b, whose
layout had been built there from synthesis to GDS with the flow of that
commit, and passed every group. The report's summary lines:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  crossings    5 of 5 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS kangra_hds: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The main figures, which ``runs/signoff.csv`` records:

=============================== ==========================
Figure                          Value
=============================== ==========================
setup slack, func SS            +7.2 ps
hold slack, func FF             +9.4 ps
static IR drop                  1.42% (10.0 mV)
power, workload                 221 mW
skew at the port registers      25.7 ps
core_clk latency, SS            334 ps
utilization of the L            62.5%
lines, branches covered         99.6%, 99.3%
mutants caught, all, control    90%, 100%
line_rate_pct                   99.948
header_latency_cycles           11
=============================== ==========================

The project's own checks on the same layout (``make own-checks``) pass: 32
scan chains with no wrong bit, every control output known after reset, 0%
SLVT, and a worst clock-path slew of 59.7 ps at the slow corner against the
SDC's 60 ps. The channel check still fails with 25 tracks of overflow in 4
of the 21 macro channels, so the design is not signed off as a whole; that
item stays in ``signoff/pending``.
