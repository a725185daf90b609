.. ============================================================================
.. metal_4.rst : the page-0 guard on revision_7
.. ============================================================================

=======================================
metal_4: the page-0 guard on revision_7
=======================================

1. Run
======

The page-0 guard of revision 1.3 was found again on revision_7's routed
netlist (``make metal-patch``) and made in metal and vias alone from spare
cells of route_12. The finder reports the following.

.. code-block:: text

   metal patch: 29 spare cells in 9 clusters (52, 53, 58, 59, 60, 64, 65, 70, 71), 28 head literals, 5 pool loads of post valid, 1 loads of the pool drop
   metal patch: drop_flop      spare_64_flop_1    cluster 64 at ( 337.18,  38.88),  15.2 um from its pins
   metal patch: drop_merge     spare_60_or4_0     cluster 60 at ( 263.52,  38.88),   4.9 um from its pins

The drop flop stands 74 um from the counter's merge gate, under the finder's
span of 110 um, so the drop wire takes no spare buffer. The metal stage
reports the following.

.. code-block:: text

   metal: 29 spare cells of 29 patch cells, 6 base pins moved, 72 nets routed again
   metal: 0 violations left by the router
   final: slow          7.9       0.00       20.6       0.00
   final: fast        144.8       0.00        3.2       0.00

No cell is added, removed, resized or moved. The worst setup on the guard's
own nets in the stage is +57.3 ps, on a head literal's gate and the first
zero flag's load gate (``build/metal/flow/reports/metal_paths.txt``). The whole
layout's worst path is the late change's (run record revision_7).

2. Sign-off
===========

The sign-off of revision 1.3 is given in run record route_12, section 4: SIGNOFF PASS
(29 checks) in the one ``make signoff`` of commit d695e60.
