// Clock root: test multiplexers, bank root gates and their enables.
module spm_clock_root
  import spm_pkg::*;
(
  input  logic                clk_core,
  input  logic                clk_link,
  input  logic                clk_ahb,
  input  logic                scan_clk0,
  input  logic                scan_clk1,
  input  logic                scan_clk2,
  input  logic                scan_clk3,
  input  logic                test_mode,
  input  logic                rst_n,              // synchronized core reset, on clk_core_top

  // GATE SOURCES
  input  logic                local_req_valid,
  input  logic [1:0]          local_req_op,
  input  logic [2:0]          local_req_bank,
  input  logic                local_req_error,
  input  logic                remote_req_valid,
  input  logic [1:0]          remote_req_op,
  input  logic [2:0]          remote_req_bank,
  input  logic                remote_req_error,
  input  logic [BANKS-1:0]    local_bus_valid,
  input  logic [BANKS-1:0]    remote_bus_valid,
  input  logic [BANKS-1:0]    bank_busy,
  input  logic [BANKS-1:0]    bank_wcb_empty,
  input  logic                fence_pending,

  // CLOCKS
  output logic                clk_core_top,
  output logic                clk_link_top,
  output logic                clk_ahb_top,
  output logic [BANKS-1:0]    bank_clk
);

  // TOP DOMAINS
  spm_clock_mux u_core_mux (
    .functional_clk (clk_core),
    .test_clk       (scan_clk0),
    .test_mode      (test_mode),
    .clk_out        (clk_core_top)
  );

  spm_clock_mux u_link_mux (
    .functional_clk (clk_link),
    .test_clk       (scan_clk0),
    .test_mode      (test_mode),
    .clk_out        (clk_link_top)
  );

  spm_clock_mux u_ahb_mux (
    .functional_clk (clk_ahb),
    .test_clk       (scan_clk0),
    .test_mode      (test_mode),
    .clk_out        (clk_ahb_top)
  );

  // RESET TAIL
  // A partition's reset passes a register at the top and one at its pin, so
  // it ends two edges after this domain's. The tail keeps every gate open
  // through those two edges and for three edges after them.
  localparam int RESET_TAIL = 4;

  logic [2:0] reset_tail;

  always_ff @(posedge clk_core_top) begin
    if (!rst_n) begin
      reset_tail <= 3'(RESET_TAIL);
    end else if (reset_tail != 3'd0) begin
      reset_tail <= reset_tail - 3'd1;
    end
  end

  // LANDING CYCLE
  // A request on a bank's bus in cycle c lands at the bank's edge c+1, and
  // the bank's busy flag, registered from its landing register, is seen here
  // from cycle c+2. The bus valid opens the gate for edge c+2, the busy flag
  // for edge c+4 onward, and this copy of the bus valid for edge c+3.
  logic [BANKS-1:0] bus_seen;

  always_ff @(posedge clk_core_top) begin
    if (!rst_n) begin
      bus_seen <= '0;
    end else begin
      bus_seen <= local_bus_valid | remote_bus_valid;
    end
  end

  // GATE ENABLES
  // The enables are registered, because a gate sits at the far end of its trunk
  // and is clocked a trunk earlier than the registers that form its terms. XQ
  // puts a request on a bank's bus only in the cycle after the request was on
  // its port stream, so the registered stream terms open the gate in the cycle
  // of the bus.
  logic             local_ahead;
  logic             remote_ahead;
  logic [BANKS-1:0] gate_open;
  logic [BANKS-1:0] gate_enable;

  assign local_ahead  = local_req_valid & ~local_req_error & (local_req_op == OP_READ || local_req_op == OP_WRITE);
  assign remote_ahead = remote_req_valid & ~remote_req_error & (remote_req_op == OP_READ || remote_req_op == OP_WRITE);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      gate_open[b] = (reset_tail != 3'd0)
                   | (local_ahead && local_req_bank == 3'(b))
                   | (remote_ahead && remote_req_bank == 3'(b))
                   | local_bus_valid[b]
                   | remote_bus_valid[b]
                   | bus_seen[b]
                   | bank_busy[b]
                   | ~bank_wcb_empty[b]
                   | fence_pending;
    end
  end

  always_ff @(posedge clk_core_top) begin
    if (!rst_n) begin
      gate_enable <= '1;
    end else begin
      gate_enable <= gate_open;
    end
  end

  // BANK TRUNKS
  // Banks 0 and 7 shift on scan_clk0, 1 and 6 on scan_clk1, 2 and 5 on
  // scan_clk2, 3 and 4 on scan_clk3.
  logic [3:0] scan_phase;

  assign scan_phase = {scan_clk3, scan_clk2, scan_clk1, scan_clk0};

  for (genvar b = 0; b < BANKS; b++) begin : g_trunk
    localparam int PHASE = (b < BANKS / 2) ? b : BANKS - 1 - b;

    logic muxed_clk;

    spm_clock_mux u_mux (
      .functional_clk (clk_core),
      .test_clk       (scan_phase[PHASE]),
      .test_mode      (test_mode),
      .clk_out        (muxed_clk)
    );

    spm_clock_gate u_gate (
      .clk         (muxed_clk),
      .enable      (gate_enable[b]),
      .test_enable (test_mode),
      .gated_clk   (bank_clk[b])
    );
  end

endmodule
