// C-BTB refill from the predecode records of an L1-I fill.
module owasco_refill (
  input  logic         clk,
  input  logic         port_clk,
  input  logic         lookup_clk,
  input  logic         reset,
  input  logic         blocked,
  input  logic         cbtb_enable,
  input  logic         l1i_fill_valid,
  input  logic [45:6]  l1i_fill_addr,
  input  logic [399:0] l1i_fill_predecode,
  input  logic         select_refill,
  output logic         fill_valid_next,
  output logic         fill_held,
  output logic         refill_pending,
  output logic [6:0]   refill_set,
  output logic [63:0]  refill_slot0_word,
  output logic [63:0]  refill_slot1_word
);

  localparam logic [1:0] RecordConditional = 2'b01;

  // FILL PORT REGISTER
  // A fill is dropped at the port while the C-BTB is disabled and during
  // reset and the sweep.
  logic [45:6]  fill_addr;
  logic [399:0] fill_predecode;

  assign fill_valid_next = !reset & l1i_fill_valid & !blocked & cbtb_enable;

  always_ff @(posedge clk) begin
    fill_held <= fill_valid_next;
  end

  always_ff @(posedge port_clk) begin
    fill_addr <= l1i_fill_addr;
    fill_predecode <= l1i_fill_predecode;
  end

  // FIRST TWO CONDITIONAL RECORDS
  logic        first_found;
  logic        second_found;
  logic [22:0] first_record;
  logic [22:0] second_record;

  always_comb begin
    first_found = 1'b0;
    second_found = 1'b0;
    first_record = 23'd0;
    second_record = 23'd0;
    for (int k = 0; k < 16; k++) begin
      if (fill_predecode[25*k+23 +: 2] == RecordConditional) begin
        if (!first_found) begin
          first_record = fill_predecode[25*k +: 23];
          first_found = 1'b1;
        end else if (!second_found) begin
          second_record = fill_predecode[25*k +: 23];
          second_found = 1'b1;
        end
      end
    end
  end

  // SLOT WORDS
  // The displacement counts instructions from the branch itself.
  logic [14:0] fill_tag15;
  logic [45:2] first_target;
  logic [45:2] second_target;
  logic [63:0] first_word;
  logic [63:0] second_word;

  assign fill_tag15 = fill_addr[27:13] ^ fill_addr[42:28] ^ {12'b0, fill_addr[45:43]};
  assign first_target = {fill_addr, first_record[22:19]} + {{25{first_record[18]}}, first_record[18:0]};
  assign second_target = {fill_addr, second_record[22:19]} + {{25{second_record[18]}}, second_record[18:0]};
  assign first_word = first_found ? {1'b1, fill_tag15, first_record[22:19], first_target} : 64'd0;
  assign second_word = second_found ? {1'b1, fill_tag15, second_record[22:19], second_target} : 64'd0;

  // PENDING REFILL
  // A newer fill replaces one not yet written.
  always_ff @(posedge clk) begin
    if (reset) begin
      refill_pending <= 1'b0;
    end else begin
      refill_pending <= fill_held | (refill_pending & !select_refill);
    end
  end

  always_ff @(posedge lookup_clk) begin
    if (fill_held) begin
      refill_set <= fill_addr[12:6];
      refill_slot0_word <= first_word;
      refill_slot1_word <= second_word;
    end
  end

endmodule
