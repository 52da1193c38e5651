// Round-robin grant of one registered queue head into SA.
module spm_bank_arbiter
  import spm_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // HEADS (0 local, 1 remote)
  input  logic [1:0]                         head_valid,
  input  logic [1:0]                         head_write,
  input  logic [1:0][7:0]                    head_line,
  input  logic [1:0]                         response_room,

  // WCB
  input  logic [1:0][WCB_ENTRIES-1:0]        head_match,     // valid entries of the head's line
  input  logic [WCB_ENTRIES-1:0]             entry_locked,
  input  logic                               allocate_room,  // a free entry is left for a missing write

  // WRITE-BACK CLAIMS
  input  logic                               op_valid,       // an access waits in the operation register
  input  logic                               reads_held,
  input  logic                               line_held_valid,
  input  logic [7:0]                         line_held,

  output logic [1:0]                         grant,
  output logic                               sram_read,        // a read head takes the next SRAM edge
  output logic                               sram_read_remote  // and it is the remote one
);

  logic [1:0] eligible;
  logic       last_remote_q;
  logic [1:0] write_ready;
  logic       write_favoured;

  // FAVOURED WRITE
  // While an access waits, a write head that the round robin favours keeps
  // reads back, so the access takes the SRAM edge that a read losing to the
  // write would waste. The rule needs no WCB compare. If the compare then
  // holds the write, the cycle has no grant and the access still goes.
  assign write_ready    = head_valid & head_write & response_room;
  assign write_favoured = op_valid & (last_remote_q ? write_ready[0] : write_ready[1]);

  // ELIGIBILITY
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      logic locked;
      logic hit;
      logic held;
      locked = |(head_match[port] & entry_locked);
      hit    = |(head_match[port] & ~entry_locked);
      held   = line_held_valid & (line_held == head_line[port]);
      if (head_write[port]) begin
        eligible[port] = head_valid[port] & response_room[port] & ~locked & ~held & (hit | allocate_room);
      end else begin
        eligible[port] = head_valid[port] & response_room[port] & ~reads_held & ~write_favoured;
      end
    end
  end

  // ROUND ROBIN
  assign grant[0] = eligible[0] & (~eligible[1] | last_remote_q);
  assign grant[1] = eligible[1] & (~eligible[0] | ~last_remote_q);

  // SRAM CLAIM
  // The SRAM address is chosen from the read heads alone, since a read's
  // eligibility needs no WCB compare. A read that loses to a write can still
  // leave the edge unused, but only when no access waits for it.
  logic [1:0] read_ready;

  assign read_ready       = eligible & ~head_write;
  assign sram_read        = |read_ready;
  assign sram_read_remote = read_ready[1] & (~read_ready[0] | ~last_remote_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_remote_q <= 1'b0;
    end else if (|grant) begin
      last_remote_q <= grant[1];
    end
  end

endmodule
