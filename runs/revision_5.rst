.. ============================================================================
.. revision_5.rst : the late change on the base of 1.4
.. ============================================================================

==============================================
revision_5: the late change on the base of 1.4
==============================================

1. Run
======

The late change was regenerated on route_10's routed netlist (``make
revision-patch``, which rewrites ``eco/revision.v``) and applied to its
final database as for revision_4. Synthesis built the patch in 126 cells,
13 of them flops. The stage's summary reads as follows.

.. code-block:: text

   revision: patch added 126, removed 0, rewired 39 pins, 0 gates took an input
   revision: 11 new flops moved to other leaves of the same gates, at most 1 a leaf
   revision: 13 buffers on the new long nets
   revision: changed paths routed   slow         26.1       37.2
   revision: changed paths routed   fast        163.9       15.2
   revision: revised  slow         19.6       0.00       29.3       0.00
   revision: revised  fast        155.2       0.00       11.7       0.00
   revision: 146 added, 1 resized, 0 removed, 9 moved, 310 nets routed again, 0 router violations

The stage now reads sign-off's extraction, as the base's routed stages do,
and keeps the base's hold margin of 7 ps.

2. Hold of the first tries
==========================

The late change was first made on a base of form 3 of route_10 (run record
route_10, table 1). Table 1 gives the three tries on that base, the run on
route_10's first build (form 8) and the kept run. Setup and hold are those of
the whole revised layout in the stage, hold at FF.

.. table:: Table 1. Tries of the late change

   ====================================  ========  ===========  =========  =====  =========
   Try                                   Base      Added and    Setup      Hold   Moved
                                                   resized      (ps)       (ps)
   ====================================  ========  ===========  =========  =====  =========
   hold margin 14 ps                     form 3    330          +12.8      -4.8   22
   hold margin 7 ps                      form 3    150          +10.5      -3.1   22
   new flops on their own leaf           form 3    149          +14.7      +9.9   22
   as above                              form 8    143          +15.9      +9.9   5
   kept                                  route_10  147          +19.6      +11.7  9
   ====================================  ========  ===========  =========  =====  =========

The stage's old hold margin of 14 ps, set in release 1.3 for the router's
extraction, added 328 cells and broke the limit of 300 added or resized.
With the base's 7 ps the count fell to 150, but the routed change read
-3.1 ps of hold at FF on a new scan link, which ran from a flop on an
earlier leaf to one on a later leaf. A new flop now joins a chain on its own
leaf where one lies within 40 um, and the change then read +9.9 ps.

3. Sign-off
===========

The revised configuration was signed off in the same ``make signoff`` run
as the base: SIGNOFF PASS with 29 checks passed, the goals 7 of 7 and the
frozen check 9 of 9. Table 2 compares it with revision_4.

.. table:: Table 2. Sign-off figures of the revised layout

   ===============================  ============  ============
   Figure                           revision_4    revision_5
   ===============================  ============  ============
   setup, func SS                   +18.7 ps      +19.6 ps
   hold, func FF                    +10.9 ps      +11.7 ps
   instances added and resized      232           147
   instances moved                  29            9
   nets routed again                535           337
   IR drop                          1.55%         1.03%
   power, workload                  218.58 mW     147.02 mW
   mutants, control mutants         93.3%, 95%    93.3%, 100%
   ===============================  ============  ============

The worst setup path is the base's, from ``ntf_ready`` to the egress
output's skid gate, which reads 1.9 ps better than on the base after the
stage's repair. The worst hold is the base's, on a scan link in the tracker.
The changed paths keep +26.1 ps of setup and +15.2 ps of hold in the stage.
Sign-off counts 337 nets routed again, 27 more than the stage reports.

The project's checks that follow the run passed: the frozen check, scan
shift through all 32 chains (27,231 flops, 0 wrong bits), the four-state
reset (13 of 13), the SLVT share (0%), the clock-path slew and the spare
check, which finds all 1,440 spares of the base untouched.
