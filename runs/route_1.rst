==========================================
route_1: first pass from placement to GDS
==========================================

1. Setup
========

The RTL is the committed one at TRACKER_ENTRIES = 144, synthesized in LVT,
on the floorplan of ``place_2`` with placement seed 1. Synthesis gave 79,394
cells, and the placement reached -306.0 ps. The run took the placed design
through the clock tree, global route, repair, fill, detailed route,
extraction and the GDS merge, on 8 threads. The constraints now limit the
slew on every clock path to 60 ps, and the tree is built to that limit at
the slow corner.

The clock tree and routing stages load the slow and the fast libraries
together, with the typical SRAM views at both corners. Setup and hold are
repaired after the tree and again on the global routes, with 10 ps of hold
margin. Final timing is the functional mode on the router's extraction, read
once for each corner.

2. Results
==========

The following table gives the timing after each stage. Up to the global
route the wires are estimated, and the final figures are extracted. Hold is
the worst over both corners.

================= ========= ========= ========== ============
Stage             WNS (ps)  TNS (ns)  Hold (ps)  Area (um2)
================= ========= ========= ========== ============
placement         -306.0    -83.4     not timed  42,152
clock tree        -63.0     -14.9     +9.8       43,051
global route      -20.5     -0.09     -7.0       43,472
final, slow       +8.5      0         +3.6       43,472
final, fast       +163.6    0         +5.4       43,472
================= ========= ========= ========== ============

Area includes the 26,685 um2 of macros. The final design holds 107,681
cells besides 129,010 fillers and decaps and 10,864 taps. Of those cells,
15,449 are hold buffers and 1,776 are clock buffers. The router left no
violation, and ``check_wiring`` found no fault.

The worst setup endpoints at the slow corner are the address of pool 2's
ring (+8.5 ps), ``u_egress.u_queue.list_first`` (+9.9 ps) and
``u_staging.setup_less`` (+10.1 ps). The worst hold endpoints are scan
inputs in the staging buffer (+3.6 ps at the slow corner). A second timer
on the same DEF, with its own extraction at the slow corner, read +13.8 ps
of setup on ``u_tracker.out_record`` and +7.8 ps of hold.

3. Clock tree
=============

The core_clk tree has 2,209 cells, 455 of them clock gates. The following table
gives the project's clock tree check on the final layout, for core_clk.
Latency is the late arrival at the sinks and skew its spread, derates
included.

======== ======= ================== =========== =============== ===========
Mode     Corner  Latency (ps)       Skew (ps)   SRAMs (ps)      Slew (ps)
======== ======= ================== =========== =============== ===========
func     slow    294.0 to 335.2     41.2        294.0 to 312.2  58.4
func     typical 219.3 to 248.6     29.3        219.3 to 234.7  42.0
func     fast    174.4 to 203.7     29.3        176.1 to 191.2  40.1
======== ======= ================== =========== =============== ===========

host_clk has 572 sinks, 106 to 108 ps of latency at the slow corner and
2.5 ps of skew. Every tree pin meets the 60 ps limit in both modes and at
the three corners. In shift the timer passes no edge through a clock gate
with its enable held high, so 14,106 registers behind gates carry no clock
there, and only their slews are read.

The clock gates are reached about 190 ps before the registers, which shows
as 203 ps of setup skew between a gate's enable register and the gate.

4. Causes and fixes
===================

The egress output fence kept the tree's buffers out, since placement admits
only the group's own cells into a region. Its leaf buffers stood in a row
along the fence's west edge, 25 um from their registers, and 48 register
clock pins saw 62 to 65 ps of slew at the slow corner. The clock tree stage
now dissolves the fence, which serves global placement only, before the
tree is built.

The SRAM clock pins were first taken off the clock net before the tree and
hung on it afterwards, each through a buffer fed from the net of the nearest
ungated leaf. Beside the leaf, the buffers drove up to 88 um of wire and the
SRAM pins saw up to 170 ps of slew. Beside the SRAM, they loaded the shared
nets, whose slew rose to 110 ps. With the pins left connected, the tree
builder gave each SRAM a leaf buffer of its own, fed from the register tree,
and their latency lies within the registers'. The pins now stay connected.

Hold repair needed 17,013 buffers at the clock tree stage with the delay
cells barred. Allowing HB1xp67 to HB4xp67 for hold brought that to 11,078.
Most hold repairs are on scan inputs, which a scan flop's output reaches
with no logic between.

The following table gives the figures before and after each fix, at the slow
corner on estimated wires.

=================================== ======================== ========================
Item                                Before                   After
=================================== ======================== ========================
register clock pins over 60 ps      48 (fence kept)          0
worst SRAM clock pin slew           170 ps (hung by hand)    27 ps
hold buffers at the clock tree      17,013 (no delay cells)  11,078
=================================== ======================== ========================

5. Congestion
=============

The last global route left 32 tracks of overflow in 3 of the 21 macro
channels, 234 over the macros and 197 elsewhere. The channels are now every
gap under 20 um between two facing macros, so the channel between the macro
rows counts as well as the pin channels. The channel check fails on it:

::

    FAIL channels            32 tracks of overflow in 3 of 21 macro channels
         channel 169.62 8.64 181.62 92.64 um: 21 tracks
         channel 124.18 8.64 136.18 92.64 um: 9 tracks
         channel 371.46 62.64 378.16 104.64 um: 2 tracks

The first two are the pin channels of staging pairs 3 and 2, and the third
is the pool channel nearest the east edge. The overflow is counted against
the capacity less the quarter kept for the detailed router, which then
routed every net without a violation.

6. Sign-off layout checks
=========================

The placement, grid, macros and routing groups of the sign-off ran on the
final DEF, and all passed (placement 4 of 4 items, grid 7 of 7, macros 15 of
15, routing 6 of 6). The run reported 75,583 um2 of die, 16,470 um2 of
cells and 1.237 m of signal wire.

7. Run times
============

The following table gives the time of each stage from the RTL, on 8
threads.

================== ==========
Stage              Time (s)
================== ==========
synthesis          12
floorplan          3
placement          18
clock tree         25
routing            51
final              7
GDS                14
picture            10
clock tree check   107
sign-off groups    416 (routing), 72 (others)
================== ==========

8. Not checked
==============

Sign-off timing with its own extraction and 5% OCV, the clock and port skew
checks, electrical limits, power, drop, DRC and LVS were not run. Shift mode
was timed by the clock tree check alone. The routed netlist was not proved
against the RTL, and repair after the tree rebuilt 914 cones of logic,
which slows that proof. The channel overflow above fails the requirement.
