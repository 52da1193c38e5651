// AHB-Lite slave with the master copies of the slice settings.
module spm_ahb_slave
  import spm_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // AHB-LITE
  input  logic                             ahb_hsel,
  input  logic [11:0]                      ahb_haddr,
  input  logic                             ahb_transfer,   // htrans is NONSEQ or SEQ
  input  logic                             ahb_hwrite,
  input  logic [2:0]                       ahb_hsize,
  input  logic [31:0]                      ahb_hwdata,
  input  logic                             ahb_hready,
  output logic                             ahb_hreadyout,
  output logic                             ahb_hresp,
  output logic [31:0]                      ahb_hrdata,

  // MASTER REGISTERS
  output logic [BASE_BITS-1:0]             base,
  output logic [3:0][SLICE_LINE_BITS-1:0]  win_base,
  output logic [3:0][SLICE_LINE_BITS-1:0]  win_limit,
  output logic [3:0]                       win_read,
  output logic [3:0]                       win_write,

  // SHADOW LOAD
  input  logic                             pull,           // core domain
  output logic                             give,
  output logic                             dirty,

  // CORE REGISTER REQUEST
  output logic                             creq,
  output logic                             creq_write,
  output logic [11:0]                      creq_addr,
  output logic [31:0]                      creq_wdata,
  input  logic                             cack,           // core domain
  input  logic [31:0]                      cresp_rdata,    // core domain, held while cack is high
  input  logic                             cresp_error,

  // STATUS
  input  logic                             core_in_reset,  // core domain
  input  logic                             cfg_hold,       // core domain
  input  logic                             link_up         // link domain
);

  localparam logic [31:0] ID_VALUE = 32'h5350_4D01;

  typedef enum logic [2:0] {
    S_IDLE,
    S_SHADOW,
    S_LOAD,
    S_CORE,
    S_ERROR
  } state_t;

  state_t      state;
  logic        pull_ahb;
  logic        cack_ahb;
  logic        core_down;
  logic        hold_ahb;
  logic        link_up_ahb;
  logic        address_phase;
  logic        update;
  logic        give_start;
  logic        masters_clk;
  logic        creq_clk;

  // SYNCHRONIZERS
  spm_sync #(.WIDTH(5)) u_sync (
    .clk      (clk),
    .async_in ({pull, cack, core_in_reset, cfg_hold, link_up}),
    .sync_out ({pull_ahb, cack_ahb, core_down, hold_ahb, link_up_ahb})
  );

  // ADDRESS DECODE
  logic        aligned;
  logic        hit_id;
  logic        hit_base;
  logic        hit_window;
  logic        hit_core;
  logic        hit_status;
  logic        core_writable;
  logic [1:0]  window_index;
  logic [31:0] local_rdata;

  assign aligned      = ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00;
  assign hit_id       = ahb_haddr[11:2] == 10'h000;
  assign hit_base     = ahb_haddr[11:2] == 10'h001;
  assign hit_window   = ahb_haddr[11:4] >= 8'h01 && ahb_haddr[11:4] <= 8'h04 && ahb_haddr[3:2] != 2'b11;
  assign hit_core     = ahb_haddr[11:2] >= 10'h014 && ahb_haddr[11:2] <= 10'h01C;
  assign hit_status   = ahb_haddr[11:2] == 10'h020;
  assign window_index = 2'(ahb_haddr[5:4] - 2'd1);

  // Writes to the read-only core registers are answered here and never reach the core,
  // with ERROR while the core is in reset, as for every other core register.
  assign core_writable = ahb_haddr[11:2] == 10'h015 || ahb_haddr[11:2] == 10'h01C;

  always_comb begin
    local_rdata = '0;
    if (hit_id) begin
      local_rdata = ID_VALUE;
    end else if (hit_base) begin
      local_rdata[BASE_BITS-1:0] = base;
    end else if (hit_status) begin
      local_rdata[2:0] = {hold_ahb, link_up_ahb, core_down};
    end else if (hit_window) begin
      case (ahb_haddr[3:2])
        2'b00:   local_rdata[SLICE_LINE_BITS-1:0] = win_base[window_index];
        2'b01:   local_rdata[SLICE_LINE_BITS-1:0] = win_limit[window_index];
        default: local_rdata[1:0] = {win_write[window_index], win_read[window_index]};
      endcase
    end
  end

  assign address_phase = ahb_hsel && ahb_hready && ahb_transfer;

  // TRANSFER CONTROL
  // hreadyout is held low while the synchronized reset is low. The reset synchronizer keeps
  // the slave in reset for two edges after the pin rises, and an address phase taken then is lost.
  logic [11:0] data_addr;

  // A write acts on its data two edges into the data phase, when a reset that fell during the
  // address phase has reached the slave. Bus data sampled after the master was reset is then
  // never used.
  logic [1:0] data_edges;
  logic       data_settled;

  assign data_settled = data_edges == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n || state == S_IDLE) begin
      data_edges <= '0;
    end else if (!data_settled) begin
      data_edges <= data_edges + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= S_IDLE;
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= '0;
      data_addr     <= '0;
      creq          <= 1'b0;
      creq_write    <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
          if (address_phase) begin
            data_addr  <= ahb_haddr;
            creq_write <= ahb_hwrite;
            if (!aligned || !(hit_id || hit_base || hit_window || hit_core || hit_status)) begin
              state         <= S_ERROR;
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b1;
            end else if (ahb_hwrite && (hit_base || hit_window)) begin
              state         <= S_SHADOW;
              ahb_hreadyout <= 1'b0;
            end else if (hit_core && (!ahb_hwrite || core_writable)) begin
              state         <= S_CORE;
              ahb_hreadyout <= 1'b0;
            end else if (hit_core && core_down) begin
              state         <= S_ERROR;
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b1;
            end else if (!ahb_hwrite) begin
              ahb_hrdata <= local_rdata;
            end
          end
        end

        S_SHADOW: begin
          if (update && core_down) begin
            state         <= S_IDLE;
            ahb_hreadyout <= 1'b1;
          end else if (update) begin
            state <= S_LOAD;
          end
        end

        // The write completes once a load that started after it has been captured.
        S_LOAD: begin
          if (core_down || (!dirty && !give)) begin
            state         <= S_IDLE;
            ahb_hreadyout <= 1'b1;
          end
        end

        S_CORE: begin
          if (!creq) begin
            if (core_down) begin
              state     <= S_ERROR;
              ahb_hresp <= 1'b1;
            end else if (!cack_ahb && data_settled) begin
              creq <= 1'b1;
            end
          end else if (cack_ahb) begin
            creq <= 1'b0;
            if (cresp_error) begin
              state     <= S_ERROR;
              ahb_hresp <= 1'b1;
            end else begin
              state         <= S_IDLE;
              ahb_hreadyout <= 1'b1;
              ahb_hrdata    <= cresp_rdata;
            end
          end else if (core_down) begin
            creq      <= 1'b0;
            state     <= S_ERROR;
            ahb_hresp <= 1'b1;
          end
        end

        default: begin
          state         <= S_IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b1;
        end
      endcase
    end
  end

  assign creq_addr = data_addr;

  spm_clock_gate u_creq_gate (
    .clk         (clk),
    .enable      ((state == S_CORE && data_edges == 2'd0) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (creq_clk)
  );

  always_ff @(posedge creq_clk) begin
    creq_wdata <= ahb_hwdata;
  end

  // SHADOW LOAD HANDSHAKE
  // Masters change only while give is low, so the core can sample them while it sees give high.
  assign update     = state == S_SHADOW && !give && data_settled;
  assign give_start = pull_ahb && !give && !update;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      give  <= 1'b0;
      dirty <= 1'b1;
    end else begin
      if (update) begin
        dirty <= 1'b1;
      end else if (give_start) begin
        dirty <= 1'b0;
      end

      if (give_start) begin
        give <= 1'b1;
      end else if (!pull_ahb) begin
        give <= 1'b0;
      end
    end
  end

  // MASTER REGISTERS
  logic [1:0] data_window;

  assign data_window = 2'(data_addr[5:4] - 2'd1);

  spm_clock_gate u_masters_gate (
    .clk         (clk),
    .enable      (update || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (masters_clk)
  );

  always_ff @(posedge masters_clk) begin
    if (!rst_n) begin
      base      <= '0;
      win_base  <= '0;
      win_limit <= '0;
      win_read  <= '0;
      win_write <= '0;
    end else if (data_addr[11:4] == 8'h00) begin
      base <= ahb_hwdata[BASE_BITS-1:0];
    end else begin
      case (data_addr[3:2])
        2'b00:   win_base[data_window]  <= ahb_hwdata[SLICE_LINE_BITS-1:0];
        2'b01:   win_limit[data_window] <= ahb_hwdata[SLICE_LINE_BITS-1:0];
        default: begin
          win_read[data_window]  <= ahb_hwdata[0];
          win_write[data_window] <= ahb_hwdata[1];
        end
      endcase
    end
  end

endmodule
