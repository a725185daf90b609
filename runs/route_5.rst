.. ============================================================================
.. route_5.rst : macro-channel overflow, its cause and five attempts
.. ============================================================================

===================================================
route_5: macro-channel overflow at its cause
===================================================

1. Cuts across the south row
============================

Route_4 left 25 tracks of global-route overflow in 4 of the 21 macro
channels, 11 and 10 of them at the east edges of the south row's pin
channels 4 and 3. Every overfull gcell edge there was horizontal, with a
capacity of 7 tracks (M6 alone, after the straps and the 15% reserve) and a
usage of 8. The wires that cross a vertical cut were counted on the routed
layout by ``flow/cut_table.py``, which traces each net through buffers to
the units at its ends.

The capacity of one vertical cut, after the power straps and the router's
reserve, is given in the following table.

=============================== ========= ===================================
Band                            Height    Horizontal tracks
=============================== ========= ===================================
south row, over a macro         84 um     about 1,040 (M6 only)
read-pin band of a macro        37 um     about 460 (M6 only)
strip under the south row       10.8 um   about 510 (M2, M4, M6)
channel between the rows        13.2 um   about 630 (M2, M4, M6, with cells)
north row, over a macro         84 um     about 1,040 (M6 only)
=============================== ========= ===================================

The design's own demand at the east edge of the last south pair is the
staging read data of all four slices (512 bits) and about 20 address and
control bits for each channel, well inside the 1,550 tracks of the row and
the strip. The routed layout of route_4 used 684 M6 tracks over the last
macro and 378 in the strip, but not evenly. At the east edge of pin
channel 4 the M6 count by height was as follows.

=================== ============ ============
Height (um)         route_4      route_5
=================== ============ ============
12.96 to 42.96      69 to 73     58 to 69
42.96 to 60.96      62 to 68     65 to 70
60.96 to 66.96      46           68
66.96 to 90.96      17 to 21     47 to 66
90.96 to 96.96      38           37
capacity per 6 um   about 74     about 74
=================== ============ ============

Two causes filled the lowest 50 um. The macros' read data pins all lie in
the lowest 37 um of their edge, so the read registers and the data leaving
them sat in that band. And the placer drew 1,346 of the rotator's 6,474
cells into the south pin channels, next to those registers, so that the
rotator's own wires (130 to 180 at each macro cut) crossed the macros in
the same band on their way to the rest of the rotator in the column.

2. Attempts
===========

Each attempt was judged at the routing stage's global route, with the
adjustments of the routing stage (M2 to M5 at 25%, M6 and M7 at 15%), and
carried on to the GDS stage since the whole flow takes about 9 minutes at
six threads. Figures are those of the flow at the slow and fast corners.

=== ================================================ ================== ========= ========
No. Change                                           Overflow, tracks   Setup     Hold
                                                     (channels / macros (ps, SS)  (ps, FF)
                                                     / rest)
=== ================================================ ================== ========= ========
--  route_4                                          25 in 4 / 45 / 40  +4.5      +8.7
1   rotator fenced in a strip along the south edge   14 in 3 / 45 / 10  -4.3      +8.3
    east of the field
2   1, and each slice's read register spread up its  34 in 4 / 73 / 28  +7.1      +9.6
    pin channel in eight stripes
3   2, and the south pin channels held to 30%        18 in 5 / 35 / 13  +13.5     +8.0
    density (20% left no room: placement failed)
4   3, and the header store's transit register       50 in 5 / 26 / 24  +6.5      +10.7
    fenced below the notch's inner corner
4b  3, with that fence above the corner              42 in 3 / 70 / 55  +7.6      +8.8
5   3, and every large pin channel at 30%, regions   46 in 6 / 57 / 225 +14.0     +12.2
    at 65% (at 60% and 62% placement failed)
=== ================================================ ================== ========= ========

Attempt 1 took the rotator out of the channels and removed half of the
overflow, but the read data still left the channels in the read-pin band,
and the timing ECO could not close the drain's longer paths. Attempt 2
spread the M6 use evenly over the row's height, but the tracker, pushed
out of the column's foot by the rotator, spilled into pin channel 4
(1,090 of its cells), and its wires back to the column filled M6 over the
last macro at every height. Attempt 3 held the south pin channels to 30%,
which kept the tracker out. Over the last macro 844 of the M6 tracks are
then used, about 80% of the capacity, of which the staging read data takes
about 330 and the header store and egress about 230: the header store's
transit register had been placed in pin channel 4. Attempts 4 and 4b gave
that register a place at the notch's corner. The south channels then
cleared, but the header read data moved to the channel between the rows
(4) or the north row's read-pin band (4b), and the egress queue, which the
placer draws from the west strip into the north pin channels, filled them.
Attempt 5 held every large pin channel to 30%, which the die has room for
only with the regions at 65%, and the overflow moved into the open core.

3. Result
=========

Attempt 3 is route_5, the base revision's layout. It leaves 18 tracks of
overflow in 5 macro channels (8 in south pin channel 4, 3 each in north
pin channel 0 and in two gaps of the channel between the rows), against
25 in 4 before, and improves the setup slack from +4.5 to +13.5 ps, which
the late change needs in the egress output stage. The remaining overflow
is limited by the die's room. The pin channels could be cleared only by
holding them well below the mean density, and at 62.3% utilization the
rest of the core cannot take the cells that this pushes out. The
requirement's rule of no overflow in any macro channel is therefore not
met, and stays in ``signoff/pending``.

The router's reserve of 15% on M6 and M7, lowered from 25% at route_3, is
justified by the detailed router. Route_3, route_4 and every attempt above
were routed in detail with it and left no violation.

4. Sign-off
===========

The layout of route_5 was built in the project's own build with the
committed scripts at six threads, and again at eight threads in a second
checkout with the same figures (the flow repeats exactly at either count).
The whole sign-off command ran once on it (``-j 8``, ``--record``, 48
minutes, from a clean checkout of commit edfb610) and passed every group:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS kangra_hds: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The main figures, which ``runs/signoff.csv`` records, against route_4:

=============================== ============== ==============
Figure                          route_4        route_5
=============================== ============== ==============
setup slack, func SS            +7.2 ps        +19.7 ps
hold slack, func FF             +9.4 ps        +7.2 ps
static IR drop                  1.42%          1.87% (13.1 mV)
power, workload                 221 mW         220 mW
skew at the port registers      25.7 ps        17.8 ps
die_area_um2                    77,272         77,272
lines, branches covered         99.6%, 99.3%   99.6%, 99.3%
mutants caught, all, control    90%, 100%      90%, 100%
=============================== ============== ==============

The project's own checks (``make own-checks``) pass on the same layout: 32
scan chains with no wrong bit, every control output known after reset, 0%
SLVT, and a worst clock-path slew of 54.8 ps at the slow corner against the
SDC's 60 ps (59.7 ps at route_4). The channel check fails with the 18
tracks above, so the base is not signed off as a whole.

5. Not done
===========

The late change was not yet tried on this layout, so the room and slack
that it needs in the egress output stage and the header-store read
pipeline are not measured here.
