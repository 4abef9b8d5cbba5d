// Region filter that remembers which lines of recent 1 KiB regions were already requested.
module owasco_region_filter #(
  parameter int ENTRIES = 48
) (
  input  logic         unit_clk,
  input  logic         clear,
  input  logic         compare_valid,
  input  logic [45:10] compare_region,
  input  logic [45:10] compare_region_next,
  output logic [31:0]  region_masks,
  input  logic         pf0_valid,
  input  logic [45:6]  pf0_line,
  input  logic         pf1_valid,
  input  logic [45:6]  pf1_line
);

  logic [ENTRIES-1:0] entry_valid_q;
  logic [35:0]        entry_tag_q [ENTRIES];
  logic [15:0]        entry_mask_q [ENTRIES];
  logic [ENTRIES-1:0] pointer_q;            // one-hot, so the mask stage needs no decoder
  logic [ENTRIES-1:0] match_low_q;
  logic [ENTRIES-1:0] match_high_q;

  // UPDATE FROM THE PREFETCH PORTS
  logic [35:0] first_region;
  logic [35:0] second_region;
  logic [15:0] first_bit;
  logic [15:0] second_bit;
  assign first_region = pf0_line[45:10];
  assign second_region = pf1_line[45:10];
  assign first_bit = 16'd1 << pf0_line[9:6];
  assign second_bit = 16'd1 << pf1_line[9:6];

  logic [ENTRIES-1:0] pointer_next_onehot;
  logic [ENTRIES-1:0] pointer_after_two;
  assign pointer_next_onehot = {pointer_q[ENTRIES-2:0], pointer_q[ENTRIES-1]};
  assign pointer_after_two = {pointer_next_onehot[ENTRIES-2:0], pointer_next_onehot[ENTRIES-1]};

  logic [ENTRIES-1:0] first_equal;
  logic [ENTRIES-1:0] second_equal;
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      first_equal[entry] = entry_valid_q[entry] && entry_tag_q[entry] == first_region;
      second_equal[entry] = entry_valid_q[entry] && entry_tag_q[entry] == second_region;
    end
  end

  // The second line is applied after the first, so it never matches the entry that the first
  // line has just taken over.
  logic same_region;
  logic first_allocate;
  logic second_allocate;
  logic [ENTRIES-1:0] first_hit;
  logic [ENTRIES-1:0] second_hit;
  logic [ENTRIES-1:0] first_slot;
  logic [ENTRIES-1:0] second_slot;
  logic second_elsewhere;
  logic second_at_pointer;
  assign same_region = pf0_valid && first_region == second_region;
  assign first_hit = pf0_valid ? first_equal : '0;
  assign first_allocate = pf0_valid && first_equal == '0;
  assign first_slot = first_allocate ? pointer_q : '0;
  assign second_hit = (pf1_valid && !same_region) ? (second_equal & ~first_slot) : '0;
  assign second_elsewhere = (second_equal & ~pointer_q) != '0;
  assign second_at_pointer = (second_equal & pointer_q) != '0;
  assign second_allocate = pf1_valid && !same_region && !second_elsewhere && (!second_at_pointer || first_allocate);
  assign second_slot = !second_allocate ? '0 : first_allocate ? pointer_next_onehot : pointer_q;

  logic [15:0] first_mask;
  assign first_mask = (pf1_valid && same_region) ? (first_bit | second_bit) : first_bit;

  always_ff @(posedge unit_clk) begin
    if (clear) begin
      pointer_q <= ENTRIES'(1);
    end else if (first_allocate && second_allocate) begin
      pointer_q <= pointer_after_two;
    end else if (first_allocate || second_allocate) begin
      pointer_q <= pointer_next_onehot;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (clear) begin
      entry_valid_q <= '0;
    end else begin
      entry_valid_q <= entry_valid_q | first_slot | second_slot;
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (second_slot[entry]) begin
        entry_tag_q[entry] <= second_region;
        entry_mask_q[entry] <= second_bit;
      end else if (first_slot[entry]) begin
        entry_tag_q[entry] <= first_region;
        entry_mask_q[entry] <= first_mask;
      end else if (first_hit[entry] || second_hit[entry]) begin
        entry_mask_q[entry] <= entry_mask_q[entry] | (first_hit[entry] ? first_mask : 16'd0) | (second_hit[entry] ? second_bit : 16'd0);
      end
    end
  end

  // COMPARE STAGE
  logic [ENTRIES-1:0] low_match;
  logic [ENTRIES-1:0] high_match;
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      low_match[entry] = entry_valid_q[entry] && entry_tag_q[entry] == compare_region;
      high_match[entry] = entry_valid_q[entry] && entry_tag_q[entry] == compare_region_next;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (compare_valid) begin
      match_low_q <= low_match;
      match_high_q <= high_match;
    end
  end

  // Entries taken over at the end of the compare cycle lose their match, because their mask no
  // longer belongs to the region that was compared. They are the one or two entries just behind
  // the pointer, so the match is cut in the mask stage instead of behind the update compares.
  logic [1:0] taken_q;                       // entries allocated at the last update

  always_ff @(posedge unit_clk) begin
    if (clear) begin
      taken_q <= '0;
    end else begin
      taken_q <= {first_allocate && second_allocate, first_allocate || second_allocate};
    end
  end

  logic [ENTRIES-1:0] behind_one;
  logic [ENTRIES-1:0] behind_two;
  logic [ENTRIES-1:0] taken;
  assign behind_one = {pointer_q[0], pointer_q[ENTRIES-1:1]};
  assign behind_two = {behind_one[0], behind_one[ENTRIES-1:1]};
  assign taken = (taken_q[0] ? behind_one : '0) | (taken_q[1] ? behind_two : '0);

  // MASK STAGE
  logic [ENTRIES-1:0] low_kept;
  logic [ENTRIES-1:0] high_kept;
  assign low_kept = match_low_q & ~taken;
  assign high_kept = match_high_q & ~taken;

  always_comb begin
    region_masks = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      region_masks[15:0] = region_masks[15:0] | (entry_mask_q[entry] & {16{low_kept[entry]}});
      region_masks[31:16] = region_masks[31:16] | (entry_mask_q[entry] & {16{high_kept[entry]}});
    end
  end

endmodule
