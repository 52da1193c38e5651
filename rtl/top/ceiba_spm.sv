// Ceiba-SPM scratchpad slice: ports, crossbar, home agent and eight bank partitions.
module ceiba_spm
  import spm_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                       clk_core,
  input  logic                       clk_link,
  input  logic                       clk_ahb,
  input  logic                       rst_core_n,
  input  logic                       rst_link_n,
  input  logic                       rst_ahb_n,

  // TEST
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic                       scan_clk0,
  input  logic                       scan_clk1,
  input  logic                       scan_clk2,
  input  logic                       scan_clk3,
  // The top chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]     scan_out,

  // LOCAL PORT
  input  logic                       local_req_valid,
  output logic                       local_req_ready,
  input  logic [1:0]                 local_req_op,
  input  logic [ADDR_BITS-1:0]       local_req_addr,
  input  logic [DATA_BITS-1:0]       local_req_wdata,
  input  logic [LINE_BYTES-1:0]      local_req_be,
  input  logic [TAG_BITS-1:0]        local_req_tag,
  output logic                       local_rsp_valid,
  input  logic                       local_rsp_ready,
  output logic [1:0]                 local_rsp_op,
  output logic [DATA_BITS-1:0]       local_rsp_rdata,
  output logic [TAG_BITS-1:0]        local_rsp_tag,
  output logic [1:0]                 local_rsp_status,

  // LINK PORT
  input  logic                       link_rx_valid,
  input  logic [DATA_BITS-1:0]       link_rx_flit,
  output logic                       link_rx_credit,
  output logic                       link_tx_valid,
  output logic [DATA_BITS-1:0]       link_tx_flit,
  input  logic                       link_tx_credit,
  output logic                       link_up,

  // AHB-LITE
  input  logic                       ahb_hsel,
  input  logic [31:0]                ahb_haddr,
  input  logic [1:0]                 ahb_htrans,
  input  logic                       ahb_hwrite,
  input  logic [2:0]                 ahb_hsize,
  input  logic [2:0]                 ahb_hburst,
  input  logic [3:0]                 ahb_hprot,
  input  logic                       ahb_hmastlock,
  input  logic [31:0]                ahb_hwdata,
  input  logic                       ahb_hready,
  output logic                       ahb_hreadyout,
  output logic                       ahb_hresp,
  output logic [31:0]                ahb_hrdata
);

  // CLOCKS
  logic             clk_core_top;
  logic             clk_link_top;
  logic             clk_ahb_top;
  logic [BANKS-1:0] bank_clk;

  // RESETS
  logic core_rst_n;
  logic link_rst_n;
  logic ahb_rst_n;

  // LOCAL STREAMS
  logic                  local_in_valid;
  logic                  local_in_ready;
  logic [1:0]            local_in_op;
  logic [2:0]            local_in_bank;
  logic [7:0]            local_in_line;
  logic [DATA_BITS-1:0]  local_in_wdata;
  logic [LINE_BYTES-1:0] local_in_be;
  logic [TAG_BITS-1:0]   local_in_tag;
  logic                  local_in_error;
  logic                  local_out_valid;
  logic                  local_out_ready;
  logic [1:0]            local_out_op;
  logic [DATA_BITS-1:0]  local_out_rdata;
  logic [TAG_BITS-1:0]   local_out_tag;
  logic [1:0]            local_out_status;

  // REMOTE STREAMS
  logic                  remote_in_valid;
  logic                  remote_in_ready;
  logic [1:0]            remote_in_op;
  logic [2:0]            remote_in_bank;
  logic [7:0]            remote_in_line;
  logic [DATA_BITS-1:0]  remote_in_wdata;
  logic [LINE_BYTES-1:0] remote_in_be;
  logic [TAG_BITS-1:0]   remote_in_tag;
  logic                  remote_in_error;
  logic                  remote_out_valid;
  logic                  remote_out_ready;
  logic [1:0]            remote_out_op;
  logic [DATA_BITS-1:0]  remote_out_rdata;
  logic [TAG_BITS-1:0]   remote_out_tag;
  logic [1:0]            remote_out_status;

  // REQUEST BUSES
  logic [BANKS-1:0]      local_bus_valid;
  logic [1:0]            local_bus_op;
  logic [7:0]            local_bus_line;
  logic [DATA_BITS-1:0]  local_bus_wdata;
  logic [LINE_BYTES-1:0] local_bus_be;
  logic [TAG_BITS-1:0]   local_bus_tag;
  logic [EPOCH_BITS-1:0] local_bus_epoch;
  logic [BANKS-1:0]      local_bus_credit;
  logic [BANKS-1:0]      remote_bus_valid;
  logic [1:0]            remote_bus_op;
  logic [7:0]            remote_bus_line;
  logic [DATA_BITS-1:0]  remote_bus_wdata;
  logic [LINE_BYTES-1:0] remote_bus_be;
  logic [TAG_BITS-1:0]   remote_bus_tag;
  logic [EPOCH_BITS-1:0] remote_bus_epoch;
  logic [BANKS-1:0]      remote_bus_credit;

  // RESPONSE BUSES
  logic [BANKS-1:0]                local_bank_valid;
  logic [BANKS-1:0]                local_bank_grant;
  logic [BANKS-1:0][1:0]           local_bank_op;
  logic [BANKS-1:0][DATA_BITS-1:0] local_bank_rdata;
  logic [BANKS-1:0][TAG_BITS-1:0]  local_bank_tag;
  logic [BANKS-1:0][1:0]           local_bank_status;
  logic [BANKS-1:0]                remote_bank_valid;
  logic [BANKS-1:0]                remote_bank_grant;
  logic [BANKS-1:0][1:0]           remote_bank_op;
  logic [BANKS-1:0][DATA_BITS-1:0] remote_bank_rdata;
  logic [BANKS-1:0][TAG_BITS-1:0]  remote_bank_tag;
  logic [BANKS-1:0][1:0]           remote_bank_status;

  // FENCES AND ERRORS
  logic                  local_fence_valid;
  logic                  local_fence_ready;
  logic [TAG_BITS-1:0]   local_fence_tag;
  logic                  local_fdone_valid;
  logic                  local_fdone_ready;
  logic [TAG_BITS-1:0]   local_fdone_tag;
  logic                  local_err_valid;
  logic                  local_err_ready;
  logic [1:0]            local_err_op;
  logic [TAG_BITS-1:0]   local_err_tag;
  logic                  remote_fence_valid;
  logic                  remote_fence_ready;
  logic [TAG_BITS-1:0]   remote_fence_tag;
  logic                  remote_fdone_valid;
  logic                  remote_fdone_ready;
  logic [TAG_BITS-1:0]   remote_fdone_tag;
  logic                  remote_err_valid;
  logic                  remote_err_ready;
  logic [1:0]            remote_err_op;
  logic [TAG_BITS-1:0]   remote_err_tag;

  // HOME AGENT AND BANK STATUS
  logic [EPOCH_BITS-1:0]            global_epoch;
  logic                             fence_pending;
  logic                             drain_valid;
  logic [EPOCH_BITS-1:0]            drain_epoch;
  logic [BANKS-1:0]                 bank_epoch_valid;
  logic [BANKS-1:0][EPOCH_BITS-1:0] bank_epoch;
  logic [BANKS-1:0]                 bank_wcb_empty;
  logic [BANKS-1:0]                 bank_busy;
  logic [BANKS-1:0]                 bank_ecc_corrected;
  logic [BANKS-1:0]                 bank_ecc_uncorrectable;
  logic [BANKS-1:0]                 bank_ecc_poisoned;
  logic [BANKS-1:0][7:0]            bank_poison_line;
  logic [BANKS-1:0]                 inject_valid;
  logic [1:0]                       inject_word;
  logic [CHECK_BITS-1:0]            inject_mask;
  logic [BANKS-1:0]                 bank_inject_done;

  // REGISTERS
  logic [BASE_BITS-1:0]            cfg_base;
  logic [3:0][SLICE_LINE_BITS-1:0] cfg_win_base;
  logic [3:0][SLICE_LINE_BITS-1:0] cfg_win_limit;
  logic [3:0]                      cfg_win_read;
  logic [3:0]                      cfg_win_write;
  logic                            cfg_hold;
  logic                            creg_valid;
  logic                            creg_write;
  logic [11:0]                     creg_addr;
  logic [31:0]                     creg_wdata;
  logic                            creg_done;
  logic [31:0]                     creg_rdata;
  logic                            creg_error;

  // LINK UNIT TO REMOTE PORT
  logic                 rx_valid;
  logic [DATA_BITS-1:0] rx_flit;
  logic                 rx_pop;
  logic                 tx_push;
  logic [DATA_BITS-1:0] tx_flit;
  logic [4:0]           tx_free;
  logic                 link_reset;
  logic                 remote_drained;

  // CLOCK ROOT
  spm_clock_root u_clock_root (
    .clk_core         (clk_core),
    .clk_link         (clk_link),
    .clk_ahb          (clk_ahb),
    .scan_clk0        (scan_clk0),
    .scan_clk1        (scan_clk1),
    .scan_clk2        (scan_clk2),
    .scan_clk3        (scan_clk3),
    .test_mode        (test_mode),
    .rst_n            (core_rst_n),
    .local_req_valid  (local_in_valid),
    .local_req_op     (local_in_op),
    .local_req_bank   (local_in_bank),
    .local_req_error  (local_in_error),
    .remote_req_valid (remote_in_valid),
    .remote_req_op    (remote_in_op),
    .remote_req_bank  (remote_in_bank),
    .remote_req_error (remote_in_error),
    .local_bus_valid  (local_bus_valid),
    .remote_bus_valid (remote_bus_valid),
    .bank_busy        (bank_busy),
    .bank_wcb_empty   (bank_wcb_empty),
    .fence_pending    (fence_pending),
    .clk_core_top     (clk_core_top),
    .clk_link_top     (clk_link_top),
    .clk_ahb_top      (clk_ahb_top),
    .bank_clk         (bank_clk)
  );

  // RESET SYNCHRONIZERS
  spm_reset_sync u_core_reset (
    .clk       (clk_core_top),
    .rst_pin_n (rst_core_n),
    .rst_n     (core_rst_n)
  );

  spm_reset_sync u_link_reset (
    .clk       (clk_link_top),
    .rst_pin_n (rst_link_n),
    .rst_n     (link_rst_n)
  );

  spm_reset_sync u_ahb_reset (
    .clk       (clk_ahb_top),
    .rst_pin_n (rst_ahb_n),
    .rst_n     (ahb_rst_n)
  );

  // PARTITION RESETS
  // Each partition takes the core reset from a register of its own, placed
  // beside it, so that the reset crosses the spine from a register. The
  // partition registers it again at its pin. The registers are kept apart,
  // since synthesis would otherwise merge the eight into one.
  logic [BANKS-1:0] bank_reset_q;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_reset
    (* keep *)
    always_ff @(posedge clk_core_top) begin
      bank_reset_q[b] <= core_rst_n;
    end
  end

  // LOCAL PORT
  spm_local_port u_local_port (
    .clk              (clk_core_top),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .local_req_valid  (local_req_valid),
    .local_req_ready  (local_req_ready),
    .local_req_op     (local_req_op),
    .local_req_addr   (local_req_addr),
    .local_req_wdata  (local_req_wdata),
    .local_req_be     (local_req_be),
    .local_req_tag    (local_req_tag),
    .local_rsp_valid  (local_rsp_valid),
    .local_rsp_ready  (local_rsp_ready),
    .local_rsp_op     (local_rsp_op),
    .local_rsp_rdata  (local_rsp_rdata),
    .local_rsp_tag    (local_rsp_tag),
    .local_rsp_status (local_rsp_status),
    .cfg_base         (cfg_base),
    .cfg_hold         (cfg_hold),
    .req_valid        (local_in_valid),
    .req_ready        (local_in_ready),
    .req_op           (local_in_op),
    .req_bank         (local_in_bank),
    .req_line         (local_in_line),
    .req_wdata        (local_in_wdata),
    .req_be           (local_in_be),
    .req_tag          (local_in_tag),
    .req_error        (local_in_error),
    .rsp_valid        (local_out_valid),
    .rsp_ready        (local_out_ready),
    .rsp_op           (local_out_op),
    .rsp_rdata        (local_out_rdata),
    .rsp_tag          (local_out_tag),
    .rsp_status       (local_out_status)
  );

  // LINK UNIT
  spm_link_unit u_link_unit (
    .clk_link       (clk_link_top),
    .rst_link_n     (link_rst_n),
    .clk_core       (clk_core_top),
    .rst_core_n     (core_rst_n),
    .scan_en        (scan_en),
    .link_rx_valid  (link_rx_valid),
    .link_rx_flit   (link_rx_flit),
    .link_rx_credit (link_rx_credit),
    .link_tx_valid  (link_tx_valid),
    .link_tx_flit   (link_tx_flit),
    .link_tx_credit (link_tx_credit),
    .link_up        (link_up),
    .rx_valid       (rx_valid),
    .rx_flit        (rx_flit),
    .rx_pop         (rx_pop),
    .tx_push        (tx_push),
    .tx_flit        (tx_flit),
    .tx_free        (tx_free),
    .link_reset     (link_reset),
    .remote_drained (remote_drained)
  );

  // REMOTE PORT
  spm_remote_port u_remote_port (
    .clk            (clk_core_top),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .link_reset     (link_reset),
    .remote_drained (remote_drained),
    .rx_valid       (rx_valid),
    .rx_flit        (rx_flit),
    .rx_pop         (rx_pop),
    .tx_push        (tx_push),
    .tx_flit        (tx_flit),
    .tx_free        (tx_free),
    .cfg_base       (cfg_base),
    .cfg_win_base   (cfg_win_base),
    .cfg_win_limit  (cfg_win_limit),
    .cfg_win_read   (cfg_win_read),
    .cfg_win_write  (cfg_win_write),
    .cfg_hold       (cfg_hold),
    .req_valid      (remote_in_valid),
    .req_ready      (remote_in_ready),
    .req_op         (remote_in_op),
    .req_bank       (remote_in_bank),
    .req_line       (remote_in_line),
    .req_wdata      (remote_in_wdata),
    .req_be         (remote_in_be),
    .req_tag        (remote_in_tag),
    .req_error      (remote_in_error),
    .rsp_valid      (remote_out_valid),
    .rsp_ready      (remote_out_ready),
    .rsp_op         (remote_out_op),
    .rsp_rdata      (remote_out_rdata),
    .rsp_tag        (remote_out_tag),
    .rsp_status     (remote_out_status)
  );

  // REGISTERS
  spm_regs u_regs (
    .clk_ahb       (clk_ahb_top),
    .rst_ahb_n     (ahb_rst_n),
    .clk_core      (clk_core_top),
    .rst_core_n    (core_rst_n),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .cfg_base      (cfg_base),
    .cfg_win_base  (cfg_win_base),
    .cfg_win_limit (cfg_win_limit),
    .cfg_win_read  (cfg_win_read),
    .cfg_win_write (cfg_win_write),
    .cfg_hold      (cfg_hold),
    .creg_valid    (creg_valid),
    .creg_write    (creg_write),
    .creg_addr     (creg_addr),
    .creg_wdata    (creg_wdata),
    .creg_done     (creg_done),
    .creg_rdata    (creg_rdata),
    .creg_error    (creg_error),
    .core_in_reset (~core_rst_n),
    .link_up       (link_up)
  );

  // REQUEST CROSSBAR
  spm_xbar_req u_local_xq (
    .clk         (clk_core_top),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .epoch       (global_epoch),
    .req_valid   (local_in_valid),
    .req_ready   (local_in_ready),
    .req_op      (local_in_op),
    .req_bank    (local_in_bank),
    .req_line    (local_in_line),
    .req_wdata   (local_in_wdata),
    .req_be      (local_in_be),
    .req_tag     (local_in_tag),
    .req_error   (local_in_error),
    .bus_valid   (local_bus_valid),
    .bus_op      (local_bus_op),
    .bus_line    (local_bus_line),
    .bus_wdata   (local_bus_wdata),
    .bus_be      (local_bus_be),
    .bus_tag     (local_bus_tag),
    .bus_epoch   (local_bus_epoch),
    .bus_credit  (local_bus_credit),
    .fence_valid (local_fence_valid),
    .fence_ready (local_fence_ready),
    .fence_tag   (local_fence_tag),
    .err_valid   (local_err_valid),
    .err_ready   (local_err_ready),
    .err_op      (local_err_op),
    .err_tag     (local_err_tag)
  );

  spm_xbar_req u_remote_xq (
    .clk         (clk_core_top),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .epoch       (global_epoch),
    .req_valid   (remote_in_valid),
    .req_ready   (remote_in_ready),
    .req_op      (remote_in_op),
    .req_bank    (remote_in_bank),
    .req_line    (remote_in_line),
    .req_wdata   (remote_in_wdata),
    .req_be      (remote_in_be),
    .req_tag     (remote_in_tag),
    .req_error   (remote_in_error),
    .bus_valid   (remote_bus_valid),
    .bus_op      (remote_bus_op),
    .bus_line    (remote_bus_line),
    .bus_wdata   (remote_bus_wdata),
    .bus_be      (remote_bus_be),
    .bus_tag     (remote_bus_tag),
    .bus_epoch   (remote_bus_epoch),
    .bus_credit  (remote_bus_credit),
    .fence_valid (remote_fence_valid),
    .fence_ready (remote_fence_ready),
    .fence_tag   (remote_fence_tag),
    .err_valid   (remote_err_valid),
    .err_ready   (remote_err_ready),
    .err_op      (remote_err_op),
    .err_tag     (remote_err_tag)
  );

  // BANKS
  spm_bank u_bank0 (
    .clk                    (bank_clk[0]),
    .rst_n                  (bank_reset_q[0]),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[0*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out               (scan_out[0*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .local_req_valid        (local_bus_valid[0]),
    .local_req_op           (local_bus_op),
    .local_req_line         (local_bus_line),
    .local_req_wdata        (local_bus_wdata),
    .local_req_be           (local_bus_be),
    .local_req_tag          (local_bus_tag),
    .local_req_epoch        (local_bus_epoch),
    .local_req_credit       (local_bus_credit[0]),
    .local_rsp_valid        (local_bank_valid[0]),
    .local_rsp_ready        (local_bank_grant[0]),
    .local_rsp_op           (local_bank_op[0]),
    .local_rsp_rdata        (local_bank_rdata[0]),
    .local_rsp_tag          (local_bank_tag[0]),
    .local_rsp_status       (local_bank_status[0]),
    .remote_req_valid       (remote_bus_valid[0]),
    .remote_req_op          (remote_bus_op),
    .remote_req_line        (remote_bus_line),
    .remote_req_wdata       (remote_bus_wdata),
    .remote_req_be          (remote_bus_be),
    .remote_req_tag         (remote_bus_tag),
    .remote_req_epoch       (remote_bus_epoch),
    .remote_req_credit      (remote_bus_credit[0]),
    .remote_rsp_valid       (remote_bank_valid[0]),
    .remote_rsp_ready       (remote_bank_grant[0]),
    .remote_rsp_op          (remote_bank_op[0]),
    .remote_rsp_rdata       (remote_bank_rdata[0]),
    .remote_rsp_tag         (remote_bank_tag[0]),
    .remote_rsp_status      (remote_bank_status[0]),
    .home_drain_valid       (drain_valid),
    .home_drain_epoch       (drain_epoch),
    .home_epoch_valid       (bank_epoch_valid[0]),
    .home_epoch             (bank_epoch[0]),
    .home_wcb_empty         (bank_wcb_empty[0]),
    .home_busy              (bank_busy[0]),
    .home_ecc_corrected     (bank_ecc_corrected[0]),
    .home_ecc_uncorrectable (bank_ecc_uncorrectable[0]),
    .home_ecc_poisoned      (bank_ecc_poisoned[0]),
    .home_poison_line       (bank_poison_line[0]),
    .home_inject_valid      (inject_valid[0]),
    .home_inject_word       (inject_word),
    .home_inject_mask       (inject_mask),
    .home_inject_done       (bank_inject_done[0])
  );

  spm_bank u_bank1 (
    .clk                    (bank_clk[1]),
    .rst_n                  (bank_reset_q[1]),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out               (scan_out[1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .local_req_valid        (local_bus_valid[1]),
    .local_req_op           (local_bus_op),
    .local_req_line         (local_bus_line),
    .local_req_wdata        (local_bus_wdata),
    .local_req_be           (local_bus_be),
    .local_req_tag          (local_bus_tag),
    .local_req_epoch        (local_bus_epoch),
    .local_req_credit       (local_bus_credit[1]),
    .local_rsp_valid        (local_bank_valid[1]),
    .local_rsp_ready        (local_bank_grant[1]),
    .local_rsp_op           (local_bank_op[1]),
    .local_rsp_rdata        (local_bank_rdata[1]),
    .local_rsp_tag          (local_bank_tag[1]),
    .local_rsp_status       (local_bank_status[1]),
    .remote_req_valid       (remote_bus_valid[1]),
    .remote_req_op          (remote_bus_op),
    .remote_req_line        (remote_bus_line),
    .remote_req_wdata       (remote_bus_wdata),
    .remote_req_be          (remote_bus_be),
    .remote_req_tag         (remote_bus_tag),
    .remote_req_epoch       (remote_bus_epoch),
    .remote_req_credit      (remote_bus_credit[1]),
    .remote_rsp_valid       (remote_bank_valid[1]),
    .remote_rsp_ready       (remote_bank_grant[1]),
    .remote_rsp_op          (remote_bank_op[1]),
    .remote_rsp_rdata       (remote_bank_rdata[1]),
    .remote_rsp_tag         (remote_bank_tag[1]),
    .remote_rsp_status      (remote_bank_status[1]),
    .home_drain_valid       (drain_valid),
    .home_drain_epoch       (drain_epoch),
    .home_epoch_valid       (bank_epoch_valid[1]),
    .home_epoch             (bank_epoch[1]),
    .home_wcb_empty         (bank_wcb_empty[1]),
    .home_busy              (bank_busy[1]),
    .home_ecc_corrected     (bank_ecc_corrected[1]),
    .home_ecc_uncorrectable (bank_ecc_uncorrectable[1]),
    .home_ecc_poisoned      (bank_ecc_poisoned[1]),
    .home_poison_line       (bank_poison_line[1]),
    .home_inject_valid      (inject_valid[1]),
    .home_inject_word       (inject_word),
    .home_inject_mask       (inject_mask),
    .home_inject_done       (bank_inject_done[1])
  );

  spm_bank u_bank2 (
    .clk                    (bank_clk[2]),
    .rst_n                  (bank_reset_q[2]),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out               (scan_out[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .local_req_valid        (local_bus_valid[2]),
    .local_req_op           (local_bus_op),
    .local_req_line         (local_bus_line),
    .local_req_wdata        (local_bus_wdata),
    .local_req_be           (local_bus_be),
    .local_req_tag          (local_bus_tag),
    .local_req_epoch        (local_bus_epoch),
    .local_req_credit       (local_bus_credit[2]),
    .local_rsp_valid        (local_bank_valid[2]),
    .local_rsp_ready        (local_bank_grant[2]),
    .local_rsp_op           (local_bank_op[2]),
    .local_rsp_rdata        (local_bank_rdata[2]),
    .local_rsp_tag          (local_bank_tag[2]),
    .local_rsp_status       (local_bank_status[2]),
    .remote_req_valid       (remote_bus_valid[2]),
    .remote_req_op          (remote_bus_op),
    .remote_req_line        (remote_bus_line),
    .remote_req_wdata       (remote_bus_wdata),
    .remote_req_be          (remote_bus_be),
    .remote_req_tag         (remote_bus_tag),
    .remote_req_epoch       (remote_bus_epoch),
    .remote_req_credit      (remote_bus_credit[2]),
    .remote_rsp_valid       (remote_bank_valid[2]),
    .remote_rsp_ready       (remote_bank_grant[2]),
    .remote_rsp_op          (remote_bank_op[2]),
    .remote_rsp_rdata       (remote_bank_rdata[2]),
    .remote_rsp_tag         (remote_bank_tag[2]),
    .remote_rsp_status      (remote_bank_status[2]),
    .home_drain_valid       (drain_valid),
    .home_drain_epoch       (drain_epoch),
    .home_epoch_valid       (bank_epoch_valid[2]),
    .home_epoch             (bank_epoch[2]),
    .home_wcb_empty         (bank_wcb_empty[2]),
    .home_busy              (bank_busy[2]),
    .home_ecc_corrected     (bank_ecc_corrected[2]),
    .home_ecc_uncorrectable (bank_ecc_uncorrectable[2]),
    .home_ecc_poisoned      (bank_ecc_poisoned[2]),
    .home_poison_line       (bank_poison_line[2]),
    .home_inject_valid      (inject_valid[2]),
    .home_inject_word       (inject_word),
    .home_inject_mask       (inject_mask),
    .home_inject_done       (bank_inject_done[2])
  );

  spm_bank u_bank3 (
    .clk                    (bank_clk[3]),
    .rst_n                  (bank_reset_q[3]),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out               (scan_out[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .local_req_valid        (local_bus_valid[3]),
    .local_req_op           (local_bus_op),
    .local_req_line         (local_bus_line),
    .local_req_wdata        (local_bus_wdata),
    .local_req_be           (local_bus_be),
    .local_req_tag          (local_bus_tag),
    .local_req_epoch        (local_bus_epoch),
    .local_req_credit       (local_bus_credit[3]),
    .local_rsp_valid        (local_bank_valid[3]),
    .local_rsp_ready        (local_bank_grant[3]),
    .local_rsp_op           (local_bank_op[3]),
    .local_rsp_rdata        (local_bank_rdata[3]),
    .local_rsp_tag          (local_bank_tag[3]),
    .local_rsp_status       (local_bank_status[3]),
    .remote_req_valid       (remote_bus_valid[3]),
    .remote_req_op          (remote_bus_op),
    .remote_req_line        (remote_bus_line),
    .remote_req_wdata       (remote_bus_wdata),
    .remote_req_be          (remote_bus_be),
    .remote_req_tag         (remote_bus_tag),
    .remote_req_epoch       (remote_bus_epoch),
    .remote_req_credit      (remote_bus_credit[3]),
    .remote_rsp_valid       (remote_bank_valid[3]),
    .remote_rsp_ready       (remote_bank_grant[3]),
    .remote_rsp_op          (remote_bank_op[3]),
    .remote_rsp_rdata       (remote_bank_rdata[3]),
    .remote_rsp_tag         (remote_bank_tag[3]),
    .remote_rsp_status      (remote_bank_status[3]),
    .home_drain_valid       (drain_valid),
    .home_drain_epoch       (drain_epoch),
    .home_epoch_valid       (bank_epoch_valid[3]),
    .home_epoch             (bank_epoch[3]),
    .home_wcb_empty         (bank_wcb_empty[3]),
    .home_busy              (bank_busy[3]),
    .home_ecc_corrected     (bank_ecc_corrected[3]),
    .home_ecc_uncorrectable (bank_ecc_uncorrectable[3]),
    .home_ecc_poisoned      (bank_ecc_poisoned[3]),
    .home_poison_line       (bank_poison_line[3]),
    .home_inject_valid      (inject_valid[3]),
    .home_inject_word       (inject_word),
    .home_inject_mask       (inject_mask),
    .home_inject_done       (bank_inject_done[3])
  );

  spm_bank u_bank4 (
    .clk                    (bank_clk[4]),
    .rst_n                  (bank_reset_q[4]),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[4*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out               (scan_out[4*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .local_req_valid        (local_bus_valid[4]),
    .local_req_op           (local_bus_op),
    .local_req_line         (local_bus_line),
    .local_req_wdata        (local_bus_wdata),
    .local_req_be           (local_bus_be),
    .local_req_tag          (local_bus_tag),
    .local_req_epoch        (local_bus_epoch),
    .local_req_credit       (local_bus_credit[4]),
    .local_rsp_valid        (local_bank_valid[4]),
    .local_rsp_ready        (local_bank_grant[4]),
    .local_rsp_op           (local_bank_op[4]),
    .local_rsp_rdata        (local_bank_rdata[4]),
    .local_rsp_tag          (local_bank_tag[4]),
    .local_rsp_status       (local_bank_status[4]),
    .remote_req_valid       (remote_bus_valid[4]),
    .remote_req_op          (remote_bus_op),
    .remote_req_line        (remote_bus_line),
    .remote_req_wdata       (remote_bus_wdata),
    .remote_req_be          (remote_bus_be),
    .remote_req_tag         (remote_bus_tag),
    .remote_req_epoch       (remote_bus_epoch),
    .remote_req_credit      (remote_bus_credit[4]),
    .remote_rsp_valid       (remote_bank_valid[4]),
    .remote_rsp_ready       (remote_bank_grant[4]),
    .remote_rsp_op          (remote_bank_op[4]),
    .remote_rsp_rdata       (remote_bank_rdata[4]),
    .remote_rsp_tag         (remote_bank_tag[4]),
    .remote_rsp_status      (remote_bank_status[4]),
    .home_drain_valid       (drain_valid),
    .home_drain_epoch       (drain_epoch),
    .home_epoch_valid       (bank_epoch_valid[4]),
    .home_epoch             (bank_epoch[4]),
    .home_wcb_empty         (bank_wcb_empty[4]),
    .home_busy              (bank_busy[4]),
    .home_ecc_corrected     (bank_ecc_corrected[4]),
    .home_ecc_uncorrectable (bank_ecc_uncorrectable[4]),
    .home_ecc_poisoned      (bank_ecc_poisoned[4]),
    .home_poison_line       (bank_poison_line[4]),
    .home_inject_valid      (inject_valid[4]),
    .home_inject_word       (inject_word),
    .home_inject_mask       (inject_mask),
    .home_inject_done       (bank_inject_done[4])
  );

  spm_bank u_bank5 (
    .clk                    (bank_clk[5]),
    .rst_n                  (bank_reset_q[5]),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[5*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out               (scan_out[5*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .local_req_valid        (local_bus_valid[5]),
    .local_req_op           (local_bus_op),
    .local_req_line         (local_bus_line),
    .local_req_wdata        (local_bus_wdata),
    .local_req_be           (local_bus_be),
    .local_req_tag          (local_bus_tag),
    .local_req_epoch        (local_bus_epoch),
    .local_req_credit       (local_bus_credit[5]),
    .local_rsp_valid        (local_bank_valid[5]),
    .local_rsp_ready        (local_bank_grant[5]),
    .local_rsp_op           (local_bank_op[5]),
    .local_rsp_rdata        (local_bank_rdata[5]),
    .local_rsp_tag          (local_bank_tag[5]),
    .local_rsp_status       (local_bank_status[5]),
    .remote_req_valid       (remote_bus_valid[5]),
    .remote_req_op          (remote_bus_op),
    .remote_req_line        (remote_bus_line),
    .remote_req_wdata       (remote_bus_wdata),
    .remote_req_be          (remote_bus_be),
    .remote_req_tag         (remote_bus_tag),
    .remote_req_epoch       (remote_bus_epoch),
    .remote_req_credit      (remote_bus_credit[5]),
    .remote_rsp_valid       (remote_bank_valid[5]),
    .remote_rsp_ready       (remote_bank_grant[5]),
    .remote_rsp_op          (remote_bank_op[5]),
    .remote_rsp_rdata       (remote_bank_rdata[5]),
    .remote_rsp_tag         (remote_bank_tag[5]),
    .remote_rsp_status      (remote_bank_status[5]),
    .home_drain_valid       (drain_valid),
    .home_drain_epoch       (drain_epoch),
    .home_epoch_valid       (bank_epoch_valid[5]),
    .home_epoch             (bank_epoch[5]),
    .home_wcb_empty         (bank_wcb_empty[5]),
    .home_busy              (bank_busy[5]),
    .home_ecc_corrected     (bank_ecc_corrected[5]),
    .home_ecc_uncorrectable (bank_ecc_uncorrectable[5]),
    .home_ecc_poisoned      (bank_ecc_poisoned[5]),
    .home_poison_line       (bank_poison_line[5]),
    .home_inject_valid      (inject_valid[5]),
    .home_inject_word       (inject_word),
    .home_inject_mask       (inject_mask),
    .home_inject_done       (bank_inject_done[5])
  );

  spm_bank u_bank6 (
    .clk                    (bank_clk[6]),
    .rst_n                  (bank_reset_q[6]),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[6*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out               (scan_out[6*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .local_req_valid        (local_bus_valid[6]),
    .local_req_op           (local_bus_op),
    .local_req_line         (local_bus_line),
    .local_req_wdata        (local_bus_wdata),
    .local_req_be           (local_bus_be),
    .local_req_tag          (local_bus_tag),
    .local_req_epoch        (local_bus_epoch),
    .local_req_credit       (local_bus_credit[6]),
    .local_rsp_valid        (local_bank_valid[6]),
    .local_rsp_ready        (local_bank_grant[6]),
    .local_rsp_op           (local_bank_op[6]),
    .local_rsp_rdata        (local_bank_rdata[6]),
    .local_rsp_tag          (local_bank_tag[6]),
    .local_rsp_status       (local_bank_status[6]),
    .remote_req_valid       (remote_bus_valid[6]),
    .remote_req_op          (remote_bus_op),
    .remote_req_line        (remote_bus_line),
    .remote_req_wdata       (remote_bus_wdata),
    .remote_req_be          (remote_bus_be),
    .remote_req_tag         (remote_bus_tag),
    .remote_req_epoch       (remote_bus_epoch),
    .remote_req_credit      (remote_bus_credit[6]),
    .remote_rsp_valid       (remote_bank_valid[6]),
    .remote_rsp_ready       (remote_bank_grant[6]),
    .remote_rsp_op          (remote_bank_op[6]),
    .remote_rsp_rdata       (remote_bank_rdata[6]),
    .remote_rsp_tag         (remote_bank_tag[6]),
    .remote_rsp_status      (remote_bank_status[6]),
    .home_drain_valid       (drain_valid),
    .home_drain_epoch       (drain_epoch),
    .home_epoch_valid       (bank_epoch_valid[6]),
    .home_epoch             (bank_epoch[6]),
    .home_wcb_empty         (bank_wcb_empty[6]),
    .home_busy              (bank_busy[6]),
    .home_ecc_corrected     (bank_ecc_corrected[6]),
    .home_ecc_uncorrectable (bank_ecc_uncorrectable[6]),
    .home_ecc_poisoned      (bank_ecc_poisoned[6]),
    .home_poison_line       (bank_poison_line[6]),
    .home_inject_valid      (inject_valid[6]),
    .home_inject_word       (inject_word),
    .home_inject_mask       (inject_mask),
    .home_inject_done       (bank_inject_done[6])
  );

  spm_bank u_bank7 (
    .clk                    (bank_clk[7]),
    .rst_n                  (bank_reset_q[7]),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[7*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out               (scan_out[7*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .local_req_valid        (local_bus_valid[7]),
    .local_req_op           (local_bus_op),
    .local_req_line         (local_bus_line),
    .local_req_wdata        (local_bus_wdata),
    .local_req_be           (local_bus_be),
    .local_req_tag          (local_bus_tag),
    .local_req_epoch        (local_bus_epoch),
    .local_req_credit       (local_bus_credit[7]),
    .local_rsp_valid        (local_bank_valid[7]),
    .local_rsp_ready        (local_bank_grant[7]),
    .local_rsp_op           (local_bank_op[7]),
    .local_rsp_rdata        (local_bank_rdata[7]),
    .local_rsp_tag          (local_bank_tag[7]),
    .local_rsp_status       (local_bank_status[7]),
    .remote_req_valid       (remote_bus_valid[7]),
    .remote_req_op          (remote_bus_op),
    .remote_req_line        (remote_bus_line),
    .remote_req_wdata       (remote_bus_wdata),
    .remote_req_be          (remote_bus_be),
    .remote_req_tag         (remote_bus_tag),
    .remote_req_epoch       (remote_bus_epoch),
    .remote_req_credit      (remote_bus_credit[7]),
    .remote_rsp_valid       (remote_bank_valid[7]),
    .remote_rsp_ready       (remote_bank_grant[7]),
    .remote_rsp_op          (remote_bank_op[7]),
    .remote_rsp_rdata       (remote_bank_rdata[7]),
    .remote_rsp_tag         (remote_bank_tag[7]),
    .remote_rsp_status      (remote_bank_status[7]),
    .home_drain_valid       (drain_valid),
    .home_drain_epoch       (drain_epoch),
    .home_epoch_valid       (bank_epoch_valid[7]),
    .home_epoch             (bank_epoch[7]),
    .home_wcb_empty         (bank_wcb_empty[7]),
    .home_busy              (bank_busy[7]),
    .home_ecc_corrected     (bank_ecc_corrected[7]),
    .home_ecc_uncorrectable (bank_ecc_uncorrectable[7]),
    .home_ecc_poisoned      (bank_ecc_poisoned[7]),
    .home_poison_line       (bank_poison_line[7]),
    .home_inject_valid      (inject_valid[7]),
    .home_inject_word       (inject_word),
    .home_inject_mask       (inject_mask),
    .home_inject_done       (bank_inject_done[7])
  );

  // RESPONSE BUS MERGE
  // Each bank forces its fields to zero unless granted, so an OR selects the
  // granted one. The OR runs along the spine: the two banks of a column
  // first, then the columns of each half toward the centre, where XR ORs the
  // two halves with its own fence and error responses. Each merge is a
  // module that synthesis keeps, since a single OR tree would be placed at
  // the crossbar and bring all eight buses of a port into the spine's centre.
  logic [1:0][BANKS-1:0][RSP_BITS-1:0]   bank_rsp;        // port, bank
  logic [1:0][BANKS/2-1:0][RSP_BITS-1:0] column_rsp;      // port, column
  logic [1:0][1:0][RSP_BITS-1:0]         half_rsp;        // port, west and east

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_rsp
    assign bank_rsp[0][b] = {local_bank_op[b], local_bank_rdata[b], local_bank_tag[b], local_bank_status[b]};
    assign bank_rsp[1][b] = {remote_bank_op[b], remote_bank_rdata[b], remote_bank_tag[b], remote_bank_status[b]};
  end

  for (genvar p = 0; p < 2; p++) begin : g_rsp_merge
    for (genvar c = 0; c < BANKS / 2; c++) begin : g_column
      spm_rsp_merge u_column (
        .a (bank_rsp[p][c]),
        .b (bank_rsp[p][c + BANKS / 2]),
        .y (column_rsp[p][c])
      );
    end

    spm_rsp_merge u_west (
      .a (column_rsp[p][0]),
      .b (column_rsp[p][1]),
      .y (half_rsp[p][0])
    );

    spm_rsp_merge u_east (
      .a (column_rsp[p][3]),
      .b (column_rsp[p][2]),
      .y (half_rsp[p][1])
    );
  end

  // RESPONSE CROSSBAR
  spm_xbar_rsp u_local_xr (
    .clk         (clk_core_top),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bank_valid  (local_bank_valid),
    .bank_grant  (local_bank_grant),
    .west_rsp    (half_rsp[0][0]),
    .east_rsp    (half_rsp[0][1]),
    .fdone_valid (local_fdone_valid),
    .fdone_ready (local_fdone_ready),
    .fdone_tag   (local_fdone_tag),
    .err_valid   (local_err_valid),
    .err_ready   (local_err_ready),
    .err_op      (local_err_op),
    .err_tag     (local_err_tag),
    .rsp_valid   (local_out_valid),
    .rsp_ready   (local_out_ready),
    .rsp_op      (local_out_op),
    .rsp_rdata   (local_out_rdata),
    .rsp_tag     (local_out_tag),
    .rsp_status  (local_out_status)
  );

  spm_xbar_rsp u_remote_xr (
    .clk         (clk_core_top),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bank_valid  (remote_bank_valid),
    .bank_grant  (remote_bank_grant),
    .west_rsp    (half_rsp[1][0]),
    .east_rsp    (half_rsp[1][1]),
    .fdone_valid (remote_fdone_valid),
    .fdone_ready (remote_fdone_ready),
    .fdone_tag   (remote_fdone_tag),
    .err_valid   (remote_err_valid),
    .err_ready   (remote_err_ready),
    .err_op      (remote_err_op),
    .err_tag     (remote_err_tag),
    .rsp_valid   (remote_out_valid),
    .rsp_ready   (remote_out_ready),
    .rsp_op      (remote_out_op),
    .rsp_rdata   (remote_out_rdata),
    .rsp_tag     (remote_out_tag),
    .rsp_status  (remote_out_status)
  );

  // HOME AGENT
  spm_home_agent u_home_agent (
    .clk                    (clk_core_top),
    .rst_n                  (core_rst_n),
    .epoch                  (global_epoch),
    .local_bus_epoch        (local_bus_epoch),
    .remote_bus_epoch       (remote_bus_epoch),
    .fence_pending          (fence_pending),
    .local_fence_valid      (local_fence_valid),
    .local_fence_ready      (local_fence_ready),
    .local_fence_tag        (local_fence_tag),
    .local_fdone_valid      (local_fdone_valid),
    .local_fdone_ready      (local_fdone_ready),
    .local_fdone_tag        (local_fdone_tag),
    .remote_fence_valid     (remote_fence_valid),
    .remote_fence_ready     (remote_fence_ready),
    .remote_fence_tag       (remote_fence_tag),
    .remote_fdone_valid     (remote_fdone_valid),
    .remote_fdone_ready     (remote_fdone_ready),
    .remote_fdone_tag       (remote_fdone_tag),
    .bank_epoch_valid       (bank_epoch_valid),
    .bank_epoch             (bank_epoch),
    .drain_valid            (drain_valid),
    .drain_epoch            (drain_epoch),
    .bank_ecc_corrected     (bank_ecc_corrected),
    .bank_ecc_uncorrectable (bank_ecc_uncorrectable),
    .bank_ecc_poisoned      (bank_ecc_poisoned),
    .bank_poison_line       (bank_poison_line),
    .inject_valid           (inject_valid),
    .inject_word            (inject_word),
    .inject_mask            (inject_mask),
    .bank_inject_done       (bank_inject_done),
    .creg_valid             (creg_valid),
    .creg_write             (creg_write),
    .creg_addr              (creg_addr),
    .creg_wdata             (creg_wdata),
    .creg_done              (creg_done),
    .creg_rdata             (creg_rdata),
    .creg_error             (creg_error)
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched after synthesis, so their outputs
  // stay tied low in the RTL.
  assign scan_out[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS] = '0;

endmodule
