module owasco_btb_model #(
  parameter int FILTER_ENTRIES = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fetch_req_valid,
  input  logic         fetch_req_restart,
  input  logic [45:0]  fetch_req_addr,
  input  logic         l1i_fill_valid,
  input  logic [45:6]  l1i_fill_addr,
  input  logic [399:0] l1i_fill_predecode,
  input  logic         l1i_access_valid,
  input  logic [45:6]  l1i_access_addr,
  input  logic [1:0]   l1i_pf_credit,
  input  logic         be_valid,
  input  logic [1:0]   be_kind,
  input  logic [95:0]  be_data,
  output logic         fetch_req_ready,
  output logic         fetch_pred_valid,
  output logic         fetch_pred_hit,
  output logic [1:0]   fetch_pred_type,
  output logic [3:0]   fetch_pred_offset,
  output logic [45:0]  fetch_pred_target,
  output logic         l1i_pf0_valid,
  output logic [45:6]  l1i_pf0_addr,
  output logic         l1i_pf1_valid,
  output logic [45:6]  l1i_pf1_addr,
  output logic         be_ready,
  output logic         defined,          // outputs are meaningful (a reset has acted)
  output logic         in_reset_or_sweep, // stage 2 of the reset pipeline or the sweep
  output logic [3:0]   free_credits,     // prefetch credit count, for bench assertions
  output logic [3:0]   queue_count,      // update queue occupancy, for bench assertions
  output logic         expansion_started // the prediction now leaving started an expansion
);

  // ENCODINGS
  localparam logic [1:0] TYPE_COND   = 2'b00;
  localparam logic [1:0] TYPE_CALL   = 2'b01;
  localparam logic [1:0] TYPE_JUMP   = 2'b10;
  localparam logic [1:0] TYPE_RETURN = 2'b11;

  localparam logic [1:0] KIND_RETIRE = 2'b00;
  localparam logic [1:0] KIND_FLUSH  = 2'b01;
  localparam logic [1:0] KIND_CONFIG = 2'b10;

  localparam logic CALLFP = 1'b0;
  localparam logic RETFP  = 1'b1;

  typedef struct packed {
    logic [43:0] ret;           // return address [45:2]
    logic [7:0]  set;
    logic [1:0]  way;
    logic [3:0]  offset;
    logic [31:0] word;
    logic        word_valid;
  } stack_entry_t;

  typedef struct packed {
    logic        valid;
    logic        cancel;        // 1 retire write, 0 footprint write-back
    logic [7:0]  set;
    logic [1:0]  way;
    logic        kind;
    logic [11:0] vector;
  } copy_event_t;

  typedef struct packed {
    logic        writeback;
    logic [1:0]  update_type;
    logic [43:0] branch;        // branch address [45:2]
    logic [43:0] target;        // target [45:2]
    logic [7:0]  set;
    logic [1:0]  way;
    logic        kind;
    logic [31:0] word;
  } update_entry_t;

  typedef struct packed {
    logic        open;
    logic        armed;         // branch line seen while pending
    logic        kind;
    logic [39:0] base;
    logic [39:0] branch;        // line of the lookup that made it
    logic        branch_seen;   // the last beat it saw showed its branch line
    logic [7:0]  set;
    logic [1:0]  way;
    logic [31:0] word;
    logic [5:0]  count;
    logic [11:0] vector;
    logic        redirected;    // held when a later on-path restart lookup merged
    logic        drop;          // dropped at the end of this cycle for a full queue
  } recording_t;

  typedef struct packed {
    logic [39:0] base;
    logic [12:0] pending;
    logic        first_sent;
    longint      merge_cycle;
  } expansion_t;

  // What became of the first line of each expansion, for the bench
  localparam logic [2:0] FIRST_SENT       = 3'd0;
  localparam logic [2:0] FIRST_FILTERED   = 3'd1;  // every line was sent before
  localparam logic [2:0] FIRST_QUEUE_FULL = 3'd2;
  localparam logic [2:0] FIRST_DISABLED   = 3'd3;

  typedef struct packed {
    longint      merge_cycle;
    longint      cycle;          // of the selection or the drop
    logic [2:0]  outcome;
    logic [39:0] line;
  } first_line_t;

  // HASHES AND WORD FIELDS
  function automatic logic [15:0] ubtb_tag(input logic [45:0] a);
    return a[29:14] ^ a[45:30];
  endfunction

  function automatic logic [26:0] rb_tag(input logic [45:0] a);
    return a[40:14] ^ {22'b0, a[45:41]};
  endfunction

  function automatic logic [14:0] cbtb_tag(input logic [45:0] a);
    return a[27:13] ^ a[42:28] ^ {12'b0, a[45:43]};
  endfunction

  function automatic logic [11:0] field_of(input logic [31:0] word, input logic kind);
    return (kind == RETFP) ? word[23:12] : word[11:0];
  endfunction

  function automatic logic [31:0] with_field(input logic [31:0] word, input logic kind, input logic [11:0] vector);
    logic [31:0] patched;
    patched = word;
    if (kind == RETFP)
      patched[23:12] = vector;
    else
      patched[11:0] = vector;
    return patched;
  endfunction

  // ARRAYS
  logic [63:0] way_entry     [4][256];
  logic [31:0] way_footprint [4][256];
  logic [63:0] cbtb_slot     [2][128];
  logic [31:0] return_buffer [256];

  // RESET AND SWEEP
  logic       stage1, stage2;
  logic       sweep_active;
  logic [7:0] sweep_index;
  logic       seen_reset;
  longint     cycle;

  // CONFIGURATION
  logic       ubtb_enable, cbtb_enable, prefetch_enable, recorder_enable;
  logic [4:0] window;
  logic [3:0] pool;

  // BACK-END PACKET REGISTER
  logic        packet_valid;
  logic [1:0]  packet_kind;
  logic [95:0] packet_data;

  // LOOKUP PIPELINE
  logic        request_valid, request_restart;
  logic [45:0] request_addr;

  logic        read_valid, read_restart;
  logic [45:0] read_addr;
  logic [63:0] read_entry [4];
  logic [31:0] read_footprint [4];
  logic [63:0] read_cbtb [2];
  logic [31:0] read_return;

  logic        merge_valid, merge_restart;
  logic [45:0] merge_addr;
  logic        merge_u_valid;
  logic [1:0]  merge_u_way;
  logic [1:0]  merge_u_type;
  logic [43:0] merge_u_target;
  logic [31:0] merge_u_word;
  logic [3:0]  merge_u_offset;
  logic        merge_c_valid;
  logic [3:0]  merge_c_offset;
  logic [43:0] merge_c_target;
  logic        merge_r_valid;
  logic [3:0]  merge_r_offset;

  // PATH STATE AND RETURN STACK
  logic        path_on;
  logic [43:0] allowed0, allowed1;
  logic        allowed1_valid;
  logic [2:0]  shadow;
  logic [1:0]  flush_hold;      // merge cycles after f+1 still held off path by a flush
  stack_entry_t return_stack [$];

  // UPDATE PATH
  update_entry_t update_queue [$];
  logic        head_read_done;
  longint      head_read_cycle;
  logic        head_matched;
  logic [1:0]  head_way;
  logic [3:0]  head_stamp;
  logic        head_rb_matched;
  logic [3:0]  alloc_count;
  copy_event_t event_prev;

  logic        fill_reg_valid;
  logic [45:6] fill_reg_addr;
  logic [399:0] fill_reg_predecode;
  logic        refill_valid;
  logic [6:0]  refill_set;
  logic [63:0] refill_word0, refill_word1;

  // RECORDER
  recording_t  recordings [$];
  logic        access_reg_valid;
  logic [39:0] access_reg_line;

  // EXPANDER, FILTER AND CREDITS
  logic        compare_valid;
  expansion_t  compare_expansion;
  logic        mask_valid;
  expansion_t  mask_expansion;
  logic        mask_match0 [FILTER_ENTRIES];
  logic        mask_match1 [FILTER_ENTRIES];
  expansion_t  expansion_queue [$];
  logic        filter_valid [FILTER_ENTRIES];
  logic [35:0] filter_tag   [FILTER_ENTRIES];
  logic [15:0] filter_mask  [FILTER_ENTRIES];
  int          filter_pointer;
  int          outstanding;     // prefetch requests not yet returned by the L1-I
  int          free_count;
  logic [1:0]  credit_reg;

  // counters read by the bench report
  longint      count_recordings;
  longint      count_writebacks;
  longint      count_writebacks_dropped;
  longint      count_expansions;
  first_line_t first_lines [$];  // emptied by the bench

  // per-cycle values
  copy_event_t event_now;
  logic        flush_now;
  logic        quiet;
  int          queue_count_start;
  logic        room_needed;
  logic        restart_now;     // an on-path restart lookup merged
  recording_t  newest_recording;
  logic        new_recording_valid;
  recording_t  new_recording;
  logic        new_expansion_valid;
  expansion_t  new_expansion;
  logic        writeback_valid;
  update_entry_t writeback_entry;
  int          sent_lines;

  // CONFIGURATION PACKET
  task automatic apply_config();
    logic [3:0] requested;
    ubtb_enable     = packet_data[0];
    cbtb_enable     = packet_data[1];
    prefetch_enable = packet_data[2];
    recorder_enable = packet_data[3];
    window          = packet_data[8:4];
    requested       = packet_data[12:9];
    pool            = (requested < 4'd3) ? 4'd3 : requested;
  endtask

  // UPDATE-PATH SLOT
  task automatic update_slot(output logic used);
    update_entry_t head;
    logic [45:0]   branch_addr;
    logic [7:0]    set;
    logic [3:0]    offset;
    logic [15:0]   tag16;
    logic [26:0]   tag27;
    logic [3:0]    stamp;
    logic [3:0]    best_age;
    logic          found_invalid;
    used = 1'b0;
    if (update_queue.size() == 0)
      return;
    head = update_queue[0];

    if (head.writeback) begin
      way_footprint[head.way][head.set] = head.word;
      event_now = '{valid: 1'b1, cancel: 1'b0, set: head.set, way: head.way, kind: head.kind,
                    vector: field_of(head.word, head.kind)};
      void'(update_queue.pop_front());
      used = 1'b1;
      return;
    end

    branch_addr = {head.branch, 2'b00};
    set    = branch_addr[13:6];
    offset = branch_addr[5:2];
    tag16  = ubtb_tag(branch_addr);
    tag27  = rb_tag(branch_addr);

    // read slot
    if (!head_read_done) begin
      head_matched = 1'b0;
      head_way = 2'd0;
      for (int w = 3; w >= 0; w--) begin
        if (way_entry[w][set][63] && way_entry[w][set][60:45] == tag16 && way_footprint[w][set][27:24] == offset) begin
          head_matched = 1'b1;
          head_way = 2'(w);
        end
      end
      head_stamp = way_footprint[head_way][set][31:28];
      if (!head_matched) begin
        found_invalid = 1'b0;
        for (int w = 3; w >= 0; w--) begin
          if (!way_entry[w][set][63]) begin
            found_invalid = 1'b1;
            head_way = 2'(w);
          end
        end
        if (!found_invalid) begin
          best_age = 4'(alloc_count - way_footprint[0][set][31:28]);
          head_way = 2'd0;
          for (int w = 1; w < 4; w++) begin
            if (4'(alloc_count - way_footprint[w][set][31:28]) > best_age) begin
              best_age = 4'(alloc_count - way_footprint[w][set][31:28]);
              head_way = 2'(w);
            end
          end
        end
      end
      head_rb_matched = return_buffer[set][31] && return_buffer[set][30:4] == tag27 && return_buffer[set][3:0] == offset;
      head_read_done = 1'b1;
      head_read_cycle = cycle;
      used = 1'b1;
      return;
    end

    // write slot, no earlier than two cycles after the read
    if (cycle < head_read_cycle + 2)
      return;
    if (head.update_type != TYPE_COND) begin
      if (head_matched) begin
        stamp = head_stamp;
      end else begin
        stamp = alloc_count;
        alloc_count = alloc_count + 4'd1;
      end
      way_entry[head_way][set] = {1'b1, head.update_type, tag16, head.target, 1'b0};
      way_footprint[head_way][set] = {stamp, offset, 24'b0};
      if (head.update_type == TYPE_RETURN)
        return_buffer[set] = {1'b1, tag27, offset};
      event_now = '{valid: 1'b1, cancel: 1'b1, set: set, way: head_way, kind: CALLFP, vector: 12'b0};
    end else begin
      if (head_matched) begin
        way_entry[head_way][set] = 64'b0;
        event_now = '{valid: 1'b1, cancel: 1'b1, set: set, way: head_way, kind: CALLFP, vector: 12'b0};
      end
      if (head_rb_matched)
        return_buffer[set] = 32'b0;
    end
    void'(update_queue.pop_front());
    head_read_done = 1'b0;
    used = 1'b1;
  endtask

  // COPY EVENT ON ONE WORD
  function automatic void patch_word(input copy_event_t ev, input logic [7:0] set, input logic [1:0] way,
                                     inout logic [31:0] word, inout logic word_valid);
    if (!ev.valid || ev.set != set || ev.way != way)
      return;
    if (ev.cancel)
      word_valid = 1'b0;
    else
      word = with_field(word, ev.kind, ev.vector);
  endfunction

  function automatic expansion_t make_expansion(input logic [39:0] base, input logic [11:0] vector);
    expansion_t e;
    e.base = base;
    e.pending = {vector, 1'b1};
    e.first_sent = 1'b0;
    e.merge_cycle = cycle;
    return e;
  endfunction

  // MERGE STAGE
  task automatic merge_stage();
    logic [39:0] line;
    logic [3:0]  start;
    logic        stack_nonempty;
    stack_entry_t top;
    stack_entry_t popped;
    logic [1:0]  pick;           // 0 none, 1 U, 2 R, 3 C
    logic [3:0]  pick_offset;
    logic        hit;
    logic [1:0]  ptype;
    logic [43:0] ptarget;
    logic [31:0] word;
    logic        word_valid;
    logic        on_path;
    logic        cancelled;
    logic [7:0]  set;

    line  = merge_addr[45:6];
    start = merge_addr[5:2];
    set   = merge_addr[13:6];
    stack_nonempty = return_stack.size() != 0;
    if (stack_nonempty)
      top = return_stack[$];
    else
      top = '0;

    // candidates
    pick = 2'd0;
    pick_offset = 4'd0;
    if (merge_u_valid) begin
      pick = 2'd1;
      pick_offset = merge_u_offset;
    end
    if (merge_r_valid && stack_nonempty && (pick == 2'd0 || merge_r_offset < pick_offset)) begin
      pick = 2'd2;
      pick_offset = merge_r_offset;
    end
    if (merge_c_valid && (pick == 2'd0 || merge_c_offset < pick_offset)) begin
      pick = 2'd3;
      pick_offset = merge_c_offset;
    end

    hit = pick != 2'd0;
    case (pick)
      2'd1: begin
        ptype = merge_u_type;
        ptarget = (merge_u_type == TYPE_RETURN && stack_nonempty) ? top.ret : merge_u_target;
      end
      2'd2: begin
        ptype = TYPE_RETURN;
        ptarget = top.ret;
      end
      2'd3: begin
        ptype = TYPE_COND;
        ptarget = merge_c_target;
      end
      default: begin
        ptype = TYPE_COND;
        ptarget = {line + 40'd1, 4'b0};
      end
    endcase

    fetch_pred_valid  <= 1'b1;
    fetch_pred_hit    <= hit;
    fetch_pred_type   <= hit ? ptype : 2'b00;
    fetch_pred_offset <= hit ? pick_offset : 4'd0;
    fetch_pred_target <= {ptarget, 2'b00};

    // copy events of the read and merge cycles on the captured word
    word = merge_u_word;
    word_valid = 1'b1;
    patch_word(event_prev, set, merge_u_way, word, word_valid);
    patch_word(event_now, set, merge_u_way, word, word_valid);
    cancelled = merge_u_valid && !word_valid;

    // path check
    on_path = merge_restart ||
              (path_on && shadow == 3'd0 &&
               (merge_addr[45:2] == allowed0 || (allowed1_valid && merge_addr[45:2] == allowed1)));
    if (flush_now || flush_hold != 2'd0)
      on_path = 1'b0;
    if (!on_path)
      return;

    path_on = 1'b1;
    restart_now = merge_restart;
    allowed1_valid = 1'b0;
    case (pick)
      2'd0: allowed0 = {line + 40'd1, 4'b0};
      2'd3: begin
        allowed0 = ptarget;
        allowed1 = (pick_offset == 4'd15) ? {line + 40'd1, 4'b0} : {line, pick_offset + 4'd1};
        allowed1_valid = 1'b1;
      end
      default: allowed0 = ptarget;
    endcase

    // side effects
    if (pick == 2'd1 && merge_u_type == TYPE_CALL) begin
      if (return_stack.size() == 8)
        void'(return_stack.pop_front());
      return_stack.push_back('{ret: {line, pick_offset} + 44'd1, set: set, way: merge_u_way, offset: pick_offset,
                               word: word, word_valid: word_valid});
    end
    if (pick == 2'd1 && (merge_u_type == TYPE_CALL || merge_u_type == TYPE_JUMP) && !cancelled) begin
      if (recorder_enable) begin
        new_recording_valid = 1'b1;
        new_recording = '{open: 1'b0, armed: 1'b0, kind: CALLFP, base: merge_u_target[43:4], branch: line,
                          branch_seen: 1'b0, set: set, way: merge_u_way, word: word, count: 6'd0, vector: 12'b0,
                          redirected: 1'b0, drop: 1'b0};
      end
      if (prefetch_enable) begin
        new_expansion_valid = 1'b1;
        new_expansion = make_expansion(merge_u_target[43:4], word[11:0]);
      end
    end
    if (((pick == 2'd1 && merge_u_type == TYPE_RETURN) || pick == 2'd2) && stack_nonempty) begin
      popped = return_stack.pop_back();
      patch_word(event_now, popped.set, popped.way, popped.word, popped.word_valid);
      if (popped.word_valid && !cancelled) begin
        if (recorder_enable) begin
          new_recording_valid = 1'b1;
          new_recording = '{open: 1'b0, armed: 1'b0, kind: RETFP, base: popped.ret[43:4], branch: line,
                            branch_seen: 1'b0, set: popped.set, way: popped.way, word: popped.word, count: 6'd0,
                            vector: 12'b0, redirected: 1'b0, drop: 1'b0};
        end
        if (prefetch_enable) begin
          new_expansion_valid = 1'b1;
          new_expansion = make_expansion(popped.ret[43:4], popped.word[23:12]);
        end
      end
    end
    // a restart ends any shadow in force
    if (hit)
      shadow = 3'd5;               // counts down to 4 at the end of this cycle
    else if (merge_restart)
      shadow = 3'd0;
  endtask

  // READ STAGE
  task automatic read_stage();
    logic [15:0] tag16;
    logic [14:0] tag15;
    logic [26:0] tag27;
    logic [3:0]  start;
    logic        u_valid, c_valid;
    logic [1:0]  u_way;
    logic [3:0]  u_offset, c_offset;
    logic [43:0] c_target;

    tag16 = ubtb_tag(read_addr);
    tag15 = cbtb_tag(read_addr);
    tag27 = rb_tag(read_addr);
    start = read_addr[5:2];

    u_valid = 1'b0;
    u_way = 2'd0;
    u_offset = 4'd0;
    for (int w = 0; w < 4; w++) begin
      if (ubtb_enable && read_entry[w][63] && read_entry[w][60:45] == tag16 && read_footprint[w][27:24] >= start &&
          (!u_valid || read_footprint[w][27:24] < u_offset)) begin
        u_valid = 1'b1;
        u_way = 2'(w);
        u_offset = read_footprint[w][27:24];
      end
    end

    c_valid = 1'b0;
    c_offset = 4'd0;
    c_target = 44'd0;
    for (int j = 0; j < 2; j++) begin
      if (cbtb_enable && read_cbtb[j][63] && read_cbtb[j][62:48] == tag15 && read_cbtb[j][47:44] >= start &&
          (!c_valid || read_cbtb[j][47:44] < c_offset)) begin
        c_valid = 1'b1;
        c_offset = read_cbtb[j][47:44];
        c_target = read_cbtb[j][43:0];
      end
    end

    merge_valid    = 1'b1;
    merge_restart  = read_restart;
    merge_addr     = read_addr;
    merge_u_valid  = u_valid;
    merge_u_way    = u_way;
    merge_u_type   = read_entry[u_way][62:61];
    merge_u_target = read_entry[u_way][44:1];
    merge_u_word   = read_footprint[u_way];
    merge_u_offset = u_offset;
    merge_c_valid  = c_valid;
    merge_c_offset = c_offset;
    merge_c_target = c_target;
    merge_r_valid  = ubtb_enable && read_return[31] && read_return[30:4] == tag27 && read_return[3:0] >= start;
    merge_r_offset = read_return[3:0];
  endtask

  // RECORDER
  task automatic close_recording(input recording_t r);
    if (r.vector == field_of(r.word, r.kind))
      return;
    writeback_valid = 1'b1;
    writeback_entry = '0;
    writeback_entry.writeback = 1'b1;
    writeback_entry.set = r.set;
    writeback_entry.way = r.way;
    writeback_entry.kind = r.kind;
    writeback_entry.word = with_field(r.word, r.kind, r.vector);
  endtask

  task automatic recorder_access();
    logic [39:0] x;
    logic [39:0] distance;
    recording_t  head;
    int          by_base;
    int          by_branch;
    x = access_reg_line;
    if (recordings.size() == 0)
      return;
    head = recordings[0];

    // oldest later recordings reached by their base and by their branch line
    by_base = 0;
    by_branch = 0;
    for (int i = recordings.size() - 1; i >= 1; i--) begin
      if (x == recordings[i].base && (i == 1 || recordings[i].branch_seen))
        by_base = i;
      if (x == recordings[i].branch)
        by_branch = i;
    end

    // open head
    if (head.open && by_base != 0) begin
      close_recording(head);
      skip_to(by_base);
      recordings[0].open = 1'b1;
      recordings[0].count = 6'd0;
      recordings[0].vector = 12'b0;
    end else if (head.open) begin
      distance = x - head.base - 40'd1;
      if (distance < 40'd12)
        head.vector[distance[3:0]] = 1'b1;
      head.count = head.count + 6'd1;
      recordings[0] = head;
      if ({1'b0, head.count} >= {2'b0, window} + 7'd1) begin
        close_recording(head);
        if (by_branch != 0) begin
          skip_to(by_branch);
          recordings[0].armed = 1'b1;
        end else begin
          void'(recordings.pop_front());
        end
      end

    // pending or armed head
    end else if (head.armed && x == head.base) begin
      recordings[0].open = 1'b1;
      recordings[0].count = 6'd0;
      recordings[0].vector = 12'b0;
    end else if (x == head.branch) begin
      recordings[0].armed = 1'b1;
    end else if (head.armed) begin
      // fetch did not follow the branch
      if (by_branch != 0) begin
        skip_to(by_branch);
        recordings[0].armed = 1'b1;
      end else begin
        void'(recordings.pop_front());
      end
    end else if (by_branch != 0) begin
      // the stream has passed the pending head
      skip_to(by_branch);
      recordings[0].armed = 1'b1;
    end

    // rule 1 of the next beat
    foreach (recordings[i])
      recordings[i].branch_seen = x == recordings[i].branch;
  endtask

  // Nine recordings at the start of a cycle are eight older ones and the newest. The youngest redirected
  // pending one of the eight, or the newest when there is none, is marked here and removed after the beat and
  // the copy event, wherever the beat has moved it.
  task automatic mark_drop();
    int victim;
    room_needed = recordings.size() == 9;
    if (!room_needed)
      return;
    newest_recording = recordings[8];
    victim = 8;
    for (int i = 7; i >= 0 && victim == 8; i--)
      if (recordings[i].redirected && (i != 0 || !(recordings[0].open || recordings[0].armed)))
        victim = i;
    recordings[victim].drop = 1'b1;
  endtask

  // The restart of this cycle's merge counts from the next cycle's drop on, and never for its own recording.
  task automatic note_restart();
    if (!restart_now)
      return;
    foreach (recordings[i])
      recordings[i].redirected = 1'b1;
  endtask

  task automatic make_room();
    logic newest_cancelled;
    if (!room_needed)
      return;
    newest_cancelled = event_now.valid && event_now.cancel && event_now.set == newest_recording.set &&
                       event_now.way == newest_recording.way;
    for (int i = recordings.size() - 1; i >= 0; i--)
      if (recordings[i].drop) begin
        if (newest_cancelled)
          recordings[i].drop = 1'b0;
        else
          recordings.delete(i);
      end
  endtask

  task automatic skip_to(input int index);
    repeat (index)
      void'(recordings.pop_front());
  endtask

  // COPY EVENT ON EVERY HOLDER
  task automatic apply_event_to_holders(input copy_event_t ev);
    if (!ev.valid)
      return;
    for (int i = update_queue.size() - 1; i >= 0; i--) begin
      if (update_queue[i].writeback && update_queue[i].set == ev.set && update_queue[i].way == ev.way) begin
        if (ev.cancel)
          update_queue.delete(i);
        else if (update_queue[i].kind != ev.kind)
          update_queue[i].word = with_field(update_queue[i].word, ev.kind, ev.vector);
      end
    end
    for (int i = recordings.size() - 1; i >= 0; i--) begin
      if (recordings[i].set == ev.set && recordings[i].way == ev.way) begin
        if (ev.cancel)
          recordings.delete(i);
        else
          recordings[i].word = with_field(recordings[i].word, ev.kind, ev.vector);
      end
    end
    for (int i = 0; i < return_stack.size(); i++) begin
      if (return_stack[i].set == ev.set && return_stack[i].way == ev.way) begin
        if (ev.cancel)
          return_stack[i].word_valid = 1'b0;
        else
          return_stack[i].word = with_field(return_stack[i].word, ev.kind, ev.vector);
      end
    end
  endtask

  // EXPANDER, FILTER AND CREDITS
  function automatic int lowest_pending(input logic [12:0] pending, input int above);
    for (int i = above + 1; i < 13; i++)
      if (pending[i])
        return i;
    return -1;
  endfunction

  task automatic note_first_line(input expansion_t e, input logic [2:0] outcome, input logic [39:0] line);
    if (!e.first_sent)
      first_lines.push_back('{merge_cycle: e.merge_cycle, cycle: cycle, outcome: outcome, line: line});
  endtask

  task automatic expander_stage();
    logic        match0 [FILTER_ENTRIES];
    logic        match1 [FILTER_ENTRIES];
    logic        allocated [FILTER_ENTRIES];
    logic [31:0] region_mask;
    logic [35:0] r0, r1;
    logic [4:0]  bit_index;
    int          chosen;         // -1 mask stage, else queue index, -2 none
    expansion_t  e;
    int          a, b;
    logic        send_a, send_b;
    logic        pf0_v, pf1_v;
    logic [39:0] pf0_line, pf1_line;
    int          sum;
    int          m0, m1;
    logic [35:0] reg0, reg1;
    logic        alloc0;

    // compare stage
    r0 = compare_expansion.base[39:4];
    r1 = r0 + 36'd1;
    for (int k = 0; k < FILTER_ENTRIES; k++) begin
      match0[k] = compare_valid && filter_valid[k] && filter_tag[k] == r0;
      match1[k] = compare_valid && filter_valid[k] && filter_tag[k] == r1;
    end

    // mask stage
    if (mask_valid) begin
      region_mask = 32'b0;
      for (int k = 0; k < FILTER_ENTRIES; k++) begin
        if (mask_match0[k])
          region_mask[15:0] = region_mask[15:0] | filter_mask[k];
        if (mask_match1[k])
          region_mask[31:16] = region_mask[31:16] | filter_mask[k];
      end
      for (int i = 0; i < 13; i++) begin
        bit_index = 5'(mask_expansion.base[3:0]) + 5'(i);
        if (region_mask[bit_index])
          mask_expansion.pending[i] = 1'b0;
      end
      if (mask_expansion.pending == 13'b0)
        note_first_line(mask_expansion, FIRST_FILTERED, 40'b0);
    end

    // the pool in force this cycle, so a lowered pool holds back every request until enough return
    free_count = (int'(pool) > outstanding) ? int'(pool) - outstanding : 0;

    // request selection
    chosen = -2;
    if (prefetch_enable && !quiet) begin
      if (mask_valid && mask_expansion.pending != 13'b0) begin
        chosen = -1;
      end else begin
        for (int i = 0; i < expansion_queue.size() && chosen == -2; i++)
          if (!expansion_queue[i].first_sent && expansion_queue[i].pending != 13'b0)
            chosen = i;
        for (int i = 0; i < expansion_queue.size() && chosen == -2; i++)
          if (expansion_queue[i].pending != 13'b0)
            chosen = i;
      end
    end
    pf0_v = 1'b0;
    pf1_v = 1'b0;
    pf0_line = 40'b0;
    pf1_line = 40'b0;
    sent_lines = 0;
    if (chosen != -2) begin
      if (chosen == -1)
        e = mask_expansion;
      else
        e = expansion_queue[chosen];
      a = lowest_pending(e.pending, -1);
      b = lowest_pending(e.pending, a);
      send_a = e.first_sent ? (free_count >= 3) : (free_count >= 1);
      send_b = send_a && b >= 0 && (free_count - 1 >= 3);
      if (send_a) begin
        pf0_v = 1'b1;
        pf0_line = e.base + 40'(a);
        note_first_line(e, FIRST_SENT, pf0_line);
        e.pending[a] = 1'b0;
        e.first_sent = 1'b1;
        sent_lines = 1;
      end
      if (send_b) begin
        pf1_v = 1'b1;
        pf1_line = e.base + 40'(b);
        e.pending[b] = 1'b0;
        sent_lines = 2;
      end
      if (chosen == -1)
        mask_expansion = e;
      else
        expansion_queue[chosen] = e;
    end

    // expansion queue
    for (int i = expansion_queue.size() - 1; i >= 0; i--)
      if (expansion_queue[i].pending == 13'b0)
        expansion_queue.delete(i);
    if (mask_valid && mask_expansion.pending != 13'b0) begin
      if (expansion_queue.size() == 4) begin
        note_first_line(expansion_queue[0], FIRST_QUEUE_FULL, 40'b0);
        void'(expansion_queue.pop_front());
      end
      expansion_queue.push_back(mask_expansion);
    end

    // filter update from the requests now on the port
    for (int k = 0; k < FILTER_ENTRIES; k++)
      allocated[k] = 1'b0;
    reg0 = l1i_pf0_addr[45:10];
    reg1 = l1i_pf1_addr[45:10];
    m0 = -1;
    m1 = -1;
    for (int k = FILTER_ENTRIES - 1; k >= 0; k--) begin
      if (filter_valid[k] && filter_tag[k] == reg0)
        m0 = k;
      if (filter_valid[k] && filter_tag[k] == reg1)
        m1 = k;
    end
    if (l1i_pf0_valid && m0 >= 0)
      filter_mask[m0][l1i_pf0_addr[9:6]] = 1'b1;
    if (l1i_pf1_valid && m1 >= 0)
      filter_mask[m1][l1i_pf1_addr[9:6]] = 1'b1;
    alloc0 = 1'b0;
    if (l1i_pf0_valid && m0 < 0) begin
      filter_valid[filter_pointer] = 1'b1;
      filter_tag[filter_pointer] = reg0;
      filter_mask[filter_pointer] = 16'b0;
      filter_mask[filter_pointer][l1i_pf0_addr[9:6]] = 1'b1;
      if (l1i_pf1_valid && reg1 == reg0)
        filter_mask[filter_pointer][l1i_pf1_addr[9:6]] = 1'b1;
      allocated[filter_pointer] = 1'b1;
      filter_pointer = (filter_pointer + 1) % FILTER_ENTRIES;
      alloc0 = 1'b1;
    end
    if (l1i_pf1_valid && m1 < 0 && !(alloc0 && reg1 == reg0)) begin
      filter_valid[filter_pointer] = 1'b1;
      filter_tag[filter_pointer] = reg1;
      filter_mask[filter_pointer] = 16'b0;
      filter_mask[filter_pointer][l1i_pf1_addr[9:6]] = 1'b1;
      allocated[filter_pointer] = 1'b1;
      filter_pointer = (filter_pointer + 1) % FILTER_ENTRIES;
    end

    // stage registers
    mask_valid = compare_valid;
    mask_expansion = compare_expansion;
    for (int k = 0; k < FILTER_ENTRIES; k++) begin
      mask_match0[k] = match0[k] && !allocated[k];
      mask_match1[k] = match1[k] && !allocated[k];
    end
    compare_valid = new_expansion_valid;
    compare_expansion = new_expansion;
    if (new_expansion_valid)
      count_expansions++;
    if (!prefetch_enable) begin
      if (mask_valid)
        note_first_line(mask_expansion, FIRST_DISABLED, 40'b0);
      foreach (expansion_queue[i])
        note_first_line(expansion_queue[i], FIRST_DISABLED, 40'b0);
      compare_valid = 1'b0;
      mask_valid = 1'b0;
      expansion_queue.delete();
    end

    l1i_pf0_valid <= pf0_v;
    l1i_pf0_addr  <= pf0_line;
    l1i_pf1_valid <= pf1_v;
    l1i_pf1_addr  <= pf1_line;

    // credits
    if (quiet) begin
      outstanding = 0;
    end else begin
      sum = outstanding + sent_lines - int'(credit_reg);
      outstanding = (sum < 0) ? 0 : sum;
    end
    credit_reg = l1i_pf_credit;
  endtask

  // C-BTB REFILL WORDS
  task automatic load_refill();
    int          found;
    logic [63:0] words [2];
    logic [45:0] fill_byte;
    logic [24:0] record;
    logic [43:0] target;
    found = 0;
    words[0] = 64'b0;
    words[1] = 64'b0;
    fill_byte = {fill_reg_addr, 6'b0};
    for (int k = 0; k < 16; k++) begin
      record = fill_reg_predecode[25*k +: 25];
      if (record[24:23] == 2'b01 && found < 2) begin
        target = {fill_reg_addr, record[22:19]} + {{25{record[18]}}, record[18:0]};
        words[found] = {1'b1, cbtb_tag(fill_byte), record[22:19], target};
        found++;
      end
    end
    refill_valid = 1'b1;
    refill_set = fill_reg_addr[12:6];
    refill_word0 = words[0];
    refill_word1 = words[1];
  endtask

  // RESET
  task automatic clear_state();
    request_valid = 1'b0;
    read_valid = 1'b0;
    merge_valid = 1'b0;
    path_on = 1'b0;
    allowed0 = 44'b0;
    allowed1 = 44'b0;
    allowed1_valid = 1'b0;
    shadow = 3'd0;
    flush_hold = 2'd0;
    return_stack.delete();
    update_queue.delete();
    head_read_done = 1'b0;
    head_read_cycle = 0;
    alloc_count = 4'd0;
    event_prev = '0;
    fill_reg_valid = 1'b0;
    refill_valid = 1'b0;
    recordings.delete();
    access_reg_valid = 1'b0;
    compare_valid = 1'b0;
    mask_valid = 1'b0;
    expansion_queue.delete();
    for (int k = 0; k < FILTER_ENTRIES; k++)
      filter_valid[k] = 1'b0;
    filter_pointer = 0;
    ubtb_enable = 1'b1;
    cbtb_enable = 1'b1;
    prefetch_enable = 1'b1;
    recorder_enable = 1'b1;
    window = 5'd15;
    pool = 4'd8;
    outstanding = 0;
    credit_reg = 2'b0;
    packet_valid = 1'b0;
    fetch_pred_valid <= 1'b0;
    fetch_pred_hit <= 1'b0;
    fetch_pred_type <= 2'b0;
    fetch_pred_offset <= 4'b0;
    fetch_pred_target <= 46'b0;
    l1i_pf0_valid <= 1'b0;
    l1i_pf0_addr <= '0;
    l1i_pf1_valid <= 1'b0;
    l1i_pf1_addr <= '0;
  endtask

  // ONE CYCLE
  always @(posedge clk) begin
    logic used;
    logic lookup_accepted;
    logic packet_accepted;
    logic next_fetch_ready;
    int   next_held;

    quiet = stage2 || sweep_active;
    queue_count_start = update_queue.size();
    event_now = '0;
    new_recording_valid = 1'b0;
    restart_now = 1'b0;
    new_expansion_valid = 1'b0;
    writeback_valid = 1'b0;

    // back-end packet accepted last cycle
    flush_now = packet_valid && packet_kind == KIND_FLUSH;
    if (packet_valid && packet_kind == KIND_CONFIG)
      apply_config();

    // array slot
    if (sweep_active) begin
      for (int w = 0; w < 4; w++) begin
        way_entry[w][sweep_index] = 64'b0;
        way_footprint[w][sweep_index] = 32'b0;
      end
      cbtb_slot[0][sweep_index[6:0]] = 64'b0;
      cbtb_slot[1][sweep_index[6:0]] = 64'b0;
      return_buffer[sweep_index] = 32'b0;
    end else if (!request_valid && !stage2) begin
      update_slot(used);
      if (!used && refill_valid) begin
        cbtb_slot[0][refill_set] = refill_word0;
        cbtb_slot[1][refill_set] = refill_word1;
        refill_valid = 1'b0;
      end
    end

    // merge, read and access stages
    if (merge_valid) begin
      merge_stage();
    end else begin
      fetch_pred_valid  <= 1'b0;
      fetch_pred_hit    <= 1'b0;
      fetch_pred_type   <= 2'b0;
      fetch_pred_offset <= 4'b0;
      fetch_pred_target <= 46'b0;
    end
    if (shadow != 3'd0)
      shadow = shadow - 3'd1;
    if (flush_hold != 2'd0)
      flush_hold = flush_hold - 2'd1;
    if (flush_now) begin
      path_on = 1'b0;
      flush_hold = 2'd2;
      return_stack.delete();
    end

    merge_valid = 1'b0;
    if (read_valid)
      read_stage();

    read_valid = request_valid;
    if (request_valid) begin
      read_restart = request_restart;
      read_addr = request_addr;
      for (int w = 0; w < 4; w++) begin
        read_entry[w] = way_entry[w][request_addr[13:6]];
        read_footprint[w] = way_footprint[w][request_addr[13:6]];
      end
      read_cbtb[0] = cbtb_slot[0][request_addr[12:6]];
      read_cbtb[1] = cbtb_slot[1][request_addr[12:6]];
      read_return = return_buffer[request_addr[13:6]];
    end

    lookup_accepted = fetch_req_valid && fetch_req_ready;
    request_valid = lookup_accepted;
    if (lookup_accepted) begin
      request_addr = fetch_req_addr;
      request_restart = fetch_req_restart;
    end

    // recorder
    mark_drop();
    if (access_reg_valid && !quiet && !flush_now && recorder_enable)
      recorder_access();
    note_restart();
    if (new_recording_valid) begin
      recordings.push_back(new_recording);
      count_recordings++;
    end
    if (flush_now || !recorder_enable)
      recordings.delete();
    access_reg_valid = l1i_access_valid;
    access_reg_line = l1i_access_addr;

    // update queue entries
    if (packet_valid && packet_kind == KIND_RETIRE) begin
      update_queue.push_back('{writeback: 1'b0, update_type: packet_data[1:0], branch: packet_data[45:2],
                               target: packet_data[89:46], set: 8'b0, way: 2'b0, kind: 1'b0, word: 32'b0});
    end
    if (writeback_valid && queue_count_start < 6) begin
      update_queue.push_back(writeback_entry);
      count_writebacks++;
    end else if (writeback_valid) begin
      count_writebacks_dropped++;
    end

    // copy event of this cycle
    apply_event_to_holders(event_now);
    event_prev = event_now;
    make_room();

    // expander, filter and credits
    expander_stage();

    // C-BTB fill
    if (fill_reg_valid)
      load_refill();
    fill_reg_valid = l1i_fill_valid && !quiet && cbtb_enable;
    fill_reg_addr = l1i_fill_addr;
    fill_reg_predecode = l1i_fill_predecode;

    // back-end port
    packet_accepted = be_valid && be_ready;
    packet_valid = packet_accepted;
    if (packet_accepted) begin
      packet_kind = be_kind;
      packet_data = be_data;
    end

    // reset pipeline and sweep
    if (stage2) begin
      clear_state();
      seen_reset = 1'b1;
      sweep_active = 1'b1;
      sweep_index = 8'd0;
    end else if (sweep_active) begin
      if (sweep_index == 8'd255)
        sweep_active = 1'b0;
      sweep_index = sweep_index + 8'd1;
    end
    if (update_queue.size() > 8)
      $error("model: update queue holds %0d entries", update_queue.size());
    if (recordings.size() > 9)
      $error("model: recorder holds %0d recordings", recordings.size());

    next_fetch_ready = !stage1 && !stage2 && !sweep_active;
    next_held = update_queue.size() + ((packet_valid && packet_kind == KIND_RETIRE) ? 1 : 0);
    fetch_req_ready <= next_fetch_ready;
    be_ready <= next_fetch_ready && next_held < 7;

    stage2 = stage1;
    stage1 = !rst_n;
    cycle = cycle + 1;

    // bench view of the next cycle
    defined <= seen_reset;
    in_reset_or_sweep <= stage2 | sweep_active;
    free_credits <= 4'((int'(pool) > outstanding) ? int'(pool) - outstanding : 0);
    queue_count <= 4'(update_queue.size());
    expansion_started <= new_expansion_valid && !stage2;
  end

  initial begin
    count_recordings = 0;
    count_writebacks = 0;
    count_writebacks_dropped = 0;
    count_expansions = 0;
    seen_reset = 1'b0;
    defined = 1'b0;
    cycle = 0;
    // A random start must not count as a reset, so the pipeline waits for rst_n itself.
    stage1 = 1'b0;
    stage2 = 1'b0;
  end

endmodule
