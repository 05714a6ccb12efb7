// APB4 slave that hands each access to the core clock by a request toggle.
module fcg_apb_slave
  import fcg_pkg::*;
(
  input  logic        pclk,
  input  logic        apb_reset,              // synchronized presetn, active high

  // APB
  input  logic [15:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // crossing, held while the request toggle differs from the acknowledge
  output logic        request_toggle,
  output logic [3:0]  request_region,
  output logic [9:0]  request_word,
  output logic        request_write,
  output logic [31:0] request_wdata,

  // crossing, core_clk domain
  input  logic        acknowledge_toggle,
  input  logic        response_error,
  input  logic [31:0] response_rdata,
  input  logic        core_in_reset
);

  localparam logic [3:0] BROADCAST = 4'd9;

  // SYNCHRONIZERS
  logic acknowledge_sync;
  logic core_in_reset_sync;

  fcg_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_sync)
  );

  fcg_sync u_core_reset_sync (
    .clk (pclk),
    .d   (core_in_reset),
    .q   (core_in_reset_sync)
  );

  // DECODE
  logic [3:0] region;
  logic       local_error;
  logic       access;
  logic       busy;
  logic       crossing_idle;
  logic       launch;

  assign region = paddr[15:12];
  assign local_error = region > BROADCAST || (region == BROADCAST && !pwrite) || (pwrite && pstrb != 4'b1111);
  assign access = psel && penable && !pready && !busy;
  assign crossing_idle = request_toggle == acknowledge_sync;
  assign launch = !apb_reset && access && !local_error && !core_in_reset_sync && crossing_idle;

  // ACCESS CONTROL
  // After presetn alone the core may still be working on the access that was
  // cut off, so a new access waits with pready low until the toggles agree.
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      busy <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      if (busy) begin
        if (crossing_idle) begin
          busy <= 1'b0;
          pready <= 1'b1;
          pslverr <= response_error;
          prdata <= response_error ? '0 : response_rdata;
        end else if (core_in_reset_sync) begin
          busy <= 1'b0;
          pready <= 1'b1;
          pslverr <= 1'b1;
          prdata <= '0;
        end
      end else if (access) begin
        if (local_error || core_in_reset_sync) begin
          pready <= 1'b1;
          pslverr <= 1'b1;
          prdata <= '0;
        end else if (crossing_idle) begin
          busy <= 1'b1;
        end
      end
    end
  end

  // REQUEST
  // The toggle has no reset, so an access still in the core when presetn
  // arrives is answered by a toggle that still matches.
  always_ff @(posedge pclk) begin
    if (launch) begin
      request_toggle <= !request_toggle;
      request_region <= region;
      request_word <= paddr[11:2];
      request_write <= pwrite;
      request_wdata <= pwdata;
    end
  end

endmodule
