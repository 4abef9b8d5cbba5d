// Candidate merge, return target, cancel check and side effects of the lookup in merge.
module owasco_merge (
  input  logic        clk,
  input  logic        lookup_clk,
  input  logic        reset,
  // LOOKUP IN MERGE
  input  logic        merge_valid,
  input  logic [45:6] merge_line,
  input  logic        ubtb_hit,
  input  logic [1:0]  ubtb_way,
  input  logic [1:0]  ubtb_type,
  input  logic [45:2] ubtb_target,
  input  logic [3:0]  ubtb_offset,
  input  logic [31:0] ubtb_word,
  input  logic        cbtb_hit,
  input  logic [3:0]  cbtb_offset,
  input  logic [45:2] cbtb_target,
  input  logic        return_hit,
  input  logic [3:0]  return_offset,
  // RETURN STACK TOP
  input  logic        stack_nonempty,
  input  logic [45:2] stack_return,
  input  logic [7:0]  stack_set,
  input  logic [1:0]  stack_way,
  input  logic [31:0] stack_word,
  input  logic        stack_word_valid,
  // PATH AND CONFIGURATION
  input  logic        on_path,
  input  logic        recorder_enable,
  input  logic        prefetch_enable,
  // COPY EVENT OF THIS CYCLE
  input  logic        event_valid,
  input  logic        event_cancel,
  input  logic [7:0]  event_set,
  input  logic [1:0]  event_way,
  input  logic        event_kind,
  input  logic [11:0] event_vector,
  // PREDICTION
  output logic        pred_hit,
  output logic [1:0]  pred_type,
  output logic [3:0]  pred_offset,
  output logic [45:2] pred_target,
  // STACK
  output logic        push,
  output logic        pop,
  output logic [45:2] push_return,
  output logic [31:0] push_word,
  output logic        push_word_valid,
  // PATH
  output logic        path_update,
  output logic        next_slot_valid,
  output logic [45:2] next_slot,
  // RECORDER AND EXPANDER
  output logic        record_valid,
  output logic        record_kind,
  output logic [45:6] record_base,
  output logic [7:0]  record_set,
  output logic [1:0]  record_way,
  output logic [31:0] record_word,
  output logic        expand_valid,
  output logic [45:6] expand_base,
  output logic [11:0] expand_vector
);

  localparam logic [1:0] TypeConditional = 2'b00;
  localparam logic [1:0] TypeCall = 2'b01;
  localparam logic [1:0] TypeJump = 2'b10;
  localparam logic [1:0] TypeReturn = 2'b11;

  // PREVIOUS COPY EVENT
  logic        previous_valid;
  logic        previous_cancel;
  logic [7:0]  previous_set;
  logic [1:0]  previous_way;
  logic        previous_kind;
  logic [11:0] previous_vector;

  always_ff @(posedge clk) begin
    if (reset) begin
      previous_valid <= 1'b0;
    end else begin
      previous_valid <= event_valid;
    end
  end

  always_ff @(posedge lookup_clk) begin
    previous_cancel <= event_cancel;
    previous_set <= event_set;
    previous_way <= event_way;
    previous_kind <= event_kind;
    previous_vector <= event_vector;
  end

  // CANCEL AND PATCH
  // The words were read two cycles ago, so the writes of the last cycle and
  // of this one are applied to the captured word here.
  logic [7:0]  merge_set;
  logic [31:0] word_after_previous;
  logic        valid_after_previous;
  logic [31:0] patched_word;
  logic        patched_valid;
  logic        cancelled;

  assign merge_set = merge_line[13:6];

  owasco_word_patch u_patch_previous (
    .event_valid   (previous_valid),
    .event_cancel  (previous_cancel),
    .event_set     (previous_set),
    .event_way     (previous_way),
    .event_kind    (previous_kind),
    .event_vector  (previous_vector),
    .set           (merge_set),
    .way           (ubtb_way),
    .word          (ubtb_word),
    .word_valid    (1'b1),
    .patched_word  (word_after_previous),
    .patched_valid (valid_after_previous)
  );

  owasco_word_patch u_patch_current (
    .event_valid   (event_valid),
    .event_cancel  (event_cancel),
    .event_set     (event_set),
    .event_way     (event_way),
    .event_kind    (event_kind),
    .event_vector  (event_vector),
    .set           (merge_set),
    .way           (ubtb_way),
    .word          (word_after_previous),
    .word_valid    (valid_after_previous),
    .patched_word  (patched_word),
    .patched_valid (patched_valid)
  );

  assign cancelled = ubtb_hit & !patched_valid;

  // CANDIDATE MERGE
  // Lowest offset wins; equal offsets go to the U-BTB, then the return buffer.
  logic       return_usable;
  logic       pick_ubtb;
  logic       pick_return;
  logic       pick_cbtb;
  logic [45:6] next_line;

  assign return_usable = return_hit & stack_nonempty;
  assign pick_ubtb = ubtb_hit & (!return_usable | (ubtb_offset <= return_offset)) & (!cbtb_hit | (ubtb_offset <= cbtb_offset));
  assign pick_return = return_usable & !pick_ubtb & (!cbtb_hit | (return_offset <= cbtb_offset));
  assign pick_cbtb = cbtb_hit & !pick_ubtb & !pick_return;
  assign next_line = merge_line + 40'd1;

  assign pred_hit = pick_ubtb | pick_return | pick_cbtb;

  always_comb begin
    if (pick_ubtb) begin
      pred_type = ubtb_type;
      pred_offset = ubtb_offset;
      if ((ubtb_type == TypeReturn) && stack_nonempty) begin
        pred_target = stack_return;
      end else begin
        pred_target = ubtb_target;
      end
    end else if (pick_return) begin
      pred_type = TypeReturn;
      pred_offset = return_offset;
      pred_target = stack_return;
    end else if (pick_cbtb) begin
      pred_type = TypeConditional;
      pred_offset = cbtb_offset;
      pred_target = cbtb_target;
    end else begin
      pred_type = TypeConditional;
      pred_offset = 4'd0;
      pred_target = {next_line, 4'd0};
    end
  end

  // PATH UPDATE
  // The prediction's target is the first allowed address; a conditional
  // branch also allows the slot after it.
  assign path_update = merge_valid & on_path;
  assign next_slot_valid = pick_cbtb;
  assign next_slot = (cbtb_offset == 4'd15) ? {next_line, 4'd0} : {merge_line, cbtb_offset + 4'd1};

  // STACK
  logic call_or_jump;

  assign push = path_update & pick_ubtb & (ubtb_type == TypeCall);
  assign pop = path_update & stack_nonempty & ((pick_ubtb & (ubtb_type == TypeReturn)) | pick_return);
  assign push_return = {merge_line, ubtb_offset} + 44'd1;
  assign push_word = patched_word;
  assign push_word_valid = !cancelled;
  assign call_or_jump = pick_ubtb & ((ubtb_type == TypeCall) | (ubtb_type == TypeJump));

  // RECORDING AND EXPANSION
  // A cancelled lookup starts neither.
  logic from_branch;
  logic from_return;

  assign from_branch = path_update & call_or_jump & !cancelled;
  assign from_return = pop & stack_word_valid & !cancelled;

  assign record_valid = recorder_enable & (from_branch | from_return);
  assign record_kind = from_return;
  assign record_base = from_return ? stack_return[45:6] : ubtb_target[45:6];
  assign record_set = from_return ? stack_set : merge_set;
  assign record_way = from_return ? stack_way : ubtb_way;
  assign record_word = from_return ? stack_word : patched_word;

  assign expand_valid = prefetch_enable & (from_branch | from_return);
  assign expand_base = record_base;
  assign expand_vector = from_return ? stack_word[23:12] : patched_word[11:0];

endmodule
