.. ============================================================================
.. protocol_models.rst : model checks of the message protocol
.. ============================================================================

=================================
kangra-hds protocol models
=================================

1 Models
========

The ordering and ownership rules of the frame tracker and the notification
egress are checked in two Murphi models, run with rumur by ``make model``.
The models were written before the tracker RTL, and each rule that they
settled is part of the specification (section 3).

``model/kangra_messages.m`` holds the messages between the units: frame
allocation, header, status, write bursts and responses (with the empty-frame
event of a frame without payload), notification commit and delivery, the
completion and poison messages, credits, page posts and returns, and
acknowledgments on the host link. Each step is one message. Page ownership is
tracked for every page (pool, host link, frame, consumer), so a page that is
lost, returned while still held, or passed to two owners stops the check.
A handler that gets a message its state does not expect (a commit of a
notification not queued, a second release, a completion for a page the frame
does not hold) also stops the check. Every reachable state must be able to
return to a state with no entry in use and every page in its pool.

``model/kangra_pipeline.m`` is the same protocol cycle by cycle. One rule is
one core clock cycle, with every input of that cycle chosen freely. It holds
the tracker entries, the group queue, the poison and completion queues of the
egress, the five registers of the header read pipeline (read address, macro
read, data register, transit register, output register) with the hold behind
an output register that ``ntf_ready`` stalls, the scheduler's second beat, the
poison and completion merge at the output register, the per-stage kill of the
revised logic, the header slots and the group credits. Every event that can
meet another on one entry in one cycle does so in some run.

Each model has switches that restore an earlier rule. All are true in the
specification, and ``make faults`` runs each model once with one switch false
and expects a failure.

2 Sizes and results
===================

The sizes below are the smallest at which requests collide. Two tags share
one queue group, so every ordering rule within a group is exercised. The
generation count is one bit wide in the models, which makes a wrap reachable
within two allocations.

.. table:: Model sizes

   ======================== ========== ==========
   Quantity                 Messages   Pipeline
   ======================== ========== ==========
   Tags                     2          2
   Queue groups             1          1
   Group credits            2          1 and 2
   Pages                    3          none
   Pages per frame          0 to 2     0 or 1
   Generation values        2          2
   Host link depth (words)  2          2
   Copies of one ack        2          2
   ======================== ========== ==========

The runs of ``make model`` are listed below. They used four threads each on
this machine. The message runs include the reachability check of section 1,
which takes most of their time.

.. table:: Runs of make model

   ==================== ======== ======= =========== ============ ========
   Run                  Logic    Credits States      Rules fired  Time (s)
   ==================== ======== ======= =========== ============ ========
   messages_base        base     2       3,982,747   18,746,440   112
   messages_revised     revised  2       6,618,726   30,708,217   187
   pipeline_base_1      base     1       932,413     21,495,676   95
   pipeline_base_2      base     2       1,154,613   24,927,100   113
   pipeline_revised_1   revised  1       1,674,381   37,158,308   171
   pipeline_revised_2   revised  2       1,662,833   35,864,004   171
   ==================== ======== ======= =========== ============ ========

No error was found in any run. ``make faults`` took 97 s, and every one of its
twelve runs failed as expected (section 4).

3 Rules settled by the models
=============================

The following rules were not fixed by the plan and are part of the
specification.

1. A poison's wait count is taken when the egress accepts the poison from
   the tracker. It counts every notification of the poison's group whose first
   beat has not been accepted, in the read pipeline (the frame's own included)
   and in the group queue. The pipeline model counts a header that reaches the
   egress in the same cycle, and the RTL counts it as later. Such a header
   belongs to a later frame, so both are within rule 3.
2. The count falls by one for each first beat of the group accepted at the
   port. It also falls by one when a queued notification that it counts is
   cancelled. A queued notification is counted when its position, counting the
   unaccepted first beats in the read pipeline first and then the queue from
   its head, is below the count. The RTL keeps the count in two parts, the
   notifications still queued and those past the commit stage, and takes a
   cancelled one off when it leaves its queue as a drop. Each queue empties in
   order, so both forms count the same notifications.
3. At the ports, a base-revision poison follows its own notification and every
   notification of its group from a frame that ended before its frame. Its
   order against notifications of later frames is free, because it depends on
   when the egress accepts the poison.
4. A completion is queued once the frame's notification has been released (its
   last beat accepted), its status is in and all its writes are in. It
   therefore never rides in its own notification's second beat.
5. A CRC error in the same cycle as the commit finds the notification sent. A
   CRC error before the header is parsed cancels the notification, and the
   egress drops it when ``header_valid`` arrives.
6. "All writes in" is the last-burst flag with a zero count. A frame without
   payload gets the empty-frame event after its last beat, never before.
7. Lone descriptors enter at the output register only when it is empty or
   transferring, and never while a two-beat notification has its first beat
   accepted and its second not. They take the register ahead of a first beat
   in the transit register. A poison goes before a completion, and each queue
   is served in order. In the base revision a poison enters when its count is
   zero, and in the revised logic at once.
8. The read pipeline holds behind the output register. The macro stage holds by
   reading the same address again, so a slot is freed when its last beat leaves
   the macro stage.
9. In the revised logic the kill by tag match covers every register before the
   output register, the scheduler's second beat included. A tag whose first
   beat has entered the output register is never killed. A kill releases the
   notification, returns its credit once and frees its slot if the last beat
   has not left the macro stage. A riding descriptor in a killed beat goes on
   alone.
10. An acknowledgment is accepted only for a poison that has entered the output
    register and is not yet acknowledged, with the same tag and generation.
    With a 4-bit generation a repeated acknowledgment is dropped only if it
    arrives before its tag has been allocated 16 more times, so the consumer
    must not hold an acknowledgment longer than that.
11. An entry is freed in the cycle after all its conditions hold. At that time
    no queue, register or write response holds its tag, and its slot is free.
    The models check this as an assertion, not as a condition of the free.

4 Faults shown
==============

Each switch below restores a rule of the first plan or an obvious shortcut.
The table lists what the checker reported with that switch false.

.. table:: Runs of make faults

   ============================== ========== ================================================
   Switch set false                Model      Failure reported
   ============================== ========== ================================================
   POISON_WAITS_FOR_QUEUED         both       poison ahead of an earlier notification
   CANCEL_LEAVES_COUNT             messages   deadlock, pool empty and poison never sent
   POISON_WAITS_FOR_OWN            pipeline   poison ahead of its own notification
   KILL_BLOCKED_AFTER_FIRST_BEAT   pipeline   second beat killed, credit returned twice
   KILL_RETURNS_CREDIT             pipeline   credits not conserved
   LAST_BURST_FLAG                 both       entry freed before its last burst
   GENERATION_CHECK                both       acknowledgment of an earlier frame accepted
   COMPLETION_AFTER_RELEASE        both       completion ahead of its notification
   ============================== ========== ================================================

The review case in which notifications B and C of the same group wait
uncommitted behind a committed notification A, while A is still arriving,
cannot occur, because frames arrive one after another and the group queue is
served in order. The same fault appears when a later frame's header is queued
before the egress accepts A's poison, which the pipeline model shows with one
credit and the message model with two.

5 Testbench cases
=================

Each counterexample is a directed case of the testbench. Frames are in one
queue group unless stated, and "held" means ``ntf_ready`` low.

- case: poison behind a later queued notification (base). The group has one
  credit. Frame A has a two-beat header and one payload page, and its
  notification is committed while ``ntf_ready`` is held. A ends with a CRC
  error. Frame B, one beat of header, starts in the next cycle and its header
  is queued without credit. ``ntf_ready`` then goes high. A's two beats must
  come first. B's notification and A's poison may follow in either order, and
  B's notification must not be cut.
- case: cancel of a counted notification (base). The group has one credit.
  A is committed and delivered, then ends with a CRC error. B, with two
  payload pages, is queued without credit before the egress takes A's poison,
  and then also ends with a CRC error. B must be cancelled, A's poison must leave, and after the
  acknowledgment A's pages must return, so B's payload can take them. The run
  uses three pages in the pool.
- case: poison of a frame still in the read pipeline (base). Frame B, one
  header beat, is committed while ``ntf_ready`` is held since before the
  commit, and B's last beat carries a CRC error. When ``ntf_ready`` goes high,
  B's notification must come before its poison.
- case: CRC error in the commit cycle. A one-beat-header frame whose header
  completes with its last beat carries a CRC error that arrives in the cycle
  in which the notification is committed. The notification counts as sent, so
  a poison must follow in the base revision. In the revised logic the
  notification is killed, only the poison reaches the port, and every group
  credit must be back at the end of the run.
- case: kill after the first beat (revised). Frame A has a 100-byte header.
  Its first beat is in the output register with ``ntf_ready`` held and its
  second beat in the transit register when A's CRC error arrives. Both beats
  must be delivered, then the poison, and the credit count must be unchanged.
- case: header-only frame with a CRC error. A frame with two header beats and
  no payload ends with a CRC error before its header is parsed. Its tag must
  not be allocated again before the write master's empty-frame event, and
  with write responses delayed by 300 cycles for the frames around it, no page
  may be written by two frames.
- case: repeated acknowledgment after reuse. Frame A on tag t is poisoned and
  the host acknowledges it twice, the second copy held back. Tag t is freed and
  reused by frame C, which is also poisoned. The held copy of A's
  acknowledgment arrives after C's poison and before C's own acknowledgment.
  It must be dropped and counted (counter 2), and C's pages must stay held
  until C's acknowledgment.
- case: completion of a frame whose notification is still in the read
  pipeline. A good header-only frame, with two credits in its group, has its
  status and empty-frame event in while its notification waits in the read
  pipeline with ``ntf_ready`` held. The completion must follow the
  notification's last beat.

6 What the models leave out
===========================

The message model has one queue group, because two groups ran past five
minutes. Ordering between groups is free, so only the count of rule 2, which
looks at the group of each pipeline entry, is left without a check there. It
also leaves out configuration packets and their responses, pool overflow and
dropped posts, write response errors and more than one duplicate of an
acknowledgment. Notification delivery is one step, so beats are not
interleaved in it.

The pipeline model has at most one burst per frame, write responses in issue
order, and the tracker's lowest free entry as the next tag. The consumer
returns each credit in the cycle after it takes a descriptor, and it holds
``ntf_ready`` low while it cannot queue another acknowledgment. Completions
ride only in second beats, and poisons never ride. Header slots are named by
tag. It is checked for invariants and deadlock only, because rumur's
reachability check added more than 200 s to each run. The message model
carries that check for the protocol as a whole.

Neither model holds the host link crossing, the page pools' rings or the
datapath. Sizes above two tags, one group and a 1-bit generation are not
checked.

The credit mask of the tracker's message search and the bounce of a message
whose group has lost its credit after the pick are in neither model. Within one
group a bounce only sends the message back to the search, where the order among
frames is free, and a bounced poison takes its wait count when the egress later
accepts it, so the rules of section 3 still hold. The egress's poison queue
grants the oldest eligible poison whose group has a credit, which within one
group is the order of acceptance that both models use.

The revised logic was built differently from the pipeline model in three
points, which the model does not follow. The model kills by a tag match in
each register of the read pipeline, while the RTL compares only the beat at
the head of the pipeline, in a window that stays open until ten beats have
passed, and loads a killed beat into the output register without presenting
it. The model frees the header slot of a killed notification at the kill,
while the RTL lets the killed beats pass and frees the slot when the last beat
is taken into the transit register. The model returns the credit and the
release at the kill, while the RTL reports the release two cycles after the
killed first beat reaches the output register and refunds the credit through
the landing register of ``ntf_credit`` a cycle after that, or later when the
consumer returns a credit to the same group in that cycle. The order at the
ports, the credit count and page ownership that the model checks are the same
in both. The search of the revised logic, which takes a poison on room in the
poison queue alone (F9), and the credit hold that keeps other grants from a
waiting poison's credit are in neither model, because neither holds the credit
mask. The kill window, the refund and the credit hold are checked only by the
testbench runs of the revised logic.
