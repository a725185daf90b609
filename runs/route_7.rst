.. ============================================================================
.. route_7.rst : base of release 1.2, no overflow in any macro channel
.. ============================================================================

=========================================================
route_7: base of release 1.2, no macro channel overflowed
=========================================================

1. Cause of route_6's last track
================================

Route_6 left 1 track of overflow at the east edge of the gcell at x 96.90 to
97.47 um, y 95.19 to 95.76 um, in the channel between the rows just west of
the drain bay. The routing stage's global route was read back from
``5_global_route.odb`` with ``make gcell-dump`` and ``flow/gcell_map.py``
(gcells of 0.57 um). Its guides give exactly the reported usage of 19 nets
on that edge. The following table sorts the 19 nets by driver and load.

=========================================== ====== ===================== ==========
Driver and load                             Nets   Example               Layers
=========================================== ====== ===================== ==========
staging control in the channel to the       5      ``u_staging._09277_`` M2, M4, M6
rotator's input registers in the bay's             to ``input_number``
top rows
header store transit registers to buffers   4      ``transit_data[144]`` M4, M6
east of the bay
staging frame-table logic in the gcells     3      ``u_staging._12119_`` M2, M4
placement buffers to the frame-table logic  3      ``rebuffer4097``      M4, M6
above the bay
long buffered nets, one to a parser cell    3      ``rebuffer12066``     M2, M4
that repair had moved 118 um out of the
west fence
staging SRAM chip enable                    1      ``u_staging._11140_`` M4
=========================================== ====== ===================== ==========

None of the 19 nets carries staging read data, and 17 of them have a pin
within 5 um of the gcell, in the channel or in the bay's top rows. Every pin
is on M1 except the chip enable's (M4). The router had no reason to take M6
over the fourth south macro instead, since at x 98.61 um that row carried
439 M6 nets against about 1,000 tracks after the reserve (44%), and a net
there needs a via stack from M1 to M6 at each end. The bay itself was full of
its own wiring, with 457 to 520 M4 nets at its cuts, and its top rows were
placed at 60.9%. The report's own line reads usage 19 against capacity 22,
and the router's log says that every edge over its adjusted capacity still
had free tracks, so the track was an overflow of the 25% reserve on M2 to M5
from the nets' pin access, not a shortage of tracks.

The cells around the gcell, counted by centre in ``5_global_route.odb``,
are given in the following table (cells and um2). A repair cell belongs to
the stage whose database first holds it.

======================================== =============== ================ =================
Kind                                     3 x 3 gcells    Channel, x 89.37 Bay's top rows,
                                                         to 99.23         y 80 to 90.48
======================================== =============== ================ =================
rows, cells, density                     9.7, 5.4, 55%   194, 78.8, 41%   341, 207, 61%
staging logic                            34 / 4.5        326 / 52.7       7 / 0.3
rotator (drain group)                    -               -                1,248 / 192.5
header store transit registers           3 / 0.5         49 / 11.0        2 / 0.2
placement buffers                        4 / 0.3         73 / 5.2         47 / 3.7
hold buffers, clock tree stage           -               39 / 2.5         24 / 1.6
hold buffers, routing stage              -               70 / 4.2         76 / 4.5
tracker and egress                       -               1 / 0.1          -
======================================== =============== ================ =================

The change margin added nothing here: the paths that it shortens end in the
tracker and the egress, of which one cell stood in the channel box. The
group terms, with +276.8 ps on revision_2 against the 48 ps kept for them,
took no repair at all. The routing stage added 23,783 hold buffers, 18,559
of them on scan inputs and 60 on SRAM address pins, but attempt 1a of
route_6, which had no overflow in any channel, had 23,901, so they do not
explain the track either. Route_6 dissolved every fence at the clock tree,
and 391 cells of the ingress and parser stood outside the west strip after
repair, one of them at the end of a net over the edge. The track moved with
placement. In the attempts of route_6 the spot above the bay's west edge
overflowed only in 1d and 3.

2. Flow against sign-off timing
===============================

Route_6's base read +13.1 ps of setup in the flow's final stage and +4.7 ps
at sign-off, and its revision +13.6 and +8.2 ps. Sign-off's five worst
paths are input-port paths (``ntf_ready`` into ``output_desc``,
``axi_wready`` into ``axi_wvalid``), which the final stage read at +21.7 to
+23.1 ps. The port budgets count from the register nearest the mean clock
arrival, which the constraints choose when they are read. The final stage
read them once, before its extraction, and took a register whose arrival is
322.4 ps. Read on the extracted tree, they take one at 340.5 ps, against
sign-off's 342.6 ps. The worst path, timed in both tools on both
extractions, is given in the following table (ps).

=========================================== ========== ======== ======== ======
Session                                     Reference  Data     Capture  Slack
=========================================== ========== ======== ======== ======
final stage as in route_6                   322.37     262.17   294.20   +22.13
final stage, constraints read again         340.51     262.17   294.20   +3.99
sign-off order, slow corner, flow's wires   340.91     262.15   294.27   +3.66
sign-off order, slow corner, sign-off wires 342.60     259.82   294.97   +4.68
sign-off report                             342.60     259.80   295.00   +4.70
=========================================== ========== ======== ======== ======

Extraction, derates, clock model and corner do not explain the gap. The
flow's extraction gives 7.9% more capacitance on signal nets and 11.4% more
on clock nets than sign-off's, so it is the pessimistic one. Derates,
uncertainty, propagated clocks and libraries are the same in both. The
final stage now reads the constraints again after its extraction, and the
routing stage after its first global route, so that its repair works
against the same register. On route_6 the final stage then reads +3.6 ps
for the base and +3.6 ps for the revision, against sign-off's +4.7 and
+8.2 ps.

3. Attempts
===========

Each attempt is a whole flow at 8 threads, about 2.5 minutes, judged at the
routing stage's last global route. Attempt 4 keeps the fences' cells where
their fences put them, attempt 5 widens the channel between the rows, and
attempt 6 takes hold repair off the scan links. The following table gives
every run. Overflow is in tracks (macro channels, over the macros,
elsewhere), setup and hold are those of the final stage (the hold of 4a to
4o and of 6a and 6b from the fast corner before the routed ECO kept a hold
margin), and the densities are those of the west strip, the column and the
fifth small pin channel at placement. Runs 4a to 4c read the final timing
before the constraints were read again, so their setup is 10 to 20 ps too
kind.

=== =================================================== ============ ====== ====== ===================
No. Change                                              Overflow     Setup  Hold   West / column /
                                                                     (ps)   (ps)   small 4 (%)
=== =================================================== ============ ====== ====== ===================
--  route_6                                             1 / 8 / 7    +13.1  +13.2  60.1 / 60.3 / 67.5
4a  west, drain and read-stripe fences kept through the 0 / 0 / 1    +6.0   +9.3   61.1 / 59.0 / 64.8
    tree and the repairs, new buffers joining the fence
    of their loads; egress output fence a grid step
    lower; no change margin on the group terms
4b  4a, with each fence's area counting a buffer a port 0 / 3 / 10   +14.2  +8.9   61.7 / 60.8 / 63.4
    and the egress output fence two steps lower
4c  4b without the port buffers, the west strip sized   3 / 2 / 7    +5.1   +9.4   58.0 / 60.8 / 63.3
    by its measured growth (15%)
4d  4c, with the routing stage reading the port budgets 2 / 12 / 17  -0.3   +9.8   58.7 / 60.7 / 64.7
    on its global routes and open regions held a point
    lower
4e  4c and the routing stage's read, the drain group    0 / 5 / 12   +7.8   +9.0   58.9 / 60.5 / 62.4
    sized by its measured growth (7%)
4f  4e with the drain group's tenth, south pin channels 0 / 0 / 9    +9.4   +8.2   57.7 / 59.9 / 63.3
    8.43 um
4g  4f, with the bay's top four grid steps held to 50%  0 / 3 / 11   +5.9   +9.4   57.5 / 60.1 / 61.8
4h  4a with the routing stage's read                    0 / 3 / 0    +5.4   +11.1  61.1 / 59.0 / 64.8
4i  4f with the egress output fence one step lower      1 / 1 / 2    +1.5   +9.3   58.6 / 58.8 / 66.7
4j  4h, inputs that drive one register's D pin left     2 / 4 / 6    +7.6   +12.3  58.0 / 60.0 / 63.9
    unbuffered
4k  4j, the channel above the last macro west of the    1 / 5 / 14   +3.6   +10.1  58.5 / 60.1 / 63.4
    bay held to 35%
4l  4j, every cell whose loads are all in the drain     1 / 1 / 2    -0.2   +11.9  58.1 / 59.8 / 62.2
    group joining it at the floorplan
4m  4l, buffers joining their loads' fence at           18 / 9 / 30  +2.3   +8.6   54.9 / 58.8 / 61.6
    placement too
4n  4h, a buffer whose loads are outside its fence      0 / 0 / 2    +1.9   +7.3   61.1 / 59.0 / 64.8
    leaving it after the tree
4o  4n, with buffers leaving their fence at placement   0 / 0 / 2    +3.4   +6.2   56.5 / 58.7 / 65.6
4p  4o, the routed ECO keeping 5 ps of setup and 14 ps  0 / 0 / 2    +10.6  +14.1  56.5 / 58.7 / 65.6
    of hold
4q  4p with the drain fence dissolved at the tree       0 / 0 / 1    +17.5  +16.8  56.5 / 58.7 / 65.6
4r  4p with every fence dissolved at the tree, as in    0 / 1 / 2    +16.6  +16.9  56.6 / 58.8 / 65.9
    route_6 (kept)
5a  4e with the strip under the south row 2.16 um and   2 / 2 / 11   -96.5  +8.3   57.7 / 59.6 / 64.4
    the channel between the rows 21.84 um
6a  4h, routing-stage hold margin 10 ps, and 18 ps of   0 / 0 / 3    +7.1   +2.7   61.1 / 59.0 / 64.8
    hold uncertainty on the SRAM clock pins there
6b  the same on 4j                                      0 / 4 / 8    +9.5   +3.5   58.0 / 60.0 / 63.9
=== =================================================== ============ ====== ====== ===================

Keeping the fences through the tree (4a) took the overflow in the channels
to 0, and every later form of attempt 4 left at most 3 tracks in them. The
overflow moved with each change of placement by up to 18 tracks, so single
runs were judged by their cause, not by their figure. Three causes were
found on the way.

- The west strip holds the ingress and parser at their synthesis area plus
  a tenth, but they grew by 14.6% to placement, 4.3 points of it from the
  587 buffers of their ports, and the strip was placed at 61.1%. Sizing it
  by its growth (4c) moved the macro field a gcell east and took the
  column over 60%. The lasting fix is 4o's. An ingress or parser buffer or
  inverter whose loads lie outside the fence leaves it at placement (893
  cells), and the strip is placed at 56.5%.
- A fence kept through the tree held drivers of far loads at its edge. The
  ingress's reset driver (``u_ingress._08169_``) drove loads up to 320 um
  away from the west strip, and the clock tree stage ended at -606 ps in
  4l. With such cells released after the tree (4n) it ended at -58 ps, and
  the routing stage's repair at -4.9 ps instead of -186 ps (4m).
- The tree's widest buffers found no room among a kept fence's cells. The
  drain group's leaf buffers stood at the bay's lower corners, up to 80 um
  from the buffer that drives them (clock slew 98 ps in 4p), and the west
  strip's at its ends (68 ps in 4q). The fences are therefore dissolved at
  the tree as in route_6 (4r). The placement that the fences and the
  released drivers give is kept, and the overflow stays at 0 in the
  channels.

Attempt 5 widened the channel between the rows by 2.16 um. The overflow
stayed (2 tracks), and a path into the ingress (``ack_drop_arrived``)
failed setup by 96.5 ps, so it was not kept. Attempt 6 repaired hold on the global routes with
10 ps instead of 20 ps, except at the SRAMs, to take the 18,559 hold
buffers of the scan links out of the channels. The channels stayed at 0 on
4h's placement, but hold ended at +2.7 ps, so it was not kept.

The overflow of the band between the rows in each run is given in the
following table, by 10 um bin and in tracks (``flow/gcell_map.py
overflow``). Bins without overflow in any run are left out, and so are 5a,
whose band is 2.16 um lower, and 4m.

======= ======== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
x (um)  route_6  4a   4b   4c   4d   4e   4f   4g   4h   4i   4j   4k   4n   4o   4r
======= ======== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
 54     0        0    0    0    0    0    0    0    0    1    0    0    0    0    0
 94     1        0    0    3    1    0    0    0    0    0    2    1    0    0    0
124     0        0    0    0    0    0    0    1    0    0    0    1    0    0    0
134     1        0    1    0    0    2    0    0    0    0    0    1    0    0    0
total   2        0    1    3    1    2    0    1    0    1    2    3    0    0    0
======= ======== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

4. Fix
======

Route_7 is attempt 4 in the form of 4r, on the RTL of revision 1.1. It
differs from route_6 in the following.

- At placement, a buffer or inverter of a fenced unit leaves its fence when
  a load of it stands in no fence or in another one (893 cells).
- The egress output fence's top is a grid step (2.16 um) lower, so that
  pool 7's logic finds rows under its macro.
- The routing stage reads the port budgets again on its global routes, and
  the final stage on its extraction.
- The group terms keep no change margin, since revision_2 left them
  +276.8 ps with the change in place.
- The routed ECO keeps 5 ps of setup and 14 ps of hold on the extracted
  wires. It added 3,503 delay cells, rerouted 15,697 nets and left no
  violation.
- The router's congestion report is removed ahead of each global route and
  written also for a clean one. The router writes none for a clean route,
  so until then a report from an earlier run could be read again.

The floorplan (outline, macro places, pin sides, orientations), the RTL and
the reserve of 15% on M6 and M7 are those of route_6.

5. Result
=========

The routing stage's summary reads as follows.

.. code-block:: text

   congestion: channel overflow 0 tracks in 0 of 21 macro channels (0 listed ones missing), over macros 1, elsewhere 2
   eco: 3505 cells changed (3503 added, 2 resized, 0 removed), 0 moved, 15697 nets routed again
   final: slow         16.6       0.00       39.1       0.00
   final: fast        155.4       0.00       16.9       0.00

The densities at placement are given in the following table.

.. code-block:: text

   region               row_um2  cell_um2  density
   west                    2212      1253    56.6%
   column                  8556      5033    58.8%
   between                 3168      1333    42.1%
   below_notch             7051      4097    58.1%
   egress_output           1408       821    58.3%
   drain                   2866      1665    58.1%
   south_channel_0-3        549 to 562        24.1% to 26.8%
   north_channel_0-3        835 to 848        55.3% to 56.9%
   small_channel_0-3        179 to 195        51.3% to 57.4%
   small_channel_4          188       124    65.9%

Every region is at or under its limit. The fifth small pin channel is not
(section 6).

The nets across the channel between the rows, from the guides of the
routing stage's global route (``make gcell-dump``, ``flow/gcell_map.py
channel``), are given in the following table for the worst gcell column of
each 10 um bin (M2, M4, M6 and all).

======= ===================== =====================
x (um)  route_6               route_7
======= ===================== =====================
 14     65, 130, 106, 301     101, 177, 118, 396
 44     89, 186, 143, 418     125, 181, 141, 447
 54     180, 213, 179, 572    125, 178, 142, 445
 64     163, 203, 167, 533    105, 182, 131, 418
 84     135, 208, 154, 497    97, 150, 122, 369
 94     166, 204, 160, 530    92, 169, 126, 387
124     125, 195, 150, 470    86, 165, 114, 365
184     126, 206, 153, 485    100, 185, 135, 420
244     56, 119, 103, 278     66, 153, 119, 338
======= ===================== =====================

At the bay's west edge (x 94) the channel carries 387 nets against 530,
and at x 54 445 against 572. Its two ends carry more (x 14 and x 244).

The following table compares route_7 with route_6.

=================================== ===================== =====================
Figure                              route_6               route_7
=================================== ===================== =====================
overflow in macro channels          1 track in 1 of 21    0 in 21
overflow over the macros            8                     1
overflow elsewhere                  7                     2
west strip, column at placement     60.1%, 60.3%          56.6%, 58.8%
fifth small pin channel             67.5%                 65.9%
setup slack, flow, slow corner      +13.1 ps (read        +16.6 ps
                                    before extraction)
hold slack, flow, fast corner       +13.2 ps              +16.9 ps
cells added by the routed ECO       0                     3,503
cell and macro area, final stage    46,517 um2            46,660 um2
=================================== ===================== =====================

6. Fifth small pin channel
==========================

The fifth small pin channel lies between pools 6 and 7. The egress output
fence stands directly under that pair and admits no other cell, so pool 7
could place only 28 of its cells below its macro and put 686 in the channel
and the strip east of it, while pools 0 to 5 put 350 to 640 cells each into
the region below the notch. Lowering the fence's top by a grid step took the
channel from 67.5% to 64.8%, and by two steps (4b) to 63.4%, with the
fence at 53.6%. It stays above 60% because pool 6's logic faces the same
channel from the west. The channel has no overflow in any run, and a lower
fence would move the egress output registers away from the ports that they
drive, so no further fix was made.

7. Channel check
================

The channel check counts every gap under 20 um between two facing macros.
It now also counts the 21 channels of route_6 by their macros, listed in
``flow/macro_channels.txt`` (``make macro-channels``), whatever their width,
and fails if a listed pair no longer faces. ``make channel-cases`` moves the
south row 1.08 um down (the rows 20.76 um apart) and puts one track of
overflow in the channel between the rows. The check fails on it with ``1
tracks of overflow in 1 of 21 macro channels``. Without the list it finds
13 channels and passes. The same layout with the overflow elsewhere passes.

8. Not checked
==============

Attempts 4a to 4c were timed by the final stage before it read the
constraints again. The reports of 4l were overwritten by 4m, so its figures
come from its log. Up to 4q the router's report was not removed ahead of
each global route, and the router writes none for a clean route, so a run
whose second route was clean shows the overflow of its first route, before
repair. Those rows can only overstate the overflow. Route_7 was run twice,
in the working build and in a clean clone, with the same databases and
report. No cut table was written for route_7.

9. Sign-off
===========

The whole sign-off runs of this layout are recorded in run release_3: SIGNOFF
PASS in 28 groups, setup +19.9 ps, hold +16.5 ps, static drop 1.79%, with
every project check passing, the channel check among them.
