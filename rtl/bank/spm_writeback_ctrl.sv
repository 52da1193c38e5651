// Write-back and read-modify-write control, with its SRAM slot and check fields.
module spm_writeback_ctrl
  import spm_pkg::*;
  import spm_bank_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,

  // WCB STATE
  input  logic [WCB_ENTRIES-1:0]                      entry_valid,
  input  logic [WCB_ENTRIES-1:0]                      entry_locked,
  input  logic [WCB_ENTRIES-1:0]                      entry_filled,
  input  logic [WCB_ENTRIES-1:0]                      entry_full,
  input  logic [WCB_ENTRIES-1:0][7:0]                 entry_line,
  input  logic [WCB_ENTRIES-1:0][EPOCH_BITS-1:0]      entry_epoch,
  input  logic [WCB_ENTRIES-1:0][WORDS-1:0]           entry_touched,
  input  logic [WCB_ENTRIES-1:0][WORDS-1:0]           entry_partial,
  input  logic [WCB_ENTRIES*WCB_ENTRIES-1:0]          entry_older,    // bit N*i+j: i allocated before j
  input  logic                                        nearly_full,
  input  logic                                        full,

  // DRAIN
  input  logic                                        home_drain_valid,
  input  logic [EPOCH_BITS-1:0]                       home_drain_epoch,

  // REQUEST PIPELINE
  input  logic                                        activity,        // a request at a head or in SA
  input  logic                                        sram_read,       // a read head takes the next SRAM edge
  input  logic [1:0]                                  write_granted,   // per port
  input  logic [1:0][7:0]                             head_line,
  input  logic                                        sa_write,
  input  logic [7:0]                                  sa_line,
  input  logic                                        fill_valid,
  input  logic [WCB_ENTRIES-1:0]                      fill_select,

  // ARBITER CLAIMS
  output logic                                        reads_held,
  output logic                                        line_held_valid,
  output logic [7:0]                                  line_held,

  // WCB UPDATE
  output logic                                        lock_valid,
  output logic [WCB_ENTRIES-1:0]                      lock_select,
  output logic                                        release_valid,
  output logic [WCB_ENTRIES-1:0]                      release_select,

  // SRAM OPERATION
  output logic                                        op_valid,        // waits while a read is granted
  output logic                                        op_write,
  output logic                                        op_go,           // takes the next SRAM edge
  output logic [WCB_ENTRIES-1:0]                      op_select,
  output logic [7:0]                                  op_line,
  output logic [WORDS-1:0]                            op_word_enable,  // words written, or words read for an RMW
  input  logic [DATA_BITS-1:0]                        writeback_data,
  input  logic [WORDS*CHECK_BITS-1:0]                 writeback_check,
  input  logic [WORDS-1:0]                            writeback_poison,
  output logic [WORDS*CHECK_BITS-1:0]                 check_wdata,

  // HOME AGENT
  input  logic                                        home_inject_valid,
  input  logic [1:0]                                  home_inject_word,
  input  logic [CHECK_BITS-1:0]                       home_inject_mask,
  output logic                                        home_inject_done,
  output logic                                        home_ecc_poisoned,
  output logic [7:0]                                  home_poison_line,

  output logic                                        busy
);

  localparam int N = WCB_ENTRIES;

  // Write-backs in flight, not counting one whose SRAM write is in the operation register.
  localparam int MAX_IN_FLIGHT = 2;

  function automatic logic [N-1:0] oldest(input logic [N-1:0]   candidates,
                                          input logic [N*N-1:0] older);
    logic [N-1:0] result;
    for (int entry = 0; entry < N; entry++) begin
      result[entry] = candidates[entry];
      for (int other = 0; other < N; other++) begin
        if (other != entry && candidates[other] && older[N*other + entry]) begin
          result[entry] = 1'b0;
        end
      end
    end
    return result;
  endfunction

  function automatic logic [N-1:0] lowest(input logic [N-1:0] candidates);
    logic [N-1:0] result;
    result = '0;
    for (int entry = N - 1; entry >= 0; entry--) begin
      if (candidates[entry]) begin
        result = N'(1) << entry;
      end
    end
    return result;
  endfunction

  logic [N-1:0]           drain_match_q;
  logic [6:0]             idle_count_q;
  logic                   idle_reached;
  logic [N-1:0]           open_entry;
  logic [N-1:0]           wanted;
  logic [N-1:0]           urgent;
  logic [N-1:0]           first_pick;
  logic [N-1:0]           second_pick;

  logic [N-1:0]           first_select_q;
  logic [7:0]             first_line_q;
  logic                   first_full_q;
  logic [N-1:0]           second_select_q;
  logic [7:0]             second_line_q;
  logic                   second_full_q;

  logic                   first_ready;
  logic                   second_ready;
  logic                   target_ready;
  logic [N-1:0]           target_select;
  logic [7:0]             target_line;
  logic                   target_full;

  logic [N-1:0]           writing;
  logic [N-1:0]           pending;
  logic [N-1:0]           pending_select;
  logic                   any_pending;
  int                     in_flight;
  logic                   can_start;
  logic                   poison_room;
  logic [4:0]             poison_pending_q;
  logic                   op_waited_q;                  // the operation gave its SRAM edge to a read
  logic [2:0]             lost_q;
  logic [2:0]             lost_now;
  logic                   lost_near_q;                  // lost_q one below WRITEBACK_PATIENCE
  logic                   start_blocked;
  logic                   start_waiting;
  logic [2:0]             start_wait_q;
  logic                   start_hold_q;
  logic                   op_advance;
  logic                   issue_write;
  logic                   issue_start;
  logic [N-1:0]           issue_select;

  logic                   op_valid_q;
  logic                   op_write_q;
  logic [N-1:0]           op_select_q;
  logic [7:0]             op_line_q;
  logic [WORDS-1:0]       op_word_enable_q;

  // DRAIN LANDING
  logic                  drain_valid_q;
  logic [EPOCH_BITS-1:0] drain_epoch_q;

  always_ff @(posedge clk) begin
    drain_epoch_q <= home_drain_epoch;
  end

  // IDLE AND DRAIN TRIGGERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid_q <= 1'b0;
      idle_count_q  <= '0;
      drain_match_q <= '0;
    end else begin
      drain_valid_q <= home_drain_valid;
      if (activity) begin
        idle_count_q <= '0;
      end else if (!idle_reached) begin
        idle_count_q <= idle_count_q + 7'd1;
      end
      for (int entry = 0; entry < N; entry++) begin
        drain_match_q[entry] <= entry_valid[entry] & drain_valid_q
                                & epoch_not_after(entry_epoch[entry], drain_epoch_q);
      end
    end
  end

  assign idle_reached = (idle_count_q == 7'(WCB_IDLE_CYCLES));

  // TARGET ORDER
  // The next two entries to start are picked a cycle ahead, so that the start
  // decision only checks that its pick is still open.
  assign open_entry = entry_valid & ~entry_locked;
  assign wanted     = open_entry & (entry_full | drain_match_q | {N{nearly_full | idle_reached}});
  assign urgent     = open_entry & drain_match_q;

  always_comb begin
    logic [N-1:0] rest_wanted;
    logic [N-1:0] rest_urgent;
    first_pick  = (|urgent) ? oldest(urgent, entry_older) : oldest(wanted, entry_older);
    rest_wanted = wanted & ~first_pick;
    rest_urgent = urgent & ~first_pick;
    second_pick = (|rest_urgent) ? oldest(rest_urgent, entry_older) : oldest(rest_wanted, entry_older);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_select_q  <= '0;
      first_line_q    <= '0;
      first_full_q    <= 1'b0;
      second_select_q <= '0;
      second_line_q   <= '0;
      second_full_q   <= 1'b0;
    end else begin
      first_select_q  <= first_pick;
      second_select_q <= second_pick;
      first_line_q    <= '0;
      first_full_q    <= 1'b0;
      second_line_q   <= '0;
      second_full_q   <= 1'b0;
      for (int entry = 0; entry < N; entry++) begin
        if (first_pick[entry]) begin
          first_line_q   <= entry_line[entry];
          first_full_q   <= entry_full[entry];
        end
        if (second_pick[entry]) begin
          second_line_q   <= entry_line[entry];
          second_full_q   <= entry_full[entry];
        end
      end
    end
  end

  assign first_ready   = |(first_select_q & open_entry);
  assign second_ready  = |(second_select_q & open_entry);
  assign target_ready  = first_ready | second_ready;
  assign target_select = first_ready ? first_select_q : (second_ready ? second_select_q : '0);
  assign target_line   = first_ready ? first_line_q : second_line_q;
  assign target_full   = first_ready ? first_full_q : second_full_q;

  // STARTED WRITE-BACKS
  // An RMW may claim its write slot in the cycle its read data is merged.
  assign writing        = (op_valid_q & op_write_q) ? op_select_q : '0;
  assign pending        = (entry_locked & entry_filled & ~writing) | (fill_valid ? fill_select : '0);
  assign pending_select = lowest(pending);
  assign any_pending    = |pending;

  always_comb begin
    in_flight = 0;
    for (int entry = 0; entry < N; entry++) begin
      if (entry_locked[entry] && !writing[entry]) begin
        in_flight = in_flight + 1;
      end
    end
  end

  // RMW reads are spaced a cycle apart, so that their writes fall between them
  // and two RMWs in flight keep every SRAM cycle busy.
  // No write-back starts while the poison events still to report could not
  // take two more write-backs of four poisoned words each, so none is dropped.
  assign poison_room = (poison_pending_q <= 5'd23);
  assign can_start   = target_ready & (in_flight < MAX_IN_FLIGHT) & ~(op_valid_q & ~op_write_q & ~target_full)
                     & poison_room;

  // SRAM PRIORITY
  // The operation register holds the next SRAM access of a write-back, and a
  // read head that the arbiter may grant takes the SRAM edge instead. The
  // operation goes at the first edge that no read claims.
  assign op_go      = op_valid_q & ~sram_read;
  assign op_advance = ~op_valid_q | ~sram_read;
  assign lost_now   = op_waited_q ? lost_q + 3'd1 : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_waited_q <= 1'b0;
      lost_q      <= '0;
      lost_near_q <= 1'b0;
    end else begin
      op_waited_q <= op_valid_q & sram_read;
      lost_q      <= lost_now;
      lost_near_q <= (lost_now == 3'(WRITEBACK_PATIENCE - 1));
    end
  end

  assign reads_held = op_valid_q & (full | (op_waited_q & lost_near_q));

  // START PATIENCE
  // A write-back kept from starting only by writes to its own line counts those
  // cycles. At the limit the arbiter holds further writes to the line until the
  // write-back starts, since merging writes could otherwise hold it off without end.
  assign start_waiting = ~any_pending & can_start & start_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n || !start_waiting) begin
      start_wait_q <= '0;
      start_hold_q <= 1'b0;
    end else if (!start_hold_q) begin
      start_wait_q <= start_wait_q + 3'd1;
      start_hold_q <= (start_wait_q == 3'(WRITEBACK_PATIENCE - 1));
    end
  end

  assign line_held_valid = (reads_held | start_hold_q) & ~any_pending & can_start;
  assign line_held       = target_line;

  // ISSUE
  // Each head is compared with the target while the arbiter decides, and the
  // grant picks the result. A write-back starts when its operation enters the
  // register, which it may do while a read takes the SRAM.
  assign start_blocked = (sa_write & (sa_line == target_line))
                       | (write_granted[0] & (head_line[0] == target_line))
                       | (write_granted[1] & (head_line[1] == target_line));
  assign issue_write   = any_pending & op_advance;
  assign issue_start   = ~any_pending & can_start & ~start_blocked & op_advance;
  assign issue_select  = issue_write ? pending_select : target_select;

  assign lock_valid  = issue_start;
  assign lock_select = target_select;

  // The late issue decision only steers the last mux into the operation register.
  logic [7:0]       pending_line;
  logic [WORDS-1:0] pending_touched;
  logic [WORDS-1:0] target_touched;
  logic [WORDS-1:0] target_partial;

  always_comb begin
    pending_line    = '0;
    pending_touched = '0;
    target_touched  = '0;
    target_partial  = '0;
    for (int entry = 0; entry < N; entry++) begin
      if (pending_select[entry]) begin
        pending_line    = pending_line | entry_line[entry];
        pending_touched = pending_touched | entry_touched[entry];
      end
      if (target_select[entry]) begin
        target_touched = target_touched | entry_touched[entry];
        target_partial = target_partial | entry_partial[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid_q       <= 1'b0;
      op_write_q       <= 1'b0;
      op_select_q      <= '0;
      op_line_q        <= '0;
      op_word_enable_q <= '0;
    end else if (op_advance) begin
      op_valid_q       <= issue_write | issue_start;
      op_write_q       <= issue_write | (issue_start & target_full);
      op_select_q      <= (issue_write | issue_start) ? issue_select : '0;
      op_line_q        <= issue_write ? pending_line : target_line;
      op_word_enable_q <= issue_write ? pending_touched : (target_full ? target_touched : target_partial);
    end
  end

  assign op_valid       = op_valid_q;
  assign op_write       = op_write_q;
  assign op_select      = op_select_q;
  assign op_line        = op_line_q;
  assign op_word_enable = op_word_enable_q;

  // The entry is free at the edge where the SRAM samples its write.
  assign release_valid  = op_go & op_write_q;
  assign release_select = op_select_q;

  // CHECK FIELDS
  logic                   inject_valid_q;
  logic [1:0]             inject_word_q;
  logic [CHECK_BITS-1:0]  inject_mask_q;
  logic                   inject_used_q;
  logic                   inject_armed;
  logic                   inject_apply;

  // The mask is applied to a waiting write too, since the SRAM takes it only when the write goes.
  assign inject_armed = op_valid_q & op_write_q & inject_valid_q & ~inject_used_q;
  assign inject_apply = inject_armed & op_go;

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    logic [CHECK_BITS-1:0] fresh;
    logic [CHECK_BITS-1:0] field;
    logic [CHECK_BITS-1:0] poison_flip;

    spm_ecc_encode u_encode (
      .data  (writeback_data[WORD_BITS*word +: WORD_BITS]),
      .check (fresh)
    );

    // Poison inverts check bits 0 and 1, which no single error can produce.
    assign poison_flip = {{(CHECK_BITS-2){1'b0}}, {2{writeback_poison[word]}}};
    assign field       = op_word_enable_q[word] ? fresh ^ poison_flip
                                                : writeback_check[CHECK_BITS*word +: CHECK_BITS];

    assign check_wdata[CHECK_BITS*word +: CHECK_BITS] =
      field ^ ((inject_armed && inject_word_q == 2'(word)) ? inject_mask_q : '0);
  end

  // INJECTION
  // The used flag holds until the top drops its request, so one arming injects once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_valid_q   <= 1'b0;
      inject_word_q    <= '0;
      inject_mask_q    <= '0;
      inject_used_q    <= 1'b0;
      home_inject_done <= 1'b0;
    end else begin
      inject_valid_q   <= home_inject_valid;
      inject_word_q    <= home_inject_word;
      inject_mask_q    <= home_inject_mask;
      inject_used_q    <= inject_valid_q & (inject_used_q | inject_apply);
      home_inject_done <= inject_apply;
    end
  end

  // POISON EVENTS
  // One pulse per poisoned word, so a write-back that poisons several words
  // reports them on consecutive cycles.
  logic [2:0] poison_words;
  logic [5:0] poison_total;
  logic [4:0] poison_next_went;
  logic [4:0] poison_next_waited;

  function automatic logic [4:0] poison_left(input logic [5:0] total);
    if (total == '0) begin
      return '0;
    end else if (total > 6'd32) begin
      return 5'd31;
    end else begin
      return 5'(total - 6'd1);
    end
  endfunction

  always_comb begin
    poison_words = '0;
    for (int word = 0; word < WORDS; word++) begin
      if (op_valid_q && op_write_q && op_word_enable_q[word] && writeback_poison[word]) begin
        poison_words = poison_words + 3'd1;
      end
    end
  end

  assign poison_total       = {1'b0, poison_pending_q} + {3'b000, poison_words};
  assign poison_next_went   = poison_left(poison_total);
  assign poison_next_waited = poison_left({1'b0, poison_pending_q});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poison_pending_q  <= '0;
      home_ecc_poisoned <= 1'b0;
      home_poison_line  <= '0;
    end else begin
      if (op_go) begin
        home_ecc_poisoned <= (poison_total != '0);
        poison_pending_q  <= poison_next_went;
      end else begin
        home_ecc_poisoned <= (poison_pending_q != '0);
        poison_pending_q  <= poison_next_waited;
      end
      if (op_go && poison_words != '0) begin
        home_poison_line <= op_line_q;
      end
    end
  end

  assign busy = op_valid_q | (|entry_locked) | (poison_pending_q != '0) | home_ecc_poisoned
              | home_inject_done | inject_used_q;

endmodule
