--- a/design.json
+++ b/design.json
@@ -45,7 +45,7 @@
       "+test=recorder",
       "+test=sameline",
       "+test=credits",
-      "+test=backpressure",
+      "+test=backpressure,write_slot",
       "+test=config",
       "+test=random +seed=1",
       "+test=random +seed=2",
--- a/model/owasco_btb_model.sv
+++ b/model/owasco_btb_model.sv
@@ -995,6 +995,7 @@
     logic lookup_accepted;
     logic packet_accepted;
     logic next_fetch_ready;
+    logic forcing;
     int   next_held;
 
     quiet = stage2 || sweep_active;
@@ -1089,7 +1090,8 @@
       update_queue.push_back('{writeback: 1'b0, update_type: packet_data[1:0], branch: packet_data[45:2],
                                target: packet_data[89:46], set: 8'b0, way: 2'b0, kind: 1'b0, word: 32'b0});
     end
-    if (writeback_valid && queue_count_start < 6) begin
+    // With the write slot a write-back is dropped from a start-of-cycle count of 5, one below the forcing level.
+    if (writeback_valid && queue_count_start < 5) begin
       update_queue.push_back(writeback_entry);
       count_writebacks++;
     end else if (writeback_valid) begin
@@ -1135,9 +1137,12 @@
     if (recordings.size() > 9)
       $error("model: recorder holds %0d recordings", recordings.size());
 
+    // A lookup taken while the queue ends the cycle at 6 or more forces the next cycle without one, so
+    // the cycle after that is an update slot. be_ready keeps the base rule.
+    forcing = lookup_accepted && update_queue.size() >= 6;
     next_fetch_ready = !stage1 && !stage2 && !sweep_active;
     next_held = update_queue.size() + ((packet_valid && packet_kind == KIND_RETIRE) ? 1 : 0);
-    fetch_req_ready <= next_fetch_ready;
+    fetch_req_ready <= next_fetch_ready && !forcing;
     be_ready <= next_fetch_ready && next_held < 7;
 
     stage2 = stage1;
--- a/tb/owasco_btb_tb.sv
+++ b/tb/owasco_btb_tb.sv
@@ -258,6 +258,18 @@
   longint      stat_accesses;
   longint      stat_be_ready_low;
   longint      stat_first_lines;
+
+  // write slot: ready-low cycles of each port and the head entry that each forced slot served
+  int          be_low_run;
+  int          be_low_longest;
+  int          run_low_longest;       // over the whole run
+  bit          run_fetch_idle;        // a cycle without a lookup outside reset and the sweep
+  bit          idle_in_read_slot;     // fetch skips the next slot that a retire update at the head reads in
+  longint      idle_cycle = -1;
+  longint      fetch_low_cycles;
+  longint      forced_retire;
+  longint      forced_writeback;
+  logic        fetch_low_last;
   bit          counting;
 
   // latency and handshake checks
@@ -1157,6 +1169,27 @@
       end
       if (counting && be_ready !== 1'b1 && !quiet_now)
         stat_be_ready_low++;
+      // A scan shift leaves arbitrary contents until the reset that follows, so its cycles count for nothing.
+      if (be_ready !== 1'b1 && !quiet_now && model_defined === 1'b1 && cycle >= judge_from) begin
+        be_low_run++;
+        if (be_low_run > be_low_longest)
+          be_low_longest = be_low_run;
+        if (be_low_run > run_low_longest)
+          run_low_longest = be_low_run;
+      end else begin
+        be_low_run = 0;
+      end
+      if (fetch_req_ready !== 1'b1 && !quiet_now && model_defined === 1'b1 && cycle >= judge_from)
+        fetch_low_cycles++;
+      if (fetch_req_valid !== 1'b1 && !quiet_now && model_defined === 1'b1 && cycle >= judge_from)
+        run_fetch_idle = 1;
+
+      // A forced ready-low cycle is followed by the head's slot, so fetch idles there once when asked.
+      if (idle_in_read_slot && fetch_req_ready === 1'b0 && !quiet_now && model.update_queue.size() != 0 &&
+          !model.update_queue[0].writeback) begin
+        idle_cycle = cycle + 1;
+        idle_in_read_slot = 0;
+      end
 
       // prefetch requests and credit returns; the L1-I drops what was outstanding at a reset
       credits_returned_lag[3] = credits_returned_lag[2];
@@ -1280,7 +1313,7 @@
             next_addr = script_lookups[0].addr;
             next_restart = script_lookups[0].restart;
             driving_script <= 1'b1;
-          end else if (filler_lookups) begin
+          end else if (filler_lookups && cycle != idle_cycle) begin
             next_valid = 1'b1;
             next_addr = at(filler_line + 40'(cycle % 64), 0);
           end
@@ -2819,7 +2852,7 @@
   endtask
 
   // HELD REFRESH: the call and the return footprint write-backs of one way wait in the update queue together,
-  // in either order, behind 0 to 4 retire updates, and drain in back-to-back slots. Each case uses its own
+  // in either order, behind 0 to 3 retire updates, and drain in back-to-back slots. Each case uses its own
   // lines and no reset comes between cases, so the pair moves through the queue's entries. With no entry
   // ahead, the first slot is also moved from a cycle before the second write-back is emitted to well after
   // it, so that the first write refreshes the open recording, the entry entering in its own cycle, or the
@@ -2916,7 +2949,7 @@
       held_refresh_case(order == 1, -1, 0, number++);
       held_refresh_case(order == 1, 0, 0, number++);
       held_refresh_case(order == 1, 1, 0, number++);
-      for (int ahead = 0; ahead <= 4; ahead++)
+      for (int ahead = 0; ahead <= 3; ahead++)
         held_refresh_case(order == 1, 6, ahead, number++);
     end
   endtask
@@ -3565,6 +3598,8 @@
     logic [39:0] callee [16];
     longint queued_before;
     longint dropped_before;
+    longint forced_before;
+    longint low_before;
 
     // program traffic with no stalls and bursts of retire updates
     build_program();
@@ -3599,7 +3634,7 @@
     if (low_cycles == 0 || max_queue < 7)
       fail("the update queue never reached 7 entries with be_ready low");
 
-    // write-backs queued below 6 entries and dropped at 6 or more, with a lookup in every cycle
+    // write-backs queued below 5 entries and dropped at 5 or more, with a lookup in every cycle
     for (int i = 0; i < 16; i++) begin
       site[i] = area + 40'h4000 + 40'(8 * i + 1);
       callee[i] = area + 40'h5000 + 40'(32 * i);
@@ -3615,36 +3650,50 @@
     queued_before = model.count_writebacks;
     dropped_before = model.count_writebacks_dropped;
 
-    // four write-backs queued, then one at a count of 5 in the cycle a retire update enters
+    // four write-backs queued, then a retire update and a write-back arriving together at 5 entries; the
+    // write-back is dropped, the queue ends that cycle at 6, and one forced slot writes the oldest write-back
+    forced_before = forced_writeback;
+    low_before = fetch_low_cycles;
     recorded_calls(0, 4, site, callee);
     send_packet(KIND_RETIRE, retire_data(TYPE_JUMP, at(area + 40'h6000, 5), at(area + 40'h800, 0)), 0);
     recorded_calls(4, 1, site, callee, 0, 1'b1);
-    if (model.count_writebacks - queued_before != 5 || model_queue != 4'd7 || be_ready !== 1'b0)
-      fail($sformatf("expected 5 write-backs queued and 7 entries, got %0d and %0d", model.count_writebacks - queued_before,
-                     model_queue));
-
-    // one slot writes the oldest write-back; at 6 entries write-backs are dropped with be_ready high
-    filler_lookups = 0;
-    wait_cycles(1);
-    filler_lookups = 1;
-    wait_cycles(3);
+    wait_cycles(6);
+    $display("write slot: %0d write-backs queued, update queue %0d, fetch_req_ready low %0d cycles for %0d write-backs",
+             model.count_writebacks - queued_before, model_queue, fetch_low_cycles - low_before, forced_writeback - forced_before);
+    if (model.count_writebacks - queued_before != 4 || model.count_writebacks_dropped - dropped_before != 1 ||
+        model_queue != 4'd5 || be_ready !== 1'b1)
+      fail($sformatf("expected 4 write-backs queued, 1 dropped and the queue forced down to 5, got %0d, %0d and %0d",
+                     model.count_writebacks - queued_before, model.count_writebacks_dropped - dropped_before, model_queue));
+    if (fetch_low_cycles - low_before != 1 || forced_writeback - forced_before != 1)
+      fail("the oldest write-back did not take exactly one forced slot");
+
+    // retire updates back to back hold the queue at 6 and 7 while three calls close their recordings, so their
+    // write-backs are dropped, be_ready falls at 7 held entries and rises again within 4 cycles
+    be_low_longest = 0;
+    for (int k = 0; k < 12; k++)
+      send_packet(KIND_RETIRE, retire_data(TYPE_COND, at(area + 40'h6100 + 40'(k), 5), 44'b0), 0);
+    wait_cycles(8);
     recorded_calls(5, 3, site, callee);
-    if (model.count_writebacks_dropped - dropped_before != 3 || model_queue != 4'd6 || be_ready !== 1'b1)
-      fail("write-backs were not dropped at 6 entries, or be_ready fell early");
+    $display("write-backs queued %0d and dropped %0d, longest be_ready low %0d cycles", model.count_writebacks - queued_before,
+             model.count_writebacks_dropped - dropped_before, be_low_longest);
+    if (model.count_writebacks_dropped - dropped_before == 0)
+      fail("no write-back was dropped at 5 entries or more during the retire burst");
+    if (be_low_longest == 0 || be_low_longest > 4)
+      fail($sformatf("be_ready low for %0d cycles in a row with a lookup in every cycle", be_low_longest));
 
-    // at 7 held entries be_ready falls
-    send_packet(KIND_RETIRE, retire_data(TYPE_JUMP, at(area + 40'h6001, 5), at(area + 40'h800, 0)), 0);
-    recorded_calls(8, 4, site, callee);
-    $display("write-backs queued %0d and dropped %0d, update queue %0d, be_ready %b", model.count_writebacks - queued_before,
-             model.count_writebacks_dropped - dropped_before, model_queue, be_ready);
-    if (model.count_writebacks_dropped - dropped_before != 7 || be_ready !== 1'b0)
-      fail("be_ready did not fall at 7 held entries");
+    // the forced cycles held back some scripted lookups
+    while (script_lookups.size() != 0)
+      @(negedge clk);
     filler_lookups = 0;
     fetch_mode = FETCH_OFF;
     wait_written();
     if (be_ready !== 1'b1)
       fail("be_ready did not rise once the queue drained");
 
+    // the held-back lookups left recordings of calls 5 to 7 unfinished, and the flush drops them
+    send_packet(KIND_FLUSH, 96'b0, 0);
+    wait_written();
+
     // two write-backs of one kind to one way: the later one is written last and keeps its own vector
     filler_lookups = 1;
     fetch_mode = FETCH_SCRIPT;
@@ -3665,6 +3714,122 @@
     fetch_mode = FETCH_OFF;
   endtask
 
+  // WRITE SLOT: with a lookup presented in every cycle, a queue that ends a cycle at 6 or more entries forces
+  // a cycle without a lookup, and the slot after it goes to the head; forcing stops once the queue is at 5.
+  // Write-backs are dropped from a start-of-cycle count of 5.
+  task automatic write_slot_drain(input string what, input int writebacks, input int retires, input bit retires_first,
+                                  input bit idle, input int expected_low, input int expected_writeback_low,
+                                  input int expected_dropped, input int expected_longest,
+                                  input logic [39:0] site [16], input logic [39:0] callee [16]);
+    longint low_before, retire_before, writeback_before, queued_before, dropped_before;
+    int bound;
+    reset_left = 2;
+    wait_cycles(3);
+    wait_ready();
+    send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'd2, 4'd8), 0);
+    for (int i = 0; i < writebacks; i++)
+      train(TYPE_CALL, at(site[i], 2), at(callee[i], 0));
+    wait_written();
+    fetch_mode = FETCH_SCRIPT;
+    filler_line = area + 40'h7000;
+    filler_lookups = 1;
+    low_before = fetch_low_cycles;
+    retire_before = forced_retire;
+    writeback_before = forced_writeback;
+    queued_before = model.count_writebacks;
+    dropped_before = model.count_writebacks_dropped;
+    be_low_longest = 0;
+    idle_in_read_slot = idle;
+    if (writebacks != 0 && !retires_first)
+      recorded_calls(0, writebacks, site, callee);
+    for (int k = 0; k < retires; k++)
+      send_packet(KIND_RETIRE, retire_data(TYPE_COND, at(area + 40'h6200 + 40'(k), 5), 44'b0), 0);
+    if (writebacks != 0 && retires_first) begin
+      wait_cycles(retires + 4);
+      recorded_calls(0, writebacks, site, callee);
+    end
+    wait_cycles(80);
+    idle_in_read_slot = 0;
+    $display("write slot: %s: fetch_req_ready low %0d cycles, %0d for retire updates and %0d for write-backs; write-backs queued %0d and dropped %0d; queue %0d, longest be_ready low %0d",
+             what, fetch_low_cycles - low_before, forced_retire - retire_before, forced_writeback - writeback_before,
+             model.count_writebacks - queued_before, model.count_writebacks_dropped - dropped_before, model_queue,
+             be_low_longest);
+    if (model_queue != 4'd5)
+      fail($sformatf("%s: forcing left %0d entries, expected 5", what, model_queue));
+    if (fetch_low_cycles - low_before != expected_low ||
+        forced_writeback - writeback_before != expected_writeback_low ||
+        forced_retire - retire_before + forced_writeback - writeback_before != expected_low)
+      fail($sformatf("%s: fetch_req_ready low %0d cycles, expected %0d", what, fetch_low_cycles - low_before, expected_low));
+    if (model.count_writebacks - queued_before != writebacks - expected_dropped ||
+        model.count_writebacks_dropped - dropped_before != expected_dropped)
+      fail($sformatf("%s: %0d write-backs dropped, expected %0d", what, model.count_writebacks_dropped - dropped_before,
+                     expected_dropped));
+    bound = idle ? 5 : 4;
+    if (be_low_longest > bound || be_low_longest != expected_longest)
+      fail($sformatf("%s: be_ready low for %0d cycles in a row, expected %0d (bound %0d)", what, be_low_longest,
+                     expected_longest, bound));
+    filler_lookups = 0;
+    fetch_mode = FETCH_OFF;
+    wait_written();
+  endtask
+
+  task automatic test_write_slot();
+    logic [39:0] site [16];
+    logic [39:0] callee [16];
+    longint c;
+    new_area();
+    be_gap_percent = 0;
+    for (int i = 0; i < 16; i++) begin
+      site[i] = area + 40'h4000 + 40'(8 * i + 1);
+      callee[i] = area + 40'h5000 + 40'(32 * i);
+    end
+    wait_ready();
+
+    // eight retire updates: three are forced out at two cycles each, and be_ready is low for 4 cycles when the
+    // sixth entry arrives with the seventh packet accepted
+    write_slot_drain("8 retire updates", 0, 8, 0, 0, 6, 0, 0, 4, site, callee);
+
+    // the same with fetch idle in the first read slot: the slot after it is one the head cannot use, so the
+    // write slot comes one forcing cycle later and be_ready is low for 5 cycles
+    write_slot_drain("8 retire updates, fetch idle in a read slot", 0, 8, 0, 1, 6, 0, 0, 5, site, callee);
+
+    // two write-backs ahead of six retire updates: the write-backs take one cycle each, the first update two
+    write_slot_drain("2 write-backs then 6 retire updates", 2, 6, 0, 0, 4, 2, 0, 2, site, callee);
+
+    // four retire updates, then two write-backs: the first enters at 4 entries, the second is dropped at 5, and
+    // nothing is forced
+    write_slot_drain("4 retire updates then 2 write-backs", 2, 4, 1, 0, 0, 0, 1, 0, site, callee);
+
+    // one retire update every 42 cycles: the queue settles at 5 and 6, each update costs two lookup cycles,
+    // and be_ready never falls
+    reset_left = 2;
+    wait_cycles(3);
+    wait_ready();
+    fetch_mode = FETCH_SCRIPT;
+    filler_line = area + 40'h7000;
+    filler_lookups = 1;
+    c = cycle + 4;
+    for (int k = 0; k < 46; k++)
+      send_packet(KIND_RETIRE, retire_data(TYPE_COND, at(area + 40'h6400 + 40'(k), 5), 44'b0), c + 42 * k);
+    be_low_longest = 0;
+    wait_until(c + 42 * 6);
+    stat_accepted = 0;
+    stat_valid_cycles = 0;
+    stat_retires = 0;
+    stat_be_ready_low = 0;
+    counting = 1;
+    wait_until(c + 42 * 46);
+    counting = 0;
+    report_figures();
+    if (real'(stat_accepted) < 0.95 * real'(stat_valid_cycles))
+      fail($sformatf("%0d lookups in %0d cycles under one retire update per 42 cycles", stat_accepted, stat_valid_cycles));
+    if (be_low_longest != 0)
+      fail("be_ready fell under one retire update per 42 cycles");
+    filler_lookups = 0;
+    fetch_mode = FETCH_OFF;
+    wait_written();
+  endtask
+
   // CONFIGURATION: changes with lookups, recordings, expansions and credits in flight
   task automatic test_config();
     bit lowered;
@@ -3811,7 +3976,11 @@
   //                 under a pool of 3; spaced hits that keep the bound's conditions, where every first line
   //                 leaves two cycles after its prediction (V3); random redirects and program traffic
   //   idle_start    first lookup, packet, fill, access and credit after 20 idle cycles (R7)
-  //   backpressure  be_ready low at 7 held entries, write-backs dropped at 6
+  //   backpressure  be_ready low at 7 held entries; with the write slot, write-backs dropped at 5, a forced
+  //                 slot writes the oldest write-back and be_ready is low for 4 cycles at most
+  //   write_slot    ready-low cycles per drained entry (two per retire update, one per write-back) with a
+  //                 lookup in every cycle, and with fetch idle in a read slot; a write-back kept at 4 entries
+  //                 and dropped at 5; one retire update per 42 cycles at 0.95 lookups per cycle or more
   //   config        enables, window and pool changed with work in flight; pool lowered from 15 to 3 with
   //                 13 requests outstanding (V5)
   //   random        random settings, configuration changes and minimum-length resets from running traffic,
@@ -3871,6 +4040,7 @@
       "first_lines":  begin watchdog_cycles = cycle + 400000; test_first_lines(); end
       "idle_start":   begin watchdog_cycles = cycle + 2000;  test_idle_start();   end
       "backpressure": begin watchdog_cycles = cycle + 5000;  test_backpressure(); end
+      "write_slot":   begin watchdog_cycles = cycle + 6000;  test_write_slot();   end
       "config":       begin watchdog_cycles = cycle + 5000;  test_config();       end
       "random":       begin watchdog_cycles = cycle + 9000;  test_random();       end
       "return_way":   begin watchdog_cycles = cycle + 3000;  test_return_way();   end
@@ -3966,6 +4136,15 @@
     stat_fills = 0;
     stat_accesses = 0;
     stat_be_ready_low = 0;
+    be_low_run = 0;
+    be_low_longest = 0;
+    run_low_longest = 0;
+    run_fetch_idle = 0;
+    idle_in_read_slot = 0;
+    fetch_low_cycles = 0;
+    forced_retire = 0;
+    forced_writeback = 0;
+    fetch_low_last = 1'b0;
     stat_first_lines = 0;
     request_number = 0;
     main_entry = 44'b0;
@@ -3985,6 +4164,15 @@
     if (stat_first_lines != 0)
       report_first_lines("whole run", 0);
 
+    // With the write slot be_ready is low for at most 4 cycles in a row while a lookup is presented in every
+    // cycle, and for at most 5 with idle fetch cycles. Reset and the sweep do not count.
+    if (run_fetch_idle)
+      $display("be_ready longest low run %0d cycles, fetch idle in some cycles", run_low_longest);
+    else
+      $display("be_ready longest low run %0d cycles, a lookup presented in every cycle", run_low_longest);
+    if (run_low_longest > (run_fetch_idle ? 5 : 4))
+      fail($sformatf("be_ready low for %0d cycles in a row", run_low_longest));
+
     if (failures == 0) begin
       $display("FIGURE cycles %0d", cycle);
       $display("BENCH PASS");
@@ -3995,6 +4183,18 @@
     $finish(0);
   end
 
+  // The cycle after a forced ready-low cycle is an update slot, and the model's head at this negedge takes it.
+  always @(negedge clk) begin
+    if (fetch_low_last && model.update_queue.size() != 0) begin
+      if (model.update_queue[0].writeback)
+        forced_writeback++;
+      else
+        forced_retire++;
+    end
+    fetch_low_last = fetch_req_ready === 1'b0 && model_defined === 1'b1 && model_quiet !== 1'b1 && !model.stage1 &&
+                     !model.stage2 && cycle >= judge_from;
+  end
+
   // WATCHDOG
   initial begin
     @(negedge clk);
