.. ============================================================================
.. README.rst : the late change and its patches
.. ============================================================================

==========================
kangra-hds Revised Logic
==========================

1 Change
========

The revised logic lets a poison pass the notifications of its group that have
not started, and drops its own frame's notification while it is still in the
header read pipeline. The tracker's message search takes a poison on room in
the poison queue alone, the poison waits for its credit in the egress, and
while its grant is blocked the egress's credit flags read zero. The rules,
the registers and the size are given in the specification (section "Late
change"). The frozen RTL in ``rtl/`` does not change. The revised RTL is a
patch on a copy, and the revised netlist is a gate-level patch on the base's
routed netlist.

2 Files
=======

The following table lists the files of the change.

============================= ==================================================
File                          Content
============================= ==================================================
``rtl.patch``                 revised RTL, applied with ``patch -p1`` to a copy
``tb.patch``                  revised testbench cases, applied to a copy of tb/
``design.json``               design description of the revised logic
``kangra_revision_kill.sv``   kill window, release, refund and credit hold
``kangra_revision_patch.sv``  patch top, written from the base's routed netlist
``revision.v``                synthesized patch, module ``kangra_revision_patch``
``connections.tsv``           pins of the routed netlist that each port joins,
                              and gates that take an input of the patch
``revision.mk``               make rules of the revised RTL
============================= ==================================================

``flow/revision_patch.tcl`` defines ``apply_revision_patch``, which adds the
patch to the loaded database, rewires the pins of ``connections.tsv``, gives
the gates named there a master of one more input, and removes the gates left
without loads. The patch top and the connections are written by the tool
script of the patch (see ``tools/README.rst``), which finds each net by its
function on the routed netlist and checks every new search term by
simulation. ``flow/revision.tcl`` is the layout stage.

3 Make targets
==============

The following table lists the targets.

========================= ======================================================
Target                    Result
========================= ======================================================
``revised-rtl``           ``$(BUILD)/revised/rtl``, the patched copy of ``rtl/``
``revised-tb``            ``$(BUILD)/revised/tb``, the patched copy of ``tb/``
``bench-revised``         every testbench run on the revised RTL
``revised-synth``         synthesis of the revised RTL
``revision-patch``        the patch top, ``revision.v`` and ``connections.tsv``
                          from the base's routed netlist
``revised-netlist``       the base's routed netlist with the patch, the
                          reference of the revised sign-off
``revised-flow``          the layout stage on the base's final database
``revised-final``,        the revised final database, netlist, SPEF, DEF, GDS
``revised-gds``
``equiv-revised-synth``   revised synthesized netlist proved against the
                          revised RTL
``equiv-revised-routed``  the revised layout's netlist against the revised
                          RTL, from every power-up (no answer so far)
``equiv-revised-routed-`` the same from the reset alone (no answer so far,
``reset``                 ``runs/release_1.rst``)
``check-frozen``          macros, pins, outline and grid against the base
========================= ======================================================
