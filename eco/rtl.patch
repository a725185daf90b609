diff -ru a/rtl/kangra_egress.sv b/rtl/kangra_egress.sv
--- a/rtl/kangra_egress.sv	2026-12-25 06:19:23.306982008 +0000
+++ b/rtl/kangra_egress.sv	2026-12-25 06:19:23.317943626 +0000
@@ -98,6 +98,11 @@
 
   assign status_cancel = status_valid && status_error;
 
+  // Kill of a poisoned notification, from the output stage
+  logic       kill_open;
+  logic       kill_release;
+  logic [2:0] kill_group;
+
   // ---------------------------------------------------------------------------
   // Header input register
   // ---------------------------------------------------------------------------
@@ -271,13 +276,20 @@
   logic       output_message_pop;
   logic       output_poison_pop;
 
+  // A killed notification is released a cycle after its first beat was
+  // loaded, as kill_release, and lands here a cycle later, beside the tag
+  // that the output register passes on.
+  logic kill_notice;
+
   always_ff @(posedge clock) begin
     if (reset) begin
       start_landed   <= 1'b0;
+      kill_notice    <= 1'b0;
       release_landed <= 1'b0;
     end else begin
       start_landed   <= start_valid;
-      release_landed <= notice_release_valid;
+      kill_notice    <= kill_release;
+      release_landed <= notice_release_valid || kill_notice;
     end
   end
 
@@ -370,6 +382,7 @@
   logic [GROUP_COUNT-1:0]      credit_refund;
   logic [GROUP_COUNT-1:0]      credit_take;
   logic [GROUP_COUNT-1:0]      credit_ok;
+  logic                        credit_hold;
   logic [GROUP_COUNT-1:0][7:0] credit;
   logic [GROUP_COUNT-1:0][7:0] credit_base;
   logic [GROUP_COUNT-1:0][7:0] credit_less;
@@ -383,11 +396,26 @@
     end
   end
 
+  // A killed notification returns its credit through the landing register,
+  // a cycle after its release, with the group taken at the release. When
+  // the consumer returns a credit to the same group in that cycle, the two
+  // merge into one, so the refund stays pending for the next cycle.
+  logic       refund_pending;
+  logic [2:0] refund_group;
+
   always_ff @(posedge clock) begin
     if (reset) begin
-      credit_return <= '0;
+      credit_return  <= '0;
+      refund_pending <= 1'b0;
     end else begin
-      credit_return <= ntf_credit;
+      credit_return  <= ntf_credit | ({GROUP_COUNT{refund_pending}} & (GROUP_COUNT'(1) << refund_group));
+      refund_pending <= kill_release || (refund_pending && ntf_credit[refund_group]);
+    end
+  end
+
+  always_ff @(posedge clock) begin
+    if (kill_release) begin
+      refund_group <= kill_group;
     end
   end
 
@@ -400,19 +428,19 @@
         case ({credit_return[group], credit_take[group]})
           2'b00: begin
             credit[group]    <= credit_base[group];
-            credit_ok[group] <= credit_base[group] != 8'd0;
+            credit_ok[group] <= credit_base[group] != 8'd0 && !credit_hold;
           end
           2'b01: begin
             credit[group]    <= credit_less[group];
-            credit_ok[group] <= credit_base[group] > 8'd1;
+            credit_ok[group] <= credit_base[group] > 8'd1 && !credit_hold;
           end
           2'b10: begin
             credit[group]    <= credit_more[group];
-            credit_ok[group] <= credit_base[group] != 8'd255;
+            credit_ok[group] <= credit_base[group] != 8'd255 && !credit_hold;
           end
           default: begin
             credit[group]    <= credit_base[group];
-            credit_ok[group] <= credit_base[group] != 8'd0;
+            credit_ok[group] <= credit_base[group] != 8'd0 && !credit_hold;
           end
         endcase
       end
@@ -766,9 +794,11 @@
   // Poison queue
   // ---------------------------------------------------------------------------
   // Each poison notes how many notifications of its group were queued or in
-  // flight when it left the message input for this queue, and waits until
-  // all of them are dropped or have had their first beat accepted.
-  // poison_ordered holds the merge condition of each entry.
+  // flight when it left the message input for this queue. In this revision a
+  // poison does not wait for them, because the output stage kills its own
+  // notification and sends the poison ahead of every notification that has
+  // not started, so poison_ordered is held at one and the counts are not
+  // kept. The frozen netlist keeps their registers, which nothing reads.
   //
   // Entries stay in their slots and an age matrix orders them. The oldest
   // poison that is ordered and has a credit is granted, so a poison of a
@@ -777,8 +807,6 @@
   logic [POISON_DEPTH-1:0][7:0]              poison_entry_tag;
   logic [POISON_DEPTH-1:0][3:0]              poison_entry_generation;
   logic [POISON_DEPTH-1:0][2:0]              poison_entry_group;
-  logic [POISON_DEPTH-1:0][WAITING_BITS-1:0] poison_entry_waiting;
-  logic [POISON_DEPTH-1:0][FLIGHT_BITS-1:0]  poison_entry_flight;
   logic [POISON_DEPTH-1:0][POISON_DEPTH-1:0] poison_older;
   logic [POISON_DEPTH-1:0]                   poison_ordered;
   logic [POISON_DEPTH-1:0]                   poison_eligible;
@@ -787,15 +815,13 @@
   logic [1:0]                                poison_pick_index;
   logic                                      poison_full;
   logic [POISON_DEPTH-1:0]                   poison_valid_next;
-  logic [POISON_DEPTH-1:0]                   poison_waiting_step;
-  logic [POISON_DEPTH-1:0]                   poison_flight_step;
 
   assign poison_full   = &poison_entry_valid;
   assign poison_accept = message_head_valid && (message_head_kind == MESSAGE_POISON) && !poison_full;
 
   always_comb begin
     for (int entry = 0; entry < POISON_DEPTH; entry++) begin
-      poison_ordered[entry]  = (poison_entry_waiting[entry] == '0) && (poison_entry_flight[entry] == '0);
+      poison_ordered[entry]  = 1'b1;
       poison_eligible[entry] = poison_entry_valid[entry] && poison_ordered[entry] &&
                                credit_ok[poison_entry_group[entry]];
     end
@@ -828,10 +854,6 @@
 
   always_comb begin
     for (int entry = 0; entry < POISON_DEPTH; entry++) begin
-      poison_waiting_step[entry] = queue_event && (commit_stage_group == poison_entry_group[entry]) &&
-                                   (poison_entry_waiting[entry] != '0);
-      poison_flight_step[entry]  = start_landed && (start_landed_group == poison_entry_group[entry]) &&
-                                   (poison_entry_flight[entry] != '0);
       poison_valid_next[entry]   = (poison_entry_valid[entry] && !(grant_poison && poison_pick[entry])) ||
                                    (poison_accept && poison_write[entry]);
     end
@@ -840,23 +862,10 @@
   always_ff @(posedge clock) begin
     if (reset) begin
       poison_entry_valid   <= '0;
-      poison_entry_waiting <= '0;
-      poison_entry_flight  <= '0;
       poison_room          <= 1'b0;
     end else begin
       poison_entry_valid <= poison_valid_next;
       poison_room        <= !(&poison_valid_next);
-      for (int entry = 0; entry < POISON_DEPTH; entry++) begin
-        if (poison_accept && poison_write[entry]) begin
-          poison_entry_waiting[entry] <= waiting_next[message_head_group];
-          poison_entry_flight[entry]  <= in_flight_next[message_head_group];
-        end else begin
-          poison_entry_waiting[entry] <= poison_entry_waiting[entry] - WAITING_BITS'(poison_waiting_step[entry]);
-          poison_entry_flight[entry]  <= poison_entry_flight[entry] +
-                                         FLIGHT_BITS'(poison_waiting_step[entry] && queue_event_commit) -
-                                         FLIGHT_BITS'(poison_flight_step[entry]);
-        end
-      end
     end
   end
 
@@ -876,6 +885,30 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Credit hold
+  // ---------------------------------------------------------------------------
+  // While a poison waits and its grant is blocked (an earlier poison before
+  // the output register, a kill window, or a pending refund), the credit
+  // flags read zero, so that no notification granted
+  // after the poison takes the credit that the poison waits for. The flags
+  // are cleared as they are registered, from the next states of the poison
+  // queue and the busy flag. The kill's part is registered once more beside
+  // the flags, so it holds them a cycle or two longer than it lasts.
+  logic poison_busy_next;
+  logic kill_busy;
+
+  assign poison_busy_next = grant_poison || (poison_busy && !output_poison_pop);
+  assign credit_hold      = (poison_busy_next || kill_busy) && (poison_valid_next != '0);
+
+  always_ff @(posedge clock) begin
+    if (reset) begin
+      kill_busy <= 1'b0;
+    end else begin
+      kill_busy <= (message_stage_valid && message_stage_poison) || kill_open || refund_pending;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Returns to the tracker
   // ---------------------------------------------------------------------------
   // A completion at the head of the message input whose group has no credit,
@@ -983,6 +1016,19 @@
   assign output_flight_valid = {commit_first_valid, flight_valid};
   assign output_flight_tag   = {commit_tag, flight_tag};
 
+  // The commit stage and the read queue hold nothing
+  // The commit stage and the read queue held nothing in the cycle before.
+  // Registered beside them, as the output stage is far away.
+  logic pipeline_empty;
+
+  always_ff @(posedge clock) begin
+    if (reset) begin
+      pipeline_empty <= 1'b0;
+    end else begin
+      pipeline_empty <= !commit_stage_valid && (read_space == SPACE_BITS'(READ_QUEUE_DEPTH));
+    end
+  end
+
   kangra_egress_output #(
     .FLIGHT_POINTS (FLIGHT_POINTS + 1)
   ) u_output (
@@ -1012,6 +1058,10 @@
     .poison_pop               (output_poison_pop),
     .flight_valid             (output_flight_valid),
     .flight_tag               (output_flight_tag),
+    .pipeline_empty           (pipeline_empty),
+    .kill_open                (kill_open),
+    .kill_release             (kill_release),
+    .kill_group               (kill_group),
     .start_valid              (start_valid),
     .start_group              (start_group),
     .notice_release_valid     (notice_release_valid),
diff -ru a/rtl/kangra_egress_output.sv b/rtl/kangra_egress_output.sv
--- a/rtl/kangra_egress_output.sv	2026-12-25 06:19:23.307073620 +0000
+++ b/rtl/kangra_egress_output.sv	2026-12-25 06:19:23.318464591 +0000
@@ -44,6 +44,12 @@
   input  logic [FLIGHT_POINTS-1:0]        flight_valid,
   input  logic [FLIGHT_POINTS-1:0][7:0]   flight_tag,
 
+  // Kill of a poisoned notification
+  input  logic                            pipeline_empty,
+  output logic                            kill_open,
+  output logic                            kill_release,
+  output logic [2:0]                      kill_group,
+
   // Port events
   output logic                            start_valid,
   output logic [2:0]                      start_group,
@@ -281,6 +287,57 @@
   logic                 data_clock;
   logic                 accept;
 
+  // ---------------------------------------------------------------------------
+  // Kill window
+  // ---------------------------------------------------------------------------
+  // A poison opens the window as it leaves the message stage, and the window
+  // stays open until as many beats as the read pipeline and the commit stage
+  // can hold have left the head, or the pipeline is empty. Both are seen a
+  // cycle late, from registers, which keeps ntf_ready and the far commit
+  // stage out of the counter. Every beat of the
+  // poison's own notification that has not started is therefore seen here.
+  // Such a beat moves into the output register as any other, but it is not
+  // presented, so a two-beat notification is dropped whole and a descriptor
+  // riding in its second beat still leaves. A notification whose first beat
+  // was presented before the window opened is sent in full.
+  localparam int KILL_SPAN = 10;
+
+  logic [3:0] kill_count;
+  logic       beat_counted;
+  logic       beat_match;
+  logic       beat_killed;
+  logic       kill_load;
+  logic       load_desc_shown;
+  logic       load_data_shown;
+
+  assign kill_open       = kill_count != '0;
+  assign beat_match      = (beat_notice[DESC_TAG_LSB +: 8] == poison_held_tag) &&
+                           (beat_notice[DESC_GENERATION_LSB +: 4] == poison_held_generation);
+  assign beat_killed     = kill_open && beat_match && !(within_notice && output_data_valid);
+  assign kill_load       = take_beat && beat_killed;
+  assign load_desc_shown = load_desc_valid && !(kill_load && !within_notice);
+  assign load_data_shown = take_beat && !beat_killed;
+  assign kill_group      = poison_held_group;
+
+  always_ff @(posedge clock) begin
+    if (reset) begin
+      kill_count   <= '0;
+      beat_counted <= 1'b0;
+      kill_release <= 1'b0;
+    end else begin
+      if (message_stage_valid && message_stage_poison) begin
+        kill_count <= 4'(KILL_SPAN);
+      end else if (pipeline_empty && !transit_valid && !skid_valid) begin
+        kill_count <= '0;
+      end else if (beat_counted && kill_open) begin
+        kill_count <= kill_count - 4'd1;
+      end
+      beat_counted <= take_beat && kill_open;
+      kill_release <= kill_load && !within_notice;
+    end
+  end
+
+  // Output register loads
   always_ff @(posedge clock) begin
     if (reset) begin
       output_valid      <= 1'b0;
@@ -289,9 +346,9 @@
       output_data_last  <= 1'b0;
       output_first      <= 1'b0;
     end else if (output_load) begin
-      output_valid      <= 1'b1;
-      output_desc_valid <= load_desc_valid;
-      output_data_valid <= take_beat;
+      output_valid      <= load_desc_shown || load_data_shown;
+      output_desc_valid <= load_desc_shown;
+      output_data_valid <= load_data_shown;
       output_data_last  <= take_beat && beat_last;
       output_first      <= take_beat && beat_first;
     end else if (ntf_ready) begin
@@ -381,6 +438,16 @@
   buffer_no_overflow : assert property (@(posedge clock) disable iff (reset)
     buffer_load |-> !buffer_valid[buffer_write]);
 
+  // The output register holds the killed first beat, so its release
+  // cannot meet the release of a presented last beat.
+  kill_release_alone : assert property (@(posedge clock) disable iff (reset)
+    kill_release |-> !(accept && output_data_valid && output_data_last));
+
+  // The egress grants no poison while the window is open, so the tag that
+  // the window compares stays in place.
+  kill_tag_held : assert property (@(posedge clock) disable iff (reset)
+    message_stage_valid && message_stage_poison |-> !kill_open);
+
   poison_no_overwrite : assert property (@(posedge clock) disable iff (reset)
     message_stage_valid && message_stage_poison |-> !poison_valid);
 
diff -ru a/rtl/kangra_tracker.sv b/rtl/kangra_tracker.sv
--- a/rtl/kangra_tracker.sv	2026-12-25 06:19:23.310236760 +0000
+++ b/rtl/kangra_tracker.sv	2026-12-25 06:19:26.946107513 +0000
@@ -607,16 +607,16 @@
   end
 
   // Credit mask
-  // The egress sends the groups that hold a credit, and a poison also needs
-  // room in its queue. The mask is registered again here, and it is about six
+  // The egress sends the groups that hold a credit. A completion needs a
+  // credit of its group, and a poison needs only room in the poison queue,
+  // where it waits for its credit and is granted ahead of the notifications
+  // of its group. The mask is registered again here, and it is about six
   // cycles old when a picked message reaches the egress, so a message whose
-  // group has lost its credit meanwhile comes back as a bounce.
+  // group has lost its credit, or a poison that finds the queue full, comes
+  // back as a bounce.
   //
   // The poison's condition is registered per group beside the mask, and each
-  // entry selects its group's term by its poisoned bit. The late change (a
-  // poison needs room only) then alters the eight group terms and no entry.
-  // A poison term formed in each entry is folded by synthesis back into the
-  // notification term.
+  // entry selects its group's term by its poisoned bit.
   logic [7:0]                 message_mask;
   logic [7:0]                 message_poison_mask;
   logic [TRACKER_ENTRIES-1:0] message_eligible;
@@ -627,7 +627,7 @@
       message_poison_mask <= '0;
     end else begin
       message_mask        <= credit_mask;
-      message_poison_mask <= credit_mask & {8{poison_room}};
+      message_poison_mask <= {8{poison_room}};
     end
   end
 
