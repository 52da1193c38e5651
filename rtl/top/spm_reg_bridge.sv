// Core side of the AHB access to the core-owned registers.
module spm_reg_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // AHB SIDE
  input  logic        creq,             // AHB domain
  input  logic        creq_write,       // AHB domain, stable while creq is high
  input  logic [11:0] creq_addr,
  input  logic [31:0] creq_wdata,
  output logic        cack,
  output logic [31:0] cresp_rdata,
  output logic        cresp_error,

  // CORE REGISTER PORT
  output logic        creg_valid,
  output logic        creg_write,
  output logic [11:0] creg_addr,
  output logic [31:0] creg_wdata,
  input  logic        creg_done,
  input  logic [31:0] creg_rdata,
  input  logic        creg_error
);

  logic creq_core;
  logic armed;
  logic busy;
  logic start;
  logic stale;
  logic request_clk;
  logic response_clk;

  spm_sync u_creq_sync (
    .clk      (clk),
    .async_in (creq),
    .sync_out (creq_core)
  );

  // A request already high when the core leaves reset was raised before the reset, and is
  // answered with ERROR without reaching the core registers.
  assign start = creq_core && armed && !busy && !cack;
  assign stale = creq_core && !armed && !busy && !cack;

  // A reset keeps cack, and the response behind it, until the AHB side has dropped its request,
  // because the slave may still be taking the response when the reset arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed      <= 1'b0;
      busy       <= 1'b0;
      creg_valid <= 1'b0;
      if (!creq_core) begin
        cack <= 1'b0;
      end
    end else begin
      creg_valid <= start;
      if (start) begin
        busy  <= 1'b1;
        armed <= 1'b0;
      end else if (busy && creg_done) begin
        busy <= 1'b0;
        cack <= 1'b1;
      end else if (stale) begin
        cack <= 1'b1;
      end else if (!creq_core && !busy) begin
        cack  <= 1'b0;
        armed <= 1'b1;
      end
    end
  end

  // REQUEST REGISTER
  spm_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    creg_write <= creq_write;
    creg_addr  <= creq_addr;
    creg_wdata <= creq_wdata;
  end

  // RESPONSE REGISTER
  spm_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (rst_n && ((busy && creg_done) || stale)),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (stale) begin
      cresp_rdata <= '0;
      cresp_error <= 1'b1;
    end else begin
      cresp_rdata <= creg_rdata;
      cresp_error <= creg_error;
    end
  end

endmodule
