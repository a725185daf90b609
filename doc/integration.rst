.. ============================================================================
.. integration.rst : kangra-hds notes for chip integration
.. ============================================================================

=============================
kangra-hds Integration Notes
=============================

.. sectnum::

Block
=====

kangra-hds is the receive header-data split engine of one 400GbE port. The
chip carries two instances, one per port, each a hard block with an L-shaped
outline. The north-east notch of the L is left for the port's PTP timestamp
unit, and the block has no pins on the notch's edges. Signals route on M1 to
M7 inside the block, and M8 and M9 carry its power grid.

The block is delivered as GDS, LEF, Liberty at the slow and fast corners, the
netlist, SPEF, and SDC for the func and shift modes. Its ports, registers and
message rules are given in the kangra-hds interface specification.

Three revisions are delivered, all built from one frozen base layout (table 1).
The revised logic is a functional change made on the base's routed database,
so macros, pins, outline, clock tree and power grid are the same in both. The
two have the same ports and port budgets, and differ only in the order of
poison messages at the notification egress (section 4.5 of the interface
specification). In the revised logic a poisoned frame's notification may not
appear at all, and while a poison waits for a blocked grant the egress grants
no descriptor that needs a credit for a few cycles. The chip takes the
revision that matches the release of the queue engine that consumes the
notifications.

.. list-table:: Table 1. Revisions
   :header-rows: 1
   :widths: 12 46 26 16

   * - Revision
     - Poison order
     - Queue engine
     - Views
   * - base
     - after the first transfer of its own notification and of every earlier
       notification of its group
     - current release
     - ``views/base``
   * - revised
     - ahead of every notification of its group that has not started
     - next release, which approves the new order
     - ``views/revised``
   * - 1.3
     - as revised, and page ID 0 reserved (a post of page 0 is dropped and
       counted in counter 3)
     - next release, with hosts that never post page 0
     - ``views/metal``

Revision 1.3 is made on the revised layout in metal and vias alone, from the
base's spare cells (section 13), so its cells, their places and the fill are
those of the revised layout. ``make views`` writes the three folders under the
build folder. Each holds the same
set of views under the same file and cell names, so that the chip takes one
folder or the other without other changes.

Clocks
======

The block has two functional clocks, which are asynchronous to each other
(table 2). Both must run whenever either reset is asserted, because all flops
beyond the reset synchronizers are reset synchronously.

.. table:: Table 2. Clocks

   ========  ===================  ===================  ==================================
   Clock     func mode            shift mode           Use
   ========  ===================  ===================  ==================================
   core_clk  709 ps (1.41 GHz)    10 ns (100 MHz)      all logic but the host-link input
   host_clk  1000 ps              10 ns (100 MHz)      host-link input and FIFO write side
   ========  ===================  ===================  ==================================

The only crossing between the clocks is inside the block, and the chip needs no
timing relationship between them.

Table 3 gives the clock insertion delay of the base layout of run route_13,
with extracted parasitics and the 5% derates, from the clock port to the
register and SRAM clock pins, as the timer's clock latency report gives it
for one corner loaded at a time (earliest early arrival to latest late
arrival, rising edge). The revised logic and revision 1.3 keep the base's
clock tree, and the revised logic's new flops hang on existing leaves. Over
both corners, core_clk arrives between 173.5 and 370.9 ps. The latest
arrival is a register of the ingress's response queue.

.. table:: Table 3. Clock insertion delay, rising edge

   ========  ======  ===========  ===========  ===========
   Clock     Corner  Minimum      Maximum      Spread
   ========  ======  ===========  ===========  ===========
   core_clk  SS      278.9 ps     370.9 ps     92.0 ps
   core_clk  FF      173.5 ps     238.2 ps     64.8 ps
   host_clk  SS      86.6 ps      105.4 ps     18.8 ps
   host_clk  FF      51.9 ps      62.9 ps      11.0 ps
   ========  ======  ===========  ===========  ===========

The largest skew between a launching and a capturing clock pin, with
uncertainty and reconvergence included, is 208.8 ps for setup and 139.0 ps
for hold on core_clk (the final stage's skew report of route_13, worst of
both corners). Both cases run from ``u_ingress.beat_index[7]`` to the
clock gate ``u_header_store.u_write_gate``, whose clock pin stands higher
in the tree than the registers. On host_clk it is 29.6 ps for setup and
-18.4 ps for hold. These paths are inside the block and are closed there.
What the chip sees is the arrival at the port registers, which lie within
19.7 ps of their mean arrival (limit 30 ps, base of the sign-off run
of route_13). The Liberty views carry the insertion delay as clock-tree
path arcs for each corner, and the chip's tree is balanced against those
arcs.

Each of the 26 SRAM macros has its own clock gate beside its clock pin,
followed by one buffer that drives only that pin. The tree is balanced to the
macro pins through the gate and the buffer. The gate is open in every cycle in
which its macro is enabled for a read or a write. The staging and header store
gates take an exact enable, and the fragment map and page-pool ring gates take
a superset loaded a cycle ahead. ``scan_en`` opens every macro gate in scan
shift, as it opens the other clock gates. On the final layout of route_13 the
clock reaches the macro pins at 334.6 to 366.4 ps at SS and 206.4 to 232.9 ps
at FF, against a mean over the 27,390 core_clk register clock pins of 344.2 ps
and 216.4 ps (the timer's latest rising arrival at each pin, one corner
loaded at a time).
The clock-path slew check covers the macro pins with the rest of the tree.

Resets
======

A reset domain is a clock together with all interfaces on it. Each core_clk
interface must be reset with ``core_rst_n``, together with the block:

* the MAC stream source,
* the device-memory port, with the interconnect path to it, and
* the notification consumer.

The block abandons accepted AXI bursts and presented notification transfers
in a core reset. A slave left running would take the next W beats as the rest
of an old burst, and old write responses would be counted against new frames.
The host-link sender is reset with ``host_rst_n``.

Both resets are asserted together at power-up. Later, either reset can be
asserted alone, and the two can overlap or follow each other in any order.
Each assertion must last at least the minimum length given in section 7.1 of
the interface specification, with both clocks running, and host_clk must keep
running after a core reset at the rate that section gives. After a reset the
chip must handle the following:

* After a core reset, all pages that the host had posted and that had not
  been completed are the host's again and must be posted anew. The consumer,
  which was reset with the block, grants its credits again.
* After a host reset alone, the pools and frames in the block are kept. The
  host must acknowledge again every poison that it cannot show as
  acknowledged, since one acknowledgment may have been lost.

Both reset ports are asynchronous. Each enters only two-stage reset
synchronizers, which retime its release, and core_rst_n reaches synchronizers
on both clocks. The block bounds the path from each reset port to its
synchronizers to one core_clk period (709 ps) and checks no removal there. The
Liberty views carry that bound as setup arcs (section 6), which do not stand for
a synchronous requirement. The chip therefore drives both resets without a
timing relationship to either clock, sets a false path to both ports in the
func mode, and needs no recovery or removal check at them. A release can fall
in any cycle of either clock, and each domain leaves reset at the second edge
of its clock after the release. The reset lines must be free of glitches,
because even a short low pulse sets the synchronizers and starts a reset of
its domain that is shorter than the minimum length. In
the shift mode the resets act on the flops directly, and they are timed by the
block's shift constraints.

Pins
====

The pins of each interface stand on one edge (table 4). The write master's
pins are split along the south edge. The W channel's pins stand under the
middle of the south macro row, below the drain bay (x 99.23 to 133.89 um) that
holds the W data register. The AW and B channels' pins stand below the notch,
beside the write master's control. The W field is the densest, and the
specification gives the span and pitch of each field.

.. table:: Table 4. Pin edges

   ========================================  ==============================================  ======
   Edge                                      Ports                                           Pins
   ========================================  ==============================================  ======
   west                                      ``mac_rx_*``                                    587
   south, under the drain bay,               ``axi_w*``                                      579
   x 98.96 to 135.95 um
   south, below the notch,                   ``axi_aw*``, ``axi_b*``                         99
   x 259.21 to 338.60 um
   east, below the notch                     ``ntf_*``, ``hlink_*``, host_clk, host_rst_n    721
   north, west of the notch                  ``scan_*``, test_mode, core_clk, core_rst_n     68
   ========================================  ==============================================  ======

Port timing
===========

The port budgets are external delays, counted from the mean clock arrival at
the block's port registers (table 5). The chip's timing of each interface must
take the block's clock insertion delay from its Liberty view, so that the
external logic keeps within these delays.

.. table:: Table 5. Port budgets, func mode

   ===============  ========  ===========  ============
   Ports            Clock     Input delay  Output delay
   ===============  ========  ===========  ============
   ``mac_rx_*``     core_clk  250 ps       250 ps
   ``axi_*``        core_clk  320 ps       320 ps
   ``ntf_*``        core_clk  360 ps       360 ps
   ``hlink_*``      host_clk  450 ps       450 ps
   ===============  ========  ===========  ============

Every port is timed with a BUFx4_ASAP7_75t_L driver and a 4 fF load.
Uncertainty is 20 ps for setup and 8 ps for hold. The scan ports have no
interface budget of their own, and each takes a fifth of its clock's period in
each mode (2 ns in the shift mode).

Every block output comes straight from a flop. Of the interface inputs, only
``mac_rx_tdata``, ``mac_rx_tkeep``, ``mac_rx_tlast``, ``mac_rx_tuser`` and
``axi_bid`` go straight to a flop. The others pass logic before their first
flop:

* ``mac_rx_tvalid`` drives the enable of the port register's clock gate, and
  together with ``mac_rx_tready`` the port's valid flop.
* ``axi_awready`` and ``axi_wready`` decide the loads of the AW and W output
  registers and the valid flags of their skid registers. ``axi_wready`` also
  drives the enable of the W data register's clock gate, and ``axi_awready``
  the flop that reports an issued burst to the tracker.
* ``axi_bvalid`` is qualified by ``axi_bready``, and ``axi_bresp`` is reduced
  to an error flag, before their flops.
* ``ntf_ready`` decides the loads of the egress output and skid registers and
  the enables of their clock gates.
* ``ntf_credit`` passes the reset gate of its landing register, and in the
  revised logic also the merge with the credit of a killed notification.
* ``hlink_valid`` and ``hlink_data`` pass the load select of the host-link
  input register. ``hlink_valid`` and the kind bits ``hlink_data[63:62]``
  also reach ``hlink_ready`` through the FIFO room check.

Sign-off times these paths against the budgets of table 5, and the setup and
hold checks of the Liberty views include them.

Timing views
============

Each Liberty view models the block as one cell at one corner, SS or FF. It is
written from the func mode constraints and the extracted parasitics of the
final layout, without a driving cell on the inputs, so the chip's own driver
of each input is counted once. Table 6 lists what the views give. Each view
holds 3,963 timing arcs on 2,054 pins.

.. list-table:: Table 6. Contents of the Liberty views
   :header-rows: 1
   :widths: 30 40 30

   * - Pins
     - In the views
     - Chip timing
   * - 673 data inputs of ``mac_rx_*``, ``axi_*``, ``ntf_*``, ``hlink_*`` and
       ``scan_in``
     - setup and hold checks against the port's clock pin, with the block's
       insertion delay to the port registers included
     - from the views
   * - 1,303 data outputs of the same interfaces and ``scan_out``
     - clock-to-output arcs from the port's clock pin, a late and an early one
     - from the views
   * - core_clk, host_clk
     - minimum and maximum clock-tree path (the insertion delay), minimum
       period and minimum pulse width
     - from the views, which set the chip's tree balance
   * - core_rst_n, host_rst_n
     - setup arcs only (core_rst_n against both clocks, host_rst_n against
       host_clk), which stand for the block's bound of 709 ps from the port to
       the reset synchronizers
     - false path, with the rules of section 3
   * - ``scan_in``, ``scan_out``
     - arcs of the func mode, with a fifth of the period as budget
     - untimed in func, shift mode timed from the shift constraints
   * - scan_en, test_mode
     - no arcs, held at 0 in the func mode
     - held at 0 in func, shift mode timed from the shift constraints
   * - 40 constant outputs (``axi_awaddr`` bits 0 to 5, 9 to 11 and 40 to 63,
       ``axi_awlen[7:6]``, ``axi_awsize``, ``axi_awburst``) and 32 unused
       inputs (``hlink_data`` bits 28 to 55 and 59 to 61, ``mac_rx_tkeep[0]``)
     - no arcs
     - none

The views leave out the exceptions of the block's constraints that name a
``-to`` or ``-through`` point, which are the bounds and hold false paths of the
crossings between host_clk and core_clk. Those paths lie wholly inside the
block and are signed off there, and no port path crosses between the clocks
except through the reset synchronizers. The chip therefore sets no timing
relationship between the two clocks at the block's pins. The views model the
func mode only. For the shift mode the chip uses the shift constraints, the
netlist and the SPEF.

AXI signals
===========

The write master drives only the signals of the interface specification. It
has no read channels and no AWLOCK, AWCACHE, AWPROT, AWQOS, AWREGION or user
signals, and the chip ties those at the slave to the values its memory system
needs for ordinary writes. The W beats of a burst can be presented before its
address, within the bound given in section 3 of the interface specification.
The slave and the interconnect path to it must therefore accept W beats ahead
of their address, or hold ``axi_wready`` low until they have the address, as
AXI allows. The slave must answer each burst once, with BID equal to the AWID
of the burst.

Power
=====

The grid of the block is an M1 to M9 mesh whose top layers, M8 and M9, carry
power only. The static drop inside the block stays within 3% of 0.63 V, 18.9 mV,
per rail, measured from the feed points on the M9 straps. The chip's drop above
those points (bumps, package and any top-level grid) adds to it and must be
budgeted at the chip level.

The block's drop is computed with the following bump plan, which the chip
must provide:

* Each rail (VDD and VSS) is fed on every M9 strap of that rail, at points no
  more than 35 um apart along the strap.
* The points under each bump pad are spread along the strap, not bunched at
  its end.

A sparser plan is expected to break the block's limit, as the specification's
power grid section shows. The SRAM power and the logic power that the drop
rests on are given there too.

The grid stops short of the notch. Each rail has 36 M9 straps: the 23 west of
the notch run the full height of the block, and the 13 below the notch end at
y = 107.00 um, 1.0 um below it. These straps are also the block's VDD and VSS
pins in the LEF. No bump over the notch feeds the block.

Notch
=====

The notch is the rectangle from (254.88, 108.00) to (393.12, 196.56) um in the
block's coordinates, 138.24 um by 88.56 um (35.2% of the width by 45.1% of the
height), and it holds the port's PTP
timestamp unit. It is open to the chip on its north and east sides, and its
west and south edges border the block. The block draws nothing in the notch or
on its edges on any layer: no cell, wire, via, grid strap or pin. In the GDS
the die area layer (235/0) carries the L itself.

The LEF gives the bounding box, 393.12 um by 196.56 um, as the block's SIZE,
because a LEF macro has a rectangular outline and the kit's technology LEF has
no overlap layer. Its obstructions cover the L on every layer from the wells
to M9 and leave the notch free on every layer, so the chip can route over the
notch on M1 to M9. The chip's router keeps each layer's spacing from the
obstruction edges, cut layers included. Table 7 gives the block's shapes
nearest to the notch. Each keeps at least its layer's minimum spacing from the
notch's edges, so routing over the notch needs no further keep-out.

.. table:: Table 7. Block shapes nearest to the notch

   =========================  ============================  ==========
   Layer                      Shapes                        Distance
   =========================  ============================  ==========
   rows and cells             standard cells, taps          2.16 um
   M1                         grid rails                    2.15 um
   M2, M3                     signal wires                  0.036 um
   M4, M5                     signal wires                  0.120 um
   M6                         signal wires                  0.102 um
   M7                         signal wires                  0.128 um
   M5, M6                     grid straps                   1.07 um
   M7, M8                     grid straps                   2.60 um
   M9                         grid straps and supply pins   1.00 um
   M5, north edge             ``scan_out[30]`` pin          0.46 um
   =========================  ============================  ==========

Because the SIZE covers the notch, a placer that takes a block's bounding box
as its footprint keeps standard cells out of the notch. In OpenROAD the rows
under the box are cut, and detailed placement moves cells that stand in the
notch out of it. The PTP unit is therefore hardened as a block of its own and
placed in the notch, with its outline inside the notch rectangle. It may abut
the notch's edges if its own shapes keep each layer's spacing from its outline,
because the block's shapes keep theirs (table 7).

No pin of the block stands on the notch's edges. The nearest are three scan
pins on the north edge (``scan_in[30]``, ``scan_out[29]`` and ``scan_out[30]``),
which end 0.46 to 0.84 um west of the notch's west edge, and the east edge
pins end at y = 60.45 um, 49.7 um below the notch. The PTP unit reaches the
chip through the notch's north and east sides without crossing the block. A
connection from the notch to a point west or south of the block runs round
it, because the obstructions block every layer over the L, M8 and M9 included,
where the block's grid lies.

Scan and test
=============

The block has 32 scan chains, each on one clock, with ``scan_in[31:0]`` and
``scan_out[31:0]``. The host domain has a separate chain. Chains shift at
100 MHz in the shift mode (table 8).

.. table:: Table 8. Test modes

   =====  =======  =========  ============================================================
   Mode   scan_en  test_mode  Effect
   =====  =======  =========  ============================================================
   func   0        0          normal operation
   shift  1        1          chains shift, clock gates open, resets follow their ports
   =====  =======  =========  ============================================================

With ``test_mode`` high, each reset synchronizer passes its reset port
straight through, so the tester controls reset. The chip must hold
``test_mode`` and ``scan_en`` low in functional operation.

SRAM views
==========

The SRAM macros have typical-only Liberty views. Sign-off derates their paths
by 10%, and every figure that rests on them (SRAM path timing, SRAM power and
the static drop) is an estimate.

Consumer and host
=================

The block relies on the rules of table 9 at its consumer and host. A
violation is handled as the interface specification says, but the block does
not then promise line rate or full use of its pages.

.. list-table:: Table 9. Rules for the consumer and host
   :header-rows: 1
   :widths: 30 70

   * - Party
     - Rule
   * - notification consumer
     - Keeps the credits that it has returned and that have not been used at or
       below 255 in each group.
   * - notification consumer
     - Is reset with ``core_rst_n`` and grants its credits again afterwards.
   * - host
     - Keeps at most 256 pages of each pool posted and not yet completed,
       counting pages that went back to the pool after a cancel or a poison as
       still posted.
   * - host
     - Acknowledges each poison once, echoing its tag and generation.
   * - host
     - Posts pages anew after a core reset.
   * - MAC
     - Keeps ``tkeep`` full on all but the last beat, and starts frames at
       least two cycles apart.

Spare cells and metal changes
=============================

The base layout carries 78 clusters of spare cells, placed at the floorplan
on a grid of at most 19.44 um in every standard-cell region and kept out of
the macro channels, their mouths and the small pin channels. Table 10 gives
the regions. A cluster holds two SDFHx1, two AND4x1, two OR4x1, an AOI22x1,
an OAI22x1, an XOR2x2, two NAND2x1, two NOR2x1, two INVx1, a BUFx4f, a
TIELOx1 and a TIEHIx1, all LVT, in two rows of 4.32 um. Every input is tied
low and every output is open. The flops are on scan chains and on ungated
clock leaves, on core_clk, and in the four clusters beside the host link
(x 330 to 367 um, y 2 to 30 um) the first flop is on host_clk. The build
writes each spare's name, master, place and clock to
``flow/reports/spares.txt``, and the names are
``spare_<cluster>_<kind>_<index>``.

.. table:: Table 10. Spare clusters

   ======================  =================  ===============  ========
   Region                  x (um)             y (um)           Clusters
   ======================  =================  ===============  ========
   west strip              2.16 to 13.68      2.16 to 194.40   10
   column foot             219.44 to 252.72   2.16 to 91.56    10
   column                  198.38 to 252.72   91.56 to 194.40  18
   drain bay               100.31 to 132.81   2.16 to 90.48    10
   below the notch         252.72 to 364.55   2.16 to 61.56    24
   egress output strip     364.55 to 390.96   2.16 to 59.40    6
   ======================  =================  ===============  ========

Revision 1.3 uses 28 spares in nine clusters below the notch (52, 53, 58,
59, 63, 64, 65, 70 and 71) and the tie cell of cluster 63 (run metal_5). A later change follows the same procedure (``eco/README.rst``,
section 5): its RTL as a patch, a gate-level patch that names only spare and tie cells, the rewiring,
an incremental route of the touched nets, and a sign-off run whose frozen
check starts from the layout that it changes and keeps the base layers,
ports, pins, outline and clock tree. Cells in the macro channels can be up to
84 um from a cluster, so a change there needs longer wires.

