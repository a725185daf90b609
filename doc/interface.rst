.. ============================================================================
.. interface.rst : kangra-hds ports, registers and message rules
.. ============================================================================

====================================
kangra-hds Interface Specification
====================================

.. sectnum::

Ports
=====

kangra-hds takes received frames on a MAC stream, writes their payload through
an AXI4 write master, sends headers and frame messages on a notification
egress, and takes page posts and poison acknowledgments on a host link. All
ports except the host link are on core_clk. A transfer takes place on a rising
clock edge at which both valid and ready are high. All outputs are driven
straight from flops. On a byte-wide bus, byte *k* is bits [8k+7:8k].

Table 1 lists the clock, reset and test ports.

.. table:: Table 1. Clocks, resets and test

   ==========  ===  =====  ================================================================
   Port        Dir  Width  Description
   ==========  ===  =====  ================================================================
   core_clk    in   1      core clock, 709 ps
   host_clk    in   1      host-link clock, 1000 ps, asynchronous to core_clk
   core_rst_n  in   1      core domain reset, active low
   host_rst_n  in   1      host domain reset, active low
   scan_en     in   1      scan shift enable, also opens all clock gates 
   test_mode   in   1      high in the shift mode, where each reset follows its port
   scan_in     in   32     scan chain inputs
   scan_out    out  32     scan chain outputs, low in the RTL before scan insertion
   ==========  ===  =====  ================================================================

Table 2 lists the MAC stream, on the west edge.

.. table:: Table 2. MAC stream

   ===============  ===  =====  ================================================================
   Port             Dir  Width  Description
   ===============  ===  =====  ================================================================
   mac_rx_tvalid    in   1      beat valid
   mac_rx_tready    out  1      beat accepted when high
   mac_rx_tdata     in   512    frame bytes, byte 0 first on the wire
   mac_rx_tkeep     in   64     byte lanes in use
   mac_rx_tlast     in   1      last beat of a frame
   mac_rx_tuser     in   8      [0] CRC error (last beat), [1] configuration packet (first beat),
                                [7:2] receive queue (first beat)
   ===============  ===  =====  ================================================================

Table 3 lists the AXI4 write master, on the south edge. It has no read
channels.

.. table:: Table 3. AXI4 write master

   ============  ===  =====  ================================================================
   Port          Dir  Width  Description
   ============  ===  =====  ================================================================
   axi_awvalid   out  1      write address valid
   axi_awready   in   1      write address ready
   axi_awid      out  8      tracker tag of the frame
   axi_awaddr    out  64     page ID and offset (section 3)
   axi_awlen     out  8      beats minus one, at most 63
   axi_awsize    out  3      always 3'b110 (64 bytes)
   axi_awburst   out  2      always 2'b01 (INCR)
   axi_wvalid    out  1      write data valid
   axi_wready    in   1      write data ready
   axi_wdata     out  512    payload bytes
   axi_wstrb     out  64     byte strobes
   axi_wlast     out  1      last beat of a burst
   axi_bvalid    in   1      write response valid
   axi_bready    out  1      write response ready (section 3)
   axi_bid       in   8      tag of the answered burst
   axi_bresp     in   2      response, OKAY is 2'b00
   ============  ===  =====  ================================================================

Table 4 lists the notification egress and the host link, both on the east edge
below the notch.

.. table:: Table 4. Notification egress and host link

   ==============  ===  =====  ========  =====================================================
   Port            Dir  Width  Clock     Description
   ==============  ===  =====  ========  =====================================================
   ntf_valid       out  1      core_clk  transfer valid, at least one slot in use
   ntf_ready       in   1      core_clk  transfer accepted when high
   ntf_desc_valid  out  1      core_clk  descriptor slot holds a descriptor
   ntf_desc        out  128    core_clk  descriptor (section 4.2)
   ntf_data_valid  out  1      core_clk  data slot holds a header beat
   ntf_data        out  512    core_clk  header bytes 0 to 63 or 64 to 127
   ntf_data_last   out  1      core_clk  last header beat of its notification
   ntf_credit      in   8      core_clk  bit *g* high returns one credit to group *g*
   hlink_valid     in   1      host_clk  word valid
   hlink_ready     out  1      host_clk  word accepted when high
   hlink_data      in   64     host_clk  page post or poison acknowledgment (section 5)
   ==============  ===  =====  ========  =====================================================

Receive stream
==============

Frames
------

A frame is the run of beats from a first beat to the beat with
``mac_rx_tlast`` high. The first beat after reset, and each beat after a last
beat, is a first beat. The MAC must keep these rules, which the block does not
check:

* ``mac_rx_tkeep`` is all ones on all beats but the last. On the last beat it
  is contiguous from lane 0, with at least one lane set.
* A first beat is accepted at least two cycles after the previous first beat.
* The frame excludes the FCS, whose check result arrives as ``tuser[0]``.

The frame length *F* is 64 times the number of beats before the last, plus the
number of lanes set on the last beat. *F* is at least 1. ``tuser[0]`` is read
on the last beat only, and ``tuser[7:1]`` on the first beat only.

A frame longer than 9,216 bytes (144 beats) ends with error status at its
144th beat, as if its CRC had failed, and its later beats up to the one with
``mac_rx_tlast`` high are accepted and discarded. Because the status is taken
at the 144th beat, the frame's poison or the return of its pages can come
before that last beat.

A frame with ``tuser[1]`` low on its first beat is a normal frame. It takes a
tracker entry and a header slot at its first beat, and its receive queue
``tuser[7:2]`` selects a queue table entry, which gives the frame's group and
pool.

``mac_rx_tready`` falls when the tracker has no free entry, the header store
has no free slot, the staging buffer is nearly full, or the configuration
response queue is full. It can fall in any cycle, within a frame too. An empty
pool lowers it only through the staging buffer, because payload waiting for a
page is held, not dropped.

Header split
------------

The header length *h* is the end of the recognized L2 to L4 header, capped at
128 bytes and at *F*. Where the frame ends before a field that the parser needs,
*h* is *F*. Table 5 gives the parse.

.. table:: Table 5. Header parse

   ==========================  ===============================================================
   Layer                       Rule
   ==========================  ===============================================================
   L2                          14 bytes, EtherType at bytes 12 and 13
   VLAN tags                   EtherType 0x8100 or 0x88A8 adds 4 bytes, for at most two
                               tags. A third tag is an unrecognized EtherType.
   unrecognized EtherType      header ends after L2
   IPv4 (0x0800)               IHL x 4 bytes. An IHL below 5 means not IP, and the header
                               ends after L2. L4 is parsed only with fragment offset 0 and
                               MF 0.
   IPv6 (0x86DD)               40 bytes. L4 is parsed only when the next header is TCP or UDP.
   TCP (protocol 6)            data offset x 4 bytes. A data offset below 5 ends the header
                               after L3.
   UDP (protocol 17)           8 bytes
   other L4                    header ends after L3
   ==========================  ===============================================================

The IPv4 version field and the IP length fields are not examined. The payload
is the *P* = *F* - *h* bytes after the header, from 0 to 9,215 bytes. A frame
with *P* = 0 is a header-only frame.

Configuration packets
---------------------

A frame with ``tuser[1]`` high on its first beat is a configuration packet.
Only bytes 0 to 7 of its first beat are used. They are read whatever ``tkeep``
shows, so the packet must carry all eight. Its other bytes and beats, its
``tuser[0]`` and its ``tuser[7:2]`` are ignored. It takes no tracker entry,
header slot or staging line, and it is not counted as a frame. Table 6 gives
its format.

.. table:: Table 6. Configuration packet

   ======  =======================================================================
   Byte    Field
   ======  =======================================================================
   0       opcode
   1       index
   2       value
   3       response group in bits [2:0], other bits ignored
   4 to 7  echo, returned unchanged
   ======  =======================================================================

Table 7 gives the opcodes. An opcode not listed, or an index out of range,
takes no action, and the packet is still answered.

.. table:: Table 7. Opcodes

   ======  ====================  =========  ===============================================
   Opcode  Action                Index      Value
   ======  ====================  =========  ===============================================
   1       write queue entry     0 to 63    [6:4] group, [2:0] pool, bits 7 and 3 ignored
   2       write page offset     0 to 7     [2:0] offset in units of 64 bytes
   3       read counter          0 to 3     ignored
   ======  ====================  =========  ===============================================

The registers behind the opcodes are listed in table 8. All registers are
cleared to their reset values by a core reset.

.. table:: Table 8. Registers

   ==============  =======  ==========  ====================================  ======
   Register        Count    Bits        Reset value                           Access
   ==============  =======  ==========  ====================================  ======
   queue entry     64       6           entry *q*: group *q* mod 8,           write
                                        pool *q* mod 8
   page offset     8        3           0                                     write
   counter         4        32          0, wraps                              read
   ==============  =======  ==========  ====================================  ======

Table 9 lists the counters.

.. table:: Table 9. Counters

   =====  ===================================================================
   Index  Counts
   =====  ===================================================================
   0      normal frames, at their first beat
   1      normal frames that end with error status, at their last beat, or
          at the 144th beat of a frame longer than 144 beats
   2      poison acknowledgments dropped
   3      page posts dropped at a full pool, and in revision 1.3 also page
          posts with page ID 0
   =====  ===================================================================

A write takes effect for frames whose first beat is accepted after the
packet's first beat. A frame that began earlier keeps the group, pool and page
offset in force at its first beat.

Each packet is answered by one configuration response descriptor to its
response group, and responses leave in packet order. The response carries the
opcode and index, the echo, and a value. For a write the value is byte 2 of the
packet, zero-extended, including the bits that the register ignores. For a
counter read it is the counter. For a packet that took no action it is zero.
The error flag of a configuration response is always 0, so a packet that took
no action is told apart only by its value and its opcode and index.

A counter read returns counters 0 and 1 including all frames whose first beat
(counter 0) or last beat (counter 1) was accepted before the packet's first
beat. Counters 2 and 3 count events that come from the host link, so a read is
exact only once no host-link word has been accepted for 64 cycles of core_clk.

Payload writes
==============

The payload of a frame is written to pages of the frame's pool. A page is
4 KiB. A page ID can be any 28-bit value, 0 included, in the base and the
revised logic, and any value but 0 in revision 1.3 (section 5). Table 10 gives
the write address fields.

.. table:: Table 10. Write address

   ===========  ===============================================================
   Signal       Value
   ===========  ===============================================================
   axi_awid     tag of the frame
   axi_awaddr   {24'b0, page ID[27:0], offset[11:0]}, offset a multiple of 64
   axi_awlen    beats in the burst minus one, 0 to 63
   axi_awsize   3'b110
   axi_awburst  2'b01
   ===========  ===============================================================

Let *o* be the frame's page offset in bytes (0 to 448, a multiple of 64).
Payload byte *i* is written at offset (*o* + *i*) mod 4096 of page
floor((*o* + *i*) / 4096) of the frame, in byte lane *i* mod 64. A frame with
payload uses ceil((*o* + *P*) / 4096) pages, at most three, and a header-only
frame uses none. Each page gets one burst, which starts at *o* on the first
page and at 0 on later pages and covers the frame's payload bytes in that page,
rounded up to whole beats.

``axi_wstrb`` is all ones except on the last beat of the frame's payload,
where lanes 0 to (*P* - 1) mod 64 are set. ``axi_wlast`` marks the last beat of
each burst. Bursts are issued in payload order, and frames in the order they
arrived. W beats follow the order of their bursts.

The W beats of a burst can be presented before its address, up to the whole
burst. The address waits until the frame has passed the end of the page or
has ended, because only then is the burst's length known, and until the pool
has a page. The master presents the first W beat of a burst only after it
has issued the previous burst's address, and it holds at most two addresses
that the slave has not accepted. The bound seen at the port depends on
``axi_awready``:

* If the slave accepts each address in the cycle in which it is presented,
  the first W beat of a burst is presented only after the previous burst's
  address has been accepted. The W beats ahead of their address then belong to
  one burst, at most 64 beats.
* Otherwise the first W beat of burst *n* is presented only after the address
  of burst *n* - 2 has been presented, and up to three bursts of W beats (192
  beats) can be presented before their addresses are accepted.

The slave may hold ``axi_wready`` low until it has accepted a burst's address,
as AXI allows. A W beat can also follow its address by any number of cycles.

``axi_bready`` is high at every core_clk edge from the fourth after
``core_rst_n`` rises, and falls only in the next core reset (section 7.1). A
response other than OKAY sets the error flag of the frame's completion. The
responses of a frame that ends cancelled or poisoned only count toward freeing
its pages.
The slave must answer each burst once, with its AWID as BID. A response for a
burst that is not outstanding is outside this specification. Responses to
different IDs can arrive in any order. Up to three bursts of each tracker entry
can be outstanding, and there is no other limit.

The payload of a frame with a CRC error is still written, and its pages return
to the pool once all its write responses are in.

Notification egress
===================

Transfers
---------

Each transfer has a descriptor slot and a data slot, and ``ntf_valid`` is high
when either holds something. Once ``ntf_valid`` is high, all ``ntf_`` outputs
hold their values until the transfer is accepted. While ``ntf_valid`` is low,
``ntf_desc_valid``, ``ntf_data_valid`` and ``ntf_data_last`` must be ignored.
In the base revision they keep the values of the last transfer. In the revised
logic a dropped notification beat (section 4.5) also passes through the output
register. It is loaded with ``ntf_data_valid`` low, and with ``ntf_valid`` and
``ntf_desc_valid`` low unless a descriptor rides in it, so these outputs can
change while ``ntf_valid`` stays low. ``ntf_desc`` and ``ntf_data`` are free
while their slot's valid is low, and ``ntf_data_last`` is free while
``ntf_data_valid`` is low.

A notification is sent as one or two transfers. The first carries the
notification descriptor and header bytes 0 to 63 in ``ntf_data``. If *h* is
above 64, the next transfer carries header bytes 64 to 127 with
``ntf_data_last`` high, and its descriptor slot can carry one other descriptor
(completion, poison or configuration response) of any group. Otherwise
``ntf_data_last`` is high on the first transfer. Nothing else is sent between
the two transfers of one notification. Bytes at and beyond *h* in a header beat
are free. Other descriptors are sent alone or in the free slot of a second
header beat.

Descriptors
-----------

All descriptors have the common fields of table 11. Bits not named in tables
11 to 14 are zero.

.. table:: Table 11. Descriptor, common fields

   ========  ==========  ====================================================================
   Bits      Field       Value
   ========  ==========  ====================================================================
   [3:0]     type        1 notification, 2 completion, 3 poison, 4 configuration response
   [6:4]     group       group whose credit the descriptor took
   [7]       error       1 in a completion when a write response was not OKAY,
                         otherwise 0
   [15:8]    tag         tracker entry of the frame, 0 in a configuration response
   [19:16]   generation  generation of the entry, 0 in a configuration response
   ========  ==========  ====================================================================

The notification fields are given in table 12.

.. table:: Table 12. Notification

   ========  ================  ===================================================
   Bits      Field             Value
   ========  ================  ===================================================
   [27:20]   header length     *h*, 1 to 128
   [28]      two beats         1 when *h* is above 64
   [34:29]   receive queue     ``tuser[7:2]`` of the first beat
   [37:35]   pool              pool of the frame
   ========  ================  ===================================================

The completion fields are given in table 13. A poison has the common fields
only.

.. table:: Table 13. Completion

   ==========  ================  =====================================================
   Bits        Field             Value
   ==========  ================  =====================================================
   [33:20]     payload length    *P*, 0 to 9,215
   [35:34]     page count        0 to 3
   [63:36]     page 0            first page, 0 when unused
   [91:64]     page 1            second page, 0 when unused
   [119:92]    page 2            third page, 0 when unused
   ==========  ================  =====================================================

The configuration response fields are given in table 14.

.. table:: Table 14. Configuration response

   ==========  ========  ============================================================
   Bits        Field     Value
   ==========  ========  ============================================================
   [27:20]     opcode    byte 0 of the packet
   [35:28]     index     byte 1 of the packet
   [67:36]     value     section 2.3
   [99:68]     echo      bytes 4 to 7 of the packet, byte 4 in bits [75:68]
   ==========  ========  ============================================================

Messages of a frame
-------------------

Table 15 gives the descriptors that each kind of frame produces, all in the
frame's group except the configuration response.

.. list-table:: Table 15. Messages of a frame
   :header-rows: 1
   :widths: 30 38 32

   * - Frame
     - Descriptors
     - Pages
   * - good
     - notification, then completion
     - pass to the consumer
   * - good, header-only
     - notification, then completion with page count 0
     - none taken
   * - CRC error, notification not yet committed (cancelled)
     - none
     - return to the pool
   * - CRC error, notification committed (poisoned)
     - notification, then poison
     - held until the acknowledgment, then return to the pool
   * - configuration packet
     - configuration response to the response group
     - none

A notification is committed when the egress sends it into the header read
pipeline, a few cycles before its first beat reaches the port (section 8.2).
In the revised logic the notification of a poisoned frame may not appear at
all (section 4.5).

Credits
-------

Each descriptor takes one credit of its group, and header beats take none.
Each cycle with ``ntf_credit[g]`` high returns one credit to group *g*. After
a core reset no group holds a credit. For each group, the number of
descriptors presented since reset never exceeds the number of credits returned
since reset. The consumer must keep the credits that it has returned and that
have not been used at or below 255 in each group. The count is 8 bits and
wraps, so a return beyond that loses all of the group's credits. Credits
returned while the core domain is in reset are lost. The core domain leaves
reset two core_clk edges after ``core_rst_n`` rises, because the release
passes a two-stage synchronizer, so ``ntf_credit`` is counted from the third
rising edge after the release. The consumer must not return a credit at the
first or second edge.

A group whose consumer holds its credits delays its own descriptors. The
notifications and completions of the other groups keep leaving, and frames
keep being accepted while tracker entries and header slots remain. The poisons
of the other groups keep leaving as long as the egress's poison queue of four
entries is not filled by poisons of groups without credit. Configuration
responses keep packet order, so a response that waits for a credit of its
group holds the responses behind it, and ``mac_rx_tready`` falls once the
configuration response queue is full.

A poison whose group has no credit waits in the egress's poison queue, which
holds four poisons. In the base revision the tracker hands a poison to the
egress only while its group shows a credit, so a poison waits there only when
the group's credits are spent after it was taken, for example by the
notifications of its group that it follows. In the revised logic the tracker
hands a poison over whenever the queue has room.
While four poisons of groups without credit fill the queue, no poison of any
other group is sent, however long the consumer holds those credits, and the
notifications, completions and configuration responses of the other groups
keep leaving. The first credit returned to such a group goes to its oldest
poison that follows no notification still to start, ahead of the group's
notifications and completions. A poison of another group that was due and
whose group has a credit then leaves within 64 cycles of that credit. In the
revised logic this bound holds only when no further poison of a group without
credit is due, because the place freed in the queue can go to that poison.

Ordering
--------

In both revisions:

* Notifications of one group appear in frame order. A cancelled or killed
  notification does not appear.
* The transfers of one notification are consecutive.
* A completion appears after the last transfer of its frame's notification,
  never within it.
* Configuration responses appear in packet order.
* Order between groups is free. Order between completions, and between
  descriptors of different kinds not named here, is free.

A poison follows rules that differ between the revisions. A notification has
started once its first transfer has been presented at the port. The poison
reaches the egress a few cycles after the frame's last beat is accepted, and
the rules below are stated so that they can be checked at the ports.

* Base revision. The poison of a frame follows the first transfer of its own
  notification and of every notification of its group from an earlier frame.
  Its order against the notifications of later frames is free, because it
  depends on when the egress accepts the poison, which the ports do not show.
  A poison never enters between the two transfers of one notification, but it
  may ride in the descriptor slot of a second transfer.
* Revised logic. The poison of a frame appears before the first transfer of
  every notification of its group that had not started when the egress granted
  the poison, and of every notification of its group that the egress granted
  after the poison reached its poison queue, whether or not the group had a
  credit then. A notification granted earlier, which holds its credit, can start
  while the poison waits for a credit. The frame's own notification appears in
  full if it had started when the poison was granted, and not at all otherwise. A notification that has started is always
  sent in full, and a poison never enters between its two transfers. A
  descriptor that was to ride in the second transfer of a dropped notification
  is still sent.

Host link
=========

Each accepted word on the host link is a page post or a poison acknowledgment
(table 16). Words are applied in the order they were accepted.

.. table:: Table 16. Host link word

   ========  ==========  ================================================================
   Bits      Word        Field
   ========  ==========  ================================================================
   [63:62]   all words   kind: 2'b01 page post, 2'b10 poison acknowledgment,
                         other values ignored
   [58:56]   post        pool
   [27:0]    post        page ID
   [15:8]    ack         tag
   [19:16]   ack         generation
   ========  ==========  ================================================================

Bits not named for a kind are ignored, and a word of another kind is accepted
and dropped. ``hlink_ready`` is low when the crossing FIFO is full and in the
reset cases of section 7. The core side takes one word per core_clk cycle, so
the FIFO fills only when a post waits at its pool (section 6.2) in many cycles.

A post to a pool that holds 256 or more page IDs is dropped and counted in
counter 3. The host must keep at most 256 pages of each pool posted and not yet
completed, counting pages that returned to the pool after a cancel or a poison
as still posted. Then no post is dropped at a full pool. Which page of a pool a
frame gets is free, and pages are not taken in the order they were posted.

Revision 1.3 is the revised logic with page ID 0 reserved. A post whose page
ID is 0 never enters a pool, so page 0 is never handed to a frame, and the post
is dropped and counted once in counter 3, also when its pool is full. In the
base and the revised logic a post of page 0 is taken like any other.

An acknowledgment must carry the tag and generation of a poison that the
consumer has received. It matches only a poison committed in an earlier cycle
and not yet acknowledged, with the same tag and generation. Any other
acknowledgment is dropped and counted in counter 2, and it has no other effect.
A repeated acknowledgment is therefore dropped, unless the entry has since been
allocated 16 more times, which brings its generation back.

Requests on one resource
========================

One tracker entry
-----------------

Several events can reach one tracker entry in one cycle. Each takes effect,
and table 17 gives the combined outcome.

.. list-table:: Table 17. Events on one entry in one cycle
   :header-rows: 1
   :widths: 40 60

   * - Events
     - Outcome
   * - notification commit and CRC error status
     - The frame counts as sent and is poisoned.
   * - notification commit and good status
     - Sent and status in. The completion follows once all write responses
       are in.
   * - CRC error status, notification not committed
     - Cancelled. Nothing of the frame appears on the egress.
   * - poison commit and its acknowledgment
     - The acknowledgment is dropped and counted, since the consumer cannot
       have seen the poison.
   * - status and acknowledgment
     - The acknowledgment is dropped and counted, since no poison is
       committed yet.
   * - acknowledgment and last write response
     - The pages return to the pool. The two can also come in either order
       on different cycles.
   * - burst issued and write response
     - The outstanding count is unchanged.
   * - status with a write response or with last burst issued
     - Each takes effect.
   * - allocation and write response
     - Cannot occur with a compliant slave.
   * - allocation and acknowledgment
     - The acknowledgment is dropped and counted.

One page pool
-------------

A post and a return can reach one pool in one cycle. The return is stored and
the post waits for a later cycle. In revision 1.3 a post of page 0 waits in the
same way. It is counted in counter 3 once, when the pool is free to take it,
and not while it waits. A return is never dropped, even to a pool that holds
256 IDs. Only a host that breaks its limit can fill a pool's 260 places, and
returns to that pool then wait. A post to an empty pool for which a
frame waits is taken by that frame some cycles later, and the delay is free.

One header slot
---------------

A header slot is reused only after its notification's last header beat has
been read or the notification has been dropped, and a notification is read
only after the header beats it carries were written. The header beats at the
port therefore always belong to the notification's frame. A write and a
read of different slots in the same half of the header store in one cycle
conflict. The write goes first and the read waits one cycle, which counts as
contention for the header latency.

Credits and commits
-------------------

A credit return and a commit in one group in one cycle are both counted, and the
group's count is unchanged. With ``ntf_ready`` high and nothing else
contending, a notification that waits at the head of its group only for a
credit returned in cycle *t* is presented no later than cycle *t* + 9. In the
revised logic a killed notification returns its credit to its group once.
While a poison waits in the poison queue and its grant is blocked for a few
cycles (an earlier poison on its way to the port, a kill in progress), no
descriptor that needs a credit is granted.

Configuration and frames
------------------------

Configuration writes and counter reads meet frames as section 2.3 gives. A
write to the queue entry or page offset that a frame in flight uses does not
change that frame.

Resets
======

Length and power-up
-------------------

Each reset, alone or with the other, must be asserted for at least 64 cycles
of core_clk and 64 cycles of host_clk, with both clocks running, so the slower
clock sets the length. In the func mode that is host_clk, and the length is
64 ns at 1 GHz and 117 ns at 545 MHz, the slowest host_clk that the waits
below allow. The logic needs a reset of one cycle of its own clock at the
synchronizer output, and the rest is margin. At power-up both resets are
asserted together.

host_clk must keep running after a core reset, because the host link reopens
only through the pointer clear that both clocks take part in. After the release
the core side waits 16 core_clk cycles and then starts the clear. It reads the
synchronized write pointer only after 12 more core_clk cycles, once the clear
has reached the host side and its result has come back. At power-up the write
pointer and its synchronizer hold unknown values, and a zero read earlier could
reopen the link while the host side's pointer still held its power-up value.
When the pointer reads zero the core side ends the clear, and it reopens the
link 8 core_clk cycles later. These waits assume host_clk at 545 MHz or faster.

Outside a reset, and once ``hlink_ready`` has risen after the last core reset,
host_clk may stop. The link keeps every word that it has accepted and resumes
when host_clk runs again. A word accepted at the last host_clk edge before the
stop is delivered only after host_clk restarts.

Each reset is asserted asynchronously, and the flops behind it are reset at the
next edge of their clock. A ready or valid output therefore falls at the first
edge of its clock after the reset port falls, or at the second when the reset
falls close before an edge. A transfer at that edge is discarded. No port
accepts a transfer after that until the logic behind it is out of reset. After
a reset is released, each ready output rises within 32 cycles of its clock,
provided that the logic behind it has room. A transfer offered in the first
cycle after a release is legal and waits for ready.

Core reset
----------

A core reset, alone or with a host reset, has the effects of table 18.

.. table:: Table 18. Core reset

   ========  ===================================================================================
   Item      Effect
   ========  ===================================================================================
   ports     ``mac_rx_tready``, ``axi_awvalid``, ``axi_wvalid``, ``axi_bready``, ``ntf_valid``,
             ``ntf_desc_valid`` and ``ntf_data_valid`` fall as section 7.1 gives, and
             ``hlink_ready`` falls in the same way at the edges of host_clk. ``hlink_ready``
             stays low until the FIFO pointers have been cleared after the release. It
             rises again no later than 32 host_clk cycles after ``core_rst_n`` rises or
             the third host_clk edge after ``host_rst_n`` rises, whichever is later.
   cleared   tracker, header slots, staging buffer, pools, egress queues, credit counts, queue
             table, page offsets, counters and both FIFO pointers
   lost      frames in flight and their accepted bursts, descriptors not yet accepted, poisons
             awaiting acknowledgment, and every host-link word accepted before ``hlink_ready``
             fell and not yet taken by the core side
   pages     all pages posted and not completed before the reset are the host's again, and
             must be posted anew
   kept      the host side keeps running, and words accepted after ``hlink_ready`` rises are
             delivered normally
   ========  ===================================================================================

The device-memory port and the notification consumer must be reset with the
core domain, because the block abandons accepted bursts and presented
transfers. The consumer grants its credits again after the reset.

Host reset alone
----------------

A host reset alone has the effects of table 19.

.. table:: Table 19. Host reset alone

   ========  ===================================================================================
   Item      Effect
   ========  ===================================================================================
   ports     ``hlink_ready`` falls as section 7.1 gives and rises at the third host_clk
             edge after ``host_rst_n`` rises, when the FIFO has room
   cleared   host-link input register, but not the FIFO pointers
   lost      at most one word, the one transferred at the edge at which ``hlink_ready``
             falls
   kept      all words already in the FIFO, which are still delivered, and all core state,
             including pools, frames in flight and poisons awaiting acknowledgment
   ========  ===================================================================================

After a host reset the host must acknowledge again each poison it has received
and cannot show as acknowledged. A duplicate is dropped and counted.

Both resets
-----------

When both resets are asserted, together or overlapping in any way, the core
reset's effects of table 18 hold, and the host side is also reset. Resets that
do not overlap act as two resets alone, however close they are. For any order,
overlap or spacing of the two resets, no host-link word is delivered twice and
no word is delivered that was not accepted.

Performance figures
===================

Line rate
---------

The block accepts every beat that the MAC offers within the stream rules,
while device memory answers each burst within 256 cycles. The testbench
measures this as the figure ``line_rate_pct``::

   line_rate_pct = 100 * (cycles with mac_rx_tvalid and mac_rx_tready high)
                       / (cycles with mac_rx_tvalid high)

over a whole run. The specification's limit is at least 99.9. It holds under
these conditions:

* The source raises ``mac_rx_tvalid`` whenever the stream rules allow, with
  beats back to back and first beats two cycles apart.
* Device memory answers each burst 256 cycles after the burst's last W beat is
  accepted, and holds ``axi_awready`` and ``axi_wready`` high.
* ``ntf_ready`` is high. The consumer grants each group its first credits
  before the frames start, and then returns one credit for each descriptor it
  receives.
* The host keeps all pools supplied within its limit, and no frame has a CRC
  error.

The testbench measures the figure on five runs, listed in table 20.

.. table:: Table 20. Line-rate runs

   ============  =======  ============================================================
   Run           Credits  Frames
   ============  =======  ============================================================
   workload      64       minimum frames (60 bytes) at one start per two cycles, with
                          and without page posts at the link's full rate, maximum
                          frames (9,216 bytes) back to back, maximum frames each
                          followed by 120 minimum frames, and 160 frames of mixed
                          sizes, header lengths and page offsets
   mix_minimum   128      900 frames of mixed sizes and headers, 30% of them 60
                          bytes, with random page offsets, then 400 minimum frames
                          straight behind them
   config_mix    128      400 minimum frames, then 2,000 one-beat packets of which
                          half are configuration packets and 2,000 of which 70%
                          are, the rest 60-byte frames, first beats two cycles
                          apart; the figure is given for each share
   config_burst  128      four rounds of 600 minimum frames, 64 configuration
                          packets that write queue entries 0 to 63, and 200
                          minimum frames; five minimum frames in six carry a
                          payload
   config_runs   128      eight runs of 150 to 400 minimum frames, each followed
                          by a run of 150 to 400 configuration packets
   ============  =======  ============================================================

A long mix of sizes, or a maximum frame, followed by minimum frames keeps line
rate, because the staging drain issues a line in every cycle in which one is
ready and gains each cycle that the ingress leaves idle, so it stays close
behind the arrivals and the frame list does not fill. Configuration packets
at any share of the packets, and in runs behind minimum frames, keep line
rate. Their responses move toward the egress at one per cycle, faster than
packets can arrive, and the egress grants a message in every cycle and a
response ahead of the completions that earlier frames still owe.

Header latency
--------------

The figure ``header_latency_cycles`` is the number of cycles from the cycle in
which the beat holding header byte *h* - 1 is accepted to the cycle in which
``ntf_valid`` first presents that frame's notification. It is measured on
isolated frames only, with no other frame, message or configuration packet in
the block, ``ntf_ready`` high, and credits returned to the group at least two
cycles before the beat. The specification's limit is at most 11 cycles. Only
test=latency reports this figure.
