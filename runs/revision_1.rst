.. ============================================================================
.. revision_1.rst : the late change on the base's routed database
.. ============================================================================

=========================================
revision_1: the late change on route_5
=========================================

1. Change
=========

The revised logic (specification, section "Late change") is the RTL patch
``eco/rtl.patch``. It reaches the routed database of route_5 as a gate-level
patch made by ``tools/revision_patch.py`` from route_5's own routed netlist,
synthesized into ``eco/revision.v``, and applied by the layout stage
``flow/revision.tcl`` (``make revised-flow``). The stage places the new cells
at the centroid of their pins, hangs the 13 new flops on the clock leaves of
``u_output.poison_valid`` and ``u_egress.poison_busy``, stitches them into
existing chains, repairs timing and routes the changed nets again.

The patch has three parts:

- the message search term of each of the 152 tracker entries (F9), which no
  gate of the base forms once for all entries. An entry whose own credit
  flag is one net takes (credit | error) on it (52 entries). Where synthesis
  merged the flag into other terms and a reader of the mask reaches the
  search registers past the search term, each gate that reads the mask takes
  (mask | error) (3 entries). Otherwise the search term itself takes the
  poison's term (97 entries, 6 of them as an input of the gate that forms
  it);
- the kill window, the release and the refund, from register outputs, with
  ``take_beat`` (which carries ``ntf_ready``) only in the last two gates
  before each output register;
- the credit hold on the next state of the eight credit flags.

2. Attempts
===========

The following table lists the attempts, each on route_5's database with the
stage's counts and its worst slack after the incremental route (flow
extraction, slow corner setup and fast corner hold).

==== ============================================================ ========= ====== ========= ========
No.  Patch and stage                                              Added +   Moved  Setup     Hold
                                                                  resized          (ps)      (ps)
==== ============================================================ ========= ====== ========= ========
1    first patch, nets found on the synthesized netlist (26 of    410 + 292 -      -67.8     -
     them rebuilt by the flow's repair), repair on every cone
2    nets found on the routed netlist, registered hold and        1,570     436    +5.4      +10.1
     refund, repair on every fan-in cone of a changed endpoint
3    as 2, gates that take an input, local reset and flag         306       136    -55.5     +0.0
     branches, strong drivers, repair of new cells and their
     neighbours only
4    as 3, with sizing of the whole cones                         375       150    -14.5     +0.1
5    as 3, with repair on the failing paths alone, four rounds    511       165    +0.5      +6.4
6    as 5, search terms corrected (below)                         584       164    +1.3      +6.9
7    as 6, ``ntf_credit`` read behind the ports' input buffers    545       383    +2.5      +5.9
==== ============================================================ ========= ====== ========= ========

Attempt 1 failed on paths from ``ntf_ready`` and ``ntf_credit`` through about
seven patch gates. Attempts 2 to 5 moved the kill's counter, the refund and
the hold onto registers, and put ``take_beat`` last. The remaining misses were
all on the tracker's search, from ``message_mask`` and ``message_poison_room``
to the stage-one registers: each entry's new gate adds 35 to 90 ps to a path
that had 24 to 46 ps, and the repair of those paths takes the count over the
limit.

A sign-off equivalence run on attempt 5 found 48 registers that differed.
Two causes were real: the flow's repair had copied the search term of some
entries, or synthesis had merged the credit flag into terms that reach the
search registers past the search term, so that part of an entry kept the
frozen term. Attempt 6 patches those entries at their credit flag or at the
mask's readers, and a simulation of each stage-one register of all ten
groups, one entry active at a time, then agreed with the revised synthesis.
The third cause is no fault: the revised synthesis resolves the output
stage's buffer read at the unused index three differently from the frozen
synthesis (``output_desc[1:0]`` differ only there), so the revised sign-off
compares the layout with the base's routed netlist plus the patch
(``make revised-netlist``), and with the revised RTL in its rtl check.

The sign-off run on attempt 6 failed one item: the patch read ``ntf_credit``
at the ports, where the rule wants a buffer between a port and logic.
Attempt 7 reads it behind the ports' input buffers. Its sign-off runs then
found the nets of the 13 new flops without parasitics: the flops were named
with bare brackets (``u_egress.refund_group[0]...``), while the base's
registers carry escaped ones, so the timer and the extraction named them
differently. The layout of attempt 7 was built again with escaped names;
cells, places and wires are unchanged.

3. Result
=========

Attempt 7 is the revised layout. Its counts against the specification's
limits are 391 added and 154 resized, 545 in all (limit 300), and 383 moved
(limit 800). The limit of 300 is missed after the attempts above: the F9 term
alone needs one change in each of the 152 tracker entries, the kill, refund
and hold 125 cells, and the timing of the tracker's search the rest. The
miss stands in ``signoff/pending``.

The following lines are from the stage's summary
(``build/revised/flow/reports/revision_summary.txt``).

::

   figure                      value    limit
   added or resized              545      300
   added                         391        -
   resized                       154        -
   moved                         383      800
   nets routed again            1825        -
   router violations               0        0

   state    corner   setup_ps     tns_ns    hold_ps hold_tns_ns
   base     slow         13.5       0.00       10.1       0.00
   revised  slow          2.5       0.00       10.1       0.00
   revised  fast        150.8       0.00        5.9       0.00

The project's checks on the revised layout:

- ``make check-frozen``: macros, pins, outline and every grid strap and via
  equal to the base's; passes.
- ``make revised-scan-shift``: 32 chains, 0 wrong bits; passes.
- ``make revised-reset-states``: 13 of 13 control outputs known after reset;
  passes.
- ``make equiv-revised-synth``: the equivalence checker proves the revised
  synthesized netlist equal to the revised RTL.
- ``make equiv-revised-routed``: the direct proof of the layout's netlist
  against the revised RTL ended not equivalent, with a counterexample in
  unrelated SRAM inputs, after the checker found no register pairing. It is
  not a proof either way, and the sign-off command's equiv and rtl checks
  stand for it.

4. Sign-off
===========

One whole sign-off run of ``signoff/kangra_hds_eco.toml`` on commit 68e8016
(``-j 10 --record``, 46 minutes) gave SIGNOFF OPEN: 28 groups pass, and the
goals group is open on the listed instance count. Its main lines:

::

   PASS  frozen       9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   OPEN  goals        4 of 5 items passed
           fail eco_instances: 545 (at most 300)
   figures: setup_slack_ns=0.008212 hold_slack_ns=0.005353 power_mw=220.22 eco_instances=545
   SIGNOFF OPEN kangra_hds_eco (not signed off): 28 passed; open: goals

The static drop is 1.89% (13.2 mV), line rate 99.948% and header latency 11
cycles on the revised RTL, coverage 99.6% of lines and 99.3% of branches,
and 90% of the mutants are caught. The earlier runs of attempt 7 failed the
parasitics group on the new flops' names (section 2). The revised views
(``make views-revised``) pass the notch check with 3,963 Liberty arcs per
corner.

