// Eight-entry return stack with the footprint word of each call.
module owasco_return_stack (
  input  logic        clk,
  input  logic        lookup_clk,
  input  logic        reset,
  input  logic        flush,
  input  logic        push,
  input  logic        pop,
  input  logic [45:2] push_return,
  input  logic [7:0]  push_set,
  input  logic [1:0]  push_way,
  input  logic [31:0] push_word,
  input  logic        push_word_valid,
  input  logic        event_valid,
  input  logic        event_cancel,
  input  logic [7:0]  event_set,
  input  logic [1:0]  event_way,
  input  logic        event_kind,
  input  logic [11:0] event_vector,
  output logic        nonempty,
  output logic [45:2] top_return,
  output logic [7:0]  top_set,
  output logic [1:0]  top_way,
  output logic [31:0] top_word,        // with this cycle's copy event applied
  output logic        top_word_valid
);

  logic [3:0]       count;
  logic [2:0]       top;
  logic [7:0][45:2] return_addr;
  logic [7:0][7:0]  set;
  logic [7:0][1:0]  way;
  logic [7:0][31:0] word;
  logic [7:0]       word_valid;
  logic [7:0][31:0] patched_word;
  logic [7:0]       patched_valid;

  assign nonempty = count != 4'd0;

  // POINTER AND COUNT
  // A push onto a full stack overwrites the oldest entry.
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 4'd0;
      top <= 3'd0;
    end else if (flush) begin
      count <= 4'd0;
    end else if (push) begin
      top <= top + 3'd1;
      if (count != 4'd8) begin
        count <= count + 4'd1;
      end
    end else if (pop) begin
      top <= top - 3'd1;
      count <= count - 4'd1;
    end
  end

  // COPY EVENTS
  for (genvar entry = 0; entry < 8; entry++) begin : g_patch
    owasco_word_patch u_patch (
      .event_valid   (event_valid),
      .event_cancel  (event_cancel),
      .event_set     (event_set),
      .event_way     (event_way),
      .event_kind    (event_kind),
      .event_vector  (event_vector),
      .set           (set[entry]),
      .way           (way[entry]),
      .word          (word[entry]),
      .word_valid    (word_valid[entry]),
      .patched_word  (patched_word[entry]),
      .patched_valid (patched_valid[entry])
    );
  end

  // ENTRIES
  // The pushed word already carries this cycle's event from the merge stage.
  logic [2:0] push_slot;

  assign push_slot = top + 3'd1;

  always_ff @(posedge lookup_clk) begin
    for (int entry = 0; entry < 8; entry++) begin
      if (push && (push_slot == entry[2:0])) begin
        return_addr[entry] <= push_return;
        set[entry] <= push_set;
        way[entry] <= push_way;
        word[entry] <= push_word;
        word_valid[entry] <= push_word_valid;
      end else begin
        word[entry] <= patched_word[entry];
        word_valid[entry] <= patched_valid[entry];
      end
    end
  end

  // TOP
  assign top_return = return_addr[top];
  assign top_set = set[top];
  assign top_way = way[top];
  assign top_word = patched_word[top];
  assign top_word_valid = patched_valid[top];

endmodule
