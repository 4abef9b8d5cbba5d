// Faulty top for the latency check: every prediction output leaves one cycle late.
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

  logic        core_valid;
  logic        core_hit;
  logic [1:0]  core_type;
  logic [3:0]  core_offset;
  logic [45:0] core_target;

  owasco_btb_core u_core (
    .*,
    .fetch_pred_valid  (core_valid),
    .fetch_pred_hit    (core_hit),
    .fetch_pred_type   (core_type),
    .fetch_pred_offset (core_offset),
    .fetch_pred_target (core_target)
  );

  always_ff @(posedge clk) begin
    fetch_pred_valid <= core_valid;
    fetch_pred_hit <= core_hit;
    fetch_pred_type <= core_type;
    fetch_pred_offset <= core_offset;
    fetch_pred_target <= core_target;
  end

endmodule
