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
  // The three possible results are formed from early terms, so the late send count only picks one.
  logic [3:0] after_none;
  logic [3:0] after_one;
  logic [3:0] after_two;
  always_comb begin
    logic [4:0] sum;
    sum = {1'b0, free} + {3'b000, returned_q};
    after_none = (sum > {1'b0, pool}) ? pool : sum[3:0];
    sum = {1'b0, free} + {3'b000, returned_q} - 5'd1;
    after_one = (sum > {1'b0, pool}) ? pool : sum[3:0];
    sum = {1'b0, free} + {3'b000, returned_q} - 5'd2;
    after_two = (sum > {1'b0, pool}) ? pool : sum[3:0];
  end

  always_ff @(posedge clk) begin
    if (reset || sweeping) begin
      free_q <= pool;
    end else begin
      case (sent)
        2'd0: free_q <= after_none;
        2'd1: free_q <= after_one;
        default: free_q <= after_two;
      endcase
    end
  end

endmodule
