// Runs the top netlist with behavioural engines through a golden case and records switching activity over a window.
`timescale 1ns/1ps
module idle_power_top_tb;

  localparam int LANES = 8;
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_MAP = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h000C;
  localparam logic [15:0] ENGINE_STATUS = 16'h0800;   // word 0x200 of an engine region

  // CLOCKS
  logic core_clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    forever begin
      #0.455 core_clk = 1'b1;
      #0.454 core_clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever #5 pclk = ~pclk;
  end

  // DEVICE UNDER TEST
  logic         core_rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [15:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [3:0]   pstrb = '0;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  logic         seq_start = 1'b0;
  logic         seq_freeze = 1'b1;
  logic         seq_epoch = 1'b0;
  wire  [255:0] gain_data;
  wire  [47:0]  gain_pid;
  wire  [7:0]   gain_valid;
  logic [7:0]   gain_ready = '1;
  wire  [34:0]  scan_out;

  ebino_fcg dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .pstrb      (pstrb),
    .pprot      (3'd0),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .seq_start  (seq_start),
    .seq_freeze (seq_freeze),
    .seq_epoch  (seq_epoch),
    .gain_data  (gain_data),
    .gain_pid   (gain_pid),
    .gain_valid (gain_valid),
    .gain_ready (gain_ready),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (35'd0),
    .scan_out   (scan_out)
  );

  // SETTINGS
  string  cases = "tests/cases";
  string  case_name = "top_aligned";
  string  saif = "activity.saif";
  int     freeze_at = -1;                            // run cycle that raises seq_freeze, never if negative
  int     epoch_at = -1;                             // run cycle that raises seq_epoch, never if negative
  int     stall_at = -1;                             // run cycle that drops gain_ready of the stalled lanes
  logic [7:0] stall_lanes = '0;                      // lanes held stalled from stall_at
  int     window_at = 1000;                          // run cycle that opens the window
  int     window = 3072;
  bit     stop_at_window = 1'b0;                     // end the run where the window would open
  int     errors = 0;

  // CASE FILES
  localparam logic [31:0] END_MARK = 32'hFFFF_FFFF;
  logic [31:0] case_info [0:7];
  logic [31:0] case_cfg [0:16383];
  logic [31:0] golden [0:131071];
  int          gain_count;
  int          processes;
  logic [23:0] case_map;

  // LANE MONITOR
  // Lane L carries engine map[L], and its k-th gain is update k of that engine.
  longint cycle = 0;
  int     run_cycle = -1;
  int     checked = 0;
  int     window_gains = 0;
  bit     in_window = 1'b0;
  int     lane_index [LANES];

  initial for (int lane = 0; lane < LANES; lane++) lane_index[lane] = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (run_cycle >= 0) run_cycle <= run_cycle + 1;
  end

  always @(negedge core_clk) begin
    int          engine;
    int          index;
    logic [5:0]  pid;
    logic [31:0] expected;
    if (in_window) window_gains += $countones(gain_valid & gain_ready);
    if (in_window && (stall_lanes & ~gain_ready & ~gain_valid) != '0) begin
      if (errors++ < 10) $display("idle_power_top_tb: lanes %02h not stalled in cycle %0d",
                                  stall_lanes & ~gain_ready & ~gain_valid, cycle);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (gain_valid[lane] && gain_ready[lane]) begin
        engine = int'(case_map[3*lane +: 3]);
        index = lane_index[lane];
        pid = {3'(engine), 3'(index % processes)};
        expected = golden[engine * gain_count + index];
        if (index >= gain_count) begin
          if (errors++ < 10) $display("idle_power_top_tb: lane %0d gain %0d lies beyond the golden file", lane, index);
        end else if (gain_data[32*lane +: 32] !== expected || gain_pid[6*lane +: 6] !== pid) begin
          if (errors++ < 10)
            $display("idle_power_top_tb: lane %0d gain %0d is pid %02h %08h, expected pid %02h %08h", lane, index,
                     gain_pid[6*lane +: 6], gain_data[32*lane +: 32], pid, expected);
        end
        lane_index[lane]++;
        checked++;
      end
    end
  end

  // APB MASTER
  // Inputs change on the falling edge of pclk. The answer is taken in the
  // cycle that shows pready, and the access ends on the next rising edge.
  task automatic apb_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited = 0;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : '0;
    pstrb = write ? 4'b1111 : 4'b0000;
    @(negedge pclk);
    penable = 1'b1;
    do begin
      @(negedge pclk);
      if (++waited > 40) begin
        $display("idle_power_top_tb: FAIL, APB access to %04h hangs", address);
        $finish;
      end
    end while (!pready);
    read_data = prdata;
    error = pslverr;
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write_ok(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error) begin
      $display("idle_power_top_tb: write of %08h to %04h answered PSLVERR", data, address);
      errors++;
    end
  endtask

  // STIMULUS
  // The seq_* inputs change a quarter period after the rising edge, and the
  // window opens and closes 0.2 ns after a falling edge of core_clk.
  task automatic drive_edge();
    @(posedge core_clk);
    #0.227;
  endtask

  task automatic wait_run_cycle(input int target);
    while (run_cycle < target) @(negedge core_clk);
  endtask

  initial begin
    logic [31:0] data;
    logic        error;
    int          last_run;

    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("saif=%s", saif));
    void'($value$plusargs("freeze_at=%d", freeze_at));
    void'($value$plusargs("epoch_at=%d", epoch_at));
    void'($value$plusargs("stall_at=%d", stall_at));
    void'($value$plusargs("stall_lanes=%h", stall_lanes));
    void'($value$plusargs("window_at=%d", window_at));
    void'($value$plusargs("window=%d", window));
    stop_at_window = $test$plusargs("stop_at_window");

    $readmemh({cases, "/", case_name, ".info.hex"}, case_info);
    $readmemh({cases, "/", case_name, ".cfg.hex"}, case_cfg);
    gain_count = int'(case_info[0]);
    processes = int'(case_info[2]);
    case_map = case_info[4][23:0];
    $readmemh({cases, "/", case_name, ".gain.hex"}, golden, 0, LANES * gain_count - 1);
    last_run = (freeze_at >= 0 && freeze_at < window_at + window) ? freeze_at : window_at + window;
    if (last_run > gain_count) begin
      $display("idle_power_top_tb: FAIL, window ends after the %0d gains of case %s", gain_count, case_name);
      $finish;
    end

    // Activity is recorded from time zero, because the simulator counts the
    // durations of a later $dumpvars from time zero as well. The window is
    // the difference between this run and one that stops where it opens.
    $dumpfile(saif);
    $dumpvars(0, dut);

    // resets
    repeat (60) drive_edge();
    presetn = 1'b1;
    repeat (4) drive_edge();
    core_rst_n = 1'b1;
    for (int attempt = 0; ; attempt++) begin
      apb_access(1'b0, REG_ID, '0, data, error);
      if (!error) break;
      if (attempt == 50) begin
        $display("idle_power_top_tb: FAIL, the core never leaves reset on APB");
        $finish;
      end
    end

    // configuration
    for (int i = 0; case_cfg[i] != END_MARK; i += 2) apb_write_ok(case_cfg[i][15:0], case_cfg[i+1]);
    apb_write_ok(REG_MAP, {8'h00, case_map});

    // start and priming, frozen
    drive_edge();
    seq_start = 1'b1;
    repeat (2) drive_edge();
    seq_start = 1'b0;
    repeat (120) drive_edge();
    forever begin
      apb_access(1'b0, REG_STATUS, '0, data, error);
      if (!error && data[1] && !data[2]) break;
      if (cycle > 60000) begin
        $display("idle_power_top_tb: FAIL, the engines are not primed by cycle %0d", cycle);
        $finish;
      end
      repeat (200) drive_edge();
    end
    $display("idle_power_top_tb: case %s, primed in cycle %0d", case_name, cycle);
    for (int lane = 0; lane < LANES; lane++) begin
      if (stall_lanes[lane]) begin
        $display("idle_power_top_tb: lane %0d stalled, carries engine %0d", lane, case_map[3*lane +: 3]);
      end
    end

    // run, freeze and window
    drive_edge();
    seq_freeze = 1'b0;
    run_cycle = 0;
    fork
      if (freeze_at >= 0) begin
        wait_run_cycle(freeze_at);
        drive_edge();
        seq_freeze = 1'b1;
        $display("idle_power_top_tb: seq_freeze high from cycle %0d", cycle);
      end

      // An epoch shortly before the freeze reaches every engine while it
      // runs, and its commit count lies 32 updates ahead, so the freeze
      // leaves it pending.
      if (epoch_at >= 0) begin
        wait_run_cycle(epoch_at);
        drive_edge();
        seq_epoch = 1'b1;
        $display("idle_power_top_tb: seq_epoch high from cycle %0d", cycle);
        repeat (2) drive_edge();
        seq_epoch = 1'b0;
        wait_run_cycle(freeze_at + 200);
        apb_access(1'b0, REG_STATUS, '0, data, error);
        $display("idle_power_top_tb: top status %02h", data[7:0]);
        if (error || data[0] || !data[3]) begin
          $display("idle_power_top_tb: FAIL, the top is not frozen with an epoch pending");
          errors++;
        end
        for (int engine = 0; engine < LANES; engine++) begin
          apb_access(1'b0, ENGINE_STATUS + 16'((engine + 1) << 12), '0, data, error);
          $display("idle_power_top_tb: engine %0d status %02h in cycle %0d", engine, data[7:0], cycle);
          if (error || data[1] || !data[2]) begin
            $display("idle_power_top_tb: FAIL, engine %0d is not frozen with its epoch pending", engine);
            errors++;
          end
        end
        if (run_cycle >= window_at) begin
          $display("idle_power_top_tb: FAIL, the status reads end after the window opens");
          errors++;
        end
      end

      // Held until the end, as a consumer that stops taking gains.
      if (stall_at >= 0) begin
        wait_run_cycle(stall_at);
        drive_edge();
        gain_ready = ~stall_lanes;
        $display("idle_power_top_tb: gain_ready %02h from cycle %0d", gain_ready, cycle);
      end

      begin
        wait_run_cycle(window_at);
        #0.2 in_window = 1'b1;
        $display("idle_power_top_tb: window opens in cycle %0d at %0t", cycle, $time);
        if (stop_at_window) begin
          $display("idle_power_top_tb: %0d gains checked, %0d errors, stopped at the window", checked, errors);
          $display("idle_power_top_tb: %s", (errors == 0) ? "PASS" : "FAIL");
          $finish;
        end
      end
    join
    wait_run_cycle(window_at + window);
    #0.2 in_window = 1'b0;

    $display("idle_power_top_tb: window of %0d cycles closes in cycle %0d with %0d gains delivered",
             window, cycle, window_gains);
    $display("idle_power_top_tb: %0d gains checked against the golden file, %0d errors", checked, errors);
    if (errors == 0 && checked > 0) $display("idle_power_top_tb: PASS");
    else $display("idle_power_top_tb: FAIL");
    $finish;
  end

endmodule
