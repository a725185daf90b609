.. ============================================================================
.. revision_8.rst : the late change on route_13
.. ============================================================================

=======================================
revision_8: the late change on route_13
=======================================

1. Run
======

The late change was found again on route_13's routed netlist (``make
revision-patch``) and applied to its final database. Synthesis built the
patch in 126 cells, 13 of them flops. All eight group terms move a pin of
their own gate, and the credit hold takes the data pin at all eight credit
flags. The new netlist has no net with the function of the output buffer's
ready, which the kill logic reads, only its inverse, at the OA331 that feeds
the buffer's take. The patch therefore takes the inverted net (commit
8ebf2a0), and its search drives all four valid flops and both read-pointer
bits of the four-place buffer (commit a3df50d). The stage's summary reads
as follows.

.. code-block:: text

   revision: patch added 126, removed 0, rewired 36 pins, 0 gates took an input
   revision: 11 new flops moved to other leaves of the same gates, at most 1 a leaf
   revision: u_egress.refund_group\[0\]$_DFFE_PP_ drives 7 loads over 60.7 um, buffered at (259.2, 61.4)
   revision: u_egress.refund_group\[1\]$_DFFE_PP_ drives 7 loads over 66.1 um, buffered at (253.2, 73.6)
   revision: 1 hold buffers of the base driving patch inputs take a plain buffer
   revision: 16 buffers on the new long nets
   revision: 4 registers launching changed paths near the margin take their strongest master
   revision: revised  slow         24.1       0.00       30.0       0.00
   revision: revised  fast        158.7       0.00       10.3       0.00
   revision: 152 added, 5 resized, 0 removed, 30 moved, 368 nets routed again, 0 router violations

The paths through the new cells read -112.2 ps as placed and +17.9 ps after
the stage's rounds. The whole revised layout's worst setup path is
+24.1 ps and its worst hold path +10.3 ps at FF in the flow. 157 instances
are added or resized (limit 300) and 30 moved (limit 800).

2. Sign-off
===========

The sign-off of the revised layout is given in run record route_13,
section 4: SIGNOFF PASS (29 checks) in the one ``make signoff`` of commit
2009a9f, at +25.9 ps of setup and +10.3 ps of hold (FF).
