// Return-buffer tag and offset compare.
module owasco_return_buffer_compare (
  input  logic [31:0] word,
  input  logic [26:0] tag27,
  input  logic [3:0]  start,
  input  logic        exact,
  input  logic        enable,
  output logic        hit,
  output logic [3:0]  offset
);

  logic place;

  assign offset = word[3:0];
  assign place = exact ? (offset == start) : (enable & (offset >= start));
  assign hit = word[31] & (word[30:4] == tag27) & place;

endmodule
