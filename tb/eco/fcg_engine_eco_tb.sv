// Testbench of one engine frozen with its output stalled, judged at its pins against the golden case files.
`timescale 1ns/1ps

module fcg_engine_eco_tb;

  // CLOCK
  real  period_ns = 0.909;
  real  drive_delay_ns = 0.2;
  logic core_clk = 1'b0;

  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    drive_delay_ns = real'(period_ps / 4) / 1000.0;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0) core_clk = 1'b1;
      #(real'(high_ps) / 1000.0) core_clk = 1'b0;
    end
  end

  // DEVICE UNDER TEST
  logic        rst_n = 1'b0;
  logic        ctl_start = 1'b0;
  logic        ctl_run = 1'b0;
  logic        ctl_epoch = 1'b0;
  logic [15:0] ctl_target = '0;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [9:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        out_ready = 1'b1;
  wire         ctl_primed;
  wire         ctl_issue;
  wire         cfg_ack;
  wire         cfg_error;
  wire  [31:0] cfg_rdata;
  wire  [31:0] out_gain;
  wire  [2:0]  out_proc;
  wire         out_valid;
  wire  [3:0]  scan_out;

  fcg_engine dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .ctl_start  (ctl_start),
    .ctl_run    (ctl_run),
    .ctl_epoch  (ctl_epoch),
    .ctl_target (ctl_target),
    .ctl_primed (ctl_primed),
    .ctl_issue  (ctl_issue),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_error  (cfg_error),
    .cfg_rdata  (cfg_rdata),
    .out_gain   (out_gain),
    .out_proc   (out_proc),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (4'b0),
    .scan_out   (scan_out)
  );

  // REGISTER MAP
  localparam logic [9:0] RATIO = 10'd0;
  localparam logic [9:0] AMPLITUDE = 10'd1;
  localparam logic [9:0] PROFILE = 10'd2;
  localparam logic [9:0] SEED_LO = 10'd3;
  localparam logic [9:0] SEED_HI = 10'd4;
  localparam logic [9:0] STEP_LO = 10'd5;
  localparam logic [9:0] STEP_HI = 10'd6;
  localparam logic [9:0] TABLE_BASE = 10'h100;
  localparam logic [9:0] STATUS = 10'h200;
  localparam logic [9:0] UPDATES = 10'h201;
  localparam logic [9:0] LATE = 10'h202;
  localparam logic [9:0] EPOCHS = 10'h203;

  localparam logic [31:0] END_MARK = 32'hFFFF_FFFF;
  localparam logic [31:0] EPOCH_MARK = 32'hFFFF_FFFE;    // between the shadow writes of two epochs
  localparam logic [31:0] MISSING = 32'hDEAD_BEEF;
  localparam int GOLDEN_WORDS = 65536;
  localparam longint CYCLE_LIMIT = 400000;

  // RUN STATE
  string  test_name = "workload";
  int     seed = 1;
  longint cycle = 0;
  int     errors = 0;
  bit     finishing = 1'b0;

  // RANDOM NUMBERS
  logic [63:0] test_state = 64'h9E37_79B9_7F4A_7C15;
  logic [63:0] ready_state = 64'hD1B5_4A32_D192_ED03;

  function automatic logic [63:0] xorshift(input logic [63:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  function automatic int unsigned pick(input int unsigned span);
    test_state = xorshift(test_state);
    return (span == 0) ? 0 : int'(test_state[47:16] % span);
  endfunction

  function automatic logic [31:0] pick_word();
    test_state = xorshift(test_state);
    return test_state[55:24];
  endfunction

  function automatic int unsigned pick_ready(input int unsigned span);
    ready_state = xorshift(ready_state);
    return (span == 0) ? 0 : int'(ready_state[47:16] % span);
  endfunction

  // REPORTING
  function automatic void fail(input string text);
    errors++;
    if (errors <= 25) $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  // CASE FILES
  logic [31:0] case_info [0:7];
  logic [31:0] case_cfg [0:2047];
  logic [31:0] case_cfgb [0:511];
  logic [31:0] golden [0:GOLDEN_WORDS-1];
  string       case_name = "";
  int          gain_count = 0;
  int          processes = 8;
  int          commit_count = -1;
  int          later_commit = -1;                     // commit count of a second epoch

  task automatic load_case(input string name);
    foreach (case_info[i]) case_info[i] = MISSING;
    foreach (case_cfg[i]) case_cfg[i] = MISSING;
    foreach (case_cfgb[i]) case_cfgb[i] = MISSING;
    foreach (golden[i]) golden[i] = MISSING;
    $readmemh({"tests/cases/", name, ".info.hex"}, case_info);
    $readmemh({"tests/cases/", name, ".cfg.hex"}, case_cfg);
    $readmemh({"tests/cases/", name, ".cfgb.hex"}, case_cfgb);
    $readmemh({"tests/cases/", name, ".gain.hex"}, golden);
    case_name = name;
    if (case_info[4] == MISSING || case_cfg[0] == MISSING || case_cfgb[0] == MISSING) begin
      fail($sformatf("case %s is missing or incomplete in tests/cases", name));
      finish_run();
    end
    gain_count = int'(case_info[0]);
    commit_count = (case_info[1] == END_MARK) ? -1 : int'(case_info[1]);
    later_commit = (case_info[5] == END_MARK || case_info[5] == MISSING) ? -1 : int'(case_info[5]);
    processes = int'(case_info[2]);
    if (case_info[3] != 32'd1) fail($sformatf("case %s holds %0d engines, expected 1", name, case_info[3]));
    if (processes < 6 || processes > 8) fail($sformatf("case %s made for P = %0d", name, processes));
    if (gain_count < 1 || gain_count > GOLDEN_WORDS) fail($sformatf("case %s has N = %0d", name, gain_count));
    if (errors > 0) finish_run();
    $display("case %s: N = %0d, P = %0d, commit count %0d, second commit count %0d", name, gain_count, processes,
             commit_count, later_commit);
  endtask

  // STIMULUS CONTROLS
  // The test thread changes these on falling edges and the driver acts on the next rising edge.
  bit run_wanted = 1'b0;
  int update_budget = 0;
  int ready_percent = 100;
  int burst_permille = 0;                            // chance of a low burst starting in a cycle
  int burst_longest = 8;
  int burst_wait = 0;
  int burst_left = 0;
  int freeze_wait = 0;
  int freeze_left = 0;
  bit stall_forced = 1'b0;                           // out_ready held low
  bit ready_script [$];                              // out_ready of the next cycles, ahead of the rest

  // PIN MONITOR STATE
  typedef struct packed {
    logic        valid;
    logic        optional;                           // issued before a start, may be discarded
    logic        running;
    logic [31:0] index;
    logic [63:0] slot;                               // cycle of the update slot
    logic [63:0] held_before;                        // held cycles up to the slot
  } stage_t;

  stage_t stage [1:5];
  int  next_index = 0;
  int  issued_since_start = 0;
  int  issued_total = 0;
  int  delivered_total = 0;
  int  discarded_total = 0;
  int  lost_in_reset = 0;
  int  running_cycles = 0;
  int  running_gains = 0;
  int  missed_slots = 0;
  int  missed_since_reset = 0;
  bit  holds_allowed = 1'b0;                         // short-notice epoch in progress
  int  epoch_holds = 0;
  int  mismatches = 0;
  longint held_total = 0;                            // cycles in which the engine was held
  int  latency_max = 0;
  int  latency_late = 0;
  int  reset_cycles = 0;
  bit  reset_done = 1'b0;
  bit  restart_pending = 1'b0;
  bit  run_d1 = 1'b0;
  bit  run_d2 = 1'b0;
  bit  ready_d1 = 1'b0;
  bit  ready_d2 = 1'b0;
  bit  primed_d1 = 1'b0;
  bit  start_d1 = 1'b0;
  bit  start_d2 = 1'b0;
  bit  cfg_outstanding = 1'b0;
  int  cfg_age = 0;
  int  cfg_requests = 0;
  int  cfg_answers = 0;
  int  cfg_cut = 0;

  function automatic int in_flight();
    int count = 0;
    for (int k = 1; k <= 5; k++) if (stage[k].valid) count++;
    return count;
  endfunction

  // DRIVER
  bit drive_run_d = 1'b0;
  bit drive_ready_d = 1'b0;

  always @(posedge core_clk) begin
    int pending;
    bit ready_next;
    bit run_next;

    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT && !finishing) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, CYCLE_LIMIT));
      finish_run();
    end

    // lane ready
    ready_next = 1'b1;
    if (burst_wait > 0) begin
      burst_wait--;
    end else if (burst_left > 0) begin
      burst_left--;
      ready_next = 1'b0;
    end
    if (ready_next && burst_left == 0 && burst_permille > 0 && pick_ready(1000) < burst_permille) begin
      burst_left = pick_ready(burst_longest);
      ready_next = 1'b0;
    end
    if (ready_next && ready_percent < 100) ready_next = pick_ready(100) < ready_percent;
    if (ready_script.size() > 0) ready_next = ready_script.pop_front();
    else if (stall_forced) ready_next = 1'b0;

    // run level, dropped at the update budget
    pending = int'(drive_run_d && drive_ready_d) + int'(ctl_run && out_ready);
    run_next = run_wanted && rst_n && (issued_since_start + pending < update_budget);
    if (freeze_wait > 0) begin
      freeze_wait--;
    end else if (freeze_left > 0) begin
      freeze_left--;
      run_next = 1'b0;
    end

    drive_run_d = ctl_run;
    drive_ready_d = out_ready;
    ctl_run <= run_next;
    out_ready <= ready_next;
  end

  // MONITOR
  // Every value is sampled on the falling edge, inside the cycle that it belongs to. The shadow stages
  // follow the update pipeline from U+1 to the output register at U+5. They move when the engine
  // advances, which is in every cycle whose out_ready was high in the cycle before.
  always @(negedge core_clk) begin
    stage_t head;

    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles == 1 && reset_done) begin
        if (ready_d2) begin
          for (int k = 5; k >= 2; k--) stage[k] = stage[k-1];
          stage[1] = '0;
        end
        for (int k = 1; k <= 5; k++) if (stage[k].valid) lost_in_reset++;
      end
      if (reset_cycles == 1) for (int k = 1; k <= 5; k++) stage[k] = '0;

      // the engine registers rst_n, so outputs are judged from the third cycle of reset
      if (reset_cycles >= 3) begin
        reset_done = 1'b1;
        cfg_outstanding = 1'b0;
        quiet_in_reset: assert (!(out_valid || cfg_ack || ctl_primed || ctl_issue))
          else fail($sformatf("rst_n low but out_valid %b, cfg_ack %b, ctl_primed %b, ctl_issue %b",
                              out_valid, cfg_ack, ctl_primed, ctl_issue));
      end else if (reset_done && ctl_issue) begin
        issued_total++;
        lost_in_reset++;
      end
      next_index = 0;
      issued_since_start = 0;
      missed_since_reset = 0;
      epoch_holds = 0;
      restart_pending = 1'b0;
    end else if (reset_done) begin
      reset_cycles = 0;

      // config handshake
      if (cfg_outstanding) cfg_age++;
      if (cfg_ack) begin
        ack_after_request: assert (cfg_outstanding) else fail("cfg_ack without an outstanding request");
        if (cfg_outstanding && cfg_age < 2) fail($sformatf("cfg_ack %0d cycle after its request", cfg_age));
        if (cfg_outstanding) cfg_answers++;
        cfg_outstanding = 1'b0;
      end
      if (cfg_outstanding && cfg_age >= 60) begin
        fail("no cfg_ack within 60 cycles of cfg_req");
        cfg_outstanding = 1'b0;
      end
      if (cfg_req) begin
        if (cfg_outstanding) fail("bench sent a second config request");
        cfg_outstanding = 1'b1;
        cfg_age = 0;
        cfg_requests++;
      end

      // update slot of the cycle before, as ctl_issue shows it
      if (ctl_issue && !(run_d2 && ready_d2)) fail("update issued without ctl_run, or while held by out_ready");
      if (ctl_issue && !primed_d1) fail("update issued while ctl_primed is low");
      if (ready_d2) begin
        for (int k = 5; k >= 2; k--) stage[k] = stage[k-1];
        stage[1] = '0;
        stage[1].valid = ctl_issue;
        stage[1].optional = ctl_issue && restart_pending;
        stage[1].running = run_d2 && primed_d1 && !restart_pending;
        stage[1].index = 32'(next_index);
        stage[1].slot = 64'(cycle - 1);
        stage[1].held_before = 64'(held_total);
        if (stage[1].running && !ctl_issue && holds_allowed) begin
          stage[1].running = 1'b0;
          epoch_holds++;
        end
        if (stage[1].running && !ctl_issue) missed_since_reset++;
      end
      if (ctl_issue) begin
        issued_total++;
        next_index++;
        if (!restart_pending) issued_since_start++;
      end

      // a start leaves the gains in flight free to be discarded
      if (restart_pending) begin
        for (int k = 1; k <= 5; k++) begin
          stage[k].optional = stage[k].valid;
          stage[k].running = 1'b0;
        end
        next_index = 0;
        restart_pending = 1'b0;
      end
      if (ctl_start) begin
        restart_pending = 1'b1;
        issued_since_start = 0;
      end
      if (start_d2 && ctl_primed) fail("ctl_primed still high two cycles after ctl_start");

      // output register
      head = stage[5];
      if (ready_d2 && head.valid && !head.optional) begin
        longint latency;
        latency = cycle - longint'(head.slot) + 1 - (held_total - longint'(head.held_before));
        if (latency > latency_max) latency_max = int'(latency);
        if (latency > 6) begin
          latency_late++;
          if (latency_late <= 5) fail($sformatf("update %0d reached the output register after %0d unheld cycles",
                                                head.index, latency));
        end
      end
      if (out_valid && !head.valid) begin
        fail("out_valid high with no update in flight");
      end else if (head.valid && !head.optional && !out_valid) begin
        fail($sformatf("gain of update %0d missing from the output register", head.index));
      end else if (out_valid) begin
        if (int'(head.index) >= gain_count) begin
          fail($sformatf("update %0d lies beyond the golden file", head.index));
        end else if (out_proc != 3'(int'(head.index) % processes) || out_gain != golden[head.index]) begin
          mismatches++;
          if (mismatches <= 10)
            fail($sformatf("update %0d: process %0d gain %08h, expected process %0d gain %08h", head.index,
                           out_proc, out_gain, int'(head.index) % processes, golden[head.index]));
        end
      end
      if (ready_d1) begin
        if (head.running) begin
          running_cycles++;
          if (head.valid) running_gains++;
          else missed_slots++;
        end
        if (head.valid && out_valid) delivered_total++;
        if (head.valid && !out_valid) discarded_total++;
      end
    end

    if (rst_n && reset_done && !ready_d1) held_total++;
    run_d2 = run_d1;
    run_d1 = ctl_run;
    ready_d2 = ready_d1;
    ready_d1 = out_ready;
    primed_d1 = ctl_primed;
    start_d2 = start_d1;
    start_d1 = ctl_start;
    if (errors >= 60 && !finishing) finish_run();
  end

  // QUIET WINDOWS
  // A start empties the update pipeline, and the top drops a start's leftover gains only for a fixed
  // number of cycles. The engine must therefore keep out_valid low from 2 to 8 cycles after ctl_start,
  // and in the first cycle with rst_n high.
  logic [8:1] start_history = '0;                    // ctl_start, k cycles back at bit k
  bit         rst_n_d1 = 1'b0;

  always @(negedge core_clk) begin
    int since_start;

    since_start = 0;
    for (int k = 8; k >= 2; k--) if (start_history[k]) since_start = k;
    quiet_after_start: assert (!(out_valid && since_start > 0))
      else fail($sformatf("out_valid high %0d cycles after ctl_start", since_start));
    quiet_after_reset: assert (!(out_valid && rst_n && !rst_n_d1))
      else fail("out_valid high in the first cycle after rst_n rose");

    start_history = {start_history[7:1], ctl_start};
    rst_n_d1 = rst_n;
  end

  // END OF RUN
  function automatic void finish_run();
    int permille;
    finishing = 1'b1;
    one_gain_per_issue: assert (errors > 0 || issued_total == delivered_total + discarded_total + lost_in_reset)
      else fail($sformatf("%0d updates issued but %0d gains delivered, %0d discarded at starts, %0d lost in resets",
                          issued_total, delivered_total, discarded_total, lost_in_reset));
    if (mismatches > 10) fail($sformatf("%0d gains differ from the golden file in all", mismatches));
    if (errors == 0 && cfg_requests != cfg_answers + cfg_cut)
      fail($sformatf("%0d config requests, %0d answered", cfg_requests, cfg_answers));
    permille = (running_cycles == 0) ? 0 : int'((64'(running_gains) * 1000) / running_cycles);
    $display("test %s: %0d updates issued, %0d gains delivered, %0d discarded at starts, %0d lost in resets",
             test_name, issued_total, delivered_total, discarded_total, lost_in_reset);
    $display("test %s: %0d config accesses, %0d cycles, %0d running unstalled output cycles, %0d epoch holds",
             test_name, cfg_requests, cycle, running_cycles, epoch_holds);
    $display("test %s: longest latency to the output register %0d cycles, %0d above 6", test_name, latency_max,
             latency_late);
    $display("FIGURE throughput_permille %0d", permille);
    $display("FIGURE missed_slots %0d", missed_slots);

    // mission bound
    if (running_cycles == 0) fail("no running, unstalled output cycle was counted");
    else if (permille < 1000 || missed_slots != 0)
      fail($sformatf("throughput %0d permille with %0d missed slots", permille, missed_slots));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  // A value that a task assigns right at a rising edge can reach the flops of that same edge when
  // the bench is built with --timing, so every task drives a quarter period after the edge.
  task automatic drive_edge();
    @(posedge core_clk);
    #(drive_delay_ns);
  endtask

  // CONFIG ACCESS
  // The request cycle is the one that the rising edge before the call starts. Address, data and
  // direction are scrambled afterwards, because the interface defines them in that cycle only.
  task automatic cfg_after_edge(input bit write, input logic [9:0] address, input logic [31:0] data,
                                output logic [31:0] rdata, output bit error, output bit cut);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    drive_edge();
    cfg_req = 1'b0;
    cfg_write = pick(2) == 1;
    cfg_addr = 10'(pick(1024));
    cfg_wdata = pick_word();
    rdata = '0;
    error = 1'b0;
    cut = 1'b0;
    for (int waited = 1; waited <= 64; waited++) begin
      @(negedge core_clk);
      if (!rst_n) begin
        cut = 1'b1;
        cfg_cut++;
        return;
      end
      if (cfg_ack) begin
        rdata = cfg_rdata;
        error = cfg_error;
        return;
      end
    end
    error = 1'b1;
  endtask

  task automatic cfg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error, output bit cut);
    drive_edge();
    cfg_after_edge(write, address, data, rdata, error, cut);
  endtask

  task automatic cfg_write_ok(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    bit          cut;
    cfg_access(1'b1, address, data, rdata, error, cut);
    if (error || cut) fail($sformatf("write of %08h to word %03h rejected", data, address));
  endtask

  task automatic cfg_write_rejected(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    bit          cut;
    cfg_access(1'b1, address, data, rdata, error, cut);
    if (!error) fail($sformatf("write of %08h to word %03h accepted, expected cfg_error", data, address));
  endtask

  // Reads carry random write data, at times a ratio in range, which the engine must ignore.
  function automatic logic [31:0] read_filler();
    return (pick(2) == 0) ? pick_word() : 32'(8 + pick(1 << 20));
  endfunction

  task automatic cfg_read(input logic [9:0] address, output logic [31:0] value);
    bit error;
    bit cut;
    cfg_access(1'b0, address, read_filler(), value, error, cut);
    if (error || cut) fail($sformatf("read of word %03h rejected", address));
  endtask

  task automatic cfg_read_rejected(input logic [9:0] address);
    logic [31:0] value;
    bit          error;
    bit          cut;
    cfg_access(1'b0, address, read_filler(), value, error, cut);
    if (!error) fail($sformatf("read of unmapped word %03h answered without cfg_error", address));
  endtask

  task automatic cfg_expect(input logic [9:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    cfg_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("word %03h reads %08h, expected %08h (mask %08h)", address, value, expected, mask));
  endtask

  function automatic logic [45:0] step_of(input longint ratio);
    return 46'((64'd1 << 48) / ratio);
  endfunction

  // Shadow value that the case's configuration leaves in a word, or its reset value.
  function automatic logic [31:0] configured(input logic [9:0] address, input logic [31:0] reset_value);
    logic [31:0] value = reset_value;
    for (int i = 0; i + 1 < $size(case_cfg) && case_cfg[i] != END_MARK; i += 2)
      if (case_cfg[i] == 32'(address)) value = case_cfg[i+1];
    return value;
  endfunction

  function automatic bit is_table(input logic [31:0] address);
    return address >= 32'(TABLE_BASE) && address < 32'h200;
  endfunction

  task automatic apply_cfg(input bit with_table);
    for (int i = 0; i + 1 < $size(case_cfg); i += 2) begin
      if (case_cfg[i] == END_MARK) return;
      if (with_table || !is_table(case_cfg[i])) cfg_write_ok(case_cfg[i][9:0], case_cfg[i+1]);
    end
    fail("configuration list has no end mark");
  endtask

  // Shadow writes of one epoch, ratios last.
  task automatic apply_cfgb(input int epoch = 0);
    for (int pass = 0; pass < 2; pass++) begin
      int group = 0;
      for (int i = 0; i + 1 < $size(case_cfgb) && case_cfgb[i] != END_MARK; i += 2) begin
        if (case_cfgb[i] == EPOCH_MARK) group++;
        else if (group == epoch && (case_cfgb[i] < 32'h100 && case_cfgb[i][2:0] == 3'(RATIO)) == (pass == 1))
          cfg_write_ok(case_cfgb[i][9:0], case_cfgb[i+1]);
      end
    end
  endtask

  // SEQUENCE CONTROL
  task automatic step(input int count = 1);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic power_up();
    repeat (24) drive_edge();
    rst_n = 1'b1;
    @(negedge core_clk);
  endtask

  // The start cycle has ctl_run low, as the top drives it. With keep_run the bench raises ctl_run
  // again at once and the engine must hold its updates until ctl_primed is high.
  task automatic start_engine(input bit keep_run = 1'b0);
    run_wanted = 1'b0;
    drive_edge();
    ctl_start = 1'b1;
    @(negedge core_clk);
    run_wanted = keep_run;
    drive_edge();
    ctl_start = 1'b0;
    step(2);
  endtask

  task automatic wait_primed();
    int waited = 0;
    while (!ctl_primed) begin
      @(negedge core_clk);
      waited++;
      if (waited > processes * 1400 + 4000) begin
        fail("ctl_primed not raised after the start");
        finish_run();
      end
    end
  endtask

  task automatic pulse_epoch(input logic [15:0] target);
    drive_edge();
    ctl_epoch = 1'b1;
    ctl_target = target;
    drive_edge();
    ctl_epoch = 1'b0;
    ctl_target = 16'(pick(65536));
    @(negedge core_clk);
  endtask

  task automatic wait_issued(input int count);
    int idle = 0;
    while (issued_since_start < count) begin
      @(negedge core_clk);
      idle = ctl_issue ? 0 : idle + 1;
      if (idle > 3000) begin
        fail($sformatf("updates stopped at %0d of %0d", issued_since_start, count));
        finish_run();
      end
    end
  endtask

  task automatic run_until(input int count);
    if (count > gain_count) count = gain_count;
    update_budget = count;
    run_wanted = 1'b1;
    wait_issued(count);
  endtask

  task automatic drain();
    int waited = 0;
    run_wanted = 1'b0;
    step(3);
    while (in_flight() > 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > 5000) begin
        fail("gains still in flight long after the freeze");
        finish_run();
      end
    end
  endtask

  // REGISTER CHECKS
  task automatic check_reset_values();
    for (int p = 0; p < processes; p++) begin
      cfg_expect(10'(8 * p) + RATIO, 32'd8);
      cfg_expect(10'(8 * p) + AMPLITUDE, 32'd0);
      cfg_expect(10'(8 * p) + PROFILE, 32'd0);
      cfg_expect(10'(8 * p) + SEED_LO, 32'd0);
      cfg_expect(10'(8 * p) + SEED_HI, 32'd0);
      cfg_expect(10'(8 * p) + STEP_LO, 32'd0);
      cfg_expect(10'(8 * p) + STEP_HI, 32'h2000);
    end
    cfg_expect(STATUS, 32'd0);
    cfg_expect(UPDATES, 32'd0);
    cfg_expect(LATE, 32'd0);
    cfg_expect(EPOCHS, 32'd0);
  endtask

  // Counters at the end of a run, with the engine frozen and drained.
  task automatic check_counters(input int epochs);
    logic [31:0] value;
    drain();
    cfg_expect(UPDATES, 32'(issued_since_start), 32'h0000_FFFF);
    cfg_read(LATE, value);
    if (value < 32'(missed_since_reset) || value > 32'(missed_since_reset + epoch_holds))
      fail($sformatf("LATE reads %0d, but %0d slots were missed and %0d held for short-notice epochs",
                     value, missed_since_reset, epoch_holds));
    cfg_expect(EPOCHS, 32'(epochs), 32'h0000_FFFF);
    cfg_expect(STATUS, {31'd0, ctl_primed}, 32'h0000_0007);
  endtask

  function automatic logic [9:0] table_word(input int k, input bit high);
    return TABLE_BASE + 10'(2 * k) + 10'(high);
  endfunction

  // FROZEN AND STALLED
  int held_episodes = 0;                             // holds that kept a gain in the pipeline
  int hold_count = 0;

  task automatic script_ready(input string pattern);
    foreach (pattern[i]) ready_script.push_back(pattern[i] == "1");
  endtask

  function automatic string random_pattern(input int length);
    string pattern = "";
    for (int i = 0; i < length; i++) pattern = {pattern, (pick(2) == 0) ? "0" : "1"};
    return pattern;
  endfunction

  // Lead is the number of cycles by which out_ready falls ahead of ctl_run, negative when the
  // freeze comes first.
  task automatic freeze_stalled(input int lead);
    if (lead >= 0) begin
      stall_forced = 1'b1;
      step(lead);
      run_wanted = 1'b0;
    end else begin
      run_wanted = 1'b0;
      step(-lead);
      stall_forced = 1'b1;
    end
    step(4);
  endtask

  // The engine must neither issue nor move its output register while out_ready stays low.
  task automatic hold_stalled(input int count);
    logic [31:0] gain = out_gain;
    logic [2:0]  process = out_proc;
    logic        valid = out_valid;
    hold_count++;
    if (in_flight() > 0) held_episodes++;
    for (int i = 0; i < count; i++) begin
      step();
      if (ctl_issue) fail("update issued while out_ready is low");
      if (out_valid != valid || (valid && (out_gain != gain || out_proc != process)))
        fail($sformatf("output register moved while stalled: valid %b gain %08h process %0d, was %b %08h %0d",
                       out_valid, out_gain, out_proc, valid, gain, process));
    end
  endtask

  task automatic wait_empty();
    int waited = 0;
    while (in_flight() > 0) begin
      step();
      waited++;
      if (waited > 2000) begin
        fail("gains still in flight long after the lane was released");
        finish_run();
      end
    end
  endtask

  task automatic idle_frozen(input int count);
    for (int i = 0; i < count; i++) begin
      step();
      if (out_valid) fail("out_valid high in a frozen, drained engine");
      if (ctl_issue) fail("update issued in a frozen engine");
    end
  endtask

  task automatic start_case(input string name);
    load_case(name);
    power_up();
    apply_cfg(1'b1);
    start_engine();
    wait_primed();
    update_budget = gain_count;
  endtask

  task automatic run_for(input int count, input int percent = 100);
    run_wanted = 1'b1;
    ready_percent = percent;
    step(count);
    ready_percent = 100;
  endtask

  // One to three updates into an empty pipeline, stalled at every stage and frozen there, so that
  // a lone gain waits behind a shut gate away from the output register.
  task automatic lone_gains(input bit patterned);
    for (int length = 1; length <= 3; length++) begin
      for (int offset = 0; offset <= 8; offset++) begin
        wait_empty();
        step(8);
        update_budget = issued_since_start + length;
        run_wanted = 1'b1;
        step(offset);
        stall_forced = 1'b1;
        step(6);
        run_wanted = 1'b0;
        hold_stalled(30);
        if (patterned) script_ready(random_pattern(8));
        stall_forced = 1'b0;
        step(20);
      end
    end
    update_budget = gain_count;
  endtask

  // TESTS
  task automatic test_stall_before();
    start_case("eng_aligned");
    for (int episode = 0; episode < 30; episode++) begin
      run_for(40 + pick(200), (episode % 2 == 0) ? 100 : 80);
      freeze_stalled((episode < 20) ? 1 + episode % 10 : 10 + pick(40));
      hold_stalled(40 + pick(400));
      case (episode % 3)
        0: begin
          stall_forced = 1'b0;
          wait_empty();
          idle_frozen(20 + pick(100));
        end
        1: begin
          stall_forced = 1'b0;
          run_wanted = 1'b1;
        end
        default: begin
          run_wanted = 1'b1;
          step(1 + pick(6));
          stall_forced = 1'b0;
        end
      endcase
      step(3);
    end
    check_counters(0);
  endtask

  // The lane is released while the engine stays frozen, so the gains drain and the engine idles,
  // at times with out_ready toggling.
  task automatic test_drain();
    start_case("eng_aligned");
    for (int episode = 0; episode < 24; episode++) begin
      run_for(30 + pick(300), (episode % 3 == 0) ? 90 : 100);
      freeze_stalled(int'(pick(9)) - 4);
      hold_stalled(20 + pick(300));
      if (episode % 2 == 1) ready_percent = 50;
      stall_forced = 1'b0;
      wait_empty();
      ready_percent = (episode % 2 == 1) ? 30 + pick(60) : 100;
      idle_frozen((episode == 5) ? 3000 : 50 + pick(300));
      ready_percent = 100;
      if (episode % 4 == 0) begin
        cfg_expect(UPDATES, 32'(issued_since_start), 32'h0000_FFFF);
        cfg_expect(STATUS, 32'h1, 32'h3);
      end
    end
    check_counters(0);
  endtask

  // out_ready toggles in the first cycles after a long stall, with the engine frozen or with the
  // freeze released inside the pattern.
  task automatic test_wake();
    string pattern;
    start_case("eng_aligned");
    for (int episode = 0; episode < 48; episode++) begin
      run_for(30 + pick(200), (episode % 4 == 3) ? 85 : 100);
      freeze_stalled(1 + pick(6));
      hold_stalled(10 + pick(60));
      case (episode % 6)
        0: pattern = "1010101010";
        1: pattern = "101";
        2: pattern = "1101101110110";
        3: pattern = {"10", random_pattern(10)};
        4: pattern = random_pattern(16);
        default: pattern = {"1", (pick(2) == 0) ? "0" : "00", "1", random_pattern(6)};
      endcase

      // blips that end stalled again, then the wake
      if (episode % 8 == 7) begin
        script_ready((pick(2) == 0) ? "1" : "101");
        step(8);
        hold_stalled(10);
      end
      stall_forced = 1'b0;
      script_ready(pattern);
      if (episode % 2 == 1) begin
        step(pick(12));
        run_wanted = 1'b1;
      end
      step(20);
    end
    run_wanted = 1'b0;
    lone_gains(1'b1);
    check_counters(0);
  endtask

  task automatic test_reset();
    int length;
    start_case("eng_aligned");
    for (int round = 0; round < 6; round++) begin
      run_for(100 + pick(600), 90);
      freeze_stalled(int'(pick(8)) - 2);
      hold_stalled(10 + pick(100));

      // reset with the lane stalled throughout, released in reset, or released after it
      length = 4 + pick(40);
      run_wanted = 1'b0;
      drive_edge();
      rst_n = 1'b0;
      for (int i = 0; i < length; i++) begin
        drive_edge();
        if (round % 3 == 1 && i == length / 2) stall_forced = 1'b0;
      end
      rst_n = 1'b1;
      @(negedge core_clk);
      if (round % 3 == 2) begin
        step(pick(3));
        script_ready(random_pattern(8));
        stall_forced = 1'b0;
      end
      for (int i = 0; i < 40; i++) begin
        step();
        if (ctl_primed || ctl_issue || out_valid)
          fail($sformatf("after reset: ctl_primed %b ctl_issue %b out_valid %b", ctl_primed, ctl_issue, out_valid));
      end
      check_reset_values();
      stall_forced = 1'b0;
      apply_cfg(1'b0);
      start_engine();
      wait_primed();
    end
    run_for(400, 90);
    check_counters(0);
  endtask

  // A start while frozen and stalled empties the pipeline, and the lane is released inside the
  // quiet window, during priming or after it.
  task automatic test_start();
    for (int round = 0; round < 9; round++) begin
      if (round == 0) start_case("eng_aligned");
      run_for(100 + pick(600), 90);
      freeze_stalled(1 + pick(5));
      hold_stalled(10 + pick(100));
      case (round % 3)
        0: begin
          start_engine();
          step(pick(7));
          stall_forced = 1'b0;
          wait_primed();
        end
        1: begin
          start_engine();
          wait_primed();
          step(pick(20));
          stall_forced = 1'b0;
        end
        default: begin
          start_engine(1'b1);
          step(pick(1500));
          stall_forced = 1'b0;
          wait_primed();
        end
      endcase
    end
    run_for(500, 90);
    check_counters(0);
  endtask

  // ctl_run returns while the lane is still stalled, so the engine must wait for out_ready.
  task automatic test_release();
    start_case("eng_aligned");
    for (int episode = 0; episode < 30; episode++) begin
      run_for(30 + pick(200), (episode % 3 == 2) ? 85 : 100);
      freeze_stalled(1 + pick(4));
      hold_stalled(10 + pick(80));
      run_wanted = 1'b1;
      step(pick(3));
      hold_stalled(pick(40));
      stall_forced = 1'b0;
      case (episode % 4)
        0: ;
        1: script_ready("1010");
        2: script_ready("1101");
        default: script_ready(random_pattern(10));
      endcase
      step(10);
    end
    run_wanted = 1'b0;
    lone_gains(1'b0);
    check_counters(0);
  endtask

  // Shadow writes and the epoch pulse reach an engine that is frozen with gains held by its lane.
  task automatic test_epoch();
    logic [9:0] amplitude_word;
    int         stop;
    load_case("eng_epoch");
    if (commit_count < 600 || commit_count + 64 > gain_count) begin
      fail("case eng_epoch has no usable commit count");
      finish_run();
    end
    amplitude_word = 10'(8 * (processes - 1)) + AMPLITUDE;
    power_up();
    apply_cfg(1'b1);
    start_engine();
    wait_primed();

    // stalled a few updates short of the stop, then frozen
    stop = (seed % 2 == 1) ? commit_count - 32 - pick(8) : commit_count - 300 - pick(200);
    update_budget = stop;
    run_wanted = 1'b1;
    ready_percent = 90;
    wait_issued(stop - 200);
    ready_percent = 100;
    wait_issued(stop - 2 - pick(3));
    stall_forced = 1'b1;
    step(2 + pick(3));
    run_wanted = 1'b0;
    step(4);
    hold_stalled(20 + pick(40));

    apply_cfgb();
    hold_stalled(5);
    pulse_epoch(16'(commit_count));
    cfg_expect(STATUS, 32'h4, 32'h4);
    cfg_write_rejected(amplitude_word, configured(amplitude_word, 0) ^ 32'h0000_0F0F);
    hold_stalled(30 + pick(100));
    cfg_expect(STATUS, 32'h4, 32'h4);

    // lane first, or the freeze released while stalled
    update_budget = gain_count;
    if (seed % 2 == 1) begin
      script_ready(random_pattern(6));
      stall_forced = 1'b0;
      wait_empty();
      idle_frozen(50);
      run_wanted = 1'b1;
    end else begin
      run_wanted = 1'b1;
      hold_stalled(10);
      script_ready("1010");
      stall_forced = 1'b0;
    end
    ready_percent = 90;
    wait_issued(commit_count + 64);
    cfg_expect(STATUS, 32'h0, 32'h4);
    cfg_expect(EPOCHS, 32'd1, 32'h0000_FFFF);

    // frozen and stalled again past the commit
    step(100);
    ready_percent = 100;
    freeze_stalled(3);
    hold_stalled(200);
    stall_forced = 1'b0;
    run_until(commit_count + 4000);
    check_counters(1);
  endtask

  // Config accesses to an engine that is frozen with gains held by its lane.
  task automatic test_config();
    int          process;
    int          k;
    logic [9:0]  base;
    logic [31:0] kept;
    logic [31:0] low_word;
    logic [31:0] high_word;
    logic [31:0] rdata;
    logic [45:0] step_value;
    bit          error;
    bit          cut;
    start_case("eng_aligned");
    for (int round = 0; round < 8; round++) begin
      run_for(50 + pick(400), 85);
      freeze_stalled(1 + pick(5));
      hold_stalled(5 + pick(20));
      process = pick(processes);
      base = 10'(8 * process);

      // reads
      cfg_expect(UPDATES, 32'(issued_since_start), 32'h0000_FFFF);
      cfg_expect(STATUS, 32'h1, 32'h7);
      cfg_expect(LATE, 32'd0);
      cfg_expect(EPOCHS, 32'd0, 32'h0000_FFFF);
      kept = configured(base + RATIO, 8);
      step_value = step_of(kept);
      cfg_expect(base + RATIO, kept);
      cfg_expect(base + STEP_LO, step_value[31:0]);
      cfg_expect(base + STEP_HI, {18'd0, step_value[45:32]});
      cfg_expect(base + AMPLITUDE, configured(base + AMPLITUDE, 0));
      cfg_expect(base + SEED_LO, configured(base + SEED_LO, 0));
      k = pick(128);
      low_word = configured(table_word(k, 0), MISSING);
      high_word = configured(table_word(k, 1), MISSING);
      if (low_word != MISSING) cfg_expect(table_word(k, 0), low_word);
      if (high_word != MISSING) cfg_expect(table_word(k, 1), high_word);

      // shadow writes, put back before the next start, and a ratio through the divider
      cfg_write_ok(base + AMPLITUDE, configured(base + AMPLITUDE, 0) ^ 32'h0000_1234);
      cfg_expect(base + AMPLITUDE, configured(base + AMPLITUDE, 0) ^ 32'h0000_1234);
      cfg_write_ok(base + AMPLITUDE, configured(base + AMPLITUDE, 0));
      cfg_write_ok(base + RATIO, kept);
      cfg_expect(base + STEP_LO, step_value[31:0]);
      if (low_word != MISSING && high_word != MISSING) begin
        cfg_write_ok(table_word(k, 0), low_word);
        cfg_write_ok(table_word(k, 1), high_word);
      end
      cfg_write_rejected(base + RATIO, 32'd7);
      cfg_write_rejected(STATUS, 32'hFFFF_FFFF);
      cfg_read_rejected(base + 10'd7);
      cfg_expect(base + RATIO, kept);
      hold_stalled(10);

      // an access that spans the wake, frozen or running
      if (round % 2 == 1) run_wanted = 1'b1;
      fork
        begin
          cfg_access(1'b0, UPDATES, read_filler(), rdata, error, cut);
          if (error || cut) fail("read of UPDATES across the wake rejected");
        end
        begin
          step(pick(12));
          if (round % 4 == 2) script_ready(random_pattern(8));
          stall_forced = 1'b0;
        end
      join
      step(10);
    end
    check_counters(0);
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    test_state = xorshift(test_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D));
    ready_state = xorshift(ready_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15));
    $display("test %s, seed %0d", test_name, seed);
    case (test_name)
      "stall_before": test_stall_before();
      "drain":        test_drain();
      "wake":         test_wake();
      "reset":        test_reset();
      "start":        test_start();
      "release":      test_release();
      "epoch":        test_epoch();
      "config":       test_config();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    step(2);
    if (held_episodes == 0) fail("no hold kept a gain in the pipeline while out_ready was low");
    $display("test %s: %0d of %0d holds kept gains in the pipeline", test_name, held_episodes, hold_count);
    finish_run();
  end

endmodule
