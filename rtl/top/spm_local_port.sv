// Local port ingress (LI) and egress (LO) buffers of two entries each.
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

  localparam int BASE_GROUPS   = 4;
  localparam int SELECT_COPIES = 4;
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

  // INGRESS BUFFER
  // Two entries, written in turn from the port and read in turn toward XQ. An
  // entry's clock gate takes the port's valid and registers of this module
  // only, so the entries can sit at the pins; XQ's ready reaches only the
  // count and the read pointer. Cycle for cycle this is the head and skid
  // register pair that it replaces: the port is ready while fewer than two
  // requests are held after the edge.
  request_t [1:0] in_entry;
  logic [1:0]     in_count;
  logic [1:0]     in_count_next;
  logic           in_write_ptr;
  logic           in_read_ptr;
  (* keep *) logic [SELECT_COPIES-1:0] in_select;   // copies of in_read_ptr for the data mux
  logic           in_ready;
  logic           in_valid;
  logic           in_take;
  logic           in_pop;
  request_t       in_head;

  // The registered ready is masked with the synchronized reset and the hold,
  // so that no request is taken at the first edge of either. Both are
  // registers of this domain.
  assign local_req_ready = in_ready & rst_n & ~cfg_hold;

  assign in_take       = local_req_valid & local_req_ready;
  assign in_pop        = in_valid & req_ready;
  assign in_count_next = in_count + 2'(in_take) - 2'(in_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_count     <= 2'd0;
      in_write_ptr <= 1'b0;
      in_read_ptr  <= 1'b0;
      in_select    <= '0;
      in_ready     <= 1'b0;
      in_valid     <= 1'b0;
    end else begin
      in_count     <= in_count_next;
      in_valid     <= in_count_next != 2'd0;
      in_write_ptr <= in_write_ptr ^ in_take;
      in_read_ptr  <= in_read_ptr ^ in_pop;
      in_select    <= in_select ^ {SELECT_COPIES{in_pop}};
      in_ready     <= in_count_next != 2'd2;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_in_entry
    logic     entry_clk;
    request_t value_q;

    spm_clock_gate u_gate (
      .clk         (clk),
      .enable      ((in_take & (in_write_ptr == 1'(index))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_q <= incoming;
    end

    assign in_entry[index] = value_q;
  end

  // The control fields, which decide XQ's credit check, take the read pointer itself. Each
  // quarter of the write data takes a copy of it, so that no pointer drives all 256 bits.
  always_comb begin
    in_head = in_entry[in_read_ptr];
    for (int b = 0; b < DATA_BITS; b++) begin
      in_head.wdata[b] = in_entry[in_select[b / (DATA_BITS / SELECT_COPIES)]].wdata[b];
    end
  end

  assign req_valid = in_valid;
  assign req_op    = in_head.op;
  assign req_bank  = in_head.bank;
  assign req_line  = in_head.line;
  assign req_wdata = in_head.wdata;
  assign req_be    = in_head.be;
  assign req_tag   = in_head.tag;
  assign req_error = (in_head.op == OP_RESERVED) || (in_head.op != OP_FENCE && !(&in_head.base_equal));

  // EGRESS BUFFER
  // Two entries, written in turn from XR and read in turn toward the port. The
  // port's ready, which arrives late in the cycle, reaches only the count and
  // the read pointer, and the entries' clock gates take XR's registered valid
  // and this module's registered ready.
  response_t  returned;
  response_t [1:0] out_entry;
  response_t  out_head;
  logic [1:0] out_count;
  logic [1:0] out_count_next;
  logic       out_write_ptr;
  (* keep *) logic [SELECT_COPIES-1:0] out_read_ptr;   // one copy for each quarter of the mux
  logic       out_ready;
  logic       out_valid;
  logic       out_take;
  logic       out_pop;

  always_comb begin
    returned.op     = rsp_op;
    returned.rdata  = rsp_rdata;
    returned.tag    = rsp_tag;
    returned.status = rsp_status;
  end

  assign rsp_ready = out_ready;

  assign out_take       = rsp_valid & out_ready;
  assign out_pop        = out_valid & local_rsp_ready;
  assign out_count_next = out_count + 2'(out_take) - 2'(out_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count     <= 2'd0;
      out_write_ptr <= 1'b0;
      out_read_ptr  <= '0;
      out_ready     <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      out_count     <= out_count_next;
      out_valid     <= out_count_next != 2'd0;
      out_write_ptr <= out_write_ptr ^ out_take;
      out_read_ptr  <= out_read_ptr ^ {SELECT_COPIES{out_pop}};
      out_ready     <= out_count_next != 2'd2;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_out_entry
    logic      entry_clk;
    response_t value_q;

    spm_clock_gate u_gate (
      .clk         (clk),
      .enable      ((out_take & (out_write_ptr == 1'(index))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_q <= returned;
    end

    assign out_entry[index] = value_q;
  end

  // The port's ready reaches every bit of the mux through the read pointer, so the pointer is
  // kept in copies that each select a quarter of the response.
  localparam int RESPONSE_SLICE = ($bits(response_t) + SELECT_COPIES - 1) / SELECT_COPIES;

  always_comb begin
    for (int b = 0; b < $bits(response_t); b++) begin
      out_head[b] = out_entry[out_read_ptr[b / RESPONSE_SLICE]][b];
    end
  end

  assign local_rsp_valid  = out_valid;
  assign local_rsp_op     = out_head.op;
  assign local_rsp_rdata  = out_head.rdata;
  assign local_rsp_tag    = out_head.tag;
  assign local_rsp_status = out_head.status;

endmodule
