// Scan shift bench: a pseudo-random pattern through all eight chains of the netlist.
`timescale 1ns/1ps
module scan_shift_bench;

  logic         clk;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         fetch_req_ready;
  logic         fetch_pred_valid;
  logic         fetch_pred_hit;
  logic [1:0]   fetch_pred_type;
  logic [3:0]   fetch_pred_offset;
  logic [45:0]  fetch_pred_target;
  logic         l1i_pf0_valid;
  logic [45:6]  l1i_pf0_addr;
  logic         l1i_pf1_valid;
  logic [45:6]  l1i_pf1_addr;
  logic         be_ready;

  owasco_btb_netlist dut (
    .clk                (clk),
    .rst_n              (1'b1),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .fetch_req_valid    (1'b0),
    .fetch_req_ready    (fetch_req_ready),
    .fetch_req_restart  (1'b0),
    .fetch_req_addr     (46'd0),
    .fetch_pred_valid   (fetch_pred_valid),
    .fetch_pred_hit     (fetch_pred_hit),
    .fetch_pred_type    (fetch_pred_type),
    .fetch_pred_offset  (fetch_pred_offset),
    .fetch_pred_target  (fetch_pred_target),
    .l1i_fill_valid     (1'b0),
    .l1i_fill_addr      (40'd0),
    .l1i_fill_predecode (400'd0),
    .l1i_access_valid   (1'b0),
    .l1i_access_addr    (40'd0),
    .l1i_pf0_valid      (l1i_pf0_valid),
    .l1i_pf0_addr       (l1i_pf0_addr),
    .l1i_pf1_valid      (l1i_pf1_valid),
    .l1i_pf1_addr       (l1i_pf1_addr),
    .l1i_pf_credit      (2'd0),
    .be_valid           (1'b0),
    .be_ready           (be_ready),
    .be_kind            (2'd0),
    .be_data            (96'd0)
  );

  // SCAN CLOCK
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // PATTERN
  logic [63:0] state;

  function automatic logic [7:0] next_bits();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[39:32];
  endfunction

  // SHIFT
  // Each line gives the bits driven in a cycle and the chain ends seen in
  // the same cycle, so chain k shows in cycle t what entered it L cycles earlier.
  int cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 1000;
    state = 64'h2545_f491_4f6c_dd1d;
    scan_en = 1'b1;
    scan_in = 8'd0;
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      scan_in = next_bits();
      $display("SHIFT %0d %b %b", t, scan_in, scan_out);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
