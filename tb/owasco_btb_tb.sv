module owasco_btb_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ENCODINGS
  localparam logic [1:0] TYPE_COND   = 2'b00;
  localparam logic [1:0] TYPE_CALL   = 2'b01;
  localparam logic [1:0] TYPE_JUMP   = 2'b10;
  localparam logic [1:0] TYPE_RETURN = 2'b11;
  localparam logic [1:0] KIND_RETIRE = 2'b00;
  localparam logic [1:0] KIND_FLUSH  = 2'b01;
  localparam logic [1:0] KIND_CONFIG = 2'b10;
  localparam logic [1:0] KIND_RESERVED = 2'b11;

  localparam int FETCH_OFF     = 0;
  localparam int FETCH_PROGRAM = 1;
  localparam int FETCH_SCRIPT  = 2;

  // CLOCK
  logic clk;
  real  period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DUT AND MODEL
  logic         rst_n;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic         fetch_req_valid;
  logic         fetch_req_restart;
  logic [45:0]  fetch_req_addr;
  logic         l1i_fill_valid;
  logic [45:6]  l1i_fill_addr;
  logic [399:0] l1i_fill_predecode;
  logic         l1i_access_valid;
  logic [45:6]  l1i_access_addr;
  logic [1:0]   l1i_pf_credit;
  logic         be_valid;
  logic [1:0]   be_kind;
  logic [95:0]  be_data;

  logic         fetch_req_ready,   expect_fetch_req_ready;
  logic         fetch_pred_valid,  expect_fetch_pred_valid;
  logic         fetch_pred_hit,    expect_fetch_pred_hit;
  logic [1:0]   fetch_pred_type,   expect_fetch_pred_type;
  logic [3:0]   fetch_pred_offset, expect_fetch_pred_offset;
  logic [45:0]  fetch_pred_target, expect_fetch_pred_target;
  logic         l1i_pf0_valid,     expect_l1i_pf0_valid;
  logic [45:6]  l1i_pf0_addr,      expect_l1i_pf0_addr;
  logic         l1i_pf1_valid,     expect_l1i_pf1_valid;
  logic [45:6]  l1i_pf1_addr,      expect_l1i_pf1_addr;
  logic         be_ready,          expect_be_ready;
  logic [7:0]   scan_out;          // driven by the scan chains in the final netlist, so never judged
  logic         model_defined;
  logic         model_quiet;
  logic [3:0]   model_free;
  logic [3:0]   model_queue;
  logic         model_expansion;

  owasco_btb dut (
    .clk, .rst_n, .scan_en, .scan_in, .scan_out,
    .fetch_req_valid, .fetch_req_ready, .fetch_req_restart, .fetch_req_addr,
    .fetch_pred_valid, .fetch_pred_hit, .fetch_pred_type, .fetch_pred_offset, .fetch_pred_target,
    .l1i_fill_valid, .l1i_fill_addr, .l1i_fill_predecode,
    .l1i_access_valid, .l1i_access_addr,
    .l1i_pf0_valid, .l1i_pf0_addr, .l1i_pf1_valid, .l1i_pf1_addr, .l1i_pf_credit,
    .be_valid, .be_ready, .be_kind, .be_data
  );

  owasco_btb_model model (
    .clk, .rst_n,
    .fetch_req_valid, .fetch_req_restart, .fetch_req_addr,
    .l1i_fill_valid, .l1i_fill_addr, .l1i_fill_predecode,
    .l1i_access_valid, .l1i_access_addr, .l1i_pf_credit,
    .be_valid, .be_kind, .be_data,
    .fetch_req_ready(expect_fetch_req_ready),
    .fetch_pred_valid(expect_fetch_pred_valid),
    .fetch_pred_hit(expect_fetch_pred_hit),
    .fetch_pred_type(expect_fetch_pred_type),
    .fetch_pred_offset(expect_fetch_pred_offset),
    .fetch_pred_target(expect_fetch_pred_target),
    .l1i_pf0_valid(expect_l1i_pf0_valid),
    .l1i_pf0_addr(expect_l1i_pf0_addr),
    .l1i_pf1_valid(expect_l1i_pf1_valid),
    .l1i_pf1_addr(expect_l1i_pf1_addr),
    .be_ready(expect_be_ready),
    .defined(model_defined),
    .in_reset_or_sweep(model_quiet),
    .free_credits(model_free),
    .queue_count(model_queue),
    .expansion_started(model_expansion)
  );

  // RANDOM NUMBERS
  // A private generator keeps every run repeatable across simulators and random starts.
  logic [63:0] prng_state;

  function automatic logic [31:0] rand32();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 7);
    prng_state = prng_state ^ (prng_state << 17);
    return prng_state[63:32];
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(rand32() % 32'd100) < percent;
  endfunction

  // TEST STATE
  string  test_name;
  longint cycle;
  longint watchdog_cycles;
  int     failures;
  bit     finished;
  bit     trace;

  // fetch agent
  int          fetch_mode;
  bit          filler_lookups;    // scripted fetch keeps every idle cycle busy with a miss
  bit          driving_script;
  logic [39:0] filler_line;
  int          stall_percent;
  int          stall_max;
  int          stall_left;
  logic [43:0] fetch_pc;
  logic        restart_pending;
  logic        waiting_flush;
  logic        wrong_path;
  logic        hold_valid_in_reset;

  typedef struct {
    longint      accept_cycle;
    logic [43:0] addr;
    logic        restart;
    logic        kept;
    logic        correct_path;
    int          script_index;
  } inflight_t;
  inflight_t inflight [$];

  typedef struct {
    logic [43:0] addr;
    logic        restart;
    longint      at_cycle;
  } script_lookup_t;
  script_lookup_t script_lookups [$];

  typedef struct {
    longint      accept_cycle;
    longint      pred_cycle;
    logic [43:0] addr;
    logic        got;
    logic        hit;
    logic [1:0]  ptype;
    logic [3:0]  offset;
    logic [45:0] target;
  } lookup_log_t;
  lookup_log_t lookup_log [$];

  // pending redirect of the fetch agent
  logic        redirect_pending;
  logic        redirect_by_flush;
  longint      redirect_cycle;
  logic [43:0] correct_pc;

  // back-end agent
  typedef struct {
    logic [1:0]  kind;
    logic [95:0] data;
    longint      at_cycle;
    logic        from_fetch;
  } packet_t;
  packet_t be_queue [$];
  longint  be_log [$];
  int      be_gap_percent;

  // L1-I agents
  typedef struct {
    logic [39:0] line;
    longint      at_cycle;
  } line_event_t;
  line_event_t fill_queue [$];
  line_event_t access_queue [$];
  logic [39:0] access_fifo [$];
  longint      access_fifo_time [$];
  int          access_lag;
  logic [39:0] miss_line;
  int          miss_cycles;
  logic        miss_active;
  longint      miss_until;
  bit          l1i_present [logic [39:0]];
  int          fill_percent;
  typedef struct {
    longint      due;
    longint      number;
  } credit_due_t;
  credit_due_t credit_due [$];
  int          credit_delay_min;
  int          credit_delay_max;
  int          credits_dropped;
  longint      requests_seen;
  longint      credits_returned;
  longint      credits_returned_lag [4];
  int          pool_tb;
  int          pool_lag [2];      // pool as sent, one and two cycles back
  bit          pool_slack;
  int          pool_slack_bound;
  int          dropped_return_percent;

  typedef struct {
    longint      cycle;
    logic [39:0] line;
  } pf_event_t;
  pf_event_t   pf_log [$];

  typedef struct {
    int          count;
    longint      at_cycle;
  } credit_event_t;
  credit_event_t credit_force [$];

  // configuration as the bench last sent it
  logic        cfg_ubtb, cfg_cbtb, cfg_prefetch, cfg_recorder;
  logic [4:0]  cfg_window;

  // scan shift; outputs are not judged from its start until a reset has acted
  int          scan_left;
  longint      judge_from;

  // reset driver
  int          reset_left;
  longint      last_low_cycle;
  longint      low_lag2;          // latest cycle at least two cycles back with rst_n low
  logic [15:0] rst_shift;         // bit k holds rst_n of k+1 cycles back
  longint      reset_first_high;
  bit          in_reset_episode;
  bit          keep_be_on_reset;

  // statistics
  longint      stat_valid_cycles;
  longint      stat_accepted;
  longint      stat_predictions;
  longint      stat_hits;
  longint      stat_retires;
  longint      stat_flushes;
  longint      stat_own_redirects;
  longint      stat_prefetches;
  longint      stat_fills;
  longint      stat_accesses;
  longint      stat_be_ready_low;
  longint      stat_first_lines;
  bit          counting;

  // latency and handshake checks
  longint      accept_history [$];
  bit          sent_lines_seen [logic [39:0]];
  bit          check_first_line;

  // FIRST LINES
  localparam int DROP_NONE       = 0;
  localparam int DROP_QUEUE_FULL = 1;
  localparam int DROP_DISABLED   = 2;
  localparam int DROP_RESET      = 3;
  localparam int DROP_UNRESOLVED = 4;

  localparam int CAUSE_CREDITS   = 0;
  localparam int CAUSE_SPACING   = 1;
  localparam int CAUSE_WAIT      = 2;
  localparam int CAUSE_POOL      = 3;

  typedef struct {
    bit          checked;        // predicted while first lines are checked
    bit          fresh;          // its base had never been requested, so the base goes first
    logic [39:0] base;
  } first_watch_t;
  first_watch_t first_watch [longint];    // by merge cycle

  typedef struct {
    longint      merge;
    longint      leave;          // cycle on l1i_pf0, or -1 when dropped
    int          dropped;
    logic [3:0]  causes;         // conditions of the bound that failed, by CAUSE_*
  } first_result_t;
  first_result_t first_waiting [$];      // resolved, judged once their credits are known
  first_result_t first_results [$];

  typedef struct {
    longint      merge;
    longint      selected;
  } first_selection_t;
  first_selection_t first_selections [$];
  longint      expansion_merges [$];
  longint      pool_decreases [$];        // first cycle of a lowered pool
  longint      request_port [longint];    // by request number
  longint      request_return [longint];
  longint      request_number;

  // mismatch report
  string       history [$];

  // PROGRAM
  logic [1:0]  prog_type   [logic [43:0]];
  logic [43:0] prog_target [logic [43:0]];
  int          prog_bias   [logic [43:0]];
  logic [43:0] main_entry;
  logic [43:0] arch_stack [$];
  int          function_count;
  logic [39:0] function_line [128];
  int          function_lines [128];

  function automatic bit free_slot(input logic [43:0] addr);
    return !prog_type.exists(addr);
  endfunction

  function automatic void add_branch(input logic [43:0] addr, input logic [1:0] btype, input logic [43:0] target,
                                     input int bias);
    prog_type[addr] = btype;
    prog_target[addr] = target;
    prog_bias[addr] = bias;
  endfunction

  // One function: straight-line code over its lines with calls, loops, skips and a closing return.
  function automatic void build_function(input int index, input int first_callee, input int last_callee,
                                         input int calls, input bit is_main);
    logic [39:0] base;
    int          lines;
    int          slots;
    int          end_slot;
    int          position;
    int          target;
    logic [43:0] addr;
    base = function_line[index];
    lines = function_lines[index];
    slots = lines * 16;
    end_slot = slots - 1 - rand_range(0, 9);

    if (is_main)
      add_branch({base, 4'b0} + 44'(end_slot), TYPE_JUMP, {base, 4'b0}, 0);
    else
      add_branch({base, 4'b0} + 44'(end_slot), TYPE_RETURN, 44'b0, 0);

    for (int c = 0; c < calls && last_callee >= first_callee; c++) begin
      position = rand_range(0, end_slot - 1);
      addr = {base, 4'b0} + 44'(position);
      if (free_slot(addr)) begin
        target = is_main ? first_callee + (c % (last_callee - first_callee + 1)) : rand_range(first_callee, last_callee);
        add_branch(addr, TYPE_CALL, {function_line[target], 4'b0}, 0);
      end
    end

    for (int k = 0; k < rand_range(1, 3); k++) begin
      position = rand_range(1, end_slot - 1);
      addr = {base, 4'b0} + 44'(position);
      if (free_slot(addr)) begin
        if (chance(40)) begin
          target = rand_range(0, position - 1);
          add_branch(addr, TYPE_COND, {base, 4'b0} + 44'(target), 40);
        end else begin
          target = rand_range(position + 1, end_slot);
          add_branch(addr, TYPE_COND, {base, 4'b0} + 44'(target), rand_range(20, 80));
        end
      end
    end

    if (chance(50) && end_slot > 20) begin
      position = rand_range(0, end_slot - 18);
      addr = {base, 4'b0} + 44'(position);
      if (free_slot(addr))
        add_branch(addr, TYPE_JUMP, {base, 4'b0} + 44'(rand_range(position + 2, end_slot)), 0);
    end
  endfunction

  // Main loop, three levels of callees and leaves, spread so that sets and tags collide now and then.
  task automatic build_program();
    logic [39:0] cursor;
    int          level_first [4];
    int          level_count [4];
    prog_type.delete();
    prog_target.delete();
    prog_bias.delete();
    level_count[0] = 1;
    level_count[1] = 24;
    level_count[2] = 20;
    level_count[3] = 12;
    function_count = 0;
    for (int level = 0; level < 4; level++) begin
      level_first[level] = function_count;
      function_count += level_count[level];
    end
    cursor = {rand32(), rand32()} & 40'hff_ffff_f000;
    for (int f = 0; f < function_count; f++) begin
      function_line[f] = cursor;
      function_lines[f] = (f == 0) ? 8 : rand_range(1, 5);
      cursor = cursor + 40'(function_lines[f]) + 40'(rand_range(0, 96));
      if (chance(10))
        cursor = cursor + 40'h100 * 40'(rand_range(1, 3));
    end
    build_function(0, level_first[1], level_first[1] + level_count[1] - 1, 24, 1'b1);
    for (int level = 1; level < 4; level++) begin
      for (int f = level_first[level]; f < level_first[level] + level_count[level]; f++) begin
        if (level < 3)
          build_function(f, level_first[level + 1], level_first[level + 1] + level_count[level + 1] - 1,
                         rand_range(0, 3 - level), 1'b0);
        else
          build_function(f, 1, 0, 0, 1'b0);
      end
    end
    main_entry = {function_line[0], 4'b0};
    arch_stack.delete();
  endtask

  // Predecode records of one line: conditional 01, direct 10, other 11, ascending offsets.
  function automatic logic [399:0] predecode_of(input logic [39:0] line);
    logic [399:0] bus;
    int           k;
    logic [43:0]  addr;
    logic [43:0]  displacement;
    bus = '0;
    k = 0;
    for (int offset = 0; offset < 16; offset++) begin
      addr = {line, 4'(offset)};
      if (prog_type.exists(addr)) begin
        displacement = prog_target[addr] - addr;
        case (prog_type[addr])
          TYPE_COND:   bus[25*k +: 25] = {2'b01, 4'(offset), displacement[18:0]};
          TYPE_RETURN: bus[25*k +: 25] = {2'b11, 4'(offset), 19'b0};
          default:     bus[25*k +: 25] = {2'b10, 4'(offset), displacement[18:0]};
        endcase
        k++;
      end
    end
    return bus;
  endfunction

  // Correct-path outcome of the block at start up to offset last: the first taken transfer, if any.
  function automatic void evaluate_block(input logic [43:0] start, input int last, output logic taken,
                                         output int taken_offset, output logic [1:0] taken_type,
                                         output logic [43:0] taken_target);
    logic [43:0] addr;
    taken = 1'b0;
    taken_offset = 0;
    taken_type = TYPE_COND;
    taken_target = 44'b0;
    for (int offset = int'(start[3:0]); offset <= last; offset++) begin
      addr = {start[43:4], 4'(offset)};
      if (prog_type.exists(addr)) begin
        case (prog_type[addr])
          TYPE_COND: taken = chance(prog_bias[addr]);
          TYPE_CALL: begin
            taken = 1'b1;
            arch_stack.push_back(addr + 44'd1);
          end
          TYPE_RETURN: begin
            taken = 1'b1;
          end
          default: taken = 1'b1;
        endcase
        if (taken) begin
          taken_offset = offset;
          taken_type = prog_type[addr];
          if (prog_type[addr] == TYPE_RETURN)
            taken_target = (arch_stack.size() != 0) ? arch_stack.pop_back() : main_entry;
          else
            taken_target = prog_target[addr];
          return;
        end
      end
    end
  endfunction

  // HELPERS FOR SCRIPTS
  function automatic logic [95:0] retire_data(input logic [1:0] update_type, input logic [43:0] branch,
                                              input logic [43:0] target);
    logic [95:0] data;
    data = '0;
    data[1:0] = update_type;
    data[45:2] = branch;
    data[89:46] = target;
    return data;
  endfunction

  function automatic logic [95:0] config_data(input logic ubtb, input logic cbtb, input logic prefetch,
                                              input logic recorder, input logic [4:0] window, input logic [3:0] pool);
    logic [95:0] data;
    data = '0;
    data[0] = ubtb;
    data[1] = cbtb;
    data[2] = prefetch;
    data[3] = recorder;
    data[8:4] = window;
    data[12:9] = pool;
    return data;
  endfunction

  // packets go out in order of their send cycle; the one on the port stays there until accepted
  task automatic queue_packet(input logic [1:0] kind, input logic [95:0] data, input longint at_cycle,
                              input logic from_fetch);
    longint when;
    int     position;
    when = (at_cycle == 0) ? cycle : at_cycle;
    position = be_queue.size();
    while (position > (be_valid ? 1 : 0) && be_queue[position - 1].at_cycle > when)
      position--;
    be_queue.insert(position, '{kind: kind, data: data, at_cycle: when, from_fetch: from_fetch});
  endtask

  task automatic send_packet(input logic [1:0] kind, input logic [95:0] data, input longint at_cycle);
    queue_packet(kind, data, at_cycle, 1'b0);
  endtask

  task automatic retire(input logic [1:0] update_type, input logic [43:0] branch, input logic [43:0] target);
    send_packet(KIND_RETIRE, retire_data(update_type, branch, target), 0);
  endtask

  task automatic force_credit(input int count, input longint at_cycle);
    int position;
    position = credit_force.size();
    while (position > 0 && credit_force[position - 1].at_cycle > at_cycle)
      position--;
    credit_force.insert(position, '{count: count, at_cycle: at_cycle});
  endtask

  task automatic lookup_at(input logic [43:0] addr, input logic restart, input longint at_cycle);
    script_lookups.push_back('{addr: addr, restart: restart, at_cycle: at_cycle});
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle(input int settle);
    while (script_lookups.size() != 0 || be_queue.size() != 0 || inflight.size() != 0 || be_valid ||
           fetch_req_valid || fill_queue.size() != 0)
      @(negedge clk);
    wait_cycles(settle);
  endtask

  task automatic fail(input string message);
    $display("BENCH FAIL test %s cycle %0d: %s", test_name, cycle, message);
    failures++;
    finished = 1;
    $error("%s", message);
    $finish(0);
  endtask

  task automatic expect_prediction(input int index, input logic hit, input logic [1:0] ptype,
                                   input logic [3:0] offset, input logic [43:0] target, input string what);
    lookup_log_t e;
    if (index >= lookup_log.size())
      fail($sformatf("%s: lookup %0d was never accepted", what, index));
    e = lookup_log[index];
    if (!e.got)
      fail($sformatf("%s: lookup %0d got no prediction", what, index));
    if (e.hit !== hit || (hit && (e.ptype !== ptype || e.offset !== offset || e.target[45:2] !== target)))
      fail($sformatf("%s: lookup %0d of %h predicted hit %0b type %0d offset %0d target %h, expected hit %0b type %0d offset %0d target %h",
                     what, index, {e.addr, 2'b0}, e.hit, e.ptype, e.offset, e.target, hit, ptype, offset, {target, 2'b0}));
  endtask

  task automatic reset_pulse(input int length);
    reset_left = length;
    @(negedge clk);
    while (reset_left > 0)
      @(negedge clk);
  endtask

  task automatic wait_ready();
    while (!(fetch_req_ready === 1'b1 && model_defined === 1'b1 && expect_fetch_req_ready === 1'b1))
      @(negedge clk);
  endtask

  task automatic set_config(input logic ubtb, input logic cbtb, input logic prefetch, input logic recorder,
                            input logic [4:0] window, input logic [3:0] pool);
    send_packet(KIND_CONFIG, config_data(ubtb, cbtb, prefetch, recorder, window, pool), 0);
  endtask

  // COMPARISON WITH THE MODEL
  task automatic compare_outputs();
    string line;
    if (model_defined !== 1'b1 || cycle < judge_from)
      return;
    line = "";
    if (fetch_req_ready !== expect_fetch_req_ready)
      line = $sformatf("fetch_req_ready expected %b got %b", expect_fetch_req_ready, fetch_req_ready);
    else if (be_ready !== expect_be_ready)
      line = $sformatf("be_ready expected %b got %b", expect_be_ready, be_ready);
    else if (fetch_pred_valid !== expect_fetch_pred_valid)
      line = $sformatf("fetch_pred_valid expected %b got %b", expect_fetch_pred_valid, fetch_pred_valid);
    else if (fetch_pred_hit !== expect_fetch_pred_hit)
      line = $sformatf("fetch_pred_hit expected %b got %b", expect_fetch_pred_hit, fetch_pred_hit);
    else if (fetch_pred_type !== expect_fetch_pred_type)
      line = $sformatf("fetch_pred_type expected %0d got %0d", expect_fetch_pred_type, fetch_pred_type);
    else if (fetch_pred_offset !== expect_fetch_pred_offset)
      line = $sformatf("fetch_pred_offset expected %0d got %0d", expect_fetch_pred_offset, fetch_pred_offset);
    else if (fetch_pred_target !== expect_fetch_pred_target)
      line = $sformatf("fetch_pred_target expected %h got %h", expect_fetch_pred_target, fetch_pred_target);
    else if (l1i_pf0_valid !== expect_l1i_pf0_valid)
      line = $sformatf("l1i_pf0_valid expected %b got %b", expect_l1i_pf0_valid, l1i_pf0_valid);
    else if (l1i_pf0_addr !== expect_l1i_pf0_addr)
      line = $sformatf("l1i_pf0_addr expected %h got %h", expect_l1i_pf0_addr, l1i_pf0_addr);
    else if (l1i_pf1_valid !== expect_l1i_pf1_valid)
      line = $sformatf("l1i_pf1_valid expected %b got %b", expect_l1i_pf1_valid, l1i_pf1_valid);
    else if (l1i_pf1_addr !== expect_l1i_pf1_addr)
      line = $sformatf("l1i_pf1_addr expected %h got %h", expect_l1i_pf1_addr, l1i_pf1_addr);
    if (line == "")
      return;
    $display("MISMATCH test %s cycle %0d: %s", test_name, cycle, line);
    $display("  model state: free credits %0d, update queue %0d", model_free, model_queue);
    $display("  recent inputs (oldest first):");
    foreach (history[i])
      $display("    %s", history[i]);
    fail($sformatf("output mismatch at cycle %0d: %s", cycle, line));
  endtask

  function automatic string input_line();
    string s;
    s = $sformatf("cycle %0d rst_n %b", cycle, rst_n);
    if (fetch_req_valid)
      s = {s, $sformatf(" | lookup %h%s%s", fetch_req_addr, fetch_req_restart ? " restart" : "",
                        fetch_req_ready ? "" : " (not ready)")};
    if (fetch_pred_valid)
      s = {s, $sformatf(" | pred hit %b type %0d off %0d target %h", fetch_pred_hit, fetch_pred_type,
                        fetch_pred_offset, fetch_pred_target)};
    if (be_valid)
      s = {s, $sformatf(" | be kind %0d data %h%s", be_kind, be_data[89:0], be_ready ? "" : " (not ready)")};
    if (l1i_fill_valid)
      s = {s, $sformatf(" | fill %h", l1i_fill_addr)};
    if (l1i_access_valid)
      s = {s, $sformatf(" | access %h", l1i_access_addr)};
    if (l1i_pf_credit != 2'd0)
      s = {s, $sformatf(" | credit %0d", l1i_pf_credit)};
    if (l1i_pf0_valid)
      s = {s, $sformatf(" | pf0 %h", l1i_pf0_addr)};
    if (l1i_pf1_valid)
      s = {s, $sformatf(" | pf1 %h", l1i_pf1_addr)};
    return s;
  endfunction

  // PROPERTY CHECKS
  task automatic check_properties();
    logic in_quiet;
    logic lookup_done;
    longint accepted_at;
    if (cycle < judge_from) begin
      accept_history.delete();
      return;
    end

    // no handshake while the block is in reset or sweeping
    in_quiet = low_lag2 >= 0 && cycle <= low_lag2 + 258;
    if (in_quiet && model_defined === 1'b1) begin
      if (fetch_req_valid && fetch_req_ready === 1'b1)
        fail("a lookup handshake completed while the block was in reset or sweeping");
      if (be_valid && be_ready === 1'b1)
        fail("a back-end handshake completed while the block was in reset or sweeping");
    end

    // prediction exactly four cycles after its lookup, except those cut off by a reset
    lookup_done = 1'b0;
    while (accept_history.size() != 0 && accept_history[0] < cycle - 4)
      void'(accept_history.pop_front());
    if (accept_history.size() != 0 && accept_history[0] == cycle - 4) begin
      accepted_at = accept_history.pop_front();
      lookup_done = rst_shift[4] && rst_shift[3] && rst_shift[2];
      if (model_defined === 1'b1 && lookup_done && fetch_pred_valid !== 1'b1)
        fail($sformatf("lookup accepted in cycle %0d got no prediction in cycle %0d", accepted_at, cycle));
      if (model_defined === 1'b1 && !lookup_done && fetch_pred_valid === 1'b1)
        fail($sformatf("lookup accepted in cycle %0d, cut off by reset, still got a prediction", accepted_at));
    end else if (model_defined === 1'b1 && fetch_pred_valid === 1'b1) begin
      fail($sformatf("prediction in cycle %0d without a lookup accepted four cycles before", cycle));
    end

    // prefetch credits: never more requests outstanding than the pool
    if (model_defined === 1'b1 && !pool_slack && requests_seen - credits_returned_lag[2] > pool_tb)
      fail($sformatf("%0d prefetch requests outstanding with a pool of %0d", requests_seen - credits_returned_lag[2], pool_tb));
    if (model_defined === 1'b1 && pool_slack && requests_seen - credits_returned_lag[2] > pool_slack_bound)
      fail($sformatf("%0d prefetch requests outstanding after the pool fell from %0d", requests_seen - credits_returned_lag[2], pool_slack_bound));
    if (pool_slack && requests_seen - credits_returned_lag[2] <= pool_tb)
      pool_slack = 0;
  endtask

  // FIRST-LINE BOUND
  // Every expansion that an on-path hit starts is followed until its first line is on l1i_pf0 or the model drops
  // it. A line is judged once the credits outstanding when it was first tried are back, against the conditions of
  // the bound, and inside them it must leave exactly two cycles after its prediction.
  task automatic watch_first_line();
    logic [39:0] base;
    bit          fresh;
    base = fetch_pred_target[45:6];
    fresh = !sent_lines_seen.exists(base) && !(l1i_pf0_valid === 1'b1 && l1i_pf0_addr == base) &&
            !(l1i_pf1_valid === 1'b1 && l1i_pf1_addr == base);
    expansion_merges.push_back(cycle - 1);
    first_watch[cycle - 1] = '{checked: check_first_line, fresh: fresh, base: base};
  endtask

  // Conditions that fail for the first line of the expansion merged in the given cycle. The line is tried two
  // cycles after that merge, and with credits back in time the requests outstanding then were selected in the ten
  // cycles before.
  function automatic logic [3:0] first_line_causes(input longint merge);
    logic [3:0] causes;
    longint     tried;
    longint     previous;
    causes = 4'b0;
    tried = merge + 2;

    // every outstanding credit back within 8 cycles of its request
    foreach (request_port[n]) begin
      if (request_port[n] > tried || (request_return.exists(n) && request_return[n] < tried - 1))
        continue;
      if (!request_return.exists(n) || request_return[n] - request_port[n] > 8)
        causes[CAUSE_CREDITS] = 1'b1;
    end

    // expansions merged at least five cycles apart
    previous = -1;
    foreach (expansion_merges[i]) begin
      if (expansion_merges[i] < merge - 10 || expansion_merges[i] > merge)
        continue;
      if (previous >= 0 && expansion_merges[i] - previous < 5)
        causes[CAUSE_SPACING] = 1'b1;
      previous = expansion_merges[i];
    end

    // no earlier first line selected late within the window
    foreach (first_selections[i])
      if (first_selections[i].selected >= tried - 10 && first_selections[i].selected < tried &&
          first_selections[i].selected != first_selections[i].merge + 2)
        causes[CAUSE_WAIT] = 1'b1;

    foreach (pool_decreases[i])
      if (pool_decreases[i] >= tried - 10 && pool_decreases[i] <= tried)
        causes[CAUSE_POOL] = 1'b1;
    return causes;
  endfunction

  function automatic int drop_of(input logic [2:0] outcome);
    if (outcome == model.FIRST_QUEUE_FULL)
      return DROP_QUEUE_FULL;
    if (outcome == model.FIRST_DISABLED)
      return DROP_DISABLED;
    return DROP_UNRESOLVED;
  endfunction

  task automatic judge_first_line(input first_result_t result);
    longint after;
    result.causes = first_line_causes(result.merge);
    stat_first_lines++;
    first_results.push_back(result);

    // Only a full queue drops a first line for want of credits. The other drops discard the expansion.
    if (result.dropped != DROP_NONE) begin
      if (result.causes == 4'b0 && (result.dropped == DROP_QUEUE_FULL || result.dropped == DROP_UNRESOLVED))
        fail($sformatf("first line of the expansion merged in cycle %0d never left, with the bound's conditions met",
                       result.merge));
      return;
    end
    after = result.leave - result.merge - 1;
    if (result.causes == 4'b0 && after != 2)
      fail($sformatf("first line of the expansion merged in cycle %0d left %0d cycles after its prediction, with the bound's conditions met",
                     result.merge, after));
  endtask

  task automatic judge_waiting_first_lines(input bit all);
    int i;
    i = 0;
    while (i < first_waiting.size()) begin
      if (all || cycle > first_waiting[i].merge + 42) begin
        judge_first_line(first_waiting[i]);
        first_waiting.delete(i);
      end else begin
        i++;
      end
    end
  endtask

  task automatic forget_first_line_history();
    longint horizon;
    longint old [$];
    horizon = cycle - 200;
    foreach (first_watch[m])
      if (m - 50 < horizon)
        horizon = m - 50;
    foreach (first_waiting[i])
      if (first_waiting[i].merge - 50 < horizon)
        horizon = first_waiting[i].merge - 50;
    while (expansion_merges.size() != 0 && expansion_merges[0] < horizon)
      void'(expansion_merges.pop_front());
    while (first_selections.size() != 0 && first_selections[0].selected < horizon)
      void'(first_selections.pop_front());
    while (pool_decreases.size() != 0 && pool_decreases[0] < horizon)
      void'(pool_decreases.pop_front());
    foreach (request_return[n])
      if (request_return[n] < horizon)
        old.push_back(n);
    foreach (old[k]) begin
      request_return.delete(old[k]);
      request_port.delete(old[k]);
    end
  endtask

  // End of a run: lines still waiting count as dropped, except those too recent to have been tried.
  task automatic close_first_lines();
    foreach (first_watch[m])
      if (first_watch[m].checked && cycle > m + 3)
        first_waiting.push_back('{merge: m, leave: -1, dropped: DROP_UNRESOLVED, causes: 4'b0});
    first_watch.delete();
    judge_waiting_first_lines(1);
  endtask

  task automatic settle_first_lines();
    int checked;
    for (int k = 0; k < 400; k++) begin
      checked = 0;
      foreach (first_watch[m])
        if (first_watch[m].checked)
          checked++;
      if (checked == 0 && first_waiting.size() == 0)
        return;
      @(negedge clk);
    end
  endtask

  // figures over the results from the given index on
  task automatic report_first_lines(input string what, input int from);
    int     after [int];
    int     drops [5];
    int     causes [4];
    int     checked, on_time, late, worst, met, waited, delay;
    string  histogram;
    checked = 0;
    on_time = 0;
    late = 0;
    worst = 0;
    met = 0;
    waited = 0;
    for (int k = 0; k < 5; k++)
      drops[k] = 0;
    for (int k = 0; k < 4; k++)
      causes[k] = 0;
    for (int i = from; i < first_results.size(); i++) begin
      checked++;
      if (first_results[i].causes == 4'b0)
        met++;
      for (int k = 0; k < 4; k++)
        if (first_results[i].causes[k])
          causes[k]++;
      if (first_results[i].dropped != DROP_NONE) begin
        drops[first_results[i].dropped]++;
        continue;
      end
      delay = int'(first_results[i].leave - first_results[i].merge - 1);
      after[delay] = after.exists(delay) ? after[delay] + 1 : 1;
      if (delay <= 4)
        on_time++;
      else
        late++;
      if (delay > 2)
        waited++;
      if (delay > worst)
        worst = delay;
    end
    histogram = "";
    foreach (after[delay])
      histogram = {histogram, $sformatf(" %0d:%0d", delay, after[delay])};
    $display("first lines, %s: %0d checked, %0d on time and %0d late, worst %0d cycles after the prediction, %0d dropped (queue full %0d, prefetch off %0d, reset %0d, unresolved %0d)",
             what, checked, on_time, late, worst, drops[DROP_QUEUE_FULL] + drops[DROP_DISABLED] + drops[DROP_RESET] +
             drops[DROP_UNRESOLVED], drops[DROP_QUEUE_FULL], drops[DROP_DISABLED], drops[DROP_RESET],
             drops[DROP_UNRESOLVED]);
    $display("first lines, %s: cycles after the prediction:%s", what, histogram);
    $display("first lines, %s: %0d inside the bound's conditions, %0d outside (credits late %0d, hits closer than 5 cycles %0d, earlier line late %0d, pool lowered %0d, a line can count under several), %0d later than 2 cycles",
             what, met, checked - met, causes[CAUSE_CREDITS], causes[CAUSE_SPACING], causes[CAUSE_WAIT],
             causes[CAUSE_POOL], waited);
  endtask

  // The model lists what became of each first line as it selects or drops it, and the selected line is on the port
  // when the list is read here.
  always @(negedge clk) begin
    longint      merge;
    longint      selected;
    logic [2:0]  outcome;
    logic [39:0] line;
    first_watch_t watch;
    while (model.first_lines.size() != 0) begin
      merge = model.first_lines[0].merge_cycle;
      selected = model.first_lines[0].cycle;
      outcome = model.first_lines[0].outcome;
      line = model.first_lines[0].line;
      void'(model.first_lines.pop_front());
      if (outcome == model.FIRST_SENT)
        first_selections.push_back('{merge: merge, selected: selected});
      if (!first_watch.exists(merge))
        continue;
      watch = first_watch[merge];
      first_watch.delete(merge);
      if (!watch.checked || outcome == model.FIRST_FILTERED)
        continue;
      if (outcome != model.FIRST_SENT) begin
        first_waiting.push_back('{merge: merge, leave: -1, dropped: drop_of(outcome), causes: 4'b0});
        continue;
      end
      if (!(l1i_pf0_valid === 1'b1 && l1i_pf0_addr === line))
        fail($sformatf("first line %h of the expansion merged in cycle %0d missing from pf0", line, merge));
      if (watch.fresh && line != watch.base)
        fail($sformatf("expansion merged in cycle %0d sent %h first, ahead of its base %h that was never requested",
                       merge, line, watch.base));
      first_waiting.push_back('{merge: merge, leave: cycle, dropped: DROP_NONE, causes: 4'b0});
    end

    // a reset drops every expansion and the requests outstanding at the L1-I
    if (model_quiet === 1'b1) begin
      foreach (first_watch[m])
        if (first_watch[m].checked)
          first_waiting.push_back('{merge: m, leave: -1, dropped: DROP_RESET, causes: 4'b0});
      first_watch.delete();
      judge_waiting_first_lines(1);
      expansion_merges.delete();
      first_selections.delete();
      pool_decreases.delete();
      request_port.delete();
      request_return.delete();
    end

    judge_waiting_first_lines(0);
    if (cycle % 64 == 0)
      forget_first_line_history();
  end

  // FETCH AGENT: prediction handling on the program path
  task automatic handle_program_prediction(input inflight_t e);
    logic [39:0] line;
    int          last;
    logic        taken;
    int          taken_offset;
    logic [1:0]  taken_type;
    logic [43:0] taken_target;
    logic [43:0] next_fetch;
    logic [43:0] correct_next;
    logic        direction;
    logic [43:0] slot_addr;
    line = e.addr[43:4];
    last = fetch_pred_hit ? int'(fetch_pred_offset) : 15;
    slot_addr = {line, 4'(last)};

    access_fifo.push_back(line);
    access_fifo_time.push_back(cycle);
    if (!l1i_present.exists(line) && chance(fill_percent)) begin
      l1i_present[line] = 1'b1;
      fill_queue.push_back('{line: line, at_cycle: cycle + rand_range(3, 12)});
      if (l1i_present.size() > 192)
        l1i_present.delete();
    end

    taken = 1'b0;
    taken_offset = 0;
    taken_type = TYPE_COND;
    taken_target = 44'b0;
    if (e.correct_path && !wrong_path)
      evaluate_block(e.addr, last, taken, taken_offset, taken_type, taken_target);

    // fetch direction for a predicted conditional follows the correct path where it is known
    if (fetch_pred_hit && fetch_pred_type == TYPE_COND) begin
      if (e.correct_path && !wrong_path)
        direction = taken && taken_offset == last;
      else
        direction = chance(50);
      next_fetch = direction ? fetch_pred_target[45:2] : ((last == 15) ? {line + 40'd1, 4'b0} : {line, 4'(last + 1)});
    end else if (fetch_pred_hit) begin
      next_fetch = fetch_pred_target[45:2];
    end else begin
      next_fetch = {line + 40'd1, 4'b0};
    end

    if (fetch_pred_hit) begin
      foreach (inflight[i])
        inflight[i].kept = 1'b0;
      fetch_pc = next_fetch;
      stat_hits++;
    end

    if (!(e.correct_path && !wrong_path))
      return;

    correct_next = taken ? taken_target : ((last == 15) ? {line + 40'd1, 4'b0} : {line, 4'(last + 1)});
    if (next_fetch == correct_next)
      return;

    // mispredicted block: the decoder redirects direct branches, the back end everything else
    wrong_path = 1'b1;
    correct_pc = correct_next;
    redirect_pending = 1'b1;
    if (taken && taken_type inside {TYPE_CALL, TYPE_JUMP}) begin
      redirect_by_flush = 1'b0;
      redirect_cycle = cycle + rand_range(2, 5);
      queue_packet(KIND_RETIRE, retire_data(taken_type, {line, 4'(taken_offset)}, taken_target), cycle + rand_range(12, 40), 1'b1);
    end else if (taken && taken_type == TYPE_RETURN) begin
      redirect_by_flush = 1'b1;
      redirect_cycle = cycle + rand_range(6, 16);
      queue_packet(KIND_RETIRE, retire_data(TYPE_RETURN, {line, 4'(taken_offset)}, taken_target), cycle + rand_range(20, 50), 1'b1);
    end else if (taken) begin
      redirect_by_flush = 1'b1;
      redirect_cycle = cycle + rand_range(6, 16);
    end else begin
      redirect_by_flush = 1'b0;
      redirect_cycle = cycle + rand_range(2, 5);
      if (fetch_pred_hit && fetch_pred_type != TYPE_COND)
        queue_packet(KIND_RETIRE, retire_data(TYPE_COND, slot_addr, 44'b0), cycle + rand_range(12, 40), 1'b1);
    end
  endtask

  // ONE CYCLE OF MONITORS AND AGENTS
  always @(posedge clk) begin
    inflight_t   e;
    logic        accepted;
    logic        be_accepted;
    int          returning;
    logic        next_valid;
    logic [43:0] next_addr;
    logic        next_restart;
    bit          quiet_now;

    if (!finished) begin
      // history and comparison
      history.push_back(input_line());
      if (trace)
        $display("%s | model queue %0d free %0d", history[history.size() - 1], model_queue, model_free);
      if (history.size() > 10)
        void'(history.pop_front());
      compare_outputs();
      check_properties();

      // reset bookkeeping
      if (rst_shift[0] === 1'b0)
        low_lag2 = cycle - 1;
      if (rst_n === 1'b0) begin
        last_low_cycle = cycle;
        if (judge_from > cycle + 3)
          judge_from = cycle + 3;
        if (!in_reset_episode) begin
          in_reset_episode = 1;
          credits_dropped += int'(requests_seen - credits_returned);
          requests_seen = 0;
          credits_returned = 0;
          credits_returned_lag[0] = 0;
          credits_returned_lag[1] = 0;
          credits_returned_lag[2] = 0;
          credits_returned_lag[3] = 0;
          pool_lag[0] = 8;
          pool_lag[1] = 8;
          credit_due.delete();
          pool_tb = 8;
          pool_slack = 0;
          cfg_ubtb = 1;
          cfg_cbtb = 1;
          cfg_prefetch = 1;
          cfg_recorder = 1;
          cfg_window = 15;
          sent_lines_seen.delete();
        end
      end
      if (rst_n === 1'b1 && rst_shift[0] === 1'b0)
        reset_first_high = cycle;
      quiet_now = last_low_cycle >= 0 && cycle <= last_low_cycle + 258;

      // lookup handshake
      accepted = fetch_req_valid && fetch_req_ready === 1'b1;
      if (accepted) begin
        accept_history.push_back(cycle);
        if (counting)
          stat_accepted++;
        inflight.push_back('{accept_cycle: cycle, addr: fetch_req_addr[45:2], restart: fetch_req_restart, kept: 1'b1,
                             correct_path: !wrong_path && fetch_mode == FETCH_PROGRAM,
                             script_index: (fetch_mode == FETCH_SCRIPT) ? lookup_log.size() : -1});
        if (fetch_mode == FETCH_SCRIPT) begin
          lookup_log.push_back('{accept_cycle: cycle, pred_cycle: 0, addr: fetch_req_addr[45:2], got: 1'b0,
                                 hit: 1'b0, ptype: 2'b0, offset: 4'b0, target: 46'b0});
          if (driving_script)
            void'(script_lookups.pop_front());
        end
        if (fetch_mode == FETCH_PROGRAM) begin
          // lookups accepted around a reset are lost, so the restart waits for the next one
          if (rst_shift[0] && rst_n && reset_left == 0) begin
            restart_pending = 1'b0;
            fetch_pc = {fetch_req_addr[45:6] + 40'd1, 4'b0};
          end
        end
      end
      if (counting && fetch_req_valid)
        stat_valid_cycles++;

      // prediction; a scan shift in the final netlist toggles the output register, so none is judged then
      if (fetch_pred_valid === 1'b1 && cycle >= judge_from) begin
        if (inflight.size() == 0) begin
          if (model_defined === 1'b1)
            fail("prediction without a lookup in flight");
        end else begin
          e = inflight.pop_front();
          stat_predictions++;
          if (e.script_index >= 0 && e.script_index < lookup_log.size()) begin
            lookup_log[e.script_index].got = 1'b1;
            lookup_log[e.script_index].pred_cycle = cycle;
            lookup_log[e.script_index].hit = fetch_pred_hit;
            lookup_log[e.script_index].ptype = fetch_pred_type;
            lookup_log[e.script_index].offset = fetch_pred_offset;
            lookup_log[e.script_index].target = fetch_pred_target;
          end
          if (fetch_mode == FETCH_PROGRAM && e.kept)
            handle_program_prediction(e);
        end
      end
      if (model_expansion === 1'b1 && model_defined === 1'b1 && cycle >= judge_from)
        watch_first_line();
      if (last_low_cycle >= 0 && cycle == last_low_cycle + 2)
        inflight.delete();
      else if (last_low_cycle >= 0 && cycle < last_low_cycle + 2)
        foreach (inflight[i])
          if (inflight[i].accept_cycle >= last_low_cycle - 1)
            inflight[i].kept = 1'b0;

      // back-end handshake
      be_accepted = be_valid && be_ready === 1'b1;
      if (be_accepted) begin
        be_log.push_back(cycle);
        if (be_kind == KIND_FLUSH) begin
          stat_flushes++;
          if (waiting_flush) begin
            waiting_flush = 1'b0;
            wrong_path = 1'b0;
            restart_pending = 1'b1;
            fetch_pc = correct_pc;
          end
        end
        if (be_kind == KIND_RETIRE)
          stat_retires++;
        // a packet accepted within a cycle of a reset's first cycle is cleared by that reset
        if (be_kind == KIND_CONFIG && rst_n === 1'b1 && rst_shift[0] === 1'b1 && reset_left == 0) begin
          if (((be_data[12:9] < 4'd3) ? 3 : int'(be_data[12:9])) < pool_tb) begin
            pool_slack = 1;
            pool_slack_bound = pool_tb;
            pool_decreases.push_back(cycle + 1);
          end
          pool_tb = (be_data[12:9] < 4'd3) ? 3 : int'(be_data[12:9]);
          cfg_ubtb = be_data[0];
          cfg_cbtb = be_data[1];
          cfg_prefetch = be_data[2];
          cfg_recorder = be_data[3];
          cfg_window = be_data[8:4];
        end
        void'(be_queue.pop_front());
      end
      if (counting && be_ready !== 1'b1 && !quiet_now)
        stat_be_ready_low++;

      // prefetch requests and credit returns; the L1-I drops what was outstanding at a reset
      credits_returned_lag[3] = credits_returned_lag[2];
      credits_returned_lag[2] = credits_returned_lag[1];
      credits_returned_lag[1] = credits_returned_lag[0];
      if (!quiet_now)
        credits_returned += l1i_pf_credit;
      credits_returned_lag[0] = credits_returned;
      if (model_defined === 1'b1 && !quiet_now && cycle >= judge_from) begin
        if (l1i_pf0_valid === 1'b1) begin
          requests_seen++;
          stat_prefetches++;
          sent_lines_seen[l1i_pf0_addr] = 1'b1;
          pf_log.push_back('{cycle: cycle, line: l1i_pf0_addr});
          request_port[request_number] = cycle;
          credit_due.push_back('{due: cycle + rand_range(credit_delay_min, credit_delay_max), number: request_number});
          request_number++;
        end
        if (l1i_pf1_valid === 1'b1) begin
          requests_seen++;
          stat_prefetches++;
          sent_lines_seen[l1i_pf1_addr] = 1'b1;
          pf_log.push_back('{cycle: cycle, line: l1i_pf1_addr});
          request_port[request_number] = cycle;
          credit_due.push_back('{due: cycle + rand_range(credit_delay_min, credit_delay_max), number: request_number});
          request_number++;
        end

        // A request selected in cycle t fits the pool in force in t, counting the credits returned up to
        // t-2. After a decrease nothing may leave until the outstanding requests fall below the new pool.
        if ((l1i_pf0_valid === 1'b1 || l1i_pf1_valid === 1'b1) && requests_seen - credits_returned_lag[3] > pool_lag[1])
          fail($sformatf("%0d prefetch requests outstanding after a request sent under a pool of %0d",
                         requests_seen - credits_returned_lag[3], pool_lag[1]));
      end
      pool_lag[1] = pool_lag[0];
      pool_lag[0] = pool_tb;
      if (l1i_access_valid)
        stat_accesses++;
      if (l1i_fill_valid)
        stat_fills++;

      rst_shift = {rst_shift[14:0], rst_n};
      cycle = cycle + 1;

      // DRIVE THE NEXT CYCLE

      // reset
      if (reset_left > 0) begin
        rst_n <= 1'b0;
        reset_left--;
      end else begin
        rst_n <= 1'b1;
        if (in_reset_episode && last_low_cycle >= 0 && cycle > last_low_cycle + 258)
          in_reset_episode = 0;
      end

      // scan shift
      if (scan_left > 0) begin
        scan_en <= 1'b1;
        scan_in <= 8'(rand32());
        scan_left--;
      end else begin
        scan_en <= 1'b0;
        scan_in <= 8'b0;
      end

      // fetch redirects
      if (fetch_mode == FETCH_PROGRAM && redirect_pending && cycle >= redirect_cycle) begin
        redirect_pending = 1'b0;
        foreach (inflight[i])
          inflight[i].kept = 1'b0;
        if (redirect_by_flush) begin
          waiting_flush = 1'b1;
          queue_packet(KIND_FLUSH, 96'b0, 0, 1'b1);
        end else begin
          stat_own_redirects++;
          wrong_path = 1'b0;
          restart_pending = 1'b1;
          fetch_pc = correct_pc;
        end
      end
      if (fetch_mode == FETCH_PROGRAM && (rst_n === 1'b0 || reset_left > 0 || (last_low_cycle >= 0 && cycle <= last_low_cycle + 2))) begin
        restart_pending = 1'b1;
        fetch_pc = main_entry;
        arch_stack.delete();
        wrong_path = 1'b0;
        waiting_flush = 1'b0;
        redirect_pending = 1'b0;
        access_fifo.delete();
        access_fifo_time.delete();
        for (int i = be_queue.size() - 1; i >= 0; i--)
          if (!keep_be_on_reset || be_queue[i].from_fetch)
            be_queue.delete(i);
      end

      // fetch request
      next_valid = 1'b0;
      next_addr = 44'b0;
      next_restart = 1'b0;
      case (fetch_mode)
        FETCH_PROGRAM: begin
          if (stall_left > 0) begin
            stall_left--;
          end else if (chance(stall_percent)) begin
            stall_left = rand_range(0, stall_max - 1);
          end else if (!waiting_flush) begin
            next_valid = 1'b1;
            next_addr = fetch_pc;
            next_restart = restart_pending;
          end
          if (hold_valid_in_reset && quiet_now) begin
            next_valid = 1'b1;
            next_addr = fetch_pc;
            next_restart = restart_pending;
          end
        end
        FETCH_SCRIPT: begin
          driving_script <= 1'b0;
          if (script_lookups.size() != 0 && script_lookups[0].at_cycle <= cycle) begin
            next_valid = 1'b1;
            next_addr = script_lookups[0].addr;
            next_restart = script_lookups[0].restart;
            driving_script <= 1'b1;
          end else if (filler_lookups) begin
            next_valid = 1'b1;
            next_addr = at(filler_line + 40'(cycle % 64), 0);
          end
        end
        default: ;
      endcase
      fetch_req_valid <= next_valid;
      fetch_req_addr <= {next_addr, 2'(rand32())};
      fetch_req_restart <= next_restart;

      // back end
      if (be_queue.size() != 0 && be_queue[0].at_cycle <= cycle &&
          (be_valid || !chance(be_gap_percent) || be_queue[0].from_fetch)) begin
        be_valid <= 1'b1;
        be_kind <= be_queue[0].kind;
        be_data <= be_queue[0].data | {6'(rand32()), 90'b0};
      end else begin
        be_valid <= 1'b0;
        be_kind <= 2'(rand32());
        be_data <= {rand32(), rand32(), rand32()};
      end

      // fill
      if (fill_queue.size() != 0 && fill_queue[0].at_cycle <= cycle) begin
        l1i_fill_valid <= 1'b1;
        l1i_fill_addr <= fill_queue[0].line;
        l1i_fill_predecode <= predecode_of(fill_queue[0].line);
        void'(fill_queue.pop_front());
      end else begin
        l1i_fill_valid <= 1'b0;
      end

      // access stream, lagging the fetched blocks
      if (access_queue.size() != 0 && access_queue[0].at_cycle <= cycle) begin
        l1i_access_valid <= 1'b1;
        l1i_access_addr <= access_queue[0].line;
        void'(access_queue.pop_front());
      end else if (access_fifo.size() != 0 && !(miss_active && cycle < miss_until) &&
                   (access_fifo.size() > access_lag || cycle - access_fifo_time[0] > 4 * access_lag + 8)) begin
        if (miss_cycles > 0 && access_fifo[0] == miss_line && !miss_active) begin
          miss_active = 1'b1;
          miss_until = cycle + miss_cycles;
          l1i_access_valid <= 1'b0;
        end else begin
          miss_active = 1'b0;
          l1i_access_valid <= 1'b1;
          l1i_access_addr <= access_fifo.pop_front();
          void'(access_fifo_time.pop_front());
        end
      end else begin
        l1i_access_valid <= 1'b0;
        l1i_access_addr <= {rand32(), 8'(rand32())};
      end

      // credit returns; during reset and the sweep the L1-I returns the credits it dropped
      returning = 0;
      if (credit_force.size() != 0 && credit_force[0].at_cycle <= cycle) begin
        returning = credit_force[0].count;
        void'(credit_force.pop_front());
      end else if (quiet_now && credits_dropped > 0 && chance(dropped_return_percent)) begin
        returning = 1;
        credits_dropped--;
      end else begin
        for (int i = credit_due.size() - 1; i >= 0; i--) begin
          if (credit_due[i].due <= cycle && returning < 3) begin
            request_return[credit_due[i].number] = cycle;
            credit_due.delete(i);
            returning++;
          end
        end
      end
      l1i_pf_credit <= 2'(returning);
    end
  end

  // TESTS
  // TEST HELPERS
  logic [39:0] area;

  function automatic logic [43:0] at(input logic [39:0] line, input int offset);
    return {line, 4'(offset)};
  endfunction

  task automatic program_on();
    fetch_pc = main_entry;
    restart_pending = 1'b1;
    wrong_path = 1'b0;
    waiting_flush = 1'b0;
    redirect_pending = 1'b0;
    arch_stack.delete();
    fetch_mode = FETCH_PROGRAM;
  endtask

  task automatic program_off();
    fetch_mode = FETCH_OFF;
    wait_cycles(8);
    redirect_pending = 1'b0;
    wrong_path = 1'b0;
    waiting_flush = 1'b0;
    for (int i = be_queue.size() - 1; i >= 0; i--)
      if (be_queue[i].from_fetch && be_queue[i].kind == KIND_FLUSH && !(i == 0 && be_valid))
        be_queue.delete(i);
    access_fifo.delete();
    access_fifo_time.delete();
  endtask

  // wait until every packet is accepted and the update queue has drained
  task automatic wait_written();
    int quiet_cycles;
    quiet_cycles = 0;
    while (quiet_cycles < 6) begin
      @(negedge clk);
      if (be_queue.size() == 0 && !be_valid && model_queue == 4'd0 && script_lookups.size() == 0 && !fetch_req_valid)
        quiet_cycles++;
      else
        quiet_cycles = 0;
    end
  endtask

  task automatic train(input logic [1:0] update_type, input logic [43:0] branch, input logic [43:0] target);
    retire(update_type, branch, target);
  endtask

  // prefetch lines seen in a window of cycles
  function automatic int count_pf(input logic [39:0] line, input longint from_cycle, input longint to_cycle);
    int n;
    n = 0;
    foreach (pf_log[i])
      if (pf_log[i].cycle >= from_cycle && pf_log[i].cycle <= to_cycle && pf_log[i].line == line)
        n++;
    return n;
  endfunction

  function automatic int count_pf_any(input longint from_cycle, input longint to_cycle);
    int n;
    n = 0;
    foreach (pf_log[i])
      if (pf_log[i].cycle >= from_cycle && pf_log[i].cycle <= to_cycle)
        n++;
    return n;
  endfunction

  task automatic wait_until(input longint target_cycle);
    while (cycle < target_cycle)
      @(negedge clk);
  endtask

  task automatic new_area();
    area = {rand32(), rand32()} & 40'hff_ffff_0000;
  endtask

  task automatic report_figures();
    $display("FIGURE lookups_per_cycle %0.4f", (stat_valid_cycles == 0) ? 0.0 : real'(stat_accepted) / real'(stat_valid_cycles));
    $display("lookups accepted %0d in %0d cycles with fetch_req_valid high; predictions %0d, hits %0d",
             stat_accepted, stat_valid_cycles, stat_predictions, stat_hits);
    $display("retire updates %0d (one per %0.1f lookups), flushes %0d, own redirects %0d",
             stat_retires, (stat_retires == 0) ? 0.0 : real'(stat_accepted) / real'(stat_retires), stat_flushes, stat_own_redirects);
    $display("prefetch requests %0d, fills %0d, access beats %0d, cycles with be_ready low %0d, first lines checked %0d",
             stat_prefetches, stat_fills, stat_accesses, stat_be_ready_low, stat_first_lines);
    $display("reference model: %0d recordings, %0d expansions, %0d write-backs queued, %0d dropped",
             model.count_recordings, model.count_expansions, model.count_writebacks, model.count_writebacks_dropped);
  endtask

  // WORKLOAD: steady program-like traffic for throughput and power activity
  task automatic test_workload();
    build_program();
    access_lag = 4;
    stall_percent = 5;
    stall_max = 3;
    credit_delay_min = 4;
    credit_delay_max = 24;
    be_gap_percent = 20;
    check_first_line = 1;
    wait_ready();
    program_on();
    counting = 1;
    wait_cycles(5000);
    counting = 0;
    report_figures();
    program_off();
  endtask

  // RESET: alone, minimum length, mid-traffic, valids held high, back to back, during the sweep
  task automatic reset_with_first_cycle_accesses(input int length, input bit sweep_end_fill);
    longint reset_start;
    longint first;
    logic [39:0] fill_line;
    int index;
    fetch_mode = FETCH_SCRIPT;
    reset_start = cycle + 8;
    first = reset_start + length + 258;
    fill_line = area + 40'd3;
    // lookups around the reset: the one accepted two cycles before it keeps its prediction
    for (int k = -4; k <= 1; k++)
      lookup_at(at(area + 40'(k + 8), 0), 1'b1, reset_start + k);
    index = lookup_log.size();
    lookup_at(at(area, 0), 1'b1, first);
    send_packet(KIND_RETIRE, retire_data(TYPE_JUMP, at(area + 40'd1, 7), at(area + 40'd40, 0)), first);
    // a fill in the last sweep cycle is ignored; one in the first cycle after it is taken
    if (sweep_end_fill)
      fill_queue.push_back('{line: fill_line + 40'd2, at_cycle: first - 1});
    else
      fill_queue.push_back('{line: fill_line, at_cycle: first});
    access_queue.push_back('{line: area + 40'd2, at_cycle: first});
    force_credit(2, first);
    for (int k = 0; k < length + 258; k++)
      force_credit(1 + (k % 3), reset_start + k);
    force_credit(3, first - 1);
    wait_cycles(7);
    reset_left = length;
    wait_until(first + 12);
    index = lookup_log.size() - 1;
    if (lookup_log[index].accept_cycle != first || lookup_log[index].pred_cycle != first + 4)
      fail("lookup in the first cycle after the reset was not accepted there or not predicted four cycles later");
    if (be_log.size() == 0 || be_log[be_log.size() - 1] != first)
      fail("back-end packet in the first cycle after the reset was not accepted there");
    lookup_at(at(fill_line, 0), 1'b1, cycle + 2);
    lookup_at(at(fill_line + 40'd2, 0), 1'b1, cycle + 3);
    wait_until(cycle + 10);
    if (sweep_end_fill) begin
      expect_prediction(lookup_log.size() - 2, 1'b0, TYPE_COND, 4'd0, 44'b0, "no fill in the first cycle after reset");
      expect_prediction(lookup_log.size() - 1, 1'b0, TYPE_COND, 4'd0, 44'b0, "fill in the last cycle of the sweep is ignored");
    end else begin
      expect_prediction(lookup_log.size() - 2, 1'b1, TYPE_COND, 4'd6, at(fill_line, 6) + 44'd21, "fill in the first cycle after reset");
    end
    fetch_mode = FETCH_OFF;
  endtask

  task automatic test_reset();
    new_area();
    build_program();
    prog_type[at(area + 40'd3, 6)] = TYPE_COND;
    prog_target[at(area + 40'd3, 6)] = at(area + 40'd3, 6) + 44'd21;
    prog_bias[at(area + 40'd3, 6)] = 50;
    prog_type[at(area + 40'd5, 9)] = TYPE_COND;
    prog_target[at(area + 40'd5, 9)] = at(area + 40'd5, 9) - 44'd40;
    prog_bias[at(area + 40'd5, 9)] = 50;
    be_gap_percent = 0;
    wait_ready();

    // alone from idle, then at the minimum length
    wait_cycles(10);
    reset_with_first_cycle_accesses(3, 1'b0);
    wait_cycles(5);
    reset_with_first_cycle_accesses(1, 1'b1);

    // mid-traffic with prefetch credits outstanding; the dropped credits come back during reset and sweep
    credit_delay_min = 20;
    credit_delay_max = 40;
    dropped_return_percent = 100;
    program_on();
    wait_cycles(rand_range(300, 400));
    reset_left = 2;
    wait_cycles(3);
    wait_ready();
    wait_cycles(150);

    // minimum length from running traffic with both valids held high
    hold_valid_in_reset = 1;
    keep_be_on_reset = 1;
    for (int k = 0; k < 2; k++) begin
      wait_cycles(rand_range(40, 200));
      send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'd15, 4'd8), 0);
      reset_left = 1;
      wait_cycles(3);
      wait_ready();
    end

    // a scan shift leaves arbitrary register contents, and a reset must follow before functional use
    hold_valid_in_reset = 0;
    keep_be_on_reset = 0;
    wait_cycles(80);
    fetch_mode = FETCH_OFF;
    wait_cycles(6);
    judge_from = 64'h7fff_ffff_ffff_ffff;
    scan_left = 40;
    wait_cycles(45);
    reset_left = 1;
    wait_cycles(3);
    wait_ready();
    program_on();
    hold_valid_in_reset = 1;
    keep_be_on_reset = 1;

    // twice back to back, then again in the middle of the sweep
    wait_cycles(60);
    reset_left = 1;
    wait_cycles(2);
    reset_left = 2;
    wait_cycles(3);
    wait_ready();
    wait_cycles(60);
    reset_left = 2;
    wait_cycles(100);
    reset_left = 1;
    wait_cycles(3);
    wait_ready();
    wait_cycles(100);
    program_off();
    hold_valid_in_reset = 0;
    keep_be_on_reset = 0;
  endtask

  // FLUSH: a flush in each cycle from c-1 to c+4 around a call and a return, restarts just ahead of a flush,
  // and one held back by be_ready
  task automatic test_flush();
    logic [39:0] call_line [6];
    logic [39:0] call_target [6];
    logic [39:0] outer_line [6];
    logic [39:0] return_line [6];
    logic [39:0] stale_line;
    longint c;
    longint redirect_at;
    longint flush_accept;
    int seen_low;
    int index;
    new_area();
    be_gap_percent = 0;
    stale_line = area + 40'h3000;
    for (int d = 0; d < 6; d++) begin
      call_line[d]   = area + 40'(8 * d + 1);
      call_target[d] = area + 40'h1000 + 40'(32 * d);
      outer_line[d]  = area + 40'h2000 + 40'(8 * d + 3);
      return_line[d] = area + 40'h4000 + 40'(8 * d + 5);
    end
    wait_ready();
    for (int d = 0; d < 6; d++) begin
      train(TYPE_CALL, at(call_line[d], 5), at(call_target[d], 0));
      train(TYPE_CALL, at(outer_line[d], 4), at(return_line[d], 0));
      train(TYPE_RETURN, at(return_line[d], 2), at(stale_line, 0));
    end
    wait_written();
    fetch_mode = FETCH_SCRIPT;

    // call at c reached along the path from a restart six lines before, flush accepted at c+d
    for (int d = -1; d <= 4; d++) begin
      c = cycle + 10;
      for (int k = 6; k >= 1; k--)
        lookup_at(at(call_line[d + 1] - 40'(k), 0), k == 6, c - k);
      index = lookup_log.size() + 6;
      lookup_at(at(call_line[d + 1], 0), 1'b0, c);
      for (int k = 1; k <= 4; k++)
        lookup_at(at(call_line[d + 1] + 40'(k), 0), 1'b0, c + k);
      send_packet(KIND_FLUSH, 96'b0, c + d);
      wait_until(c + 14);
      expect_prediction(index, 1'b1, TYPE_CALL, 4'd5, at(call_target[d + 1], 0), "call under flush");
      if ((count_pf(call_target[d + 1], c + 4, c + 12) != 0) != (d >= 3))
        fail($sformatf("flush at c+(%0d): call expansion %s", d, (d >= 3) ? "missing" : "sent from an off-path call"));
    end

    // return at c after an on-path call, flush accepted at c+d
    for (int d = -1; d <= 4; d++) begin
      c = cycle + 8;
      lookup_at(at(outer_line[d + 1], 0), 1'b1, c - 5);
      index = lookup_log.size() + 1;
      lookup_at(at(return_line[d + 1], 0), 1'b0, c);
      for (int k = 1; k <= 4; k++)
        lookup_at(at(return_line[d + 1] + 40'(k), 0), 1'b0, c + k);
      send_packet(KIND_FLUSH, 96'b0, c + d);
      wait_until(c + 14);
      expect_prediction(index, 1'b1, TYPE_RETURN, 4'd2, (d <= 1) ? at(stale_line, 0) : at(outer_line[d + 1], 5),
                        "return under flush");
      if ((count_pf(outer_line[d + 1], c + 4, c + 12) != 0) != (d >= 3))
        fail($sformatf("flush at c+(%0d): return expansion %s", d, (d >= 3) ? "missing" : "sent from an off-path return"));
    end

    // restarts accepted from f-2 to f merge in f+1 to f+3 and stay off path, so the return after them finds the
    // stack empty
    c = cycle + 8;
    index = lookup_log.size();
    for (int k = 0; k < 3; k++)
      lookup_at(at(call_line[k], 0), 1'b1, c - 2 + k);
    lookup_at(at(return_line[0], 0), 1'b1, c + 1);
    send_packet(KIND_FLUSH, 96'b0, c);
    wait_until(c + 14);
    if (be_log[be_log.size() - 1] != c)
      fail("flush between restarts not accepted in its cycle");
    for (int k = 0; k < 3; k++) begin
      expect_prediction(index + k, 1'b1, TYPE_CALL, 4'd5, at(call_target[k], 0), "restart call around a flush");
      if (count_pf(call_target[k], c, c + 12) != 0)
        fail($sformatf("restart accepted in f%0d merged on path after the flush", k - 2));
    end
    expect_prediction(index + 3, 1'b1, TYPE_RETURN, 4'd2, at(stale_line, 0), "return after the flush");
    fetch_mode = FETCH_OFF;
    wait_cycles(10);

    // a flush held back by be_ready: fetch stops until it is accepted, then restarts
    build_program();
    stall_percent = 0;
    program_on();
    wait_cycles(200);
    for (int k = 0; k < 10; k++)
      send_packet(KIND_RETIRE, retire_data(TYPE_COND, at(area + 40'h5000 + 40'(k), 3), 44'b0), 0);
    while (be_ready === 1'b1)
      @(negedge clk);
    if (!waiting_flush) begin
      if (!wrong_path) begin
        wrong_path = 1'b1;
        correct_pc = main_entry;
        arch_stack.delete();
      end
      redirect_by_flush = 1'b1;
      redirect_pending = 1'b1;
      redirect_cycle = cycle + 1;
    end
    redirect_at = cycle;
    while (!waiting_flush)
      @(negedge clk);
    seen_low = 0;
    while (waiting_flush) begin
      @(negedge clk);
      if (fetch_req_valid && waiting_flush)
        fail("fetch issued a lookup while its flush was held back");
      if (be_valid && be_kind == KIND_FLUSH && be_ready !== 1'b1)
        seen_low++;
      if (cycle > redirect_at + 400)
        fail("held-back flush never accepted");
    end
    flush_accept = be_log[be_log.size() - 1];
    if (seen_low == 0)
      fail("the flush was never held back by be_ready");
    while (!fetch_req_valid)
      @(negedge clk);
    if (!fetch_req_restart || cycle <= flush_accept)
      fail("first lookup after the held-back flush does not carry restart or comes too early");
    $display("flush held back for %0d cycles, accepted in cycle %0d", seen_low, flush_accept);
    wait_cycles(200);
    stall_percent = 5;
    program_off();
  endtask

  // a return on the empty stack after a reset, then eight nested calls in ways 0 to 3 of sets above 127,
  // each cancelled on the stack by a retire write to its own way, so that no return expands
  task automatic stack_cancels();
    logic [39:0] site [9];
    logic [39:0] back, stored;
    longint c;
    int index;
    back = area + 40'h3a40;
    stored = area + 40'h3f00;
    for (int k = 0; k < 9; k++)
      site[k] = area + 40'h3080 + 40'(8 * k + 1);
    reset_left = 2;
    wait_cycles(3);
    wait_ready();
    train(TYPE_RETURN, at(back, 3), at(stored, 0));
    wait_written();
    fetch_mode = FETCH_SCRIPT;
    index = lookup_log.size();
    lookup_at(at(back, 0), 1'b1, cycle + 2);
    wait_until(cycle + 10);
    expect_prediction(index, 1'b1, TYPE_RETURN, 4'd3, at(stored, 0), "return on the empty stack after a reset");

    // prefetch off, so that the return lines never reach the filter
    send_packet(KIND_CONFIG, config_data(1, 1, 0, 1, 5'd15, 4'd8), 0);
    for (int k = 0; k < 8; k++) begin
      for (int j = 1; j <= k % 4; j++)
        train(TYPE_JUMP, at(site[k] + 40'(256 * j), 9), at(stored + 40'(j), 0));
      train(TYPE_CALL, at(site[k], 1), at(site[k + 1], 0));
    end
    wait_written();
    c = cycle + 4;
    for (int k = 0; k < 8; k++)
      lookup_at(at(site[k], 0), k == 0, c + 5 * k);
    wait_until(c + 48);
    for (int k = 0; k < 8; k++)
      train(TYPE_CALL, at(site[k], 1), at(site[k + 1], 0));
    wait_written();
    send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'd15, 4'd8), 0);
    wait_written();

    c = cycle + 4;
    index = lookup_log.size();
    for (int k = 0; k < 8; k++)
      lookup_at(at(back, 0), 1'b1, c + 5 * k);
    wait_until(c + 52);
    for (int k = 0; k < 8; k++)
      expect_prediction(index + k, 1'b1, TYPE_RETURN, 4'd3, at(site[7 - k], 2), "return to a cancelled call");
    if (count_pf_any(c, c + 52) != 0)
      fail("a return popped a cancelled stack entry and still expanded its footprint");
    fetch_mode = FETCH_OFF;
  endtask

  // OFF-PATH: lookups behind a taken prediction change nothing
  task automatic test_offpath();
    logic [39:0] a, l, f, q, p, q2, l2;
    longint c;
    int index;
    new_area();
    be_gap_percent = 0;
    a = area + 40'h010;
    l = area + 40'h100;
    f = area + 40'h200;
    q = area + 40'h300;
    p = area + 40'h410;
    q2 = area + 40'h520;
    l2 = area + 40'h630;
    wait_ready();
    train(TYPE_CALL, at(a, 7), at(l, 0));
    train(TYPE_CALL, at(l, 5), at(f, 0));
    train(TYPE_RETURN, at(l + 40'd1, 2), at(q, 0));
    train(TYPE_RETURN, at(f, 3), at(q, 0));
    train(TYPE_CALL, at(p, 1), at(q2, 0));
    train(TYPE_CALL, at(q2, 4), at(l2, 0));
    train(TYPE_JUMP, at(l2, 6), at(l2 + 40'd1, 0));
    train(TYPE_RETURN, at(l2 + 40'd1, 3), at(q, 0));
    train(TYPE_RETURN, at(q2, 9), at(q, 0));
    wait_written();
    fetch_mode = FETCH_SCRIPT;

    // call at slot 5 of L, the return in L+1 is looked up a cycle later and must not pop
    c = cycle + 4;
    index = lookup_log.size();
    lookup_at(at(a, 0), 1'b1, c);
    for (int k = 1; k <= 4; k++)
      lookup_at(at(a + 40'(k), 0), 1'b0, c + k);
    for (int k = 0; k <= 4; k++)
      lookup_at(at(l + 40'(k), 0), 1'b0, c + 5 + k);
    lookup_at(at(f, 0), 1'b0, c + 10);
    for (int k = 1; k <= 4; k++)
      lookup_at(at(f + 40'(k), 0), 1'b0, c + 10 + k);
    lookup_at(at(l, 6), 1'b0, c + 15);
    lookup_at(at(l + 40'd1, 0), 1'b0, c + 16);
    wait_until(c + 26);
    expect_prediction(index + 6, 1'b1, TYPE_RETURN, 4'd2, at(l, 6), "off-path return in L+1 (peek only)");
    expect_prediction(index + 10, 1'b1, TYPE_RETURN, 4'd3, at(l, 6), "callee return after an off-path return");
    expect_prediction(index + 16, 1'b1, TYPE_RETURN, 4'd2, at(a, 8), "on-path return in L+1 pops the older entry");

    // L jumps to L+1 which holds a return; stack A, B; the repeated lookup pops B
    wait_cycles(10);
    c = cycle + 4;
    index = lookup_log.size();
    lookup_at(at(p, 0), 1'b1, c);
    for (int k = 1; k <= 4; k++)
      lookup_at(at(p + 40'(k), 0), 1'b0, c + k);
    lookup_at(at(q2, 0), 1'b0, c + 5);
    for (int k = 1; k <= 4; k++)
      lookup_at(at(q2 + 40'(k), 0), 1'b0, c + 5 + k);
    for (int k = 0; k <= 4; k++)
      lookup_at(at(l2 + 40'(k), 0), 1'b0, c + 10 + k);
    lookup_at(at(l2 + 40'd1, 0), 1'b0, c + 15);
    for (int k = 1; k <= 4; k++)
      lookup_at(at(l2 + 40'd1 + 40'(k), 0), 1'b0, c + 15 + k);
    lookup_at(at(q2, 5), 1'b0, c + 20);
    wait_until(c + 30);
    expect_prediction(index + 10, 1'b1, TYPE_JUMP, 4'd6, at(l2 + 40'd1, 0), "jump to the next line");
    expect_prediction(index + 11, 1'b1, TYPE_RETURN, 4'd3, at(q2, 5), "off-path return behind the jump (peek)");
    expect_prediction(index + 15, 1'b1, TYPE_RETURN, 4'd3, at(q2, 5), "repeated lookup pops B");
    expect_prediction(index + 20, 1'b1, TYPE_RETURN, 4'd9, at(p, 2), "next return pops A");

    // a jump from L to L+k for k = 1 to 4: the sequential lookup of L+k merges inside the shadow
    for (int k = 1; k <= 4; k++) begin
      a = area + 40'h1000 + 40'(16 * k);
      l = area + 40'h1100 + 40'(16 * k);
      f = area + 40'h1200 + 40'(16 * k);
      train(TYPE_CALL, at(a, 1), at(l, 0));
      train(TYPE_JUMP, at(l, 5), at(l + 40'(k), 0));
      train(TYPE_CALL, at(l + 40'(k), 3), at(f, 0));
      train(TYPE_RETURN, at(f, 2), at(q, 0));
      train(TYPE_RETURN, at(l + 40'(k), 9), at(q, 0));
    end
    wait_written();
    for (int k = 1; k <= 4; k++) begin
      a = area + 40'h1000 + 40'(16 * k);
      l = area + 40'h1100 + 40'(16 * k);
      f = area + 40'h1200 + 40'(16 * k);
      c = cycle + 4;
      index = lookup_log.size();
      lookup_at(at(a, 0), 1'b1, c);
      for (int j = 0; j <= 4; j++)
        lookup_at(at(l + 40'(j), 0), 1'b0, c + 5 + j);
      lookup_at(at(l + 40'(k), 0), 1'b0, c + 10);
      for (int j = 1; j <= 4; j++)
        lookup_at(at(l + 40'(k + j), 0), 1'b0, c + 10 + j);
      lookup_at(at(f, 0), 1'b0, c + 15);
      for (int j = 1; j <= 4; j++)
        lookup_at(at(f + 40'(j), 0), 1'b0, c + 15 + j);
      lookup_at(at(l + 40'(k), 4), 1'b0, c + 20);
      wait_until(c + 30);
      expect_prediction(index + 16, 1'b1, TYPE_RETURN, 4'd9, at(a, 2), $sformatf("one push after a jump to L+%0d", k));
    end

    // a fetch redirect inside a shadow: the restart lookup ends it, so the next line is on path again
    train(TYPE_JUMP, at(area + 40'h1800, 2), at(area + 40'h1a00, 0));
    train(TYPE_CALL, at(area + 40'h1901, 3), at(area + 40'h1c00, 0));
    wait_written();
    c = cycle + 4;
    lookup_at(at(area + 40'h1800, 0), 1'b1, c);
    lookup_at(at(area + 40'h1900, 0), 1'b1, c + 1);
    lookup_at(at(area + 40'h1901, 0), 1'b0, c + 2);
    wait_until(c + 14);
    if (count_pf(area + 40'h1c00, c + 6, c + 12) != 1)
      fail("the lookup after a restart inside a shadow was not on path");

    // ten nested calls: the ninth and tenth pushes discard the oldest entries
    for (int k = 0; k < 10; k++) begin
      train(TYPE_CALL, at(area + 40'h2000 + 40'(k), 1), at(area + 40'h2000 + 40'(k + 1), 0));
      train(TYPE_RETURN, at(area + 40'h2000 + 40'(k), 6), at(q, 0));
    end
    train(TYPE_RETURN, at(area + 40'h2000 + 40'd10, 5), at(q, 0));
    wait_written();
    c = cycle + 4;
    index = lookup_log.size();
    for (int k = 0; k <= 10; k++) begin
      lookup_at(at(area + 40'h2000 + 40'(k), 0), k == 0, c);
      c = c + 5;
    end
    for (int k = 9; k >= 0; k--) begin
      lookup_at(at(area + 40'h2000 + 40'(k), 2), 1'b0, c);
      c = c + 5;
    end
    wait_until(c + 8);
    for (int k = 9; k >= 3; k--)
      expect_prediction(index + 11 + (9 - k), 1'b1, TYPE_RETURN, 4'd6, at(area + 40'h2000 + 40'(k - 1), 2),
                        "return from a full stack");
    expect_prediction(index + 18, 1'b1, TYPE_RETURN, 4'd6, at(q, 0), "return once the oldest entries were discarded");
    fetch_mode = FETCH_OFF;
    wait_cycles(10);

    stack_cancels();
    wait_cycles(10);
  endtask

  // RECORDER: the written vector does not depend on how far the access stream lags
  task automatic recorder_run(input int lag, input int miss, input int slot, input int callee_lines);
    logic [39:0] p, f, r;
    longint c, t;
    longint check;
    int expected;
    int found;
    p = area + 40'h040;
    f = area + 40'h400;
    r = (slot == 15) ? p + 40'd1 : p;
    reset_left = 2;
    wait_cycles(3);
    wait_ready();
    train(TYPE_CALL, at(p, slot), at(f, 0));
    train(TYPE_RETURN, at(f + 40'(callee_lines - 1), 10), at(area, 0));
    wait_written();
    fetch_mode = FETCH_SCRIPT;

    // fetch follows the call into the callee and back, dropping the lookups behind each hit
    c = cycle + 4;
    lookup_at(at(p, 0), 1'b1, c);
    access_queue.push_back('{line: p, at_cycle: c + 4 + lag});
    for (int k = 1; k <= 4; k++)
      lookup_at(at(p + 40'(k), 0), 1'b0, c + k);
    t = c + 5;
    for (int k = 0; k < callee_lines; k++) begin
      lookup_at(at(f + 40'(k), 0), 1'b0, t);
      access_queue.push_back('{line: f + 40'(k), at_cycle: t + 4 + lag + ((k >= 1) ? miss : 0)});
      t++;
    end
    for (int k = 0; k < 4; k++)
      lookup_at(at(f + 40'(callee_lines + k), 0), 1'b0, t + k);
    t = t + 4;
    lookup_at((slot == 15) ? at(r, 0) : at(p, slot + 1), 1'b0, t);
    access_queue.push_back('{line: r, at_cycle: t + 4 + lag + miss});
    for (int k = 1; k <= 6; k++) begin
      lookup_at(at(r + 40'(k), 0), 1'b0, t + k);
      access_queue.push_back('{line: r + 40'(k), at_cycle: t + k + 4 + lag + miss});
    end
    wait_until(t + 20 + lag + miss);
    wait_written();

    // the next call prefetches the recorded lines; its base line was sent before and is filtered
    check = cycle + 4;
    lookup_at(at(p, 0), 1'b1, check);
    wait_until(check + 48);
    fetch_mode = FETCH_OFF;
    expected = (callee_lines - 1 > 12) ? 12 : callee_lines - 1;
    found = count_pf_any(check + 4, check + 46);
    for (int k = 1; k <= expected; k++)
      if (count_pf(f + 40'(k), check + 4, check + 46) != 1)
        fail($sformatf("call at slot %0d, lag %0d, miss %0d: line base+%0d missing from the recorded footprint", slot, lag, miss, k));
    if (found != expected)
      fail($sformatf("call at slot %0d, lag %0d, miss %0d: %0d lines prefetched, %0d expected", slot, lag, miss, found, expected));
    $display("recorder: call at slot %0d, callee of %0d lines, lag %0d, miss %0d: footprint of %0d lines", slot, callee_lines,
             lag, miss, found);
  endtask

  // Eight calls fill the queue, and the second's branch line skips past the pending head in the merge cycle of a
  // ninth. Only seven older recordings are then held when the ninth moves in, so no recording is dropped to make
  // room, and the eighth and the ninth both record their callees.
  task automatic recorder_full();
    logic [39:0] site [9];
    logic [39:0] callee [9];
    longint c;
    int index;
    reset_left = 2;
    wait_cycles(3);
    wait_ready();
    send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'd2, 4'd8), 0);
    for (int i = 0; i < 9; i++) begin
      site[i] = area + 40'h800 + 40'(8 * i + 1);
      callee[i] = area + 40'hc00 + 40'(64 * i);
      train(TYPE_CALL, at(site[i], 1), at(callee[i], 0));
    end
    wait_written();
    fetch_mode = FETCH_SCRIPT;
    c = cycle + 4;
    for (int i = 0; i < 9; i++)
      lookup_at(at(site[i], 0), 1'b1, c + 6 * i);
    access_queue.push_back('{line: site[1], at_cycle: c + 48 + 2});
    c = c + 48 + 3;
    for (int i = 1; i < 9; i++) begin
      if (i > 1) begin
        access_queue.push_back('{line: site[i], at_cycle: c});
        c++;
      end
      for (int k = 0; k < 4; k++) begin
        access_queue.push_back('{line: callee[i] + 40'(k), at_cycle: c});
        c++;
      end
    end
    wait_until(c + 10);
    fetch_mode = FETCH_OFF;
    wait_written();
    fetch_mode = FETCH_SCRIPT;
    c = cycle + 2;
    lookup_at(at(site[7], 0), 1'b1, c);
    lookup_at(at(site[8], 0), 1'b1, c + 20);
    wait_until(c + 40);
    fetch_mode = FETCH_OFF;
    if (count_pf(callee[7] + 40'd1, c + 4, c + 20) == 0)
      fail("eighth recording lost although the skip past the head left room for the ninth");
    if (count_pf(callee[8] + 40'd1, c + 24, c + 40) == 0)
      fail("ninth recording lost although the skip past the head left room for it");
    $display("recorder: ninth recording kept after a skip past the pending head of a full queue");
  endtask

  // jumps A and B queue their recordings, then the given beats run; a window of 3 closes an open head on
  // its fourth beat, and the next lookups of A and B prefetch what was written
  task automatic recorder_beats(input string what, input logic [39:0] beats [$], input logic [39:0] written [$]);
    logic [39:0] site_a, site_b, target_a, target_b;
    longint c, check;
    int found;
    site_a = area + 40'h1040;
    site_b = area + 40'h1080;
    target_a = area + 40'h1400;
    target_b = area + 40'h1800;
    reset_left = 2;
    wait_cycles(3);
    wait_ready();
    send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'd3, 4'd8), 0);
    train(TYPE_JUMP, at(site_a, 1), at(target_a, 0));
    train(TYPE_JUMP, at(site_b, 1), at(target_b, 0));
    wait_written();
    fetch_mode = FETCH_SCRIPT;
    c = cycle + 4;
    lookup_at(at(site_a, 0), 1'b1, c);
    lookup_at(at(site_b, 0), 1'b1, c + 5);
    c = c + 10;
    foreach (beats[k])
      access_queue.push_back('{line: beats[k], at_cycle: c + k});
    wait_until(c + beats.size() + 8);
    wait_written();

    check = cycle + 4;
    lookup_at(at(site_a, 0), 1'b1, check);
    lookup_at(at(site_b, 0), 1'b1, check + 5);
    wait_until(check + 30);
    fetch_mode = FETCH_OFF;
    foreach (written[k])
      if (count_pf(written[k], check + 4, check + 28) != 1)
        fail($sformatf("%s: line %h missing from the written footprints", what, written[k]));
    found = count_pf_any(check + 4, check + 28);
    if (found != written.size())
      fail($sformatf("%s: %0d lines prefetched, %0d expected", what, found, written.size()));
    $display("recorder: %s: %0d lines written", what, found);
  endtask

  task automatic recorder_branch_lines();
    logic [39:0] a, b, ta, tb, x;
    logic [39:0] lagging [$];
    a = area + 40'h1040;
    b = area + 40'h1080;
    ta = area + 40'h1400;
    tb = area + 40'h1800;
    x = area + 40'h5000;
    recorder_beats("fetch left A after its branch line", '{a, x, b, tb, tb + 1, tb + 2, tb + 3, x + 1},
                   '{tb + 1, tb + 2, tb + 3});
    recorder_beats("B's branch line passes pending A", '{b, tb, tb + 1, tb + 2, tb + 3, x},
                   '{tb + 1, tb + 2, tb + 3});
    recorder_beats("B's branch line follows armed A", '{a, b, tb, tb + 2, tb + 4, x, x + 1},
                   '{tb + 2, tb + 4});
    recorder_beats("A's base before its branch line", '{ta, ta + 1, a, ta, ta + 2, ta + 3, x, x + 1},
                   '{ta + 2, ta + 3});
    for (int k = 0; k < 40; k++)
      lagging.push_back(x + 40'h100 + 40'(k));
    lagging = {lagging, a, ta, ta + 1, ta + 2, ta + 3, x};
    recorder_beats("40 older lines ahead of A's branch line", lagging, '{ta + 1, ta + 2, ta + 3});
  endtask

  // outer call A in way 2 and inner call B in way 0 of another set, with A's return footprint recorded
  // after B was pushed and popped above it
  task automatic recorder_call_way();
    logic [39:0] p, f, g;
    longint c;
    p = area + 40'h2140;
    f = area + 40'h2400;
    g = area + 40'h2600;
    reset_left = 2;
    wait_cycles(3);
    wait_ready();
    send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'd3, 4'd8), 0);
    for (int j = 1; j <= 2; j++)
      train(TYPE_JUMP, at(p + 40'(256 * j), 9), at(area + 40'h2800 + 40'(j), 0));
    train(TYPE_CALL, at(p, 2), at(f, 0));
    train(TYPE_CALL, at(f, 1), at(g, 0));
    train(TYPE_RETURN, at(g, 3), at(area + 40'h2900, 0));
    train(TYPE_RETURN, at(f + 40'd1, 4), at(area + 40'h2900, 0));
    wait_written();
    fetch_mode = FETCH_SCRIPT;

    for (int pass = 0; pass < 2; pass++) begin
      c = cycle + 4;
      lookup_at(at(p, 0), 1'b1, c);
      lookup_at(at(f, 0), 1'b0, c + 5);
      lookup_at(at(g, 0), 1'b0, c + 10);
      lookup_at(at(f, 2), 1'b0, c + 15);
      lookup_at(at(f + 40'd1, 0), 1'b0, c + 16);
      lookup_at(at(p, 3), 1'b0, c + 21);
      if (pass == 0) begin
        access_queue.push_back('{line: p, at_cycle: c + 22});
        access_queue.push_back('{line: f, at_cycle: c + 23});
        access_queue.push_back('{line: g, at_cycle: c + 24});
        access_queue.push_back('{line: f, at_cycle: c + 25});
        access_queue.push_back('{line: f + 40'd1, at_cycle: c + 26});
        access_queue.push_back('{line: p, at_cycle: c + 27});
        access_queue.push_back('{line: p + 40'd1, at_cycle: c + 28});
        access_queue.push_back('{line: p + 40'd2, at_cycle: c + 29});
        access_queue.push_back('{line: p + 40'd4, at_cycle: c + 30});
        access_queue.push_back('{line: p + 40'd5, at_cycle: c + 31});
      end
      wait_until(c + 36);
      wait_written();
    end
    fetch_mode = FETCH_OFF;
    if (count_pf(f + 40'd1, c + 12, c + 24) != 1)
      fail("inner call in way 0 lost its return footprint");
    if (count_pf(p + 40'd1, c + 18, c + 32) != 1 || count_pf(p + 40'd5, c + 18, c + 32) != 1 ||
        count_pf(p + 40'd3, c + 18, c + 32) != 0)
      fail("the outer return footprint was not written to the outer call's way");
  endtask

  // call A in way 2 stays on the stack while its call footprint is written, so its entry takes the refresh,
  // and the return footprint written later keeps that call footprint
  task automatic recorder_stack_refresh();
    logic [39:0] p, f;
    longint c;
    p = area + 40'h2240;
    f = area + 40'h2500;
    reset_left = 2;
    wait_cycles(3);
    wait_ready();
    send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'd3, 4'd8), 0);
    for (int j = 1; j <= 2; j++)
      train(TYPE_JUMP, at(p + 40'(256 * j), 9), at(area + 40'h2800 + 40'(j), 0));
    train(TYPE_CALL, at(p, 2), at(f, 0));
    train(TYPE_RETURN, at(f + 40'd3, 8), at(area + 40'h2900, 0));
    wait_written();
    fetch_mode = FETCH_SCRIPT;

    c = cycle + 4;
    lookup_at(at(p, 0), 1'b1, c);
    for (int k = 0; k < 3; k++)
      lookup_at(at(f + 40'(k), 0), 1'b0, c + 5 + k);
    access_queue.push_back('{line: p, at_cycle: c + 9});
    for (int k = 0; k <= 4; k++)
      access_queue.push_back('{line: f + 40'(k), at_cycle: c + 10 + k});
    wait_until(c + 20);
    wait_written();

    c = cycle + 4;
    lookup_at(at(f + 40'd3, 0), 1'b1, c);
    access_queue.push_back('{line: f + 40'd3, at_cycle: c + 5});
    access_queue.push_back('{line: p, at_cycle: c + 6});
    access_queue.push_back('{line: p + 40'd1, at_cycle: c + 7});
    access_queue.push_back('{line: p + 40'd2, at_cycle: c + 8});
    access_queue.push_back('{line: p + 40'd4, at_cycle: c + 9});
    access_queue.push_back('{line: p + 40'd5, at_cycle: c + 10});
    wait_until(c + 16);
    wait_written();

    c = cycle + 4;
    lookup_at(at(p, 0), 1'b1, c);
    lookup_at(at(f + 40'd3, 0), 1'b1, c + 5);
    wait_until(c + 24);
    fetch_mode = FETCH_OFF;
    for (int k = 1; k <= 4; k++)
      if (count_pf(f + 40'(k), c + 4, c + 12) != 1)
        fail($sformatf("line base+%0d of the call footprint lost when the return footprint was written", k));
    if (count_pf(p + 40'd1, c + 8, c + 20) != 1 || count_pf(p + 40'd5, c + 8, c + 20) != 1)
      fail("return footprint of the call in way 2 not written");
  endtask

  // a retire write to the way of each pending recording removes it, so neither later footprint is written
  task automatic recorder_cancel();
    logic [39:0] a, b, fa, fb;
    longint c;
    a = area + 40'h3000;
    b = area + 40'h3004;
    fa = area + 40'h3400;
    fb = area + 40'h3800;
    reset_left = 2;
    wait_cycles(3);
    wait_ready();
    send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'd3, 4'd8), 0);
    train(TYPE_JUMP, at(a, 1), at(fa, 0));
    train(TYPE_JUMP, at(b, 1), at(fb, 0));
    wait_written();
    fetch_mode = FETCH_SCRIPT;
    c = cycle + 4;
    lookup_at(at(a, 0), 1'b1, c);
    lookup_at(at(b, 0), 1'b1, c + 5);
    wait_until(c + 10);
    train(TYPE_JUMP, at(b, 1), at(fb, 0));
    train(TYPE_JUMP, at(a, 1), at(fa, 0));
    wait_written();
    c = cycle + 2;
    access_queue.push_back('{line: a, at_cycle: c});
    for (int k = 0; k < 5; k++)
      access_queue.push_back('{line: fa + 40'(k), at_cycle: c + 1 + k});
    access_queue.push_back('{line: b, at_cycle: c + 6});
    for (int k = 0; k < 5; k++)
      access_queue.push_back('{line: fb + 40'(k), at_cycle: c + 7 + k});
    wait_until(c + 16);
    wait_written();
    c = cycle + 4;
    lookup_at(at(a, 0), 1'b1, c);
    lookup_at(at(b, 0), 1'b1, c + 5);
    wait_until(c + 20);
    fetch_mode = FETCH_OFF;
    if (count_pf_any(c, c + 20) != 0)
      fail("a cancelled recording still wrote its footprint");
  endtask

  // Four calls and their returns fill the queue with both kinds. The fifth recording's restart lookup redirects all
  // eight, so it takes the place of the youngest, the fourth return, whose footprint is never written. The other
  // seven are read in order. A sixth is taken while the first pair's lines are fetched.
  task automatic recorder_kinds();
    logic [39:0] p [4];
    logic [39:0] f [4];
    logic [39:0] j5, j6;
    longint c;
    for (int i = 0; i < 4; i++) begin
      p[i] = area + 40'h4040 + 40'(16 * i);
      f[i] = area + 40'h4400 + 40'(32 * i);
    end
    j5 = area + 40'h4100;
    j6 = area + 40'h4110;
    reset_left = 2;
    wait_cycles(3);
    wait_ready();
    send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'd3, 4'd8), 0);
    for (int i = 0; i < 4; i++) begin
      train(TYPE_CALL, at(p[i], 2), at(f[i], 0));
      train(TYPE_RETURN, at(f[i] + 40'd1, 4), at(area + 40'h4900, 0));
    end
    train(TYPE_JUMP, at(j5, 1), at(area + 40'h4a00, 0));
    train(TYPE_JUMP, at(j6, 1), at(area + 40'h4b00, 0));
    wait_written();
    fetch_mode = FETCH_SCRIPT;

    c = cycle + 4;
    for (int i = 0; i < 4; i++) begin
      lookup_at(at(p[i], 0), 1'b1, c);
      lookup_at(at(f[i], 0), 1'b0, c + 5);
      lookup_at(at(f[i] + 40'd1, 0), 1'b0, c + 6);
      c = c + 11;
    end
    lookup_at(at(j5, 0), 1'b1, c);
    c = c + 8;
    for (int i = 0; i < 4; i++) begin
      access_queue.push_back('{line: p[i], at_cycle: c});
      access_queue.push_back('{line: f[i], at_cycle: c + 1});
      access_queue.push_back('{line: f[i] + 40'd1, at_cycle: c + 2});
      access_queue.push_back('{line: f[i] + 40'd2, at_cycle: c + 3});
      access_queue.push_back('{line: p[i], at_cycle: c + 4});
      for (int k = 1; k <= 4; k++)
        access_queue.push_back('{line: p[i] + 40'(k + i), at_cycle: c + 4 + k});
      if (i == 0)
        lookup_at(at(j6, 0), 1'b1, c + 11);
      c = c + 9;
    end
    wait_until(c + 10);
    wait_written();

    c = cycle + 4;
    for (int i = 0; i < 4; i++) begin
      lookup_at(at(p[i], 0), 1'b1, c);
      lookup_at(at(f[i], 0), 1'b0, c + 5);
      lookup_at(at(f[i] + 40'd1, 0), 1'b0, c + 6);
      c = c + 11;
    end
    wait_until(c + 20);
    fetch_mode = FETCH_OFF;
    for (int i = 0; i < 4; i++)
      if (count_pf(f[i] + 40'd2, c - 44, c + 20) != 1 || (i < 3 && count_pf(p[i] + 40'(4 + i), c - 44, c + 20) != 1))
        fail($sformatf("pair %0d: a footprint was written under the wrong kind", i));
    for (int k = 4; k <= 7; k++)
      if (count_pf(p[3] + 40'(k), c - 44, c + 20) != 0)
        fail("pair 3: the return footprint was written although the fifth recording took its place");
  endtask

  // Four calls and their returns fill the queue with both kinds, as in recorder_kinds, but no fifth recording
  // arrives while all eight are held. The stream then reads all eight in order, so the fourth return, the youngest,
  // closes on base+4 to base+7 and writes 0x078 as its return footprint. The idle merge cycles ahead of the stream
  // and a jump recorded while the first pair's lines are read both come while that return is held, and it must
  // keep its kind through them.
  task automatic test_recorder_kinds_full();
    logic [39:0] p [4];
    logic [39:0] f [4];
    logic [39:0] jump;
    logic [11:0] call_read, return_read;
    longint c;
    longint queued_before, dropped_before;
    int found;
    new_area();
    be_gap_percent = 0;
    wait_ready();
    for (int i = 0; i < 4; i++) begin
      p[i] = area + 40'h4040 + 40'(16 * i);
      f[i] = area + 40'h4400 + 40'(32 * i);
    end
    jump = area + 40'h4110;
    reset_left = 2;
    wait_cycles(3);
    wait_ready();
    send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'd3, 4'd8), 0);
    for (int i = 0; i < 4; i++) begin
      train(TYPE_CALL, at(p[i], 2), at(f[i], 0));
      train(TYPE_RETURN, at(f[i] + 40'd1, 4), at(area + 40'h4900, 0));
    end
    train(TYPE_JUMP, at(jump, 1), at(area + 40'h4b00, 0));
    wait_written();
    queued_before = model.count_writebacks;
    dropped_before = model.count_writebacks_dropped;
    fetch_mode = FETCH_SCRIPT;

    // eight recordings
    c = cycle + 4;
    for (int i = 0; i < 4; i++) begin
      lookup_at(at(p[i], 0), 1'b1, c);
      lookup_at(at(f[i], 0), 1'b0, c + 5);
      lookup_at(at(f[i] + 40'd1, 0), 1'b0, c + 6);
      c = c + 11;
    end
    c = c + 4;
    wait_until(c - 2);
    if (model.recordings.size() != 8 || model.recordings[7].kind != 1'b1)
      fail($sformatf("four pairs: %0d recordings held ahead of the stream, expected eight with a return the youngest",
                     model.recordings.size()));

    // read in order
    for (int i = 0; i < 4; i++) begin
      access_queue.push_back('{line: p[i], at_cycle: c});
      access_queue.push_back('{line: f[i], at_cycle: c + 1});
      access_queue.push_back('{line: f[i] + 40'd1, at_cycle: c + 2});
      access_queue.push_back('{line: f[i] + 40'd2, at_cycle: c + 3});
      access_queue.push_back('{line: p[i], at_cycle: c + 4});
      for (int k = 1; k <= 4; k++)
        access_queue.push_back('{line: p[i] + 40'(k + i), at_cycle: c + 4 + k});
      if (i == 0)
        lookup_at(at(jump, 0), 1'b1, c + 11);
      c = c + 9;
    end
    wait_until(c + 10);
    wait_written();
    if (model.count_writebacks - queued_before != 8 || model.count_writebacks_dropped != dropped_before)
      fail($sformatf("four pairs: %0d write-backs queued and %0d dropped, expected 8 and none",
                     model.count_writebacks - queued_before, model.count_writebacks_dropped - dropped_before));

    // read back
    c = cycle + 4;
    for (int i = 0; i < 4; i++) begin
      lookup_at(at(p[i], 0), 1'b1, c);
      lookup_at(at(f[i], 0), 1'b0, c + 5);
      lookup_at(at(f[i] + 40'd1, 0), 1'b0, c + 6);
      c = c + 11;
    end
    wait_until(c + 20);
    fetch_mode = FETCH_OFF;
    for (int i = 0; i < 4; i++) begin
      call_read = 12'b0;
      return_read = 12'b0;
      for (int k = 0; k < 12; k++) begin
        call_read[k] = count_pf(f[i] + 40'(k + 1), c - 44, c + 20) != 0;
        return_read[k] = count_pf(p[i] + 40'(k + 1), c - 44, c + 20) != 0;
      end
      if (call_read != 12'h003 || return_read != 12'h00f << i)
        fail($sformatf("full queue, pair %0d: read back %03h (call) and %03h (return), expected 003 and %03h",
                       i, call_read, return_read, 12'h00f << i));
    end
    found = count_pf_any(c - 44, c + 20);
    if (found != 24)
      fail($sformatf("four pairs in a full queue: %0d lines prefetched at read-back, expected 24", found));
    $display("recorder: four pairs in a full queue read in order, footprints as expected");
  endtask

  // a call and a return footprint of one way are queued around a retire update while fetch fills every
  // slot, and the older write-back's refresh must reach the newer one, which keeps the call footprint
  task automatic recorder_held_pair();
    logic [39:0] p, f;
    longint c;
    p = area + 40'h5040;
    f = area + 40'h5400;
    reset_left = 2;
    wait_cycles(3);
    wait_ready();
    send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'd3, 4'd8), 0);
    train(TYPE_CALL, at(p, 2), at(f, 0));
    train(TYPE_RETURN, at(f + 40'd1, 4), at(area + 40'h5900, 0));
    wait_written();
    fetch_mode = FETCH_SCRIPT;
    filler_line = area + 40'h9000;
    filler_lookups = 1;

    c = cycle + 4;
    lookup_at(at(p, 0), 1'b1, c);
    lookup_at(at(f, 0), 1'b0, c + 5);
    lookup_at(at(f + 40'd1, 0), 1'b0, c + 6);
    c = c + 10;
    access_queue.push_back('{line: p, at_cycle: c - 1});
    for (int k = 0; k <= 3; k++)
      access_queue.push_back('{line: f + 40'(k), at_cycle: c + k});
    access_queue.push_back('{line: p, at_cycle: c + 5});
    access_queue.push_back('{line: p + 40'd1, at_cycle: c + 6});
    access_queue.push_back('{line: p + 40'd2, at_cycle: c + 7});
    access_queue.push_back('{line: p + 40'd5, at_cycle: c + 8});
    access_queue.push_back('{line: p + 40'd7, at_cycle: c + 9});
    send_packet(KIND_RETIRE, retire_data(TYPE_JUMP, at(area + 40'h5a00, 6), at(area + 40'h5b00, 0)), c + 7);
    wait_until(c + 16);
    if (model_queue != 4'd3)
      fail($sformatf("expected both write-backs held around a retire update, model holds %0d entries", model_queue));
    filler_lookups = 0;
    wait_written();

    c = cycle + 4;
    lookup_at(at(p, 0), 1'b1, c);
    lookup_at(at(f, 0), 1'b0, c + 5);
    lookup_at(at(f + 40'd1, 0), 1'b0, c + 6);
    wait_until(c + 24);
    fetch_mode = FETCH_OFF;
    for (int k = 1; k <= 3; k++)
      if (count_pf(f + 40'(k), c + 4, c + 20) != 1)
        fail($sformatf("line base+%0d of the call footprint lost to the held return write-back", k));
  endtask

  // SKIPS TO A LATER RECORDING
  // Each call sits in a set of its own and its target in a region of its own. Every lookup carries the restart
  // bit, so no recording waits for a shadow, and fetch reads nothing but the given beats. The calls are then looked
  // up again with the recorder off, and each must prefetch its base and exactly the lines written for it.
  logic [39:0] skip_site [6];
  logic [39:0] skip_base [6];
  logic [39:0] skip_lines [$];
  int          skip_cycles [$];
  logic [39:0] chain_line [17];

  task automatic skip_beats(input int first, input logic [39:0] lines [$]);
    foreach (lines[k]) begin
      skip_lines.push_back(lines[k]);
      skip_cycles.push_back(first + k);
    end
  endtask

  task automatic skip_unrelated(input int first, input int count);
    for (int k = 0; k < count; k++) begin
      skip_lines.push_back(area + 40'h7000 + 40'(k));
      skip_cycles.push_back(first + k);
    end
  endtask

  // Calls 0 to calls-1 are trained on the skip sites, after a chain of the given length when one is asked for.
  task automatic skip_train(input logic [4:0] window, input int calls, input int chain = 0);
    for (int i = 0; i < 6; i++) begin
      skip_site[i] = area + 40'h0100 + 40'(8 * i + 1);
      skip_base[i] = area + 40'h2000 + 40'(64 * i);
    end
    for (int i = 0; i <= 16; i++)
      chain_line[i] = area + 40'h0340 + 40'(2 * i);
    reset_left = 2;
    wait_cycles(3);
    wait_ready();
    credit_delay_min = 2;
    credit_delay_max = 4;
    send_packet(KIND_CONFIG, config_data(1, 1, 0, 1, window, 4'd8), 0);
    for (int i = 0; i < chain; i++)
      train(TYPE_CALL, at(chain_line[i], 2), at(chain_line[i + 1], 0));
    for (int i = 0; i < calls; i++)
      train(TYPE_CALL, at(skip_site[i], 2), at(skip_base[i], 0));
    send_packet(KIND_FLUSH, 96'b0, 0);
    wait_written();
  endtask

  task automatic skip_send_beats(input longint c);
    foreach (skip_lines[k])
      access_queue.push_back('{line: skip_lines[k], at_cycle: c + skip_cycles[k]});
  endtask

  // write-back count and read-back footprints of the first expected.size() calls
  task automatic skip_check(input string what, input logic [4:0] window, input logic [11:0] expected [$],
                            input longint c, input longint queued_before, input longint dropped_before);
    longint check, from, to;
    int calls, writebacks, found;
    logic [11:0] read_back;
    calls = expected.size();
    wait_until(c + skip_cycles[skip_cycles.size() - 1] + 8);
    wait_written();
    writebacks = 0;
    foreach (expected[i])
      if (expected[i] != 12'b0)
        writebacks++;
    if (model.count_writebacks - queued_before != writebacks || model.count_writebacks_dropped != dropped_before)
      fail($sformatf("%s: %0d write-backs queued and %0d dropped, expected %0d and none", what,
                     model.count_writebacks - queued_before, model.count_writebacks_dropped - dropped_before,
                     writebacks));

    // read back
    send_packet(KIND_CONFIG, config_data(1, 1, 1, 0, window, 4'd8), 0);
    wait_written();
    check = cycle + 4;
    for (int i = 0; i < calls; i++)
      lookup_at(at(skip_site[i], 0), 1'b1, check + 20 * i);
    wait_until(check + 20 * calls + 10);
    fetch_mode = FETCH_OFF;
    for (int i = 0; i < calls; i++) begin
      from = check + 20 * i + 6;
      to = from + 17;
      read_back = 12'b0;
      for (int k = 0; k < 12; k++)
        read_back[k] = count_pf(skip_base[i] + 40'(k + 1), from, to) != 0;
      found = count_pf_any(from, to);
      if (count_pf(skip_base[i], from, to) != 1)
        fail($sformatf("%s: call %0d did not prefetch its base", what, i));
      if (read_back != expected[i] || found != 1 + $countones(expected[i]))
        fail($sformatf("%s: call %0d read back footprint %03h in %0d lines, expected %03h", what, i, read_back,
                       found, expected[i]));
    end
    $display("recorder: %s: %0d write-backs, footprints as expected", what, writebacks);
    skip_lines.delete();
    skip_cycles.delete();
  endtask

  task automatic skip_case(input string what, input logic [4:0] window, input int lookups [$],
                           input logic [11:0] expected [$], input int cancel_call = -1, input int cancel_beat = -1);
    longint c;
    longint queued_before, dropped_before;
    skip_train(window, lookups.size());
    queued_before = model.count_writebacks;
    dropped_before = model.count_writebacks_dropped;

    // recordings and beats
    fetch_mode = FETCH_SCRIPT;
    c = cycle + 4;
    foreach (lookups[i])
      lookup_at(at(skip_site[i], 0), 1'b1, c + lookups[i]);
    skip_send_beats(c);

    // An idle fetch unit gives a retire update its read slot two cycles after acceptance and its write slot two
    // later, so the cancel lands in the cycle that processes the beat.
    if (cancel_call >= 0) begin
      send_packet(KIND_RETIRE, retire_data(TYPE_CALL, at(skip_site[cancel_call], 2), at(skip_base[cancel_call], 0)),
                  c + skip_cycles[cancel_beat] - 3);
      wait_until(c + skip_cycles[cancel_beat] + 2);
      if (!(model.event_prev.valid && model.event_prev.cancel && model.event_prev.set == skip_site[cancel_call][7:0]))
        fail($sformatf("%s: the cancel of call %0d missed the cycle of beat %0d", what, cancel_call, cancel_beat));
    end
    skip_check(what, window, expected, c, queued_before, dropped_before);
  endtask

  // six calls, the first two never fetched, and the next four each read from its branch line on
  task automatic test_recorder_unfetched();
    new_area();
    be_gap_percent = 0;
    wait_ready();
    for (int i = 2; i < 6; i++)
      skip_beats(15 + 13 * (i - 2), '{area + 40'h0100 + 40'(8 * i + 1), area + 40'h2000 + 40'(64 * i),
                                      area + 40'h2001 + 40'(64 * i), area + 40'h2002 + 40'(64 * i),
                                      area + 40'h2003 + 40'(64 * i), area + 40'h2004 + 40'(64 * i)});
    skip_case("calls 0 and 1 never fetched", 5'd3, '{0, 5, 10, 23, 36, 49},
              '{12'h000, 12'h000, 12'h00f, 12'h00f, 12'h00f, 12'h00f});
  endtask

  // A closes by its window on the branch line of the next recording, which is then armed
  task automatic test_recorder_window_skip();
    logic [39:0] a, c2, c3;
    logic [39:0] lines [$];
    logic [11:0] vector;
    new_area();
    be_gap_percent = 0;
    wait_ready();
    a = area + 40'h2000;
    c2 = area + 40'h2040;
    c3 = area + 40'h2080;
    for (int window = 2; window <= 6; window++) begin
      lines = '{area + 40'h0101, a};
      vector = 12'b0;
      for (int j = 0; j < window; j++) begin
        lines.push_back(a + 40'((j == 0) ? 1 : j + 2));
        vector[(j == 0) ? 0 : j + 1] = 1'b1;
      end
      lines = {lines, area + 40'h0109, c2, c2 + 40'd1, c2 + 40'd2, area + 40'h0111, c3, c3 + 40'd1, c3 + 40'd3};
      skip_beats(15, lines);
      skip_unrelated(15 + lines.size(), window + 1);
      skip_case($sformatf("window %0d closed on the next branch line", window), 5'(window), '{0, 5, 10},
                '{vector, 12'h003, 12'h005});
    end
  endtask

  // The third recording's branch line and then its base reach past an open head and a second never fetched. With
  // another line between the two, the base alone does not.
  task automatic test_recorder_open_skip();
    logic [39:0] a, c3;
    new_area();
    be_gap_percent = 0;
    wait_ready();
    a = area + 40'h2000;
    c3 = area + 40'h2080;
    skip_beats(15, '{area + 40'h0101, a, a + 40'd1, a + 40'd2, area + 40'h0111, c3, c3 + 40'd1, c3 + 40'd4});
    skip_unrelated(23, 6);
    skip_case("third base after its branch line closes the open head", 5'd7, '{0, 5, 10},
              '{12'h003, 12'h000, 12'h009});
    skip_beats(15, '{area + 40'h0101, a, a + 40'd1, a + 40'd2, area + 40'h0111, area + 40'h7100, c3, c3 + 40'd1,
                     c3 + 40'd4});
    skip_unrelated(24, 6);
    skip_case("third base one beat after its branch line", 5'd7, '{0, 5, 10}, '{12'h003, 12'h000, 12'h000});
  endtask

  // an armed head and the second are passed by the third's branch line
  task automatic test_recorder_armed_skip();
    logic [39:0] c3;
    new_area();
    be_gap_percent = 0;
    wait_ready();
    c3 = area + 40'h2080;
    skip_beats(15, '{area + 40'h0101, area + 40'h0111, c3, c3 + 40'd2, c3 + 40'd3});
    skip_unrelated(20, 2);
    skip_case("armed head passed by the third's branch line", 5'd3, '{0, 5, 10}, '{12'h000, 12'h000, 12'h006});
  endtask

  // A retire write cancels the recording that a beat skips to, in the cycle of that beat, so the fourth becomes the
  // head, pending: its base does not open it until its branch line has come.
  task automatic test_recorder_cancel_skip();
    logic [39:0] a, d;
    new_area();
    be_gap_percent = 0;
    wait_ready();
    a = area + 40'h2000;
    d = area + 40'h20c0;
    skip_beats(20, '{area + 40'h0111, d, d + 40'd1, area + 40'h0119, d, d + 40'd2});
    skip_unrelated(26, 3);
    skip_case("third skipped to from a pending head and cancelled", 5'd3, '{0, 5, 10, 15},
              '{12'h000, 12'h000, 12'h000, 12'h002}, 2, 0);
    skip_beats(20, '{area + 40'h0101, a, a + 40'd1, area + 40'h0111, area + 40'h2080, d, d + 40'd1, area + 40'h0119,
                     d, d + 40'd2});
    skip_unrelated(30, 7);
    skip_case("third opened from an open head and cancelled", 5'd7, '{0, 5, 10, 15},
              '{12'h001, 12'h000, 12'h000, 12'h002}, 2, 4);
  endtask

  // The beat comes in the merge cycle of the recording that it reaches, so that recording is the newest in the queue
  // when the beat is processed: its base as the second closes an open head, and its branch line as the third passes
  // a pending head.
  task automatic test_recorder_newest_skip();
    logic [39:0] a, r;
    new_area();
    be_gap_percent = 0;
    wait_ready();
    a = area + 40'h2000;
    r = area + 40'h2040;
    skip_beats(5, '{area + 40'h0101, a, a + 40'd1, a + 40'd2});
    skip_beats(10, '{r, r + 40'd1, r + 40'd3});
    skip_unrelated(13, 2);
    skip_case("second's base in its merge cycle", 5'd3, '{0, 7}, '{12'h003, 12'h005});
    r = area + 40'h2080;
    skip_beats(15, '{area + 40'h0111, r, r + 40'd2});
    skip_unrelated(18, 3);
    skip_case("third's branch line in its merge cycle", 5'd3, '{0, 5, 12}, '{12'h000, 12'h000, 12'h002});
  endtask

  // FULL QUEUE OF UNREAD RECORDINGS
  // Chain call i sits in chain line i and targets byte 0 of line i+1. Each chain lookup after the first is the
  // predicted target of the one before, so every chain call records, and no beat ever shows a chain line.
  task automatic chain_lookups(input longint c, input int chain);
    lookup_at(at(chain_line[0], 0), 1'b1, c);
    for (int i = 1; i < chain; i++)
      lookup_at(at(chain_line[i], 0), 1'b0, c + 5 * i);
  endtask

  // The chain fills the queue with pending recordings that fetch never reads. Only the first chain lookup carries
  // the restart bit, so chain calls after the eighth find no redirected recording and are dropped themselves. The
  // first call's restart lookup redirects every chain recording, the call takes the place of the youngest, its
  // branch line skips past the rest, and every call records base+1 to base+4. With a chain of 7 the queue is never
  // full, and the expected footprints are the same.
  task automatic unread_full_case(input int chain);
    longint c;
    longint queued_before, dropped_before;
    skip_train(5'd3, 4, chain);
    queued_before = model.count_writebacks;
    dropped_before = model.count_writebacks_dropped;
    fetch_mode = FETCH_SCRIPT;
    c = cycle + 4;
    chain_lookups(c, chain);
    for (int i = 0; i < 4; i++) begin
      lookup_at(at(skip_site[i], 0), 1'b1, c + 5 * chain + 13 * i);
      skip_beats(5 * chain + 5 + 13 * i, '{skip_site[i], skip_base[i], skip_base[i] + 40'd1, skip_base[i] + 40'd2,
                                           skip_base[i] + 40'd3, skip_base[i] + 40'd4});
    end
    skip_send_beats(c);
    skip_check($sformatf("four calls behind %0d unread chain calls", chain), 5'd3,
               '{12'h00f, 12'h00f, 12'h00f, 12'h00f}, c, queued_before, dropped_before);
  endtask

  // Call 0 is armed, or open with base+1 and base+3 seen, while seven unread chain calls queue behind it. The
  // restart lookup of call 1 redirects all eight, and as the head is not pending, call 1 takes the place of the
  // youngest chain call. Call 0 closes on base+5 and base+6 (0x035, armed first opening on its base), and the branch
  // line of call 1 skips past the chain to record base+2, +3, +4 and +8 (0x08E).
  task automatic unread_followed_case(input bit open);
    logic [39:0] a, b;
    longint c;
    longint queued_before, dropped_before;
    skip_train(5'd3, 2, 7);
    a = skip_base[0];
    b = skip_base[1];
    queued_before = model.count_writebacks;
    dropped_before = model.count_writebacks_dropped;
    fetch_mode = FETCH_SCRIPT;
    c = cycle + 4;
    lookup_at(at(skip_site[0], 0), 1'b1, c);
    if (open)
      skip_beats(5, '{skip_site[0], a, a + 40'd1, a + 40'd3});
    else
      skip_beats(5, '{skip_site[0]});
    chain_lookups(c + 12, 7);
    lookup_at(at(skip_site[1], 0), 1'b1, c + 50);
    if (open)
      skip_beats(55, '{a + 40'd5, a + 40'd6});
    else
      skip_beats(55, '{a, a + 40'd1, a + 40'd3, a + 40'd5, a + 40'd6});
    skip_beats(62, '{skip_site[1], b, b + 40'd2, b + 40'd3, b + 40'd4, b + 40'd8});
    skip_send_beats(c);
    skip_check($sformatf("%s head ahead of seven unread chain calls", open ? "open" : "armed"), 5'd3,
               '{12'h035, 12'h08e}, c, queued_before, dropped_before);
  endtask

  task automatic test_recorder_unread_full();
    new_area();
    be_gap_percent = 0;
    wait_ready();
    unread_full_case(8);
    unread_full_case(16);
    unread_followed_case(1'b0);
    unread_followed_case(1'b1);
  endtask

  // LAGGING ACCESS STREAM
  // Call i sits at slot 2 of lag_line[i], in set 0x80+i, and targets byte 0 of lag_base[i], 256 lines on in the same
  // set. The next call sits in the line after that target. Only the first lookup carries the restart bit, each
  // target lookup comes after the hit's shadow and misses, and the stream shows every lookup's line in order, lag+1
  // cycles after its prediction. No other line of the stream lies within 12 lines of a base, so every call records
  // 0x001 or nothing, except the last, whose window closes on the four lines after its base (0x00F).
  logic [39:0] lag_line [41];
  logic [39:0] lag_base [40];
  int          lag_cycles [7] = '{0, 20, 36, 42, 48, 54, 60};

  task automatic lag_case(input int lag, input int unread);
    longint c, check, from, to;
    longint queued_before, dropped_before;
    longint scheduled [$];
    int first_index;
    int recorded, middle, found;
    logic [11:0] full, read_back;
    for (int i = 0; i <= 40; i++)
      lag_line[i] = area + 40'h8080 + 40'(257 * i);
    for (int i = 0; i < 40; i++)
      lag_base[i] = lag_line[i] + 40'd256;
    for (int i = 0; i <= 16; i++)
      chain_line[i] = area + 40'h0340 + 40'(2 * i);
    reset_left = 2;
    wait_cycles(3);
    wait_ready();
    credit_delay_min = 2;
    credit_delay_max = 4;
    for (int i = 0; i < unread; i++)
      train(TYPE_CALL, at(chain_line[i], 2), at(chain_line[i + 1], 0));
    for (int i = 0; i < 40; i++)
      train(TYPE_CALL, at(lag_line[i], 2), at(lag_base[i], 0));
    send_packet(KIND_CONFIG, config_data(1, 1, 0, 1, 5'd3, 4'd8), 0);
    send_packet(KIND_FLUSH, 96'b0, 0);
    wait_written();
    queued_before = model.count_writebacks;
    dropped_before = model.count_writebacks_dropped;

    // unread calls, then the chain and the four lines after the last target
    fetch_mode = FETCH_SCRIPT;
    c = cycle + 4;
    if (unread > 0) begin
      chain_lookups(c, unread);
      c = c + 5 * unread;
    end
    first_index = lookup_log.size() + unread;
    for (int i = 0; i < 40; i++) begin
      lookup_at(at(lag_line[i], 0), i == 0, c + 6 * i);
      lookup_at(at(lag_base[i], 0), 1'b0, c + 6 * i + 5);
      access_queue.push_back('{line: lag_line[i], at_cycle: c + 6 * i + 5 + lag});
      access_queue.push_back('{line: lag_base[i], at_cycle: c + 6 * i + 10 + lag});
      scheduled.push_back(c + 6 * i);
      scheduled.push_back(c + 6 * i + 5);
    end
    for (int k = 1; k <= 4; k++) begin
      lookup_at(at(lag_base[39] + 40'(k), 0), 1'b0, c + 239 + k);
      access_queue.push_back('{line: lag_base[39] + 40'(k), at_cycle: c + 244 + k + lag});
      scheduled.push_back(c + 239 + k);
    end
    wait_until(c + 260 + lag);
    wait_written();

    // A lookup presented in cycle x is predicted in x+4, so the beats above come lag+1 cycles after each
    // prediction as long as no lookup waited.
    foreach (scheduled[k])
      if (first_index + k >= lookup_log.size() || lookup_log[first_index + k].pred_cycle != scheduled[k] + 4)
        fail($sformatf("lag %0d: chain lookup %0d was not predicted in cycle %0d", lag, k, scheduled[k] + 4));
    for (int k = 0; k < 84; k++)
      if (lookup_log[first_index + k].hit !== (k < 80 && k % 2 == 0))
        fail($sformatf("lag %0d: chain lookup %0d %s", lag, k, (k < 80 && k % 2 == 0) ? "missed its call" : "hit"));

    // read back
    send_packet(KIND_CONFIG, config_data(1, 1, 1, 0, 5'd3, 4'd8), 0);
    wait_written();
    check = cycle + 4;
    for (int i = 0; i < 40; i++)
      lookup_at(at(lag_line[i], 0), 1'b1, check + 20 * i);
    wait_until(check + 20 * 40 + 10);
    fetch_mode = FETCH_OFF;
    recorded = 0;
    middle = 0;
    for (int i = 0; i < 40; i++) begin
      from = check + 20 * i + 6;
      to = from + 17;
      full = (i == 39) ? 12'h00f : 12'h001;
      read_back = 12'b0;
      for (int k = 0; k < 12; k++)
        read_back[k] = count_pf(lag_base[i] + 40'(k + 1), from, to) != 0;
      found = count_pf_any(from, to);
      if (count_pf(lag_base[i], from, to) != 1)
        fail($sformatf("lag %0d: call %0d did not prefetch its base", lag, i));
      if ((read_back != full && read_back != 12'b0) || found != 1 + $countones(read_back))
        fail($sformatf("lag %0d: call %0d read back footprint %03h in %0d lines, expected %03h or none", lag, i,
                       read_back, found, full));
      if (read_back == full) begin
        recorded++;
        if (i >= 8 && i <= 30)
          middle++;
      end else if (lag <= 20) begin
        fail($sformatf("lag %0d after %0d unread calls: call %0d recorded nothing", lag, unread, i));
      end
    end
    if (model.count_writebacks - queued_before != recorded || model.count_writebacks_dropped != dropped_before)
      fail($sformatf("lag %0d: %0d write-backs queued and %0d dropped for %0d recorded calls", lag,
                     model.count_writebacks - queued_before, model.count_writebacks_dropped - dropped_before, recorded));
    $display("recorder: lag %0d after %0d unread calls: %0d of 23 calls C8 to C30 recorded, %0d of 40 in all", lag, unread,
             middle, recorded);
    if (middle < 8)
      fail($sformatf("lag %0d: only %0d of the 23 calls C8 to C30 recorded", lag, middle));
  endtask

  // 8 or 16 calls that fetch never reads ahead of the chain; the chain's restart lookup redirects them
  task automatic test_recorder_lag_unread();
    new_area();
    be_gap_percent = 0;
    wait_ready();
    lag_case(20, 8);
    lag_case(20, 16);
  endtask

  // +lag=N runs that lag alone, without the unread calls.
  task automatic test_recorder_lag();
    int lag;
    new_area();
    be_gap_percent = 0;
    wait_ready();
    if ($value$plusargs("lag=%d", lag)) begin
      lag_case(lag, 0);
    end else begin
      foreach (lag_cycles[k])
        lag_case(lag_cycles[k], 0);
      test_recorder_lag_unread();
    end
  endtask

  task automatic test_recorder();
    new_area();
    be_gap_percent = 0;
    wait_ready();
    recorder_full();
    recorder_run(0, 0, 15, 4);
    recorder_run(4, 0, 15, 4);
    recorder_run(16, 0, 15, 4);
    recorder_run(4, 30, 15, 4);
    recorder_run(0, 0, 2, 20);
    recorder_run(4, 0, 2, 20);
    recorder_run(16, 0, 2, 20);
    recorder_run(16, 30, 2, 20);

    // short callee returning into its own call line
    recorder_run(0, 0, 2, 4);
    recorder_run(4, 0, 2, 4);
    recorder_run(8, 0, 2, 4);
    recorder_run(16, 0, 2, 4);
    recorder_run(16, 30, 2, 4);

    recorder_branch_lines();

    recorder_call_way();
    recorder_stack_refresh();
    recorder_cancel();
    recorder_kinds();
    test_recorder_kinds_full();
    recorder_held_pair();

    test_recorder_unfetched();
    test_recorder_window_skip();
    test_recorder_open_skip();
    test_recorder_armed_skip();
    test_recorder_cancel_skip();
    test_recorder_newest_skip();
    test_recorder_unread_full();
    test_recorder_lag();
  endtask

  // CANCEL IN ANOTHER SET: jumps A and B sit in way 0 of two sets and jump C in way 1 of A's set. A's
  // recording is left pending, armed or open at the head while B or C is retrained, and it must still close
  // and write back. The access stream stops until the update queue has drained, so the case holds wherever
  // the update slots fall.
  task automatic cancel_other_set_case(input int beats_before, input bit same_set);
    logic [39:0] site_a, site_b, site_c, target_a, target_b, target_c, x;
    logic [39:0] beats [$];
    longint c, check;
    int found;
    string state, written;
    site_a = area + 40'h6040;
    site_b = area + 40'h6080;
    site_c = area + 40'h6140;
    target_a = area + 40'h6400;
    target_b = area + 40'h6800;
    target_c = area + 40'h6900;
    x = area + 40'h6c00;
    if (beats_before == 0)
      state = "pending";
    else if (beats_before == 1)
      state = "armed";
    else
      state = "open";
    if (same_set)
      written = "way 1 of its set";
    else
      written = "way 0 of another set";
    reset_left = 2;
    wait_cycles(3);
    wait_ready();
    send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'd3, 4'd8), 0);
    train(TYPE_JUMP, at(site_a, 1), at(target_a, 0));
    train(TYPE_JUMP, at(site_b, 1), at(target_b, 0));
    train(TYPE_JUMP, at(site_c, 1), at(target_c, 0));
    wait_written();
    fetch_mode = FETCH_SCRIPT;

    // window 3: the head opens on A's base and closes on the fourth beat after it
    beats = '{site_a, target_a, target_a + 40'd2, target_a + 40'd3, x, x + 40'd1};
    c = cycle + 4;
    lookup_at(at(site_a, 0), 1'b1, c);
    c = c + 6;
    for (int k = 0; k < beats_before; k++)
      access_queue.push_back('{line: beats[k], at_cycle: c + k});
    wait_until(c + beats_before + 2);

    // retire write to the head's way of set B, or to way 1 of set A
    if (same_set)
      train(TYPE_JUMP, at(site_c, 1), at(target_c, 0));
    else
      train(TYPE_JUMP, at(site_b, 1), at(target_b, 0));
    wait_written();

    c = cycle + 2;
    for (int k = beats_before; k < beats.size(); k++)
      access_queue.push_back('{line: beats[k], at_cycle: c + k - beats_before});
    wait_until(c + beats.size() + 4);
    wait_written();

    // A expands what was recorded; its base line went out with the first expansion and is filtered
    check = cycle + 4;
    lookup_at(at(site_a, 0), 1'b1, check);
    wait_until(check + 30);
    fetch_mode = FETCH_OFF;
    found = count_pf_any(check + 4, check + 28);
    if (count_pf(target_a + 40'd2, check + 4, check + 28) != 1 || count_pf(target_a + 40'd3, check + 4, check + 28) != 1 ||
        found != 2)
      fail($sformatf("%s recording of A after a retire write to %s: %0d lines prefetched, expected A+2 and A+3", state,
                     written, found));
    $display("cancel in another set: %s recording of A kept through a retire write to %s", state, written);
  endtask

  task automatic test_cancel_other_set();
    new_area();
    be_gap_percent = 0;
    wait_ready();
    cancel_other_set_case(0, 1'b0);
    cancel_other_set_case(1, 1'b0);
    cancel_other_set_case(3, 1'b0);
    cancel_other_set_case(3, 1'b1);
  endtask

  // RETURN WAY: eight nested calls fill every slot of the return stack, each in way w of its set. A retire
  // write to each call's way cancels its stack word while lookups that hit a jump in way x merge between
  // the write's read and write slots, so no return may expand.
  task automatic return_way_nested(input int way, input int other);
    logic [39:0] site [9];
    logic [39:0] back, stored, jump_line;
    longint c, s;
    int index;
    back = area + 40'h3a40;
    stored = area + 40'h3f00;
    for (int k = 0; k < 9; k++)
      site[k] = area + 40'h3080 + 40'(8 * k + 1);
    jump_line = site[0] + 40'(256 * (other + 1));
    reset_left = 2;
    wait_cycles(3);
    wait_ready();

    // prefetch off, so that the return lines never reach the filter
    send_packet(KIND_CONFIG, config_data(1, 1, 0, 1, 5'd15, 4'd8), 0);
    train(TYPE_RETURN, at(back, 3), at(stored, 0));
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < way; j++)
        train(TYPE_JUMP, at(site[k] + 40'(256 * (j + 1)), 9), at(stored + 40'(16 * j + k), 0));
      train(TYPE_CALL, at(site[k], 1), at(site[k + 1], 0));
    end
    for (int j = way + 1; j <= other; j++)
      train(TYPE_JUMP, at(site[0] + 40'(256 * (j + 1)), 9), at(stored + 40'(16 * j), 0));
    wait_written();
    fetch_mode = FETCH_SCRIPT;
    c = cycle + 4;
    for (int k = 0; k < 8; k++)
      lookup_at(at(site[k], 0), k == 0, c + 5 * k);
    wait_until(c + 44);

    // read slot at s+2, jump lookups from s+2 to s+6, write slot at s+8
    for (int k = 0; k < 8; k++) begin
      s = cycle + 2;
      send_packet(KIND_RETIRE, retire_data(TYPE_CALL, at(site[k], 1), at(site[k + 1], 0)), s);
      for (int i = 2; i <= 6; i++)
        lookup_at(at(jump_line, 0), 1'b0, s + i);
      wait_until(s + 12);
    end
    send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'd15, 4'd8), 0);
    wait_written();

    c = cycle + 4;
    index = lookup_log.size();
    for (int k = 0; k < 8; k++)
      lookup_at(at(back, 0), 1'b1, c + 5 * k);
    wait_until(c + 52);
    fetch_mode = FETCH_OFF;
    for (int k = 0; k < 8; k++)
      expect_prediction(index + k, 1'b1, TYPE_RETURN, 4'd3, at(site[7 - k], 2), "return to a cancelled call");
    if (count_pf_any(c, c + 52) != 0)
      fail($sformatf("calls in way %0d: a stack word was not cancelled by the write to its way", way));
    $display("return way: eight stacked calls in way %0d cancelled with lookups in way %0d between read and write", way, other);
  endtask

  task automatic test_return_way();
    new_area();
    be_gap_percent = 0;
    wait_ready();
    return_way_nested(1, 2);
    return_way_nested(2, 0);
  endtask

  // HELD REFRESH: the call and the return footprint write-backs of one way wait in the update queue together,
  // in either order, behind 0 to 4 retire updates, and drain in back-to-back slots. Each case uses its own
  // lines and no reset comes between cases, so the pair moves through the queue's entries. With no entry
  // ahead, the first slot is also moved from a cycle before the second write-back is emitted to well after
  // it, so that the first write refreshes the open recording, the entry entering in its own cycle, or the
  // queued entry.
  task automatic held_refresh_case(input bit return_first, input int drain_shift, input int ahead, input int number);
    logic [39:0] p, f, x;
    longint c, b, emitted, slot;
    p = area + 40'h5040 + 40'h1000 * 40'(number);
    f = area + 40'h5400 + 40'h1000 * 40'(number);
    x = area + 40'h4f00;

    // the flush drops the recordings left by the previous case
    send_packet(KIND_FLUSH, 96'b0, 0);
    train(TYPE_CALL, at(p, 2), at(f, 0));
    train(TYPE_RETURN, at(f + 40'd1, 4), at(area + 40'h5900, 0));
    wait_written();
    fetch_mode = FETCH_SCRIPT;
    filler_line = area + 40'h9000;
    filler_lookups = 1;
    for (int k = 0; k < ahead; k++)
      send_packet(KIND_RETIRE, retire_data(TYPE_COND, at(area + 40'he000 + 40'(16 * k + number), 3), 44'b0), 0);

    // call into F, return from F+1
    c = cycle + 4;
    lookup_at(at(p, 0), 1'b1, c);
    lookup_at(at(f, 0), 1'b0, c + 5);
    lookup_at(at(f + 40'd1, 0), 1'b0, c + 6);

    // window 3: each recording closes on its fourth beat after opening
    if (!return_first) begin
      b = c + 12;
      access_queue.push_back('{line: p, at_cycle: b});
      for (int k = 0; k <= 3; k++)
        access_queue.push_back('{line: f + 40'(k), at_cycle: b + 1 + k});
      access_queue.push_back('{line: p, at_cycle: b + 5});
      access_queue.push_back('{line: p + 40'd1, at_cycle: b + 6});
      access_queue.push_back('{line: p + 40'd2, at_cycle: b + 7});
      access_queue.push_back('{line: p + 40'd5, at_cycle: b + 8});
      access_queue.push_back('{line: p + 40'd7, at_cycle: b + 9});
      emitted = b + 10;
    end else begin
      // the call is predicted again after the return, so its second recording queues behind the return's
      lookup_at(at(p, 0), 1'b1, c + 10);
      b = c + 16;
      access_queue.push_back('{line: f + 40'd1, at_cycle: b});
      access_queue.push_back('{line: p, at_cycle: b + 1});
      access_queue.push_back('{line: p + 40'd1, at_cycle: b + 2});
      access_queue.push_back('{line: p + 40'd2, at_cycle: b + 3});
      access_queue.push_back('{line: p + 40'd5, at_cycle: b + 4});
      access_queue.push_back('{line: p + 40'd7, at_cycle: b + 5});
      access_queue.push_back('{line: p, at_cycle: b + 6});
      for (int k = 0; k <= 3; k++)
        access_queue.push_back('{line: f + 40'(k), at_cycle: b + 7 + k});
      access_queue.push_back('{line: x, at_cycle: b + 11});
      emitted = b + 12;
    end

    // the last lookup two cycles ahead of the first update slot
    slot = emitted + longint'(drain_shift);
    wait_until(slot - 2);
    filler_lookups = 0;
    wait_until(slot);
    if (drain_shift >= 1 && model_queue != 4'(ahead + 2))
      fail($sformatf("expected both write-backs queued behind %0d updates, model holds %0d entries", ahead, model_queue));
    wait_written();

    // both footprints of the way are expanded: call lines F+1..F+3, return lines P+1, P+2, P+5
    c = cycle + 4;
    lookup_at(at(p, 0), 1'b1, c);
    lookup_at(at(f, 0), 1'b0, c + 5);
    lookup_at(at(f + 40'd1, 0), 1'b0, c + 6);
    wait_until(c + 26);
    fetch_mode = FETCH_OFF;
    for (int k = 1; k <= 3; k++)
      if (count_pf(f + 40'(k), c + 4, c + 24) != 1)
        fail($sformatf("%s first behind %0d, slot shifted %0d: line F+%0d of the call footprint lost",
                       return_first ? "return" : "call", ahead, drain_shift, k));
    if (count_pf(p + 40'd1, c + 4, c + 24) != 1 || count_pf(p + 40'd2, c + 4, c + 24) != 1 ||
        count_pf(p + 40'd5, c + 4, c + 24) != 1 || count_pf(p + 40'd3, c + 4, c + 24) != 0)
      fail($sformatf("%s first behind %0d, slot shifted %0d: return footprint lost", return_first ? "return" : "call",
                     ahead, drain_shift));
    $display("held refresh: %s write-back first, behind %0d updates, first slot %0d cycles after the second was emitted",
             return_first ? "return" : "call", ahead, drain_shift);
  endtask

  task automatic test_held_refresh();
    int number;
    new_area();
    be_gap_percent = 0;
    wait_ready();
    send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'd3, 4'd8), 0);
    number = 0;
    for (int order = 0; order < 2; order++) begin
      held_refresh_case(order == 1, -1, 0, number++);
      held_refresh_case(order == 1, 0, 0, number++);
      held_refresh_case(order == 1, 1, 0, number++);
      for (int ahead = 0; ahead <= 4; ahead++)
        held_refresh_case(order == 1, 6, ahead, number++);
    end
  endtask

  // SAME LINE: exact-match updates, held write-backs, invalidation, cancel of a lookup in flight
  task automatic test_sameline();
    logic [39:0] l, tj, tc, l1, t1, t2, m, z, x, y, tx, ty, filler;
    longint c, a;
    int index;
    new_area();
    be_gap_percent = 0;
    l = area + 40'h010;
    tj = area + 40'h400;
    tc = area + 40'h800;
    wait_ready();

    // jump J at slot 9, then call C at slot 3 of the same line
    send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'd5, 4'd8), 0);
    train(TYPE_JUMP, at(l, 9), at(tj, 0));
    train(TYPE_CALL, at(l, 3), at(tc, 0));
    wait_written();
    fetch_mode = FETCH_SCRIPT;
    c = cycle + 4;
    index = lookup_log.size();
    lookup_at(at(l, 0), 1'b1, c);
    for (int k = 0; k < 3; k++)
      lookup_at(at(tc + 40'(k), 0), 1'b0, c + 5 + k);
    lookup_at(at(l, 4), 1'b1, c + 8);
    for (int k = 0; k < 4; k++)
      lookup_at(at(tj + 40'(k), 0), 1'b0, c + 13 + k);
    access_queue.push_back('{line: l, at_cycle: c + 4});
    for (int k = 0; k < 3; k++)
      access_queue.push_back('{line: tc + 40'(k), at_cycle: c + 9 + k});
    access_queue.push_back('{line: l, at_cycle: c + 12});
    for (int k = 0; k < 4; k++)
      access_queue.push_back('{line: tj + 40'(k), at_cycle: c + 17 + k});
    for (int k = 0; k < 3; k++)
      access_queue.push_back('{line: area + 40'h7000 + 40'(k), at_cycle: c + 21 + k});
    wait_until(c + 30);
    expect_prediction(index, 1'b1, TYPE_CALL, 4'd3, at(tc, 0), "lookup from slot 0 finds C");
    expect_prediction(index + 4, 1'b1, TYPE_JUMP, 4'd9, at(tj, 0), "lookup from slot 4 finds J");
    wait_written();
    c = cycle + 4;
    lookup_at(at(l, 0), 1'b1, c);
    lookup_at(at(l, 4), 1'b1, c + 8);
    wait_until(c + 24);
    if (count_pf(tc + 40'd1, c + 4, c + 12) != 1 || count_pf(tc + 40'd2, c + 4, c + 12) != 1 ||
        count_pf(tc + 40'd3, c + 4, c + 12) != 0)
      fail("call C did not prefetch its own footprint");
    if (count_pf(tj + 40'd1, c + 12, c + 22) != 1 || count_pf(tj + 40'd3, c + 12, c + 22) != 1 ||
        count_pf(tc + 40'd1, c + 12, c + 22) != 0)
      fail("jump J did not prefetch its own footprint");

    // evicted call C1 with its write-back queued behind the update that replaces it
    send_packet(KIND_FLUSH, 96'b0, 0);
    l1 = area + 40'h1020;
    t1 = area + 40'h1400;
    t2 = area + 40'h1800;
    filler = area + 40'h6000;
    send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'd3, 4'd8), 0);
    train(TYPE_CALL, at(l1, 2), at(t1, 0));
    for (int k = 1; k <= 3; k++)
      train(TYPE_JUMP, at(l1 + 40'(256 * k), 5), at(filler + 40'(16 * k), 0));
    wait_written();
    c = cycle + 4;
    lookup_at(at(l1, 0), 1'b1, c);
    for (int k = 1; k <= 40; k++)
      lookup_at(at(filler + 40'h100 + 40'(k), 0), 1'b0, c + k);
    send_packet(KIND_RETIRE, retire_data(TYPE_CALL, at(l1, 9), at(t2, 0)), c + 6);
    access_queue.push_back('{line: l1, at_cycle: c + 11});
    for (int k = 0; k <= 4; k++)
      access_queue.push_back('{line: t1 + 40'(k), at_cycle: c + 12 + k});
    wait_until(c + 36);
    if (model_queue != 4'd2)
      fail($sformatf("expected the update and the write-back queued, model holds %0d entries", model_queue));
    wait_written();
    c = cycle + 4;
    index = lookup_log.size();
    lookup_at(at(l1, 0), 1'b1, c);
    wait_until(c + 14);
    expect_prediction(index, 1'b1, TYPE_CALL, 4'd9, at(t2, 0), "C2 replaced the evicted C1");
    if (count_pf(t2, c + 4, c + 12) != 1 || count_pf_any(c + 4, c + 12) != 1)
      fail("the evicted call's write-back reached the new entry");

    // stale jump at slot 3 and a real one at 9; invalidate removes slot 3
    m = area + 40'h2030;
    z = area + 40'h2400;
    send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'd15, 4'd8), 0);
    train(TYPE_JUMP, at(m, 3), at(z, 0));
    train(TYPE_JUMP, at(m, 9), at(z + 40'd40, 0));
    wait_written();
    index = lookup_log.size();
    lookup_at(at(m, 0), 1'b1, cycle + 2);
    wait_until(cycle + 10);
    expect_prediction(index, 1'b1, TYPE_JUMP, 4'd3, at(z, 0), "stale jump before invalidation");
    train(TYPE_COND, at(m, 3), 44'b0);
    wait_written();
    index = lookup_log.size();
    lookup_at(at(m, 0), 1'b1, cycle + 2);
    wait_until(cycle + 10);
    expect_prediction(index, 1'b1, TYPE_JUMP, 4'd9, at(z + 40'd40, 0), "real jump after invalidation");

    // a return left only in the return buffer, then invalidated
    m = area + 40'h3040;
    train(TYPE_RETURN, at(m, 4), at(z, 0));
    for (int k = 1; k <= 4; k++)
      train(TYPE_JUMP, at(m + 40'(256 * k), 1), at(z + 40'(16 * k), 0));
    train(TYPE_CALL, at(area + 40'h3800, 0), at(m, 0));
    wait_written();
    c = cycle + 2;
    index = lookup_log.size();
    lookup_at(at(area + 40'h3800, 0), 1'b1, c);
    lookup_at(at(m, 0), 1'b0, c + 5);
    wait_until(c + 14);
    expect_prediction(index + 1, 1'b1, TYPE_RETURN, 4'd4, at(area + 40'h3800, 1), "return found in the return buffer alone");
    train(TYPE_COND, at(m, 4), 44'b0);
    wait_written();
    c = cycle + 2;
    index = lookup_log.size();
    lookup_at(at(area + 40'h3800, 0), 1'b1, c);
    lookup_at(at(m, 0), 1'b0, c + 5);
    wait_until(c + 14);
    expect_prediction(index + 1, 1'b0, TYPE_COND, 4'd0, 44'b0, "return-buffer entry invalidated");

    // lookup of X in flight while Y's write slot replaces X's way, in its read and in its merge cycle
    for (int variant = 0; variant < 2; variant++) begin
      x = area + 40'h4050 + 40'(variant * 8);
      tx = area + 40'h4800 + 40'(variant * 64);
      ty = area + 40'h4c00 + 40'(variant * 64);
      y = x + 40'(256 * 5);
      train(TYPE_CALL, at(x, 6), at(tx, 0));
      for (int k = 1; k <= 3; k++)
        train(TYPE_JUMP, at(x + 40'(256 * k), 2), at(ty + 40'(16 * k), 0));
      wait_written();
      wait_cycles(4);
      a = cycle + 3;
      send_packet(KIND_RETIRE, retire_data(TYPE_JUMP, at(y, 6), at(ty, 0)), a);
      index = lookup_log.size();
      lookup_at(at(x, 0), 1'b1, a + 2);
      if (variant == 1)
        lookup_at(at(x + 40'd1, 0), 1'b0, a + 3);
      wait_until(a + 20);
      expect_prediction(index, 1'b1, TYPE_CALL, 4'd6, at(tx, 0), "cancelled lookup keeps its prediction");
      if (count_pf(tx, a + 6, a + 16) != 0)
        fail($sformatf("cancelled lookup (write in its %s cycle) still started an expansion", (variant == 0) ? "read" : "merge"));
      index = lookup_log.size();
      lookup_at(at(y, 0), 1'b1, cycle + 2);
      wait_until(cycle + 10);
      expect_prediction(index, 1'b1, TYPE_JUMP, 4'd6, at(ty, 0), "new entry Y");
    end

    // the return buffer is reported while a retire write replaces the U-BTB winner in the read cycle
    x = area + 40'h5060;
    m = area + 40'h5870;
    tx = area + 40'h5c00;
    train(TYPE_RETURN, at(x, 2), at(tx, 0));
    train(TYPE_JUMP, at(x, 9), at(tx + 40'd64, 0));
    for (int k = 1; k <= 3; k++)
      train(TYPE_JUMP, at(x + 40'(256 * k), 4), at(tx + 40'(128 * k), 0));
    train(TYPE_CALL, at(m, 1), at(x, 0));
    wait_written();
    wait_cycles(4);
    a = cycle + 6;
    send_packet(KIND_RETIRE, retire_data(TYPE_JUMP, at(x + 40'(256 * 4), 6), at(tx, 0)), a);
    index = lookup_log.size();
    lookup_at(at(m, 0), 1'b1, a - 3);
    lookup_at(at(x, 0), 1'b0, a + 2);
    wait_until(a + 20);
    expect_prediction(index + 1, 1'b1, TYPE_RETURN, 4'd2, at(m, 2), "return-buffer hit of a cancelled lookup");
    if (count_pf(m, a + 6, a + 16) != 0)
      fail("a cancelled lookup reporting the return buffer still expanded its return footprint");

    // victim tie: two ways with the same stamp, the lower one goes
    reset_left = 2;
    wait_cycles(3);
    wait_ready();
    for (int k = 0; k < 5; k++)
      train(TYPE_JUMP, at(area + 40'h6200 + 40'(k), 1), at(tx, 0));
    train(TYPE_JUMP, at(area + 40'h6080, 1), at(tx, 0));
    for (int k = 5; k < 20; k++)
      train(TYPE_JUMP, at(area + 40'h6200 + 40'(k), 1), at(tx, 0));
    for (int k = 1; k <= 4; k++)
      train(TYPE_JUMP, at(area + 40'h6080 + 40'(256 * k), 1), at(tx + 40'(k), 0));
    wait_written();
    index = lookup_log.size();
    for (int k = 0; k <= 4; k++)
      lookup_at(at(area + 40'h6080 + 40'(256 * k), 0), 1'b1, cycle + 2 + k);
    wait_until(cycle + 14);
    expect_prediction(index, 1'b0, TYPE_COND, 4'd0, 44'b0, "way 0 lost the tie on age");
    expect_prediction(index + 1, 1'b1, TYPE_JUMP, 4'd1, at(tx + 40'd1, 0), "way 1 kept on a tie");
    fetch_mode = FETCH_OFF;
  endtask

  // The sixteenth allocation puts region R+1 into filter entry 15. An expansion from the last line of the new
  // region R then sends that line on pf0, which allocates entry 16, and the first line of R+1 on pf1, which
  // sets its bit in entry 15. Probes of that line alternate with fresh allocations until entry 15 is reused.
  task automatic filter_second_match();
    logic [39:0] site, base, probe;
    longint c, critical;
    int jumps;
    site = area + 40'h4000;
    base = area + 40'h1000f;
    probe = base + 40'd1;
    reset_left = 2;
    wait_cycles(3);
    wait_ready();
    send_packet(KIND_CONFIG, config_data(1, 1, 0, 1, 5'd0, 4'd8), 0);
    for (int k = 0; k < 15; k++)
      train(TYPE_JUMP, at(site + 40'(k), 1), at(area + 40'h20000 + 40'(16 * k), 0));
    train(TYPE_JUMP, at(site + 40'd15, 1), at(probe + 40'd5, 0));
    train(TYPE_JUMP, at(site + 40'd16, 1), at(base, 0));
    train(TYPE_JUMP, at(site + 40'd17, 1), at(probe, 0));
    for (int k = 0; k < 60; k++)
      train(TYPE_JUMP, at(site + 40'(18 + k), 1), at(area + 40'h30000 + 40'(16 * k), 0));
    wait_written();

    // footprint {base+1} for the jump to base, recorded with prefetch off
    fetch_mode = FETCH_SCRIPT;
    c = cycle + 4;
    lookup_at(at(site + 40'd16, 0), 1'b1, c);
    access_queue.push_back('{line: site + 40'd16, at_cycle: c + 5});
    access_queue.push_back('{line: base, at_cycle: c + 6});
    access_queue.push_back('{line: probe, at_cycle: c + 7});
    wait_until(c + 12);
    send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'd15, 4'd8), 0);
    wait_written();

    credit_delay_min = 1;
    credit_delay_max = 3;
    c = cycle + 4;
    for (int k = 0; k <= 16; k++)
      lookup_at(at(site + 40'(k), 0), 1'b1, c + 5 * k);
    critical = c + 5 * 16 + 6;
    c = c + 5 * 17;
    for (int k = 0; k < 60; k++) begin
      lookup_at(at(site + 40'd17, 0), 1'b1, c);
      lookup_at(at(site + 40'(18 + k), 0), 1'b1, c + 5);
      c = c + 10;
    end
    wait_until(c + 10);
    fetch_mode = FETCH_OFF;
    if (count_pf(base, critical, critical) != 1 || count_pf(probe, critical, critical) != 1)
      fail("the last line of region R and the first of R+1 did not leave together");
    if (count_pf(probe, critical + 1, critical + 60) != 0)
      fail("the first line of R+1 was sent again while entry 15 still held it");
  endtask

  // CREDITS AND THE FIRST-LINE BOUND
  function automatic longint first_line_after(input longint merge);
    foreach (first_results[i])
      if (first_results[i].merge == merge)
        return (first_results[i].dropped == DROP_NONE) ? first_results[i].leave - merge - 1 : -1;
    return -2;
  endfunction

  // Six calls to regions the filter does not hold hit in consecutive cycles under a pool of 3, with every credit
  // back 8 cycles after its request. The first three take the pool and the other three wait for its credits.
  task automatic credits_close_hits();
    logic [39:0] site [6];
    logic [39:0] target [6];
    longint c;
    longint after [6];
    longint expected [6];
    reset_left = 2;
    wait_cycles(3);
    wait_ready();
    send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'd15, 4'd3), 0);
    for (int i = 0; i < 6; i++) begin
      site[i] = area + 40'h9000 + 40'(8 * i + 1);
      target[i] = area + 40'ha000 + 40'(64 * i);
      train(TYPE_CALL, at(site[i], 3), at(target[i], 0));
    end
    wait_written();
    credit_delay_min = 8;
    credit_delay_max = 8;
    check_first_line = 1;
    fetch_mode = FETCH_SCRIPT;
    c = cycle + 4;
    for (int i = 0; i < 6; i++)
      lookup_at(at(site[i], 0), 1'b1, c + i);
    wait_until(c + 40);
    fetch_mode = FETCH_OFF;
    check_first_line = 0;
    settle_first_lines();
    expected = '{2, 2, 2, 10, 10, 10};
    for (int i = 0; i < 6; i++) begin
      after[i] = first_line_after(c + 3 + i);
      if (after[i] != expected[i])
        fail($sformatf("six close hits: first line of hit %0d left %0d cycles after its prediction, expected %0d", i,
                       after[i], expected[i]));
    end
    $display("credits: six hits in consecutive cycles, pool 3, credits back after 8 cycles: first lines %0d %0d %0d %0d %0d %0d cycles after their predictions",
             after[0], after[1], after[2], after[3], after[4], after[5]);
  endtask

  // Calls with full footprints hit at least five cycles apart, one group per setting, and every credit is back within
  // its delay. The groups use regions of their own, so the filter drops none of their lines. Up to 8 cycles every
  // first line must leave two cycles after its prediction. The group with 9 cycles is only reported.
  task automatic credits_spaced_hits();
    logic [39:0] site [48];
    logic [39:0] callee [48];
    int pools [4];
    int delay_min [4];
    int delay_max [4];
    int spacing_max [4];
    longint c;
    int from, met, requests;
    pools = '{3, 4, 8, 4};
    delay_min = '{8, 1, 8, 9};
    delay_max = '{8, 8, 8, 9};
    spacing_max = '{5, 8, 5, 5};
    reset_left = 2;
    wait_cycles(3);
    wait_ready();

    // full footprints, recorded with prefetch off
    send_packet(KIND_CONFIG, config_data(1, 1, 0, 1, 5'd15, 4'd8), 0);
    for (int i = 0; i < 48; i++) begin
      site[i] = area + 40'h20000 + 40'(32 * i + (i / 8));
      callee[i] = area + 40'h30000 + 40'(64 * i);
      train(TYPE_CALL, at(site[i], 1), at(callee[i], 0));
    end
    wait_written();
    fetch_mode = FETCH_SCRIPT;
    for (int i = 0; i < 48; i++) begin
      c = cycle + 3;
      lookup_at(at(site[i], 0), 1'b1, c);
      access_queue.push_back('{line: site[i], at_cycle: c + 4});
      for (int k = 0; k < 14; k++) begin
        lookup_at(at(callee[i] + 40'(k), 0), 1'b0, c + 5 + k);
        access_queue.push_back('{line: callee[i] + 40'(k), at_cycle: c + 9 + k});
      end
      wait_until(c + 26);
    end
    access_queue.push_back('{line: site[0], at_cycle: cycle + 2});
    wait_cycles(10);
    wait_written();

    for (int group = 0; group < 4; group++) begin
      send_packet(KIND_CONFIG, config_data(1, 1, 1, 0, 5'd15, 4'(pools[group])), 0);
      wait_written();
      wait_cycles(20);
      credit_delay_min = delay_min[group];
      credit_delay_max = delay_max[group];
      from = first_results.size();
      requests = stat_prefetches;
      check_first_line = 1;
      c = cycle + 3;
      for (int i = 12 * group; i < 12 * group + 12; i++) begin
        lookup_at(at(site[i], 0), 1'b1, c);
        c = c + rand_range(5, spacing_max[group]);
      end
      wait_until(c + 60);
      check_first_line = 0;
      settle_first_lines();
      report_first_lines($sformatf("pool %0d, credits back after %0d to %0d cycles, hits 5 to %0d cycles apart, %0d requests",
                                   pools[group], delay_min[group], delay_max[group], spacing_max[group],
                                   stat_prefetches - requests), from);
      met = 0;
      for (int i = from; i < first_results.size(); i++)
        if (first_results[i].causes == 4'b0)
          met++;
      if (delay_max[group] <= 8 && (first_results.size() - from != 12 || met != 12))
        fail($sformatf("spaced hits under a pool of %0d: %0d of %0d first lines inside the bound's conditions, expected 12 of 12",
                       pools[group], met, first_results.size() - from));
    end
    fetch_mode = FETCH_OFF;
  endtask

  // Program traffic in which fetch redirects itself inside the shadows of hits, under one pool and one range of
  // credit delays, with the first lines judged against the bound.
  task automatic first_line_traffic(input int pool, input int delay_min, input int delay_max, input int cycles);
    int from;
    reset_left = 2;
    wait_cycles(3);
    wait_ready();
    build_program();
    send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'd15, 4'(pool)), 0);
    wait_written();
    access_lag = 4;
    stall_percent = 5;
    stall_max = 3;
    credit_delay_min = delay_min;
    credit_delay_max = delay_max;
    be_gap_percent = 20;
    from = first_results.size();
    check_first_line = 1;
    program_on();
    wait_cycles(cycles);
    program_off();
    check_first_line = 0;
    settle_first_lines();
    report_first_lines($sformatf("program traffic, pool %0d, credits back after %0d to %0d cycles", pool, delay_min,
                                 delay_max), from);
  endtask

  // Restart lookups of 64 calls at random gaps of 1 to 10 cycles, so that fetch often redirects itself inside the
  // shadow of the hit before, with sequential lookups filling some gaps. The footprints are recorded first with
  // prefetch off, each a random part of its callee's 12 lines, and 64 regions keep the filter turning over.
  task automatic first_line_redirects(input int pool, input int delay_min, input int delay_max, input int hits);
    logic [39:0] site [64];
    logic [39:0] callee [64];
    longint c;
    int from, call, gap;
    reset_left = 2;
    wait_cycles(3);
    wait_ready();
    send_packet(KIND_CONFIG, config_data(1, 1, 0, 1, 5'd15, 4'd8), 0);
    for (int i = 0; i < 64; i++) begin
      site[i] = area + 40'h40000 + 40'(32 * i + (i / 8));
      callee[i] = area + 40'h50000 + 40'(64 * i);
      train(TYPE_CALL, at(site[i], 1), at(callee[i], 0));
    end
    wait_written();
    fetch_mode = FETCH_SCRIPT;
    c = cycle + 3;
    for (int i = 0; i < 64; i++) begin
      lookup_at(at(site[i], 0), 1'b1, c);
      access_queue.push_back('{line: site[i], at_cycle: c + 5});
      access_queue.push_back('{line: callee[i], at_cycle: c + 6});
      c = c + 7;
      for (int k = 1; k <= 12; k++)
        if (chance(60)) begin
          access_queue.push_back('{line: callee[i] + 40'(k), at_cycle: c});
          c++;
        end
    end
    wait_until(c + 20);
    wait_written();

    send_packet(KIND_CONFIG, config_data(1, 1, 1, 0, 5'd15, 4'(pool)), 0);
    wait_written();
    wait_cycles(20);
    credit_delay_min = delay_min;
    credit_delay_max = delay_max;
    from = first_results.size();
    check_first_line = 1;
    c = cycle + 3;
    for (int n = 0; n < hits; n++) begin
      call = rand_range(0, 63);
      lookup_at(at(site[call], 0), 1'b1, c);
      gap = rand_range(1, 10);
      for (int k = 1; k < gap; k++)
        if (chance(50))
          lookup_at(at(site[call] + 40'(k), 0), 1'b0, c + k);
      c = c + gap;
    end
    wait_until(c + 80);
    fetch_mode = FETCH_OFF;
    check_first_line = 0;
    settle_first_lines();
    report_first_lines($sformatf("redirects 1 to 10 cycles apart, pool %0d, credits back after %0d to %0d cycles",
                                 pool, delay_min, delay_max), from);
  endtask

  // Settings from plusargs: +pool=P, +credit_min=N and +credit_max=N, +hits=N redirects and +cycles=N of program
  // traffic.
  task automatic test_first_lines();
    int pool;
    int delay_min;
    int delay_max;
    int hits;
    int cycles;
    if (!$value$plusargs("pool=%d", pool))
      pool = 3;
    if (!$value$plusargs("credit_min=%d", delay_min))
      delay_min = 1;
    if (!$value$plusargs("credit_max=%d", delay_max))
      delay_max = 8;
    if (!$value$plusargs("hits=%d", hits))
      hits = 2000;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 8000;
    new_area();
    be_gap_percent = 0;
    wait_ready();
    first_line_redirects(pool, delay_min, delay_max, hits);
    first_line_traffic(pool, delay_min, delay_max, cycles);
  endtask

  // CREDITS: small pool, late returns, hits every 1 to 16 lookups with full vectors
  task automatic test_credits();
    logic [39:0] site [40];
    logic [39:0] callee [40];
    longint c;
    int order [40];
    int swap, other;
    new_area();
    be_gap_percent = 0;
    for (int i = 0; i < 40; i++) begin
      site[i] = area + 40'(32 * i + (i / 8));
      callee[i] = area + 40'h1000 + 40'(64 * i);
    end
    wait_ready();

    // record full footprints with prefetch off, so that the filter stays empty
    send_packet(KIND_CONFIG, config_data(1, 1, 0, 1, 5'd15, 4'd4), 0);
    for (int i = 0; i < 40; i++)
      train(TYPE_CALL, at(site[i], 1), at(callee[i], 0));
    wait_written();
    fetch_mode = FETCH_SCRIPT;
    for (int i = 0; i < 40; i++) begin
      c = cycle + 3;
      lookup_at(at(site[i], 0), 1'b1, c);
      access_queue.push_back('{line: site[i], at_cycle: c + 4});
      for (int k = 0; k < 14; k++) begin
        lookup_at(at(callee[i] + 40'(k), 0), 1'b0, c + 5 + k);
        access_queue.push_back('{line: callee[i] + 40'(k), at_cycle: c + 9 + k});
      end
      wait_until(c + 26);
    end
    access_queue.push_back('{line: site[0], at_cycle: cycle + 2});
    wait_cycles(10);
    wait_written();

    // hits with full vectors against a pool of 4, then 3
    send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'd15, 4'd4), 0);
    wait_written();
    credit_delay_min = 8;
    credit_delay_max = 30;
    check_first_line = 1;
    for (int round = 0; round < 3; round++) begin
      if (round == 2) begin
        send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'd15, 4'd2), 0);
        wait_written();
      end
      for (int i = 0; i < 40; i++)
        order[i] = i;
      for (int i = 39; i > 0; i--) begin
        other = rand_range(0, i);
        swap = order[i];
        order[i] = order[other];
        order[other] = swap;
      end
      c = cycle + 3;
      for (int i = 0; i < 40; i++) begin
        lookup_at(at(site[order[i]], 0), 1'b1, c);
        c++;
        for (int k = 0; k < rand_range(0, 15); k++) begin
          lookup_at(at(callee[order[i]] + 40'(k), 0), 1'b0, c);
          c++;
        end
      end
      wait_until(c + 200);
    end
    check_first_line = 0;
    fetch_mode = FETCH_OFF;
    settle_first_lines();
    $display("credits: %0d prefetch requests, %0d first lines checked against the bound", stat_prefetches, stat_first_lines);
    report_first_lines("pools of 4 and 3, credits back after 8 to 30 cycles", 0);
    if (stat_first_lines < 12)
      fail($sformatf("only %0d first lines were checked against the bound", stat_first_lines));
    filter_second_match();

    new_area();
    credits_close_hits();
    credits_spaced_hits();
    first_line_redirects(3, 1, 8, 400);
    first_line_traffic(3, 1, 8, 3000);
  endtask

  // IDLE START: the first transfer on each port after 20 idle cycles
  task automatic test_idle_start();
    logic [39:0] x, tx, y, ty, z;
    longint c;
    int index;
    new_area();
    be_gap_percent = 0;
    x = area + 40'h010;
    tx = area + 40'h400;
    y = area + 40'h020;
    ty = area + 40'h800;
    z = area + 40'h030;
    prog_type[at(z, 4)] = TYPE_COND;
    prog_target[at(z, 4)] = at(z, 4) - 44'd30;
    prog_bias[at(z, 4)] = 50;
    wait_ready();
    train(TYPE_CALL, at(x, 2), at(tx, 0));
    wait_written();
    fetch_mode = FETCH_SCRIPT;

    // all three in one cycle
    wait_cycles(20);
    c = cycle + 1;
    index = lookup_log.size();
    lookup_at(at(x, 0), 1'b1, c);
    send_packet(KIND_RETIRE, retire_data(TYPE_JUMP, at(y, 7), at(ty, 0)), c);
    fill_queue.push_back('{line: z, at_cycle: c});
    wait_until(c + 8);
    expect_prediction(index, 1'b1, TYPE_CALL, 4'd2, at(tx, 0), "lookup after 20 idle cycles");
    wait_cycles(20);
    index = lookup_log.size();
    lookup_at(at(y, 0), 1'b1, cycle + 1);
    lookup_at(at(z, 0), 1'b1, cycle + 2);
    wait_cycles(8);
    expect_prediction(index, 1'b1, TYPE_JUMP, 4'd7, at(ty, 0), "packet after 20 idle cycles");
    expect_prediction(index + 1, 1'b1, TYPE_COND, 4'd4, at(z, 4) - 44'd30, "fill after 20 idle cycles");

    // each alone
    wait_cycles(20);
    send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'd9, 4'd6), cycle + 1);
    wait_cycles(21);
    fill_queue.push_back('{line: z + 40'd1, at_cycle: cycle + 1});
    wait_cycles(21);
    access_queue.push_back('{line: tx, at_cycle: cycle + 1});
    wait_cycles(21);
    force_credit(1, cycle + 1);
    wait_cycles(21);
    index = lookup_log.size();
    lookup_at(at(x, 0), 1'b1, cycle + 1);
    wait_cycles(8);
    expect_prediction(index, 1'b1, TYPE_CALL, 4'd2, at(tx, 0), "lone lookup after 20 idle cycles");
    wait_cycles(20);
    fetch_mode = FETCH_OFF;
  endtask

  // BACK-PRESSURE: be_ready falls at 7 held entries, write-backs dropped at 6
  // calls whose recordings close after three beats; skip replaces callee line base+skip by an unrelated line,
  // and a retire update can be timed to enter the queue with the first call's write-back
  task automatic recorded_calls(input int first, input int count, input logic [39:0] site [16],
                                input logic [39:0] callee [16], input int skip = 0, input bit close_packet = 0);
    longint c;
    c = cycle + 2;
    for (int i = first; i < first + count; i++) begin
      lookup_at(at(site[i], 0), 1'b1, c);
      access_queue.push_back('{line: site[i], at_cycle: c + 4});
      for (int k = 1; k <= 4; k++)
        lookup_at(at(site[i] + 40'(k), 0), 1'b0, c + k);
      for (int k = 0; k < 4; k++) begin
        lookup_at(at(callee[i] + 40'(k), 0), 1'b0, c + 5 + k);
        access_queue.push_back('{line: (k != 0 && k == skip) ? area + 40'h7f00 : callee[i] + 40'(k), at_cycle: c + 9 + k});
      end
      if (close_packet && i == first)
        send_packet(KIND_RETIRE, retire_data(TYPE_JUMP, at(area + 40'h6003, 5), at(area + 40'h800, 0)), c + 12);
      for (int k = 9; k < 12; k++)
        lookup_at(at(area + 40'h3000 + 40'(k), 0), 1'b0, c + k);
      c = c + 12;
    end
    wait_until(c + 4);
  endtask

  task automatic test_backpressure();
    int low_cycles;
    int max_queue;
    logic [39:0] site [16];
    logic [39:0] callee [16];
    longint queued_before;
    longint dropped_before;

    // program traffic with no stalls and bursts of retire updates
    build_program();
    new_area();
    wait_ready();
    stall_percent = 0;
    access_lag = 0;
    be_gap_percent = 0;
    program_on();
    wait_cycles(300);
    low_cycles = 0;
    max_queue = 0;
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 9; k++)
        send_packet(KIND_RETIRE, retire_data((k % 3 == 0) ? TYPE_COND : TYPE_JUMP, at(area + 40'(k * 7 + round * 100), 5),
                                             at(area + 40'h800, 0)), 0);
      for (int k = 0; k < 250; k++) begin
        @(negedge clk);
        if (be_ready !== 1'b1)
          low_cycles++;
        if (int'(model_queue) > max_queue)
          max_queue = int'(model_queue);
      end
      stall_percent = 40;
      wait_cycles(120);
      stall_percent = 0;
    end
    stall_percent = 5;
    wait_cycles(100);
    program_off();
    $display("be_ready low for %0d cycles, update queue peak %0d", low_cycles, max_queue);
    if (low_cycles == 0 || max_queue < 7)
      fail("the update queue never reached 7 entries with be_ready low");

    // write-backs queued below 6 entries and dropped at 6 or more, with a lookup in every cycle
    for (int i = 0; i < 16; i++) begin
      site[i] = area + 40'h4000 + 40'(8 * i + 1);
      callee[i] = area + 40'h5000 + 40'(32 * i);
    end
    send_packet(KIND_FLUSH, 96'b0, 0);
    send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'd2, 4'd8), 0);
    for (int i = 0; i < 16; i++)
      train(TYPE_CALL, at(site[i], 2), at(callee[i], 0));
    wait_written();
    filler_line = area + 40'h7000;
    filler_lookups = 1;
    fetch_mode = FETCH_SCRIPT;
    queued_before = model.count_writebacks;
    dropped_before = model.count_writebacks_dropped;

    // four write-backs queued, then one at a count of 5 in the cycle a retire update enters
    recorded_calls(0, 4, site, callee);
    send_packet(KIND_RETIRE, retire_data(TYPE_JUMP, at(area + 40'h6000, 5), at(area + 40'h800, 0)), 0);
    recorded_calls(4, 1, site, callee, 0, 1'b1);
    if (model.count_writebacks - queued_before != 5 || model_queue != 4'd7 || be_ready !== 1'b0)
      fail($sformatf("expected 5 write-backs queued and 7 entries, got %0d and %0d", model.count_writebacks - queued_before,
                     model_queue));

    // one slot writes the oldest write-back; at 6 entries write-backs are dropped with be_ready high
    filler_lookups = 0;
    wait_cycles(1);
    filler_lookups = 1;
    wait_cycles(3);
    recorded_calls(5, 3, site, callee);
    if (model.count_writebacks_dropped - dropped_before != 3 || model_queue != 4'd6 || be_ready !== 1'b1)
      fail("write-backs were not dropped at 6 entries, or be_ready fell early");

    // at 7 held entries be_ready falls
    send_packet(KIND_RETIRE, retire_data(TYPE_JUMP, at(area + 40'h6001, 5), at(area + 40'h800, 0)), 0);
    recorded_calls(8, 4, site, callee);
    $display("write-backs queued %0d and dropped %0d, update queue %0d, be_ready %b", model.count_writebacks - queued_before,
             model.count_writebacks_dropped - dropped_before, model_queue, be_ready);
    if (model.count_writebacks_dropped - dropped_before != 7 || be_ready !== 1'b0)
      fail("be_ready did not fall at 7 held entries");
    filler_lookups = 0;
    fetch_mode = FETCH_OFF;
    wait_written();
    if (be_ready !== 1'b1)
      fail("be_ready did not rise once the queue drained");

    // two write-backs of one kind to one way: the later one is written last and keeps its own vector
    filler_lookups = 1;
    fetch_mode = FETCH_SCRIPT;
    recorded_calls(12, 1, site, callee, 3);
    recorded_calls(12, 1, site, callee, 2);
    filler_lookups = 0;
    fetch_mode = FETCH_OFF;
    wait_written();
    fetch_mode = FETCH_SCRIPT;
    recorded_calls(12, 1, site, callee);
    if (count_pf(callee[12] + 40'd3, cycle - 16, cycle) != 1 || count_pf(callee[12] + 40'd2, cycle - 16, cycle) != 0)
      fail("the older write-back of the same kind won");
    fetch_mode = FETCH_OFF;

    // only the queued write-backs reached the arrays: their calls now prefetch the callee lines
    fetch_mode = FETCH_SCRIPT;
    recorded_calls(0, 12, site, callee);
    fetch_mode = FETCH_OFF;
  endtask

  // CONFIGURATION: changes with lookups, recordings, expansions and credits in flight
  task automatic test_config();
    bit lowered;
    build_program();
    wait_ready();
    credit_delay_min = 6;
    credit_delay_max = 30;
    program_on();
    wait_cycles(300);
    send_packet(KIND_CONFIG, config_data(1, 1, 0, 1, 5'd15, 4'd8), 0);
    wait_cycles(150);
    send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'd15, 4'd8), 0);
    wait_cycles(150);
    send_packet(KIND_CONFIG, config_data(1, 1, 1, 0, 5'd15, 4'd8), 0);
    wait_cycles(150);
    send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'd0, 4'd8), 0);
    wait_cycles(150);
    send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'd31, 4'd15), 0);
    wait_cycles(150);
    send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'd3, 4'd3), 0);
    wait_cycles(150);
    send_packet(KIND_RESERVED, {96{1'b1}}, 0);
    send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'd7, 4'd0), 0);
    wait_cycles(150);
    send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'd7, 4'd12), 0);
    wait_cycles(100);
    send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'd7, 4'd5), 0);
    wait_cycles(150);
    send_packet(KIND_CONFIG, config_data(0, 1, 1, 1, 5'd7, 4'd5), 0);
    wait_cycles(150);
    send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'd15, 4'd8), 0);
    wait_cycles(150);

    // the C-BTB is switched only with no fill pending
    fill_percent = 0;
    wait_cycles(30);
    stall_left = 6;
    wait_cycles(2);
    send_packet(KIND_CONFIG, config_data(1, 0, 1, 1, 5'd15, 4'd8), 0);
    wait_cycles(6);
    fill_percent = 100;
    l1i_present.delete();
    wait_cycles(200);
    send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'd15, 4'd8), 0);
    wait_cycles(200);
    program_off();

    // pool lowered from 15 to 3 with at least 13 requests outstanding and jumps to fresh lines every 5 cycles;
    // nothing may leave until fewer than 3 are outstanding
    new_area();
    for (int k = 0; k < 48; k++)
      train(TYPE_JUMP, at(area + 40'h6000 + 40'(k), 1), at(area + 40'h8000 + 40'(16 * k), 0));
    send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'd15, 4'd15), 0);
    wait_written();
    credit_delay_min = 150;
    credit_delay_max = 200;
    fetch_mode = FETCH_SCRIPT;
    for (int k = 0; k < 48; k++)
      lookup_at(at(area + 40'h6000 + 40'(k), 0), 1'b1, cycle + 2 + 5 * k);
    lowered = 0;
    for (int k = 0; k < 200 && !lowered; k++) begin
      @(negedge clk);
      if (model.outstanding >= 13) begin
        send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'd15, 4'd3), 0);
        lowered = 1;
      end
    end
    if (!lowered)
      fail("fewer than 13 prefetch requests outstanding under a pool of 15");
    wait_idle(220);
    fetch_mode = FETCH_OFF;
    credit_delay_min = 6;
    credit_delay_max = 30;
    send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'd15, 4'd8), 0);
    wait_written();
  endtask

  // RANDOM: program traffic with random settings, configuration changes and resets
  task automatic test_random();
    int events;
    build_program();
    access_lag = rand_range(0, 16);
    stall_percent = rand_range(2, 15);
    stall_max = rand_range(1, 6);
    credit_delay_min = rand_range(1, 10);
    credit_delay_max = credit_delay_min + rand_range(0, 30);
    be_gap_percent = rand_range(0, 60);
    fill_percent = rand_range(40, 100);
    $display("random settings: lag %0d, stall %0d%% up to %0d, credit delay %0d..%0d, back-end gaps %0d%%",
             access_lag, stall_percent, stall_max, credit_delay_min, credit_delay_max, be_gap_percent);
    wait_ready();
    check_first_line = 1;
    program_on();
    events = 0;
    while (cycle < 4200) begin
      wait_cycles(rand_range(120, 400));
      case (rand_range(0, 5))
        0, 1: send_packet(KIND_CONFIG, config_data(chance(85), 1'b1, chance(85), chance(85), 5'(rand32()),
                                                   4'(rand32())), 0);
        2: send_packet(KIND_RESERVED, {rand32(), rand32(), rand32()}, 0);
        3: begin
          hold_valid_in_reset = chance(50);
          keep_be_on_reset = chance(50);
          if (keep_be_on_reset)
            send_packet(KIND_CONFIG, config_data(1, 1, 1, 1, 5'(rand32()), 4'(rand32())), 0);
          reset_left = chance(50) ? 1 : rand_range(2, 4);
          wait_cycles(6);
          if (chance(30))
            reset_left = 1;
          wait_cycles(3);
          wait_ready();
        end
        default: begin
          stall_percent = rand_range(2, 30);
          access_lag = rand_range(0, 16);
        end
      endcase
      events++;
    end
    program_off();
    $display("random run: %0d events", events);
  endtask

  // RUNS AND THE CASES THEY COVER
  //   workload      steady program traffic, throughput figure, first lines judged against the bound
  //   reset         resets alone, mid-traffic, minimum length, valids held high, back to back, in the
  //                 sweep, after a scan shift; first-cycle lookup, packet, fill, access and credit (R9, R10)
  //   flush         flush in each cycle c-1..c+4 around a call and a return (R3); restarts accepted in f-2..f
  //                 stay off path (V2); flush held back by be_ready
  //   offpath       call in L and return in L+1 (R2); jump from L to L+1 with stack A, B; return on the
  //                 empty stack after a reset; cancels of stacked calls in every way
  //   recorder      access stream lagging 0, 4, 8 and 16 blocks and a 30-cycle miss, with a callee of 4 and
  //                 of 20 lines (R4, T2); branch lines that arm, open and drop the head, fetch's own redirect
  //                 after a jump (V1), 40 older lines ahead of the branch line (V9); cancelled recordings,
  //                 both kinds in a full queue, calls outside way 0, refreshes of stacked and queued copies;
  //                 skips to a later recording: two calls never fetched, a head closed by its window on the next
  //                 branch line, the third's base after its branch line, an armed head passed by the third's branch
  //                 line, the recording skipped to cancelled in the cycle of the beat, and a beat in the merge
  //                 cycle of the recording that it reaches; 8 and 16 unread calls ahead of four followed ones, and
  //                 an armed or open head ahead of seven; a chain of 40 calls read back with a stream lagging 0 to
  //                 60 cycles, and lagging 20 after 8 or 16 unread calls
  //   sameline      J at 9 and C at 3 of one line (R5); evicted call with its write-back queued;
  //                 invalidation of a stale jump and of a return-buffer entry; cancel in read and merge cycle
  //   credits       pools of 4 and 3, late credits, hits every 1 to 16 lookups with full vectors (R6);
  //                 pf1 matching a filter entry while pf0 allocates the next; six hits in consecutive cycles
  //                 under a pool of 3; spaced hits that keep the bound's conditions, where every first line
  //                 leaves two cycles after its prediction (V3); random redirects and program traffic
  //   idle_start    first lookup, packet, fill, access and credit after 20 idle cycles (R7)
  //   backpressure  be_ready low at 7 held entries, write-backs dropped at 6
  //   config        enables, window and pool changed with work in flight; pool lowered from 15 to 3 with
  //                 13 requests outstanding (V5)
  //   random        random settings, configuration changes and minimum-length resets from running traffic,
  //                 first lines judged against the bound
  //   return_way    eight stacked calls in one way, each cancelled by a write to that way while lookups in
  //                 another way merge between its read and write slots
  //   held_refresh  call and return write-backs of one way queued together in either order, behind 0 to 4
  //                 retire updates, drained back to back; first slot moved around the second's emission
  //   first_lines   no sign-off run; first-line figures of redirect and program traffic under the pool and
  //                 credit delays given as plusargs
  //
  // A run may list several tests separated by commas, because sign-off takes twelve runs at most. Each test
  // after the first starts from a reset with the agents at their defaults.

  // agent settings that tests change
  task automatic agent_defaults();
    fetch_mode = FETCH_OFF;
    filler_lookups = 0;
    filler_line = 40'b0;
    stall_percent = 8;
    stall_max = 3;
    stall_left = 0;
    waiting_flush = 1'b0;
    wrong_path = 1'b0;
    redirect_pending = 1'b0;
    redirect_by_flush = 1'b0;
    hold_valid_in_reset = 1'b0;
    keep_be_on_reset = 0;
    be_gap_percent = 30;
    access_lag = 4;
    miss_line = 40'b0;
    miss_cycles = 0;
    fill_percent = 100;
    credit_delay_min = 2;
    credit_delay_max = 12;
    dropped_return_percent = 30;
    counting = 0;
    check_first_line = 0;
  endtask

  task automatic run_one(input string name);
    case (name)
      "workload":     begin watchdog_cycles = cycle + 7000;  test_workload();     end
      "reset":        begin watchdog_cycles = cycle + 9000;  test_reset();        end
      "flush":        begin watchdog_cycles = cycle + 3000;  test_flush();        end
      "offpath":      begin watchdog_cycles = cycle + 2000;  test_offpath();      end
      "recorder":     begin watchdog_cycles = cycle + 40000; test_recorder();     end
      "recorder_unfetched":     begin watchdog_cycles = cycle + 2000; test_recorder_unfetched();     end
      "recorder_window_skip":   begin watchdog_cycles = cycle + 5000; test_recorder_window_skip();   end
      "recorder_open_skip":     begin watchdog_cycles = cycle + 2000; test_recorder_open_skip();     end
      "recorder_armed_skip":    begin watchdog_cycles = cycle + 2000; test_recorder_armed_skip();    end
      "recorder_cancel_skip":   begin watchdog_cycles = cycle + 2000; test_recorder_cancel_skip();   end
      "recorder_newest_skip":   begin watchdog_cycles = cycle + 2000; test_recorder_newest_skip();   end
      "recorder_unread_full":   begin watchdog_cycles = cycle + 3000; test_recorder_unread_full();   end
      "recorder_kinds_full":    begin watchdog_cycles = cycle + 2000; test_recorder_kinds_full();    end
      "recorder_lag":           begin watchdog_cycles = cycle + 18000; test_recorder_lag();          end
      "recorder_lag_unread":    begin watchdog_cycles = cycle + 5000; test_recorder_lag_unread();    end
      "sameline":     begin watchdog_cycles = cycle + 3000;  test_sameline();     end
      "credits":      begin watchdog_cycles = cycle + 20000; test_credits();      end
      "first_lines":  begin watchdog_cycles = cycle + 400000; test_first_lines(); end
      "idle_start":   begin watchdog_cycles = cycle + 2000;  test_idle_start();   end
      "backpressure": begin watchdog_cycles = cycle + 5000;  test_backpressure(); end
      "config":       begin watchdog_cycles = cycle + 5000;  test_config();       end
      "random":       begin watchdog_cycles = cycle + 9000;  test_random();       end
      "return_way":   begin watchdog_cycles = cycle + 3000;  test_return_way();   end
      "held_refresh": begin watchdog_cycles = cycle + 4000;  test_held_refresh(); end
      "cancel_other_set": begin watchdog_cycles = cycle + 4000; test_cancel_other_set(); end
      default:        fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic run_test();
    string names [$];
    int    start;
    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    foreach (names[n]) begin
      if (n > 0) begin
        fetch_mode = FETCH_OFF;
        wait_idle(10);
        agent_defaults();
        reset_left = 2;
        wait_cycles(3);
      end
      run_one(names[n]);
    end
    wait_cycles(20);
  endtask

  initial begin
    longint seed;
    // bench state starts defined even from a random start
    finished = 0;
    failures = 0;
    cycle = 0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'b0;
    fetch_req_valid = 1'b0;
    fetch_req_restart = 1'b0;
    fetch_req_addr = '0;
    l1i_fill_valid = 1'b0;
    l1i_fill_addr = '0;
    l1i_fill_predecode = '0;
    l1i_access_valid = 1'b0;
    l1i_access_addr = '0;
    l1i_pf_credit = 2'b0;
    be_valid = 1'b0;
    be_kind = 2'b0;
    be_data = '0;
    driving_script = 0;
    fetch_pc = 44'b0;
    restart_pending = 1'b1;
    redirect_cycle = 0;
    correct_pc = 44'b0;
    miss_active = 1'b0;
    miss_until = 0;
    credits_dropped = 0;
    agent_defaults();
    requests_seen = 0;
    credits_returned = 0;
    credits_returned_lag[0] = 0;
    credits_returned_lag[1] = 0;
    credits_returned_lag[2] = 0;
    credits_returned_lag[3] = 0;
    pool_tb = 8;
    pool_lag[0] = 8;
    pool_lag[1] = 8;
    pool_slack = 0;
    cfg_ubtb = 1;
    cfg_cbtb = 1;
    cfg_prefetch = 1;
    cfg_recorder = 1;
    cfg_window = 15;
    reset_left = 4;
    scan_left = 0;
    judge_from = 0;
    last_low_cycle = -1000;
    low_lag2 = -1000;
    rst_shift = 16'hffff;
    reset_first_high = -1000;
    in_reset_episode = 0;
    stat_valid_cycles = 0;
    stat_accepted = 0;
    stat_predictions = 0;
    stat_hits = 0;
    stat_retires = 0;
    stat_flushes = 0;
    stat_own_redirects = 0;
    stat_prefetches = 0;
    stat_fills = 0;
    stat_accesses = 0;
    stat_be_ready_low = 0;
    stat_first_lines = 0;
    request_number = 0;
    main_entry = 44'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    prng_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
    void'(rand32());
    watchdog_cycles = 20000;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    run_test();
    close_first_lines();
    if (stat_first_lines != 0)
      report_first_lines("whole run", 0);

    if (failures == 0) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    finished = 1;
    $finish(0);
  end

  // WATCHDOG
  initial begin
    @(negedge clk);
    while (cycle < watchdog_cycles && !finished)
      @(negedge clk);
    if (!finished) begin
      $error("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles);
      $display("BENCH FAIL");
      finished = 1;
      $finish(0);
    end
  end

endmodule
