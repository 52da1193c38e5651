`timescale 1ns/1ps

// Die-to-die adapter on the west flit port.
module spm_tb_link_adapter (
  input  logic         clk,
  input  logic         link_up,
  output logic         link_rx_valid,
  output logic [255:0] link_rx_flit,
  input  logic         link_rx_credit,
  input  logic         link_tx_valid,
  input  logic [255:0] link_tx_flit,
  output logic         link_tx_credit
);

  import spm_tb_pkg::*;

  localparam int LINK_UP_LOW_MIN = 32;   // link cycles

  typedef struct {
    logic [255:0] flit;
    int           tag;
    bit           header;
    int           due;     // link cycle at which it reaches the pins
    bit           stale;   // sent before the last fall of link_up
  } flit_t;

  flit_t flits [$];          // flits of the request being sent
  flit_t wire_flits [$];     // sent, not yet at the pins
  int    wire_credits [$];   // due cycles of transmit credits on the wire
  int    cycle;
  int    send_credits;       // receive credits held for the slice's flit FIFO
  int    slice_credits;      // transmit credits that the slice holds
  int    occupancy;          // own receive buffer
  int    credits_owed;
  bit    was_up;
  bit    session_lost;       // requests of the last session still to be written off
  bit    seen_fall;
  int    low_cycles;

  // Response in reception
  bit         want_data;
  logic [7:0] data_tag;
  logic [1:0] data_status;

  int         link_up_rises;
  realtime    link_up_rise_time;
  realtime    first_credit_time;   // first receive credit after the last rise
  int         credits_since_rise;
  int         falls;
  int         falls_with_credit;   // a transmit credit still on the wire at the fall
  int         falls_with_flit;     // a request flit still on the wire at the fall
  int         stale_delivered;     // flits and credits that reached the pins while link_up was low

  initial begin
    cycle = 0;
    send_credits = 0;
    slice_credits = 0;
    occupancy = 0;
    credits_owed = 0;
    was_up = 0;
    session_lost = 0;
    seen_fall = 0;
    low_cycles = 0;
    want_data = 0;
    link_up_rises = 0;
    first_credit_time = 0.0;
    credits_since_rise = 0;
    falls = 0;
    falls_with_credit = 0;
    falls_with_flit = 0;
    stale_delivered = 0;
    link_rx_valid = 1'b0;
    link_rx_flit = '0;
    link_tx_credit = 1'b0;
  end

  // Each flit or credit reaches the pins within link_delay_max cycles of its
  // send, in order, and at most one per cycle.
  function automatic int due_after(int last_due);
    int due;
    due = cycle + $urandom_range(link_delay_max);
    if (due <= last_due)
      due = last_due + 1;
    return due;
  endfunction

  function automatic int session_flits_on_wire();
    int count;
    count = 0;
    foreach (wire_flits[i])
      if (!wire_flits[i].stale)
        count++;
    return count;
  endfunction

  // SAMPLE
  always @(posedge clk) begin
    bit up;
    up = (link_up === 1'b1);
    cycle++;

    if (checks_on && link_up === 1'bx)
      fail("link_up is unknown");

    // session end: restart every count and write off what was in flight
    if (was_up && !up) begin
      int cut [$];
      cut.delete();
      falls++;
      seen_fall = 1;
      low_cycles = 0;
      if (wire_credits.size() > 0)
        falls_with_credit++;
      if (wire_flits.size() > 0)
        falls_with_flit++;
      foreach (wire_flits[i]) begin
        if (!wire_flits[i].stale)
          cut.push_back(wire_flits[i].tag);
        wire_flits[i].stale = 1;
      end
      if (flits.size() > 0 && !flits[0].header) begin
        cut.push_back(flits[0].tag);
        flits.delete();
      end
      foreach (cut[i])
        abandon(PORT_REMOTE, cut[i]);
      send_credits = 0;
      slice_credits = 0;
      occupancy = 0;
      credits_owed = 0;
      want_data = 0;
      session_lost = 1;
    end

    if (!up)
      low_cycles++;

    // new session
    if (!was_up && up) begin
      if (checks_on && seen_fall && low_cycles < LINK_UP_LOW_MIN)
        fail($sformatf("link_up rose after %0d link cycles low, at least %0d required",
                       low_cycles, LINK_UP_LOW_MIN));
      if (wire_flits.size() > 0 || wire_credits.size() > 0) begin
        fail($sformatf("link_up rose with %0d flits and %0d credits of the last session still on the wire",
                       wire_flits.size(), wire_credits.size()));
        wire_flits.delete();
        wire_credits.delete();
      end
      if (session_lost)
        lose_port(PORT_REMOTE);
      session_lost = 0;
      credits_owed = adapter_entries;
      link_up_rises++;
      link_up_rise_time = $realtime;
      credits_since_rise = 0;
    end

    // flits from the slice
    if (checks_on && link_tx_valid === 1'b1) begin
      if (!up || slice_credits <= 0)
        fail("link_tx_valid without a transmit credit");
      else
        slice_credits--;
      occupancy++;
      if (occupancy > adapter_entries)
        fail($sformatf("adapter receive buffer holds %0d flits in %0d entries", occupancy, adapter_entries));
      if (want_data) begin
        response(PORT_REMOTE, data_tag, OP_READ, data_status, link_tx_flit);
        want_data = 0;
      end else begin
        logic [1:0] op;
        op = link_tx_flit[1:0];
        if (link_tx_flit[255:12] != '0)
          fail($sformatf("response header flit with nonzero upper bits, tag %0d", link_tx_flit[9:2]));
        if (op == OP_READ) begin
          want_data = 1;
          data_tag = link_tx_flit[9:2];
          data_status = link_tx_flit[11:10];
        end else begin
          response(PORT_REMOTE, link_tx_flit[9:2], op, link_tx_flit[11:10], '0);
        end
      end
    end

    // credits returned by the slice
    if (up && link_rx_credit === 1'b1) begin
      send_credits++;
      credits_since_rise++;
      if (credits_since_rise == 1)
        first_credit_time = $realtime;
      if (checks_on && send_credits + session_flits_on_wire() > RECEIVE_CREDITS)
        fail($sformatf("link_rx_credit leaves %0d receive credits outstanding", send_credits + session_flits_on_wire()));
    end
    if (checks_on && !was_up && !up && link_rx_credit === 1'b1)
      fail("link_rx_credit while link_up is low");

    // transmit credit seen by the slice at this edge
    if (up && link_tx_credit)
      slice_credits++;

    // own receive buffer drains
    if (occupancy > 0 && !tx_drain_hold && $urandom_range(99) < tx_drain_pct) begin
      occupancy--;
      credits_owed++;
    end

    was_up = up;
  end

  // DRIVE
  always @(negedge clk) begin
    link_rx_valid = 1'b0;
    link_tx_credit = 1'b0;

    if (flits.size() == 0 && remote_queue.size() > 0 && was_up) begin
      spm_tb_pkg::request_t r;
      flit_t header;
      flit_t data;
      r = remote_queue.pop_front();
      header.flit = request_header(r.op, r.tag, r.addr, r.be);
      header.tag = r.tag;
      header.header = 1;
      header.stale = 0;
      flits.push_back(header);
      if (r.op == OP_WRITE) begin
        data.flit = r.wdata;
        data.tag = r.tag;
        data.header = 0;
        data.stale = 0;
        flits.push_back(data);
      end
    end

    if (measuring && was_up && flits.size() > 0)
      link_wanted_cycles++;

    if (was_up && send_credits > 0 && flits.size() > 0 && $urandom_range(99) < remote_offer_pct) begin
      flit_t next;
      next = flits.pop_front();
      next.due = due_after(wire_flits.size() > 0 ? wire_flits[$].due : -1);
      wire_flits.push_back(next);
      send_credits--;
      if (measuring)
        link_sent_cycles++;
    end

    // flits at the pins
    if (wire_flits.size() > 0 && wire_flits[0].due <= cycle) begin
      flit_t arriving;
      arriving = wire_flits.pop_front();
      link_rx_valid = 1'b1;
      link_rx_flit = arriving.flit;
      if (arriving.stale)
        stale_delivered++;
      else if (arriving.header)
        accept(PORT_REMOTE, arriving.tag);
    end else if (!was_up && stray_flits.size() > 0) begin
      link_rx_valid = 1'b1;
      link_rx_flit = stray_flits.pop_front();
    end

    // transmit credits
    if (was_up && credits_owed > 0) begin
      wire_credits.push_back(due_after(wire_credits.size() > 0 ? wire_credits[$] : -1));
      credits_owed--;
    end
    if (wire_credits.size() > 0 && wire_credits[0] <= cycle) begin
      void'(wire_credits.pop_front());
      link_tx_credit = 1'b1;
      if (!was_up)
        stale_delivered++;
    end
  end

endmodule
