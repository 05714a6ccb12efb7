// Resets the engine from an unknown state with idle inputs and watches its control outputs.
`timescale 1ns/100fs
module engine_reset_tb;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b1;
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

  always #0.4545 core_clk = ~core_clk;

  fcg_engine dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .ctl_start  (1'b0),
    .ctl_run    (1'b0),
    .ctl_epoch  (1'b0),
    .ctl_target (16'd0),
    .ctl_primed (ctl_primed),
    .ctl_issue  (ctl_issue),
    .cfg_req    (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   (10'd0),
    .cfg_wdata  (32'd0),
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

  // RESET SEQUENCE
  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 2;
    if (!$value$plusargs("run_cycles=%d", run_cycles)) run_cycles = 3000;
    if (!$value$plusargs("deadline=%d", deadline)) deadline = 2;

    wait (cycle == 0);
    #0.1 rst_n = 1'b0;
    wait (cycle == reset_cycles);
    #0.1 rst_n = 1'b1;
    wait (cycle == reset_cycles + run_cycles);
    #0.1;

    $display("engine: rst_n low in cycles 0 to %0d, watched to cycle %0d", reset_cycles - 1, cycle);
    $display("engine: control outputs last unknown in cycle %0d, known from cycle %0d (limit %0d)",
             last_unknown, last_unknown + 1, deadline);
    $display("engine: outputs at the end primed=%b issue=%b ack=%b error=%b valid=%b",
             ctl_primed, ctl_issue, cfg_ack, cfg_error, out_valid);
    if (late_unknowns == 0) begin
      $display("PASS engine");
    end else begin
      $display("FAIL engine: %0d unknown control values from cycle %0d on", late_unknowns, deadline);
    end
    $finish;
  end

endmodule
