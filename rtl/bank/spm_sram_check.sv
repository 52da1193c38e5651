// The four check fields of every line, on the kit's 256x32 SRAM macro.
module spm_sram_check (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
