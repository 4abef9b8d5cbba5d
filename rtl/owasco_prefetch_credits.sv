// Outstanding-request counter for the L1-I prefetch ports and the free credits it leaves under the pool.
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
  logic [3:0] outstanding_q;

  // CREDIT RETURN CAPTURE
  // Credits returned during reset or the sweep belong to requests the L1-I has already dropped.
  always_ff @(posedge clk) begin
    if (reset || sweeping) begin
      returned_q <= 2'd0;
    end else begin
      returned_q <= l1i_pf_credit;
    end
  end

  // FREE CREDITS
  // The pool in force this cycle is used as it stands, so a lowered pool holds every request
  // back until the outstanding count falls below it.
  assign free = (pool > outstanding_q) ? pool - outstanding_q : 4'd0;

  // OUTSTANDING COUNT
  // The three possible results are formed from early terms, so the late send count only picks one.
  // Returns beyond the outstanding count are lost at zero.
  logic [3:0] after_none;
  logic [3:0] after_one;
  logic [3:0] after_two;
  always_comb begin
    logic signed [5:0] count;
    count = $signed({2'b00, outstanding_q}) - $signed({4'b0000, returned_q});
    after_none = (count < 0) ? 4'd0 : count[3:0];
    count = $signed({2'b00, outstanding_q}) + 6'sd1 - $signed({4'b0000, returned_q});
    after_one = (count < 0) ? 4'd0 : count[3:0];
    count = $signed({2'b00, outstanding_q}) + 6'sd2 - $signed({4'b0000, returned_q});
    after_two = (count < 0) ? 4'd0 : count[3:0];
  end

  always_ff @(posedge clk) begin
    if (reset || sweeping) begin
      outstanding_q <= 4'd0;
    end else begin
      case (sent)
        2'd0: outstanding_q <= after_none;
        2'd1: outstanding_q <= after_one;
        default: outstanding_q <= after_two;
      endcase
    end
  end

endmodule
