// Top level of the fading coefficient generator.
module ebino_fcg
  import fcg_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // APB
  input  logic [15:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  input  logic [2:0]   pprot,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // sequencer
  input  logic         seq_start,
  input  logic         seq_freeze,
  input  logic         seq_epoch,

  // lanes
  output logic [255:0] gain_data,
  output logic [47:0]  gain_pid,
  output logic [7:0]   gain_valid,
  input  logic [7:0]   gain_ready,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [34:0]  scan_in,
  output logic [34:0]  scan_out
);

  // RESETS
  // The top's core logic and the engine rst_n pins take the core reset from
  // the same stage, two registers after its synchronizer.
  logic               core_rst_n_sync;
  logic               core_rst_n_stage;
  logic               core_reset;
  logic [ENGINES-1:0] band_reset;
  logic [ENGINES-1:0] lane_reset;
  logic [ENGINES-1:0] engine_rst_n;
  logic               presetn_sync;
  logic               apb_reset;

  fcg_sync u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  always_ff @(posedge core_clk) begin
    core_rst_n_stage <= core_rst_n_sync;
    engine_rst_n <= {ENGINES{core_rst_n_stage}};
  end

  // Each engine's band registers and each lane take their own copy of
  // core_reset, so that placement can put every copy beside the flops it
  // clears. Synthesis merges registers with the same input unless each one
  // is kept, core_reset included, and read_slang passes the attribute to the
  // register only from its always block.
  (* keep *)
  always_ff @(posedge core_clk) begin
    core_reset <= !core_rst_n_stage;
  end

  for (genvar e = 0; e < ENGINES; e++) begin : reset_copies
    (* keep *)
    always_ff @(posedge core_clk) begin
      band_reset[e] <= !core_rst_n_stage;
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
      lane_reset[e] <= !core_rst_n_stage;
    end
  end

  fcg_sync u_apb_reset_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (presetn_sync)
  );

  assign apb_reset = !presetn_sync;

  // APB SLAVE
  logic        request_toggle;
  logic [3:0]  request_region;
  logic [9:0]  request_word;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge_toggle;
  logic        response_error;
  logic [31:0] response_rdata;

  fcg_apb_slave u_apb_slave (
    .pclk               (pclk),
    .apb_reset          (apb_reset),
    .paddr              (paddr),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .pwdata             (pwdata),
    .pstrb              (pstrb),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .request_toggle     (request_toggle),
    .request_region     (request_region),
    .request_word       (request_word),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .response_error     (response_error),
    .response_rdata     (response_rdata),
    .core_in_reset      (core_reset)
  );

  // CORE REGISTERS AND CONFIG BUS
  logic                         start_pulse;
  logic                         flush;
  logic                         epoch_accepted;
  logic                         epoch_dropped;
  logic [4:0]                   status;
  logic [3*ENGINES-1:0]         map_shadow;
  logic [ENGINES-1:0]           cfg_req;
  logic                         cfg_write;
  logic [9:0]                   cfg_addr;
  logic [31:0]                  cfg_wdata;
  logic [ENGINES-1:0]           cfg_ack;
  logic [ENGINES-1:0]           cfg_error;
  logic [ENGINES-1:0][31:0]     cfg_rdata;

  fcg_core_regs u_core_regs (
    .clk                (core_clk),
    .rst                (core_reset),
    .request_toggle     (request_toggle),
    .request_region     (request_region),
    .request_word       (request_word),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .response_error     (response_error),
    .response_rdata     (response_rdata),
    .start_pulse        (start_pulse),
    .epoch_accepted     (epoch_accepted),
    .epoch_dropped      (epoch_dropped),
    .status             (status),
    .map_shadow         (map_shadow),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_error          (cfg_error),
    .cfg_rdata          (cfg_rdata)
  );

  // TIMEBASE
  logic [ENGINES-1:0]    ctl_start;
  logic [ENGINES-1:0]    ctl_run;
  logic [ENGINES-1:0]    ctl_epoch;
  logic [COUNT_BITS-1:0] ctl_target;
  logic [ENGINES-1:0]    ctl_primed;
  logic [ENGINES-1:0]    ctl_issue;

  fcg_timebase u_timebase (
    .clk            (core_clk),
    .rst            (core_reset),
    .seq_start      (seq_start),
    .seq_freeze     (seq_freeze),
    .seq_epoch      (seq_epoch),
    .ctl_start      (ctl_start),
    .ctl_run        (ctl_run),
    .ctl_epoch      (ctl_epoch),
    .ctl_target     (ctl_target),
    .ctl_primed     (ctl_primed),
    .ctl_issue      (ctl_issue),
    .start_pulse    (start_pulse),
    .flush          (flush),
    .epoch_accepted (epoch_accepted),
    .epoch_dropped  (epoch_dropped),
    .status         (status)
  );

  // CROSSBAR
  logic [ENGINES-1:0][31:0]             out_gain;
  logic [ENGINES-1:0][PROCESS_BITS-1:0] out_proc;
  logic [ENGINES-1:0]                   out_valid;
  logic [ENGINES-1:0]                   out_ready;

  fcg_crossbar u_crossbar (
    .clk        (core_clk),
    .band_rst   (band_reset),
    .lane_rst   (lane_reset),
    .flush      (flush),
    .map_apply  (start_pulse),
    .map_shadow (map_shadow),
    .out_gain   (out_gain),
    .out_proc   (out_proc),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .gain_data  (gain_data),
    .gain_pid   (gain_pid),
    .gain_valid (gain_valid),
    .gain_ready (gain_ready)
  );

  // ENGINES
  fcg_engine u_engine_0 (
    .core_clk   (core_clk),
    .rst_n      (engine_rst_n[0]),
    .ctl_start  (ctl_start[0]),
    .ctl_run    (ctl_run[0]),
    .ctl_epoch  (ctl_epoch[0]),
    .ctl_target (ctl_target),
    .ctl_primed (ctl_primed[0]),
    .ctl_issue  (ctl_issue[0]),
    .cfg_req    (cfg_req[0]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[0]),
    .cfg_error  (cfg_error[0]),
    .cfg_rdata  (cfg_rdata[0]),
    .out_gain   (out_gain[0]),
    .out_proc   (out_proc[0]),
    .out_valid  (out_valid[0]),
    .out_ready  (out_ready[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  fcg_engine u_engine_1 (
    .core_clk   (core_clk),
    .rst_n      (engine_rst_n[1]),
    .ctl_start  (ctl_start[1]),
    .ctl_run    (ctl_run[1]),
    .ctl_epoch  (ctl_epoch[1]),
    .ctl_target (ctl_target),
    .ctl_primed (ctl_primed[1]),
    .ctl_issue  (ctl_issue[1]),
    .cfg_req    (cfg_req[1]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[1]),
    .cfg_error  (cfg_error[1]),
    .cfg_rdata  (cfg_rdata[1]),
    .out_gain   (out_gain[1]),
    .out_proc   (out_proc[1]),
    .out_valid  (out_valid[1]),
    .out_ready  (out_ready[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  fcg_engine u_engine_2 (
    .core_clk   (core_clk),
    .rst_n      (engine_rst_n[2]),
    .ctl_start  (ctl_start[2]),
    .ctl_run    (ctl_run[2]),
    .ctl_epoch  (ctl_epoch[2]),
    .ctl_target (ctl_target),
    .ctl_primed (ctl_primed[2]),
    .ctl_issue  (ctl_issue[2]),
    .cfg_req    (cfg_req[2]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[2]),
    .cfg_error  (cfg_error[2]),
    .cfg_rdata  (cfg_rdata[2]),
    .out_gain   (out_gain[2]),
    .out_proc   (out_proc[2]),
    .out_valid  (out_valid[2]),
    .out_ready  (out_ready[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  fcg_engine u_engine_3 (
    .core_clk   (core_clk),
    .rst_n      (engine_rst_n[3]),
    .ctl_start  (ctl_start[3]),
    .ctl_run    (ctl_run[3]),
    .ctl_epoch  (ctl_epoch[3]),
    .ctl_target (ctl_target),
    .ctl_primed (ctl_primed[3]),
    .ctl_issue  (ctl_issue[3]),
    .cfg_req    (cfg_req[3]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[3]),
    .cfg_error  (cfg_error[3]),
    .cfg_rdata  (cfg_rdata[3]),
    .out_gain   (out_gain[3]),
    .out_proc   (out_proc[3]),
    .out_valid  (out_valid[3]),
    .out_ready  (out_ready[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  fcg_engine u_engine_4 (
    .core_clk   (core_clk),
    .rst_n      (engine_rst_n[4]),
    .ctl_start  (ctl_start[4]),
    .ctl_run    (ctl_run[4]),
    .ctl_epoch  (ctl_epoch[4]),
    .ctl_target (ctl_target),
    .ctl_primed (ctl_primed[4]),
    .ctl_issue  (ctl_issue[4]),
    .cfg_req    (cfg_req[4]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[4]),
    .cfg_error  (cfg_error[4]),
    .cfg_rdata  (cfg_rdata[4]),
    .out_gain   (out_gain[4]),
    .out_proc   (out_proc[4]),
    .out_valid  (out_valid[4]),
    .out_ready  (out_ready[4]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );

  fcg_engine u_engine_5 (
    .core_clk   (core_clk),
    .rst_n      (engine_rst_n[5]),
    .ctl_start  (ctl_start[5]),
    .ctl_run    (ctl_run[5]),
    .ctl_epoch  (ctl_epoch[5]),
    .ctl_target (ctl_target),
    .ctl_primed (ctl_primed[5]),
    .ctl_issue  (ctl_issue[5]),
    .cfg_req    (cfg_req[5]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[5]),
    .cfg_error  (cfg_error[5]),
    .cfg_rdata  (cfg_rdata[5]),
    .out_gain   (out_gain[5]),
    .out_proc   (out_proc[5]),
    .out_valid  (out_valid[5]),
    .out_ready  (out_ready[5]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20])
  );

  fcg_engine u_engine_6 (
    .core_clk   (core_clk),
    .rst_n      (engine_rst_n[6]),
    .ctl_start  (ctl_start[6]),
    .ctl_run    (ctl_run[6]),
    .ctl_epoch  (ctl_epoch[6]),
    .ctl_target (ctl_target),
    .ctl_primed (ctl_primed[6]),
    .ctl_issue  (ctl_issue[6]),
    .cfg_req    (cfg_req[6]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[6]),
    .cfg_error  (cfg_error[6]),
    .cfg_rdata  (cfg_rdata[6]),
    .out_gain   (out_gain[6]),
    .out_proc   (out_proc[6]),
    .out_valid  (out_valid[6]),
    .out_ready  (out_ready[6]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24])
  );

  fcg_engine u_engine_7 (
    .core_clk   (core_clk),
    .rst_n      (engine_rst_n[7]),
    .ctl_start  (ctl_start[7]),
    .ctl_run    (ctl_run[7]),
    .ctl_epoch  (ctl_epoch[7]),
    .ctl_target (ctl_target),
    .ctl_primed (ctl_primed[7]),
    .ctl_issue  (ctl_issue[7]),
    .cfg_req    (cfg_req[7]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[7]),
    .cfg_error  (cfg_error[7]),
    .cfg_rdata  (cfg_rdata[7]),
    .out_gain   (out_gain[7]),
    .out_proc   (out_proc[7]),
    .out_valid  (out_valid[7]),
    .out_ready  (out_ready[7]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28])
  );

  // TOP SCAN CHAINS
  // The three top chains are stitched after placement, so their outputs are
  // tied low here.
  assign scan_out[34:32] = '0;

endmodule
