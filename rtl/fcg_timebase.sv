// Start, freeze and epoch control shared by the eight engines.
module fcg_timebase
  import fcg_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // west pins
  input  logic                   seq_start,
  input  logic                   seq_freeze,
  input  logic                   seq_epoch,

  // engines
  output logic [ENGINES-1:0]     ctl_start,
  output logic [ENGINES-1:0]     ctl_run,
  output logic [ENGINES-1:0]     ctl_epoch,
  output logic [COUNT_BITS-1:0]  ctl_target,
  input  logic [ENGINES-1:0]     ctl_primed,
  input  logic [ENGINES-1:0]     ctl_issue,

  // crossbar and registers
  output logic                   start_pulse,    // also applies the map
  output logic                   flush,
  output logic                   epoch_accepted,
  output logic                   epoch_dropped,
  output logic [4:0]             status
);

  localparam int FLUSH_CYCLES = 8;
  localparam int FLUSH_BITS = 4;
  localparam int COPY_BITS = 48;
  localparam int EPOCH_MARGIN = 32;
  localparam int INDEX_BITS = 3;                      // engine index

  // WEST EDGE REGISTERS
  logic start_west;
  logic freeze_west;
  logic epoch_west;
  logic start_last;
  logic epoch_last;
  logic start_edge;
  logic epoch_edge;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_west <= 1'b0;
      freeze_west <= 1'b0;
      epoch_west <= 1'b0;
      start_last <= 1'b0;
      epoch_last <= 1'b0;
    end else begin
      start_west <= seq_start;
      freeze_west <= seq_freeze;
      epoch_west <= seq_epoch;
      start_last <= start_west;
      epoch_last <= epoch_west;
    end
  end

  assign start_edge = start_west && !start_last;
  assign epoch_edge = epoch_west && !epoch_last;

  // BAND INPUT REGISTERS
  logic [ENGINES-1:0] primed_band;
  logic [ENGINES-1:0] issue_band;

  always_ff @(posedge clk) begin
    if (rst) begin
      primed_band <= '0;
      issue_band <= '0;
    end else begin
      primed_band <= ctl_primed;
      issue_band <= ctl_issue;
    end
  end

  // START AND RUN
  // An engine's primed flag counts only once it has been seen low after the
  // start, because the engine drops it a few cycles after ctl_start arrives.
  logic                  started;
  logic [ENGINES-1:0]    primed_seen_low;
  logic                  all_primed;
  logic                  start_pending;
  logic                  run;
  logic [FLUSH_BITS-1:0] flush_count;

  assign all_primed = &(primed_seen_low & primed_band);

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      primed_seen_low <= '0;
      start_pending <= 1'b0;
      run <= 1'b0;
      start_pulse <= 1'b0;
      flush_count <= '0;
    end else begin
      start_pulse <= start_edge;
      run <= !start_edge && !freeze_west && all_primed;
      if (start_edge) begin
        started <= 1'b1;
        primed_seen_low <= '0;
        start_pending <= 1'b1;
        flush_count <= FLUSH_BITS'(FLUSH_CYCLES);
      end else begin
        if (started) begin
          primed_seen_low <= primed_seen_low | ~primed_band;
        end
        if (all_primed) begin
          start_pending <= 1'b0;
        end
        if (flush_count != 0) begin
          flush_count <= flush_count - 1'b1;
        end
      end
    end
  end

  assign flush = flush_count != 0;

  // ISSUED UPDATE COPIES
  // Held at zero through the flush window, so that ctl_issue pulses of the
  // earlier run that are still on their way are not counted.
  logic [COPY_BITS-1:0] copy [ENGINES];

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (rst || start_edge || flush) begin
        copy[e] <= '0;
      end else if (issue_band[e]) begin
        copy[e] <= copy[e] + 1'b1;
      end
    end
  end

  // EPOCH ACCEPT AND COMMIT COUNT
  // The largest copy is found by a scan of one engine per cycle. Copies only
  // grow, so the result lies between the largest copy at the epoch and the
  // largest copy eight cycles later, well inside the margin.
  logic                  epoch_busy;
  logic                  accept;
  logic                  scan_active;
  logic [INDEX_BITS-1:0] scan_index;
  logic [COPY_BITS-1:0]  scan_max;
  logic                  count_load;
  logic                  count_valid;
  logic [COPY_BITS-1:0]  commit_count;
  logic [ENGINES-1:0]    engine_pending;
  logic [ENGINES-1:0]    engine_in_reach;
  logic [ENGINES-1:0]    epoch_sent;

  assign accept = epoch_edge && !start_edge && !epoch_busy;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      logic [COPY_BITS:0] distance;
      distance = {1'b0, commit_count} - {1'b0, copy[e]};
      engine_pending[e] = count_valid && !distance[COPY_BITS];
      engine_in_reach[e] = !distance[COPY_BITS] && distance <= (COPY_BITS+1)'(2**15);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start_edge) begin
      epoch_busy <= 1'b0;
      scan_active <= 1'b0;
      count_load <= 1'b0;
      count_valid <= 1'b0;
    end else if (accept) begin
      epoch_busy <= 1'b1;
      scan_active <= 1'b1;
    end else begin
      count_load <= scan_active && scan_index == INDEX_BITS'(ENGINES - 1);
      if (scan_active && scan_index == INDEX_BITS'(ENGINES - 1)) begin
        scan_active <= 1'b0;
      end
      if (count_load) begin
        count_valid <= 1'b1;
      end else if (count_valid && engine_pending == '0) begin
        count_valid <= 1'b0;
        epoch_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      scan_index <= '0;
      scan_max <= '0;
    end else if (scan_active) begin
      scan_index <= scan_index + 1'b1;
      if (copy[scan_index] > scan_max) begin
        scan_max <= copy[scan_index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_count <= '0;
    end else if (count_load) begin
      commit_count <= scan_max + COPY_BITS'(EPOCH_MARGIN);
    end
  end

  // EPOCH SEND
  // Each engine gets its pulse once its own copy is within 2^15 of the commit
  // count, so the 16-bit target cannot be mistaken for a wrapped count.
  logic [ENGINES-1:0] epoch_send;

  always_ff @(posedge clk) begin
    if (rst || start_edge) begin
      epoch_sent <= '0;
      epoch_send <= '0;
    end else begin
      epoch_send <= {ENGINES{count_valid}} & engine_in_reach & ~epoch_sent;
      if (accept) begin
        epoch_sent <= '0;
      end else begin
        epoch_sent <= epoch_sent | ({ENGINES{count_valid}} & engine_in_reach);
      end
    end
  end

  assign ctl_target = commit_count[COUNT_BITS-1:0];

  // DISTRIBUTION REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_start <= '0;
      ctl_run <= '0;
      ctl_epoch <= '0;
    end else begin
      ctl_start <= {ENGINES{start_pulse}};
      ctl_run <= {ENGINES{run}};
      ctl_epoch <= epoch_send;
    end
  end

  // EVENTS AND STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_accepted <= 1'b0;
      epoch_dropped <= 1'b0;
    end else begin
      epoch_accepted <= accept;
      epoch_dropped <= epoch_edge && !accept;
    end
  end

  assign status = {freeze_west, epoch_busy, start_pending, all_primed, run};

endmodule
