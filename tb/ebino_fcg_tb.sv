`timescale 1ns/1ps
// Self-checking testbench of the fading coefficient generator, judged at its pins.
module ebino_fcg_tb;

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

  function automatic logic [45:0] step_of(input longint ratio);
    return 46'(64'h0001_0000_0000_0000 / ratio);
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

  function automatic int engine_lane(input logic [23:0] map, input int engine);
    for (int lane = 0; lane < LANES; lane++) if (map_engine(map, lane) == engine) return lane;
    return 0;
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

  always @(negedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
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
    else if (!stream_zero[lane] && index < gains_per_engine && data != golden[engine * gains_per_engine + int'(index)])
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

  task automatic run_window(input int count);
    arm();
    release_freeze();
    core_cycles(count);
    freeze_and_drain();
  endtask

  // UPDATES against predicted slots
  task automatic check_updates();
    for (int lane = 0; lane < LANES; lane++)
      expect_read(engine_address(map_engine(map_active, lane), UPDATES), 32'(run_slots[lane] & 'hFFFF), 32'h0000_FFFF);
  endtask

  task automatic check_late();
    for (int engine = 0; engine < ENGINES; engine++) expect_read(engine_address(engine, LATE), 0);
  endtask

  // WORKLOAD
  task automatic test_workload();
    load_case("top_aligned");
    reset_all();
    configure_case();
    start_and_prime();
    arm();
    release_freeze();
    core_cycles(gains_per_engine + 100 > 15500 ? gains_per_engine + 100 : 15500);
    freeze_and_drain();
    check_updates();
    check_late();
    expect_read(REG_STARTS, 1);
    expect_read(REG_MAP_ACTIVE, {8'h00, case_map});
    for (int lane = 0; lane < LANES; lane++)
      if (stream_index[lane] < gains_per_engine)
        fail($sformatf("lane %0d delivered only %0d gains", lane, stream_index[lane]));
  endtask

  // STALLS
  task automatic test_stalls();
    load_case("top_aligned");
    reset_all();
    configure_case();
    start_and_prime();
    for (int episode = 0; episode < 6; episode++) begin
      // Every engine number inverted for the second half, so each pid bit of each lane takes both values
      // while the skids fill.
      if (episode == 3) begin
        write_ok(REG_MAP, {8'h00, ~case_map});
        map_shadow = ~case_map;
        start_and_prime();
        expect_read(REG_MAP_ACTIVE, {8'h00, ~case_map});
      end
      arm();
      // Ready bursts while the lanes are still idle must hold no engine.
      ready_all(READY_BURSTS, 400);
      release_freeze();
      core_cycles(12 + episode);
      if (episode % 2 == 0) ready_mixed();
      else ready_all(READY_RANDOM, 300 + 100 * episode);
      core_cycles(300);
      freeze_and_drain();
      check_updates();
    end
    trickle_drain();
    check_updates();
    check_late();
  endtask

  // TRICKLE DRAIN
  // Every lane stalls until its engine holds, then the frozen lanes are emptied one pop at a time,
  // so each skid also waits with a single gain and gain_ready low.
  task automatic trickle_drain();
    localparam int POPS = 16;                         // six in the skid, five in the engine, and spare
    arm();
    ready_all(READY_LOW);
    release_freeze();
    core_cycles(40);
    raise_freeze();
    core_cycles(20);
    for (int lane = 0; lane < LANES; lane++)
      if (!gain_valid[lane]) fail($sformatf("lane %0d shows no gain after 40 stalled cycles", lane));

    // one pop per lane every 12 cycles
    for (int pop = 0; pop < POPS; pop++) begin
      @(posedge core_clk);
      ready_all(READY_HIGH);
      @(posedge core_clk);
      ready_all(READY_LOW);
      core_cycles(10);
    end
    for (int lane = 0; lane < LANES; lane++)
      if (gain_valid[lane] || slot_count[lane] != 0)
        fail($sformatf("lane %0d not empty after %0d single pops (valid %0d, %0d slots unanswered)", lane, POPS,
                       gain_valid[lane], slot_count[lane]));
    ready_all(READY_HIGH);
    core_cycles(20);
    close_window();
  endtask

  // FREEZE
  task automatic test_freeze();
    load_case("top_aligned");
    reset_all();
    configure_case();
    start_and_prime();
    arm();
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) ready_mixed();
      for (int offset = 1; offset <= 18; offset++) begin
        release_freeze();
        core_cycles(offset);
        raise_freeze();
        core_cycles(1 + (offset * 5) % 11);
      end
    end
    release_freeze();
    core_cycles(200);
    freeze_and_drain();
    check_updates();
    // long freezes, every rotation offset
    for (int offset = 0; offset < 8; offset++) begin
      arm();
      release_freeze();
      core_cycles(20 + offset);
      raise_freeze();
      core_cycles(3);
      release_freeze();
      core_cycles(offset);
      freeze_and_drain();
    end
    check_updates();
    check_late();
  endtask

  // EPOCH
  task automatic test_epoch();
    logic [31:0] data, kept, changed;
    logic error, cut;
    int waits;
    int solo = $urandom_range(0, LANES - 1);
    longint leading = 0;
    load_case("top_epoch");
    if (commit_count < 64) fatal("top_epoch has no usable commit count");
    reset_all();
    configure_case();
    start_and_prime();

    // freeze 32 updates short of the commit, one lane lagging
    arm();
    release_freeze();
    core_cycles(int'(commit_count - 32) / 4);
    ready_mode[solo] = READY_BURSTS;
    ready_permille[solo] = 300;
    core_cycles(int'(commit_count - 32) / 4);
    ready_mode[solo] = READY_HIGH;
    core_cycles(int'(commit_count - 32) - 2 * (int'(commit_count - 32) / 4));
    raise_freeze();
    core_cycles(48);
    close_window();
    for (int lane = 0; lane < LANES; lane++) if (run_slots[lane] > leading) leading = run_slots[lane];
    if (leading != commit_count - 32) fatal($sformatf("bench froze after %0d updates", leading));
    if (run_slots[solo] >= leading) fail($sformatf("the stalled lane %0d does not lag", solo));
    check_updates();

    // epoch straight after its shadows
    apply_pairs(1);
    pulse_epoch();
    core_cycles(30);
    expect_read(REG_STATUS, 32'h1A, 32'h1F);
    expect_read(REG_EPOCHS, 1);
    expect_read(REG_EPOCHS_DROPPED, 0);
    for (int engine = 0; engine < ENGINES; engine++) expect_read(engine_address(engine, ENGINE_STATUS), 32'h5, 32'h7);

    // shadow writes while pending
    read_ok(engine_address(solo, 8 * (processes - 1) + AMPLITUDE), kept);
    apb_access(1, engine_address(solo, 8 * (processes - 1) + AMPLITUDE), kept ^ 32'h5A5A, 4'b1111, data, error, cut, waits);
    if (!error || waits > 8) fail($sformatf("shadow write with an epoch pending: error %0d after %0d cycles", error, waits));
    apb_access(1, engine_address(solo ^ 1, RATIO), 16, 4'b1111, data, error, cut, waits);
    if (!error || waits > 8) fail($sformatf("ratio write with an epoch pending: error %0d after %0d cycles", error, waits));
    apb_access(1, broadcast_address(8 * (processes - 1) + SEED_LO), 32'h1234_5678, 4'b1111, data, error, cut, waits);
    if (!error || waits > 8) fail($sformatf("broadcast write with an epoch pending: error %0d after %0d cycles", error, waits));
    expect_read(engine_address(solo, 8 * (processes - 1) + AMPLITUDE), kept);

    // second epoch dropped
    pulse_epoch();
    core_cycles(30);
    expect_read(REG_EPOCHS, 1);
    expect_read(REG_EPOCHS_DROPPED, 1);

    // commit at one update count
    arm();
    release_freeze();
    ready_mode[solo] = READY_RANDOM;
    ready_permille[solo] = 500;
    core_cycles(300);
    ready_mode[solo] = READY_HIGH;
    core_cycles(gains_per_engine - int'(leading));
    for (int i = 0; i < 100 && stream_index[solo] < gains_per_engine + 64; i++) core_cycles(50);
    freeze_and_drain();
    check_updates();
    for (int lane = 0; lane < LANES; lane++)
      if (stream_index[lane] < gains_per_engine)
        fail($sformatf("lane %0d delivered only %0d gains", lane, stream_index[lane]));
    expect_read(REG_STATUS, 32'h12, 32'h1F);
    for (int engine = 0; engine < ENGINES; engine++) expect_read(engine_address(engine, ENGINE_EPOCHS), 1, 32'hFFFF);
    check_late();

    // Epoch against a ratio write. The write is refused with no effect, or taken whole if it wins.
    read_ok(engine_address(solo, 8 + RATIO), kept);
    changed = kept > 1000 ? 8 : kept + 3;
    @(posedge pclk);
    fork
      apb_access(1, engine_address(solo, 8 + RATIO), changed, 4'b1111, data, error, cut, waits);
      begin
        #20.0;
        pulse_epoch();
      end
    join
    read_ok(engine_address(solo, 8 + RATIO), data);
    if (error ? data != kept : data != changed)
      fail($sformatf("ratio %0d after a write answered %0d against an epoch", data, error));
    if (!error) $display("ratio write finished ahead of the epoch");
    expect_read(REG_EPOCHS, 2);

    // epoch with a start, dropped
    @(negedge core_clk);
    seq_start = 1;
    seq_epoch = 1;
    repeat (2) @(negedge core_clk);
    seq_start = 0;
    seq_epoch = 0;
    core_cycles(30);
    expect_read(REG_EPOCHS, 2);
    expect_read(REG_EPOCHS_DROPPED, 2);
    expect_read(REG_STARTS, 2);
    expect_read(REG_STATUS, 32'h10, 32'h19);
  endtask

  // FRAME SEAM
  // Ratio 8 through the seam of frame 1 and its whole crossfade, with an epoch committed before frame 1
  // is requested, so the crossfade runs from the start settings into the epoch's settings and seeds.
  task automatic test_seam();
    int solo = $urandom_range(0, LANES - 1);
    int opening = 0;
    longint leading = 0;
    load_case("top_seam");
    if (commit_count < 64 || commit_count + 64 > gains_per_engine) fatal("top_seam has no usable commit count");
    reset_all();
    configure_case();
    start_and_prime();

    // frozen 32 updates short of the commit, one lane lagging
    opening = int'(commit_count - 32);
    arm();
    release_freeze();
    core_cycles(opening / 3);
    ready_mode[solo] = READY_BURSTS;
    ready_permille[solo] = 400;
    core_cycles(opening / 3);
    ready_mode[solo] = READY_HIGH;
    core_cycles(opening - 2 * (opening / 3));
    raise_freeze();
    core_cycles(48);
    close_window();
    for (int lane = 0; lane < LANES; lane++) if (run_slots[lane] > leading) leading = run_slots[lane];
    if (leading != commit_count - 32) fatal($sformatf("bench froze after %0d updates", leading));
    if (run_slots[solo] >= leading) fail($sformatf("the stalled lane %0d does not lag", solo));

    apply_pairs(1);
    pulse_epoch();
    core_cycles(30);
    expect_read(REG_EPOCHS, 1);
    expect_read(REG_STATUS, 32'h1A, 32'h1F);

    // through the seam, with stalls on every lane for a while
    arm();
    release_freeze();
    ready_mixed();
    core_cycles(3000);
    ready_all(READY_HIGH);
    core_cycles(gains_per_engine - int'(leading));
    for (int i = 0; i < 200; i++) begin
      int behind = 0;
      for (int lane = 0; lane < LANES; lane++) if (stream_index[lane] < gains_per_engine) behind++;
      if (behind == 0) break;
      core_cycles(50);
    end
    freeze_and_drain();
    check_updates();
    for (int lane = 0; lane < LANES; lane++)
      if (stream_index[lane] < gains_per_engine)
        fail($sformatf("lane %0d delivered only %0d gains", lane, stream_index[lane]));
    expect_read(REG_STATUS, 32'h12, 32'h1F);
    expect_read(REG_EPOCHS_DROPPED, 0);
    for (int engine = 0; engine < ENGINES; engine++) expect_read(engine_address(engine, ENGINE_EPOCHS), 1, 32'hFFFF);
    check_late();
  endtask

  // CROSSBAR
  // One start for each rotation of a random map, so every engine passes through every lane.
  task automatic test_crossbar();
    logic [23:0] base, map;
    load_case("top_aligned");
    reset_all();
    configure_case();
    base = random_map();
    for (int turn = 0; turn < LANES; turn++) begin
      for (int lane = 0; lane < LANES; lane++) map[3*lane +: 3] = base[3*((lane + turn) % LANES) +: 3];
      write_ok(REG_MAP, {8'h00, map});
      map_shadow = map;
      start_and_prime();
      expect_read(REG_MAP_ACTIVE, {8'h00, map});
      arm();
      release_freeze();
      ready_mixed();
      core_cycles(150);
      freeze_and_drain();
      check_updates();
    end
    expect_read(REG_STARTS, LANES);
    check_late();
  endtask

  // COMMIT COUNTS
  task automatic run_updates(input int count);
    release_freeze();
    core_cycles(count);
    raise_freeze();
    core_cycles(48);
  endtask

  task automatic expect_epochs(input int engine, input logic pending, input int committed);
    expect_read(engine_address(engine, ENGINE_STATUS), pending ? 32'h5 : 32'h1, 32'h7);
    expect_read(engine_address(engine, ENGINE_EPOCHS), committed, 32'hFFFF);
  endtask

  task automatic test_epochs();
    logic [31:0] kept;
    int accepted = 0;
    int dropped = 0;
    longint lag;
    load_case("top_aligned");
    reset_all();
    configure_case();
    start_and_prime();
    arm();

    // Frozen epochs at two odd counts, the first with bit 5 of the count clear and the second, 34
    // updates on, with it set. Each commit is checked one update before its count and two after.
    run_updates(64 * $urandom_range(1, 3) + 2 * $urandom_range(2, 14) + 1);
    for (int i = 0; i < 2; i++) begin
      for (int lane = 1; lane < LANES; lane++)
        if (run_slots[lane] != run_slots[0]) fatal("the lanes are not aligned before the epoch");
      pulse_epoch();
      accepted++;
      core_cycles(30);
      expect_read(REG_EPOCHS, accepted);
      run_updates(31);
      expect_read(REG_STATUS, 32'h1A, 32'h1F);
      for (int engine = 0; engine < ENGINES; engine++) expect_epochs(engine, 1, accepted - 1);
      run_updates(3);
      expect_read(REG_STATUS, 32'h12, 32'h1F);
      for (int engine = 0; engine < ENGINES; engine++) expect_epochs(engine, 0, accepted);
    end
    expect_read(REG_EPOCHS_DROPPED, 0);
    close_window();
    check_updates();

    // Each engine in turn held behind its lane, so the epoch stays pending in that engine alone.
    // The case runs every process of every engine at one ratio, which the broadcast puts back.
    for (int engine = 0; engine < ENGINES; engine++) begin
      int lane = engine_lane(map_active, engine);
      int other = (engine + 1 + $urandom_range(0, ENGINES - 2)) % ENGINES;
      int process = $urandom_range(0, processes - 1);
      arm();
      ready_mode[lane] = READY_LOW;
      release_freeze();
      core_cycles($urandom_range(40, 120));
      pulse_epoch();
      accepted++;
      core_cycles(80);
      raise_freeze();
      core_cycles(48);
      expect_read(REG_STATUS, 32'h1A, 32'h1F);
      expect_epochs(engine, 1, accepted - 1);
      expect_epochs(other, 0, accepted);

      // second epoch before the first has committed everywhere
      pulse_epoch();
      dropped++;
      core_cycles(30);
      expect_read(REG_EPOCHS, accepted);
      expect_read(REG_EPOCHS_DROPPED, dropped);

      // The held engine refuses the broadcast at once and the others take it after the divider.
      read_ok(engine_address(engine, 8 * process + RATIO), kept);
      write_rejected(broadcast_address(8 * process + RATIO), kept + 8, 4'b1111);
      expect_read(engine_address(engine, 8 * process + RATIO), kept);
      expect_read(engine_address(other, 8 * process + RATIO), kept + 8);

      // A few updates of the held engine, still short of the commit count, keep the epoch pending.
      ready_mode[lane] = READY_HIGH;
      run_updates(12);
      expect_read(REG_STATUS, 32'h1A, 32'h1F);
      expect_epochs(engine, 1, accepted - 1);
      pulse_epoch();
      dropped++;
      core_cycles(30);
      expect_read(REG_EPOCHS, accepted);
      expect_read(REG_EPOCHS_DROPPED, dropped);

      // Catch up and commit at the same count, then stall the other lanes for exactly the lag while
      // they show gains, so every engine is back at one count.
      lag = run_slots[engine_lane(map_active, other)] - run_slots[lane];
      if (lag < 32) fatal($sformatf("engine %0d lags by only %0d updates", engine, lag));
      release_freeze();
      core_cycles(20);
      for (int stalled = 0; stalled < LANES; stalled++) if (stalled != lane) ready_mode[stalled] = READY_LOW;
      core_cycles(int'(lag));
      ready_all(READY_HIGH);
      core_cycles(60);
      freeze_and_drain();
      for (int aligned = 0; aligned < LANES; aligned++)
        if (run_slots[aligned] != run_slots[lane]) fatal("the lanes did not realign after the held engine");
      expect_read(REG_STATUS, 32'h12, 32'h1F);
      expect_epochs(engine, 0, accepted);
      write_ok(broadcast_address(8 * process + RATIO), kept);
      expect_read(engine_address(other, 8 * process + RATIO), kept);
    end
    expect_read(REG_EPOCHS_DROPPED, dropped);
    check_updates();
    check_late();
  endtask

  // EPOCH AFTER A CORE RESET
  // More than 2^15 updates before the reset, so a count that survived the reset in any engine's copy
  // would leave the other engines out of reach of the commit count. An epoch before any start must
  // then still be pending in every engine.
  localparam int LONG_RUN = 34000;

  task automatic test_reset_epoch();
    load_case("top_aligned");
    reset_all();
    configure_case();
    start_and_prime();
    arm();
    release_freeze();
    core_cycles(LONG_RUN);
    freeze_and_drain();
    check_updates();
    for (int lane = 0; lane < LANES; lane++)
      if (run_slots[lane] <= 32768) fatal($sformatf("lane %0d: only %0d updates before the reset", lane, run_slots[lane]));

    reset_all();
    core_cycles(20);
    pulse_epoch();
    core_cycles(40);
    expect_read(REG_EPOCHS, 1);
    expect_read(REG_EPOCHS_DROPPED, 0);
    expect_read(REG_STATUS, 32'h08, 32'h0F);
    for (int engine = 0; engine < ENGINES; engine++) begin
      expect_read(engine_address(engine, ENGINE_STATUS), 32'h4, 32'h7);
      expect_read(engine_address(engine, ENGINE_EPOCHS), 0, 32'hFFFF);
    end
  endtask

  // REGISTERS OVER APB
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

  task automatic check_ratio(input int engine, input int process, input longint ratio);
    logic [45:0] step = step_of(ratio);
    write_ok(engine_address(engine, 8 * process + RATIO), 32'(ratio));
    expect_read(engine_address(engine, 8 * process + RATIO), 32'(ratio));
    expect_read(engine_address(engine, 8 * process + STEP_LO), step[31:0]);
    expect_read(engine_address(engine, 8 * process + STEP_HI), {18'h0, step[45:32]});
  endtask

  task automatic test_apb();
    logic [31:0] data, first, second;
    logic [31:0] value [ENGINES];
    logic [23:0] map;
    logic error;
    int engine, process, word, base;
    load_case("top_aligned");
    reset_all();

    // reset values
    check_top_resets();
    for (int e = 0; e < ENGINES; e++) check_engine_resets(e);

    // shadows and steps
    for (int e = 0; e < ENGINES; e++) begin
      process = $urandom_range(0, processes - 1);
      base = 8 * process;
      value[e] = $urandom;
      write_ok(engine_address(e, base + AMPLITUDE), {16'h0, value[e][15:0]});
      write_ok(engine_address(e, base + PROFILE), {30'h0, value[e][17:16]});
      write_ok(engine_address(e, base + SEED_LO), value[e] ^ 32'h3C3C_A5A5);
      write_ok(engine_address(e, base + SEED_HI), ~value[e]);
      expect_read(engine_address(e, base + AMPLITUDE), {16'h0, value[e][15:0]});
      expect_read(engine_address(e, base + PROFILE), {30'h0, value[e][17:16]});
      expect_read(engine_address(e, base + SEED_LO), value[e] ^ 32'h3C3C_A5A5);
      expect_read(engine_address(e, base + SEED_HI), ~value[e]);
      check_ratio(e, process, $urandom_range(8, 1 << 20));
    end
    engine = $urandom_range(0, ENGINES - 1);
    check_ratio(engine, 0, 8);
    check_ratio(engine, 1, 9);
    check_ratio(engine, 2, 10);
    check_ratio(engine, 3, 1044525);
    check_ratio(engine, processes - 1, 1 << 20);

    // rejected values and strobes
    read_ok(engine_address(engine, 8 + AMPLITUDE), first);
    write_rejected(engine_address(engine, 8 + RATIO), 7, 4'b1111);
    write_rejected(engine_address(engine, 8 + RATIO), 0, 4'b1111);
    write_rejected(engine_address(engine, 8 + RATIO), (1 << 20) + 1, 4'b1111);
    write_rejected(engine_address(engine, 8 + RATIO), 32'h001F_FFFF, 4'b1111);
    expect_read(engine_address(engine, 8 + RATIO), 9);
    expect_read(engine_address(engine, 8 + STEP_LO), step_of(9) & 46'hFFFF_FFFF);
    write_rejected(engine_address(engine, 8 + AMPLITUDE), 32'h1111, 4'b0111);
    write_rejected(engine_address(engine, 8 + AMPLITUDE), 32'h2222, 4'b1110);
    write_rejected(engine_address(engine, 8 + AMPLITUDE), 32'h3333, 4'b0000);
    write_rejected(REG_MAP, {8'h00, random_map()}, 4'b1101);
    expect_read(engine_address(engine, 8 + AMPLITUDE), first);
    expect_read(REG_MAP, {8'h00, IDENTITY_MAP});

    // MAP permutations
    map = random_map();
    write_ok(REG_MAP, {8'h00, map});
    map_shadow = map;
    expect_read(REG_MAP, {8'h00, map});
    expect_read(REG_MAP_ACTIVE, {8'h00, IDENTITY_MAP});
    write_rejected(REG_MAP, {8'h00, map[23:3], map[5:3]}, 4'b1111);
    write_rejected(REG_MAP, 32'h0, 4'b1111);
    expect_read(REG_MAP, {8'h00, map});

    // read-only and unmapped words
    write_rejected(REG_ID, 0, 4'b1111);
    write_rejected(REG_MAP_ACTIVE, {8'h00, map}, 4'b1111);
    write_rejected(REG_STATUS, 32'h1F, 4'b1111);
    write_rejected(REG_EPOCHS, 5, 4'b1111);
    write_rejected(REG_EPOCHS_DROPPED, 5, 4'b1111);
    write_rejected(REG_STARTS, 5, 4'b1111);
    expect_read(REG_ID, {16'h4643, 8'd8, 8'(processes)});
    expect_read(REG_MAP_ACTIVE, {8'h00, IDENTITY_MAP});
    expect_read(REG_STARTS, 0);
    read_rejected(16'h001C);
    read_rejected(16'h0FFC);
    write_rejected(16'h0020, 1, 4'b1111);
    for (int region = 10; region < 16; region++) begin
      read_rejected(16'(region << 12 | $urandom_range(0, 'hFFF)));
      write_rejected(16'(region << 12 | $urandom_range(0, 'hFFF)), $urandom, 4'b1111);
    end
    foreach (value[e]) begin
      base = 8 * $urandom_range(0, processes - 1);
      write_rejected(engine_address(e, base + STEP_LO), 1, 4'b1111);
      write_rejected(engine_address(e, base + STEP_HI), 1, 4'b1111);
      read_rejected(engine_address(e, base + 7));
      write_rejected(engine_address(e, base + 7), 1, 4'b1111);
    end
    for (int p = processes; p < 8; p++) read_rejected(engine_address(engine, 8 * p + AMPLITUDE));
    read_rejected(engine_address(engine, 'h040));
    read_rejected(engine_address(engine, 'h0FF));
    read_rejected(engine_address(engine, 'h204));
    read_rejected(engine_address(engine, 'h3FF));
    write_rejected(engine_address(engine, 'h0C0), 1, 4'b1111);
    write_rejected(engine_address(engine, ENGINE_STATUS), 1, 4'b1111);
    write_rejected(engine_address(engine, UPDATES), 1, 4'b1111);
    write_rejected(engine_address(engine, LATE), 1, 4'b1111);
    write_rejected(engine_address(engine, ENGINE_EPOCHS), 1, 4'b1111);
    expect_read(engine_address(engine, ENGINE_STATUS), 0);
    expect_read(engine_address(engine, UPDATES), 0);
    expect_read(engine_address(engine, LATE), 0);
    expect_read(engine_address(engine, ENGINE_EPOCHS), 0);

    // broadcast
    process = $urandom_range(0, processes - 1);
    data = $urandom & 32'hFFFF;
    write_ok(broadcast_address(8 * process + AMPLITUDE), data);
    write_ok(broadcast_address(8 * process + RATIO), 24);
    for (int e = 0; e < ENGINES; e++) begin
      expect_read(engine_address(e, 8 * process + AMPLITUDE), data);
      expect_read(engine_address(e, 8 * process + STEP_LO), step_of(24) & 46'hFFFF_FFFF);
    end
    read_rejected(broadcast_address(8 * process + AMPLITUDE));
    read_rejected(broadcast_address(TABLE));
    write_rejected(broadcast_address(8 * process + RATIO), 3, 4'b1111);
    write_rejected(broadcast_address(8 * process + AMPLITUDE), 1, 4'b0011);
    write_rejected(broadcast_address(8 * process + STEP_LO), 1, 4'b1111);
    write_rejected(broadcast_address('h3FF), 1, 4'b1111);
    for (int e = 0; e < ENGINES; e++) begin
      expect_read(engine_address(e, 8 * process + AMPLITUDE), data);
      expect_read(engine_address(e, 8 * process + RATIO), 24);
    end

    // table staging
    word = $urandom_range(0, 127);
    first = $urandom;
    second = $urandom;
    write_ok(broadcast_address(TABLE + 2 * word), first);
    write_ok(broadcast_address(TABLE + 2 * word + 1), second);
    for (int e = 0; e < ENGINES; e++) begin
      expect_read(engine_address(e, TABLE + 2 * word), first);
      expect_read(engine_address(e, TABLE + 2 * word + 1), second);
    end
    engine = $urandom_range(0, ENGINES - 1);
    write_ok(engine_address(engine, TABLE + 2 * word), ~first);
    expect_read(engine_address(engine, TABLE + 2 * word), first);
    write_ok(engine_address(engine, TABLE + 2 * word + 1), ~second);
    expect_read(engine_address(engine, TABLE + 2 * word), ~first);
    expect_read(engine_address(engine, TABLE + 2 * word + 1), ~second);
    expect_read(engine_address(engine ^ 1, TABLE + 2 * word), first);

    // back-to-back, unfrozen
    release_freeze();
    for (int i = 0; i < 6; i++) begin
      data = $urandom;
      write_ok(engine_address(i, SEED_HI + 8), data);
      expect_read(engine_address(i, SEED_HI + 8), data);
    end
    expect_read(REG_STATUS, 0);
    raise_freeze();
    expect_read(REG_STATUS, 32'h10);

    // Every gain is zero while every amplitude is.
    for (int p = 0; p < processes; p++) write_ok(broadcast_address(8 * p + AMPLITUDE), 0);
    start_and_prime(1);
    expect_read(REG_MAP_ACTIVE, {8'h00, map});
    expect_read(REG_STARTS, 1);
    for (int e = 0; e < ENGINES; e++) expect_read(engine_address(e, ENGINE_STATUS), 1, 32'h7);
    arm();
    release_freeze();
    ready_mixed();
    core_cycles(100);
    expect_read(REG_STATUS, 32'h03, 32'h1F);
    expect_read(engine_address(engine, ENGINE_STATUS), 3, 32'h7);
    map = random_map();
    write_ok(REG_MAP, {8'h00, map});
    map_shadow = map;
    write_ok(engine_address(engine, RATIO), 12);
    expect_read(REG_MAP, {8'h00, map});
    expect_read(REG_MAP_ACTIVE, {8'h00, map_active});
    core_cycles(200);
    freeze_and_drain();
    expect_read(REG_STATUS, 32'h12, 32'h1F);
    check_updates();
    check_late();
    expect_read(engine_address(engine, RATIO), 12);
  endtask

  // RESETS
  // One access cut by a reset of one side, asserted offset_ns after the access starts at a pclk edge.
  // Kinds: 0 shadow write, 1 MAP write, 2 table write, 3 ratio write, 4 shadow read.
  task automatic crossing_point(input logic apb_side, input int kind, input real offset_ns, input logic late_access);
    int engine = $urandom_range(0, ENGINES - 1);
    int process = $urandom_range(0, processes - 1);
    int word = $urandom_range(0, 127);
    logic [15:0] address;
    logic [31:0] original, value, cleared, after, data, first_data, low_original, low_staged, table_low;
    logic [31:0] step_low, step_high;
    logic [45:0] step;
    logic error, cut, first_error, first_cut, done_ok, allowed;
    int waits;

    apb_timing_free = 1;
    case (kind)
      0, 4: begin
        address = engine_address(engine, 8 * process + AMPLITUDE);
        original = $urandom & 32'hFFFF;
        value = ($urandom & 32'hFFFF) | 32'h1;
        if (value == original) value ^= 32'h100;
        cleared = 0;
        after = ($urandom & 32'hFFFF) ^ 32'h8000;
        write_ok(address, original);
      end
      1: begin
        address = REG_MAP;
        original = {8'h00, random_map()};
        value = {8'h00, random_map()};
        while (value == original || value[23:0] == IDENTITY_MAP) value = {8'h00, random_map()};
        cleared = {8'h00, IDENTITY_MAP};
        after = {8'h00, random_map()};
        write_ok(address, original);
      end
      2: begin
        address = engine_address(engine, TABLE + 2 * word + 1);
        low_original = $urandom;
        low_staged = ~low_original;
        original = $urandom;
        value = ~original;
        write_ok(engine_address(engine, TABLE + 2 * word), low_original);
        write_ok(address, original);
        write_ok(engine_address(engine, TABLE + 2 * word), low_staged);
      end
      default: begin
        address = engine_address(engine, 8 * process + RATIO);
        original = $urandom_range(9, 4000);
        value = $urandom_range(4001, 1 << 20);
        cleared = 8;
        after = $urandom_range(8, 1 << 20);
        write_ok(address, original);
      end
    endcase

    @(posedge pclk);
    fork
      apb_access(kind != 4, address, value, 4'b1111, data, error, cut, waits);
      begin
        #(offset_ns);
        if (apb_side) presetn = 0;
        else core_rst_n = 0;
        #(apb_side ? 30.0 : core_reset_ns);
        if (apb_side) presetn = 1;
        else core_rst_n = 1;
      end
    join
    done_ok = !cut && !error;
    if (!apb_side && cut) fail("core reset cut off an APB access");
    if (apb_side && !cut && error) fail($sformatf("kind %0d access answered PSLVERR with the core running", kind));
    if (kind == 4 && done_ok && data != original) fail($sformatf("read gave %08h, expected %08h", data, original));
    if (!apb_side) map_shadow = IDENTITY_MAP;

    // first access right after the reset
    if (late_access) @(posedge pclk);
    apb_access(0, address, '0, 4'b0000, first_data, first_error, first_cut, waits);
    if (first_cut) fail("the first access after a reset was cut off");
    wait_core_ready();
    apb_timing_free = 0;

    read_ok(address, data);
    if (!first_error && first_data != data)
      fail($sformatf("kind %0d: register went from %08h to %08h after the reset", kind, first_data, data));
    if (kind == 2) begin
      // the table survives a core reset
      read_ok(engine_address(engine, TABLE + 2 * word), table_low);
      if (data == value ? table_low != low_staged : data != original || table_low != low_original)
        fail($sformatf("table word %0d is %08h_%08h after the reset", word, data, table_low));
      if (done_ok && data != value) fail("table write answered OKAY without effect");
    end else begin
      if (!apb_side) allowed = data == cleared;
      else if (kind == 4) allowed = data == original;
      else if (done_ok) allowed = data == value;
      else allowed = data == original || data == value;
      if (!allowed)
        fail($sformatf("kind %0d: %08h after the %s reset (held %08h, cut access wrote %08h)", kind, data,
                       apb_side ? "APB" : "core", original, value));
      if (kind == 1) map_shadow = data[23:0];
      if (kind == 3) begin
        step = step_of(data > 0 ? longint'(data) : 1);
        read_ok(engine_address(engine, 8 * process + STEP_LO), step_low);
        read_ok(engine_address(engine, 8 * process + STEP_HI), step_high);
        if (step_low != step[31:0] || step_high[13:0] != step[45:32])
          fail($sformatf("ratio %0d with step %04h_%08h", data, step_high, step_low));
      end
      // no late effect over a new write
      write_ok(address, after);
      expect_read(address, after);
      if (kind == 1) map_shadow = after[23:0];
    end
  endtask

  // undisturbed access length in ns
  task automatic access_length(input int kind, output real length);
    logic [31:0] data;
    logic error, cut;
    int waits;
    real begun;
    @(posedge pclk);
    begun = $realtime;
    case (kind)
      1: apb_access(1, REG_MAP, {8'h00, IDENTITY_MAP}, 4'b1111, data, error, cut, waits);
      2: apb_access(1, engine_address(0, TABLE + 1), 32'h0, 4'b1111, data, error, cut, waits);
      3: apb_access(1, engine_address(0, RATIO), 32'd1000000, 4'b1111, data, error, cut, waits);
      4: apb_access(0, engine_address(0, AMPLITUDE), 0, 4'b0000, data, error, cut, waits);
      default: apb_access(1, engine_address(0, AMPLITUDE), 32'd7, 4'b1111, data, error, cut, waits);
    endcase
    length = $realtime - begun;
  endtask

  task automatic sweep_crossing(input logic apb_side);
    real length, offset;
    int points;
    // shadow write in core steps
    access_length(0, length);
    points = int'((length + 4.0) / core_period);
    for (int i = 0; i < points; i++)
      crossing_point(apb_side, 0, 0.21 + i * core_period * 1.0013, i % 2 == 1);
    // other kinds in pclk steps
    for (int kind = 1; kind <= 4; kind++) begin
      access_length(kind, length);
      if (!apb_side) $display("kind %0d access takes %0.1f ns from its first pclk edge", kind, length);
      for (offset = 0.3 + $urandom_range(0, 9); offset < length + 6.0; offset += 10.0)
        crossing_point(apb_side, kind, offset, $urandom_range(0, 1));
    end
    if (apb_side) $display("APB reset swept over %0d shadow write points", points);
    else $display("core reset swept over %0d shadow write points", points);
  endtask

  // One access whose setup phase is on the first pclk edge after a reset of minimum length ends. The
  // release moves back a core cycle per step, so that over the core reset sweep the access meets every
  // cycle of the crossing's way out of reset, from PSLVERR at once to a full transfer.
  task automatic access_at_release(input logic apb_side, input int early, input logic write, output logic rejected);
    int engine = $urandom_range(0, ENGINES - 1);
    int process = $urandom_range(0, processes - 1);
    logic [15:0] address = engine_address(engine, 8 * process + AMPLITUDE);
    logic [31:0] original = ($urandom & 32'hFFFF) | 32'h1;
    logic [31:0] value = original ^ 32'h8421;
    logic [31:0] expected, data;
    logic error, cut;
    int waits;
    real hold = apb_side ? 30.0 : core_reset_ns;
    real setup_ns, release_ns;
    string side = apb_side ? "APB" : "core";

    apb_timing_free = 1;
    write_ok(address, original);
    @(posedge pclk);
    setup_ns = $realtime + (apb_side ? 50.0 : 100.0);
    release_ns = setup_ns - (apb_side ? 5.3 : 0.3) - early * core_period;
    fork
      begin
        #(release_ns - hold - $realtime);
        if (apb_side) presetn = 0;
        else core_rst_n = 0;
        #(hold);
        if (apb_side) presetn = 1;
        else core_rst_n = 1;
      end
      begin
        #(setup_ns - 9.0 - $realtime);
        apb_access(write, address, value, 4'b1111, data, error, cut, waits);
      end
    join
    if (!apb_side) map_shadow = IDENTITY_MAP;

    if (cut) fail($sformatf("access %0.1f ns after the %s reset was cut off", setup_ns - release_ns, side));
    if (apb_side) begin
      if (!cut && error) fail($sformatf("%s right after an APB reset answered PSLVERR", write ? "write" : "read"));
      if (!write && !error && data != original)
        fail($sformatf("read right after an APB reset gave %08h, expected %08h", data, original));
      expected = write ? value : original;
    end else begin
      if (!write && !error && data != 0)
        fail($sformatf("read %0.1f ns after a core reset gave %08h, expected 0", setup_ns - release_ns, data));
      expected = write && !error ? value : 0;

      // Set up 30 ns and six core cycles after the pin rises, the access must find the core out of
      // reset: the core's synchronizer and two stages, then up to 30 ns for the APB side to see it.
      if (error && setup_ns - release_ns > 30.0 + 6 * core_period)
        fail($sformatf("access %0.1f ns after the core reset still answered PSLVERR", setup_ns - release_ns));
    end
    rejected = error;
    wait_core_ready();
    apb_timing_free = 0;
    expect_read(address, expected);
    write_ok(address, value ^ 32'h0F0F);
    expect_read(address, value ^ 32'h0F0F);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [23:0] map;
    logic error, cut, rejected;
    int waits;
    int lane;
    int rejected_count;

    // random start
    for (int i = 0; i < 40; i++) begin
      #($urandom_range(1, 5) * 1.3);
      {psel, penable, pwrite, seq_start, seq_epoch, seq_freeze} = 6'($urandom);
      paddr = 16'($urandom);
      pwdata = $urandom;
      pstrb = 4'($urandom);
      gain_ready = 8'($urandom);
    end
    {psel, penable, seq_start, seq_epoch} = '0;
    seq_freeze = 1;
    gain_ready = '1;
    #($urandom_range(1, 7) * 0.71);
    presetn = 0;
    #($urandom_range(1, 9) * 1.7);
    core_rst_n = 0;
    #(core_reset_ns + 3.0);
    if ($urandom_range(0, 1)) begin
      core_rst_n = 1;
      #($urandom_range(1, 19) * 0.7);
      presetn = 1;
    end else begin
      presetn = 1;
      #($urandom_range(1, 19) * 0.7);
      core_rst_n = 1;
    end
    map_shadow = IDENTITY_MAP;
    wait_core_ready();
    load_case("top_aligned");
    check_top_resets();
    for (int e = 0; e < ENGINES; e++) check_engine_resets(e);

    // accesses while the core is held in reset
    core_rst_n = 0;
    #(core_reset_ns);
    for (int i = 0; i < 3; i++) begin
      apb_access(1, engine_address(i, AMPLITUDE), 32'h77, 4'b1111, data, error, cut, waits);
      if (!error || waits > 3) fail($sformatf("write in core reset: error %0d after %0d cycles", error, waits));
      apb_access(0, REG_ID, '0, 4'b0000, data, error, cut, waits);
      if (!error || waits > 3) fail($sformatf("read in core reset: error %0d after %0d cycles", error, waits));
    end
    core_rst_n = 1;
    wait_core_ready();
    for (int i = 0; i < 3; i++) expect_read(engine_address(i, AMPLITUDE), 0);

    // crossing sweeps, then both resets
    sweep_crossing(0);
    sweep_crossing(1);
    for (int i = 0; i < 2; i++) begin
      map = random_map();
      write_ok(REG_MAP, {8'h00, map});
      @(posedge pclk);
      fork
        apb_access(1, REG_MAP, {8'h00, random_map()}, 4'b1111, data, error, cut, waits);
        begin
          #(0.4 + $urandom_range(0, 50));
          presetn = 0;
          core_rst_n = 0;
          #(core_reset_ns);
          if (i == 0) presetn = 1;
          else core_rst_n = 1;
          #($urandom_range(1, 30) * 0.3);
          presetn = 1;
          core_rst_n = 1;
        end
      join
      map_shadow = IDENTITY_MAP;
      apb_access(0, REG_MAP, '0, 4'b0000, data, error, cut, waits);
      if (cut || (!error && data != {8'h00, IDENTITY_MAP})) fail($sformatf("MAP %08h after both resets", data));
      wait_core_ready();
      check_top_resets();
    end

    // accesses right after each reset
    rejected_count = 0;
    for (int early = 0; early < 44; early++) begin
      access_at_release(0, early, early % 2 == 0, rejected);
      rejected_count += int'(rejected);
    end
    $display("core reset released 0 to 43 cycles before an access: %0d of 44 answered PSLVERR", rejected_count);
    for (int i = 0; i < 10; i++) access_at_release(1, i % 5, i < 5, rejected);

    // APB reset in mid-traffic
    configure_case();
    start_and_prime();
    arm();
    release_freeze();
    lane = $urandom_range(0, LANES - 1);
    ready_mode[lane] = READY_RANDOM;
    ready_permille[lane] = 600;
    core_cycles(300);
    @(posedge pclk);
    fork
      apb_access(0, engine_address(3, UPDATES), '0, 4'b0000, data, error, cut, waits);
      begin
        #(2.0 + $urandom_range(0, 30));
        presetn = 0;
        #30.0;
        presetn = 1;
      end
    join
    apb_access(0, REG_STATUS, '0, 4'b0000, data, error, cut, waits);
    if (cut || (!error && data[1:0] != 2'b11)) fail($sformatf("STATUS %08h after the APB reset", data));
    wait_core_ready();
    expect_read(REG_STATUS, 32'h03, 32'h1F);
    core_cycles(300);
    freeze_and_drain();
    check_updates();

    // core reset in mid-traffic, with an epoch taken, one dropped and a new map
    arm();
    release_freeze();
    ready_mixed();
    core_cycles(150);
    pulse_epoch();
    core_cycles(12);
    pulse_epoch();
    map = random_map();
    while (map == IDENTITY_MAP) map = random_map();
    write_ok(REG_MAP, {8'h00, map});
    map_shadow = map;
    expect_read(REG_EPOCHS, 1);
    expect_read(REG_EPOCHS_DROPPED, 1);
    core_cycles(100);
    @(posedge pclk);
    fork
      apb_access(1, engine_address(5, AMPLITUDE), 32'h4321, 4'b1111, data, error, cut, waits);
      begin
        #(1.0 + $urandom_range(0, 40));
        core_rst_n = 0;
        #(core_reset_ns);
        core_rst_n = 1;
      end
    join
    ready_all(READY_HIGH);
    map_shadow = IDENTITY_MAP;
    apb_access(0, engine_address(5, AMPLITUDE), '0, 4'b0000, data, error, cut, waits);
    if (cut || (!error && data != 0)) fail($sformatf("amplitude %08h after a core reset", data));
    wait_core_ready();
    expect_read(engine_address(5, AMPLITUDE), 0);
    check_top_resets();
    for (int e = 0; e < ENGINES; e++) check_engine_resets(e);

    // no run without a start
    release_freeze();
    core_cycles(1500);
    expect_read(REG_STATUS, 32'h00, 32'h1F);
    for (int e = 0; e < ENGINES; e++) expect_read(engine_address(e, ENGINE_STATUS), 0, 32'h3);

    // new start, reset settings
    start_and_prime(1);
    arm();
    release_freeze();
    ready_mixed();
    core_cycles(300);
    freeze_and_drain();
    check_updates();
    check_late();
  endtask

  // RESTART
  task automatic test_restart();
    logic [23:0] map;
    logic [31:0] status;
    int solo = $urandom_range(0, LANES - 1);
    load_case("top_aligned");
    reset_all();
    configure_case();
    start_and_prime();
    arm();
    release_freeze();
    core_cycles(200);

    // map written while running
    map = random_map();
    while (map_engine(map, solo) == map_engine(map_active, solo)) map = random_map();
    write_ok(REG_MAP, {8'h00, map});
    map_shadow = map;
    expect_read(REG_MAP_ACTIVE, {8'h00, map_active});
    core_cycles(40);

    // start with a full skid
    ready_mode[solo] = READY_LOW;
    core_cycles(40);
    pulse_start();
    raise_freeze();
    core_cycles(60);
    ready_mode[solo] = READY_HIGH;
    core_cycles(HOLD_OFF);
    if (leftover[solo] == 0) fail("no gain left the full skid after the start");
    wait_primed();
    expect_read(REG_MAP_ACTIVE, {8'h00, map});
    expect_read(REG_STARTS, 2);
    // Same seeds, so the gains repeat from the first.
    run_window(400);
    check_updates();

    // two starts, unfrozen
    untimed_allowed = 1;
    @(negedge core_clk);
    seq_start = 1;
    seq_freeze = 0;
    @(negedge core_clk);
    seq_start = 0;
    repeat (2) @(negedge core_clk);
    seq_start = 1;
    repeat (2) @(negedge core_clk);
    seq_start = 0;
    core_cycles(HOLD_OFF + 20);
    for (int i = 0; i < 400; i++) begin
      read_ok(REG_STATUS, status);
      if (status[0] && !status[1]) fail("STATUS shows running before the engines primed");
      if (status[0]) break;
      core_cycles(200);
    end
    if (!status[0]) fatal("the run never resumed after the double start");
    core_cycles(300);
    raise_freeze();
    core_cycles(48);
    untimed_allowed = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (stream_index[lane] < 200) fail($sformatf("lane %0d delivered %0d gains after the double start", lane, stream_index[lane]));
    expect_read(REG_STARTS, 4);

    // starts while priming, in a frame load and later
    for (int i = 0; i < 2; i++) begin
      pulse_start();
      core_cycles(i == 0 ? $urandom_range(60, 250) : $urandom_range(300, 10000));
      start_and_prime();
      run_window(300);
      check_updates();
    end
    expect_read(REG_STARTS, 8);
    check_late();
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
    real watchdog_us;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.909;
    void'($urandom(seed));
    pclk_phase = 0.5 + (seed * 3.17) - 9.0 * $floor(seed * 3.17 / 9.0);
    core_reset_ns = 44 * core_period > 40.0 ? 44 * core_period : 40.0;
    if (test_name == "resets") begin
      core_rst_n = 1;
      presetn = 1;
    end
    $display("test %s, seed %0d, core period %0.4f ns, pclk phase %0.2f ns", test_name, seed, core_period, pclk_phase);
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(pclk_phase);
        forever #5.0 pclk = ~pclk;
      end
    join_none

    case (test_name)
      "workload": watchdog_us = 140;
      "apb": watchdog_us = 160;
      "resets": watchdog_us = 400;
      "restart": watchdog_us = 220;
      "epochs": watchdog_us = 220;
      "crossbar": watchdog_us = 220;
      "seam": watchdog_us = 220;
      default: watchdog_us = 160;
    endcase
    fork
      begin
        #(watchdog_us * 1000.0);
        fatal($sformatf("watchdog after %0.0f us", watchdog_us));
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "freeze": test_freeze();
      "epoch": test_epoch();
      "apb": test_apb();
      "resets": test_resets();
      "restart": test_restart();
      "epochs": test_epochs();
      "reset_epoch": test_reset_epoch();
      "crossbar": test_crossbar();
      "seam": test_seam();
      default: fatal({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
