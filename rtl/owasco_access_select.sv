// Address, enable and write-data select for the eleven arrays.
module owasco_access_select (
  // SLOT OWNER
  input  logic        blocked,
  input  logic        sweep_write,
  input  logic [7:0]  sweep_index,
  input  logic        request_valid,
  input  logic        update_wants,
  input  logic        select_lookup,
  input  logic        select_update,
  input  logic        select_refill,
  // LOOKUP
  input  logic [7:0]  request_set,
  // UPDATE PATH
  input  logic        update_write,
  input  logic [7:0]  update_set,
  input  logic [3:0]  update_entry_enable,
  input  logic [3:0]  update_footprint_enable,
  input  logic        update_cbtb_enable,
  input  logic        update_return_enable,
  input  logic [63:0] update_entry_word,
  input  logic [31:0] update_footprint_word,
  input  logic [31:0] update_return_word,
  // REFILL
  input  logic [6:0]  refill_set,
  input  logic [63:0] refill_slot0_word,
  input  logic [63:0] refill_slot1_word,
  // ARRAY PINS
  output logic        array_write,
  output logic [7:0]  ubtb_addr,
  output logic [6:0]  cbtb_addr,
  output logic [3:0]  entry_enable,
  output logic [3:0]  footprint_enable,
  output logic [1:0]  cbtb_enable,
  output logic        return_enable,
  output logic [63:0] entry_wdata,
  output logic [31:0] footprint_wdata,
  output logic [31:0] return_wdata,
  output logic [63:0] cbtb_slot0_wdata,
  output logic [63:0] cbtb_slot1_wdata
);

  // ADDRESS
  always_comb begin
    if (blocked) begin
      ubtb_addr = sweep_index;
    end else if (request_valid) begin
      ubtb_addr = request_set;
    end else begin
      ubtb_addr = update_set;
    end
  end

  always_comb begin
    if (blocked) begin
      cbtb_addr = sweep_index[6:0];
    end else if (request_valid) begin
      cbtb_addr = request_set[6:0];
    end else if (update_wants) begin
      cbtb_addr = update_set[6:0];
    end else begin
      cbtb_addr = refill_set;
    end
  end

  // ENABLE AND WRITE
  logic common_enable;

  assign common_enable = sweep_write | select_lookup;
  assign entry_enable = {4{common_enable}} | ({4{select_update}} & update_entry_enable);
  assign footprint_enable = {4{common_enable}} | ({4{select_update}} & update_footprint_enable);
  assign cbtb_enable = {2{common_enable | select_refill | (select_update & update_cbtb_enable)}};
  assign return_enable = common_enable | (select_update & update_return_enable);
  assign array_write = blocked | select_refill | (select_update & update_write);

  // WRITE DATA
  // The sweep writes zero into every array.
  assign entry_wdata = update_entry_word & {64{!blocked}};
  assign footprint_wdata = update_footprint_word & {32{!blocked}};
  assign return_wdata = update_return_word & {32{!blocked}};
  assign cbtb_slot0_wdata = refill_slot0_word & {64{!blocked}};
  assign cbtb_slot1_wdata = refill_slot1_word & {64{!blocked}};

endmodule
