// One copy event applied to a held copy of a footprint word.
module owasco_word_patch (
  input  logic        event_valid,
  input  logic        event_cancel,
  input  logic [7:0]  event_set,
  input  logic [1:0]  event_way,
  input  logic        event_kind,
  input  logic [11:0] event_vector,
  input  logic [7:0]  set,
  input  logic [1:0]  way,
  input  logic [31:0] word,
  input  logic        word_valid,
  output logic [31:0] patched_word,
  output logic        patched_valid
);

  logic match;
  logic refresh_call;
  logic refresh_return;

  assign match = event_valid & (event_set == set) & (event_way == way);
  assign refresh_call = match & !event_cancel & !event_kind;
  assign refresh_return = match & !event_cancel & event_kind;

  assign patched_valid = word_valid & !(match & event_cancel);
  assign patched_word[11:0] = refresh_call ? event_vector : word[11:0];
  assign patched_word[23:12] = refresh_return ? event_vector : word[23:12];
  assign patched_word[31:24] = word[31:24];

endmodule
