module config_tb;
  import fcg_pkg::*;

  localparam int ACK_LIMIT = 58;                      // config cycles, the pins add one more

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  // DEVICE UNDER TEST
  logic                  request = 1'b0;
  logic                  write = 1'b0;
  logic [9:0]            address = '0;
  logic [31:0]           write_data = '0;
  logic                  ack;
  logic                  error;
  logic [31:0]           read_data;
  logic                  busy;
  logic [STEP_BITS-1:0]  shadow_step      [PROCESSES];
  logic [15:0]           shadow_amplitude [PROCESSES];
  logic [1:0]            shadow_profile   [PROCESSES];
  logic [63:0]           shadow_seed      [PROCESSES];
  logic [PROCESSES-1:0]  seed_written;
  logic                  commit = 1'b0;
  logic                  epoch_pending = 1'b0;
  logic                  table_request;
  logic                  table_write;
  logic [6:0]            table_address;
  logic [63:0]           table_wdata;
  logic                  table_ack = 1'b0;
  logic [63:0]           table_rdata = '0;
  logic                  primed = 1'b0;
  logic                  running = 1'b0;
  logic                  producer_busy = 1'b0;
  logic [COUNT_BITS-1:0] update_count = '0;
  logic [31:0]           late_count = '0;
  logic [15:0]           epoch_count = '0;

  fcg_config dut (.*);

  // TABLE MODEL
  // Answers each request after 1 to 4 cycles and counts the writes.
  logic [63:0] table_memory [128];
  int          table_writes = 0;
  int          table_requests = 0;

  initial begin
    for (int k = 0; k < 128; k++) begin
      table_memory[k] = {32'hA5A50000 | 32'(k), 32'h5A5A0000 | 32'(k)};
    end
  end

  always @(posedge clk) begin
    if (table_request) begin
      automatic int wait_cycles = $urandom_range(0, 3);
      automatic logic is_write = table_write;
      automatic logic [6:0] word = table_address;
      automatic logic [63:0] data = table_wdata;
      table_requests++;
      repeat (wait_cycles) @(posedge clk);
      if (is_write) begin
        table_memory[word] = data;
        table_writes++;
      end
      table_rdata <= table_memory[word];
      table_ack <= 1'b1;
      @(posedge clk);
      table_ack <= 1'b0;
    end
  end

  // ACK MONITOR
  // Counts acks against requests, so a lost or doubled answer shows.
  int requests_sent = 0;
  int acks_seen = 0;
  int latency = 0;
  int latency_max = 0;
  logic outstanding = 1'b0;

  always @(posedge clk) begin
    if (ack) begin
      acks_seen++;
    end
    if (request) begin
      outstanding <= 1'b1;
      latency <= 1;
    end else if (ack) begin
      outstanding <= 1'b0;
      if (latency > latency_max) begin
        latency_max = latency;
      end
    end else if (outstanding) begin
      latency <= latency + 1;
    end
  end

  // CHECK BOOKKEEPING
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // BUS ACCESS
  logic        last_error;
  logic [31:0] last_data;
  int          last_latency;

  task automatic access(input logic is_write, input logic [9:0] word, input logic [31:0] data);
    int cycles = 0;
    @(negedge clk);
    request = 1'b1;
    write = is_write;
    address = word;
    write_data = data;
    @(negedge clk);
    request = 1'b0;
    cycles = 1;
    while (!ack && cycles <= ACK_LIMIT + 4) begin
      @(negedge clk);
      cycles++;
    end
    write = 1'bx;
    address = 'x;
    write_data = 'x;
    last_error = error;
    last_data = read_data;
    last_latency = cycles;
    check(ack && cycles <= ACK_LIMIT, $sformatf("ack within %0d cycles at 0x%03h (%0d)", ACK_LIMIT, word, cycles));
  endtask

  task automatic write_ok(input logic [9:0] word, input logic [31:0] data);
    access(1'b1, word, data);
    check(!last_error, $sformatf("write 0x%03h accepted", word));
  endtask

  task automatic write_rejected(input logic [9:0] word, input logic [31:0] data);
    access(1'b1, word, data);
    check(last_error, $sformatf("write 0x%03h = 0x%08h rejected", word, data));
  endtask

  task automatic read_expect(input logic [9:0] word, input logic [31:0] expected);
    access(1'b0, word, '0);
    check(!last_error && last_data == expected,
          $sformatf("read 0x%03h = 0x%08h, expected 0x%08h", word, last_data, expected));
  endtask

  task automatic read_rejected(input logic [9:0] word);
    access(1'b0, word, '0);
    check(last_error && last_data == 32'd0, $sformatf("read 0x%03h rejected", word));
  endtask

  function automatic logic [9:0] block_word(input int process, input int offset);
    return 10'(8 * process + offset);
  endfunction

  function automatic logic [STEP_BITS-1:0] expected_step(input logic [31:0] ratio);
    logic [63:0] quotient;
    quotient = (64'd1 << 48) / 64'(ratio);
    return quotient[STEP_BITS-1:0];
  endfunction

  task automatic check_step(input int process, input logic [31:0] ratio);
    logic [STEP_BITS-1:0] step = expected_step(ratio);
    write_ok(block_word(process, 0), ratio);
    check(shadow_step[process] == step,
          $sformatf("step of ratio %0d is %0d, expected %0d", ratio, shadow_step[process], step));
    read_expect(block_word(process, 0), ratio);
    read_expect(block_word(process, 5), step[31:0]);
    read_expect(block_word(process, 6), 32'(step[STEP_BITS-1:32]));
  endtask

  // TEST SEQUENCE
  initial begin
    logic [31:0] ratio;
    logic [63:0] seed_before;

    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // Reset values
    for (int p = 0; p < PROCESSES; p++) begin
      read_expect(block_word(p, 0), 32'd8);
      read_expect(block_word(p, 1), 32'd0);
      read_expect(block_word(p, 2), 32'd0);
      read_expect(block_word(p, 3), 32'd0);
      read_expect(block_word(p, 4), 32'd0);
      read_expect(block_word(p, 5), 32'd0);
      read_expect(block_word(p, 6), 32'h2000);
      check(shadow_step[p] == STEP_BITS'(1) << 45, $sformatf("reset step of process %0d", p));
    end
    check(seed_written == '0, "seed flags clear after reset");
    read_expect(10'h200, 32'd0);
    read_expect(10'h201, 32'd0);
    read_expect(10'h202, 32'd0);
    read_expect(10'h203, 32'd0);

    // Status words follow their inputs
    primed = 1'b1;
    read_expect(10'h200, 32'h1);
    running = 1'b1;
    read_expect(10'h200, 32'h3);
    producer_busy = 1'b1;
    read_expect(10'h200, 32'hB);
    epoch_pending = 1'b1;
    read_expect(10'h200, 32'hF);
    epoch_pending = 1'b0;
    primed = 1'b0;
    running = 1'b0;
    producer_busy = 1'b0;
    update_count = 16'hBEEF;
    late_count = 32'hDEADBEEF;
    epoch_count = 16'h1234;
    read_expect(10'h201, 32'h0000BEEF);
    read_expect(10'h202, 32'hDEADBEEF);
    read_expect(10'h203, 32'h00001234);

    // Shadow writes and read-back, every process
    for (int p = 0; p < PROCESSES; p++) begin
      write_ok(block_word(p, 1), 32'hFFFF0000 | 32'(16'h1111 * (p + 1)));
      write_ok(block_word(p, 2), 32'hFFFFFFFC | 32'(p % 4));
      write_ok(block_word(p, 3), 32'h01234567 + 32'(p));
      write_ok(block_word(p, 4), 32'h89ABCDEF - 32'(p));
    end
    for (int p = 0; p < PROCESSES; p++) begin
      read_expect(block_word(p, 1), 32'(16'h1111 * (p + 1)));
      read_expect(block_word(p, 2), 32'(p % 4));
      read_expect(block_word(p, 3), 32'h01234567 + 32'(p));
      read_expect(block_word(p, 4), 32'h89ABCDEF - 32'(p));
      check(shadow_amplitude[p] == 16'(16'h1111 * (p + 1)), $sformatf("amplitude shadow of process %0d", p));
      check(shadow_profile[p] == 2'(p % 4), $sformatf("profile shadow of process %0d", p));
      check(shadow_seed[p] == {32'h89ABCDEF - 32'(p), 32'h01234567 + 32'(p)}, $sformatf("seed shadow of process %0d", p));
    end
    check(seed_written == '1, "seed flags set by seed writes");

    // Commit clears the seed flags
    @(negedge clk);
    commit = 1'b1;
    @(negedge clk);
    commit = 1'b0;
    check(seed_written == '0, "seed flags cleared by commit");

    // A seed write landing with a commit keeps its flag
    fork
      write_ok(block_word(2, 4), 32'h0BADCAFE);
      begin
        @(negedge clk);
        commit = 1'b1;
        @(negedge clk);
        commit = 1'b0;
      end
    join
    check(seed_written == PROCESSES'(1) << 2, "seed flag survives a commit in its write cycle");
    @(negedge clk);
    commit = 1'b1;
    @(negedge clk);
    commit = 1'b0;

    // Divider exactness and step read-back
    check_step(0, 32'd8);
    check_step(1, 32'd10);
    check_step(2, 32'd1044525);
    check(shadow_step[2] == 46'd269476534, "step of ratio 1,044,525 is 269,476,534");
    check_step(3, 32'd1048576);
    check(shadow_step[3] == 46'd268435456, "step of ratio 2^20 is 2^28");
    check(shadow_step[0] == 46'd35184372088832, "step of ratio 8 is 2^45");
    check(shadow_step[1] == 46'd28147497671065, "step of ratio 10 is 28,147,497,671,065");
    for (int trial = 0; trial < 64; trial++) begin
      ratio = 32'($urandom_range(8, 1048576));
      check_step(trial % PROCESSES, ratio);
    end
    check_step(7 % PROCESSES, 32'd9);
    check_step(4 % PROCESSES, 32'd1048575);

    // Ratio range
    write_ok(block_word(5, 0), 32'd100);
    write_rejected(block_word(5, 0), 32'd7);
    write_rejected(block_word(5, 0), 32'd0);
    write_rejected(block_word(5, 0), 32'd1048577);
    write_rejected(block_word(5, 0), 32'h00100008);
    write_rejected(block_word(5, 0), 32'hFFFFFFFF);
    read_expect(block_word(5, 0), 32'd100);
    check(shadow_step[5] == expected_step(32'd100), "rejected ratio leaves the step");

    // Read-only words
    for (int p = 0; p < PROCESSES; p++) begin
      write_rejected(block_word(p, 5), 32'h1);
      write_rejected(block_word(p, 6), 32'h1);
    end
    read_expect(block_word(5, 5), expected_step(32'd100));
    for (int word = 10'h200; word <= 10'h203; word++) begin
      write_rejected(10'(word), 32'hFFFFFFFF);
    end
    read_expect(10'h201, 32'h0000BEEF);

    // Unmapped words
    for (int p = 0; p < PROCESSES; p++) begin
      write_rejected(block_word(p, 7), 32'h1);
      read_rejected(block_word(p, 7));
    end
    for (int block = PROCESSES; block < 32; block++) begin
      for (int offset = 0; offset < 8; offset++) begin
        write_rejected(block_word(block, offset), 32'd64);
        read_rejected(block_word(block, offset));
      end
    end
    for (int word = 10'h204; word < 10'h400; word += 7) begin
      read_rejected(10'(word));
      write_rejected(10'(word), 32'h1);
    end
    read_rejected(10'h3FF);
    for (int p = 0; p < PROCESSES; p++) begin
      read_expect(block_word(p, 1), 32'(16'h1111 * (p + 1)));
    end

    // Shadow writes while an epoch is pending
    epoch_pending = 1'b1;
    seed_before = shadow_seed[1];
    write_rejected(block_word(1, 0), 32'd16);
    write_rejected(block_word(1, 1), 32'h7777);
    write_rejected(block_word(1, 2), 32'h3);
    write_rejected(block_word(1, 3), 32'h1);
    write_rejected(block_word(1, 4), 32'h1);
    read_expect(block_word(1, 1), 32'h2222);
    read_expect(block_word(1, 2), 32'h1);
    check(shadow_seed[1] == seed_before, "seed untouched while an epoch is pending");
    check(seed_written == '0, "no seed flag from a rejected write");
    check(shadow_step[1] != expected_step(32'd16), "ratio untouched while an epoch is pending");
    epoch_pending = 1'b0;

    // An epoch that becomes pending during the divide rejects the ratio
    write_ok(block_word(6, 0), 32'd8);
    fork
      write_rejected(block_word(6, 0), 32'd12);
      begin
        repeat (10) @(negedge clk);
        epoch_pending = 1'b1;
      end
    join
    epoch_pending = 1'b0;
    read_expect(block_word(6, 0), 32'd8);
    check(shadow_step[6] == STEP_BITS'(1) << 45, "late-rejected ratio leaves the step");

    // Table staging
    table_writes = 0;
    write_ok(10'h100 + 10'(2 * 5), 32'h11112222);
    check(table_writes == 0, "TABLE_LO write stays in staging");
    read_expect(10'h100 + 10'(2 * 5), 32'h5A5A0005);
    write_ok(10'h101 + 10'(2 * 5), 32'h33334444);
    check(table_writes == 1, "TABLE_HI write reaches the table");
    check(table_memory[5] == 64'h33334444_11112222, "table word 5 holds both halves");
    read_expect(10'h100 + 10'(2 * 5), 32'h11112222);
    read_expect(10'h101 + 10'(2 * 5), 32'h33334444);
    for (int k = 0; k < 128; k += 9) begin
      write_ok(10'h100 + 10'(2 * k), 32'hC0DE0000 | 32'(k));
      write_ok(10'h101 + 10'(2 * k), 32'hF00D0000 | 32'(k));
    end
    for (int k = 0; k < 128; k += 9) begin
      read_expect(10'h100 + 10'(2 * k), 32'hC0DE0000 | 32'(k));
      read_expect(10'h101 + 10'(2 * k), 32'hF00D0000 | 32'(k));
    end
    read_expect(10'h1FF, 32'hA5A5007F);
    read_expect(10'h1FE, 32'h5A5A007F);

    // Table writes are not shadows, so a pending epoch does not block them
    epoch_pending = 1'b1;
    write_ok(10'h100, 32'h0000AAAA);
    write_ok(10'h101, 32'h0000BBBB);
    epoch_pending = 1'b0;
    check(table_memory[0] == 64'h0000BBBB_0000AAAA, "table write during a pending epoch");

    // Reset returns the shadows
    @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    read_expect(block_word(2, 0), 32'd8);
    read_expect(block_word(2, 6), 32'h2000);
    read_expect(block_word(2, 3), 32'd0);
    read_expect(10'h101, 32'h0000BBBB);

    // Answer count
    repeat (4) @(negedge clk);
    check(acks_seen == requests_sent, $sformatf("%0d acks for %0d requests", acks_seen, requests_sent));
    check(!busy, "idle after the last answer");
    $display("longest answer %0d cycles, %0d table requests", latency_max, table_requests);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "config unit test failed");
    end
    $finish;
  end

  always @(posedge clk) begin
    if (request) begin
      requests_sent++;
    end
  end

endmodule
