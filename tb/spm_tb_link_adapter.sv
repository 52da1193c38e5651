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

  localparam int RECEIVE_ENTRIES = 16;

  typedef struct {
    logic [255:0] flit;
    int           tag;
    bit           header;
  } flit_t;

  flit_t flits [$];        // flits of the request being sent
  int    send_credits;     // receive credits held for the slice's flit FIFO
  int    slice_credits;    // transmit credits that the slice holds
  int    occupancy;        // own receive buffer
  int    credits_owed;
  bit    was_up;
  bit    session_lost;     // requests of the last session still to be written off

  // Response in reception
  bit         want_data;
  logic [7:0] data_tag;
  logic [1:0] data_status;

  int         link_up_rises;
  realtime    link_up_rise_time;
  int         credits_since_rise;

  initial begin
    send_credits = 0;
    slice_credits = 0;
    occupancy = 0;
    credits_owed = 0;
    was_up = 0;
    session_lost = 0;
    want_data = 0;
    link_up_rises = 0;
    credits_since_rise = 0;
    link_rx_valid = 1'b0;
    link_rx_flit = '0;
    link_tx_credit = 1'b0;
  end

  // SAMPLE
  always @(posedge clk) begin
    bit up;
    up = (link_up === 1'b1);

    if (checks_on && link_up === 1'bx)
      fail("link_up is unknown");

    // session end: restart every count and write off what was in flight
    if (was_up && !up) begin
      send_credits = 0;
      slice_credits = 0;
      occupancy = 0;
      credits_owed = 0;
      want_data = 0;
      session_lost = 1;
      if (flits.size() > 0 && !flits[0].header)
        flits.delete();
    end

    // new session
    if (!was_up && up) begin
      if (session_lost)
        lose_port(PORT_REMOTE);
      session_lost = 0;
      credits_owed = RECEIVE_ENTRIES;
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
      if (checks_on && send_credits > RECEIVE_CREDITS)
        fail($sformatf("link_rx_credit leaves the adapter holding %0d credits", send_credits));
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
      flits.push_back(header);
      if (r.op == OP_WRITE) begin
        data.flit = r.wdata;
        data.tag = r.tag;
        data.header = 0;
        flits.push_back(data);
      end
    end

    if (measuring && was_up && flits.size() > 0)
      link_wanted_cycles++;

    if (was_up && send_credits > 0 && flits.size() > 0 && $urandom_range(99) < remote_offer_pct) begin
      flit_t next;
      next = flits.pop_front();
      link_rx_valid = 1'b1;
      link_rx_flit = next.flit;
      send_credits--;
      if (measuring)
        link_sent_cycles++;
      if (next.header)
        accept(PORT_REMOTE, next.tag);
    end

    if (!was_up && stray_flits.size() > 0) begin
      link_rx_valid = 1'b1;
      link_rx_flit = stray_flits.pop_front();
    end

    if (was_up && credits_owed > 0) begin
      link_tx_credit = 1'b1;
      credits_owed--;
    end
  end

endmodule
