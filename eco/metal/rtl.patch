--- a/rtl/kangra_hds.sv
+++ b/rtl/kangra_hds.sv
@@ -272,6 +272,7 @@
   logic         post_valid;
   logic [2:0]   post_pool;
   logic [27:0]  post_page;
+  logic [1:0]   post_page_zero;
   logic         post_ready;
   logic         post_drop;
 
@@ -522,6 +523,7 @@
     .post_valid        (post_valid),
     .post_pool         (post_pool),
     .post_page         (post_page),
+    .post_page_zero    (post_page_zero),
     .post_ready        (post_ready),
     .post_drop         (post_drop),
     .return_valid      (return_valid),
@@ -675,6 +677,7 @@
     .post_valid      (post_valid),
     .post_pool       (post_pool),
     .post_page       (post_page),
+    .post_page_zero  (post_page_zero),
     .post_ready      (post_ready),
     .ack_valid       (ack_valid),
     .ack_tag         (ack_tag),
--- a/rtl/kangra_host_link.sv
+++ b/rtl/kangra_host_link.sv
@@ -18,6 +18,7 @@
   output logic                       post_valid,
   output logic [2:0]                 post_pool,
   output logic [PAGE_ID_BITS-1:0]    post_page,
+  output logic [1:0]                 post_page_zero,
   input  logic                       post_ready,
 
   output logic                       ack_valid,
@@ -264,10 +265,15 @@
     end
   end
 
+  // Page 0 is reserved. Two flags, each for fourteen bits of the page ID,
+  // load with the page from the FIFO head, so that the post's path into
+  // the pools gains one gate and each flag's compare fits behind the head.
   always_ff @(posedge core_clock) begin
     if (pop & !head_acknowledgment) begin
       post_pool <= head_entry[PAGE_ID_BITS +: 3];
       post_page <= head_entry[PAGE_ID_BITS-1:0];
+      for (int part = 0; part < 2; part++)
+        post_page_zero[part] <= (head_entry[14*part +: 14] == '0);
     end
   end
 
--- a/rtl/kangra_page_pools.sv
+++ b/rtl/kangra_page_pools.sv
@@ -11,6 +11,7 @@
   input  logic        post_valid,
   input  logic [2:0]  post_pool,
   input  logic [27:0] post_page,
+  input  logic [1:0]  post_page_zero,
   output logic        post_ready,
   output logic        post_drop,
 
@@ -38,7 +39,7 @@
     kangra_page_pool u_page_pool (
       .clock        (clock),
       .reset        (reset),
-      .post_valid   (post_valid & (post_pool == 3'(pool))),
+      .post_valid   (post_valid & !(&post_page_zero) & (post_pool == 3'(pool))),
       .post_page    (post_page),
       .post_ready   (pool_post_ready[pool]),
       .post_drop    (pool_post_drop[pool]),
@@ -52,9 +53,17 @@
     );
   end
 
+  // Page 0 never enters a pool. A post of it is dropped when the addressed
+  // pool takes it, so one that waits behind a return is counted once.
+  logic zero_drop;
+
+  always_ff @(posedge clock) begin
+    zero_drop <= post_valid & post_ready & (&post_page_zero);
+  end
+
   // Replies of the addressed pool
   assign post_ready   = pool_post_ready[post_pool];
-  assign post_drop    = |pool_post_drop;
+  assign post_drop    = |pool_post_drop | zero_drop;
   assign return_ready = pool_return_ready[return_pool];
 
   // The page for the stock leaves from a register, one cycle after the
