// Way and allocation stamp for the write slot of an update read.
module owasco_victim_select (
  input  logic [3:0]      qualify,
  input  logic [3:0]      valid,
  input  logic [3:0][3:0] stamp,
  input  logic [3:0]      alloc_count,
  output logic            matched,
  output logic [1:0]      write_way,
  output logic [3:0]      write_stamp
);

  // EXACT MATCH
  // Every way that qualifies on an update read has the same offset, so the
  // lowest qualifying way is the one the final select would pick. It is taken
  // here from the qualify bits to keep the channel selects off this path.
  logic [1:0] matched_way;

  assign matched = |qualify;

  always_comb begin
    if (qualify[0]) begin
      matched_way = 2'd0;
    end else if (qualify[1]) begin
      matched_way = 2'd1;
    end else if (qualify[2]) begin
      matched_way = 2'd2;
    end else begin
      matched_way = 2'd3;
    end
  end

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

  // WRITE SLOT WAY
  // A matched way keeps its stamp; an allocation takes the current count.
  logic [1:0] victim;

  assign victim = any_invalid ? invalid_way : oldest_way;
  assign write_way = matched ? matched_way : victim;
  assign write_stamp = matched ? stamp[matched_way] : alloc_count;

endmodule
