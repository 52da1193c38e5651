// Shift-mode bench of the partition netlist, clocked on scan_clk0.
`timescale 1ns / 1ps

module spm_bank_shift_tb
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

  // PARTITION
  spm_bank dut (
    .clk                    (scan_clk[0]),
    .rst_n                  (1'b1),
    .test_mode              (1'b1),
    .scan_en                (1'b1),
    .scan_in                (scan_in),
    .scan_out               (scan_out),
    .local_req_valid        (1'b0),
    .local_req_op           (2'd0),
    .local_req_line         (8'd0),
    .local_req_wdata        (256'd0),
    .local_req_be           (32'd0),
    .local_req_tag          (8'd0),
    .local_req_epoch        (8'd0),
    .local_req_credit       (),
    .local_rsp_valid        (),
    .local_rsp_ready        (1'b0),
    .local_rsp_op           (),
    .local_rsp_rdata        (),
    .local_rsp_tag          (),
    .local_rsp_status       (),
    .remote_req_valid       (1'b0),
    .remote_req_op          (2'd0),
    .remote_req_line        (8'd0),
    .remote_req_wdata       (256'd0),
    .remote_req_be          (32'd0),
    .remote_req_tag         (8'd0),
    .remote_req_epoch       (8'd0),
    .remote_req_credit      (),
    .remote_rsp_valid       (),
    .remote_rsp_ready       (1'b0),
    .remote_rsp_op          (),
    .remote_rsp_rdata       (),
    .remote_rsp_tag         (),
    .remote_rsp_status      (),
    .home_drain_valid       (1'b0),
    .home_drain_epoch       (8'd0),
    .home_epoch_valid       (),
    .home_epoch             (),
    .home_wcb_empty         (),
    .home_busy              (),
    .home_ecc_corrected     (),
    .home_ecc_uncorrectable (),
    .home_ecc_poisoned      (),
    .home_poison_line       (),
    .home_inject_valid      (1'b0),
    .home_inject_word       (2'd0),
    .home_inject_mask       (8'd0),
    .home_inject_done       ()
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
