// Request crossbar stage (XQ) of one port, with a credit counter per bank.
module spm_xbar_req
  import spm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [EPOCH_BITS-1:0]      epoch,               // global epoch E

  // REQUEST STREAM
  input  logic                       req_valid,
  output logic                       req_ready,
  input  logic [1:0]                 req_op,
  input  logic [2:0]                 req_bank,
  input  logic [7:0]                 req_line,
  input  logic [DATA_BITS-1:0]       req_wdata,
  input  logic [LINE_BYTES-1:0]      req_be,
  input  logic [TAG_BITS-1:0]        req_tag,
  input  logic                       req_error,

  // BANK BUS
  output logic [BANKS-1:0]           bus_valid,
  output logic [1:0]                 bus_op,
  output logic [7:0]                 bus_line,
  output logic [DATA_BITS-1:0]       bus_wdata,
  output logic [LINE_BYTES-1:0]      bus_be,
  output logic [TAG_BITS-1:0]        bus_tag,
  output logic [EPOCH_BITS-1:0]      bus_epoch,
  input  logic [BANKS-1:0]           bus_credit,

  // FENCE TO HOME AGENT
  output logic                       fence_valid,
  input  logic                       fence_ready,
  output logic [TAG_BITS-1:0]        fence_tag,

  // ERROR TO XR
  output logic                       err_valid,
  input  logic                       err_ready,
  output logic [1:0]                 err_op,
  output logic [TAG_BITS-1:0]        err_tag
);

  localparam int CREDIT_BITS = $clog2(BANK_QUEUE_DEPTH + 1);

  // REQUEST KIND
  logic is_fence;
  logic is_bank;

  assign is_fence = ~req_error & (req_op == OP_FENCE);
  assign is_bank  = ~req_error & (req_op != OP_FENCE);

  // CREDITS
  logic [CREDIT_BITS-1:0] credit_count [BANKS];
  logic [BANKS-1:0]       credit_ok;
  logic [BANKS-1:0]       bank_select;
  logic [BANKS-1:0]       credit_take;

  // The bank's credit pulse is registered again here, because it crosses
  // half the spine, and counts in the cycle after. The bank's queue holds one
  // entry for each cycle of the loop, so a port can still send to one bank
  // every cycle.
  logic [BANKS-1:0] credit_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= bus_credit;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      credit_ok[b]   = (credit_count[b] != '0) | credit_return[b];
      bank_select[b] = req_bank == 3'(b);
    end
  end

  // STAGE CONTROL
  logic stage_free;
  logic take;
  logic bank_take;

  assign stage_free  = ~(fence_valid & ~fence_ready) & ~(err_valid & ~err_ready);
  assign req_ready   = stage_free & (~is_bank | credit_ok[req_bank]);
  assign take        = req_valid & req_ready;
  assign bank_take   = take & is_bank;
  assign credit_take = bank_take ? bank_select : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        credit_count[b] <= CREDIT_BITS'(BANK_QUEUE_DEPTH);
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        credit_count[b] <= credit_count[b] + CREDIT_BITS'(credit_return[b]) - CREDIT_BITS'(credit_take[b]);
      end
    end
  end

  // Bank requests stay in XQ for exactly one cycle, because the credit was
  // checked as they were loaded, so the bus epoch can sample E every cycle.
  // It then equals the stamp of a write in XQ and E otherwise.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid   <= '0;
      fence_valid <= 1'b0;
      err_valid   <= 1'b0;
      bus_epoch   <= '0;
    end else begin
      bus_valid <= credit_take;
      if (stage_free) begin
        fence_valid <= take & is_fence;
        err_valid   <= take & req_error;
      end
      bus_epoch <= epoch;
    end
  end

  // PAYLOAD
  logic head_clk;
  logic data_clk;

  spm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  spm_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (bank_take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge head_clk) begin
    bus_op  <= req_op;
    bus_tag <= req_tag;
  end

  always_ff @(posedge data_clk) begin
    bus_line  <= req_line;
    bus_wdata <= req_wdata;
    bus_be    <= req_be;
  end

  assign fence_tag = bus_tag;
  assign err_op    = bus_op;
  assign err_tag   = bus_tag;

endmodule
