// Enable flops of the lookup, update and configuration unit clock gates.
module owasco_clock_enables (
  input  logic clk,
  input  logic reset_stage1,
  input  logic blocked_next,
  input  logic fetch_accept,
  input  logic request_valid,
  input  logic read_valid,
  input  logic merge_valid,
  input  logic queue_nonempty,
  input  logic packet_retire,
  input  logic accept_retire,
  input  logic accept_config,
  input  logic writeback_valid,
  input  logic l1i_access_valid,
  input  logic fill_valid_next,
  input  logic fill_held,
  input  logic refill_pending,
  output logic lookup_enable,
  output logic update_enable,
  output logic config_enable
);

  // Each enable is set one cycle ahead and drives its gate straight from the
  // flop, because the gates sit at the clock root and see an early clock.
  // The first stage of reset opens every gate so that the second stage
  // clears the registers behind it.

  // LOOKUP GATE
  // Covers the SRAM clocks of sweep, lookup, update and refill accesses, and
  // the pipeline registers one stage behind each valid, so that the
  // prediction register is cleared in the cycle after a prediction.
  logic lookup_enable_next;

  assign lookup_enable_next = reset_stage1 | blocked_next | fetch_accept | request_valid | read_valid | merge_valid | queue_nonempty | packet_retire | writeback_valid | fill_valid_next | fill_held | refill_pending;

  // UPDATE GATE
  // A write-back is emitted at most two cycles after an access beat, so the
  // beat and its captured copy both open the gate.
  logic access_beat;
  logic update_enable_next;

  always_ff @(posedge clk) begin
    access_beat <= l1i_access_valid;
  end

  assign update_enable_next = reset_stage1 | queue_nonempty | packet_retire | accept_retire | writeback_valid | l1i_access_valid | access_beat;

  // FLOPS
  always_ff @(posedge clk) begin
    lookup_enable <= lookup_enable_next;
    update_enable <= update_enable_next;
    config_enable <= reset_stage1 | accept_config;
  end

endmodule
