.. ============================================================================
.. metal_3.rst : the page-0 guard on revision_6
.. ============================================================================

============================================
metal_3: the page-0 guard on revision_6
============================================

1. Run
======

The page-0 guard of revision 1.3 was found again on revision_6's routed
netlist (``make metal-patch``) and made in metal and vias alone from spare
cells of route_11. This record gives the first form, which failed sign-off
(section 2), and the kept form with the drop wire buffered (section 3). Synthesis now puts an inverter of the host link's own
(``u_host_link._2543_``) straight after the post valid register, which the
patch finder did not follow, so it found no pool load of post valid. It now
follows plain inverters and buffers whatever their name. The finder reports
the following.

.. code-block:: text

   metal patch: 28 spare cells in 8 clusters (0, 53, 58, 59, 64, 65, 70, 71), 28 head literals, 6 pool loads of post valid, 1 loads of the pool drop
   metal patch: pool_gate      spare_70_aoi22_0   cluster 70 at ( 335.83,  54.00),  13.1 um from its pins
   metal patch: drop_merge     spare_00_or4_1     cluster  0 at (   9.61,  11.61),   4.1 um from its pins

The metal stage reports the following.

.. code-block:: text

   metal: 28 spare cells of 28 patch cells, 7 base pins moved, 70 nets routed again
   metal: 0 violations left by the router
   final: slow         16.7       0.00       28.9       0.00
   final: fast        159.7       0.00        8.1       0.00

No cell is added, removed, resized or moved. The worst setup on the guard's
own nets in the stage is +33.2 ps, on the pool gate's output and on the scan
link of a zero flop (``build/metal/flow/reports/metal_paths.txt``). The
whole layout's worst path is the late change's (run record revision_6).

2. Sign-off
===========

The metal-changed layout was signed off in ``make signoff`` with
``--record`` at commit 7d27e9c, and failed the electrical check.

.. code-block:: text

   FAIL  electrical   1 of 13 items passed, 815 s
           fail slew/func/SS: 3 pins over; worst spare_00_or4_1/B 0.7358 ns (at most 0.32), u_page_pools.u_pool[3].u_page_pool.prefetch[2][11]$_DFFE_PP_/SI 0.6604 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst spare_70_flop_1/QN 50.78 fF (at most 46.08)
   SIGNOFF FAIL kangra_hds_metal (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed: setup +16.7 ps, hold +8.1 ps, 149.92 mW, 0 cells
added, removed, resized or moved, and the metal checks (scan shift, reset
states, SLVT share, clock-path slew, spares with 29 in the used list). The
counter's merge gate stands beside the pool drop's gate at the ingress (the
spare OR4 of cluster 0), and the drop flop beside the pools (cluster 70),
so the flop's output ran 370 um across the block, with the next scan
flop's input on the same net. The stage does not time slew or capacitance
on the rerouted nets.

3. Drop wire buffered
=====================

The finder now spaces spare BUFx4f cells along the way from the drop flop to
the merge gate, so that no segment is longer than 110 um between the cells
(``flow/metal_patch.py``, commit f4b8272). On route_11 it takes the buffers
of clusters 60, 41 and 40.

.. code-block:: text

   metal patch: 31 spare cells in 11 clusters (0, 40, 41, 53, 58, 59, 60, 64, 65, 70, 71), 28 head literals, 6 pool loads of post valid, 1 loads of the pool drop
   metal patch: drop_buffer_1  spare_60_buf_0     cluster 60 at ( 263.36,  39.15),   9.0 um from its pins
   metal patch: drop_buffer_2  spare_41_buf_0     cluster 41 at ( 123.66,  28.62),  49.9 um from its pins
   metal patch: drop_buffer_3  spare_40_buf_0     cluster 40 at ( 109.62,  28.62),  19.2 um from its pins
   metal: 31 spare cells of 31 patch cells, 7 base pins moved, 76 nets routed again
   final: slow         16.8       0.00       28.9       0.00
   final: fast        159.7       0.00        8.1       0.00

The guard's own nets keep at least +38.2 ps in the stage. The metal checks
pass, with 32 cells in the used list (31 spares and the tie cell of cluster
0). The metal-changed layout was signed off on its own at commit 5c876cd,
whose base and revised layouts are those of commit 7d27e9c, with
``--record``.

.. code-block:: text

   figures: bench_line_rate_pct=99.951 bench_cycles=23026 bench_header_latency_cycles=11 synth_cells=1.1617e+05 die_area_um2=77272 core_area_um2=74743 cell_area_um2=18538 wire_length_um=1.3245e+06 power_mw=149.92 period_ns=0.709 setup_slack_ns=0.01595 hold_slack_ns=0.00809 timed_endpoints=1.198e+05 exceptions=10 excepted_endpoints=3520 max_delays_ns=10.709
   SIGNOFF PASS kangra_hds_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The electrical check passes. Setup reads +16.0 ps at sign-off against +16.8 ps in
the stage, on the late change's path.
