`timescale 1ns/1ps

// Hold check on the register bridge's response, bound into the slice testbench.
module spm_tb_crossing_check (
  input logic [31:0] cresp_rdata,
  input logic        cresp_error,
  input logic        cack_ahb
);

  import spm_tb_pkg::*;

  // The AHB side loads hrdata and hresp from the response while it sees cack high.
  always @(cresp_rdata or cresp_error)
    if (checks_on) begin
      check_count++;
      if (cack_ahb === 1'b1)
        fail($sformatf("register bridge response changed to %08h, error %0b, while the AHB side sees cack high",
                       cresp_rdata, cresp_error));
    end

endmodule

bind ceiba_spm_tb spm_tb_crossing_check u_crossing_check (
  .cresp_rdata (dut.u_regs.u_bridge.cresp_rdata),
  .cresp_error (dut.u_regs.u_bridge.cresp_error),
  .cack_ahb    (dut.u_regs.u_ahb_slave.cack_ahb)
);
