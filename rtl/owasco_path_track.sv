// On-path check of the lookup in merge and the path state behind it.
module owasco_path_track (
  input  logic        clk,
  input  logic        lookup_clk,
  input  logic        reset,
  input  logic        flush,
  input  logic        merge_valid,
  input  logic        merge_restart,
  input  logic [45:2] merge_addr,
  input  logic        path_update,
  input  logic        path_hit,
  input  logic [45:2] next_allowed,
  input  logic        next_slot_valid,
  input  logic [45:2] next_slot,
  output logic        on_path
);

  logic        path_on;
  logic [2:0]  shadow;
  logic [45:2] allowed;
  logic        allowed_slot_valid;
  logic [45:2] allowed_slot;
  logic        address_allowed;

  // FLUSH WINDOW
  // Lookups accepted up to the flush's own cycle merge until two cycles after it takes effect.
  // They stay off path even with a restart bit, because such a restart predates the flush.
  logic [1:0] flush_after;
  logic       flush_window;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_after <= 2'b00;
    end else begin
      flush_after <= {flush_after[0], flush};
    end
  end

  assign flush_window = flush | (flush_after != 2'b00);

  // CHECK
  assign address_allowed = (merge_addr == allowed) | (allowed_slot_valid & (merge_addr == allowed_slot));
  assign on_path = merge_valid & !flush_window & (merge_restart | (path_on & (shadow == 3'd0) & address_allowed));

  // PATH STATE
  // After an on-path hit the next four merge cycles are in its shadow. An on-path lookup inside a
  // shadow can only be a restart, and it ends the shadow because fetch has redirected.
  logic [2:0] shadow_less;

  assign shadow_less = (shadow == 3'd0) ? 3'd0 : shadow - 3'd1;

  always_ff @(posedge clk) begin
    if (reset | flush) begin
      path_on <= 1'b0;
      shadow <= 3'd0;
    end else if (path_update) begin
      path_on <= 1'b1;
      shadow <= path_hit ? 3'd4 : 3'd0;
    end else begin
      shadow <= shadow_less;
    end
  end

  always_ff @(posedge lookup_clk) begin
    if (path_update) begin
      allowed <= next_allowed;
      allowed_slot_valid <= next_slot_valid;
      allowed_slot <= next_slot;
    end
  end

endmodule
