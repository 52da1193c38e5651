`timescale 1ns/1ps

// Local requester on the east port.
module spm_tb_local_master (
  input  logic         clk,
  output logic         local_req_valid,
  input  logic         local_req_ready,
  output logic [1:0]   local_req_op,
  output logic [39:0]  local_req_addr,
  output logic [255:0] local_req_wdata,
  output logic [31:0]  local_req_be,
  output logic [7:0]   local_req_tag,
  input  logic         local_rsp_valid,
  output logic         local_rsp_ready,
  input  logic [1:0]   local_rsp_op,
  input  logic [255:0] local_rsp_rdata,
  input  logic [7:0]   local_rsp_tag,
  input  logic [1:0]   local_rsp_status
);

  import spm_tb_pkg::*;

  spm_tb_pkg::request_t current;
  bit holding;

  // Response fields of the previous cycle, for the stability check
  bit           stalled;
  logic [1:0]   stalled_op;
  logic [255:0] stalled_rdata;
  logic [7:0]   stalled_tag;
  logic [1:0]   stalled_status;

  initial begin
    holding = 0;
    stalled = 0;
    local_req_valid = 1'b0;
    local_req_op    = '0;
    local_req_addr  = '0;
    local_req_wdata = '0;
    local_req_be    = '0;
    local_req_tag   = '0;
    local_rsp_ready = 1'b0;
  end

  // SAMPLE
  // A core reset may withdraw a response that waits for local_rsp_ready.
  always @(posedge clk) begin
    if (checks_on) begin
      if (stalled && !core_reset_low && !(local_rsp_valid === 1'b1))
        fail("local_rsp_valid fell before the response was taken");
      else if (stalled && !core_reset_low && (local_rsp_op !== stalled_op || local_rsp_rdata !== stalled_rdata ||
                                              local_rsp_tag !== stalled_tag || local_rsp_status !== stalled_status))
        fail($sformatf("local response tag %0d changed while local_rsp_ready was low", stalled_tag));
      if (local_req_ready === 1'bx || local_rsp_valid === 1'bx)
        fail("local_req_ready or local_rsp_valid is unknown");
    end

    if (measuring && local_req_valid) begin
      local_offered_cycles++;
      if (local_req_ready === 1'b1)
        local_taken_cycles++;
    end

    if (local_req_valid && local_req_ready === 1'b1) begin
      accept(PORT_LOCAL, current.tag);
      local_accepts++;
      holding = 0;
    end

    if (local_rsp_valid === 1'b1 && local_rsp_ready && checks_on)
      response(PORT_LOCAL, local_rsp_tag, local_rsp_op, local_rsp_status, local_rsp_rdata);

    stalled = checks_on && local_rsp_valid === 1'b1 && !local_rsp_ready;
    stalled_op = local_rsp_op;
    stalled_rdata = local_rsp_rdata;
    stalled_tag = local_rsp_tag;
    stalled_status = local_rsp_status;
  end

  // DRIVE
  always @(negedge clk) begin
    if (!holding && local_queue.size() > 0 && $urandom_range(99) < local_offer_pct) begin
      current = local_queue.pop_front();
      holding = 1;
    end
    local_req_valid = holding;
    if (holding) begin
      local_req_op    = current.op;
      local_req_addr  = current.addr;
      local_req_wdata = current.wdata;
      local_req_be    = current.be;
      local_req_tag   = current.tag;
    end
    local_rsp_ready = !local_ready_hold && $urandom_range(99) < local_ready_pct;
  end

endmodule
