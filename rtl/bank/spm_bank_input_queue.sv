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
  localparam int INDEX_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int ENTRY_BITS = 1 + 8 + DATA_BITS + LINE_BYTES + TAG_BITS + EPOCH_BITS;

  logic [1:0]                             count_q;
  logic [INDEX_BITS-1:0]                  write_index_q;
  logic [INDEX_BITS-1:0]                  read_index_q;
  logic [DEPTH-1:0][ENTRY_BITS-1:0]       entry_value;
  logic [ENTRY_BITS-1:0]                  bus_entry;
  logic [ENTRY_BITS-1:0]                  head_entry;
  logic                                   bypass;
  logic                                   pop;
  logic                                   push;

  assign bus_entry = {req_op == OP_WRITE, req_line, req_wdata, req_be, req_tag, req_epoch};

  // HEAD SELECT
  assign bypass     = (count_q == 2'd0);
  assign head_valid = bypass ? req_valid : 1'b1;
  assign head_entry = bypass ? bus_entry : entry_value[read_index_q];

  assign {head_write, head_line, head_wdata, head_be, head_tag, head_epoch} = head_entry;

  assign pop  = head_grant & ~bypass;
  assign push = req_valid & ~(bypass & head_grant);

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  // Place of an entry behind the head, for the epoch report.
  function automatic logic [1:0] place(input int index, input logic [INDEX_BITS-1:0] read_index);
    int distance;
    distance = index + DEPTH - int'(read_index);
    if (distance >= DEPTH) begin
      distance = distance - DEPTH;
    end
    return 2'(distance);
  endfunction

  // ENTRIES
  // Every arriving request is written at the write index, even when the bypass
  // takes it into BI, and only the index moves with the grant. The entry
  // registers and their gates thus never wait for the arbiter.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] value_q;

    spm_clock_gate u_gate (
      .clk         (clk),
      .enable      ((req_valid & (write_index_q == INDEX_BITS'(index))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_q <= bus_entry;
    end

    assign entry_value[index] = value_q;

    assign held_write[index] = (count_q > place(index, read_index_q)) & value_q[ENTRY_BITS-1];
    assign held_epoch[index] = value_q[EPOCH_BITS-1:0];
  end

  // COUNT, INDICES AND CREDIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q       <= 2'd0;
      write_index_q <= '0;
      read_index_q  <= '0;
      req_credit    <= 1'b0;
    end else begin
      count_q    <= count_q + {1'b0, push} - {1'b0, pop};
      req_credit <= head_grant;
      if (push) begin
        write_index_q <= next_index(write_index_q);
      end
      if (pop) begin
        read_index_q <= next_index(read_index_q);
      end
    end
  end

  assign stored = ~bypass;

endmodule
