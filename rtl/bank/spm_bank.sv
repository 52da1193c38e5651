// Bank partition: 256 lines with SEC-DED, a write-combining buffer and two request ports.
module spm_bank
  import spm_pkg::*;
  import spm_bank_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,         // connected by scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_SCAN_CHAINS-1:0] scan_out,

  // LOCAL PORT
  input  logic                        local_req_valid,
  input  logic [1:0]                  local_req_op,
  input  logic [7:0]                  local_req_line,
  input  logic [DATA_BITS-1:0]        local_req_wdata,
  input  logic [LINE_BYTES-1:0]       local_req_be,
  input  logic [TAG_BITS-1:0]         local_req_tag,
  input  logic [EPOCH_BITS-1:0]       local_req_epoch,
  output logic                        local_req_credit,
  output logic                        local_rsp_valid,
  input  logic                        local_rsp_ready,
  output logic [1:0]                  local_rsp_op,
  output logic [DATA_BITS-1:0]        local_rsp_rdata,
  output logic [TAG_BITS-1:0]         local_rsp_tag,
  output logic [1:0]                  local_rsp_status,

  // REMOTE PORT
  input  logic                        remote_req_valid,
  input  logic [1:0]                  remote_req_op,
  input  logic [7:0]                  remote_req_line,
  input  logic [DATA_BITS-1:0]        remote_req_wdata,
  input  logic [LINE_BYTES-1:0]       remote_req_be,
  input  logic [TAG_BITS-1:0]         remote_req_tag,
  input  logic [EPOCH_BITS-1:0]       remote_req_epoch,
  output logic                        remote_req_credit,
  output logic                        remote_rsp_valid,
  input  logic                        remote_rsp_ready,
  output logic [1:0]                  remote_rsp_op,
  output logic [DATA_BITS-1:0]        remote_rsp_rdata,
  output logic [TAG_BITS-1:0]         remote_rsp_tag,
  output logic [1:0]                  remote_rsp_status,

  // HOME AGENT
  input  logic                        home_drain_valid,
  input  logic [EPOCH_BITS-1:0]       home_drain_epoch,
  output logic                        home_epoch_valid,
  output logic [EPOCH_BITS-1:0]       home_epoch,
  output logic                        home_wcb_empty,
  output logic                        home_busy,
  output logic                        home_ecc_corrected,
  output logic                        home_ecc_uncorrectable,
  output logic                        home_ecc_poisoned,
  output logic [7:0]                  home_poison_line,
  input  logic                        home_inject_valid,
  input  logic [1:0]                  home_inject_word,
  input  logic [CHECK_BITS-1:0]       home_inject_mask,
  output logic                        home_inject_done
);

  localparam int N = WCB_ENTRIES;

  assign scan_out = '0;

  // RESET LANDING
  // rst_n is sampled at the pin like every other input, and this register
  // drives the partition's own reset tree.
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // INPUT QUEUES
  logic [1:0]                                       head_valid;
  logic [1:0]                                       head_write;
  logic [1:0][7:0]                                  head_line;
  logic [1:0][DATA_BITS-1:0]                        head_wdata;
  logic [1:0][LINE_BYTES-1:0]                       head_be;
  logic [1:0][TAG_BITS-1:0]                         head_tag;
  logic [1:0][EPOCH_BITS-1:0]                       head_epoch;
  logic [1:0]                                       queue_busy;
  logic [1:0][BANK_QUEUE_DEPTH-1:0]                 held_write;
  logic [1:0][BANK_QUEUE_DEPTH-1:0][EPOCH_BITS-1:0] held_epoch;
  logic [1:0]                                       grant;

  spm_bank_input_queue u_local_queue (
    .clk        (clk),
    .rst_n      (reset_n_q),
    .scan_en    (scan_en),
    .req_valid  (local_req_valid),
    .req_op     (local_req_op),
    .req_line   (local_req_line),
    .req_wdata  (local_req_wdata),
    .req_be     (local_req_be),
    .req_tag    (local_req_tag),
    .req_epoch  (local_req_epoch),
    .req_credit (local_req_credit),
    .head_grant (grant[0]),
    .head_valid (head_valid[0]),
    .head_write (head_write[0]),
    .head_line  (head_line[0]),
    .head_wdata (head_wdata[0]),
    .head_be    (head_be[0]),
    .head_tag   (head_tag[0]),
    .head_epoch (head_epoch[0]),
    .busy       (queue_busy[0]),
    .held_write (held_write[0]),
    .held_epoch (held_epoch[0])
  );

  spm_bank_input_queue u_remote_queue (
    .clk        (clk),
    .rst_n      (reset_n_q),
    .scan_en    (scan_en),
    .req_valid  (remote_req_valid),
    .req_op     (remote_req_op),
    .req_line   (remote_req_line),
    .req_wdata  (remote_req_wdata),
    .req_be     (remote_req_be),
    .req_tag    (remote_req_tag),
    .req_epoch  (remote_req_epoch),
    .req_credit (remote_req_credit),
    .head_grant (grant[1]),
    .head_valid (head_valid[1]),
    .head_write (head_write[1]),
    .head_line  (head_line[1]),
    .head_wdata (head_wdata[1]),
    .head_be    (head_be[1]),
    .head_tag   (head_tag[1]),
    .head_epoch (head_epoch[1]),
    .busy       (queue_busy[1]),
    .held_write (held_write[1]),
    .held_epoch (held_epoch[1])
  );

  // WIRES BETWEEN UNITS
  logic [N-1:0]                   entry_valid;
  logic [N-1:0]                   entry_locked;
  logic [N-1:0]                   entry_filled;
  logic [N-1:0]                   entry_full;
  logic [N-1:0][7:0]              entry_line;
  logic [N-1:0][EPOCH_BITS-1:0]   entry_epoch;
  logic [N-1:0][WORDS-1:0]        entry_touched;
  logic [N-1:0][WORDS-1:0]        entry_partial;
  logic [N*N-1:0]                 entry_older;
  logic                           wcb_nearly_full;
  logic                           wcb_full;
  logic                           allocate_room;
  logic [1:0][N-1:0]              head_match;
  logic [1:0][N-1:0]              head_hit;

  logic                           reads_held;
  logic                           line_held_valid;
  logic [7:0]                     line_held;
  logic                           lock_valid;
  logic [N-1:0]                   lock_select;
  logic                           release_valid;
  logic [N-1:0]                   release_select;
  logic                           op_valid;
  logic                           op_write;
  logic                           op_go;
  logic [N-1:0]                   op_select;
  logic [7:0]                     op_line;
  logic [WORDS-1:0]               op_word_enable;
  logic [DATA_BITS-1:0]           writeback_data;
  logic [WORDS*CHECK_BITS-1:0]    writeback_check;
  logic [WORDS-1:0]               writeback_poison;
  logic [WORDS*CHECK_BITS-1:0]    check_wdata;
  logic                           writeback_busy;

  logic [1:0]                     response_room;
  logic [1:0]                     response_busy;
  logic                           sram_read;
  logic                           sram_read_remote;

  // ARBITER
  spm_bank_arbiter u_arbiter (
    .clk              (clk),
    .rst_n            (reset_n_q),
    .head_valid       (head_valid),
    .head_write       (head_write),
    .head_line        (head_line),
    .response_room    (response_room),
    .head_match       (head_match),
    .entry_locked     (entry_locked),
    .allocate_room    (allocate_room),
    .op_valid         (op_valid),
    .reads_held       (reads_held),
    .line_held_valid  (line_held_valid),
    .line_held        (line_held),
    .grant            (grant),
    .sram_read        (sram_read),
    .sram_read_remote (sram_read_remote)
  );


  logic                  read_granted;
  logic [1:0]            write_granted;
  logic [7:0]            granted_line;
  logic [N-1:0]          granted_hit;

  assign read_granted  = |(grant & ~head_write);
  assign write_granted = grant & head_write;
  assign granted_line  = grant[1] ? head_line[1] : head_line[0];
  assign granted_hit   = grant[1] ? head_hit[1] : head_hit[0];

  // SA REGISTER
  // The granted request, its WCB hit index and the SRAM access of the edge.
  logic                  sa_valid_q;
  logic                  sa_remote_q;
  logic                  sa_write_q;
  logic [7:0]            sa_line_q;
  logic [DATA_BITS-1:0]  sa_wdata_q;
  logic [LINE_BYTES-1:0] sa_be_q;
  logic [TAG_BITS-1:0]   sa_tag_q;
  logic [EPOCH_BITS-1:0] sa_epoch_q;
  logic [N-1:0]          sa_hit_q;
  logic                  sa_read_q;         // RD takes the SRAM data
  logic                  sa_rmw_q;          // for a write-back
  logic [N-1:0]          sa_select_q;       // entry whose bytes RD takes
  logic                  sa_clk;
  logic                  sa_select_clk;
  logic                  sa_write;
  logic                  op_read_go;

  assign op_read_go = op_go & ~op_write;

  spm_clock_gate u_sa_gate (
    .clk         (clk),
    .enable      (|grant | ~reset_n_q),
    .test_enable (scan_en),
    .gated_clk   (sa_clk)
  );

  spm_clock_gate u_sa_select_gate (
    .clk         (clk),
    .enable      (|grant | op_valid | ~reset_n_q),
    .test_enable (scan_en),
    .gated_clk   (sa_select_clk)
  );

  always_ff @(posedge sa_clk) begin
    sa_remote_q <= grant[1];
    sa_write_q  <= grant[1] ? head_write[1] : head_write[0];
    sa_line_q   <= granted_line;
    sa_wdata_q  <= grant[1] ? head_wdata[1] : head_wdata[0];
    sa_be_q     <= grant[1] ? head_be[1] : head_be[0];
    sa_tag_q    <= grant[1] ? head_tag[1] : head_tag[0];
    sa_epoch_q  <= grant[1] ? head_epoch[1] : head_epoch[0];
    sa_hit_q    <= granted_hit;
  end

  always_ff @(posedge sa_select_clk) begin
    sa_select_q <= read_granted ? granted_hit : op_select;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      sa_valid_q <= 1'b0;
      sa_read_q  <= 1'b0;
      sa_rmw_q   <= 1'b0;
    end else begin
      sa_valid_q <= |grant;
      sa_read_q  <= read_granted | op_read_go;
      sa_rmw_q   <= op_read_go;
    end
  end

  assign sa_write = sa_valid_q & sa_write_q;

  // WRITE-COMBINING BUFFER
  logic [DATA_BITS-1:0]        forward_data;
  logic [LINE_BYTES-1:0]       forward_valid;
  logic                        fill_valid;
  logic [N-1:0]                rd_select_q;
  logic [DATA_BITS-1:0]        corrected;
  logic [WORDS*CHECK_BITS-1:0] rd_raw_check_q;
  logic [WORDS-1:0]            word_partial;
  logic [WORDS-1:0]            word_single;
  logic [WORDS-1:0]            word_double;

  spm_wcb u_wcb (
    .clk              (clk),
    .rst_n            (reset_n_q),
    .scan_en          (scan_en),
    .head_line        (head_line),
    .head_match       (head_match),
    .head_hit         (head_hit),
    .allocate_room    (allocate_room),
    .sa_write         (sa_write),
    .sa_line          (sa_line_q),
    .sa_wdata         (sa_wdata_q),
    .sa_be            (sa_be_q),
    .sa_epoch         (sa_epoch_q),
    .sa_hit           (sa_hit_q),
    .forward_select   (sa_select_q),
    .forward_data     (forward_data),
    .forward_valid    (forward_valid),
    .fill_valid       (fill_valid),
    .fill_select      (rd_select_q),
    .fill_data        (corrected),
    .fill_check       (rd_raw_check_q),
    .fill_poison      (word_partial & word_double),
    .lock_valid       (lock_valid),
    .lock_select      (lock_select),
    .release_valid    (release_valid),
    .release_select   (release_select),
    .writeback_select (op_select),
    .writeback_data   (writeback_data),
    .writeback_check  (writeback_check),
    .writeback_poison (writeback_poison),
    .entry_valid      (entry_valid),
    .entry_locked     (entry_locked),
    .entry_filled     (entry_filled),
    .entry_full       (entry_full),
    .entry_line       (entry_line),
    .entry_epoch      (entry_epoch),
    .entry_touched    (entry_touched),
    .entry_partial    (entry_partial),
    .entry_older      (entry_older),
    .nearly_full      (wcb_nearly_full),
    .full             (wcb_full)
  );

  // WRITE-BACK CONTROL
  spm_writeback_ctrl u_writeback (
    .clk                (clk),
    .rst_n              (reset_n_q),
    .entry_valid        (entry_valid),
    .entry_locked       (entry_locked),
    .entry_filled       (entry_filled),
    .entry_full         (entry_full),
    .entry_line         (entry_line),
    .entry_epoch        (entry_epoch),
    .entry_touched      (entry_touched),
    .entry_partial      (entry_partial),
    .entry_older        (entry_older),
    .nearly_full        (wcb_nearly_full),
    .full               (wcb_full),
    .home_drain_valid   (home_drain_valid),
    .home_drain_epoch   (home_drain_epoch),
    .activity           (|head_valid | sa_valid_q),
    .sram_read          (sram_read),
    .write_granted      (write_granted),
    .head_line          (head_line),
    .sa_write           (sa_write),
    .sa_line            (sa_line_q),
    .fill_valid         (fill_valid),
    .fill_select        (rd_select_q),
    .reads_held         (reads_held),
    .line_held_valid    (line_held_valid),
    .line_held          (line_held),
    .lock_valid         (lock_valid),
    .lock_select        (lock_select),
    .release_valid      (release_valid),
    .release_select     (release_select),
    .op_valid           (op_valid),
    .op_write           (op_write),
    .op_go              (op_go),
    .op_select          (op_select),
    .op_line            (op_line),
    .op_word_enable     (op_word_enable),
    .writeback_data     (writeback_data),
    .writeback_check    (writeback_check),
    .writeback_poison   (writeback_poison),
    .check_wdata        (check_wdata),
    .home_inject_valid  (home_inject_valid),
    .home_inject_word   (home_inject_word),
    .home_inject_mask   (home_inject_mask),
    .home_inject_done   (home_inject_done),
    .home_ecc_poisoned  (home_ecc_poisoned),
    .home_poison_line   (home_poison_line),
    .busy               (writeback_busy)
  );

  // SRAMS
  // A read head that the arbiter may grant takes the SA edge, and the
  // write-back's operation waits in its register for a free edge.
  logic                          op_store;
  logic [7:0]                    sram_address;
  logic [WORDS-1:0]              data_enable;
  logic [WORDS-1:0]              data_write;
  logic                          check_enable;
  logic [WORDS-1:0][WORD_BITS-1:0] sram_rdata;
  logic [WORDS*CHECK_BITS-1:0]   sram_check_rdata;

  assign op_store     = op_go & op_write;
  assign sram_address = sram_read ? (sram_read_remote ? head_line[1] : head_line[0]) : op_line;
  assign data_enable  = {WORDS{~test_mode}} & ({WORDS{sram_read}} | ({WORDS{op_valid}} & op_word_enable));
  assign data_write   = {WORDS{op_store}} & op_word_enable;
  assign check_enable = ~test_mode & (sram_read | op_valid);

  spm_sram_data u_sram_data0 (
    .clk     (clk),
    .enable  (data_enable[0]),
    .write   (data_write[0]),
    .address (sram_address),
    .wdata   (writeback_data[0*WORD_BITS +: WORD_BITS]),
    .rdata   (sram_rdata[0])
  );

  spm_sram_data u_sram_data1 (
    .clk     (clk),
    .enable  (data_enable[1]),
    .write   (data_write[1]),
    .address (sram_address),
    .wdata   (writeback_data[1*WORD_BITS +: WORD_BITS]),
    .rdata   (sram_rdata[1])
  );

  spm_sram_data u_sram_data2 (
    .clk     (clk),
    .enable  (data_enable[2]),
    .write   (data_write[2]),
    .address (sram_address),
    .wdata   (writeback_data[2*WORD_BITS +: WORD_BITS]),
    .rdata   (sram_rdata[2])
  );

  spm_sram_data u_sram_data3 (
    .clk     (clk),
    .enable  (data_enable[3]),
    .write   (data_write[3]),
    .address (sram_address),
    .wdata   (writeback_data[3*WORD_BITS +: WORD_BITS]),
    .rdata   (sram_rdata[3])
  );

  spm_sram_check u_sram_check (
    .clk     (clk),
    .enable  (check_enable),
    .write   (op_store),
    .address (sram_address),
    .wdata   (check_wdata),
    .rdata   (sram_check_rdata)
  );

  // RD STAGE
  logic                  rd_response_q;
  logic                  rd_read_q;
  logic                  rd_rmw_q;
  logic                  rd_remote_q;
  logic                  rd_write_q;
  logic [TAG_BITS-1:0]   rd_tag_q;
  logic [WORDS-1:0][WORD_BITS-1:0] rd_raw_data_q;
  logic [DATA_BITS-1:0]  rd_forward_data_q;
  logic [LINE_BYTES-1:0] rd_forward_valid_q;
  logic                  rd_response_clk;
  logic                  rd_read_clk;

  spm_clock_gate u_rd_response_gate (
    .clk         (clk),
    .enable      (sa_valid_q | ~reset_n_q),
    .test_enable (scan_en),
    .gated_clk   (rd_response_clk)
  );

  spm_clock_gate u_rd_read_gate (
    .clk         (clk),
    .enable      (sa_read_q | ~reset_n_q),
    .test_enable (scan_en),
    .gated_clk   (rd_read_clk)
  );

  always_ff @(posedge rd_response_clk) begin
    rd_remote_q <= sa_remote_q;
    rd_write_q  <= sa_write_q;
    rd_tag_q    <= sa_tag_q;
  end

  always_ff @(posedge rd_read_clk) begin
    rd_select_q        <= sa_select_q;
    rd_raw_data_q      <= sram_rdata;
    rd_raw_check_q     <= sram_check_rdata;
    rd_forward_data_q  <= forward_data;
    rd_forward_valid_q <= forward_valid;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      rd_response_q <= 1'b0;
      rd_read_q     <= 1'b0;
      rd_rmw_q      <= 1'b0;
    end else begin
      rd_response_q <= sa_valid_q;
      rd_read_q     <= sa_read_q;
      rd_rmw_q      <= sa_rmw_q;
    end
  end

  // BO: CHECK, CORRECT AND MERGE
  logic [WORDS-1:0]     word_from_sram;
  logic [DATA_BITS-1:0] merged;
  logic [1:0]           read_status;
  logic                 read_response;

  for (genvar word = 0; word < WORDS; word++) begin : g_decode
    logic [7:0] forward_bytes;

    spm_ecc_decode u_decode (
      .data         (rd_raw_data_q[word]),
      .check        (rd_raw_check_q[CHECK_BITS*word +: CHECK_BITS]),
      .corrected    (corrected[WORD_BITS*word +: WORD_BITS]),
      .single_error (word_single[word]),
      .double_error (word_double[word])
    );

    assign forward_bytes        = rd_forward_valid_q[8*word +: 8];
    assign word_from_sram[word] = ~&forward_bytes;
    assign word_partial[word]   = |forward_bytes & ~&forward_bytes;
  end

  always_comb begin
    for (int byte_index = 0; byte_index < LINE_BYTES; byte_index++) begin
      merged[8*byte_index +: 8] = rd_forward_valid_q[byte_index] ? rd_forward_data_q[8*byte_index +: 8]
                                                                  : corrected[8*byte_index +: 8];
    end
  end

  always_comb begin
    if (|(word_from_sram & word_double)) begin
      read_status = ST_UNCORRECTABLE;
    end else if (|(word_from_sram & word_single)) begin
      read_status = ST_CORRECTED;
    end else begin
      read_status = ST_OKAY;
    end
  end

  assign read_response = rd_response_q & ~rd_write_q;
  assign fill_valid    = rd_read_q & rd_rmw_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      home_ecc_corrected     <= 1'b0;
      home_ecc_uncorrectable <= 1'b0;
    end else begin
      home_ecc_corrected     <= (read_response & (read_status == ST_CORRECTED))
                              | (fill_valid & |(word_partial & word_single));
      home_ecc_uncorrectable <= read_response & (read_status == ST_UNCORRECTABLE);
    end
  end

  // RESPONSE QUEUES
  logic [1:0]           rsp_push;
  logic [1:0]           sa_port_response;
  logic [1:0]           push_status;
  logic [DATA_BITS-1:0] push_rdata;

  assign rsp_push         = {rd_response_q & rd_remote_q, rd_response_q & ~rd_remote_q};
  assign sa_port_response = {sa_valid_q & sa_remote_q, sa_valid_q & ~sa_remote_q};
  assign push_status      = rd_write_q ? ST_OKAY : read_status;
  assign push_rdata       = rd_write_q ? '0 : merged;

  spm_bank_response_queue u_local_response (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .scan_en     (scan_en),
    .grant       (grant[0]),
    .room        (response_room[0]),
    .sa_response (sa_port_response[0]),
    .push        (rsp_push[0]),
    .push_write  (rd_write_q),
    .push_tag    (rd_tag_q),
    .push_status (push_status),
    .push_rdata  (push_rdata),
    .rsp_valid   (local_rsp_valid),
    .rsp_ready   (local_rsp_ready),
    .rsp_op      (local_rsp_op),
    .rsp_rdata   (local_rsp_rdata),
    .rsp_tag     (local_rsp_tag),
    .rsp_status  (local_rsp_status),
    .busy        (response_busy[0])
  );

  spm_bank_response_queue u_remote_response (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .scan_en     (scan_en),
    .grant       (grant[1]),
    .room        (response_room[1]),
    .sa_response (sa_port_response[1]),
    .push        (rsp_push[1]),
    .push_write  (rd_write_q),
    .push_tag    (rd_tag_q),
    .push_status (push_status),
    .push_rdata  (push_rdata),
    .rsp_valid   (remote_rsp_valid),
    .rsp_ready   (remote_rsp_ready),
    .rsp_op      (remote_rsp_op),
    .rsp_rdata   (remote_rsp_rdata),
    .rsp_tag     (remote_rsp_tag),
    .rsp_status  (remote_rsp_status),
    .busy        (response_busy[1])
  );

  // EPOCH REPORT
  // Every write still held is a candidate: the landing registers, the stored
  // entries, the write in SA and the WCB entries. The oldest is found by
  // comparing all pairs at once, which is shallower than a tree of serial compares.
  localparam int CANDIDATES = 2 * BANK_QUEUE_DEPTH + 1 + N;

  logic [CANDIDATES-1:0]                 epoch_present;
  logic [CANDIDATES-1:0][EPOCH_BITS-1:0] epoch_value;
  logic [CANDIDATES-1:0]                 epoch_oldest;
  logic [EPOCH_BITS-1:0]                 oldest_epoch;

  assign epoch_present = {entry_valid, sa_write, held_write[1], held_write[0]};
  assign epoch_value   = {entry_epoch, sa_epoch_q, held_epoch[1], held_epoch[0]};

  always_comb begin
    oldest_epoch = '0;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      epoch_oldest[candidate] = epoch_present[candidate];
      for (int other = 0; other < CANDIDATES; other++) begin
        if (other < candidate && epoch_present[other]
            && !epoch_before(epoch_value[candidate], epoch_value[other])) begin
          epoch_oldest[candidate] = 1'b0;
        end
        if (other > candidate && epoch_present[other]
            && !epoch_not_after(epoch_value[candidate], epoch_value[other])) begin
          epoch_oldest[candidate] = 1'b0;
        end
      end
      if (epoch_oldest[candidate]) begin
        oldest_epoch = oldest_epoch | epoch_value[candidate];
      end
    end
  end

  // HOME STATUS
  // Busy and empty are registered from the current state, so each stays high
  // for the cycle after the last event and the root gate passes one more edge.
  // Busy is taken from the landing registers rather than the request pins.
  logic busy_now;

  assign busy_now = (|queue_busy) | sa_valid_q | sa_read_q | rd_response_q | rd_read_q
                  | (|response_busy) | writeback_busy
                  | local_req_credit | remote_req_credit
                  | home_ecc_corrected | home_ecc_uncorrectable;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      home_epoch_valid <= 1'b0;
      home_epoch       <= '0;
      home_wcb_empty   <= 1'b1;
      home_busy        <= 1'b1;
    end else begin
      home_epoch_valid <= |epoch_present;
      home_epoch       <= oldest_epoch;
      home_wcb_empty   <= ~(|entry_valid | sa_write);
      home_busy        <= busy_now;
    end
  end

endmodule
