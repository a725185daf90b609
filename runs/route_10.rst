.. ============================================================================
.. route_10.rst : base of release 1.4
.. ============================================================================

====================================================
route_10: base of release 1.4 with gated SRAM clocks
====================================================

1. Changes against route_9
==========================

Route_10 is the base of release 1.4. Its flow is route_9's with the
following changes.

- The routing stage repairs hold only at the SRAM pins (20 ps), and the
  routed ECO repairs every class to 7 ps.
- From the clock tree on, the base keeps setup margin for the page-0 guard
  of revision 1.3: 135 ps on the FIFO head paths into the post register and
  125 ps on the paths from post valid (``flow/change_margin.tcl``).
- The drain bay's two top corners and the tracker's search block have a
  density cap of 45% (``flow/floorplan.tcl``).
- The re-stitch of the scan chains after the clock tree walks through every
  kind of buffer and inverter (section 3).
- A new flop of the late change joins a chain on its own leaf (run record
  revision_5), and the metal patch generator takes the new post register
  logic (run record metal_2).

The routing and final stages report the following.

.. code-block:: text

   congestion: channel overflow 1 tracks in 1 of 21 macro channels (0 listed ones missing), over macros 1, elsewhere 4
   eco: 2942 cells changed (2929 added, 13 resized, 0 removed), 0 moved, 13532 nets routed again
   final: slow         19.0       0.00       29.3       0.00
   final: fast        154.9       0.00       11.7       0.00

``runs/route_10.png`` is the routed layout.

2. Forms
========

Route_9 left 9 tracks of overflow over the macros, and the page-0 guard had
not been made on it. Made on a base of route_9's flow (form 3 below), the
guard read -28.5 ps on its flag path and -11.6 ps on its pool path in the
metal stage, on sign-off's extraction. The flag path runs from a FIFO head
literal through a NOR2, an AND4 and an AOI22 to a flag flop. The literal
arrives at the end of the head read mux, where the base kept +96 ps. The
pool path runs from a spare flag flop through the AOI22 pool gate and the
pool logic to a ring address, through three hold delay cells, where the
base kept +99 ps. The base must therefore keep the guard's delay as setup
margin. Table 1 lists the forms that were tried. The guard column gives its
worst setup in the metal stage on the flag paths and on the pool path.

.. table:: Table 1. Forms of route_10, flow figures

   ====  ==========================================  ==============  =============  ========
   Form  Flow                                        Overflow        Guard (ps)     Kept
                                                     (channels /
                                                     macros / rest)
   ====  ==========================================  ==============  =============  ========
   1     route_9's, SRAM gates left or right of      2 channels /    not made       no
         their clock pin                             6 / 7
   2     route_9 (gates on the nearest free edge,    0 / 9 / 4       not made       no
         routing stage 6 ps on reg and scan)
   3     routing stage 0 ps on reg and scan,         0 / 7 / 5       -28.5 / -11.6  no
         routed ECO 7 ps
   4     as 3, guard margins from placement on       1 / 10 / 10     not made       no
   5     as 4, routing stage on SRAM pins only       3 tracks in 2   not made       no
                                                     channels /
                                                     13 / 4
   6     guard margins from the clock tree on,       0 / 6 / 10      not made       no
         routing stage on SRAM pins only
   7     as 6, routing stage 0 ps on reg and scan    2 channels /    not made       no
                                                     2 / 6
   8     as 6, density caps at the bay's top         0 / 1 / 7       +4.8 / +51.9   first
         corners and the search block                                               build
   9     as 8, scan walk fixed                       1 / 1 / 4       +25.1 / +60.6  yes
   ====  ==========================================  ==============  =============  ========

In form 1, two channels of the header store overflowed where the gates and
their buffers stood in the channel. Each gate was then moved to the macro
edge nearest its pin, outside a channel where the macro has such an edge.
With the guard margins at placement (form 4), timing-driven spreading put
10 tracks over the macros and 10 elsewhere, so the margins start at the
clock tree. Hold repair of the register and scan classes at the routing
stage added cells in the channels (forms 5 and 7), and it is left to the
routed ECO.

The remaining overflow of form 6 stood at the drain bay's walls near its top
(x 98 to 99 um and 133 to 135 um, y 78 to 92 um), where it had stood in
every base from route_8 on, and at the tracker's search block (x 269 to
278 um, y 40 to 50 um), as in most forms. The bay's wires turn north there
past the staging macros' corners, and the search's group terms cross in the
block. The density caps of form 8 left 1 track over the macros and 7
elsewhere.

Form 9 differs from form 8 only in the scan links of chain 4 (section 3),
but every stage from the clock tree on ran again on them. Its global route
put 1 track of overflow into the second south pin channel (x 74.86 to
81.43 um), in one gcell at the channel's east macro edge (x 82.1 um,
y 78.1 um) on two nets, so route_10 misses the bar of no overflow in the
21 macro channels by one track.

3. Scan chain 4 of the first build
==================================

The first whole run on form 8 passed the base's sign-off, but the scan
shift check that follows it failed.

.. code-block:: text

   FAIL scan chains: chain 4 forks after 222 flops: {{\u_staging.status_known[4]$_SDFFE_PP0P_} 0} {{\u_header_store.transit_data[0]$_DFF_P_} 0}
   FAIL scan chains: 637 of 27218 scan flops are on no chain

The re-stitch after the clock tree walks each chain from its scan input to
the next flop's scan input through buffers and inverters, and it followed
only cells named BUF and INV. At placement, repair had put an INVx2 and a
CKINVDCx20 on the link from ``u_header_store.transit_data[26]`` to
``transit_data[0]``, so the walk of chain 4 stopped at ``transit_data[26]``
after 397 of its 859 flops. Those 397 were stitched again and the scan
output moved to the last of them, while ``transit_data[0]`` and the 461
flops behind it kept their old links and hung on ``transit_data[26]``'s
output beside its new successor. Route_9's netlist fails the same check
(chain 3 walked 443 of 860 flops, 421 flops on no chain). The walk now
follows CKINV and HB cells too, and the stage stops with an error where a
chain's walk does not reach its scan output. After the fix all 27,218 scan
flops of the base trace to their chains, and the reorder report reads as
follows.

.. code-block:: text

   scan: chains ordered by clock leaf, links across leaves 16193 before and 2933 after, 1186 from an earlier leaf to a later one, 170 buffers without loads removed

4. Densities
============

Table 2 gives the densities of the regions at placement.

.. table:: Table 2. Densities at placement

   ==========================  =========  =========  =========
   Region                      route_8    route_9    route_10
   ==========================  =========  =========  =========
   west strip                  57.4%      57.7%      57.6%
   column                      59.6%      59.4%      59.5%
   channel between the rows    42.2%      42.8%      42.4%
   drain bay                   58.9%      59.0%      58.9%
   below the notch             58.8%      58.7%      58.4%
   egress output               59.6%      59.5%      59.5%
   small channel 4             65.5%      64.6%      66.2%
   ==========================  =========  =========  =========

Every region stays at or under its limit (60%, and 45% between the rows).
The fifth small pin channel stays above 60%, as in route_8, because the
fragment maps' word registers stand beside their pins in that channel.

5. Hold
=======

Table 3 gives the gap between each reading of the flow and sign-off's
extraction at FF, over the endpoints whose sign-off hold slack is under
60 ps, on the final layouts (``flow/hold_gap.tcl`` and ``flow/hold_gap.py``
with the SPEF of this run's sign-off).

.. table:: Table 3. Hold gap, flow reading less sign-off, worst / 99th percentile (ps)

   ==========================  ==============  ==============  ==============
   Reading, run                SRAM pins       Scan links      Registers
   ==========================  ==============  ==============  ==============
   placement, route_9          42.5 / 26.9     46.2 / 6.0      30.5 / 10.0
   placement, route_10         65.2 / 42.0     36.8 / 6.6      31.5 / 12.1
   global route, route_9       39.2 / 16.6     27.1 / 5.6      20.7 / 7.4
   global route, route_10      27.4 / 16.6     18.8 / 5.5      22.4 / 9.2
   sign-off's extraction,      0.00 / 0.00     0.00 / 0.00     0.00 / 0.00
   route_9 and route_10
   ==========================  ==============  ==============  ==============

The routed ECO reads exactly what sign-off reads, so its 7 ps margin carries
to sign-off. The worst sign-off hold at FF is 11.7 ps on scan links,
12.6 ps on register paths, 16.8 ps at SRAM pins and 23.9 ps at ports
(route_9: 11.2, 12.9, 20.7 and 25.3 ps).

Table 4 counts the hold cells of the final layout by the stage that added
them and the class that they lead to (``flow/hold_cells.tcl`` on each
stage's database and ``flow/cell_budget.py``).

.. table:: Table 4. Hold cells by stage and class

   ===========  =======  ========  =======  ========  =======  ========
   Class        Clock tree         Routing            Routed ECO
   -----------  -----------------  -----------------  -----------------
   \            route_9  route_10  route_9  route_10  route_9  route_10
   ===========  =======  ========  =======  ========  =======  ========
   sram         1,402    1,155     1,672    792       102      167
   scan         522      564       734      0         484      832
   reg          1,648    1,449     2,359    0         350      1,876
   port         0        0         15       0         38       0
   other        221      188       470      136       46       54
   all          3,793    3,356     5,250    928       1,020    2,929
   area (um2)   295.8    263.9     309.3    54.7      59.5     170.9
   ===========  =======  ========  =======  ========  =======  ========

Route_10 carries 7,213 hold cells (489.5 um2) against route_9's 10,063
(664.6 um2). The 1,396 on scan links are under the goal of 4,640. The
routed ECO now makes the register and scan repair that the routing stage
made before, on sign-off's extraction, and needs fewer cells for it.

6. Area and power
=================

Table 5 gives the standard-cell area and the power on the workload by class
of cell (``flow/cell_budget.py`` with each run's sign-off).

.. table:: Table 5. Area and power by class of cell

   ======================================  ==========  ==========  ==========  ==========
   Class                                   route_9     route_10    route_9     route_10
                                           (um2)       (um2)       (mW)        (mW)
   ======================================  ==========  ==========  ==========  ==========
   sequential cells from synthesis         9,933.3     9,922.9     30.42       30.36
   combinational cells from synthesis      6,080.1     6,042.7     6.23        6.32
   hold cells                              664.6       489.5       1.83        1.49
   clock tree                              419.1       435.9       13.16       13.67
   SRAM clock gates and their buffers      13.6        13.7        0.23        0.23
   other repair buffers                    971.8       978.3       4.10        4.01
   spare and tie cells                     182.5       182.6       0.28        0.28
   SRAM views                                                      31.35       31.37
   macro figures as specified                                      59.20       59.20
   total                                   18,265.1    18,065.6    146.80      146.93
   ======================================  ==========  ==========  ==========  ==========

Route_10 stays 934 um2 under the area goal of 19,000 um2 and 38.1 mW under
the power goal of 185 mW. Against route_9 the hold cells give back 175 um2
and 0.34 mW, and the clock tree has 91 more buffers (66 of them on the
leaves), which draw 0.51 mW more.

7. Sign-off
===========

The base, the revised logic and revision 1.3 were signed off in one
``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` (115 minutes).
The base's run gave SIGNOFF PASS with 28 checks passed, and the record
wrote 16 figures to ``runs/signoff.csv``. The target ended with ``make
signoff: failed: channels``. The first build's base run had passed sign-off
as well. Table 6 compares the figures with route_8 and route_9.

.. table:: Table 6. Sign-off figures of the base

   ===============================  ===========  ===========  ===========  ===========
   Figure                           route_8      route_9      route_10,    route_10
                                                              first build
   ===============================  ===========  ===========  ===========  ===========
   setup, func SS                   +19.8 ps     +31.4 ps     +33.3 ps     +17.7 ps
   hold, func FF                    +17.1 ps     +11.2 ps     +11.0 ps     +11.7 ps
   IR drop                          1.55%        1.18%        1.02%        1.03%
   power, workload                  218.49 mW    146.80 mW    146.94 mW    146.93 mW
   port register skew               16.2 ps      18.5 ps      21.2 ps      19.7 ps
   clock slew, sign-off figure      34.2 ps      34.9 ps      34.6 ps      37.4 ps
   cell area                        19,968 um2   18,265 um2   18,048 um2   18,066 um2
   wire length                      1.226 m      1.315 m      1.316 m      1.312 m
   ===============================  ===========  ===========  ===========  ===========

The worst setup path at sign-off (+17.7 ps) runs from ``ntf_ready`` to the
enable of the egress output's skid gate (``u_egress.u_output.u_skid_gate``),
which the final stage read at +19.0 ps. The 1.3 ps between the two
readings was not traced. Every figure meets its bar (setup at least +10 ps, hold at least +6 ps, port
registers within 30 ps, IR drop within 3%). The SRAM figures rest on
typical-only views and are estimates.

The project's checks that follow the run passed but one. The floorplan and
macro supply checks passed, the scan shift passed on all 32 chains with
0 wrong bits, the four-state reset left 13 of 13 control outputs known, the
SLVT share is 0%, and the clock-path slew is at most 53.2 ps at SS (limit
60 ps). The spare check finds all 1,440 spares in place and unused, and no
standard cell is more than 83.6 um from a cluster. The channel check failed
on the track in the second south pin channel.

.. code-block:: text

   FAIL channels            1 tracks of overflow in 1 of 21 macro channels
        channel 73.78 6.48 82.51 90.48 um: 1 tracks

8. SRAM clocks
==============

On the final layout, timed on sign-off's extraction with the 5% derates,
the register clock pins have a mean arrival of 346.0 ps at SS and 182.3 ps
at FF. The clock reaches the 26 macro pins at 337.4 to 372.7 ps at SS and
175.3 to 195.8 ps at FF, and the slew at the macro pins is at most 28.0 ps.

9. Open
=======

The following were left open by this run.

- The track of overflow in the second south pin channel breaks the bar of
  no overflow in the 21 macro channels. ``make signoff`` lists the channel
  check as failed, and the miss stands in ``signoff/pending`` with its
  figure. Form 9 shows that a change of scan links alone can bring it
  back, so a fix must be judged on more than one build.
- The fifth small pin channel stays at 66.2% at placement.
- The gap of 1.3 ps between the final stage and sign-off on the worst setup
  path, where both read the same extraction, was not traced.
- The forms of table 1 were judged on the flow's figures. Only the first
  build and the rebuild were signed off.
