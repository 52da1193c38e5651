// Hsiao SEC-DED check and correction of one 64-bit word.
module spm_ecc_decode
  import spm_pkg::*;
  import spm_bank_pkg::*;
(
  input  logic [WORD_BITS-1:0]  data,
  input  logic [CHECK_BITS-1:0] check,
  output logic [WORD_BITS-1:0]  corrected,
  output logic                  single_error,   // one data or check bit corrected
  output logic                  double_error    // any other nonzero syndrome
);

  logic [CHECK_BITS-1:0] expected;
  logic [CHECK_BITS-1:0] syndrome;
  logic [WORD_BITS-1:0]  flip;
  logic [CHECK_BITS-1:0] check_flip;

  spm_ecc_encode u_encode (
    .data  (data),
    .check (expected)
  );

  assign syndrome = expected ^ check;

  // SYNDROME MATCH
  always_comb begin
    for (int column = 0; column < WORD_BITS; column++) begin
      flip[column] = (syndrome == ECC_COLUMNS[CHECK_BITS*column +: CHECK_BITS]);
    end
    for (int row = 0; row < CHECK_BITS; row++) begin
      check_flip[row] = (syndrome == CHECK_BITS'(1) << row);
    end
  end

  assign corrected    = data ^ flip;
  assign single_error = |flip | |check_flip;
  assign double_error = (syndrome != '0) & ~single_error;

endmodule
