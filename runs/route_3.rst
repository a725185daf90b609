.. ============================================================================
.. route_3.rst : frozen RTL, first layout and sign-off run
.. ============================================================================

=============================================
route_3: the frozen RTL at 152 tracker entries
=============================================

1. Setup
========

The RTL is frozen at commit fd120a5 (section 4 of the README). Against
route_2 it holds the credit-masked message search and the age-ordered poison
queue, the host_clk reset synchronizer of ``core_rst_n``, the cut-through
payload drain with its burst plan, and the reset of the write master's idle
controls. TRACKER_ENTRIES is 152, the fewest entries that keep line rate in
the workload run (99.53% at 144, 99.95% at 152). Synthesis gave 89,537 cells
(14,035 um2) and 26,685 um2 of macros, and the outline is now fixed at
393.12 x 196.56 um with the notch's corner at (254.88, 110.16), 62.3% of the
L's own area.

The flow changed as well: an M8/M9 mesh at 10.8 um per rail with M5 straps
at 2.7 um and bumps in 32.4 um arrays, repair of the scan enable tree with
the scan controls free, macro pin edges inside a channel-side gcell, a
10.8 um strip under the south row, 15% of M6/M7 kept back at global route
instead of 25%, and drivers of long clock nets sized up after the tree.

2. Results
==========

The following table gives the stages of the run in func at the slow corner.

================= ========== ========= ========== ==================
Stage             WNS (ps)   TNS (ns)  Hold (ps)  Area (um2)
================= ========== ========= ========== ==================
placement         0.0        0         not timed  43,938
clock tree        0.0        0         +10        45,199
final, slow       -3.3       -0.015    +24.5      46,683
final, fast       +149.6     0         +8.7       46,683
================= ========== ========= ========== ==================

The router left no violation. The last global route leaves 25 tracks of
overflow in 4 of the 21 macro channels (11 and 10 of them in staging pin
channels 4 and 3), 45 over the macros and 40 elsewhere, so the channel check
fails. The project's own checks on the final layout all pass: 32 scan chains
of 570 to 859 flops shift 2,657 bits each with no wrong bit, the 13 control
outputs are known after the minimum reset in the RTL and the netlist, no
cell is SLVT, and the worst clock-path slew is 59.7 ps at the slow corner
(func) against the 60 ps limit, with core_clk skew of 47.7 ps at the port
registers' corner. The flow's own setup miss of 3.3 ps on ten endpoints was
what the timing ECO stage of route_4 was written for.

3. Sign-off
===========

The whole sign-off command ran once on this layout with six cores
(``--record``). The report's summary lines:

.. code-block:: text

   PASS  rtl          6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  crossings    5 of 5 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  slack        41 of 42 items passed
           fail setup/func/SS: -0.007856 ns (at least 0), ntf_ready to
           u_egress.u_output.output_desc[64]$_DFF_P_/D; 16 of 57300 endpoints miss
   FAIL  mutants      2 of 3 items passed
           fail pending/*: nothing fails under the pending row kangra_hds:mutants
   SIGNOFF FAIL kangra_hds (not signed off): 26 passed; failed: mutants, slack
   figures: hold_slack_ns=0.009444 ir_drop_pct=1.424 power_mw=221.2
            port_skew_ns=0.0256 clock_skew_ns=0.0485 utilisation_pct=62.46

The run took 56 minutes. Mutants met both bars (27 of 30 and 20 of 20
caught), and their failure is only the pending row, which the run had read
before the row was removed. The one miss of the design is setup on 16 paths from ``ntf_ready`` into the egress output
register, by 7.9 ps at worst. The flow had not seen them: its final stage
chose the port budgets' reference register on estimated clock wires, and
sign-off chooses it on the extracted tree, 8 ps later for these paths. Each
path ends in two hold delay cells (48 ps) that the fast corner's hold repair
placed. The ECO stage of route_4 reads the constraints again on the extracted
tree and repairs with a 5 ps margin.
