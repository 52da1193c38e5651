// Input queue of one request port, bypassed into BI while it is empty.
module spm_bank_input_queue
  import spm_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  // REQUEST BUS
  input  logic                                        req_valid,
  input  logic [1:0]                                  req_op,
  input  logic [7:0]                                  req_line,
  input  logic [DATA_BITS-1:0]                        req_wdata,
  input  logic [LINE_BYTES-1:0]                       req_be,
  input  logic [TAG_BITS-1:0]                         req_tag,
  input  logic [EPOCH_BITS-1:0]                       req_epoch,
  output logic                                        req_credit,

  // HEAD
  input  logic                                        head_grant,
  output logic                                        head_valid,
  output logic                                        head_write,
  output logic [7:0]                                  head_line,
  output logic [DATA_BITS-1:0]                        head_wdata,
  output logic [LINE_BYTES-1:0]                       head_be,
  output logic [TAG_BITS-1:0]                         head_tag,
  output logic [EPOCH_BITS-1:0]                       head_epoch,

  // HELD ENTRIES
  output logic                                        stored,
  output logic [BANK_QUEUE_DEPTH-1:0]                 held_write,
  output logic [BANK_QUEUE_DEPTH-1:0][EPOCH_BITS-1:0] held_epoch
);

  localparam int DEPTH      = BANK_QUEUE_DEPTH;
  localparam int ENTRY_BITS = 1 + 8 + DATA_BITS + LINE_BYTES + TAG_BITS + EPOCH_BITS;

  logic [1:0]                             count_q;
  logic [DEPTH-1:0][ENTRY_BITS-1:0]       entry_value;
  logic [ENTRY_BITS-1:0]                  bus_entry;
  logic [ENTRY_BITS-1:0]                  head_entry;
  logic                                   bypass;
  logic                                   pop;
  logic                                   push;
  logic [1:0]                             push_index;

  assign bus_entry = {req_op == OP_WRITE, req_line, req_wdata, req_be, req_tag, req_epoch};

  // HEAD SELECT
  assign bypass     = (count_q == 2'd0);
  assign head_valid = bypass ? req_valid : 1'b1;
  assign head_entry = bypass ? bus_entry : entry_value[0];

  assign {head_write, head_line, head_wdata, head_be, head_tag, head_epoch} = head_entry;

  assign pop        = head_grant & ~bypass;
  assign push       = req_valid & ~(bypass & head_grant);
  assign push_index = count_q - {1'b0, pop};

  // ENTRIES
  // The queue shifts toward entry 0, so the head is always a register.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic                  take_bus;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] value_q;

    assign take_bus = push & (push_index == 2'(index));

    spm_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_bus | pop | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (index == DEPTH - 1) begin : g_tail
      always_ff @(posedge entry_clk) begin
        value_q <= bus_entry;
      end
    end else begin : g_inner
      always_ff @(posedge entry_clk) begin
        value_q <= take_bus ? bus_entry : entry_value[index+1];
      end
    end

    assign entry_value[index] = value_q;

    assign held_write[index] = (count_q > 2'(index)) & entry_value[index][ENTRY_BITS-1];
    assign held_epoch[index] = entry_value[index][EPOCH_BITS-1:0];
  end

  // COUNT AND CREDIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q    <= 2'd0;
      req_credit <= 1'b0;
    end else begin
      count_q    <= count_q + {1'b0, push} - {1'b0, pop};
      req_credit <= head_grant;
    end
  end

  assign stored = ~bypass;

endmodule
