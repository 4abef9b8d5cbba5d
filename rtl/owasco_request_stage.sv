// Lookup request register at the fetch port.
module owasco_request_stage (
  input  logic        clk,
  input  logic        port_clk,
  input  logic        reset,
  input  logic        blocked_next,
  input  logic        fetch_req_valid,
  input  logic        fetch_req_restart,
  input  logic [45:2] fetch_req_addr,
  output logic        fetch_req_ready,
  output logic        accept,
  output logic        request_valid,
  output logic        request_restart,
  output logic [45:2] request_addr
);

  assign accept = fetch_req_valid & fetch_req_ready;

  // HANDSHAKE
  always_ff @(posedge clk) begin
    fetch_req_ready <= !blocked_next;
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= accept;
    end
  end

  // REQUEST DATA
  always_ff @(posedge port_clk) begin
    request_restart <= fetch_req_restart;
    request_addr <= fetch_req_addr;
  end

endmodule
