// Owasco-BTB top level: unconditional branch target buffer with footprint prefetch.
module owasco_btb #(
  parameter int FILTER_ENTRIES = 48
) (
  // SOUTH
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,              // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  // WEST
  input  logic         fetch_req_valid,
  output logic         fetch_req_ready,
  input  logic         fetch_req_restart,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [45:0]  fetch_req_addr,       // bits 1:0 lie inside an instruction
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         fetch_pred_valid,
  output logic         fetch_pred_hit,
  output logic [1:0]   fetch_pred_type,
  output logic [3:0]   fetch_pred_offset,
  output logic [45:0]  fetch_pred_target,
  // NORTH
  input  logic         l1i_fill_valid,
  input  logic [45:6]  l1i_fill_addr,
  input  logic [399:0] l1i_fill_predecode,
  input  logic         l1i_access_valid,
  input  logic [45:6]  l1i_access_addr,
  output logic         l1i_pf0_valid,
  output logic [45:6]  l1i_pf0_addr,
  output logic         l1i_pf1_valid,
  output logic [45:6]  l1i_pf1_addr,
  input  logic [1:0]   l1i_pf_credit,
  // EAST
  input  logic         be_valid,
  output logic         be_ready,
  input  logic [1:0]   be_kind,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]  be_data               // bits 95:90 are reserved
  /* verilator lint_on UNUSEDSIGNAL */
);

  assign scan_out = 8'd0;

  // RESET AND SWEEP
  logic       reset_stage1;
  logic       reset;
  logic       blocked;
  logic       blocked_next;
  logic       sweep_write;
  logic [7:0] sweep_index;

  owasco_reset_sweep u_reset_sweep (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_stage1 (reset_stage1),
    .reset        (reset),
    .blocked      (blocked),
    .blocked_next (blocked_next),
    .sweep_write  (sweep_write),
    .sweep_index  (sweep_index)
  );

  // CLOCK GATES
  logic lookup_enable;
  logic update_enable;
  logic config_enable;
  logic footprint_enable;
  logic lookup_clk;
  logic update_clk;
  logic footprint_clk;
  logic config_clk;
  logic fetch_port_clk;
  logic be_port_clk;
  logic fill_port_clk;
  logic access_port_clk;

  owasco_clock_gate u_cg_lookup (
    .clk         (clk),
    .enable      (lookup_enable),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  owasco_clock_gate u_cg_update (
    .clk         (clk),
    .enable      (update_enable),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  owasco_clock_gate u_cg_footprint (
    .clk         (clk),
    .enable      (footprint_enable),
    .test_enable (scan_en),
    .gated_clk   (footprint_clk)
  );

  owasco_clock_gate u_cg_config (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  owasco_clock_gate u_cg_fetch_port (
    .clk         (clk),
    .enable      (fetch_req_valid),
    .test_enable (scan_en),
    .gated_clk   (fetch_port_clk)
  );

  owasco_clock_gate u_cg_be_port (
    .clk         (clk),
    .enable      (be_valid),
    .test_enable (scan_en),
    .gated_clk   (be_port_clk)
  );

  owasco_clock_gate u_cg_fill_port (
    .clk         (clk),
    .enable      (l1i_fill_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_port_clk)
  );

  owasco_clock_gate u_cg_access_port (
    .clk         (clk),
    .enable      (l1i_access_valid),
    .test_enable (scan_en),
    .gated_clk   (access_port_clk)
  );

  // REQUEST
  logic        fetch_accept;
  logic        request_valid;
  logic        request_restart;
  logic [45:2] request_addr;

  owasco_request_stage u_request_stage (
    .clk               (clk),
    .port_clk          (fetch_port_clk),
    .reset             (reset),
    .blocked_next      (blocked_next),
    .fetch_req_valid   (fetch_req_valid),
    .fetch_req_restart (fetch_req_restart),
    .fetch_req_addr    (fetch_req_addr[45:2]),
    .fetch_req_ready   (fetch_req_ready),
    .accept            (fetch_accept),
    .request_valid     (request_valid),
    .request_restart   (request_restart),
    .request_addr      (request_addr)
  );

  // BACK END AND CONFIGURATION
  logic        room_five;
  logic        room_six;
  logic        room_seven;
  logic        writeback_enqueue;
  logic        accept_retire;
  logic        accept_config;
  logic        packet_retire;
  logic [89:0] packet_data;
  logic        flush;
  logic        ubtb_enable;
  logic        cbtb_enable;
  logic        prefetch_enable;
  logic        recorder_enable;
  logic [4:0]  window;
  logic [3:0]  pool;

  owasco_backend u_backend (
    .clk              (clk),
    .port_clk         (be_port_clk),
    .config_clk       (config_clk),
    .reset            (reset),
    .blocked_next     (blocked_next),
    .be_valid         (be_valid),
    .be_kind          (be_kind),
    .be_data          (be_data[89:0]),
    .room_five        (room_five),
    .room_six         (room_six),
    .room_seven       (room_seven),
    .writeback_enqueue (writeback_enqueue),
    .be_ready         (be_ready),
    .accept_retire    (accept_retire),
    .accept_config    (accept_config),
    .packet_retire    (packet_retire),
    .packet_data      (packet_data),
    .flush            (flush),
    .ubtb_enable      (ubtb_enable),
    .cbtb_enable      (cbtb_enable),
    .prefetch_enable  (prefetch_enable),
    .recorder_enable  (recorder_enable),
    .window           (window),
    .pool             (pool)
  );

  // UPDATE QUEUE
  logic        writeback_valid;
  logic [7:0]  writeback_set;
  logic [1:0]  writeback_way;
  logic        writeback_kind;
  logic [31:0] writeback_word;
  logic        select_lookup;
  logic        select_update;
  logic        select_refill;
  logic        update_matched;
  logic [1:0]  update_write_way;
  logic [3:0]  update_write_stamp;
  logic        read_return_hit;
  logic        update_wants;
  logic        update_read_slot;
  logic        queue_nonempty;
  logic [3:0]  alloc_count;
  logic [45:2] update_addr;
  logic        update_write;
  logic [7:0]  update_set;
  logic [3:0]  update_entry_enable;
  logic [3:0]  update_footprint_enable;
  logic        update_cbtb_enable;
  logic        update_return_enable;
  logic [63:0] update_entry_word;
  logic [31:0] update_footprint_word;
  logic [31:0] update_return_word;
  logic        event_valid;
  logic        event_cancel;
  logic [7:0]  event_set;
  logic [1:0]  event_way;
  logic        event_kind;
  logic [11:0] event_vector;

  owasco_update_queue u_update_queue (
    .unit_clk                (update_clk),
    .reset                   (reset),
    .packet_retire           (packet_retire),
    .packet_data             (packet_data),
    .writeback_valid         (writeback_valid),
    .writeback_set           (writeback_set),
    .writeback_way           (writeback_way),
    .writeback_kind          (writeback_kind),
    .writeback_word          (writeback_word),
    .select_update           (select_update),
    .read_matched            (update_matched),
    .chosen_way              (update_write_way),
    .chosen_stamp            (update_write_stamp),
    .read_return_hit         (read_return_hit),
    .wants                   (update_wants),
    .read_slot               (update_read_slot),
    .nonempty                (queue_nonempty),
    .room_five               (room_five),
    .room_six                (room_six),
    .room_seven              (room_seven),
    .writeback_enqueue       (writeback_enqueue),
    .alloc_count             (alloc_count),
    .head_addr               (update_addr),
    .update_write            (update_write),
    .update_set              (update_set),
    .update_entry_enable     (update_entry_enable),
    .update_footprint_enable (update_footprint_enable),
    .update_cbtb_enable      (update_cbtb_enable),
    .update_return_enable    (update_return_enable),
    .update_entry_word       (update_entry_word),
    .update_footprint_word   (update_footprint_word),
    .update_return_word      (update_return_word),
    .event_valid             (event_valid),
    .event_cancel            (event_cancel),
    .event_set               (event_set),
    .event_way               (event_way),
    .event_kind              (event_kind),
    .event_vector            (event_vector)
  );

  // REFILL
  logic        fill_valid_next;
  logic        fill_held;
  logic        refill_pending;
  logic [6:0]  refill_set;
  logic [63:0] refill_slot0_word;
  logic [63:0] refill_slot1_word;

  owasco_refill u_refill (
    .clk                (clk),
    .port_clk           (fill_port_clk),
    .lookup_clk         (lookup_clk),
    .reset              (reset),
    .blocked            (blocked),
    .cbtb_enable        (cbtb_enable),
    .l1i_fill_valid     (l1i_fill_valid),
    .l1i_fill_addr      (l1i_fill_addr),
    .l1i_fill_predecode (l1i_fill_predecode),
    .select_refill      (select_refill),
    .fill_valid_next    (fill_valid_next),
    .fill_held          (fill_held),
    .refill_pending     (refill_pending),
    .refill_set         (refill_set),
    .refill_slot0_word  (refill_slot0_word),
    .refill_slot1_word  (refill_slot1_word)
  );

  // SLOT OWNER AND ARRAY PINS
  logic              array_write;
  logic [7:0]        ubtb_addr;
  logic [6:0]        cbtb_addr;
  logic [3:0]        entry_enable;
  logic [3:0]        footprint_enable_pins;
  logic [1:0]        cbtb_enable_pins;
  logic              return_enable;
  logic [63:0]       entry_wdata;
  logic [31:0]       footprint_wdata;
  logic [31:0]       return_wdata;
  logic [63:0]       cbtb_slot0_wdata;
  logic [63:0]       cbtb_slot1_wdata;

  owasco_slot_arbiter u_slot_arbiter (
    .blocked        (blocked),
    .request_valid  (request_valid),
    .update_wants   (update_wants),
    .refill_pending (refill_pending),
    .select_lookup  (select_lookup),
    .select_update  (select_update),
    .select_refill  (select_refill)
  );

  owasco_access_select u_access_select (
    .blocked                 (blocked),
    .sweep_write             (sweep_write),
    .sweep_index             (sweep_index),
    .request_valid           (request_valid),
    .update_wants            (update_wants),
    .select_lookup           (select_lookup),
    .select_update           (select_update),
    .select_refill           (select_refill),
    .request_set             (request_addr[13:6]),
    .update_write            (update_write),
    .update_set              (update_set),
    .update_entry_enable     (update_entry_enable),
    .update_footprint_enable (update_footprint_enable),
    .update_cbtb_enable      (update_cbtb_enable),
    .update_return_enable    (update_return_enable),
    .update_entry_word       (update_entry_word),
    .update_footprint_word   (update_footprint_word),
    .update_return_word      (update_return_word),
    .refill_set              (refill_set),
    .refill_slot0_word       (refill_slot0_word),
    .refill_slot1_word       (refill_slot1_word),
    .array_write             (array_write),
    .ubtb_addr               (ubtb_addr),
    .cbtb_addr               (cbtb_addr),
    .entry_enable            (entry_enable),
    .footprint_enable        (footprint_enable_pins),
    .cbtb_enable             (cbtb_enable_pins),
    .return_enable           (return_enable),
    .entry_wdata             (entry_wdata),
    .footprint_wdata         (footprint_wdata),
    .return_wdata            (return_wdata),
    .cbtb_slot0_wdata        (cbtb_slot0_wdata),
    .cbtb_slot1_wdata        (cbtb_slot1_wdata)
  );

  // ARRAYS
  logic [63:0] way0_entry;
  logic [63:0] way1_entry;
  logic [63:0] way2_entry;
  logic [63:0] way3_entry;
  logic [31:0] way0_footprint;
  logic [31:0] way1_footprint;
  logic [31:0] way2_footprint;
  logic [31:0] way3_footprint;
  logic [63:0] cbtb_slot0;
  logic [63:0] cbtb_slot1;
  logic [31:0] return_word;

  owasco_sram_256x64 u_way0_entry (
    .clk     (lookup_clk),
    .scan_en (scan_en),
    .enable  (entry_enable[0]),
    .write   (array_write),
    .addr    (ubtb_addr),
    .wdata   (entry_wdata),
    .rdata   (way0_entry)
  );

  owasco_sram_256x32 u_way0_footprint (
    .clk     (lookup_clk),
    .scan_en (scan_en),
    .enable  (footprint_enable_pins[0]),
    .write   (array_write),
    .addr    (ubtb_addr),
    .wdata   (footprint_wdata),
    .rdata   (way0_footprint)
  );

  owasco_sram_256x64 u_way1_entry (
    .clk     (lookup_clk),
    .scan_en (scan_en),
    .enable  (entry_enable[1]),
    .write   (array_write),
    .addr    (ubtb_addr),
    .wdata   (entry_wdata),
    .rdata   (way1_entry)
  );

  owasco_sram_256x32 u_way1_footprint (
    .clk     (lookup_clk),
    .scan_en (scan_en),
    .enable  (footprint_enable_pins[1]),
    .write   (array_write),
    .addr    (ubtb_addr),
    .wdata   (footprint_wdata),
    .rdata   (way1_footprint)
  );

  owasco_sram_256x64 u_way2_entry (
    .clk     (lookup_clk),
    .scan_en (scan_en),
    .enable  (entry_enable[2]),
    .write   (array_write),
    .addr    (ubtb_addr),
    .wdata   (entry_wdata),
    .rdata   (way2_entry)
  );

  owasco_sram_256x32 u_way2_footprint (
    .clk     (lookup_clk),
    .scan_en (scan_en),
    .enable  (footprint_enable_pins[2]),
    .write   (array_write),
    .addr    (ubtb_addr),
    .wdata   (footprint_wdata),
    .rdata   (way2_footprint)
  );

  owasco_sram_256x64 u_way3_entry (
    .clk     (lookup_clk),
    .scan_en (scan_en),
    .enable  (entry_enable[3]),
    .write   (array_write),
    .addr    (ubtb_addr),
    .wdata   (entry_wdata),
    .rdata   (way3_entry)
  );

  owasco_sram_256x32 u_way3_footprint (
    .clk     (lookup_clk),
    .scan_en (scan_en),
    .enable  (footprint_enable_pins[3]),
    .write   (array_write),
    .addr    (ubtb_addr),
    .wdata   (footprint_wdata),
    .rdata   (way3_footprint)
  );

  owasco_sram_128x64 u_cbtb_slot0 (
    .clk     (lookup_clk),
    .scan_en (scan_en),
    .enable  (cbtb_enable_pins[0]),
    .write   (array_write),
    .addr    (cbtb_addr),
    .wdata   (cbtb_slot0_wdata),
    .rdata   (cbtb_slot0)
  );

  owasco_sram_128x64 u_cbtb_slot1 (
    .clk     (lookup_clk),
    .scan_en (scan_en),
    .enable  (cbtb_enable_pins[1]),
    .write   (array_write),
    .addr    (cbtb_addr),
    .wdata   (cbtb_slot1_wdata),
    .rdata   (cbtb_slot1)
  );

  owasco_sram_256x32 u_return_buffer (
    .clk     (lookup_clk),
    .scan_en (scan_en),
    .enable  (return_enable),
    .write   (array_write),
    .addr    (ubtb_addr),
    .wdata   (return_wdata),
    .rdata   (return_word)
  );

  // ACCESS STAGE
  logic        read_valid;
  logic        update_read;
  logic        read_restart;
  logic [45:6] read_line;
  logic [3:0]  read_start;
  logic [15:0] read_tag16;
  logic [14:0] read_tag15;
  logic [26:0] read_tag27;

  owasco_access_stage u_access_stage (
    .clk                (clk),
    .lookup_clk         (lookup_clk),
    .reset              (reset),
    .request_valid      (request_valid),
    .select_lookup      (select_lookup),
    .select_update_read (select_update & update_read_slot),
    .request_restart    (request_restart),
    .request_addr       (request_addr),
    .update_addr        (update_addr),
    .read_valid         (read_valid),
    .update_read        (update_read),
    .read_restart       (read_restart),
    .read_line          (read_line),
    .read_start         (read_start),
    .read_tag16         (read_tag16),
    .read_tag15         (read_tag15),
    .read_tag27         (read_tag27)
  );

  // READ STAGE
  logic [3:0]  way_qualify;
  logic        a_hit;
  logic        a_high_wins;
  logic [3:0]  a_offset;
  logic [1:0]  a_type;
  logic [45:2] a_target;
  logic [31:0] a_footprint;
  logic        b_hit;
  logic        b_high_wins;
  logic [3:0]  b_offset;
  logic [1:0]  b_type;
  logic [45:2] b_target;
  logic [31:0] b_footprint;
  logic        cbtb_hit;
  logic [3:0]  cbtb_offset;
  logic [45:2] cbtb_target;
  logic [3:0]  return_offset;

  owasco_way_channel u_channel_a (
    .low_entry      (way0_entry),
    .low_footprint  (way0_footprint),
    .high_entry     (way1_entry),
    .high_footprint (way1_footprint),
    .tag16          (read_tag16),
    .start          (read_start),
    .exact          (update_read),
    .enable         (ubtb_enable),
    .low_qualify    (way_qualify[0]),
    .high_qualify   (way_qualify[1]),
    .hit            (a_hit),
    .high_wins      (a_high_wins),
    .offset         (a_offset),
    .branch_type    (a_type),
    .target         (a_target),
    .footprint      (a_footprint)
  );

  owasco_way_channel u_channel_b (
    .low_entry      (way2_entry),
    .low_footprint  (way2_footprint),
    .high_entry     (way3_entry),
    .high_footprint (way3_footprint),
    .tag16          (read_tag16),
    .start          (read_start),
    .exact          (update_read),
    .enable         (ubtb_enable),
    .low_qualify    (way_qualify[2]),
    .high_qualify   (way_qualify[3]),
    .hit            (b_hit),
    .high_wins      (b_high_wins),
    .offset         (b_offset),
    .branch_type    (b_type),
    .target         (b_target),
    .footprint      (b_footprint)
  );

  owasco_cbtb_compare u_cbtb_compare (
    .slot0_word (cbtb_slot0),
    .slot1_word (cbtb_slot1),
    .tag15      (read_tag15),
    .start      (read_start),
    .enable     (cbtb_enable),
    .hit        (cbtb_hit),
    .offset     (cbtb_offset),
    .target     (cbtb_target)
  );

  owasco_return_buffer_compare u_return_buffer_compare (
    .word   (return_word),
    .tag27  (read_tag27),
    .start  (read_start),
    .exact  (update_read),
    .enable (ubtb_enable),
    .hit    (read_return_hit),
    .offset (return_offset)
  );

  owasco_victim_select u_victim_select (
    .qualify     (way_qualify),
    .valid       ({way3_entry[63], way2_entry[63], way1_entry[63], way0_entry[63]}),
    .stamp       ({way3_footprint[31:28], way2_footprint[31:28], way1_footprint[31:28], way0_footprint[31:28]}),
    .alloc_count (alloc_count),
    .matched     (update_matched),
    .write_way   (update_write_way),
    .write_stamp (update_write_stamp)
  );

  logic        merge_valid;
  logic        merge_restart;
  logic [45:6] merge_line;
  logic [3:0]  merge_start;
  logic        merge_ubtb_hit;
  logic [1:0]  merge_ubtb_way;
  logic [1:0]  merge_ubtb_type;
  logic [45:2] merge_ubtb_target;
  logic [3:0]  merge_ubtb_offset;
  logic [31:0] merge_ubtb_word;
  logic        merge_cbtb_hit;
  logic [3:0]  merge_cbtb_offset;
  logic [45:2] merge_cbtb_target;
  logic        merge_return_hit;
  logic [3:0]  merge_return_offset;

  owasco_read_select u_read_select (
    .clk                 (clk),
    .lookup_clk          (lookup_clk),
    .reset               (reset),
    .read_valid          (read_valid),
    .read_restart        (read_restart),
    .read_line           (read_line),
    .read_start          (read_start),
    .a_hit               (a_hit),
    .a_high_wins         (a_high_wins),
    .a_offset            (a_offset),
    .a_type              (a_type),
    .a_target            (a_target),
    .a_footprint         (a_footprint),
    .b_hit               (b_hit),
    .b_high_wins         (b_high_wins),
    .b_offset            (b_offset),
    .b_type              (b_type),
    .b_target            (b_target),
    .b_footprint         (b_footprint),
    .cbtb_hit            (cbtb_hit),
    .cbtb_offset         (cbtb_offset),
    .cbtb_target         (cbtb_target),
    .return_hit          (read_return_hit),
    .return_offset       (return_offset),
    .merge_valid         (merge_valid),
    .merge_restart       (merge_restart),
    .merge_line          (merge_line),
    .merge_start         (merge_start),
    .merge_ubtb_hit      (merge_ubtb_hit),
    .merge_ubtb_way      (merge_ubtb_way),
    .merge_ubtb_type     (merge_ubtb_type),
    .merge_ubtb_target   (merge_ubtb_target),
    .merge_ubtb_offset   (merge_ubtb_offset),
    .merge_ubtb_word     (merge_ubtb_word),
    .merge_cbtb_hit      (merge_cbtb_hit),
    .merge_cbtb_offset   (merge_cbtb_offset),
    .merge_cbtb_target   (merge_cbtb_target),
    .merge_return_hit    (merge_return_hit),
    .merge_return_offset (merge_return_offset)
  );

  // MERGE STAGE
  logic        stack_nonempty;
  logic [45:2] stack_return;
  logic [7:0]  stack_set;
  logic [1:0]  stack_way;
  logic [31:0] stack_word;
  logic        stack_word_valid;
  logic        on_path;
  logic        pred_hit;
  logic [1:0]  pred_type;
  logic [3:0]  pred_offset;
  logic [45:2] pred_target;
  logic        push;
  logic        pop;
  logic [45:2] push_return;
  logic [31:0] push_word;
  logic        push_word_valid;
  logic        path_update;
  logic        next_slot_valid;
  logic [45:2] next_slot;
  logic        record_valid;
  logic        record_kind;
  logic [45:6] record_base;
  logic [7:0]  record_set;
  logic [1:0]  record_way;
  logic [31:0] record_word;
  logic        expand_valid;
  logic [45:6] expand_base;
  logic [11:0] expand_vector;

  owasco_merge u_merge (
    .clk              (clk),
    .lookup_clk       (lookup_clk),
    .reset            (reset),
    .merge_valid      (merge_valid),
    .merge_line       (merge_line),
    .ubtb_hit         (merge_ubtb_hit),
    .ubtb_way         (merge_ubtb_way),
    .ubtb_type        (merge_ubtb_type),
    .ubtb_target      (merge_ubtb_target),
    .ubtb_offset      (merge_ubtb_offset),
    .ubtb_word        (merge_ubtb_word),
    .cbtb_hit         (merge_cbtb_hit),
    .cbtb_offset      (merge_cbtb_offset),
    .cbtb_target      (merge_cbtb_target),
    .return_hit       (merge_return_hit),
    .return_offset    (merge_return_offset),
    .stack_nonempty   (stack_nonempty),
    .stack_return     (stack_return),
    .stack_set        (stack_set),
    .stack_way        (stack_way),
    .stack_word       (stack_word),
    .stack_word_valid (stack_word_valid),
    .on_path          (on_path),
    .recorder_enable  (recorder_enable),
    .prefetch_enable  (prefetch_enable),
    .event_valid      (event_valid),
    .event_cancel     (event_cancel),
    .event_set        (event_set),
    .event_way        (event_way),
    .event_kind       (event_kind),
    .event_vector     (event_vector),
    .pred_hit         (pred_hit),
    .pred_type        (pred_type),
    .pred_offset      (pred_offset),
    .pred_target      (pred_target),
    .push             (push),
    .pop              (pop),
    .push_return      (push_return),
    .push_word        (push_word),
    .push_word_valid  (push_word_valid),
    .path_update      (path_update),
    .next_slot_valid  (next_slot_valid),
    .next_slot        (next_slot),
    .record_valid     (record_valid),
    .record_kind      (record_kind),
    .record_base      (record_base),
    .record_set       (record_set),
    .record_way       (record_way),
    .record_word      (record_word),
    .expand_valid     (expand_valid),
    .expand_base      (expand_base),
    .expand_vector    (expand_vector)
  );

  owasco_return_stack u_return_stack (
    .clk             (clk),
    .lookup_clk      (lookup_clk),
    .reset           (reset),
    .flush           (flush),
    .push            (push),
    .pop             (pop),
    .push_return     (push_return),
    .push_set        (merge_line[13:6]),
    .push_way        (merge_ubtb_way),
    .push_word       (push_word),
    .push_word_valid (push_word_valid),
    .event_valid     (event_valid),
    .event_cancel    (event_cancel),
    .event_set       (event_set),
    .event_way       (event_way),
    .event_kind      (event_kind),
    .event_vector    (event_vector),
    .nonempty        (stack_nonempty),
    .top_return      (stack_return),
    .top_set         (stack_set),
    .top_way         (stack_way),
    .top_word        (stack_word),
    .top_word_valid  (stack_word_valid)
  );

  owasco_path_track u_path_track (
    .clk             (clk),
    .lookup_clk      (lookup_clk),
    .reset           (reset),
    .flush           (flush),
    .merge_valid     (merge_valid),
    .merge_restart   (merge_restart),
    .merge_addr      ({merge_line, merge_start}),
    .path_update     (path_update),
    .path_hit        (pred_hit),
    .next_allowed    (pred_target),
    .next_slot_valid (next_slot_valid),
    .next_slot       (next_slot),
    .on_path         (on_path)
  );

  // OUTPUT STAGE
  owasco_output_stage u_output_stage (
    .clk               (clk),
    .lookup_clk        (lookup_clk),
    .reset             (reset),
    .merge_valid       (merge_valid),
    .pred_hit          (pred_hit),
    .pred_type         (pred_type),
    .pred_offset       (pred_offset),
    .pred_target       (pred_target),
    .fetch_pred_valid  (fetch_pred_valid),
    .fetch_pred_hit    (fetch_pred_hit),
    .fetch_pred_type   (fetch_pred_type),
    .fetch_pred_offset (fetch_pred_offset),
    .fetch_pred_target (fetch_pred_target[45:2])
  );

  // Targets are instruction aligned
  assign fetch_pred_target[1:0] = 2'b00;

  // UNIT CLOCK ENABLES
  owasco_clock_enables u_clock_enables (
    .clk              (clk),
    .reset_stage1     (reset_stage1),
    .blocked_next     (blocked_next),
    .fetch_accept     (fetch_accept),
    .request_valid    (request_valid),
    .read_valid       (read_valid),
    .merge_valid      (merge_valid),
    .queue_nonempty   (queue_nonempty),
    .packet_retire    (packet_retire),
    .accept_retire    (accept_retire),
    .accept_config    (accept_config),
    .writeback_valid  (writeback_valid),
    .l1i_access_valid (l1i_access_valid),
    .fill_valid_next  (fill_valid_next),
    .fill_held        (fill_held),
    .refill_pending   (refill_pending),
    .lookup_enable    (lookup_enable),
    .update_enable    (update_enable),
    .config_enable    (config_enable)
  );

  // FOOTPRINT PATH
  logic path_restart;
  assign path_restart = path_update & merge_restart;

  owasco_footprint #(
    .FILTER_ENTRIES (FILTER_ENTRIES)
  ) u_footprint (
    .clk               (clk),
    .unit_clk          (footprint_clk),
    .access_clk        (access_port_clk),
    .reset             (reset),
    .sweeping          (blocked),
    .unit_clock_enable (footprint_enable),
    .prefetch_enable   (prefetch_enable),
    .recorder_enable   (recorder_enable),
    .window            (window),
    .pool              (pool),
    .flush             (flush),
    .restart           (path_restart),
    .record_valid      (record_valid),
    .record_kind       (record_kind),
    .record_base       (record_base),
    .record_branch     (merge_line),
    .record_set        (record_set),
    .record_way        (record_way),
    .record_word       (record_word),
    .expand_valid      (expand_valid),
    .expand_base       (expand_base),
    .expand_vector     (expand_vector),
    .event_valid       (event_valid),
    .event_cancel      (event_cancel),
    .event_set         (event_set),
    .event_way         (event_way),
    .event_kind        (event_kind),
    .event_vector      (event_vector),
    .writeback_valid   (writeback_valid),
    .writeback_set     (writeback_set),
    .writeback_way     (writeback_way),
    .writeback_kind    (writeback_kind),
    .writeback_word    (writeback_word),
    .l1i_access_valid  (l1i_access_valid),
    .l1i_access_addr   (l1i_access_addr),
    .l1i_pf0_valid     (l1i_pf0_valid),
    .l1i_pf0_addr      (l1i_pf0_addr),
    .l1i_pf1_valid     (l1i_pf1_valid),
    .l1i_pf1_addr      (l1i_pf1_addr),
    .l1i_pf_credit     (l1i_pf_credit)
  );

endmodule
