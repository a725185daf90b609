.. ============================================================================
.. revision_3.rst : the late change on the base of release 1.2
.. ============================================================================

=================================================
revision_3: the late change on the 1.2 base
=================================================

1. Run
======

The late change was regenerated on route_7's routed netlist and applied to
its final database as the project builds it: ``make revision-patch
revised-flow revised-final revised-gds revised-netlist``. The stage ran in
about 40 seconds. The patch is made as for revision_2 (``eco/README.rst``).
On route_7 synthesis built it in 126 cells, 13 of them flops. The eight group
terms take the new condition by moving one pin of their own next-state gate,
and the credit hold takes 5 gates at the credit flags' gates and 2 at their
data pins. One base gate is removed.

2. Long new nets
================

On route_7 the header store's transit notice registers stand at x 199 um,
43 um further west than on route_6, and the kill compare beside the output
stage reaches them over 115 to 175 um. On attempt 4p of route_7 the stage
repaired such paths one by one with 244 added and 145 resized cells, over
the limit of 300. The stage now buffers the new long nets by their slew and
load before it sizes any path. On route_7 that takes 16 buffers, after which
the changed paths fail by 36.7 ps instead of 150.2 ps before sizing. The
stage's summary reads as follows.

.. code-block:: text

   revision: changed paths placed   slow       -303.2       26.5
   revision: changed paths strong   slow       -150.2       34.4
   revision: 16 buffers on the new long nets
   revision: changed paths buffered slow        -36.7       34.4
   revision: changed paths path0    slow          5.0       34.4
   revision: revised  slow          7.0       0.00       39.1       0.00
   revision: revised  fast        151.0       0.00       13.7       0.00
   revision: 222 added, 16 resized, 1 removed, 58 moved, 568 nets routed again, 0 router violations

The changed paths keep the base ECO's 14 ps of hold. Their hold repair adds
delay cells where a changed path would read under that at either corner.

3. Result
=========

The following table compares revision_3 with revision_2. The figures are
those of the stage and the final stage of each run.

=================================== ===================== =====================
Figure                              revision_2            revision_3
=================================== ===================== =====================
base                                route_6               route_7
patch cells                         127 (12 removed)      126 (1 removed)
added, resized (limit 300)          158, 62 (220)         222, 16 (238)
moved (limit 800)                   85                    58
nets routed again                   522                   568
setup slack, slow corner            +13.6 ps (read        +7.0 ps
                                    before extraction)
hold slack, fast corner             +13.2 ps              +13.7 ps
router violations                   0                     0
=================================== ===================== =====================

The sign-off run of both layouts is recorded in run release_3.
