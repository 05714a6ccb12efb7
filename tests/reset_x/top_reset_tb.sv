// Resets the top from an unknown state with idle inputs and watches its control outputs.
`timescale 1ns/100fs
module top_reset_tb;

  logic         core_clk = 1'b0;
  logic         pclk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic [15:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [3:0]   pstrb = '0;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  wire  [255:0] gain_data;
  wire  [47:0]  gain_pid;
  wire  [7:0]   gain_valid;
  wire  [34:0]  scan_out;

  real    core_reset_ns;
  real    apb_reset_ns;
  integer run_cycles;
  integer core_deadline;
  integer apb_deadline;
  integer core_cycle = -1;
  integer apb_cycle = -1;
  integer engine_deadline;
  integer core_last_unknown = -1;
  integer engine_last_unknown = -1;
  integer apb_last_unknown = -1;
  integer late_unknowns = 0;

  always #0.4545 core_clk = ~core_clk;
  always #5 pclk = ~pclk;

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
    .seq_start  (1'b0),
    .seq_freeze (1'b0),
    .seq_epoch  (1'b0),
    .gain_data  (gain_data),
    .gain_pid   (gain_pid),
    .gain_valid (gain_valid),
    .gain_ready (8'hff),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (35'd0),
    .scan_out   (scan_out)
  );

  wire [1:0] apb_control = {pready, pslverr};

  // Control outputs of the eight engines, five per engine (primed, issue,
  // ack, error, valid).
  wire [39:0] engine_control = {
    dut.ctl_primed, dut.ctl_issue, dut.cfg_ack, dut.cfg_error, dut.out_valid
  };

  // CYCLE COUNTS
  // Cycle n of each clock starts at its rising edge n. Both resets fall
  // shortly after rising edge 0 of their own clock.
  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge pclk) apb_cycle <= apb_cycle + 1;

  // WATCH
  always @(gain_valid or negedge core_clk) begin
    if ($isunknown(gain_valid)) begin
      core_last_unknown = core_cycle;
      if (core_cycle >= core_deadline) begin
        late_unknowns = late_unknowns + 1;
        if (late_unknowns <= 10) begin
          $display("FAIL top: gain_valid %b in core cycle %0d at %0t", gain_valid, core_cycle, $realtime);
        end
      end
    end
  end

  always @(engine_control or negedge core_clk) begin
    if ($isunknown(engine_control)) begin
      engine_last_unknown = core_cycle;
      if (core_cycle >= engine_deadline) begin
        late_unknowns = late_unknowns + 1;
        if (late_unknowns <= 10) begin
          $display("FAIL top: engine control outputs %h in core cycle %0d at %0t", engine_control, core_cycle, $realtime);
        end
      end
    end
  end

  always @(apb_control or negedge pclk) begin
    if ($isunknown(apb_control)) begin
      apb_last_unknown = apb_cycle;
      if (apb_cycle >= apb_deadline) begin
        late_unknowns = late_unknowns + 1;
        if (late_unknowns <= 10) begin
          $display("FAIL top: pready %b pslverr %b in pclk cycle %0d at %0t", pready, pslverr, apb_cycle, $realtime);
        end
      end
    end
  end

  // RESETS
  initial begin
    if (!$value$plusargs("run_cycles=%d", run_cycles)) run_cycles = 3000;
    if (!$value$plusargs("core_deadline=%d", core_deadline)) core_deadline = 5;
    if (!$value$plusargs("engine_deadline=%d", engine_deadline)) engine_deadline = 6;
    if (!$value$plusargs("apb_deadline=%d", apb_deadline)) apb_deadline = 3;
    if (!$value$plusargs("core_reset_ns=%f", core_reset_ns)) core_reset_ns = 40.0;
    if (!$value$plusargs("apb_reset_ns=%f", apb_reset_ns)) apb_reset_ns = 30.0;

    fork
      begin
        wait (core_cycle == 0);
        #0.1 core_rst_n = 1'b0;
        #(core_reset_ns) core_rst_n = 1'b1;
      end
      begin
        wait (apb_cycle == 0);
        #0.1 presetn = 1'b0;
        #(apb_reset_ns) presetn = 1'b1;
      end
    join

    wait (core_cycle == run_cycles);
    #0.1;
    $display("top: core_rst_n low for %0.1f ns from core cycle 0, presetn low for %0.1f ns from pclk cycle 0",
             core_reset_ns, apb_reset_ns);
    $display("top: gain_valid last unknown in core cycle %0d, known from cycle %0d (limit %0d), watched to cycle %0d",
             core_last_unknown, core_last_unknown + 1, core_deadline, core_cycle);
    $display("top: engine control outputs last unknown in core cycle %0d, known from cycle %0d (limit %0d)",
             engine_last_unknown, engine_last_unknown + 1, engine_deadline);
    $display("top: pready and pslverr last unknown in pclk cycle %0d, known from cycle %0d (limit %0d), watched to cycle %0d",
             apb_last_unknown, apb_last_unknown + 1, apb_deadline, apb_cycle);
    $display("top: request toggle %b, acknowledge toggle %b", dut.request_toggle, dut.acknowledge_toggle);
    if (late_unknowns == 0) begin
      $display("PASS top");
    end else begin
      $display("FAIL top: %0d unknown control values after the reset took effect", late_unknowns);
    end

    // ACCESS AFTER RESET
    // Not part of the verdict. It shows what an access meets while the
    // request toggle, which has no reset, is still unknown.
    @(posedge pclk);
    paddr <= 16'h0000;
    pwrite <= 1'b0;
    psel <= 1'b1;
    @(posedge pclk);
    penable <= 1'b1;
    for (int n = 0; n < 40; n++) begin
      @(posedge pclk);
      if (pready !== 1'b0) begin
        $display("NOTE top: ID read after reset ends after %0d pclk cycles with pready %b pslverr %b prdata %h",
                 n + 1, pready, pslverr, prdata);
        break;
      end
      if (n == 39) begin
        $display("NOTE top: ID read after reset has no pready after 40 pclk cycles (pready %b pslverr %b)",
                 pready, pslverr);
      end
    end
    $finish;
  end

endmodule
