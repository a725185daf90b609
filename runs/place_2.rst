==========================================
place_2: the floorplan in use
==========================================

1. Setup
========

The outline is that of ``place_1`` (388.80 x 194.40 um, notch corner at
252.72, 108.00). The west strip is 14.5 um, the macro field runs from 16.69
to 198.45 um, the column is 52.1 um wide and the channel between the rows
15.4 um. A 6.48 um strip without rows lies under the south row. The egress
output stage (4,070 cells, 753 um2) is fenced into x = 357.7 to 386.6 um
below the small macros. Scan replaced 24,478 flops, and 32 chains were
stitched, 31 of 722 to 772 core_clk flops and one of 570 host_clk flops.
The design was placed with three placement seeds, and the floorplan check
passed on seed 1. The picture of seed 1 is ``place_2.png``.

2. Results
==========

The following table gives the three placements.

====== ========= ========= ========================================= ============
Seed   WNS (ps)  TNS (ns)  Overflow (channels / macros / rest)       Area (um2)
====== ========= ========= ========================================= ============
1      -220.3    -82.6     87 / 356 / 405                            42,182
2      -329.6    -121.0    65 / 241 / 271                            42,193
3      -267.2    -113.0    65 / 213 / 300                            42,186
====== ========= ========= ========================================= ============

Against ``place_1``, the notification ports meet their budget in every
seed, with the output stage centred at (370, 32) um, and the overflow in the
pin channels fell from 285 to 677 tracks to 65 to 87. The worst slack did
not improve, because the paths that now set it are in the RTL.

3. Worst paths
==============

The target is -35 ps. The following table gives, for seed 1, the failing
endpoints of each unit and its worst path.

=============== ========== ========= ===================================================== ========
Unit            Endpoints  Worst     Worst path                                            Levels
=============== ========== ========= ===================================================== ========
u_egress        576        -220.3    u_ingress.response_read to                            16
                                     u_egress.message_stage_descriptor
u_tracker       302        -205.7    u_ingress.response_read to u_tracker.out_record       30
u_parser        26         -147.9    u_parser.frame_end to u_parser.header_group           20
u_rotator       69         -114.0    u_staging.line_shift to u_rotator.partial_data        8
u_axi_writer    38         -114.0    u_rotator.previous_pool to u_axi_writer.empty_count   15
u_ingress       16         -69.8     u_parser.header_group to u_ingress.response_read      24
u_page_pools    15         -61.3     u_rotator.replay_valid to u_pool[7] prefetch_count    18
u_header_store  9          -58.5     u_egress.u_output.skid_valid to                       17
                                     u_header_store.address_slot
u_staging       22         -54.3     u_staging.retire_pointer to u_staging.free_pointer    19
=============== ========== ========= ===================================================== ========

The same paths lead in the other two seeds, in a different order. Each one
spans units or die regions in a single cycle:

- Configuration responses (-206 to -330 ps in the three seeds). The head of
  the ingress response queue is selected by ``response_read`` and goes
  straight into the egress arbitration, whose ready goes straight back into
  the tracker's message record. One path crosses ingress, egress and tracker,
  with 373 ps of repeaters for the 200 um from the west strip to the
  column. The queue head and the egress's ready to the tracker need
  registers.
- Egress queue (-152 to -267 ps where it leads). ``refill_tag`` and
  ``refill_group`` reach ``head_fields`` and ``list_first`` through 19 to 26
  levels. The refill needs a stage of its own.
- Page requests (-61 to -225 ps). ``u_rotator.previous_pool`` selects a pool
  whose prefetch count, and the writer's ``empty_count``, update in the same
  cycle. The take from a pool should be registered on the rotator side.
- Header read stall (-58 to -150 ps). The output stage's ``skid_valid`` and
  the read pipeline's ``transit_valid`` reach the read address register
  beside the north row, 250 um away. The address register must not wait on
  a stall from the east edge in the same cycle.
- Rotator shift (-114 ps). ``u_staging.line_shift`` crosses from the field
  to the rotator with 242 ps of repeaters. It needs a register at the
  rotator.
- Parser and staging pointers (-54 to -148 ps) are logic depth within one
  unit.

4. Congestion
=============

The trial global route of seed 1 left 87 tracks of overflow in the pin
channels: 47 at the south ends of staging pairs 2 and 3, 33 at the north end
of header pair 0, and 20 at the mouths of the small macro channels. Over the
macros it left 356, mostly along the strip under the south row where it
meets the column, and 405 elsewhere, mostly at the north-west corner and
beside the east pins. The requirement allows no overflow in a macro channel,
so this is open.

5. Density
==========

The map below gives cell area over row area in 16 um bins, in tenths, for
seed 1 (x marks a bin without rows, the notch fills the upper right). The
regions stay near half full. The bins at x = 240 um are full: the column's
east edge, where the tracker meets the notch corner, was packed after
global placement, whose density limits are dropped before legalization.

::

    176  5 x 5 x 0 x x 2 x x 3 x 3 5 5 9 x x x x x x x x x
    144  5 x 5 x 0 x x 1 x x 3 x 2 5 5 9 x x x x x x x x x
    112  5 x 4 x 0 x x 1 x x 2 x 3 5 5 9 x x x x x x x x x
     96  4 5 2 5 3 3 5 3 3 5 3 4 4 5 5 7 2 x 3 x 6 5 x 6 x
     80  5 5 5 5 1 9 5 2 9 5 3 9 3 5 5 9 2 x 2 x 5 4 x 5 x
     64  5 x 5 x 0 x x 1 x x 3 x 2 5 5 9 1 x 2 x 4 2 x 3 x
     32  5 x 5 x 0 x x 1 x x 3 x 3 5 5 5 5 5 5 5 5 5 4 6 x
      0  5 x 1 x 0 x x 0 x x 0 x 3 4 5 5 5 5 5 4 5 5 4 6 x

6. Not checked
==============

The runs stopped at placement: no clock tree, hold, detailed routing or
drop analysis. The RTL of these runs fails a Verilator lint on four width
mismatches of ``line_entry`` and ``replay_entry`` in the top level (4 bits
against 5-bit ports). The early sign-off run on seed 1 passed lock, the tap
rule, exceptions and constrained, and failed the constraint check: the scan
ports in the functional mode and every port in shift carry delays that no
port budget of the sign-off configuration covers yet.
