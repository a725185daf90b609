.. ============================================================================
.. specification.rst : kangra-hds block specification
.. ============================================================================

=============================================
kangra-hds Receive Header-Data Split Engine
=============================================

.. sectnum::

Design
======

kangra-hds is the receive header-data split engine of one port of a dual-port
400GbE server NIC. The chip carries one instance per port. Frames arrive from
the MAC as a 512-bit AXI4-Stream at one beat per cycle, with at most one frame
start per two cycles. The bytes up to the end of the L2 to L4 header, at most
128, are kept in a header store and sent to the queue engine as a notification
before the frame ends. The rest of the frame, the payload, is written through a
512-bit AXI4 write master into 4 KiB device-memory pages. The pages come from
eight free-page pools, which the host fills over a 64-bit host link.

A completion follows the notification once the frame's status and all its
write responses are in, and it hands the frame's pages to the consumer. A frame
that ends with a CRC error is cancelled if its notification has not yet been
committed to the egress, and poisoned if it has. A poisoned frame keeps its
pages until the consumer acknowledges the poison over the host link.

The block is one flat level, ``kangra_hds``, of about 82,000 synthesized cells
and 26 SRAM macros in ASAP7, clocked at 1.41 GHz. Each unit is one RTL module,
so its cells keep the unit's name in placement regions and reports. The outline
is an L, because the port's PTP timestamp unit takes the north-east corner.

What is seen at the ports and registers is given in the kangra-hds interface
specification. What the chip must provide is given in the integration notes.

Clocks, resets and modes
========================

The block has two clocks, which are asynchronous to each other. Table 1 lists
them.

.. table:: Table 1. Clocks

   ========  ==================  ==================================================
   Clock     Period              Logic
   ========  ==================  ==================================================
   core_clk  709 ps (1.41 GHz)   everything except the host side of the host link
   host_clk  1000 ps             host-link input register, write side of the FIFO
   ========  ==================  ==================================================

The host-link FIFO is the only data crossing between the clocks. It holds 16
words of 64 bits in flops, with Gray-coded 5-bit pointers passed through
two-stage synchronizers. Each reset port (``core_rst_n``, ``host_rst_n``, active
low) is asserted asynchronously and released through a two-flop reset
synchronizer in its domain. All other flops are reset synchronously or
carry no reset, because ASAP7 has no scan flop with an asynchronous reset.
SRAMs, clock gates and synchronizers are reached only through wrapper modules.

A reset domain is a clock together with all interfaces on it. The MAC stream,
the device-memory port and the notification consumer are on core_clk and are
reset with ``core_rst_n``. AXI has no way to abandon an accepted burst, and the
device-memory port must therefore be reset with the block. The host link is the
host_clk domain.

A reset of one domain alone never moves a synchronized FIFO pointer by more
than one Gray step. The pointers are cleared only by a handshake that both
domains complete, and neither side uses the FIFO until both pointers are known
to be zero. A pointer clear that rested on the host side's synchronized view of
the core reset alone could clear the write pointer after the core side had
already left reset, and stale words would then be read as new posts. During a
core reset alone the core side flushes the FIFO by stepping its read pointer up
to the synchronized write pointer. The observable effect of each reset and the
minimum reset length are given in the interface specification.

Two timing modes are signed off, under the names that the specification's
limits use (table 2).

.. table:: Table 2. Modes

   =====  =======  =========  ==========================================
   Mode   scan_en  test_mode  Clocks
   =====  =======  =========  ==========================================
   func   0        0          core_clk 709 ps, host_clk 1000 ps
   shift  1        1          core_clk and host_clk 10 ns (100 MHz)
   =====  =======  =========  ==========================================

Units and memories
==================

The units are listed in data-flow order in table 3. The cell counts are first
estimates at 144 tracker entries. The first synthesis replaces them
with the measured count of each unit.

.. table:: Table 3. Units

   ======================  ==========================================================  ==============  ======
   Module                  Function                                                    Macros          Cells
   ======================  ==========================================================  ==============  ======
   kangra_ingress          port registers, framing, tuser decode, configuration,       none             4,000
                           queue table, counters
   kangra_parser           L2 to L4 header parse, split offset                         none             5,000
   kangra_header_store     256 slots of 128 bytes, slot free list, read pipeline       8 x 256x128      6,000
   kangra_staging          32 KiB ring in two banks, write and drain arbitration       8 x 256x128      4,000
   kangra_rotator          aligns payload to the page offset, two stages               none             6,000
   kangra_axi_writer       page addressing, burst split, responses                     none             3,000
   kangra_page_pool (x8)   256-entry free-page ring, four page IDs prefetched          8 x 256x32       4,000
   kangra_tracker          frame entries in flops, event decode, free-entry search     2 x 256x64      44,000
   kangra_egress           group queues, credits, descriptors, output register         none             6,000
   kangra_host_link        input register, crossing FIFO, word decode                  none             1,500
   kangra_hds              reset synchronizers, clock gates, scan ports                none               500
   ======================  ==========================================================  ==============  ======

Table 4 lists the macros. All macros have their pins on M4 along one vertical
edge and obstructions on M1 to M4 only, so M5 to M7 can cross them. Macros are
placed at R0 or MY only.

.. table:: Table 4. Macros

   ===============  =====  ==============  ===========  ============  ==============================
   Macro            Count  Size (um)       Area (um2)   Total (um2)   Use
   ===============  =====  ==============  ===========  ============  ==============================
   fakeram_256x128  16     16.72 x 84.0    1,404.5      22,471.7      staging (8), header store (8)
   fakeram_256x64   2      16.72 x 42.0      702.2       1,404.5      fragment maps
   fakeram7_256x32  8      8.36 x 42.0       351.1       2,809.0      page pools
   Total            26                                  26,685.1
   ===============  =====  ==============  ===========  ============  ==============================

Data flow
=========

Ingress and parse
-----------------

All MAC inputs are registered at the port. The ingress decodes ``tuser`` on the
first beat, looks up the receive queue in the queue table to find the frame's
group and pool, and allocates a tracker entry and a header slot. The tracker
and the header store offer both in advance, and an allocation takes no search
at the frame's first beat. Configuration packets are decoded in the
ingress and take no entry, slot or staging line.

The first two beats of each frame are written to its header slot as they
arrive, without waiting for the parser. The parser is a two-stage pipeline and
reports the split offset (the header length) once per frame. The tag of the
entry is its index and travels with each beat and event of the frame.

Payload path
------------

All beats of a frame are written to the staging buffer, a ring of 512 lines of
64 bytes, because the split offset is not known when the first beats arrive.
Consecutive lines alternate between bank 0 and bank 1, and each bank is four
256x128 macros side by side. A write and a drain read of one bank in one cycle
conflict, since the macros are single-ported. The write wins and the drain
waits one cycle, because the ingress cannot be held beat by beat without losing
line rate.

The drain reads lines in ring order through the rotator to the write master.
Because the page offset of each pool is a multiple of 64 bytes (0 to 448),
payload byte *i* lands in byte lane *i* mod 64, and the rotator shifts by the
split offset modulo 64 alone. Each write beat is made from two adjacent staging
lines. A frame of *F* bytes with a header of *h* bytes needs
ceil((*F* - *h*) / 64) write beats, which is at most its ceil(*F* / 64)
ingress beats. With a byte-granular offset this would not hold. A 128-byte
frame with a 42-byte split and an offset of 255 would need three write beats for
two ingress beats.

The write master takes a page from the frame's pool only when payload needs
one. It issues one burst per page region, at most 64 beats, with the tag as
AXI ID. A frame is at most 9,216 bytes and the first page offset at most 448
bytes. Since 9,216 + 448 is less than 3 x 4,096, a frame uses at most three
pages and three bursts. An empty pool stalls the drain. The staging buffer then
fills and the ingress lowers ``mac_rx_tready``, and no frame is dropped for
lack of a page.

For each frame the write master reports each burst, the frame's final burst
("last burst issued") and each write response to the tracker. A frame without
payload issues no burst. For such a frame the write master reports "last burst
issued" with zero bursts once the frame's end is known, and the frame takes no
page. It also
writes the frame's fragment map word (page IDs, page count and payload length)
before or with the final burst.

Page pools and host link
------------------------

Each pool is a ring of up to 256 page IDs in one 256x32 macro, with four IDs
prefetched into flops so that the write master can take a page in any cycle.
Page posts arrive from the host link, and pages of cancelled and poisoned
frames return from the tracker. A post to a pool that already holds 256 IDs is
dropped and counted, so the host link never waits on a pool. A waiting post
would block the single FIFO, and with it the posts for other pools and the
poison acknowledgments.

The host link registers each word on host_clk, passes it through the crossing
FIFO and decodes it on core_clk as a page post or a poison acknowledgment.

Notifications
-------------

The parser's result queues a notification in its group's queue at the egress.
The egress scheduler commits a notification when its group has a credit, and
the commit issues the read of the header slot. The header comes out of the
read pipeline as one or two 512-bit beats, the first with the notification
descriptor. The header slot is freed when the notification's last header beat
has been read from the macros, or when the egress drops a cancelled
notification.

Frame tracker
=============

The tracker holds ``TRACKER_ENTRIES`` entries in flops. An entry is taken at the
frame's first beat and freed once all messages of the frame have left and all
its pages are accounted for. Table 5 lists the fields of an entry. The fragment
maps hold one 128-bit word per entry, addressed by tag.

.. table:: Table 5. Tracker entry

   ====================  =====  ========================================================
   Field                 Bits   Meaning
   ====================  =====  ========================================================
   state                        free, active, and the message flags below
   group                 3      queue group of the frame
   pool                  3      page pool of the frame
   slot                  8      header slot
   generation            4      advances by one at each allocation
   outstanding           2      bursts issued and not yet answered (at most three)
   last burst issued     1      the frame's final burst has left, or it has none
   status in, error      2      last beat seen, and whether it had a CRC error
   sent                  1      notification committed
   message flags                completion or poison queued, committed, released,
                                acknowledgment matched, pages returned
   ====================  =====  ========================================================

The tracker sees several events in one cycle, each as a tag decoded to all
entries (table 6). The next state of an entry is a function of its state and all
events of the cycle, and no event on an entry can hide another.

.. table:: Table 6. Tracker events

   =====================  ==============  ==================================================
   Event                  Source          Effect on the entry
   =====================  ==============  ==================================================
   allocation             ingress         taken, generation advanced, fields stored
   status                 ingress         status in, error recorded
   burst                  write master    outstanding + 1
   last burst issued      write master    flag set (also for a frame without payload)
   write response         write master    outstanding - 1, error kept for the completion
   notification commit    egress          sent
   message commit         egress          completion or poison committed
   release                egress          notification left the port, dropped or killed
   message release        egress          completion or poison accepted at the port
   acknowledgment         host link       poison acknowledged if tag and generation match
   =====================  ==============  ==================================================

The entry follows these rules:

* "All write responses in" means that the last burst has been issued and the
  outstanding count is zero. A count of zero alone proves nothing, because a
  short frame's status arrives before its first burst leaves.
* A notification counts as sent once it is committed to the header read
  pipeline. A CRC error in the same cycle as that commit finds it sent.
* A CRC error on a frame whose notification is not sent cancels it. The egress
  removes its tag from the group queue at once. A short frame's status can reach
  the egress before its notification is queued. The egress then marks the tag as
  cancelled and drops the notification when it arrives. The header slot is freed
  once the header write has retired, and the pages return to their pool once all
  write responses are in.
* A CRC error on a frame whose notification is sent queues a poison. The pages
  return to their pool once all write responses and the matching
  acknowledgment are in, in either order.
* A good frame queues its completion only after its notification has been
  committed, and once its status and all write responses are in. Its pages pass
  to the consumer with the completion.
* An entry is freed when no queue or pipeline stage holds its tag, its status
  and all write responses are in, and its completion has been released, its
  notification has been cancelled, or its poison has been acknowledged.
* An acknowledgment matches only a poison that was committed in an earlier
  cycle and not yet acknowledged, with the same tag and generation. Any other
  acknowledgment is dropped and counted. The 4-bit generation keeps a late or
  duplicate acknowledgment from releasing the pages of a later frame that
  reuses the tag.
* A write response whose tag names an entry with no outstanding burst is
  ignored.

A page is always in one place only: its pool, a frame in flight, the
consumer (after a completion) or held for an unacknowledged poison.

Messages and ordering
=====================

An egress transfer has one descriptor slot and one data-beat slot. A
notification is a descriptor with one or two header beats. A completion, a
poison and a configuration response are descriptors alone, and may ride in the
free descriptor slot of a notification's second beat. A frame therefore needs
at most two descriptors and at most as many data beats as it had ingress beats.

A descriptor takes one credit of its group. The egress keeps a credit count
for each group, which rises by one for each cycle with ``ntf_credit[g]`` high
and falls by one at each commit. A descriptor is committed only with a credit.

Notifications of one group leave in frame order. In the base revision a poison
waits behind every notification of its group that was queued when the poison
reached the egress, committed or not. Cancelled notifications leave the wait.
The egress numbers the notifications of each group in queue order, and a
poison records the number of the newest one. The poison becomes eligible once
all notifications up to that number have started (its first beat has entered
the output register) or been cancelled, and the merge then places it after
them at the port. A plain count of waiting notifications is not enough,
because a cancel of a notification queued after the poison would shorten its
wait.

Poisons enter the egress output register through a merge in front of it, which
holds the read-pipeline stages behind it for one transfer. A poison enters only
between notifications, never between the two beats of one. The late change
(section 13) alters only the merge condition and adds a kill in the read
pipeline.

A completion follows its frame's notification. Otherwise the order of
descriptors of different kinds, and of different groups, is free. The rules as
seen at the port are listed in the interface specification.

Header delivery
===============

A notification's first beat leaves at most 11 cycles after the beat that
completes its header, when the egress is ready, the group has a credit and
nothing else contends. Table 7 gives the planned cycles. Cycle 0 is the cycle in
which the beat is accepted at the port register.

.. table:: Table 7. Header delivery

   ======  ==================================  ============================================
   Cycle   Header write and parse              Notification read
   ======  ==================================  ============================================
   0       beat accepted at the port register
   1       beat to the header store, parse 1
   2       beat written, parse 2, split known
   3                                           entry ready, egress scheduler commits
   4                                           read address registered beside the north row
   5                                           half A read at the macros
   6                                           half A registered beside the macros
   7                                           transit register past the notch corner
   8                                           output register drives ``ntf_data``
   9, 10                                       margin
   ======  ==================================  ============================================

The read address crosses up to 430 um from the egress scheduler to the north
macro row and gets a register beside that row (cycle 4). The
header beats travel 250 to 340 um from the north row to the east edge, past
the notch's inner corner, and get one transit register (cycle 7). Half B of
a two-beat header is read one cycle after half A and follows it one stage
behind. The cycle table delivers the first beat in 8 cycles, which leaves 3
cycles of margin against the limit of 11.

Sizing
======

Tracker entries
---------------

An entry is held from the frame's first beat until it frees. At minimum frame
size this is the write-response latency *L* plus the block's own overhead *D*,
which is the time from allocation to the first write and from the last write
response through the completion to the free. At one frame start per two
cycles, Little's law gives the entries needed for line rate as::

   N >= (L + D) / 2

With *L* = 256 cycles and a first estimate of *D* of about 14 cycles, *N* is at
least 135. The 128 entries first proposed would give about 128 / 135 = 95% of
the frame rate. The design therefore starts at 144 entries, which cover
*L* + *D* up to 288 cycles.

The tracker also sets most of the cell count. Going from 128 to 40 entries is
expected to remove about a third of 82,000 cells, about 300 cells per entry.
``TRACKER_ENTRIES`` is set at the first synthesis to the value within 40 to 160
whose total is nearest 82,000 cells, but never below ceil((256 + *D*) / 2).
Table 8 holds the figures that decide it.

.. table:: Table 8. Tracker sizing

   ======================================  =================  ======================================================
   Figure                                  First estimate     Measured
   ======================================  =================  ======================================================
   overhead *D* (cycles)                   about 14           to be measured by the workload run (``test=workload``)
   cells per tracker entry                 about 300          to be measured by the first synthesis
   total cells at the chosen count         about 82,000       to be measured by the first synthesis
   ``TRACKER_ENTRIES``                     144                to be set at the first synthesis
   latency covered, 2 *N* - *D* (cycles)   274                to be derived from the figures above
   ======================================  =================  ======================================================

Other sizes
-----------

The other memories and queues are sized as follows.

* Header store. An entry holds at most one header slot. Since 256 slots exceed
  the largest accepted tracker (160 entries), the header store does not limit
  the frame rate before the tracker does. A slot is 128 bytes, one address of
  all eight macros, with half A (bytes 0 to 63) in macros 0 to 3 and half B in
  macros 4 to 7.
* Staging buffer. 512 lines of 64 bytes hold 512 cycles of line rate, or three
  maximum frames, against backpressure on the write channel.
* Fragment maps. Two 256x64 macros side by side give one 128-bit word for each
  of up to 256 tags: three 28-bit page IDs, a 2-bit page count and a 14-bit
  payload length.
* Page pools. At one frame start per two core cycles, each minimum frame with
  payload takes one page, and the host must post up to 705 million pages per
  second. The host link carries one word per host cycle, 1,000 million words
  per second, which leaves 30% for acknowledgments and idle cycles.
* Host-link FIFO. A written word reaches the core side through a two-stage
  synchronizer, and a freed place reaches the host side the same way. The
  round trip is about six host cycles. 16 words cover it with room to spare,
  and the link runs at one word per host cycle.
* Egress. A minimum frame at one start per two cycles needs a notification
  and a completion, two descriptors in two cycles. At minimum frame size the
  descriptor slot is therefore fully used, and the egress keeps line rate only
  while ``ntf_ready`` stays high and credits are available.
* Credits. Each group count is 8 bits, because the consumer keeps its returned
  and unused credits at or below 255.

Floorplan
=========

Outline
-------

The outline is a 2:1 rectangle of width *W* and height *H* = *W* / 2, less a
north-east notch 0.35 *W* wide and 0.45 *H* high, which holds the port's PTP
timestamp unit. It is drawn as a polygon die. The area of the L is::

   A_L = W * H * (1 - 0.35 * 0.45) = 0.8425 * W * H = 0.42125 * W^2

The synthesized cell area *A_c* and the macro area *A_m* fill 62% of the L's
area, not of its bounding box, so::

   A_L = (A_c + A_m) / 0.62
   W   = sqrt(A_L / 0.42125)
   H   = W / 2

The outline is fixed at RTL freeze from the synthesized cell area, and its
bounding box *W* x *H* then joins the specification's limits. Table 9 gives the
first estimate, made with an estimated 12,000 um2 of cells.

.. table:: Table 9. Outline, first estimate

   ==================================  ======================  ==========================
   Quantity                            First estimate          At RTL freeze
   ==================================  ======================  ==========================
   cell area *A_c*                     12,000 um2              to be measured
   macro area *A_m*                    26,685 um2              26,685 um2
   L area *A_L*                        62,400 um2              to be derived
   width *W*, height *H*               384.9 um, 192.4 um      to be derived
   notch (0.35 *W* x 0.45 *H*)         134.7 um x 86.6 um      to be derived
   bounding box *W* x *H*              74,060 um2              to be derived
   macros in *A_L*                     43%
   cells in the area free of macros    34%
   ==================================  ======================  ==========================

Macro rows and channels
-----------------------

The floorplan follows the data flow. The figures below use the first estimate
and are recomputed by the floorplan script from the outline, finding all
objects by query.

* The 16 large macros stand in two rows west of the notch, the staging buffer
  in the south row and the header store in the north row. Each row has four
  facing pairs, so that macro *k* of bank 0 faces macro *k* of bank 1 (and half
  A faces half B) across a pin channel about 12 um wide. Both macros of a pair
  take the same 128-bit slice of the ingress beat, so the write data runs once
  up each channel. A row is 4 x (2 x 16.72 + 12) = 181.8 um wide.
* The two rows are 168 um high together. Of the 192.4 um height, 24.4 um is
  left, and the horizontal channel between the rows takes about 20 um. It
  carries the ingress beat from the west edge to the four pin channels.
* The ingress and parser take a strip about 30 um wide along the west edge.
* A full-height column between the macro field and the notch's west edge holds
  the tracker and the egress scheduler, which commits notifications and issues
  header reads. Its narrow links reach all units. West of the notch is 0.65 *W*
  = 250.2 um wide, and the column gets 250.2 - 30 - 181.8 = 38.4 um.
* The region below the notch, 134.7 um x 105.8 um, holds the rotator, the
  write master, the egress output stage, the host link, the page pools and the
  fragment maps. The ten small macros stand along the notch's south side and
  take 8 x 8.36 + 2 x 16.72 = 100.3 um of its 134.7 um, which leaves 34.4 um
  for their pin access.
* Staging read data leaves the pin channels and crosses the south row eastward
  to the rotator. Header read data crosses the north row and turns east past
  the notch's inner corner. These buses run over the rows on M6, the only
  horizontal signal layer above the macros' obstructions.

Table 10 compares each channel's tracks with the nets it carries. Vertical
tracks are on M3 (36 nm pitch), M5 (48 nm) and M7 (64 nm), and horizontal
tracks on M4 (48 nm) and M6 (64 nm). Power straps take at most 15% of M5 to M7
over the macro rows.

.. table:: Table 10. Channel capacity, first estimate

   ===============================  =================  ===============  =============================
   Channel                          Tracks             Nets             Note
   ===============================  =================  ===============  =============================
   pin channel, 12 um               770 (M3, M5, M7)   about 400        128 write, 2 x 128 read,
                                                                        address and control
   horizontal channel, 20 um        730 (M4, M6)       about 550        at the west end, falling by a
                                                                        quarter at each pin channel
   over one row, M6, 84 um          1,115 after        512              read data after the
                                    straps                              bank or half select
   ===============================  =================  ===============  =============================

The horizontal channel is the tightest, at about 75% of its tracks at the west
end, and the beat can spill onto M6 over the rows if the congestion map asks
for it. Cells take about 34% of the area free of macros on average, so no
region may be left far above that. The floorplan sets a density limit for each
region (60% at first) and soft blockages in the mouths of the macro channels.
Each channel width, row position and pin span is checked at the first global
route against the congestion map, and no macro channel may show global-route
overflow.

Pin edges
---------

The pins of each interface stand on one edge, as table 11 shows. The pitch is
the edge length divided by the pin count, at the first estimate. Pins on the
east and west edges use M4 and M6, and pins on the north and south edges use
M5 and M7.

.. table:: Table 11. Pin edges

   ================================  ===============  ======  ==========  ==========
   Edge                              Interface        Pins    Length      Pitch
   ================================  ===============  ======  ==========  ==========
   west                              ``mac_rx_``      587     192.4 um    328 nm
   south, below the notch region     ``axi_``         678     134.7 um    199 nm
   east, below the notch             ``ntf_``,        721     105.8 um    147 nm
                                     ``hlink_``,
                                     host_clk,
                                     host_rst_n
   north, west of the notch          ``scan_``,       68      250.2 um    3.7 um
                                     test_mode,
                                     core_clk,
                                     core_rst_n
   ================================  ===============  ======  ==========  ==========

The east edge below the notch is the densest, at 147 nm per pin. M4 and M6
together offer about 3,860 tracks along it, or 1,930 when alternate tracks are
kept free, against 721 pins. The edges of the notch face the PTP unit and carry
no pins.

Timing
======

Setup and hold are signed off at SS (0.63 V, 100 C) with 5% OCV, and hold also
at FF. Uncertainty is 20 ps for setup and 8 ps for hold. Table 12 shows how the
core_clk period is spent on a register-to-register path.

.. table:: Table 12. Period budget, core_clk

   ==================================================  ==========
   Item                                                ps
   ==================================================  ==========
   period                                              709
   setup uncertainty                                   -20
   5% OCV on the data path                             about -33
   clock-to-output, logic, wire and setup              about 656
   ==================================================  ==========

SRAM paths carry a 10% derate, because the SRAM Liberty is a typical-only view,
and their figures are estimates. The SRAM clock-to-output is 218 ps, 240 ps
derated, which leaves 709 - 20 - 240 = 449 ps, about 430 ps after the capturing
flop's setup. Each SRAM output is therefore registered beside its macro. The
SRAM input setup is 50 ps, 55 ps derated, which leaves 634 ps for the launching
flop and the wire to the macro pin.

Port budgets are external delays counted from the mean clock arrival at the
port registers. Table 13 gives the share left inside the block, the period less
the budget and the setup uncertainty.

.. table:: Table 13. Port budgets

   ===============  ========  ==========  ==============  ================================
   Interface        Clock     Budget      Inside block    Consequence
   ===============  ========  ==========  ==============  ================================
   ``mac_rx_``      core_clk  250 ps      439 ps          inputs registered at port    
   ``axi_``         core_clk  320 ps      369 ps          registered at port both ways
   ``ntf_``         core_clk  360 ps      329 ps          registered at port both ways
   ``hlink_``       host_clk  450 ps      530 ps          registered at port both ways
   ===============  ========  ==========  ==============  ================================

All outputs come straight from flops. A long bus gets a register at each end
of a crossing, and one transit register where the distance is over about
250 um. Cells are LVT by default, and SLVT cells are at most 25% of all cells,
which a project script counts.

Power grid
==========

Signals use M1 to M7, and M8 and M9 carry power. The grid has M1 rails, M5 and
M6 straps that reach the macros' M4 supply pins, M7 straps, and the main mesh on
M8 and M9. The static drop must stay within 3% of 0.63 V, 18.9 mV, on each rail
(VDD and VSS) at the block level.

Table 14 gives the SRAM power that the specification assumes.

.. table:: Table 14. SRAM power

   ===============  =====  =============  ==========
   Macro            Count  Each (mW)      Total (mW)
   ===============  =====  =============  ==========
   fakeram_256x128  16     3.0            48.0
   fakeram7_256x32  8      1.0            8.0
   fakeram_256x64   2      1.6            3.2
   Total                                  59.2
   ===============  =====  =============  ==========

With logic power estimated at 65 to 80 mW, the block draws 124 to 139 mW,
about 200 to 220 mA, or about 2 W/mm2 on average over the L and up to about
4 W/mm2 locally. The sign-off run replaces the logic estimate with the activity
of the workload run.

The grid is fed at points on its M9 straps that stand for the chip's bumps. The
points of one rail are at most 35 um apart along each strap, spread along the
strap under each pad. A feed at each strap end is not used, because it hides the
drop. The drop of a uniformly loaded mesh grows roughly with the square of the
feed spacing. An estimate of 3.2% to 6.6% below the notch at 3.9 W/mm2 with 50
um spacing therefore scales by (35 / 50)^2 = 0.49, to 1.6% to 3.2%, and the
region density limits bring the local power density toward the average. The drop
is measured by the sign-off IR run at the first full pass. The grid pitch is
settled by that pass and then frozen for the late change.

Test
====

Full scan is inserted after synthesis, with 32 chains. Each chain is on one
clock, and the host domain has a separate chain. The chains are stitched by
location after a first global placement. A reset synchronizer flop or the first
stage of a synchronizer never ends a chain. In the shift mode both clocks run
at 100 MHz, ``scan_en`` opens all clock gates, and ``test_mode`` makes each
reset synchronizer follow its reset port, so the tester controls reset. The
chain lengths follow from the flop counts of the first synthesis.

Clock gates are ICG cells behind a wrapper, with their test enable on
``scan_en``. They gate the wide pipeline registers and the tracker's per-entry
fields. A scan shift simulation runs a pattern through each chain.

Late change
===========

The queue engine accepts a new poison order only from its next release, so two
revisions ship, built from one frozen base (table 15). A notification has
started once its first beat has entered the egress output register.

.. table:: Table 15. Base and revised ordering

   =============================  ===========================================  ============================================
   Rule                           Base revision                                Revised logic
   =============================  ===========================================  ============================================
   poison eligibility             after the first beat of each notification    ahead of each notification of its group   
                                  of its group queued before the poison        that has not started
                                  reached the egress
   poison entry point             merge at the output register                 same merge, new condition
   own notification, committed    sent in full                                 dropped by a tag match at each stage
                                                                               of the read pipeline, unless started
   notification once started      sent in full                                 sent in full
   =============================  ===========================================  ============================================

In the revised logic a kill follows these rules:

* Each stage of the read pipeline carries, for its notification part, the tag,
  generation, group and a valid bit, and a separate valid bit for a descriptor
  riding in a second beat. A kill clears only the notification part.
* Once a notification's first beat has entered the output register, no stage
  kills that tag, so a two-beat notification cannot be cut after its first
  beat. The two beats travel one stage apart, and a kill that looked only at
  the stage position would drop the second beat while the first waits at the
  port.
* A killed notification returns its group credit, frees its header slot and is
  reported to the tracker as released. The base design already has these
  inputs.
* The poison takes the output register through the merge, between
  notifications, and the stages behind it hold. Without the merge a poison
  could only enter behind the notifications already committed, and adding a
  128-bit merge with a hold on the 512-bit pipeline after the freeze would not
  fit within the change's limit.

In the revised logic the consumer can receive a poison whose notification was
killed, and it acknowledges that poison like any other.

The change is a script on the routed database, with any RTL change kept as a
patch. It adds or resizes at most 300 instances and moves at most 800. New flops
hang on existing clock-tree leaves and join an existing scan chain. Spare gates
and flops are placed beside the egress scheduler and the read pipeline for it.
Macros, pins, clock tree and power grid are frozen. The revised netlist is
proved equivalent to the revised RTL and signed off against the same limits in
a separate configuration, ``signoff/kangra_hds_eco.toml``.

Protocol models
===============

The message protocol between the tracker, the egress, the pools and the
consumer is model-checked before the tracker RTL is written. ``make model``
runs two Murphi models at the smallest size at which requests collide.

* The message model covers notifications, completions, poisons,
  acknowledgments and credits. A message that a state does not expect is an
  error.
* The pipeline model follows the tracker update and the header read pipeline
  cycle by cycle, in the base and the revised ordering, with the stalls and
  bypasses of this specification only.

Both check page ownership (a page is never lost or held twice), the order of
each group's messages and freedom from deadlock. Their findings, the decisions
they forced and what each model leaves out are added to this section after
their first run. Until then the rules of sections 5 and 6 are unchecked by a
model. Each counterexample becomes a testbench case.

Names
=====

Table 16 lists the names that the flow, the sign-off configuration and the
testbench rely on.

.. table:: Table 16. Names

   ==============================  ================================================================
   Item                            Name
   ==============================  ================================================================
   level and top module            kangra_hds
   sign-off configurations         signoff/kangra_hds.toml, signoff/kangra_hds_eco.toml
   specification's limits          signoff/kangra_hds.limits.toml
   modes                           func, shift
   sizing parameter                TRACKER_ENTRIES
   throughput figure               line_rate_pct (workload run)
   header latency figure           header_latency_cycles (isolated frames only)
   ==============================  ================================================================
