// Response crossbar stage (XR) of one port, granting one cycle ahead.
module spm_xbar_rsp
  import spm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // BANK RESPONSE BUS
  input  logic [BANKS-1:0]           bank_valid,
  output logic [BANKS-1:0]           bank_grant,
  input  logic [1:0]                 bank_op,             // OR of the banks' gated fields
  input  logic [DATA_BITS-1:0]       bank_rdata,
  input  logic [TAG_BITS-1:0]        bank_tag,
  input  logic [1:0]                 bank_status,

  // FENCE COMPLETIONS
  input  logic                       fdone_valid,
  output logic                       fdone_ready,
  input  logic [TAG_BITS-1:0]        fdone_tag,

  // ERROR RESPONSES
  input  logic                       err_valid,
  output logic                       err_ready,
  input  logic [1:0]                 err_op,
  input  logic [TAG_BITS-1:0]        err_tag,

  // RESPONSE STREAM
  output logic                       rsp_valid,
  input  logic                       rsp_ready,
  output logic [1:0]                 rsp_op,
  output logic [DATA_BITS-1:0]       rsp_rdata,
  output logic [TAG_BITS-1:0]        rsp_tag,
  output logic [1:0]                 rsp_status
);

  localparam int SOURCES      = BANKS + 2;
  localparam int FDONE_SOURCE = BANKS;
  localparam int ERROR_SOURCE = BANKS + 1;

  typedef struct packed {
    logic [1:0]            op;
    logic [DATA_BITS-1:0]  rdata;
    logic [TAG_BITS-1:0]   tag;
    logic [1:0]            status;
  } response_t;

  // OUTPUT BUFFER STATE
  response_t head;
  response_t skid;
  logic      head_valid;
  logic      skid_valid;
  logic      pop;

  assign pop = head_valid & rsp_ready;

  // ARBITRATION
  // A fence completion or an error is not granted twice in a row, because
  // its valid is still high in the cycle of its first grant.
  logic [SOURCES-1:0] grant;                              // registered, one-hot
  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] above_last;                         // sources after the last grant
  logic [SOURCES-1:0] masked;
  logic [SOURCES-1:0] pick;
  logic [1:0]         occupied;
  logic               room;

  assign request = {err_valid & ~grant[ERROR_SOURCE], fdone_valid & ~grant[FDONE_SOURCE], bank_valid};
  assign masked  = request & above_last;
  assign pick    = (masked != '0) ? (masked & -masked) : (request & -request);

  // Every grant is counted against the buffer one cycle before its response
  // arrives, so that nothing is lost while the output stalls.
  assign occupied = 2'(head_valid) + 2'(skid_valid) + 2'(grant != '0) - 2'(pop);
  assign room     = occupied <= 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant      <= '0;
      above_last <= '1;
    end else begin
      grant <= room ? pick : '0;
      if (room && request != '0) begin
        above_last <= ~((pick << 1) - SOURCES'(1));
      end
    end
  end

  assign bank_grant  = grant[BANKS-1:0];
  assign fdone_ready = grant[FDONE_SOURCE];
  assign err_ready   = grant[ERROR_SOURCE];

  // ARRIVING RESPONSE
  response_t arriving;
  logic      arriving_valid;

  assign arriving_valid = (grant[BANKS-1:0] != '0) | (grant[FDONE_SOURCE] & fdone_valid) | (grant[ERROR_SOURCE] & err_valid);

  always_comb begin
    arriving.op     = bank_op;
    arriving.rdata  = bank_rdata;
    arriving.tag    = bank_tag;
    arriving.status = bank_status;
    if (grant[FDONE_SOURCE]) begin
      arriving.op     = OP_FENCE;
      arriving.rdata  = '0;
      arriving.tag    = fdone_tag;
      arriving.status = ST_OKAY;
    end
    if (grant[ERROR_SOURCE]) begin
      arriving.op     = err_op;
      arriving.rdata  = '0;
      arriving.tag    = err_tag;
      arriving.status = ST_ERROR;
    end
  end

  // OUTPUT BUFFER
  logic advance;
  logic head_load;
  logic skid_load;

  assign advance   = ~head_valid | rsp_ready;
  assign head_load = advance & (skid_valid | arriving_valid);
  assign skid_load = arriving_valid & (advance ? skid_valid : 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (advance) begin
        head_valid <= skid_valid | arriving_valid;
        skid_valid <= skid_valid & arriving_valid;
      end else if (arriving_valid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  logic head_clk;
  logic skid_clk;

  spm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  spm_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= skid_valid ? skid : arriving;
  end

  always_ff @(posedge skid_clk) begin
    skid <= arriving;
  end

  assign rsp_valid  = head_valid;
  assign rsp_op     = head.op;
  assign rsp_rdata  = head.rdata;
  assign rsp_tag    = head.tag;
  assign rsp_status = head.status;

endmodule
