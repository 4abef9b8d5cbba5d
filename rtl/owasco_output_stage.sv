// Prediction register at the fetch port.
module owasco_output_stage (
  input  logic        clk,
  input  logic        lookup_clk,
  input  logic        reset,
  input  logic        merge_valid,
  input  logic        pred_hit,
  input  logic [1:0]  pred_type,
  input  logic [3:0]  pred_offset,
  input  logic [45:2] pred_target,
  output logic        fetch_pred_valid,
  output logic        fetch_pred_hit,
  output logic [1:0]  fetch_pred_type,
  output logic [3:0]  fetch_pred_offset,
  output logic [45:2] fetch_pred_target
);

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_pred_valid <= 1'b0;
    end else begin
      fetch_pred_valid <= merge_valid;
    end
  end

  // Every field is cleared in a cycle without a prediction.
  always_ff @(posedge lookup_clk) begin
    if (reset | !merge_valid) begin
      fetch_pred_hit <= 1'b0;
      fetch_pred_type <= 2'b00;
      fetch_pred_offset <= 4'd0;
      fetch_pred_target <= 44'd0;
    end else begin
      fetch_pred_hit <= pred_hit;
      fetch_pred_type <= pred_type;
      fetch_pred_offset <= pred_offset;
      fetch_pred_target <= pred_target;
    end
  end

endmodule
