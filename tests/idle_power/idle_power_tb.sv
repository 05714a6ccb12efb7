// Runs one engine netlist through a golden case and records switching activity over a window.
`timescale 1ns/1ps
module idle_power_tb;

  // CLOCK
  logic core_clk = 1'b0;

  initial begin
    forever begin
      #0.455 core_clk = 1'b1;
      #0.454 core_clk = 1'b0;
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
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  // SETTINGS
  string  cases = "tests/cases";
  string  case_name = "eng_aligned";
  string  saif = "activity.saif";
  int     freeze_at = -1;                            // run cycle that drops ctl_run, never if negative
  int     epoch_at = -1;                             // run cycle of the ctl_epoch pulse, never if negative
  int     stall_at = -1;                             // run cycle that drops out_ready for good, never if negative
  int     window_at = 1000;                          // run cycle that opens the window
  int     window = 10752;
  bit     stop_at_window = 1'b0;                     // end the run where the window would open
  int     errors = 0;

  // CASE FILES
  localparam logic [31:0] END_MARK = 32'hFFFF_FFFF;
  logic [31:0] case_info [0:7];
  logic [31:0] case_cfg [0:2047];
  logic [31:0] golden [0:65535];
  int          gain_count;
  int          processes;

  // MONITOR
  longint cycle = 0;
  int     run_cycle = -1;
  int     checked = 0;
  int     issued = 0;
  int     window_updates = 0;
  bit     in_window = 1'b0;
  bit     ready_last = 1'b1;                         // out_ready of the cycle before

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (run_cycle >= 0) run_cycle <= run_cycle + 1;
  end

  always @(negedge core_clk) begin
    if (ctl_issue) issued++;
    if (in_window && ctl_issue) window_updates++;
    if (in_window && !out_ready && !out_valid) begin
      if (errors++ < 10) $display("idle_power_tb: out_valid low in cycle %0d of the stall", cycle);
    end
    if (out_valid && ready_last) begin
      if (checked >= gain_count) begin
        if (errors++ < 10) $display("idle_power_tb: gain %0d lies beyond the golden file", checked);
      end else if (out_gain !== golden[checked] || out_proc !== 3'(checked % processes)) begin
        if (errors++ < 10)
          $display("idle_power_tb: update %0d gives process %0d gain %08h, expected process %0d gain %08h",
                   checked, out_proc, out_gain, checked % processes, golden[checked]);
      end
      checked++;
    end
    ready_last = out_ready;
  end

  // STIMULUS
  // Inputs change a quarter period after the rising edge, and the window
  // opens and closes 0.2 ns after a falling edge, where no signal moves.
  task automatic drive_edge();
    @(posedge core_clk);
    #0.227;
  endtask

  task automatic cfg_write_ok(input logic [9:0] address, input logic [31:0] data);
    int waited = 0;
    drive_edge();
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    drive_edge();
    cfg_req = 1'b0;
    forever begin
      @(negedge core_clk);
      if (cfg_ack) break;
      if (++waited > 64) begin
        $display("idle_power_tb: no cfg_ack for word %03h", address);
        errors++;
        break;
      end
    end
    if (cfg_error) begin
      $display("idle_power_tb: write of %08h to word %03h rejected", data, address);
      errors++;
    end
  endtask

  task automatic cfg_read(input logic [9:0] address, output logic [31:0] data);
    int waited = 0;
    drive_edge();
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = address;
    drive_edge();
    cfg_req = 1'b0;
    forever begin
      @(negedge core_clk);
      if (cfg_ack) break;
      if (++waited > 64) begin
        $display("idle_power_tb: no cfg_ack for word %03h", address);
        errors++;
        break;
      end
    end
    data = cfg_rdata;
    if (cfg_error) begin
      $display("idle_power_tb: read of word %03h rejected", address);
      errors++;
    end
  endtask

  task automatic wait_run_cycle(input int target);
    while (run_cycle < target) @(negedge core_clk);
  endtask

  initial begin
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("saif=%s", saif));
    void'($value$plusargs("freeze_at=%d", freeze_at));
    void'($value$plusargs("epoch_at=%d", epoch_at));
    void'($value$plusargs("stall_at=%d", stall_at));
    void'($value$plusargs("window_at=%d", window_at));
    void'($value$plusargs("window=%d", window));
    stop_at_window = $test$plusargs("stop_at_window");

    $readmemh({cases, "/", case_name, ".info.hex"}, case_info);
    $readmemh({cases, "/", case_name, ".cfg.hex"}, case_cfg);
    $readmemh({cases, "/", case_name, ".gain.hex"}, golden);
    gain_count = int'(case_info[0]);
    processes = int'(case_info[2]);
    if (window_at + window > gain_count && freeze_at < 0) begin
      $display("idle_power_tb: FAIL, window ends after the %0d gains of case %s", gain_count, case_name);
      $finish;
    end

    // Activity is recorded from time zero, because the simulator counts the
    // durations of a later $dumpvars from time zero as well. The window is
    // the difference between this run and one that stops where it opens.
    $dumpfile(saif);
    $dumpvars(0, dut);

    // reset and configuration
    repeat (24) drive_edge();
    rst_n = 1'b1;
    for (int i = 0; case_cfg[i] != END_MARK; i += 2) cfg_write_ok(case_cfg[i][9:0], case_cfg[i+1]);

    // start and priming
    drive_edge();
    ctl_start = 1'b1;
    drive_edge();
    ctl_start = 1'b0;
    repeat (4) drive_edge();
    while (!ctl_primed) begin
      @(negedge core_clk);
      if (cycle > 40000) begin
        $display("idle_power_tb: FAIL, ctl_primed not raised by cycle %0d", cycle);
        $finish;
      end
    end
    $display("idle_power_tb: case %s, primed in cycle %0d", case_name, cycle);

    // run, freeze and window
    drive_edge();
    ctl_run = 1'b1;
    run_cycle = 0;
    fork
      if (freeze_at >= 0) begin
        wait_run_cycle(freeze_at);
        drive_edge();
        ctl_run = 1'b0;
        $display("idle_power_tb: ctl_run low from cycle %0d", cycle);
      end

      // The top sends an epoch 32 updates ahead of the largest count, so a
      // freeze soon after leaves it pending.
      if (epoch_at >= 0) begin
        logic [31:0] status;
        wait_run_cycle(epoch_at);
        drive_edge();
        ctl_epoch = 1'b1;
        ctl_target = 16'(issued + 32);
        $display("idle_power_tb: epoch for update %0d in cycle %0d", ctl_target, cycle);
        drive_edge();
        ctl_epoch = 1'b0;
        wait_run_cycle(freeze_at + 200);
        cfg_read(10'h200, status);
        $display("idle_power_tb: engine status %02h in cycle %0d", status[7:0], cycle);
        if (status[1] || !status[2]) begin
          $display("idle_power_tb: FAIL, the engine is not frozen with its epoch pending");
          errors++;
        end
        if (run_cycle >= window_at) begin
          $display("idle_power_tb: FAIL, the status read ends after the window opens");
          errors++;
        end
      end

      // Held until the end, as a lane stalled by its consumer.
      if (stall_at >= 0) begin
        wait_run_cycle(stall_at);
        drive_edge();
        out_ready = 1'b0;
        $display("idle_power_tb: out_ready low from cycle %0d", cycle);
      end

      begin
        wait_run_cycle(window_at);
        #0.2 in_window = 1'b1;
        $display("idle_power_tb: window opens in cycle %0d at %0t", cycle, $time);
        if (stop_at_window) begin
          $display("idle_power_tb: %0d gains checked, %0d errors, stopped at the window", checked, errors);
          $display("idle_power_tb: %s", (errors == 0) ? "PASS" : "FAIL");
          $finish;
        end
      end
    join
    wait_run_cycle(window_at + window);
    #0.2 in_window = 1'b0;

    $display("idle_power_tb: window of %0d cycles closes in cycle %0d with %0d updates issued",
             window, cycle, window_updates);
    $display("idle_power_tb: %0d gains checked against the golden file, %0d errors", checked, errors);
    if (errors == 0 && checked > 0) $display("idle_power_tb: PASS");
    else $display("idle_power_tb: FAIL");
    $finish;
  end

endmodule
