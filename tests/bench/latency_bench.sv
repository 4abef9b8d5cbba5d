// Latency bench: call and jump hits with recorded footprints, timed from lookup to prediction and from prediction to first prefetch.
`timescale 1ns/1ps
module latency_bench;

  localparam logic [1:0] TYPE_CALL    = 2'b01;
  localparam logic [1:0] TYPE_JUMP    = 2'b10;
  localparam logic [1:0] KIND_RETIRE  = 2'b00;
  localparam logic [1:0] KIND_CONFIG  = 2'b10;
  localparam int         BRANCHES     = 4;
  localparam logic [39:0] MARKS [4]   = '{40'd1, 40'd3, 40'd6, 40'd12};

  logic         clk = 1'b0;
  logic         rst_n;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         fetch_req_valid;
  logic         fetch_req_ready;
  logic         fetch_req_restart;
  logic [45:0]  fetch_req_addr;
  logic         fetch_pred_valid;
  logic         fetch_pred_hit;
  logic [1:0]   fetch_pred_type;
  logic [3:0]   fetch_pred_offset;
  logic [45:0]  fetch_pred_target;
  logic         l1i_fill_valid;
  logic [45:6]  l1i_fill_addr;
  logic [399:0] l1i_fill_predecode;
  logic         l1i_access_valid;
  logic [45:6]  l1i_access_addr;
  logic         l1i_pf0_valid;
  logic [45:6]  l1i_pf0_addr;
  logic         l1i_pf1_valid;
  logic [45:6]  l1i_pf1_addr;
  logic [1:0]   l1i_pf_credit;
  logic         be_valid;
  logic         be_ready;
  logic [1:0]   be_kind;
  logic [95:0]  be_data;

  owasco_btb dut (.*);

  // CLOCK AND CYCLE COUNT
  longint cycle = -1;

  initial
    forever #0.625 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // BRANCHES
  // Each branch line lies in its own U-BTB set and each target in its own
  // filter region, so no expansion is filtered by another.
  logic [45:6] branch_line [BRANCHES];
  logic [3:0]  branch_slot [BRANCHES];
  logic [1:0]  branch_type [BRANCHES];
  logic [45:6] target_line [BRANCHES];

  initial begin
    for (int i = 0; i < BRANCHES; i++) begin
      branch_line[i] = 40'h31_0000_0000 + 40'(i * 'h4_0011);
      branch_slot[i] = 4'(3 + 2 * i);
      branch_type[i] = (i % 2 == 0) ? TYPE_CALL : TYPE_JUMP;
      target_line[i] = 40'h57_0000_0000 + 40'(i * 'h1_0100);
    end
  end

  // PREDICTIONS IN ORDER
  longint accepted [$];
  bit     measuring = 1'b0;
  int     predictions;

  always @(negedge clk) begin
    if (fetch_pred_valid === 1'b1) begin
      longint accept;
      accept = accepted.size() != 0 ? accepted.pop_front() : -1;
      predictions++;
      $display("PREDICTION accepted %0d predicted %0d hit %b type %0d target %h", accept, cycle,
               fetch_pred_hit, fetch_pred_type, fetch_pred_target);
      if (measuring && fetch_pred_hit === 1'b1 && fetch_pred_type inside {TYPE_CALL, TYPE_JUMP})
        watch_prefetch(cycle, fetch_pred_target[45:6]);
    end
  end

  // FIRST PREFETCH OF EACH HIT
  // Requests are returned in the next cycle, so credits stay free.
  logic [45:6] pf0_seen [longint];
  logic [45:6] pf1_seen [longint];

  always @(negedge clk) begin
    if (l1i_pf0_valid === 1'b1)
      pf0_seen[cycle] = l1i_pf0_addr;
    if (l1i_pf1_valid === 1'b1)
      pf1_seen[cycle] = l1i_pf1_addr;
    l1i_pf_credit = 2'(int'(l1i_pf0_valid === 1'b1) + int'(l1i_pf1_valid === 1'b1));
  end

  task automatic watch_prefetch(input longint predicted, input logic [45:6] base);
    fork
      begin
        longint first;
        int lines;
        first = -1;
        lines = 0;
        repeat (40) @(negedge clk);
        for (longint c = predicted; c < predicted + 40; c++) begin
          if (pf0_seen.exists(c) && pf0_seen[c] == base && first < 0)
            first = c;
          if (pf0_seen.exists(c) && pf0_seen[c] - base <= 40'd12)
            lines++;
          if (pf1_seen.exists(c) && pf1_seen[c] - base <= 40'd12)
            lines++;
        end
        $display("PREFETCH predicted %0d base %h first %0d lines %0d", predicted, base, first, lines);
      end
    join_none
  endtask

  // DRIVERS
  // Inputs change at the falling edge, so a value set there belongs to the
  // cycle in progress and is captured at its end.
  task automatic next_cycle();
    @(negedge clk);
    fetch_req_valid = 1'b0;
    fetch_req_restart = 1'b0;
    fetch_req_addr = '0;
    be_valid = 1'b0;
    be_kind = '0;
    be_data = '0;
    l1i_access_valid = 1'b0;
    l1i_access_addr = '0;
  endtask

  task automatic lookup(input logic [45:6] line);
    do
      next_cycle();
    while (fetch_req_ready !== 1'b1);
    fetch_req_valid = 1'b1;
    fetch_req_restart = 1'b1;
    fetch_req_addr = {line, 6'h0};
    accepted.push_back(cycle);
  endtask

  task automatic packet(input logic [1:0] kind, input logic [95:0] data);
    do
      next_cycle();
    while (be_ready !== 1'b1);
    be_valid = 1'b1;
    be_kind = kind;
    be_data = data;
  endtask

  task automatic configure(input logic prefetch, input logic recorder);
    packet(KIND_CONFIG, {83'd0, 4'd8, 5'd15, recorder, prefetch, 2'b11});
  endtask

  task automatic access(input logic [45:6] line);
    next_cycle();
    l1i_access_valid = 1'b1;
    l1i_access_addr = line;
  endtask

  task automatic idle(input int count);
    repeat (count)
      next_cycle();
  endtask

  // SCENARIO
  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    l1i_fill_valid = 1'b0;
    l1i_fill_addr = '0;
    l1i_fill_predecode = '0;
    l1i_pf_credit = '0;
    idle(4);
    rst_n = 1'b1;

    // Entries, written while fetch is idle
    configure(1'b0, 1'b1);
    for (int i = 0; i < BRANCHES; i++)
      packet(KIND_RETIRE, {6'd0, target_line[i], 4'd0, branch_line[i], branch_slot[i], branch_type[i]});
    idle(30);

    // Footprints: the branch's own line, the target and lines 1, 3, 6 and 12
    // after it, then a window's worth of other lines, so each recording arms,
    // opens, closes and writes back.
    for (int i = 0; i < BRANCHES; i++) begin
      lookup(branch_line[i]);
      idle(8);
      access(branch_line[i]);
      access(target_line[i]);
      foreach (MARKS[k])
        access(target_line[i] + MARKS[k]);
      repeat (12)
        access(40'h99_0000_0000);
      idle(12);
    end

    // Timed hits, two of them back to back, with misses between
    configure(1'b1, 1'b1);
    idle(4);
    measuring = 1'b1;
    lookup(branch_line[0]);
    lookup(40'h22_0000_0001);
    lookup(branch_line[1]);
    idle(3);
    lookup(branch_line[2]);
    lookup(40'h22_0000_0002);
    idle(9);
    lookup(branch_line[3]);
    lookup(40'h22_0000_0003);
    idle(60);
    $display("END %0d predictions %0d lookups %0d", cycle, predictions, predictions + accepted.size());
    $finish;
  end

  initial begin
    wait (cycle == 5000);
    $display("WATCHDOG %0d", cycle);
    $finish;
  end

endmodule
