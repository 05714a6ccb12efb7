// Resets the top from an unknown state, accesses it over APB, starts a run,
// then resets each side alone and accesses it again, watching every control
// output in every cycle.
//
// Plusargs:
//   scenario=0  core_rst_n and presetn low together
//   scenario=1  core_rst_n first, then presetn alone once the core runs
//   scenario=2  presetn first, then core_rst_n alone
//   set_toggles=1 (scenario 0 only) forces the request and acknowledge
//     toggles and their synchronizers to 0 while both resets are low, the
//     measure of the integration notes, section "Resets"
// Both resets are held low for the specification's minimum lengths (section
// "Clocks, resets and modes"): 40 ns and 30 ns.
`timescale 1ns/100fs
module top_reset_tb;
  import fcg_pkg::*;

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
  logic         seq_start = 1'b0;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  wire  [255:0] gain_data;
  wire  [47:0]  gain_pid;
  wire  [7:0]   gain_valid;
  wire  [34:0]  scan_out;

  localparam logic [31:0] ID_VALUE = {16'h4643, 8'(ENGINES), 8'(PROCESSES)};
  localparam logic [31:0] MAP_RESET = 32'h00FAC688;
  // Lane L from engine 7 - L.
  localparam logic [31:0] MAP_REVERSED = {8'h00, 3'd0, 3'd1, 3'd2, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};
  // AMPLITUDE of process 0 in engine 3 (region 4, word 1).
  localparam logic [15:0] ENGINE_AMPLITUDE = 16'h4004;
  localparam int ACCESS_TIMEOUT = 40;
  // The bounds of the specification, section "Clocks, resets and modes",
  // counted from the setup cycle to the answer, both included: 12 pclk
  // cycles once the crossing is idle, 24 for the first access after presetn.
  localparam int BOUND_IDLE = 12;
  localparam int BOUND_AFTER_APB_RESET = 24;

  integer scenario;
  integer set_toggles;
  real    core_reset_ns;
  real    apb_reset_ns;
  integer core_deadline;
  integer engine_deadline;
  integer apb_deadline;
  integer core_cycle = -1;
  integer apb_cycle = -1;
  integer core_judged_from = 32'h7fffffff;
  integer engine_judged_from = 32'h7fffffff;
  integer apb_judged_from = 32'h7fffffff;
  integer core_last_unknown = -1;
  integer engine_last_unknown = -1;
  integer apb_last_unknown = -1;
  integer late_unknowns = 0;
  integer accesses = 0;
  integer access_misses = 0;
  integer run_misses = 0;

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
    .seq_start  (seq_start),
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
  // Cycle n of each clock starts at its rising edge n.
  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge pclk) apb_cycle <= apb_cycle + 1;

  // WATCH
  // Each output is judged from its deadline after the first fall of its
  // reset, in every cycle after that, later resets included.
  always @(gain_valid or negedge core_clk) begin
    if ($isunknown(gain_valid)) begin
      core_last_unknown = core_cycle;
      if (core_cycle >= core_judged_from) begin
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
      if (core_cycle >= engine_judged_from) begin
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
      if (apb_cycle >= apb_judged_from) begin
        late_unknowns = late_unknowns + 1;
        if (late_unknowns <= 10) begin
          $display("FAIL top: pready %b pslverr %b in pclk cycle %0d at %0t", pready, pslverr, apb_cycle, $realtime);
        end
      end
    end
  end

  // RESETS
  // Each reset falls 0.1 ns after a rising edge of its own clock.
  task automatic core_reset_pulse();
    @(posedge core_clk);
    #0.1 core_rst_n = 1'b0;
    if (core_judged_from == 32'h7fffffff) begin
      core_judged_from = core_cycle + core_deadline;
      engine_judged_from = core_cycle + engine_deadline;
    end
    $display("top: core_rst_n low for %0.1f ns from core cycle %0d", core_reset_ns, core_cycle);
    #(core_reset_ns) core_rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse();
    @(posedge pclk);
    #0.1 presetn = 1'b0;
    if (apb_judged_from == 32'h7fffffff) begin
      apb_judged_from = apb_cycle + apb_deadline;
    end
    $display("top: presetn low for %0.1f ns from pclk cycle %0d", apb_reset_ns, apb_cycle);
    #(apb_reset_ns) presetn = 1'b1;
  endtask

  // The measure of the integration notes: both toggles and the flops of
  // their synchronizers take one value while both resets are low.
  task automatic set_toggles_in_reset();
    wait (!core_rst_n && !presetn);
    force dut.u_apb_slave.request_toggle = 1'b0;
    force dut.u_apb_slave.u_acknowledge_sync.stage_first = 1'b0;
    force dut.u_apb_slave.u_acknowledge_sync.stage_second = 1'b0;
    force dut.u_core_regs.acknowledge_toggle = 1'b0;
    force dut.u_core_regs.u_request_sync.stage_first = 1'b0;
    force dut.u_core_regs.u_request_sync.stage_second = 1'b0;
    wait (presetn);
    release dut.u_apb_slave.request_toggle;
    release dut.u_apb_slave.u_acknowledge_sync.stage_first;
    release dut.u_apb_slave.u_acknowledge_sync.stage_second;
    release dut.u_core_regs.acknowledge_toggle;
    release dut.u_core_regs.u_request_sync.stage_first;
    release dut.u_core_regs.u_request_sync.stage_second;
    $display("top: toggles and their synchronizers forced to 0 while both resets were low, released at %0t",
             $realtime);
  endtask

  // APB
  // One access: the setup cycle, then penable until pready, as APB4 asks.
  // The count runs from the setup cycle to the answer, both included. An
  // access with no answer after ACCESS_TIMEOUT cycles is given up (psel
  // falls without an answer) so that the run can go on.
  task automatic apb_access(input string what, input bit write, input logic [15:0] address,
                            input logic [31:0] data, input logic [31:0] expected, input int bound);
    int cycles;
    bit answered;
    accesses = accesses + 1;
    @(posedge pclk);
    paddr <= address;
    pwrite <= write;
    pwdata <= write ? data : '0;
    pstrb <= write ? 4'b1111 : 4'b0000;
    psel <= 1'b1;
    penable <= 1'b0;
    @(posedge pclk);
    penable <= 1'b1;
    answered = 1'b0;
    for (cycles = 2; cycles <= ACCESS_TIMEOUT; cycles++) begin
      @(posedge pclk);
      if (pready === 1'b1) begin
        answered = 1'b1;
        break;
      end
    end
    if (!answered) begin
      access_misses = access_misses + 1;
      $display("FAIL top: %s: no answer in %0d pclk cycles (pready %b pslverr %b prdata %h)",
               what, ACCESS_TIMEOUT, pready, pslverr, prdata);
    end else if (cycles > bound || pslverr !== 1'b0 || (!write && prdata !== expected)) begin
      access_misses = access_misses + 1;
      $display("FAIL top: %s: answered in %0d pclk cycles (bound %0d) with pslverr %b prdata %h (expected OKAY, and %h if a read)",
               what, cycles, bound, pslverr, prdata, expected);
    end else begin
      $display("top: %s: OKAY in %0d pclk cycles (bound %0d), prdata %h", what, cycles, bound, prdata);
    end
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
    pstrb <= 4'b0000;
  endtask

  // A start with every lane ready: every lane must carry gains once the
  // engines have primed.
  task automatic start_run();
    int waited;
    @(posedge core_clk);
    #0.1 seq_start = 1'b1;
    repeat (2) @(posedge core_clk);
    #0.1 seq_start = 1'b0;
    for (waited = 0; waited < 10000 && gain_valid !== 8'hff; waited++) @(posedge core_clk);
    if (gain_valid !== 8'hff) begin
      run_misses = run_misses + 1;
      $display("FAIL top: gain_valid %b 10000 core cycles after the start", gain_valid);
    end else begin
      $display("top: every lane valid %0d core cycles after the start", waited);
    end
    repeat (200) @(posedge core_clk);
    if (gain_valid !== 8'hff) begin
      run_misses = run_misses + 1;
      $display("FAIL top: gain_valid %b 200 core cycles into the run", gain_valid);
    end
  endtask

  task automatic settle();
    repeat (5) @(posedge pclk);
  endtask

  initial begin
    if (!$value$plusargs("scenario=%d", scenario)) scenario = 0;
    if (!$value$plusargs("set_toggles=%d", set_toggles)) set_toggles = 0;
    if (!$value$plusargs("core_deadline=%d", core_deadline)) core_deadline = 5;
    if (!$value$plusargs("engine_deadline=%d", engine_deadline)) engine_deadline = 6;
    if (!$value$plusargs("apb_deadline=%d", apb_deadline)) apb_deadline = 3;
    if (!$value$plusargs("core_reset_ns=%f", core_reset_ns)) core_reset_ns = 40.0;
    if (!$value$plusargs("apb_reset_ns=%f", apb_reset_ns)) apb_reset_ns = 30.0;
    if (scenario < 0 || scenario > 2 || (set_toggles != 0 && scenario != 0)) begin
      $display("FAIL top: scenario %0d with set_toggles %0d is not a run of this bench", scenario, set_toggles);
      $finish;
    end
    case (scenario)
      0: $display("top: scenario 0 (both resets together), set_toggles %0d", set_toggles);
      1: $display("top: scenario 1 (core reset, then APB reset alone), set_toggles %0d", set_toggles);
      default: $display("top: scenario 2 (APB reset, then core reset alone), set_toggles %0d", set_toggles);
    endcase

    // POWER-UP RESET
    case (scenario)
      0: fork
           core_reset_pulse();
           apb_reset_pulse();
           if (set_toggles != 0) set_toggles_in_reset();
         join
      1: begin
           core_reset_pulse();
           #20 apb_reset_pulse();
         end
      default: begin
           apb_reset_pulse();
           #20 core_reset_pulse();
         end
    endcase
    settle();

    // ACCESS AFTER RESET
    apb_access("ID read after reset", 1'b0, 16'h0000, '0, ID_VALUE, BOUND_AFTER_APB_RESET);
    apb_access("MAP write", 1'b1, 16'h0004, MAP_REVERSED, '0, BOUND_IDLE);
    apb_access("MAP read", 1'b0, 16'h0004, '0, MAP_REVERSED, BOUND_IDLE);
    apb_access("engine 3 AMPLITUDE write", 1'b1, ENGINE_AMPLITUDE, 32'h0000_1234, '0, BOUND_IDLE);
    apb_access("engine 3 AMPLITUDE read", 1'b0, ENGINE_AMPLITUDE, '0, 32'h0000_1234, BOUND_IDLE);

    // RUN
    start_run();

    // CORE RESET ALONE, WHILE RUNNING
    core_reset_pulse();
    settle();
    apb_access("MAP read after the core reset", 1'b0, 16'h0004, '0, MAP_RESET, BOUND_IDLE);
    apb_access("engine 3 AMPLITUDE read after the core reset", 1'b0, ENGINE_AMPLITUDE, '0, 32'h0, BOUND_IDLE);

    // APB RESET ALONE
    apb_reset_pulse();
    settle();
    apb_access("ID read after the APB reset", 1'b0, 16'h0000, '0, ID_VALUE, BOUND_AFTER_APB_RESET);
    apb_access("MAP write after the APB reset", 1'b1, 16'h0004, MAP_REVERSED, '0, BOUND_IDLE);
    apb_access("MAP read after the APB reset", 1'b0, 16'h0004, '0, MAP_REVERSED, BOUND_IDLE);
    repeat (20) @(posedge pclk);

    $display("top: gain_valid last unknown in core cycle %0d (judged from cycle %0d), watched to cycle %0d",
             core_last_unknown, core_judged_from, core_cycle);
    $display("top: engine control outputs last unknown in core cycle %0d (judged from cycle %0d)",
             engine_last_unknown, engine_judged_from);
    $display("top: pready and pslverr last unknown in pclk cycle %0d (judged from cycle %0d), watched to cycle %0d",
             apb_last_unknown, apb_judged_from, apb_cycle);
    $display("top: request toggle %b, acknowledge toggle %b", dut.u_apb_slave.request_toggle,
             dut.u_core_regs.acknowledge_toggle);
    $display("top: %0d of %0d APB accesses missed, %0d run misses, %0d unknown control values",
             access_misses, accesses, run_misses, late_unknowns);
    if (late_unknowns == 0 && access_misses == 0 && run_misses == 0) begin
      $display("PASS top");
    end else begin
      $display("FAIL top");
    end
    $finish;
  end

endmodule
