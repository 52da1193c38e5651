`timescale 1ns/1ps

// AHB-Lite master issuing single word transfers.
module spm_tb_ahb_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        ahb_hsel,
  output logic [31:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [2:0]  ahb_hburst,
  output logic [3:0]  ahb_hprot,
  output logic        ahb_hmastlock,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,
  input  logic [31:0] ahb_hrdata
);

  import spm_tb_pkg::*;

  localparam int TIMEOUT_CYCLES = 400;

  bit      busy;
  bit      data_phase;
  bit      error_first;
  int      cycles_up;        // AHB clock cycles since rst_n rose
  realtime last_start;
  realtime last_end;

  initial begin
    busy = 0;
    data_phase = 0;
    error_first = 0;
    cycles_up = 0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hmastlock = 1'b0;
    ahb_hwdata = '0;
  end

  // A single slave on the bus, so the bus ready is its own.
  assign ahb_hready = ahb_hreadyout;

  // PROTOCOL CHECK
  // The slave may hold hreadyout low until its synchronized reset ends.
  always @(posedge clk) begin
    cycles_up = rst_n ? cycles_up + 1 : 0;
    if (checks_on && cycles_up > 4) begin
      if (ahb_hreadyout === 1'bx || ahb_hresp === 1'bx)
        fail("ahb_hreadyout or ahb_hresp is unknown");
      if (error_first && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1))
        fail("AHB ERROR response not held for its second cycle");
      if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1 && !error_first)
        fail("AHB ERROR response without its first cycle");
      if (!data_phase && (ahb_hresp !== 1'b0 || ahb_hreadyout !== 1'b1))
        fail("AHB slave not ready and OKAY outside a transfer");
    end
    error_first = (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0);
    if (!rst_n)
      data_phase = 0;
    else if (ahb_hreadyout === 1'b1)
      data_phase = ahb_hsel && ahb_htrans[1];
  end

  task automatic transfer(input bit write, input logic [31:0] addr, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output bit error);
    int cycles;
    while (busy)
      @(posedge clk);
    busy = 1;
    last_start = $realtime;

    // address phase
    @(negedge clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'd0;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (ahb_hready !== 1'b1 && cycles < TIMEOUT_CYCLES);

    // data phase
    @(negedge clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (ahb_hreadyout !== 1'b1 && cycles < TIMEOUT_CYCLES);
    if (cycles >= TIMEOUT_CYCLES)
      fail($sformatf("AHB transfer at %08h gets no hreadyout", addr));
    rdata = ahb_hrdata;
    error = (ahb_hresp === 1'b1);
    last_end = $realtime;
    busy = 0;
  endtask

  task automatic write(input logic [31:0] addr, input logic [31:0] wdata, output bit error);
    logic [31:0] unused;
    transfer(1'b1, addr, wdata, 3'd2, unused, error);
  endtask

  task automatic read(input logic [31:0] addr, output logic [31:0] rdata, output bit error);
    transfer(1'b0, addr, '0, 3'd2, rdata, error);
  endtask

endmodule
