// Unit testbench of the frame producer, driven by a command file and logging every port event.
module producer_tb;
  import fcg_pkg::*;

  timeunit 1ns;
  timeprecision 100ps;

  localparam int IDLE_LIMIT = 20000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  // DEVICE UNDER TEST
  logic                 start = 1'b0;
  logic [PROCESSES-1:0] request = '0;
  logic                 request_slot      [PROCESSES];
  logic [15:0]          request_amplitude [PROCESSES];
  logic [1:0]           request_profile   [PROCESSES];
  logic                 request_reseed    [PROCESSES];
  logic [63:0]          request_seed      [PROCESSES];
  logic                 take;
  logic [2:0]           take_process;
  logic                 done;
  logic [2:0]           done_process;
  logic                 write_valid;
  logic [2:0]           write_process;
  logic [7:0]           write_address;
  logic [63:0]          write_data;
  logic [2:0]           write_blocked;
  logic                 table_request = 1'b0;
  logic                 table_write = 1'b0;
  logic [6:0]           table_address = '0;
  logic [63:0]          table_wdata = '0;
  logic                 table_ack;
  logic [63:0]          table_rdata;
  logic                 busy;

  fcg_producer dut (.*);

  // READ PHASE
  logic [2:0] phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else if (phase == 3'(PROCESSES - 1)) begin
      phase <= '0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  assign write_blocked = (phase == 3'(PROCESSES - 1)) ? 3'd0 : phase + 3'd1;

  // CYCLE LOOP
  // Inputs change on the falling edge, and outputs are sampled one unit later, so
  // every value logged belongs to the cycle that ends on the next rising edge.
  int                   log_file;
  int                   cycle = 0;
  logic [PROCESSES-1:0] request_before = '0;
  logic [PROCESSES-1:0] lower_next = '0;
  logic [PROCESSES-1:0] raise_next = '0;
  logic                 staged_slot      [PROCESSES];
  logic [15:0]          staged_amplitude [PROCESSES];
  logic [1:0]           staged_profile   [PROCESSES];
  logic                 staged_reseed    [PROCESSES];
  logic [63:0]          staged_seed      [PROCESSES];
  logic                 table_busy = 1'b0;
  logic                 table_foreground = 1'b0;
  int                   table_issued = 0;
  logic [63:0]          table_copy [128];
  int                   background_period = 0;
  int                   background_count = 0;
  logic [6:0]           background_address = '0;
  logic                 background_write = 1'b0;

  task automatic table_access(input logic write, input logic [6:0] address, input logic [63:0] data);
    table_request = 1'b1;
    table_write = write;
    table_address = address;
    table_wdata = data;
    table_busy = 1'b1;
    table_issued = cycle;
    if (write) begin
      table_copy[address] = data;
    end
  endtask

  task automatic tick();
    @(negedge clk);
    cycle++;
    request = request & ~lower_next;
    lower_next = '0;
    for (int p = 0; p < PROCESSES; p++) begin
      if (raise_next[p]) begin
        request_slot[p] = staged_slot[p];
        request_amplitude[p] = staged_amplitude[p];
        request_profile[p] = staged_profile[p];
        request_reseed[p] = staged_reseed[p];
        request_seed[p] = staged_seed[p];
      end
    end
    request = request | raise_next;
    raise_next = '0;
    table_request = 1'b0;
    start = 1'b0;
    if (background_period != 0 && !table_busy && !table_foreground) begin
      background_count++;
      if (background_count >= background_period) begin
        background_count = 0;
        table_access(background_write, background_address, table_copy[background_address]);
        background_write = !background_write;
        background_address = background_address + 7'd37;
      end
    end
  endtask

  task automatic observe();
    #1;
    if (take) begin
      $fdisplay(log_file, "take %0d %0d %02x %0d %04x %0d %0d %016x", cycle, take_process, request_before,
                request_slot[take_process], request_amplitude[take_process], request_profile[take_process],
                request_reseed[take_process], request_seed[take_process]);
      lower_next[take_process] = 1'b1;
      if (start) begin
        $fdisplay(log_file, "error %0d take with start", cycle);
      end
    end
    if (write_valid) begin
      $fdisplay(log_file, "write %0d %0d %02x %016x", cycle, write_process, write_address, write_data);
      if (write_process == write_blocked) begin
        $fdisplay(log_file, "error %0d write in the read phase of process %0d", cycle, write_process);
      end
    end
    if (done) begin
      $fdisplay(log_file, "done %0d %0d", cycle, done_process);
    end
    if (table_ack) begin
      $fdisplay(log_file, "ack %0d %0d %0d %02x %016x", cycle, cycle - table_issued, table_write, table_address,
                table_write ? table_wdata : table_rdata);
      table_busy = 1'b0;
    end
    request_before = request;
  endtask

  task automatic step();
    tick();
    observe();
  endtask

  // COMMANDS
  // A request command is raised with the next cycle, together with every other
  // request command given before it.
  string       command_path;
  int          command_file;
  string       opcode;
  int          process;
  int          field_slot;
  int          field_amplitude;
  int          field_profile;
  int          field_reseed;
  logic [63:0] field_seed;
  int          field_count;
  int          field_address;
  logic [63:0] field_data;
  int          waited;

  initial begin
    if (!$value$plusargs("commands=%s", command_path)) begin
      $fatal(1, "no +commands=FILE");
    end
    command_file = $fopen(command_path, "r");
    log_file = $fopen("producer.log", "w");
    for (int p = 0; p < PROCESSES; p++) begin
      request_slot[p] = 1'b0;
      request_amplitude[p] = '0;
      request_profile[p] = '0;
      request_reseed[p] = 1'b0;
      request_seed[p] = '0;
    end
    repeat (4) step();
    @(negedge clk);
    rst = 1'b0;
    observe();

    while ($fscanf(command_file, "%s", opcode) == 1) begin
      case (opcode)
        "R": begin
          void'($fscanf(command_file, "%d %d %h %d %d %h", process, field_slot, field_amplitude, field_profile,
                        field_reseed, field_seed));
          staged_slot[process] = field_slot[0];
          staged_amplitude[process] = field_amplitude[15:0];
          staged_profile[process] = field_profile[1:0];
          staged_reseed[process] = field_reseed[0];
          staged_seed[process] = field_seed;
          raise_next[process] = 1'b1;
        end
        "W": begin
          waited = 0;
          do begin
            step();
            waited++;
          end while ((request != '0 || busy || table_busy) && waited < IDLE_LIMIT);
          if (waited >= IDLE_LIMIT) begin
            $fdisplay(log_file, "error %0d producer not idle after %0d cycles", cycle, IDLE_LIMIT);
          end
        end
        "N": begin
          void'($fscanf(command_file, "%d", field_count));
          repeat (field_count) step();
        end
        "T", "Q": begin
          field_data = '0;
          void'($fscanf(command_file, "%h", field_address));
          if (opcode == "T") begin
            void'($fscanf(command_file, "%h", field_data));
          end
          table_foreground = 1'b1;
          while (table_busy) step();
          tick();
          table_access(opcode == "T", field_address[6:0], field_data);
          observe();
          while (table_busy) step();
          table_foreground = 1'b0;
        end
        "B": begin
          void'($fscanf(command_file, "%d", background_period));
          background_count = 0;
        end
        "S": begin
          tick();
          start = 1'b1;
          request = '0;
          $fdisplay(log_file, "start %0d", cycle);
          observe();
        end
        "E": begin
          break;
        end
        default: begin
          $fatal(1, "unknown command %s", opcode);
        end
      endcase
    end
    repeat (4) step();
    $fdisplay(log_file, "end %0d", cycle);
    $fclose(log_file);
    $finish;
  end

endmodule
