// Write-combining buffer: one entry per line, merged at the RD edge.
module spm_wcb
  import spm_pkg::*;
  import spm_bank_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  // HEAD LOOKUP
  input  logic [1:0][7:0]                             head_line,
  output logic [1:0][WCB_ENTRIES-1:0]                 head_match,     // valid entries of the line
  output logic [1:0][WCB_ENTRIES-1:0]                 head_hit,       // entry of the line after the next edge
  output logic                                        allocate_room,

  // WRITE IN SA
  input  logic                                        sa_write,       // SA holds a write
  input  logic [7:0]                                  sa_line,
  input  logic [DATA_BITS-1:0]                        sa_wdata,
  input  logic [LINE_BYTES-1:0]                       sa_be,
  input  logic [EPOCH_BITS-1:0]                       sa_epoch,
  input  logic [WCB_ENTRIES-1:0]                      sa_hit,

  // FORWARDING AT SA
  input  logic [WCB_ENTRIES-1:0]                      forward_select,
  output logic [DATA_BITS-1:0]                        forward_data,
  output logic [LINE_BYTES-1:0]                       forward_valid,

  // RMW FILL AT BO
  input  logic                                        fill_valid,
  input  logic [WCB_ENTRIES-1:0]                      fill_select,
  input  logic [DATA_BITS-1:0]                        fill_data,
  input  logic [WORDS*CHECK_BITS-1:0]                 fill_check,
  input  logic [WORDS-1:0]                            fill_poison,

  // WRITE-BACK
  input  logic                                        lock_valid,
  input  logic [WCB_ENTRIES-1:0]                      lock_select,
  input  logic                                        release_valid,
  input  logic [WCB_ENTRIES-1:0]                      release_select,
  input  logic [WCB_ENTRIES-1:0]                      writeback_select,
  output logic [DATA_BITS-1:0]                        writeback_data,
  output logic [WORDS*CHECK_BITS-1:0]                 writeback_check,
  output logic [WORDS-1:0]                            writeback_poison,

  // ENTRY STATE
  output logic [WCB_ENTRIES-1:0]                      entry_valid,
  output logic [WCB_ENTRIES-1:0]                      entry_locked,
  output logic [WCB_ENTRIES-1:0]                      entry_filled,
  output logic [WCB_ENTRIES-1:0]                      entry_full,
  output logic [WCB_ENTRIES-1:0][7:0]                 entry_line,
  output logic [WCB_ENTRIES-1:0][EPOCH_BITS-1:0]      entry_epoch,
  output logic [WCB_ENTRIES-1:0][WORDS-1:0]           entry_touched,
  output logic [WCB_ENTRIES-1:0][WORDS-1:0]           entry_partial,
  output logic [WCB_ENTRIES*WCB_ENTRIES-1:0]          entry_older,    // bit N*i+j: i allocated before j
  output logic                                        nearly_full,    // at most one entry free
  output logic                                        full
);

  localparam int N = WCB_ENTRIES;

  logic [N-1:0]                       valid;
  logic [N-1:0][7:0]                  line;
  logic [N-1:0][DATA_BITS-1:0]        data;
  logic [N-1:0][LINE_BYTES-1:0]       byte_valid;
  logic [N-1:0][WORDS*CHECK_BITS-1:0] check;
  logic [N-1:0][WORDS-1:0]            poison;
  logic [N*N-1:0]                     older;

  logic                               be_any;
  logic                               allocate;
  logic [N-1:0]                       free_select;
  logic [N-1:0]                       merge;
  logic [N-1:0]                       allocate_entry;
  logic [N-1:0]                       fill_entry;
  int                                 free_count;

  // FREE ENTRIES
  always_comb begin
    free_count  = 0;
    free_select = '0;
    for (int entry = N - 1; entry >= 0; entry--) begin
      if (!valid[entry]) begin
        free_count  = free_count + 1;
        free_select = N'(1) << entry;
      end
    end
  end

  assign nearly_full   = (free_count <= 1);
  assign full          = (free_count == 0);
  assign allocate_room = (free_count > (sa_write ? 1 : 0));

  // MERGE OR ALLOCATE
  // The hit was found while the write was granted. A write with no byte
  // enabled changes nothing and takes no entry.
  assign be_any   = |sa_be;
  assign merge    = sa_hit & {N{sa_write & be_any}};
  assign allocate = sa_write & be_any & ~|sa_hit;

  assign allocate_entry = free_select & {N{allocate}};

  // HEAD COMPARE
  // Both heads are compared while the arbiter decides. The write in SA takes
  // its entry at the next edge, so a head of its line hits that entry too.
  logic [N-1:0] sa_target;

  assign sa_target = (|sa_hit) ? sa_hit : free_select;

  for (genvar port = 0; port < 2; port++) begin : g_head
    logic [N-1:0] match;
    logic         same_line;

    for (genvar entry = 0; entry < N; entry++) begin : g_compare
      assign match[entry] = valid[entry] & (line[entry] == head_line[port]);
    end

    assign same_line        = sa_write & be_any & (sa_line == head_line[port]);
    assign head_match[port] = match;
    assign head_hit[port]   = match | (sa_target & {N{same_line}});
  end
  assign fill_entry     = fill_select & {N{fill_valid}};

  // ENTRIES
  for (genvar entry = 0; entry < N; entry++) begin : g_entry
    logic                        valid_q;
    logic                        locked_q;
    logic                        filled_q;
    logic                        full_q;
    logic [WORDS-1:0]            poison_q;
    logic [7:0]                  line_q;
    logic [DATA_BITS-1:0]        data_q;
    logic [LINE_BYTES-1:0]       byte_valid_q;
    logic [EPOCH_BITS-1:0]       epoch_q;
    logic [WORDS*CHECK_BITS-1:0] check_q;

    logic                        entry_clk;
    logic                        released;
    logic [LINE_BYTES-1:0]       take_write;
    logic [LINE_BYTES-1:0]       take_fill;
    logic [LINE_BYTES-1:0]       byte_valid_next;
    logic [EPOCH_BITS-1:0]       epoch_next;

    assign released   = release_valid & release_select[entry];
    assign take_write = {LINE_BYTES{allocate_entry[entry]}} | (sa_be & {LINE_BYTES{merge[entry]}});
    assign take_fill  = ~byte_valid_q & {LINE_BYTES{fill_entry[entry]}};

    assign byte_valid_next = allocate_entry[entry] ? sa_be : byte_valid_q | sa_be;

    // A write from the other port can be older than the entry, so the entry keeps the older epoch.
    assign epoch_next = (allocate_entry[entry] || epoch_before(sa_epoch, epoch_q)) ? sa_epoch : epoch_q;

    spm_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate_entry[entry] | merge[entry] | fill_entry[entry] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      for (int byte_index = 0; byte_index < LINE_BYTES; byte_index++) begin
        if (take_write[byte_index]) begin
          data_q[8*byte_index +: 8] <= sa_wdata[8*byte_index +: 8];
        end else if (take_fill[byte_index]) begin
          data_q[8*byte_index +: 8] <= fill_data[8*byte_index +: 8];
        end
      end
      if (fill_entry[entry]) begin
        check_q <= fill_check;
      end else begin
        line_q       <= sa_line;
        byte_valid_q <= byte_valid_next;
        epoch_q      <= epoch_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q  <= 1'b0;
        locked_q <= 1'b0;
        filled_q <= 1'b0;
        full_q   <= 1'b0;
        poison_q <= '0;
      end else begin
        if (allocate_entry[entry]) begin
          valid_q <= 1'b1;
          full_q  <= &sa_be;
        end else if (merge[entry]) begin
          full_q  <= &byte_valid_next;
        end else if (released) begin
          valid_q <= 1'b0;
          full_q  <= 1'b0;
        end

        if (lock_valid && lock_select[entry]) begin
          locked_q <= 1'b1;
        end else if (released) begin
          locked_q <= 1'b0;
        end

        if (fill_entry[entry]) begin
          filled_q <= 1'b1;
          poison_q <= fill_poison;
        end else if (released) begin
          filled_q <= 1'b0;
          poison_q <= '0;
        end
      end
    end

    // AGE ORDER
    // A new entry is younger than every other, valid or not, and only valid entries are compared.
    logic [N-1:0] older_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        older_q <= '0;
      end else if (allocate_entry[entry]) begin
        older_q <= '0;
      end else begin
        older_q <= older_q | allocate_entry;
      end
    end

    assign older[N*entry +: N] = older_q;

    for (genvar word = 0; word < WORDS; word++) begin : g_word
      assign entry_touched[entry][word] = |byte_valid_q[8*word +: 8];
      assign entry_partial[entry][word] = entry_touched[entry][word] & ~&byte_valid_q[8*word +: 8];
    end

    assign valid[entry]        = valid_q;
    assign line[entry]         = line_q;
    assign data[entry]         = data_q;
    assign byte_valid[entry]   = byte_valid_q;
    assign check[entry]        = check_q;
    assign poison[entry]       = poison_q;
    assign entry_locked[entry] = locked_q;
    assign entry_filled[entry] = filled_q;
    assign entry_full[entry]   = full_q;
    assign entry_epoch[entry]  = epoch_q;
  end

  // READ PORTS
  always_comb begin
    forward_data     = '0;
    forward_valid    = '0;
    writeback_data   = '0;
    writeback_check  = '0;
    writeback_poison = '0;
    for (int entry = 0; entry < N; entry++) begin
      if (forward_select[entry]) begin
        forward_data  = forward_data | data[entry];
        forward_valid = forward_valid | byte_valid[entry];
      end
      if (writeback_select[entry]) begin
        writeback_data   = writeback_data | data[entry];
        writeback_check  = writeback_check | check[entry];
        writeback_poison = writeback_poison | poison[entry];
      end
    end
  end

  assign entry_valid = valid;
  assign entry_line  = line;
  assign entry_older = older;

endmodule
