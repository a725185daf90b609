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
with a failing case are listed. Each held for the plan as first written and was
fixed in the plan before the RTL was written. The fix column gives the fix as
built, and for the late change the points that the base design prepares. A run named test=NAME is a testbench run, ``make model`` runs the
protocol models, and the layout runs are recorded under runs/.

Table 1 lists the faults.

.. list-table:: Table 1. Faults found in the plan
   :header-rows: 1
   :widths: 5 33 8 28 20 6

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
     - "All writes in" needs the final-burst flag, or the empty-frame event of
       a frame without payload, as well as a zero count.
     - ``make model``. test=crc.
     - yes
   * - R2
     - In the revised logic a killed notification never reaches the
       consumer, so its credit never returns and the group stalls. A kill at
       the output register withdraws a presented transfer, and a completion
       riding in a killed second beat is lost.
     - high
     - Kill points are the commit stage, the read queue, the data, transit and
       skid registers, never the output register. A kill returns the credit,
       frees the slot and reports a release. Messages join only at the output
       register, so no killed beat carries one.
     - ``make model``, revised ordering. test=revised_kill of ``make
       bench-revised`` passes. Errors behind 1 to 8 held notifications kill
       the notification, behind 9 to 12 they cancel it, and the group's
       credits are exact at the end.
     - yes
   * - R3
     - A host reset alone clears the FIFO write pointer from 5 to 0 in one
       step. The core side samples a mix of bits, pops a stale page post, and
       the page enters its pool twice.
     - high
     - A host reset alone keeps both pointers. They are cleared only by the
       handshake that the core side leads after each core reset.
     - test=reset_host, test=reset_both.
     - yes
   * - R4
     - A core reset alone while bursts are outstanding. The slave takes new W
       beats as the rest of an old burst, and old write responses are counted
       against new frames.
     - high
     - Every core_clk interface, device memory and the consumer included, is
       reset with core_rst_n, as the integration notes require.
     - test=reset_core.
     - yes
   * - R5
     - Entry 9 is reused by a frame that is then poisoned. A duplicate
       acknowledgment of the earlier poison releases the new frame's pages
       before its poison has been seen.
     - medium
     - Each entry has a 4-bit generation, carried in every descriptor and
       echoed by the acknowledgment, which matches only a poison committed in
       an earlier cycle and not yet acknowledged.
     - test=poison.
     - yes
   * - R6
     - A base-revision poison counts the notifications committed before it
       but not its own frame's notification in the read pipeline, so the
       poison can reach the port first.
     - medium
     - The poison counts the notifications of its group in flight as well as
       those queued, its own included, until their first beats are accepted.
     - ``make model``. test=poison.
     - yes
   * - R7
     - A cancelled frame's tag stays in its group queue and is later
       committed for the frame that reuses the tag. A completion can also be
       committed before its notification.
     - medium
     - A cancelled notification leaves its queue as a drop, without a
       credit. A completion is requested only after its notification is
       released. An entry frees only after its release events.
     - ``make model``. test=credits.
     - yes
   * - R8
     - 128 entries do not cover a 256-cycle write latency, because each entry
       is also held about 14 cycles by the block's own pipeline. The block
       reaches about 95% of the frame rate.
     - medium
     - TRACKER_ENTRIES is 160, above the count that the measured overhead
       needs, as the specification's sizing section derives.
     - test=workload, figure line_rate_pct.
     - yes
   * - R9
     - The region below the notch holds 72% of the logic at 83% to 103% local
       density, while the rest of the die is at 13%.
     - high
     - Pin channels narrowed to about 12 um, the tracker and egress scheduler
       moved to a full-height column west of the notch, and a density limit
       set for each region.
     - First placement run record.
     - yes
   * - R10
     - With a byte-granular page offset of 255 and a 42-byte split, a
       128-byte frame needs three write beats for two ingress beats, and the
       staging buffer fills at line rate.
     - high
     - Page offsets are multiples of 64 bytes.
     - test=workload.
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
     - The header write does not wait for the parser. The read address has a
       register beside the north row, and ``ntf_ready`` reaches only the
       output and skid registers.
     - test=latency, figure header_latency_cycles. First placement run
       record.
     - yes

Later cases
===========

A second reading of the plan against the requirement gave six more cases
(table 2). The held column tells whether the case held for the plan. A later
change to the architecture is reviewed in the same way and added here.

.. list-table:: Table 2. Later cases
   :header-rows: 1
   :widths: 5 33 8 28 20 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Held
   * - C1
     - Group 2 has no credit. Frame A's notification is committed while A is
       still arriving, and the notifications of B and C wait uncommitted
       behind it. A poison that waits only for committed notifications would
       leave before B and C. As written the case cannot occur, because frames
       arrive one after another, so B and C cannot be queued while A is still
       arriving. The narrower case does occur. A later frame's header is
       queued before the egress accepts A's poison.
     - medium
     - The poison waits for every notification of its group queued or in
       flight when the egress accepts it, its own included, less those
       cancelled. Its order against the notifications of later frames is free
       at the ports.
     - ``make model``, base ordering. test=poison.
     - narrower case
   * - C2
     - Revised logic, two-beat notification. Its first beat waits in the
       output register with ntf_ready low and the second is one stage behind
       when the poison arrives. A kill allowed in every stage before the
       output register drops the second beat, and the consumer gets half a
       notification while its credit and slot come back.
     - high
     - No stage kills a tag whose first beat has entered the output
       register, and a second beat is killed only with its first. A poison
       enters only between notifications or rides a second beat.
     - ``make model``, revised ordering. test=revised_order of ``make
       bench-revised`` (``case_two_beat_kill``) passes.
     - yes
   * - C3
     - Revised logic. Notification A waits at the port, and B and C of later
       frames are committed in the stages behind it. A poison that can only
       join behind the committed notifications leaves after B and C, though
       they had not started. A merge added after the freeze would exceed the
       limit of 300 instances.
     - high
     - The base design lets messages join only at the output register, where
       a poison has priority between notifications. The change ties
       each bit of ``poison_ordered`` to 1 and adds the kill.
     - ``make model``, revised ordering. test=revised_kill of ``make
       bench-revised`` (``case_poison_ahead_of_committed``) passes.
     - yes
   * - C4
     - An IPv6 TCP acknowledgment without options is 14 + 40 + 20 = 74 bytes,
       all header. No burst is issued, so "last burst issued" never comes and
       the entry is never freed. Once the tracker is full the ingress stops.
     - high
     - The write master reports an empty-frame event with a zero fragment map
       once the frame's end is known, and a header-only frame takes no page.
     - ``make model``. test=headers.
     - yes
   * - C5
     - Both FIFO pointers are at 9 and the FIFO is empty. A core reset ends,
       and a host reset starts 1 ns later while the host side still sees the
       core in reset. The host side clears its write pointer, and the core
       side, already running, sees 23 words and pops stale posts.
     - high
     - The core side leads the clear with two levels. The host side keeps no
       handshake state and clears its pointer only while it sees the clear
       level high and the open level low.
     - test=reset_both.
     - yes
   * - C6
     - Pool 0 is full and pool 1 is empty. One more post for pool 0 waits at
       the head of the FIFO, the pool 1 posts and the acknowledgments wait
       behind it, and the next frame waits for a pool 1 page for ever.
     - high
     - A post to a pool that holds 256 or more IDs is dropped and counted, and
       the host keeps at most 256 pages of each pool posted and not completed.
     - test=pool.
     - yes

Review of the changes made while building
=========================================

The changes that the build made to the plan were reviewed in the same way by
working cases through the specification and the RTL. The changes are the
per-frame payload drain with its 32-entry frame list, completions requested
after the notification's release, the egress per-tag store, 152 tracker
entries, the poison wait counted at acceptance with one poison queue for all
groups, the host link's decoded FIFO entries and core-led clear, and the pool
rule for a post and a return in one cycle. The cut-through drain and the
credit-masked message search, which the later fixes brought, were reviewed
the same way. Table 3 lists the faults shown. F8 was not found by the review
but by the four-state reset simulation of the netlist. F11 and F12 are cases
at the ports that no run covered before, and neither shows a fault. The last column says whether the fault is open in the RTL at this
time.

.. list-table:: Table 3. Faults found in the changes
   :header-rows: 1
   :widths: 5 35 8 27 18 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Open
   * - F1
     - With a drain that starts a frame only after its last beat, one
       9,216-byte frame, then minimum frames at one start every two cycles.
       The frame list is full about 30 minimum frames after the long frame's
       last beat, while the long frame leaves the list only about 150 cycles
       after it. The ingress is held about 90 cycles in every repeat (39.8%
       of cycles in the payload-path unit test).
     - high
     - Cut-through drain with a burst plan. Each frame drains while it
       arrives, and each burst's address is issued once its length is known.
       The W beats lead the issued addresses by at most one burst.
     - test=workload, which contains the pattern, figure line_rate_pct.
     - no
   * - F2
     - Revised logic. The poison at the head of the poison queue waits for a
       credit of its group, so a poison of another group behind it cannot
       enter the egress in time to kill its own frame's notification, and
       later notifications of that group leave ahead of it.
     - high
     - In the base design the poison queue is ordered by age and grants the
       oldest poison that is eligible and whose group has a credit. Poisons
       of one group still leave in the order in which they were accepted.
     - test=revised_order of ``make bench-revised``
       (``case_poison_past_starved``) passes.
     - no
   * - F3
     - A group whose consumer holds its credits blocks the tracker's single
       message register with a completion of that group, so completions and
       poisons of every group wait, no entry frees, and the ingress stops
       about 320 cycles later.
     - medium
     - The tracker's message search takes only groups with a credit, from the
       egress's credit flags registered at both ends, and a poison also needs
       room in the poison queue. A message that loses its credit after the
       pick is bounced from the head of the egress's message input back to
       the search, so no other group waits for it.
     - test=credits, long-held group scenario.
     - no
   * - F4
     - Revised logic. A one-beat notification whose beat was captured beside
       the macros has freed its slot. A kill in the data, transit or skid
       register would free the slot a second time after another frame has
       taken it.
     - high
     - A kill frees the slot only while the last beat has not been captured.
       Later kills return the credit and report the release only.
     - ``make model`` (rule 9 has the correct condition). test=revised_kill
       of ``make bench-revised`` (``case_slot_after_kill``) passes.
     - yes, for the late change
   * - F5
     - A core reset leaves ``hlink_ready`` high for up to four host cycles,
       and the words accepted then are discarded by the FIFO clear.
     - medium
     - ``core_rst_n`` has a reset synchronizer on host_clk, which clears
       ``hlink_ready`` at the first host_clk edge of a core reset.
     - test=reset_core.
     - no
   * - F6
     - ``hlink_ready`` returns 25 to 26 host cycles after a core reset when
       the write pointer is not zero, outside the 21 to 23 that the
       interface gave.
     - low
     - The interface gives the 32-cycle bound only.
     - test=reset_core.
     - no
   * - F7
     - The recorded placements used 144 entries while the specification used
       160, and the latency covered was computed with the tracker's own
       overhead only.
     - low
     - Build at one entry count and measure the block's overhead in the
       256-cycle workload.
     - test=workload.
     - no
   * - F8
     - Power-up. The write pointer and its synchronizer hold unknown values,
       and the core side reads a stale zero write pointer in the first
       clearing cycle. It ends the clear and reopens the link while the host
       side's pointer still holds its power-up value, so unknown FIFO words
       are read as posts.
     - high
     - The core side reads the synchronized write pointer only after 12
       cycles in the clearing state, which cover the clear's round trip with
       host_clk at 545 MHz. ``hlink_ready`` still returns within 32 host
       cycles of the release.
     - Four-state reset simulation of the netlist (``make reset-states``).
     - no
   * - F9
     - Revised logic. Group 2 has no credit. Frame A's notification took the
       group's last credit and has left, frame B's notification is queued
       behind it, and A then ends with a CRC error. The message search takes
       a poison only while its group has a credit, so A's poison stays in the
       tracker. When the consumer returns one credit, the scheduler grants it
       to B's notification before the credit flag reaches the search, and B
       starts ahead of the poison. The base revision allows that order.
     - high
     - The revised logic's change makes the search take a poison on room in
       the poison queue alone, so the poison waits for its credit in the
       egress, where it is granted ahead of the group's notifications. While
       a waiting poison's grant is blocked (an earlier poison, a kill window
       or a refund), the egress's credit flags read zero, so no later grant
       takes its credit. The poison queue's size is reviewed with it (F10).
     - test=revised_order of ``make bench-revised`` passes, with the
       poison's group out of credit and a later notification queued, also
       with the credit returned while another group's poison is in flight.
     - yes, for the late change
   * - F10
     - Four poisons of one group fill the poison queue while their group has
       no credit and its consumer holds its credits. The room flag then stays
       low, and the search takes no poison of any other group until that
       group's consumer returns a credit.
     - medium
     - None. The interface specification states the wait for both
       revisions. The first credit returned to the group goes to its oldest
       poison, and the poison that was due follows within 64 cycles.
     - test=credits in ``make bench`` and ``make bench-revised``. Four
       poisons of group 4 fill the queue, and the poison of group 1 is held
       600 cycles while the other groups flow, and leaves 13 cycles after one
       credit returns to group 4. The revised logic takes one poison from
       each of groups 2 to 5, and the poison of group 1 leaves 13 cycles
       after one credit returns to group 2.
     - no
   * - F11
     - The device memory holds ``axi_wready`` low until it has accepted the
       address of the burst that the next W beat belongs to, as AXI allows.
       The master presents W beats ahead of their address, so an address
       that waited for its own W beats would never be accepted.
     - high
     - None needed. A burst's address waits only for its length and a page,
       never for its W beats.
     - test=wready_after_address, with minimum and maximum frames, every page
       offset and ``axi_awready`` held low for 50 to 300 cycles. W beats wait
       for their address in 370 cycles, up to 333 in a row, and the run
       passes.
     - no
   * - F12
     - host_clk drifts against core_clk, so resets and crossing words meet
       every phase of both clocks. The reset runs used host_clk at 1.0 ns and
       started each reset at one phase after a host_clk edge.
     - medium
     - None needed in the RTL.
     - test=clock_drift, with host_clk at 1.0037 ns. It starts 24 core, 24
       host and 24 joint resets of minimum length, each kind at 16 phases of
       host_clk and in each of 8 host cycles of a crossing, and passes.
     - no

Review of revision 1.1
======================

The changes of revision 1.1 to the base were reviewed once in the same way,
by working cases through the requirements and the plan. The changes are the
drain bay in the south macro row, the group terms of the tracker's message
search and the flow's setup margin for the late change. Four faults were
shown (table 4). The fix column gives the fix as built, and the held column
says what the runs show of it.

.. list-table:: Table 4. Faults found in revision 1.1
   :header-rows: 1
   :widths: 5 33 8 28 20 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Held
   * - V1
     - The drain bay has no room. Four pairs fill 181.8 um of the 182.5 um
       field, the rotator and the W data register need about 2,040 um2 at
       60% density (about 22 um of width), and the outline cannot grow.
       Taken from the column alone, the bay leaves the column at 67% to 73%
       density.
     - high
     - The bay is 34.65 um wide, between the second and third staging pairs.
       The south pin channels are 9 um instead of 12 um and the strip under
       the south row 4.32 um instead of 10.8 um. The fenced regions are
       sized to the 60% limit (west strip 12.6 um), which returns their
       spare rows to the open regions, and the channel between the rows is a
       region of its own held to 45%.
     - Run route_6, with the region densities at placement and the planned
       and measured cut tables in its run record, and run route_7, with the
       channel check on its global route.
     - Yes. On run route_7 the regions are at 56.6% to 58.8%, the bay holds
       its group at 58.1%, the channel between the rows is at 42.1%, and no
       macro channel overflows. One small pin channel is at 65.9%.
   * - V2
     - The group terms do not survive synthesis. Each entry's poison
       selection equals its notification selection together with the room
       flag, so synthesis removes the second selection. The late change then
       again needs about 180 cells in the entries, 305 with the kill logic,
       before any repair.
     - medium
     - The eight group terms (``message_poison_mask``) are registered beside
       the credit mask from the same inputs, and each entry takes its
       group's bit of one or the other by whether its frame is poisoned.
     - The proof of the restructured RTL against the frozen RTL (``make
       equiv-frozen-rtl``, and ``make equiv-frozen-open`` where that ended
       inconclusive), verdicts in run record route_6. The group-term
       check on the synthesized netlist (``tests/check_group_terms.py``),
       which fails on release 1.0's netlist.
     - Partly. The eight registers are kept (``make group-terms`` finds
       them, with loads), and the late change moves a pin at three of them and
       adds one gate for the other five (run revision_2), and moves a pin at
       all eight on the base of release 1.2 (run revision_3). The equivalence
       checker gave no proof of the restructured RTL against the frozen RTL
       (inconclusive); the open equivalence tools prove the changed modules
       equal (``make equiv-frozen-open``, run record route_6).
   * - V3
     - The limit of 300 is not shown. If the repair of revision_1 was not all
       on the search paths, a margin there does not remove it. The eight
       group terms, the 125 cells of the kill window, release, refund and
       credit hold, and 240 cells of repair give 373.
     - high
     - The flow keeps a setup margin on every class of path where the change
       lands: from ``ntf_ready`` and through the kill compare 29 ps each,
       credit return 58 ps, credit hold 31 ps and slot return 46 ps. The
       group terms kept 48 ps until revision_2 showed them +276.8 ps with the
       change in place. The sign-off constraints do not read the margin.
     - The trial of the late change on the new base (run revision_2), its
       counts against 300 and 800 and the slack of the changed paths.
     - Yes. On the frozen base the sign-off frozen check counts 158 added
       and 62 resized (220 of 300) and 85 moved (of 800), run revision_2,
       and the revised logic gives SIGNOFF PASS in run release_2.
   * - V4
     - Header delivery has no spare cycle. The plan's cycle table shows two
       cycles of margin, but release 1.0 measured exactly 11 cycles, and any
       register that revision 1.1 adds on that path gives 12.
     - medium
     - No register is added between the header's last beat and
       ``ntf_data``. The group terms are formed in the credit mask's cycle,
       and the drain bay is off the path.
     - test=latency on the new base's bench, figure header_latency_cycles,
       given in run record route_6.
     - Yes. header_latency_cycles is 11 on the new base's bench and in both
       sign-off runs of release_2.

Review of revision 1.3
======================

Revision 1.3 puts spare cells in the base and makes a guard on page 0 in metal
alone on the revised layout. Its plan was reviewed once in the same way, with
the requirements, the plan and the project as released in 1.2. Five faults were
shown (table 5). The fix column gives the fix in the specification, and the
held column the run that shows it holding.

.. list-table:: Table 5. Faults found in revision 1.3
   :header-rows: 1
   :widths: 5 33 8 28 20 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Held
   * - S1
     - Spare flops with their clock pins tied are unclocked registers, so the
       constrained item of sign-off, a clean check_setup, fails on every
       layout that holds them. The spare flop that a change uses is on no
       scan chain, and full scan is lost.
     - high
     - Every spare flop is a scan flop with its data input tied low and its
       scan enable on ``scan_en``. It is stitched by location into the chain
       of its strip, and its clock pin is on its region's clock port from the
       floorplan on.
     - Sign-off timing on the base with spares, with its constrained item
       (check_setup). The scan shift simulation through every chain on the
       metal-changed layout (``make metal-scan-shift``).
     - held: route_8 signed off with every check passing, constrained
       included; 32 chains, 0 wrong bits on the metal-changed layout
       (metal_1)
   * - S2
     - A spare flop joined to the nearest clock leaf only when the change is
       made can take the wrong clock or a gated leaf. The crossing FIFO's
       host_clk flops stand beside the post register, and the drop pulse would
       then reach counter 3 without a synchronizer. Behind the clock gates of
       the write master's page stock the pulse would be held, and counter 3
       would count every cycle. A leaf near its slew limit cannot be mended in
       metal.
     - high
     - The spare flops are clocked at the base, each from an ungated leaf of
       its own region's clock. Every cluster of the host link's region has its
       first flop on host_clk and its second on core_clk. The metal change
       keeps the clock tree.
     - Sign-off clocks and crossings on the metal-changed layout, and the own
       clock-path slew check (``make metal-clock-slew``). The spare check
       (``make spares``) traces each spare flop's clock pin to its port
       through no clock gate.
     - held: crossings and clocks pass on the metal-changed layout, slew
       53.6 ps at SS, every spare flop's clock traced (metal_1, release_4)
   * - S3
     - The change does not fit the spares near it. A zero detect over 28 bits
       needs about 27 input reductions and a cluster gives about 7, so the
       change takes 20 to 25 cells over five or six clusters, on the one-cycle
       path from the post register to the enables of the eight ring SRAMs.
     - medium
     - The cluster mix takes the page-0 guard as its worked case. Two zero
       flags, each for 14 bits of the page, are formed a cycle ahead from the
       FIFO head's nets into spare flops, with the load enable at their last
       gates, so the post's path gains one AOI22. The guard takes 25 cells
       over eight clusters.
     - Trial of the metal change on the new base before it is frozen, with
       the cells used, the clusters and the slack of the changed paths in the
       run records.
     - held: 25 cells in eight clusters, changed paths +9.9 ps of setup
       and +10.9 ps of hold at sign-off (metal_1)
   * - S4
     - A drop pulse formed from post valid and the zero flag alone counts a
       page-0 post once in every cycle that it waits behind a return, about
       14,000 counts in 10 us.
     - medium
     - The drop is registered from post valid, post ready and the flag, so a
       page-0 post is counted once, when its pool is free to take it, also
       when the pool is full, and not while it waits.
     - The page-0 test of ``make bench-metal``, with a page-0 post alone, to a
       full pool, behind a return and interleaved with other posts, and
       counter 3 read back. It passes on the guard's RTL, and ``make
       bench-metal-case`` runs it on the revised RTL, where it must fail.
     - held: passes on the guard, fails on the revised RTL at its first
       case and on two broken guards (metal_1)
   * - S5
     - Spares inserted after placement reopen the channel and density
       budgets. Run route_7 left no overflow in the macro channels only after
       attempts in which small changes of placement moved the overflow by up
       to 18 tracks. Four regions stand at 58.1% to 58.8% and the fifth small
       pin channel at 65.9%.
     - medium
     - The clusters are fixed cells placed at the floorplan before any logic,
       inside each region's density limit, and outside the 21 macro channels,
       their 6 um mouths, the small pin channels and the channel between the
       rows. They take 0.7% to 1.3% of a region's area.
     - The channel check on the new base (``make channels``) and its region
       densities at placement. The late change on the new base, counted
       against 300 and 800 instances by the frozen check of sign-off.
     - held: 0 tracks in the 21 channels, regions at most 59.6%, 232 and
       29 instances (route_8, revision_4)

Review of release 1.4
=====================

Release 1.4 gates the clock of each SRAM macro, sets hold margins by class of
endpoint, stitches the scan chains again by clock leaf and holds the power and
cell area to new goals. Its plan was reviewed once in the same way, with the
requirements, the plan and the project as released in 1.3. Four faults were
shown (table 6). The fix column gives the fix in the specification. The held
column names the runs that show each case holding.

.. list-table:: Table 6. Faults found in release 1.4
   :header-rows: 1
   :widths: 5 33 8 28 20 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Held
   * - P1
     - The gate cell cannot drive a macro clock pin. Into the 25 fF pin its
       rising slew is about 270 ps at SS, against the 60 ps limit, and its
       delay 134 ps. One gate for the four macros of a bank word drives
       100 fF over pins 136 to 149 um apart, above the largest gate's 92 fF,
       and spreads their clocks by tens of ps.
     - high
     - Each macro has its own gate, moved after global placement beside its
       clock pin. The tree builder gives each gate one buffer that drives only
       the macro pin (BUFx12f on route_9) and balances the pin, through the
       gate and the buffer, with the register tree. Macros accessed together
       share the enable, not the gate.
     - The project's clock-path slew check at every corner and mode (``make
       clock-tree``, ``make revised-clock-slew``). Sign-off hold at the SRAM
       pins. Clock insertion to the macro pins in the integration notes.
     - held: clock-path slew 53.2 ps at SS on every layout, SRAM clock pins at most 27.4 ps, hold +11.7 ps at sign-off (route_10, revision_5, metal_2); clock-path slew 54.4 ps at SS and hold +8.1 ps at sign-off on route_11; on route_12 55.7 ps at SS (62.0 ps before the routed stage's clock-slew buffer), SRAM clock pins up to 41.2 ps after the register mean, hold +11.5 ps at sign-off; on route_13 54.0 ps at SS, SRAM clock pins up to 22.2 ps after the register mean, hold +11.1 ps at sign-off
   * - P2
     - An exact gate on a ring SRAM breaks the page-0 guard made in metal. The
       guard's one-cycle path from the post register (+9.9 ps at sign-off in
       release 1.3) would also end at the gate's enable pin, which is due 35
       to 60 ps earlier than the macro's enable, and metal alone cannot add a
       register.
     - high
     - Each ring gate takes a register loaded a cycle ahead with a superset of
       the ring's accesses, from the next state of the host link's post
       register, the tracker's return records and the pool's own state. It
       reads neither the post's page nor the pools' post valid, so the guard
       adds a gate to the ring enables only.
     - The metal-change trial on the new base, with the slack at the ring
       macros' enables and at the gates' enable pins. Sign-off of the revision
       1.3 configuration.
     - held: no timing path from a spare flop to a ring gate's enable pin, enable pins at +438 to +491 ps, ring enables at +99 to +185 ps; revision 1.3 signs off (metal_2); the ring enables were not timed again on metal_3, metal_4 or metal_5
   * - P3
     - Margins equal to the measured gap miss the +6 ps hold bar. A 10 ps
       margin at the routing stage ended at +2.7 ps, a gap of about 7 ps, and
       a routed ECO or scan repair that keeps only the gap ends near 0 ps at
       sign-off.
     - medium
     - The routed stages read OpenROAD's extraction, which equals sign-off's.
       The routed ECO repairs each class (SRAM pins, register paths, scan
       links) to 7 ps, the class's gap on that extraction (0 ps) plus the
       6 ps bar and 1 ps for the wires of its own buffers.
     - Sign-off hold at FF on every configuration. The table of measured gaps
       by class in the base's run record.
     - held: hold +11.7 ps at FF on all three configurations, gap table in route_10's record; +8.1 ps on route_11's base; +11.5 ps on route_12's base and +3.3 ps on revision_7, whose late change adds the worst path; +11.1 ps on route_13's base and +10.3 ps on revision_8
   * - P4
     - The levers do not reach the first area goal of 18,800 um2. Hold cells
       average about 0.06 um2, so removing every scan-link hold cell gives
       about 18,870 um2, before the gates and their buffers.
     - medium
     - The goal is 19,000 um2. The specification gives an area budget by
       class of cell from run route_9, a trial from placement through the
       routed ECO (18,265.1 um2).
     - Sign-off's cell_area_um2 goal. Area by class of cell in the base's run
       record.
     - held: 18,066 um2 on the base, 18,089 um2 revised (route_10, revision_5); 18,511 um2 on route_11's base; 18,638 um2 on route_12's base; 18,718 um2 on route_13's base
