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

Clocks
======

The block has two functional clocks, which are asynchronous to each other
(table 1). Both must run whenever either reset is asserted, because all flops
beyond the reset synchronizers are reset synchronously.

.. table:: Table 1. Clocks

   ========  ===================  ===================  ==================================
   Clock     func mode            shift mode           Use
   ========  ===================  ===================  ==================================
   core_clk  709 ps (1.41 GHz)    10 ns (100 MHz)      all logic but the host-link input
   host_clk  1000 ps              10 ns (100 MHz)      host-link input and FIFO write side
   ========  ===================  ===================  ==================================

The only crossing between the clocks is inside the block, and the chip needs no
timing relationship between them.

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

Pins
====

The pins of each interface stand on one edge (table 2). The east edge below
the notch is the densest, and the specification gives the pitch of each edge.

.. table:: Table 2. Pin edges

   ================================  ==============================================  ======
   Edge                              Ports                                           Pins
   ================================  ==============================================  ======
   west                              ``mac_rx_*``                                    587
   south, below the notch region     ``axi_*``                                       678
   east, below the notch             ``ntf_*``, ``hlink_*``, host_clk, host_rst_n    721
   north, west of the notch          ``scan_*``, test_mode, core_clk, core_rst_n     68
   ================================  ==============================================  ======

Port timing
===========

The port budgets are external delays, counted from the mean clock arrival at
the block's port registers (table 3). The chip's timing of each interface must
take the block's clock insertion delay from its Liberty view, so that the
external logic keeps within these delays. Every block output comes straight
from a flop, and every input goes straight to one.

.. table:: Table 3. Port budgets, func mode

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
budget, because they run at 100 MHz.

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

Scan and test
=============

The block has 32 scan chains, each on one clock, with ``scan_in[31:0]`` and
``scan_out[31:0]``. The host domain has a separate chain. Chains shift at
100 MHz in the shift mode (table 4).

.. table:: Table 4. Test modes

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

The block relies on the rules of table 5 at its consumer and host. A
violation is handled as the interface specification says, but the block does
not then promise line rate or full use of its pages.

.. list-table:: Table 5. Rules for the consumer and host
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
