  // HELD WRITES AND RESETS ACROSS THE REGISTER HANDSHAKE
  localparam int HELD_LINES = 24;
  localparam int HELD_FLUSH_WRITES = 140;      // E then runs more than half the epoch range past the held writes
  localparam int HELD_STUCK_CYCLES = 40;
  localparam realtime AHB_RESET_STEP = 0.5;    // ns
  localparam int AHB_RESET_STEP_LIMIT = 100;
  localparam int CORE_RESET_STEPS = 96;        // half nanoseconds over a core register read and the cycles after it

  function automatic bit held_test(input string name);
    return name == "flush_held_writes" || name == "ahb_reset_core_write" || name == "core_reset_response";
  endfunction

  // FLUSH OVER HELD WRITES
  // With local_rsp_ready held at 0, partial writes to bank 0 fill the local
  // response path, and the port stops taking them once the bank's input queue
  // is full. None of the writes in that queue can reach the SRAM, so FLUSH,
  // written and read back again and again, must keep reading 1 while E runs
  // far past their epoch. With reset_open set, a core reset follows while
  // FLUSH still reads 1, which may lose the writes. Otherwise the responses
  // are taken, FLUSH must then clear, and a core reset at once must keep
  // every write that it covered.
  task automatic flush_held_round(input bit reset_open);
    int lines [$];
    logic [255:0] old_image [$];
    logic [255:0] new_data [$];
    int tags [$];
    bit covered [$];
    realtime taken_at [$];
    int held;
    int stuck;
    int cycles;
    int polls;
    int flushes;
    longint accepts;
    logic [31:0] value;
    logic [31:0] epoch;
    bit open;
    string where;

    where = reset_open ? "FLUSH over held writes, core reset while FLUSH reads 1"
                       : "FLUSH over held writes, responses taken";
    for (int i = 0; i < HELD_LINES; i++)
      lines.push_back(line_in_bank(0, 200 + i));
    preload(lines);
    drain_idle();
    foreach (lines[i]) begin
      old_image.push_back(expected_line(lines[i]));
      new_data.push_back(random_data());
      line_directed[lines[i]] = 1;
    end

    // writes until the port stops taking them
    local_ready_hold = 1;
    foreach (lines[i]) begin
      int tag;
      submit(PORT_LOCAL, OP_WRITE, line_addr(lines[i]), new_data[i], 32'h0000_0001, 1'b1, 4'b0001, tag);
      tags.push_back(tag);
    end
    stuck = 0;
    cycles = 0;
    while (stuck < HELD_STUCK_CYCLES && cycles < 2000) begin
      @(posedge clk_core);
      cycles++;
      stuck = (u_local.holding && local_req_ready === 1'b0) ? stuck + 1 : 0;
    end
    held = 0;
    foreach (tags[i]) begin
      covered.push_back(outstanding[PORT_LOCAL][tags[i]].accepted);
      held += covered[i];
    end
    check_count++;
    if (stuck < HELD_STUCK_CYCLES || held == 0)
      fail($sformatf("%s: the local port did not stop with writes held (%0d taken)", where, held));
    $display("NOTE %s: the local port took %0d writes and holds the next", where, held);

    // FLUSH again and again
    accepts = local_accepts;
    open = 1;
    flushes = 0;
    while (flushes < HELD_FLUSH_WRITES && open) begin
      reg_write(REG_FLUSH, 32'h1);
      flushes++;
      reg_read(REG_FLUSH, value);
      check_count++;
      if (local_accepts != accepts) begin
        fail($sformatf("%s: the local port took a write while its responses were held", where));
        open = 0;
      end else if (!value[0]) begin
        reg_read(REG_EPOCH, epoch);
        fail($sformatf("%s: FLUSH reads %08h after FLUSH write %0d (EPOCH %0d) while %0d writes that it covers are held",
                       where, value, flushes, epoch[7:0], held));
        open = 0;
      end
    end
    reg_read(REG_EPOCH, epoch);
    $display("NOTE %s: %0d FLUSH writes, EPOCH %0d, FLUSH %08h", where, flushes, epoch[7:0], value);

    if (reset_open) begin
      core_reset_pulse(20);
      local_ready_hold = 0;
    end else begin
      local_ready_hold = 0;
      polls = 0;
      do begin
        reg_read(REG_FLUSH, value);
        polls++;
      end while (value[0] && polls < 200);
      check_count++;
      if (value[0])
        fail($sformatf("%s: FLUSH still outstanding 200 polls after local_rsp_ready rose", where));
      core_reset_pulse(20);
    end
    wait_ready(2000);
    quiesce(3000);
    foreach (tags[i])
      taken_at.push_back(outstanding[PORT_LOCAL][tags[i]].accept_time);

    // read back
    foreach (lines[i]) begin
      int tag;
      bit done;
      logic [255:0] written;
      logic [255:0] seen;
      bit must_keep;
      written = merge(old_image[i], new_data[i], 32'h0000_0001);
      must_keep = (covered[i] && !reset_open) || taken_at[i] > core_reset_end;
      submit(PORT_LOCAL, OP_READ, line_addr(lines[i]), '0, '0, 1'b1, 4'b0001, tag);
      wait_done(PORT_LOCAL, tag, 2000, done);
      seen = responses[PORT_LOCAL][tag].rdata;
      check_count++;
      if (seen !== written && (must_keep || seen !== old_image[i]))
        fail($sformatf("%s: line %0d reads byte 0 %02h, written %02h, old %02h%s", where, lines[i], seen[7:0],
                       written[7:0], old_image[i][7:0], must_keep ? ", and the write must be kept" : ""));
      line_directed[lines[i]] = 0;
      line_set(lines[i], seen, '0);
    end
  endtask

  task automatic run_flush_held_writes();
    flush_held_round(1'b0);
    flush_held_round(1'b1);
  endtask

  // AHB RESET IN A CORE REGISTER WRITE
  // The bench drives the bus itself, as a master that rst_ahb_n resets too.
  // It holds hwdata through the wait states of the data phase, and from its
  // first edge with the pin low it drives IDLE and a value that was never
  // written. The pin falls at delay after the address is put on the bus.
  // ended tells whether the data phase had ended before the pin fell.
  task automatic ahb_reset_write(input logic [11:0] offset, input logic [31:0] value, input logic [31:0] stray,
                                 input realtime delay, output bit ended);
    realtime fall;
    bit reset_seen;
    while (u_ahb.busy)
      @(posedge clk_ahb);
    u_ahb.busy = 1;
    ended = 0;

    @(negedge clk_ahb);
    u_ahb.ahb_hsel = 1'b1;
    u_ahb.ahb_htrans = 2'b10;
    u_ahb.ahb_haddr = {20'h0, offset};
    u_ahb.ahb_hwrite = 1'b1;
    u_ahb.ahb_hsize = 3'd2;
    u_ahb.ahb_hburst = 3'd0;
    fork
      begin
        #(delay);
        fall = $realtime;
        rst_ahb_n = 1'b0;
        settings_change(reset_settings(), fall, fall + 30.0);
      end
      begin
        @(posedge clk_ahb);
        reset_seen = rst_ahb_n === 1'b0;
        @(negedge clk_ahb);
        u_ahb.ahb_hsel = 1'b0;
        u_ahb.ahb_htrans = 2'b00;
        u_ahb.ahb_hwdata = reset_seen ? stray : value;

        // data phase and after
        while (!reset_seen) begin
          @(posedge clk_ahb);
          reset_seen = rst_ahb_n === 1'b0;
          if (!reset_seen && ahb_hreadyout === 1'b1)
            ended = 1;
        end
        @(negedge clk_ahb);
        u_ahb.ahb_hwdata = stray;
      end
    join
    programmed = reset_settings();

    repeat (8) @(posedge clk_ahb);
    @(negedge clk_ahb);
    rst_ahb_n = 1'b1;
    u_ahb.ahb_hwdata = '0;
    u_ahb.busy = 0;
    wait_ready(2000);
  endtask

  // The sweep runs from the address phase until the pin falls after both
  // writes have ended.
  task automatic run_ahb_reset_core_write();
    logic [23:0] old_base;
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] stray;
    logic [31:0] value;
    realtime delay;
    bit inject_ended;
    bit flush_ended;
    int step;

    old_base = slice_base;
    step = 0;
    do begin
      delay = AHB_RESET_STEP * step;
      stray = $urandom | 32'h8000_0001;

      // ECC_INJECT with [31] clear
      previous = {19'h0, 13'($urandom)};
      do
        written = {19'h0, 13'($urandom)};
      while (written == previous);
      reg_write(REG_ECC_INJECT, previous);
      reg_expect(REG_ECC_INJECT, '1, previous);
      ahb_reset_write(REG_ECC_INJECT, written, stray, delay, inject_ended);
      reg_read(REG_ECC_INJECT, value);
      check_count++;
      if (inject_ended && value !== written)
        fail($sformatf("ECC_INJECT reads %08h after a write of %08h that ended before rst_ahb_n fell %0.2f ns after its address",
                       value, written, delay));
      else if (value !== written && value !== previous)
        fail($sformatf("ECC_INJECT reads %08h after rst_ahb_n fell %0.2f ns into a write of %08h over %08h (bus later %08h)",
                       value, delay, written, previous, stray));

      // FLUSH written with 0
      reg_read(REG_EPOCH, previous);
      ahb_reset_write(REG_FLUSH, 32'h0, stray, delay, flush_ended);
      reg_read(REG_EPOCH, value);
      check_count++;
      if (value[7:0] !== previous[7:0])
        fail($sformatf("EPOCH moved from %0d to %0d after rst_ahb_n fell %0.2f ns into a FLUSH write of 0 (bus later %08h)",
                       previous[7:0], value[7:0], delay, stray));
      step++;
    end while (!(inject_ended && flush_ended) && step < AHB_RESET_STEP_LIMIT);
    check_count++;
    if (!(inject_ended && flush_ended))
      fail($sformatf("AHB reset sweep: a write was still in its data phase %0.2f ns after its address", delay));
    $display("NOTE AHB reset in a core register write: %0d steps, the last at %0.2f ns", step, delay);
    reg_write(REG_ECC_INJECT, 32'h0);
    set_base(old_base);
    open_all_windows();
  endtask

  // CORE RESET IN A CORE REGISTER READ
  // A read of ECC_INJECT while rst_core_n falls at a step of the sweep, from
  // before the read reaches the core to after it has ended. The read must end
  // with OKAY and the value written, or with a two-cycle ERROR, which the AHB
  // master model checks, and the next two transfers must be served.
  task automatic run_core_reset_response();
    logic [31:0] pattern;
    logic [31:0] value;
    bit error;
    int errors;

    errors = 0;
    for (int step = 0; step < CORE_RESET_STEPS; step++) begin
      pattern = {19'h0, 13'($urandom)} | 32'h1;
      reg_write(REG_ECC_INJECT, pattern);
      fork
        u_ahb.read({20'h0, REG_ECC_INJECT}, value, error);
        begin
          #(0.5 * step);
          core_reset_pulse(4);
        end
      join
      wait_ready(2000);
      check_count++;
      if (error)
        errors++;
      else if (value !== pattern)
        fail($sformatf("ECC_INJECT read ends OKAY with %08h, written %08h, rst_core_n falling %0.1f ns after its start",
                       value, pattern, 0.5 * step));
      reg_expect(REG_ID, '1, 32'h5350_4D01);
      reg_expect(REG_ECC_INJECT, '1, 32'h0);
    end
    $display("NOTE core reset in a register read: %0d of %0d reads ended with ERROR", errors, CORE_RESET_STEPS);
  endtask

  initial forever begin
    @(test_start);
    if (current_test == "flush_held_writes") begin
      run_flush_held_writes();
      test_running = 0;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == "ahb_reset_core_write") begin
      run_ahb_reset_core_write();
      test_running = 0;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == "core_reset_response") begin
      run_core_reset_response();
      test_running = 0;
    end
  end
