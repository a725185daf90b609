.. ============================================================================
.. route_2.rst : 144 entries, registered boundaries, first sign-off run
.. ============================================================================

==================================================
route_2: registered unit boundaries at 144 entries
==================================================

1. Setup
========

The RTL is that of the timing-fix round: the egress takes configuration
responses and tracker messages through flop-driven readies and input
buffers, the header read no longer waits on a stall from the east edge, the
parser decodes the first beat a cycle earlier, the tracker's searches carry
their winners' fields through their own stages, and the payload path takes
pages and line controls from registers. TRACKER_ENTRIES is 144. Synthesis
gave 84,086 cells (13,325 um2 of cells, 26,685 um2 of macros). The floorplan
drew the L at 393.12 x 196.56 um with the notch corner at 254.88, 110.16 um,
60.8% of the L's area. Placement now repairs setup with ideal clocks before
its reports, and the global-route hold repair keeps 20 ps of margin.

2. Results
==========

The following table gives the stages of the run in func at the slow corner.

================= ========== ========= ========== ==================
Stage             WNS (ps)   TNS (ns)  Hold (ps)  Area (um2)
================= ========== ========= ========== ==================
placement, before -174.5     -8.2      not timed  42,626
setup repair
placement         0.0        0         not timed  43,150
final, slow       +3.7       0         +15.2      45,774
final, fast       +156.2     0         +1.9       45,774
================= ========== ========= ========== ==================

The router left no violation. The last global route leaves 58 tracks of
overflow in 7 of the 21 macro channels (139 over the macros and 76
elsewhere), so the channel check fails. Before the margin was raised from 10
to 20 ps, the SRAM address pins of the staging banks missed hold at the fast
corner by 0.7 ps after extraction.

3. Sign-off
===========

The whole sign-off command ran once on this layout with four cores, in
about 56 minutes. The RTL that it compared was the commit before the
payload-path change, while the layout already held that change, so its
rtl check (3,964 registers without a matching next state) does not judge
the layout. The verdict was SIGNOFF FAIL. The report's summary lines:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.0041 % (at most 3)
           fail drop/VSS: 10.643 % (at most 3), 74.5 mV at u_page_pools.u_pool[7]...
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 19 pins over; worst u_egress.u_queue.g_store[49].u_fields_gate.u_cell/SE 0.3549 ns
   FAIL  crossings    2 of 3 items passed
           fail unlisted/func: 1420 crossings with no [[crossing]] entry
   FAIL  structure    4 of 6 items passed
   FAIL  bench        14 of 16 items passed
   figures: setup_slack_ns=0.018 hold_slack_ns=0.003 power_mw=217.01 die_area_um2=77272

The next work follows from these lines: the VSS grid below the notch, the
scan enable tree at the egress clock gates, the crossing entries of the host
link, the allowed constant outputs and unread inputs, and the credit count
after a core reset that fails two bench runs. Coverage and mutants did not
run, because they need every bench run to pass.
