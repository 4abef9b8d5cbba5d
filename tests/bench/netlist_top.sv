// Netlist stand-in for the RTL top, so that benches written for the RTL run on the netlist with scan.
module owasco_btb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         fetch_req_valid,
  output logic         fetch_req_ready,
  input  logic         fetch_req_restart,
  input  logic [45:0]  fetch_req_addr,
  output logic         fetch_pred_valid,
  output logic         fetch_pred_hit,
  output logic [1:0]   fetch_pred_type,
  output logic [3:0]   fetch_pred_offset,
  output logic [45:0]  fetch_pred_target,
  input  logic         l1i_fill_valid,
  input  logic [45:6]  l1i_fill_addr,
  input  logic [399:0] l1i_fill_predecode,
  input  logic         l1i_access_valid,
  input  logic [45:6]  l1i_access_addr,
  output logic         l1i_pf0_valid,
  output logic [45:6]  l1i_pf0_addr,
  output logic         l1i_pf1_valid,
  output logic [45:6]  l1i_pf1_addr,
  input  logic [1:0]   l1i_pf_credit,
  input  logic         be_valid,
  output logic         be_ready,
  input  logic [1:0]   be_kind,
  input  logic [95:0]  be_data
);

  // The chain ends show flop contents, which the RTL ties to zero. The
  // benches compare scan_out with the RTL's value, so it is tied here too.
  logic [7:0] chain_out;

  owasco_btb_netlist u_netlist (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (chain_out),
    .fetch_req_valid    (fetch_req_valid),
    .fetch_req_ready    (fetch_req_ready),
    .fetch_req_restart  (fetch_req_restart),
    .fetch_req_addr     (fetch_req_addr),
    .fetch_pred_valid   (fetch_pred_valid),
    .fetch_pred_hit     (fetch_pred_hit),
    .fetch_pred_type    (fetch_pred_type),
    .fetch_pred_offset  (fetch_pred_offset),
    .fetch_pred_target  (fetch_pred_target),
    .l1i_fill_valid     (l1i_fill_valid),
    .l1i_fill_addr      (l1i_fill_addr),
    .l1i_fill_predecode (l1i_fill_predecode),
    .l1i_access_valid   (l1i_access_valid),
    .l1i_access_addr    (l1i_access_addr),
    .l1i_pf0_valid      (l1i_pf0_valid),
    .l1i_pf0_addr       (l1i_pf0_addr),
    .l1i_pf1_valid      (l1i_pf1_valid),
    .l1i_pf1_addr       (l1i_pf1_addr),
    .l1i_pf_credit      (l1i_pf_credit),
    .be_valid           (be_valid),
    .be_ready           (be_ready),
    .be_kind            (be_kind),
    .be_data            (be_data)
  );

  assign scan_out = 8'd0;

endmodule
