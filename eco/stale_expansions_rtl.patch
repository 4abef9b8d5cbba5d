--- a/rtl/owasco_expander.sv
+++ b/rtl/owasco_expander.sv
@@ -4,6 +4,7 @@
   input  logic         unit_clk,
   input  logic         clear,
   input  logic         prefetch_enable,
+  input  logic         flush,
   input  logic         expand_valid,
   input  logic [45:6]  expand_base,
   input  logic [11:0]  expand_vector,
@@ -22,6 +23,20 @@
 
   localparam int QUEUE_DEPTH = 4;
 
+  // EPOCH
+  // A flush advances the epoch in the cycle in which it takes effect. A stale
+  // expansion, whose epoch differs from the one in force, sends nothing and is
+  // removed in that same cycle.
+  logic [1:0] epoch_q;
+
+  always_ff @(posedge clk) begin
+    if (clear) begin
+      epoch_q <= 2'd0;
+    end else if (flush) begin
+      epoch_q <= epoch_q + 2'd1;
+    end
+  end
+
   // COMPARE STAGE
   // The compare-stage register takes the merge stage's expansion in the same cycle, so it runs
   // on the free clock; the unit gate is set a cycle ahead and would miss it. The second region
@@ -32,6 +47,7 @@
   logic [45:6]  compare_base_q;
   logic [45:10] compare_region_next_q;
   logic [11:0]  compare_vector_q;
+  logic [1:0]   compare_epoch_q;
 
   always_ff @(posedge clk) begin
     if (clear || !prefetch_enable) begin
@@ -45,6 +61,7 @@
     compare_base_q <= expand_base;
     compare_region_next_q <= expand_base[45:10] + 36'd1;
     compare_vector_q <= expand_vector;
+    compare_epoch_q <= epoch_q;
   end
 
   assign compare_valid = compare_valid_q;
@@ -55,6 +72,7 @@
   logic        mask_valid_q;
   logic [45:6] mask_base_q;
   logic [11:0] mask_vector_q;
+  logic [1:0]  mask_epoch_q;
 
   always_ff @(posedge unit_clk) begin
     if (clear || !prefetch_enable) begin
@@ -68,6 +86,7 @@
     if (compare_valid_q) begin
       mask_base_q <= compare_base_q;
       mask_vector_q <= compare_vector_q;
+      mask_epoch_q <= compare_epoch_q;
     end
   end
 
@@ -75,8 +94,12 @@
   logic [12:0] aligned_masks;
   logic [12:0] mask_pending;
   logic        mask_has_lines;
+  logic        mask_current;
+  // Staleness is first checked here. An expansion in its compare stage is
+  // never stale, because no lookup merging in a flush's effect cycle is on path.
+  assign mask_current = mask_valid_q && mask_epoch_q == epoch_q;
   assign aligned_masks = 13'(region_masks >> mask_base_q[9:6]);
-  assign mask_pending = mask_valid_q ? ({mask_vector_q, 1'b1} & ~aligned_masks) : 13'd0;
+  assign mask_pending = mask_current ? ({mask_vector_q, 1'b1} & ~aligned_masks) : 13'd0;
   assign mask_has_lines = mask_pending != 13'd0;
 
   // EXPANSION QUEUE
@@ -84,6 +107,14 @@
   logic [QUEUE_DEPTH-1:0] queue_started_q;
   logic [45:6]            queue_base_q [QUEUE_DEPTH];
   logic [12:0]            queue_pending_q [QUEUE_DEPTH];
+  logic [1:0]             queue_epoch_q;
+
+  // An expansion stays in the queue only while it is current, so the entries
+  // written in one cycle all carry the epoch in force then and share one field.
+  // A stale queue is therefore stale as a whole, and its epoch check gates the
+  // queue's candidate and its entries' keep bits rather than the pick below.
+  logic queue_current;
+  assign queue_current = queue_epoch_q == epoch_q;
 
   // Queued pick: oldest expansion that has sent nothing yet, else the oldest
   logic [QUEUE_DEPTH-1:0] queue_waiting;
@@ -123,7 +154,7 @@
   logic        chosen_started;
   logic [45:6] chosen_base;
   logic [45:10] chosen_region_next;
-  assign chosen_valid = mask_has_lines || queue_valid_q != '0;
+  assign chosen_valid = mask_has_lines || (queue_current && queue_valid_q != '0);
   assign chosen_pending = mask_has_lines ? mask_pending : queue_pick_pending;
   assign chosen_started = mask_has_lines ? 1'b0 : queue_pick_started;
   assign chosen_base = mask_has_lines ? mask_base_q : queue_pick_base;
@@ -206,7 +237,7 @@
         slot_pending[slot] = chosen_after;
         slot_started[slot] = queue_started_q[slot] | send_first;
       end
-      slot_keep[slot] = queue_valid_q[slot] && slot_pending[slot] != 13'd0;
+      slot_keep[slot] = queue_valid_q[slot] && queue_current && slot_pending[slot] != 13'd0;
     end
     slot_base[QUEUE_DEPTH] = mask_base_q;
     slot_pending[QUEUE_DEPTH] = mask_has_lines ? chosen_after : 13'd0;
@@ -251,6 +282,7 @@
 
   always_ff @(posedge unit_clk) begin
     queue_started_q <= next_started;
+    queue_epoch_q <= epoch_q;
     for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
       queue_base_q[slot] <= next_base[slot];
       queue_pending_q[slot] <= next_pending[slot];
--- a/rtl/owasco_footprint.sv
+++ b/rtl/owasco_footprint.sv
@@ -102,6 +102,7 @@
     .unit_clk            (unit_clk),
     .clear               (clear),
     .prefetch_enable     (prefetch_enable),
+    .flush               (flush),
     .expand_valid        (expand_valid),
     .expand_base         (expand_base),
     .expand_vector       (expand_vector),
