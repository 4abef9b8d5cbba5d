// Free-credit counter for the L1-I prefetch ports, saturating at the configured pool.
module owasco_prefetch_credits (
  input  logic       clk,
  input  logic       reset,
  input  logic       sweeping,
  input  logic [3:0] pool,
  input  logic [1:0] l1i_pf_credit,
  input  logic [1:0] sent,
  output logic [3:0] free
);

  logic [1:0] returned_q;
  logic [3:0] pool_q;
  logic [3:0] free_q;

  // CREDIT RETURN CAPTURE
  // Credits returned during reset or the sweep belong to requests the L1-I has already dropped.
  always_ff @(posedge clk) begin
    if (reset || sweeping) begin
      returned_q <= 2'd0;
    end else begin
      returned_q <= l1i_pf_credit;
    end
  end

  always_ff @(posedge clk) begin
    pool_q <= pool;
  end

  // POOL CHANGE
  // The count is moved to the new pool in the first cycle that pool is in force, ahead of the
  // request selection, so no request is granted against the old pool.
  logic signed [5:0] shifted;
  assign shifted = $signed({2'b00, free_q}) + $signed({2'b00, pool}) - $signed({2'b00, pool_q});

  always_comb begin
    if (shifted < 0) begin
      free = 4'd0;
    end else if (shifted > $signed({2'b00, pool})) begin
      free = pool;
    end else begin
      free = shifted[3:0];
    end
  end

  // FREE COUNT
  logic [4:0] balance;
  assign balance = {1'b0, free} - {3'b000, sent} + {3'b000, returned_q};

  always_ff @(posedge clk) begin
    if (reset || sweeping) begin
      free_q <= pool;
    end else if (balance > {1'b0, pool}) begin
      free_q <= pool;
    end else begin
      free_q <= balance[3:0];
    end
  end

endmodule
