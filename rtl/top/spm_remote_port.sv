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
  logic                         out_free;     // fewer than two requests held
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
  // cycle, and are combined behind the request buffer.
  assign slice_line = header_addr[15:5];

  for (genvar g = 0; g < 4; g++) begin : g_base
    assign base_equal[g] = header_addr[16 + 6 * g +: 6] == cfg_base[6 * g +: 6];
  end

  for (genvar i = 0; i < 4; i++) begin : g_window
    assign in_window[i] = slice_line >= cfg_win_base[i] && slice_line <= cfg_win_limit[i];
  end

  assign window_ok = in_window & (is_read ? cfg_win_read : cfg_win_write);

  // REQUEST BUFFER
  // The entries' gates take admission and registers of this module only, because XQ's ready
  // comes from a bank credit across the spine. That ready reaches only the count, the read
  // pointer and the registered valid and free flags.
  typedef struct packed {
    logic [1:0]            op;
    logic [2:0]            bank;
    logic [7:0]            line;
    logic [LINE_BYTES-1:0] be;
    logic [TAG_BITS-1:0]   tag;
    logic [3:0]            base_equal;
    logic [3:0]            window_ok;
  } request_t;

  request_t                  admitted;
  request_t [1:0]            entry;
  logic [1:0][DATA_BITS-1:0] entry_wdata;
  request_t                  head;
  logic [1:0]                count;
  logic [1:0]                count_next;
  logic                      write_ptr;
  logic                      read_ptr;
  logic                      pop;

  always_comb begin
    admitted.op    = header_op;
    admitted.bank  = header_addr[7:5];
    admitted.line  = header_addr[15:8];
    admitted.be    = header_be;
    admitted.tag   = header_tag;
    admitted.base_equal = base_equal;
    admitted.window_ok  = window_ok;
  end

  assign pop        = req_valid && req_ready;
  assign count_next = count + 2'(admit) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= 2'd0;
      write_ptr <= 1'b0;
      read_ptr  <= 1'b0;
      req_valid <= 1'b0;
      out_free  <= 1'b0;
    end else begin
      count     <= count_next;
      write_ptr <= write_ptr ^ admit;
      read_ptr  <= read_ptr ^ pop;
      req_valid <= count_next != 2'd0;
      out_free  <= count_next != 2'd2;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic                 entry_clk;
    logic                 wdata_clk;
    request_t             value_q;
    logic [DATA_BITS-1:0] wdata_q;

    spm_clock_gate u_gate (
      .clk         (clk),
      .enable      ((admit && write_ptr == 1'(index)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    spm_clock_gate u_wdata_gate (
      .clk         (clk),
      .enable      ((admit && is_write && write_ptr == 1'(index)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (wdata_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_q <= admitted;
    end

    always_ff @(posedge wdata_clk) begin
      wdata_q <= rx_flit;
    end

    assign entry[index]       = value_q;
    assign entry_wdata[index] = wdata_q;
  end

  assign head      = entry[read_ptr];
  assign req_wdata = entry_wdata[read_ptr];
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
