// One 64-bit word of every line, on the kit's 256x64 SRAM macro.
module spm_sram_data (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
