// ECC code and epoch order used by the bank's modules.
package spm_bank_pkg;

  import spm_pkg::*;

  localparam int WORD_BITS = 64;

  // HSIAO (72,64) COLUMNS
  // Data bits 0 to 55 take the 3-of-8 row sets in lexicographic order of their
  // rows (a < b < c), and bits 56 to 63 take five adjacent rows from row j,
  // wrapping at row 7, so every row covers exactly 26 data bits.
  // The tables are flat vectors, since not every simulator takes packed array parameters.
  function automatic logic [WORD_BITS*CHECK_BITS-1:0] ecc_columns();
    logic [WORD_BITS*CHECK_BITS-1:0] columns;
    int index;
    columns = '0;
    index = 0;
    for (int a = 0; a < CHECK_BITS; a++) begin
      for (int b = a + 1; b < CHECK_BITS; b++) begin
        for (int c = b + 1; c < CHECK_BITS; c++) begin
          columns[CHECK_BITS*index + a] = 1'b1;
          columns[CHECK_BITS*index + b] = 1'b1;
          columns[CHECK_BITS*index + c] = 1'b1;
          index++;
        end
      end
    end
    for (int j = 0; j < CHECK_BITS; j++) begin
      for (int k = 0; k < 5; k++) begin
        columns[CHECK_BITS*(56 + j) + (j + k) % CHECK_BITS] = 1'b1;
      end
    end
    return columns;
  endfunction

  function automatic logic [CHECK_BITS*WORD_BITS-1:0] ecc_rows();
    logic [WORD_BITS*CHECK_BITS-1:0] columns;
    logic [CHECK_BITS*WORD_BITS-1:0] rows;
    columns = ecc_columns();
    for (int row = 0; row < CHECK_BITS; row++) begin
      for (int column = 0; column < WORD_BITS; column++) begin
        rows[WORD_BITS*row + column] = columns[CHECK_BITS*column + row];
      end
    end
    return rows;
  endfunction

  localparam logic [WORD_BITS*CHECK_BITS-1:0] ECC_COLUMNS = ecc_columns();  // column i at [8i +: 8]
  localparam logic [CHECK_BITS*WORD_BITS-1:0] ECC_ROWS    = ecc_rows();     // row r at [64r +: 64]

  // EPOCH ORDER
  // Epochs are compared as serial numbers, and at most ten are live.
  function automatic logic epoch_not_after(input logic [EPOCH_BITS-1:0] first,
                                           input logic [EPOCH_BITS-1:0] second);
    logic [EPOCH_BITS-1:0] distance;
    distance = second - first;
    return ~distance[EPOCH_BITS-1];
  endfunction

  function automatic logic epoch_before(input logic [EPOCH_BITS-1:0] first,
                                        input logic [EPOCH_BITS-1:0] second);
    return (first != second) && epoch_not_after(first, second);
  endfunction

endpackage
