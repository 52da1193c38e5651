// Shifts an alternating and a random pattern through every chain and compares scan_out.
`timescale 1ns / 1ps

module scan_shift_check #(
  parameter int CHAINS = 1
) (
  input  logic [3:0]        scan_clk,
  input  logic [CHAINS-1:0] scan_out,
  output logic [CHAINS-1:0] scan_in,
  output logic              done
);

  // Arrays are sized for the 1,000-flop limit, and the chain table is read at run time.
  localparam int LIMIT     = 1000;
  localparam int MAX_TOTAL = 3 * LIMIT + 32;

  int length [CHAINS];
  int parity [CHAINS];
  int phase [CHAINS];
  int longest;
  int segment;
  int total;
  bit stream [CHAINS][MAX_TOTAL];
  int alternating_checked [CHAINS];
  int random_checked [CHAINS];
  int mismatches [CHAINS];

  // CHAIN TABLE
  initial begin
    string path;
    int handle;
    int index;
    int seed;
    done = 1'b0;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($fscanf(handle, "%d %d %d %d", index, length[c], parity[c], phase[c]) != 4 || index != c) begin
        $fatal(1, "%s: no entry for chain %0d", path, c);
      end
      if (length[c] > LIMIT || phase[c] < 0 || phase[c] > 3) begin
        $fatal(1, "%s: chain %0d is outside the bench's range", path, c);
      end
      longest = (length[c] > longest) ? length[c] : longest;
    end
    $fclose(handle);

    // PATTERNS
    // Each pattern is longer than the longest chain, and the flush lets the random one out.
    segment = longest + 16;
    total = 2 * segment + longest;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < total; k++) begin
        if (k < segment) begin
          stream[c][k] = k[0];
        end else if (k < 2 * segment) begin
          stream[c][k] = 1'($urandom);
        end else begin
          stream[c][k] = 1'b0;
        end
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[c] = stream[c][0];
    end
  end

  task automatic compare(input int c, input int k);
    int entered;
    bit expected;
    entered = k - length[c] + 1;
    if (entered < 0) begin
      return;
    end
    expected = stream[c][entered] ^ parity[c][0];
    if (entered < segment) begin
      alternating_checked[c]++;
    end else if (entered < 2 * segment) begin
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

  // SHIFT
  // A bit is driven only from 2 ns before to 1 ns after the rising edge of its chain's phase,
  // and its inverse the rest of the cycle. A chain clocked on another phase, whose edges lie
  // 2.5 ns or more away, takes the inverse and fails. scan_out is sampled 1 ns after the edge,
  // before any later phase can move it.
  logic [3:0] phase_done = '0;

  for (genvar p = 0; p < 4; p++) begin : g_phase
    initial begin
      #1.0;
      for (int k = 0; k < total; k++) begin
        @(posedge scan_clk[p]);
        #1.0;
        for (int c = 0; c < CHAINS; c++) begin
          if (phase[c] == p) begin
            compare(c, k);
            scan_in[c] = ~stream[c][k + 1];
          end
        end
        #7.0;
        for (int c = 0; c < CHAINS; c++) begin
          if (phase[c] == p) begin
            scan_in[c] = stream[c][k + 1];
          end
        end
      end
      phase_done[p] = 1'b1;
    end
  end

  // RESULTS
  initial begin
    #1.0;
    wait (phase_done == 4'hf);
    for (int c = 0; c < CHAINS; c++) begin
      $display("CHAIN %0d length %0d phase %0d parity %0d alternating %0d random %0d mismatches %0d",
               c, length[c], phase[c], parity[c], alternating_checked[c], random_checked[c],
               mismatches[c]);
    end
    done = 1'b1;
  end

endmodule
