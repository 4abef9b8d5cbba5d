--- a/design.json
+++ b/design.json
@@ -41,7 +41,7 @@
     "plusargs": [
       "+test=workload",
       "+test=idle_start,reset",
-      "+test=offpath,flush",
+      "+test=offpath,flush,stale_expansions",
       "+test=recorder",
       "+test=sameline",
       "+test=credits",
--- a/model/owasco_btb_model.sv
+++ b/model/owasco_btb_model.sv
@@ -95,6 +95,7 @@
     logic [39:0] base;
     logic [12:0] pending;
     logic        first_sent;
+    logic [1:0]  epoch;         // epoch in force at its merge
     longint      merge_cycle;
   } expansion_t;
 
@@ -103,6 +104,7 @@
   localparam logic [2:0] FIRST_FILTERED   = 3'd1;  // every line was sent before
   localparam logic [2:0] FIRST_QUEUE_FULL = 3'd2;
   localparam logic [2:0] FIRST_DISABLED   = 3'd3;
+  localparam logic [2:0] FIRST_FLUSHED    = 3'd4;
 
   typedef struct packed {
     longint      merge_cycle;
@@ -229,6 +231,7 @@
   logic [35:0] filter_tag   [FILTER_ENTRIES];
   logic [15:0] filter_mask  [FILTER_ENTRIES];
   int          filter_pointer;
+  logic [1:0]  epoch;           // advanced by every flush
   int          outstanding;     // prefetch requests not yet returned by the L1-I
   int          free_count;
   logic [1:0]  credit_reg;
@@ -380,6 +383,7 @@
     e.base = base;
     e.pending = {vector, 1'b1};
     e.first_sent = 1'b0;
+    e.epoch = epoch;
     e.merge_cycle = cycle;
     return e;
   endfunction
@@ -768,6 +772,21 @@
     logic [35:0] reg0, reg1;
     logic        alloc0;
 
+    // an expansion of an older epoch is removed from its stage or the queue before it can be selected
+    if (compare_valid && compare_expansion.epoch != epoch) begin
+      note_first_line(compare_expansion, FIRST_FLUSHED, 40'b0);
+      compare_valid = 1'b0;
+    end
+    if (mask_valid && mask_expansion.epoch != epoch) begin
+      note_first_line(mask_expansion, FIRST_FLUSHED, 40'b0);
+      mask_valid = 1'b0;
+    end
+    for (int i = expansion_queue.size() - 1; i >= 0; i--)
+      if (expansion_queue[i].epoch != epoch) begin
+        note_first_line(expansion_queue[i], FIRST_FLUSHED, 40'b0);
+        expansion_queue.delete(i);
+      end
+
     // compare stage
     r0 = compare_expansion.base[39:4];
     r1 = r0 + 36'd1;
@@ -906,6 +925,8 @@
     compare_expansion = new_expansion;
     if (new_expansion_valid)
       count_expansions++;
+    if (flush_now)
+      epoch = epoch + 2'd1;
     if (!prefetch_enable) begin
       if (mask_valid)
         note_first_line(mask_expansion, FIRST_DISABLED, 40'b0);
@@ -983,6 +1004,7 @@
     for (int k = 0; k < FILTER_ENTRIES; k++)
       filter_valid[k] = 1'b0;
     filter_pointer = 0;
+    epoch = 2'd0;
     ubtb_enable = 1'b1;
     cbtb_enable = 1'b1;
     prefetch_enable = 1'b1;
--- a/tb/owasco_btb_tb.sv
+++ b/tb/owasco_btb_tb.sv
@@ -283,6 +283,7 @@
   localparam int DROP_DISABLED   = 2;
   localparam int DROP_RESET      = 3;
   localparam int DROP_UNRESOLVED = 4;
+  localparam int DROP_FLUSHED    = 5;
 
   localparam int CAUSE_CREDITS   = 0;
   localparam int CAUSE_SPACING   = 1;
@@ -758,6 +759,8 @@
       return DROP_QUEUE_FULL;
     if (outcome == model.FIRST_DISABLED)
       return DROP_DISABLED;
+    if (outcome == model.FIRST_FLUSHED)
+      return DROP_FLUSHED;
     return DROP_UNRESOLVED;
   endfunction
 
@@ -843,7 +846,7 @@
   // figures over the results from the given index on
   task automatic report_first_lines(input string what, input int from);
     int     after [int];
-    int     drops [5];
+    int     drops [6];
     int     causes [4];
     int     checked, on_time, late, worst, met, waited, delay;
     string  histogram;
@@ -853,7 +856,7 @@
     worst = 0;
     met = 0;
     waited = 0;
-    for (int k = 0; k < 5; k++)
+    for (int k = 0; k < 6; k++)
       drops[k] = 0;
     for (int k = 0; k < 4; k++)
       causes[k] = 0;
@@ -882,10 +885,10 @@
     histogram = "";
     foreach (after[delay])
       histogram = {histogram, $sformatf(" %0d:%0d", delay, after[delay])};
-    $display("first lines, %s: %0d checked, %0d on time and %0d late, worst %0d cycles after the prediction, %0d dropped (queue full %0d, prefetch off %0d, reset %0d, unresolved %0d)",
-             what, checked, on_time, late, worst, drops[DROP_QUEUE_FULL] + drops[DROP_DISABLED] + drops[DROP_RESET] +
-             drops[DROP_UNRESOLVED], drops[DROP_QUEUE_FULL], drops[DROP_DISABLED], drops[DROP_RESET],
-             drops[DROP_UNRESOLVED]);
+    $display("first lines, %s: %0d checked, %0d on time and %0d late, worst %0d cycles after the prediction, %0d dropped (queue full %0d, flush %0d, prefetch off %0d, reset %0d, unresolved %0d)",
+             what, checked, on_time, late, worst, drops[DROP_QUEUE_FULL] + drops[DROP_FLUSHED] + drops[DROP_DISABLED] +
+             drops[DROP_RESET] + drops[DROP_UNRESOLVED], drops[DROP_QUEUE_FULL], drops[DROP_FLUSHED],
+             drops[DROP_DISABLED], drops[DROP_RESET], drops[DROP_UNRESOLVED]);
     $display("first lines, %s: cycles after the prediction:%s", what, histogram);
     $display("first lines, %s: %0d inside the bound's conditions, %0d outside (credits late %0d, hits closer than 5 cycles %0d, earlier line late %0d, pool lowered %0d, a line can count under several), %0d later than 2 cycles",
              what, met, checked - met, causes[CAUSE_CREDITS], causes[CAUSE_SPACING], causes[CAUSE_WAIT],
@@ -1660,8 +1663,9 @@
       send_packet(KIND_FLUSH, 96'b0, c + d);
       wait_until(c + 14);
       expect_prediction(index, 1'b1, TYPE_CALL, 4'd5, at(call_target[d + 1], 0), "call under flush");
-      if ((count_pf(call_target[d + 1], c + 4, c + 12) != 0) != (d >= 3))
-        fail($sformatf("flush at c+(%0d): call expansion %s", d, (d >= 3) ? "missing" : "sent from an off-path call"));
+      // a flush in the merge cycle c+3 leaves the expansion stale in its mask stage
+      if ((count_pf(call_target[d + 1], c + 4, c + 12) != 0) != (d == 4))
+        fail($sformatf("flush at c+(%0d): call expansion %s", d, (d == 4) ? "missing" : "sent from an off-path call or a stale expansion"));
     end
 
     // return at c after an on-path call, flush accepted at c+d
@@ -1676,8 +1680,8 @@
       wait_until(c + 14);
       expect_prediction(index, 1'b1, TYPE_RETURN, 4'd2, (d <= 1) ? at(stale_line, 0) : at(outer_line[d + 1], 5),
                         "return under flush");
-      if ((count_pf(outer_line[d + 1], c + 4, c + 12) != 0) != (d >= 3))
-        fail($sformatf("flush at c+(%0d): return expansion %s", d, (d >= 3) ? "missing" : "sent from an off-path return"));
+      if ((count_pf(outer_line[d + 1], c + 4, c + 12) != 0) != (d == 4))
+        fail($sformatf("flush at c+(%0d): return expansion %s", d, (d == 4) ? "missing" : "sent from an off-path return or a stale expansion"));
     end
 
     // restarts accepted from f-2 to f merge in f+1 to f+3 and stay off path, so the return after them finds the
@@ -1797,6 +1801,66 @@
     fetch_mode = FETCH_OFF;
   endtask
 
+  // STALE EXPANSIONS: jumps J0 to J2 hold the three credits of a pool of 3, so J3's expansion waits in the
+  // queue with no free credit. The given number of flushes follows, spacing cycles apart, from f = c+22, and
+  // the credits come back from c+46. No line of J3 may be requested from f+3 on, also after four flushes
+  // have brought the epoch back to its value, and J4 expands after the flushes with the new epoch.
+  task automatic stale_case(input int flushes, input int spacing, input int number);
+    logic [39:0] site [5];
+    logic [39:0] target [5];
+    longint c, f;
+    reset_left = 2;
+    wait_cycles(3);
+    wait_ready();
+    send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'd15, 4'd3), 0);
+    for (int k = 0; k < 5; k++) begin
+      site[k] = area + 40'h100 * 40'(number) + 40'(16 * k + 3);
+      target[k] = area + 40'h8000 + 40'h400 * 40'(number) + 40'(64 * k);
+      train(TYPE_JUMP, at(site[k], 1), at(target[k], 0));
+    end
+    wait_written();
+    credit_delay_min = 40;
+    credit_delay_max = 40;
+    fetch_mode = FETCH_SCRIPT;
+    c = cycle + 4;
+    for (int k = 0; k < 4; k++)
+      lookup_at(at(site[k], 0), 1'b1, c + 5 * k);
+    f = c + 22;
+    for (int i = 0; i < flushes; i++)
+      send_packet(KIND_FLUSH, 96'b0, f + longint'(spacing * i));
+    lookup_at(at(site[4], 0), 1'b1, c + 60);
+    wait_until(c + 90);
+    fetch_mode = FETCH_OFF;
+    for (int k = 0; k < 3; k++)
+      if (count_pf(target[k], c, c + 20) != 1)
+        fail($sformatf("%0d flushes: jump %0d did not take a credit", flushes, k));
+    if (count_pf(target[3], c, f + 2) != 0)
+      fail($sformatf("%0d flushes: jump 3 was sent with no free credit", flushes));
+    if (count_pf(target[3], f + 3, c + 90) != 0)
+      fail($sformatf("%0d flushes %0d cycles apart: the stale expansion of jump 3 sent its line", flushes, spacing));
+    if (count_pf(target[4], c + 66, c + 66) != 1)
+      fail($sformatf("%0d flushes: the first expansion after them did not send its line two cycles after its prediction",
+                     flushes));
+    credit_delay_min = 2;
+    credit_delay_max = 12;
+    $display("stale expansions: %0d flushes %0d cycle%s apart, the queued expansion sent nothing", flushes, spacing,
+             (spacing == 1) ? "" : "s");
+  endtask
+
+  task automatic test_stale_expansions();
+    int number;
+    new_area();
+    be_gap_percent = 0;
+    wait_ready();
+    number = 0;
+    for (int spacing = 2; spacing >= 1; spacing--) begin
+      stale_case(1, spacing, number++);
+      stale_case(3, spacing, number++);
+      stale_case(4, spacing, number++);
+      stale_case(5, spacing, number++);
+    end
+  endtask
+
   // OFF-PATH: lookups behind a taken prediction change nothing
   task automatic test_offpath();
     logic [39:0] a, l, f, q, p, q2, l2;
@@ -4106,6 +4170,8 @@
   //                 sweep, after a scan shift; first-cycle lookup, packet, fill, access and credit (R9, R10)
   //   flush         flush in each cycle c-1..c+4 around a call and a return (R3); restarts accepted in f-2..f
   //                 stay off path (V2); flush held back by be_ready
+  //   stale_expansions  an expansion queued with no free credit, then 1, 3, 4 or 5 flushes two cycles or one
+  //                 cycle apart: it sends nothing once the first flush has taken effect
   //   offpath       call in L and return in L+1 (R2); jump from L to L+1 with stack A, B; return on the
   //                 empty stack after a reset; cancels of stacked calls in every way
   //   recorder      access stream lagging 0, 4, 8 and 16 blocks and a 30-cycle miss, with a callee of 4 and
@@ -4175,6 +4241,7 @@
       "workload":     begin watchdog_cycles = cycle + 7000;  test_workload();     end
       "reset":        begin watchdog_cycles = cycle + 9000;  test_reset();        end
       "flush":        begin watchdog_cycles = cycle + 3000;  test_flush();        end
+      "stale_expansions": begin watchdog_cycles = cycle + 4000; test_stale_expansions(); end
       "offpath":      begin watchdog_cycles = cycle + 2000;  test_offpath();      end
       "recorder":     begin watchdog_cycles = cycle + 40000; test_recorder();     end
       "recorder_unfetched":     begin watchdog_cycles = cycle + 2000; test_recorder_unfetched();     end
