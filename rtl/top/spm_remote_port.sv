// Remote port: flit decode, window check, transmit reservation and response encode.
module spm_remote_port
  import spm_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             link_reset,
  output logic                             remote_drained,

  // LINK UNIT
  input  logic                             rx_valid,
  input  logic [DATA_BITS-1:0]             rx_flit,
  output logic                             rx_pop,
  output logic                             tx_push,
  output logic [DATA_BITS-1:0]             tx_flit,
  input  logic [4:0]                       tx_free,

  // SHADOWS
  input  logic [BASE_BITS-1:0]             cfg_base,
  input  logic [3:0][SLICE_LINE_BITS-1:0]  cfg_win_base,
  input  logic [3:0][SLICE_LINE_BITS-1:0]  cfg_win_limit,
  input  logic [3:0]                       cfg_win_read,
  input  logic [3:0]                       cfg_win_write,
  input  logic                             cfg_hold,

  // REQUEST STREAM
  output logic                             req_valid,
  input  logic                             req_ready,
  output logic [1:0]                       req_op,
  output logic [2:0]                       req_bank,
  output logic [7:0]                       req_line,
  output logic [DATA_BITS-1:0]             req_wdata,
  output logic [LINE_BYTES-1:0]            req_be,
  output logic [TAG_BITS-1:0]              req_tag,
  output logic                             req_error,

  // RESPONSE STREAM
  input  logic                             rsp_valid,
  output logic                             rsp_ready,
  input  logic [1:0]                       rsp_op,
  input  logic [DATA_BITS-1:0]             rsp_rdata,
  input  logic [TAG_BITS-1:0]              rsp_tag,
  input  logic [1:0]                       rsp_status
);

  // HEADER REGISTER
  logic                         header_valid;
  logic [1:0]                   header_op;
  logic [TAG_BITS-1:0]          header_tag;
  logic [ADDR_BITS-1:5]         header_addr;
  logic [LINE_BYTES-1:0]        header_be;
  logic                         header_pop;
  logic                         header_clk;

  // ADMISSION
  logic                         admit;
  logic                         is_read;
  logic                         is_write;
  logic [1:0]                   need;
  logic [5:0]                   tx_owed;      // flits reserved and not yet pushed
  logic                         space_ok;
  logic                         out_free;
  logic                         base_match;
  logic [SLICE_LINE_BITS-1:0]   slice_line;
  logic [3:0]                   in_window;
  logic                         permitted;
  logic                         request_error;
  logic                         request_clk;
  logic                         wdata_clk;

  // RESPONSES
  logic                         header_sent;
  logic                         rsp_done;
  logic [4:0]                   outstanding;

  // DECODE
  assign is_read  = header_op == OP_READ;
  assign is_write = header_op == OP_WRITE;
  assign need     = is_read ? 2'd2 : 2'd1;
  assign space_ok = {1'b0, tx_free} >= tx_owed + 6'(need);
  assign out_free = !req_valid || req_ready;

  assign admit = header_valid && out_free && space_ok && !cfg_hold && !link_reset
                 && (!is_write || rx_valid);

  // A write's data flit is popped as the write is admitted, so the next header waits a cycle.
  assign header_pop = rx_valid && !link_reset && (!header_valid || (admit && !is_write));
  assign rx_pop     = header_pop || (admit && is_write);

  spm_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_pop || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_op   <= rx_flit[1:0];
    header_tag  <= rx_flit[9:2];
    header_addr <= rx_flit[49:15];
    header_be   <= rx_flit[81:50];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || link_reset) begin
      header_valid <= 1'b0;
    end else if (header_pop) begin
      header_valid <= 1'b1;
    end else if (admit) begin
      header_valid <= 1'b0;
    end
  end

  // WINDOW CHECK
  assign base_match = header_addr[ADDR_BITS-1:16] == cfg_base;
  assign slice_line = header_addr[15:5];

  for (genvar i = 0; i < 4; i++) begin : g_window
    assign in_window[i] = slice_line >= cfg_win_base[i] && slice_line <= cfg_win_limit[i];
  end

  assign permitted = |(in_window & (is_read ? cfg_win_read : cfg_win_write));

  always_comb begin
    case (header_op)
      OP_READ, OP_WRITE: request_error = !base_match || !permitted;
      OP_FENCE:          request_error = 1'b0;
      default:           request_error = 1'b1;
    endcase
  end

  // REQUEST REGISTER
  spm_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (admit || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  spm_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      ((admit && is_write) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge request_clk) begin
    req_op    <= header_op;
    req_bank  <= header_addr[7:5];
    req_line  <= header_addr[15:8];
    req_be    <= header_be;
    req_tag   <= header_tag;
    req_error <= request_error;
  end

  always_ff @(posedge wdata_clk) begin
    req_wdata <= rx_flit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (admit) begin
      req_valid <= 1'b1;
    end else if (req_ready) begin
      req_valid <= 1'b0;
    end
  end

  // RESPONSE ENCODE
  // A read response sends its header first and is taken with its data flit a cycle later.
  assign rsp_ready = link_reset || rsp_op != OP_READ || header_sent;
  assign rsp_done  = rsp_valid && rsp_ready;
  assign tx_push   = rsp_valid && !link_reset;
  assign tx_flit   = header_sent ? rsp_rdata
                                 : {{(DATA_BITS-12){1'b0}}, rsp_status, rsp_tag, rsp_op};

  always_ff @(posedge clk) begin
    if (!rst_n || link_reset) begin
      header_sent <= 1'b0;
    end else if (rsp_valid) begin
      header_sent <= rsp_op == OP_READ && !header_sent;
    end
  end

  // RESERVATIONS
  always_ff @(posedge clk) begin
    if (!rst_n || link_reset) begin
      tx_owed <= '0;
    end else begin
      tx_owed <= tx_owed + (admit ? 6'(need) : 6'd0) - 6'(tx_push);
    end
  end

  // OUTSTANDING REQUESTS
  // Kept through a link reset, so that the link stays down until every response is discarded.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding    <= '0;
      remote_drained <= 1'b0;
    end else begin
      outstanding    <= outstanding + 5'(admit) - 5'(rsp_done);
      remote_drained <= outstanding == '0 && !cfg_hold;
    end
  end

endmodule
