// Engine partition with its interface registers, root clock gate and units.
module fcg_engine
  import fcg_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,

  // SEQUENCE CONTROL
  input  logic        ctl_start,
  input  logic        ctl_run,
  input  logic        ctl_epoch,
  input  logic [15:0] ctl_target,
  output logic        ctl_primed,
  output logic        ctl_issue,

  // CONFIG BUS
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_error,
  output logic [31:0] cfg_rdata,

  // GAIN STREAM
  output logic [31:0] out_gain,
  output logic [2:0]  out_proc,
  output logic        out_valid,
  input  logic        out_ready,

  // SCAN
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // INTERFACE REGISTERS
  // These flops stay on the ungated branch. Every unit behind the gate is
  // reset by rst, which is rst_n registered here.
  logic        rst;
  logic        start_flag;
  logic        epoch_flag;
  logic        run_flag;
  logic        ready_flag;
  logic        request_flag;
  logic [15:0] target_hold;
  logic        write_hold;
  logic [9:0]  address_hold;
  logic [31:0] wdata_hold;

  always_ff @(posedge core_clk) begin
    rst <= !rst_n;
  end

  // Each pulse flag holds the gate open by itself, so the gated units take
  // the pulse in the very cycle that it stands in its flag and the flag can
  // clear on the next edge. A pulse is never lost while the gate is closed.
  // The flags clear on rst_n itself, not on rst, so that a request in the
  // first cycle after reset is kept.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      start_flag <= 1'b0;
      epoch_flag <= 1'b0;
      run_flag <= 1'b0;
      request_flag <= 1'b0;
    end else begin
      start_flag <= ctl_start;
      epoch_flag <= ctl_epoch;
      run_flag <= ctl_run;
      request_flag <= cfg_req;
    end
  end

  always_ff @(posedge core_clk) begin
    ready_flag <= out_ready;
    if (ctl_epoch) begin
      target_hold <= ctl_target;
    end
    if (cfg_req) begin
      write_hold <= cfg_write;
      address_hold <= cfg_addr;
      wdata_hold <= cfg_wdata;
    end
  end

  // ROOT CLOCK GATE
  logic clk;
  logic gate_enable;
  logic priming;
  logic producer_busy;
  logic pipeline_busy;
  logic config_busy;
  logic [PROCESSES-1:0] frame_request;

  assign gate_enable = rst
                     | start_flag
                     | epoch_flag
                     | run_flag
                     | request_flag
                     | priming
                     | producer_busy
                     | (|frame_request)
                     | pipeline_busy
                     | config_busy
                     | ctl_issue
                     | out_valid;

  fcg_clock_gate u_clock_gate (
    .CLK  (core_clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (clk)
  );

  // PRIMING TRACK
  // Priming ends only on primed seen after a low, because the update unit
  // may still show the primed of the previous run in the cycle after start.
  logic primed_low_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      priming <= 1'b0;
      primed_low_seen <= 1'b0;
    end else if (start_flag) begin
      priming <= 1'b1;
      primed_low_seen <= 1'b0;
    end else if (priming) begin
      if (!ctl_primed) begin
        primed_low_seen <= 1'b1;
      end else if (primed_low_seen) begin
        priming <= 1'b0;
      end
    end
  end

  // UNIT WIRING
  logic                  epoch_pending;
  logic                  commit;
  logic [STEP_BITS-1:0]  shadow_step      [PROCESSES];
  logic [15:0]           shadow_amplitude [PROCESSES];
  logic [1:0]            shadow_profile   [PROCESSES];
  logic [63:0]           shadow_seed      [PROCESSES];
  logic [PROCESSES-1:0]  seed_written;

  logic                  request_slot      [PROCESSES];
  logic [15:0]           request_amplitude [PROCESSES];
  logic [1:0]            request_profile   [PROCESSES];
  logic                  request_reseed    [PROCESSES];
  logic [63:0]           request_seed      [PROCESSES];
  logic                  take;
  logic [2:0]            take_process;
  logic                  done;
  logic [2:0]            done_process;

  logic                  write_valid;
  logic [2:0]            write_process;
  logic [7:0]            write_address;
  logic [63:0]           write_data;
  logic [2:0]            write_blocked;
  logic [2:0]            phase;
  logic                  read_valid;
  logic [7:0]            read_address;
  logic                  read_data_valid;
  logic [63:0]           read_data;

  logic                  table_request;
  logic                  table_write;
  logic [6:0]            table_address;
  logic [63:0]           table_wdata;
  logic                  table_ack;
  logic [63:0]           table_rdata;

  logic [COUNT_BITS-1:0] update_count;
  logic [31:0]           late_count;
  logic [15:0]           epoch_count;

  // CONFIG
  fcg_config u_config (
    .clk              (clk),
    .rst              (rst),
    .request          (request_flag),
    .write            (write_hold),
    .address          (address_hold),
    .write_data       (wdata_hold),
    .ack              (cfg_ack),
    .error            (cfg_error),
    .read_data        (cfg_rdata),
    .busy             (config_busy),
    .shadow_step      (shadow_step),
    .shadow_amplitude (shadow_amplitude),
    .shadow_profile   (shadow_profile),
    .shadow_seed      (shadow_seed),
    .seed_written     (seed_written),
    .commit           (commit),
    .epoch_pending    (epoch_pending),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_wdata      (table_wdata),
    .table_ack        (table_ack),
    .table_rdata      (table_rdata),
    .primed           (ctl_primed),
    .running          (run_flag),
    .producer_busy    (producer_busy),
    .update_count     (update_count),
    .late_count       (late_count),
    .epoch_count      (epoch_count)
  );

  // FRAME PRODUCER
  fcg_producer u_producer (
    .clk               (clk),
    .rst               (rst),
    .start             (start_flag),
    .request           (frame_request),
    .request_slot      (request_slot),
    .request_amplitude (request_amplitude),
    .request_profile   (request_profile),
    .request_reseed    (request_reseed),
    .request_seed      (request_seed),
    .take              (take),
    .take_process      (take_process),
    .done              (done),
    .done_process      (done_process),
    .write_valid       (write_valid),
    .write_process     (write_process),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_blocked     (write_blocked),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_wdata       (table_wdata),
    .table_ack         (table_ack),
    .table_rdata       (table_rdata),
    .busy              (producer_busy)
  );

  // FRAME STORE
  fcg_frame_store u_frame_store (
    .clk             (clk),
    .rst             (rst),
    .phase           (phase),
    .write_blocked   (write_blocked),
    .read_valid      (read_valid),
    .read_address    (read_address),
    .read_data_valid (read_data_valid),
    .read_data       (read_data),
    .write_valid     (write_valid),
    .write_process   (write_process),
    .write_address   (write_address),
    .write_data      (write_data)
  );

  // UPDATE PIPELINE
  // The gain stream and the issue pulse leave straight from the update
  // unit's own registers, since another stage would break the lane latency.
  fcg_update u_update (
    .clk               (clk),
    .rst               (rst),
    .start             (start_flag),
    .run               (run_flag),
    .ready             (ready_flag),
    .epoch             (epoch_flag),
    .epoch_target      (target_hold),
    .epoch_pending     (epoch_pending),
    .commit            (commit),
    .shadow_step       (shadow_step),
    .shadow_amplitude  (shadow_amplitude),
    .shadow_profile    (shadow_profile),
    .shadow_seed       (shadow_seed),
    .seed_written      (seed_written),
    .request           (frame_request),
    .request_slot      (request_slot),
    .request_amplitude (request_amplitude),
    .request_profile   (request_profile),
    .request_reseed    (request_reseed),
    .request_seed      (request_seed),
    .take              (take),
    .take_process      (take_process),
    .done              (done),
    .done_process      (done_process),
    .phase             (phase),
    .read_valid        (read_valid),
    .read_address      (read_address),
    .read_data_valid   (read_data_valid),
    .read_data         (read_data),
    .issue             (ctl_issue),
    .update_count      (update_count),
    .primed            (ctl_primed),
    .pipeline_busy     (pipeline_busy),
    .late_count        (late_count),
    .epoch_count       (epoch_count),
    .out_gain          (out_gain),
    .out_proc          (out_proc),
    .out_valid         (out_valid)
  );

  // SCAN
  // Chains are stitched after synthesis, so the scan data pins are only
  // placeholders in RTL.
  logic unused_scan;

  assign unused_scan = ^{scan_in, scan_mode};
  assign scan_out = '0;

endmodule
