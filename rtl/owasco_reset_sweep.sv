// Two-stage reset pipeline and the sweep that clears every array after reset.
module owasco_reset_sweep (
  input  logic       clk,
  input  logic       rst_n,
  output logic       reset_stage1,
  output logic       reset,
  output logic       blocked,        // reset or sweep in this cycle
  output logic       blocked_next,
  output logic       sweep_write,
  output logic [7:0] sweep_index
);

  // RESET PIPELINE
  always_ff @(posedge clk) begin
    reset_stage1 <= !rst_n;
    reset <= reset_stage1;
  end

  // SWEEP
  // The sweep starts in the first cycle after the second stage falls and
  // writes one set per cycle, 256 cycles in all.
  logic sweep_write_next;
  logic sweep_last;

  assign sweep_last = sweep_index == 8'd255;

  always_comb begin
    if (reset) begin
      sweep_write_next = !reset_stage1;
    end else begin
      sweep_write_next = sweep_write & !sweep_last;
    end
  end

  assign blocked_next = reset_stage1 | sweep_write_next;

  always_ff @(posedge clk) begin
    sweep_write <= sweep_write_next;
    blocked <= blocked_next;
    if (reset) begin
      sweep_index <= 8'd0;
    end else if (sweep_write) begin
      sweep_index <= sweep_index + 8'd1;
    end
  end

endmodule
