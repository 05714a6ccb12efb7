// Frame producer: Gaussian source, spectral shaper, IFFT and frame writer of one engine.
module fcg_producer
  import fcg_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    start,
  input  logic [PROCESSES-1:0]    request,
  input  logic                    request_slot      [PROCESSES],
  input  logic [15:0]             request_amplitude [PROCESSES],
  input  logic [1:0]              request_profile   [PROCESSES],
  input  logic                    request_reseed    [PROCESSES],
  input  logic [63:0]             request_seed      [PROCESSES],
  output logic                    take,
  output logic [2:0]              take_process,
  output logic                    done,
  output logic [2:0]              done_process,
  output logic                    write_valid,
  output logic [2:0]              write_process,
  output logic [7:0]              write_address,
  output logic [63:0]             write_data,
  input  logic [2:0]              write_blocked,
  input  logic                    table_request,
  input  logic                    table_write,
  input  logic [6:0]              table_address,
  input  logic [63:0]             table_wdata,
  output logic                    table_ack,
  output logic [63:0]             table_rdata,
  output logic                    busy
);

  // ROUND-ROBIN SERVICE
  logic [2:0] last_served;
  logic [2:0] chosen;
  logic       chosen_found;
  logic [3:0] candidate;
  logic       take_pending;
  logic       frame_done;

  always_comb begin
    chosen = last_served;
    chosen_found = 1'b0;
    for (int offset = PROCESSES; offset >= 1; offset--) begin
      candidate = {1'b0, last_served} + 4'(offset);
      if (candidate >= 4'(PROCESSES)) begin
        candidate = candidate - 4'(PROCESSES);
      end
      if (request[candidate[2:0]]) begin
        chosen = candidate[2:0];
        chosen_found = 1'b1;
      end
    end
  end

  // The process after a start is 0, so the last one served is taken as P - 1.
  always_ff @(posedge clk) begin
    if (rst || start) begin
      take_pending <= 1'b0;
      busy <= 1'b0;
      last_served <= 3'(PROCESSES - 1);
    end else if (!busy && chosen_found) begin
      take_pending <= 1'b1;
      busy <= 1'b1;
      last_served <= chosen;
    end else begin
      take_pending <= 1'b0;
      if (frame_done) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!busy) begin
      take_process <= chosen;
    end
  end

  // A take in the cycle of a start is withdrawn, so the update unit never sees both.
  assign take = take_pending && !start;

  // FRAME SETTINGS
  logic        slot;
  logic [15:0] amplitude;
  logic [1:0]  profile;

  always_ff @(posedge clk) begin
    if (take) begin
      slot <= request_slot[take_process];
      amplitude <= request_amplitude[take_process];
      profile <= request_profile[take_process];
    end
  end

  // GENERATOR STATE
  logic [63:0] generator_state [PROCESSES];
  logic [63:0] start_state;
  logic [63:0] state;
  logic        state_save;

  assign start_state = request_reseed[take_process] ? request_seed[take_process] : generator_state[take_process];

  always_ff @(posedge clk) begin
    if (state_save) begin
      generator_state[take_process] <= state;
    end
  end

  // TABLE PORT
  // A config access is registered and takes the macro for one cycle, during which
  // no bin is issued. The answer follows three cycles after table_request.
  logic        table_pending;
  logic        table_pending_write;
  logic [6:0]  table_pending_address;
  logic [63:0] table_pending_wdata;
  logic        table_reading;
  logic [63:0] table_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_pending <= 1'b0;
      table_reading <= 1'b0;
      table_ack <= 1'b0;
    end else begin
      table_pending <= table_request;
      table_reading <= table_pending;
      table_ack <= table_reading;
    end
  end

  always_ff @(posedge clk) begin
    if (table_request) begin
      table_pending_write <= table_write;
      table_pending_address <= table_address;
      table_pending_wdata <= table_wdata;
    end
    table_rdata <= table_word;
  end

  // BIN ISSUE
  logic       loading;
  logic [7:0] bin;
  logic       bin_issue;
  logic [6:0] table_index;
  logic       bin_looked_up;
  logic [7:0] bin_delay;

  assign bin_issue = loading && !table_pending;
  assign table_index = bin[7] ? 7'(8'd0 - bin) : bin[6:0];

  always_ff @(posedge clk) begin
    if (rst || start) begin
      loading <= 1'b0;
      bin_looked_up <= 1'b0;
      state_save <= 1'b0;
    end else begin
      if (take) begin
        loading <= 1'b1;
      end else if (bin_issue && bin == 8'd255) begin
        loading <= 1'b0;
      end
      bin_looked_up <= bin_issue;
      state_save <= bin_issue && bin == 8'd255;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      bin <= 8'd0;
    end else if (bin_issue) begin
      bin <= bin + 8'd1;
    end
    bin_delay <= bin;
  end

  fcg_table_ram u_table_ram (
    .clk        (clk),
    .enable     (table_pending || bin_issue),
    .write      (table_pending && table_pending_write),
    .address    (table_pending ? table_pending_address : table_index),
    .write_data (table_pending_wdata),
    .read_data  (table_word)
  );

  // SOURCE AND SHAPER
  logic signed [10:0]         gauss_i;
  logic signed [10:0]         gauss_q;
  logic                       shaped_valid;
  logic [7:0]                 shaped_bin;
  logic signed [BIN_BITS-1:0] shaped_i;
  logic signed [BIN_BITS-1:0] shaped_q;

  fcg_gauss u_gauss (
    .clk         (clk),
    .load        (take),
    .start_state (start_state),
    .advance     (bin_issue),
    .state       (state),
    .gauss_i     (gauss_i),
    .gauss_q     (gauss_q)
  );

  fcg_shaper u_shaper (
    .clk        (clk),
    .rst        (rst),
    .abort      (start),
    .bin_valid  (bin_looked_up),
    .bin        (bin_delay),
    .table_word (table_word),
    .profile    (profile),
    .amplitude  (amplitude),
    .gauss_i    (gauss_i),
    .gauss_q    (gauss_q),
    .out_valid  (shaped_valid),
    .out_bin    (shaped_bin),
    .out_i      (shaped_i),
    .out_q      (shaped_q)
  );

  // IFFT AND FRAME WRITER
  logic [6:0] write_word;

  fcg_ifft u_ifft (
    .clk           (clk),
    .rst           (rst),
    .abort         (start),
    .frame_process (take_process),
    .bin_valid     (shaped_valid),
    .bin           (shaped_bin),
    .bin_i         (shaped_i),
    .bin_q         (shaped_q),
    .write_blocked (write_blocked),
    .write_valid   (write_valid),
    .write_word    (write_word),
    .write_data    (write_data),
    .done          (frame_done)
  );

  assign write_process = take_process;
  assign write_address = {slot, write_word};
  assign done = frame_done;
  assign done_process = take_process;

endmodule
