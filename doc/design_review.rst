.. ============================================================================
.. design_review.rst : faults found in the plan and their cover
.. ============================================================================

========================
kangra-hds Design Review
========================

.. sectnum::

Plan review
===========

The plan was reviewed before design work by working concrete cases through
it: area and pins against the floorplan, budgets across boundaries and
corners, clock and power plans, and the design's own hazards. Only faults shown
with a failing case are listed. Each was fixed in the plan before the RTL was
written, and each held for the plan as first written. A run named
``test=NAME`` is a testbench run, ``make model`` runs the protocol models, and
the layout runs are recorded under runs/.

Table 1 lists the faults.

.. list-table:: Table 1. Faults found in the plan
   :header-rows: 1
   :widths: 5 35 8 26 20 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Held
   * - R1
     - A one-beat frame's status reaches the tracker before its first burst
       leaves, so the outstanding count is already zero. The entry, header
       slot and page are freed and reused, and the late write response is
       counted against the next frame.
     - high
     - "All write responses in" needs the last-burst-issued event as well as
       a zero count.
     - ``make model``. test=crc with one-beat frames, good and bad, answered
       after 256 cycles.
     - yes
   * - R2
     - In the revised logic a killed notification never reaches the
       consumer, so its credit never returns and the group stalls. A kill at
       the output register withdraws a presented transfer, and a completion
       riding in a killed second beat is lost.
     - high
     - Separate valid bits for the notification part and the riding
       descriptor. Kills happen only before the output register, and a kill
       returns the credit and frees the slot.
     - test=poison on the revised logic, with a CRC error while the
       notification is in each read-pipeline stage and credits counted at the
       end.
     - yes
   * - R3
     - A host reset alone clears the FIFO write pointer from 5 to 0 in one
       step. The core side samples a mix of bits, pops a stale page post, and
       the page enters its pool twice.
     - high
     - The pointers are cleared only by a handshake of both domains. A reset
       of one domain flushes by stepping the read pointer.
     - test=reset_host and test=reset_core, with the reset in each cycle of a
       crossing and page ownership checked.
     - yes
   * - R4
     - A core reset alone while bursts are outstanding. The slave takes new W
       beats as the rest of an old burst, and old write responses are counted
       against new frames.
     - high
     - Every core_clk interface, device memory and the consumer included, is
       reset with core_rst_n, as the integration notes require.
     - test=reset_core, with the memory model reset with the block in
       mid-burst.
     - yes
   * - R5
     - Entry 9 is reused by a frame that is then poisoned. A duplicate
       acknowledgment of the earlier poison releases the new frame's pages
       before its poison has been seen.
     - medium
     - Each entry has a 4-bit generation, carried in every descriptor and
       echoed by the acknowledgment, which matches only a committed poison
       not yet acknowledged.
     - test=poison, with duplicate and stale acknowledgments and counter 2
       read back.
     - yes
   * - R6
     - A base-revision poison counts the notifications committed before it
       but not its own frame's notification in the read pipeline, so the
       poison can reach the port first.
     - medium
     - The poison also waits for its own frame's notification.
     - ``make model``. test=crc with a CRC error in the commit cycle and
       ntf_ready low.
     - yes
   * - R7
     - A cancelled frame's tag stays in its group queue and is later
       committed for the frame that reuses the tag. A completion can also be
       committed before its notification.
     - medium
     - A cancel removes the tag from its queue, a completion is queued only
       after its notification commits, and an entry frees only when no queue
       or stage holds its tag.
     - ``make model``. test=credits with a group starved of credits for 400
       cycles and CRC errors.
     - yes
   * - R8
     - 128 entries do not cover a 256-cycle write latency, because each entry
       is also held about 14 cycles by the block's own pipeline. The block
       reaches about 95% of the frame rate.
     - medium
     - Start at 144 entries, and set TRACKER_ENTRIES at the first synthesis
       nearest the cell count but never below (256 + D) / 2.
     - test=workload, figure line_rate_pct with responses after 256 cycles.
     - yes
   * - R9
     - The region below the notch holds 72% of the logic at 83% to 103% local
       density, while the rest of the die is at 13%.
     - high
     - Pin channels narrowed to about 12 um, the tracker and egress scheduler
       moved to a full-height column west of the notch, and a density limit
       set for each region.
     - First placement run record, with the density and congestion maps.
     - yes
   * - R10
     - With a byte-granular page offset of 255 and a 42-byte split, a
       128-byte frame needs three write beats for two ingress beats, and the
       staging buffer fills at line rate.
     - high
     - Page offsets are multiples of 64 bytes.
     - test=workload, with every page offset against every split offset.
     - yes
   * - R11
     - About 3.9 W/mm2 below the notch gives a static drop of 3.2% to 6.6%
       with feed points 50 um apart.
     - medium
     - The logic is spread (R9), and each rail's feed points are at most
       35 um apart, settled before the grid freezes.
     - signoff ir at the first full pass.
     - yes
   * - R12
     - The header read address crosses 270 to 430 um from the egress to the
       north row in one cycle, and the delivery cycle table had no stage for
       it.
     - medium
     - The header write no longer waits for the parser, and the read address
       gets a register beside the north row, in a new cycle table with
       margin.
     - test=latency, figure header_latency_cycles. First placement run
       record, for the read address path.
     - yes

Later cases
===========

A second reading of the plan against the requirement found six more cases
(table 2). Each held for the plan, and the specification now carries its fix.
A later change to the architecture is reviewed in the same way and added here.

.. list-table:: Table 2. Later cases
   :header-rows: 1
   :widths: 5 35 8 26 20 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Held
   * - C1
     - Group 2 has no credit. Frame A's notification is committed, and the
       notifications of later frames B and C are queued behind it, not
       committed. A ends with a CRC error, and its poison reaches the egress
       after B and C were queued. A poison that waits only for committed
       notifications leaves before B and C, against the base order. Held in
       this form, since B and C can only follow A on the stream.
     - medium
     - The poison waits for every notification of its group queued before it
       reached the egress, committed or not, less those cancelled. Each
       group's notifications are numbered, so that a later cancel cannot
       shorten the wait.
     - ``make model``, base ordering. test=poison with a group short of
       credit and later notifications queued ahead of the poison.
     - yes
   * - C2
     - Revised logic, two-beat notification. Its first beat waits in the
       output register with ntf_ready low and the second is one stage behind
       when the poison arrives. A kill allowed in every stage before the
       output register drops the second beat, and the consumer gets half a
       notification while its credit and slot come back.
     - high
     - No stage kills a tag whose first beat has entered the output register.
       A poison enters only between notifications.
     - ``make model``, revised ordering. test=poison on the revised logic,
       with a two-beat notification held at the port.
     - yes
   * - C3
     - Revised logic. Notification A waits at the port, and B and C of later
       frames are committed in the stages behind it. A poison that can only
       join behind the committed notifications leaves after B and C, though
       they had not started. A merge added after the freeze would exceed the
       limit of 300 instances.
     - high
     - The base design has a poison merge at the output register, with a
       hold on the stages behind it. The change alters only the merge
       condition and adds the kill.
     - ``make model``, revised ordering. test=poison on the revised logic,
       with committed notifications behind the output register.
     - yes
   * - C4
     - An IPv6 TCP acknowledgment without options is 14 + 40 + 20 = 74 bytes,
       all header. No burst is issued, so "last burst issued" never comes and
       the entry is never freed. After 144 such frames the ingress stops.
     - high
     - The write master reports "last burst issued" with zero bursts once the
       frame's end is known, and a header-only frame takes no page.
     - test=headers, with more header-only frames than the tracker holds.
       ``make model``.
     - yes
   * - C5
     - Both FIFO pointers are at 9 and the FIFO is empty. A core reset ends,
       and a host reset starts 1 ns later while the host side still sees the
       core in reset. The host side clears its write pointer, and the core
       side, already running, sees 23 words and pops stale posts.
     - high
     - The pointers are cleared only by a handshake that both domains
       complete, and neither side uses the FIFO until both are known to be
       zero.
     - test=reset_both, with staggered resets at each offset through the
       synchronizer window.
     - yes
   * - C6
     - Pool 0 is full and pool 1 is empty. One more post for pool 0 waits at
       the head of the FIFO, the pool 1 posts and the acknowledgments wait
       behind it, and the next frame waits for a pool 1 page for ever.
     - high
     - A post to a full pool is dropped and counted, and the host keeps at
       most 256 pages of each pool posted and not completed.
     - test=pool, with posts to a full pool, counter 3 read back and the link
       never held.
     - yes
