// Process state, interpolator pipeline and frame scheduling of one engine.
module fcg_update
  import fcg_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 start,
  input  logic                 run,
  input  logic                 ready,
  input  logic                 epoch,
  input  logic [15:0]          epoch_target,
  output logic                 epoch_pending,
  output logic                 commit,
  input  logic [45:0]          shadow_step      [PROCESSES],
  input  logic [15:0]          shadow_amplitude [PROCESSES],
  input  logic [1:0]           shadow_profile   [PROCESSES],
  input  logic [63:0]          shadow_seed      [PROCESSES],
  input  logic [PROCESSES-1:0] seed_written,
  output logic [PROCESSES-1:0] request,
  output logic                 request_slot      [PROCESSES],
  output logic [15:0]          request_amplitude [PROCESSES],
  output logic [1:0]           request_profile   [PROCESSES],
  output logic                 request_reseed    [PROCESSES],
  output logic [63:0]          request_seed      [PROCESSES],
  input  logic                 take,
  input  logic [2:0]           take_process,
  input  logic                 done,
  input  logic [2:0]           done_process,
  input  logic [2:0]           phase,
  output logic                 read_valid,
  output logic [7:0]           read_address,
  input  logic                 read_data_valid,
  input  logic [63:0]          read_data,
  output logic                 issue,
  output logic [15:0]          update_count,
  output logic                 primed,
  output logic                 pipeline_busy,
  output logic [31:0]          late_count,
  output logic [15:0]          epoch_count,
  output logic [31:0]          out_gain,
  output logic [2:0]           out_proc,
  output logic                 out_valid
);

  localparam logic [2:0] LAST_PROCESS = 3'(PROCESSES - 1);
  localparam logic [7:0] LAST_SAMPLE = 8'(FRAME_ADVANCE - 1);
  localparam logic [7:0] OVERLAP = 8'(FRAME_OVERLAP);

  // CARRY-SAVE ADDERS
  function automatic logic [33:0] save_sum(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [33:0] save_carry(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // PROCESS STATE
  logic [47:0]          phi        [PROCESSES];
  logic [45:0]          step       [PROCESSES];
  logic [31:0]          x0         [PROCESSES];
  logic [31:0]          x1         [PROCESSES];
  logic [31:0]          x2         [PROCESSES];
  logic [15:0]          amplitude  [PROCESSES];
  logic [1:0]           profile    [PROCESSES];
  logic [63:0]          seed       [PROCESSES];
  logic [1:0]           loaded     [PROCESSES];   // endpoints loaded since start
  logic [PROCESSES-1:0] x2_valid;
  logic [PROCESSES-1:0] wraps_next;               // next update of the process wraps
  logic [PROCESSES-1:0] wrap_unknown;             // wraps_next may predate a late epoch
  logic [PROCESSES-1:0] reseed;
  logic [PROCESSES-1:0] frame_ready;              // newest requested frame is complete

  // FETCH POINTERS
  logic [1:0]           fetch_count  [PROCESSES]; // fetches still to be read
  logic [7:0]           fetch_sample [PROCESSES]; // j of the next sample to fetch
  logic [PROCESSES-1:0] fetch_slot;
  logic [PROCESSES-1:0] fetch_first;              // next sample lies in frame 0
  logic [PROCESSES-1:0] fetch_second;             // seam sample, first read issued

  // SLOT CONTROL
  logic [2:0]  slot;
  logic [15:0] target;
  logic        priming;

  // UPDATE SLOT
  logic        slot_open;
  logic        slot_missed;
  logic        slot_refresh;
  logic        issue_now;
  logic        target_reached;
  logic        epoch_commit;
  logic        epoch_accept;
  logic        epoch_late;
  logic        next_uses_shadow;
  logic [15:0] target_distance;
  logic [15:0] arrival_distance;

  assign slot_open = run && ready && primed && !start;
  assign slot_missed = wrap_unknown[slot] || (wraps_next[slot] && !x2_valid[slot]);
  assign slot_refresh = slot_open && wrap_unknown[slot];
  assign issue_now = slot_open && !slot_missed;
  assign target_reached = epoch_pending && update_count == target;
  assign epoch_commit = issue_now && target_reached;
  assign commit = start || epoch_commit;

  // The update P slots ahead of this one must see the new step if the
  // target lies between them, so its wrap flag is computed with the shadow.
  assign target_distance = target - update_count;
  assign next_uses_shadow = epoch_pending && target_distance <= 16'(PROCESSES);

  // An epoch accepted fewer than P updates ahead of its target finds wrap
  // flags already computed with the old step. Each process then holds its
  // slot for two cycles while stage U+1 recomputes its flag.
  assign arrival_distance = epoch_target - update_count;
  assign epoch_accept = epoch && !epoch_pending && !start;
  assign epoch_late = arrival_distance <= 16'(PROCESSES);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 3'd0;
      update_count <= 16'd0;
      issue <= 1'b0;
      epoch_pending <= 1'b0;
      epoch_count <= 16'd0;
      late_count <= 32'd0;
    end else begin
      issue <= issue_now;
      if (start) begin
        slot <= 3'd0;
        update_count <= 16'd0;
      end else if (issue_now) begin
        slot <= (slot == LAST_PROCESS) ? 3'd0 : slot + 3'd1;
        update_count <= update_count + 16'd1;
      end
      if (start || epoch_commit) begin
        epoch_pending <= 1'b0;
      end else if (epoch_accept) begin
        epoch_pending <= 1'b1;
      end
      if (epoch_commit) begin
        epoch_count <= epoch_count + 16'd1;
      end
      if (slot_open && slot_missed) begin
        late_count <= late_count + 32'd1;
      end
    end
    if (epoch_accept) begin
      target <= epoch_target;
    end
  end

  // STAGE U
  // The phase add is split over U and U+1 at bit 24 to stay inside one
  // cycle behind the process mux.
  logic [47:0] slot_phi;
  logic [45:0] slot_step;
  logic        stage1_valid;
  logic        stage1_refresh;
  logic        stage1_wrap;
  logic [2:0]  stage1_process;
  logic [24:0] stage1_low;
  logic [23:0] stage1_phi_high;
  logic [21:0] stage1_step_high;
  logic [45:0] stage1_step_next;
  logic [31:0] stage1_x0;
  logic [31:0] stage1_x1;
  logic [31:0] stage1_x2;

  assign slot_phi = phi[slot];
  assign slot_step = target_reached ? shadow_step[slot] : step[slot];

  always_ff @(posedge clk) begin
    if (rst || start) begin
      stage1_valid <= 1'b0;
      stage1_refresh <= 1'b0;
    end else if (ready) begin
      stage1_valid <= issue_now;
      stage1_refresh <= slot_refresh;
    end
    if (ready) begin
      stage1_process <= slot;
      stage1_wrap <= wraps_next[slot];
      stage1_low <= {1'b0, slot_phi[23:0]} + {1'b0, slot_step[23:0]};
      stage1_phi_high <= slot_phi[47:24];
      stage1_step_high <= slot_step[45:24];
      stage1_step_next <= next_uses_shadow ? shadow_step[slot] : step[slot];
      stage1_x0 <= x0[slot];
      stage1_x1 <= x1[slot];
      stage1_x2 <= x2[slot];
    end
  end

  // STAGE U+1
  // Endpoints move on the wrap flag rather than on the carry of the sum,
  // which keeps the 48-bit add out of the write-back enables. The two agree
  // for every issued update.
  logic [48:0]        stage1_sum;
  logic signed [16:0] stage1_diff [2];

  assign stage1_sum = {{1'b0, stage1_phi_high} + {3'b0, stage1_step_high} + 25'(stage1_low[24]), stage1_low[23:0]};

  for (genvar k = 0; k < 2; k++) begin : part_diff
    logic signed [16:0] left;
    logic signed [16:0] middle;
    logic signed [16:0] right;

    assign left = 17'($signed(stage1_x0[16*k +: 16]));
    assign middle = 17'($signed(stage1_x1[16*k +: 16]));
    assign right = 17'($signed(stage1_x2[16*k +: 16]));
    assign stage1_diff[k] = stage1_wrap ? right - middle : middle - left;
  end

  logic               stage2_valid;
  logic [2:0]         stage2_process;
  logic [31:0]        stage2_x0;
  logic signed [16:0] stage2_diff [2];
  logic [15:0]        stage2_fraction;
  logic [47:0]        stage2_phi;
  logic [45:0]        stage2_step_next;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      stage2_valid <= 1'b0;
    end else if (ready) begin
      stage2_valid <= stage1_valid;
    end
    if (ready) begin
      stage2_process <= stage1_process;
      stage2_x0 <= stage1_wrap ? stage1_x1 : stage1_x0;
      for (int k = 0; k < 2; k++) begin
        stage2_diff[k] <= stage1_diff[k];
      end
      stage2_fraction <= stage1_sum[47:32];
      stage2_phi <= stage1_sum[47:0];
      stage2_step_next <= stage1_step_next;
    end
  end

  // STAGE U+2
  // The product is reduced to two carry-save rows here and added in U+3.
  // The difference enters biased by 2^16 so that no partial product needs a
  // sign extension. Row 16 takes the bias off again (its two's complement
  // +1 is folded into the rounding constant of U+3).
  logic        stage2_wraps_next;
  logic [33:0] product_sum   [2];
  logic [33:0] product_carry [2];

  assign stage2_wraps_next = 1'(({1'b0, stage2_phi} + {3'b0, stage2_step_next}) >> 48);

  for (genvar k = 0; k < 2; k++) begin : part_product
    logic [16:0] biased;
    logic [33:0] rows   [17];
    logic [33:0] level1 [12];
    logic [33:0] level2 [8];
    logic [33:0] level3 [6];
    logic [33:0] level4 [4];
    logic [33:0] level5 [3];

    assign biased = {!stage2_diff[k][16], stage2_diff[k][15:0]};

    always_comb begin
      for (int i = 0; i < 16; i++) begin
        rows[i] = stage2_fraction[i] ? 34'(biased) << i : 34'd0;
      end
      rows[16] = {2'b11, ~stage2_fraction, 16'd0};

      for (int i = 0; i < 5; i++) begin
        level1[2*i] = save_sum(rows[3*i], rows[3*i+1], rows[3*i+2]);
        level1[2*i+1] = save_carry(rows[3*i], rows[3*i+1], rows[3*i+2]);
      end
      level1[10] = rows[15];
      level1[11] = rows[16];

      for (int i = 0; i < 4; i++) begin
        level2[2*i] = save_sum(level1[3*i], level1[3*i+1], level1[3*i+2]);
        level2[2*i+1] = save_carry(level1[3*i], level1[3*i+1], level1[3*i+2]);
      end

      for (int i = 0; i < 2; i++) begin
        level3[2*i] = save_sum(level2[3*i], level2[3*i+1], level2[3*i+2]);
        level3[2*i+1] = save_carry(level2[3*i], level2[3*i+1], level2[3*i+2]);
      end
      level3[4] = level2[6];
      level3[5] = level2[7];

      for (int i = 0; i < 2; i++) begin
        level4[2*i] = save_sum(level3[3*i], level3[3*i+1], level3[3*i+2]);
        level4[2*i+1] = save_carry(level3[3*i], level3[3*i+1], level3[3*i+2]);
      end

      level5[0] = save_sum(level4[0], level4[1], level4[2]);
      level5[1] = save_carry(level4[0], level4[1], level4[2]);
      level5[2] = level4[3];

      product_sum[k] = save_sum(level5[0], level5[1], level5[2]);
      product_carry[k] = save_carry(level5[0], level5[1], level5[2]);
    end
  end

  logic        stage3_valid;
  logic [2:0]  stage3_process;
  logic [31:0] stage3_x0;
  logic [33:0] stage3_sum   [2];
  logic [33:0] stage3_carry [2];

  always_ff @(posedge clk) begin
    if (rst || start) begin
      stage3_valid <= 1'b0;
    end else if (ready) begin
      stage3_valid <= stage2_valid;
    end
    if (ready) begin
      stage3_process <= stage2_process;
      stage3_x0 <= stage2_x0;
      for (int k = 0; k < 2; k++) begin
        stage3_sum[k] <= product_sum[k];
        stage3_carry[k] <= product_carry[k];
      end
    end
  end

  // STAGE U+3
  logic               stage4_valid;
  logic [2:0]         stage4_process;
  logic [31:0]        stage4_x0;
  logic signed [17:0] stage4_step [2];

  always_ff @(posedge clk) begin
    if (rst || start) begin
      stage4_valid <= 1'b0;
    end else if (ready) begin
      stage4_valid <= stage3_valid;
    end
    if (ready) begin
      stage4_process <= stage3_process;
      stage4_x0 <= stage3_x0;
      for (int k = 0; k < 2; k++) begin
        stage4_step[k] <= 18'((stage3_sum[k] + stage3_carry[k] + 34'd98304) >> 16);
      end
    end
  end

  // STAGE U+4
  logic [15:0] gain [2];

  for (genvar k = 0; k < 2; k++) begin : part_gain
    logic signed [17:0] total;

    assign total = 18'($signed(stage4_x0[16*k +: 16])) + stage4_step[k];
    always_comb begin
      if (total > 18'sd32767) begin
        gain[k] = 16'h7fff;
      end else if (total < -18'sd32768) begin
        gain[k] = 16'h8000;
      end else begin
        gain[k] = total[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      out_valid <= 1'b0;
    end else if (ready) begin
      out_valid <= stage4_valid;
    end
    if (ready) begin
      out_proc <= stage4_process;
      out_gain <= {gain[1], gain[0]};
    end
  end

  // READ SCHEDULE
  // Reads are decided one cycle ahead for the process whose phase comes next,
  // so the macro address leaves a register.
  logic [2:0] fetch_process;
  logic [7:0] next_sample;
  logic       next_seam;
  logic       next_second;
  logic       next_go;
  logic       next_last;

  assign fetch_process = (phase == LAST_PROCESS) ? 3'd0 : phase + 3'd1;
  assign next_sample = fetch_sample[fetch_process];
  assign next_second = fetch_second[fetch_process];
  assign next_seam = !fetch_first[fetch_process] && next_sample < OVERLAP;
  assign next_last = !next_seam || next_second;
  assign next_go = fetch_count[fetch_process] != 2'd0
                   && (frame_ready[fetch_process] || next_second || next_sample >= OVERLAP)
                   && !start;

  logic       read_blend;
  logic       read_upper;
  logic       read_complete;
  logic [2:0] read_process;
  logic [4:0] read_weight;
  logic       macro_valid;
  logic       macro_blend;
  logic       macro_upper;
  logic       macro_complete;
  logic [2:0] macro_process;
  logic [4:0] macro_weight;
  logic       return_valid;
  logic       return_blend;
  logic       return_upper;
  logic       return_complete;
  logic [2:0] return_process;
  logic [4:0] return_weight;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      read_valid <= 1'b0;
      macro_valid <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      read_valid <= next_go;
      macro_valid <= read_valid;
      return_valid <= macro_valid;
    end
    if (next_seam && next_second) begin
      read_address <= {!fetch_slot[fetch_process], 2'b11, next_sample[4:0]};
    end else begin
      read_address <= {fetch_slot[fetch_process], next_sample[6:0]};
    end
    read_blend <= next_seam && next_second;
    read_upper <= (next_seam && next_second) || next_sample[7];
    read_complete <= next_last;
    read_process <= fetch_process;
    read_weight <= next_sample[4:0];
    macro_blend <= read_blend;
    macro_upper <= read_upper;
    macro_complete <= read_complete;
    macro_process <= read_process;
    macro_weight <= read_weight;
    return_blend <= macro_blend;
    return_upper <= macro_upper;
    return_complete <= macro_complete;
    return_process <= macro_process;
    return_weight <= macro_weight;
  end

  // SAMPLE RETURN
  // A seam sample is read twice. F_f[j] is parked in x2 and blended with
  // F_(f-1)[224 + j] when the second word returns. The blend is reduced to
  // carry-save rows in one cycle and added in the next, like the
  // interpolation product.
  logic               returned;
  logic [31:0]        return_word;
  logic [31:0]        return_parked;
  logic               fill_valid;
  logic               fill_blend;
  logic               fill_complete;
  logic [2:0]         fill_process;
  logic [31:0]        fill_value;
  logic signed [16:0] fill_diff [2];
  logic [5:0]         fill_weight;

  assign returned = read_data_valid && return_valid;
  assign return_word = return_upper ? read_data[63:32] : read_data[31:0];
  assign return_parked = x2[return_process];

  always_ff @(posedge clk) begin
    if (rst || start) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= returned;
    end
    fill_blend <= return_blend;
    fill_complete <= return_complete;
    fill_process <= return_process;
    fill_value <= return_word;
    fill_weight <= {return_weight, 1'b1};
    for (int k = 0; k < 2; k++) begin
      fill_diff[k] <= 17'($signed(return_parked[16*k +: 16])) - 17'($signed(return_word[16*k +: 16]));
    end
  end

  logic [23:0] blend_sum   [2];
  logic [23:0] blend_carry [2];

  for (genvar k = 0; k < 2; k++) begin : part_blend
    logic [16:0] biased;
    logic [33:0] rows   [8];
    logic [33:0] level1 [6];
    logic [33:0] level2 [4];
    logic [33:0] level3 [3];

    assign biased = {!fill_diff[k][16], fill_diff[k][15:0]};

    always_comb begin
      for (int i = 0; i < 6; i++) begin
        rows[i] = fill_weight[i] ? 34'(biased) << i : 34'd0;
      end
      rows[6] = {12'hfff, ~fill_weight, 16'd0};
      rows[7] = 34'($signed(fill_value[16*k +: 16])) << 6;

      for (int i = 0; i < 2; i++) begin
        level1[2*i] = save_sum(rows[3*i], rows[3*i+1], rows[3*i+2]);
        level1[2*i+1] = save_carry(rows[3*i], rows[3*i+1], rows[3*i+2]);
      end
      level1[4] = rows[6];
      level1[5] = rows[7];

      for (int i = 0; i < 2; i++) begin
        level2[2*i] = save_sum(level1[3*i], level1[3*i+1], level1[3*i+2]);
        level2[2*i+1] = save_carry(level1[3*i], level1[3*i+1], level1[3*i+2]);
      end

      level3[0] = save_sum(level2[0], level2[1], level2[2]);
      level3[1] = save_carry(level2[0], level2[1], level2[2]);
      level3[2] = level2[3];

      blend_sum[k] = 24'(save_sum(level3[0], level3[1], level3[2]));
      blend_carry[k] = 24'(save_carry(level3[0], level3[1], level3[2]));
    end
  end

  logic        store_valid;
  logic        store_blend;
  logic        store_complete;
  logic [2:0]  store_process;
  logic [31:0] store_value;
  logic [23:0] store_sum   [2];
  logic [23:0] store_carry [2];
  logic [31:0] store_result;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= fill_valid;
    end
    store_blend <= fill_blend;
    store_complete <= fill_complete;
    store_process <= fill_process;
    store_value <= fill_value;
    for (int k = 0; k < 2; k++) begin
      store_sum[k] <= blend_sum[k];
      store_carry[k] <= blend_carry[k];
    end
  end

  // The constant is the rounding 32 plus the +1 that completes row 6.
  for (genvar k = 0; k < 2; k++) begin : part_store
    logic [23:0] total;

    assign total = store_sum[k] + store_carry[k] + 24'h010020;
    assign store_result[16*k +: 16] = store_blend ? 16'(total >> 6) : store_value[16*k +: 16];
  end

  // PROCESS UPDATE
  logic [PROCESSES-1:0] write_back;
  logic [PROCESSES-1:0] wrap_back;
  logic [PROCESSES-1:0] raise;
  logic [PROCESSES-1:0] fetch_issue;
  logic [PROCESSES-1:0] fill_write;
  logic [PROCESSES-1:0] fill_done;
  logic [PROCESSES-1:0] prime_shift;
  logic [PROCESSES-1:0] flag_write;
  logic [PROCESSES-1:0] flag_refresh;

  always_comb begin
    for (int p = 0; p < PROCESSES; p++) begin
      write_back[p] = ready && stage1_valid && stage1_process == 3'(p);
      wrap_back[p] = write_back[p] && stage1_wrap;
      raise[p] = wrap_back[p] && fetch_sample[p] == OVERLAP;
      fetch_issue[p] = next_go && fetch_process == 3'(p);
      fill_write[p] = store_valid && store_process == 3'(p);
      fill_done[p] = fill_write[p] && store_complete;
      prime_shift[p] = fill_done[p] && loaded[p] != 2'd3;
      flag_write[p] = ready && stage2_valid && stage2_process == 3'(p);
      flag_refresh[p] = ready && stage1_refresh && stage1_process == 3'(p);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PROCESSES; p++) begin
      if (start) begin
        phi[p] <= '0;
        step[p] <= shadow_step[p];
        amplitude[p] <= shadow_amplitude[p];
        profile[p] <= shadow_profile[p];
        seed[p] <= shadow_seed[p];
      end else begin
        if (write_back[p]) begin
          phi[p] <= stage1_sum[47:0];
        end
        if (epoch_commit) begin
          step[p] <= shadow_step[p];
          amplitude[p] <= shadow_amplitude[p];
          profile[p] <= shadow_profile[p];
        end
        if (epoch_commit && seed_written[p]) begin
          seed[p] <= shadow_seed[p];
        end
      end
      if (wrap_back[p] || prime_shift[p]) begin
        x0[p] <= x1[p];
        x1[p] <= x2[p];
      end
      if (fill_write[p]) begin
        x2[p] <= store_result;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PROCESSES; p++) begin
      if (start) begin
        loaded[p] <= 2'd0;
        x2_valid[p] <= 1'b0;
        wraps_next[p] <= 1'b0;
        wrap_unknown[p] <= 1'b0;
        reseed[p] <= 1'b0;
        frame_ready[p] <= 1'b0;
      end else begin
        if (prime_shift[p]) begin
          loaded[p] <= loaded[p] + 2'd1;
        end
        if (wrap_back[p]) begin
          x2_valid[p] <= 1'b0;
        end else if (fill_done[p]) begin
          x2_valid[p] <= loaded[p] >= 2'd2;
        end
        if (flag_write[p]) begin
          wraps_next[p] <= stage2_wraps_next;
        end else if (flag_refresh[p]) begin
          wraps_next[p] <= stage1_sum[48];
        end
        if (epoch_accept && epoch_late) begin
          wrap_unknown[p] <= 1'b1;
        end else if (flag_refresh[p]) begin
          wrap_unknown[p] <= 1'b0;
        end
        if (epoch_commit && seed_written[p]) begin
          reseed[p] <= 1'b1;
        end else if (raise[p]) begin
          reseed[p] <= 1'b0;
        end
        if (raise[p]) begin
          frame_ready[p] <= 1'b0;
        end else if (done && done_process == 3'(p)) begin
          frame_ready[p] <= 1'b1;
        end
      end
    end
  end

  // FETCH POINTERS
  always_ff @(posedge clk) begin
    for (int p = 0; p < PROCESSES; p++) begin
      if (rst) begin
        fetch_count[p] <= 2'd0;
      end else if (start) begin
        fetch_count[p] <= 2'd3;
      end else if (wrap_back[p]) begin
        fetch_count[p] <= fetch_count[p] + 2'd1;
      end else if (fetch_issue[p] && next_last) begin
        fetch_count[p] <= fetch_count[p] - 2'd1;
      end
      if (start) begin
        fetch_sample[p] <= 8'd0;
        fetch_slot[p] <= 1'b0;
        fetch_first[p] <= 1'b1;
        fetch_second[p] <= 1'b0;
      end else if (fetch_issue[p]) begin
        fetch_second[p] <= !next_last;
        if (next_last && fetch_sample[p] == LAST_SAMPLE) begin
          fetch_sample[p] <= 8'd0;
          fetch_slot[p] <= !fetch_slot[p];
          fetch_first[p] <= 1'b0;
        end else if (next_last) begin
          fetch_sample[p] <= fetch_sample[p] + 8'd1;
        end
      end
    end
  end

  // FRAME REQUESTS
  always_ff @(posedge clk) begin
    for (int p = 0; p < PROCESSES; p++) begin
      if (rst) begin
        request[p] <= 1'b0;
      end else if (start || raise[p]) begin
        request[p] <= 1'b1;
      end else if (take && take_process == 3'(p)) begin
        request[p] <= 1'b0;
      end
      if (start) begin
        request_slot[p] <= 1'b0;
        request_amplitude[p] <= shadow_amplitude[p];
        request_profile[p] <= shadow_profile[p];
        request_reseed[p] <= 1'b1;
        request_seed[p] <= shadow_seed[p];
      end else if (raise[p]) begin
        request_slot[p] <= !fetch_slot[p];
        request_amplitude[p] <= amplitude[p];
        request_profile[p] <= profile[p];
        request_reseed[p] <= reseed[p];
        request_seed[p] <= seed[p];
      end
    end
  end

  // PRIMING
  logic [PROCESSES-1:0] endpoints_loaded;
  logic                 fetching;

  always_comb begin
    fetching = 1'b0;
    for (int p = 0; p < PROCESSES; p++) begin
      endpoints_loaded[p] = loaded[p] == 2'd3;
      fetching = fetching || fetch_count[p] != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      priming <= 1'b0;
      primed <= 1'b0;
    end else if (start) begin
      priming <= 1'b1;
      primed <= 1'b0;
    end else if (priming && &endpoints_loaded) begin
      priming <= 1'b0;
      primed <= 1'b1;
    end
  end

  assign pipeline_busy = stage1_valid || stage1_refresh || stage2_valid || stage3_valid || stage4_valid || out_valid
                         || read_valid || macro_valid || return_valid || fill_valid || store_valid
                         || fetching || priming || |request;

endmodule
