// Owner of the single array access of each cycle.
module owasco_slot_arbiter (
  input  logic blocked,
  input  logic request_valid,
  input  logic update_wants,
  input  logic refill_pending,
  output logic select_lookup,
  output logic select_update,
  output logic select_refill
);

  // A lookup accepted last cycle owns the slot, then the update queue's head,
  // then the pending refill.
  assign select_lookup = !blocked & request_valid;
  assign select_update = !blocked & !request_valid & update_wants;
  assign select_refill = !blocked & !request_valid & !update_wants & refill_pending;

endmodule
