`timescale 1ns/1ps

package spm_tb_pkg;

  // OPERATIONS AND STATUS
  localparam logic [1:0] OP_READ     = 2'd0;
  localparam logic [1:0] OP_WRITE    = 2'd1;
  localparam logic [1:0] OP_FENCE    = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  localparam logic [1:0] ST_OKAY          = 2'd0;
  localparam logic [1:0] ST_CORRECTED     = 2'd1;
  localparam logic [1:0] ST_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] ST_ERROR         = 2'd3;

  localparam int RECEIVE_CREDITS = 16;   // slice's flit FIFO

  localparam int LINES      = 2048;
  localparam int PORT_LOCAL = 0;
  localparam int PORT_REMOTE = 1;
  localparam realtime NEVER = 1.0e12;

  // RUN RESULT
  int fail_count;
  int check_count;
  int fail_print_limit = 40;

  function automatic void fail(string text);
    fail_count++;
    if (fail_count <= fail_print_limit)
      $display("FAIL %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic string port_name(int port);
    return (port == PORT_LOCAL) ? "local" : "remote";
  endfunction

  // PORT MODEL KNOBS
  int local_offer_pct  = 100;   // chance to present a queued request
  int local_ready_pct  = 100;   // chance of local_rsp_ready in a cycle
  bit local_ready_hold = 0;
  int remote_offer_pct = 100;
  int tx_drain_pct     = 100;   // chance that the adapter frees a receive entry
  bit tx_drain_hold    = 0;
  int adapter_entries  = 16;    // adapter's receive buffer, 1 to 255 flits
  int link_delay_max   = 0;     // adapter's wire delay for flits and credits, in link cycles
  bit checks_on        = 0;
  bit trace            = 0;   // print every request and response
  realtime core_reset_time = -1.0;   // latest fall of rst_core_n
  bit      core_reset_low = 0;       // rst_core_n held low in a run

  // THROUGHPUT COUNTERS
  bit     measuring = 0;
  longint local_offered_cycles;
  longint local_taken_cycles;
  longint link_wanted_cycles;
  longint link_sent_cycles;
  longint local_accepts;
  bit      latency_watch = 0;
  realtime latency_max [2];

  // REGISTER SETTINGS
  typedef struct {
    logic [23:0] base;
    logic [10:0] win_base  [4];
    logic [10:0] win_limit [4];
    logic [3:0]  win_read;
    logic [3:0]  win_write;
  } settings_t;

  // Settings in effect, and every change with the interval in which requests
  // may see either side of it.
  settings_t settings_history [$];
  realtime   change_start [$];
  realtime   change_end   [$];

  function automatic settings_t reset_settings();
    settings_t value;
    value.base = '0;
    for (int i = 0; i < 4; i++) begin
      value.win_base[i]  = '0;
      value.win_limit[i] = '0;
    end
    value.win_read  = '0;
    value.win_write = '0;
    return value;
  endfunction


  function automatic void settings_change(settings_t value, realtime start_time, realtime end_time);
    settings_history.push_back(value);
    change_start.push_back(start_time);
    change_end.push_back(end_time);
  endfunction

  function automatic void settings_restart();
    settings_history.delete();
    change_start.delete();
    change_end.delete();
    settings_history.push_back(reset_settings());
    change_start.push_back(0.0);
    change_end.push_back(0.0);
  endfunction

  // Widen the last change once its end is known.
  function automatic void settings_change_ends(realtime end_time);
    change_end[change_end.size() - 1] = end_time;
  endfunction

  function automatic logic [1:0] status_under(settings_t value, int port, logic [1:0] op, logic [39:0] addr);
    logic [10:0] line;
    bit granted;
    if (op == OP_RESERVED)
      return ST_ERROR;
    if (op == OP_FENCE)
      return ST_OKAY;
    if (addr[39:16] != value.base)
      return ST_ERROR;
    if (port == PORT_LOCAL)
      return ST_OKAY;
    line = addr[15:5];
    granted = 0;
    for (int i = 0; i < 4; i++) begin
      if (line >= value.win_base[i] && line <= value.win_limit[i]) begin
        if (op == OP_READ && value.win_read[i])
          granted = 1;
        if (op == OP_WRITE && value.win_write[i])
          granted = 1;
      end
    end
    return granted ? ST_OKAY : ST_ERROR;
  endfunction

  // REQUESTS
  typedef struct {
    int           port;
    logic [1:0]   op;
    logic [39:0]  addr;
    logic [255:0] wdata;
    logic [31:0]  be;
    logic [7:0]   tag;
    logic [3:0]   forced_status;   // nonzero: the test fixes the allowed statuses
    bit           self_check;      // response is kept for the test and not compared here
    int           write_id;
    longint       seq;
    realtime      commit_time;
    realtime      accept_time;
    bit           accepted;
  } request_t;

  typedef struct {
    bit           done;
    logic [1:0]   op;
    logic [1:0]   status;
    logic [255:0] rdata;
    realtime      time_done;
  } response_t;

  request_t  outstanding [2][256];
  bit        tag_busy    [2][256];
  response_t responses   [2][256];
  int        next_tag    [2];
  int        busy_count  [2];
  longint    next_seq;
  longint    answered    [2];   // responses seen per port

  // Flits that the adapter sends while link_up is low, which the slice
  // must ignore.
  logic [255:0] stray_flits [$];

  // Driver queues, filled by the tests and emptied by the port models.
  request_t local_queue  [$];
  request_t remote_queue [$];

  // Fences per port, oldest first.
  int fence_order [2][$];

  // LINE MODEL
  typedef struct {
    int           port;
    int           line;
    longint       seq;
    logic [31:0]  be;
    logic [255:0] data;
    realtime      accept_time;
    realtime      ack_time;
    bit           acked;
    bit           lost;
    bit           drained;       // known to be in the SRAM
  } write_t;

  logic [255:0] line_image   [LINES];
  logic [31:0]  line_unknown [LINES];
  // Bytes folded into the image that may still sit in a write-combining
  // entry, per port, with the acknowledge and order of the newest write to
  // each byte.
  logic [31:0]  line_dirty      [LINES][2];
  realtime      line_dirty_time [LINES][2][32];
  longint       line_dirty_seq  [LINES][2][32];
  bit           line_directed [LINES];
  bit           line_used    [LINES];
  logic [1:0]   line_ecc     [LINES][4];   // 0 clean, 1 single error, 2 double error
  // The SRAMs start with arbitrary contents. A word that a partial write
  // meets before any whole-word write may hold an uncorrectable error, which
  // the write-back then poisons, so such a word may read UNCORRECTABLE until
  // a write covers it whole.
  bit           line_raw      [LINES][4];
  bit           line_poisoned [LINES][4];
  int           line_log     [LINES][$];
  write_t       writes       [int];
  int           next_write_id;

  function automatic int line_of(logic [39:0] addr);
    return int'(addr[15:5]);
  endfunction

  function automatic logic [255:0] merge(logic [255:0] old_data, logic [255:0] new_data, logic [31:0] be);
    logic [255:0] result = old_data;
    for (int b = 0; b < 32; b++)
      if (be[b])
        result[8*b +: 8] = new_data[8*b +: 8];
    return result;
  endfunction

  // FLITS
  function automatic logic [255:0] request_header(logic [1:0] op, logic [7:0] tag, logic [39:0] addr, logic [31:0] be);
    logic [255:0] flit = '0;
    flit[1:0]   = op;
    flit[9:2]   = tag;
    flit[49:10] = addr;
    flit[81:50] = be;
    return flit;
  endfunction

  // Model routines live in a class so that the simulator keeps them out of
  // line. Inlined at every call site they make the bench too large to build.
  class spm_tb_model;

  // Statuses that a request admitted somewhere in [early, late] may get.
    static function automatic logic [3:0] allowed_status(int port, logic [1:0] op, logic [39:0] addr,
                                                realtime early, realtime late);
      logic [3:0] allowed = '0;
      for (int v = 0; v < settings_history.size(); v++) begin
        realtime from_time = change_start[v];
        realtime until_time = (v + 1 < settings_history.size()) ? change_end[v + 1] : NEVER;
        if (v == 0)
          from_time = 0.0;
        if (from_time <= late && until_time >= early)
          allowed[status_under(settings_history[v], port, op, addr)] = 1'b1;
      end
      return allowed;
    endfunction

    static function automatic void model_init();
      for (int line = 0; line < LINES; line++) begin
        line_image[line]      = '0;
        line_unknown[line]    = '1;
        for (int port = 0; port < 2; port++) begin
          line_dirty[line][port]      = '0;
          for (int b = 0; b < 32; b++) begin
            line_dirty_time[line][port][b] = 0.0;
            line_dirty_seq[line][port][b]  = 0;
          end
        end
        line_directed[line]   = 0;
        line_used[line]       = 0;
        for (int w = 0; w < 4; w++) begin
          line_ecc[line][w] = 2'd0;
          line_raw[line][w] = 1;
          line_poisoned[line][w] = 0;
        end
        line_log[line].delete();
      end
      writes.delete();
      next_write_id = 0;
      next_seq = 0;
      for (int port = 0; port < 2; port++) begin
        next_tag[port] = 0;
        busy_count[port] = 0;
        answered[port] = 0;
        fence_order[port].delete();
        for (int tag = 0; tag < 256; tag++) begin
          tag_busy[port][tag] = 0;
          responses[port][tag].done = 0;
        end
      end
      local_queue.delete();
      remote_queue.delete();
      fail_count = 0;
      check_count = 0;
      local_accepts = 0;
      core_reset_time = -1.0;
      latency_watch = 0;
      settings_restart();
    endfunction

  // A new write on one port may not overlap an unresolved write of the other
  // port to the same line, because the bench could not tell their order.
    static function automatic bit write_conflict(int port, logic [39:0] addr, logic [31:0] be);
      int line = line_of(addr);
      foreach (line_log[line][i]) begin
        write_t w = writes[line_log[line][i]];
        if (w.port != port && !w.acked && !w.lost && (w.be & be) != 0)
          return 1;
      end
      return 0;
    endfunction

    static function automatic void ecc_after_write(int line, logic [31:0] be);
      for (int w = 0; w < 4; w++) begin
        logic [7:0] covered = be[8*w +: 8];
        if (covered == 8'hff) begin
          line_ecc[line][w] = 2'd0;
          line_poisoned[line][w] = 0;
        end else if (covered != 8'h00) begin
          if (line_ecc[line][w] == 2'd1)
            line_ecc[line][w] = 2'd0;
          if (line_raw[line][w])
            line_poisoned[line][w] = 1;
        end
        if (covered != 8'h00)
          line_raw[line][w] = 0;
      end
    endfunction

  // Fold resolved writes at the head of a line's log into its image, once no
  // outstanding read could still miss them.
    static function automatic void trim_line(int line);
      realtime oldest_read = NEVER;
      for (int port = 0; port < 2; port++)
        for (int tag = 0; tag < 256; tag++)
          if (tag_busy[port][tag] && outstanding[port][tag].op == OP_READ &&
              line_of(outstanding[port][tag].addr) == line && outstanding[port][tag].accepted &&
              outstanding[port][tag].accept_time < oldest_read)
            oldest_read = outstanding[port][tag].accept_time;
      while (line_log[line].size() > 0) begin
        int id = line_log[line][0];
        write_t w = writes[id];
        if (!(w.acked || w.lost) || w.ack_time >= oldest_read)
          break;
        for (int b = 0; b < 32; b++) begin
          if (w.be[b]) begin
            line_image[line][8*b +: 8] = w.data[8*b +: 8];
            line_unknown[line][b] = w.lost;
          end
        end
        if (!w.lost)
          ecc_after_write(line, w.be);
        else
          for (int word = 0; word < 4; word++)
            if (w.be[8*word +: 8] != 8'h00 && w.be[8*word +: 8] != 8'hff && line_raw[line][word])
              line_poisoned[line][word] = 1;
        if (!w.drained && !w.lost) begin
          line_dirty[line][w.port] |= w.be;
          for (int b = 0; b < 32; b++) begin
            if (w.be[b]) begin
              line_dirty_time[line][w.port][b] = w.ack_time;
              line_dirty_seq[line][w.port][b]  = w.seq;
            end
          end
        end
        writes.delete(id);
        void'(line_log[line].pop_front());
      end
    endfunction

  // Set a line outright, for lines that a test checks itself.
    static function automatic void line_set(int line, logic [255:0] image, logic [31:0] unknown);
      line_image[line] = image;
      line_unknown[line] = unknown;
      line_used[line] = 1;
      for (int w = 0; w < 4; w++) begin
        line_raw[line][w] = 0;
        line_poisoned[line][w] = 0;
      end
    endfunction

  // Acceptable values of one byte for a read, as the values after the last
  // write that it must see up to the last that it may see.
    static function automatic void byte_range(request_t read, realtime response_time, int b,
                                     output logic [7:0] values [$], output bit unknowns [$]);
      int line = line_of(read.addr);
      int must = -1;
      int stop = -1;
      logic [7:0] value = line_image[line][8*b +: 8];
      bit unknown = line_unknown[line][b];
      int index = 0;
      logic [7:0] chain_value [$];
      bit chain_unknown [$];
      chain_value.push_back(value);
      chain_unknown.push_back(unknown);
      foreach (line_log[line][i]) begin
        write_t w = writes[line_log[line][i]];
        if (!w.be[b])
          continue;
        index++;
        chain_value.push_back(w.data[8*b +: 8]);
        chain_unknown.push_back(w.lost);
        if ((w.acked && w.ack_time < read.accept_time) || (w.port == read.port && w.seq < read.seq))
          must = index;
        if (stop < 0 && ((w.port == read.port && w.seq > read.seq) || w.accept_time >= response_time))
          stop = index;
      end
      if (must < 0)
        must = 0;
      if (stop < 0)
        stop = index + 1;
      values.delete();
      unknowns.delete();
      for (int j = must; j < stop; j++) begin
        values.push_back(chain_value[j]);
        unknowns.push_back(chain_unknown[j]);
      end
      if (values.size() == 0) begin
        values.push_back(chain_value[must]);
        unknowns.push_back(chain_unknown[must]);
      end
    endfunction

    static function automatic void check_read(request_t read, realtime response_time,
                                     logic [1:0] status, logic [255:0] rdata);
      int line = line_of(read.addr);
      bit may_be_unknown = 0;
      int bad_bytes = 0;
      int first_bad = -1;
      logic [7:0] expect_first = '0;
      logic [3:0] allowed;
      logic [1:0] worst_ecc = 2'd0;
      for (int b = 0; b < 32; b++) begin
        logic [7:0] values [$];
        bit unknowns [$];
        bit matched = 0;
        byte_range(read, response_time, b, values, unknowns);
        foreach (values[i]) begin
          if (unknowns[i]) begin
            may_be_unknown = 1;
            matched = 1;
          end else if (values[i] === rdata[8*b +: 8]) begin
            matched = 1;
          end
        end
        if (line_ecc[line][b / 8] == 2'd2)
          matched = 1;
        if (!matched) begin
          bad_bytes++;
          if (first_bad < 0) begin
            first_bad = b;
            expect_first = values[values.size() - 1];
          end
        end
      end
      for (int w = 0; w < 4; w++)
        if (line_ecc[line][w] > worst_ecc)
          worst_ecc = line_ecc[line][w];
      allowed = '0;
      if (worst_ecc == 2'd2)
        allowed[ST_UNCORRECTABLE] = 1'b1;
      else if (worst_ecc == 2'd1)
        allowed[ST_CORRECTED] = 1'b1;
      else
        allowed[ST_OKAY] = 1'b1;
      if (worst_ecc != 2'd0 && (line_log[line].size() > 0 || line_dirty[line][0] != 0 || line_dirty[line][1] != 0))
        allowed = allowed | 4'b0011;
      for (int w = 0; w < 4; w++)
        if (line_poisoned[line][w])
          allowed = allowed | 4'b0111;
      if (may_be_unknown)
        allowed = allowed | 4'b0111;
      check_count++;
      if (!allowed[status])
        fail($sformatf("%s read tag %0d line %0d: status %0d, expected mask %b",
                       port_name(read.port), read.tag, line, status, allowed));
      if (bad_bytes > 0 && status != ST_UNCORRECTABLE)
        fail($sformatf("%s read tag %0d line %0d: %0d bytes differ, first byte %0d read %02h expected %02h (accepted %0.3f ns)",
                       port_name(read.port), read.tag, line, bad_bytes, first_bad,
                       rdata[8*first_bad +: 8], expect_first, read.accept_time));
    endfunction

  // COMMIT, ACCEPT, RESPONSE
    static function automatic int free_tag(int port);
      for (int i = 0; i < 256; i++) begin
        int tag = (next_tag[port] + i) % 256;
        if (!tag_busy[port][tag])
          return tag;
      end
      return -1;
    endfunction

    static function automatic request_t commit(int port, int tag, logic [1:0] op, logic [39:0] addr,
                                      logic [255:0] wdata, logic [31:0] be,
                                      bit self_check, logic [3:0] forced_status);
      request_t r;
      int line = line_of(addr);
      r.port = port;
      r.op = op;
      r.addr = addr;
      r.wdata = (op == OP_WRITE) ? wdata : '0;
      r.be = (op == OP_FENCE) ? '0 : be;
      r.tag = tag[7:0];
      r.forced_status = forced_status;
      r.self_check = self_check || line_directed[line];
      r.write_id = -1;
      r.seq = next_seq++;
      r.commit_time = $realtime;
      r.accept_time = NEVER;
      r.accepted = 0;
      if (op == OP_WRITE && !r.self_check) begin
        write_t w;
        w.port = port;
        w.line = line;
        w.seq = r.seq;
        w.be = be;
        w.data = wdata;
        w.accept_time = NEVER;
        w.ack_time = NEVER;
        w.acked = 0;
        w.lost = 0;
        w.drained = 0;
        writes[next_write_id] = w;
        line_log[line].push_back(next_write_id);
        r.write_id = next_write_id;
        next_write_id++;
        line_used[line] = 1;
      end
      if (op == OP_READ)
        line_used[line] = 1;
      outstanding[port][tag] = r;
      tag_busy[port][tag] = 1;
      responses[port][tag].done = 0;
      busy_count[port]++;
      next_tag[port] = (tag + 1) % 256;
      if (op == OP_FENCE)
        fence_order[port].push_back(tag);
      return r;
    endfunction

    static function automatic void accept(int port, int tag);
      if (!tag_busy[port][tag]) begin
        fail($sformatf("%s accept of tag %0d that the bench does not hold", port_name(port), tag));
        return;
      end
      outstanding[port][tag].accept_time = $realtime;
      outstanding[port][tag].accepted = 1;
      if (trace)
        $display("TRACE %0.3f %s accept tag %0d op %0d line %0d be %08h data %064h", $realtime, port_name(port),
                 tag, outstanding[port][tag].op, line_of(outstanding[port][tag].addr), outstanding[port][tag].be,
                 outstanding[port][tag].wdata);
      if (outstanding[port][tag].write_id >= 0)
        writes[outstanding[port][tag].write_id].accept_time = $realtime;
    endfunction

    static function automatic void drop_write(int id);
      int line;
      if (!writes.exists(id))
        return;
      line = writes[id].line;
      foreach (line_log[line][i]) begin
        if (line_log[line][i] == id) begin
          line_log[line].delete(i);
          break;
        end
      end
      writes.delete(id);
    endfunction

    static function automatic void release_tag(int port, int tag);
      tag_busy[port][tag] = 0;
      busy_count[port]--;
    endfunction

    static function automatic void response(int port, int tag, logic [1:0] op, logic [1:0] status, logic [255:0] rdata);
      request_t r;
      logic [3:0] allowed;
      realtime late;
      answered[port]++;
      if (!tag_busy[port][tag]) begin
        fail($sformatf("%s response with tag %0d, op %0d, status %0d and no request outstanding",
                       port_name(port), tag, op, status));
        return;
      end
      r = outstanding[port][tag];
      check_count++;
      if (trace)
        $display("TRACE %0.3f %s response tag %0d op %0d status %0d line %0d data %064h", $realtime,
                 port_name(port), tag, op, status, line_of(r.addr), rdata);
      if (!r.accepted)
        fail($sformatf("%s response with tag %0d before its request was taken", port_name(port), tag));
      if (op !== r.op)
        fail($sformatf("%s response tag %0d: op %0d, request op %0d", port_name(port), tag, op, r.op));

      // A local request is admitted at its handshake, a remote one at some
      // point between its header flit and its response.
      late = (port == PORT_LOCAL) ? r.accept_time : $realtime;
      allowed = (r.forced_status != 0) ? r.forced_status
                                       : allowed_status(port, r.op, r.addr, r.accept_time, late);

      if (latency_watch && r.accepted && $realtime - r.accept_time > latency_max[port])
        latency_max[port] = $realtime - r.accept_time;

      responses[port][tag].done = 1;
      responses[port][tag].op = op;
      responses[port][tag].status = status;
      responses[port][tag].rdata = rdata;
      responses[port][tag].time_done = $realtime;

      if (r.op == OP_FENCE) begin
        if (fence_order[port].size() == 0 || fence_order[port][0] != tag)
          fail($sformatf("%s fence tag %0d completed ahead of an older fence", port_name(port), tag));
        foreach (fence_order[port][i])
          if (fence_order[port][i] == tag) begin
            fence_order[port].delete(i);
            break;
          end
        if (status == ST_OKAY)
          drain(r.accept_time, port, r.seq);
      end

      if (r.op != OP_READ && port == PORT_LOCAL && rdata !== '0)
        fail($sformatf("local response tag %0d op %0d: rdata is not zero", tag, r.op));

      if (r.self_check) begin
        if (r.forced_status != 0 && !r.forced_status[status])
          fail($sformatf("%s response tag %0d: status %0d, expected mask %b",
                         port_name(port), tag, status, r.forced_status));
        release_tag(port, tag);
        return;
      end

      if (r.op == OP_READ && status != ST_ERROR) begin
        if (!allowed[ST_OKAY] && !allowed[ST_CORRECTED])
          fail($sformatf("%s read tag %0d line %0d: status %0d, expected ERROR",
                         port_name(port), tag, line_of(r.addr), status));
        else
          check_read(r, $realtime, status, rdata);
      end else if (!allowed[status]) begin
        fail($sformatf("%s response tag %0d op %0d line %0d: status %0d, expected mask %b",
                       port_name(port), tag, r.op, line_of(r.addr), status, allowed));
      end

      // A write taken before a core reset can still be acknowledged while the
      // reset reaches the link side, but its entry is gone.
      if (r.write_id >= 0 && status == ST_OKAY && core_reset_time >= r.accept_time) begin
        writes[r.write_id].lost = 1;
        writes[r.write_id].ack_time = $realtime;
      end else if (r.write_id >= 0) begin
        if (status == ST_OKAY) begin
          writes[r.write_id].acked = 1;
          writes[r.write_id].ack_time = $realtime;
        end else begin
          drop_write(r.write_id);
        end
      end
      release_tag(port, tag);
      trim_line(line_of(r.addr));
    endfunction

  // RESETS
  // Requests of a port that the slice will never answer. A write among them
  // may or may not have landed, so its bytes become unknown.
    static function automatic void lose_port(int port);
      for (int tag = 0; tag < 256; tag++) begin
        if (!tag_busy[port][tag] || !outstanding[port][tag].accepted)
          continue;
        if (outstanding[port][tag].write_id >= 0) begin
          int id = outstanding[port][tag].write_id;
          if (writes.exists(id)) begin
            writes[id].lost = 1;
            writes[id].ack_time = $realtime;
          end
        end
        if (outstanding[port][tag].op == OP_FENCE)
          foreach (fence_order[port][i])
            if (fence_order[port][i] == tag) begin
              fence_order[port].delete(i);
              break;
            end
        release_tag(port, tag);
      end
      for (int line = 0; line < LINES; line++)
        if (line_log[line].size() > 0)
          trim_line(line);
    endfunction

  // A request whose flits did not all reach the slice before link_up fell.
  // The slice must drop it, so a write among them changes nothing.
    static function automatic void abandon(int port, int tag);
      if (!tag_busy[port][tag])
        return;
      if (outstanding[port][tag].write_id >= 0)
        drop_write(outstanding[port][tag].write_id);
      if (outstanding[port][tag].op == OP_FENCE)
        foreach (fence_order[port][i])
          if (fence_order[port][i] == tag) begin
            fence_order[port].delete(i);
            break;
          end
      release_tag(port, tag);
    endfunction

  // A core reset loses every write-combining entry not yet written back.
    static function automatic void lose_buffers();
      for (int line = 0; line < LINES; line++) begin
        for (int port = 0; port < 2; port++) begin
          line_unknown[line] |= line_dirty[line][port];
          line_dirty[line][port] = '0;
        end
        foreach (line_log[line][i]) begin
          int id = line_log[line][i];
          if (writes[id].acked && !writes[id].drained)
            writes[id].lost = 1;
        end
        trim_line(line);
      end
    endfunction

  // Writes acknowledged before a time, and writes of one port ahead of a
  // fence in port order, are in the SRAM.
    static function automatic void drain(realtime limit_time, int port, longint seq);
      for (int line = 0; line < LINES; line++) begin
        for (int q = 0; q < 2; q++)
          if (line_dirty[line][q] != 0)
            for (int b = 0; b < 32; b++)
              if (line_dirty_time[line][q][b] < limit_time || (q == port && line_dirty_seq[line][q][b] < seq))
                line_dirty[line][q][b] = 1'b0;
        foreach (line_log[line][i]) begin
          int id = line_log[line][i];
          if ((writes[id].acked && writes[id].ack_time < limit_time) ||
              (writes[id].port == port && writes[id].seq < seq))
            writes[id].drained = 1;
        end
      end
    endfunction

  // Data of a read that a test checks itself: the line as the model holds it
  // once every write is resolved.
    static function automatic logic [255:0] expected_line(int line);
      trim_line(line);
      return line_image[line];
    endfunction
  endclass

  function automatic void model_init();
    spm_tb_model::model_init();
  endfunction

  function automatic bit write_conflict(int port, logic [39:0] addr, logic [31:0] be);
    return spm_tb_model::write_conflict(port, addr, be);
  endfunction

  function automatic void line_set(int line, logic [255:0] image, logic [31:0] unknown);
    spm_tb_model::line_set(line, image, unknown);
  endfunction

  function automatic int free_tag(int port);
    return spm_tb_model::free_tag(port);
  endfunction

  function automatic request_t commit(int port, int tag, logic [1:0] op, logic [39:0] addr,
                                      logic [255:0] wdata, logic [31:0] be,
                                      bit self_check, logic [3:0] forced_status);
    return spm_tb_model::commit(port, tag, op, addr, wdata, be, self_check, forced_status);
  endfunction

  function automatic void accept(int port, int tag);
    spm_tb_model::accept(port, tag);
  endfunction

  function automatic void response(int port, int tag, logic [1:0] op, logic [1:0] status, logic [255:0] rdata);
    spm_tb_model::response(port, tag, op, status, rdata);
  endfunction

  function automatic void lose_port(int port);
    spm_tb_model::lose_port(port);
  endfunction

  function automatic void abandon(int port, int tag);
    spm_tb_model::abandon(port, tag);
  endfunction

  function automatic void lose_buffers();
    spm_tb_model::lose_buffers();
  endfunction

  function automatic void drain(realtime limit_time, int port, longint seq);
    spm_tb_model::drain(limit_time, port, seq);
  endfunction

  function automatic logic [255:0] expected_line(int line);
    return spm_tb_model::expected_line(line);
  endfunction

endpackage
