// Home agent: global epoch, fences, FLUSH, bank epochs, ECC counters and core registers.
module spm_home_agent
  import spm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // EPOCH
  output logic [EPOCH_BITS-1:0]               epoch,              // global epoch E
  input  logic [EPOCH_BITS-1:0]               local_bus_epoch,
  input  logic [EPOCH_BITS-1:0]               remote_bus_epoch,
  output logic                                fence_pending,      // a fence or FLUSH is outstanding

  // LOCAL FENCES
  input  logic                                local_fence_valid,
  output logic                                local_fence_ready,
  input  logic [TAG_BITS-1:0]                 local_fence_tag,
  output logic                                local_fdone_valid,
  input  logic                                local_fdone_ready,
  output logic [TAG_BITS-1:0]                 local_fdone_tag,

  // REMOTE FENCES
  input  logic                                remote_fence_valid,
  output logic                                remote_fence_ready,
  input  logic [TAG_BITS-1:0]                 remote_fence_tag,
  output logic                                remote_fdone_valid,
  input  logic                                remote_fdone_ready,
  output logic [TAG_BITS-1:0]                 remote_fdone_tag,

  // BANKS
  input  logic [BANKS-1:0]                    bank_epoch_valid,
  input  logic [BANKS-1:0][EPOCH_BITS-1:0]    bank_epoch,
  output logic                                drain_valid,
  output logic [EPOCH_BITS-1:0]               drain_epoch,
  input  logic [BANKS-1:0]                    bank_ecc_corrected,
  input  logic [BANKS-1:0]                    bank_ecc_uncorrectable,
  input  logic [BANKS-1:0]                    bank_ecc_poisoned,
  input  logic [BANKS-1:0][7:0]               bank_poison_line,
  output logic [BANKS-1:0]                    inject_valid,
  output logic [1:0]                          inject_word,
  output logic [CHECK_BITS-1:0]               inject_mask,
  input  logic [BANKS-1:0]                    bank_inject_done,

  // CORE REGISTER PORT
  input  logic                                creg_valid,
  input  logic                                creg_write,
  input  logic [11:0]                         creg_addr,
  input  logic [31:0]                         creg_wdata,
  output logic                                creg_done,
  output logic [31:0]                         creg_rdata,
  output logic                                creg_error
);

  localparam int PORTS       = 2;
  localparam int SLOT_BITS   = $clog2(FENCES_PER_PORT);
  localparam int COUNT_BITS  = $clog2(FENCES_PER_PORT + 1);
  localparam int BUS_HISTORY = 3;                                  // this cycle and the two before
  localparam int SPAN_LIMIT  = 64;

  localparam logic [11:0] REG_EPOCH             = 12'h050;
  localparam logic [11:0] REG_FLUSH             = 12'h054;
  localparam logic [11:0] REG_BANK_EPOCH_LO     = 12'h058;
  localparam logic [11:0] REG_BANK_EPOCH_HI     = 12'h05C;
  localparam logic [11:0] REG_ECC_CORRECTED     = 12'h060;
  localparam logic [11:0] REG_ECC_UNCORRECTABLE = 12'h064;
  localparam logic [11:0] REG_ECC_POISONED      = 12'h068;
  localparam logic [11:0] REG_ECC_POISON_LINE   = 12'h06C;
  localparam logic [11:0] REG_ECC_INJECT        = 12'h070;

  // Serial-number order, exact while every live epoch is less than 128 behind E. The span
  // limit below keeps them under SPAN_LIMIT + 4.
  function automatic logic epoch_after(input logic [EPOCH_BITS-1:0] a, input logic [EPOCH_BITS-1:0] b);
    logic [EPOCH_BITS-1:0] distance;
    distance = a - b;
    return (distance != '0) && !distance[EPOCH_BITS-1];
  endfunction

  function automatic logic [EPOCH_BITS-1:0] epoch_oldest(input logic [EPOCH_BITS-1:0] a, input logic [EPOCH_BITS-1:0] b);
    return epoch_after(a, b) ? b : a;
  endfunction

  function automatic logic [4:0] count_ones(input logic [BANKS-1:0] pulses);
    logic [4:0] total;
    total = '0;
    for (int b = 0; b < BANKS; b++) begin
      total = total + 5'(pulses[b]);
    end
    return total;
  endfunction

  function automatic logic [15:0] add_saturating(input logic [15:0] count, input logic [4:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(increment);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // REGISTER REQUEST
  // The request is registered on arrival and decoded the cycle after. The
  // bridge sits beside the AHB slave, too far for its registers to reach the
  // read mux in one cycle.
  logic        request_valid;
  logic        request_write;
  logic [11:0] request_addr;
  // Only the fields of FLUSH and ECC_INJECT are written.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] request_wdata;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= creg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (creg_valid) begin
      request_write <= creg_write;
      request_addr  <= creg_addr;
      request_wdata <= creg_wdata;
    end
  end

  // REGISTER PORT DECODE
  logic request_take_write;
  logic flush_start;
  logic inject_write;

  assign request_take_write = request_valid & request_write;
  assign flush_start        = request_take_write & (request_addr == REG_FLUSH) & request_wdata[0];
  assign inject_write       = request_take_write & (request_addr == REG_ECC_INJECT);

  // BUS EPOCH HISTORY
  // A write on a bus in cycle c is in the bank's landing register from edge
  // c+1, in the bank's report register from c+2 and in the report here from
  // c+3. The bus epochs cover it in cycles c to c+2.
  logic [EPOCH_BITS-1:0] bus_past    [PORTS][BUS_HISTORY-1];
  logic [EPOCH_BITS-1:0] bus_history [PORTS][BUS_HISTORY];

  always_comb begin
    bus_history[0][0] = local_bus_epoch;
    bus_history[1][0] = remote_bus_epoch;
    for (int p = 0; p < PORTS; p++) begin
      for (int h = 1; h < BUS_HISTORY; h++) begin
        bus_history[p][h] = bus_past[p][h-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      for (int h = 0; h < BUS_HISTORY - 1; h++) begin
        if (!rst_n) begin
          bus_past[p][h] <= '0;
        end else begin
          bus_past[p][h] <= bus_history[p][h];
        end
      end
    end
  end

  // BANK REPORTS
  logic [BANKS-1:0]                 report_valid;
  logic [BANKS-1:0][EPOCH_BITS-1:0] report_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= '0;
      report_epoch <= '0;
    end else begin
      report_valid <= bank_epoch_valid;
      report_epoch <= bank_epoch;
    end
  end

  // Every bank's epoch has passed e when each bus epoch and each valid
  // report is after e, which needs no minimum on the completion path.
  function automatic logic all_passed(input logic [EPOCH_BITS-1:0] fence_epoch);
    logic passed;
    passed = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      for (int h = 0; h < BUS_HISTORY; h++) begin
        passed = passed & epoch_after(bus_history[p][h], fence_epoch);
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      passed = passed & (~report_valid[b] | epoch_after(report_epoch[b], fence_epoch));
    end
    return passed;
  endfunction

  // FENCE QUEUES
  logic [PORTS-1:0]                 fence_valid;
  logic [PORTS-1:0]                 fence_ready;
  logic [PORTS-1:0][TAG_BITS-1:0]   fence_tag;
  logic [PORTS-1:0]                 fdone_ready;
  logic [PORTS-1:0]                 fence_take;
  logic [PORTS-1:0]                 fdone_take;
  logic [PORTS-1:0]                 fence_done;             // head has passed its epoch
  logic [PORTS-1:0]                 head_passed;
  logic [PORTS-1:0]                 head_passed_q;          // same head, one cycle before
  logic [PORTS-1:0]                 queue_busy;
  logic [PORTS-1:0][EPOCH_BITS-1:0] head_epoch;
  logic [PORTS-1:0][TAG_BITS-1:0]   head_tag;
  logic [SLOT_BITS-1:0]             queue_head  [PORTS];
  logic [SLOT_BITS-1:0]             queue_tail  [PORTS];
  logic [COUNT_BITS-1:0]            queue_count [PORTS];
  logic [EPOCH_BITS-1:0]            slot_epoch  [PORTS][FENCES_PER_PORT];
  logic [TAG_BITS-1:0]              slot_tag    [PORTS][FENCES_PER_PORT];

  assign fence_valid = {remote_fence_valid, local_fence_valid};
  assign fence_tag   = {remote_fence_tag, local_fence_tag};
  assign fdone_ready = {remote_fdone_ready, local_fdone_ready};

  logic span_far_q;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      fence_ready[p] = (queue_count[p] != COUNT_BITS'(FENCES_PER_PORT)) & ~span_far_q;
      fence_take[p]  = fence_valid[p] & fence_ready[p];
      fdone_take[p]  = fence_done[p] & fdone_ready[p];
      queue_busy[p]  = queue_count[p] != '0;
      head_epoch[p]  = slot_epoch[p][queue_head[p]];
      head_tag[p]    = slot_tag[p][queue_head[p]];
      head_passed[p] = queue_busy[p] & all_passed(head_epoch[p]);
    end
  end

  // The head's result is registered before it sets the completion flag, so
  // completion uses a snapshot one cycle old. A result is dropped when its
  // head leaves in the same cycle.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!rst_n) begin
        queue_head[p]    <= '0;
        queue_tail[p]    <= '0;
        queue_count[p]   <= '0;
        fence_done[p]    <= 1'b0;
        head_passed_q[p] <= 1'b0;
      end else begin
        head_passed_q[p] <= head_passed[p] & ~fdone_take[p];
        if (fence_take[p]) begin
          queue_tail[p] <= queue_tail[p] + 1'b1;
        end
        if (fdone_take[p]) begin
          queue_head[p] <= queue_head[p] + 1'b1;
          fence_done[p] <= 1'b0;
        end else if (head_passed_q[p]) begin
          fence_done[p] <= 1'b1;
        end
        queue_count[p] <= queue_count[p] + COUNT_BITS'(fence_take[p]) - COUNT_BITS'(fdone_take[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (fence_take[p]) begin
        slot_epoch[p][queue_tail[p]] <= epoch;
        slot_tag[p][queue_tail[p]]   <= fence_tag[p];
      end
    end
  end

  assign local_fence_ready  = fence_ready[0];
  assign remote_fence_ready = fence_ready[1];
  assign local_fdone_valid  = fence_done[0];
  assign remote_fdone_valid = fence_done[1];
  assign local_fdone_tag    = head_tag[0];
  assign remote_fdone_tag   = head_tag[1];

  // FLUSH
  logic                  flush_request;             // written, waiting for the span
  logic                  flush_go;
  logic                  flush_pending;
  logic [EPOCH_BITS-1:0] flush_epoch;

  assign flush_go = (flush_start | flush_request) & ~span_far_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_request <= 1'b0;
    end else begin
      flush_request <= (flush_start | flush_request) & span_far_q;
    end
  end

  // A FLUSH started while one is outstanding takes the new epoch, which
  // covers every write that the older one waited for.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      flush_epoch   <= '0;
    end else if (flush_go) begin
      flush_pending <= 1'b1;
      flush_epoch   <= epoch;
    end else if (flush_pending && all_passed(flush_epoch)) begin
      flush_pending <= 1'b0;
    end
  end

  // GLOBAL EPOCH
  // Fences of both ports and a FLUSH in one cycle share one epoch.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= '0;
    end else if ((fence_take != '0) || flush_go) begin
      epoch <= epoch + 1'b1;
    end
  end

  assign fence_pending = (queue_busy != '0) | flush_pending | flush_request;

  // DRAIN EPOCH
  logic                  oldest_valid;
  logic [EPOCH_BITS-1:0] oldest_epoch;

  always_comb begin
    oldest_valid = flush_pending;
    oldest_epoch = flush_epoch;
    for (int p = 0; p < PORTS; p++) begin
      if (queue_busy[p]) begin
        oldest_epoch = oldest_valid ? epoch_oldest(oldest_epoch, head_epoch[p]) : head_epoch[p];
        oldest_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_epoch <= '0;
    end else begin
      drain_valid <= oldest_valid;
      drain_epoch <= oldest_epoch;
    end
  end

  // BANK EPOCHS FOR READBACK
  // The readback takes every term at one cycle T (the twice-registered report and
  // the bus epochs of T, T-1 and T-2) as its distance back from E at T, and finds
  // the largest over two register stages, so a read shows the bank epoch of two
  // cycles before. Bank epochs never move back, since every new write carries E,
  // so the value read is never later than the current one. Fence and FLUSH
  // completion do not use this minimum.
  function automatic logic [EPOCH_BITS-1:0] age_largest(input logic [EPOCH_BITS-1:0] a,
                                                        input logic [EPOCH_BITS-1:0] b,
                                                        input logic [EPOCH_BITS-1:0] c);
    logic a_over_b;
    logic a_over_c;
    logic b_over_c;
    a_over_b = a >= b;
    a_over_c = a >= c;
    b_over_c = b >= c;
    if (a_over_b && a_over_c) begin
      return a;
    end else if (!a_over_b && b_over_c) begin
      return b;
    end
    return c;
  endfunction

  logic [PORTS-1:0][EPOCH_BITS-1:0] bus_age_q;              // per port, oldest of the three cycles
  logic [BANKS-1:0][EPOCH_BITS-1:0] report_age_q;           // zero for an empty bank
  logic [BANKS-1:0][EPOCH_BITS-1:0] bank_age_q;
  logic [EPOCH_BITS-1:0]            snapshot_epoch_q;
  logic [EPOCH_BITS-1:0]            view_epoch_q;           // E at T, aligned with bank_age_q
  logic [BANKS-1:0][EPOCH_BITS-1:0] bank_view;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_age_q        <= '0;
      report_age_q     <= '0;
      snapshot_epoch_q <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        bus_age_q[p] <= age_largest(epoch - bus_history[p][0], epoch - bus_history[p][1], epoch - bus_history[p][2]);
      end
      for (int b = 0; b < BANKS; b++) begin
        report_age_q[b] <= report_valid[b] ? epoch - report_epoch[b] : '0;
      end
      snapshot_epoch_q <= epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_age_q   <= '0;
      view_epoch_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_age_q[b] <= age_largest(report_age_q[b], bus_age_q[0], bus_age_q[1]);
      end
      view_epoch_q <= snapshot_epoch_q;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_view[b] = view_epoch_q - bank_age_q[b];
    end
  end

  // EPOCH SPAN
  // E stops while a live epoch is SPAN_LIMIT or more behind it: fences wait at the ports and a
  // FLUSH write waits as a request. A queue's head is its oldest fence, done or not. The bank
  // ages lag E by two cycles and the flag by one more, so E runs at most SPAN_LIMIT + 3 ahead
  // of any live epoch.
  logic span_far;

  always_comb begin
    span_far = flush_pending && (EPOCH_BITS'(epoch - flush_epoch) >= EPOCH_BITS'(SPAN_LIMIT));
    for (int p = 0; p < PORTS; p++) begin
      span_far = span_far | (queue_busy[p] && (EPOCH_BITS'(epoch - head_epoch[p]) >= EPOCH_BITS'(SPAN_LIMIT)));
    end
    for (int b = 0; b < BANKS; b++) begin
      span_far = span_far | (bank_age_q[b] >= EPOCH_BITS'(SPAN_LIMIT));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      span_far_q <= 1'b0;
    end else begin
      span_far_q <= span_far;
    end
  end

  // ECC EVENTS
  logic [BANKS-1:0]           corrected_q;
  logic [BANKS-1:0]           uncorrectable_q;
  logic [BANKS-1:0]           poisoned_q;
  logic [SLICE_LINE_BITS-1:0] poison_pick;
  logic [SLICE_LINE_BITS-1:0] poison_pick_q;
  logic [15:0]                corrected_count;
  logic [15:0]                uncorrectable_count;
  logic [15:0]                poisoned_count;
  logic [SLICE_LINE_BITS-1:0] poison_line;
  logic                       poison_seen;

  // The lowest bank wins when several report a poisoned write in one cycle.
  always_comb begin
    poison_pick = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (bank_ecc_poisoned[b]) begin
        poison_pick = {bank_poison_line[b], 3'(b)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_q         <= '0;
      uncorrectable_q     <= '0;
      poisoned_q          <= '0;
      poison_pick_q       <= '0;
      corrected_count     <= '0;
      uncorrectable_count <= '0;
      poisoned_count      <= '0;
      poison_line         <= '0;
      poison_seen         <= 1'b0;
    end else begin
      corrected_q         <= bank_ecc_corrected;
      uncorrectable_q     <= bank_ecc_uncorrectable;
      poisoned_q          <= bank_ecc_poisoned;
      poison_pick_q       <= poison_pick;
      corrected_count     <= add_saturating(corrected_count, count_ones(corrected_q));
      uncorrectable_count <= add_saturating(uncorrectable_count, count_ones(uncorrectable_q));
      poisoned_count      <= add_saturating(poisoned_count, count_ones(poisoned_q));
      if (poisoned_q != '0) begin
        poison_line <= poison_pick_q;
        poison_seen <= 1'b1;
      end
    end
  end

  // ERROR INJECTION
  logic       inject_armed;
  logic       inject_armed_next;
  logic       inject_applied;
  logic [2:0] inject_bank;
  logic [2:0] inject_bank_next;

  assign inject_applied = (bank_inject_done & inject_valid) != '0;

  always_comb begin
    inject_armed_next = inject_armed;
    inject_bank_next  = inject_bank;
    if (inject_write) begin
      inject_armed_next = request_wdata[31];
      inject_bank_next  = request_wdata[12:10];
    end else if (inject_applied) begin
      inject_armed_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_armed <= 1'b0;
      inject_bank  <= '0;
      inject_word  <= '0;
      inject_mask  <= '0;
      inject_valid <= '0;
    end else begin
      inject_armed <= inject_armed_next;
      inject_bank  <= inject_bank_next;
      if (inject_write) begin
        inject_word <= request_wdata[9:8];
        inject_mask <= request_wdata[7:0];
      end
      // The valid drops for one cycle after every injection, even when a new
      // arming arrives with the done pulse, because the bank injects once per
      // rise of its valid.
      for (int b = 0; b < BANKS; b++) begin
        inject_valid[b] <= inject_armed_next && !inject_applied && (inject_bank_next == 3'(b));
      end
    end
  end

  // REGISTER READ
  logic [31:0] read_value;
  logic        read_known;

  always_comb begin
    read_value = '0;
    read_known = 1'b1;
    case (request_addr)
      REG_EPOCH:             read_value = 32'(epoch);
      REG_FLUSH:             read_value = {16'b0, flush_epoch, 7'b0, flush_pending | flush_request};
      REG_BANK_EPOCH_LO:     read_value = {bank_view[3], bank_view[2], bank_view[1], bank_view[0]};
      REG_BANK_EPOCH_HI:     read_value = {bank_view[7], bank_view[6], bank_view[5], bank_view[4]};
      REG_ECC_CORRECTED:     read_value = 32'(corrected_count);
      REG_ECC_UNCORRECTABLE: read_value = 32'(uncorrectable_count);
      REG_ECC_POISONED:      read_value = 32'(poisoned_count);
      REG_ECC_POISON_LINE:   read_value = {poison_seen, 20'b0, poison_line};
      REG_ECC_INJECT:        read_value = {inject_armed, 18'b0, inject_bank, inject_word, inject_mask};
      default:               read_known = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      creg_done  <= 1'b0;
      creg_error <= 1'b0;
      creg_rdata <= '0;
    end else begin
      creg_done  <= request_valid;
      creg_error <= request_valid & ~read_known;
      if (request_valid) begin
        creg_rdata <= request_write ? '0 : read_value;
      end
    end
  end

endmodule
