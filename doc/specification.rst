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

The block is one flat level, ``kangra_hds``, with 26 SRAM macros in ASAP7,
clocked at 1.41 GHz. Each unit is one RTL module, so its cells keep the unit's
name in placement regions and reports. The outline is an L, because the port's
PTP timestamp unit takes the north-east corner.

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
entries of 32 bits in flops (acknowledgment flag, pool and page ID), with
Gray-coded 5-bit pointers passed through two-stage synchronizers. Each reset
port (``core_rst_n``, ``host_rst_n``, active low) is asserted asynchronously
and released through a two-flop reset synchronizer in its domain, and
``core_rst_n`` has a second one on host_clk. The block thus has three reset
synchronizers: ``core_rst_n`` on core_clk, ``core_rst_n`` on host_clk and
``host_rst_n`` on host_clk. The host_clk copy of the core reset clears
``hlink_ready`` at the first host_clk edge of a core reset. The core side's own
close reaches the host side only after a core edge and a host synchronizer, up
to four host cycles later, and the words accepted in that time would be lost in
the pointer clear. All other flops are reset synchronously or carry no reset,
because ASAP7 has no scan flop with an asynchronous reset. SRAMs, clock gates
and synchronizers are reached only through wrapper modules.

A reset domain is a clock together with all interfaces on it. The MAC stream,
the device-memory port and the notification consumer are on core_clk and are
reset with ``core_rst_n``. AXI has no way to abandon an accepted burst, and the
device-memory port must therefore be reset with the block. The host link is the
host_clk domain.

The FIFO pointers are cleared only by a handshake that the core side leads
after each core reset. The core side drives two levels, ``link_open`` and
``link_clear``, which reach host_clk through synchronizers. The host side keeps
no handshake state of its own and clears its write pointer only while it sees
``link_clear`` high and ``link_open`` low. After its reset the core side waits
16 core cycles, so that the host side has seen the link closed and written its
last word, and then clears its read pointer and raises ``link_clear``. It reads
the synchronized write pointer only after 12 cycles in this clearing state,
which cover the clear's round trip of three host and two core cycles with
host_clk at 545 MHz. At power-up the write pointer and its synchronizer hold
unknown values. A zero read in the first clearing cycle could then reopen the
link while the host side's pointer still held its power-up value, and unknown
FIFO words would be read as posts. Once the synchronized write pointer reads
zero the core side lowers ``link_clear``, waits 8 more cycles and raises
``link_open``. These waits keep the return of ``hlink_ready`` within the bound
that the interface specification gives.

A pointer clear that rested on the host side's own view of the core reset could
clear the write pointer after the core side had left reset, and stale words
would then be read as new posts. A host reset alone touches neither pointer.
The observable effect of each reset and the minimum reset length are given in
the interface specification.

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

Table 3 lists the units in data-flow order, with the cells of each in the
synthesis of the revision 1.1 RTL (152 entries, run route_6), which adds the
group terms of the message search to the RTL frozen at route_3 (89,537
cells). These counts are synthesis estimates, before scan, clock tree and
repair.

.. table:: Table 3. Units

   ======================  ==========================================================  ==============  ======
   Module                  Function                                                    Macros          Cells
   ======================  ==========================================================  ==============  ======
   kangra_ingress          port registers, framing, tuser decode, configuration,       none             6,335
                           queue table, counters
   kangra_parser           L2 to L4 header parse, split offset                         none               559
   kangra_header_store     256 slots of 128 bytes, slot free list, read pipeline       8 x 256x128      7,042
   kangra_staging          32 KiB ring in two banks, frame list, cut-through drain,    8 x 256x128      8,653
                           burst plan
   kangra_rotator          aligns payload to the page offset, two stages               none             6,410
   kangra_axi_writer       page addressing, burst issue, responses, map writes         none             5,205
   kangra_page_pools       eight 256-entry free-page rings, four page IDs prefetched   8 x 256x32       5,892
                           in each
   kangra_tracker          frame entries in flops, event decode, searches,             2 x 256x64      24,222
                           fragment maps
   kangra_egress           group queues, credits, poison queue, skid and output        none            23,160
                           registers
   kangra_host_link        input register, crossing FIFO, word decode                  none             2,311
   kangra_hds              reset synchronizers, scan ports, top-level wiring           none               321
   Total                                                                                               90,110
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
and the header store offer both in advance, so an allocation takes no search
at the frame's first beat. A first beat that finds no offer waits in the
stage-1 register and ``mac_rx_tready`` falls in the next cycle, so no beat is
lost. Configuration packets are decoded in the ingress and take no entry, slot
or staging line. A configuration write to the page offsets reaches the staging
buffer two cycles after the packet's handshake, and the staging buffer samples
the offset of a frame at its allocation.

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
conflict, since the macros are single-ported. The drain keeps the bank that it
claims, and the arriving line waits in a held-line register (128 bits beside
each slice's write register) and is written in a later cycle, ahead of the
next line. One line is written per cycle, so the held line is written as soon
as the drain moves to the other bank or the ingress leaves a cycle free. The
drain yields only when the held line and the arriving line both need its bank,
or when it wants the held line itself. The drain therefore issues a line in
every cycle in which one is ready, and each idle ingress cycle is a cycle that
it gains. The write choice reads only registers and the ingress beat, because
it steers the write data of every slice, and a claim that does not fire leaves
its bank idle for that cycle.

The staging buffer keeps a list of 32 frames and drains each frame while it
arrives (cut-through). The drain starts a frame once its header length is
known, and it reads the frame's lines in ring order through the rotator to the
write master. Until the frame's status arrives, the drain reads the line in
which a payload beat starts only once the frame's next line has been written,
or its next two lines when the header ends inside a line. The beat is then
whole and cannot be the frame's last. Once the status is in, the drain takes
the frame's counts and goes on to its last line without a gap.
``staging_ready`` stays high while, counting the arrivals of the current
cycle, at least 4 lines and 2 list entries are free. A list entry is free once
both the drain and the burst plan have passed it.

Because the page offset of each pool is a multiple of 64 bytes (0 to 448),
payload byte *i* lands in byte lane *i* mod 64, and the rotator shifts by the
split offset modulo 64 alone. Each write beat is made from two adjacent staging
lines. A frame of *F* bytes with a header of *h* bytes needs
ceil((*F* - *h*) / 64) write beats, which is at most its ceil(*F* / 64)
ingress beats. With a byte-granular offset this would not hold. A 128-byte
frame with a 42-byte split and an offset of 255 would need three write beats for
two ingress beats.

The burst plan walks the frame list on a pointer of its own and hands the
write master each burst as soon as its length is known. While the frame
arrives, a page's burst is full and is not the frame's last once the frame
holds a byte past the page. A frame with *n* lines written holds at least
64(*n* - 1) + 1 bytes. The burst of a page is therefore planned once the
frame's first *s* + *e* + 1 lines are written, or *s* + *e* + 2 when the
header ends inside a line, where *s* is the number of whole lines in the
header and *e* the number of payload beats up to the end of that page. The
frame's remaining bursts, its last among them, and the empty-frame event of a
frame without payload are planned once the status is in. The W beats of a
burst can therefore lead its address. The write master opens a burst on the
data channel only after it has issued the previous burst's address, so the
data leads the addresses by one burst at most.

The write master takes a page from the frame's pool when it issues a planned
burst. It issues one burst per page region, at most 64 beats, with the tag as
AXI ID. A frame is at most 9,216 bytes and the first page offset at most 448
bytes. Since 9,216 + 448 is less than 3 x 4,096, a frame uses at most three
pages and three bursts. An empty pool holds the burst's address, and the data
channel stops after that burst's last beat, which stalls the drain. The
staging buffer then fills and the ingress lowers ``mac_rx_tready``, and no
frame is dropped for lack of a page. The plan input, the address channel and
the data channel each have a skid register, and both channels drive their
ports from output registers.

A line that the rotator cannot pass on, because the data channel is stalled or
waits for the previous burst's address, is dropped and read again from the
staging buffer (a replay). A replay costs about 5 cycles. An address waits
under backpressure on the address channel, with an empty pool, or until its
burst's length is known.

For each frame the write master reports each burst at its address handshake,
with a flag on the frame's final burst ("last burst issued"), and each write
response. It writes the frame's fragment map one cycle after it takes the
page of the final burst, so the map is always written before the final burst
is reported. A frame without payload issues no burst. For such a frame the
write master reports an empty-frame event once the frame's end is known,
together with a fragment map of zeros, and the frame takes no page. The
payload of a frame with a CRC error is written like any other, and its pages
return to the pool or are held for the poison.

Page pools and host link
------------------------

Each pool is a ring of page IDs in one 256x32 macro, with four IDs prefetched
into flops so that the write master can take a page in any cycle. Page posts
arrive from the host link, and pages of cancelled and poisoned frames return
from the tracker. A post and a return for one pool in the same cycle cannot
both be stored. The return is stored and the post waits. A post to a pool that
holds 256 or more IDs, counting the ring, the prefetch and a read in flight, is
dropped and counted, so the host link never waits on a full pool. A waiting
post would block the single FIFO, and with it the posts for other pools and
the poison acknowledgments. Returns are never dropped. A pool refuses a return
only when its ring and prefetch hold 260 IDs, which the host's posting limit
rules out. In revision 1.3 a post of page 0 is also dropped and counted, and
never reaches a pool (section 13.6).

The host link registers each word on host_clk. Words of unknown kind are
dropped there, and page posts and acknowledgments pass through the crossing
FIFO and are decoded on core_clk.

Notifications
-------------

The egress keeps one notification queue per group, as a linked list through a
per-tag store of ``TRACKER_ENTRIES`` x 37 bits (generation, slot, pool, queue,
header length and next tag). The parser's result joins its group's queue, or
goes straight to the scheduler when the group is idle. The scheduler grants one
descriptor per cycle. A poison goes first, and notifications and other messages
otherwise take turns, with groups served round robin. Among the messages a
configuration response goes before a completion. A granted notification
needs a credit of its group and enters the commit stage in the next cycle,
which issues one read request per header beat.

Completions and poisons arrive from the tracker in a message input of two
entries. A completion at its head is granted only with a credit of its group,
and a poison at its head moves to the poison queue. A completion whose group
has no credit, or a poison that finds the poison queue full, is sent back to
the tracker instead of waiting (a bounce), and the entry behind it becomes the
head in the next cycle. The tracker's search skips groups without credit and
takes a poison only while the poison queue has room, so a bounce happens only
when the group's last credit, or the queue's last free entry, has been taken
after the pick. A group whose consumer holds its credits therefore never holds
the message input.

The header read pipeline has these registers, in order:

* the commit stage in the egress, which holds a two-beat notification until it
  has issued both reads,
* a read queue of five entries beside the north row, whose head drives the read
  address register,
* the header macros,
* the data register beside the macros,
* the transit register past the notch's inner corner,
* a skid register, and
* the egress output register, which drives the ``ntf_`` outputs.

A read queue entry stays until its beat is captured in the data register. A
beat that cannot be captured, because the stages ahead are full, is read again
from its entry. ``ntf_ready`` arrives 360 ps into the cycle, so it reaches only
the output register and the skid register. The transit register moves only
while the skid register is empty, which uses register outputs alone. A header
read that meets an ingress write on the same half of the header store waits one
cycle.

Completions, poisons and configuration responses join only at the output
register, and no earlier stage carries a descriptor other than a notification.
Granted completions and responses wait for the output register in a message
buffer of four places. The scheduler counts a place from the cycle after the
grant until the output's take is reported back, three cycles in all, so four
places let it grant a message in every cycle.
The header slot is freed when the notification's last beat is captured in the
data register, or when the egress drops a cancelled notification.

The egress reports three kinds of progress to the tracker: commits,
releases of notifications (last beat accepted at the port, or dropped) and
releases of completions and poisons (accepted at the port). Up to three
notifications can be released in one cycle, so releases wait in a set of
pending tags and leave one per cycle, a few cycles late at most.

Frame tracker
=============

The tracker holds ``TRACKER_ENTRIES`` entries in flops, 25 bits each (table 5).
Two free entries are always held in reserve for the ingress's offer, and an
entry counts as busy from the time it is reserved. The generation offered for
an entry is one more than its last, so the first frame on each entry after
reset carries generation 1. Each flag except message_taken, once set, stays
set until the entry is freed, and its next value is its old value or this
cycle's events. A bounce from the egress clears message_taken.

.. table:: Table 5. Tracker entry

   =====================  =====  ===========================================================
   Field                  Bits   Meaning
   =====================  =====  ===========================================================
   busy                   1      reserved for the offer or allocated
   status_seen            1      last beat seen
   error_seen             1      the last beat had error status
   sent                   1      notification committed
   last_issued            1      final burst issued, or empty-frame event seen
   outstanding            2      bursts issued and not yet answered, at most three
   write_error            1      a write response was not OKAY
   multi_page             1      the fragment map holds more than one page
   notification_released  1      notification left the port or was dropped
   message_taken          1      completion or poison picked for the egress and not bounced
   message_committed      1      completion or poison committed by the egress
   message_released       1      completion or poison accepted at the port
   acknowledged           1      poison acknowledgment matched
   return_taken           1      pages picked for return to the pool
   generation             4      advances by one at each allocation
   group, pool            6      queue group and page pool of the frame
   =====================  =====  ===========================================================

Every event input is registered at the tracker boundary and decoded there to a
one-hot of the tag's upper four bits and a one-hot of its lower four bits. An
event in cycle *t* therefore updates its entry at the end of cycle *t* + 1.
Table 6 lists the events. The next state of an entry is a function of its state
and all events of the cycle, and no event on an entry can hide another.

.. table:: Table 6. Tracker events

   =====================  ==============  ==================================================
   Event                  Source          Effect on the entry
   =====================  ==============  ==================================================
   allocation             ingress         generation, group and pool stored
   status                 ingress         status_seen, and error_seen on error
   burst                  write master    outstanding + 1, last_issued with the final flag
   empty frame            write master    last_issued for a frame without payload
   fragment map write     write master    multi_page
   write response         write master    outstanding - 1, write_error if not OKAY
   notification commit    egress          sent
   message commit         egress          message_committed
   release                egress          notification_released
   message release        egress          message_released
   acknowledgment         host link       acknowledged if it matches
   message take           tracker         message_taken
   message bounce         egress          message_taken cleared
   return take, done      tracker         return_taken, and the free at the end
   =====================  ==============  ==================================================

The entry follows these rules:

* "All writes in" means that last_issued is set and the outstanding count is
  zero. A count of zero alone proves nothing, because a short frame's status
  arrives before its first burst leaves.
* A notification counts as sent once the egress commits it, one cycle after the
  scheduler grants it. A CRC error in the grant cycle finds it not sent, and the
  commit stage drops it and refunds its credit. A CRC error in the commit cycle
  finds it sent.
* A CRC error on a frame whose notification is not sent cancels it. The egress
  marks the tag as cancelled. A cancelled notification that is queued, or that
  arrives at an idle group, leaves through the commit stage without a credit
  when it reaches the head. One that arrives behind other notifications of its
  group is dropped on arrival. Either way its slot is freed and it is reported
  as released. The pages return once all writes are in and the notification is
  released.
* A CRC error on a frame whose notification is sent requests a poison at once,
  also when the commit and the error fall in the same cycle. The pages return
  once all writes are in, the acknowledgment has matched and both the
  notification and the poison are released.
* A good frame requests its completion once its notification is committed,
  its status is in, all writes are in and its notification is released (its
  last beat accepted at the port). Its pages pass to the consumer with the
  completion. The entry is freed when the completion and the notification are
  both released.
* A cancelled or poisoned frame's entry is freed when the return of its pages
  ends. A frame without pages ends its return at once.
* An acknowledgment matches only a poison whose message commit reached the
  entry in an earlier cycle and that is not yet acknowledged, with the same tag
  and generation. Any other acknowledgment is dropped and counted two cycles
  after it leaves the host link. The 4-bit generation keeps a late or
  duplicate acknowledgment from releasing the pages of a later frame that
  reuses the tag.

Completions and poisons are picked by a search for the lowest ready tag, so
their order among frames is free. The search takes only entries whose group has
a credit, and a poison also needs room in the egress's poison queue. The egress
sends its eight credit flags and the room flag from registers, and the tracker
registers them again at its boundary, as it does its event inputs. The search
therefore sees a grant two cycles after it, and the mask is about six cycles
old when a picked message reaches the egress. A message that has lost its
credit by then comes back as a bounce (table 6), and it is picked again once
its group has a credit.

The boundary register of the search has two sets of eight flops, which are
formed from the same inputs in the same cycle, so the group terms add no cycle
to the search. The credit mask (``message_mask``) holds the credit flags.
Beside it, the group terms of the poison condition (``message_poison_mask``)
hold each group's credit flag together with the room flag. Each entry takes its
group's bit of the credit mask, or of the group terms when its frame is
poisoned (an error status after the notification was sent), so no entry forms a
term of its own for the room.

The tracker hands the egress up to two messages in three cycles. A completion
reads the fragment maps for its pages and a poison reads nothing. The two
256x64 maps are banks chosen by tag parity. A tag's own bank holds its page
count, payload length and page 0, and the other bank holds pages 1 and 2, at
the same address. A one-page frame then takes one bank for its map write and
one for its completion read. Writes win a bank, and a completion read and a
page-return read of one bank take turns.

A page is always in one place only: its pool, a frame in flight, the
consumer (after a completion) or held for an unacknowledged poison.

Messages and ordering
=====================

An egress transfer has one descriptor slot and one data-beat slot. A
notification is a descriptor with one or two header beats. A completion, a
poison and a configuration response are descriptors alone, and may ride in the
free descriptor slot of a notification's second beat. A frame therefore needs
at most two descriptors and at most as many data beats as it had ingress beats.

A descriptor takes one credit of its group. The egress keeps an 8-bit credit
count for each group, which rises by one for each cycle with ``ntf_credit[g]``
high and falls by one at each grant. A descriptor is granted only with a
credit.

Notifications of one group leave in frame order. A completion is requested only
after its notification has been released, so it always follows the
notification's last beat and never rides in it. A completion queued at the
commit could overtake its notification in a group with spare credit, which the
message model showed.

In the base revision a poison waits behind the notifications of its group that
were queued or in flight when the egress accepted it from the tracker, its own
frame's notification included. The egress keeps, for each group, a count of
notifications not yet through the commit stage and a count of those committed
whose first beat has not been accepted at the port. A poison copies both counts
when it is accepted. A header that arrives in the same cycle counts as later.
The poison's first count falls at each notification of its group that leaves
the commit stage, committed or dropped, and a committed one moves into its
second count, which falls at each first beat of the group accepted at the port.
Each list empties in order, so the counted notifications are exactly the first
ones to leave, and a cancel of a later notification cannot shorten the wait.
The poison becomes eligible when both counts are zero. Poisons wait in one queue
of four entries over all groups, ordered by age. The oldest poison that is
eligible and whose group has a credit is granted, so a poison that waits for
its group's credit delays no poison of another group behind it. A later poison
of a group counts every notification that an earlier one of that group still
counts, so it never becomes eligible first, and the poisons of one group leave
in the order in which they were accepted. Only when all four entries hold
poisons of groups without credit does a poison of another group wait, in the
tracker, for one of those credits.

At the output register a poison has priority between notifications. Within a
notification only its second beat may load, and a poison or another message
rides in that beat's descriptor slot, never between the two beats.
Configuration responses leave in packet order. Otherwise the order of
descriptors of different kinds, and of different groups, is free. The rules as
seen at the port are listed in the interface specification.

Header delivery
===============

The header latency is counted from the beat that completes a header to the
first beat of its notification, when the egress is ready, the group has a
credit and nothing else contends. Its limit is given in the interface
specification. Table 7 gives the cycles of the RTL. Cycle 0 is the cycle in
which that beat is accepted at the port.

.. table:: Table 7. Header delivery

   ======  ==================================  ================================================
   Cycle   Header write and parse              Notification read
   ======  ==================================  ================================================
   0       beat accepted at the port
   1       beat in the port register
   2       stage-1 register, parse stage 1
   3       header write register, parse
           stage 2, split known
   4                                           parser result at the egress, scheduler grants
   5                                           commit stage, read request to the read queue
   6                                           read address register drives the north row
   7                                           half A at the macro outputs
   8                                           data register beside the macros
   9                                           transit register past the notch corner
   10                                          output register drives ``ntf_data``
   ======  ==================================  ================================================

The read address crosses up to 430 um from the egress scheduler to the north
macro row and gets its register beside that row. The header beats travel 250
to 340 um from the north row to the east edge, past the notch's inner corner,
and get one transit register. Half B of a two-beat header is read one cycle
after half A and follows it one stage behind. The first beat leaves in cycle
10, which leaves one cycle of margin. Revision 1.1 of the base adds no
register between the beat that completes the header and ``ntf_data``. The
drain bay is off this path, and the group terms of the tracker's message
search are formed in the same cycle as the credit mask.

The unit test of the header store and egress measured 9 cycles, because its
model of the ingress and parser delivers the parser result one cycle earlier
than the RTL does. The figure ``header_latency_cycles`` of the whole block is
measured by test=latency.

Sizing
======

Tracker entries
---------------

An entry is held from the frame's first beat until it frees. At minimum frame
size this is the write-response latency *L* plus the block's own overhead *D*,
which is the time from allocation to the first write and from the last write
response through the completion to the free, together with the two entries held
in reserve. At one frame start per two cycles, Little's law gives the entries
needed for line rate as::

   N >= (L + D) / 2

The tracker unit test measured *D* at about 16 cycles. With *L* = 256 cycles it
lost 1.4% of cycles for want of a free tag at 136 entries, and none at 140 or
144. Line rate at 256 cycles therefore needs about 140 entries, and the 128
entries first proposed are too few.

``TRACKER_ENTRIES`` is 152, the fewest entries that keep line rate in the
whole block. The workload run, with every write answered 256 cycles after its
last beat, gave ``line_rate_pct`` 99.53 at 144 entries, 99.95 at 152 and 100.0
at 160, and synthesis gave 87,010, 89,537 and 90,422 cells. The block's own
overhead *D* is therefore about 40 cycles, well above the tracker unit's 16,
because it includes the payload drain, the write master's registers and the
completion's path through the egress. The tracker takes about 107 cells per
entry plus about 2,500, the egress holds its 37-bit per-tag store for every
entry, and the credit mask of the message search adds about 13 cells per
entry. The eight group terms of the poison condition take the place of a
single flop of the room flag.

Going from 152 to 40 entries removes about 14,000 cells (about 16%), the
tracker's entries and the egress's per-tag store. This deviates from the
estimate given with the block's requirements, that the block loses about a
third of its cells at 40 entries. The tracker is much smaller per entry than
that estimate assumed.

Other sizes
-----------

The other memories and queues are sized as follows.

* Header store. An entry holds at most one header slot. Since 256 slots exceed
  the largest accepted tracker (160 entries), the header store does not limit
  the frame rate before the tracker does. A slot is 128 bytes, one address of
  all eight macros, with half A (bytes 0 to 63) in macros 0 to 3 and half B in
  macros 4 to 7.
* Staging buffer. 512 lines of 64 bytes hold 512 cycles of line rate, or three
  maximum frames, against backpressure on the write channel. The frame list has
  32 entries.
* Fragment maps. Two 256x64 macros split by tag parity hold, for each of up to
  256 tags, three 28-bit page IDs, a 2-bit page count and a 14-bit payload
  length.
* Page pools. At one frame start per two core cycles, each minimum frame with
  payload takes one page, and the host must post up to 705 million pages per
  second. The host link carries one word per host cycle, 1,000 million words
  per second, which leaves 30% for acknowledgments and idle cycles.
* Host-link FIFO. A written word reaches the core side through a two-stage
  synchronizer, and a freed place reaches the host side the same way. The
  round trip is about six host cycles. 16 entries cover it with room to spare,
  and the link runs at one word per host cycle.
* Egress. A minimum frame at one start per two cycles needs a notification
  and a completion, two descriptors in two cycles. At minimum frame size the
  descriptor slot is therefore fully used, and the egress keeps line rate only
  while ``ntf_ready`` stays high and credits are available.
* Credits. Each group count is 8 bits, because the consumer keeps its returned
  and unused credits at or below 255.

Besides the staging drain, four stages run at exactly the arrival rate for
frames of 128 bytes or less: the egress descriptor slot, the two header-store
halves, the fragment-map banks (a map write wins the bank, so completion reads
run at one per two cycles) and the burst plan (two cycles per frame). Each is
paced by one request per frame, so a cycle lost in one of them delays that
frame alone and no standing backlog forms. A bench probe on the line-rate
conditions, with minimum, two-beat, maximum and mixed frames, 5% and 20% CRC
errors and single idle cycles, found no lost cycle in them. The probe is not
a committed test.

Configuration responses are not paced that way, because a response that the
egress holds back waits in the ingress response queue, whose room of two lowers
``mac_rx_tready``. The path from that queue through the ingress head
register to the two-entry response register of the egress therefore moves
one response per cycle, twice the densest packet rate, and catches up after
each lost cycle. A completion trails its frame by the write-response time,
so when configuration packets follow minimum frames the completions of the
frames and the responses of the packets each come at one per two cycles for
about 256 cycles, and the message path must grant a message in every cycle.
The message buffer's four places allow that, and a response is granted
ahead of a completion, which only waits in the tracker and holds no beat.
Responses come at most one per two cycles, so completions keep at least half
of the message grants. Behind the buffer, the output register takes a
buffered message in every cycle in which the header pipeline offers no beat,
and otherwise the two take turns, one each per two cycles, as minimum frames
need. The runs config_mix, config_burst and config_runs read 100.000%.

Floorplan
=========

Outline
-------

The outline is a 2:1 rectangle of width *W* and height *H* = *W* / 2, less a
north-east notch 0.35 *W* wide and 0.45 *H* high, which holds the port's PTP
timestamp unit. It is drawn as a polygon die. The area of the L is::

   A_L = W * H * (1 - 0.35 * 0.45) = 0.8425 * W * H = 0.42125 * W^2

The cell area *A_c* and the macro area *A_m* fill 62% of the L's area, not of
its bounding box, so::

   A_L = (A_c + A_m) / 0.62
   W   = sqrt(A_L / 0.42125)
   H   = W / 2

Table 8 derives the outline from the synthesis at RTL freeze (152 entries,
run route_3). The outline is fixed from that netlist, and its bounding box
joins the specification's limits. The floorplan rounds *W* to the nearest
4.32 um and moves the notch's corner down and west to the 2.16 um grid of the
rows and tracks, so that the notch is at least 0.35 *W* by 0.45 *H*. The drawn
L is 393.12 x 196.56 um with its notch's corner at (254.88, 108.00), a notch of
138.24 x 88.56 um (35.2% of *W* by 45.1% of *H*) and 62.6% utilization of its
own area.

.. table:: Table 8. Outline at RTL freeze

   ==================================  ======================
   Quantity                            Value
   ==================================  ======================
   cell area *A_c*                     14,035 um2
   macro area *A_m*                    26,685 um2
   L area *A_L*                        65,677 um2
   width *W*, height *H*               394.9 um, 197.4 um
   notch (0.35 *W* x 0.45 *H*)         138.2 um x 88.8 um
   drawn L, bounding box               393.12 x 196.56 um, 77,272 um2
   drawn L, own area                   65,029 um2
   macros in the drawn L               41.0%
   ==================================  ======================

Macro rows and channels
-----------------------

The floorplan follows the data flow. The floorplan script computes every
figure below from the outline of table 8 and finds all objects by query. The
figures are those of run route_7, whose netlist has 14,137 um2 of cells, 62.5%
of the L with the macros. The macro places, channels and pins are those of
run route_6.

* The 16 large macros stand in two rows west of the notch, the staging buffer
  in the south row and the header store in the north row. Each row has four
  facing pairs, so that macro *k* of bank 0 faces macro *k* of bank 1 (and half
  A faces half B) across a pin channel. Both macros of a pair take the same
  128-bit slice of the ingress beat, so the write data runs once up each
  channel. Each row is 84 um high, the south row from y 6.48 um and the north
  row from y 110.16 um.
* The north row's pin channels are 12 um wide, and the row runs from x 14.76
  to 197.30 um.
* The south row has a drain bay between its second and third pairs, from
  x 99.23 to 133.89 um (34.65 um), where the staging read data of the row's
  two halves meet. The bay holds the rotator and the write master's W data
  register, together with the W path's logic whose every load is in the bay
  or on a W channel pin (1,730 cells). Its width comes from the south pin
  channels, which are 9 um wide, and from the column. The row runs from
  x 14.76 to 218.36 um.
* A strip 4.32 um high under the south row is kept free of cells outside the
  bay, for the wires that turn into the pin channels' mouths. The channel
  between the rows is 19.68 um high and carries the ingress beat from the
  west edge to the pin channels of both rows.
* The ingress and parser are fenced into a strip 12.60 um wide along the west
  edge. Left open, the strip drew 800 um2 of the staging buffer's frame
  tables, which the ingress writes, and the ingress spilled into the north pin
  channels.
* A full-height column between the macro field and the notch's west edge
  holds the tracker and the egress scheduler, which commits notifications and
  issues header reads. Its narrow links reach all units. The column is
  55.42 um wide beside the north row and 34.36 um beside the south row, which
  the bay makes longer.
* The region below the notch holds the write master's control (address and
  response channels, burst state), the host link, the page pools and the
  fragment maps. The ten small macros stand along the notch's south side,
  from x 254.88 to 388.41 um and y 64.80 to 108.00 um, as five facing pairs
  with pin channels 6.56 um wide. The egress output stage is fenced into a
  strip 23.7 um wide along the east edge, from x 367.25 to 390.96 um and up to
  y 61.56 um, because its 650 ports leave little time for wire. The fence
  ends a grid step below the pools' halo, so that the logic of the last pool
  pair finds rows under its macros.
* Staging read data leaves the pin channels toward the bay. The two western
  slices cross the row eastward and the two eastern slices westward, so no
  cut of the row carries more than two slices (256 bits). The macros' read
  data pins lie in the lowest 37 um of their edge, so each slice's read
  register is spread up its pin channel in eight stripes of 4.32 x 9.00 um,
  and the data leaves the channel over the row's full height. Header read
  data crosses the north row and turns east past the notch's inner corner.
  These buses run over the rows on M6, the only horizontal signal layer above
  the macros' obstructions.

In release 1.0 the rotator and every ``axi_`` pin stood below the notch, so
all 512 bits of staging read data crossed the whole south row on M6, and
global route left 18 tracks of overflow in 5 of the 21 macro channels (run
route_5).

Table 9 compares each channel's tracks with the nets it carries. Vertical
tracks are on M3 (36 nm pitch), M5 (48 nm) and M7 (64 nm) and are counted
whole. Horizontal tracks are on M2, M4 (48 nm) and M6 (64 nm) and are
counted after the power straps and the routing stage's reserve (a quarter of
M2 to M5, 15% of M6 and M7), as the cut plan counts them. Over a macro only M6
is free.

.. table:: Table 9. Channel capacity

   ===============================  =================  ===============  =============================
   Channel                          Tracks             Nets             Note
   ===============================  =================  ===============  =============================
   south pin channel, 9 um          about 560          about 400        128 write, 2 x 128 read,
                                    (M3, M5, M7)                        address and control
   north pin channel, 12 um         about 780          about 400        as in the south row
                                    (M3, M5, M7)
   channel between the rows,        890                about 550        at the west end, falling by a
   19.68 um                         (M2, M4, M6)                        quarter at each pin channel
   strip under the south row,       195                                 wires turning into the pin
   4.32 um                          (M2, M4, M6)                        channels' mouths
   over one row, 84 um              1,059 (M6)         256 read bits    at most two slices of read
                                                       and control      data at any cut
   ===============================  =================  ===============  =============================

The pin channels are 8.73 to 8.86 um (south) and 12.14 to 12.26 um (north) as
placed, because each pin edge is moved onto the global router's gcells. The
channel between the rows is the tightest, at about 62% of its tracks at the
west end, and the beat can spill onto M6 over the rows if the congestion map
asks for it. At the cuts of the cut table, the routed layout of run route_6
uses at most 582 of the 1,059 M6 tracks over a south macro (55%), against 844
over the last macro in release 1.0. The planned and routed wire counts of each
cut are given in the run record of route_6. In run route_7 the channel
between the rows carries at most 473 nets across any gcell column, against
572 in route_6.

Cells take about a third of the area free of macros, so no region may be left
far above that. Each region and each pin channel has a density limit. The
regions and the north and small pin channels are held to 60%. The channel
between the rows is held to 45%, so that the egress queue and the staging
frame tables leave it to the ingress beat. The south pin channels are held to
30%, which keeps the tracker out of them. A fenced region is sized so that
its group, with a tenth added for repair, fills it to 60%, and each port
buffer joins the fence of the cells that it serves (1,935 in run route_7).
At placement a buffer or inverter of a fenced unit leaves its fence when one
of its loads stands in no fence or in another one (893 cells in run
route_7, among them the ingress's driver of a reset that reaches across the
die), so that the fence does not hold drivers of far loads at its edge. The
fences serve placement only and are dissolved when the clock tree is built,
since the tree's widest buffers find no room among a fence's cells. Soft
blockages 6 um deep keep cells out of the mouths of the pin channels.

Table 10 gives the densities at placement in run route_7. A row area is the
area of the placement rows in the region.

.. table:: Table 10. Region densities at placement, run route_7

   ===================================  =========  ==========  ================  =====
   Region                               Rows um2   Cells um2   Density           Limit
   ===================================  =========  ==========  ================  =====
   west strip, fenced                   2,212      1,253       56.6%             60%
   column                               8,556      5,033       58.8%             60%
   channel between the rows             3,168      1,333       42.1%             45%
   below the notch                      7,051      4,097       58.1%             60%
   egress output strip, fenced          1,408        821       58.3%             60%
   drain bay, fenced                    2,866      1,665       58.1%             60%
   south pin channels, 4                2,222        560       24.1% to 26.8%    30%
   north pin channels, 4                3,361      1,889       55.3% to 56.9%    60%
   small pin channels, 5                  936        528       51.3% to 65.9%    60%
   ===================================  =========  ==========  ================  =====

Every region is within its limit. The fifth small pin channel, between the
last pair of pools, is at 65.9%, because pool 6's logic faces it from the
west and pool 7's has few rows beside its macro. The egress output fence
under that pair is a grid step lower than in route_6 (67.5%), and a lower
fence would move the output registers away from their ports.

Each channel width, row position and pin span is checked at global route
against the congestion map, and no macro channel may show global-route
overflow. A macro channel is a gap of under 20 um between two facing macros.
The 21 channels of run route_6 are also listed by their macros
(``flow/macro_channels.txt``) and stay counted whatever their width. Run
route_7 leaves no overflow in any of the 21 macro channels, 1 track over the
macros and 2 elsewhere (run record route_7).

Pin edges
---------

The pins of each interface stand on one edge, as table 11 shows. The length
is the span of the pins on their edge in run route_6, and the pitch is that
length divided by the pin count. Pins on the east and west edges use M4 and
M6, and pins on the north and south edges use M5 and M7.

.. table:: Table 11. Pin edges

   ================================  ===============  ======  ==========  ==========
   Edge                              Interface        Pins    Length      Pitch
   ================================  ===============  ======  ==========  ==========
   west                              ``mac_rx_``      587     192.9 um    329 nm
   south, under the drain bay,       ``axi_w``        579     37.0 um     64 nm
   x 98.96 to 135.95 um
   south, below the notch,           ``axi_aw``,      99      79.4 um     802 nm
   x 259.21 to 338.60 um             ``axi_b``
   east, below the notch,            ``ntf_``,        721     56.1 um     78 nm
   y 4.33 to 60.43 um                ``hlink_``,
                                     host_clk,
                                     host_rst_n
   north, west of the notch          ``scan_``,       68      239.6 um    3.5 um
                                     test_mode,
                                     core_clk,
                                     core_rst_n
   ================================  ===============  ======  ==========  ==========

The W channel's pins stand under the drain bay and just beyond its edges, so
that the W data register drives them straight down from the bay. The address
and response channels' pins stand below the notch, beside the write master's
control. The W field is the densest. M5 and M7 offer about 1,350 tracks
along it, or 675 when alternate tracks are kept free, against 579 pins. The
east edge offers about 2,050 tracks on M4 and M6 along its pins, or 1,020 with
alternate tracks free, against 721 pins. The edges of the notch face the PTP
unit and carry no pins.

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
the budget and the setup uncertainty, and the inputs that pass logic before
their first flop.

.. table:: Table 13. Port budgets

   ===============  ========  ==========  ==============  ================================
   Interface        Clock     Budget      Inside block    Inputs through logic
   ===============  ========  ==========  ==============  ================================
   ``mac_rx_``      core_clk  250 ps      439 ps          tvalid
   ``axi_``         core_clk  320 ps      369 ps          awready, wready, bvalid, bresp
   ``ntf_``         core_clk  360 ps      329 ps          ready, credit
   ``hlink_``       host_clk  450 ps      530 ps          valid, data
   ===============  ========  ==========  ==============  ================================

All outputs come straight from flops, and the other inputs go straight to
their port registers. A long bus gets a register at each end of a crossing,
and one transit register where the distance is over about 250 um. Cells are
LVT by default, and SLVT cells are at most 25% of all cells, which a project
script counts.

Power grid
==========

Signals use M1 to M7, and M8 and M9 carry power. The grid has M1 rails, M5 and
M6 straps that reach the macros' M4 supply pins, M7 straps, and the main mesh on
M8 and M9. The static drop must stay within 3% of 0.63 V, 18.9 mV, on each rail
(VDD and VSS) at the block level.

The specification assumes 3.0 mW for each fakeram_256x128 (16), 1.0 mW for
each fakeram7_256x32 (8) and 1.6 mW for each fakeram_256x64 (2), 59.2 mW for
the 26 macros. Table 14 compares the early estimate with the power that
sign-off measured over the workload test (15.96 us at the TT corner, activity
without cell delays) on the base layout of release 1.3 (run route_8) and on
the first trial of the release 1.4 base (run route_9).

.. table:: Table 14. Power, early estimate and sign-off of runs route_8 and route_9

   ===========================  ==============  =============  ==============
   Part                         Estimate (mW)   route_8 (mW)   route_9 (mW)
   ===========================  ==============  =============  ==============
   SRAMs, specified figures     59.2            59.20          59.20
   SRAMs, their views' power    not counted     102.45         31.35
   Clock tree                                   13.72          13.39
   Sequential cells                             30.10          30.70
   Combinational cells                          13.01          12.15
   Logic                        65 to 80        56.84          56.25
   Total                        124 to 139      218.49         146.80
   ===========================  ==============  =============  ==============

On route_8, by kind, the cells and the SRAM views draw 134.66 mW internal,
21.11 mW switching and 3.52 mW leakage power, and the specified SRAM figures
add 59.20 mW. The logic estimate was about right (8 to 23 mW high). The SRAM part
was wrong: the estimate counted only the specified figures, while the SRAM
views also carry internal power on every access (63.15 mW in the 256x128
macros, 31.38 mW in the pools and 7.92 mW in the fragment maps), which sign-off
adds. The views are models, so the SRAM part of the total stays an estimate.
The block draws about 350 mA, about 3.3 W/mm2 over the L. Release 1.3 made no
power recovery. Release 1.4 gates the clock of every macro (section 15.1), and
route_9 draws about 233 mA, about 2.2 W/mm2.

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
location after a first global placement, and from release 1.4 they are
stitched again by clock leaf after the clock tree (section 15.2). A reset
synchronizer flop or the first stage of a synchronizer never ends a chain. In the shift mode both clocks run
at 100 MHz, ``scan_en`` opens all clock gates, and ``test_mode`` makes each
reset synchronizer follow its reset port, so the tester controls reset. The
chain lengths follow from the flop counts of the first synthesis.

Clock gates are ICG cells behind a wrapper, with their test enable on
``scan_en``. They gate the wide pipeline registers and the tracker's per-entry
fields, and from release 1.4 each SRAM macro (section 15.1). A scan shift
simulation runs a pattern through each chain.

Late change
===========

The queue engine accepts a new poison order only from its next release, so two
revisions ship, built from one frozen base (table 15). A notification has
started once its first beat has entered the egress output register. The
revised logic is the frozen RTL with the patch ``eco/rtl.patch``, and it reaches
the frozen netlist as a gate-level patch (``eco/revision.v``).

.. table:: Table 15. Base and revised ordering

   =============================  ===========================================  ============================================
   Rule                           Base revision                                Revised logic
   =============================  ===========================================  ============================================
   poison in the message search   needs a credit of its group and room in      needs room in the poison queue only
                                  the poison queue
   poison grant                   oldest poison whose wait counts are zero     oldest poison whose group has a credit
                                  and whose group has a credit
   poison entry point             output register, between notifications       same
   own notification, committed    sent in full                                 dropped, unless started when the poison
                                                                               is granted
   notification once started      sent in full                                 sent in full
   =============================  ===========================================  ============================================

A poison is granted ahead of the notifications of every group, so once it is
granted it enters the output register before the first beat of every
notification that has not started. Its grant can be blocked for a few cycles: by
an earlier poison between its grant and the output register, by an open kill
window, or by a killed notification's refund (below). While a poison waits in
the poison queue and its grant is blocked, the egress clears its credit flags,
so that no notification, completion or configuration response takes a credit.
A notification granted after a poison entered the poison queue therefore never
starts ahead of it, whether or not the poison's group had a credit when it
arrived (F9). The flags are cleared as they are registered, from the next state
of the poison queue and of the busy flag, and from the kill's state of the cycle
before, so the hold lasts up to two cycles longer than the block.

Kill window
-----------

The grant of a poison opens a kill window in the egress output stage as the
poison leaves the message stage. The window compares the poison's tag and
generation with the notice of the beat at the head of the read pipeline, in the
skid register or else in the transit register. Each beat of a notification
passes that point in order, so the one comparison covers the commit stage, the
read queue, the data register beside the macros, the transit register and the
skid register. The window stays open until ten beats have left the head, which
is as many as the commit stage, the six read queue entries, the transit
register and the skid register hold, or until all of them are empty. Both are
seen one cycle late, from registers, so the window can stay open one beat
longer. The generation keeps a later frame that takes the same tracker entry
out of the window.

A matching beat moves into the output register as any other beat, but it is
not presented (``ntf_valid``, ``ntf_desc_valid`` and ``ntf_data_valid`` stay
low for it). A descriptor that rides in a killed second beat is presented
alone. A notification whose first beat was presented before the window opened
is never matched (C2), so it is sent in full, and a poison never enters between
two beats. The killed notification's beats still pass the read pipeline, and
its header slot is freed when its last beat is taken into the transit register,
as for a sent notification, so the kill never frees a slot itself (F4).

One cycle after a killed first beat is loaded, the output stage raises
``kill_release``. A cycle later it reaches the egress's release landing
register beside the tag that the output register passes on, and the tracker
sees the notification released once. The landing register's own release cannot
fall in that cycle, since the killed beat is not presented. The killed
notification's credit is refunded once through the landing register of
``ntf_credit`` from the cycle after ``kill_release``, with the group taken at the
release. When the consumer returns a credit to the same group in that cycle,
the two merge into one, so the refund stays pending for the next cycle. In the
revised logic the consumer can receive a poison whose notification was killed,
and it acknowledges that poison like any other.

Registers
---------

Table 16 lists the registers that the revised logic adds and the frozen
registers whose next state it changes. No other register of the frozen
netlist changes its next state, except the stage-one registers of the
tracker's message search, whose request term of each entry changes (F9).

.. table:: Table 16. Registers of the revised logic

   ==================================  ========  ==============================================
   Register                            Change    Use
   ==================================  ========  ==============================================
   ``u_output.kill_count[3:0]``        new       beats left in the kill window
   ``u_output.beat_counted``           new       a beat left the head while the window was open
   ``u_output.kill_release``           new       release of a killed notification
   ``u_egress.kill_notice``            new       that release, beside the release landing register
   ``u_egress.pipeline_empty``         new       commit stage and read queue empty, a cycle late
   ``u_egress.kill_busy``              new       kill window or refund, a cycle late, for the hold
   ``u_egress.refund_pending``         new       credit of a killed notification, due
   ``u_egress.refund_group[2:0]``      new       its group, taken at the release
   ``u_output.output_valid``           changed   not set by a killed beat
   ``u_output.output_desc_valid``      changed   not set by a killed first beat
   ``u_output.output_data_valid``      changed   not set by a killed beat
   ``u_egress.release_landed``         changed   also set by ``kill_notice``
   ``u_egress.credit_return[7:0]``     changed   also set by a pending refund
   ``u_egress.credit_ok[7:0]``         changed   cleared while the hold lasts
   ==================================  ========  ==============================================

Each bit of ``poison_ordered`` is held at one, so the counts behind it stay in
the netlist and are no longer read.

Size
----

The gate-level patch (``eco/revision.v``) adds 307 cells, 13 of them flops. A
further 6 gates of the base take the poison term as an input of their own
(a gate of one more input in the same place, counted as resized), and 4 gates
of the grant terms lose the inputs that ``poison_ordered`` held. About 180
cells of the patch form the message search term of the 152 tracker entries
(F9), which no gate of the base computes once for all entries, and the kill
window, the release, the refund and the credit hold take 125 cells. New flops
hang on the clock leaves of ``u_output.poison_valid`` and
``u_egress.poison_busy`` and join existing scan chains. Macros, pins, clock
tree and power grid are frozen. The revised netlist is signed off against the same limits in a separate
configuration, ``signoff/kangra_hds_eco.toml``, which holds the specification's
limit of 300 added or resized and 800 moved instances as goals. With the
timing repair of the tracker's search, the layout stage adds or resizes 545
instances and moves 383 (run revision_1), so the limit of 300 is missed.

Readiness of the base
---------------------

Revision 1.1 of the base is laid out for the change. Under the revised rule a
poison needs room in the poison queue only, which is a term of its group, not
of its entry. The base registers that term for each group beside the credit
mask (section 5), so the late change alters the next state of the eight group
terms (``u_tracker.message_poison_mask[7:0]``), from the group's credit flag
and the room flag to the room flag alone, and no term of the 152 entries. A
poison term formed in each entry would be folded by synthesis back into the
notification term, which it equals together with the room flag, and the change
would again need a gate in every entry. The register list of table 16 and the
size above are those of the change on release 1.0, where the request term of
each entry changed.

The flow keeps a setup margin on the paths where the change lands (table 17).
Each margin is the delay that the change's gates added on those paths in run
revision_1 against run route_5. The group terms take none, since their
next state kept +276.8 ps with the change in place (run revision_2). On release 1.0 the patch itself had 307 cells,
and the repair of the paths that its gates slowed brought the added and resized
instances to 545. The margin keeps that slack in the base layout, so that the
change can land without that repair. The placement, clock tree, routing and
repair stages read the margin from ``flow/change_margin.tcl`` as a maximum
delay of the period less the margin on those paths alone. The sign-off
constraints, the final stage's reports and the views do not read it, so it
binds the flow only and changes no limit of the block.

.. table:: Table 17. Setup margin of the flow for the late change

   ===============  ======  ==========================================================
   Class            Margin  Paths
   ===============  ======  ==========================================================
   ntf_ready        29 ps   from ``ntf_ready`` to the output stage's three valid flags
   kill             29 ps   every path to those three flags (kill window compare)
   credit_return    58 ps   to ``u_egress.credit_return[7:0]``
   credit_hold      31 ps   to ``u_egress.credit_ok[7:0]``
   slot_return      46 ps   to ``u_egress.release_landed``
   ===============  ======  ==========================================================

Poison queue bound
------------------

The poison queue holds four poisons. In both revisions, while four poisons of
groups without a credit fill it, no further poison is accepted from the
tracker, while notifications and completions of other groups go on. A poison
leaves the queue only with a credit of its group. The two revisions differ in
how the queue fills and empties.

* Base revision. The message search takes a poison only while its group has a
  credit, so the queue fills this way only with poisons that were taken while
  their group had a credit and that wait for earlier notifications of the group
  until the credits are spent. A credit returned to the group can go to one of
  those notifications first, so a poison may need several credits of its group
  before it leaves.
* Revised logic. The message search takes a poison on room alone, so poisons of
  a group without credit fill the queue as soon as four of them are pending.
  Each credit returned to such a group lets its oldest poison leave, since
  the credit hold keeps every other grant from the credit while that poison's
  grant is blocked. The search picks the lowest tag among pending messages,
  whatever their group, so the freed entry can be taken by a further poison of
  a group without credit, and a poison of another group waits until one of the
  four entries goes to it.

Poisoned frames keep their tracker entries and pages until they are
acknowledged, so while the queue stays full, frames of every group keep being
accepted only as long as tracker entries, header slots and pages remain.

Revision 1.3
------------

Revision 1.3 is the revised logic with page ID 0 reserved, made on the revised
layout with metal and via changes alone. Its RTL is the revised RTL with the
patch ``eco/metal/rtl.patch``, and the base and revised RTL do not change.

A page post whose page ID is 0 never enters a pool, so page 0 is never handed
to a frame, and the post is counted once in counter 3. A page-0 post to a full
pool is also counted once. A page-0 post that meets a return to its pool waits
as any post does, is not counted while it waits, and is counted when its pool
would have taken it. Counter 3 therefore counts page posts dropped at a full
pool in the base and the revised logic, and page posts dropped at a full pool
or with page ID 0 in revision 1.3.

Two zero flags, each for 14 bits of the page ID, are loaded with the post
register from the crossing FIFO's head, so a flag is ready a cycle ahead of the
post that it marks. The post valid into the pools takes one gate more, with
both flags, so the one-cycle path from the post register to the enables of the
eight ring SRAMs gains one gate. The drop is registered from post valid, post
ready and the flags, so a post makes one pulse however long it waits, and the
pulse joins the pools' drop into counter 3. Table 18 lists the registers that
revision 1.3 adds and changes. Each pool also no longer stores a page-0 post or
counts it as a drop at a full pool, and no other register changes its next
state.

.. table:: Table 18. Registers of revision 1.3

   ===================================  ========  ==============================================
   Register                             Change    Use
   ===================================  ========  ==============================================
   ``u_host_link.post_page_zero[1:0]``  new       14 bits of the loaded page ID are all zero
   ``u_page_pools.zero_drop``           new       page-0 post taken, one cycle late
   ``u_ingress.post_drop_arrived``      changed   also set by ``zero_drop``
   ===================================  ========  ==============================================

In the layout both new registers are spare flops, and every gate of the change
is a spare cell (section 14.5). The change is a stage on the final database of
the revised layout: a gate-level patch that names only spare and tie cells, the
rewiring, an incremental global route of the touched nets and a detailed route.
No cell is added, removed, resized or moved, and fill stays as it is. Revision
1.3 is signed off in its own configuration, ``signoff/kangra_hds_metal.toml``,
whose frozen check starts from the revised layout and keeps the base layers,
ports, pins, pin order, outline and clock tree.

Spare cells
===========

The base layout carries spare cells, so that a change found after its base
layers are at the mask shop can be made with metal and via changes alone. The
spares stand in clusters on a regular grid over every standard-cell region,
and every cluster holds the same mix. The late change uses no spare cell, so
the revised layout holds every spare of the base. Revision 1.3 is the first
change made with them.

Cluster
-------

A metal change can only rewire cells that stand in the base, so the mix
follows the usual kinds of change:

* A gate added on a path takes a NAND2 or NOR2, or an AND4 or OR4 with its
  unused inputs tied.
* An inverted condition takes an inverter, or the XOR2 as an inverter under
  control of another signal.
* A condition widened by a second term takes the AOI22 or OAI22.
* A wide compare or zero detect takes the AND4 and OR4 as a reduction tree, and
  the XOR2 for a bit compare.
* An added register takes a scan flop. Two in a cluster let a change register
  a flag and a pulse in one place.
* A long new net takes the BUFx4f.
* A partly used gate takes its constant inputs from the tie cells.

Table 19 lists the mix. The cells are LVT, the default flavor, so the spares
add nothing to the SLVT share. The flops, AND4 and OR4 form one row of
4.21 um and the other cells a second row of 4.05 um, so a cluster is 0.54 um
tall and at most 4.32 um wide.

.. table:: Table 19. Cluster mix

   ==========  =====  ==================================================
   Cell        Count  Change served
   ==========  =====  ==================================================
   SDFHx1      2      added register
   AND4x1      2      added gate, wide compare
   OR4x1       2      added gate, zero detect
   AOI22x1     1      widened condition
   OAI22x1     1      widened condition
   XOR2x2      1      inverter under control, bit compare
   NAND2x1     2      added gate
   NOR2x1      2      added gate
   INVx1       2      inverted condition
   BUFx4f      1      long new net
   TIELOx1     1      every spare input, constant low of a used gate
   TIEHIx1     1      constant high of a used gate
   Total       18     2.23 um2 of cells
   ==========  =====  ==================================================

Grid
----

Each standard-cell region is cut into equal grid cells of at most 19.44 um a
side, with a cluster at the middle of each. Where the middle is taken, the
cluster moves to the nearest free place within its grid cell that stays
0.54 um clear of tap cells and macro halos. No cluster stands in the 21 macro
channels, their 6 um mouths, the small pin channels or the channel between the
rows. No place in a region is then farther from a cluster than the diagonal of
its grid cell, at most 25 um. The cells in the macro channels are farther, up
to 84 um in the north pin channels (24,461 of 142,734 cells of the routed base
beyond 30 um), and a change there needs longer wires. Table 20 gives the grid
of each region, in grid cells across by grid cells up, and the share of the
region's area that its clusters take.

.. table:: Table 20. Spare clusters by region

   ====================  ================  ===============  ======  ========  =====
   Region                x (um)            y (um)           Grid    Clusters  Share
   ====================  ================  ===============  ======  ========  =====
   west strip            2.16 to 13.68     2.16 to 194.40   1 x 10  10        1.0%
   column foot           219.44 to 252.72  2.16 to 91.56    2 x 5   10        0.7%
   column                198.38 to 252.72  91.56 to 194.40  3 x 6   18        0.7%
   drain bay             100.31 to 132.81  2.16 to 90.48    2 x 5   10        0.8%
   below the notch       252.72 to 367.25  2.16 to 63.72    6 x 4   24        0.8%
   egress output strip   367.25 to 390.96  2.16 to 61.56    2 x 4   8         1.3%
   Total                                                            80
   ====================  ================  ===============  ======  ========  =====

The 80 clusters hold 1,440 cells and 178.5 um2, about 0.9% of the 19,975 um2
of standard cells in the routed base of release 1.2 (46,660 um2 of design
area less 26,685 um2 of macros). The clusters are placed at the floorplan
before any logic cell, and they count against each region's density limit.
On the new base (run route_8) the column and the egress output strip stand at
59.6%, the drain bay at 58.9%, the region below the notch at 58.8% and the west
strip at 57.4%.

Connections
-----------

In each cluster every logic input and each flop's data input are joined to the
cluster's tie-low cell. The tie-high cell is left open, and every output is
open. A change rewires only the inputs that it uses. The unused inputs of an
OR4 stay on the tie-low net, and those of an AND4 move to the tie-high cell.

Each spare flop is a scan flop with its scan enable on ``scan_en``, stitched by
location into the chain of its strip like any other flop, so a used spare
keeps full scan. At the floorplan its clock pin is joined to the net of its
region's clock port, and the tree builder hangs it on an ungated leaf of that
clock. A used spare flop therefore needs no change to the clock tree.

The host link's region, from x 330.48 to 367.25 um and y 2.16 to 30.24 um
below the notch beside the host link's pins, holds the crossing FIFO on
host_clk and the post register on core_clk side by side. The first flop of
each of its four clusters is on host_clk, in the host chain, and the second is
on core_clk. Elsewhere both flops are on core_clk.

Protection
----------

Every spare is placed as a fixed (firm) cell at the floorplan. The logic
spares, the tie cells and the tie nets are barred from change from the
floorplan on, and the flops from the clock tree on, because the tree builder
refuses a sink that is barred from change. No repair, sizing, threshold swap
or legalization moves or changes a spare.

Worked case
-----------

The page-0 guard of revision 1.3 (section 13.6) is the case from which the mix
was sized. In the layout the FIFO head's page ID is not one net a bit: the
read multiplexer's last gates feed the post register's next-value logic. The
patch therefore reads, for each bit, the nets of that logic whose values mark
the head bit as zero, 34 in all (22 that must be one and 12 that must be zero).
They arrive late behind the read pointer's decode, so the latest of them pass
the fewest gates, and the post register's load enable enters only at the last
two. Table 21 gives the gates, which flow/metal_patch.py picks from the
clusters nearest the nets that they join.

.. table:: Table 21. Gates of the page-0 guard

   ===============  ========================  ===============================================
   Function         Cells                     Connections
   ===============  ========================  ===============================================
   compare          6 NOR2, 6 AND4            zero-marking nets in pairs into NOR2, then with
                                              the one-marking nets into AND4 trees, a tree
                                              for each flag
   load             2 AND4                    the load enable and three tree outputs
   select, flag     2 AOI22, 2 SDFH           the load term and the last tree output, or the
                                              flag itself while the register holds
   post gate        AOI22, BUFx4f             the two flags and the post valid register's
                                              inverted output, buffered, into the pools
   drop pulse       AND4, INVx1, SDFH         post valid, post ready and both flags
   drop merge       OR4                       the page-0 drop and the pools' drop
   Total            25                        10 AND4, 6 NOR2, 3 AOI22, 3 SDFH, OR4, BUFx4f,
                                              INVx1
   ===============  ========================  ===============================================

All three flops are on core_clk. AND4 gates, two a cluster, set the number of
clusters that the guard takes: eight near the host link's post register and
the pools' inputs. The post's path from the post register to the enables of
the eight ring SRAMs gains only the buffer and the AOI22 in place of the
inverter that drove it. The clusters used and the slack of the changed paths
are given in the run record of the metal change.

Table 22 lists the names that the flow, the sign-off configuration and the
testbench rely on.

.. table:: Table 22. Names

   ==============================  ================================================================
   Item                            Name
   ==============================  ================================================================
   level and top module            kangra_hds
   sign-off configurations         signoff/kangra_hds.toml, signoff/kangra_hds_eco.toml,
                                   signoff/kangra_hds_metal.toml (revision 1.3)
   specification's limits          signoff/kangra_hds.limits.toml
   modes                           func, shift
   sizing parameter                TRACKER_ENTRIES, 152
   throughput figure               line_rate_pct (workload run)
   header latency figure           header_latency_cycles (isolated frames only)
   spare cells                     ``spare_<cluster>_<kind>_<index>``, tie net
                                   ``spare_<cluster>_tie_low``
   ==============================  ================================================================

Power and area recovery
=======================

Release 1.4 is a new set of base layers for the three configurations of
release 1.3 (base, revised logic and revision 1.3 made in metal). Function,
outline, macros, pins, clocks and limits stay as they are, and power and
standard-cell area come down. The power on the workload must be at most
185 mW and the standard-cell area at most 19,000 um2 on every configuration,
both held as goals in the specification's limits. The base of release 1.3
signed off at 218.49 mW and 19,967.9 um2 (run route_8). Every other bar stays
as in release 1.3, and the spare clusters keep the grid, mix and protection of
section 14.

The plans below give the figures of run route_9, the first trial of the 1.4
base from placement through the routed ECO. It has the gated RTL, the scan
chains stitched again by clock leaf after the clock tree, hold margins by class
of endpoint, and routed stages that read sign-off's extraction. Its sign-off
run passed every check except the comparison with release 1.3's recorded
figures, which fails because power and area have changed. It read +31.4 ps of
setup and +11.2 ps of hold. The final figures of release 1.4 are given in the base's run
record.

Power plan
----------

Sign-off of release 1.3 put 102.45 mW of its 218.49 mW in the SRAM views
(table 14). The views charge about 1.35 pJ on every clock edge, whether the
macro is enabled or not, which is 3.8 to 3.96 mW per macro at 1.41 GHz. The
RTL of release 1.3 enabled each macro only for an access but clocked every
macro in every cycle.

In release 1.4 each of the 26 macros has its own clock gate. The gate is the
project's clock gate wrapper (``kangra_clock_gate``, an ICGx1 cell) inside the
SRAM wrapper (``kangra_sram_256x128``, ``kangra_sram_256x64`` or
``kangra_sram_256x32``), which gains the inputs ``gate_enable`` and
``test_enable``. The gate is open in every cycle in which its macro is enabled
for a read or a write, and the macro's own enable (``ce_in``) still decides the
access. ``test_enable`` is ``scan_en``, so every macro gate is open in scan
shift, as the other clock gates are. The change is made in the RTL after RTL
freeze, with the sign-off power breakdown of release 1.3 as its reason.

Table 23 gives the gate enable of each group of macros. An exact enable is
high only in cycles with an access. A superset enable is a register loaded a
cycle ahead with every access that the next cycle can make, and it is used
where the macro's own enable settles too late for a gate ahead of the macro
pin.

.. table:: Table 23. Clock gate enables of the SRAM macros

   ================  ==========================  ==================================  ========
   Group             Macros                      Gate enable                         Kind
   ================  ==========================  ==================================  ========
   staging           8, two bank words of four   ``memory_enable[bank]``, register   exact
   header store      8, two halves of four       ``half_enable``, shallow logic      exact
                                                 from registers
   fragment maps     2                           ``map_gate``, register              superset
   page-pool rings   8                           ``ring_gate``, register             superset
   ================  ==========================  ==================================  ========

The four macros of a bank word or of a header half share the enable, and each
keeps its own gate, because their clock pins are 136 to 149 um apart.

The fragment maps' bank enable settles late. On route_8 it had 117 ps of setup
slack at ``ce_in``, and a gate ahead of the macro pin needs its enable 60 to
90 ps before the macro does. ``map_gate`` of each bank is therefore loaded with
every access that the next cycle can make to it: a map write at the tracker's
input, and the message and return reads of both classify stages, whether a
stage holds its pick or takes a new one.

Each page pool loads its ring gate as follows.

::

   ring_gate <= post_due | return_due
              | ((ring_count != 0 | !prefetch_room) & (reserved < 3 | give_valid))

``post_due`` is formed from the next state of the host link's post register. It
is set for a pool while a post to that pool waits in the register or the
crossing FIFO's head names that pool in its pool bits. ``return_due`` is formed
from the tracker's return output, next and read-stage records. The last term
covers a ring read in the next cycle. The enable reads neither ``post_page``
nor the pools' ``post_valid`` input. The page-0 guard of revision 1.3 gates
``post_valid`` into the pools, so the guard made in metal adds a gate to the
ring enables and nothing to the gates' enable pins. The guard only removes
posts, and the enable therefore stays a superset under it.

Every macro is gated. Table 24 gives the access and gate-open cycles of each
macro in the workload test (``+test=workload +seed=1``, 22,387 cycles from
reset), as ``make bench-gates`` prints them. Even the staging banks are idle
in 45% of the cycles.

.. table:: Table 24. Access and gate-open cycles per macro, workload test

   =======================  ==============  ==============  ==============  ==============
   Macros                   Access cycles   Gate open       Idle            Gate closed
   =======================  ==============  ==============  ==============  ==============
   staging bank 0 (4)       12,338          12,338          44.9%           44.9%
   staging bank 1 (4)       12,355          12,355          44.8%           44.8%
   header half 0 (4)        10,100          10,100          54.9%           54.9%
   header half 1 (4)        264             264             98.8%           98.8%
   page pools 0 to 7        1,144 to 1,252  1,174 to 1,289  94.4% to 94.9%  94.2% to 94.8%
   fragment map 0           5,426           6,739           75.8%           69.9%
   fragment map 1           4,764           6,096           78.7%           72.8%
   all 26, summed           160,076         163,027         72.5%           72.0%
   =======================  ==============  ==============  ==============  ==============

A checker in a file of its own (``tests/gates/kangra_macro_gates.sv``) is bound
to the top. It fails a run if a macro is enabled while its gate is closed, if
an exact gate is open outside scan shift in a cycle without an access, or if a
ring gate's register differs from the superset that the checker forms from the
pool's state. ``make bench-gates`` runs every testbench run with the checker,
and all 14 pass. ``make bench-gates-case`` runs the workload on three bad
copies of the RTL from ``tests/cases/gates/`` (a staging gate held open, a pool
gate held open, and header gates closed for writes), and each fails at the
checker. The testbench is unchanged. The bench runs of the base, the revised
logic and revision 1.3 pass, the page-0 test fails on the revised RTL as
before, and the patches of the late change and of the page-0 guard apply to
the gated RTL unchanged.

After global placement each gate is moved beside its macro's clock pin, on the
macro edge nearest the pin, and on an edge outside the macro channels where the
macro has one. The tree builder gives each gate's output one buffer that
drives only the macro pin (BUFx12f on route_9), and it balances the macro
pin, through the gate and the buffer, with the register tree. On route_9 the clock reaches the
macro pins at 333 to 360 ps at the slow corner, against a register mean of
331 ps, and the slew at the macro pins is 25 to 27 ps, within the 60 ps limit
on clock paths.

Table 25 gives the views' power by group: ungated on route_8, expected with the
gates (the route_8 figure times the gate-open share of table 24), and measured
by sign-off on route_9.

.. table:: Table 25. SRAM views' power by group, runs route_8 and route_9

   ===============  ======  =============  ==========  =============  ==============
   Group            Macros  route_8 (mW)   Gate open   Expected (mW)  route_9 (mW)
   ===============  ======  =============  ==========  =============  ==============
   staging          8       31.70          55.2%       17.5           18.00
   header store     8       31.45          23.2%       7.3            8.13
   page pools       8       31.38          5.6%        1.7            2.74
   fragment maps    2       7.92           28.7%       2.3            2.48
   all              26      102.45         28.0%       28.8           31.35
   ===============  ======  =============  ==========  =============  ==============

Each measured figure lies 0.2 to 1.0 mW above its expected one. The 26 gates
draw 0.04 mW and their buffers 0.19 mW. With the logic at 56.25 mW (table 14),
route_9 draws 146.80 mW on the workload, 38.2 mW under the goal of 185 mW. No
power is recovered by threshold voltage, because the leakage is only 3.52 mW.

Hold plan
---------

Release 1.3 repaired every endpoint at the routing stage to the 20 ps margin
that the SRAM address pins need, and its scan chains, stitched at placement,
crossed clock gates and leaves at most links. Its base layout carries 40,445
hold cells (2,488.3 um2), 30,371 of them on scan links. Release 1.4 sets the
hold margin of each class of endpoint from the measured gap between the flow's
reading and sign-off's extraction, and stitches the chains again by clock leaf
after the clock tree.

An endpoint belongs to one of three classes: sram (the input pins of an SRAM
macro), scan (the scan input of a scan flop) and reg (the data input of a flop
and the enable of a clock gate). A hold cell takes the class of the endpoints
that it drives, through any buffers. The counts below also show cells that
drive an output port (port), and cells that drive logic or more than one class
(other).

The gap of an endpoint is its hold slack at FF in the flow's reading less its
slack at sign-off, taken over the endpoints whose sign-off slack is under
60 ps, with the same netlist for every reading. Table 26 gives the worst gap
and the 99th percentile of each class, on the final layout of route_8 and of
route_9.

.. table:: Table 26. Hold gap at FF by reading and class, worst / 99th percentile (ps)

   =============================  ===========  ===========  ===========  ===========  ===========  ===========
   Reading                        route_8                                route_9
   -----------------------------  -------------------------------------  -------------------------------------
   \                              sram         scan         reg          sram         scan         reg
   =============================  ===========  ===========  ===========  ===========  ===========  ===========
   placement estimate             56.4 / 37.8  54.4 / 5.1   39.1 / 13.2  42.5 / 26.9  46.2 / 6.0   30.5 / 10.0
   global-route estimate          30.3 / 17.0  24.2 / 7.2   30.6 / 9.4   39.2 / 16.6  27.1 / 5.6   20.7 / 7.4
   the router's own extraction    12.2 / 6.3   9.4 / 3.5    10.4 / 3.8   not read     not read     not read
   OpenROAD's extraction          not read     not read     not read     0.00         0.00         0.00
   =============================  ===========  ===========  ===========  ===========  ===========  ===========

The router's own extraction reads about 17% more wire capacitance than
sign-off's on the median net, and 9% more in total. OpenROAD's extraction of
the routed DEF equals sign-off's SPEF, so from release 1.4 the routed stages
(routed ECO, final, late change, metal change and hand-off views) read that
extraction instead.

Table 27 gives the hold margin of each stage and class. Only the routed ECO's
margins must carry to sign-off. Each is the class's gap on sign-off's
extraction (0 ps), plus the 6 ps that sign-off must show, plus 1 ps for the
wires of the repair's own buffers, which the repair estimates before they are
routed. The SRAM pins need about 50 ps of hold at every corner, about five
delay cells a pin, so most of their repair is made before the detailed route.
The routing stage leaves the other classes alone, because its estimate reads
register and scan-link clocks 16 ps later than sign-off on average, and most
of its misses there are not real.

.. table:: Table 27. Hold margins by stage and class (ps)

   ==================================  ======================  ====  ====  ====
   Stage                               Reading                 sram  reg   scan
   ==================================  ======================  ====  ====  ====
   clock tree                          placement estimate      10    0     0
   routing, before the detailed route  global-route estimate   20    none  none
   routed ECO                          OpenROAD's extraction   7     7     7
   ==================================  ======================  ====  ====  ====

Scan links are repaired under the functional constraints. The hold arc of a
scan flop's scan input carries no condition, so it is timed in the functional
mode too. In shift mode the router's timer passes no clock edge through a clock
gate whose test enable is held at 1, and sign-off times the shift mode itself.
On route_9 the worst hold at FF at sign-off is 11.2 ps on scan links, 12.9 ps
on register paths, 20.7 ps at SRAM pins and 25.3 ps at ports.

After the clock tree each chain is stitched again by the following rule:

* A chain keeps its flops, within its strip.
* Its flops are grouped by the leaf net on their clock pin.
* The groups follow in the chain's old order, by their mean position.
* A synchronizer's second stage stays behind its first.
* Between adjacent groups within a sixteenth of the chain, the link is
  turned to run from the later-clocked leaf to the earlier one.

On route_9 the links across leaves fall from 15,446 to 2,731, and hold repair
takes the 1,140 of them that run from an earlier leaf to a later one. A new
flop of the late change joins a chain on its own leaf where one lies within
40 um.

Table 28 counts the hold cells that each stage adds, by class. The goal for
scan-link hold cells is a quarter of the 18,559 that run route_7 recorded at
the routing stage, 4,640. Run route_9 places 1,740 in all stages together.

.. table:: Table 28. Hold cells by stage and class, runs route_8 and route_9

   ===========  =======  ========  =======  ========  =======  ========
   Class        Clock tree         Routing            Routed ECO
   -----------  -----------------  -----------------  -----------------
   \            route_8  route_9   route_8  route_9   route_8  route_9
   ===========  =======  ========  =======  ========  =======  ========
   sram         1,225    1,402     1,389    1,672     201      102
   scan         8,656    522       18,299   734       3,416    484
   reg          1,620    1,648     2,411    2,359     1,096    350
   port         0        0         371      15        2        38
   other        198      221       1,462    470       99       46
   all          11,699   3,793     23,932   5,250     4,814    1,020
   area (um2)   798.6    295.8     1,408.9  309.3     280.8    59.5
   ===========  =======  ========  =======  ========  =======  ========

Area budget
-----------

Sign-off's ``cell_area_um2`` counts the core cells and the tie cells, and not
fill, decap, tap cells or macros. Its goal is at most 19,000 um2. Synthesis of
the gated RTL, made as for table 3, gives 90,121 cells against 90,110, with 26
more ICG cells (627 in all) and 4.5 um2 more standard-cell area. Table 29 gives
the budget by class of cell.

.. table:: Table 29. Standard-cell area by class, runs route_8 and route_9 (um2)

   ======================================  ==========  ==========
   Class                                   route_8     route_9
   ======================================  ==========  ==========
   sequential cells from synthesis         9,891.0     9,933.3
   combinational cells from synthesis      6,021.7     6,080.1
   hold cells, sram                        186.7       215.7
   hold cells, scan                        1,825.7     105.7
   hold cells, reg                         348.6       294.1
   hold cells, port                        21.9        3.1
   hold cells, other                       105.3       46.1
   clock tree                              423.4       419.1
   SRAM clock gates                        0           6.8
   buffers of the SRAM clock gates         0           6.8
   other repair buffers                    961.0       971.8
   spare cells                             178.5       178.5
   tie cells                               4.1         4.0
   total                                   19,967.9    18,265.1
   ======================================  ==========  ==========

The hold cells shrink by 1,823.7 um2, of which 1,720.0 um2 are on scan links,
and the gates and their buffers add 13.6 um2. Run route_9 stays 734.9 um2 under
the goal.
