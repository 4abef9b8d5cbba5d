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
  longint      credit_due [$];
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
  logic        first_line_expected [longint];
  logic [39:0] first_line_value [longint];
  bit          sent_lines_seen [logic [39:0]];
  bit          check_first_line;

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

    // first line of a fresh call or jump target two cycles after its prediction, when a credit is free
    if (first_line_expected.exists(cycle + 1) && model_free == 4'd0) begin
      first_line_expected.delete(cycle + 1);
      first_line_value.delete(cycle + 1);
    end
    if (first_line_expected.exists(cycle)) begin
      if (!(l1i_pf0_valid === 1'b1 && l1i_pf0_addr === first_line_value[cycle]))
        fail($sformatf("first prefetch line %h expected on pf0 in cycle %0d", first_line_value[cycle], cycle));
      stat_first_lines++;
      first_line_expected.delete(cycle);
      first_line_value.delete(cycle);
    end
  endtask

  // The first line of an expansion that starts on a line never sent must be on pf0 two cycles after the
  // prediction whenever a credit is free.
  task automatic note_first_line();
    if (check_first_line && model_expansion === 1'b1 && !sent_lines_seen.exists(fetch_pred_target[45:6])) begin
      first_line_expected[cycle + 2] = 1'b1;
      first_line_value[cycle + 2] = fetch_pred_target[45:6];
    end
  endtask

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
      note_first_line();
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
          first_line_expected.delete();
          first_line_value.delete();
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
          if (fetch_mode == FETCH_SCRIPT && fetch_pred_hit === 1'b1)
            note_first_line();
        end
      end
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
          credit_due.push_back(cycle + rand_range(credit_delay_min, credit_delay_max));
        end
        if (l1i_pf1_valid === 1'b1) begin
          requests_seen++;
          stat_prefetches++;
          sent_lines_seen[l1i_pf1_addr] = 1'b1;
          pf_log.push_back('{cycle: cycle, line: l1i_pf1_addr});
          credit_due.push_back(cycle + rand_range(credit_delay_min, credit_delay_max));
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
          if (credit_due[i] <= cycle && returning < 3) begin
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

  // a ninth recording arrives in the cycle in which the second's branch line removes the pending head of a full queue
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
    lookup_at(at(site[8], 0), 1'b1, c);
    wait_until(c + 20);
    fetch_mode = FETCH_OFF;
    $display("recorder: ninth recording %s while the queue was full", (count_pf(callee[8] + 40'd1, c + 4, c + 20) != 0) ?
             "kept" : "dropped");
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

  // four calls and their returns fill the queue with both kinds, a fifth recording is dropped, and a sixth
  // is taken once the first pair has closed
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
      if (count_pf(f[i] + 40'd2, c - 44, c + 20) != 1 || count_pf(p[i] + 40'(4 + i), c - 44, c + 20) != 1)
        fail($sformatf("pair %0d: a footprint was written under the wrong kind", i));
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
    recorder_held_pair();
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
    $display("credits: %0d prefetch requests, %0d first lines checked against the bound", stat_prefetches, stat_first_lines);
    if (stat_first_lines < 6)
      fail($sformatf("only %0d first lines were checked against the bound", stat_first_lines));
    filter_second_match();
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
  //   workload      steady program traffic, throughput figure, first-line bound on fresh targets
  //   reset         resets alone, mid-traffic, minimum length, valids held high, back to back, in the
  //                 sweep, after a scan shift; first-cycle lookup, packet, fill, access and credit (R9, R10)
  //   flush         flush in each cycle c-1..c+4 around a call and a return (R3); restarts accepted in f-2..f
  //                 stay off path (V2); flush held back by be_ready
  //   offpath       call in L and return in L+1 (R2); jump from L to L+1 with stack A, B; return on the
  //                 empty stack after a reset; cancels of stacked calls in every way
  //   recorder      access stream lagging 0, 4, 8 and 16 blocks and a 30-cycle miss, with a callee of 4 and
  //                 of 20 lines (R4, T2); branch lines that arm, open and drop the head, fetch's own redirect
  //                 after a jump (V1), 40 older lines ahead of the branch line (V9); cancelled recordings,
  //                 both kinds in a full queue, calls outside way 0, refreshes of stacked and queued copies
  //   sameline      J at 9 and C at 3 of one line (R5); evicted call with its write-back queued;
  //                 invalidation of a stale jump and of a return-buffer entry; cancel in read and merge cycle
  //   credits       pools of 4 and 3, late credits, hits every 1 to 16 lookups with full vectors (R6);
  //                 pf1 matching a filter entry while pf0 allocates the next
  //   idle_start    first lookup, packet, fill, access and credit after 20 idle cycles (R7)
  //   backpressure  be_ready low at 7 held entries, write-backs dropped at 6
  //   config        enables, window and pool changed with work in flight; pool lowered from 15 to 3 with
  //                 13 requests outstanding (V5)
  //   random        random settings, configuration changes and minimum-length resets from running traffic
  //   return_way    eight stacked calls in one way, each cancelled by a write to that way while lookups in
  //                 another way merge between its read and write slots
  //   held_refresh  call and return write-backs of one way queued together in either order, behind 0 to 4
  //                 retire updates, drained back to back; first slot moved around the second's emission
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
      "recorder":     begin watchdog_cycles = cycle + 15000; test_recorder();     end
      "sameline":     begin watchdog_cycles = cycle + 3000;  test_sameline();     end
      "credits":      begin watchdog_cycles = cycle + 6000;  test_credits();      end
      "idle_start":   begin watchdog_cycles = cycle + 2000;  test_idle_start();   end
      "backpressure": begin watchdog_cycles = cycle + 5000;  test_backpressure(); end
      "config":       begin watchdog_cycles = cycle + 5000;  test_config();       end
      "random":       begin watchdog_cycles = cycle + 9000;  test_random();       end
      "return_way":   begin watchdog_cycles = cycle + 3000;  test_return_way();   end
      "held_refresh": begin watchdog_cycles = cycle + 4000;  test_held_refresh(); end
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
