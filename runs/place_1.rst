==========================================
place_1: the floorplan as first drawn
==========================================

1. Setup
========

The floorplan followed the plan's first figures: a 30 um strip for the
ingress and parser along the west edge, the two macro rows flush with the
core's south and north edges, the column between the field and the notch
taking the remaining 36.6 um, a 60% density limit on each region, soft
blockages in the pin channel mouths and no unit held to a region. The
outline came out at 388.80 x 194.40 um with the notch corner at (252.72,
108.00), for 12,507 um2 of synthesized cells and 26,685 um2 of macros
(61.4% of the L). The design was placed with three placement seeds.

2. Results
==========

The following table gives the three placements.

====== ========= ========= =========================================
Seed   WNS (ps)  TNS (ns)  Overflow (channels / macros / rest)
====== ========= ========= =========================================
1      -296.9    -99.3     285 / 648 / 317
2      -298.0    -92.5     417 / 565 / 481
3      -275.8    -52.5     677 / 980 / 674
====== ========= ========= =========================================

3. Notification ports
=====================

In every seed the worst endpoints were the notification outputs (311 of
them in seed 1). The egress output stage was drawn into the macro field,
between the header rows that feed it, with its centre at (193, 91) um, about
195 um from its ports on the east edge. Its outputs then crossed the die on
chains of repeaters:

::

  u_egress.u_output.output_data[152]$_DFF_P_/QN    74.8   74.8 v
  ... 10 repeaters ...
  ntf_data[152] (out)                               7.4  625.9 ^
  output external delay                          -360.0  329.0
  slack (VIOLATED)                                      -296.9

The 360 ps budget leaves 329 ps for clock to output and the wire, which
holds only if the output registers stand beside their pins.

4. South macro row
==================

The trial global route overflowed most at the south ends of the staging
pin channels and over the lower part of the south row, from x = 130 to 215
um and y below 25 um. Those wires are the 512 bits of staging read data on
their way east to the rotator below the notch. Over a macro row M6 is the
only horizontal signal layer, because M2 and M4 lie under the macros'
obstructions and M8 carries power, and the read data took the lowest
tracks, next to the rotator. The plan's crossing "on M5 to M7" holds for
the vertical turns only.

5. Fix
======

The floorplan now used is that of ``place_2``:

- A 6.48 um strip without rows runs under the south row, so the read data
  can leave the pin channels at their south ends and turn east on M2, M4
  and M6.
- The egress output stage is fenced into a strip along the east edge, below
  the small macros, sized from its area at 50% density.
- The west strip is sized from the ingress and parser area (14.5 um), and
  the column gains the difference (52.1 um).
- M6 straps are spaced at 10.8 um instead of 5.4 um, so that they take 6%
  of the M6 tracks over the macros instead of 12%.

Holding every unit to its region of the plan was tried on an earlier RTL
revision and lost 300 to 800 ps, because paths such as parser to egress
queue to header store then crossed the die twice in one cycle. Fencing all
logic below the notch moved the congestion to the fence's west edge. Only
the output stage, whose budget leaves no room for wire, is fenced now.

6. Not checked
==============

The runs stopped at placement. Hold, the clock tree, detailed routing and
the power grid's drop were not run.
