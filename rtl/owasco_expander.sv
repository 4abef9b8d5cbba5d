// Expander that turns footprint vectors into prefetch line requests under the credit rules.
module owasco_expander (
  input  logic         clk,
  input  logic         unit_clk,
  input  logic         clear,
  input  logic         prefetch_enable,
  input  logic         expand_valid,
  input  logic [45:6]  expand_base,
  input  logic [11:0]  expand_vector,
  output logic         compare_valid,
  output logic [45:10] compare_region,
  output logic [45:10] compare_region_next,
  input  logic [31:0]  region_masks,
  input  logic [3:0]   free,
  output logic [1:0]   sent,
  output logic         busy,
  output logic         l1i_pf0_valid,
  output logic [45:6]  l1i_pf0_addr,
  output logic         l1i_pf1_valid,
  output logic [45:6]  l1i_pf1_addr
);

  localparam int QUEUE_DEPTH = 4;

  // COMPARE STAGE
  // The compare-stage register takes the merge stage's expansion in the same cycle, so it runs
  // on the free clock; the unit gate is set a cycle ahead and would miss it. The second region
  // is formed on the way in to keep the increment out of the filter compare. The data loads in
  // every cycle, because the late valid would otherwise select 88 load multiplexers and the
  // data is read only in the cycle after a valid.
  logic         compare_valid_q;
  logic [45:6]  compare_base_q;
  logic [45:10] compare_region_next_q;
  logic [11:0]  compare_vector_q;

  always_ff @(posedge clk) begin
    if (clear || !prefetch_enable) begin
      compare_valid_q <= 1'b0;
    end else begin
      compare_valid_q <= expand_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_base_q <= expand_base;
    compare_region_next_q <= expand_base[45:10] + 36'd1;
    compare_vector_q <= expand_vector;
  end

  assign compare_valid = compare_valid_q;
  assign compare_region = compare_base_q[45:10];
  assign compare_region_next = compare_region_next_q;

  // MASK STAGE REGISTER
  logic        mask_valid_q;
  logic [45:6] mask_base_q;
  logic [11:0] mask_vector_q;

  always_ff @(posedge unit_clk) begin
    if (clear || !prefetch_enable) begin
      mask_valid_q <= 1'b0;
    end else begin
      mask_valid_q <= compare_valid_q;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (compare_valid_q) begin
      mask_base_q <= compare_base_q;
      mask_vector_q <= compare_vector_q;
    end
  end

  // FILTER DROP
  logic [12:0] aligned_masks;
  logic [12:0] mask_pending;
  logic        mask_has_lines;
  assign aligned_masks = 13'(region_masks >> mask_base_q[9:6]);
  assign mask_pending = mask_valid_q ? ({mask_vector_q, 1'b1} & ~aligned_masks) : 13'd0;
  assign mask_has_lines = mask_pending != 13'd0;

  // EXPANSION QUEUE
  logic [QUEUE_DEPTH-1:0] queue_valid_q;
  logic [QUEUE_DEPTH-1:0] queue_started_q;
  logic [45:6]            queue_base_q [QUEUE_DEPTH];
  logic [12:0]            queue_pending_q [QUEUE_DEPTH];

  // Queued pick: oldest expansion that has sent nothing yet, else the oldest
  logic [QUEUE_DEPTH-1:0] queue_waiting;
  logic [QUEUE_DEPTH-1:0] queue_pick;
  assign queue_waiting = queue_valid_q & ~queue_started_q;
  always_comb begin
    if (queue_waiting != '0) begin
      queue_pick = queue_waiting & (~queue_waiting + 1'b1);
    end else begin
      queue_pick = queue_valid_q & (~queue_valid_q + 1'b1);
    end
  end

  logic [45:6] queue_pick_base;
  logic [12:0] queue_pick_pending;
  logic        queue_pick_started;
  always_comb begin
    queue_pick_base = '0;
    queue_pick_pending = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      queue_pick_base = queue_pick_base | (queue_base_q[slot] & {40{queue_pick[slot]}});
      queue_pick_pending = queue_pick_pending | (queue_pending_q[slot] & {13{queue_pick[slot]}});
    end
    queue_pick_started = (queue_pick & queue_started_q) != '0;
  end

  // REQUEST SELECTION
  // The region increment for both candidates runs beside the filter OR tree, and the late
  // choice between them is a two-way select.
  logic [45:10] mask_region_next;
  logic [45:10] queue_region_next;
  assign mask_region_next = mask_base_q[45:10] + 36'd1;
  assign queue_region_next = queue_pick_base[45:10] + 36'd1;

  logic        chosen_valid;
  logic [12:0] chosen_pending;
  logic        chosen_started;
  logic [45:6] chosen_base;
  logic [45:10] chosen_region_next;
  assign chosen_valid = mask_has_lines || queue_valid_q != '0;
  assign chosen_pending = mask_has_lines ? mask_pending : queue_pick_pending;
  assign chosen_started = mask_has_lines ? 1'b0 : queue_pick_started;
  assign chosen_base = mask_has_lines ? mask_base_q : queue_pick_base;
  assign chosen_region_next = mask_has_lines ? mask_region_next : queue_region_next;

  logic [12:0] first_line;
  logic [12:0] remaining_lines;
  logic [12:0] second_line;
  assign first_line = chosen_pending & (~chosen_pending + 1'b1);
  assign remaining_lines = chosen_pending & ~first_line;
  assign second_line = remaining_lines & (~remaining_lines + 1'b1);

  // Two credits stay in reserve for expansions that have not sent a line yet
  logic send_first;
  logic send_second;
  assign send_first = !clear && prefetch_enable && chosen_valid && (chosen_started ? free >= 4'd3 : free >= 4'd1);
  assign send_second = send_first && remaining_lines != 13'd0 && free >= 4'd4;
  assign sent = {1'b0, send_first} + {1'b0, send_second};

  logic [12:0] chosen_after;
  assign chosen_after = chosen_pending & ~(send_first ? first_line : 13'd0) & ~(send_second ? second_line : 13'd0);

  // LINE ADDRESSES
  logic [3:0] first_index;
  logic [3:0] second_index;
  always_comb begin
    first_index = '0;
    second_index = '0;
    for (int line = 0; line < 13; line++) begin
      first_index = first_index | (4'(line) & {4{first_line[line]}});
      second_index = second_index | (4'(line) & {4{second_line[line]}});
    end
  end

  logic [4:0] first_offset;
  logic [4:0] second_offset;
  logic [45:6] first_addr;
  logic [45:6] second_addr;
  assign first_offset = {1'b0, chosen_base[9:6]} + {1'b0, first_index};
  assign second_offset = {1'b0, chosen_base[9:6]} + {1'b0, second_index};
  assign first_addr = {first_offset[4] ? chosen_region_next : chosen_base[45:10], first_offset[3:0]};
  assign second_addr = {second_offset[4] ? chosen_region_next : chosen_base[45:10], second_offset[3:0]};

  // PREFETCH PORT REGISTERS
  // These sit on the free clock so that the first cycle of reset clears them even when the unit
  // gate's enable is still unknown. They load only while sending or clearing a request.
  always_ff @(posedge clk) begin
    if (clear) begin
      l1i_pf0_valid <= 1'b0;
      l1i_pf0_addr <= '0;
    end else if (send_first || l1i_pf0_valid) begin
      l1i_pf0_valid <= send_first;
      l1i_pf0_addr <= send_first ? first_addr : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      l1i_pf1_valid <= 1'b0;
      l1i_pf1_addr <= '0;
    end else if (send_second || l1i_pf1_valid) begin
      l1i_pf1_valid <= send_second;
      l1i_pf1_addr <= send_second ? second_addr : '0;
    end
  end

  // QUEUE UPDATE
  // Candidate slots are the four queued expansions in age order and the mask-stage expansion
  // last; the five are compacted into four, losing the oldest when all five stay.
  logic [QUEUE_DEPTH:0] slot_keep;
  logic [45:6]          slot_base [QUEUE_DEPTH+1];
  logic [12:0]          slot_pending [QUEUE_DEPTH+1];
  logic [QUEUE_DEPTH:0] slot_started;
  always_comb begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      slot_base[slot] = queue_base_q[slot];
      slot_pending[slot] = queue_pending_q[slot];
      slot_started[slot] = queue_started_q[slot];
      if (!mask_has_lines && queue_pick[slot]) begin
        slot_pending[slot] = chosen_after;
        slot_started[slot] = queue_started_q[slot] | send_first;
      end
      slot_keep[slot] = queue_valid_q[slot] && slot_pending[slot] != 13'd0;
    end
    slot_base[QUEUE_DEPTH] = mask_base_q;
    slot_pending[QUEUE_DEPTH] = mask_has_lines ? chosen_after : 13'd0;
    slot_started[QUEUE_DEPTH] = send_first;
    slot_keep[QUEUE_DEPTH] = mask_has_lines && chosen_after != 13'd0;
    if (slot_keep == '1) begin
      slot_keep[0] = 1'b0;
    end
  end

  logic [QUEUE_DEPTH-1:0] next_valid;
  logic [QUEUE_DEPTH-1:0] next_started;
  logic [45:6]            next_base [QUEUE_DEPTH];
  logic [12:0]            next_pending [QUEUE_DEPTH];
  always_comb begin
    int target;
    target = 0;
    next_valid = '0;
    next_started = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      next_base[slot] = '0;
      next_pending[slot] = '0;
    end
    for (int slot = 0; slot <= QUEUE_DEPTH; slot++) begin
      if (slot_keep[slot]) begin
        next_valid[target] = 1'b1;
        next_started[target] = slot_started[slot];
        next_base[target] = slot_base[slot];
        next_pending[target] = slot_pending[slot];
        target = target + 1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (clear || !prefetch_enable) begin
      queue_valid_q <= '0;
    end else begin
      queue_valid_q <= next_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    queue_started_q <= next_started;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      queue_base_q[slot] <= next_base[slot];
      queue_pending_q[slot] <= next_pending[slot];
    end
  end

  assign busy = compare_valid_q || mask_valid_q || queue_valid_q != '0;

endmodule
