.. ============================================================================
.. revision_6.rst : the late change on route_11
.. ============================================================================

=========================================
revision_6: the late change on route_11
=========================================

1. Run
======

The late change was regenerated on route_11's routed netlist (``make
revision-patch``) and applied to its final database. Synthesis built the
patch in 127 cells, 13 of them flops, with the credit hold at one credit
flag's gate and at seven data pins. The stage's summary reads as follows.

.. code-block:: text

   revision: patch added 127, removed 0, rewired 38 pins, 0 gates took an input
   revision: 11 new flops moved to other leaves of the same gates, at most 1 a leaf
   revision: eco_cell_119 drives 8 loads over 16.6 um, buffered at (273.0, 80.6)
   revision: 3 buffers after new gates whose loads lie apart
   revision: 3 hold buffers of the base driving patch inputs take a plain buffer
   revision: 14 buffers on the new long nets
   revision: 6 registers launching changed paths near the margin take their strongest master
   revision: revised  slow         16.7       0.00       28.9       0.00
   revision: revised  fast        159.7       0.00        8.1       0.00
   revision: 178 added, 22 resized, 0 removed, 18 moved, 402 nets routed again, 0 router violations

The register step takes the base registers that launch a changed path
within 41 ps of the stage's 11 ps margin at placement. The two other buffers
follow the new refund group flops, which drive seven loads each beside the
output stage.

2. Tries
========

With revision_5's stage the late change read -10.8 ps on route_11. The
worst path ran from ``ntf_credit[4]`` through its port buffer to the kill
merge and ``refund_pending``. The base's routed hold repair had made that
port buffer a hold buffer (HB1xp67), and the patch's second load, 40 um
away, took it to 104 ps. Table 1 lists the tries. Setup is that of the
whole revised layout at the routed stage, SS.

.. table:: Table 1. Tries of the late change on route_11

   ===  ========================================================  ========  ========
   Try  Stage                                                     Setup     Kept
   ===  ========================================================  ========  ========
   1    revision_5's                                              -10.8 ps  no
   2    1, with base hold buffers that feed the patch made        -0.8 ps   yes
        BUFx3
   3    2, with gate cloning and cell moves in the path rounds    -0.8 ps   no
   4    2, with a buffer after the credit hold term               -2.1 ps   yes
   5    4, with the new cells placed again around that buffer     -38.8 ps  no
   6    2, on a base with 60 ps margin on the credit flags        -27.4 ps  no
        (run record route_11, section 3)
   7    2, with the launching registers of failing paths at       -1.0 ps   no
        full drive (1 register)
   8    4, with the launching registers of changed paths within   +3.6 ps   yes
        41 ps of the margin at full drive (4 registers)
   9    8, with a setup margin of 20 ps                           +3.6 ps   no
   10   8, with the buffer half way from the gate to its loads    +6.7 ps   no
   11   8, with the buffer beside the gate                        +16.7 ps  yes
   ===  ========================================================  ========  ========

After try 2 the worst path ran from the core reset synchronizer through the
reset tree and the egress's grant logic to the credit hold term
(``eco_cell_119``, an OAI21x1 at its strongest master driving the eight
groups' credit-flag gates, 12 fF) and ``credit_ok[3]``. The credit flags'
clocks arrive 44 ps apart (``credit_ok[2]`` at 335 ps, ``credit_ok[3]`` at
292 ps at SS), which the stage cannot change. In try 8 the worst path runs
from ``message_read`` through the grant logic, the patch's OR4 and the
credit hold term to ``credit_ok[3]``. The buffer at the centre of the loads
had left the credit hold gate a wire of 5.8 fF to it (33 ps, with 87 ps of
slew). With the buffer beside the gate (try 11) the gate drives almost no
wire and the buffer drives the eight loads.

3. Sign-off
===========

The revised layout was signed off in ``make signoff`` with ``--record`` at
commit 7d27e9c.

.. code-block:: text

   figures: bench_line_rate_pct=99.951 bench_cycles=23026 bench_header_latency_cycles=11 synth_cells=1.1612e+05 die_area_um2=77272 core_area_um2=74743 cell_area_um2=18538 wire_length_um=1.3231e+06 power_mw=149.91 period_ns=0.709 setup_slack_ns=0.017481 hold_slack_ns=0.00809 timed_endpoints=1.198e+05 exceptions=10 excepted_endpoints=3512 max_delays_ns=10.709 eco_instances=200
   SIGNOFF PASS kangra_hds_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off counts 178 added, 22 resized, 0 removed and 18 moved cells, as the
stage does, against the limits of 300 and 800. Table 2 compares the figures
with revision_5's.

.. table:: Table 2. Sign-off of revision_6 against revision_5

   ==========================================  ===============  ===============
   Figure                                      revision_5       revision_6
   ==========================================  ===============  ===============
   setup, func, SS                             +19.6 ps         +17.5 ps
   hold, FF                                    +11.7 ps         +8.1 ps
   added and resized, moved                    147, 9           200, 18
   power on the workload                       147.02 mW        149.91 mW
   standard-cell area                          18,089 um2       18,538 um2
   port registers from their mean arrival      19.8 ps          25.8 ps
   ==========================================  ===============  ===============
