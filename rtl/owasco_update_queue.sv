// Eight-entry in-order queue of retire updates and footprint write-backs, the only writer of the U-BTB and return buffer.
module owasco_update_queue (
  input  logic        unit_clk,
  input  logic        reset,
  // RETIRE UPDATE FROM THE PACKET REGISTER
  input  logic        packet_retire,
  input  logic [89:0] packet_data,
  // FOOTPRINT WRITE-BACK
  input  logic        writeback_valid,
  input  logic [7:0]  writeback_set,
  input  logic [1:0]  writeback_way,
  input  logic        writeback_kind,
  input  logic [31:0] writeback_word,
  // SLOT AND READ RESULT
  input  logic        select_update,
  input  logic        read_matched,
  input  logic [1:0]  chosen_way,
  input  logic [3:0]  chosen_stamp,
  input  logic        read_return_hit,
  // QUEUE STATE
  output logic        wants,
  output logic        read_slot,
  output logic        nonempty,
  output logic        room_five,       // fewer than five entries next cycle, before the write-back
  output logic        room_six,
  output logic        room_seven,
  output logic        writeback_enqueue,
  output logic [3:0]  alloc_count,
  output logic [45:2] head_addr,
  // ARRAY ACCESS OF THE HEAD
  output logic        update_write,
  output logic [7:0]  update_set,
  output logic [3:0]  update_entry_enable,
  output logic [3:0]  update_footprint_enable,
  output logic        update_cbtb_enable,
  output logic        update_return_enable,
  output logic [63:0] update_entry_word,
  output logic [31:0] update_footprint_word,
  output logic [31:0] update_return_word,
  // COPY EVENT OF THIS CYCLE
  output logic        event_valid,
  output logic        event_cancel,
  output logic [7:0]  event_set,
  output logic [1:0]  event_way,
  output logic        event_kind,
  output logic [11:0] event_vector
);

  localparam logic [1:0] TypeInvalidate = 2'b00;
  localparam logic [1:0] TypeReturn = 2'b11;

  typedef enum logic [1:0] {
    PhaseRead  = 2'd0,
    PhaseWait  = 2'd1,
    PhaseWrite = 2'd2
  } phase_t;

  // Retire entries hold be_data[89:0] as received: [1:0] type, [45:2] branch
  // address, [89:46] target. Write-back entries hold [31:0] word, [39:32] set,
  // [41:40] way and [42] kind.
  logic [7:0]       valid;
  logic [7:0]       is_writeback;
  logic [7:0][89:0] payload;
  logic [27:0]      order;             // one bit per pair i < j: entry i arrived first
  phase_t           phase;

  // AGE VIEW
  logic [7:0][7:0] older;

  function automatic int pair(input int low, input int high);
    return low * 7 - (low * (low - 1)) / 2 + high - low - 1;
  endfunction

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (i < j) begin
          older[i][j] = order[pair(i, j)];
        end else if (i > j) begin
          older[i][j] = !order[pair(j, i)];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // HEAD COPY
  // The head entry is copied into its own register one cycle ahead, so that
  // the array controls of the update path decode straight from flops.
  logic [7:0]  head;
  logic        head_valid;
  logic        head_writeback;
  logic [89:0] head_payload;

  assign nonempty = head_valid;
  assign wants = head_valid & (phase != PhaseWait);
  assign read_slot = head_valid & !head_writeback & (phase == PhaseRead);

  // HEAD FIELDS
  logic [1:0]  head_type;
  logic [45:2] head_target;
  logic [15:0] head_tag16;
  logic [26:0] head_tag27;
  logic [31:0] head_writeback_word;
  logic [7:0]  head_writeback_set;
  logic [1:0]  head_writeback_way;
  logic        head_writeback_kind;

  assign head_type = head_payload[1:0];
  assign head_addr = head_payload[45:2];
  assign head_target = head_payload[89:46];
  assign head_tag16 = head_addr[29:14] ^ head_addr[45:30];
  assign head_tag27 = head_addr[40:14] ^ {22'b0, head_addr[45:41]};
  assign head_writeback_word = head_payload[31:0];
  assign head_writeback_set = head_payload[39:32];
  assign head_writeback_way = head_payload[41:40];
  assign head_writeback_kind = head_payload[42];

  // READ RESULT
  // Captured at the end of the read cycle for the write slot that follows.
  logic       result_hit;
  logic [1:0] result_way;
  logic [3:0] result_stamp;
  logic       result_return_hit;

  always_ff @(posedge unit_clk) begin
    if (phase == PhaseWait) begin
      result_hit <= read_matched;
      result_way <= chosen_way;
      result_stamp <= chosen_stamp;
      result_return_hit <= read_return_hit;
    end
  end

  // WRITE SLOT
  logic       is_invalidate;
  logic       retire_entry_write;
  logic       retire_return_write;
  logic       write_phase;
  logic [3:0] result_way_select;
  logic [3:0] writeback_way_select;

  assign is_invalidate = head_type == TypeInvalidate;
  assign retire_entry_write = !is_invalidate | result_hit;
  assign retire_return_write = (head_type == TypeReturn) | (is_invalidate & result_return_hit);
  assign write_phase = !head_writeback & (phase == PhaseWrite);
  assign result_way_select = 4'b0001 << result_way;
  assign writeback_way_select = 4'b0001 << head_writeback_way;

  assign update_write = !read_slot;
  assign update_set = head_writeback ? head_writeback_set : head_addr[13:6];
  assign update_cbtb_enable = read_slot;

  always_comb begin
    if (read_slot) begin
      update_entry_enable = 4'b1111;
      update_footprint_enable = 4'b1111;
      update_return_enable = 1'b1;
    end else if (head_writeback) begin
      update_entry_enable = 4'b0000;
      update_footprint_enable = writeback_way_select;
      update_return_enable = 1'b0;
    end else begin
      update_entry_enable = result_way_select & {4{retire_entry_write}};
      update_footprint_enable = result_way_select & {4{!is_invalidate}};
      update_return_enable = retire_return_write;
    end
  end

  assign update_entry_word = is_invalidate ? 64'd0 : {1'b1, head_type, head_tag16, head_target, 1'b0};
  assign update_footprint_word = head_writeback ? head_writeback_word : {result_stamp, head_addr[5:2], 24'd0};
  assign update_return_word = is_invalidate ? 32'd0 : {1'b1, head_tag27, head_addr[5:2]};

  // COPY EVENT
  // A retire write to a U-BTB way cancels the copies of that way's word; a
  // write-back refreshes them.
  assign event_valid = select_update & (head_writeback | (write_phase & retire_entry_write));
  assign event_cancel = !head_writeback;
  assign event_set = update_set;
  assign event_way = head_writeback ? head_writeback_way : result_way;
  assign event_kind = head_writeback_kind;
  assign event_vector = head_writeback_kind ? head_writeback_word[23:12] : head_writeback_word[11:0];

  // PHASE AND ALLOCATION STAMP
  logic pop;
  logic allocate;

  assign pop = select_update & (head_writeback | write_phase);
  assign allocate = select_update & write_phase & !is_invalidate & !result_hit;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      phase <= PhaseRead;
      alloc_count <= 4'd0;
    end else begin
      if (allocate) begin
        alloc_count <= alloc_count + 4'd1;
      end
      case (phase)
        PhaseRead: begin
          if (select_update & read_slot) begin
            phase <= PhaseWait;
          end
        end
        PhaseWait: begin
          phase <= PhaseWrite;
        end
        default: begin
          if (select_update) begin
            phase <= PhaseRead;
          end
        end
      endcase
    end
  end

  // QUEUED WRITE-BACKS UNDER THIS CYCLE'S EVENT
  // A cancel removes them; a refresh replaces the other kind's field only,
  // because a queued write-back of the event's own kind is newer.
  logic [7:0] event_match;
  logic [7:0] remove;
  logic [7:0] refresh;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      event_match[i] = event_valid & valid[i] & is_writeback[i] & (payload[i][39:32] == event_set) & (payload[i][41:40] == event_way);
      remove[i] = event_match[i] & event_cancel;
      refresh[i] = event_match[i] & !event_cancel & (payload[i][42] != event_kind);
    end
  end

  // INCOMING WRITE-BACK
  // Dropped when the queue holds six or more entries at the start of the cycle.
  logic [3:0]  count;
  logic        writeback_match;
  logic [31:0] writeback_patched_word;

  always_comb begin
    count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      count = count + {3'd0, valid[i]};
    end
  end

  assign writeback_match = event_valid & (writeback_set == event_set) & (writeback_way == event_way);
  assign writeback_enqueue = writeback_valid & (count < 4'd6) & !(writeback_match & event_cancel);

  always_comb begin
    writeback_patched_word = writeback_word;
    if (writeback_match & !event_cancel & (writeback_kind != event_kind)) begin
      if (event_kind) begin
        writeback_patched_word[23:12] = event_vector;
      end else begin
        writeback_patched_word[11:0] = event_vector;
      end
    end
  end

  // FREE ENTRIES
  // The retire update takes the lowest free entry and the write-back the next.
  logic [7:0] retire_insert;
  logic [7:0] writeback_insert;
  logic [7:0] first_free;
  logic [7:0] second_free;
  logic       found_first;
  logic       found_second;

  always_comb begin
    first_free = 8'd0;
    second_free = 8'd0;
    found_first = 1'b0;
    found_second = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (!valid[i] && found_first && !found_second) begin
        second_free[i] = 1'b1;
        found_second = 1'b1;
      end
      if (!valid[i] && !found_first) begin
        first_free[i] = 1'b1;
        found_first = 1'b1;
      end
    end
  end

  assign retire_insert = first_free & {8{packet_retire}};
  assign writeback_insert = (packet_retire ? second_free : first_free) & {8{writeback_enqueue}};

  // ENTRIES
  // The write-back valid comes late in the cycle, so the room flags are
  // taken without it and the write-back is added in the back end's last mux.
  logic [7:0] valid_kept;
  logic [7:0] valid_base;
  logic [7:0] valid_next;
  logic [3:0] count_base;

  assign valid_kept = valid & ~(head & {8{pop}}) & ~remove;
  assign valid_base = valid_kept | retire_insert;
  assign valid_next = valid_base | writeback_insert;

  always_comb begin
    count_base = 4'd0;
    for (int i = 0; i < 8; i++) begin
      count_base = count_base + {3'd0, valid_base[i]};
    end
  end

  assign room_five = count_base < 4'd5;
  assign room_six = count_base < 4'd6;
  assign room_seven = count_base < 4'd7;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      valid <= 8'd0;
    end else begin
      valid <= valid_next;
    end
  end

  logic [7:0][89:0] payload_patched;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      payload_patched[i] = payload[i];
      if (refresh[i] & event_kind) begin
        payload_patched[i][23:12] = event_vector;
      end
      if (refresh[i] & !event_kind) begin
        payload_patched[i][11:0] = event_vector;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (retire_insert[i]) begin
        payload[i] <= packet_data;
        is_writeback[i] <= 1'b0;
      end else if (writeback_insert[i]) begin
        payload[i] <= {47'd0, writeback_kind, writeback_way, writeback_set, writeback_patched_word};
        is_writeback[i] <= 1'b1;
      end else begin
        payload[i] <= payload_patched[i];
      end
    end
  end

  // NEXT HEAD
  // The oldest entry kept this cycle, else the retire update arriving now,
  // else the arriving write-back.
  logic [7:0]  oldest_kept;
  logic        any_kept;
  logic [89:0] oldest_payload;
  logic        oldest_writeback;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      oldest_kept[i] = valid_kept[i];
      for (int j = 0; j < 8; j++) begin
        if (j != i) begin
          oldest_kept[i] = oldest_kept[i] & (!valid_kept[j] | older[i][j]);
        end
      end
    end
  end

  always_comb begin
    oldest_payload = '0;
    oldest_writeback = 1'b0;
    for (int i = 0; i < 8; i++) begin
      oldest_payload = oldest_payload | (payload_patched[i] & {90{oldest_kept[i]}});
      oldest_writeback = oldest_writeback | (is_writeback[i] & oldest_kept[i]);
    end
  end

  assign any_kept = |valid_kept;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      head <= 8'd0;
    end else begin
      head_valid <= any_kept | packet_retire | writeback_enqueue;
      if (any_kept) begin
        head <= oldest_kept;
      end else begin
        head <= packet_retire ? retire_insert : writeback_insert;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (any_kept) begin
      head_payload <= oldest_payload;
      head_writeback <= oldest_writeback;
    end else if (packet_retire) begin
      head_payload <= packet_data;
      head_writeback <= 1'b0;
    end else begin
      head_payload <= {47'd0, writeback_kind, writeback_way, writeback_set, writeback_patched_word};
      head_writeback <= 1'b1;
    end
  end

  // AGE ORDER
  // A new entry is younger than every entry present; of two new entries the
  // retire update is the older.
  always_ff @(posedge unit_clk) begin
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        if (retire_insert[i] | writeback_insert[i]) begin
          order[pair(i, j)] <= retire_insert[i] & writeback_insert[j];
        end else if (retire_insert[j] | writeback_insert[j]) begin
          order[pair(i, j)] <= 1'b1;
        end
      end
    end
  end

endmodule
