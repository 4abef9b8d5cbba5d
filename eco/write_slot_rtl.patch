--- a/rtl/owasco_btb.sv
+++ b/rtl/owasco_btb.sv
@@ -134,6 +134,7 @@
   );
 
   // REQUEST
+  logic        queue_six;
   logic        fetch_accept;
   logic        request_valid;
   logic        request_restart;
@@ -144,6 +145,7 @@
     .port_clk          (fetch_port_clk),
     .reset             (reset),
     .blocked_next      (blocked_next),
+    .queue_six         (queue_six),
     .fetch_req_valid   (fetch_req_valid),
     .fetch_req_restart (fetch_req_restart),
     .fetch_req_addr    (fetch_req_addr[45:2]),
@@ -253,6 +255,7 @@
     .room_five               (room_five),
     .room_six                (room_six),
     .room_seven              (room_seven),
+    .six_or_more             (queue_six),
     .writeback_enqueue       (writeback_enqueue),
     .alloc_count             (alloc_count),
     .head_addr               (update_addr),
--- a/rtl/owasco_request_stage.sv
+++ b/rtl/owasco_request_stage.sv
@@ -4,6 +4,7 @@
   input  logic        port_clk,
   input  logic        reset,
   input  logic        blocked_next,
+  input  logic        queue_six,
   input  logic        fetch_req_valid,
   input  logic        fetch_req_restart,
   input  logic [45:2] fetch_req_addr,
@@ -17,8 +18,15 @@
   assign accept = fetch_req_valid & fetch_req_ready;
 
   // HANDSHAKE
+  // A lookup accepted while the update queue ends the cycle with six or more
+  // entries drops the ready for one cycle, so that the cycle after it is an
+  // update slot.
+  logic force_slot;
+
+  assign force_slot = accept & queue_six;
+
   always_ff @(posedge clk) begin
-    fetch_req_ready <= !blocked_next;
+    fetch_req_ready <= !blocked_next & !force_slot;
     if (reset) begin
       request_valid <= 1'b0;
     end else begin
--- a/rtl/owasco_update_queue.sv
+++ b/rtl/owasco_update_queue.sv
@@ -24,6 +24,7 @@
   output logic        room_five,       // fewer than five entries next cycle, before the write-back
   output logic        room_six,
   output logic        room_seven,
+  output logic        six_or_more,     // six or more entries next cycle, with the write-back
   output logic        writeback_enqueue,
   output logic [3:0]  alloc_count,
   output logic [45:2] head_addr,
@@ -231,7 +232,9 @@
   end
 
   // INCOMING WRITE-BACK
-  // Dropped when the queue holds six or more entries at the start of the cycle.
+  // Dropped when the queue holds five or more entries at the start of the
+  // cycle, one below the count that forces a write slot, so that the queue
+  // rests at five under retire pressure.
   logic [3:0]  count;
   logic        writeback_match;
   logic [31:0] writeback_patched_word;
@@ -244,7 +247,7 @@
   end
 
   assign writeback_match = event_valid & (writeback_set == event_set) & (writeback_way == event_way);
-  assign writeback_enqueue = writeback_valid & (count < 4'd6) & !(writeback_match & event_cancel);
+  assign writeback_enqueue = writeback_valid & (count < 4'd5) & !(writeback_match & event_cancel);
 
   always_comb begin
     writeback_patched_word = writeback_word;
@@ -309,6 +312,9 @@
   assign room_six = count_base < 4'd6;
   assign room_seven = count_base < 4'd7;
 
+  // The late write-back picks between the room flags, as for the back end's ready.
+  assign six_or_more = writeback_enqueue ? !room_five : !room_six;
+
   always_ff @(posedge unit_clk) begin
     if (reset) begin
       valid <= 8'd0;
