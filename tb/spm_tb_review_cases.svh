  // REVIEW CASES OF THE CHANGED SPECIFICATION
  localparam int REVIEW_WRITE_WAIT_CYCLES = 2000;   // far beyond any stated wait, short of a hang

  function automatic bit review_test(input string name);
    return name == "wcb_full_poison" || name == "inject_stream" || name == "stalled_errors" ||
           name == "epoch_wrap" || name == "merged_sources" || name == "poison_idle" ||
           name == "partial_stream" || name == "line_write_stream";
  endfunction

  // Every word of the line gets a double error. Each arming lands on a write
  // that covers another word partly, so the words poisoned before keep their
  // check fields.
  task automatic poison_line(input int bank, input int line);
    int latency;
    for (int word = 0; word < 4; word++) begin
      reg_write(REG_ECC_INJECT, {1'b1, 18'h0, 3'(bank), 2'(word), 8'h03});
      send(PORT_LOCAL, OP_WRITE, line, random_data(), (word < 3) ? 32'h0100_0000 : 32'h0000_0001);
      quiesce(2000);
      fence(PORT_LOCAL, latency);
    end
    for (int word = 0; word < 4; word++)
      line_ecc[line][word] = 2'd2;
  endtask

  task automatic check_answers(input string where, input longint earlier [2], input int sent [2]);
    repeat (SECOND_RESPONSE_CYCLES) @(posedge clk_core);
    for (int port = 0; port < 2; port++) begin
      check_count++;
      if (answered[port] - earlier[port] != sent[port])
        fail($sformatf("%s: %0d %s responses for %0d requests", where, answered[port] - earlier[port],
                       port_name(port), sent[port]));
    end
  endtask

  task automatic read_back(input int lines [$]);
    foreach (lines[i]) begin
      send(PORT_LOCAL, OP_READ, lines[i], '0, '0);
      send(PORT_REMOTE, OP_READ, lines[i], '0, '0);
      while (local_queue.size() > 4 || remote_queue.size() > 4)
        @(posedge clk_core);
    end
    quiesce(5000);
  endtask

  // FULL BUFFER UNDER A POISON BACKLOG
  // Local partial writes to 20 poisoned lines each poison four words at
  // their write-back, one write-back per two cycles against one report per
  // cycle, so the backlog passes 23 within the stream and holds the next
  // start while writes keep taking entries. Two remote partial writes, sent
  // a number of cycles later that the rounds sweep, meet the buffer with its
  // last entry free or already taken. Local reads behind the local writes
  // keep the bank from going idle. Every write must be answered while the
  // reads go on.
  task automatic wcb_full_poison_round(input int lead, input int poison [$], input int clean [$],
                                       input int reads [$]);
    int local_tags [$];
    int remote_tags [$];
    longint earlier [2];
    int sent [2];
    int worst [2];
    string where;

    where = $sformatf("full buffer under a poison backlog, remote writes %0d cycles behind", lead);
    earlier[PORT_LOCAL] = answered[PORT_LOCAL];
    earlier[PORT_REMOTE] = answered[PORT_REMOTE];
    sent[PORT_LOCAL] = poison.size();
    sent[PORT_REMOTE] = clean.size();
    traffic_stop = 0;
    fork
      begin
        int tag;
        foreach (poison[i]) begin
          submit(PORT_LOCAL, OP_WRITE, line_addr(poison[i]), random_data(), 32'h0101_0101 << (i % 8),
                 1'b0, 4'b0000, tag);
          local_tags.push_back(tag);
        end
        for (int i = 0; !traffic_stop; i++) begin
          while (local_queue.size() >= 2 && !traffic_stop)
            @(posedge clk_core);
          if (!traffic_stop) begin
            send(PORT_LOCAL, OP_READ, reads[i % reads.size()], '0, '0);
            sent[PORT_LOCAL]++;
          end
        end
      end
      begin
        int tag;
        repeat (lead) @(posedge clk_core);
        foreach (clean[i]) begin
          submit(PORT_REMOTE, OP_WRITE, line_addr(clean[i]), random_data(), 32'h0000_0ff0 << (4 * (i % 4)),
                 1'b0, 4'b0000, tag);
          remote_tags.push_back(tag);
        end
      end
      begin
        int cycles;
        bit all_done;
        cycles = 0;
        do begin
          @(posedge clk_core);
          cycles++;
          all_done = local_tags.size() == poison.size() && remote_tags.size() == clean.size();
          foreach (local_tags[i])
            all_done &= responses[PORT_LOCAL][local_tags[i]].done;
          foreach (remote_tags[i])
            all_done &= responses[PORT_REMOTE][remote_tags[i]].done;
        end while (!all_done && cycles < REVIEW_WRITE_WAIT_CYCLES);
        check_count++;
        if (!all_done)
          fail($sformatf("%s: writes still unanswered after %0d cycles of local reads", where, cycles));
        traffic_stop = 1;
      end
    join
    traffic_stop = 0;
    quiesce(3000);
    check_answers(where, earlier, sent);

    worst[PORT_LOCAL] = 0;
    worst[PORT_REMOTE] = 0;
    foreach (local_tags[i])
      if (cycles_of(PORT_LOCAL, local_tags[i]) > worst[PORT_LOCAL])
        worst[PORT_LOCAL] = cycles_of(PORT_LOCAL, local_tags[i]);
    foreach (remote_tags[i])
      if (cycles_of(PORT_REMOTE, remote_tags[i]) > worst[PORT_REMOTE])
        worst[PORT_REMOTE] = cycles_of(PORT_REMOTE, remote_tags[i]);
    $display("NOTE %s: slowest local write %0d cycles, slowest remote write %0d cycles", where,
             worst[PORT_LOCAL], worst[PORT_REMOTE]);
  endtask

  task automatic run_wcb_full_poison();
    int poison [$];
    int clean [$];
    int reads [$];
    int all [$];
    int leads [$];
    logic [15:0] corrected [2];
    logic [15:0] uncorrectable [2];
    logic [15:0] poisoned [2];
    logic [31:0] value;
    bit listed;

    open_all_windows();
    for (int lead = 8; lead <= 34; lead += 2)
      leads.push_back(lead);
    for (int i = 0; i < 20; i++)
      poison.push_back(line_in_bank(0, 100 + i));
    for (int i = 0; i < 2; i++)
      clean.push_back(line_in_bank(0, 120 + i));
    for (int i = 0; i < 4; i++)
      reads.push_back(line_in_bank(0, 130 + i));
    all = {poison, clean, reads};
    preload(all);
    foreach (poison[i])
      poison_line(0, poison[i]);
    drain_idle();
    read_ecc_counters(corrected[0], uncorrectable[0], poisoned[0]);

    foreach (leads[i]) begin
      wcb_full_poison_round(leads[i], poison, clean, reads);
      drain_idle();
    end

    // every poisoned word counted, none lost to a full backlog
    read_ecc_counters(corrected[1], uncorrectable[1], poisoned[1]);
    check_count++;
    if (poisoned[1] != poisoned[0] + 16'(4 * poison.size() * leads.size()))
      fail($sformatf("full buffer under a poison backlog: ECC_POISONED went from %0d to %0d over %0d write-backs that poison four words each",
                     poisoned[0], poisoned[1], poison.size() * leads.size()));
    reg_read(REG_ECC_POISON_LINE, value);
    listed = 0;
    foreach (poison[i])
      if (value[10:0] == 11'(poison[i]))
        listed = 1;
    check_count++;
    if (!value[31] || !listed)
      fail($sformatf("full buffer under a poison backlog: ECC_POISON_LINE reads %08h, not a poisoned line", value));

    read_back(all);
    foreach (poison[i])
      send(PORT_LOCAL, OP_WRITE, poison[i], random_data(), '1);
    quiesce(2000);
    sweep();
  endtask

  // INJECTION INTO A WRITE STREAM
  // Both ports stream whole-line writes to the bank, each to a line of its
  // own, while ECC_INJECT is armed and polled until it is applied, once for
  // each arming. Each arming must reach exactly one line, so exactly as many
  // lines read other than OKAY as there were armings.
  task automatic inject_stream_round(input string where, input int bank, input logic [31:0] armings [$]);
    int pools [2][$];
    int written [$];
    logic [255:0] expected [$];
    int tags [$];
    bit stream_stop;
    logic [15:0] corrected [2];
    logic [15:0] uncorrectable [2];
    logic [15:0] poisoned [2];
    logic [31:0] value;
    logic [255:0] undefined;
    int single_armings;
    int double_armings;
    int seen [4];
    int latency;

    for (int index = 0; index < 170; index++)
      pools[PORT_LOCAL].push_back(line_in_bank(bank, index));
    for (int index = 170; index < 256; index++)
      pools[PORT_REMOTE].push_back(line_in_bank(bank, index));
    single_armings = 0;
    double_armings = 0;
    undefined = '0;
    foreach (armings[i]) begin
      if ($countones(armings[i][7:0]) == 2) begin
        double_armings++;
        undefined[64*armings[i][9:8] +: 64] = '1;
      end else begin
        single_armings++;
      end
    end
    read_ecc_counters(corrected[0], uncorrectable[0], poisoned[0]);

    stream_stop = 0;
    fork
      for (int i = 0; !stream_stop; i++) begin
        if (i == pools[PORT_LOCAL].size()) begin
          fail($sformatf("%s: local stream ran out of lines", where));
          break;
        end
        while (local_queue.size() >= 2)
          @(posedge clk_core);
        send(PORT_LOCAL, OP_WRITE, pools[PORT_LOCAL][i], random_data(), '1);
        written.push_back(pools[PORT_LOCAL][i]);
      end
      for (int i = 0; !stream_stop && i < pools[PORT_REMOTE].size(); i++) begin
        while (remote_queue.size() >= 2)
          @(posedge clk_link);
        send(PORT_REMOTE, OP_WRITE, pools[PORT_REMOTE][i], random_data(), '1);
        written.push_back(pools[PORT_REMOTE][i]);
      end
      begin
        repeat (10) @(posedge clk_core);
        foreach (armings[i]) begin
          int polls;
          reg_write(REG_ECC_INJECT, armings[i]);
          polls = 0;
          do begin
            reg_read(REG_ECC_INJECT, value);
            polls++;
          end while (value[31] && polls < 20);
          if (value[31])
            fail($sformatf("%s: ECC_INJECT %08h not applied within %0d polls", where, armings[i], polls));
        end
        repeat (20) @(posedge clk_core);
        stream_stop = 1;
      end
    join
    quiesce(3000);
    fence(PORT_LOCAL, latency);
    reg_expect(REG_ECC_INJECT, 32'h8000_0000, 32'h0);

    foreach (written[i])
      expected.push_back(expected_line(written[i]));
    foreach (written[i]) begin
      int tag;
      submit(PORT_LOCAL, OP_READ, line_addr(written[i]), '0, '0, 1'b1, 4'b0111, tag);
      tags.push_back(tag);
      while (local_queue.size() > 4)
        @(posedge clk_core);
    end
    quiesce(3000);
    read_ecc_counters(corrected[1], uncorrectable[1], poisoned[1]);

    seen = '{0, 0, 0, 0};
    foreach (tags[i]) begin
      response_t answer;
      logic [255:0] mask;
      answer = responses[PORT_LOCAL][tags[i]];
      if (!answer.done)
        continue;
      seen[answer.status]++;
      mask = (answer.status == ST_UNCORRECTABLE) ? ~undefined : '1;
      check_count++;
      if ((answer.rdata & mask) !== (expected[i] & mask))
        fail($sformatf("%s: line %0d read with status %0d returned wrong data", where, written[i], answer.status));
      if (answer.status != ST_OKAY) begin
        $display("NOTE %s: line %0d read with status %0d", where, written[i], answer.status);
        send(PORT_LOCAL, OP_WRITE, written[i], random_data(), '1);
      end
    end
    $display("NOTE %s: %0d lines written, %0d read CORRECTED and %0d UNCORRECTABLE", where, written.size(),
             seen[ST_CORRECTED], seen[ST_UNCORRECTABLE]);
    check_count++;
    if (seen[ST_CORRECTED] != single_armings || seen[ST_UNCORRECTABLE] != double_armings)
      fail($sformatf("%s: %0d lines read CORRECTED and %0d UNCORRECTABLE, expected %0d and %0d", where,
                     seen[ST_CORRECTED], seen[ST_UNCORRECTABLE], single_armings, double_armings));
    if (corrected[1] != corrected[0] + 16'(seen[ST_CORRECTED]) ||
        uncorrectable[1] != uncorrectable[0] + 16'(seen[ST_UNCORRECTABLE]))
      fail($sformatf("%s: ECC_CORRECTED went from %0d to %0d and ECC_UNCORRECTABLE from %0d to %0d", where,
                     corrected[0], corrected[1], uncorrectable[0], uncorrectable[1]));
    quiesce(2000);
    fence(PORT_LOCAL, latency);
  endtask

  task automatic run_inject_stream();
    int lines [$];
    logic [31:0] armings [$];
    open_all_windows();
    for (int index = 0; index < 256; index++) begin
      lines.push_back(line_in_bank(3, index));
      lines.push_back(line_in_bank(0, index));
    end
    preload(lines);
    drain_idle();

    armings = '{{1'b1, 18'h0, 3'd3, 2'd1, 8'h01}};
    inject_stream_round("one single-bit arming in bank 3", 3, armings);
    armings = '{{1'b1, 18'h0, 3'd0, 2'd2, 8'h24}};
    inject_stream_round("one double-bit arming in bank 0", 0, armings);
    armings = '{{1'b1, 18'h0, 3'd0, 2'd0, 8'h10}, {1'b1, 18'h0, 3'd0, 2'd3, 8'h81}};
    inject_stream_round("two armings in a row in bank 0", 0, armings);
    sweep();
  endtask

  // ERRORS AND FENCES WITH RESPONSES HELD
  // A port whose responses are held must stop taking errors and fences once
  // its response path is full, and answer each exactly once when released.
  // The remote port is held by the adapter keeping its receive buffer full.
  task automatic stalled_errors_round(input string where, input int port, input int count, input int fence_every);
    longint earlier [2];
    int sent [2];
    longint accepts_mid;
    longint answered_mid;
    int tag;

    earlier[PORT_LOCAL] = answered[PORT_LOCAL];
    earlier[PORT_REMOTE] = answered[PORT_REMOTE];
    sent[PORT_LOCAL] = 0;
    sent[PORT_REMOTE] = 0;
    if (port == PORT_LOCAL)
      local_ready_hold = 1;
    else
      tx_drain_hold = 1;

    for (int i = 0; i < count; i++) begin
      logic [39:0] addr;
      addr = line_addr(line_in_bank(i % 8, 60));
      if (fence_every > 0 && i % fence_every == fence_every - 1) begin
        submit(port, OP_FENCE, addr, '0, '0, 1'b0, 4'b0000, tag);
      end else if (i % 5 == 4) begin
        submit(port, OP_RESERVED, addr, random_data(), '1, 1'b0, 4'b0000, tag);
      end else begin
        addr[39:16] = slice_base ^ (24'h1 << (i % 24));
        submit(port, (i % 2) ? OP_READ : OP_WRITE, addr, random_data(), '1, 1'b0, 4'b0000, tag);
      end
      sent[port]++;
    end

    repeat (300) @(posedge clk_core);
    accepts_mid = (port == PORT_LOCAL) ? local_accepts : count - remote_queue.size();
    answered_mid = answered[port];
    repeat (100) @(posedge clk_core);
    check_count++;
    if (port == PORT_LOCAL) begin
      if (answered[port] != earlier[port])
        fail($sformatf("%s: %0d responses taken while local_rsp_ready was low", where, answered[port] - earlier[port]));
      if (local_accepts != accepts_mid || local_queue.size() == 0 && !(local_req_valid === 1'b1))
        fail($sformatf("%s: local port still taking requests after 400 cycles with local_rsp_ready low", where));
      $display("NOTE %s: the local port took %0d of %0d requests and stopped", where,
               count - local_queue.size() - (local_req_valid === 1'b1), count);
    end else begin
      if (remote_queue.size() == 0 || count - remote_queue.size() != accepts_mid || answered[port] != answered_mid)
        fail($sformatf("%s: remote port still taking requests after 400 cycles with the adapter's buffer full", where));
      $display("NOTE %s: the adapter sent %0d of %0d requests before the remote port stopped", where,
               count - remote_queue.size(), count);
    end

    local_ready_hold = 0;
    tx_drain_hold = 0;
    quiesce(5000);
    check_answers(where, earlier, sent);
  endtask

  task automatic run_stalled_errors();
    int lines [$];
    open_all_windows();
    for (int bank = 0; bank < 8; bank++)
      lines.push_back(line_in_bank(bank, 60));
    preload(lines);

    stalled_errors_round("BASE mismatches and reserved ops, local responses held", PORT_LOCAL, 40, 0);
    stalled_errors_round("fences, local responses held", PORT_LOCAL, 24, 1);
    stalled_errors_round("errors and fences mixed, local responses held", PORT_LOCAL, 40, 3);
    stalled_errors_round("BASE mismatches and reserved ops, remote responses held", PORT_REMOTE, 80, 0);
    stalled_errors_round("fences, remote responses held", PORT_REMOTE, 60, 1);
    stalled_errors_round("errors and fences mixed, remote responses held", PORT_REMOTE, 80, 3);
    read_back(lines);
    sweep();
  endtask

  // EPOCH WRAP
  // Fences bring E to 255, where two partial writes of epoch 255 go into a
  // bank and a fence takes 255. A write of epoch 0 behind the fence, to
  // another line or merging into the younger held entry, lands in the bank
  // while the older writes wait for the SRAM behind reads of the bank from
  // both ports. With the buffer not full, the reads keep each write-back
  // access waiting for the SRAM until it has lost four edges. A core reset
  // at the fence's completion must keep every write ahead of it. The epoch 0
  // write is sent three cycles after the fence is taken, since a write that
  // reaches XQ in the cycle after the fence still carries 255.
  task automatic epoch_to(input logic [7:0] target);
    logic [31:0] value;
    int tag;
    reg_read(REG_EPOCH, value);
    repeat (8'(target - value[7:0])) begin
      while (local_queue.size() >= 2)
        @(posedge clk_core);
      submit(PORT_LOCAL, OP_FENCE, line_addr(0), '0, '0, 1'b0, 4'b0000, tag);
    end
    quiesce(5000);
    reg_expect(REG_EPOCH, 32'hff, {24'h0, target});
  endtask

  task automatic epoch_wrap_round(input int bank, input int port, input bit same_line);
    int held [$];
    int late;
    int readers [$];
    int lines [$];
    int tag;
    bit done;
    string where;

    where = $sformatf("epoch wrap in bank %0d, %s writes and fence, epoch 0 write to another line", bank,
                      port_name(port));
    if (same_line)
      where = $sformatf("epoch wrap in bank %0d, %s writes and fence, epoch 0 write to a held line", bank,
                        port_name(port));
    for (int i = 0; i < 2; i++)
      held.push_back(line_in_bank(bank, 140 + i));
    late = same_line ? held[1] : line_in_bank(bank, 143);
    for (int i = 0; i < 4; i++)
      readers.push_back(line_in_bank(bank, 144 + i));
    lines = {held, readers};
    lines.push_back(line_in_bank(bank, 143));
    preload(lines);
    drain_idle();
    epoch_to(8'd255);

    traffic_stop = 0;
    fork
      while (!traffic_stop) begin
        while (local_queue.size() >= 1 && !traffic_stop)
          @(posedge clk_core);
        if (!traffic_stop)
          send(PORT_LOCAL, OP_READ, readers[$urandom_range(3)], '0, '0);
      end
      while (!traffic_stop) begin
        while (remote_queue.size() >= 2 && !traffic_stop)
          @(posedge clk_link);
        if (!traffic_stop)
          send(PORT_REMOTE, OP_READ, readers[$urandom_range(3)], '0, '0);
      end
      begin
        repeat (40) @(posedge clk_core);
        foreach (held[i])
          send(port, OP_WRITE, held[i], random_data(), 32'h0000_0ff0 << (4 * i));
        submit(port, OP_FENCE, line_addr(0), '0, '0, 1'b0, 4'b0000, tag);
        while (!outstanding[port][tag].accepted)
          @(posedge clk_core);
        repeat (3) @(posedge clk_core);
        send(port, OP_WRITE, late, random_data(), 32'h0f00_0000);
        wait_done(port, tag, 2000, done);
        core_reset_pulse(20);
        traffic_stop = 1;
      end
    join
    traffic_stop = 0;
    wait_ready(2000);
    quiesce(3000);
    reg_expect(REG_EPOCH, 32'hff, 32'h0);
    $display("NOTE %s: fence answered, core reset, lines read back", where);
    read_back(lines);
  endtask

  task automatic run_epoch_wrap();
    open_all_windows();
    epoch_wrap_round(2, PORT_LOCAL, 1'b0);
    epoch_wrap_round(2, PORT_LOCAL, 1'b1);
    epoch_wrap_round(0, PORT_REMOTE, 1'b0);
    epoch_wrap_round(0, PORT_REMOTE, 1'b1);
    sweep();
  endtask

  // BACK-TO-BACK FENCE COMPLETIONS AND ERRORS
  // Fence completions and errors reach the response bus from registers of
  // their own. Back to back on one port, and beside bank responses, each tag
  // must be answered exactly once, and fences in order.
  task automatic merged_sources_round(input string where, input int port, input int pattern, input int count,
                                      input int ready_pct);
    longint earlier [2];
    int sent [2];
    int tag;

    earlier[PORT_LOCAL] = answered[PORT_LOCAL];
    earlier[PORT_REMOTE] = answered[PORT_REMOTE];
    sent[PORT_LOCAL] = 0;
    sent[PORT_REMOTE] = 0;
    if (port == PORT_LOCAL)
      local_ready_pct = ready_pct;
    else
      tx_drain_pct = ready_pct;

    for (int i = 0; i < count; i++) begin
      logic [39:0] addr;
      int kind;
      addr = line_addr(line_in_bank(i % 8, 70));
      case (pattern)
        0:       kind = 0;
        1:       kind = 1;
        2:       kind = i % 2;
        default: kind = i % 3;
      endcase
      if (kind == 0) begin
        submit(port, OP_FENCE, addr, '0, '0, 1'b0, 4'b0000, tag);
      end else if (kind == 1) begin
        if (i % 4 == 1) begin
          submit(port, OP_RESERVED, addr, random_data(), '1, 1'b0, 4'b0000, tag);
        end else begin
          addr[39:16] = slice_base ^ (24'h1 << (i % 24));
          submit(port, OP_READ, addr, '0, '0, 1'b0, 4'b0000, tag);
        end
      end else begin
        submit(port, OP_READ, addr, '0, '0, 1'b0, 4'b0000, tag);
      end
      sent[port]++;
    end
    quiesce(3000);
    local_ready_pct = 100;
    tx_drain_pct = 100;
    check_answers(where, earlier, sent);
  endtask

  task automatic run_merged_sources();
    int lines [$];
    string pattern_name [4] = '{"fences", "errors", "fences and errors", "fences, errors and reads"};
    open_all_windows();
    for (int bank = 0; bank < 8; bank++)
      lines.push_back(line_in_bank(bank, 70));
    preload(lines);
    drain_idle();

    for (int port = 0; port < 2; port++)
      for (int pattern = 0; pattern < 4; pattern++)
        for (int ready = 0; ready < 2; ready++) begin
          string taken;
          taken = "at once";
          if (ready)
            taken = "at random";
          merged_sources_round($sformatf("%s back to back on the %s port, responses taken %s", pattern_name[pattern],
                                         port_name(port), taken),
                               port, pattern, (port == PORT_LOCAL) ? 24 : 12, ready ? 50 : 100);
        end

    // both ports at once, so that fences of both share epochs
    begin
      longint earlier [2];
      int sent [2];
      int tag;
      earlier[PORT_LOCAL] = answered[PORT_LOCAL];
      earlier[PORT_REMOTE] = answered[PORT_REMOTE];
      for (int i = 0; i < 12; i++) begin
        submit(PORT_LOCAL, OP_FENCE, line_addr(0), '0, '0, 1'b0, 4'b0000, tag);
        if (i % 2 == 0)
          submit(PORT_REMOTE, OP_FENCE, line_addr(0), '0, '0, 1'b0, 4'b0000, tag);
      end
      sent[PORT_LOCAL] = 12;
      sent[PORT_REMOTE] = 6;
      quiesce(3000);
      check_answers("fences back to back on both ports", earlier, sent);
    end
    read_back(lines);
    sweep();
  endtask

  // POISON AT THE LAST WRITE-BACK OF AN IDLE BANK
  // A lone partial write to a poisoned line is written back by the idle rule
  // and poisons four words, after which the bank stops its clock. The count
  // must have grown by exactly four then, and must not move while the bank
  // stays stopped.
  task automatic poison_idle_case(input int bank, input int count);
    int lines [$];
    logic [15:0] corrected [3];
    logic [15:0] uncorrectable [3];
    logic [15:0] poisoned [3];
    logic [31:0] value;
    bit listed;
    string where;

    where = $sformatf("idle write-back of %0d poisoned lines in bank %0d", count, bank);
    for (int i = 0; i < count; i++)
      lines.push_back(line_in_bank(bank, 90 + i));
    preload(lines);
    foreach (lines[i])
      poison_line(bank, lines[i]);
    let_banks_stop();
    read_ecc_counters(corrected[0], uncorrectable[0], poisoned[0]);

    foreach (lines[i])
      send(PORT_LOCAL, OP_WRITE, lines[i], random_data(), 32'h0101_0101 << ((bank + i) % 8));
    quiesce(2000);
    let_banks_stop();
    read_ecc_counters(corrected[1], uncorrectable[1], poisoned[1]);
    reg_read(REG_ECC_POISON_LINE, value);
    repeat (400) @(posedge clk_core);
    read_ecc_counters(corrected[2], uncorrectable[2], poisoned[2]);

    check_count++;
    if (poisoned[1] != poisoned[0] + 16'(4 * count))
      fail($sformatf("%s: ECC_POISONED went from %0d to %0d, expected %0d more", where, poisoned[0], poisoned[1],
                     4 * count));
    if (poisoned[2] != poisoned[1])
      fail($sformatf("%s: ECC_POISONED moved from %0d to %0d while the bank was stopped", where, poisoned[1],
                     poisoned[2]));
    if (corrected[2] != corrected[0] || uncorrectable[2] != uncorrectable[0])
      fail($sformatf("%s: ECC_CORRECTED or ECC_UNCORRECTABLE moved with no read", where));
    listed = 0;
    foreach (lines[i])
      if (value[10:0] == 11'(lines[i]))
        listed = 1;
    if (!value[31] || !listed)
      fail($sformatf("%s: ECC_POISON_LINE reads %08h", where, value));

    read_back(lines);
    foreach (lines[i])
      send(PORT_LOCAL, OP_WRITE, lines[i], random_data(), '1);
    quiesce(2000);
  endtask

  task automatic run_poison_idle();
    open_all_windows();
    for (int bank = 0; bank < 8; bank++)
      poison_idle_case(bank, 1);
    poison_idle_case(0, 3);
    sweep();
  endtask

  // PARTIAL WRITE STREAM TO ONE BANK
  // The local port sends partial writes to distinct lines of one bank, one
  // in every cycle that it can. Each needs an SRAM read and an SRAM write, so
  // once the buffer is full the bank takes one write per two cycles, and the
  // port's credits hold it to that rate, as the specification states.
  localparam int STREAM_WRITES = 160;
  localparam int STREAM_SKIP   = 16;   // writes until the buffer is full and the stream is steady

  task automatic partial_stream_rate(input int bank, output real rate);
    int tags [$];
    int tag;
    longint earlier [2];
    int sent [2];
    realtime span;

    drain_idle();
    earlier[PORT_LOCAL] = answered[PORT_LOCAL];
    earlier[PORT_REMOTE] = answered[PORT_REMOTE];
    for (int i = 0; i < STREAM_WRITES; i++) begin
      submit(PORT_LOCAL, OP_WRITE, line_addr(line_in_bank(bank, i)), random_data(), 32'h0003_0000 << (i % 15),
             1'b0, 4'b0000, tag);
      tags.push_back(tag);
    end
    quiesce(5000);
    sent[PORT_LOCAL] = STREAM_WRITES;
    sent[PORT_REMOTE] = 0;
    check_answers($sformatf("partial write stream to bank %0d", bank), earlier, sent);
    span = outstanding[PORT_LOCAL][tags[STREAM_WRITES - 1]].accept_time -
           outstanding[PORT_LOCAL][tags[STREAM_SKIP]].accept_time;
    rate = real'(STREAM_WRITES - 1 - STREAM_SKIP) / (span / core_period);
  endtask

  task automatic run_partial_stream();
    int lines [$];
    real rate;
    int banks [2] = '{0, 5};
    open_all_windows();
    foreach (banks[b])
      for (int i = 0; i < STREAM_WRITES; i++)
        lines.push_back(line_in_bank(banks[b], i));
    preload(lines);

    foreach (banks[b]) begin
      partial_stream_rate(banks[b], rate);
      $display("NOTE partial write stream to bank %0d: %0.3f writes per cycle once the buffer is full, stated 0.5",
               banks[b], rate);
      check_count++;
      if (rate < 0.48 || rate > 0.52)
        fail($sformatf("partial write stream to bank %0d: %0.3f writes per cycle, the specification states one per two cycles",
                       banks[b], rate));
    end
    read_back(lines);
    sweep();
  endtask

  // WHOLE-LINE WRITE STREAM TO ONE BANK
  // The local port sends whole-line writes to distinct lines of one bank in
  // every cycle that it can. Each write holds its buffer entry for three
  // cycles after SA, so the bank takes at most four writes in five cycles,
  // a known limitation of the specification. The rate is taken over 144
  // intervals, a whole number of those groups, because a window that ends
  // inside a group reads just under 0.8 (143 in 179 cycles is 0.799).
  localparam int LINE_STREAM_WRITES = 160;
  localparam int LINE_STREAM_FIRST  = 15;   // the stream is steady from here
  localparam int LINE_GROUP_WRITES  = 4;    // stated rate, four writes
  localparam int LINE_GROUP_CYCLES  = 5;    // in every five cycles

  task automatic line_write_stream_rate(input int bank, output int writes, output int cycles);
    int tags [$];
    int tag;
    longint earlier [2];
    int sent [2];

    drain_idle();
    earlier[PORT_LOCAL] = answered[PORT_LOCAL];
    earlier[PORT_REMOTE] = answered[PORT_REMOTE];
    for (int i = 0; i < LINE_STREAM_WRITES; i++) begin
      submit(PORT_LOCAL, OP_WRITE, line_addr(line_in_bank(bank, i)), random_data(), '1, 1'b0, 4'b0000, tag);
      tags.push_back(tag);
    end
    quiesce(5000);
    sent[PORT_LOCAL] = LINE_STREAM_WRITES;
    sent[PORT_REMOTE] = 0;
    check_answers($sformatf("whole-line write stream to bank %0d", bank), earlier, sent);
    writes = LINE_STREAM_WRITES - 1 - LINE_STREAM_FIRST;
    cycles = int'((outstanding[PORT_LOCAL][tags[LINE_STREAM_WRITES - 1]].accept_time -
                   outstanding[PORT_LOCAL][tags[LINE_STREAM_FIRST]].accept_time) / core_period);
  endtask

  task automatic run_line_write_stream();
    int lines [$];
    int writes;
    int cycles;
    int banks [2] = '{0, 5};
    open_all_windows();
    foreach (banks[b])
      for (int i = 0; i < LINE_STREAM_WRITES; i++)
        lines.push_back(line_in_bank(banks[b], i));

    foreach (banks[b]) begin
      line_write_stream_rate(banks[b], writes, cycles);
      $display("NOTE whole-line write stream to bank %0d: %0.3f writes per cycle (%0d in %0d cycles), stated %0d in %0d",
               banks[b], real'(writes) / real'(cycles), writes, cycles, LINE_GROUP_WRITES, LINE_GROUP_CYCLES);
      check_count++;
      if (writes * LINE_GROUP_CYCLES < cycles * LINE_GROUP_WRITES)
        fail($sformatf("whole-line write stream to bank %0d: %0.3f writes per cycle, below the %0d in %0d cycles that the specification states",
                       banks[b], real'(writes) / real'(cycles), LINE_GROUP_WRITES, LINE_GROUP_CYCLES));
    end
    read_back(lines);
    sweep();
  endtask

  // TEST PROCESSES
  initial forever begin
    @(test_start);
    if (current_test == "wcb_full_poison") begin
      run_wcb_full_poison();
      test_running = 0;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == "inject_stream") begin
      run_inject_stream();
      test_running = 0;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == "stalled_errors") begin
      run_stalled_errors();
      test_running = 0;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == "epoch_wrap") begin
      run_epoch_wrap();
      test_running = 0;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == "merged_sources") begin
      run_merged_sources();
      test_running = 0;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == "poison_idle") begin
      run_poison_idle();
      test_running = 0;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == "partial_stream") begin
      run_partial_stream();
      test_running = 0;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == "line_write_stream") begin
      run_line_write_stream();
      test_running = 0;
    end
  end
