// Shift-mode bench of the flat slice netlist, every partition on its own scan clock phase.
`timescale 1ns / 1ps

module ceiba_spm_shift_tb
  import scan_chains_pkg::*;
;

  logic [3:0]             scan_clk;
  logic [CHAIN_COUNT-1:0] scan_in;
  logic [CHAIN_COUNT-1:0] scan_out;
  logic                   done;

  // SCAN CLOCKS
  for (genvar phase = 0; phase < 4; phase++) begin : g_clock
    initial begin
      scan_clk[phase] = 1'b0;
      #(10.0 + 2.5 * phase);
      forever begin
        scan_clk[phase] = 1'b1;
        #5.0;
        scan_clk[phase] = 1'b0;
        #5.0;
      end
    end
  end

  // SLICE
  // Functional clocks stay low and the resets stay inactive in shift.
  ceiba_spm dut (
    .clk_core         (1'b0),
    .clk_link         (1'b0),
    .clk_ahb          (1'b0),
    .rst_core_n       (1'b1),
    .rst_link_n       (1'b1),
    .rst_ahb_n        (1'b1),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_clk0        (scan_clk[0]),
    .scan_clk1        (scan_clk[1]),
    .scan_clk2        (scan_clk[2]),
    .scan_clk3        (scan_clk[3]),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .local_req_valid  (1'b0),
    .local_req_ready  (),
    .local_req_op     (2'd0),
    .local_req_addr   (40'd0),
    .local_req_wdata  (256'd0),
    .local_req_be     (32'd0),
    .local_req_tag    (8'd0),
    .local_rsp_valid  (),
    .local_rsp_ready  (1'b0),
    .local_rsp_op     (),
    .local_rsp_rdata  (),
    .local_rsp_tag    (),
    .local_rsp_status (),
    .link_rx_valid    (1'b0),
    .link_rx_flit     (256'd0),
    .link_rx_credit   (),
    .link_tx_valid    (),
    .link_tx_flit     (),
    .link_tx_credit   (1'b0),
    .link_up          (),
    .ahb_hsel         (1'b0),
    .ahb_haddr        (32'd0),
    .ahb_htrans       (2'd0),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        (3'd0),
    .ahb_hburst       (3'd0),
    .ahb_hprot        (4'd0),
    .ahb_hmastlock    (1'b0),
    .ahb_hwdata       (32'd0),
    .ahb_hready       (1'b1),
    .ahb_hreadyout    (),
    .ahb_hresp        (),
    .ahb_hrdata       ()
  );

  scan_shift_check #(
    .CHAINS (CHAIN_COUNT)
  ) u_check (
    .scan_clk (scan_clk),
    .scan_out (scan_out),
    .scan_in  (scan_in),
    .done     (done)
  );

  initial begin
    wait (done);
    $display("SHIFT DONE");
    $finish;
  end

  initial begin
    #(100us);
    $display("SHIFT TIMEOUT");
    $finish;
  end

endmodule
