// Shifts a random pattern through the four engine chains in scan mode.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 4;

  logic              core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  integer            cycles;
  integer            seed;
  integer            trace;
  string             trace_name;

  always #2.5 core_clk = ~core_clk;

  // FUNCTIONAL INPUTS AT IDLE
  fcg_engine dut (
    .core_clk   (core_clk),
    .rst_n      (1'b1),
    .ctl_start  (1'b0),
    .ctl_run    (1'b0),
    .ctl_epoch  (1'b0),
    .ctl_target (16'd0),
    .ctl_primed (),
    .ctl_issue  (),
    .cfg_req    (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   (10'd0),
    .cfg_wdata  (32'd0),
    .cfg_ack    (),
    .cfg_error  (),
    .cfg_rdata  (),
    .out_gain   (),
    .out_proc   (),
    .out_valid  (),
    .out_ready  (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // SHIFT AND RECORD
  // Line n holds the outputs after n shift edges and the inputs that edge
  // n + 1 takes. The first line is written before the first edge.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 2000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace=%s", trace_name)) trace_name = "scan_shift.trace";
    trace = $fopen(trace_name, "w");

    for (int n = 0; n < cycles; n++) begin
      if (n == 0) begin
        #1;
      end else begin
        @(negedge core_clk);
      end
      scan_in = $random(seed);
      $fdisplay(trace, "%0d %b %b", n, scan_out, scan_in);
    end

    $fclose(trace);
    $finish;
  end

endmodule
