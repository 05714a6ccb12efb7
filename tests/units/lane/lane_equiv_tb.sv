`timescale 1ns / 1ps

module lane_equiv_tb;
  import fcg_pkg::*;

  localparam int LANE = 5;
  localparam int PID_BITS = 3 + PROCESS_BITS;

  // CLOCK
  logic    clk = 1'b0;
  longint  cyc = 0;

  always #1 clk = !clk;

  always @(posedge clk) cyc <= cyc + 1;

  // STIMULUS
  logic                                 rst = 1'b1;
  logic                                 flush = 1'b0;
  logic                                 map_apply = 1'b0;
  logic [2:0]                           map_source = '0;
  logic [ENGINES-1:0][31:0]             band_gain = '0;
  logic [ENGINES-1:0][PROCESS_BITS-1:0] band_proc = '0;
  logic [ENGINES-1:0]                   band_valid = '0;
  logic                                 gain_ready = 1'b1;

  // LANES
  logic [ENGINES-1:0]  select_shift, select_ring;
  logic                stall_shift, stall_ring;
  logic [31:0]         data_shift, data_ring;
  logic [PID_BITS-1:0] pid_shift, pid_ring;
  logic                valid_shift, valid_ring;

  fcg_lane_shift #(.LANE (LANE)) u_shift (
    .clk        (clk),
    .rst        (rst),
    .flush      (flush),
    .map_apply  (map_apply),
    .map_source (map_source),
    .band_gain  (band_gain),
    .band_proc  (band_proc),
    .band_valid (band_valid),
    .select     (select_shift),
    .stall      (stall_shift),
    .gain_data  (data_shift),
    .gain_pid   (pid_shift),
    .gain_valid (valid_shift),
    .gain_ready (gain_ready)
  );

  fcg_lane #(.LANE (LANE)) u_ring (
    .clk        (clk),
    .rst        (rst),
    .flush      (flush),
    .map_apply  (map_apply),
    .map_source (map_source),
    .band_gain  (band_gain),
    .band_proc  (band_proc),
    .band_valid (band_valid),
    .select     (select_ring),
    .stall      (stall_ring),
    .gain_data  (data_ring),
    .gain_pid   (pid_ring),
    .gain_valid (valid_ring),
    .gain_ready (gain_ready)
  );

  // BAND
  // The band registers of the crossbar, with every engine held by this lane's
  // stall as its own engine is, so that no run overflows a correct skid.
  logic               out_ready = 1'b1;
  logic               ready_sent = 1'b1;
  logic               band_flush = 1'b0;
  logic [ENGINES-1:0] out_valid = '0;
  logic [ENGINES-1:0][31:0] out_gain = '0;
  logic [ENGINES-1:0][PROCESS_BITS-1:0] out_proc = '0;

  always @(posedge clk) begin
    if (rst) begin
      out_ready <= 1'b1;
      ready_sent <= 1'b1;
      band_flush <= 1'b0;
      band_valid <= '0;
    end else begin
      out_ready <= !stall_shift;
      ready_sent <= out_ready;
      band_flush <= flush;
      band_valid <= out_valid & {ENGINES{ready_sent && !band_flush}};
    end
    band_gain <= out_gain;
    band_proc <= out_proc;
  end

  // RANDOM PHASES
  // Every phase draws new rates, from a flooded lane to an idle one.
  int     ready_percent;
  int     valid_percent;
  int     flush_permille;
  int     map_permille;
  int     reset_permille;
  int     errors = 0;
  longint compared = 0;
  longint full_cycles = 0;
  longint cycles = 1000000;
  int     seed = 1;
  logic   checking = 1'b0;

  function automatic bit chance(input int rate, input int scale);
    return $urandom_range(scale - 1) < rate;
  endfunction

  task automatic new_phase();
    ready_percent = chance(1, 4) ? 100 : $urandom_range(100);
    valid_percent = chance(1, 4) ? 100 : $urandom_range(100);
    flush_permille = chance(1, 2) ? 0 : $urandom_range(20);
    map_permille = chance(1, 2) ? 0 : $urandom_range(20);
    reset_permille = chance(3, 4) ? 0 : $urandom_range(2);
  endtask

  task automatic fail(input string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cyc, text);
    if (errors > 20) begin
      $fatal(1, "FAIL: too many errors");
    end
  endtask

  // COMPARE
  // Outputs settle before the falling edge, where the inputs of the next
  // cycle are driven.
  always @(negedge clk) begin
    if (checking) begin
      if (valid_ring !== valid_shift) fail($sformatf("gain_valid %b, expected %b", valid_ring, valid_shift));
      if (stall_ring !== stall_shift) fail($sformatf("stall %b, expected %b", stall_ring, stall_shift));
      if (select_ring !== select_shift) fail($sformatf("select %h, expected %h", select_ring, select_shift));
      if (valid_shift) begin
        compared++;
        if (data_ring !== data_shift) fail($sformatf("gain_data %h, expected %h", data_ring, data_shift));
        if (pid_ring !== pid_shift) fail($sformatf("gain_pid %h, expected %h", pid_ring, pid_shift));
      end
      if (u_ring.occupancy == 6) full_cycles++;
    end

    if (cyc % 4096 == 0) new_phase();
    gain_ready = chance(ready_percent, 100);
    flush = chance(flush_permille, 1000);
    map_apply = chance(map_permille, 1000);
    map_source = 3'($urandom_range(ENGINES - 1));
    for (int e = 0; e < ENGINES; e++) begin
      out_valid[e] = chance(valid_percent, 100);
      out_gain[e] = $urandom;
      out_proc[e] = PROCESS_BITS'($urandom);
    end
    if (cyc > 4 && chance(reset_permille, 1000)) rst = 1'b1;
    else if (cyc > 4 && chance(1, 4)) rst = 1'b0;
    if (!rst) checking = 1'b1;
  end

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("cycles=%d", cycles)) begin
    end
    void'($urandom(seed));
    new_phase();
    wait (cyc == cycles);
    $display("%0d cycles, %0d gains compared, %0d cycles with a full skid", cycles, compared, full_cycles);
    if (errors == 0 && compared > 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL: %0d errors, %0d gains compared", errors, compared);
    end
    $finish;
  end

endmodule
