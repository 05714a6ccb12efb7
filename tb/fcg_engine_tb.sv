// Self-checking testbench of one engine partition, judged at its pins against the golden case files.
`timescale 1ns/1ps

module fcg_engine_tb;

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

  // PIN MONITOR STATE
  typedef struct packed {
    logic        valid;
    logic        optional;                           // issued before a start, may be discarded
    logic        running;
    logic [31:0] index;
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

  // The epoch pulse follows in the cycle after the final cfg_ack, so the step of the last ratio
  // write must already be in its shadow.
  task automatic apply_cfgb_and_epoch(input logic [15:0] target);
    apply_cfgb();
    pulse_epoch(target);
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

  task automatic reset_engine(input int length, input bit read_at_release = 1'b0);
    logic [31:0] value;
    bit          error;
    bit          cut;
    run_wanted = 1'b0;
    drive_edge();
    rst_n = 1'b0;
    ctl_start = 1'b0;
    ctl_epoch = 1'b0;
    cfg_req = 1'b0;
    repeat (length) drive_edge();
    rst_n = 1'b1;
    if (read_at_release) begin
      cfg_after_edge(1'b0, RATIO, '0, value, error, cut);
      if (error || cut || value != 32'd8)
        fail($sformatf("read in the first cycle after reset: data %08h, error %0d", value, error));
    end else begin
      @(negedge core_clk);
    end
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

  task automatic quiet_ready();
    ready_percent = 100;
    burst_permille = 0;
    burst_wait = 0;
    burst_left = 0;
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

  task automatic check_ratio(input int process, input int ratio);
    logic [45:0] step_value = step_of(ratio);
    cfg_write_ok(10'(8 * process) + RATIO, 32'(ratio));
    cfg_expect(10'(8 * process) + RATIO, 32'(ratio));
    cfg_expect(10'(8 * process) + STEP_LO, step_value[31:0]);
    cfg_expect(10'(8 * process) + STEP_HI, {18'd0, step_value[45:32]});
  endtask

  function automatic logic [9:0] table_word(input int k, input bit high);
    return TABLE_BASE + 10'(2 * k) + 10'(high);
  endfunction

  // TESTS
  task automatic test_workload();
    load_case("eng_aligned");
    power_up();
    apply_cfg(1'b1);
    start_engine();
    wait_primed();
    run_until(gain_count);
    check_counters(0);
  endtask

  task automatic stalled_case(input string name);
    load_case(name);
    ready_percent = 85;
    burst_permille = 15;
    burst_longest = 12;
    apply_cfg(1'b1);
    start_engine();
    wait_primed();

    // bursts while the pipeline fills, after the start and after every freeze
    while (issued_since_start < gain_count) begin
      burst_wait = pick(6);
      burst_left = 1 + pick(6);
      if (pick(8) == 0) begin
        burst_wait = 8 + pick(40);
        burst_left = 20 + pick(40);
      end
      run_until(issued_since_start + 20 + pick(600));
      if (pick(3) == 0) cfg_expect(UPDATES, 32'(issued_since_start), 32'h0000_FFFF);
      step(pick(24));
    end
    quiet_ready();
    check_counters(0);
  endtask

  task automatic test_stalls();
    power_up();
    stalled_case("eng_aligned");

    // Every process at full scale on the flat profile, with the start seeds of the aligned case
    // inverted. At ratios 9 and 10 the phase stops a few LSB short of 2^48 before each wrap, and at
    // 655,359 and 983,039 it passes a fraction step by a few thousand LSB, so a phase bit lost in
    // the accumulator or in an update held by the lane shows in the gains.
    stalled_case("eng_phase");
  endtask

  task automatic test_mixed();
    load_case("eng_mixed");
    power_up();
    apply_cfg(1'b1);
    start_engine();
    wait_primed();
    run_until(gain_count);
    check_counters(0);
  endtask

  task automatic test_epoch();
    logic [15:0] target;
    logic [9:0]  amplitude_word;
    logic [9:0]  ratio_word;
    int          late_target;
    int          notice;
    logic [45:0] step_value;
    logic [31:0] rdata;
    bit          error;
    bit          cut;
    load_case("eng_epoch");
    if (commit_count < 64 || commit_count + 64 > gain_count) begin
      fail("case eng_epoch has no usable commit count");
      finish_run();
    end
    target = 16'(commit_count);
    amplitude_word = 10'(8 * (processes - 1)) + AMPLITUDE;
    ratio_word = 10'(8 * (processes - 1)) + RATIO;
    power_up();
    apply_cfg(1'b1);
    start_engine();
    wait_primed();

    // epoch sent long before its update while running
    update_budget = commit_count + 2048;
    run_wanted = 1'b1;
    wait_issued(commit_count / 4);
    apply_cfgb_and_epoch(target);
    cfg_write_rejected(amplitude_word, configured(amplitude_word, 0) ^ 32'h0000_5A5A);
    cfg_write_rejected(ratio_word, 32'd12);
    cfg_expect(amplitude_word, configured(amplitude_word, 0), 32'h0000_FFFF);
    cfg_expect(ratio_word, configured(ratio_word, 8));
    cfg_expect(STATUS, 32'h4, 32'h4);
    if (issued_since_start >= commit_count) fail("pending epoch checks overran the commit count");
    wait_issued(commit_count + 64);
    cfg_expect(STATUS, 32'h0, 32'h4);
    cfg_expect(EPOCHS, 32'd1, 32'h0000_FFFF);

    // An epoch that arrives while a ratio write is in the divider rejects the write. The epoch
    // itself commits unchanged shadows, so the gains stay on the golden file.
    late_target = issued_since_start + 600;
    fork
      cfg_access(1'b1, ratio_word, 32'd12, rdata, error, cut);
      begin
        repeat (7 + pick(30)) drive_edge();
        pulse_epoch(16'(late_target));
      end
    join
    if (!error) fail("ratio write accepted although an epoch arrived before its answer");
    cfg_expect(ratio_word, configured(ratio_word, 8));
    step_value = step_of(configured(ratio_word, 8));
    cfg_expect(ratio_word + STEP_LO, step_value[31:0]);
    cfg_expect(ratio_word + STEP_HI, {18'd0, step_value[45:32]});
    cfg_expect(STATUS, 32'h4, 32'h4);
    wait_issued(late_target + 64);
    cfg_expect(STATUS, 32'h0, 32'h4);
    cfg_expect(EPOCHS, 32'd2, 32'h0000_FFFF);
    run_until(commit_count + 2048);
    drain();

    // Epoch that reaches the engine only 22 to 32 updates ahead of its commit count, the least
    // notice that the top's margin of 32 allows.
    apply_cfg(1'b0);
    start_engine();
    wait_primed();
    update_budget = commit_count + 1024;
    run_wanted = 1'b1;
    wait_issued(commit_count - 400);
    apply_cfgb();
    wait_issued(commit_count - 32 + pick(11));
    pulse_epoch(target);
    run_until(commit_count + 1024);
    cfg_expect(EPOCHS, 32'd3, 32'h0000_FFFF);
    drain();

    // Epoch with 2 to P + 1 updates of notice, less than the top ever gives. The engine may hold
    // its slots around the commit, and those holds are not counted as missed slots.
    apply_cfg(1'b0);
    start_engine();
    wait_primed();
    update_budget = commit_count + 1024;
    run_wanted = 1'b1;
    wait_issued(commit_count - 400);
    apply_cfgb();
    notice = 2 + pick(processes);
    wait_issued(commit_count - notice - 2);
    holds_allowed = 1'b1;
    pulse_epoch(target);
    wait_issued(commit_count + 2 * processes);
    holds_allowed = 1'b0;
    run_until(commit_count + 1024);
    cfg_expect(EPOCHS, 32'd4, 32'h0000_FFFF);
    drain();

    // Epoch sent while frozen, right after a ratio write. The early case commits before the first
    // frame requests, so the amplitude, profile and seed of the epoch show inside its gain file.
    load_case("eng_epoch_early");
    if (commit_count < 400 || commit_count + 64 > gain_count) begin
      fail("case eng_epoch_early has no usable commit count");
      finish_run();
    end
    target = 16'(commit_count);
    apply_cfg(1'b1);
    start_engine();
    wait_primed();
    run_until(commit_count - 100 - pick(200));
    drain();
    apply_cfgb_and_epoch(target);
    cfg_expect(STATUS, 32'h4, 32'h4);
    step(400);
    cfg_expect(STATUS, 32'h4, 32'h4);
    cfg_expect(EPOCHS, 32'd4, 32'h0000_FFFF);
    run_until(gain_count);
    check_counters(5);

    // Two epochs with every shadow changed. The first commits before frame 1 is requested, so frame 1
    // takes its amplitude and seed. The second commits just after the frame 1 requests and less than
    // one effective sample later, while most of them still wait for the producer, and changes the
    // ratio of every process.
    load_case("eng_epoch_frame");
    if (commit_count < 600 || later_commit < commit_count + 200 || later_commit + 64 > gain_count) begin
      fail("case eng_epoch_frame has no usable commit counts");
      finish_run();
    end
    apply_cfg(1'b1);
    start_engine();
    wait_primed();
    ready_percent = 90;
    burst_permille = 10;
    burst_longest = 6;
    update_budget = gain_count;
    run_wanted = 1'b1;
    wait_issued(commit_count - 300 - pick(200));
    apply_cfgb(0);
    if (issued_since_start + processes + 2 > commit_count) fail("first epoch sent too late for its commit count");
    pulse_epoch(16'(commit_count));

    // The ratio writes take longer than the updates left to the second commit, so the engine waits.
    update_budget = later_commit - 4 * processes - pick(100);
    wait_issued(commit_count + processes);
    cfg_expect(STATUS, 32'h0, 32'h4);
    apply_cfgb(1);
    if (issued_since_start + processes + 2 > later_commit) fail("second epoch sent too late for its commit count");
    pulse_epoch(16'(later_commit));
    cfg_expect(STATUS, 32'h4, 32'h4);
    run_until(gain_count);
    quiet_ready();
    check_counters(7);
  endtask

  task automatic test_restart();
    logic [31:0] value;
    bit          busy_seen = 1'b0;
    load_case("eng_aligned");
    power_up();
    apply_cfg(1'b1);
    start_engine();
    wait_primed();
    ready_percent = 95;
    burst_permille = 5;
    update_budget = 3000;
    run_wanted = 1'b1;

    // pending epoch that the second start must cancel
    wait_issued(1000);
    pulse_epoch(16'd2600);
    cfg_expect(STATUS, 32'h4, 32'h4);

    // second start while running, with ctl_run kept high through priming
    wait_issued(1500 + pick(8));
    start_engine(1'b1);
    for (int look = 0; look < 4; look++) begin
      cfg_read(STATUS, value);
      if (value[0] || value[2]) fail($sformatf("STATUS %08h while priming after a start", value));
      busy_seen |= value[3];
      step(150);
    end
    if (!busy_seen) fail("STATUS never showed the frame producer busy while priming");
    wait_primed();
    wait_issued(3000);
    cfg_expect(EPOCHS, 32'd0, 32'h0000_FFFF);

    // more starts while running, against lane stalls around the start cycle
    for (int round = 0; round < 3; round++) begin
      update_budget = 1000;
      run_wanted = 1'b1;
      wait_issued(200 + pick(300));
      burst_wait = round;
      burst_left = 1 + pick(4);
      start_engine(round == 1);
      wait_primed();
      run_until(400 + pick(8));
    end
    quiet_ready();
    check_counters(0);
  endtask

  task automatic test_gated();
    load_case("eng_aligned");
    power_up();

    // long idle with the clock gate closed, then configuration and start
    step(3000);
    apply_cfg(1'b1);
    step(1000);
    start_engine();
    wait_primed();

    // single updates into an empty pipeline, against lane stalls at every stage
    for (int length = 1; length <= 4; length++) begin
      for (int offset = 0; offset <= 7; offset++) begin
        drain();
        step(8);
        burst_wait = offset;
        burst_left = (offset == 7) ? 0 : 1 + (offset + length) % 3;
        update_budget = issued_since_start + length;
        run_wanted = 1'b1;
        step(16);
      end
    end
    update_budget = 2400;
    wait_issued(issued_since_start + 64);

    // freezes against lane stalls at every offset
    for (int offset = -4; offset <= 8; offset++) begin
      for (int length = 1; length <= 5; length++) begin
        freeze_wait = 4 + pick(8);
        freeze_left = length;
        burst_wait = freeze_wait + offset;
        burst_left = 1 + (length + offset + 4) % 3;
        step(26);
      end
    end

    // frozen with gains held in the pipeline by the lane, then frozen and drained
    freeze_wait = 0;
    freeze_left = 80;
    burst_wait = 2;
    burst_left = 50;
    step(100);
    freeze_wait = 0;
    freeze_left = 400;
    step(420);
    wait_issued(update_budget);
    drain();
    step(600);

    // reset of a frozen, idle engine, with the lane toggling
    ready_percent = 50;
    reset_engine(12);
    for (int waited = 0; waited < 400; waited++) begin
      step();
      if (ctl_primed) fail("ctl_primed high after reset without a start");
      if (ctl_issue) fail("ctl_issue high after reset without a start");
    end
    quiet_ready();
    check_reset_values();
    apply_cfg(1'b0);
    step(1500);
    start_engine();
    wait_primed();
    run_until(1200);
    check_counters(0);
  endtask

  task automatic test_config();
    logic [31:0] value;
    logic [31:0] low_word;
    logic [31:0] high_word;
    int          k;
    int          other;
    logic [31:0] other_high;
    int          ratio;
    logic [9:0]  base;
    load_case("eng_aligned");
    power_up();
    check_reset_values();

    // unmapped words
    cfg_read_rejected(10'(8 * processes) + RATIO);
    cfg_write_rejected(10'(8 * processes) + AMPLITUDE, 32'd1);
    for (int p = 0; p < processes; p++) begin
      cfg_read_rejected(10'(8 * p + 7));
      cfg_write_rejected(10'(8 * p + 7), pick_word());
    end
    cfg_read_rejected(10'h0FF);
    cfg_write_rejected(10'h0FF, pick_word());
    cfg_read_rejected(10'h204);
    cfg_write_rejected(10'h204, pick_word());
    cfg_read_rejected(10'h2FF);
    cfg_read_rejected(10'h300);
    cfg_write_rejected(10'h3FF, pick_word());

    // read-only words refuse writes and keep their values
    for (int p = 0; p < processes; p++) begin
      cfg_write_rejected(10'(8 * p) + STEP_LO, pick_word());
      cfg_write_rejected(10'(8 * p) + STEP_HI, pick_word());
    end
    cfg_write_rejected(STATUS, 32'hFFFF_FFFF);
    cfg_write_rejected(UPDATES, 32'h0000_1234);
    cfg_write_rejected(LATE, 32'h0000_0011);
    cfg_write_rejected(EPOCHS, 32'h0000_0003);
    check_reset_values();

    // shadow read-back
    for (int p = 0; p < processes; p++) begin
      base = 10'(8 * p);
      value = 32'(pick(65536));
      cfg_write_ok(base + AMPLITUDE, value);
      cfg_expect(base + AMPLITUDE, value);
      value = 32'(pick(4));
      cfg_write_ok(base + PROFILE, value);
      cfg_expect(base + PROFILE, value);
      value = pick_word();
      cfg_write_ok(base + SEED_LO, value);
      cfg_expect(base + SEED_LO, value);
      value = pick_word();
      cfg_write_ok(base + SEED_HI, value);
      cfg_expect(base + SEED_HI, value);
      cfg_write_ok(base + AMPLITUDE, 32'hABCD_0000 | 32'(p));
      cfg_expect(base + AMPLITUDE, 32'(p), 32'h0000_FFFF);
      cfg_write_ok(base + PROFILE, 32'hFFFF_FFF0 | 32'(p % 4));
      cfg_expect(base + PROFILE, 32'(p % 4), 32'h3);
      check_ratio(p, 8 + pick((1 << 20) - 7));
    end

    // step at the ratios of the cases
    check_ratio(0, 8);
    check_ratio(1, 10);
    check_ratio(2, 1044525);
    check_ratio(3, 1 << 20);
    check_ratio(4, 9);

    // ratios out of range leave ratio and step alone
    for (int i = 0; i < 4; i++) begin
      ratio = (i == 0) ? 0 : (i == 1) ? 7 : (i == 2) ? (1 << 20) + 1 : (1 << 21) - 1;
      cfg_write_rejected(RATIO + 10'd24, 32'(ratio));
    end
    cfg_expect(RATIO + 10'd24, 32'(1 << 20));
    cfg_expect(STEP_LO + 10'd24, 32'h1000_0000);
    cfg_expect(STEP_HI + 10'd24, 32'h0);

    // table staging, low half first
    k = pick(128);
    low_word = pick_word();
    high_word = pick_word();
    cfg_write_ok(table_word(k, 0), low_word);
    cfg_write_ok(table_word(k, 1), high_word);
    cfg_expect(table_word(k, 0), low_word);
    cfg_expect(table_word(k, 1), high_word);
    value = pick_word();
    cfg_write_ok(table_word(k, 0), value);
    cfg_expect(table_word(k, 0), low_word);
    cfg_expect(table_word(k, 1), high_word);
    low_word = value;

    // other accesses between the halves leave the staged half alone
    cfg_write_ok(PROFILE, 32'd2);
    cfg_write_ok(SEED_HI + 10'd8, pick_word());
    cfg_write_rejected(STEP_HI, pick_word());
    cfg_read(table_word((k + 1) % 128, 0), value);
    high_word = pick_word();
    cfg_write_ok(table_word(k, 1), high_word);
    cfg_expect(table_word(k, 0), low_word);
    cfg_expect(table_word(k, 1), high_word);
    // a high half takes the low half staged last, whichever word it names
    other = (k + 1 + pick(126)) % 128;
    value = pick_word();
    other_high = pick_word();
    cfg_write_ok(table_word(k, 0), value);
    cfg_write_ok(table_word(other, 1), other_high);
    cfg_expect(table_word(other, 0), value);
    cfg_expect(table_word(other, 1), other_high);
    cfg_expect(table_word(k, 0), low_word);
    cfg_expect(table_word(k, 1), high_word);

    for (int edge_word = 0; edge_word < 128; edge_word += 127) begin
      cfg_write_ok(table_word(edge_word, 0), 32'h5555_0000 | 32'(edge_word));
      cfg_write_ok(table_word(edge_word, 1), 32'hAAAA_0000 | 32'(edge_word));
      cfg_expect(table_word(edge_word, 0), 32'h5555_0000 | 32'(edge_word));
      cfg_expect(table_word(edge_word, 1), 32'hAAAA_0000 | 32'(edge_word));
    end

    // reset clears the shadows and keeps the table
    reset_engine(10);
    check_reset_values();
    if (k != 0 && k != 127) begin
      cfg_expect(table_word(k, 0), low_word);
      cfg_expect(table_word(k, 1), high_word);
    end

    apply_cfg(1'b1);
    start_engine();
    wait_primed();
    run_until(512);
    check_counters(0);
  endtask

  task automatic reset_during_access(input int round);
    int          process = pick(processes);
    int          delay;
    logic [9:0]  address;
    logic [31:0] data = pick_word();
    bit          write = 1'b1;
    logic [31:0] rdata;
    bit          error;
    bit          cut;
    case (round % 4)
      0: begin
        address = 10'(8 * process) + RATIO;
        data = 32'(9 + pick(100000));
        delay = 1 + pick(56);
      end
      1: begin
        address = 10'(8 * process) + SEED_HI;
        delay = 1 + pick(8);
      end
      2: begin
        address = 10'(8 * process) + AMPLITUDE;
        data = 32'(1 + pick(65535));
        delay = 1 + pick(8);
      end
      default: begin
        address = STATUS;
        write = 1'b0;
        delay = 1 + pick(8);
      end
    endcase
    fork
      cfg_access(write, address, data, rdata, error, cut);
      begin
        repeat (delay + 1) drive_edge();
        rst_n = 1'b0;
        repeat (4 + pick(12)) drive_edge();
        rst_n = 1'b1;
      end
    join
    step(2);
    cfg_expect(10'(8 * process) + RATIO, 32'd8);
    cfg_expect(10'(8 * process) + STEP_HI, 32'h2000);
    cfg_expect(10'(8 * process) + SEED_HI, 32'd0);
    cfg_expect(10'(8 * process) + AMPLITUDE, 32'd0);
    cfg_expect(STATUS, 32'd0);
  endtask

  // Reset in every cycle of a config access, from the cycle after its request to the cycle after its
  // answer, each at the bench's shortest reset.
  task automatic reset_sweep(input bit ratio_write);
    logic [31:0] rdata;
    bit          error;
    bit          cut;
    longint      begun;
    int          length;
    int          process;
    logic [9:0]  address;

    begun = cycle;
    cfg_access(1'b1, ratio_write ? RATIO : AMPLITUDE, ratio_write ? 32'd1000 : 32'd77, rdata, error, cut);
    length = int'(cycle - begun);
    if (error || cut) fail("undisturbed access of the reset sweep rejected");
    reset_engine(4);

    for (int delay = 1; delay <= length; delay++) begin
      process = delay % processes;
      address = 10'(8 * process) + (ratio_write ? RATIO : AMPLITUDE);
      fork
        cfg_access(1'b1, address, ratio_write ? 32'(9 + delay) : 32'(100 + delay), rdata, error, cut);
        begin
          repeat (delay + 1) drive_edge();
          rst_n = 1'b0;
          repeat (4) drive_edge();
          rst_n = 1'b1;
        end
      join
      step(2);
      cfg_expect(10'(8 * process) + RATIO, 32'd8);
      cfg_expect(10'(8 * process) + STEP_LO, 32'd0);
      cfg_expect(10'(8 * process) + STEP_HI, 32'h2000);
      cfg_expect(10'(8 * process) + AMPLITUDE, 32'd0);
      cfg_expect(STATUS, 32'd0);
    end
  endtask

  task automatic test_reset();
    int          table_pair = -1;
    logic [31:0] rdata;
    bit          error;
    bit          cut;
    load_case("eng_aligned");
    power_up();
    apply_cfg(1'b1);
    start_engine();
    wait_primed();
    ready_percent = 90;
    burst_permille = 10;
    update_budget = 3000;
    run_wanted = 1'b1;

    // reset in mid-traffic, read in the first cycle after it
    wait_issued(200 + pick(1500));
    step(pick(8));
    reset_engine(4 + pick(40), 1'b1);
    quiet_ready();
    check_reset_values();
    for (int i = 0; i + 1 < $size(case_cfg) && case_cfg[i] != END_MARK; i += 2)
      if (table_pair < 0 && is_table(case_cfg[i])) table_pair = i;
    if (table_pair >= 0) cfg_expect(case_cfg[table_pair][9:0], case_cfg[table_pair+1]);

    // reset at random moments of config accesses, then in every cycle of two
    for (int round = 0; round < 4; round++) reset_during_access(round);
    reset_sweep(1'b1);
    reset_sweep(1'b0);

    // write in the first cycle after a reset
    drive_edge();
    rst_n = 1'b0;
    repeat (4) drive_edge();
    rst_n = 1'b1;
    cfg_after_edge(1'b1, 10'(8 * (processes - 1)) + AMPLITUDE, 32'h0000_3C5A, rdata, error, cut);
    if (error || cut) fail($sformatf("write in the first cycle after reset: error %0d, cut %0d", error, cut));
    cfg_expect(10'(8 * (processes - 1)) + AMPLITUDE, 32'h0000_3C5A);

    // the table survives, the rest is configured again
    apply_cfg(1'b0);
    start_engine();
    wait_primed();
    run_until(1000);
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
      "workload": test_workload();
      "stalls":   test_stalls();
      "mixed":    test_mixed();
      "epoch":    test_epoch();
      "restart":  test_restart();
      "gated":    test_gated();
      "config":   test_config();
      "reset":    test_reset();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    step(2);
    finish_run();
  end

endmodule
