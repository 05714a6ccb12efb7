`timescale 1ns/1ps
// Testbench of the fading coefficient generator with lanes stalled while frozen, judged at its pins.
module ebino_fcg_eco_tb;

  // SIZES AND MAP
  localparam int LANES = 8;
  localparam int ENGINES = 8;
  localparam int MAX_GAINS = 17408;                   // per engine, largest case (top_seam at P = 8)
  localparam int CFG_WORDS = 16384;
  localparam int RING = 512;                          // predicted slots per lane
  localparam int HISTORY = 1024;                      // stall totals per lane
  localparam int HOLD_OFF = 100;                      // old gains may still leave this long after a start
  localparam int PRIME_MIN = 1000;                    // no gain of a new run this soon after its start
  localparam int RESET_ACTED = 6;                     // two synchronizer flops, two stages, lane register
  localparam int APB_LIMIT = 40;                      // pclk cycles before an access counts as hung
  localparam logic [23:0] IDENTITY_MAP = 24'hFAC688;

  // TOP REGISTERS
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_MAP = 16'h0004;
  localparam logic [15:0] REG_MAP_ACTIVE = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000C;
  localparam logic [15:0] REG_EPOCHS = 16'h0010;
  localparam logic [15:0] REG_EPOCHS_DROPPED = 16'h0014;
  localparam logic [15:0] REG_STARTS = 16'h0018;

  // ENGINE WORDS
  localparam int RATIO = 0;
  localparam int AMPLITUDE = 1;
  localparam int PROFILE = 2;
  localparam int SEED_LO = 3;
  localparam int SEED_HI = 4;
  localparam int STEP_LO = 5;
  localparam int STEP_HI = 6;
  localparam int TABLE = 'h100;
  localparam int ENGINE_STATUS = 'h200;
  localparam int UPDATES = 'h201;
  localparam int LATE = 'h202;
  localparam int ENGINE_EPOCHS = 'h203;
  localparam int BROADCAST = 9;

  // CLOCKS, RESETS AND PINS
  real core_period = 0.909;
  real pclk_phase = 0.0;
  real core_reset_ns = 40.0;
  logic core_clk = 0;
  logic pclk = 0;
  logic core_rst_n = 0;
  logic presetn = 0;

  logic [15:0] paddr = '0;
  logic psel = 0;
  logic penable = 0;
  logic pwrite = 0;
  logic [31:0] pwdata = '0;
  logic [3:0] pstrb = '0;
  logic [2:0] pprot = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;

  logic seq_start = 0;
  logic seq_freeze = 1;
  logic seq_epoch = 0;
  wire [255:0] gain_data;
  wire [47:0] gain_pid;
  wire [7:0] gain_valid;
  logic [7:0] gain_ready = '1;

  logic scan_en = 0;
  logic scan_mode = 0;
  logic [34:0] scan_in = '0;
  wire [34:0] scan_out;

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
    .pprot      (pprot),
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
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN STATE
  string test_name = "workload";
  int seed = 1;
  int error_count = 0;
  int processes = 8;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 25) $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count == 60) begin
      $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void fatal(input string message);
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL: %s", message);
    $finish;
  endfunction

  // CASE DATA
  logic [31:0] case_info [0:7];
  logic [31:0] case_cfg [0:CFG_WORDS-1];
  logic [31:0] case_cfgb [0:CFG_WORDS-1];
  logic [31:0] golden [0:ENGINES*MAX_GAINS-1];
  int gains_per_engine = 0;
  longint commit_count = -1;
  logic [23:0] case_map = IDENTITY_MAP;

  task automatic load_case(input string name);
    $readmemh({"tests/cases/", name, ".info.hex"}, case_info);
    $readmemh({"tests/cases/", name, ".cfg.hex"}, case_cfg);
    $readmemh({"tests/cases/", name, ".cfgb.hex"}, case_cfgb);
    gains_per_engine = int'(case_info[0]);
    commit_count = case_info[1] == 32'hFFFF_FFFF ? -1 : longint'(case_info[1]);
    processes = int'(case_info[2]);
    case_map = case_info[4][23:0];
    if (gains_per_engine < 1 || gains_per_engine > MAX_GAINS) fatal($sformatf("case %s: bad gain count %0d", name, gains_per_engine));
    if (processes < 6 || processes > 8) fatal($sformatf("case %s: bad process count %0d", name, processes));
    if (case_info[3] != ENGINES) fatal($sformatf("case %s: made for %0d engines", name, case_info[3]));
    $readmemh({"tests/cases/", name, ".gain.hex"}, golden, 0, ENGINES * gains_per_engine - 1);
    $display("case %s: %0d gains per engine, P = %0d, map %06h", name, gains_per_engine, processes, case_map);
  endtask

  // ADDRESS FUNCTIONS
  function automatic logic [15:0] engine_address(input int engine, input int word);
    return 16'((engine + 1) << 12 | word << 2);
  endfunction

  function automatic logic [15:0] broadcast_address(input int word);
    return 16'(BROADCAST << 12 | word << 2);
  endfunction

  function automatic logic [23:0] random_map();
    int order [8];
    logic [23:0] map;
    for (int i = 0; i < 8; i++) order[i] = i;
    for (int i = 7; i > 0; i--) begin
      int j = $urandom_range(0, i);
      int keep = order[i];
      order[i] = order[j];
      order[j] = keep;
    end
    for (int i = 0; i < 8; i++) map[3*i +: 3] = 3'(order[i]);
    return map;
  endfunction

  function automatic int map_engine(input logic [23:0] map, input int lane);
    return int'(map[3*lane +: 3]);
  endfunction

  // APB MASTER
  // Every input changes on a falling edge and every output is sampled on a rising edge. Verilator
  // lets a flop take a value that a bench process writes on the same rising edge.
  logic apb_active = 0;
  logic apb_reset_seen = 0;
  int apb_longest = 0;
  logic [15:0] apb_longest_address = '0;
  logic apb_timing_free = 0;                          // set while resets may stretch an access

  always @(negedge presetn) apb_reset_seen = 1;

  always @(negedge pclk)
    if (!apb_active) begin
      psel = 0;
      penable = 0;
    end

  task automatic apb_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output logic error,
                            output logic cut, output int waits);
    read_data = '0;
    error = 1;
    cut = 0;
    waits = 0;
    apb_active = 1;
    apb_reset_seen = 0;
    @(negedge pclk);
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = {address[15:2], 2'($urandom)};
    pwdata = write ? data : $urandom;
    pstrb = write ? strobe : 4'b0000;
    pprot = 3'($urandom);
    @(posedge pclk);
    if (apb_reset_seen || !presetn) begin
      apb_active = 0;
      cut = 1;
      return;
    end
    @(negedge pclk);
    penable = 1;
    forever begin
      @(posedge pclk);
      if (apb_reset_seen || !presetn) begin
        apb_active = 0;
        cut = 1;
        return;
      end
      waits++;
      if (pready) break;
      if (waits > APB_LIMIT) fatal($sformatf("APB access to %04h hangs", address));
    end
    apb_active = 0;
    if (waits == 1) fail($sformatf("APB access to %04h has no wait state", address));
    read_data = prdata;
    error = pslverr;
    if (!write && error && read_data != 0) fail($sformatf("read of %04h with PSLVERR returns %08h", address, read_data));
    if (!apb_timing_free && waits > apb_longest) begin
      apb_longest = waits;
      apb_longest_address = address;
    end
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    logic cut;
    int waits;
    apb_access(1, address, data, 4'b1111, unused, error, cut, waits);
    if (cut) fail($sformatf("write to %04h cut off", address));
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data, output logic error);
    logic cut;
    int waits;
    apb_access(0, address, '0, 4'b0000, data, error, cut, waits);
    if (cut) fail($sformatf("read of %04h cut off", address));
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    logic error;
    apb_write(address, data, error);
    if (error) fail($sformatf("write %08h to %04h answered PSLVERR", data, address));
  endtask

  task automatic write_rejected(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] unused;
    logic error, cut;
    int waits;
    apb_access(1, address, data, strobe, unused, error, cut, waits);
    if (cut || !error) fail($sformatf("write %08h to %04h (strobes %b) not rejected", data, address, strobe));
  endtask

  task automatic read_ok(input logic [15:0] address, output logic [31:0] data);
    logic error;
    apb_read(address, data, error);
    if (error) fail($sformatf("read of %04h answered PSLVERR", address));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask = '1);
    logic [31:0] data;
    read_ok(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("read of %04h gives %08h, expected %08h (mask %08h)", address, data, value, mask));
  endtask

  task automatic read_rejected(input logic [15:0] address);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error);
    if (!error) fail($sformatf("read of %04h not rejected", address));
  endtask

  // APB OUTPUTS IN EVERY CYCLE
  // A copy of the slave's presetn synchronizer tells which pclk edge cleared the slave. The outputs
  // are judged at the falling edge, once the first such edge has passed.
  logic [1:0] presetn_line = 2'b11;
  logic apb_cleared = 0;                              // the last rising edge cleared the slave
  logic apb_judged = 0;
  logic [31:0] prdata_held = '0;

  always @(posedge pclk) begin
    apb_cleared = !presetn_line[1];
    presetn_line = {presetn_line[0], presetn};
  end

  always @(negedge pclk) begin
    if (apb_cleared) begin
      if (prdata != 0 || pready || pslverr)
        fail($sformatf("APB reset leaves PRDATA %08h, PREADY %0d, PSLVERR %0d", prdata, pready, pslverr));
      prdata_held = '0;
      apb_judged = 1;
    end else if (apb_judged) begin
      if (pready) begin
        if ((pslverr || pwrite) && prdata != 0)
          fail($sformatf("%s answer with PSLVERR %0d carries PRDATA %08h", pwrite ? "write" : "read", pslverr, prdata));
        prdata_held = prdata;
      end else begin
        if (pslverr) fail("PSLVERR high without PREADY");
        if (prdata != prdata_held) fail($sformatf("PRDATA %08h between answers, held %08h", prdata, prdata_held));
      end
    end
  end

  // READY DRIVER
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;
  int ready_mode [LANES];
  int ready_permille [LANES];
  int burst_left [LANES];
  logic burst_level [LANES];
  string ready_pattern [LANES];                       // gain_ready of the next cycles, ahead of the mode
  int pattern_at [LANES];

  always @(negedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (pattern_at[lane] < ready_pattern[lane].len()) begin
        gain_ready[lane] = ready_pattern[lane][pattern_at[lane]] == "1";
        pattern_at[lane]++;
      end else
      case (ready_mode[lane])
        READY_LOW: gain_ready[lane] = 0;
        READY_RANDOM: gain_ready[lane] = $urandom_range(0, 999) < ready_permille[lane];
        READY_BURSTS: begin
          if (burst_left[lane] <= 0) begin
            burst_level[lane] = $urandom_range(0, 999) < ready_permille[lane];
            burst_left[lane] = $urandom_range(1, 12);
          end
          burst_left[lane]--;
          gain_ready[lane] = burst_level[lane];
        end
        default: gain_ready[lane] = 1;
      endcase
    end
  end

  task automatic ready_all(input int mode, input int permille = 500);
    for (int lane = 0; lane < LANES; lane++) begin
      ready_mode[lane] = mode;
      ready_permille[lane] = permille;
    end
  endtask

  task automatic ready_mixed();
    for (int lane = 0; lane < LANES; lane++) begin
      ready_mode[lane] = $urandom_range(0, 1) ? READY_RANDOM : READY_BURSTS;
      ready_permille[lane] = $urandom_range(250, 950);
    end
  endtask

  // LANE MONITOR
  // Slots are predicted from seq_freeze and the stalls, and gains are matched to them in order.
  longint cycle = 0;
  int reset_edges = 0;
  logic judging = 0;
  logic timed = 0;                                    // slots are predicted for the running lanes
  logic untimed_allowed = 0;                          // gains may come without a predicted slot
  logic [7:0] freeze_line = '1;
  logic previous_start = 0;

  logic [7:0] stall_line [LANES];
  logic previous_stalled [LANES];
  logic [31:0] previous_data [LANES];
  logic [5:0] previous_pid [LANES];
  longint pops [LANES];                               // transfers since the lane's reset
  logic [31:0] popped_data [LANES][6];                // last six transfers, by count modulo 6
  logic [5:0] popped_pid [LANES][6];
  longint stall_total [LANES];
  longint stall_record [LANES][HISTORY];
  longint stall_begin [LANES];

  longint slot_cycle [LANES][RING];
  longint slot_before [LANES][RING];                 // stall total up to U - 1
  longint slot_guard [LANES][RING];                  // stall total up to U - 3
  int slot_head [LANES];
  int slot_count [LANES];

  logic stream_open [LANES];
  logic stream_zero [LANES];
  int stream_engine [LANES];
  longint stream_index [LANES];

  logic [23:0] map_shadow = IDENTITY_MAP;             // MAP as the bench last wrote it
  logic [23:0] map_active = IDENTITY_MAP;
  logic next_run_zero = 0;                            // the next start runs with every amplitude zero
  longint start_cycle = -1;
  logic [23:0] start_map = IDENTITY_MAP;
  logic start_zero = 0;
  int leftover [LANES];
  int leftover_expected [LANES];

  logic window_open = 0;
  longint window_slots [LANES];
  longint window_gains [LANES];
  longint run_slots [LANES];
  longint lane_gains [LANES];
  longint total_slots [LANES];
  longint total_gains [LANES];
  longint missed_total = 0;
  int latency_max = 0;
  int latency_late = 0;                               // gains above 11 cycles

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      ready_mode[lane] = READY_HIGH;
      ready_permille[lane] = 1000;
      burst_left[lane] = 0;
      burst_level[lane] = 1;
      ready_pattern[lane] = "";
      pattern_at[lane] = 0;
      stall_line[lane] = '0;
      previous_stalled[lane] = 0;
      previous_data[lane] = '0;
      previous_pid[lane] = '0;
      pops[lane] = 0;
      stall_total[lane] = 0;
      stall_begin[lane] = 0;
      for (int i = 0; i < HISTORY; i++) stall_record[lane][i] = 0;
      slot_head[lane] = 0;
      slot_count[lane] = 0;
      stream_open[lane] = 0;
      stream_zero[lane] = 0;
      stream_engine[lane] = lane;
      stream_index[lane] = 0;
      leftover[lane] = 0;
      leftover_expected[lane] = -1;
      window_slots[lane] = 0;
      window_gains[lane] = 0;
      run_slots[lane] = 0;
      lane_gains[lane] = 0;
      total_slots[lane] = 0;
      total_gains[lane] = 0;
    end
  end

  function automatic void flush_slots(input int lane);
    slot_head[lane] = 0;
    slot_count[lane] = 0;
  endfunction

  function automatic void push_slot(input int lane, input longint stalls_so_far, input longint guard);
    int tail = (slot_head[lane] + slot_count[lane]) % RING;
    if (slot_count[lane] == RING) begin
      fail($sformatf("lane %0d: more than %0d gains outstanding", lane, RING));
      return;
    end
    slot_cycle[lane][tail] = cycle;
    slot_before[lane][tail] = stalls_so_far;
    slot_guard[lane][tail] = guard;
    slot_count[lane]++;
    window_slots[lane]++;
    run_slots[lane]++;
  endfunction

  function automatic void pop_slot(input int lane);
    slot_head[lane] = (slot_head[lane] + 1) % RING;
    slot_count[lane]--;
  endfunction

  function automatic void check_gain(input int lane, input logic [31:0] data, input logic [5:0] pid);
    int engine = stream_engine[lane];
    longint index = stream_index[lane];
    logic [5:0] expected_pid = {3'(engine), 3'(index % processes)};
    if (pid != expected_pid)
      fail($sformatf("lane %0d gain %0d of engine %0d: pid %02h, expected %02h", lane, index, engine, pid, expected_pid));
    else if (stream_zero[lane] && data != 0)
      fail($sformatf("lane %0d gain %0d of engine %0d: %08h, expected zero", lane, index, engine, data));
    else if (index >= gains_per_engine)
      fail($sformatf("lane %0d gain %0d of engine %0d lies beyond the golden file", lane, index, engine));
    else if (!stream_zero[lane] && data != golden[engine * gains_per_engine + int'(index)])
      fail($sformatf("lane %0d gain %0d of engine %0d: %08h, expected %08h", lane, index, engine, data,
                     golden[engine * gains_per_engine + int'(index)]));
    stream_index[lane]++;
    lane_gains[lane]++;
  endfunction

  // Match an arriving gain to its slot U. With no stall from U - 2 to U + 7 it must arrive at U + 8,
  // and a later arrival there means the engine held that slot.
  function automatic void time_gain(input int lane);
    longint slot, latency;
    logic clean;
    while (slot_count[lane] > 0) begin
      slot = slot_cycle[lane][slot_head[lane]];
      if (cycle < slot + 8) begin
        fail($sformatf("lane %0d: gain at cycle %0d, before its slot %0d plus 8", lane, cycle, slot));
        pop_slot(lane);
        return;
      end
      clean = cycle - slot < HISTORY - 8
              && stall_record[lane][(slot + 7) % HISTORY] == slot_guard[lane][slot_head[lane]];
      if (clean && cycle > slot + 8) begin
        fail($sformatf("lane %0d: no gain for slot %0d (missed slot)", lane, slot));
        pop_slot(lane);
        continue;
      end
      latency = cycle - slot + 1 - (stall_total[lane] - slot_before[lane][slot_head[lane]]);
      if (latency > latency_max) latency_max = int'(latency);
      if (latency > 11) latency_late++;
      if (latency > 14) fail($sformatf("lane %0d: gain of slot %0d has latency %0d", lane, slot, latency));
      pop_slot(lane);
      window_gains[lane]++;
      return;
    end
    if (timed || !untimed_allowed) fail($sformatf("lane %0d: gain at cycle %0d without an update slot", lane, cycle));
  endfunction

  function automatic void arrival(input int lane, input logic [31:0] data, input logic [5:0] pid);
    if (!stream_open[lane]) begin
      fail($sformatf("lane %0d: unexpected gain %08h pid %02h", lane, data, pid));
      return;
    end
    if (start_cycle >= 0 && cycle >= start_cycle + HOLD_OFF && cycle < start_cycle + PRIME_MIN)
      fail($sformatf("lane %0d: gain %0d cycles after a start", lane, cycle - start_cycle));
    if (start_cycle >= 0 && cycle < start_cycle + HOLD_OFF) leftover[lane]++;
    check_gain(lane, data, pid);
    time_gain(lane);
  endfunction

  function automatic void start_seen();
    start_cycle = cycle;
    start_map = map_shadow;
    start_zero = next_run_zero;
    window_open = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      int held = 0;
      leftover[lane] = 0;
      leftover_expected[lane] = -1;
      // A lane stalled for a while holds the gains of slots up to its stall start minus 3 in its skid.
      if (previous_stalled[lane] && cycle - stall_begin[lane] >= 12) begin
        for (int i = 0; i < slot_count[lane]; i++)
          if (slot_cycle[lane][(slot_head[lane] + i) % RING] <= stall_begin[lane] - 3) held++;
        leftover_expected[lane] = held;
      end else if (timed && cycle > 16
                   && stall_record[lane][(cycle - 1) % HISTORY] == stall_record[lane][(cycle - 17) % HISTORY]) begin
        // A lane free of stalls for 16 cycles keeps the gains of slots up to the start minus 5.
        for (int i = 0; i < slot_count[lane]; i++)
          if (slot_cycle[lane][(slot_head[lane] + i) % RING] <= cycle - 5) held++;
        leftover_expected[lane] = held;
      end
    end
  endfunction

  function automatic void open_run();
    for (int lane = 0; lane < LANES; lane++) begin
      if (leftover_expected[lane] >= 0 && leftover[lane] != leftover_expected[lane])
        fail($sformatf("lane %0d: %0d gains of the old run left after the start, expected the %0d in the skid",
                       lane, leftover[lane], leftover_expected[lane]));
      if (leftover_expected[lane] < 0 && leftover[lane] > 8)
        fail($sformatf("lane %0d: %0d gains of the old run left after the start", lane, leftover[lane]));
      flush_slots(lane);
      stream_open[lane] = 1;
      stream_zero[lane] = start_zero;
      stream_engine[lane] = map_engine(start_map, lane);
      stream_index[lane] = 0;
      run_slots[lane] = 0;
    end
    map_active = start_map;
    timed = 0;
  endfunction

  function automatic void core_reset_acted();
    timed = 0;
    window_open = 0;
    start_cycle = -1;
    map_active = IDENTITY_MAP;
    for (int lane = 0; lane < LANES; lane++) begin
      flush_slots(lane);
      stream_open[lane] = 0;
      previous_stalled[lane] = 0;
    end
  endfunction

  function automatic void lane_cycle(input int lane);
    logic valid = gain_valid[lane];
    logic ready = gain_ready[lane];
    logic [31:0] data = gain_data[32*lane +: 32];
    logic [5:0] pid = gain_pid[6*lane +: 6];
    logic stalled;
    longint stalls_so_far = stall_total[lane];

    if (reset_edges >= RESET_ACTED) begin
      if (valid) fail($sformatf("lane %0d: gain_valid high while the core is in reset", lane));
      pops[lane] = 0;
      stall_line[lane] = {stall_line[lane][6:0], 1'b0};
      stall_record[lane][cycle % HISTORY] = stall_total[lane];
      return;
    end

    stalled = valid && !ready;
    stall_total[lane] += longint'(stalled);
    stall_record[lane][cycle % HISTORY] = stall_total[lane];
    stall_line[lane] = {stall_line[lane][6:0], stalled};
    if (stalled && !previous_stalled[lane]) stall_begin[lane] = cycle;

    if (previous_stalled[lane] && reset_edges == 0) begin
      if (!valid) fail($sformatf("lane %0d: gain_valid fell while stalled", lane));
      else if (data != previous_data[lane] || pid != previous_pid[lane])
        fail($sformatf("lane %0d: gain changed while stalled", lane));
    end

    if (timed && !freeze_line[4] && !stall_line[lane][3])
      push_slot(lane, stalls_so_far, stall_record[lane][(cycle - 3) % HISTORY]);

    if (valid && !previous_stalled[lane]) arrival(lane, data, pid);

    // An empty skid shows the entry that the next gain will take, last filled six transfers ago.
    if (!valid && pops[lane] >= 6
        && (data != popped_data[lane][pops[lane] % 6] || pid != popped_pid[lane][pops[lane] % 6]))
      fail($sformatf("lane %0d: idle pins show %08h pid %02h, expected %08h pid %02h from six transfers ago",
                     lane, data, pid, popped_data[lane][pops[lane] % 6], popped_pid[lane][pops[lane] % 6]));
    if (valid && ready) begin
      popped_data[lane][pops[lane] % 6] = data;
      popped_pid[lane][pops[lane] % 6] = pid;
      pops[lane]++;
    end

    previous_stalled[lane] = stalled;
    previous_data[lane] = data;
    previous_pid[lane] = pid;
  endfunction

  always @(posedge core_clk) begin
    logic start_edge;
    reset_edges = core_rst_n ? 0 : reset_edges + 1;
    if (reset_edges >= RESET_ACTED) judging = 1;
    freeze_line = {freeze_line[6:0], seq_freeze};
    start_edge = seq_start && !previous_start;
    previous_start = seq_start;
    if (judging) begin
      if (reset_edges == RESET_ACTED) core_reset_acted();
      if (start_edge && reset_edges == 0) start_seen();
      if (start_cycle >= 0 && cycle == start_cycle + HOLD_OFF) open_run();
      for (int lane = 0; lane < LANES; lane++) lane_cycle(lane);
    end
    cycle++;
  end

  // WINDOWS OF COUNTED RUNNING
  task automatic arm();
    for (int lane = 0; lane < LANES; lane++) begin
      window_slots[lane] = 0;
      window_gains[lane] = 0;
    end
    untimed_allowed = 0;
    window_open = 1;
    timed = 1;
  endtask

  task automatic close_window();
    if (window_open) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (slot_count[lane] != 0)
          fail($sformatf("lane %0d: %0d update slots gave no gain", lane, slot_count[lane]));
        total_slots[lane] += window_slots[lane];
        total_gains[lane] += window_gains[lane];
        missed_total += window_slots[lane] - window_gains[lane];
      end
    end
    for (int lane = 0; lane < LANES; lane++) flush_slots(lane);
    window_open = 0;
    timed = 0;
  endtask

  // CORE SIDE SEQUENCES
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic release_freeze();
    @(negedge core_clk);
    seq_freeze = 0;
  endtask

  task automatic raise_freeze();
    @(negedge core_clk);
    seq_freeze = 1;
  endtask

  task automatic pulse_start();
    @(negedge core_clk);
    seq_start = 1;
    repeat (2) @(negedge core_clk);
    seq_start = 0;
  endtask

  task automatic pulse_epoch();
    @(negedge core_clk);
    seq_epoch = 1;
    repeat (2) @(negedge core_clk);
    seq_epoch = 0;
  endtask

  task automatic freeze_and_drain();
    raise_freeze();
    ready_all(READY_HIGH);
    core_cycles(48);
    close_window();
  endtask

  task automatic reset_all();
    core_rst_n = 0;
    presetn = 0;
    #(60 * core_period + $urandom_range(0, 20));
    presetn = 1;
    #($urandom_range(0, 20) + 0.37);
    core_rst_n = 1;
    map_shadow = IDENTITY_MAP;
    wait_core_ready();
  endtask

  // core out of reset on APB
  task automatic wait_core_ready();
    logic [31:0] data;
    logic error;
    for (int i = 0; i < 50; i++) begin
      @(posedge pclk);
      apb_read(REG_ID, data, error);
      if (!error) return;
    end
    fatal("the core never leaves reset on APB");
  endtask

  task automatic apply_pairs(input logic epoch_pairs);
    logic [31:0] address, data;
    logic error;
    for (int i = 0; i + 1 < CFG_WORDS; i += 2) begin
      address = epoch_pairs ? case_cfgb[i] : case_cfg[i];
      data = epoch_pairs ? case_cfgb[i + 1] : case_cfg[i + 1];
      if (address == 32'hFFFF_FFFF) return;
      apb_write(16'(address), data, error);
      if (error) fail($sformatf("case write %08h to %04h answered PSLVERR", data, address));
      else if (16'(address) == REG_MAP) map_shadow = data[23:0];
    end
    fatal("case file has no end pair");
  endtask

  task automatic configure_case();
    apply_pairs(0);
    write_ok(REG_MAP, {8'h00, case_map});
    map_shadow = case_map;
  endtask

  // start and prime, frozen
  task automatic start_and_prime(input logic zero = 0);
    logic [31:0] status;
    if (!seq_freeze) raise_freeze();
    core_cycles(8);
    next_run_zero = zero;
    pulse_start();
    core_cycles(HOLD_OFF + 20);
    for (int i = 0; i < 400; i++) begin
      read_ok(REG_STATUS, status);
      if (status[0]) fail("STATUS shows running while seq_freeze is high");
      if (status[1] && !status[2]) begin
        if (cycle - start_cycle < PRIME_MIN) fail($sformatf("primed %0d cycles after the start", cycle - start_cycle));
        $display("engines primed within %0d cycles of the start", cycle - start_cycle);
        return;
      end
      core_cycles(200);
    end
    fatal("the engines never prime");
  endtask

  // UPDATES against predicted slots
  task automatic check_updates();
    for (int lane = 0; lane < LANES; lane++)
      expect_read(engine_address(map_engine(map_active, lane), UPDATES), 32'(run_slots[lane] & 'hFFFF), 32'h0000_FFFF);
  endtask

  task automatic check_late();
    for (int engine = 0; engine < ENGINES; engine++) expect_read(engine_address(engine, LATE), 0);
  endtask

  // priming after a start while running
  task automatic wait_primed();
    logic [31:0] status;
    for (int i = 0; i < 400; i++) begin
      read_ok(REG_STATUS, status);
      if (status[0]) fail("STATUS shows running while seq_freeze is high");
      if (status[1] && !status[2] && cycle - start_cycle >= PRIME_MIN) return;
      core_cycles(200);
    end
    fatal("the engines never prime");
  endtask

  // RESET VALUES
  task automatic check_top_resets();
    expect_read(REG_ID, {16'h4643, 8'd8, 8'(processes)});
    expect_read(REG_MAP, {8'h00, IDENTITY_MAP});
    expect_read(REG_MAP_ACTIVE, {8'h00, IDENTITY_MAP});
    expect_read(REG_STATUS, {27'h0, seq_freeze, 4'h0});
    expect_read(REG_EPOCHS, 0);
    expect_read(REG_EPOCHS_DROPPED, 0);
    expect_read(REG_STARTS, 0);
  endtask

  task automatic check_engine_resets(input int engine);
    int chosen [3];
    chosen[0] = 0;
    chosen[1] = processes - 1;
    chosen[2] = $urandom_range(1, processes - 2);
    foreach (chosen[i]) begin
      int base = 8 * chosen[i];
      expect_read(engine_address(engine, base + RATIO), 8);
      expect_read(engine_address(engine, base + AMPLITUDE), 0);
      expect_read(engine_address(engine, base + PROFILE), 0);
      expect_read(engine_address(engine, base + SEED_LO), 0);
      expect_read(engine_address(engine, base + SEED_HI), 0);
      expect_read(engine_address(engine, base + STEP_LO), 0);
      expect_read(engine_address(engine, base + STEP_HI), 32'h2000);
    end
    expect_read(engine_address(engine, ENGINE_STATUS), 0);
    expect_read(engine_address(engine, UPDATES), 0);
    expect_read(engine_address(engine, LATE), 0);
    expect_read(engine_address(engine, ENGINE_EPOCHS), 0);
  endtask

  // FROZEN AND STALLED
  int held_episodes = 0;                              // holds in which a stalled lane showed a gain
  int hold_count = 0;

  function automatic string random_pattern(input int length);
    string pattern = "";
    for (int i = 0; i < length; i++) pattern = {pattern, $urandom_range(0, 1) ? "1" : "0"};
    return pattern;
  endfunction

  function automatic string wake_pattern(input int kind);
    case (kind % 5)
      0: return "1010101010";
      1: return "101";
      2: return "1101101110110";
      3: return {"10", random_pattern(10)};
      default: return random_pattern(16);
    endcase
  endfunction

  function automatic logic [7:0] some_lanes();
    return ($urandom_range(0, 1) == 1) ? 8'hFF : 8'(1 << $urandom_range(0, LANES - 1)) | 8'($urandom);
  endfunction

  task automatic stall_lanes(input logic [7:0] mask);
    for (int lane = 0; lane < LANES; lane++) if (mask[lane]) ready_mode[lane] = READY_LOW;
  endtask

  // Each lane of the mask is released after its own delay, by a wake pattern or at once.
  task automatic release_lanes(input logic [7:0] mask, input int spread, input logic patterned);
    string pattern;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!mask[lane]) continue;
      pattern = "";
      repeat ($urandom_range(0, spread)) pattern = {pattern, "0"};
      if (patterned) pattern = {pattern, wake_pattern($urandom_range(0, 4))};
      ready_pattern[lane] = pattern;
      pattern_at[lane] = 0;
      ready_mode[lane] = READY_HIGH;
    end
  endtask

  // Frozen with the lanes of the mask stalled. Every such lane that shows a gain must hold it, which
  // the lane monitor checks in every cycle.
  task automatic hold_frozen(input logic [7:0] mask, input int count);
    logic shown = 0;
    core_cycles(count);
    hold_count++;
    for (int lane = 0; lane < LANES; lane++) if (mask[lane] && gain_valid[lane]) shown = 1;
    if (shown) held_episodes++;
  endtask

  task automatic open_case(input string name);
    load_case(name);
    reset_all();
    configure_case();
    start_and_prime();
    arm();
  endtask

  task automatic run_some(input int count, input logic mixed);
    release_freeze();
    if (mixed) ready_mixed();
    core_cycles(count);
    ready_all(READY_HIGH);
  endtask

  task automatic close_case();
    freeze_and_drain();
    check_updates();
    check_late();
  endtask

  // TESTS
  task automatic test_stall_before();
    logic [7:0] mask;
    open_case("top_aligned");
    for (int episode = 0; episode < 16; episode++) begin
      mask = (episode % 2 == 0) ? 8'hFF : some_lanes();
      run_some(60 + $urandom_range(0, 120), episode % 3 == 1);
      stall_lanes(mask);
      core_cycles(1 + episode % 8 + (episode >= 8 ? $urandom_range(0, 30) : 0));
      raise_freeze();
      hold_frozen(mask, 50 + $urandom_range(0, 400));
      case (episode % 3)
        0: begin
          release_lanes(mask, 4, 0);
          core_cycles(40 + $urandom_range(0, 100));
          for (int lane = 0; lane < LANES; lane++)
            if (gain_valid[lane]) fail($sformatf("lane %0d still shows a gain after the frozen drain", lane));
        end
        1: begin
          release_freeze();
          release_lanes(mask, 0, 0);
        end
        default: begin
          release_freeze();
          core_cycles($urandom_range(1, 8));
          release_lanes(mask, 3, 0);
        end
      endcase
      core_cycles(20);
    end
    close_case();
  endtask

  // One lane stalled while the others run, then frozen with that lane still stalled.
  task automatic test_one_lane();
    int solo;
    for (int round = 0; round < 4; round++) begin
      if (round % 2 == 0) open_case("top_aligned");
      solo = $urandom_range(0, LANES - 1);
      release_freeze();
      ready_mode[solo] = READY_LOW;
      if (round % 2 == 1) for (int lane = 0; lane < LANES; lane++) if (lane != solo) begin
        ready_mode[lane] = READY_RANDOM;
        ready_permille[lane] = 700;
      end
      core_cycles(300 + $urandom_range(0, 1200));
      for (int lane = 0; lane < LANES; lane++) if (lane != solo) ready_mode[lane] = READY_HIGH;
      raise_freeze();
      hold_frozen(8'(1 << solo), 100 + $urandom_range(0, 300));
      for (int lane = 0; lane < LANES; lane++)
        if (lane != solo && gain_valid[lane]) fail($sformatf("lane %0d shows a gain while frozen and drained", lane));
      check_updates();
      if (round % 2 == 0) begin
        release_lanes(8'(1 << solo), 0, 1);
        core_cycles(60);
        run_some(200, 0);
      end else begin
        release_freeze();
        core_cycles($urandom_range(1, 10));
        release_lanes(8'(1 << solo), 0, 1);
        core_cycles(200);
      end
      if (round % 2 == 1) close_case();
    end
  endtask

  // Every lane stalls inside the freeze, while the last gains are still on their way.
  task automatic test_all_lanes();
    open_case("top_aligned");
    for (int episode = 0; episode < 14; episode++) begin
      run_some(100 + $urandom_range(0, 120), episode % 2 == 1);
      raise_freeze();
      core_cycles(episode % 7);
      ready_all(READY_LOW);
      hold_frozen(8'hFF, 100 + $urandom_range(0, 500));
      for (int lane = 0; lane < LANES; lane++)
        if (!gain_valid[lane]) fail($sformatf("lane %0d shows no gain although stalled in the freeze", lane));
      check_updates();
      release_lanes(8'hFF, 20, episode % 2 == 0);
      core_cycles(80);
    end
    close_case();
  endtask

  // gain_ready toggles in the first cycles after a long stall, frozen or with the freeze released
  // inside the pattern.
  task automatic test_wake();
    logic [7:0] mask;
    open_case("top_aligned");
    for (int episode = 0; episode < 20; episode++) begin
      mask = (episode % 3 == 0) ? some_lanes() : 8'hFF;
      run_some(60 + $urandom_range(0, 100), episode % 4 == 3);
      stall_lanes(mask);
      core_cycles($urandom_range(1, 6));
      raise_freeze();
      hold_frozen(mask, 20 + $urandom_range(0, 100));

      // blips that end stalled again
      if (episode % 5 == 4) begin
        for (int lane = 0; lane < LANES; lane++) if (mask[lane]) begin
          ready_pattern[lane] = $urandom_range(0, 1) ? "1" : "101";
          pattern_at[lane] = 0;
        end
        hold_frozen(mask, 12);
      end
      release_lanes(mask, (episode % 2 == 0) ? 0 : 6, 1);
      if (episode % 2 == 1) begin
        core_cycles($urandom_range(0, 12));
        release_freeze();
      end
      core_cycles(40);
    end
    close_case();
  endtask

  // Core reset alone, and with the APB reset, of a chip frozen with its lanes stalled.
  task automatic test_core_reset();
    logic [7:0] mask;
    for (int round = 0; round < 3; round++) begin
      open_case("top_aligned");
      mask = (round == 1) ? some_lanes() : 8'hFF;
      run_some(150 + $urandom_range(0, 300), 1);
      stall_lanes(mask);
      core_cycles($urandom_range(1, 12));
      raise_freeze();
      hold_frozen(mask, 50 + $urandom_range(0, 200));
      check_updates();

      // The open window ends with the reset, which discards the gains still held.
      @(negedge core_clk);
      core_rst_n = 0;
      if (round == 2) presetn = 0;
      #(core_reset_ns / 2.0);
      if (round == 1) ready_all(READY_HIGH);
      #(core_reset_ns / 2.0 + $urandom_range(0, 20));
      presetn = 1;
      #($urandom_range(0, 20) + 0.37);
      core_rst_n = 1;
      map_shadow = IDENTITY_MAP;
      core_cycles($urandom_range(0, 8));
      ready_all(READY_HIGH);
      wait_core_ready();
      check_top_resets();
      check_engine_resets($urandom_range(0, ENGINES - 1));
      configure_case();
      start_and_prime();
      arm();
      run_some(300, 1);
      close_case();
    end
  endtask

  // APB reset of a chip frozen with its lanes stalled, with an access cut off in every other round.
  task automatic test_apb_reset();
    logic [7:0] mask;
    logic [31:0] data;
    logic error, cut;
    int waits;
    open_case("top_aligned");
    for (int round = 0; round < 4; round++) begin
      mask = (round % 2 == 0) ? 8'hFF : some_lanes();
      run_some(100 + $urandom_range(0, 200), round % 2 == 1);
      stall_lanes(mask);
      core_cycles($urandom_range(1, 12));
      raise_freeze();
      hold_frozen(mask, 30 + $urandom_range(0, 100));
      @(posedge pclk);
      fork
        if (round % 2 == 1) apb_access(0, engine_address($urandom_range(0, ENGINES - 1), UPDATES), '0, 4'b0000,
                                       data, error, cut, waits);
        begin
          #(2.0 + $urandom_range(0, 30));
          presetn = 0;
          #(30.0 + $urandom_range(0, 30));
          presetn = 1;
        end
      join
      wait_core_ready();
      hold_frozen(mask, 20);
      expect_read(REG_STATUS, 32'h12, 32'h1F);
      check_updates();
      release_lanes(mask, 10, round % 2 == 0);
      core_cycles(40);
    end
    run_some(200, 1);
    close_case();
  endtask

  // A start while frozen and stalled. The skid contents leave first, everything else is discarded.
  task automatic test_start();
    logic [7:0] mask;
    open_case("top_aligned");
    for (int round = 0; round < 4; round++) begin
      mask = (round % 2 == 0) ? 8'hFF : some_lanes();
      run_some(100 + $urandom_range(0, 300), round == 3);

      // The skid count below holds for a lane that ran free of stalls before its stall began.
      core_cycles(20);
      stall_lanes(mask);
      core_cycles(12 + $urandom_range(0, 20));
      raise_freeze();
      hold_frozen(mask, 30 + $urandom_range(0, 200));
      pulse_start();
      core_cycles($urandom_range(0, 60));
      release_lanes(mask, 6, round % 2 == 1);
      core_cycles(HOLD_OFF);
      for (int lane = 0; lane < LANES; lane++)
        if (mask[lane] && leftover[lane] == 0) fail($sformatf("lane %0d: no gain left its full skid after the start", lane));
      wait_primed();
      arm();
    end
    run_some(300, 1);
    close_case();
    expect_read(REG_STARTS, 5);
  endtask

  // The freeze ends while the lanes are still stalled, so their engines must wait for them.
  task automatic test_release();
    logic [7:0] mask;
    open_case("top_aligned");
    for (int episode = 0; episode < 16; episode++) begin
      mask = (episode % 2 == 0) ? 8'hFF : some_lanes();
      run_some(60 + $urandom_range(0, 120), episode % 4 == 1);
      stall_lanes(mask);
      core_cycles($urandom_range(1, 8));
      raise_freeze();
      hold_frozen(mask, 20 + $urandom_range(0, 200));
      release_freeze();
      hold_frozen(mask, $urandom_range(1, 40));
      release_lanes(mask, 8, episode % 2 == 1);
      core_cycles(30);
    end
    close_case();
  endtask

  // Epoch, with its shadow writes, while frozen with every lane stalled. The freeze comes exactly 32
  // updates short of the case's commit count and one lane lags.
  task automatic test_epoch();
    int solo = $urandom_range(0, LANES - 1);
    longint leading = 0;
    load_case("top_epoch");
    if (commit_count < 64) fatal("top_epoch has no usable commit count");
    reset_all();
    configure_case();
    start_and_prime();
    arm();
    release_freeze();
    core_cycles(int'(commit_count - 32) / 3);
    ready_mode[solo] = READY_BURSTS;
    ready_permille[solo] = 300;
    core_cycles(int'(commit_count - 32) / 3);
    ready_mode[solo] = READY_HIGH;
    core_cycles(int'(commit_count - 32) - 2 * (int'(commit_count - 32) / 3));
    raise_freeze();

    // The stall reaches the engines after the freeze has ended their slots.
    core_cycles(2);
    ready_all(READY_LOW);
    hold_frozen(8'hFF, 60);
    for (int lane = 0; lane < LANES; lane++) if (run_slots[lane] > leading) leading = run_slots[lane];
    if (leading != commit_count - 32) fatal($sformatf("bench froze after %0d updates", leading));
    if (run_slots[solo] >= leading) fail($sformatf("the stalled lane %0d does not lag", solo));
    check_updates();

    apply_pairs(1);
    pulse_epoch();
    core_cycles(30);
    expect_read(REG_STATUS, 32'h1A, 32'h1F);
    expect_read(REG_EPOCHS, 1);
    for (int engine = 0; engine < ENGINES; engine++) expect_read(engine_address(engine, ENGINE_STATUS), 32'h5, 32'h7);
    hold_frozen(8'hFF, 100);

    // lanes first for the first half of the seeds, the freeze first for the others
    if (seed % 2 == 1) begin
      release_lanes(8'hFF, 10, 1);
      core_cycles(60);
      release_freeze();
    end else begin
      release_freeze();
      core_cycles($urandom_range(1, 20));
      release_lanes(8'hFF, 10, 1);
    end
    ready_mixed();
    core_cycles(300);
    ready_all(READY_HIGH);
    core_cycles(gains_per_engine - int'(leading) - 600);
    raise_freeze();
    core_cycles(3);
    ready_all(READY_LOW);
    hold_frozen(8'hFF, 100);
    release_lanes(8'hFF, 10, 1);
    core_cycles(60);
    for (int engine = 0; engine < ENGINES; engine++) expect_read(engine_address(engine, ENGINE_EPOCHS), 1, 32'hFFFF);
    expect_read(REG_STATUS, 32'h12, 32'h1F);
    expect_read(REG_EPOCHS_DROPPED, 0);
    close_case();
  endtask

  // Register accesses while frozen with the lanes stalled, and one across the wake.
  task automatic test_config();
    logic [7:0] mask;
    logic [23:0] map;
    logic [31:0] kept, first, second, data;
    logic error, cut;
    int engine, other, process, word, waits;
    open_case("top_aligned");
    for (int round = 0; round < 4; round++) begin
      mask = (round % 2 == 0) ? 8'hFF : some_lanes();
      run_some(100 + $urandom_range(0, 200), round % 2 == 1);
      stall_lanes(mask);
      core_cycles($urandom_range(1, 8));
      raise_freeze();
      hold_frozen(mask, 20 + $urandom_range(0, 60));

      // top registers
      expect_read(REG_STATUS, 32'h12, 32'h1F);
      expect_read(REG_MAP_ACTIVE, {8'h00, case_map});
      map = random_map();
      write_ok(REG_MAP, {8'h00, map});
      expect_read(REG_MAP, {8'h00, map});
      expect_read(REG_MAP_ACTIVE, {8'h00, case_map});
      write_ok(REG_MAP, {8'h00, case_map});
      map_shadow = case_map;
      check_updates();

      // engine shadows, put back before any start, and a ratio through the divider
      engine = $urandom_range(0, ENGINES - 1);
      other = (engine + 1 + $urandom_range(0, ENGINES - 2)) % ENGINES;
      process = $urandom_range(0, processes - 1);
      read_ok(engine_address(engine, 8 * process + AMPLITUDE), kept);
      write_ok(engine_address(engine, 8 * process + AMPLITUDE), kept ^ 32'h0000_1234);
      expect_read(engine_address(engine, 8 * process + AMPLITUDE), kept ^ 32'h0000_1234);
      write_ok(engine_address(engine, 8 * process + AMPLITUDE), kept);
      write_ok(engine_address(engine, 8 * process + RATIO), 8);
      expect_read(engine_address(engine, 8 * process + STEP_HI), 32'h2000);
      write_rejected(broadcast_address(8 * process + RATIO), 3, 4'b1111);
      write_rejected(engine_address(engine, UPDATES), 1, 4'b1111);
      read_rejected(broadcast_address(8 * process + AMPLITUDE));
      expect_read(engine_address(engine, ENGINE_STATUS), 32'h1, 32'h7);
      expect_read(engine_address(engine, LATE), 0);

      // the broadcast table word, read in two engines
      word = $urandom_range(0, 127);
      read_ok(engine_address(engine, TABLE + 2 * word), first);
      read_ok(engine_address(engine, TABLE + 2 * word + 1), second);
      expect_read(engine_address(other, TABLE + 2 * word), first);
      expect_read(engine_address(other, TABLE + 2 * word + 1), second);
      hold_frozen(mask, 10);

      // a read that spans the wake, frozen or running
      if (round % 2 == 1) release_freeze();
      @(posedge pclk);
      fork
        begin
          apb_access(0, engine_address(other, 8 * process + RATIO), '0, 4'b0000, data, error, cut, waits);
          if (error || cut || data != 8) fail($sformatf("ratio read across the wake: %08h, error %0d", data, error));
        end
        begin
          core_cycles($urandom_range(0, 40));
          release_lanes(mask, 4, round == 2);
        end
      join
      core_cycles(40);
    end
    close_case();
  endtask

  // FIGURES AND VERDICT
  task automatic finish_run();
    longint slots = 0, gains = 0;
    int throughput = 0;
    logic first = 1;
    core_cycles(20);
    for (int lane = 0; lane < LANES; lane++) begin
      int lane_permille;
      if (total_slots[lane] == 0) continue;
      lane_permille = int'(1000 * total_gains[lane] / total_slots[lane]);
      if (first || lane_permille < throughput) throughput = lane_permille;
      first = 0;
      slots += total_slots[lane];
      gains += total_gains[lane];
    end
    if (first) fail("no counted running cycles");
    $display("%0d update slots counted, %0d gains delivered over all lanes", slots, gains);
    $display("longest undisturbed APB access %0d cycles after setup (%04h), %0d gains above latency 11",
             apb_longest, apb_longest_address, latency_late);
    $display("FIGURE throughput_permille %0d", throughput);
    $display("FIGURE missed_slots %0d", missed_total);
    $display("FIGURE latency_cycles %0d", latency_max);

    // mission bounds
    if (!first && (throughput < 1000 || missed_total != 0))
      fail($sformatf("throughput %0d permille with %0d missed slots", throughput, missed_total));
    if (latency_max > 14) fail($sformatf("latency up to %0d cycles, above 14", latency_max));

    if (error_count != 0) $display("BENCH FAIL: %0d errors", error_count);
    else $display("BENCH PASS");
    $finish;
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "stall_before";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.909;
    void'($urandom(seed));
    pclk_phase = 0.5 + (seed * 3.17) - 9.0 * $floor(seed * 3.17 / 9.0);
    core_reset_ns = 44 * core_period > 40.0 ? 44 * core_period : 40.0;
    $display("test %s, seed %0d, core period %0.4f ns, pclk phase %0.2f ns", test_name, seed, core_period, pclk_phase);
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(pclk_phase);
        forever #5.0 pclk = ~pclk;
      end
    join_none

    fork
      begin
        #(300.0 * 1000.0);
        fatal("watchdog after 300 us");
      end
    join_none

    case (test_name)
      "stall_before": test_stall_before();
      "one_lane": test_one_lane();
      "all_lanes": test_all_lanes();
      "wake": test_wake();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "start": test_start();
      "release": test_release();
      "epoch": test_epoch();
      "config": test_config();
      default: fatal({"unknown test ", test_name});
    endcase
    if (held_episodes == 0) fail("no stalled lane held a gain while frozen");
    $display("%0d of %0d frozen holds showed a stalled gain", held_episodes, hold_count);
    finish_run();
  end

endmodule
