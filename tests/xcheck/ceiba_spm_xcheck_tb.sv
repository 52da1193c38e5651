`timescale 1ns/1ps

// Four-state power-up check of the slice's control outputs.
module ceiba_spm_xcheck_tb;

  import spm_pkg::*;

  localparam int CHECK_CYCLES = 400;

  logic clk_core = 1'b0;
  logic clk_link = 1'b0;
  logic clk_ahb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_link_n = 1'b0;
  logic rst_ahb_n = 1'b0;

  logic [SCAN_CHAINS-1:0] scan_out;

  logic         local_req_valid = 1'b0;
  logic         local_req_ready;
  logic [1:0]   local_req_op = 2'd0;
  logic [39:0]  local_req_addr = '0;
  logic [255:0] local_req_wdata = '0;
  logic [31:0]  local_req_be = '0;
  logic [7:0]   local_req_tag = '0;
  logic         local_rsp_valid;
  logic [1:0]   local_rsp_op;
  logic [255:0] local_rsp_rdata;
  logic [7:0]   local_rsp_tag;
  logic [1:0]   local_rsp_status;

  logic         link_rx_credit;
  logic         link_tx_valid;
  logic [255:0] link_tx_flit;
  logic         link_up;

  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  real reset_ns;
  int unknown_count = 0;
  bit checking = 1'b0;

  ceiba_spm dut (
    .clk_core         (clk_core),
    .clk_link         (clk_link),
    .clk_ahb          (clk_ahb),
    .rst_core_n       (rst_core_n),
    .rst_link_n       (rst_link_n),
    .rst_ahb_n        (rst_ahb_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_clk0        (1'b0),
    .scan_clk1        (1'b0),
    .scan_clk2        (1'b0),
    .scan_clk3        (1'b0),
    .scan_in          ({SCAN_CHAINS{1'b0}}),
    .scan_out         (scan_out),
    .local_req_valid  (local_req_valid),
    .local_req_ready  (local_req_ready),
    .local_req_op     (local_req_op),
    .local_req_addr   (local_req_addr),
    .local_req_wdata  (local_req_wdata),
    .local_req_be     (local_req_be),
    .local_req_tag    (local_req_tag),
    .local_rsp_valid  (local_rsp_valid),
    .local_rsp_ready  (1'b1),
    .local_rsp_op     (local_rsp_op),
    .local_rsp_rdata  (local_rsp_rdata),
    .local_rsp_tag    (local_rsp_tag),
    .local_rsp_status (local_rsp_status),
    .link_rx_valid    (1'b0),
    .link_rx_flit     (256'h0),
    .link_rx_credit   (link_rx_credit),
    .link_tx_valid    (link_tx_valid),
    .link_tx_flit     (link_tx_flit),
    .link_tx_credit   (1'b0),
    .link_up          (link_up),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (3'd2),
    .ahb_hburst       (3'd0),
    .ahb_hprot        (4'b0011),
    .ahb_hmastlock    (1'b0),
    .ahb_hwdata       (32'h0),
    .ahb_hready       (ahb_hreadyout === 1'b0 ? 1'b0 : 1'b1),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata)
  );

  // CLOCKS
  initial begin
    #0.37;
    forever #0.5 clk_core = ~clk_core;
  end

  initial begin
    #0.71;
    forever #0.625 clk_link = ~clk_link;
  end

  initial begin
    #1.93;
    forever #2.0 clk_ahb = ~clk_ahb;
  end

  // CHECK
  task automatic check_known(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown_count++;
      if (unknown_count <= 20)
        $display("XCHECK FAIL %0.3f ns: %s is %b", $realtime, name, value);
    end
  endtask

  always @(posedge clk_core) begin
    if (checking) begin
      check_known("local_req_ready", local_req_ready);
      check_known("local_rsp_valid", local_rsp_valid);
      check_known("link_rx_credit", link_rx_credit);
      check_known("link_tx_valid", link_tx_valid);
      check_known("link_up", link_up);
      check_known("ahb_hreadyout", ahb_hreadyout);
      check_known("ahb_hresp", ahb_hresp);
    end
  end

  // SEQUENCE
  // Every reset is held for reset_ns, 10 AHB cycles by default, and the three
  // are released together. A value below one clock period must fail.
  initial begin
    if (!$value$plusargs("reset_ns=%f", reset_ns))
      reset_ns = 40.0;
    #(reset_ns);
    rst_ahb_n = 1'b1;
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    #(8.0);
    checking = 1'b1;

    // one local write and read, and one AHB read
    repeat (100) @(negedge clk_core);
    local_req_valid = 1'b1;
    local_req_op = OP_FENCE;
    local_req_tag = 8'd1;
    for (int i = 0; i < 200; i++) begin
      @(posedge clk_core);
      if (local_req_ready === 1'b1)
        break;
    end
    @(negedge clk_core);
    local_req_valid = 1'b0;
    @(negedge clk_ahb);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 32'h0000_0080;
    @(negedge clk_ahb);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;

    repeat (CHECK_CYCLES) @(posedge clk_core);
    if (unknown_count == 0)
      $display("XCHECK PASS: no control output unknown in %0d cycles after reset", CHECK_CYCLES + 100);
    else
      $display("XCHECK FAIL: %0d unknown control output samples", unknown_count);
    $finish;
  end

endmodule
