// Asynchronous FIFO with Gray-coded pointers and clock-gated entries in the write domain.
module spm_async_fifo #(
  parameter int WIDTH = 256,
  parameter int DEPTH = 16
) (
  input  logic                       scan_en,

  // WRITE SIDE
  input  logic                       wr_clk,
  input  logic                       wr_clear,          // pointer reset, from the unit reset handshake
  input  logic                       wr_push,
  input  logic [WIDTH-1:0]           wr_data,
  output logic                       wr_full,
  output logic [$clog2(DEPTH):0]     wr_free,           // registered, never above the true count

  // READ SIDE
  input  logic                       rd_clk,
  input  logic                       rd_clear,
  input  logic                       rd_pop,
  output logic                       rd_empty,
  output logic [WIDTH-1:0]           rd_data
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int PTR_BITS   = INDEX_BITS + 1;

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] value);
    logic [PTR_BITS-1:0] result;
    result[PTR_BITS-1] = value[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic [PTR_BITS-1:0] wr_bin;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] wr_bin_next;
  logic [PTR_BITS-1:0] wr_rd_gray;        // read pointer as seen by the writer
  logic [PTR_BITS-1:0] wr_rd_bin;
  logic [PTR_BITS-1:0] rd_bin;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] rd_bin_next;
  logic [PTR_BITS-1:0] rd_wr_gray;        // write pointer as seen by the reader

  // WRITE POINTER

  assign wr_bin_next = wr_bin + PTR_BITS'(wr_push);

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else begin
      wr_bin  <= wr_bin_next;
      wr_gray <= to_gray(wr_bin_next);
    end
  end

  spm_sync #(.WIDTH(PTR_BITS)) u_rd_gray_sync (
    .clk      (wr_clk),
    .async_in (rd_gray),
    .sync_out (wr_rd_gray)
  );

  assign wr_rd_bin = from_gray(wr_rd_gray);
  assign wr_full   = wr_gray == {~wr_rd_gray[PTR_BITS-1:PTR_BITS-2], wr_rd_gray[PTR_BITS-3:0]};

  // The free count uses the write pointer after this edge and the read pointer seen before
  // it, so it can lag a read by a cycle but never counts a slot that is still in use.
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_free <= '0;
    end else begin
      wr_free <= PTR_BITS'(DEPTH) - (wr_bin_next - wr_rd_bin);
    end
  end

  // ENTRIES
  // The entry gates open on the pointer clear and not on the local reset. The other side
  // keeps reading until it has stopped, and a reset load would overwrite flits it still owns.
  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    spm_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      ((wr_push && wr_bin[INDEX_BITS-1:0] == INDEX_BITS'(i)) || wr_clear),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= wr_data;
    end

    assign entry[i] = data;
  end

  // READ POINTER
  assign rd_bin_next = rd_bin + PTR_BITS'(rd_pop);

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else begin
      rd_bin  <= rd_bin_next;
      rd_gray <= to_gray(rd_bin_next);
    end
  end

  spm_sync #(.WIDTH(PTR_BITS)) u_wr_gray_sync (
    .clk      (rd_clk),
    .async_in (wr_gray),
    .sync_out (rd_wr_gray)
  );

  assign rd_empty = rd_gray == rd_wr_gray;

  // READ SELECT AND MUX
  // The mux is steered by registered one-hot copies of the next read index rather than by
  // the binary pointer, whose fanout to every data bit cost several buffer levels. Each copy
  // drives its own slice of the data. The process carries keep as well as the register,
  // since synthesis merges the copies into one when only the register has it.
  localparam int SELECT_COPIES = WIDTH < 4 ? WIDTH : 4;

  for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_read_slice
    localparam int LOW  = c * WIDTH / SELECT_COPIES;
    localparam int HIGH = (c + 1) * WIDTH / SELECT_COPIES;

    (* keep *) logic [DEPTH-1:0] select;
    logic [HIGH-LOW-1:0]         data;

    (* keep *)
    always_ff @(posedge rd_clk) begin
      if (rd_clear) begin
        select <= DEPTH'(1);
      end else begin
        select <= DEPTH'(1) << rd_bin_next[INDEX_BITS-1:0];
      end
    end

    always_comb begin
      data = '0;
      for (int i = 0; i < DEPTH; i++) begin
        data = data | (entry[i][HIGH-1:LOW] & {(HIGH - LOW){select[i]}});
      end
    end

    assign rd_data[HIGH-1:LOW] = data;
  end

endmodule
