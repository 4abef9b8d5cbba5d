// Footprint path: recorder, expander, region filter and prefetch credits behind one unit clock gate.
module owasco_footprint #(
  parameter int FILTER_ENTRIES = 48
) (
  input  logic        clk,
  input  logic        unit_clk,
  input  logic        access_clk,
  input  logic        reset,
  input  logic        sweeping,
  output logic        unit_clock_enable,
  input  logic        prefetch_enable,
  input  logic        recorder_enable,
  input  logic [4:0]  window,
  input  logic [3:0]  pool,
  input  logic        flush,
  input  logic        restart,
  input  logic        record_valid,
  input  logic        record_kind,
  input  logic [45:6] record_base,
  input  logic [45:6] record_branch,
  input  logic [7:0]  record_set,
  input  logic [1:0]  record_way,
  input  logic [31:0] record_word,
  input  logic        expand_valid,
  input  logic [45:6] expand_base,
  input  logic [11:0] expand_vector,
  input  logic        event_valid,
  input  logic        event_cancel,
  input  logic [7:0]  event_set,
  input  logic [1:0]  event_way,
  input  logic        event_kind,
  input  logic [11:0] event_vector,
  output logic        writeback_valid,
  output logic [7:0]  writeback_set,
  output logic [1:0]  writeback_way,
  output logic        writeback_kind,
  output logic [31:0] writeback_word,
  input  logic        l1i_access_valid,
  input  logic [45:6] l1i_access_addr,
  output logic        l1i_pf0_valid,
  output logic [45:6] l1i_pf0_addr,
  output logic        l1i_pf1_valid,
  output logic [45:6] l1i_pf1_addr,
  input  logic [1:0]  l1i_pf_credit
);

  logic clear;
  assign clear = reset || sweeping;

  logic recorder_busy;
  logic expander_busy;

  // UNIT CLOCK ENABLE
  // The enable for the next cycle covers every state that can change at its end: held
  // recordings, expansions in any stage, and this cycle's arrivals in the free-clocked slots.
  // Filter updates from the prefetch ports follow from the expander's own stages.
  always_ff @(posedge clk) begin
    unit_clock_enable <= clear || recorder_busy || expander_busy || record_valid || expand_valid;
  end

  // RECORDER
  owasco_recorder u_recorder (
    .clk              (clk),
    .unit_clk         (unit_clk),
    .access_clk       (access_clk),
    .clear            (clear),
    .recorder_enable  (recorder_enable),
    .window           (window),
    .flush            (flush),
    .restart          (restart),
    .record_valid     (record_valid),
    .record_kind      (record_kind),
    .record_base      (record_base),
    .record_branch    (record_branch),
    .record_set       (record_set),
    .record_way       (record_way),
    .record_word      (record_word),
    .event_valid      (event_valid),
    .event_cancel     (event_cancel),
    .event_set        (event_set),
    .event_way        (event_way),
    .event_kind       (event_kind),
    .event_vector     (event_vector),
    .l1i_access_valid (l1i_access_valid),
    .l1i_access_addr  (l1i_access_addr),
    .busy             (recorder_busy),
    .writeback_valid  (writeback_valid),
    .writeback_set    (writeback_set),
    .writeback_way    (writeback_way),
    .writeback_kind   (writeback_kind),
    .writeback_word   (writeback_word)
  );

  // EXPANDER AND FILTER
  logic         compare_valid;
  logic [45:10] compare_region;
  logic [45:10] compare_region_next;
  logic [31:0]  region_masks;
  logic [3:0]   free;
  logic [1:0]   sent;

  owasco_expander u_expander (
    .clk                 (clk),
    .unit_clk            (unit_clk),
    .clear               (clear),
    .prefetch_enable     (prefetch_enable),
    .expand_valid        (expand_valid),
    .expand_base         (expand_base),
    .expand_vector       (expand_vector),
    .compare_valid       (compare_valid),
    .compare_region      (compare_region),
    .compare_region_next (compare_region_next),
    .region_masks        (region_masks),
    .free                (free),
    .sent                (sent),
    .busy                (expander_busy),
    .l1i_pf0_valid       (l1i_pf0_valid),
    .l1i_pf0_addr        (l1i_pf0_addr),
    .l1i_pf1_valid       (l1i_pf1_valid),
    .l1i_pf1_addr        (l1i_pf1_addr)
  );

  owasco_region_filter #(
    .ENTRIES (FILTER_ENTRIES)
  ) u_region_filter (
    .unit_clk            (unit_clk),
    .clear               (clear),
    .compare_valid       (compare_valid),
    .compare_region      (compare_region),
    .compare_region_next (compare_region_next),
    .region_masks        (region_masks),
    .pf0_valid           (l1i_pf0_valid),
    .pf0_line            (l1i_pf0_addr),
    .pf1_valid           (l1i_pf1_valid),
    .pf1_line            (l1i_pf1_addr)
  );

  // CREDITS
  owasco_prefetch_credits u_prefetch_credits (
    .clk           (clk),
    .reset         (reset),
    .sweeping      (sweeping),
    .pool          (pool),
    .l1i_pf_credit (l1i_pf_credit),
    .sent          (sent),
    .free          (free)
  );

endmodule
