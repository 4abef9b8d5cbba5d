// Way to allocate when an update read matches no way.
module owasco_victim_select (
  input  logic [3:0]      valid,
  input  logic [3:0][3:0] stamp,
  input  logic [3:0]      alloc_count,
  output logic [1:0]      victim
);

  // LOWEST INVALID WAY
  logic       any_invalid;
  logic [1:0] invalid_way;

  assign any_invalid = !(&valid);

  always_comb begin
    if (!valid[0]) begin
      invalid_way = 2'd0;
    end else if (!valid[1]) begin
      invalid_way = 2'd1;
    end else if (!valid[2]) begin
      invalid_way = 2'd2;
    end else begin
      invalid_way = 2'd3;
    end
  end

  // OLDEST STAMP
  // Ages wrap modulo 16; a tie goes to the lower way.
  logic [3:0][3:0] age;
  logic            pick_1;
  logic            pick_3;
  logic [3:0]      age_01;
  logic [3:0]      age_23;
  logic            pick_23;
  logic [1:0]      oldest_way;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      age[way] = alloc_count - stamp[way];
    end
  end

  assign pick_1 = age[1] > age[0];
  assign pick_3 = age[3] > age[2];
  assign age_01 = pick_1 ? age[1] : age[0];
  assign age_23 = pick_3 ? age[3] : age[2];
  assign pick_23 = age_23 > age_01;
  assign oldest_way = pick_23 ? {1'b1, pick_3} : {1'b0, pick_1};

  assign victim = any_invalid ? invalid_way : oldest_way;

endmodule
