.. ============================================================================
.. metal_5.rst : the page-0 guard on revision_8
.. ============================================================================

=======================================
metal_5: the page-0 guard on revision_8
=======================================

1. Run
======

The page-0 guard of revision 1.3 was found again on revision_8's routed
netlist (``make metal-patch``) and made in metal and vias alone from spare
cells of route_13. On this netlist the post register's bits share the
inverse of its load enable, a head bit's cone reaches other flops within
the finder's cut, and the pool drop passes a clock inverter that repair
used as a buffer. The finder now takes either polarity of the shared term,
stops a cone at register outputs and counts that inverter (commit
e07801a). It reports the following.

.. code-block:: text

   metal patch: 28 spare cells in 9 clusters (52, 53, 58, 59, 63, 64, 65, 70, 71), 28 head literals, 5 pool loads of post valid, 1 loads of the pool drop
   metal patch: drop_flop      spare_64_flop_1    cluster 64 at ( 335.83,  38.88),  15.2 um from its pins
   metal patch: drop_merge     spare_63_or4_0     cluster 63 at ( 317.68,  38.88),   1.1 um from its pins

The guard takes one cell fewer than on metal_4, and the tie cell of
cluster 63 alone. The metal stage reports the following.

.. code-block:: text

   metal: 28 spare cells of 28 patch cells, 6 base pins moved, 72 nets routed again
   metal: 0 violations left by the router
   final: slow         24.1       0.00       30.0       0.00
   final: fast        158.7       0.00       10.3       0.00

No cell is added, removed, resized or moved. The worst setup on the guard's
own nets in the stage is +41.4 ps, on the scan link of the first zero flag
and the pools' valid gate (``build/metal/flow/reports/metal_paths.txt``).
The whole layout's worst path is the late change's (run record revision_8).

2. Sign-off
===========

The sign-off of revision 1.3 is given in run record route_13, section 4:
SIGNOFF PASS (29 checks) in the one ``make signoff`` of commit 2009a9f, at
+25.6 ps of setup and +10.3 ps of hold (FF). The spare check lists 29
cells as used, the 28 spares and the tie cell of cluster 63.
