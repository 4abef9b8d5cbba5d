// C-BTB compare of the two slots of a set.
module owasco_cbtb_compare (
  input  logic [63:0] slot0_word,
  input  logic [63:0] slot1_word,
  input  logic [14:0] tag15,
  input  logic [3:0]  start,
  input  logic        enable,
  output logic        hit,
  output logic [3:0]  offset,
  output logic [45:2] target
);

  logic [3:0] slot0_offset;
  logic [3:0] slot1_offset;
  logic       slot0_qualify;
  logic       slot1_qualify;
  logic       slot1_wins;

  assign slot0_offset = slot0_word[47:44];
  assign slot1_offset = slot1_word[47:44];
  assign slot0_qualify = enable & slot0_word[63] & (slot0_word[62:48] == tag15) & (slot0_offset >= start);
  assign slot1_qualify = enable & slot1_word[63] & (slot1_word[62:48] == tag15) & (slot1_offset >= start);

  // Equal offsets go to slot 0
  assign slot1_wins = slot1_qualify & (!slot0_qualify | (slot1_offset < slot0_offset));
  assign hit = slot0_qualify | slot1_qualify;
  assign offset = slot1_wins ? slot1_offset : slot0_offset;
  assign target = slot1_wins ? slot1_word[43:0] : slot0_word[43:0];

endmodule
