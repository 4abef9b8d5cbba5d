// Final select between the two channel winners and the read-cycle register.
module owasco_read_select (
  input  logic        clk,
  input  logic        lookup_clk,
  input  logic        reset,
  // LOOKUP IN READ
  input  logic        read_valid,
  input  logic        read_restart,
  input  logic [45:6] read_line,
  input  logic [3:0]  read_start,
  // CHANNEL A (WAYS 0 AND 1)
  input  logic        a_hit,
  input  logic        a_high_wins,
  input  logic [3:0]  a_offset,
  input  logic [1:0]  a_type,
  input  logic [45:2] a_target,
  input  logic [31:0] a_footprint,
  // CHANNEL B (WAYS 2 AND 3)
  input  logic        b_hit,
  input  logic        b_high_wins,
  input  logic [3:0]  b_offset,
  input  logic [1:0]  b_type,
  input  logic [45:2] b_target,
  input  logic [31:0] b_footprint,
  // C-BTB AND RETURN BUFFER
  input  logic        cbtb_hit,
  input  logic [3:0]  cbtb_offset,
  input  logic [45:2] cbtb_target,
  input  logic        return_hit,
  input  logic [3:0]  return_offset,
  // READ-CYCLE REGISTER
  output logic        merge_valid,
  output logic        merge_restart,
  output logic [45:6] merge_line,
  output logic [3:0]  merge_start,
  output logic        merge_ubtb_hit,
  output logic [1:0]  merge_ubtb_way,
  output logic [1:0]  merge_ubtb_type,
  output logic [45:2] merge_ubtb_target,
  output logic [3:0]  merge_ubtb_offset,
  output logic [31:0] merge_ubtb_word,
  output logic        merge_cbtb_hit,
  output logic [3:0]  merge_cbtb_offset,
  output logic [45:2] merge_cbtb_target,
  output logic        merge_return_hit,
  output logic [3:0]  merge_return_offset
);

  // FINAL SELECT
  // The offset compare needs only the two channel offsets, so it settles
  // while the wide data selects in the channels are still switching.
  logic        b_wins;
  logic        ubtb_hit;
  logic [1:0]  ubtb_way;
  logic [1:0]  ubtb_type;
  logic [45:2] ubtb_target;
  logic [3:0]  ubtb_offset;
  logic [31:0] ubtb_word;

  assign b_wins = b_hit & (!a_hit | (b_offset < a_offset));
  assign ubtb_hit = a_hit | b_hit;
  assign ubtb_way = b_wins ? {1'b1, b_high_wins} : {1'b0, a_high_wins};
  assign ubtb_type = b_wins ? b_type : a_type;
  assign ubtb_target = b_wins ? b_target : a_target;
  assign ubtb_offset = b_wins ? b_offset : a_offset;
  assign ubtb_word = b_wins ? b_footprint : a_footprint;

  // READ-CYCLE REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= read_valid;
    end
  end

  always_ff @(posedge lookup_clk) begin
    merge_restart <= read_restart;
    merge_line <= read_line;
    merge_start <= read_start;
    merge_ubtb_hit <= ubtb_hit;
    merge_ubtb_way <= ubtb_way;
    merge_ubtb_type <= ubtb_type;
    merge_ubtb_target <= ubtb_target;
    merge_ubtb_offset <= ubtb_offset;
    merge_ubtb_word <= ubtb_word;
    merge_cbtb_hit <= cbtb_hit;
    merge_cbtb_offset <= cbtb_offset;
    merge_cbtb_target <= cbtb_target;
    merge_return_hit <= return_hit;
    merge_return_offset <= return_offset;
  end

endmodule
