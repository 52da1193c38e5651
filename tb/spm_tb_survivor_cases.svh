  // OLDEST WRITE IN THE FOURTH ENTRY
  // Partial writes to three lines and to a fourth go in back to back, so the
  // fourth takes the last free entry while the other three are still held.
  // More partial writes to the fourth line follow at once and keep its start
  // off through the start compare while the buffer is nearly full. Once the
  // other three are written back it is the only write the bank holds, and no
  // start rule wants it. Steady reads of other lines keep the idle rule off
  // while the bank epochs are read, then a fence is answered and a core reset
  // follows at once, which must keep every write.
  task automatic fourth_entry_oldest_case(input int bank);
    int lines [$];
    int readers [$];
    int tag;
    bit done;
    logic [31:0] epoch;
    for (int i = 0; i < 8; i++)
      lines.push_back(line_in_bank(bank, 210 + i));
    preload(lines);
    drain_idle();
    readers = lines[4:7];
    lines = lines[0:3];
    reg_read(REG_EPOCH, epoch);

    for (int i = 0; i < 3; i++)
      send(PORT_LOCAL, OP_WRITE, lines[i], random_data(), 32'h0000_0ff0 << i);
    send(PORT_LOCAL, OP_WRITE, lines[3], random_data(), 32'h00ff_0000);
    for (int i = 0; i < 8; i++)
      send(PORT_LOCAL, OP_WRITE, lines[3], random_data(), 32'h0001_0000 << i);
    while (local_queue.size() > 0)
      @(posedge clk_core);
    repeat (4) @(posedge clk_core);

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
        check_bank_epochs_current(epoch[7:0], bank,
                                  $sformatf("partial write alone in the fourth entry of bank %0d", bank));
        submit(PORT_LOCAL, OP_FENCE, line_addr(0), '0, '0, 1'b0, 4'b0000, tag);
        wait_done(PORT_LOCAL, tag, 2000, done);
        core_reset_pulse(20);
        traffic_stop = 1;
      end
    join
    traffic_stop = 0;
    wait_ready(2000);
    quiesce(3000);
    foreach (lines[i])
      send(PORT_LOCAL, OP_READ, lines[i], '0, '0);
    quiesce(2000);
  endtask

  task automatic run_fourth_entry_oldest();
    logic [31:0] value;
    int latency;
    open_all_windows();

    // E is first brought to a multiple of 64, so that a report bit stuck at
    // 1 reads as a later epoch.
    reg_read(REG_EPOCH, value);
    repeat ((64 - value[5:0]) % 64)
      fence(PORT_LOCAL, latency);
    for (int bank = 0; bank < 8; bank++)
      fourth_entry_oldest_case(bank);
    sweep();
  endtask

  // START PATIENCE BEHIND READ-MODIFY-WRITES
  // Partial writes to two lines, then whole-line writes to a third, back to
  // back on the local port from edge 0. The whole-line entry allocates at
  // edge 6 and leaves one entry free, so the slot rule starts the two
  // partial entries first, oldest first: the first one's read enters the
  // operation register at 8, the second one's at 10 (RMW reads are spaced a
  // cycle apart), and their merged writes at 11 and 13. Only then is the
  // whole-line entry the next write-back to start, and it counts a cycle
  // towards its start patience only when it could enter the register at the
  // next edge but for the start compare. The count is of consecutive cycles.
  // The cycle before 12 counts, and the one before 13 clears the count,
  // because the merged write takes the register at 13. The cycles before 14
  // to 17 count, so the write granted in the cycle before 18, the fourteenth
  // to the line, is the first that is held, and the thirteen before it must
  // each be answered in 8 cycles.
  task automatic start_patience_rmw_case(input int bank);
    localparam int WRITES = 16;
    localparam int PROMPT_WRITES = 13;
    int lines [$];
    int tags [$];
    int tag;
    int prompt;
    for (int i = 0; i < 3; i++)
      lines.push_back(line_in_bank(bank, 176 + i));
    preload(lines);
    drain_idle();

    send(PORT_LOCAL, OP_WRITE, lines[0], random_data(), 32'h0000_ff00);
    send(PORT_LOCAL, OP_WRITE, lines[1], random_data(), 32'h000f_f000);
    for (int i = 0; i < WRITES; i++) begin
      submit(PORT_LOCAL, OP_WRITE, line_addr(lines[2]), random_data(), '1, 1'b0, 4'b0000, tag);
      tags.push_back(tag);
    end
    quiesce(2000);

    prompt = 0;
    while (prompt < tags.size() && cycles_of(PORT_LOCAL, tags[prompt]) == 8)
      prompt++;
    $display("NOTE bank %0d: %0d of %0d whole-line writes behind two partial writes answered in 8 cycles",
             bank, prompt, tags.size());
    check_count++;
    if (prompt < PROMPT_WRITES)
      fail($sformatf("bank %0d held whole-line write %0d to one line behind two partial writes, but its start patience allows no hold before write %0d",
                     bank, prompt + 1, PROMPT_WRITES + 1));
    if (prompt > PROMPT_WRITES)
      fail($sformatf("bank %0d answered whole-line write %0d to one line behind two partial writes in 8 cycles, but its start patience holds it",
                     bank, PROMPT_WRITES + 1));
  endtask

  task automatic run_start_patience_rmw();
    open_all_windows();
    for (int bank = 0; bank < 8; bank++)
      start_patience_rmw_case(bank);
    sweep();
  endtask
