// Local port ingress (LI) and egress (LO) skid registers.
module spm_local_port
  import spm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // LOCAL REQUEST
  input  logic                       local_req_valid,
  output logic                       local_req_ready,
  input  logic [1:0]                 local_req_op,
  // Bits [4:0] name the byte, which the byte enables already give.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADDR_BITS-1:0]       local_req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [DATA_BITS-1:0]       local_req_wdata,
  input  logic [LINE_BYTES-1:0]      local_req_be,
  input  logic [TAG_BITS-1:0]        local_req_tag,

  // LOCAL RESPONSE
  output logic                       local_rsp_valid,
  input  logic                       local_rsp_ready,
  output logic [1:0]                 local_rsp_op,
  output logic [DATA_BITS-1:0]       local_rsp_rdata,
  output logic [TAG_BITS-1:0]        local_rsp_tag,
  output logic [1:0]                 local_rsp_status,

  // SETTINGS
  input  logic [BASE_BITS-1:0]       cfg_base,
  input  logic                       cfg_hold,

  // REQUEST STREAM TO XQ
  output logic                       req_valid,
  input  logic                       req_ready,
  output logic [1:0]                 req_op,
  output logic [2:0]                 req_bank,
  output logic [7:0]                 req_line,
  output logic [DATA_BITS-1:0]       req_wdata,
  output logic [LINE_BYTES-1:0]      req_be,
  output logic [TAG_BITS-1:0]        req_tag,
  output logic                       req_error,

  // RESPONSE STREAM FROM XR
  input  logic                       rsp_valid,
  output logic                       rsp_ready,
  input  logic [1:0]                 rsp_op,
  input  logic [DATA_BITS-1:0]       rsp_rdata,
  input  logic [TAG_BITS-1:0]        rsp_tag,
  input  logic [1:0]                 rsp_status
);

  localparam int BASE_GROUPS = 4;
  localparam int GROUP_BITS  = BASE_BITS / BASE_GROUPS;

  typedef struct packed {
    logic [1:0]             op;
    logic [2:0]             bank;
    logic [7:0]             line;
    logic [DATA_BITS-1:0]   wdata;
    logic [LINE_BYTES-1:0]  be;
    logic [TAG_BITS-1:0]    tag;
    logic [BASE_GROUPS-1:0] base_equal;   // one flag for each six bits of BASE
  } request_t;

  typedef struct packed {
    logic [1:0]            op;
    logic [DATA_BITS-1:0]  rdata;
    logic [TAG_BITS-1:0]   tag;
    logic [1:0]            status;
  } response_t;

  // INGRESS DECODE
  // BASE is compared at the port in groups, and the groups are combined behind
  // the head register, so that the input budget covers only a six-bit compare.
  // The request is still judged against the BASE of the cycle it was taken in.
  logic [BASE_BITS-1:0]   request_base;
  logic [BASE_GROUPS-1:0] base_equal;
  request_t               incoming;

  assign request_base = local_req_addr[ADDR_BITS-1 -: BASE_BITS];

  for (genvar g = 0; g < BASE_GROUPS; g++) begin : g_base
    assign base_equal[g] = request_base[g * GROUP_BITS +: GROUP_BITS] == cfg_base[g * GROUP_BITS +: GROUP_BITS];
  end

  always_comb begin
    incoming.op    = local_req_op;
    incoming.bank  = local_req_addr[7:5];
    incoming.line  = local_req_addr[15:8];
    incoming.wdata = local_req_wdata;
    incoming.be    = local_req_be;
    incoming.tag   = local_req_tag;
    incoming.base_equal = base_equal;
  end

  // INGRESS SKID
  request_t in_head;
  request_t in_skid;
  logic     in_head_valid;
  logic     in_skid_valid;
  logic     in_ready;
  logic     in_take;
  logic     in_advance;
  logic     in_skid_next;
  logic     in_head_load;
  logic     in_skid_load;

  // The registered ready is masked with the synchronized reset and the hold,
  // so that no request is taken at the first edge of either. Both are
  // registers of this domain.
  assign local_req_ready = in_ready & rst_n & ~cfg_hold;

  assign in_take      = local_req_valid & local_req_ready;
  assign in_advance   = ~in_head_valid | req_ready;
  assign in_skid_next = ~in_advance & (in_skid_valid | in_take);
  assign in_head_load = in_advance & (in_skid_valid | in_take);
  assign in_skid_load = ~in_advance & in_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_head_valid <= 1'b0;
      in_skid_valid <= 1'b0;
      in_ready      <= 1'b0;
    end else begin
      if (in_advance) begin
        in_head_valid <= in_skid_valid | in_take;
      end
      in_skid_valid <= in_skid_next;
      in_ready      <= ~in_skid_next;
    end
  end

  logic in_head_clk;
  logic in_skid_clk;

  spm_clock_gate u_in_head_gate (
    .clk         (clk),
    .enable      (in_head_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (in_head_clk)
  );

  spm_clock_gate u_in_skid_gate (
    .clk         (clk),
    .enable      (in_skid_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (in_skid_clk)
  );

  always_ff @(posedge in_head_clk) begin
    in_head <= in_skid_valid ? in_skid : incoming;
  end

  always_ff @(posedge in_skid_clk) begin
    in_skid <= incoming;
  end

  assign req_valid = in_head_valid;
  assign req_op    = in_head.op;
  assign req_bank  = in_head.bank;
  assign req_line  = in_head.line;
  assign req_wdata = in_head.wdata;
  assign req_be    = in_head.be;
  assign req_tag   = in_head.tag;
  assign req_error = (in_head.op == OP_RESERVED) || (in_head.op != OP_FENCE && !(&in_head.base_equal));

  // EGRESS SKID
  response_t out_head;
  response_t out_skid;
  response_t returned;
  logic      out_head_valid;
  logic      out_skid_valid;
  logic      out_ready;
  logic      out_take;
  logic      out_advance;
  logic      out_skid_next;
  logic      out_head_open;
  logic      out_skid_open;

  always_comb begin
    returned.op     = rsp_op;
    returned.rdata  = rsp_rdata;
    returned.tag    = rsp_tag;
    returned.status = rsp_status;
  end

  assign rsp_ready = out_ready;

  assign out_take      = rsp_valid & out_ready;
  assign out_advance   = ~out_head_valid | local_rsp_ready;
  assign out_skid_next = ~out_advance & (out_skid_valid | out_take);

  // The gate enables leave out local_rsp_ready, which arrives late in the
  // cycle from the port. The head register holds through its own enable, and
  // the skid register takes every accepted response, since it is read only
  // while its valid flag is set and no response is accepted then.
  assign out_head_open = out_skid_valid | out_take;
  assign out_skid_open = out_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_head_valid <= 1'b0;
      out_skid_valid <= 1'b0;
      out_ready      <= 1'b0;
    end else begin
      if (out_advance) begin
        out_head_valid <= out_skid_valid | out_take;
      end
      out_skid_valid <= out_skid_next;
      out_ready      <= ~out_skid_next;
    end
  end

  logic out_head_clk;
  logic out_skid_clk;

  spm_clock_gate u_out_head_gate (
    .clk         (clk),
    .enable      (out_head_open | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_head_clk)
  );

  spm_clock_gate u_out_skid_gate (
    .clk         (clk),
    .enable      (out_skid_open | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_skid_clk)
  );

  always_ff @(posedge out_head_clk) begin
    if (out_advance) begin
      out_head <= out_skid_valid ? out_skid : returned;
    end
  end

  always_ff @(posedge out_skid_clk) begin
    out_skid <= returned;
  end

  assign local_rsp_valid  = out_head_valid;
  assign local_rsp_op     = out_head.op;
  assign local_rsp_rdata  = out_head.rdata;
  assign local_rsp_tag    = out_head.tag;
  assign local_rsp_status = out_head.status;

endmodule
