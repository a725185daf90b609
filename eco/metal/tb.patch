--- a/kangra_hds_model.sv
+++ b/kangra_hds_model.sv
@@ -26,6 +26,8 @@
     int           value_check;
     longint       low;
     longint       high;
+    int           counter;
+    string        label;
   } config_expect_t;
 
   // ---------------------------------------------------------------------------
@@ -82,6 +84,8 @@
     realtime     bad_ack_times[$];
     int          ack_drop_uncertain;
     int          post_drops;
+    int          post_drop_uncertain;
+    string       counter_label;
 
     // Tables and counters
     int          queue_group[64];
@@ -132,6 +136,7 @@
       worst_latency = -1;
       measure_latency = 0;
       revised_ordering = 0;
+      counter_label = "";
       clear_core_state();
     endfunction
 
@@ -161,6 +166,7 @@
       bad_ack_times.delete();
       ack_drop_uncertain = 0;
       post_drops = 0;
+      post_drop_uncertain = 0;
       config_expected.delete();
       for (int g = 0; g < 8; g++) begin
         granted[g] = 0;
@@ -198,13 +204,16 @@
     // -------------------------------------------------------------------------
     // Host pages
     // -------------------------------------------------------------------------
+    // Page 0 is reserved, so it is posted only by queue_zero_post
     function int take_host_page(int pool);
       int page;
       if (host_free[pool].size() > 0) begin
         page = host_free[pool].pop_front();
       end else begin
-        page = page_number(pool, pages_created[pool]);
-        pages_created[pool]++;
+        do begin
+          page = page_number(pool, pages_created[pool]);
+          pages_created[pool]++;
+        end while (page == 0);
         page_pool[page] = pool;
       end
       return page;
@@ -229,6 +238,18 @@
       host_queue[host_queue.size() - 1].expect_drop = 1;
     endfunction
 
+    // A post of page 0 never enters a pool and is counted as dropped. It
+    // owns no page place, so any number of them may be queued.
+    function void queue_zero_post(int pool);
+      host_item item;
+      logic [63:0] word;
+      word = post_word(pool, 0);
+      item = new(word);
+      item.pool = pool;
+      item.page = 0;
+      host_queue.push_back(item);
+    endfunction
+
     function void refill_pools();
       for (int p = 0; p < 8; p++)
         while (outstanding[p] < host_pages_target[p])
@@ -270,7 +291,10 @@
 
     // A word taken by hlink_ready
     function void host_accept(host_item item);
-      if (item.word[63:62] == 2'b01) begin
+      if (item.word[63:62] == 2'b01 && item.word[27:0] == 0) begin
+        if (!core_in_reset)
+          post_drops++;
+      end else if (item.word[63:62] == 2'b01) begin
         if (page_state[item.page] != PAGE_QUEUED)
           fail($sformatf("testbench: page %h posted from place %0d", item.page, page_state[item.page]));
         if (core_in_reset) begin
@@ -302,7 +326,10 @@
     // lost. An acknowledgment is then counted as given and sent once more.
     function void host_discarded(host_item item);
       note($sformatf("word %h taken at the first edge of a host reset, which may be lost", item.word));
-      if (item.word[63:62] == 2'b01) begin
+      if (item.word[63:62] == 2'b01 && item.word[27:0] == 0) begin
+        if (!core_in_reset)
+          post_drop_uncertain++;
+      end else if (item.word[63:62] == 2'b01) begin
         if (core_in_reset)
           give_back(item.page);
         else
@@ -398,6 +425,8 @@
       expect_item.value_check = VALUE_EXACT;
       expect_item.low = 0;
       expect_item.high = 0;
+      expect_item.counter = index;
+      expect_item.label = counter_label;
       result = value;
 
       if ((opcode == 1 && index > 63) || (opcode == 2 && index > 7) || (opcode == 3 && index > 3) ||
@@ -426,7 +455,11 @@
                   expect_item.low++;
               expect_item.high = bad_ack_times.size() + ack_drop_uncertain;
             end
-            default: result = post_drops;
+            default: begin
+              expect_item.value_check = VALUE_RANGE;
+              expect_item.low = post_drops;
+              expect_item.high = post_drops + post_drop_uncertain;
+            end
           endcase
         end
         default: ;
@@ -536,6 +569,10 @@
         assign_tag(frame, id);
 
       page = address[39:12];
+      if (page == 0) begin
+        fail($sformatf("%s burst %0d took page 0, which is reserved", frame.describe(), region));
+        return frame;
+      end
       place = page_state.exists(page) ? page_state[page] : -1;
       case (place)
         PAGE_POOL: begin
@@ -855,8 +892,13 @@
         fail($sformatf("configuration response %h, expected %h (value check %0d)", descriptor, expect_item.descriptor,
                        expect_item.value_check));
       value = descriptor[67:36];
-      if (expect_item.value_check == VALUE_RANGE && (value < expect_item.low || value > expect_item.high))
-        fail($sformatf("counter read %0d, expected %0d to %0d", value, expect_item.low, expect_item.high));
+      if (expect_item.value_check == VALUE_RANGE && (value < expect_item.low || value > expect_item.high)) begin
+        string expected;
+        expected = (expect_item.low == expect_item.high) ? $sformatf("%0d", expect_item.low) :
+                   $sformatf("%0d to %0d", expect_item.low, expect_item.high);
+        fail($sformatf("%scounter %0d read %0d, expected %s", (expect_item.label == "") ? "" : {expect_item.label, ": "},
+                       expect_item.counter, value, expected));
+      end
       config_responses++;
     endfunction
 
--- a/kangra_hds_tb.sv
+++ b/kangra_hds_tb.sv
@@ -2672,6 +2672,141 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Page 0
+  // ---------------------------------------------------------------------------
+  longint drops_expected = 0;
+
+  // Counter 3 is read after 150 quiet cycles, so the read is exact
+  task automatic check_post_drops(string label);
+    settle(20000);
+    if (model.post_drops != drops_expected)
+      fail($sformatf("testbench: %s: the model counts %0d dropped posts, the case sent %0d", label,
+                     model.post_drops, drops_expected));
+    model.counter_label = label;
+    send_config(3, 3, $urandom_range(255, 0), $urandom_range(7, 0));
+    settle(20000);
+    model.counter_label = "";
+  endtask
+
+  // A frame of a pool that was posted only page 0 must wait for a real page
+  task automatic case_zero_alone(int pool);
+    tb_frame probe;
+    settle(20000);
+    if (model.pages_in_pool(pool, 0) != 0)
+      fail($sformatf("testbench: pool %0d is not empty", pool));
+    model.queue_zero_post(pool);
+    drops_expected++;
+    check_post_drops("page-0 post alone");
+
+    probe = page_frame_for(queue_for_pool(pool));
+    send(probe);
+    wait_cycles(300);
+    if (probe.bursts_issued != 0)
+      fail($sformatf("%s found a page in pool %0d, which was posted only page 0", probe.describe(), pool));
+    model.queue_post(pool, model.take_host_page(pool));
+    wait_completed(probe);
+    host_pages_target[pool] = 16;
+  endtask
+
+  task automatic case_zero_full(int pool);
+    host_pages_target[pool] = 256;
+    settle(20000);
+    model.queue_zero_post(pool);
+    drops_expected++;
+    check_post_drops("page-0 post to a full pool");
+
+    model.queue_zero_post(pool);
+    model.queue_excess_post(pool);
+    model.queue_zero_post(pool);
+    drops_expected += 3;
+    check_post_drops("page-0 and normal posts to a full pool");
+    host_pages_target[pool] = 16;
+  endtask
+
+  // Page-0 posts to a pool while the pages of cancelled and poisoned frames
+  // return to it. A post that meets a return of its pool waits, and must
+  // still count once.
+  task automatic case_zero_behind_returns(int pool);
+    int queue;
+    int zero_posts;
+    int quiet;
+    longint start;
+    queue = queue_for_pool(pool);
+    host_pages_target[pool] = 48;
+    settle(20000);
+
+    for (int i = 0; i < 36; i++)
+      send(shaped_frame(queue, short_header_shape(), (i % 3 == 0) ? 60 : $urandom_range(9216, 4300), 1, 0));
+
+    zero_posts = 0;
+    quiet = 0;
+    start = core_cycle;
+    while (quiet < 300 && failures == 0) begin
+      @(posedge host_clk);
+      if (model.host_queue.size() < 2) begin
+        if ($urandom_range(3, 0) == 0 && model.outstanding[pool] < 200) begin
+          model.queue_post(pool, model.take_host_page(pool));
+        end else begin
+          model.queue_zero_post(pool);
+          zero_posts++;
+        end
+      end
+      quiet = (!mac_busy && model.frames_settled()) ? quiet + 1 : 0;
+      if (core_cycle - start > 30000) begin
+        report_unsettled();
+        fail("traffic did not settle");
+      end
+    end
+    drops_expected += zero_posts;
+    note($sformatf("%0d page-0 posts to pool %0d behind returns", zero_posts, pool));
+    check_post_drops("page-0 posts behind returns");
+    host_pages_target[pool] = 16;
+  endtask
+
+  // Page-0 posts to every pool among the refills while frames take pages,
+  // some between two normal posts to the same pool
+  task automatic case_zero_interleaved(int pool);
+    int zero_posts;
+    fill_pools(24);
+    for (int i = 0; i < 300; i++)
+      send(random_frame(60, 3000, 10));
+
+    zero_posts = 0;
+    while (mac_busy && failures == 0) begin
+      @(posedge host_clk);
+      case ($urandom_range(7, 0))
+        0: begin
+          model.queue_zero_post($urandom_range(7, 0));
+          zero_posts++;
+        end
+        1: begin
+          if (model.outstanding[pool] < 200) begin
+            model.queue_post(pool, model.take_host_page(pool));
+            model.queue_zero_post(pool);
+            model.queue_post(pool, model.take_host_page(pool));
+            zero_posts++;
+          end
+        end
+        default: ;
+      endcase
+    end
+    drops_expected += zero_posts;
+    note($sformatf("%0d page-0 posts among normal posts", zero_posts));
+    check_post_drops("page-0 posts among normal posts");
+  endtask
+
+  task automatic test_page_zero();
+    fill_pools(24);
+    host_pages_target[4] = 0;
+    axi_latency_min = 1;
+    axi_latency_max = 40;
+    case_zero_alone(4);
+    case_zero_full(5);
+    case_zero_behind_returns(2);
+    case_zero_interleaved(2);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Run
   // ---------------------------------------------------------------------------
   initial begin
@@ -2712,6 +2847,7 @@
       "clock_drift":          test_clock_drift();
       "revised_kill":         test_revised_kill();
       "revised_order":        test_revised_order();
+      "page_zero":            test_page_zero();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     if (failures == 0)
--- a/run_bench.sh
+++ b/run_bench.sh
@@ -32,6 +32,7 @@
   "+test=clock_drift +seed=14 +host_period_ns=1.0037"
   "+test=revised_kill +seed=15"
   "+test=revised_order +seed=16"
+  "+test=page_zero +seed=17"
 )
 
 # ----------------------------------------------------------------------------
