.. ============================================================================
.. route_6.rst : drain bay in the south row, base revision 1.1
.. ============================================================================

=================================================
route_6: drain bay in the middle of the south row
=================================================

1. Cause
========

The cut table of route_5 showed why its five attempts left 18 tracks of
overflow in 5 of the 21 macro channels. The write master's pins were held to
the south edge east of the notch, so the rotator stood below the notch, and
all 512 bits of staging read data crossed the whole south row on M6, the one
horizontal layer over the macros. Over the last south macro, 844 of about
1,040 M6 tracks were used, about 330 of them by staging read data and about
230 by the header store and egress. Every attempt of route_5 kept that
structure (fences, stripes and channel densities), so they count as one
attempt.

2. Fix
======

The rotator and the write master's W data register move into a drain bay
between the second and third staging pairs, where the read data of the row's
two halves meet. The two western slices then cross the row eastward and the
two eastern slices westward, and no cut of the row carries more than 256 bits
of read data. The W channel's 579 pins stand on the south edge under the bay
(x 98.96 to 135.95 um), and the 99 AW and B pins stay below the notch
(x 259.21 to 338.60 um). The bay takes its width from the south pin channels,
which go from 12 um to 9 um, and from the column. With the bay in place the
strip under the south row goes from 10.8 um to 4.32 um, and the channel
between the rows from 13.2 um to 19.68 um.

The floorplan stage of route_6 reports the following.

.. code-block:: text

   floorplan: cells 14137 um2, macros 26685 um2, L 393.12 x 196.56 um, notch at x 254.88 y 110.16, area 65328 um2, utilization 62.5%
   floorplan: 1730 cells of the write master's W path join the drain group
   floorplan: west strip 12.60 um, north row x 14.76 to 197.30, south row x 14.76 to 218.36, channel between rows 19.68 um
   floorplan: drain bay x 99.23 to 133.89 (34.65 um), column 55.42 um wide, 34.36 um beside the south row
   floorplan: small macros x 254.88 to 388.41, y 64.80 to 108.00, channels 6.56 um
   floorplan: egress_output fenced in x 367.25 to 390.96, y 2.16 to 63.72, 3887 cells of 760 um2
   floorplan: west fenced in x 2.16 to 13.68, y 2.16 to 194.40, 6894 cells of 1180 um2
   floorplan: drain fenced in x 100.31 to 132.81, y 2.16 to 90.48, 9239 cells of 1570 um2
   floorplan: staging read registers spread over 8 stripes of 9.00 um in each of 4 channels
   place: 1942 port buffers joined the fenced group of their cells

The bay is 34.65 um wide, not the 22 um first estimated, because the drain
group came to 1,570 um2 with the W path's 1,730 cells of logic, and the fence
is sized for that at 60% with a tenth added for repair.

3. Planned and measured cuts
============================

Before any layout, the cut plan (``flow/cut_plan.tcl``) counts the nets that
must cross each vertical cut of the floorplan, against the horizontal tracks
there after the power straps and the routing stage's reserve. Over a macro
only M6 counts. The plan places each cell by its plan, not by the placer. A
cell stands at a port's pin, at the macro pins that it reads or writes, or in
the box of its fence. Any other cell stands at the middle of its unit's region
(west strip, column, macro field or below the notch), at any height, and a
buffer or inverter without a place of its own stands by its driver. A net runs
from its westmost to its eastmost place. It is held to a row, or to the strip
under the south row, only when all of its places of fixed height lie there,
and otherwise it is counted in all bands. Nets of more than 64 pins (clock,
reset and enable trees) are left out. The cuts are the middle of every macro
of the two rows, of every gap between macro edges of either row, and the
notch's inner corner, 37 in all.

The measured counts come from ``flow/cut_table.py`` on the final DEF. It
counts the horizontal routed wires that cross each cut, by band and layer, so
a net that crosses a cut twice counts twice.

The following table puts the plan and the routed layout side by side for 12 of
the cuts. Each entry of the plan is nets against tracks. "South" is the band
of the south row, and "all" is the core's full height.

======= ============================== ============ ============== ============ ========
x (um)  Place in the south row         Plan, south  Plan, all      Routed,      Routed,
                                                                   south (M6)   all
======= ============================== ============ ============== ============ ========
 23.12  first macro, west end of row   0 / 1,059    767 / 3,206    163 (163)    953
 35.91  first pin channel              522 / 3,799  2,097 / 8,694  624 (106)    2,173
 65.42  third macro                    148 / 1,059  1,361 / 3,206  321 (321)    1,304
 90.87  fourth macro, west of the bay  276 / 1,059  1,875 / 3,206  434 (434)    1,440
102.66  bay, west part                 344 / 3,799  1,943 / 5,946  1,028 (291)  1,992
114.45  bay, middle                    514 / 3,799  2,255 / 5,946  1,103 (298)  2,040
128.35  bay, east part                 420 / 3,799  2,472 / 8,694  1,079 (254)  2,640
142.25  fifth macro, east of the bay   283 / 1,059  1,694 / 3,206  553 (553)    1,372
167.82  sixth macro                    155 / 1,059  1,437 / 3,206  478 (478)    1,209
188.94  seventh macro, east part       155 / 1,059  1,140 / 3,206  582 (582)    1,489
210.00  last macro, east end of row    7 / 1,059    844 / 5,954    476 (476)    1,881
252.72  notch's inner corner           485 / 3,799  1,790 / 4,884  1,586 (496)  1,892
======= ============================== ============ ============== ============ ========

Over the macros the routed layout carries 1.6 to 3.8 times as many wires in
the south row as the plan holds to it, and at the row's ends far more (163 and
476 against 0 and 7). The plan holds to the row only nets whose every fixed
place lies in it, and it puts the cells of an open region at one x, so it does
not predict how many free nets the router carries over the row. Over all bands
the routed counts stay near the plan in the bay and at the notch's corner
(2,040 against 2,255 nets at the bay's middle, 1,892 against 1,790 at the
corner) and pass it at the east end of the row (1,881 against 844). The plan
therefore shows where the read data must go but not the router's spread of the
free nets.

The row itself has room. No cut over a south macro uses more than 582 of its
1,059 M6 tracks (55%, at x 188.94), against 844 of about 1,040 over the last
macro in route_5.

4. Region densities
===================

Placement reports the density of each region and pin channel
(``place_regions.txt``) as follows. Every region is held to 60%, the channel
between the rows to 45% and the south pin channels to 30%.

.. code-block:: text

   region               row_um2  cell_um2  density
   west                    2212      1328    60.1%
   column                  8556      5158    60.3%
   between                 3168      1363    43.0%
   below_notch             7051      4156    58.9%
   egress_output           1459       826    56.6%
   drain                   2866      1670    58.2%
   south_channel_0          562       132    23.6%
   south_channel_1          549       132    24.1%
   south_channel_2          562       133    23.6%
   south_channel_3          549       124    22.6%
   north_channel_0          848       486    57.3%
   north_channel_1          839       478    57.0%
   north_channel_2          835       477    57.2%
   north_channel_3          839       472    56.2%
   small_channel_0          179        99    55.2%
   small_channel_1          195       112    57.4%
   small_channel_2          188       106    56.3%
   small_channel_3          186       100    53.5%
   small_channel_4          188       127    67.5%

The bay holds its group at 58.2%, and the column, which gave the bay part of
its width, is at 60.3%. The tracker and the egress fit. The west strip and the
column end 0.1 and 0.3 points above 60%, and the fifth small pin channel at
67.5%, which was not looked into.

5. Attempts
===========

Each attempt was a whole flow to the GDS stage at 8 threads, about 2.5
minutes, judged at the routing stage's last global route. The figures in the
following table are the overflow of that route in tracks (macro channels, over
the macros, elsewhere) and the slack of the final stage at the slow corner
(setup) and the fast corner (hold). Attempts 1a and 1b ran on release 1.0's
netlist without the change margin, and all later ones on the revision 1.1 RTL
with it.

=== ===================================================== ================== ========= ========
No. Change                                                Overflow, tracks   Setup     Hold
                                                          (channels / macros (ps)      (ps)
                                                          / rest)
=== ===================================================== ================== ========= ========
--  route_5                                               18 in 5 / 35 / 13  +13.5     +8.0
1a  bay between pairs 2 and 3, south pin channels 9 um,   0 / 21 / 40        +9.9      +13.0
    W pins under the bay, strip 10.8 um
1b  1a, and the W register's output inverters in the      0 / 30 / 40        +5.6      +7.2
    drain group
1c  1b, with the revision 1.1 RTL and the change margin   7 in 3 / 12 / 43   +7.1      +4.6
    on the 150 search paths
1d  1c, with the search margin on the group registers'    14 in 4 / 14 / 19  +4.5      +14.5
    next state
1e  1d, with the strip 4.32 um and the channel between    5 in 2 / 20 / 39   -3.0      +10.4
    the rows 19.68 um
1f  1e, and the ingress and parser fenced in the west     7 in 2 / 6 / 5     +5.8      +7.8
    strip
1g  1f, with the fences sized to the 60% limit (west      4 in 1 / 17 / 24   +19.9     +13.1
    12.6 um, egress output 23.7 um)
2   1g, and the header store's transit register fenced    36 in 3 / 61 / 306 +1.7      +9.4
    at the column's east edge by the notch's corner
3   1g, and the channel between the rows a region of its  1 in 1 / 8 / 7     +13.1     +13.2
    own held to 45%
3b  3, and a soft blockage in that channel above the bay  18 in 2 / 56 / 215 +10.5     +7.3
3c  3, with each fence's area counting a port buffer per  15 in 2 / 5 / 10   +18.4     +10.7
    port
=== ===================================================== ================== ========= ========

Attempt 1 is the bay. On release 1.0's netlist (1a) it left no overflow in any
macro channel, so it removed the cause. Taking the W register's output
inverters into the bay (1b) cost setup, and the revision 1.1 RTL with the
change margin (1c) brought 7 tracks back in 3 channels. Moving the search
margin to the group registers' next state (1d), where the late change lands,
made repair add 1,106 hold cells and doubled the overflow. The narrower strip
and wider channel between the rows (1e) cut it to 5 tracks, but setup failed.
The west strip had drawn 800 um2 of the staging buffer's frame tables and
pushed the ingress into the north pin channels, and fencing the ingress and
parser there (1f) cleared most of the overflow over the macros and elsewhere,
though the macro channels rose to 7 tracks. Sizing the fences to the 60% limit
(1g) returned their spare rows to the column and the region below the notch,
which left 4 tracks in the channel between the rows east of the bay.

Attempt 2 gave the header store's transit register a fence by the notch's
corner. It pulled the header read data to the west end of the channel between
the rows, and the overflow rose to 36 tracks in 3 channels and 306 elsewhere.
It was not kept.

Attempt 3 held the channel between the rows to 45% as a region of its own, so
that the egress queue and the staging frame tables leave it to the ingress
beat it carries. It leaves 1 track in 1 channel, and it is kept as route_6. A
soft blockage above the bay (3b) moved the overflow to the west end of that
channel, and the west strip rose to 63.9%. Counting a port buffer per port in
each fence's area (3c) left 14 tracks in north pin channel 0. Neither was
kept. Attempt 3 was run twice with the same figures, so the flow repeats
exactly.

6. Result
=========

Route_6 leaves 1 track of overflow in 1 of the 21 macro channels, in one gcell
at x 96.9 um and y 95.2 um. It lies in the channel between the rows above the
bay's west edge, on a horizontal edge with a capacity of 22 tracks, and the
wires over it are staging nets. The routing stage's summary reports the
following.

.. code-block:: text

   overflow in tracks by place
     channels          1
     macro_rows        8
     elsewhere         7
     macro_channels     21
   overflow by macro channel, box in um
       89.37   90.48   99.23  110.16      1

The channel check, which allows no overflow in any macro channel, therefore
still fails by 1 track. Three structurally different attempts were made on the
new base, and this is the best figure of them.

The following table compares route_6 with route_5.

=================================== ===================== =====================
Figure                              route_5               route_6
=================================== ===================== =====================
overflow in macro channels          18 tracks in 5 of 21  1 track in 1 of 21
overflow over the macros            35                    8
overflow elsewhere                  13                    7
M6 over a south macro, worst cut    844 of about 1,040    582 of 1,059
south pin channels                  12 um                 9 um
strip under the south row           10.8 um               4.32 um
channel between the rows            13.2 um               19.68 um
setup slack, flow, slow corner      +13.5 ps              +13.1 ps
hold slack, flow, worst corner      +8.0 ps               +13.2 ps
=================================== ===================== =====================

7. Timing
=========

The final stage's timing is given in the following table. Its reports do not
include the flow's change margin.

======  ==========  =========  =========  =============
Corner  Setup (ps)  TNS (ns)   Hold (ps)  Hold TNS (ns)
======  ==========  =========  =========  =============
slow    +13.1       0.00       +23.3      0.00
fast    +161.5      0.00       +13.2      0.00
======  ==========  =========  =========  =============

The paths that the bay and the group terms move were timed on their own. The
following table gives the worst slack of each class, setup at the slow corner
and hold at the fast corner. The slack of the same classes in route_5 was not
extracted, so the table has no column for it.

=================================== ============ ===========
Path                                Setup (ps)   Hold (ps)
=================================== ============ ===========
``axi_wready`` to the W register    +23.7        +47.4
W register to the ``axi_w`` pins    +80.3        +56.8
staging read to the rotator         +133.1       +44.1
within the rotator                  +97.0        +18.1
rotator to the W register           +55.3        +19.7
header store read to ``ntf_data``   +85.9        +43.1
group terms to the search           +47.1        +20.3
into the group terms                +276.8       +45.0
=================================== ============ ===========

The setup paths are these, from the timing reports.

.. code-block:: text

   axi_wready -> u_axi_writer.axi_wvalid$_DFFE_PP_/D
   u_axi_writer.axi_wdata[64]$_DFF_P_/QN -> axi_wdata[64]
   u_staging.slice_memory[3].line_word[11]$_DFF_P_/QN -> u_rotator.partial_data[339]$_DFF_P_/D
   u_rotator.input_index[0]$_DFF_P_/QN -> u_rotator.partial_last$_DFF_P_/D
   u_rotator.partial_word_shift[6][2]$_DFF_P_/QN -> u_axi_writer.axi_wdata[406]$_DFF_P_/D
   u_egress.u_output.output_data[141]$_DFF_P_/QN -> ntf_data[141]
   u_tracker.message_poison_mask[6]$_SDFF_PP0_/QN -> u_tracker.u_message_search.group_value[5][3]$_DFF_P_/D
   u_tracker.local_reset$_DFF_P_/QN -> u_tracker.message_poison_mask[4]$_SDFF_PP0_/D

The ``axi_wready`` path, which carries the port's 320 ps budget from the pin
under the bay, meets setup with +23.7 ps, and the rotator's hold across the
bay is +18.1 ps. None of these paths is the worst of the layout. The group
terms' next state has +276.8 ps, well above the 48 ps that the flow keeps
there for the late change.

8. Restructured RTL and bench
=============================

The group terms (commit efb7b4d) add 573 cells to the synthesis of the
frozen RTL (90,110 against 89,537, of which 980 in the tracker) and no
cycle. On the synthesis estimate the worst path into the search's stage-one
registers moved from -45.8 ps to -4.4 ps (ideal clock, 31 failing endpoints
before and 7 after), and on the routed layout the group registers' paths to
the search have +47.1 ps. The group-term check (``make group-terms``) finds
the eight registers in the synthesized netlist and fails on release 1.0's.
The bench on the new RTL gives header_latency_cycles 11 and line_rate_pct
99.948, as on release 1.0.

The equivalence checker did not prove the restructured RTL equal to the
frozen RTL: ``make equiv-frozen-rtl`` (from the reset, 16 ticks, 1800 s)
ended inconclusive after 1402 s with no relation found between the
registers, and tracker-only and netlist-against-netlist set-ups ended the
same way. A 152-entry model of the change alone is proved in 2 s.

The open equivalence tools stand in for that step (``make
equiv-frozen-open``, 4 jobs): the egress queue (561 s) and the egress output
stage (31 s), whose changes are a combinational refactor and an assertion,
match register by register, and the tracker (813 s) is proved by temporal
induction with the credit mask inside the partition of the message
eligibility, so that release 1.0's room register and the eight group terms
are compared through the 152 eligibility bits they feed. The proof starts
from equal shared registers and holds for every input sequence after that;
the SRAM and clock-gate cells are boxes matched by instance, and assertions
are not compared. With ``message_poison_mask <= credit_mask`` in a copy of
the RTL the tracker proof fails (every eligibility partition unknown, 1221
s).

9. Not checked
==============

The cause of the fifth small pin channel's density of 67.5% was not looked
into.

10. Sign-off
============

The whole sign-off run of this layout is recorded in run release_2: SIGNOFF
PASS in 28 groups, setup +4.7 ps, hold +13.6 ps, static drop 1.46%, with the
project's channel check failing by the track above.
