.. ============================================================================
.. route_8.rst : the base with spare cells
.. ============================================================================

=========================================
route_8: the base layout with spare cells
=========================================

1. Spare cells
==============

Route_8 is route_7 with 80 clusters of spare cells placed at the floorplan
(specification, section "Spare cells"; ``flow/spares.tcl``). The floorplan
reports them as follows.

.. code-block:: text

   spares: 80 clusters of 18 cells, 178.5 um2

The clusters are fixed cells, so the placer fills around them, and the
density limits of the regions count them. ``runs/route_8_spares.png`` shows
the clusters (red) on the outline and macros (``make spare-map``), and
``runs/route_8.png`` the routed layout.

2. Setup
========

With the clusters and route_7's flow, the channels stayed clear but the
routed base read +6.6 ps of setup, 10 ps below route_7. The worst paths run
from ``ntf_ready`` into the egress output stage's descriptor register and
into the message search's group values, whose regions (column and egress
output strip) each took about a point of density from the clusters. The
routed repair could not mend them by sizing. Table 1 lists the forms that
were tried.

.. table:: Table 1. Forms of route_8, flow figures

   ========================================  ===========  ==========  ==========  ============
   Form                                      Channels /   Setup (ps)  Hold (ps)   Kept
                                             macros /
                                             rest
   ========================================  ===========  ==========  ==========  ============
   route_7's flow                            0 / 2 / 7    +6.6        +17.0       no
   routed repair keeps 12 ps                 0 / 2 / 7    +7.7        +16.7       in the form
                                                                                  kept
   global-route repair keeps 12 ps           3 / 3 / 7    +16.7       +16.7       no
   tree repair keeps 12 ps                   0 / 4 / 6    +16.8       +17.5       yes
   ========================================  ===========  ==========  ==========  ============

The repair at the global route put three tracks of overflow into the channel
between the rows (x 135 to 151 um), where its new and larger cells stand.
The same margin at the clock tree stage leaves the global route to see the
repaired cells, and it kept the channels clear. Route_6 had 8 tracks over
the macros and 7 elsewhere, which route_8 does not exceed.

3. Densities
============

Table 2 gives the densities of the regions at placement, against route_7.

.. table:: Table 2. Densities at placement

   =================  =========  =========
   Region             route_7    route_8
   =================  =========  =========
   west strip         56.6%      57.4%
   column             58.8%      59.6%
   drain bay          58.1%      58.9%
   below the notch    58.1%      58.8%
   egress output      58.3%      59.6%
   small channel 4    65.9%      65.5%
   =================  =========  =========

Every region stays at or under its 60% limit. The fifth small pin channel
stays above it, as in route_7.

4. Sign-off
===========

The base was signed off in one whole run (``signoff run
signoff/kangra_hds.toml -j 7``, 41 minutes): **SIGNOFF PASS**, 29 checks
passed. Table 3 compares it with route_7's record.

.. table:: Table 3. Sign-off figures of the base

   ===============================  ===========  ===========
   Figure                           route_7      route_8
   ===============================  ===========  ===========
   setup, func SS                   +19.9 ps     +19.8 ps
   hold, func FF                    +16.5 ps     +17.1 ps
   IR drop                          1.79%        1.55%
   power, workload                  218.19 mW    218.49 mW
   port register skew               23.1 ps      16.2 ps
   cell area                        19,626 um2   19,968 um2
   wire length                      1.208 m      1.226 m
   ===============================  ===========  ===========

The power breakdown of this run replaces the early estimate in the
specification (section "Power grid").

5. Spares
=========

``make spares`` on the final layout finds all 1,440 spares in place, with
their masters, ties, clocks and scan links. Every spare flop's clock traces
to its port through buffers only. The check also reports the distance from
each standard cell to the nearest cluster: 24,461 of 142,734 cells are over
30 um away, up to 83.7 um, all in the macro channels (north pin channels,
channel between the rows), where no cluster may stand. Within the regions
no cell is more than about 33 um from a cluster.

6. Trials before freezing
=========================

The late change and the metal change were run on route_8 before it was
frozen (run records revision_4 and metal_1): the late change took 211 added
and 21 resized cells and moved 29 in its stage, and the page-0 guard took 25
spares in eight clusters, with the changed paths at +9.9 ps of setup at
sign-off.
