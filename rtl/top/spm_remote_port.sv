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
  logic                         out_free;     // the skid is empty
  logic [3:0]                   base_equal;
  logic [SLICE_LINE_BITS-1:0]   slice_line;
  logic [3:0]                   in_window;
  logic [3:0]                   window_ok;

  // RESPONSES
  logic                         header_sent;
  logic                         rsp_done;
  logic [4:0]                   outstanding;

  // DECODE
  assign is_read  = header_op == OP_READ;
  assign is_write = header_op == OP_WRITE;
  assign need     = is_read ? 2'd2 : 2'd1;
  assign space_ok = is_read ? {1'b0, tx_free} >= tx_owed + 6'd2 : {1'b0, tx_free} >= tx_owed + 6'd1;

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
  // BASE groups and permitted windows are found at admission, against the settings of that
  // cycle, and are combined behind the head register.
  assign slice_line = header_addr[15:5];

  for (genvar g = 0; g < 4; g++) begin : g_base
    assign base_equal[g] = header_addr[16 + 6 * g +: 6] == cfg_base[6 * g +: 6];
  end

  for (genvar i = 0; i < 4; i++) begin : g_window
    assign in_window[i] = slice_line >= cfg_win_base[i] && slice_line <= cfg_win_limit[i];
  end

  assign window_ok = in_window & (is_read ? cfg_win_read : cfg_win_write);

  // REQUEST SKID
  // XQ's ready depends on a bank credit from across the spine, so it steers only the head and
  // skid registers here. Admission waits on a registered ready, as at the local port.
  typedef struct packed {
    logic [1:0]            op;
    logic [2:0]            bank;
    logic [7:0]            line;
    logic [LINE_BYTES-1:0] be;
    logic [TAG_BITS-1:0]   tag;
    logic [3:0]            base_equal;
    logic [3:0]            window_ok;
  } request_t;

  request_t             admitted;
  request_t             head;
  request_t             skid;
  logic [DATA_BITS-1:0] skid_wdata;
  logic                 skid_valid;
  logic                 advance;
  logic                 skid_next;
  logic                 head_load;
  logic                 skid_load;
  logic                 head_write;
  logic                 head_clk;
  logic                 head_wdata_clk;
  logic                 skid_clk;
  logic                 skid_wdata_clk;

  always_comb begin
    admitted.op    = header_op;
    admitted.bank  = header_addr[7:5];
    admitted.line  = header_addr[15:8];
    admitted.be    = header_be;
    admitted.tag   = header_tag;
    admitted.base_equal = base_equal;
    admitted.window_ok  = window_ok;
  end

  assign advance    = !req_valid || req_ready;
  assign skid_next  = !advance && (skid_valid || admit);
  assign head_load  = advance && (skid_valid || admit);
  assign skid_load  = !advance && admit;
  assign head_write = skid_valid ? skid.op == OP_WRITE : is_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid  <= 1'b0;
      skid_valid <= 1'b0;
      out_free   <= 1'b0;
    end else begin
      if (advance) begin
        req_valid <= skid_valid || admit;
      end
      skid_valid <= skid_next;
      out_free   <= !skid_next;
    end
  end

  spm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  spm_clock_gate u_head_wdata_gate (
    .clk         (clk),
    .enable      ((head_load && head_write) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_wdata_clk)
  );

  spm_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  spm_clock_gate u_skid_wdata_gate (
    .clk         (clk),
    .enable      ((skid_load && is_write) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_wdata_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= skid_valid ? skid : admitted;
  end

  always_ff @(posedge head_wdata_clk) begin
    req_wdata <= skid_valid ? skid_wdata : rx_flit;
  end

  always_ff @(posedge skid_clk) begin
    skid <= admitted;
  end

  always_ff @(posedge skid_wdata_clk) begin
    skid_wdata <= rx_flit;
  end

  assign req_op    = head.op;
  assign req_bank  = head.bank;
  assign req_line  = head.line;
  assign req_be    = head.be;
  assign req_tag   = head.tag;

  always_comb begin
    case (head.op)
      OP_READ, OP_WRITE: req_error = !(&head.base_equal) || !(|head.window_ok);
      OP_FENCE:          req_error = 1'b0;
      default:           req_error = 1'b1;
    endcase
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
