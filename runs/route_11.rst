.. ============================================================================
.. route_11.rst : base with the drain schedule and the full notch
.. ============================================================================

===============================================================
route_11: base with the staging drain schedule and a full notch
===============================================================

1. Changes against route_10
===========================

Route_11 is route_10's flow on a new netlist and a lower notch corner. Three
faults of route_10 are mended in it.

- Line rate. The staging drain issued one line per cycle, the rate at which
  lines arrive, and an ingress write won a bank that both wanted. An idle
  ingress cycle bought the drain nothing, because the read issued in it
  flipped the two streams' bank phase and the read lost the next cycle to a
  write. Over a long mix of sizes the drain fell hundreds of lines behind,
  and minimum frames behind the mix filled the 32-entry frame list while
  only about 174 lines were in use. The new bench run mix_minimum gave
  99.363% on seed 15 (and 99.382, 99.364 and 99.432 on seeds 21 to 23),
  with ``mac_rx_tready`` low for 118 to 145 cycles about 30 frames into the
  minimum frames. The read now keeps its bank and the arriving line waits
  in a held-line register (commit 7ae06e8).
- Staging check. The drain's range check formed a 9-bit distance to the end
  of the newest frame with status, which reads 0 when the ring holds exactly
  512 lines. The new runs slow_w (seed 34, 3 of 15 seeds failed) and
  full_ring (seed 18, every round) failed on it, at 5,345 ns and 846 ns. The
  check now tests that the read line lies between the free and the write
  pointers.
- Notch. The floorplan drew the notch's corner at y 110.16 um, a notch of
  86.40 um (44.0% of *H*), and the floorplan check accepted a corner one
  grid step off in either direction. The corner is now at (254.88, 108.00),
  a notch of 138.24 x 88.56 um, and the check holds each side to at least
  its share (commit ca72fa7).

The mix_minimum, slow_w and full_ring runs were committed ahead of the RTL
change (commit 8df6548). The credit test's balance count after its core
reset stopped on seeds 22, 23 and 26 of the RTL before the change, and on
seed 7 (its seed) after it: a frame that the MAC offered across the reset
took a credit for its completion after the count, and the last
configuration response of that group then had no credit. The test now lets
the traffic settle after that reset before it counts.

The synthesized netlist has 14,407 um2 of cells against route_10's 14,141
um2, 63.2% of the L with the macros. The routing and final stages report
the following.

.. code-block:: text

   floorplan: small macros x 254.88 to 388.41, y 62.64 to 105.84, channels 6.56 um
   congestion: channel overflow 2 tracks in 1 of 21 macro channels (0 listed ones missing), over macros 0, elsewhere 10
   eco: 4254 cells changed (4220 added, 34 resized, 0 removed), 0 moved, 14540 nets routed again
   final: slow         29.6       0.00       29.1       0.00
   final: fast        164.9       0.00        8.1       0.00

``runs/route_11.png`` is the routed layout.

2. Against route_10
===================

Table 1 compares the flow's figures of the two bases.

.. table:: Table 1. Route_11 against route_10, flow figures

   ==========================================  ===============  ===============
   Figure                                      route_10         route_11
   ==========================================  ===============  ===============
   setup, SS, final stage                      +19.0 ps         +29.6 ps
   hold, FF, final stage                       +11.7 ps         +8.1 ps
   overflow, channels / macros / rest          1 / 1 / 4        2 / 0 / 10
   channel with overflow                       staging slice 1  header store
                                                                pair 0
   hold cells added by the routed ECO          2,929            4,220
   placed area with macros                     45,100 um2       45,545 um2
   region density, column                      59.5%            61.8%
   region density, below the notch             58.4%            60.3%
   fifth small pin channel                     66.2%            65.8%
   spare clusters, cells                       80, 1,440        78, 1,404
   line_rate_pct, workload                     99.948           99.951
   line_rate_pct, mix_minimum                  99.363           100.000
   ==========================================  ===============  ===============

The spare grid places 78 clusters (1,404 cells) against route_10's 80
(1,440): the egress output strip below the notch, 2.16 um lower, takes three
rows of clusters instead of four, and the clusters below the notch stand
1.4 to 2.2 um lower. The spare check passes on every cluster in place.

The held-line register adds 512 flops and a 2:1 select on each of the
512 write-word flops in the staging pin channels. The region below the
notch lost a 2.16 um strip with the lower corner, and it and the column now
stand over 60% at placement. The overflow moved from the south row to the
north row's first pin channel (x 31.5 to 43.7 um), two tracks in one gcell
column. Neither was reworked in this run.

3. Hold cells
=============

Table 2 counts the hold cells of the final layout by the stage that added
them and the class that they lead to (``flow/hold_cells.tcl`` on each
stage's database and ``flow/cell_budget.py``), against route_10's totals.

.. table:: Table 2. Hold cells by stage and class

   ===========  ==========  =======  ==========  ========  ========
   Class        Clock tree  Routing  Routed ECO  route_11  route_10
   ===========  ==========  =======  ==========  ========  ========
   sram         1,223       1,366    48          2,637     2,114
   scan         587         2        896         1,485     1,396
   reg          1,988       4        2,675       4,667     3,325
   port         2           0        464         466       0
   other        253         259      137         649       378
   all          4,053       1,631    4,220       9,904     7,213
   area (um2)   317.8       98.5     246.4       662.6     489.5
   ===========  ==========  =======  ==========  ========  ========

The 1,485 scan-link hold cells stay under the goal of 4,640. The routed ECO
adds 464 hold cells on port paths, where route_10's added none, and the
hold repair also resized port input buffers to hold buffers, three of which
feed the late change on the credit inputs (run record revision_6). The cause
of the port paths' new hold misses was not traced. Standard cells take 18,511.4 um2 by sign-off's definition
(``flow/cell_budget.py``), 489 um2 under the goal of 19,000 um2.

4. Trial of a larger credit margin
==================================

The late change first missed setup on this base (run record revision_6).
One trial raised the base's setup margin on the credit flags
(``flow/change_margin.tcl``, credit_hold) from 31 ps to 60 ps. That base
left no overflow in the macro channels (1 track over the macros, 14
elsewhere), read +28.1 ps and +11.1 ps, and placed 45,679 um2. The late
change on it read -27.4 ps, because the margin did not shorten the base's
path up to the gate that the patch takes over. The margin was set back to
31 ps, and route_11 is that base.

5. Sign-off
===========

The base was signed off in ``make signoff`` with ``--record`` at commit
7d27e9c, which also ran the project's own checks on it.

.. code-block:: text

   figures: bench_line_rate_pct=99.951 bench_cycles=23026 bench_header_latency_cycles=11 synth_cells=91948 die_area_um2=77272 core_area_um2=74743 cell_area_um2=18511 wire_length_um=1.3174e+06 power_mw=149.82 period_ns=0.709 setup_slack_ns=0.032862 hold_slack_ns=0.00809 timed_endpoints=1.1974e+05 exceptions=10 excepted_endpoints=3492 max_delays_ns=10.709
   SIGNOFF PASS kangra_hds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL channels            2 tracks of overflow in 1 of 21 macro channels
   scan shift: all 32 chains passed, 2723 shifts
   reset states: all 13 control outputs known after reset
   ok   func  slow    core_clk  2623 cells  27190 sinks  latency  307.3 to  358.9 ps  skew  51.5 ps  slew  54.4 ps (limit 60) clkbuf_leaf_418_core_clk/A

Table 3 compares the sign-off figures with route_10's.

.. table:: Table 3. Sign-off of route_11 against route_10

   ==========================================  ===============  ===============
   Figure                                      route_10         route_11
   ==========================================  ===============  ===============
   setup, func, SS                             +17.7 ps         +32.9 ps
   hold, FF                                    +11.7 ps         +8.1 ps
   power on the workload                       146.93 mW        149.82 mW
   SRAM views                                  31.37 mW         32.69 mW
   standard-cell area                          18,066 um2       18,511 um2
   static IR drop                              7.2 mV           5.8 mV
   port registers from their mean arrival      19.7 ps          25.7 ps
   clock-path slew at SS (own check)           53.2 ps          54.4 ps
   line coverage, branch coverage              99.7%, 99.4%     99.6%, 99.3%
   mutants caught, control mutants             93.3%, 100%      93.3%, 100%
   ==========================================  ===============  ===============

The staging macros draw 19.34 mW of the SRAM views' 32.69 mW. Power rose by
2.9 mW: 1.3 mW in the SRAM views, 0.6 mW in the synthesized registers (the
held-line register among them), 0.6 mW in synthesized logic, 0.25 mW in hold
cells and 0.1 mW in repair buffers (``flow/cell_budget.py`` with the
sign-off run).

6. Not checked or not met
=========================

- Two tracks of overflow in one macro channel at the routing stage's global
  route, listed in ``signoff/pending`` (channels).
- The column (61.8%) and the region below the notch (60.3%) stand over the
  60% density of the plan at placement.
- The other stages that run at the arrival rate were checked by a bench
  probe outside the repository, not by a committed test (README, status).
