// Input queue of one request port: a landing register at the pins and the stored entries behind it.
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

  // HELD REQUESTS (landing register first)
  output logic                                        busy,
  output logic [BANK_QUEUE_DEPTH-1:0]                 held_write,
  output logic [BANK_QUEUE_DEPTH-1:0][EPOCH_BITS-1:0] held_epoch
);

  localparam int STORED     = BANK_QUEUE_DEPTH - 1;
  localparam int INDEX_BITS = (STORED > 1) ? $clog2(STORED) : 1;
  localparam int COUNT_BITS = $clog2(STORED + 1);
  localparam int ENTRY_BITS = 1 + 8 + DATA_BITS + LINE_BYTES + TAG_BITS + EPOCH_BITS;

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(STORED - 1)) ? '0 : index + 1'b1;
  endfunction

  // Place of a stored entry behind the oldest, for the epoch report.
  function automatic logic [COUNT_BITS-1:0] place(input int index, input logic [INDEX_BITS-1:0] read_index);
    int distance;
    distance = index + STORED - int'(read_index);
    if (distance >= STORED) begin
      distance = distance - STORED;
    end
    return COUNT_BITS'(distance);
  endfunction

  // LANDING REGISTER
  logic                  landing_clk;
  logic                  arrived_q;            // a request landed at the last edge
  logic [1:0]            landing_op_q;
  logic [7:0]            landing_line_q;
  logic [DATA_BITS-1:0]  landing_wdata_q;
  logic [LINE_BYTES-1:0] landing_be_q;
  logic [TAG_BITS-1:0]   landing_tag_q;
  logic [EPOCH_BITS-1:0] landing_epoch_q;
  logic [ENTRY_BITS-1:0] landing_entry;

  spm_clock_gate u_landing_gate (
    .clk         (clk),
    .enable      (req_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (landing_clk)
  );

  always_ff @(posedge landing_clk) begin
    landing_op_q    <= req_op;
    landing_line_q  <= req_line;
    landing_wdata_q <= req_wdata;
    landing_be_q    <= req_be;
    landing_tag_q   <= req_tag;
    landing_epoch_q <= req_epoch;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_q <= 1'b0;
    end else begin
      arrived_q <= req_valid;
    end
  end

  assign landing_entry = {landing_op_q == OP_WRITE, landing_line_q, landing_wdata_q, landing_be_q,
                          landing_tag_q, landing_epoch_q};

  // OCCUPANCY
  // A landed request that was not granted stays in the landing register until
  // the next request lands, and moves into the stored entries at that edge.
  // The move is seen only at the landing flag, so the count takes it a cycle late.
  logic                  kept_q;               // the landing register held an ungranted request at the last edge
  logic [COUNT_BITS-1:0] count_q;              // stored entries, not counting a move at the last edge
  logic                  empty_q;              // count_q is zero, kept apart to shorten the head select
  logic [INDEX_BITS-1:0] write_index_q;
  logic [INDEX_BITS-1:0] read_index_q;
  logic                  landing_valid;
  logic                  moved;
  logic [COUNT_BITS-1:0] count;
  logic [INDEX_BITS-1:0] write_index;
  logic                  from_landing;
  logic                  pop;

  assign landing_valid = arrived_q | kept_q;
  assign moved         = arrived_q & kept_q;
  assign count         = count_q + COUNT_BITS'(moved);
  assign write_index   = moved ? next_index(write_index_q) : write_index_q;
  assign from_landing  = empty_q & ~moved;
  assign pop           = head_grant & ~from_landing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept_q        <= 1'b0;
      count_q       <= '0;
      empty_q       <= 1'b1;
      write_index_q <= '0;
      read_index_q  <= '0;
      req_credit    <= 1'b0;
    end else begin
      kept_q        <= landing_valid & ~(head_grant & from_landing);
      count_q       <= count - COUNT_BITS'(pop);
      empty_q       <= (count - COUNT_BITS'(pop) == '0);
      write_index_q <= write_index;
      req_credit    <= head_grant;
      if (pop) begin
        read_index_q <= next_index(read_index_q);
      end
    end
  end

  // STORED ENTRIES
  // The next free entry copies the landing register at every edge while it
  // holds a request, so that the request pins reach no gate but the landing
  // register's. The copy counts as a move only when a request lands behind it.
  // With every entry in use, the free entry is the head, which is copied over
  // only at the edge that pops it.
  logic [STORED-1:0][ENTRY_BITS-1:0] stored_value;
  logic                              copy_landing;

  assign copy_landing = landing_valid & ((count != COUNT_BITS'(STORED)) | head_grant);

  for (genvar index = 0; index < STORED; index++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] value_q;

    spm_clock_gate u_gate (
      .clk         (clk),
      .enable      ((copy_landing & (write_index == INDEX_BITS'(index))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_q <= landing_entry;
    end

    assign stored_value[index] = value_q;

    assign held_write[index + 1] = (count > place(index, read_index_q)) & value_q[ENTRY_BITS-1];
    assign held_epoch[index + 1] = value_q[EPOCH_BITS-1:0];
  end

  assign held_write[0] = landing_valid & landing_entry[ENTRY_BITS-1];
  assign held_epoch[0] = landing_epoch_q;

  // HEAD SELECT
  logic [ENTRY_BITS-1:0] head_entry;

  assign head_valid = landing_valid | ~from_landing;
  assign head_entry = from_landing ? landing_entry : stored_value[read_index_q];

  assign {head_write, head_line, head_wdata, head_be, head_tag, head_epoch} = head_entry;

  assign busy = head_valid;

endmodule
