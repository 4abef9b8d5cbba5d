// Back-end packet register, its ready and the configuration registers.
module owasco_backend (
  input  logic        clk,
  input  logic        port_clk,
  input  logic        config_clk,
  input  logic        reset,
  input  logic        blocked_next,
  input  logic        be_valid,
  input  logic [1:0]  be_kind,
  input  logic [89:0] be_data,
  input  logic        room_five,
  input  logic        room_six,
  input  logic        room_seven,
  input  logic        writeback_enqueue,
  output logic        be_ready,
  output logic        accept_retire,
  output logic        accept_config,
  output logic        packet_retire,
  output logic [89:0] packet_data,
  output logic        flush,
  output logic        ubtb_enable,
  output logic        cbtb_enable,
  output logic        prefetch_enable,
  output logic        recorder_enable,
  output logic [4:0]  window,
  output logic [3:0]  pool
);

  localparam logic [1:0] KindRetire = 2'b00;
  localparam logic [1:0] KindFlush = 2'b01;
  localparam logic [1:0] KindConfig = 2'b10;

  logic       accept;
  logic       packet_valid;
  logic [1:0] packet_kind;

  assign accept = be_valid & be_ready;
  assign accept_retire = accept & (be_kind == KindRetire);
  assign accept_config = accept & (be_kind == KindConfig);

  // READY
  // A retire update accepted now is held in the packet register next cycle,
  // so it counts against the queue space there. The write-back enqueued this
  // cycle arrives last and picks between the precomputed room flags.
  logic ready_next;

  always_comb begin
    if (accept_retire) begin
      ready_next = writeback_enqueue ? room_five : room_six;
    end else begin
      ready_next = writeback_enqueue ? room_six : room_seven;
    end
  end

  always_ff @(posedge clk) begin
    be_ready <= !blocked_next & ready_next;
    if (reset) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= accept;
    end
  end

  // PACKET REGISTER
  always_ff @(posedge port_clk) begin
    packet_kind <= be_kind;
    packet_data <= be_data;
  end

  assign packet_retire = packet_valid & (packet_kind == KindRetire);
  assign flush = packet_valid & (packet_kind == KindFlush);

  // CONFIGURATION
  logic       packet_config;
  logic [3:0] packet_pool;
  logic       ubtb_enable_q;
  logic       cbtb_enable_q;
  logic       prefetch_enable_q;
  logic       recorder_enable_q;
  logic [4:0] window_q;
  logic [3:0] pool_q;

  assign packet_config = packet_valid & (packet_kind == KindConfig);

  // Pools of 0 to 2 are taken as 3
  assign packet_pool = (packet_data[12:9] < 4'd3) ? 4'd3 : packet_data[12:9];

  // A configuration packet is in force from the cycle after its acceptance,
  // while it still sits in the packet register.
  always_comb begin
    if (packet_config) begin
      ubtb_enable = packet_data[0];
      cbtb_enable = packet_data[1];
      prefetch_enable = packet_data[2];
      recorder_enable = packet_data[3];
      window = packet_data[8:4];
      pool = packet_pool;
    end else begin
      ubtb_enable = ubtb_enable_q;
      cbtb_enable = cbtb_enable_q;
      prefetch_enable = prefetch_enable_q;
      recorder_enable = recorder_enable_q;
      window = window_q;
      pool = pool_q;
    end
  end

  always_ff @(posedge config_clk) begin
    if (reset) begin
      ubtb_enable_q <= 1'b1;
      cbtb_enable_q <= 1'b1;
      prefetch_enable_q <= 1'b1;
      recorder_enable_q <= 1'b1;
      window_q <= 5'd15;
      pool_q <= 4'd8;
    end else begin
      ubtb_enable_q <= ubtb_enable;
      cbtb_enable_q <= cbtb_enable;
      prefetch_enable_q <= prefetch_enable;
      recorder_enable_q <= recorder_enable;
      window_q <= window;
      pool_q <= pool;
    end
  end

endmodule
