--- a/kangra_hds_tb.sv
+++ b/kangra_hds_tb.sv
@@ -1171,37 +1171,24 @@
     credit_budget[group] = 0;
   endtask
 
-  // Four poisons of group 4. While ntf_ready is low the group's four
-  // notifications are committed and their poisons taken with two credits
-  // left, which the search needs, and two later notifications of the group
-  // then spend those credits. Each poison finds no credit once its own
-  // notification has started.
+  // One poison from each of groups 2 to 5. The search takes a poison on
+  // room alone, and a waiting poison takes its group's next credit ahead of
+  // the group's next notification, so four poisons of one group cannot wait
+  // together. Each group's one credit goes to its frame's notification, and
+  // the poison then waits without credit.
   tb_frame queue_poisons[4];
 
   task automatic fill_poison_queue();
-    tb_frame later[2];
-    int queue;
-    queue = queue_for_group(4);
-    hold_credits(4, 6);
-    ntf_ready_hold_low = 1;
     foreach (queue_poisons[k]) begin
-      queue_poisons[k] = shaped_frame(queue, short_header_shape(), 54 + 1500, 1, 0);
+      int group;
+      group = 2 + k;
+      hold_credits(group, 1);
+      queue_poisons[k] = shaped_frame(queue_for_group(group), short_header_shape(), 54 + 1500, 1, 0);
       queue_poisons[k].must_notify = 1;
       send(queue_poisons[k]);
+      wait_frame(queue_poisons[k], REACH_ENDED, 3000);
+      wait_cycles(60);
     end
-    wait_mac_idle(3000);
-    wait_cycles(60);
-    foreach (later[k]) begin
-      later[k] = shaped_frame(queue, short_header_shape(), 54 + 100, 0, 0);
-      send(later[k]);
-    end
-    wait_mac_idle(3000);
-    wait_cycles(60);
-    ntf_ready_hold_low = 0;
-    wait_cycles(300);
-    foreach (later[k])
-      if (!later[k].notified)
-        fail($sformatf("testbench: %s was not notified, the case needs its credit spent", later[k].describe()));
   endtask
 
   // The poison queue full of poisons of groups without credit holds a poison
@@ -2244,6 +2231,318 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Revised ordering
+  // ---------------------------------------------------------------------------
+  // A frame's CRC error while its one-beat notification waits behind the
+  // notifications of earlier frames of its group, all held by ntf_ready. The
+  // first of them has started, so the poison must leave after it and ahead of
+  // the others, and the frame's own notification never appears. Behind a full
+  // read pipeline the frame is cancelled instead.
+  task automatic case_kill_behind(int group, int earlier, output string outcome);
+    tb_frame held[$];
+    tb_frame frame;
+    int queue;
+    queue = queue_for_group(group);
+    settle(20000);
+
+    ntf_ready_hold_low = 1;
+    for (int i = 0; i < earlier; i++) begin
+      held.push_back(shaped_frame(queue, short_header_shape(), 54 + 100, 0, 0));
+      send(held[i]);
+    end
+    frame = shaped_frame(queue, short_header_shape(), 54 + 1500, 1, 0);
+    frame.must_notify = (earlier == 0);
+    send(frame);
+    wait_frame(frame, REACH_ENDED, 3000);
+    wait_cycles(60);
+    foreach (held[i])
+      if (held[i].notified)
+        fail($sformatf("%s left the egress while ntf_ready was low", held[i].describe()));
+    ntf_ready_hold_low = 0;
+    settle(20000);
+
+    outcome = frame.notified ? "sent" : frame.poisoned ? "killed" : "cancelled";
+    if (earlier > 0 && frame.notified)
+      fail($sformatf("%s: notification sent although it had not started when its poison arrived", frame.describe()));
+    if (frame.poisoned && earlier > 0) begin
+      if (held[0].notify_cycle > frame.poison_cycle)
+        fail($sformatf("poison of %s ahead of the started notification of %s", frame.describe(), held[0].describe()));
+      for (int i = 1; i < earlier; i++)
+        if (held[i].notify_cycle < frame.poison_cycle)
+          fail($sformatf("poison of %s behind the notification of %s, which had not started", frame.describe(),
+                         held[i].describe()));
+    end
+  endtask
+
+  // A kill in each stage of the read pipeline, then the group's credits
+  task automatic case_kill_each_stage(int group);
+    string outcomes;
+    outcomes = "";
+    for (int earlier = 0; earlier <= 12 && failures == 0; earlier++) begin
+      string outcome;
+      case_kill_behind(group, earlier, outcome);
+      outcomes = {outcomes, " ", outcome};
+    end
+    note($sformatf("group %0d, error behind 0 to 12 held notifications:%s", group, outcomes));
+    check_group_balance(group);
+  endtask
+
+  // Notification A at the port, B and C committed behind it, then D's error
+  task automatic case_poison_ahead_of_committed(int group);
+    string outcome;
+    case_kill_behind(group, 3, outcome);
+    if (outcome != "killed")
+      fail($sformatf("the fourth frame of group %0d was %s, the case needs its notification killed", group, outcome));
+    check_group_balance(group);
+  endtask
+
+  // One-beat notifications killed in the skid, transit and data registers,
+  // after their slots may already have been freed. Every header slot is then
+  // taken again while many notifications wait, so a slot freed twice would
+  // carry two headers at once.
+  task automatic case_slot_after_kill(int group);
+    for (int earlier = 1; earlier <= 4 && failures == 0; earlier++) begin
+      string outcome;
+      case_kill_behind(group, earlier, outcome);
+    end
+    ntf_ready_percent = 20;
+    for (int i = 0; i < 700; i++)
+      send(shaped_frame($urandom_range(63, 0), ($urandom_range(2, 0) == 0) ? long_header_shape() : short_header_shape(),
+                        $urandom_range(300, 102), 0, 0));
+    wait_mac_idle(30000);
+    ntf_ready_percent = 100;
+    settle(20000);
+    check_group_balance(group);
+  endtask
+
+  // Two-beat notifications. A started notification is sent in full with its
+  // poison after it, and one that has not started loses both beats.
+  task automatic case_two_beat_kill(int group);
+    int queue;
+    queue = queue_for_group(group);
+    for (int variant = 0; variant < 3 && failures == 0; variant++) begin
+      tb_frame front;
+      tb_frame frame;
+      settle(20000);
+      ntf_ready_hold_low = 1;
+      front = null;
+      if (variant == 1)
+        front = shaped_frame(queue, short_header_shape(), 54 + 100, 0, 0);
+      else if (variant == 2)
+        front = shaped_frame(queue, long_header_shape(), 102 + 100, 0, 0);
+      if (front != null)
+        send(front);
+      frame = shaped_frame(queue, long_header_shape(), 102 + 1500, 1, 0);
+      frame.must_notify = (front == null);
+      send(frame);
+      wait_frame(frame, REACH_ENDED, 3000);
+      wait_cycles(60);
+      ntf_ready_hold_low = 0;
+      settle(20000);
+      if (front != null) begin
+        if (frame.notified)
+          fail($sformatf("%s: notification sent although it had not started when its poison arrived",
+                         frame.describe()));
+        if (!frame.poisoned)
+          fail($sformatf("%s: no poison, although its notification was committed behind %s", frame.describe(),
+                         front.describe()));
+        if (front.notify_cycle > frame.poison_cycle)
+          fail($sformatf("poison of %s ahead of the started notification of %s", frame.describe(),
+                         front.describe()));
+      end
+    end
+    check_group_balance(group);
+  endtask
+
+  // The oldest poison waits for a credit of its group, and a poison of
+  // another group behind it still kills its own frame's notification and
+  // leaves ahead of a later notification of its group.
+  task automatic case_poison_past_starved(int starved, int group);
+    tb_frame waiting;
+    tb_frame front;
+    tb_frame frame;
+    tb_frame later;
+    int queue;
+    queue = queue_for_group(group);
+    settle(20000);
+    hold_credits(starved, 1);
+    waiting = shaped_frame(queue_for_group(starved), short_header_shape(), 54 + 1500, 1, 0);
+    waiting.must_notify = 1;
+    send(waiting);
+    wait_frame(waiting, REACH_ENDED, 3000);
+    wait_cycles(100);
+
+    ntf_ready_hold_low = 1;
+    front = shaped_frame(queue, short_header_shape(), 54 + 100, 0, 0);
+    frame = shaped_frame(queue, short_header_shape(), 54 + 1500, 1, 0);
+    send(front);
+    send(frame);
+    wait_frame(frame, REACH_ENDED, 3000);
+    later = shaped_frame(queue, short_header_shape(), 54 + 100, 0, 0);
+    send(later);
+    wait_frame(later, REACH_ENDED, 3000);
+    wait_cycles(60);
+    ntf_ready_hold_low = 0;
+
+    wait_frame(frame, REACH_POISONED, 300);
+    wait_frame(later, REACH_NOTIFIED, 300);
+    if (frame.notified)
+      fail($sformatf("%s: notification sent although its poison passed the waiting poison", frame.describe()));
+    if (later.notify_cycle < frame.poison_cycle)
+      fail($sformatf("poison of %s behind the later notification of %s", frame.describe(), later.describe()));
+    if (waiting.poisoned)
+      fail($sformatf("%s: poison left while its group had no credit", waiting.describe()));
+    return_one_credit(starved);
+    wait_frame(waiting, REACH_POISONED, 200);
+    credit_budget[starved] = 32;
+    settle(20000);
+    check_group_balance(group);
+  endtask
+
+  // The poison's group is out of credit and a later notification of the group
+  // is queued. The credit that returns must go to the poison.
+  task automatic case_poison_before_queued(int group);
+    for (int round = 0; round < 3 && failures == 0; round++) begin
+      tb_frame frame;
+      tb_frame later;
+      int queue;
+      queue = queue_for_group(group);
+      settle(20000);
+      hold_credits(group, 1);
+      frame = shaped_frame(queue, short_header_shape(), 54 + 1500, 1, 0);
+      frame.must_notify = 1;
+      send(frame);
+      wait_frame(frame, REACH_ENDED, 3000);
+      wait_cycles(10 + 40 * round);
+      later = shaped_frame(queue, (round == 1) ? long_header_shape() : short_header_shape(), 102 + 200, 0, 0);
+      send(later);
+      wait_frame(later, REACH_ENDED, 3000);
+      wait_cycles(100);
+      if (frame.poisoned || later.notified)
+        fail($sformatf("group %0d sent a descriptor without a credit", group));
+
+      return_one_credit(group);
+      wait_cycles(100);
+      if (!frame.poisoned)
+        fail($sformatf("poison of %s did not take the credit that returned", frame.describe()));
+      if (later.notified)
+        fail($sformatf("notification of %s took the credit ahead of the poison of %s", later.describe(),
+                       frame.describe()));
+      credit_budget[group] = 32;
+      settle(20000);
+    end
+    check_group_balance(group);
+  endtask
+
+  // As above, with the credit returned while a poison of another group waits
+  // at the output register, so that the grant of the first poison is blocked.
+  // The credit must still go to that poison and not to the later notification.
+  task automatic case_poison_before_queued_busy(int group, int busy_group);
+    tb_frame frame;
+    tb_frame later;
+    tb_frame front;
+    tb_frame busy;
+    int queue;
+    queue = queue_for_group(group);
+    settle(20000);
+    hold_credits(group, 1);
+    frame = shaped_frame(queue, short_header_shape(), 54 + 1500, 1, 0);
+    frame.must_notify = 1;
+    send(frame);
+    wait_frame(frame, REACH_ENDED, 3000);
+    wait_cycles(40);
+    later = shaped_frame(queue, short_header_shape(), 54 + 200, 0, 0);
+    send(later);
+    wait_frame(later, REACH_ENDED, 3000);
+
+    // A poison of the other group granted and held by ntf_ready
+    ntf_ready_hold_low = 1;
+    front = shaped_frame(queue_for_group(busy_group), short_header_shape(), 54 + 100, 0, 0);
+    busy = shaped_frame(queue_for_group(busy_group), short_header_shape(), 54 + 1500, 1, 0);
+    send(front);
+    send(busy);
+    wait_frame(busy, REACH_ENDED, 3000);
+    wait_cycles(40);
+    return_one_credit(group);
+    wait_cycles(60);
+    ntf_ready_hold_low = 0;
+
+    wait_frame(frame, REACH_POISONED, 300);
+    wait_cycles(100);
+    if (later.notified)
+      fail($sformatf("notification of %s took the credit ahead of the poison of %s while a poison of group %0d was in flight",
+                     later.describe(), frame.describe(), busy_group));
+    credit_budget[group] = 32;
+    settle(20000);
+    check_group_balance(group);
+  endtask
+
+  // A poison whose grant waits while an earlier poison of another group is
+  // held before the output register, and a later notification of its group
+  // that arrives meanwhile. The later notification must not start ahead of
+  // the poison. The poison's own notification may start while the grant
+  // waits, and is then sent in full.
+  task automatic case_poison_grant_blocked(int first_group, int group);
+    tb_frame front;
+    tb_frame first;
+    tb_frame own;
+    tb_frame later;
+    settle(20000);
+    ntf_ready_hold_low = 1;
+    front = shaped_frame(queue_for_group(first_group), short_header_shape(), 54 + 100, 0, 0);
+    first = shaped_frame(queue_for_group(first_group), short_header_shape(), 54 + 1500, 1, 0);
+    own = shaped_frame(queue_for_group(group), short_header_shape(), 54 + 1500, 1, 0);
+    send(front);
+    send(first);
+    send(own);
+    wait_frame(own, REACH_ENDED, 3000);
+    wait_cycles(40);
+    later = shaped_frame(queue_for_group(group), short_header_shape(), 54 + 100, 0, 0);
+    send(later);
+    wait_frame(later, REACH_ENDED, 3000);
+    wait_cycles(40);
+    if (first.poisoned || own.poisoned)
+      fail("testbench: a poison left while ntf_ready was low");
+    ntf_ready_hold_low = 0;
+
+    wait_frame(own, REACH_POISONED, 500);
+    wait_frame(later, REACH_NOTIFIED, 500);
+    note($sformatf("blocked poison grant: first frame's notification %s, own notification %s, poison %0d cycles before the later notification",
+                   first.notified ? "sent" : "dropped", own.notified ? "sent" : "dropped",
+                   later.notify_cycle - own.poison_cycle));
+    if (later.notify_cycle < own.poison_cycle)
+      fail($sformatf("notification of %s, which arrived after the poison of %s, started ahead of it", later.describe(),
+                     own.describe()));
+    settle(20000);
+    check_group_balance(group);
+  endtask
+
+  task automatic test_revised_kill();
+    fill_pools(24);
+    axi_latency_min = 1;
+    axi_latency_max = 40;
+    if (!model.revised_ordering)
+      fail("test=revised_kill needs +ordering=revised");
+    case_kill_each_stage(2);
+    case_poison_ahead_of_committed(5);
+    case_slot_after_kill(6);
+  endtask
+
+  task automatic test_revised_order();
+    fill_pools(24);
+    axi_latency_min = 1;
+    axi_latency_max = 40;
+    if (!model.revised_ordering)
+      fail("test=revised_order needs +ordering=revised");
+    case_two_beat_kill(3);
+    case_poison_past_starved(4, 1);
+    case_poison_before_queued(2);
+    case_poison_before_queued(7);
+    case_poison_before_queued_busy(2, 6);
+    case_poison_grant_blocked(5, 0);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Run
   // ---------------------------------------------------------------------------
   initial begin
@@ -2282,6 +2581,8 @@
       "random":     test_random();
       "wready_after_address": test_wready_after_address();
       "clock_drift":          test_clock_drift();
+      "revised_kill":         test_revised_kill();
+      "revised_order":        test_revised_order();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     if (failures == 0)
--- a/run_bench.sh
+++ b/run_bench.sh
@@ -30,6 +30,8 @@
   "+test=random +seed=12"
   "+test=wready_after_address +seed=13"
   "+test=clock_drift +seed=14 +host_period_ns=1.0037"
+  "+test=revised_kill +seed=15"
+  "+test=revised_order +seed=16"
 )
 
 # ----------------------------------------------------------------------------
