// Reset synchronizer for a domain whose flops all reset synchronously.
module spm_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  // The kit's scan flop has no reset pin, so assertion is synchronous too.
  // The domain enters reset two edges after the pin falls.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  assign rst_n = stage2;

endmodule
