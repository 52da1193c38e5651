// AHB-Lite registers with their core-domain shadows and the core register port.
module spm_regs
  import spm_pkg::*;
(
  input  logic                             clk_ahb,
  input  logic                             rst_ahb_n,
  input  logic                             clk_core,
  input  logic                             rst_core_n,
  input  logic                             scan_en,

  // AHB-LITE
  input  logic                             ahb_hsel,
  input  logic [31:0]                      ahb_haddr,
  input  logic [1:0]                       ahb_htrans,
  input  logic                             ahb_hwrite,
  input  logic [2:0]                       ahb_hsize,
  input  logic [2:0]                       ahb_hburst,
  input  logic [3:0]                       ahb_hprot,
  input  logic                             ahb_hmastlock,
  input  logic [31:0]                      ahb_hwdata,
  input  logic                             ahb_hready,
  output logic                             ahb_hreadyout,
  output logic                             ahb_hresp,
  output logic [31:0]                      ahb_hrdata,

  // SHADOWS
  output logic [BASE_BITS-1:0]             cfg_base,
  output logic [3:0][SLICE_LINE_BITS-1:0]  cfg_win_base,
  output logic [3:0][SLICE_LINE_BITS-1:0]  cfg_win_limit,
  output logic [3:0]                       cfg_win_read,
  output logic [3:0]                       cfg_win_write,
  output logic                             cfg_hold,

  // CORE REGISTER PORT
  output logic                             creg_valid,
  output logic                             creg_write,
  output logic [11:0]                      creg_addr,
  output logic [31:0]                      creg_wdata,
  input  logic                             creg_done,
  input  logic [31:0]                      creg_rdata,
  input  logic                             creg_error,

  // STATUS
  input  logic                             core_in_reset,  // core domain
  input  logic                             link_up         // link domain
);

  logic [BASE_BITS-1:0]            base;
  logic [3:0][SLICE_LINE_BITS-1:0] win_base;
  logic [3:0][SLICE_LINE_BITS-1:0] win_limit;
  logic [3:0]                      win_read;
  logic [3:0]                      win_write;
  logic                            pull;
  logic                            give;
  logic                            dirty;
  logic                            creq;
  logic                            creq_write;
  logic [11:0]                     creq_addr;
  logic [31:0]                     creq_wdata;
  logic                            cack;
  logic [31:0]                     cresp_rdata;
  logic                            cresp_error;

  // Only haddr[11:0] is decoded. BUSY is treated as IDLE, and bursts, protection and
  // lock are ignored.
  logic unused_ahb;
  assign unused_ahb = ^{ahb_haddr[31:12], ahb_htrans[0], ahb_hburst, ahb_hprot, ahb_hmastlock};

  // AHB DOMAIN
  spm_ahb_slave u_ahb_slave (
    .clk           (clk_ahb),
    .rst_n         (rst_ahb_n),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr[11:0]),
    .ahb_transfer  (ahb_htrans[1]),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .base          (base),
    .win_base      (win_base),
    .win_limit     (win_limit),
    .win_read      (win_read),
    .win_write     (win_write),
    .pull          (pull),
    .give          (give),
    .dirty         (dirty),
    .creq          (creq),
    .creq_write    (creq_write),
    .creq_addr     (creq_addr),
    .creq_wdata    (creq_wdata),
    .cack          (cack),
    .cresp_rdata   (cresp_rdata),
    .cresp_error   (cresp_error),
    .core_in_reset (core_in_reset),
    .cfg_hold      (cfg_hold),
    .link_up       (link_up)
  );

  // CORE DOMAIN
  spm_reg_shadow u_shadow (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .ahb_rst_n     (rst_ahb_n),
    .give          (give),
    .dirty         (dirty),
    .base          (base),
    .win_base      (win_base),
    .win_limit     (win_limit),
    .win_read      (win_read),
    .win_write     (win_write),
    .pull          (pull),
    .cfg_base      (cfg_base),
    .cfg_win_base  (cfg_win_base),
    .cfg_win_limit (cfg_win_limit),
    .cfg_win_read  (cfg_win_read),
    .cfg_win_write (cfg_win_write),
    .cfg_hold      (cfg_hold)
  );

  spm_reg_bridge u_bridge (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .creq        (creq),
    .creq_write  (creq_write),
    .creq_addr   (creq_addr),
    .creq_wdata  (creq_wdata),
    .cack        (cack),
    .cresp_rdata (cresp_rdata),
    .cresp_error (cresp_error),
    .creg_valid  (creg_valid),
    .creg_write  (creg_write),
    .creg_addr   (creg_addr),
    .creg_wdata  (creg_wdata),
    .creg_done   (creg_done),
    .creg_rdata  (creg_rdata),
    .creg_error  (creg_error)
  );

endmodule
