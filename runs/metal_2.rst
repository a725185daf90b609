.. ============================================================================
.. metal_2.rst : the page-0 guard made in metal on revision_5
.. ============================================================================

=============================================
metal_2: the page-0 guard made in metal again
=============================================

1. Run
======

Revision 1.3 (the page-0 guard) was made again on the final database of
revision_5 with ``make metal-patch metal-flow metal-final metal-gds``, in
the form that metal_1 kept. The patch generator and the stage report the
following.

.. code-block:: text

   metal patch: 29 spare cells in 8 clusters (52, 53, 58, 59, 64, 65, 70, 71), 28 head literals,
                5 pool loads of post valid, 1 loads of the pool drop
   metal: 29 spare cells of 29 patch cells, 6 base pins moved, 72 nets routed again
   metal: 0 violations left by the router

Two fixes of the patch generator (``flow/metal_patch.py``) came first. On
route_10's netlist the post register's load enable is an AND of two nets,
and post ready reaches the guard through a NOR and a repair buffer. The
generator had looked for a single net in each place.

2. Timing of the guard
======================

The metal stage and its final stage now read sign-off's extraction, so
they time the changed paths on sign-off's parasitics. In release 1.3 the stage
read -6.0 ps on the pool path where sign-off read +9.9 ps. That path was
timed again in the stage's own session with sign-off's SPEF in place of the
router's extraction and read +9.86 ps against -6.03 ps, so 15.9 ps of the
15.95 ps gap was extraction.

On a base of route_9's flow (route_10, form 3) the guard read -28.5 ps on
its flag path and -11.6 ps on its pool path, and route_10 keeps setup
margin for both. On route_10's first build, before its scan walk was fixed,
the guard read +4.8 ps and +51.9 ps and took a cluster more (0, where
counter 3's merge then stood). Table 1 compares the changed paths with
metal_1.

.. table:: Table 1. Worst setup of the guard's paths at SS

   ==================================  ===========  ===========
   Reading                             metal_1      metal_2
   ==================================  ===========  ===========
   metal stage, flag paths             -0.3 ps      +25.1 ps
   metal stage, pool path              -6.0 ps      +60.6 ps
   sign-off, flag paths                not read     +32.6 ps
   sign-off, pool path                 +9.9 ps      +61.0 ps
   sign-off, whole layout              +9.9 ps      +19.7 ps
   ==================================  ===========  ===========

The worst flag path runs from the FIFO read pointer
(``u_host_link.read_binary[0]``) through the head mux to a literal, then
through a NOR2 of cluster 71, the AND4 of cluster 59 and the select AOI22 of
flag 1 in cluster 65 to the flag flop (``spare_70_flop_0``). The pool path
runs from that flag flop into the ring addresses of pool 0. The worst path
of the whole layout is the base's, from ``ntf_ready`` to the egress
output's skid gate.

The pool path now reads within 0.4 ps of sign-off. The flag path reads
7.5 ps kinder at sign-off than in the stage, although both read the same
parasitics. The stage sees a slew of 103 ps at the flag flop's D pin
behind the AOI22, and the difference was not traced further.

3. Ring enables
===============

The ring gates take a superset enable that the guard does not reach, so the
guard adds a gate to the rings' macro enables and nothing to the gates'
enable pins. Table 2 gives the setup slack at SS at those pins on the
metal-changed layout, on sign-off's extraction.

.. table:: Table 2. Setup slack at the ring enables, revision 1.3 layout (ps)

   ======  ==========  ==========  ==========
   Pool    ce_in       we_in       gate ENA
   ======  ==========  ==========  ==========
   0       146.4       208.2       428.9
   1       160.3       200.5       483.2
   2       138.4       159.9       442.0
   3       129.8       191.8       465.3
   4       131.8       184.2       478.3
   5       195.7       182.1       487.1
   6       217.0       201.0       480.7
   7       195.3       236.1       476.5
   ======  ==========  ==========  ==========

No timing path runs from a spare flop of the guard to any ring gate's
enable pin.

4. Spares used
==============

Table 3 lists the spares that the guard takes. Each stands 0.4 to 30.3 um
(median 11.1 um) from the point that the generator aims at.

.. table:: Table 3. Spares of the page-0 guard

   =======  ====================================  ==========================================
   Cluster  Cells                                 Use
   =======  ====================================  ==========================================
   52       NOR2                                  compare of flag 0
   53       NOR2                                  compare of flag 1
   58       2 NOR2                                compare of flag 0
   59       2 NOR2, AND4, BUFx4f                  compare of flag 1, post valid to the
                                                  pools' gate
   64       AOI22, 2 AND4, 2 NOR2, SDFH           select, load term and compare of flag 0,
                                                  drop flop
   65       AOI22, 2 AND4, 2 NOR2, OR4            select, load term and compare of flag 1,
                                                  page-0 drop into counter 3
   70       AOI22, AND4, INVx1, 2 NOR2, 2 SDFH    pools' gate, drop pulse, compare of
                                                  flag 0, both flags
   71       2 NOR2                                compare of flag 1
   =======  ====================================  ==========================================

5. Checks
=========

Revision 1.3 was signed off in the same ``make signoff`` run as the base
and the revised logic: SIGNOFF PASS with 29 checks passed. The frozen check
finds no change in the base layers, ports, pins, pin order, outline, clock
tree or the grid's M8 and M9, and the goals count 0 cells added, removed,
resized and moved. Sign-off counts 73 nets routed again, one more than the
stage. Its figures are setup +19.7 ps, hold +11.7 ps, 147.03 mW on the
workload and 1.03% IR drop. The rtl check reads as follows.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2166 s
           note: not a full proof: 1300 of 84655 compare points rest on 20000 random cycles

The guard's flops are spare flops under their base names, so the rtl check
pairs them with no register of the RTL and the points behind them rest on
random cycles, as in metal_1. The project's checks that follow the run
passed: scan shift through all 32 chains (27,231 flops, 0 wrong bits, the
guard's three flops on their chains), the four-state reset (13 of 13), the
SLVT share (0%), the clock-path slew and the spare check with the used
list (31 cells used, the 29 spares and two tie cells, the other spares
untouched).

The equivalence of the metal-changed netlist with its RTL, with the
register map of the guard's flops (``make equiv-metal``), ends without an
answer (exit 2) on release 1.3's data and on that of route_10's first
build, as the revised layout's proof does, and its bad input fails as not
equivalent (exit 1). It was not run again on the rebuilt layout. The target
stays listed as open, and sign-off's rtl check keeps the guard's registers
under ``[[retimed]]``.
