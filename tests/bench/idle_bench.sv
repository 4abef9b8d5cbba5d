// Idle bench: reset, the sweep, then the clock running with no traffic at any port.
`timescale 1ns/1ps
module idle_bench;

  logic         clk = 1'b0;
  logic         rst_n;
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

  owasco_btb dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .scan_in            (8'd0),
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

  // CLOCK AND CYCLE COUNT
  longint cycle = -1;

  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // RESET, SWEEP AND IDLE WINDOW
  // The window starts well after the readies rise, and its first and last
  // cycles are printed for the power analysis.
  int idle_from;
  int idle_cycles;

  initial begin
    if (!$value$plusargs("idle_from=%d", idle_from))
      idle_from = 400;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles))
      idle_cycles = 2000;
    rst_n = 1'b0;
    repeat (4)
      @(negedge clk);
    rst_n = 1'b1;
    wait (cycle == idle_from);
    if (fetch_req_ready !== 1'b1 || be_ready !== 1'b1)
      $display("IDLE NOT READY at cycle %0d", cycle);
    wait (cycle == idle_from + idle_cycles);
    $display("IDLE %0d %0d", idle_from, cycle);
    $finish;
  end

endmodule
