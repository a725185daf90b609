.. ============================================================================
.. revision_7.rst : the late change on route_12
.. ============================================================================

=======================================
revision_7: the late change on route_12
=======================================

1. Run
======

The late change was found again on route_12's routed netlist (``make
revision-patch``) and applied to its final database. Synthesis built the
patch in 126 cells, 13 of them flops. All eight group terms move a pin of
their own gate, and the credit hold takes the reset's pin at two credit
flags' gates and the data pin at five. On this netlist the gate before
``u_egress.poison_busy`` takes the reset high, from a branch that repair
buffered and inverted once more, so the patch script now follows such a
branch back to its low net for the patch's local reset (commit 1b1fa7d).
The stage's summary reads as follows.

.. code-block:: text

   revision: patch added 126, removed 0, rewired 40 pins, 0 gates took an input
   revision: 11 new flops moved to other leaves of the same gates, at most 1 a leaf
   revision: u_egress.refund_group\[0\]$_DFFE_PP_ drives 7 loads over 72.2 um, buffered at (250.9, 68.2)
   revision: u_egress.refund_group\[1\]$_DFFE_PP_ drives 7 loads over 73.0 um, buffered at (257.5, 61.2)
   revision: 3 hold buffers of the base driving patch inputs take a plain buffer
   revision: 18 buffers on the new long nets
   revision: 4 registers launching changed paths near the margin take their strongest master
   revision: revised  slow          7.8       0.00       20.7       0.00
   revision: revised  fast        144.8       0.00        3.2       0.00
   revision: 160 added, 16 resized, 0 removed, 17 moved, 348 nets routed again, 0 router violations

The stage ran with revision_6's script, first on route_12 before its
clock-slew buffer (+7.7 ps, 177 instances) and then on the base as it
stands. The paths through the new cells read -232.8 ps as placed and
-4.5 ps after the stage's rounds, and +13.2 ps once routed. The whole
revised layout's worst setup path is +7.8 ps and its worst hold path +3.2 ps
at FF, from the kill count to an output data register. 176 instances are
added or resized (limit 300) and 17 moved (limit 800).

2. Sign-off
===========

The sign-off of the revised layout is given in run record route_12,
section 4: SIGNOFF PASS (29 checks) in the one ``make signoff`` of commit
d695e60.

3. Not checked or not met
=========================

- The revised layout keeps 3.2 ps of hold at FF in the flow, against the
  base's 11.5 ps, on a path that the late change added.
