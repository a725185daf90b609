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
load before it sizes any path. On route_7 that takes 15 buffers, after which
the changed paths fail by 37.9 ps instead of 154.9 ps before sizing.

3. Clock leaves
===============

The patch names one clock leaf for the output stage's new flops and one for
the scheduler's. The first build of revision_3 (clean checkout of commit
81d9c85) hung seven flops on the output stage's leaf, a BUFx3 with 13 sinks,
and the project's clock check failed on the revised layout with 66.0 ps of
slew at SS on 42 pins (limit 60 ps). The sign-off command's clock check,
which reads the typical corner, passed at 44.1 ps. The stage now keeps one
new flop on a leaf and moves the others to the nearest leaves that pass the
same gates to the same clock port (11 flops). With two a leaf, one leaf
still read 60.1 ps. With one, the worst clock-path slew of the revised
layout is 54.2 ps at SS.

The stage's summary reads as follows.

.. code-block:: text

   revision: 11 new flops moved to other leaves of the same gates, at most 1 a leaf
   revision: changed paths placed   slow       -169.8       26.3
   revision: changed paths strong   slow       -154.9       34.9
   revision: 15 buffers on the new long nets
   revision: changed paths buffered slow        -37.9       34.9
   revision: changed paths path0    slow          5.9       34.9
   revision: revised  slow          3.3       0.00       39.1       0.00
   revision: revised  fast        150.7       0.00       16.7       0.00
   revision: 208 added, 11 resized, 1 removed, 43 moved, 509 nets routed again, 0 router violations

The changed paths keep the base ECO's 14 ps of hold. Their hold repair adds
delay cells where a changed path would read under that at either corner.

4. Result
=========

The following table compares revision_3 with revision_2. The figures are
those of the stage and the final stage of each run.

=================================== ===================== =====================
Figure                              revision_2            revision_3
=================================== ===================== =====================
base                                route_6               route_7
patch cells                         127 (12 removed)      126 (1 removed)
added, resized (limit 300)          158, 62 (220)         208, 11 (219)
moved (limit 800)                   85                    43
nets routed again                   522                   509
setup slack, slow corner            +13.6 ps (read        +3.3 ps
                                    before extraction)
hold slack, fast corner             +13.2 ps              +16.7 ps
clock-path slew, SS                 52.9 ps               54.2 ps
router violations                   0                     0
=================================== ===================== =====================

The sign-off runs of both layouts are recorded in run release_3.
