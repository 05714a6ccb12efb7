module fcg_update_tb;
  import fcg_pkg::*;

  localparam int FRAMES = 4;
  localparam int CASE_WORDS = 208;
  localparam int MAX_GAINS = 65536;
  localparam int FRAME_WORDS = PROCESSES * FRAMES * 128;
  localparam int REQUEST_WORDS = PROCESSES * FRAMES * 4;
  localparam logic [31:0] NONE = 32'hffffffff;
  localparam int WATCHDOG = 200000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  // DUT SIGNALS
  logic                 start;
  logic                 run;
  logic                 ready;
  logic                 epoch;
  logic [15:0]          epoch_target;
  logic                 epoch_pending;
  logic                 commit;
  logic [45:0]          shadow_step      [PROCESSES];
  logic [15:0]          shadow_amplitude [PROCESSES];
  logic [1:0]           shadow_profile   [PROCESSES];
  logic [63:0]          shadow_seed      [PROCESSES];
  logic [PROCESSES-1:0] seed_written;
  logic [PROCESSES-1:0] request;
  logic                 request_slot      [PROCESSES];
  logic [15:0]          request_amplitude [PROCESSES];
  logic [1:0]           request_profile   [PROCESSES];
  logic                 request_reseed    [PROCESSES];
  logic [63:0]          request_seed      [PROCESSES];
  logic                 take;
  logic [2:0]           take_process;
  logic                 done;
  logic [2:0]           done_process;
  logic [2:0]           phase;
  logic [2:0]           write_blocked;
  logic                 read_valid;
  logic [7:0]           read_address;
  logic                 read_data_valid;
  logic [63:0]          read_data;
  logic                 write_valid;
  logic [2:0]           write_process;
  logic [7:0]           write_address;
  logic [63:0]          write_data;
  logic                 issue;
  logic [15:0]          update_count;
  logic                 primed;
  logic                 pipeline_busy;
  logic [31:0]          late_count;
  logic [15:0]          epoch_count;
  logic [31:0]          out_gain;
  logic [2:0]           out_proc;
  logic                 out_valid;

  fcg_update dut (
    .clk               (clk),
    .rst               (rst),
    .start             (start),
    .run               (run),
    .ready             (ready),
    .epoch             (epoch),
    .epoch_target      (epoch_target),
    .epoch_pending     (epoch_pending),
    .commit            (commit),
    .shadow_step       (shadow_step),
    .shadow_amplitude  (shadow_amplitude),
    .shadow_profile    (shadow_profile),
    .shadow_seed       (shadow_seed),
    .seed_written      (seed_written),
    .request           (request),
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
    .issue             (issue),
    .update_count      (update_count),
    .primed            (primed),
    .pipeline_busy     (pipeline_busy),
    .late_count        (late_count),
    .epoch_count       (epoch_count),
    .out_gain          (out_gain),
    .out_proc          (out_proc),
    .out_valid         (out_valid)
  );

  fcg_frame_store u_store (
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

  // CASE FILES
  logic [31:0] case_words    [CASE_WORDS];
  logic [63:0] frame_words   [FRAME_WORDS];
  logic [31:0] gain_words    [MAX_GAINS];
  logic [31:0] request_words [REQUEST_WORDS];
  string       case_dir;
  string       case_name;
  int          gains_wanted;
  int          frame_time;
  int          ready_low_permille;
  int          run_low_permille;
  logic [31:0] epoch_trigger [2];
  logic [31:0] epoch_at      [2];
  logic [31:0] restart_at;
  logic        exact_timing;
  logic        expect_late;
  logic [31:0] late_from;
  int          inject;
  int          errors = 0;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=DIR given");
    end
    if (!$value$plusargs("name=%s", case_name)) begin
      case_name = case_dir;
    end
    if (!$value$plusargs("inject=%d", inject)) begin
      inject = -1;
    end
    $readmemh({case_dir, "/case.hex"}, case_words);
    $readmemh({case_dir, "/frames.hex"}, frame_words);
    $readmemh({case_dir, "/gains.hex"}, gain_words);
    $readmemh({case_dir, "/requests.hex"}, request_words);
    gains_wanted = int'(case_words[0]);
    frame_time = int'(case_words[1]);
    ready_low_permille = int'(case_words[2]);
    run_low_permille = int'(case_words[3]);
    epoch_trigger[0] = case_words[4];
    epoch_at[0] = case_words[5];
    epoch_trigger[1] = case_words[6];
    epoch_at[1] = case_words[7];
    restart_at = case_words[8];
    exact_timing = case_words[9][0];
    expect_late = case_words[9][1];
    late_from = case_words[11];
    if (inject >= 0) begin
      gain_words[inject] = gain_words[inject] ^ 32'h1;
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %s: %s (cycle %0d)", case_name, message, cycle);
    end
  endtask

  // RANDOM SOURCE
  logic [31:0] noise = 32'h2545f491;

  function automatic logic [31:0] next_noise(input logic [31:0] value);
    logic [31:0] x;
    x = value ^ (value << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // DRIVER
  typedef enum int {WAIT_RESET, PRIME, RUN} drive_t;

  drive_t drive = WAIT_RESET;
  int     freeze_left = 0;
  int     stall_left = 0;
  logic   epoch_sent [2] = '{1'b0, 1'b0};
  logic   restarted = 1'b0;
  logic   finished = 1'b0;

  task automatic load_shadows(input int base, input logic update_seed_written);
    for (int p = 0; p < PROCESSES; p++) begin
      shadow_step[p] <= {case_words[base + 8*p + 1][13:0], case_words[base + 8*p]};
      shadow_amplitude[p] <= case_words[base + 8*p + 2][15:0];
      shadow_profile[p] <= case_words[base + 8*p + 3][1:0];
      shadow_seed[p] <= {case_words[base + 8*p + 5], case_words[base + 8*p + 4]};
      if (update_seed_written && case_words[base + 8*p + 6][0]) begin
        seed_written[p] <= 1'b1;
      end
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    noise <= next_noise(noise);
    start <= 1'b0;
    epoch <= 1'b0;
    if (cycle == 0) begin
      noise <= case_words[10] | 32'h1;
      run <= 1'b0;
      ready <= 1'b1;
      epoch_target <= 16'd0;
      seed_written <= '0;
      load_shadows(16, 1'b0);
    end
    if (cycle == 5) begin
      rst <= 1'b0;
    end
    if (commit) begin
      seed_written <= '0;
    end
    case (drive)
      WAIT_RESET: begin
        if (cycle == 20) begin
          start <= 1'b1;
          drive <= PRIME;
        end
      end
      PRIME: begin
        if (primed && !start) begin
          run <= 1'b1;
          drive <= RUN;
        end
      end
      RUN: begin
        if (freeze_left > 0) begin
          freeze_left <= freeze_left - 1;
          run <= freeze_left == 1;
        end else if (noise[9:0] < 10'(run_low_permille)) begin
          freeze_left <= 1 + int'(noise[14:10]);
          run <= 1'b0;
        end
        for (int e = 0; e < 2; e++) begin
          if (!epoch_sent[e] && epoch_trigger[e] != NONE && 32'(update_count) == epoch_trigger[e]) begin
            epoch_sent[e] <= 1'b1;
            epoch <= 1'b1;
            epoch_target <= epoch_at[e][15:0];
            load_shadows(80 + 64*e, 1'b1);
          end
        end
        if (!restarted && restart_at != NONE && 32'(update_count) == restart_at) begin
          restarted <= 1'b1;
          start <= 1'b1;
          run <= 1'b0;
          freeze_left <= 0;
          drive <= PRIME;
        end
      end
      default: begin
      end
    endcase
    if (stall_left > 0) begin
      stall_left <= stall_left - 1;
      ready <= stall_left == 1;
    end else if (drive != WAIT_RESET && noise[29:20] < 10'(ready_low_permille)) begin
      stall_left <= int'(noise[31:30]);
      ready <= 1'b0;
    end
  end

  // FRAME SOURCE
  typedef enum int {IDLE, TAKEN, WAITING, WRITING} source_t;

  source_t source = IDLE;
  int      source_process = 0;
  int      source_last = PROCESSES - 1;
  int      source_frame = 0;
  logic    source_slot = 1'b0;
  int      source_wait = 0;
  int      source_word = 0;
  int      frame_of [PROCESSES];

  assign write_valid = source == WRITING && 3'(source_process) != write_blocked;
  assign take_process = 3'(source_process);
  assign write_process = 3'(source_process);
  assign write_address = {source_slot, 7'(source_word)};
  assign write_data = (source_frame < FRAMES) ? frame_words[(source_process*FRAMES + source_frame)*128 + source_word] : '0;

  always @(posedge clk) begin
    take <= 1'b0;
    done <= 1'b0;
    if (rst || start) begin
      source <= IDLE;
      source_last <= PROCESSES - 1;
      for (int p = 0; p < PROCESSES; p++) begin
        frame_of[p] <= 0;
      end
    end else begin
      case (source)
        IDLE: begin
          for (int i = PROCESSES; i >= 1; i--) begin
            int p;
            p = (source_last + i) % PROCESSES;
            if (request[p]) begin
              source_process <= p;
            end
          end
          if (request != '0) begin
            take <= 1'b1;
            source <= TAKEN;
          end
        end
        TAKEN: begin
          int at;
          logic [31:0] head;
          at = (source_process*FRAMES + frame_of[source_process])*4;
          head = (frame_of[source_process] < FRAMES) ? request_words[at] : 32'h0;
          if (!request[source_process]) begin
            fail("take without request");
          end
          if (head[28]) begin
            if (request_amplitude[source_process] != head[15:0]
                || request_profile[source_process] != head[17:16]
                || request_reseed[source_process] != head[24]
                || request_slot[source_process] != request_words[at + 3][0]
                || (head[24] && request_seed[source_process] != {request_words[at + 2], request_words[at + 1]})) begin
              fail($sformatf("request of process %0d frame %0d: amplitude %0d profile %0d reseed %0d slot %0d seed %h",
                             source_process, frame_of[source_process], request_amplitude[source_process],
                             request_profile[source_process], request_reseed[source_process],
                             request_slot[source_process], request_seed[source_process]));
            end
          end
          source_last <= source_process;
          source_slot <= request_slot[source_process];
          source_frame <= frame_of[source_process];
          frame_of[source_process] <= frame_of[source_process] + 1;
          source_wait <= frame_time - 150;
          source <= WAITING;
        end
        WAITING: begin
          if (source_wait == frame_time - 150 && request[source_process]) begin
            fail("request not lowered in the cycle after take");
          end
          if (source_wait == 0) begin
            source_word <= 0;
            source <= WRITING;
          end else begin
            source_wait <= source_wait - 1;
          end
        end
        WRITING: begin
          if (write_valid) begin
            source_word <= source_word + 1;
            if (source_word == 127) begin
              done <= 1'b1;
              done_process <= 3'(source_process);
              source <= IDLE;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // CHECKS
  int   checked = 0;
  int   open_cycles = 0;
  int   held_cycles = 0;
  int   frozen_cycles = 0;
  int   issued = 0;
  int   missed = 0;
  int   early_missed = 0;
  int   commits = 0;
  int   last_commit_count = -1;
  int   issue_cycles [$];
  logic was_open = 1'b0;
  logic was_held = 1'b0;
  logic was_start = 1'b0;
  logic was_commit = 1'b0;
  logic [15:0] commit_count = 16'd0;
  logic [35:0] was_out = '0;
  logic [15:0] epochs_before = 16'd0;

  always @(posedge clk) begin
    if (!rst && cycle > 6) begin
      if (issue) begin
        issued++;
        issue_cycles.push_back(cycle);
        if (!was_open) begin
          fail("issue without an open slot");
        end
      end else if (was_open) begin
        missed++;
        if (late_from == NONE || 32'(update_count) < late_from) begin
          early_missed++;
        end
      end
      if (was_commit) begin
        if (!issue) begin
          fail("commit without an issued update");
        end
        if (epoch_pending) begin
          fail("epoch still pending after its commit");
        end
        if (epoch_count != epochs_before + 16'd1) begin
          fail("epoch count did not advance");
        end
        commits++;
        last_commit_count = int'(commit_count);
        if (commits <= 2 && 32'(commit_count) != epoch_at[commits - 1]) begin
          fail($sformatf("epoch committed at update %0d", commit_count));
        end
      end
      if (was_held && !was_start && {out_valid, out_proc, out_gain} != was_out) begin
        fail("output changed during a hold");
      end
      if (was_start && primed) begin
        fail("primed still high in the cycle after start");
      end

      if (out_valid && ready) begin
        int slot_cycle;
        slot_cycle = issue_cycles.pop_front();
        if (exact_timing && cycle - slot_cycle != 4) begin
          fail($sformatf("gain %0d left %0d cycles after its issue pulse", checked, cycle - slot_cycle));
        end
        if (out_proc != 3'(checked % PROCESSES)) begin
          fail($sformatf("gain %0d from process %0d", checked, out_proc));
        end
        if (checked < gains_wanted && out_gain != gain_words[checked]) begin
          fail($sformatf("gain %0d is %h, expected %h", checked, out_gain, gain_words[checked]));
        end
        checked++;
      end

      was_open = run && ready && primed && !start;
      was_held = !ready;
      was_start = start;
      was_commit = commit && !start;
      commit_count = update_count;
      epochs_before = epoch_count;
      was_out = {out_valid, out_proc, out_gain};
      if (start) begin
        checked = 0;
        issue_cycles.delete();
      end
    end

    if (!finished && (checked >= gains_wanted || cycle > WATCHDOG)) begin
      finished <= 1'b1;
      if (cycle > WATCHDOG) begin
        fail($sformatf("watchdog, %0d gains checked", checked));
      end
      if (32'(missed) != late_count) begin
        fail($sformatf("late count %0d, missed slots seen %0d", late_count, missed));
      end
      if (early_missed != 0) begin
        fail($sformatf("%0d missed slots where none may occur", early_missed));
      end
      if (expect_late && missed == 0) begin
        fail("no missed slot in a late-frame case");
      end
      if (epoch_trigger[0] != NONE && commits != ((epoch_trigger[1] != NONE) ? 2 : 1)) begin
        fail($sformatf("%0d epoch commits", commits));
      end
      $display("%s %s: gains %0d, open cycles %0d, issued %0d, missed %0d, late count %0d, throughput %0d permille, held %0d, frozen %0d, epochs %0d",
               errors == 0 ? "PASS" : "FAIL", case_name, checked, open_cycles, issued, missed, late_count,
               open_cycles == 0 ? 0 : (issued * 1000) / open_cycles, held_cycles, frozen_cycles, epoch_count);
      $finish;
    end
  end

  always @(posedge clk) begin
    if (!rst && cycle > 6 && run && ready && primed && !start) begin
      open_cycles <= open_cycles + 1;
    end
    if (!rst && drive == RUN && !ready) begin
      held_cycles <= held_cycles + 1;
    end
    if (!rst && drive == RUN && !run) begin
      frozen_cycles <= frozen_cycles + 1;
    end
  end

endmodule
