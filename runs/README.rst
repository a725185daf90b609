==================
Runs of kangra_hds
==================

1. Runs
=======

Every run is of the full design, at TRACKER_ENTRIES = 144 up to route_2 and
at 152 from route_3 on (the frozen RTL of release 1.0, and from route_6 on
that of revision 1.1), synthesized in LVT
at the slow corner (SS, 0.63 V, 100 C), with scan flops and the instantiated
clock gates. Timing is the functional mode at the slow corner with the 5%
derates, 20 ps setup uncertainty and ideal clocks, on wires estimated from
the placement. The SRAM figures rest on typical-only views and are
estimates. Overflow is that of a trial global route of the placed design,
in tracks, split into the macro pin channels, the area over the macros and
the rest of the core.

The following table lists the runs. A run with several placement seeds has
a row for each seed.

=========== ====== ========= ========= ========= ======== ======================== ========== ============
Run         Seed   Stage     WNS (ps)  TNS (ns)  Hold     Overflow (channels /     DRC        Area (um2)
                                                          macros / rest)
=========== ====== ========= ========= ========= ======== ======================== ========== ============
place_1     1      placement -296.9    -99.3     not run  285 / 648 / 317          not routed 42,269
place_1     2      placement -298.0    -92.5     not run  417 / 565 / 481          not routed 42,254
place_1     3      placement -275.8    -52.5     not run  677 / 980 / 674          not routed 42,186
place_2     1      placement -220.3    -82.6     not run  87 / 356 / 405           not routed 42,182
place_2     2      placement -329.6    -121.0    not run  65 / 241 / 271           not routed 42,193
place_2     3      placement -267.2    -113.0    not run  65 / 213 / 300           not routed 42,186
route_1     1      GDS       +8.5      0         +3.6 ps  32 / 234 / 197           0          43,472
route_2     1      placement 0.0       0         not run  not routed               not routed 43,150
route_2     1      GDS       +3.7      0         +1.9 ps  58 / 139 / 76            0          45,774
route_3     1      GDS       -3.3      -0.015    +8.7 ps  25 / 45 / 40             0          46,683
route_4     1      GDS       +4.5      0         +8.7 ps  25 / 45 / 40             0          46,684
route_5     1      GDS       +13.5     0         +8.0 ps  18 / 35 / 13             0          46,506
revision_1  1      GDS       +2.5      0         +5.9 ps  not run                  0          46,556
route_6     1      GDS       +13.1     0         +13.2 ps 1 / 8 / 7                0          46,517
revision_2  1      GDS       +13.6     0         +13.2 ps not run                  0          46,543
route_7     1      GDS       +16.6     0         +16.9 ps 0 / 1 / 2                0          46,660
revision_3  1      GDS       +7.0      0         +13.7 ps not run                  0          46,687
route_8     1      GDS       +16.8     0         +17.5 ps 0 / 4 / 6                0          47,002
revision_4  1      GDS       +14.5     0         +11.5 ps not run                  0          47,031
metal_1     1      GDS       -6.0      -0.01     +11.5 ps not run                  0          47,031
route_9     1      GDS       +30.9     0         +11.2 ps 0 / 9 / 4                0          45,299
route_10    1      GDS       +19.0     0         +11.7 ps 1 / 1 / 4                0          45,100
revision_5  1      GDS       +19.6     0         +11.7 ps not run                  0          45,123
metal_2     1      GDS       +19.6     0         +11.7 ps not run                  0          45,123
route_11    1      GDS       +29.6     0         +8.1 ps  2 / 0 / 10               0          45,545
revision_6  1      GDS       +16.7     0         +8.1 ps  not run                  0          45,571
metal_3     1      GDS       +16.8     0         +8.1 ps  not run                  0          45,571
route_12    1      GDS       +25.4     0         +11.5 ps 0 / 18 / 34              0          45,672
revision_7  1      GDS       +7.8      0         +3.2 ps  not run                  0          45,697
metal_4     1      GDS       +7.9      0         +3.2 ps  not run                  0          45,697
route_13    1      GDS       +28.8     0         +11.1 ps 0 / 2 / 20               0          45,751
revision_8  1      GDS       +24.1     0         +10.3 ps not run                  0          45,776
metal_5     1      GDS       +24.1     0         +10.3 ps not run                  0          45,776
=========== ====== ========= ========= ========= ======== ======================== ========== ============

Area is the placed cell area with macros, taps, port buffers and repair
buffers. The revision_1 and revision_2 rows are the layout stage of the
late change on route_5's database and on the 1.1 base of commit cce4ec8,
with the incremental route of their changed nets, and revision_3 that on
route_7, revision_4 that on route_8 and revision_5 that on route_10; their
macro channels were not routed again. Route_8 is route_7 with the spare
cells, and metal_1 the metal-only change on revision_4, which adds no cell
and reads -6.0 ps in the flow against +9.9 ps at sign-off. Metal_2 is the
same change on revision_5. Route_9 and route_10 are the bases of release 1.4
with a clock gate for each SRAM macro. The row of route_10 is its rebuild
after the scan chains' fix. Its first build read +33.3 ps and +11.0 ps with
0 / 1 / 7 tracks of overflow, and one of its scan chains was broken (run
record route_10). Route_11 is route_10's flow with the staging drain's
held-line register and the notch's corner at y 108.00 um, and revision_6 and
metal_3 are the late change and the page-0 guard on it. Route_12 is
route_11's flow with the configuration responses' new path and the top ends
of the north pin channels held to 30%, and revision_7 and metal_4 are the
late change and the page-0 guard on it. Route_13 is route_12's flow with
the four-place message buffer and the first north pin channel held to 50%,
and revision_8 and metal_5 are the late change and the page-0 guard on it.
Up to route_6 the final
stage read the port budgets before its extraction, so the setup of those
routed runs can be kinder than sign-off's. Route_6 read +13.1 ps against
sign-off's +4.7 ps (run record route_7). Hold is not timed before the clock tree is built.

A routed run is timed with propagated clocks, on the router's extraction up
to route_8 and on sign-off's extraction from route_9 on.
Its WNS and TNS are those of the slow corner, and its hold is the worst of
the slow and fast corners. Its overflow is that of the last global route,
in which the channels are every gap under 20 um between two facing macros,
the channel between the rows included. DRC counts the violations that the
router left.

2. Records
==========

- ``place_1.rst``: the floorplan as first drawn, whose notification ports
  and south macro row failed.
- ``place_2.rst``: the floorplan in use, with the worst paths by unit that
  the RTL has to shorten (``place_2.png`` is its picture).
- ``route_1.rst``: the first pass from the placement to the GDS, with the
  clock tree's figures, the channel overflow that remains and the run
  times (``route_1.png`` is its picture).
- ``route_2.rst``: 144 entries with the registered unit boundaries, setup
  repair at placement, and the first whole sign-off run on its layout
  (``route_2.png`` is its picture).
- ``route_3.rst``: the frozen RTL at 152 entries with the new grid, scan
  enable repair, channel and clock-tree changes, and the whole sign-off run
  on its layout, which missed setup on ``ntf_ready`` paths (``route_3.png``
  is its picture).
- ``route_4.rst``: the timing ECO stage on the routed database of route_3's
  flow, and the whole sign-off run on its layout.
- ``route_5.rst``: the cut table of the south row, the cause of the
  macro-channel overflow and five attempts at it; the base revision's
  layout (``route_5.png`` is its picture).
- ``revision_1.rst``: the late change on route_5's routed database, seven
  attempts at its timing and count, the revised layout and its sign-off
  (``revision_1.png`` is its picture).
- ``route_6.rst``: base revision 1.1, with the drain bay in the middle of
  the south row, the group terms of the message search and the margin for
  the late change; the planned and measured cut tables and three attempts
  at the channel overflow.
- ``release_1.rst``: ``make signoff`` from a clean checkout, which rebuilt
  both layouts bit for bit and ran both sign-off configurations and the own
  checks; the equivalence runs on the revised layout; release 1.0 without a
  release run.
- ``revision_2.rst``: the late change on the 1.1 base, first as a trial
  (commit cce4ec8) before its freeze and then on the frozen base route_6,
  with the patch's cost by part, the counts against 300 and 800, where the
  repair went, and the slack of the changed paths before and after
  (``revision_2.png`` is its picture, ``route_6.png`` that of the base).
- ``release_2.rst``: ``make signoff`` from a clean checkout of release 1.1,
  which rebuilt both layouts bit for bit and ran both sign-off
  configurations and the own checks.
- ``route_7.rst``: base of release 1.2, with the cause of route_6's last
  track, the flow's timing against sign-off's, three attempts and their
  forms, the channel map before and after, and the fifth small pin channel
  (``route_7.png`` is its picture).
- ``revision_3.rst``: the late change on route_7, with the buffering of its
  long new nets and the counts against 300 and 800 (``revision_3.png`` is
  its picture).
- ``release_3.rst``: ``make signoff`` from a clean checkout of release 1.2
  and the release runs of both configurations.
- ``route_8.rst``: base of release 1.3, route_7 with 80 clusters of spare
  cells, the setup margin that the clusters asked for, densities, the spare
  check and the base's sign-off run (``route_8.png`` is its picture,
  ``route_8_spares.png`` the spare clusters on the outline).
- ``revision_4.rst``: the late change on route_8, the trace of release 1.2's
  setup gap on the path from ``ntf_credit[3]`` and the stage's new margin,
  and the revised layout's sign-off run.
- ``metal_1.rst``: the page-0 guard made in metal on revision_4, the forms
  of its compare, the spares that it uses and its checks.
- ``release_4.rst``: ``make signoff`` from a clean checkout of release 1.3
  and the release runs of the three configurations.
- ``route_9.rst``: the first trial of the release 1.4 base, with a clock
  gate for each SRAM macro, scan chains stitched again by clock leaf, hold
  repaired by class and the routed stages on sign-off's extraction, the hold
  gap by class and the base's sign-off run.
- ``route_10.rst``: base of release 1.4, the forms tried for the page-0
  guard's setup margin and the overflow, the broken scan chain of its first
  build and its fix, densities, hold gap and hold cells by class, area and
  power by class of cell and the base's sign-off run (``route_10.png`` is
  its picture).
- ``revision_5.rst``: the late change on route_10, its tries against the
  limit of 300 and the hold of a new scan link, and the revised layout's
  sign-off run.
- ``metal_2.rst``: the page-0 guard made in metal on revision_5, its timing
  on sign-off's extraction, the ring enables, the spares that it uses and
  its checks.
- ``route_11.rst``: base with the staging drain schedule, the restated drain
  check and the full notch, the tests that failed before the change, the
  figures against route_10, a trial of a larger credit margin and the
  base's sign-off run (``route_11.png`` is its picture).
- ``revision_6.rst``: the late change on route_11, its nine tries at setup
  and the revised layout's sign-off run.
- ``metal_3.rst``: the page-0 guard made in metal on revision_6, the patch
  finder's fix, the spares that it uses and the sign-off run.
- ``route_12.rst``: base with the configuration responses at one per
  cycle, the test that failed before the change, the attempts at the
  macro-channel overflow on the new netlist, the figures against route_11
  and the base's sign-off run (``route_12.png`` is its picture).
- ``revision_7.rst``: the late change on route_12 and the revised layout's
  sign-off run.
- ``metal_4.rst``: the page-0 guard made in metal on revision_7, the spares
  that it uses and the sign-off run.
- ``route_13.rst``: base with the four-place message buffer, the tests that
  failed before the change, the floorplans tried on the new netlist, the
  figures against route_12 and the sign-off run of the three configurations
  (``route_13.png`` is its picture).
- ``revision_8.rst``: the late change on route_13, the patch script's
  changes for the new netlist and the revised layout's sign-off run.
- ``metal_5.rst``: the page-0 guard made in metal on revision_8, the patch
  finder's changes, the spares that it uses and the sign-off run.
