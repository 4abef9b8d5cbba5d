// Four-state bench: a minimum-length reset from an unknown start, the sweep, then a little traffic.
`timescale 1ns/1ps
module reset_x_bench;

  localparam logic [1:0] TYPE_CALL    = 2'b01;
  localparam logic [1:0] KIND_RETIRE  = 2'b00;
  localparam logic [1:0] KIND_FLUSH   = 2'b01;
  localparam logic [1:0] KIND_CONFIG  = 2'b10;
  localparam int         RESET_START  = 4;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         fetch_req_valid;
  logic         fetch_req_ready;
  logic         fetch_req_restart;
  logic [45:0]  fetch_req_addr;
  logic         fetch_pred_valid;
  logic         fetch_pred_hit;
  logic [1:0]   fetch_pred_type;
  logic [3:0]   fetch_pred_offset;
  logic [45:0]  fetch_pred_target;
  logic         l1i_fill_valid;
  logic [45:6]  l1i_fill_addr;
  logic [399:0] l1i_fill_predecode;
  logic         l1i_access_valid;
  logic [45:6]  l1i_access_addr;
  logic         l1i_pf0_valid;
  logic [45:6]  l1i_pf0_addr;
  logic         l1i_pf1_valid;
  logic [45:6]  l1i_pf1_addr;
  logic [1:0]   l1i_pf_credit;
  logic         be_valid;
  logic         be_ready;
  logic [1:0]   be_kind;
  logic [95:0]  be_data;

  owasco_btb dut (.*);

  // CLOCK AND CYCLE COUNT
  longint cycle = -1;

  initial
    forever #0.625 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // OUTPUT WATCH
  // Every cycle with an unknown bit on any output is listed by name.
  always @(negedge clk) begin
    string names;
    names = "";
    if ($isunknown(fetch_req_ready))   names = {names, " fetch_req_ready"};
    if ($isunknown(be_ready))          names = {names, " be_ready"};
    if ($isunknown(fetch_pred_valid))  names = {names, " fetch_pred_valid"};
    if ($isunknown(fetch_pred_hit))    names = {names, " fetch_pred_hit"};
    if ($isunknown(l1i_pf0_valid))     names = {names, " l1i_pf0_valid"};
    if ($isunknown(l1i_pf1_valid))     names = {names, " l1i_pf1_valid"};
    if ($isunknown(fetch_pred_type))   names = {names, " fetch_pred_type"};
    if ($isunknown(fetch_pred_offset)) names = {names, " fetch_pred_offset"};
    if ($isunknown(fetch_pred_target)) names = {names, " fetch_pred_target"};
    if ($isunknown(l1i_pf0_addr))      names = {names, " l1i_pf0_addr"};
    if ($isunknown(l1i_pf1_addr))      names = {names, " l1i_pf1_addr"};
    if ($isunknown(scan_out))          names = {names, " scan_out"};
    if (names != "")
      $display("X %0d%s", cycle, names);
  end

  // TRAFFIC COUNTS
  int lookups;
  int predictions;
  int hits;
  int packets;
  int fills;
  int accesses;
  int prefetches;

  always @(negedge clk) begin
    if (fetch_pred_valid === 1'b1)
      predictions++;
    if (fetch_pred_valid === 1'b1 && fetch_pred_hit === 1'b1)
      hits++;
    prefetches += int'(l1i_pf0_valid === 1'b1) + int'(l1i_pf1_valid === 1'b1);
  end

  // Every request is returned in the next cycle, so credits stay free.
  always @(negedge clk)
    l1i_pf_credit = 2'(int'(l1i_pf0_valid === 1'b1) + int'(l1i_pf1_valid === 1'b1));

  // DRIVERS
  // Inputs change at the falling edge, so a value set there belongs to the
  // cycle in progress and is captured at its end.
  task automatic next_cycle();
    @(negedge clk);
    fetch_req_valid = 1'b0;
    fetch_req_restart = 1'b0;
    fetch_req_addr = '0;
    be_valid = 1'b0;
    be_kind = '0;
    be_data = '0;
    l1i_fill_valid = 1'b0;
    l1i_fill_addr = '0;
    l1i_fill_predecode = '0;
    l1i_access_valid = 1'b0;
    l1i_access_addr = '0;
  endtask

  task automatic lookup(input logic [45:0] address, input logic restart);
    do
      next_cycle();
    while (fetch_req_ready !== 1'b1);
    fetch_req_valid = 1'b1;
    fetch_req_restart = restart;
    fetch_req_addr = address;
    lookups++;
  endtask

  task automatic packet(input logic [1:0] kind, input logic [95:0] data);
    do
      next_cycle();
    while (be_ready !== 1'b1);
    be_valid = 1'b1;
    be_kind = kind;
    be_data = data;
    packets++;
  endtask

  task automatic fill(input logic [45:6] line, input logic [399:0] predecode);
    next_cycle();
    l1i_fill_valid = 1'b1;
    l1i_fill_addr = line;
    l1i_fill_predecode = predecode;
    fills++;
  endtask

  task automatic access(input logic [45:6] line);
    next_cycle();
    l1i_access_valid = 1'b1;
    l1i_access_addr = line;
    accesses++;
  endtask

  task automatic idle(input int count);
    repeat (count)
      next_cycle();
  endtask

  // SCENARIO
  logic [45:6] call_line;
  logic [45:6] callee_line;
  logic [45:6] fill_line;
  int          reset_cycles;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 1;
    call_line = 40'h12_3456_7800;
    callee_line = 40'h12_3456_9a40;
    fill_line = 40'h12_3456_7c21;
    rst_n = 1'bx;
    scan_en = 1'b0;
    scan_in = '0;
    next_cycle();

    // Minimum reset, with every flop, array word and the reset input itself unknown
    while (cycle < RESET_START - 1)
      next_cycle();
    $display("RESET %0d %0d", RESET_START, reset_cycles);
    repeat (reset_cycles) begin
      next_cycle();
      rst_n = 1'b0;
    end
    next_cycle();
    rst_n = 1'b1;

    // Restart lookup in the first cycle after the sweep, then a call entry
    lookup({call_line, 6'h0}, 1'b1);
    packet(KIND_RETIRE, {6'd0, callee_line, 4'd0, call_line, 4'd3, TYPE_CALL});
    fill(fill_line, {375'd0, 2'b01, 4'd5, 19'd40});
    idle(12);

    // Hits on the call and on the refilled conditional branch
    lookup({call_line, 6'h0}, 1'b1);
    idle(5);
    lookup({fill_line, 6'h0}, 1'b1);
    for (int i = 0; i < 3; i++)
      access(callee_line + 40'(i));
    for (int i = 0; i < 16; i++)
      lookup({callee_line + 40'(i), 6'h0}, i == 0);
    packet(KIND_FLUSH, '0);
    packet(KIND_CONFIG, {83'd0, 4'd8, 5'd15, 4'b1111});
    lookup({call_line, 6'h0}, 1'b1);
    idle(30);

    finish();
  end

  // A handshake that never completes ends the run here rather than in a time-out.
  initial begin
    wait (cycle == 2000);
    $display("WATCHDOG %0d", cycle);
    finish();
  end

  task automatic finish();
    $display("TRAFFIC lookups %0d predictions %0d hits %0d packets %0d fills %0d accesses %0d prefetches %0d",
             lookups, predictions, hits, packets, fills, accesses, prefetches);
    $display("END %0d", cycle);
    $finish;
  endtask

endmodule
