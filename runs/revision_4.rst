.. ============================================================================
.. revision_4.rst : the late change on the base with spare cells
.. ============================================================================

==================================================
revision_4: the late change on the base of 1.3
==================================================

1. Run
======

The late change was regenerated on route_8's routed netlist (``make
revision-patch``) and applied to its final database (``make revised-flow
revised-final revised-gds revised-netlist``), as for revision_3. Synthesis
built the patch in 126 cells, 13 of them flops. The stage's summary reads as
follows.

.. code-block:: text

   revision: 11 new flops moved to other leaves of the same gates, at most 1 a leaf
   revision: 14 buffers on the new long nets
   revision: changed paths routed   slow         18.7       28.2
   revision: changed paths routed   fast        159.0       11.5
   revision: revised  slow         14.5       0.00       28.2       0.00
   revision: revised  fast        155.6       0.00       11.5       0.00
   revision: 211 added, 21 resized, 0 removed, 29 moved, 486 nets routed again, 0 router violations

The stage uses no spare cell: ``make revised-spares`` finds all 1,440 spares
of the base in place and untouched on the revised layout.

2. Setup gap of release 1.2
===========================

Release 1.2's revised layout read +3.3 ps of setup in the stage and +0.5 ps
at sign-off, on the input path from ``ntf_credit[3]`` into
``refund_pending``. The path was timed again in the router's timer on
revision_3's database, with one ingredient of sign-off's at a time, and
against a sign-off timing run (``--only slack``) of the same layout. Table 1
gives the result at SS.

.. table:: Table 1. Setup of the path from ntf_credit[3], revision_3

   ==========================================  ============  ===========
   Timing                                      Reference     Slack (ps)
   ==========================================  ============  ===========
   stage as built (own parasitics, 2 corners)  332.39 ps     +3.29
   own parasitics, slow corner alone           332.23 ps     +3.44
   sign-off's parasitics, 2 corners            333.10 ps     +1.45
   sign-off's parasitics, slow corner alone    333.94 ps     +0.60
   sign-off                                    334.1 ps      +0.50
   ==========================================  ============  ===========

The reference is the clock latency of the register from which the port
budgets count. The gap of 2.8 ps is extraction: sign-off extracts the
1.19 kOhm wire from the port to its input buffer as one lumped segment and
reads it 2.56 ps slower, and its parasitics move the reference register
1.6 ps later. Derates are the same, and the fast corner adds nothing. The
stage had repaired the path to +5.94 ps, and it lost 2.7 ps to its own routes
and 2.8 ps to sign-off, 5.4 ps in all. The stage's setup margin is therefore
11 ps (``flow/revision.tcl``), so that sign-off reads at least +5 ps.

3. Sign-off
===========

The revised configuration was signed off in one whole run (``signoff run
signoff/kangra_hds_eco.toml -j 7``, 47 minutes). Every check passed but the
record, which compared the new layout with release 1.2's figures (setup,
synthesized cells of the patched netlist, and changed instances). Table 2
compares it with revision_3.

.. table:: Table 2. Sign-off figures of the revised layout

   ===============================  ============  ============
   Figure                           revision_3    revision_4
   ===============================  ============  ============
   setup, func SS                   +0.5 ps       +18.7 ps
   hold, func FF                    +16.4 ps      +10.9 ps
   instances added and resized      219           232
   instances moved                  43            29
   nets routed again                not recorded  535
   IR drop                          1.79%         1.55%
   power, workload                  218.27 mW     218.58 mW
   mutants, control mutants         93.3%, 95%    93.3%, 95%
   ===============================  ============  ============

Hold fell from +16.4 to +10.9 ps: the stage's routes left the changed paths
at +11.5 ps at the fast corner against its 14 ps margin, which it checks
before routing.
