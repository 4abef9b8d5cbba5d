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

  // FREE COUNT
  // A pool change moves the count by the difference in the same sum, so a reduction can never
  // leave the count below zero or above the new pool.
  logic signed [6:0] balance;
  assign balance = $signed({3'b000, free_q}) + $signed({3'b000, pool}) - $signed({3'b000, pool_q}) - $signed({5'b00000, sent}) + $signed({5'b00000, returned_q});

  logic [3:0] free_next;
  always_comb begin
    if (balance < 0) begin
      free_next = 4'd0;
    end else if (balance > $signed({3'b000, pool})) begin
      free_next = pool;
    end else begin
      free_next = balance[3:0];
    end
  end

  always_ff @(posedge clk) begin
    pool_q <= pool;
  end

  always_ff @(posedge clk) begin
    if (reset || sweeping) begin
      free_q <= pool;
    end else begin
      free_q <= free_next;
    end
  end

  assign free = free_q;

endmodule
