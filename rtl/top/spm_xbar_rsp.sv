// Response crossbar stage (XR) of one port, granting two cycles ahead.
module spm_xbar_rsp
  import spm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // BANK RESPONSE BUS
  input  logic [BANKS-1:0]           bank_valid,
  output logic [BANKS-1:0]           bank_grant,
  input  logic [RSP_BITS-1:0]        west_rsp,            // OR of the gated responses of banks 0, 1, 4 and 5
  input  logic [RSP_BITS-1:0]        east_rsp,            // banks 2, 3, 6 and 7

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
  localparam int SLOTS        = 3;

  typedef struct packed {
    logic [1:0]            op;
    logic [DATA_BITS-1:0]  rdata;
    logic [TAG_BITS-1:0]   tag;
    logic [1:0]            status;
  } response_t;

  // OUTPUT BUFFER STATE
  response_t [SLOTS-1:0] slot;
  logic [1:0]            stored_q;
  logic                  head_valid;
  logic                  pop;

  assign pop = head_valid & rsp_ready;

  // ARBITRATION
  // A fence completion or an error is not granted twice in a row, because
  // its valid is still high in the cycle of its first grant.
  // A refused bank flags again exactly three cycles later, so the round robin
  // keeps one pointer for each of three phases and a cycle uses the pointer
  // that its phase left three cycles before. With one pointer, grants in the
  // two cycles between could leave it so that a bank lost at every return.
  logic [SOURCES-1:0] grant;                              // registered, one-hot
  logic [SOURCES-1:0] grant_late;                         // its response is on the bus now
  logic [SOURCES-1:0] request;
  logic [2:0][SOURCES-1:0] above_last;                    // sources after the last grant, per phase
  logic [SOURCES-1:0] masked;
  logic [SOURCES-1:0] pick;
  logic [2:0]         occupied;
  logic               room;

  logic [SOURCES-1:0] grant_late_next;

  assign grant_late_next = {grant[ERROR_SOURCE] & err_valid, grant[FDONE_SOURCE] & fdone_valid, grant[BANKS-1:0]};
  assign request = {err_valid & ~grant[ERROR_SOURCE], fdone_valid & ~grant[FDONE_SOURCE], bank_valid};
  assign masked  = request & above_last[0];
  assign pick    = (masked != '0) ? (masked & -masked) : (request & -request);

  // A granted response reaches the buffer two edges after its grant is
  // registered. Both grants in flight are counted against the buffer, so
  // nothing is lost while the output stalls, and three slots keep one
  // response per cycle flowing.
  assign occupied = 3'(stored_q) + 3'(grant != '0) + 3'(grant_late != '0) - 3'(pop);
  assign room     = occupied < 3'(SLOTS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant         <= '0;
      grant_late    <= '0;
      above_last[0] <= '1;
      above_last[1] <= '1;
      above_last[2] <= '1;
    end else begin
      grant         <= room ? pick : '0;
      grant_late    <= grant_late_next;
      above_last[0] <= above_last[1];
      above_last[1] <= above_last[2];
      above_last[2] <= (room && request != '0) ? ~((pick << 1) - SOURCES'(1)) : above_last[0];
    end
  end

  assign bank_grant  = grant[BANKS-1:0];
  assign fdone_ready = grant[FDONE_SOURCE];
  assign err_ready   = grant[ERROR_SOURCE];

  // FENCE AND ERROR RESPONSES
  // Each is taken at its grant into a register of its own and driven onto the
  // bus in the next cycle under its late grant, as a bank drives its head
  // under the grant it registered, so it reaches the buffer at the same edge
  // as a bank granted in the same cycle.
  logic [TAG_BITS-1:0] fdone_tag_q;
  logic [1:0]          err_op_q;
  logic [TAG_BITS-1:0] err_tag_q;
  logic                fdone_clk;
  logic                err_clk;

  spm_clock_gate u_fdone_gate (
    .clk         (clk),
    .enable      (grant[FDONE_SOURCE] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (fdone_clk)
  );

  spm_clock_gate u_err_gate (
    .clk         (clk),
    .enable      (grant[ERROR_SOURCE] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (err_clk)
  );

  always_ff @(posedge fdone_clk) begin
    fdone_tag_q <= fdone_tag;
  end

  always_ff @(posedge err_clk) begin
    err_op_q  <= err_op;
    err_tag_q <= err_tag;
  end

  response_t fdone_rsp;
  response_t err_rsp;

  always_comb begin
    fdone_rsp.op     = grant_late[FDONE_SOURCE] ? OP_FENCE : 2'b00;
    fdone_rsp.rdata  = '0;
    fdone_rsp.tag    = grant_late[FDONE_SOURCE] ? fdone_tag_q : '0;
    fdone_rsp.status = ST_OKAY;
    err_rsp.op       = grant_late[ERROR_SOURCE] ? err_op_q : 2'b00;
    err_rsp.rdata    = '0;
    err_rsp.tag      = grant_late[ERROR_SOURCE] ? err_tag_q : '0;
    err_rsp.status   = grant_late[ERROR_SOURCE] ? ST_ERROR : ST_OKAY;
  end

  // CENTRE MERGE
  // The last level of the response OR tree sits here rather than in a kept
  // merge module, so that synthesis sizes it for the buffer's load. Every
  // source is zero unless granted, so the OR needs no select.
  response_t arriving;
  logic      arriving_valid;

  assign arriving       = (west_rsp | east_rsp) | (fdone_rsp | err_rsp);
  assign arriving_valid = grant_late != '0;

  // OUTPUT BUFFER
  // The slots shift toward slot 0, so the response stream leaves from a register.
  logic [1:0] write_index;
  logic [1:0] stored_next;
  logic       arriving_next;
  logic [SLOTS-1:0] arrive_fill_q;                        // arriving, and the slot is the first free one
  logic [SLOTS-1:0] arrive_select_q;                      // arriving, and the slot is the first or second free one

  assign write_index   = stored_q - 2'(pop);
  assign stored_next   = write_index + 2'(arriving_valid);
  assign arriving_next = grant_late_next != '0;

  // The slot selects are registered a cycle ahead, so that the response valid and the ready
  // reach only the clock gates and not the select of every data bit. A slot that is the first
  // free one while the head pops is empty before and after, so it may take the arriving
  // response as well.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_q        <= '0;
      head_valid      <= 1'b0;
      arrive_fill_q   <= '0;
      arrive_select_q <= '0;
    end else begin
      stored_q   <= stored_next;
      head_valid <= stored_next != '0;
      for (int index = 0; index < SLOTS; index++) begin
        arrive_fill_q[index]   <= arriving_next && stored_next == 2'(index);
        arrive_select_q[index] <= arriving_next && (stored_next == 2'(index) || stored_next == 2'(index + 1));
      end
    end
  end

  for (genvar index = 0; index < SLOTS; index++) begin : g_slot
    logic      slot_clk;
    response_t value_q;

    spm_clock_gate u_gate (
      .clk         (clk),
      .enable      (arrive_fill_q[index] | pop | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    if (index == SLOTS - 1) begin : g_tail
      always_ff @(posedge slot_clk) begin
        value_q <= arriving;
      end
    end else begin : g_inner
      always_ff @(posedge slot_clk) begin
        value_q <= arrive_select_q[index] ? arriving : slot[index+1];
      end
    end

    assign slot[index] = value_q;
  end

  assign rsp_valid  = head_valid;
  assign rsp_op     = slot[0].op;
  assign rsp_rdata  = slot[0].rdata;
  assign rsp_tag    = slot[0].tag;
  assign rsp_status = slot[0].status;

endmodule
