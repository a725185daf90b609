.. ============================================================================
.. metal_1.rst : the page-0 guard made in metal on revision_4
.. ============================================================================

===============================================
metal_1: the page-0 guard made in metal alone
===============================================

1. Run
======

Revision 1.3 (the page-0 guard) was made on the final database of
revision_4 with ``make metal-patch metal-flow metal-final metal-gds``. The
patch generator reads the revised layout's netlist and DEF, the spare list
and the arrival times of the FIFO head nets (``flow/metal_patch.py``), and
the stage rewires the spares and routes the touched nets again
(``flow/metal.tcl``, about 15 seconds).

.. code-block:: text

   metal patch: 25 spare cells in 8 clusters (52, 58, 59, 64, 65, 66, 70, 71), 34 head literals,
                5 pool loads of post valid, 1 loads of the pool drop
   metal: 25 spare cells of 25 patch cells, 6 base pins moved, 73 nets routed again
   metal: 0 violations left by the router

2. Forms of the guard
=====================

The FIFO head's page ID reaches the post register through the read
multiplexer, behind the read pointer's decode, and the last of its nets
arrive about 805 ps into the 975 ps that a flop beside the post register
allows at SS. The guard went through the following forms, each judged on
the stage's extracted timing of its changed paths and, for the last two, on
a sign-off timing run (``signoff run signoff/kangra_hds_metal.toml --only
slack``).

.. table:: Table 1. Forms of the guard

   =================================================  =====  ==============  ==============
   Form                                               Cells  Flag path (ps)  Pool path (ps)
   =================================================  =====  ==============  ==============
   one flag from the post register's next page        16     -87.8           +2.9
   one flag from the head nets, loaded with the post  20     -125.7          +3.1
   as above, latest nets last                         20     -71.0           -17.6
   four flags of 7 bits, OR and AND into the pools    28     +2.7            -91.9
   two flags of 14 bits, one AOI22 into the pools     22     -6.7            -38.2
   as above, load and latest net at the last gate     24     -13.2           -6.1
   as above, compares kept to a column of clusters    25     -0.3            -6.0
   =================================================  =====  ==============  ==============

The form in the second row from the bottom read -2.5 ps at sign-off on the
flag path (two endpoints). The kept form reads +9.9 ps of setup and +10.9 ps
of hold at sign-off. The guard uses no tie-high: a tie-high first connected
by the change read as a cell added to the netlist in sign-off's frozen
count, so the AND gates repeat an input instead.

3. Spares used
==============

Table 2 lists the spares that the guard takes. Each stands 0.4 to 24.7 um
(median 10.2 um) from the point that the generator aims at, the mean of the
pins that it joins or, for the flags and their selects, a point between
their inputs and the pools' gate. The stage routed 73 nets again, and
sign-off's frozen check counts 75 nets rerouted, two more than the stage
touched.

.. table:: Table 2. Spares of the page-0 guard

   =======  ====================================  ==========================================
   Cluster  Cells                                 Use
   =======  ====================================  ==========================================
   52       BUFx4f                                post valid, inverted, to the pools' gate
   58       2 AND4, 2 NOR2                        compare of flag 1
   59       2 AND4, NOR2                          compare of flag 0
   64       2 AND4, AOI22, 2 NOR2, SDFH           load term and select of flag 1, drop flop
   65       2 AND4, AOI22, NOR2                   load term and select of flag 0
   66       OR4                                   page-0 drop into counter 3
   70       AOI22, 2 SDFH, AND4, INVx1            pools' gate, both flags, drop pulse
   71       AND4                                  compare of flag 0
   =======  ====================================  ==========================================

4. Checks
=========

``make metal-checks`` passed on the metal-changed layout: the scan shift
through all 32 chains (0 wrong bits, the guard's three flops on their
chains), the four-state reset (13 of 13 control outputs known), the SLVT
share (0%), the clock-path slew at every corner and mode, and the spare
check with the used list (25 spares and one tie cell used, the other 1,414
spares untouched).
