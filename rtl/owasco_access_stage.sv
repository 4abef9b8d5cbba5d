// Access-stage register: the address read this cycle with its precomputed tags.
module owasco_access_stage (
  input  logic        clk,
  input  logic        lookup_clk,
  input  logic        reset,
  input  logic        request_valid,
  input  logic        select_lookup,
  input  logic        select_update_read,
  input  logic        request_restart,
  input  logic [45:2] request_addr,
  input  logic [45:2] update_addr,
  output logic        read_valid,
  output logic        update_read,
  output logic        read_restart,
  output logic [45:6] read_line,
  output logic [3:0]  read_start,
  output logic [15:0] read_tag16,
  output logic [14:0] read_tag15,
  output logic [26:0] read_tag27
);

  logic [45:2] source;

  assign source = request_valid ? request_addr : update_addr;

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      update_read <= 1'b0;
    end else begin
      read_valid <= select_lookup;
      update_read <= select_update_read;
    end
  end

  // ADDRESS AND TAGS
  // The tags are folded here so that the read cycle starts its compares
  // straight from flops.
  always_ff @(posedge lookup_clk) begin
    read_restart <= request_restart;
    read_line <= source[45:6];
    read_start <= source[5:2];
    read_tag16 <= source[29:14] ^ source[45:30];
    read_tag15 <= source[27:13] ^ source[42:28] ^ {12'b0, source[45:43]};
    read_tag27 <= source[40:14] ^ {22'b0, source[45:41]};
  end

endmodule
