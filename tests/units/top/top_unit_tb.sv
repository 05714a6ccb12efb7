`timescale 1ps / 100fs

module top_unit_tb;
  import fcg_pkg::*;

  // CLOCKS
  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  int   pclk_phase_ps = 3100;
  int   cyc = 0;

  always #454.5 core_clk = !core_clk;

  initial begin
    if ($value$plusargs("pclk_phase=%d", pclk_phase_ps)) begin
    end
    #(pclk_phase_ps);
    forever #5000 pclk = !pclk;
  end

  always @(posedge core_clk) cyc <= cyc + 1;

  // DUT
  logic         core_rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [15:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [3:0]   pstrb = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         seq_start = 1'b0;
  logic         seq_freeze = 1'b1;
  logic         seq_epoch = 1'b0;
  logic [255:0] gain_data;
  logic [47:0]  gain_pid;
  logic [7:0]   gain_valid;
  logic [7:0]   gain_ready = '1;
  logic [34:0]  scan_in = '0;
  logic [34:0]  scan_out;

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
    .pprot      (3'b000),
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
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ERRORS
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cyc, text);
    if (errors > 20) begin
      $display("FAIL: too many errors");
      $finish;
    end
  endtask

  // APB MASTER
  // An access can be abandoned by raising abandon, as a master does when
  // presetn cuts it off.
  logic abandon = 1'b0;
  int   max_error_waits = 0;

  task automatic apb(input logic write, input logic [15:0] address, input logic [31:0] data,
                     input logic [3:0] strobes, output logic [31:0] rdata, output logic error,
                     output logic lost);
    int waits;
    lost = 1'b0;
    waits = 0;
    @(posedge pclk);
    #1000;
    psel = !abandon;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    pstrb = strobes;
    @(posedge pclk);
    #1000;
    penable = 1'b1;
    if (abandon) begin
      lost = 1'b1;
    end
    while (!lost) begin
      @(posedge pclk);
      if (abandon) begin
        lost = 1'b1;
        break;
      end
      if (pready) begin
        break;
      end
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB access to %h hangs", address));
        lost = 1'b1;
        break;
      end
    end
    rdata = prdata;
    error = pslverr;
    if (!lost && waits < 1) begin
      fail("APB access without a wait state");
    end
    if (!lost && error && rdata != 0) begin
      fail("read with PSLVERR returns data");
    end
    if (!lost && error && waits > max_error_waits) begin
      max_error_waits = waits;
    end
    #1000;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] rdata;
    logic error;
    logic lost;
    apb(1'b1, address, data, 4'hF, rdata, error, lost);
    if (error !== expect_error) begin
      fail($sformatf("write %h to %h: pslverr %b, expected %b", data, address, error, expect_error));
    end
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input logic expect_error);
    logic [31:0] rdata;
    logic error;
    logic lost;
    apb(1'b0, address, '0, 4'h0, rdata, error, lost);
    if (error !== expect_error || (!expect_error && rdata !== expected)) begin
      fail($sformatf("read %h: %h pslverr %b, expected %h pslverr %b", address, rdata, error, expected, expect_error));
    end
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] rdata);
    logic error;
    logic lost;
    apb(1'b0, address, '0, 4'h0, rdata, error, lost);
    if (error) begin
      fail($sformatf("read %h: unexpected pslverr", address));
    end
  endtask

  function automatic logic [15:0] engine_address(input int engine, input int word);
    return 16'((engine + 1) << 12 | word << 2);
  endfunction

  // CORE CYCLE HELPERS
  // Inputs are driven at the falling edge, so a value set in cycle c is
  // sampled by the rising edge that ends cycle c.
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic at_negedge();
    @(negedge core_clk);
  endtask

  task automatic pulse_start();
    at_negedge();
    seq_start = 1'b1;
    at_negedge();
    seq_start = 1'b0;
  endtask

  task automatic pulse_epoch();
    at_negedge();
    seq_epoch = 1'b1;
    at_negedge();
    seq_epoch = 1'b0;
  endtask

  // EXPECTED MAP
  logic [2:0] map_shadow [8];
  logic [2:0] map_active [8];
  int         last_start_cycle = -1000;

  function automatic logic [23:0] map_word(input logic [2:0] map [8]);
    logic [23:0] word;
    for (int lane = 0; lane < 8; lane++) begin
      word[3*lane +: 3] = map[lane];
    end
    return word;
  endfunction

  // UPDATE SLOTS
  // Slot cycles are recorded per gain value, which the stand-in engines make
  // unique from engine, run and update index.
  int slot_cycle [logic [31:0]];
  int first_slot [8];
  int last_slot [8];

  `define TRACK_SLOTS(E) \
    always @(posedge core_clk) begin \
      if (dut.u_engine_``E``.slot) begin \
        slot_cycle[{4'(E), dut.u_engine_``E``.run_index, dut.u_engine_``E``.n[23:0]}] = cyc; \
        if (first_slot[E] < 0) first_slot[E] = cyc; \
        last_slot[E] = cyc; \
      end \
    end

  `TRACK_SLOTS(0)
  `TRACK_SLOTS(1)
  `TRACK_SLOTS(2)
  `TRACK_SLOTS(3)
  `TRACK_SLOTS(4)
  `TRACK_SLOTS(5)
  `TRACK_SLOTS(6)
  `TRACK_SLOTS(7)

  function automatic logic [31:0] engine_updates(input int engine);
    case (engine)
      0: return dut.u_engine_0.n;
      1: return dut.u_engine_1.n;
      2: return dut.u_engine_2.n;
      3: return dut.u_engine_3.n;
      4: return dut.u_engine_4.n;
      5: return dut.u_engine_5.n;
      6: return dut.u_engine_6.n;
      default: return dut.u_engine_7.n;
    endcase
  endfunction

  function automatic logic [31:0] engine_commit(input int engine);
    case (engine)
      0: return dut.u_engine_0.commit_n;
      1: return dut.u_engine_1.commit_n;
      2: return dut.u_engine_2.commit_n;
      3: return dut.u_engine_3.commit_n;
      4: return dut.u_engine_4.commit_n;
      5: return dut.u_engine_5.commit_n;
      6: return dut.u_engine_6.commit_n;
      default: return dut.u_engine_7.commit_n;
    endcase
  endfunction

  task automatic clear_slots();
    for (int e = 0; e < 8; e++) begin
      first_slot[e] = -1;
      last_slot[e] = -1;
    end
  endtask

  // LANE MONITORS
  // Each lane must carry its engine's gains in update order. A start may cut
  // a run short, after which the next run begins at update 0.
  logic [7:0]  lane_run [8];          // engine and run of the gains on the lane
  logic [23:0] lane_next [8];
  int          lane_count [8];
  int          lane_first_cycle [8];
  logic [7:0]  last_valid = '0;
  logic [7:0]  last_ready = '0;
  logic [31:0] last_data [8];
  logic [5:0]  last_pid [8];
  int          stall_total [8];
  int          stall_before [8][int];
  int          max_latency = 0;
  int          latency_count = 0;
  logic [7:0]  stall_history [int];
  bit          monitor_on = 1'b0;

  always @(posedge core_clk) begin
    logic [7:0] stalled;
    stalled = gain_valid & ~gain_ready;
    for (int lane = 0; lane < 8; lane++) begin
      stall_before[lane][cyc] = stall_total[lane];
      if (stalled[lane]) begin
        stall_total[lane]++;
      end
    end
    if (!monitor_on) begin
      last_valid = '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        logic [31:0] data;
        logic [5:0]  pid;
        logic [2:0]  engine;
        data = gain_data[32*lane +: 32];
        pid = gain_pid[6*lane +: 6];
        engine = 3'(data[31:28]);
        if (last_valid[lane] && !last_ready[lane]) begin
          if (!gain_valid[lane] || data !== last_data[lane] || pid !== last_pid[lane]) begin
            fail($sformatf("lane %0d: gain changed while stalled", lane));
          end
        end else if (gain_valid[lane]) begin
          int latency;
          if (!slot_cycle.exists(data)) begin
            fail($sformatf("lane %0d: gain %h has no update slot", lane, data));
          end else begin
            int slot;
            slot = slot_cycle[data];
            latency = cyc - slot + 1 - (stall_total[lane] + int'(stalled[lane]) - stall_before[lane][slot]);
            if (latency > max_latency) begin
              max_latency = latency;
            end
            latency_count++;
            if (latency > 11) begin
              fail($sformatf("lane %0d: gain %h latency %0d", lane, data, latency));
            end
          end
          if (lane_first_cycle[lane] < 0) begin
            lane_first_cycle[lane] = cyc;
          end
        end
        if (gain_valid[lane] && gain_ready[lane]) begin
          if (data[31:24] != lane_run[lane]) begin
            if (data[23:0] != 0) begin
              fail($sformatf("lane %0d: run %h starts at update %0d", lane, data[31:24], data[23:0]));
            end
            if (engine != map_active[lane]) begin
              fail($sformatf("lane %0d: gain from engine %0d, map says %0d", lane, engine, map_active[lane]));
            end
            lane_run[lane] = data[31:24];
            lane_next[lane] = '0;
          end
          if (data[23:0] != lane_next[lane]) begin
            fail($sformatf("lane %0d: update %0d, expected %0d", lane, data[23:0], lane_next[lane]));
          end
          if (pid != {engine, data[2:0]}) begin
            fail($sformatf("lane %0d: pid %h for gain %h", lane, pid, data));
          end
          lane_next[lane] = data[23:0] + 1'b1;
          lane_count[lane]++;
        end
        last_data[lane] = data;
        last_pid[lane] = pid;
      end
      last_valid = gain_valid;
      last_ready = gain_ready;
    end
  end

  // STALL RETURN CHECK
  // A stall of lane L in cycle c must show as out_ready low at the engine
  // map[L] in cycle c + 2, and nothing else may hold an engine.
  // The expected active map follows the start pulse that applies it.
  always @(posedge core_clk) begin
    logic [7:0] stalled_now;
    stalled_now = gain_valid & ~gain_ready;
    if (monitor_on && cyc > last_start_cycle + 2 && stall_history.exists(cyc - 2)) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (dut.out_ready[map_active[lane]] !== !stall_history[cyc - 2][lane]) begin
          fail($sformatf("engine %0d out_ready %b for lane %0d stall %b two cycles before",
                         map_active[lane], dut.out_ready[map_active[lane]], lane, stall_history[cyc - 2][lane]));
        end
      end
    end
    stall_history[cyc] = stalled_now;
    if (dut.u_timebase.start_pulse) begin
      map_active = map_shadow;
      last_start_cycle = cyc;
    end
  end

  task automatic reset_lanes();
    for (int lane = 0; lane < 8; lane++) begin
      lane_run[lane] = 8'hFF;
      lane_next[lane] = '0;
      lane_count[lane] = 0;
      lane_first_cycle[lane] = -1;
    end
  endtask

  // READY DRIVER
  // Mode 0 holds every lane ready, mode 1 gives each lane its own random
  // pattern, with lane 2 in long bursts.
  int ready_mode = 0;

  always @(negedge core_clk) begin
    if (ready_mode == 0) begin
      gain_ready = '1;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        if (lane == 2) begin
          if ($urandom_range(0, 15) == 0) begin
            gain_ready[lane] = !gain_ready[lane];
          end
        end else begin
          gain_ready[lane] = $urandom_range(0, 99) < 40 + 8 * lane;
        end
      end
    end
  end

  // RESET CHECK
  // gain_valid must be low from a few cycles after core_rst_n falls until
  // the core leaves reset.
  int core_reset_low = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_low++;
      if (core_reset_low > 5 && gain_valid != 0) begin
        fail("gain_valid high during core reset");
      end
    end else begin
      core_reset_low = 0;
    end
  end

  // TESTS
  logic [31:0] value;
  logic        error;
  logic        lost;

  task automatic wait_primed();
    int polls;
    polls = 0;
    forever begin
      read_value(16'h000C, value);
      if (value[1] && !value[2]) begin
        break;
      end
      polls++;
      if (polls > 200) begin
        fail("engines never primed");
        break;
      end
    end
  endtask

  task automatic wait_drained();
    core_cycles(60);
    for (int lane = 0; lane < 8; lane++) begin
      if (gain_valid[lane]) begin
        fail($sformatf("lane %0d did not drain", lane));
      end
    end
  endtask

  task automatic test_registers();
    $display("registers");
    read_expect(16'h0000, {16'h4643, 8'd8, 8'(PROCESSES)}, 1'b0);
    read_expect(16'h0004, 32'h00FAC688, 1'b0);
    read_expect(16'h0008, 32'h00FAC688, 1'b0);
    read_expect(16'h000C, 32'h00000010, 1'b0);
    read_expect(16'h0010, 0, 1'b0);
    read_expect(16'h0014, 0, 1'b0);
    read_expect(16'h0018, 0, 1'b0);
    read_expect(16'h001C, 0, 1'b1);
    read_expect(16'h0FFC, 0, 1'b1);
    write_expect(16'h0000, 32'h1, 1'b1);
    write_expect(16'h0008, 32'h1, 1'b1);
    write_expect(16'h0010, 32'h1, 1'b1);
    write_expect(16'h0004, 32'h00FAC680, 1'b1);
    write_expect(16'h0004, 32'h00000000, 1'b1);
    read_expect(16'h0004, 32'h00FAC688, 1'b0);
    apb(1'b1, 16'h0004, 32'h0005397, 4'h7, value, error, lost);
    if (!error) begin
      fail("write with pstrb 0111 accepted");
    end
    read_expect(16'h0004, 32'h00FAC688, 1'b0);
    for (int region = 10; region < 16; region++) begin
      read_expect(16'(region << 12), 0, 1'b1);
      write_expect(16'(region << 12), 0, 1'b1);
    end
    read_expect(16'h9004, 0, 1'b1);

    // engine registers
    for (int e = 0; e < 8; e++) begin
      write_expect(engine_address(e, 8 + 1), 32'h100 + e, 1'b0);
    end
    for (int e = 0; e < 8; e++) begin
      read_expect(engine_address(e, 8 + 1), 32'h100 + e, 1'b0);
      read_expect(engine_address(e, 7), 0, 1'b1);
      read_expect(engine_address(e, 10'h204), 1, 1'b0);
    end
    write_expect(engine_address(3, 0), 32'd3, 1'b1);
    write_expect(engine_address(3, 10'h200), 32'd0, 1'b1);

    // broadcast
    write_expect(16'h9000 | 16'(17 << 2), 32'h0000ABCD, 1'b0);
    for (int e = 0; e < 8; e++) begin
      read_expect(engine_address(e, 17), 32'h0000ABCD, 1'b0);
      read_expect(engine_address(e, 10'h204), 2, 1'b0);
    end
    write_expect(16'h9000 | 16'(18 << 2), 32'h00000BAD, 1'b1);
    for (int e = 0; e < 8; e++) begin
      read_expect(engine_address(e, 18), e == 5 ? 0 : 32'hBAD, 1'b0);
    end

    // map shadow
    map_shadow = '{3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};
    write_expect(16'h0004, 32'(map_word(map_shadow)), 1'b0);
    read_expect(16'h0004, 32'(map_word(map_shadow)), 1'b0);
    read_expect(16'h0008, 32'h00FAC688, 1'b0);
  endtask

  task automatic test_start_and_run();
    int freeze_low;
    int freeze_high;
    $display("start handshake, n + 4 rule, map");
    seq_freeze = 1'b1;
    clear_slots();
    reset_lanes();
    monitor_on = 1'b1;
    pulse_start();
    core_cycles(3);
    read_value(16'h000C, value);
    if (value[2:0] != 3'b100) begin
      fail($sformatf("STATUS %h right after start", value));
    end
    wait_primed();
    read_expect(16'h0008, 32'(map_word(map_shadow)), 1'b0);
    read_expect(16'h0018, 1, 1'b0);
    core_cycles(50);
    for (int e = 0; e < 8; e++) begin
      if (first_slot[e] >= 0) begin
        fail($sformatf("engine %0d issued while frozen", e));
      end
    end

    // release the freeze at a known cycle
    at_negedge();
    seq_freeze = 1'b0;
    freeze_low = cyc;
    core_cycles(300);
    at_negedge();
    seq_freeze = 1'b1;
    freeze_high = cyc;
    wait_drained();
    for (int e = 0; e < 8; e++) begin
      if (first_slot[e] != freeze_low + 4) begin
        fail($sformatf("engine %0d first slot %0d, freeze low in %0d", e, first_slot[e], freeze_low));
      end
      if (last_slot[e] != freeze_high + 3) begin
        fail($sformatf("engine %0d last slot %0d, freeze high in %0d", e, last_slot[e], freeze_high));
      end
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_first_cycle[lane] != freeze_low + 12) begin
        fail($sformatf("lane %0d first gain in %0d, expected %0d", lane, lane_first_cycle[lane], freeze_low + 12));
      end
      if (lane_count[lane] != freeze_high - freeze_low) begin
        fail($sformatf("lane %0d carried %0d gains, expected %0d", lane, lane_count[lane], freeze_high - freeze_low));
      end
    end
    read_value(16'h000C, value);
    if (value[4:0] != 5'b10010) begin
      fail($sformatf("STATUS %h when primed and frozen", value));
    end

    // second start before the first completes, with the freeze low
    clear_slots();
    pulse_start();
    core_cycles(20);
    at_negedge();
    seq_freeze = 1'b0;
    core_cycles(10);
    pulse_start();
    freeze_low = cyc;
    core_cycles(200);
    for (int e = 0; e < 8; e++) begin
      if (first_slot[e] != first_slot[0]) begin
        fail("engines began in different cycles after a second start");
      end
    end
    if (first_slot[0] < freeze_low + 60 + 7 * 7) begin
      fail($sformatf("run began in %0d before every engine primed again", first_slot[0]));
    end
    read_value(16'h000C, value);
    if (value[4:0] != 5'b00011) begin
      fail($sformatf("STATUS %h while running", value));
    end
    read_expect(16'h0018, 3, 1'b0);
    at_negedge();
    seq_freeze = 1'b1;
    wait_drained();
  endtask

  task automatic test_random_ready();
    $display("crossbar routing and skid under random ready");
    map_shadow = '{3'd2, 3'd5, 3'd0, 3'd7, 3'd1, 3'd4, 3'd6, 3'd3};
    write_expect(16'h0004, 32'(map_word(map_shadow)), 1'b0);
    reset_lanes();
    pulse_start();
    wait_primed();
    ready_mode = 1;
    at_negedge();
    seq_freeze = 1'b0;
    core_cycles(4000);

    // a start while lanes are stalled and skids are full
    map_shadow = '{3'd6, 3'd3, 3'd1, 3'd0, 3'd2, 3'd7, 3'd5, 3'd4};
    write_expect(16'h0004, 32'(map_word(map_shadow)), 1'b0);
    pulse_start();
    core_cycles(400);
    wait_primed();
    core_cycles(3000);
    at_negedge();
    seq_freeze = 1'b1;
    ready_mode = 0;
    wait_drained();
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_next[lane] != engine_updates(map_active[lane])) begin
        fail($sformatf("lane %0d delivered %0d of %0d updates", lane, lane_next[lane], engine_updates(map_active[lane])));
      end
    end
  endtask

  task automatic test_epoch();
    int max_updates;
    logic [47:0] commit;
    $display("epochs");
    at_negedge();
    seq_freeze = 1'b0;
    core_cycles(100);

    // lane 2 stalled alone, then an epoch
    ready_mode = 0;
    at_negedge();
    force gain_ready[2] = 1'b0;
    core_cycles(40);
    max_updates = 0;
    for (int e = 0; e < 8; e++) begin
      if (engine_updates(e) > max_updates) begin
        max_updates = engine_updates(e);
      end
    end
    pulse_epoch();
    core_cycles(3);
    read_value(16'h000C, value);
    if (!value[3]) begin
      fail("STATUS shows no epoch pending");
    end
    pulse_epoch();
    at_negedge();
    release gain_ready[2];
    core_cycles(40);
    commit = dut.u_timebase.commit_count;
    for (int wait_count = 0; wait_count < 100; wait_count++) begin
      int behind;
      behind = 0;
      for (int e = 0; e < 8; e++) begin
        if (engine_updates(e) <= 32'(commit)) begin
          behind++;
        end
      end
      if (behind == 0) begin
        break;
      end
      core_cycles(100);
    end
    if (commit < 48'(max_updates + 32) || commit > 48'(max_updates + 32 + 12)) begin
      fail($sformatf("commit count %0d for largest count %0d", commit, max_updates));
    end
    for (int e = 0; e < 8; e++) begin
      if (engine_commit(e) != 32'(commit)) begin
        fail($sformatf("engine %0d committed at %0d, count %0d", e, engine_commit(e), commit));
      end
    end
    read_value(16'h000C, value);
    if (value[3]) begin
      fail("epoch still pending after commit");
    end
    read_expect(16'h0010, 1, 1'b0);
    read_expect(16'h0014, 1, 1'b0);

    // epoch and start in one cycle
    at_negedge();
    seq_epoch = 1'b1;
    seq_start = 1'b1;
    at_negedge();
    seq_epoch = 1'b0;
    seq_start = 1'b0;
    read_expect(16'h0010, 1, 1'b0);
    read_expect(16'h0014, 2, 1'b0);

    // epoch while frozen and priming, cancelled by a start
    at_negedge();
    seq_freeze = 1'b1;
    wait_primed();
    pulse_epoch();
    core_cycles(60);
    read_value(16'h000C, value);
    if (!value[3]) begin
      fail("epoch before a run not pending");
    end
    pulse_start();
    core_cycles(5);
    read_value(16'h000C, value);
    if (value[3]) begin
      fail("start did not cancel the epoch");
    end
    read_expect(16'h0010, 2, 1'b0);
    wait_primed();
    wait_drained();
  endtask

  // CROSSINGS UNDER RESET
  task automatic core_reset_pulse(input int delay_ps, input int length_ps);
    #(delay_ps);
    core_rst_n = 1'b0;
    #(length_ps);
    core_rst_n = 1'b1;
  endtask

  task automatic test_core_reset(input int length_ps, input int trials);
    int violations;
    int answered_error;
    logic [31:0] writes;
    $display("crossing under core reset, %0d ps", length_ps);
    violations = 0;
    answered_error = 0;
    for (int trial = 0; trial < trials; trial++) begin
      int delay;
      delay = $urandom_range(0, 160000);
      fork
        core_reset_pulse(delay, length_ps);
        apb(1'b1, engine_address(1, 10'h3FF), 32'h1, 4'hF, value, error, lost);
      join
      if (error) begin
        answered_error++;
      end
      #400000;
      read_value(engine_address(1, 10'h204), writes);
      if (error && writes != 0) begin
        violations++;
        if (length_ps >= 40000) begin
          fail($sformatf("write answered PSLVERR took effect, reset at %0d ps", delay));
        end
      end
      if (writes > 1) begin
        violations++;
        fail("write performed twice");
      end
      core_reset_pulse(0, 40000);
      #400000;
    end
    $display("  %0d trials, %0d answered PSLVERR, %0d violations", trials, answered_error, violations);
  endtask

  task automatic test_reset_during_access();
    int waits;
    $display("access while the core is in reset");
    core_rst_n = 1'b0;
    core_cycles(80);
    max_error_waits = 0;
    write_expect(16'h0004, 32'h00FAC688, 1'b1);
    read_expect(engine_address(4, 1), 0, 1'b1);
    if (max_error_waits > 1) begin
      fail($sformatf("PSLVERR in reset took %0d wait states", max_error_waits));
    end
    core_rst_n = 1'b1;
    core_cycles(40);
    read_expect(16'h0004, 32'h00FAC688, 1'b0);
    map_shadow = '{3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};
    map_active = '{3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};
  endtask

  task automatic test_apb_reset(input int length_ps, input int trials);
    logic [31:0] writes;
    logic [31:0] writes_before;
    $display("crossing under APB reset, %0d ps", length_ps);
    for (int trial = 0; trial < trials; trial++) begin
      int delay;
      delay = $urandom_range(0, 100000);
      read_value(engine_address(1, 10'h204), writes_before);
      fork
        apb(1'b1, engine_address(1, 10'h3FF), 32'h1, 4'hF, value, error, lost);
        begin
          #(delay);
          abandon = 1'b1;
          presetn = 1'b0;
          #(length_ps);
          presetn = 1'b1;
        end
      join
      abandon = 1'b0;
      read_value(engine_address(1, 10'h204), writes);
      if (writes != writes_before && writes != writes_before + 1) begin
        fail($sformatf("writes went from %0d to %0d", writes_before, writes));
      end
      #600000;
      read_value(engine_address(1, 10'h204), value);
      if (value != writes) begin
        fail("cut-off write performed later");
      end
      write_expect(engine_address(1, 9), 32'(trial), 1'b0);
      read_expect(engine_address(1, 9), 32'(trial), 1'b0);
    end
  endtask

  // SEQUENCE
  initial begin
    string only;
    int length_ps;
    int trials;
    clear_slots();
    reset_lanes();
    for (int lane = 0; lane < 8; lane++) begin
      map_shadow[lane] = 3'(lane);
      map_active[lane] = 3'(lane);
    end
    #50000;
    presetn = 1'b1;
    core_rst_n = 1'b1;
    #200000;

    if (!$value$plusargs("trials=%d", trials)) begin
      trials = 200;
    end
    if ($value$plusargs("core_reset_sweep=%d", length_ps)) begin
      test_core_reset(length_ps, trials);
    end else if ($value$plusargs("apb_reset_sweep=%d", length_ps)) begin
      test_apb_reset(length_ps, trials);
    end else begin
      test_registers();
      test_start_and_run();
      test_random_ready();
      test_epoch();
      $display("largest counted latency %0d cycles over %0d gains", max_latency, latency_count);
      monitor_on = 1'b0;
      test_reset_during_access();
      test_core_reset(40000, 40);
      test_apb_reset(30000, 20);
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
