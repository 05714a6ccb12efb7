// Resets the engine from an unknown state, then writes and reads a register
// on the config bus, starts a run and resets it again while running, watching
// its control outputs in every cycle.
`timescale 1ns/100fs
module engine_reset_tb;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ctl_start = 1'b0;
  logic        ctl_run = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [9:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire         ctl_primed;
  wire         ctl_issue;
  wire         cfg_ack;
  wire         cfg_error;
  wire         out_valid;
  wire  [31:0] cfg_rdata;
  wire  [31:0] out_gain;
  wire  [2:0]  out_proc;
  wire  [3:0]  scan_out;

  integer reset_cycles;
  integer run_cycles;
  integer deadline;
  integer cycle = -1;
  integer last_unknown = -1;
  integer late_unknowns = 0;
  integer requests = 0;
  integer request_misses = 0;
  integer run_misses = 0;

  // AMPLITUDE of process 0.
  localparam logic [9:0] AMPLITUDE = 10'd1;

  always #0.4545 core_clk = ~core_clk;

  fcg_engine dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .ctl_start  (ctl_start),
    .ctl_run    (ctl_run),
    .ctl_epoch  (1'b0),
    .ctl_target (16'd0),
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
    .out_ready  (1'b1),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  wire [4:0] control = {ctl_primed, ctl_issue, cfg_ack, cfg_error, out_valid};

  // CYCLE COUNT
  // Cycle n starts at rising edge n.
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // WATCH
  // Every change of a control output is checked, and the value in the middle
  // of every cycle as well.
  always @(control or negedge core_clk) begin
    if ($isunknown(control)) begin
      last_unknown = cycle;
      if (cycle >= deadline) begin
        late_unknowns = late_unknowns + 1;
        if (late_unknowns <= 10) begin
          $display("FAIL engine: control outputs %b (primed issue ack error valid) in cycle %0d at %0t",
                   control, cycle, $realtime);
        end
      end
    end
  end

  // CONFIG BUS
  // One request pulse, then the answer within the interface's 2 to 60 cycles.
  task automatic request(input string what, input bit write, input logic [9:0] address,
                         input logic [31:0] data, input logic [31:0] expected);
    int waited;
    requests = requests + 1;
    @(posedge core_clk);
    #0.1 cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = write ? data : '0;
    @(posedge core_clk);
    #0.1 cfg_req = 1'b0;
    for (waited = 1; waited <= 60 && cfg_ack !== 1'b1; waited++) @(posedge core_clk);
    if (cfg_ack !== 1'b1) begin
      request_misses = request_misses + 1;
      $display("FAIL engine: %s: no cfg_ack in 60 cycles (cfg_ack %b)", what, cfg_ack);
    end else if (cfg_error !== 1'b0 || (!write && cfg_rdata !== expected)) begin
      request_misses = request_misses + 1;
      $display("FAIL engine: %s: cfg_error %b cfg_rdata %h (expected no error, and %h if a read)",
               what, cfg_error, cfg_rdata, expected);
    end else begin
      $display("engine: %s: answered after %0d cycles, cfg_rdata %h", what, waited, cfg_rdata);
    end
    @(posedge core_clk);
  endtask

  // RESET SEQUENCE
  initial begin
    int waited;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 2;
    if (!$value$plusargs("run_cycles=%d", run_cycles)) run_cycles = 3000;
    if (!$value$plusargs("deadline=%d", deadline)) deadline = 2;

    wait (cycle == 0);
    #0.1 rst_n = 1'b0;
    wait (cycle == reset_cycles);
    #0.1 rst_n = 1'b1;
    wait (cycle == reset_cycles + run_cycles);
    #0.1;
    $display("engine: rst_n low in cycles 0 to %0d, idle inputs to cycle %0d", reset_cycles - 1, cycle);
    $display("engine: outputs then primed=%b issue=%b ack=%b error=%b valid=%b",
             ctl_primed, ctl_issue, cfg_ack, cfg_error, out_valid);

    // CONFIG ACCESS AFTER RESET
    request("AMPLITUDE write", 1'b1, AMPLITUDE, 32'h0000_1234, '0);
    request("AMPLITUDE read", 1'b0, AMPLITUDE, '0, 32'h0000_1234);

    // RUN
    @(posedge core_clk);
    #0.1 ctl_start = 1'b1;
    @(posedge core_clk);
    #0.1 ctl_start = 1'b0;
    ctl_run = 1'b1;
    for (waited = 0; waited < 10000 && out_valid !== 1'b1; waited++) @(posedge core_clk);
    if (out_valid !== 1'b1) begin
      run_misses = run_misses + 1;
      $display("FAIL engine: no valid gain 10000 cycles after the start (primed %b)", ctl_primed);
    end else begin
      $display("engine: first valid gain %0d cycles after the start", waited);
    end
    repeat (200) @(posedge core_clk);

    // RESET WHILE RUNNING
    #0.1 rst_n = 1'b0;
    repeat (reset_cycles) @(posedge core_clk);
    #0.1 rst_n = 1'b1;
    ctl_run = 1'b0;
    repeat (4) @(posedge core_clk);
    request("AMPLITUDE read after the second reset", 1'b0, AMPLITUDE, '0, 32'h0);
    repeat (20) @(posedge core_clk);

    $display("engine: control outputs last unknown in cycle %0d, known from cycle %0d (limit %0d), watched to cycle %0d",
             last_unknown, last_unknown + 1, deadline, cycle);
    $display("engine: %0d of %0d config requests missed, %0d run misses, %0d unknown control values",
             request_misses, requests, run_misses, late_unknowns);
    if (late_unknowns == 0 && request_misses == 0 && run_misses == 0) begin
      $display("PASS engine");
    end else begin
      $display("FAIL engine");
    end
    $finish;
  end

endmodule
