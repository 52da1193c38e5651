// Response queue of one port, driving its AND-OR response bus two cycles after the flag.
module spm_bank_response_queue
  import spm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // RESERVATION
  input  logic                   grant,          // a request of this port enters SA
  output logic                   room,

  // PIPELINE
  input  logic                   sa_response,    // SA holds a response of this port
  input  logic                   push,           // RD holds one, pushed at the BO edge
  input  logic                   push_write,
  input  logic [TAG_BITS-1:0]    push_tag,
  input  logic [1:0]             push_status,
  input  logic [DATA_BITS-1:0]   push_rdata,

  // RESPONSE BUS
  output logic                   rsp_valid,
  input  logic                   rsp_ready,      // grant register at the spine centre
  output logic [1:0]             rsp_op,
  output logic [DATA_BITS-1:0]   rsp_rdata,
  output logic [TAG_BITS-1:0]    rsp_tag,
  output logic [1:0]             rsp_status,

  output logic                   busy
);

  // A slot is held from the grant into SA to the pop three edges later, so
  // three entries keep one response per cycle flowing.
  localparam int DEPTH      = 3;
  localparam int ENTRY_BITS = 1 + TAG_BITS + 2 + DATA_BITS;
  localparam int BUS_BITS   = 2 + TAG_BITS + 2 + DATA_BITS;
  localparam int COPIES     = 4;
  localparam int SHARE      = (BUS_BITS + COPIES - 1) / COPIES;

  logic [2:0]                       count_q;
  logic [2:0]                       reserved_q;
  logic                             ready_q;       // grant taken at the port edge, pops the queue
  logic                             flag_previous_q;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry_value;
  logic [ENTRY_BITS-1:0]            push_entry;
  logic [2:0]                       push_index;
  logic                             pop;
  logic                             head_write;
  logic [TAG_BITS-1:0]              head_tag;
  logic [1:0]                       head_status;
  logic [DATA_BITS-1:0]             head_rdata;
  logic [3:0]                       next_supply;
  logic [3:0]                       next_demand;
  logic                             flag_granted;
  logic                             flag_idle;

  assign pop        = ready_q;
  assign push_entry = {push_write, push_tag, push_status, push_rdata};
  assign push_index = count_q - {2'b00, pop};

  // ENTRIES
  // The queue shifts toward entry 0, so the bus is driven from a register.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic                  take_push;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] value_q;

    assign take_push = push & (push_index == 3'(index));

    spm_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_push | pop | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (index == DEPTH - 1) begin : g_tail
      always_ff @(posedge entry_clk) begin
        value_q <= push_entry;
      end
    end else begin : g_inner
      always_ff @(posedge entry_clk) begin
        value_q <= take_push ? push_entry : entry_value[index+1];
      end
    end

    assign entry_value[index] = value_q;
  end

  // VALID FLAG
  // The flag promises a head two cycles later. The grant enters only ready_q, so
  // both flags still unanswered are counted as granted, and a refused response
  // is flagged again three cycles after its refused flag. The arbiter's grant
  // arrives late, so both outcomes are compared first.
  assign next_supply  = {1'b0, count_q} + {3'b000, push} + {3'b000, sa_response};
  assign next_demand  = {3'b000, ready_q} + {3'b000, flag_previous_q} + {3'b000, rsp_valid};
  assign flag_granted = (next_supply >= next_demand);
  assign flag_idle    = (next_supply > next_demand);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q         <= '0;
      reserved_q      <= '0;
      flag_previous_q <= 1'b0;
      rsp_valid       <= 1'b0;
    end else begin
      count_q         <= count_q + {2'b00, push} - {2'b00, pop};
      reserved_q      <= reserved_q + {2'b00, grant} - {2'b00, pop};
      flag_previous_q <= rsp_valid;
      rsp_valid       <= grant ? flag_granted : flag_idle;
    end
  end

  assign room = (reserved_q < 3'(DEPTH)) | pop;

  // RESPONSE BUS
  // The grant is registered in five copies: one for the queue's control and
  // four that each drive a quarter of the bus gates, so that no register
  // drives the whole port edge. The keep attribute stops synthesis from
  // merging them back into one flop.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= rsp_ready;
    end
  end

  logic [BUS_BITS-1:0]     head_bus;
  logic [COPIES*SHARE-1:0] bus_ready;

  assign {head_write, head_tag, head_status, head_rdata} = entry_value[0];

  assign head_bus = {head_write ? OP_WRITE : OP_READ, head_tag, head_status, head_rdata};

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_ready
    logic ready_copy_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_copy_q <= 1'b0;
      end else begin
        ready_copy_q <= rsp_ready;
      end
    end

    assign bus_ready[copy*SHARE +: SHARE] = {SHARE{ready_copy_q}};
  end

  assign {rsp_op, rsp_tag, rsp_status, rsp_rdata} = head_bus & bus_ready[BUS_BITS-1:0];

  assign busy = (reserved_q != '0) | rsp_valid;

endmodule
