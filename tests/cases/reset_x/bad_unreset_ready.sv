// Faulty top for the reset check: the fetch ready passes through a hold flag that no reset clears.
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

  logic core_ready;
  logic hold;

  owasco_btb_core u_core (
    .*,
    .fetch_req_ready (core_ready)
  );

  always_ff @(posedge clk)
    hold <= hold;

  assign fetch_req_ready = core_ready & ~hold;

endmodule
