// Round-robin grant of one queue head into BI.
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
  input  logic [WCB_ENTRIES-1:0]             entry_valid,
  input  logic [WCB_ENTRIES-1:0]             entry_locked,
  input  logic [WCB_ENTRIES-1:0][7:0]        entry_line,
  input  logic                               allocate_room,  // a free entry is left for a missing write

  // WRITE-BACK CLAIMS
  input  logic                               reads_held,
  input  logic                               line_held_valid,
  input  logic [7:0]                         line_held,

  output logic [1:0]                         grant
);

  logic [1:0] eligible;
  logic       last_remote_q;

  // ELIGIBILITY
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      logic locked;
      logic hit;
      logic held;
      locked = 1'b0;
      hit    = 1'b0;
      for (int entry = 0; entry < WCB_ENTRIES; entry++) begin
        if (entry_valid[entry] && entry_line[entry] == head_line[port]) begin
          locked = locked | entry_locked[entry];
          hit    = hit | ~entry_locked[entry];
        end
      end
      held = line_held_valid & (line_held == head_line[port]);
      if (head_write[port]) begin
        eligible[port] = head_valid[port] & response_room[port] & ~locked & ~held & (hit | allocate_room);
      end else begin
        eligible[port] = head_valid[port] & response_room[port] & ~reads_held;
      end
    end
  end

  // ROUND ROBIN
  assign grant[0] = eligible[0] & (~eligible[1] | last_remote_q);
  assign grant[1] = eligible[1] & (~eligible[0] | ~last_remote_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_remote_q <= 1'b0;
    end else if (|grant) begin
      last_remote_q <= grant[1];
    end
  end

endmodule
