// Shifts an alternating and a random pattern through every chain and compares scan_out.
`timescale 1ns / 1ps

module scan_shift_check
  import scan_chains_pkg::*;
(
  input  logic [3:0]             scan_clk,
  input  logic [CHAIN_COUNT-1:0] scan_out,
  output logic [CHAIN_COUNT-1:0] scan_in,
  output logic                   done
);

  // Each pattern is longer than the longest chain, and the flush lets the random one out.
  localparam int SEGMENT = LONGEST + 16;
  localparam int TOTAL   = 2 * SEGMENT + LONGEST;

  bit stream [CHAIN_COUNT][TOTAL];
  int alternating_checked [CHAIN_COUNT];
  int random_checked [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];

  // PATTERNS
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      for (int k = 0; k < TOTAL; k++) begin
        if (k < SEGMENT) begin
          stream[c][k] = k[0];
        end else if (k < 2 * SEGMENT) begin
          stream[c][k] = 1'($urandom);
        end else begin
          stream[c][k] = 1'b0;
        end
      end
    end
  end

  // SHIFT
  // scan_in changes and scan_out is sampled at the falling edge of the chain's own phase, so
  // after rising edge k the last flop holds the bit that entered at edge k - length + 1.
  task automatic compare(input int c, input int k);
    int entered;
    bit expected;
    entered = k - chain_length(c) + 1;
    if (entered < 0) begin
      return;
    end
    expected = stream[c][entered] ^ chain_parity(c);
    if (entered < SEGMENT) begin
      alternating_checked[c]++;
    end else if (entered < 2 * SEGMENT) begin
      random_checked[c]++;
    end
    if (scan_out[c] !== expected) begin
      if (mismatches[c] < 3) begin
        $display("MISMATCH chain %0d edge %0d bit %0d: scan_out %b, expected %b",
                 c, k, entered, scan_out[c], expected);
      end
      mismatches[c]++;
    end
  endtask

  initial begin
    done = 1'b0;
    #1;
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      scan_in[c] = stream[c][0];
    end
    for (int k = 0; k < TOTAL; k++) begin
      for (int phase = 0; phase < 4; phase++) begin
        @(negedge scan_clk[phase]);
        for (int c = 0; c < CHAIN_COUNT; c++) begin
          if (chain_phase(c) == phase) begin
            compare(c, k);
            if (k + 1 < TOTAL) begin
              scan_in[c] = stream[c][k + 1];
            end
          end
        end
      end
    end

    // RESULTS
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      $display("CHAIN %0d length %0d phase %0d parity %0d alternating %0d random %0d mismatches %0d",
               c, chain_length(c), chain_phase(c), chain_parity(c), alternating_checked[c],
               random_checked[c], mismatches[c]);
    end
    done = 1'b1;
  end

endmodule
