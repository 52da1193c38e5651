// Flit link receive and transmit FIFOs with their credit loops and unit reset.
module spm_link_unit
  import spm_pkg::*;
(
  input  logic                 clk_link,
  input  logic                 rst_link_n,
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  input  logic                 scan_en,

  // LINK PORT
  input  logic                 link_rx_valid,
  input  logic [DATA_BITS-1:0] link_rx_flit,
  output logic                 link_rx_credit,
  output logic                 link_tx_valid,
  output logic [DATA_BITS-1:0] link_tx_flit,
  input  logic                 link_tx_credit,
  output logic                 link_up,

  // CORE SIDE
  output logic                 rx_valid,
  output logic [DATA_BITS-1:0] rx_flit,
  input  logic                 rx_pop,
  input  logic                 tx_push,
  input  logic [DATA_BITS-1:0] tx_flit,
  output logic [4:0]           tx_free,
  output logic                 link_reset,
  input  logic                 remote_drained
);

  localparam int COUNT_BITS = $clog2(LINK_FIFO_DEPTH) + 1;

  logic link_clear;
  logic core_stop;
  logic core_clear;
  logic link_live;
  logic link_run;

  // UNIT RESET
  spm_link_ctrl u_ctrl (
    .clk_link       (clk_link),
    .rst_link_n     (rst_link_n),
    .link_clear     (link_clear),
    .link_up        (link_up),
    .link_live      (link_live),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .remote_drained (remote_drained),
    .core_stop      (core_stop),
    .core_clear     (core_clear)
  );

  // Credits and flits leave only in cycles that keep link_up high, so that the adapter
  // never sees one in the cycle where link_up falls.
  assign link_run   = link_up && link_live;
  assign link_reset = core_stop;

  // RECEIVE INPUT STAGE
  // The flit is qualified by link_run in the cycle it arrives and written into the
  // FIFO one cycle later. Its credit is counted until that write, so the FIFO always
  // has room for a flit that sits in this stage.
  logic                 rx_stage_valid;
  logic [DATA_BITS-1:0] rx_stage_flit;
  logic                 rx_stage_clk;

  always_ff @(posedge clk_link) begin
    rx_stage_valid <= link_run && link_rx_valid;
  end

  spm_clock_gate u_rx_stage_gate (
    .clk         (clk_link),
    .enable      (link_rx_valid || !rst_link_n),
    .test_enable (scan_en),
    .gated_clk   (rx_stage_clk)
  );

  always_ff @(posedge rx_stage_clk) begin
    rx_stage_flit <= link_rx_flit;
  end

  // RECEIVE FIFO
  logic                  rx_push;
  logic                  rx_full;
  logic [COUNT_BITS-1:0] rx_free;
  logic                  rx_empty;

  // Flits sent while the link is down, or beyond the credits given, are dropped.
  assign rx_push = rx_stage_valid && !rx_full;

  spm_async_fifo #(
    .WIDTH (DATA_BITS),
    .DEPTH (LINK_FIFO_DEPTH)
  ) u_rx_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk_link),
    .wr_clear (link_clear),
    .wr_push  (rx_push),
    .wr_data  (rx_stage_flit),
    .wr_full  (rx_full),
    .wr_free  (rx_free),
    .rd_clk   (clk_core),
    .rd_clear (core_clear),
    .rd_pop   (rx_pop && rx_valid),
    .rd_empty (rx_empty),
    .rd_data  (rx_flit)
  );

  assign rx_valid = !core_stop && !rx_empty;

  // RECEIVE CREDITS
  logic [COUNT_BITS-1:0] adapter_credits;     // credits that the adapter holds
  logic                  credit_give;

  assign credit_give = link_run && adapter_credits < rx_free;

  always_ff @(posedge clk_link) begin
    if (!link_run) begin
      adapter_credits <= '0;
      link_rx_credit  <= 1'b0;
    end else begin
      adapter_credits <= adapter_credits + COUNT_BITS'(credit_give)
                         - COUNT_BITS'(rx_push && adapter_credits != '0);
      link_rx_credit  <= credit_give;
    end
  end

  // TRANSMIT FIFO
  logic                  tx_full;
  logic [COUNT_BITS-1:0] tx_space;
  logic                  tx_empty;
  logic                  tx_pop;
  logic [DATA_BITS-1:0]  tx_head;

  spm_async_fifo #(
    .WIDTH (DATA_BITS),
    .DEPTH (LINK_FIFO_DEPTH)
  ) u_tx_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk_core),
    .wr_clear (core_clear),
    .wr_push  (tx_push && !core_stop && !tx_full),
    .wr_data  (tx_flit),
    .wr_full  (tx_full),
    .wr_free  (tx_space),
    .rd_clk   (clk_link),
    .rd_clear (link_clear),
    .rd_pop   (tx_pop),
    .rd_empty (tx_empty),
    .rd_data  (tx_head)
  );

  assign tx_free = core_stop ? '0 : tx_space;

  // TRANSMIT CREDITS
  logic [7:0] tx_credits;                     // free entries in the adapter's receive buffer

  assign tx_pop = link_run && !tx_empty && tx_credits != '0;

  always_ff @(posedge clk_link) begin
    if (!link_run) begin
      tx_credits    <= '0;
      link_tx_valid <= 1'b0;
    end else begin
      tx_credits    <= tx_credits + 8'(link_tx_credit) - 8'(tx_pop);
      link_tx_valid <= tx_pop;
    end
  end

  // TRANSMIT REGISTER
  logic tx_flit_clk;

  spm_clock_gate u_tx_flit_gate (
    .clk         (clk_link),
    .enable      (tx_pop || !rst_link_n),
    .test_enable (scan_en),
    .gated_clk   (tx_flit_clk)
  );

  always_ff @(posedge tx_flit_clk) begin
    link_tx_flit <= tx_head;
  end

endmodule
