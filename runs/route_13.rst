.. ============================================================================
.. route_13.rst : base with the four-place message buffer
.. ============================================================================

====================================================
route_13: base with the four-place message buffer
====================================================

1. Changes against route_12
===========================

Route_13 is route_12's flow on a new netlist, with the first north pin
channel held lower at placement. One fault of route_12 is mended in it.

- Line rate. A completion leaves only when its frame's write responses are
  in, 256 cycles after its last W beat. When configuration packets follow
  minimum frames, the completions of the frames and the responses of the
  packets therefore each come at one per two cycles for about 256 cycles,
  and the egress must grant a message in every cycle. The output buffer had
  three places, each counted by the scheduler from the cycle after its
  grant until the output's take is reported back, so messages were granted
  at most three times in four cycles, and completions and responses took
  turns for those grants. The responses got about three grants in eight
  cycles, the ingress response queue filled and ``mac_rx_tready`` fell.
  The new bench runs config_burst (seed 21, a write of the whole queue
  table after 600 minimum frames, four times) and config_runs (seed 22,
  runs of minimum frames and of configuration packets in turn) read 96.107%
  and 87.535% (commit 10d5a7a). The buffer now has four places and a
  response is granted ahead of a completion (commit 66b0eb6). Both runs
  read 100.000% on their own seeds and on seeds 23 to 28, and config_mix
  reads 100.000% at both shares on seeds 19 to 26 (route_12: 99.950% at
  70% on seeds 22 and 24). A copy of the two runs with header-only minimum
  frames, whose completions do not wait for a write, read 100.000% on the
  new RTL. That copy is a probe outside the repository, not a committed
  test.
- Macro channels. Route_12's floorplan on the new netlist left 1 track of
  overflow in the middle of the first north pin channel (y 139 um), where
  577 cells of the staging frame table's logic stood, and its wires down to
  the south row used every vertical track of a gcell. Below its top end,
  that channel is now held to 50% (commit bd5ad33).

Synthesis reports 92,369 cells and 14,497 um2 of standard cells against
route_12's 92,298 and 14,440 um2, with 121 more flops, most of them the
buffer's fourth place. The gate-level patch of the late change and the
finder of the page-0 guard needed changes for the new netlist (runs
revision_8 and metal_5). The routing, ECO and final stages report the
following.

.. code-block:: text

   congestion: channel overflow 0 tracks in 0 of 21 macro channels (0 listed ones missing), over macros 2, elsewhere 20
   eco: 0 clock pins over 57.0 ps
   eco: 3862 cells changed (3822 added, 40 resized, 0 removed), 0 moved, 14622 nets routed again
   eco: 0 clock pins over 57.0 ps after the repair
   final: slow         28.8       0.00       30.0       0.00
   final: fast        159.8       0.00       11.1       0.00

The routed ECO stage's clock-slew step found no clock pin within 3 ps of
the limit, so it changed nothing on this base. ``runs/route_13.png`` is the
routed layout.

2. Floorplans on the new netlist
================================

Table 1 lists the floorplans tried on the new netlist, each through the
routing stage's global route (overflow in tracks: macro channels / over the
macros / elsewhere) with the region densities at placement. The runs used
7 or 8 threads.

.. table:: Table 1. Floorplans tried on the new netlist

   ===  ================================================  ===============  =========  ===========
   Try  Change against route_12's floorplan               Overflow         Column     Below notch
   ===  ================================================  ===============  =========  ===========
   0    none                                              1 / 3 / 4        63.1%      61.7%
   1    first north pin channel below its top end at 45%  not placed       -          -
   2    first north pin channel below its top end at 50%  0 / 2 / 20       63.5%      62.1%
   ===  ================================================  ===============  =========  ===========

In try 1 the open logic found no rows (GPL-0301, 100.3% in the top-level
region). Try 2 is route_13. It meets the project's limit of 8 tracks over
the macros, but leaves 20 tracks elsewhere against the limit of 7. Of
those, 16 lie in the gcell columns of the M5 straps at x 304.8 um and x
307.5 to 307.8 um below the notch, between y 38 and 53 um. The straps' via
stacks down to the rails take M2 and M4 tracks there, where the tracker's
wires to the egress cross. The rest lie at the drain bay's top corners and
in the column's foot. The router leaves no violation. The column (63.5%)
and the region below the notch (62.1%) stand over the plan's 60%, since
the cells that the north pin channels give up stand there. Both misses are
listed in ``signoff/pending``.

3. Against route_12
===================

Table 2 compares the flow's figures of the two bases. The hold cells are
counted on each stage's database by ``flow/hold_cells.tcl`` and
``flow/cell_budget.py``.

.. table:: Table 2. Route_13 against route_12, flow figures

   ==========================================  ===============  ===============
   Figure                                      route_12         route_13
   ==========================================  ===============  ===============
   setup, SS, final stage                      +25.4 ps         +28.8 ps
   hold, FF, final stage                       +11.5 ps         +11.1 ps
   overflow, channels / macros / rest          0 / 18 / 34      0 / 2 / 20
   hold cells, all stages                      10,004           10,472
   hold cells on scan links                    1,197            1,284
   hold cells on port paths                    186              2
   hold cells added by the routed ECO          3,722            3,822
   region density, column                      62.6%            63.5%
   region density, below the notch             61.5%            62.1%
   line_rate_pct, config_burst                 96.107           100.000
   line_rate_pct, config_runs                  87.535           100.000
   line_rate_pct, config_mix at 50%, 70%       100.000,         100.000,
                                               100.000          100.000
   ==========================================  ===============  ===============

4. Sign-off
===========

The three configurations were signed off in one ``make signoff`` with
``--record`` at commit 2009a9f, which also ran the project's own checks on
each layout. The base's lines read as follows.

.. code-block:: text

   figures: bench_line_rate_pct=99.951 bench_cycles=23026 bench_header_latency_cycles=11 synth_cells=92343 die_area_um2=77272 core_area_um2=74743 cell_area_um2=18718 wire_length_um=1.3176e+06 power_mw=149.87 period_ns=0.709 setup_slack_ns=0.028982 hold_slack_ns=0.011066 timed_endpoints=1.2063e+05 exceptions=10 excepted_endpoints=3500 max_delays_ns=10.709
   SIGNOFF PASS kangra_hds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ok   channels            no overflow in 21 macro channels
   scan shift: all 32 chains passed, 2744 shifts
   ok   func  slow    core_clk  2431 cells  27418 sinks  latency  324.1 to  371.0 ps  skew  47.0 ps  slew  54.0 ps (limit 60) u_tracker.g_entry\[140\].u_entry.u_field_gate.u_cell/CLK
        func  slow    core_clk 26 SRAM clock pins, latency  334.8 to  366.5 ps
   own-checks: every check passed
   spares: pass

The revised logic's run and its own checks read as follows.

.. code-block:: text

   figures: bench_line_rate_pct=99.951 bench_cycles=23026 bench_header_latency_cycles=11 synth_cells=1.1751e+05 die_area_um2=77272 core_area_um2=74743 cell_area_um2=18742 wire_length_um=1.3234e+06 power_mw=149.96 period_ns=0.709 setup_slack_ns=0.025894 hold_slack_ns=0.010291 timed_endpoints=1.2068e+05 exceptions=10 excepted_endpoints=3520 max_delays_ns=10.709 eco_instances=157
   SIGNOFF PASS kangra_hds_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   check_frozen: all passed
   scan shift: all 32 chains passed, 2744 shifts
   ok   func  slow    core_clk  2431 cells  27431 sinks  latency  324.1 to  371.1 ps  skew  46.9 ps  slew  54.0 ps (limit 60) u_tracker.g_entry\[140\].u_entry.u_field_gate.u_cell/CLK
   spares: pass

Revision 1.3's run and its checks read as follows.

.. code-block:: text

   figures: bench_line_rate_pct=99.951 bench_cycles=23026 bench_header_latency_cycles=11 synth_cells=1.1754e+05 die_area_um2=77272 core_area_um2=74743 cell_area_um2=18742 wire_length_um=1.3245e+06 power_mw=149.97 period_ns=0.709 setup_slack_ns=0.025639 hold_slack_ns=0.010291 timed_endpoints=1.2068e+05 exceptions=10 excepted_endpoints=3528 max_delays_ns=10.709
   SIGNOFF PASS kangra_hds_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   metal-checks: every check passed
   make signoff: every check passed

The revised logic reads +25.9 ps of setup and +10.3 ps of hold at
sign-off, 149.96 mW and 18,742 um2, and revision 1.3 +25.6 ps and +10.3 ps,
149.97 mW and 18,742 um2. Both keep the base's 7.0 mV of static drop, and
their port registers lie within 19.6 ps and 19.6 ps of their mean
arrival.

Table 3 compares the base's sign-off figures with route_12's.

.. table:: Table 3. Sign-off of route_13 against route_12

   ==========================================  ===============  ===============
   Figure                                      route_12         route_13
   ==========================================  ===============  ===============
   setup, func, SS                             +26.1 ps         +29.0 ps
   hold, FF                                    +11.5 ps         +11.1 ps
   power on the workload                       150.81 mW        149.87 mW
   standard-cell area                          18,638 um2       18,718 um2
   static IR drop                              6.9 mV           7.0 mV
   port registers from their mean arrival      20.3 ps          19.7 ps
   clock-path slew at SS (own check)           55.7 ps          54.0 ps
   line coverage, branch coverage              99.6%, 99.3%     99.6%, 99.3%
   mutants caught, control mutants             93.3%, 100%      93.3%, 100%
   ==========================================  ===============  ===============

``make bench`` passes its 20 runs, ``make bench-revised`` 22 and ``make
bench-metal`` 23, and ``make bench-gates`` (workload, headers and pool),
``make bench-gates-case`` and ``make bench-metal-case`` pass on this RTL.
``make views`` wrote the views of the three layouts, each corner's timing
view in a session of its own, and the notch check passes on each abstract.

5. Not checked or not met
=========================

- 20 tracks of overflow outside the macros and their channels at the
  routing stage's global route, against 7 (``signoff/pending``).
- The column (63.5%) and the region below the notch (62.1%) stand over the
  60% density of the plan at placement (``signoff/pending``).
- Only the first north pin channel's density was tried in two steps (45%
  and 50%). The overflow beside the M5 straps was not worked on, since a
  change of the grid would need the whole base again.
