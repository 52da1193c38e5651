// Hsiao check field of one 64-bit word.
module spm_ecc_encode
  import spm_pkg::*;
  import spm_bank_pkg::*;
(
  input  logic [WORD_BITS-1:0]  data,
  output logic [CHECK_BITS-1:0] check
);

  always_comb begin
    for (int row = 0; row < CHECK_BITS; row++) begin
      check[row] = ^(data & ECC_ROWS[WORD_BITS*row +: WORD_BITS]);
    end
  end

endmodule
