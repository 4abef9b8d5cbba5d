// Tag and offset compare of two U-BTB ways and the lowest-offset pick.
module owasco_way_channel (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] low_entry,       // bit 0 is the spare bit
  input  logic [31:0] low_footprint,
  input  logic [63:0] high_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] high_footprint,
  input  logic [15:0] tag16,
  input  logic [3:0]  start,
  input  logic        exact,           // update read: offset must equal start
  input  logic        enable,
  output logic        low_qualify,
  output logic        high_qualify,
  output logic        hit,
  output logic        high_wins,
  output logic [3:0]  offset,
  output logic [1:0]  branch_type,
  output logic [45:2] target,
  output logic [31:0] footprint
);

  logic [3:0] low_offset;
  logic [3:0] high_offset;
  logic       low_tag_match;
  logic       high_tag_match;
  logic       low_place;
  logic       high_place;

  assign low_offset = low_footprint[27:24];
  assign high_offset = high_footprint[27:24];

  // COMPARE
  assign low_tag_match = low_entry[63] & (low_entry[60:45] == tag16);
  assign high_tag_match = high_entry[63] & (high_entry[60:45] == tag16);
  assign low_place = exact ? (low_offset == start) : (enable & (low_offset >= start));
  assign high_place = exact ? (high_offset == start) : (enable & (high_offset >= start));
  assign low_qualify = low_tag_match & low_place;
  assign high_qualify = high_tag_match & high_place;

  // PICK
  // Equal offsets go to the lower way.
  assign high_wins = high_qualify & (!low_qualify | (high_offset < low_offset));
  assign hit = low_qualify | high_qualify;
  assign offset = high_wins ? high_offset : low_offset;
  assign branch_type = high_wins ? high_entry[62:61] : low_entry[62:61];
  assign target = high_wins ? high_entry[44:1] : low_entry[44:1];
  assign footprint = high_wins ? high_footprint : low_footprint;

endmodule
