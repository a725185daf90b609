.. ============================================================================
.. route_12.rst : base with the configuration responses at one per cycle
.. ============================================================================

================================================================
route_12: base with the configuration responses at one per cycle
================================================================

1. Changes against route_11
===========================

Route_12 is route_11's flow on a new netlist, with the top ends of the north
pin channels held lower at placement and a clock-slew step in the routed
ECO stage. One fault of route_11 is mended in it, one of its layout, and
one that its first build showed.

- Line rate. A configuration response moved from the ingress response
  queue to the ingress head register, and from there to the egress
  configuration register, at most once every two cycles, which is the
  densest packet rate. The head register refilled only while empty, and the
  egress register's ready flop rose only in the cycle after it emptied. A
  cycle in which the egress held a response back (behind a completion, for
  a notification or for room in the output buffer) was never made up, the
  response queue's room of two ran out and ``mac_rx_tready`` fell. The new
  bench run config_mix (seed 20) read 99.453% with configuration packets at
  half of the packets and 98.914% at 70% (seeds 19 to 26: 99.404 to 99.800
  and 98.525 to 99.306). The head register now refills in the cycle in
  which the egress takes it, and the egress holds two responses behind a
  registered ready, as it holds tracker messages (commit 08a0ee3). The run
  was committed ahead of the change (commit 955d5dd).
- Macro channels. Route_11's global route left 2 tracks of overflow in the
  north row's first pin channel. Route_11's flow on the new netlist left
  1 track there, at the east macro's pin edge in the channel's top 6 um,
  where the header-store macros have their address and control pins. The
  nets in that gcell ran from cells at the channel's top end to the next
  north channel, across a gcell that the macro half covers (capacity 7). The
  top 14 um of each north pin channel is now held to 30% (commit ec1272d).
- Clock-path slew. In the first ``make signoff`` of route_12 (commit
  328bd62) the base passed sign-off (SIGNOFF PASS 28), but the project's
  clock-path slew check read 62.0 ps at SS against the limit of 60 ps, at
  the input of ``clkbuf_leaf_65_core_clk``. A BUFx24 drove that leaf net
  over 90 by 48 um, and the far buffer stood 72 um from it (61.3 ps on the
  routed database before the ECO stage). The ECO stage now gives such a
  pin a BUFx12f of its own halfway along, ahead of its repairs, or a
  stronger master to a weaker driver (commit 9e9c399). Moving the far
  buffer to the middle of its loads instead read 63.1 ps. With the buffer
  the tree's worst clock-path slew is 55.7 ps, and the latest core_clk
  arrival at SS rose from 364.1 to 378.5 ps. The run was stopped during
  the revised layout's sign-off, and the late change and the page-0 guard
  were made again on the mended base.

The synthesized netlist has 14,440 um2 of cells against route_11's 14,407
um2. The routing and final stages report the following.

.. code-block:: text

   congestion: channel overflow 0 tracks in 0 of 21 macro channels (0 listed ones missing), over macros 18, elsewhere 34
   eco: clkbuf_leaf_65_core_clk at 61.3 ps, clkbuf_slew29729 buffered at (62.61, 168.88)
   eco: 3784 cells changed (3723 added, 61 resized, 0 removed), 0 moved, 14328 nets routed again
   eco: 0 clock pins over 57.0 ps after the repair
   final: slow         25.4       0.00       30.2       0.00
   final: fast        158.5       0.00       11.5       0.00

``runs/route_12.png`` is the routed layout.

2. Attempts at the channel overflow
===================================

Table 1 lists the floorplans tried on the new netlist, each through the
routing stage's global route (overflow in tracks: macro channels / over the
macros / elsewhere) with the region densities at placement. Every run used
5 threads.

.. table:: Table 1. Floorplans tried on the new netlist

   ===  ================================================  ===============  =========  ===========  =========
   Try  Change against route_11's floorplan               Overflow         Column     Below notch  WNS at
                                                                                                   placement
   ===  ================================================  ===============  =========  ===========  =========
   0    none                                              1 / 5 / 2        61.9%      60.7%        0 ps
   1    each slice's write and held-line registers        396 / 344 / 258  60.7%      59.3%        -8.9 ps
        fenced beside its read stripes in its south
        pin channel
   2    top 14 um of each north pin channel at 30%        0 / 18 / 34      62.6%      61.5%        0 ps
   3    top 8 um of each north pin channel at 40%         2 / 29 / 287     63.6%      62.0%        0 ps
   4    try 2 in the first north pin channel alone        1 / 16 / 309     62.1%      60.8%        -36.4 ps
   5    a 2.16 um strip free of cells above the north     11 / 14 / 84     63.9%      61.9%        -82.0 ps
        row, the channel between the rows 17.52 um
   6    try 2, with the column and the region below the   not placed       -          -            -
        notch held to 58%
   7    try 2, with the channel between the rows at 50%   4 / 4 / 33       62.2%      60.7%        0 ps
   ===  ================================================  ===============  =========  ===========  =========

Try 1 moved the staging registers out of the north pin channels, where
they had been pushed by the south channels' limit of 30%, but the write
data of slices 0 and 1 then crossed the lower half of their channels to
reach the registers, and the south channels overflowed by 180 and 188
tracks. Try 5 took the strip from the channel between the rows, which
overflowed by 7 tracks where the ingress beat turns into it. In try 6 the
open logic was 171 um2 short of rows (GPL-0301). Tries 3, 4 and 7 left the
macro channels with overflow, and tries 3 and 4 overflowed by about 300
tracks in the west strip, whose fenced ingress and parser stood at 59.4%
to 60.6%.

Try 2 is route_12. The cells that the north channels' top ends gave up
(about 160 um2) went to the column and below the notch, and the overflow
outside the macro channels stands there: 14 tracks over the last staging
macro beside the column's foot and about 30 in the column's foot and below
the notch, where the tracker stands. Both regions stand over the plan's 60%, and both figures are over
the project's limits of 8 and 7 tracks. The router leaves no violation.
The three figures are listed in ``signoff/pending``.

3. Against route_11
===================

Table 2 compares the flow's figures of the two bases. The hold cells are
counted on each stage's database by ``flow/hold_cells.tcl`` and
``flow/cell_budget.py``.

.. table:: Table 2. Route_12 against route_11, flow figures

   ==========================================  ===============  ===============
   Figure                                      route_11         route_12
   ==========================================  ===============  ===============
   setup, SS, final stage                      +29.6 ps         +25.4 ps
   hold, FF, final stage                       +8.1 ps          +11.5 ps
   overflow, channels / macros / rest          2 / 0 / 10       0 / 18 / 34
   hold cells, all stages                      9,904            10,004
   hold cells on scan links                    1,485            1,197
   hold cells on port paths                    466              186
   hold cells added by the routed ECO          4,220            3,722
   standard-cell area (sign-off definition)    18,511 um2       18,638 um2
   clock-path slew at SS (own check)           54.4 ps          55.7 ps
   placed area with macros                     45,545 um2       45,672 um2
   region density, column                      61.8%            62.6%
   region density, below the notch             60.3%            61.5%
   spare clusters, cells                       78, 1,404        78, 1,404
   line_rate_pct, workload                     99.951           99.951
   line_rate_pct, mix_minimum                  100.000          100.000
   line_rate_pct, config_mix at 50%, 70%       99.453, 98.914   100.000, 100.000
   ==========================================  ===============  ===============

4. Sign-off
===========

The three configurations were signed off in one ``make signoff`` with
``--record`` at commit d695e60, which also ran the project's own checks on
each layout. The base's lines read as follows.

.. code-block:: text

   figures: bench_line_rate_pct=99.951 bench_cycles=23026 bench_header_latency_cycles=11 synth_cells=92272 die_area_um2=77272 core_area_um2=74743 cell_area_um2=18638 wire_length_um=1.3394e+06 power_mw=150.81 period_ns=0.709 setup_slack_ns=0.026133 hold_slack_ns=0.01153 timed_endpoints=1.2014e+05 exceptions=10 excepted_endpoints=3498 max_delays_ns=10.709
   SIGNOFF PASS kangra_hds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ok   channels            no overflow in 21 macro channels
   scan shift: all 32 chains passed, 2732 shifts
   ok   func  slow    core_clk  2305 cells  27297 sinks  latency  319.9 to  378.5 ps  skew  58.6 ps  slew  55.7 ps (limit 60) clkbuf_6_0_0_core_clk/A
   own-checks: every check passed
   spares: pass

The revised logic's run and its own checks read as follows.

.. code-block:: text

   figures: bench_line_rate_pct=99.951 bench_cycles=23026 bench_header_latency_cycles=11 synth_cells=1.1704e+05 die_area_um2=77272 core_area_um2=74743 cell_area_um2=18663 wire_length_um=1.3455e+06 power_mw=150.89 period_ns=0.709 setup_slack_ns=0.008131 hold_slack_ns=0.003266 timed_endpoints=1.2019e+05 exceptions=10 excepted_endpoints=3518 max_delays_ns=10.709 eco_instances=176
   SIGNOFF PASS kangra_hds_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   check_frozen: all passed
   scan shift: all 32 chains passed, 2732 shifts
   ok   func  slow    core_clk  2305 cells  27310 sinks  latency  319.9 to  378.5 ps  skew  58.6 ps  slew  55.7 ps (limit 60) clkbuf_6_0_0_core_clk/A
   spares: pass

Revision 1.3's run and its checks read as follows.

.. code-block:: text

   figures: bench_line_rate_pct=99.951 bench_cycles=23026 bench_header_latency_cycles=11 synth_cells=1.1707e+05 die_area_um2=77272 core_area_um2=74743 cell_area_um2=18663 wire_length_um=1.3466e+06 power_mw=150.9 period_ns=0.709 setup_slack_ns=0.008142 hold_slack_ns=0.003282 timed_endpoints=1.202e+05 exceptions=10 excepted_endpoints=3526 max_delays_ns=10.709
   SIGNOFF PASS kangra_hds_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   metal-checks: every check passed
   make signoff: every check passed

The revised logic reads +8.1 ps of setup and +3.3 ps of hold at sign-off,
150.89 mW and 18,663 um2, and revision 1.3 +8.1 ps and +3.3 ps, 150.90 mW
and 18,663 um2. Both keep the base's 6.9 mV of static drop and port
registers within 20.2 ps of their mean arrival.


Table 3 compares the base's sign-off figures with route_11's.

.. table:: Table 3. Sign-off of route_12 against route_11

   ==========================================  ===============  ===============
   Figure                                      route_11         route_12
   ==========================================  ===============  ===============
   setup, func, SS                             +32.9 ps         +26.1 ps
   hold, FF                                    +8.1 ps          +11.5 ps
   power on the workload                       149.82 mW        150.81 mW
   standard-cell area                          18,511 um2       18,638 um2
   static IR drop                              5.8 mV           6.9 mV
   port registers from their mean arrival      25.7 ps          20.3 ps
   clock-path slew at SS (own check)           54.4 ps          55.7 ps
   line coverage, branch coverage              99.6%, 99.3%     99.6%, 99.3%
   mutants caught, control mutants             93.3%, 100%      93.3%, 100%
   ==========================================  ===============  ===============

5. Not checked or not met
=========================

- 18 tracks of overflow over the macros and 34 elsewhere at the routing
  stage's global route, against 8 and 7 (``signoff/pending``).
- The column (62.6%) and the region below the notch (61.5%) stand over the
  60% density of the plan at placement (``signoff/pending``).
- Over seeds 19 to 26, config_mix read 99.950% at 70% on seeds 22 and 24:
  one beat held for one cycle behind a burst of completions, within the
  limit of 99.9%.
