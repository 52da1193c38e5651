// Core-domain shadows of the slice settings, loaded from the AHB masters by handshake.
module spm_reg_shadow
  import spm_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // AHB SIDE
  input  logic                             ahb_rst_n,      // AHB domain
  input  logic                             give,           // AHB domain
  input  logic                             dirty,          // AHB domain
  input  logic [BASE_BITS-1:0]             base,           // AHB domain, stable while give is high
  input  logic [3:0][SLICE_LINE_BITS-1:0]  win_base,
  input  logic [3:0][SLICE_LINE_BITS-1:0]  win_limit,
  input  logic [3:0]                       win_read,
  input  logic [3:0]                       win_write,
  output logic                             pull,

  // SHADOWS
  output logic [BASE_BITS-1:0]             cfg_base,
  output logic [3:0][SLICE_LINE_BITS-1:0]  cfg_win_base,
  output logic [3:0][SLICE_LINE_BITS-1:0]  cfg_win_limit,
  output logic [3:0]                       cfg_win_read,
  output logic [3:0]                       cfg_win_write,
  output logic                             cfg_hold
);

  logic give_core;
  logic dirty_core;
  logic ahb_alive;
  logic capture;
  logic shadow_clk;

  spm_sync #(.WIDTH(3)) u_sync (
    .clk      (clk),
    .async_in ({give, dirty, ahb_rst_n}),
    .sync_out ({give_core, dirty_core, ahb_alive})
  );

  // An AHB reset is seen here at least one core cycle before it can change the masters,
  // because the AHB flops take the synchronized reset one AHB cycle after ahb_rst_n falls.
  // Capture is therefore blocked while ahb_alive is low, and never samples a torn master.
  assign capture = pull && give_core && ahb_alive;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pull     <= 1'b0;
      cfg_hold <= 1'b1;
    end else begin
      if (!ahb_alive) begin
        cfg_hold <= 1'b1;
      end else if (capture) begin
        cfg_hold <= 1'b0;
      end

      if (capture) begin
        pull <= 1'b0;
      end else if (!give_core && (cfg_hold || dirty_core)) begin
        pull <= 1'b1;
      end
    end
  end

  spm_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (capture || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      cfg_base      <= '0;
      cfg_win_base  <= '0;
      cfg_win_limit <= '0;
      cfg_win_read  <= '0;
      cfg_win_write <= '0;
    end else begin
      cfg_base      <= base;
      cfg_win_base  <= win_base;
      cfg_win_limit <= win_limit;
      cfg_win_read  <= win_read;
      cfg_win_write <= win_write;
    end
  end

endmodule
