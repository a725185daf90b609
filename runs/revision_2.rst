.. ============================================================================
.. revision_2.rst : the late change on the 1.1 base, trial and final
.. ============================================================================

=============================================
revision_2: the late change on the 1.1 base
=============================================

1. Run
======

The base of commit cce4ec8 (drain bay floorplan, group terms of the message
search, flow-only change margin) was built from its synthesis to its final
database with ``THREADS=6``. Its final timing is setup +5.8 ps at SS and hold
+7.8 ps at FF. The late change was then applied to that database as the
project builds it: ``make revision-patch revised-final revised-gds
revised-netlist``. The stage ran in 40 seconds. The base is not frozen yet,
so this run is the trial of the change that the plan (section 11) asks for
before the freeze.

2. Patch
========

The patch reaches the base in three ways: pins of base gates moved to the
net of another pin of the same gate, base pins moved to nets of the patch,
and new cells. The following table gives each part's cost in new cells, as
synthesis built ``eco/revision.v`` (123 cells, 13 of them flops).

=============================== ======= ==========================================
Part                            Cells   Form
=============================== ======= ==========================================
Group terms of the search (F9)  0       the credit pin of each group's next-state
                                        gate moves to its room net (8 pins)
Poison order                    0       10 pins of 6 gates at the edge of the
                                        counts' logic move to a net of their
                                        gate
Kill compare                    31      12 selects, 12 XNOR, AND tree, qualifiers
Kill window                     36      7 flops, 4-bit count from 10, empty flag
Output register kill            8       2 gates for each of 3 flags, ride term
Slot release                    5       1 flop, OR into ``release_landed``
Credit refund                   34      4 flops, 8 selects, 8 OR at
                                        ``credit_return``, 3 group captures, merge
Credit hold                     9       1 flop and its next state, the hold term,
                                        2 gates at reset pins for 6 flags, 2 AND
                                        at data pins
Total                           123
=============================== ======= ==========================================

The first trial moved only the two pins of each entry's grant gate, as on
route_5. The sign-off command's rtl check then failed: 156 registers' next
states differed from the revised RTL, all through the 170 registers of the
base's poison counts. Repair had copied entry 0's grant term into two gates
(``remap17473``, ``remap18355``), which still read the counts. The patch now
moves every pin at the edge of the logic that the counts hold constant once
they are zero (10 pins), and the script checks by simulation that no next
state outside the counts depends on them. Without the two copies that check
fails on ``u_egress.message_stage_config``'s next state.

The parts cannot be made smaller for the following reasons.

- The compare needs the head beat's tag and generation (12 bits). The base
  selects them between the skid and transit registers, but behind the
  selection's buffer tree for the 512-bit data bus, where they arrive 215 to
  235 ps after the registers. The compare path has 4.6 ps after the change,
  so the patch selects again from the register outputs.
- The window's flops, the count and its length are those of the revised
  RTL, and each output flag has its own kill condition, met in the last two
  gates so that ``ntf_ready`` passes two gates.
- The refund must reach eight ``credit_return`` registers, each with its own
  next state, and ``ntf_credit`` meets its select in the first gate for
  timing. A form with a decode by pairs of groups (one AO21 at each
  register, 117 cells in the patch) needed 52 cells of repair instead of 38,
  because two nets instead of one cross to ``credit_return[2]`` and
  ``credit_return[5]``, which the base places about 125 and 100 um east of
  the scheduler. It was not kept.
- The credit hold takes one gate at the reset pins of six flags' next-state
  gates, since the reset net holds them low. The gates of flags 3 and 4 have
  no such net.

3. Counts
=========

The stage's counts and the frozen figures of the sign-off command
(``signoff run signoff/kangra_hds_eco.toml --only frozen,equiv,rtl``:
frozen PASS 9 of 9 items with the clock tree's 13 new sinks excepted, equiv
PASS 6 of 6, rtl PASS 6 of 6) agree.

================= ======= ======= ==========================================
Figure            Value   Limit   Source
================= ======= ======= ==========================================
cells_added       143     -       frozen check
cells_resized     18      -       frozen check
added + resized   161     300     goal ``eco_instances``
cells_moved       39      800     goal ``cells_moved``
cells_removed     0       -       frozen check
nets_rerouted     407     -       frozen check (383 by the stage's count)
================= ======= ======= ==========================================

Of the 161, 123 are the patch and 38 are repair. The following table lists
where the repair went, by the step of the stage that made each cell and the
paths that the step repaired.

============================= ====== ======= =================================================
Paths                         Added  Resized Cells
============================= ====== ======= =================================================
scan links of the 13 new      12     0       hold buffers (12 ps hold margin in shift)
flops
search from the group terms   2      5       ``u_tracker`` gates before
                                             ``group_value[2][*]``
ntf_credit to the refund      0      7       port buffers ``input636``, ``input640``,
and ``credit_return``                        ``input641``, three delay cells on those
                                             paths, ``credit_return[5]``
credit hold to ``credit_ok``  3      3       ``poison_busy``'s next state and the
                                             hold term
kill compare and output       3      3       notice register outputs, ``transit_notice[18]``,
register                                     ``output_desc[16]``
============================= ====== ======= =================================================

The following changes of the base would remove most of the repair. None is
needed for the limit, and the flow scripts were left as they are.

- Search paths behind the group terms. The flow-only margin of 48 ps is on
  the group registers' data pins, which have 246 ps of slack and need
  none. The paths from the group registers to the search's stage-one
  registers had 8.6 ps. With the revised next state, an entry's poison and
  notification terms can switch in the same cycle, and the router's timer
  then adds its delay for inputs that switch together (10.4 ps at the
  AO33 gate that selects by the poisoned bit, 5 ps at a later one): those
  paths fell to -8.3 ps before repair. A margin of about 25 ps on the paths
  from ``u_tracker.message_poison_mask*`` would remove the seven cells.
- Credit return. The base places ``credit_return[2]`` and ``[5]`` at x 377
  and 352 um, the other six at x 251 um beside the credit flags and the
  scheduler, and the ``ntf_credit`` port buffers are delay cells. The refund
  adds paths from the scheduler to all eight registers and from the ports to
  the scheduler. Placing the eight registers together beside the credit flags,
  with the margin on the ports' paths to them kept, would remove the seven
  resizes.
- Kill compare. The compare starts at the transit notice registers in the
  header store (x 197 um) and ends at the output stage (x 365 um). The base's
  kill margin covers only paths that end at the output flags, so it does not
  reach these. A margin on the paths from ``transit_notice`` and
  ``skid_notice`` bits 8 to 19 to the output stage would remove the six
  cells.
- The stage repairs to 5 ps in its own timing, which reads the constraints
  again on the extracted tree and is about 6.5 ps below the final stage's
  (base -0.7 against +5.8 ps). The scan links' hold buffers belong to the
  stage, not to the base.

4. Timing
=========

The revised final database gives setup +4.6 ps at SS and hold +7.7 ps at FF
(final stage, flow extraction), against +5.8 and +7.8 ps for the base. The
router left no violations. The following table gives the worst slack of the
paths where the change lands, timed by the router's timer on each final
database with its SPEF, as the final stage does.

======================================= ============ ============ ============ ============
Paths                                   Setup SS     Setup SS     Hold FF      Hold FF
                                        before (ps)  after (ps)   before (ps)  after (ps)
======================================= ============ ============ ============ ============
group terms' data pins                  +245.8       +246.5       +46.6        +51.1
group terms to the search               +8.6         +4.9         +21.6        +21.6
``ntf_ready`` to the output flags       +41.3        +19.9        +24.2        +10.1
every path to the output flags          +41.3        +17.2        +24.2        +10.1
kill window registers                   -            +4.6         -            +26.5
credit return (``credit_return``)       +88.8        +27.7        +20.5        +30.9
credit hold (``credit_ok``)             +63.8        +41.7        +37.5        +40.1
refund (``refund_pending``, group)      -            +49.5        -            +33.5
slot return (``release_landed``)        +224.2       +153.5       +110.2       +45.1
whole design                            +5.8         +4.6         +7.8         +7.7
======================================= ============ ============ ============ ============

5. Checks
=========

The project's checks on the revised layout:

- ``make check-frozen``: die, rows, 26 macros, 2,056 pins and every grid
  strap and via equal to the base's; passes.
- ``make revised-scan-shift``: 32 chains, 0 wrong bits; passes.
- ``make revised-reset-states``: 13 of 13 control outputs known after reset;
  passes.
- ``make revised-vt-share``: 0% SLVT of 138,264 cells; passes.
- ``make revised-clock-slew``: six sessions, worst clock slew 53.6 ps of
  60 ps (func and shift, SS); passes.
- ``make bench-revised``: 16 of 16 runs pass on the revised RTL, line rate
  99.948%, header latency 11 cycles.
- ``tools/revision_patch.py`` was seen to fail, with its reason, on two
  changed copies of the base's routed netlist (one without the register
  ``message_poison_mask[3]``, one in which the gate of group 2's next state
  is an OR), and its order check on the grant gates' pins alone.

The project's own equivalence run of the revised layout against the revised
RTL from the reset (``make equiv-revised-routed-reset EQUIV_WALL_S=1800``,
6 threads, 22 minutes) ended without an answer, which is no pass: the
equivalence checker used up its search budget after 1,344 s without finding
a relation between the registers.
The checker found no partner for the 170 count registers and named 19
points that differ near gates of the write master (``u_axi_writer``), which
the change does not touch. The cause was not found.

Not run: the whole sign-off run of either configuration, and the
equivalence run from every power-up (``make equiv-revised-routed``).

6. On the frozen base
=====================

The base was then frozen as route_6 (three floorplan attempts later than
commit cce4ec8), and the same stage ran on its final database. The patch
generator found the poison order's edge on route_6 in the same way (repair
had again split entry 1's zero test over two nets that one gate joins), and
3 of the 8 group terms by a pin of their own gate. The other five group
registers take one new gate, the room flag and not the reset. The patch is
127 cells, 13 of them flops.

The sign-off command's frozen check (``signoff run
signoff/kangra_hds_eco.toml --only frozen``) gives the figures below, equal
to the stage's own count. Its equiv and rtl checks (``--only equiv,rtl``)
pass 6 of 6 each.

================= ======= ======= ==========================================
Figure            Value   Limit   Cells
================= ======= ======= ==========================================
cells_added       158     -       127 patch, 19 setup repair, 12 hold
                                  buffers on the new flops' scan links
cells_resized     62      -       12 when the new cells were sized, 50 in
                                  setup repair
added + resized   220     300     goal ``eco_instances``
cells_moved       85      800     goal ``cells_moved``
cells_removed     12      -       gates left without loads
================= ======= ======= ==========================================

The revised final database gives setup +13.6 ps at SS and hold +13.2 ps at
FF, against +13.1 and +13.2 ps for the base, and the router left no
violations. The following table gives the worst slack of the paths where the
change lands, timed as in section 4.

======================================= ============ ============ ============ ============
Paths                                   Setup SS     Setup SS     Hold FF      Hold FF
                                        before (ps)  after (ps)   before (ps)  after (ps)
======================================= ============ ============ ============ ============
group terms' data pins                  +276.8       +260.1       +45.0        +62.0
group terms to the search               +47.1        +31.8        +20.3        +20.3
``ntf_ready`` to the output flags       +51.4        +22.5        +29.0        +26.8
every path to the output flags          +51.4        +22.5        +29.0        +26.8
kill window and refund registers        -            +36.8        -            +23.9
credit return (``credit_return``)       +83.3        +39.3        +19.7        +35.6
credit hold (``credit_ok``)             +69.8        +21.2        +35.2        +40.1
slot return (``release_landed``)        +199.4       +151.4       +104.0       +48.9
======================================= ============ ============ ============ ============

The project's checks pass on this revised layout: ``make check-frozen``,
``make revised-scan-shift`` (32 chains, 0 wrong bits), ``make
revised-reset-states``, ``make revised-vt-share`` and ``make
revised-clock-slew``. The whole sign-off runs of both revisions are
recorded in run release_2.
