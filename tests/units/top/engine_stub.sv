// Engine stand-in for the top unit test, with a write counter and a slow word.
module fcg_engine
  import fcg_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        ctl_start,
  input  logic        ctl_run,
  input  logic        ctl_epoch,
  input  logic [15:0] ctl_target,
  output logic        ctl_primed,
  output logic        ctl_issue,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_error,
  output logic [31:0] cfg_rdata,
  output logic [31:0] out_gain,
  output logic [2:0]  out_proc,
  output logic        out_valid,
  input  logic        out_ready,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);
  int id;
  int prime_base;
  initial begin
    string s;
    s = $sformatf("%m");
    id = -1;
    for (int i = 0; i + 9 < s.len(); i++) if (s.substr(i, i + 8) == "u_engine_") id = s[i + 9] - "0";
    if (!$value$plusargs("prime=%d", prime_base)) prime_base = 60;
  end

  logic rst;
  logic seen_reset = 1'b0;
  always @(posedge core_clk) if (rst) seen_reset <= 1'b1;
  logic start_q, run_q, epoch_q, ready_q, req_q, write_q;
  logic [15:0] target_q;
  logic [9:0] addr_q;
  logic [31:0] wdata_q;
  always_ff @(posedge core_clk) begin
    rst <= !rst_n;
    start_q <= rst ? 1'b0 : ctl_start;
    run_q <= rst ? 1'b0 : ctl_run;
    epoch_q <= rst ? 1'b0 : ctl_epoch;
    req_q <= rst ? 1'b0 : cfg_req;
    ready_q <= out_ready;
    target_q <= ctl_target;
    write_q <= cfg_write;
    addr_q <= cfg_addr;
    wdata_q <= cfg_wdata;
  end

  // priming and issue
  logic primed;
  int prime_count;
  logic [31:0] n;
  logic [3:0] run_index;
  logic slot;
  logic [31:0] p_gain [1:5];
  logic [2:0] p_proc [1:5];
  logic p_valid [1:5];
  assign slot = run_q && ready_q && primed && !start_q;
  assign ctl_primed = primed;
  assign out_gain = p_gain[5];
  assign out_proc = p_proc[5];
  assign out_valid = p_valid[5];

  logic pending;
  logic [15:0] target;
  logic [31:0] epochs, commit_n, writes;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      primed <= 0; prime_count <= 0; n <= 0; run_index <= 0; ctl_issue <= 0;
      for (int k = 1; k <= 5; k++) p_valid[k] <= 0;
      pending <= 0; epochs <= 0; commit_n <= '1;
    end else begin
      ctl_issue <= slot;
      if (start_q) begin
        primed <= 0; prime_count <= prime_base + 7 * id; n <= 0; run_index <= run_index + 1;
        for (int k = 1; k <= 5; k++) p_valid[k] <= 0;
        pending <= 0;
      end else begin
        if (prime_count > 0) begin
          prime_count <= prime_count - 1;
          if (prime_count == 1) primed <= 1;
        end
        if (ready_q) begin
          p_valid[1] <= slot;
          p_gain[1] <= {id[3:0], run_index, n[23:0]};
          p_proc[1] <= n[2:0];
          for (int k = 2; k <= 5; k++) begin
            p_valid[k] <= p_valid[k-1]; p_gain[k] <= p_gain[k-1]; p_proc[k] <= p_proc[k-1];
          end
        end
        if (slot) begin
          n <= n + 1;
          if (pending && n[15:0] == target) begin
            pending <= 0; epochs <= epochs + 1; commit_n <= n;
          end
        end
        if (epoch_q) begin
          pending <= 1; target <= target_q;
        end
      end
    end
  end

  // config
  logic [31:0] regs [64];
  int wait_count;
  logic busy;
  logic [9:0] a;
  logic w;
  logic [31:0] d;
  always_ff @(posedge core_clk) begin
    if (rst) begin
      busy <= 0; cfg_ack <= 0; writes <= 0;
    end else begin
      cfg_ack <= 0;
      if (req_q) begin
        if (busy && seen_reset) $error("stub %0d: second request outstanding", id);
        busy <= 1; wait_count <= 1 + ((addr_q + 5 * id) % 20); a <= addr_q; w <= write_q; d <= wdata_q;
        if (addr_q == 10'h3FF) wait_count <= 58;
      end else if (busy) begin
        if (wait_count > 0) wait_count <= wait_count - 1;
        else begin
          busy <= 0; cfg_ack <= 1; cfg_error <= 0; cfg_rdata <= 0;
          if (a < 64 && a[2:0] < 5) begin
            if (w) begin
              if (pending || (a[2:0] == 0 && (d < 8 || d > 32'h100000)) || (id == 5 && d == 32'hBAD)) cfg_error <= 1;
              else begin regs[a] <= d; writes <= writes + 1; end
            end else cfg_rdata <= regs[a];
          end else if (a == 10'h3FF) begin
            if (w) begin writes <= writes + 1; end else cfg_rdata <= 32'h5A0 + id;
          end else if (!w && a == 10'h200) cfg_rdata <= {pending, run_q, primed};
          else if (!w && a == 10'h201) cfg_rdata <= n[15:0];
          else if (!w && a == 10'h203) cfg_rdata <= epochs;
          else if (!w && a == 10'h204) cfg_rdata <= writes;
          else if (!w && a == 10'h205) cfg_rdata <= commit_n;
          else cfg_error <= 1;
        end
      end
    end
  end
  always_ff @(posedge core_clk) if (rst) for (int k = 0; k < 64; k++) regs[k] <= 0;

  assign scan_out = scan_in;
endmodule
