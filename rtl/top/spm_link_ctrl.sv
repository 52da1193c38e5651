// Reset handshake that stops, clears and restarts both sides of the link unit together.
module spm_link_ctrl (
  // LINK SIDE
  input  logic clk_link,
  input  logic rst_link_n,
  output logic link_clear,        // link side pointers held at zero
  output logic link_up,
  output logic link_live,         // link_up after this edge

  // CORE SIDE
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic remote_drained,
  output logic core_stop,         // core side halted, also the link_reset output
  output logic core_clear
);

  // A side clears its pointers only once the other side is known to be halted, and the
  // core waits SETTLE_CYCLES after the link's acknowledge before it restarts. The wait
  // covers the skew between the acknowledge and the pointer synchronizers, and a stale
  // acknowledge left over from a handshake that ended just before a new core reset.
  localparam int SETTLE_CYCLES = 15;

  // The adapter delivers every flit and credit within 16 cycles of seeing link_up fall,
  // so a low time of 32 cycles keeps anything sent before the fall out of the next session.
  localparam int DOWN_CYCLES = 32;

  logic core_stop_link;
  logic link_stop;                // link side halted
  logic link_hold;
  logic link_request;
  logic link_ack;
  logic link_request_core;
  logic link_ack_core;
  logic [3:0] settle_count;
  logic [4:0] down_count;         // link cycles since link_up fell
  logic       down_done;

  // LINK SIDE
  spm_sync u_core_stop_sync (
    .clk      (clk_link),
    .async_in (core_stop),
    .sync_out (core_stop_link)
  );

  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      link_hold    <= 1'b1;
      link_request <= 1'b1;
      link_stop    <= 1'b1;
      link_ack     <= 1'b0;
      link_up      <= 1'b0;
    end else begin
      if (core_stop_link) begin
        link_hold <= 1'b0;
      end
      link_request <= link_hold && !core_stop_link;
      link_stop    <= link_hold || core_stop_link;
      link_ack     <= link_stop && core_stop_link;
      link_up      <= link_live;
    end
  end

  // MINIMUM LOW TIME
  always_ff @(posedge clk_link) begin
    if (!rst_link_n || link_up) begin
      down_count <= '0;
    end else if (!down_done) begin
      down_count <= down_count + 5'd1;
    end
  end

  assign down_done = (down_count == 5'(DOWN_CYCLES - 1));

  assign link_live = rst_link_n && !link_stop && !link_hold && !core_stop_link && (link_up || down_done);

  assign link_clear = link_stop && core_stop_link;

  // CORE SIDE
  spm_sync u_link_request_sync (
    .clk      (clk_core),
    .async_in (link_request),
    .sync_out (link_request_core)
  );

  spm_sync u_link_ack_sync (
    .clk      (clk_core),
    .async_in (link_ack),
    .sync_out (link_ack_core)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_stop    <= 1'b1;
      settle_count <= '0;
    end else begin
      if (!core_stop || !link_ack_core) begin
        settle_count <= '0;
      end else if (settle_count != 4'(SETTLE_CYCLES)) begin
        settle_count <= settle_count + 4'd1;
      end

      if (link_request_core) begin
        core_stop <= 1'b1;
      end else if (settle_count == 4'(SETTLE_CYCLES) && remote_drained) begin
        core_stop <= 1'b0;
      end
    end
  end

  assign core_clear = core_stop && link_ack_core;

endmodule
