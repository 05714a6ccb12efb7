// Frame memory of one engine with its read phase, read mux and write register.
module fcg_frame_store
  import fcg_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  output logic [2:0]  phase,
  output logic [2:0]  write_blocked,
  input  logic        read_valid,
  input  logic [7:0]  read_address,
  output logic        read_data_valid,
  output logic [63:0] read_data,
  input  logic        write_valid,
  input  logic [2:0]  write_process,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data
);

  // Read data is registered in the macro and again after the mux, so
  // read_data_valid and read_data follow read_valid by two cycles.
  localparam logic [2:0] LAST_PROCESS = 3'(PROCESSES - 1);

  logic [PROCESSES-1:0] phase_select;     // one-hot copy of phase
  logic [PROCESSES-1:0] read_select;
  logic                 read_issued;
  logic                 write_pending;
  logic [2:0]           write_target;
  logic [7:0]           write_word_address;
  logic [63:0]          write_word;
  logic [63:0]          macro_data [PROCESSES];
  logic [63:0]          read_mux;

  // READ PHASE
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 3'd0;
      write_blocked <= 3'd1;
      phase_select <= PROCESSES'(1);
    end else begin
      phase <= write_blocked;
      write_blocked <= (write_blocked == LAST_PROCESS) ? 3'd0 : write_blocked + 3'd1;
      phase_select <= {phase_select[PROCESSES-2:0], phase_select[PROCESSES-1]};
    end
  end

  // WRITE REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_valid;
    end
    write_target <= write_process;
    write_word_address <= write_address;
    write_word <= write_data;
  end

  // MACROS
  for (genvar p = 0; p < PROCESSES; p++) begin : frame_ram
    logic write_here;
    logic read_here;

    assign write_here = write_pending && write_target == 3'(p);
    assign read_here = read_valid && phase_select[p];

    fcg_frame_ram u_frame_ram (
      .rd_out  (macro_data[p]),
      .addr_in (write_here ? write_word_address : read_address),
      .we_in   (write_here),
      .wd_in   (write_word),
      .clk     (clk),
      .ce_in   (write_here || read_here)
    );
  end

  // READ MUX
  always_comb begin
    read_mux = '0;
    for (int p = 0; p < PROCESSES; p++) begin
      read_mux = read_mux | (macro_data[p] & {64{read_select[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= '0;
      read_issued <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      read_select <= phase_select & {PROCESSES{read_valid}};
      read_issued <= read_valid;
      read_data_valid <= read_issued;
    end
    read_data <= read_mux;
  end

endmodule
