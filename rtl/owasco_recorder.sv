// Footprint recorder that follows the L1-I access stream behind each predicted branch.
module owasco_recorder (
  input  logic        clk,
  input  logic        unit_clk,
  input  logic        access_clk,
  input  logic        clear,
  input  logic        recorder_enable,
  input  logic [4:0]  window,
  input  logic        flush,
  input  logic        restart,
  input  logic        record_valid,
  input  logic        record_kind,
  input  logic [45:6] record_base,
  input  logic [45:6] record_branch,
  input  logic [7:0]  record_set,
  input  logic [1:0]  record_way,
  input  logic [31:0] record_word,
  input  logic        event_valid,
  input  logic        event_cancel,
  input  logic [7:0]  event_set,
  input  logic [1:0]  event_way,
  input  logic        event_kind,
  input  logic [11:0] event_vector,
  input  logic        l1i_access_valid,
  input  logic [45:6] l1i_access_addr,
  output logic        busy,
  output logic        writeback_valid,
  output logic [7:0]  writeback_set,
  output logic [1:0]  writeback_way,
  output logic        writeback_kind,
  output logic [31:0] writeback_word
);

  localparam int DEPTH = 8;
  localparam int ORDER_BITS = DEPTH * (DEPTH - 1) / 2;

  function automatic int order_index(int older, int younger);
    return older * (2 * DEPTH - older - 1) / 2 + (younger - older - 1);
  endfunction

  function automatic logic [31:0] patch_word(logic [31:0] word, logic kind, logic [11:0] vector);
    logic [31:0] patched;
    patched = word;
    if (kind) begin
      patched[23:12] = vector;
    end else begin
      patched[11:0] = vector;
    end
    return patched;
  endfunction

  logic active;
  assign active = recorder_enable && !flush;

  // ACCESS BEAT CAPTURE
  logic        access_valid_q;
  logic [45:6] access_line_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      access_valid_q <= 1'b0;
    end else begin
      access_valid_q <= l1i_access_valid;
    end
  end

  always_ff @(posedge access_clk) begin
    access_line_q <= l1i_access_addr;
  end

  // RECORDING STORAGE
  logic [DEPTH-1:0]      entry_valid_q;
  logic [DEPTH-1:0]      entry_kind_q;
  logic [45:6]           entry_base_q [DEPTH];
  logic [45:6]           entry_branch_q [DEPTH];
  logic [7:0]            entry_set_q [DEPTH];
  logic [1:0]            entry_way_q [DEPTH];
  logic [31:0]           entry_word_q [DEPTH];
  logic [ORDER_BITS-1:0] order_q;          // bit set when the lower-numbered entry is older
  logic [DEPTH-1:0]      entry_seen_q;     // the last beat showed the entry's branch line
  logic [DEPTH-1:0]      entry_redirected_q;   // held when a later restart lookup merged

  // The merge stage's recording lands in a free-clocked slot first, because the unit gate is
  // set a cycle ahead. That slot counts as the youngest queue entry until it moves in.
  logic        incoming_valid_q;
  logic        incoming_kind_q;
  logic [45:6] incoming_base_q;
  logic [45:6] incoming_branch_q;
  logic [7:0]  incoming_set_q;
  logic [1:0]  incoming_way_q;
  logic [31:0] incoming_word_q;

  // The oldest and second-oldest stored entries are found a cycle early and kept one-hot, which
  // keeps the age compare off the write-back path.
  logic [DEPTH-1:0] head_select_q;
  logic [DEPTH-1:0] second_select_q;
  logic             stored_any_q;

  logic head_open_q;
  logic head_armed_q;      // its branch line was seen, so its base may open it
  logic [5:0] head_count_q;
  logic [11:0] head_vector_q;

  // AGE ORDER
  logic [DEPTH-1:0] older_than [DEPTH];    // older_than[entry][other]: other is older than entry
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int other = 0; other < DEPTH; other++) begin
        if (other < entry) begin
          older_than[entry][other] = order_q[order_index(other, entry)];
        end else if (other > entry) begin
          older_than[entry][other] = !order_q[order_index(entry, other)];
        end else begin
          older_than[entry][other] = 1'b0;
        end
      end
    end
  end

  // QUEUE POSITIONS
  logic stored_several;
  logic head_is_incoming;
  logic second_is_incoming;
  logic head_exists;
  assign stored_several = second_select_q != '0;
  assign head_is_incoming = !stored_any_q && incoming_valid_q;
  assign second_is_incoming = stored_any_q && !stored_several && incoming_valid_q;
  assign head_exists = stored_any_q || incoming_valid_q;

  // HEAD FIELDS
  logic        head_kind;
  logic [45:6] head_base;
  logic [7:0]  head_set;
  logic [1:0]  head_way;
  logic [31:0] head_word;
  always_comb begin
    head_kind = (head_is_incoming && incoming_kind_q) || (head_select_q & entry_kind_q) != '0;
    head_base = head_is_incoming ? incoming_base_q : '0;
    head_set = head_is_incoming ? incoming_set_q : '0;
    head_way = head_is_incoming ? incoming_way_q : '0;
    head_word = head_is_incoming ? incoming_word_q : '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_base = head_base | (entry_base_q[entry] & {40{head_select_q[entry]}});
      head_set = head_set | (entry_set_q[entry] & {8{head_select_q[entry]}});
      head_way = head_way | (entry_way_q[entry] & {2{head_select_q[entry]}});
      head_word = head_word | (entry_word_q[entry] & {32{head_select_q[entry]}});
    end
  end

  // COPY EVENTS
  logic head_cancelled;
  logic head_refreshed;
  logic incoming_cancelled;
  logic incoming_refreshed;
  assign head_cancelled = event_valid && event_cancel && event_set == head_set && event_way == head_way;
  assign head_refreshed = event_valid && !event_cancel && event_set == head_set && event_way == head_way;
  assign incoming_cancelled = event_valid && event_cancel && event_set == incoming_set_q && event_way == incoming_way_q;
  assign incoming_refreshed = event_valid && !event_cancel && event_set == incoming_set_q && event_way == incoming_way_q;

  logic [DEPTH-1:0] entry_cancelled;
  logic [DEPTH-1:0] entry_refreshed;
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_cancelled[entry] = event_valid && event_cancel && event_set == entry_set_q[entry] && event_way == entry_way_q[entry];
      entry_refreshed[entry] = event_valid && !event_cancel && event_set == entry_set_q[entry] && event_way == entry_way_q[entry];
    end
  end

  // LINE COMPARES
  // Every entry is compared with the beat's line and the registered selects pick the results,
  // which keeps the selects' wide fan-out off the write-back path.
  logic [DEPTH-1:0] entry_at_base;
  logic [DEPTH-1:0] entry_at_branch;
  logic             incoming_at_base;
  logic             incoming_at_branch;
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_at_base[entry] = access_line_q == entry_base_q[entry];
      entry_at_branch[entry] = access_line_q == entry_branch_q[entry];
    end
  end
  assign incoming_at_base = access_line_q == incoming_base_q;
  assign incoming_at_branch = access_line_q == incoming_branch_q;

  logic at_head_base;
  logic at_head_branch;
  assign at_head_base = (head_is_incoming && incoming_at_base) || (head_select_q & entry_at_base) != '0;
  assign at_head_branch = (head_is_incoming && incoming_at_branch) || (head_select_q & entry_at_branch) != '0;

  // LATER RECORDINGS
  // A beat can show the branch line of any recording behind the head, when fetch never read
  // the ones between. The first such recording in age order is the one the stream follows.
  // Its base closes an open head only after its branch line came in the beat before, except
  // for the second, which the stream reaches in order.
  logic [DEPTH-1:0] later_entries;
  logic [DEPTH-1:0] later_branch;
  logic [DEPTH-1:0] later_base;
  logic             incoming_later;
  logic             incoming_later_branch;
  logic             incoming_later_base;
  assign later_entries = entry_valid_q & ~head_select_q;
  assign later_branch = later_entries & entry_at_branch;
  assign later_base = later_entries & entry_at_base & (second_select_q | entry_seen_q);
  assign incoming_later = incoming_valid_q && !head_is_incoming;
  assign incoming_later_branch = incoming_later && incoming_at_branch;
  assign incoming_later_base = second_is_incoming && incoming_at_base;

  logic [DEPTH-1:0] first_branch;
  logic [DEPTH-1:0] first_base;
  logic [DEPTH-1:0] ahead_of_branch;
  logic [DEPTH-1:0] ahead_of_base;
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      first_branch[entry] = later_branch[entry] && (later_branch & older_than[entry]) == '0;
      first_base[entry] = later_base[entry] && (later_base & older_than[entry]) == '0;
      ahead_of_branch[entry] = !later_branch[entry] && (later_branch & older_than[entry]) == '0;
      ahead_of_base[entry] = !later_base[entry] && (later_base & older_than[entry]) == '0;
    end
  end

  logic any_later_branch;
  logic any_later_base;
  logic incoming_first_branch;
  logic incoming_first_base;
  assign any_later_branch = later_branch != '0 || incoming_later_branch;
  assign any_later_base = later_base != '0 || incoming_later_base;
  assign incoming_first_branch = incoming_later_branch && later_branch == '0;
  assign incoming_first_base = incoming_later_base && later_base == '0;

  // ACCESS BEAT AGAINST THE HEAD
  // A pending head is armed by its own branch line and only an armed head opens on its base.
  // The branch line tells a lagging access stream, which still has to reach the branch, from a
  // fetch redirect that left it behind.
  logic beat;
  logic head_pending;
  assign beat = access_valid_q && active && head_exists;
  assign head_pending = !head_open_q && !head_armed_q;

  logic reach_later;
  logic mark_head;
  logic reach_head;
  logic arm_head;
  logic abandon_head;
  logic pass_head;
  assign reach_later = beat && head_open_q && any_later_base;
  assign mark_head = beat && head_open_q && !any_later_base;
  assign reach_head = beat && head_armed_q && at_head_base;
  assign arm_head = beat && !head_open_q && !reach_head && at_head_branch;
  assign abandon_head = beat && head_armed_q && !at_head_base && !at_head_branch;   // branch not followed
  assign pass_head = beat && head_pending && !at_head_branch && any_later_branch;

  logic [45:6] distance;
  logic        in_window;
  logic [11:0] mark_bit;
  assign distance = access_line_q - head_base;
  assign in_window = distance[45:10] == '0 && distance[9:6] != 4'd0 && distance[9:6] <= 4'd12;
  assign mark_bit = in_window ? 12'd1 << (distance[9:6] - 4'd1) : 12'd0;

  logic [11:0] marked_vector;
  logic [5:0]  marked_count;
  logic        window_done;
  assign marked_vector = head_vector_q | mark_bit;
  assign marked_count = head_count_q + 6'd1;
  assign window_done = marked_count > {1'b0, window};

  logic close_by_window;
  logic head_leaves;
  logic [11:0] close_vector;
  logic [11:0] stored_field;
  assign close_by_window = mark_head && window_done;
  assign head_leaves = reach_later || close_by_window || abandon_head || pass_head;
  assign close_vector = close_by_window ? marked_vector : head_vector_q;
  assign stored_field = head_kind ? head_word[23:12] : head_word[11:0];

  // WRITE-BACK
  // A refresh of the other footprint in the same cycle is folded in here, as for any queued copy.
  logic [31:0] closed_word;
  assign closed_word = patch_word(head_word, head_kind, close_vector);

  assign writeback_valid = (close_by_window || reach_later) && close_vector != stored_field && !head_cancelled;
  assign writeback_set = head_set;
  assign writeback_way = head_way;
  assign writeback_kind = head_kind;
  assign writeback_word = (head_refreshed && event_kind != head_kind) ? patch_word(closed_word, event_kind, event_vector) : closed_word;

  // ROOM FOR THE INCOMING RECORDING
  // A restart lookup tells that fetch may have left the path of every recording held before it. When all
  // entries are held, the incoming recording takes the entry of the youngest such recording that is pending,
  // and is itself dropped when there is none. A lagging stream still reaches the older recordings, and
  // recordings that fetch never reads cannot keep later paths out. Either drop acts as a cancel would.
  logic restart_q;

  always_ff @(posedge clk) begin
    restart_q <= restart;
  end

  logic [DEPTH-1:0] replaceable;
  logic [DEPTH-1:0] youngest_replaceable;
  assign replaceable = entry_valid_q & (entry_redirected_q | {DEPTH{restart_q}}) & ~(head_pending ? '0 : head_select_q);
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      youngest_replaceable[entry] = replaceable[entry];
      for (int other = 0; other < DEPTH; other++) begin
        if (replaceable[other] && older_than[other][entry]) begin
          youngest_replaceable[entry] = 1'b0;
        end
      end
    end
  end

  logic             move_in;
  logic             queue_full;
  logic             incoming_dropped;
  logic             drop_head;
  logic [DEPTH-1:0] dropped;
  assign move_in = incoming_valid_q && !incoming_cancelled;
  assign queue_full = entry_valid_q == '1;
  assign incoming_dropped = move_in && queue_full && replaceable == '0;
  assign dropped = (move_in && queue_full) ? youngest_replaceable : '0;
  assign drop_head = (dropped & head_select_q) != '0;

  // SKIP TO A LATER RECORDING
  // Every recording ahead of the one that the beat reaches is dropped without a write-back.
  logic             skip_by_branch;
  logic [DEPTH-1:0] target_select;
  logic             incoming_target;
  logic [DEPTH-1:0] skipped;
  logic             target_cancelled;
  assign skip_by_branch = (pass_head || abandon_head || close_by_window) && any_later_branch;
  assign target_select = reach_later ? first_base : skip_by_branch ? first_branch : '0;
  assign incoming_target = (reach_later && incoming_first_base) || (skip_by_branch && incoming_first_branch);
  assign skipped = reach_later ? ahead_of_base : skip_by_branch ? ahead_of_branch : '0;
  assign target_cancelled = (target_select & (entry_cancelled | dropped)) != '0 || (incoming_target && (incoming_cancelled || incoming_dropped));

  // HEAD STATE
  // The state that a beat gives a cancelled or dropped head leaves with it, so the recording after it starts
  // pending.
  logic keep_open;
  logic open_later;
  logic open_head;
  logic keep_armed;
  logic arm_later;
  assign keep_open = head_open_q && !head_leaves && !head_cancelled;
  assign open_later = reach_later && !target_cancelled;
  assign open_head = reach_head && !head_cancelled;
  assign keep_armed = (arm_head || (head_armed_q && !beat)) && !head_cancelled && !drop_head;
  assign arm_later = skip_by_branch && !target_cancelled;

  always_ff @(posedge unit_clk) begin
    if (clear || !active) begin
      head_open_q <= 1'b0;
      head_armed_q <= 1'b0;
    end else begin
      head_open_q <= keep_open || open_later || open_head;
      head_armed_q <= keep_armed || arm_later;
    end
  end

  // COUNT
  logic restart_count;
  assign restart_count = open_later || open_head || head_leaves || head_cancelled;

  always_ff @(posedge unit_clk) begin
    if (clear || !active || restart_count) begin
      head_count_q <= '0;
    end else if (mark_head) begin
      head_count_q <= marked_count;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (open_later || open_head) begin
      head_vector_q <= '0;
    end else if (mark_head) begin
      head_vector_q <= marked_vector;
    end
  end

  // INCOMING SLOT
  // Every recording of an on-path lookup enters. Room is made when it moves in.
  always_ff @(posedge clk) begin
    if (clear || !active) begin
      incoming_valid_q <= 1'b0;
    end else begin
      incoming_valid_q <= record_valid;
    end
  end

  // Words from the merge stage already carry this cycle's copy event, so none is applied here.
  // The slot data loads in every cycle, as it is read only in the cycle after a valid.
  always_ff @(posedge clk) begin
    incoming_kind_q <= record_kind;
    incoming_base_q <= record_base;
    incoming_branch_q <= record_branch;
    incoming_set_q <= record_set;
    incoming_way_q <= record_way;
    incoming_word_q <= record_word;
  end

  // QUEUE UPDATE
  // The incoming recording takes the lowest free entry and becomes the youngest.
  logic [DEPTH-1:0] free_entries;
  logic [DEPTH-1:0] insert_select;
  assign free_entries = ~entry_valid_q;
  assign insert_select = !move_in ? '0 : queue_full ? dropped : (free_entries & (~free_entries + 1'b1));

  logic [31:0] incoming_word;
  assign incoming_word = incoming_refreshed ? patch_word(incoming_word_q, event_kind, event_vector) : incoming_word_q;

  logic [DEPTH-1:0] survivors;
  assign survivors = entry_valid_q & ~entry_cancelled & ~(head_leaves ? head_select_q : '0) & ~skipped & ~dropped;

  always_ff @(posedge unit_clk) begin
    if (clear || !active) begin
      entry_valid_q <= '0;
    end else begin
      entry_valid_q <= survivors | insert_select;
    end
  end

  // NEXT HEAD AND SECOND
  // The inserted entry is the youngest, so it leads only when no stored entry survives.
  logic [DEPTH-1:0] next_head;
  logic [DEPTH-1:0] next_second;
  logic [DEPTH-1:0] survivors_after_head;
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      next_head[entry] = survivors[entry] && (survivors & older_than[entry]) == '0;
    end
    survivors_after_head = survivors & ~next_head;
    for (int entry = 0; entry < DEPTH; entry++) begin
      next_second[entry] = survivors_after_head[entry] && (survivors_after_head & older_than[entry]) == '0;
    end
    if (survivors == '0) begin
      next_head = insert_select;
    end else if (survivors_after_head == '0) begin
      next_second = insert_select;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (clear || !active) begin
      stored_any_q <= 1'b0;
      head_select_q <= '0;
      second_select_q <= '0;
    end else begin
      stored_any_q <= (survivors | insert_select) != '0;
      head_select_q <= next_head;
      second_select_q <= next_second;
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (insert_select[entry]) begin
        entry_kind_q[entry] <= incoming_kind_q;
        entry_base_q[entry] <= incoming_base_q;
        entry_branch_q[entry] <= incoming_branch_q;
        entry_set_q[entry] <= incoming_set_q;
        entry_way_q[entry] <= incoming_way_q;
        entry_word_q[entry] <= incoming_word;
      end else if (entry_refreshed[entry]) begin
        entry_word_q[entry] <= patch_word(entry_word_q[entry], event_kind, event_vector);
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (insert_select[entry]) begin
        entry_redirected_q[entry] <= 1'b0;
      end else if (restart_q) begin
        entry_redirected_q[entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (insert_select[entry]) begin
        entry_seen_q[entry] <= beat && incoming_at_branch;
      end else if (beat) begin
        entry_seen_q[entry] <= entry_at_branch[entry];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int older = 0; older < DEPTH; older++) begin
      for (int younger = older + 1; younger < DEPTH; younger++) begin
        if (insert_select[younger]) begin
          order_q[order_index(older, younger)] <= 1'b1;
        end else if (insert_select[older]) begin
          order_q[order_index(older, younger)] <= 1'b0;
        end
      end
    end
  end

  assign busy = stored_any_q || incoming_valid_q;

endmodule
