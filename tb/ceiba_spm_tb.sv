`timescale 1ns/1ps

// Self-checking top-level testbench of the scratchpad slice.
module ceiba_spm_tb;

  import spm_tb_pkg::*;

  localparam real LINK_PERIOD = 1.25;
  localparam real AHB_PERIOD  = 4.0;
  localparam int  COMPLETION_BOUND_CYCLES = 410;  // fence or FLUSH, from taking its epoch, while both ports take responses
  localparam int  ARBITER_BOUND_CYCLES = 100;  // one bank read from both ports, responses always taken
  localparam int  WRITEBACK_PATIENCE = 4;
  localparam int  WHOLE_LINE_CYCLES = 32;      // a whole-line entry is in the SRAM after this long without requests
  localparam int  STOP_WAIT_CYCLES = 100;      // beyond drain_idle, so about four times the idle write-back time
  localparam int  SECOND_RESPONSE_CYCLES = 40; // quiet time in which a duplicate response would show
  localparam real SCAN_PERIOD = 10.0;
  localparam real WATCHDOG_NS = 150000.0;
  localparam int  BANK_RESET_EXIT_EDGE = 5;    // rising edge after rst_core_n rises that first may take a request

  // REGISTER OFFSETS
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_BASE       = 12'h004;
  localparam logic [11:0] REG_WIN_BASE   = 12'h010;
  localparam logic [11:0] REG_WIN_LIMIT  = 12'h014;
  localparam logic [11:0] REG_WIN_CTRL   = 12'h018;
  localparam logic [11:0] REG_EPOCH      = 12'h050;
  localparam logic [11:0] REG_FLUSH      = 12'h054;
  localparam logic [11:0] REG_BANK_EPOCH_LO = 12'h058;
  localparam logic [11:0] REG_BANK_EPOCH_HI = 12'h05C;
  localparam logic [11:0] REG_ECC_CORRECTED     = 12'h060;
  localparam logic [11:0] REG_ECC_UNCORRECTABLE = 12'h064;
  localparam logic [11:0] REG_ECC_POISONED      = 12'h068;
  localparam logic [11:0] REG_ECC_POISON_LINE   = 12'h06C;
  localparam logic [11:0] REG_ECC_INJECT = 12'h070;
  localparam logic [11:0] REG_STATUS     = 12'h080;

  // CLOCKS AND RESETS
  real  core_period;
  logic clk_core;
  logic clk_link;
  logic clk_ahb;
  logic rst_core_n;
  logic rst_link_n;
  logic rst_ahb_n;

  // DUT PORTS
  logic                   test_mode;
  logic                   scan_en;
  logic                   scan_clk0;
  logic                   scan_clk1;
  logic                   scan_clk2;
  logic                   scan_clk3;

  logic         local_req_valid;
  logic         local_req_ready;
  logic [1:0]   local_req_op;
  logic [39:0]  local_req_addr;
  logic [255:0] local_req_wdata;
  logic [31:0]  local_req_be;
  logic [7:0]   local_req_tag;
  logic         local_rsp_valid;
  logic         local_rsp_ready;
  logic [1:0]   local_rsp_op;
  logic [255:0] local_rsp_rdata;
  logic [7:0]   local_rsp_tag;
  logic [1:0]   local_rsp_status;

  logic         link_rx_valid;
  logic [255:0] link_rx_flit;
  logic         link_rx_credit;
  logic         link_tx_valid;
  logic [255:0] link_tx_flit;
  logic         link_tx_credit;
  logic         link_up;

  logic         ahb_hsel;
  logic [31:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic         ahb_hmastlock;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // DESIGN
  ceiba_spm dut (
    .clk_core         (clk_core),
    .clk_link         (clk_link),
    .clk_ahb          (clk_ahb),
    .rst_core_n       (rst_core_n),
    .rst_link_n       (rst_link_n),
    .rst_ahb_n        (rst_ahb_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_clk0        (scan_clk0),
    .scan_clk1        (scan_clk1),
    .scan_clk2        (scan_clk2),
    .scan_clk3        (scan_clk3),
    .scan_in          ('0),
    .scan_out         (),
    .local_req_valid  (local_req_valid),
    .local_req_ready  (local_req_ready),
    .local_req_op     (local_req_op),
    .local_req_addr   (local_req_addr),
    .local_req_wdata  (local_req_wdata),
    .local_req_be     (local_req_be),
    .local_req_tag    (local_req_tag),
    .local_rsp_valid  (local_rsp_valid),
    .local_rsp_ready  (local_rsp_ready),
    .local_rsp_op     (local_rsp_op),
    .local_rsp_rdata  (local_rsp_rdata),
    .local_rsp_tag    (local_rsp_tag),
    .local_rsp_status (local_rsp_status),
    .link_rx_valid    (link_rx_valid),
    .link_rx_flit     (link_rx_flit),
    .link_rx_credit   (link_rx_credit),
    .link_tx_valid    (link_tx_valid),
    .link_tx_flit     (link_tx_flit),
    .link_tx_credit   (link_tx_credit),
    .link_up          (link_up),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hburst       (ahb_hburst),
    .ahb_hprot        (ahb_hprot),
    .ahb_hmastlock    (ahb_hmastlock),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata)
  );

  // PORT MODELS
  spm_tb_local_master u_local (
    .clk              (clk_core),
    .local_req_valid  (local_req_valid),
    .local_req_ready  (local_req_ready),
    .local_req_op     (local_req_op),
    .local_req_addr   (local_req_addr),
    .local_req_wdata  (local_req_wdata),
    .local_req_be     (local_req_be),
    .local_req_tag    (local_req_tag),
    .local_rsp_valid  (local_rsp_valid),
    .local_rsp_ready  (local_rsp_ready),
    .local_rsp_op     (local_rsp_op),
    .local_rsp_rdata  (local_rsp_rdata),
    .local_rsp_tag    (local_rsp_tag),
    .local_rsp_status (local_rsp_status)
  );

  spm_tb_link_adapter u_link (
    .clk            (clk_link),
    .link_up        (link_up),
    .link_rx_valid  (link_rx_valid),
    .link_rx_flit   (link_rx_flit),
    .link_rx_credit (link_rx_credit),
    .link_tx_valid  (link_tx_valid),
    .link_tx_flit   (link_tx_flit),
    .link_tx_credit (link_tx_credit)
  );

  spm_tb_ahb_master u_ahb (
    .clk           (clk_ahb),
    .rst_n         (rst_ahb_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // CLOCK GENERATION
  // The three phases are unrelated on purpose, so no edge of one clock lines
  // up with another for long.
  initial begin
    core_period = 1.0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    clk_core = 1'b0;
    #0.37;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_link = 1'b0;
    #0.71;
    forever #(LINK_PERIOD / 2.0) clk_link = ~clk_link;
  end

  initial begin
    clk_ahb = 1'b0;
    #1.93;
    forever #(AHB_PERIOD / 2.0) clk_ahb = ~clk_ahb;
  end

  initial begin
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_clk0 = 1'b0;
    scan_clk1 = 1'b0;
    scan_clk2 = 1'b0;
    scan_clk3 = 1'b0;
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    rst_ahb_n  = 1'b0;
  end

  // SCAN CLOCKS
  // For a test-mode window the bench slows clk_core to the scan period and
  // sets scan_running. scan_clk0 then follows clk_core, so that the port
  // models and every wait on clk_core keep to the slice's core clock.
  bit scan_running = 0;

  always @(clk_core)
    scan_clk0 = scan_running & clk_core;

  always @(scan_clk0) begin
    scan_clk1 <= #(SCAN_PERIOD / 4.0) scan_clk0;
    scan_clk2 <= #(SCAN_PERIOD / 2.0) scan_clk0;
    scan_clk3 <= #(SCAN_PERIOD * 3.0 / 4.0) scan_clk0;
  end

  // RUN STATE
  string       test_name;
  int          seed;
  logic [23:0] slice_base;
  settings_t   programmed;
  bit          traffic_stop;
  bit          traffic_pause [2];
  int          traffic_error_pct;
  int          traffic_fence_pct;
  int          traffic_gap_pct;
  int          pool [$];
  int          directed_orders [2];

  // ADDRESSES AND DATA
  function automatic int line_in_bank(int bank, int index);
    return index * 8 + bank;
  endfunction

  function automatic logic [39:0] line_addr(int line);
    return {slice_base, line[10:0], 5'b00000};
  endfunction

  function automatic logic [255:0] random_data();
    logic [255:0] data;
    for (int i = 0; i < 8; i++)
      data[32*i +: 32] = $urandom;
    return data;
  endfunction

  function automatic logic [31:0] random_be();
    case ($urandom_range(19))
      0, 1, 2: return '1;
      3:       return 32'h0000_00ff << (8 * $urandom_range(3));
      4:       return 32'h1 << $urandom_range(31);
      5:       return '0;
      6:       return 32'h0000_ffff << (16 * $urandom_range(1));
      default: return $urandom;
    endcase
  endfunction

  function automatic logic [31:0] partial_be();
    logic [31:0] be;
    do
      be = $urandom;
    while (be == '0 || be == '1);
    return be;
  endfunction

  // REQUEST TASKS
  task automatic submit(input int port, input logic [1:0] op, input logic [39:0] addr,
                       input logic [255:0] data, input logic [31:0] be, input bit self_check,
                       input logic [3:0] forced, output int tag);
    int waited;
    request_t r;
    waited = 0;
    tag = free_tag(port);
    while (tag < 0) begin
      @(posedge clk_core);
      tag = free_tag(port);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("no free %s tag for 20000 cycles", port_name(port)));
        return;
      end
    end
    r = commit(port, tag, op, addr, data, be, self_check, forced);
    if (port == PORT_LOCAL)
      local_queue.push_back(r);
    else
      remote_queue.push_back(r);
  endtask

  task automatic send(input int port, input logic [1:0] op, input int line,
                      input logic [255:0] data, input logic [31:0] be);
    int tag;
    submit(port, op, line_addr(line), data, be, 1'b0, 4'b0000, tag);
  endtask

  task automatic wait_done(input int port, input int tag, input int limit_cycles, output bit done);
    int cycles;
    cycles = 0;
    while (!responses[port][tag].done && cycles < limit_cycles) begin
      @(posedge clk_core);
      cycles++;
    end
    done = responses[port][tag].done;
    if (!done)
      fail($sformatf("%s request tag %0d not answered within %0d cycles", port_name(port), tag, limit_cycles));
  endtask

  function automatic bit all_quiet();
    return local_queue.size() == 0 && remote_queue.size() == 0 && u_link.flits.size() == 0 &&
           busy_count[PORT_LOCAL] == 0 && busy_count[PORT_REMOTE] == 0;
  endfunction

  // Wait until every request is answered, and write off what is left after
  // the limit so that the run can go on and report.
  task automatic quiesce(input int limit_cycles);
    int cycles;
    cycles = 0;
    while (!all_quiet() && cycles < limit_cycles) begin
      @(posedge clk_core);
      cycles++;
    end
    if (!all_quiet()) begin
      fail($sformatf("requests left after %0d cycles: local queue %0d outstanding %0d, remote queue %0d outstanding %0d",
                     limit_cycles, local_queue.size(), busy_count[PORT_LOCAL],
                     remote_queue.size() + u_link.flits.size(), busy_count[PORT_REMOTE]));
      for (int port = 0; port < 2; port++)
        for (int tag = 0; tag < 256; tag++)
          if (tag_busy[port][tag])
            outstanding[port][tag].accepted = 1;
      lose_port(PORT_LOCAL);
      lose_port(PORT_REMOTE);
    end
  endtask

  // An idle slice writes every entry back within 100 cycles of its last write.
  task automatic drain_idle();
    realtime quiet_time;
    quiesce(5000);
    quiet_time = $realtime;
    repeat (150) @(posedge clk_core);
    drain(quiet_time, -1, 0);
  endtask

  task automatic fence(input int port, output int latency);
    int tag;
    bit done;
    submit(port, OP_FENCE, line_addr(0), '0, '0, 1'b0, 4'b0000, tag);
    wait_done(port, tag, 5000, done);
    latency = done ? int'((responses[port][tag].time_done - outstanding[port][tag].accept_time) / core_period) : -1;
  endtask

  task automatic check_fence_bound(input int port, input string where);
    int latency;
    fence(port, latency);
    if (latency > COMPLETION_BOUND_CYCLES)
      fail($sformatf("%s fence %s took %0d cycles, bound %0d", port_name(port), where, latency, COMPLETION_BOUND_CYCLES));
    $display("NOTE %s fence %s: %0d cycles", port_name(port), where, latency);
  endtask

  // REGISTER ACCESS
  task automatic reg_write(input logic [11:0] offset, input logic [31:0] value);
    bit error;
    u_ahb.write({20'h0, offset}, value, error);
    if (error)
      fail($sformatf("AHB write %03h returned ERROR", offset));
  endtask

  task automatic reg_read(input logic [11:0] offset, output logic [31:0] value);
    bit error;
    u_ahb.read({20'h0, offset}, value, error);
    if (error)
      fail($sformatf("AHB read %03h returned ERROR", offset));
  endtask

  task automatic reg_expect(input logic [11:0] offset, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(offset, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", offset, value, expected, mask));
  endtask

  // Write a shadowed register and record the interval in which requests may
  // see either value.
  task automatic settings_write(input logic [11:0] offset, input logic [31:0] value, input settings_t next);
    realtime start_time;
    start_time = $realtime;
    settings_change(next, start_time, NEVER);
    reg_write(offset, value);
    settings_change_ends($realtime + 2.0 * core_period);
    programmed = next;
  endtask

  task automatic set_base(input logic [23:0] base);
    settings_t next;
    next = programmed;
    next.base = base;
    settings_write(REG_BASE, {8'h0, base}, next);
    slice_base = base;
  endtask

  task automatic set_window(input int index, input int first, input int last, input bit read, input bit write);
    settings_t next;
    next = programmed;
    next.win_base[index] = first[10:0];
    settings_write(REG_WIN_BASE + 12'(16 * index), first, next);
    next.win_limit[index] = last[10:0];
    settings_write(REG_WIN_LIMIT + 12'(16 * index), last, next);
    next.win_read[index] = read;
    next.win_write[index] = write;
    settings_write(REG_WIN_CTRL + 12'(16 * index), {30'h0, write, read}, next);
  endtask

  task automatic open_all_windows();
    set_window(0, 0, 2047, 1, 1);
  endtask

  task automatic flush(output realtime took);
    logic [31:0] value;
    realtime start_time;
    int polls;
    reg_write(REG_FLUSH, 32'h1);
    start_time = $realtime;
    polls = 0;
    do begin
      reg_read(REG_FLUSH, value);
      polls++;
    end while (value[0] && polls < 200);
    took = $realtime - start_time;
    if (value[0])
      fail("FLUSH still outstanding after 200 polls");
  endtask

  task automatic check_flush_bound(input string where);
    realtime took;
    realtime poll_time;
    realtime bound;
    realtime drain_point;
    drain_point = $realtime;
    flush(took);
    poll_time = u_ahb.last_end - u_ahb.last_start;
    bound = COMPLETION_BOUND_CYCLES * core_period + 2.0 * poll_time;
    $display("NOTE FLUSH %s: cleared within %0.1f ns, bound %0.1f ns", where, took, bound);
    if (took > bound)
      fail($sformatf("FLUSH %s took %0.1f ns, bound %0.1f ns", where, took, bound));
    else
      drain(drain_point, -1, 0);
  endtask

  // RESET AND START
  task automatic power_up();
    int cycles;
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    rst_ahb_n  = 1'b0;
    repeat (8) @(posedge clk_ahb);
    @(negedge clk_ahb);
    rst_ahb_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_link);
    rst_link_n = 1'b1;
    repeat (4) @(posedge clk_core);
    checks_on = 1;
    cycles = 0;
    while (!(local_req_ready === 1'b1 && link_up === 1'b1) && cycles < 2000) begin
      @(posedge clk_core);
      cycles++;
    end
    if (cycles >= 2000)
      fail($sformatf("slice not up 2000 cycles after reset: local_req_ready %b link_up %b",
                     local_req_ready, link_up));
    reg_expect(REG_ID, '1, 32'h5350_4D01);
    programmed = reset_settings();
    set_base(24'h3A5C91);
  endtask

  // Fill lines with whole-line writes so that reads never meet unwritten ECC.
  task automatic preload(input int lines [$]);
    foreach (lines[i]) begin
      send(PORT_LOCAL, OP_WRITE, lines[i], random_data(), '1);
      while (local_queue.size() > 4)
        @(posedge clk_core);
    end
    quiesce(5000);
  endtask

  // Read back every line that the run touched.
  task automatic sweep();
    int latency;
    fence(PORT_LOCAL, latency);
    for (int line = 0; line < LINES; line++) begin
      if (line_used[line] && !line_directed[line]) begin
        send(PORT_LOCAL, OP_READ, line, '0, '0);
        while (local_queue.size() > 4)
          @(posedge clk_core);
      end
    end
    quiesce(10000);
  endtask

  // RANDOM TRAFFIC
  task automatic random_traffic(input int port, input int count);
    for (int i = 0; i < count && !traffic_stop; i++) begin
      int roll;
      int line;
      logic [1:0] op;
      logic [39:0] addr;
      logic [31:0] be;
      int tag;
      while (traffic_pause[port] && !traffic_stop)
        @(posedge clk_core);
      while ((port == PORT_LOCAL ? local_queue.size() : remote_queue.size()) >= 3 && !traffic_stop)
        @(posedge clk_core);
      if (traffic_stop)
        break;
      line = pool[$urandom_range(pool.size() - 1)];
      if (line_directed[line])
        continue;
      addr = line_addr(line);
      be = random_be();
      roll = $urandom_range(99);
      if (roll < traffic_fence_pct)
        op = OP_FENCE;
      else if (roll < traffic_fence_pct + traffic_error_pct) begin
        if ($urandom_range(1)) begin
          op = OP_RESERVED;
        end else begin
          op = $urandom_range(1) ? OP_READ : OP_WRITE;
          addr[39:16] = slice_base ^ (24'h1 << $urandom_range(23));
        end
      end else begin
        op = $urandom_range(1) ? OP_READ : OP_WRITE;
      end
      if (op == OP_WRITE && write_conflict(port, addr, be))
        op = OP_READ;
      submit(port, op, addr, random_data(), be, 1'b0, 4'b0000, tag);
      if ($urandom_range(99) < traffic_gap_pct)
        repeat ($urandom_range(1, 6)) @(posedge clk_core);
    end
  endtask

  task automatic pool_random(input int count);
    pool.delete();
    for (int i = 0; i < count; i++)
      pool.push_back($urandom_range(LINES - 1));
  endtask

  // PASS AND FAIL
  task automatic finish_run();
    $display("SUMMARY test=%s seed=%0d checks=%0d failures=%0d", test_name, seed, check_count, fail_count);
    if (fail_count == 0 && check_count > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: run still going after %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

  always @(posedge clk_core)
    if (fail_count > 200) begin
      $display("NOTE stopping after 200 failures");
      finish_run();
    end

  // WORKLOAD
  task automatic run_workload();
    int read_lines [$];
    int latency;
    realtime busy_start;
    realtime busy_end;
    realtime idle_start;
    realtime idle_end;
    int tag;
    bit done;
    real local_pct;
    real flit_pct;

    open_all_windows();
    for (int bank = 0; bank < 8; bank++)
      for (int index = 0; index < 16; index++)
        read_lines.push_back(line_in_bank(bank, index));
    preload(read_lines);
    drain_idle();

    // peak: back-to-back partial writes over all banks from both ports
    busy_start = $realtime;
    fork
      for (int i = 0; i < 3000; i++) begin
        while (local_queue.size() >= 2)
          @(posedge clk_core);
        send(PORT_LOCAL, OP_WRITE, line_in_bank(i % 8, 16 + (i / 8) % 32), random_data(), partial_be());
      end
      for (int i = 0; i < 1000; i++) begin
        while (remote_queue.size() >= 2)
          @(posedge clk_link);
        send(PORT_REMOTE, OP_WRITE, line_in_bank((i + 4) % 8, 48 + (i / 8) % 32), random_data(), partial_be());
      end
      begin
        repeat (1200) @(posedge clk_core);
        check_flush_bound("under the peak workload");
      end
    join
    quiesce(5000);
    busy_end = $realtime;
    $display("FIGURE busy_start_ns %0.1f", busy_start);
    $display("FIGURE busy_end_ns %0.1f", busy_end);

    // conflict-free window: local on banks 0 to 3, remote on banks 4 to 7,
    // remote reads and writes alternating
    drain_idle();
    traffic_stop = 0;
    fork
      for (int i = 0; i < 2400 && !traffic_stop; i++) begin
        int bank;
        bank = i % 4;
        while (local_queue.size() >= 3)
          @(posedge clk_core);
        if ((i / 4) % 2 == 0)
          send(PORT_LOCAL, OP_READ, line_in_bank(bank, (i / 8) % 16), '0, '0);
        else
          send(PORT_LOCAL, OP_WRITE, line_in_bank(bank, 16 + (i / 8) % 32), random_data(), partial_be());
      end
      for (int i = 0; i < 1600 && !traffic_stop; i++) begin
        int bank;
        bank = 4 + (i / 2) % 4;
        while (remote_queue.size() >= 2)
          @(posedge clk_link);
        if (i % 2 == 0)
          send(PORT_REMOTE, OP_READ, line_in_bank(bank, (i / 8) % 16), '0, '0);
        else
          send(PORT_REMOTE, OP_WRITE, line_in_bank(bank, 48 + (i / 8) % 32), random_data(), '1);
      end
      begin
        repeat (300) @(posedge clk_core);
        local_offered_cycles = 0;
        local_taken_cycles = 0;
        link_wanted_cycles = 0;
        link_sent_cycles = 0;
        measuring = 1;
        repeat (1500) @(posedge clk_core);
        measuring = 0;
        traffic_stop = 1;
      end
    join
    traffic_stop = 0;
    quiesce(5000);
    local_pct = (local_offered_cycles == 0) ? 0.0 : 100.0 * real'(local_taken_cycles) / real'(local_offered_cycles);
    flit_pct = (link_wanted_cycles == 0) ? 0.0 : 100.0 * real'(link_sent_cycles) / real'(link_wanted_cycles);
    $display("NOTE local offered %0d cycles, accepted %0d; link wanted %0d cycles, sent %0d",
             local_offered_cycles, local_taken_cycles, link_wanted_cycles, link_sent_cycles);
    if (local_offered_cycles < 1000 || link_wanted_cycles < 1000)
      fail("conflict-free window offered too little traffic to measure");
    $display("FIGURE local_accept_pct %0.1f", local_pct);
    $display("FIGURE flit_accept_pct %0.1f", flit_pct);

    // isolated read
    drain_idle();
    submit(PORT_LOCAL, OP_READ, line_addr(read_lines[5]), '0, '0, 1'b0, 4'b0000, tag);
    wait_done(PORT_LOCAL, tag, 1000, done);
    latency = done ? int'((responses[PORT_LOCAL][tag].time_done - outstanding[PORT_LOCAL][tag].accept_time) / core_period) : -1;
    $display("FIGURE read_latency_cycles %0d", latency);
    if (latency != 8)
      fail($sformatf("isolated local read took %0d cycles, expected 8", latency));
    drain_idle();
    submit(PORT_LOCAL, OP_WRITE, line_addr(read_lines[6]), random_data(), 32'h0000_00f0, 1'b0, 4'b0000, tag);
    wait_done(PORT_LOCAL, tag, 1000, done);
    latency = done ? int'((responses[PORT_LOCAL][tag].time_done - outstanding[PORT_LOCAL][tag].accept_time) / core_period) : -1;
    if (latency != 8)
      fail($sformatf("isolated local write acknowledge took %0d cycles, expected 8", latency));

    // an isolated read beside a write-back in progress, in each bank
    for (int bank = 0; bank < 8; bank++) begin
      for (int offset = 0; offset < 3; offset++) begin
        drain_idle();
        for (int i = 0; i < 4; i++)
          send(PORT_LOCAL, OP_WRITE, line_in_bank(bank, 16 + 4 * offset + i), random_data(), partial_be());
        repeat (offset) @(posedge clk_core);
        submit(PORT_LOCAL, OP_READ, line_addr(line_in_bank(bank, offset)), '0, '0, 1'b0, 4'b0000, tag);
        wait_done(PORT_LOCAL, tag, 1000, done);
        latency = done ? int'((responses[PORT_LOCAL][tag].time_done - outstanding[PORT_LOCAL][tag].accept_time) / core_period) : -1;
        if (latency != 8)
          fail($sformatf("read in bank %0d beside a write-back took %0d cycles, expected 8", bank, latency));
      end
    end

    // A lone read behind a fence that drains a partial write in its bank has
    // lost the write-back no SRAM cycles yet, so it still takes 8 cycles.
    for (int offset = 0; offset <= 6; offset++) begin
      int bank;
      bank = (offset + 3) % 8;
      drain_idle();
      send(PORT_LOCAL, OP_WRITE, line_in_bank(bank, 42), random_data(), 32'h0000_0ff0);
      quiesce(100);
      submit(PORT_LOCAL, OP_FENCE, line_addr(0), '0, '0, 1'b0, 4'b0000, tag);
      repeat (offset) @(posedge clk_core);
      submit(PORT_LOCAL, OP_READ, line_addr(line_in_bank(bank, 1)), '0, '0, 1'b0, 4'b0000, tag);
      wait_done(PORT_LOCAL, tag, 1000, done);
      latency = done ? int'((responses[PORT_LOCAL][tag].time_done - outstanding[PORT_LOCAL][tag].accept_time) / core_period) : -1;
      if (latency != 8)
        fail($sformatf("read in bank %0d, %0d cycles behind a fence that drains the bank, took %0d cycles",
                       bank, offset, latency));
    end

    // A read that arrives around the idle write-back of a lone partial write
    // still takes 8 cycles, since requests take the SRAM first.
    for (int offset = 40; offset <= 76; offset++) begin
      int bank;
      bank = offset % 8;
      drain_idle();
      send(PORT_LOCAL, OP_WRITE, line_in_bank(bank, 41), random_data(), 32'h0000_3c00);
      quiesce(100);
      repeat (offset) @(posedge clk_core);
      submit(PORT_LOCAL, OP_READ, line_addr(line_in_bank(bank, 1)), '0, '0, 1'b0, 4'b0000, tag);
      wait_done(PORT_LOCAL, tag, 1000, done);
      latency = done ? int'((responses[PORT_LOCAL][tag].time_done - outstanding[PORT_LOCAL][tag].accept_time) / core_period) : -1;
      if (latency != 8)
        fail($sformatf("read in bank %0d, %0d cycles after a lone partial write was acknowledged, took %0d cycles",
                       bank, offset, latency));
    end

    // An isolated remote read takes as long into a bank whose clock has
    // stopped as into one whose clock runs (a partial write keeps it
    // running), when both start at the same phase of the link and core clocks.
    for (int bank = 0; bank < 8; bank++) begin
      realtime stopped;
      realtime running;
      drain_idle();
      remote_latency(OP_READ, line_in_bank(bank, 2), stopped);
      send(PORT_LOCAL, OP_WRITE, line_in_bank(bank, 40), random_data(), 32'h0000_0300);
      quiesce(1000);
      remote_latency(OP_READ, line_in_bank(bank, 2), running);
      if (bank == 0)
        $display("NOTE isolated remote read, header flit to data flit: %0.2f ns", running);
      if (stopped != running)
        fail($sformatf("remote read in bank %0d took %0.2f ns with its clock stopped and %0.2f ns with it running",
                       bank, stopped, running));
    end

    // one request from each port to each bank after every bank has gated
    for (int bank = 0; bank < 8; bank++) begin
      for (int port = 0; port < 2; port++) begin
        drain_idle();
        submit(port, OP_READ, line_addr(line_in_bank(bank, 3)), '0, '0, 1'b0, 4'b0000, tag);
        wait_done(port, tag, 1000, done);
      end
    end

    // idle window once every write-combining buffer has drained
    drain_idle();
    idle_start = $realtime;
    repeat (2000) @(posedge clk_core);
    idle_end = $realtime;
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);

    sweep();
  endtask

  // From the edge that puts the header flit on link_rx to the edge that takes
  // the last response flit from link_tx. Four link cycles are five core
  // cycles, so the request starts at the same phase of both clocks every time.
  task automatic remote_latency(input logic [1:0] op, input int line, output realtime latency);
    int tag;
    bit done;
    do
      @(posedge clk_link);
    while (u_link.cycle % 4 != 0);
    if (op == OP_WRITE)
      submit(PORT_REMOTE, op, line_addr(line), random_data(), 32'h0003_0000, 1'b0, 4'b0000, tag);
    else
      submit(PORT_REMOTE, op, line_addr(line), '0, '0, 1'b0, 4'b0000, tag);
    wait_done(PORT_REMOTE, tag, 1000, done);
    latency = done ? responses[PORT_REMOTE][tag].time_done - outstanding[PORT_REMOTE][tag].accept_time : -1.0;
  endtask

  // RANDOM MIXED TRAFFIC
  task automatic run_random();
    realtime took;
    // Even seeds run against an adapter that delays its flits and credits
    // by up to 16 link cycles.
    if (seed % 2 == 0)
      link_delay_max = 16;
    set_window(0, 0, 1023, 1, 1);
    set_window(1, 1024, 1535, 1, 0);
    set_window(2, 1536, 1791, 0, 1);
    set_window(3, 1900, 1999, 1, 1);
    pool_random(64);
    preload(pool);
    drain_idle();

    local_ready_pct = 60 + $urandom_range(40);
    local_offer_pct = 70 + $urandom_range(30);
    tx_drain_pct = 50 + $urandom_range(50);
    traffic_error_pct = 4;
    traffic_fence_pct = 3;
    traffic_gap_pct = 20;
    fork
      random_traffic(PORT_LOCAL, 2500);
      random_traffic(PORT_REMOTE, 1200);
      begin
        repeat (1500) @(posedge clk_core);
        flush(took);
        repeat (1500) @(posedge clk_core);
        flush(took);
      end
    join
    local_ready_pct = 100;
    local_offer_pct = 100;
    tx_drain_pct = 100;
    quiesce(5000);
    sweep();
  endtask

  // SAME-LINE ORDERING
  // Both ports write one line with overlapping bytes, the local write moved
  // across the remote one a cycle at a time. Either order is allowed, but
  // both ports must then read the same whole result.
  task automatic cross_port_pair(input int line, input int offset);
    logic [255:0] base_image;
    logic [255:0] data_local;
    logic [255:0] data_remote;
    logic [31:0]  be_local;
    logic [31:0]  be_remote;
    logic [255:0] local_first;
    logic [255:0] remote_first;
    logic [255:0] seen_local;
    int tag_local;
    int tag_remote;
    int tag_read;
    bit done;

    send(PORT_LOCAL, OP_WRITE, line, random_data(), '1);
    quiesce(2000);
    base_image = expected_line(line);
    line_directed[line] = 1;

    data_local = random_data();
    data_remote = random_data();
    be_local = partial_be();
    be_remote = partial_be() | (be_local & 32'h0f0f_0f0f) | 32'h1;
    be_local = be_local | 32'h1;
    local_first = merge(merge(base_image, data_local, be_local), data_remote, be_remote);
    remote_first = merge(merge(base_image, data_remote, be_remote), data_local, be_local);

    if (offset < 0) begin
      submit(PORT_LOCAL, OP_WRITE, line_addr(line), data_local, be_local, 1'b1, 4'b0001, tag_local);
      repeat (-offset) @(posedge clk_core);
      submit(PORT_REMOTE, OP_WRITE, line_addr(line), data_remote, be_remote, 1'b1, 4'b0001, tag_remote);
    end else begin
      submit(PORT_REMOTE, OP_WRITE, line_addr(line), data_remote, be_remote, 1'b1, 4'b0001, tag_remote);
      repeat (offset) @(posedge clk_core);
      submit(PORT_LOCAL, OP_WRITE, line_addr(line), data_local, be_local, 1'b1, 4'b0001, tag_local);
    end
    wait_done(PORT_LOCAL, tag_local, 2000, done);
    wait_done(PORT_REMOTE, tag_remote, 2000, done);

    submit(PORT_LOCAL, OP_READ, line_addr(line), '0, '0, 1'b1, 4'b0001, tag_read);
    wait_done(PORT_LOCAL, tag_read, 2000, done);
    seen_local = responses[PORT_LOCAL][tag_read].rdata;
    if (seen_local === local_first && local_first !== remote_first)
      directed_orders[0]++;
    else if (seen_local === remote_first && local_first !== remote_first)
      directed_orders[1]++;
    else if (seen_local !== local_first && seen_local !== remote_first)
      fail($sformatf("line %0d, local write %0d cycles after remote: local read matches neither order", line, offset));

    submit(PORT_REMOTE, OP_READ, line_addr(line), '0, '0, 1'b1, 4'b0001, tag_read);
    wait_done(PORT_REMOTE, tag_read, 2000, done);
    if (responses[PORT_REMOTE][tag_read].rdata !== seen_local)
      fail($sformatf("line %0d, local write %0d cycles after remote: the ports read different data", line, offset));

    line_directed[line] = 0;
    line_set(line, seen_local, '0);
  endtask

  // A read meeting a write of the other port sees all of it or none of it.
  task automatic cross_port_read(input int line, input int offset, input int write_port);
    logic [255:0] base_image;
    logic [255:0] data;
    logic [31:0]  be;
    logic [255:0] seen;
    int read_port;
    int tag_write;
    int tag_read;
    bit done;

    read_port = 1 - write_port;
    send(PORT_LOCAL, OP_WRITE, line, random_data(), '1);
    quiesce(2000);
    base_image = expected_line(line);
    line_directed[line] = 1;
    data = random_data();
    be = partial_be();
    submit(write_port, OP_WRITE, line_addr(line), data, be, 1'b1, 4'b0001, tag_write);
    repeat (offset) @(posedge clk_core);
    submit(read_port, OP_READ, line_addr(line), '0, '0, 1'b1, 4'b0001, tag_read);
    wait_done(write_port, tag_write, 2000, done);
    wait_done(read_port, tag_read, 2000, done);
    seen = responses[read_port][tag_read].rdata;
    if (seen !== base_image && seen !== merge(base_image, data, be))
      fail($sformatf("line %0d: %s read %0d cycles after a %s write sees part of it",
                     line, port_name(read_port), offset, port_name(write_port)));
    line_directed[line] = 0;
    line_set(line, merge(base_image, data, be), '0);
  endtask

  // Whole-line writes to three lines of a bank, then reads of the bank with
  // a short gap in which the first two are written back. The reads take the
  // SRAM ahead of the third line's write-back, but once the bank has had no
  // request for WHOLE_LINE_CYCLES it is in the SRAM, so a core reset then
  // must keep it.
  task automatic whole_line_reset_case(input int bank, input int gap);
    int lines [$];
    int target;
    logic [255:0] data;
    int tag;
    bit done;
    for (int i = 0; i < 4; i++)
      lines.push_back(line_in_bank(bank, 180 + i));
    preload(lines);
    drain_idle();
    target = lines[2];
    line_directed[target] = 1;
    data = random_data();

    send(PORT_LOCAL, OP_WRITE, lines[0], random_data(), '1);
    send(PORT_LOCAL, OP_WRITE, lines[1], random_data(), '1);
    submit(PORT_LOCAL, OP_WRITE, line_addr(target), data, '1, 1'b1, 4'b0001, tag);
    for (int i = 0; i < 6; i++)
      send(PORT_LOCAL, OP_READ, lines[3], '0, '0);
    while (local_queue.size() > 0)
      @(posedge clk_core);
    repeat (gap) @(posedge clk_core);
    for (int i = 0; i < 6; i++)
      send(PORT_LOCAL, OP_READ, lines[3], '0, '0);

    // The last read reached the bank at least 6 cycles before its response.
    quiesce(2000);
    repeat (WHOLE_LINE_CYCLES) @(posedge clk_core);
    core_reset_pulse(20);
    wait_ready(2000);

    submit(PORT_LOCAL, OP_READ, line_addr(target), '0, '0, 1'b1, 4'b0001, tag);
    wait_done(PORT_LOCAL, tag, 2000, done);
    if (responses[PORT_LOCAL][tag].rdata !== data)
      fail($sformatf("bank %0d: a whole-line write to line %0d was lost in a core reset more than %0d cycles after the bank's last request",
                     bank, target, WHOLE_LINE_CYCLES));
    line_directed[target] = 0;
    line_set(target, data, '0);
    quiesce(2000);
  endtask

  // Partial writes to four lines of a bank fill its buffer, so the fourth
  // line takes the last entry, and all four are written back at once, oldest
  // first. The fourth line's read-modify-write therefore runs while the other
  // entries are already free. A write to another word of that line, sent
  // offset cycles after the last answer, meets the write-back between its
  // start and its SRAM write for some offsets. It must wait for the SRAM
  // write and then allocate an entry of its own. The lines are preloaded, so
  // that a lost word reads back as known old data.
  task automatic last_entry_write_case(input int bank, input int offset);
    int line;
    int lines [$];
    line = line_in_bank(bank, 163);
    for (int i = 0; i < 4; i++)
      lines.push_back(line_in_bank(bank, 160 + i));
    preload(lines);
    drain_idle();
    for (int entry = 0; entry < 3; entry++)
      send(PORT_LOCAL, OP_WRITE, line_in_bank(bank, 160 + entry), random_data(), 32'h0000_000f << (4 * entry));
    send(PORT_LOCAL, OP_WRITE, line, random_data(), 32'h0000_00ff);
    quiesce(2000);
    repeat (offset) @(posedge clk_core);
    send(PORT_LOCAL, OP_WRITE, line, random_data(), 32'hff00_0000);
    quiesce(2000);
    send(PORT_REMOTE, OP_READ, line, '0, '0);
    quiesce(2000);
  endtask

  // A lone partial write leaves an entry whose idle write-back becomes due
  // about 64 cycles after the bank's last request. Two more local writes to
  // the line, back to back, are sent so that the first reaches the bank
  // within a few cycles of that point. No write-back may start in the cycle
  // in which a write to its line is granted, and the grant ends the idle
  // time. So if the first write is taken at once, no write-back of the line
  // is under way and the second must be taken at once too.
  task automatic idle_start_write_case(input int bank, input int offset);
    int line;
    int first_tag;
    int second_tag;
    int first_latency;
    int second_latency;

    line = line_in_bank(bank, 116);
    send(PORT_LOCAL, OP_WRITE, line, random_data(), '1);
    drain_idle();
    send(PORT_LOCAL, OP_WRITE, line, random_data(), 32'h00ff_0000);
    quiesce(2000);
    repeat (54 + offset) @(posedge clk_core);
    submit(PORT_LOCAL, OP_WRITE, line_addr(line), random_data(), 32'h0ff0_0000, 1'b0, 4'b0000, first_tag);
    submit(PORT_LOCAL, OP_WRITE, line_addr(line), random_data(), 32'h0000_0ff0, 1'b0, 4'b0000, second_tag);
    quiesce(2000);

    first_latency = int'((responses[PORT_LOCAL][first_tag].time_done -
                          outstanding[PORT_LOCAL][first_tag].accept_time) / core_period);
    second_latency = int'((responses[PORT_LOCAL][second_tag].time_done -
                           outstanding[PORT_LOCAL][second_tag].accept_time) / core_period);
    if (first_latency == 8 && second_latency != 8)
      fail($sformatf("bank %0d: a write right behind a write taken at once to line %0d took %0d cycles, so a write-back started in the first write's grant cycle",
                     bank, line, second_latency));
    repeat (150) @(posedge clk_core);
    send(PORT_REMOTE, OP_READ, line, '0, '0);
    quiesce(2000);
  endtask

  task automatic run_ordering();
    int line;
    int latency;
    open_all_windows();

    // cross-port pairs on one line
    for (int offset = -4; offset <= 24; offset++)
      cross_port_pair(line_in_bank((offset + 8) % 8, 40 + offset + 4), offset);
    $display("NOTE cross-port pairs: local write first %0d times, remote first %0d times",
             directed_orders[0], directed_orders[1]);
    if (directed_orders[0] == 0 || directed_orders[1] == 0)
      $display("NOTE cross-port pairs did not reach both orders");

    for (int offset = 0; offset <= 20; offset++) begin
      cross_port_read(line_in_bank(offset % 8, 80), offset, PORT_REMOTE);
      cross_port_read(line_in_bank(offset % 8, 81), offset, PORT_LOCAL);
    end

    // a write in each cycle of a fence-driven write-back of its line
    for (int bank = 0; bank < 8; bank++) begin
      for (int offset = 0; offset <= 10; offset++) begin
        line = line_in_bank(bank, 90 + offset);
        send(PORT_LOCAL, OP_WRITE, line, random_data(), '1);
        quiesce(2000);
        send(PORT_LOCAL, OP_WRITE, line, random_data(), 32'h0000_00ff);
        quiesce(2000);
        fork
          fence(PORT_LOCAL, latency);
          begin
            repeat (offset) @(posedge clk_core);
            send(PORT_LOCAL, OP_WRITE, line, random_data(), 32'h0000_0ff0);
            send(PORT_LOCAL, OP_READ, line, '0, '0);
            send(PORT_REMOTE, OP_READ, line, '0, '0);
          end
        join
        quiesce(2000);
        send(PORT_REMOTE, OP_READ, line, '0, '0);
      end
    end

    // a write in each cycle around the idle write-back
    for (int offset = 0; offset <= 16; offset++) begin
      line = line_in_bank(offset % 8, 110 + offset);
      send(PORT_LOCAL, OP_WRITE, line, random_data(), '1);
      drain_idle();
      send(PORT_LOCAL, OP_WRITE, line, random_data(), 32'h00ff_0000);
      quiesce(2000);
      repeat (56 + offset) @(posedge clk_core);
      send(PORT_REMOTE, OP_WRITE, line, random_data(), 32'h0ff0_0000);
      send(PORT_LOCAL, OP_READ, line, '0, '0);
      quiesce(2000);
    end

    // two local writes to other words of the line as its idle write-back falls due
    for (int bank = 0; bank < 8; bank++)
      for (int offset = 0; offset <= 6; offset++)
        idle_start_write_case(bank, offset);

    // a write granted in the cycle that a direct write-back is selected
    for (int bank = 0; bank < 8; bank++) begin
      for (int offset = 0; offset <= 5; offset++) begin
        line = line_in_bank(bank, 130 + offset);
        send(PORT_LOCAL, OP_WRITE, line, random_data(), 32'h0000_ffff);
        quiesce(2000);
        send(PORT_LOCAL, OP_WRITE, line, random_data(), 32'hffff_0000);
        repeat (offset) @(posedge clk_core);
        send(PORT_LOCAL, OP_WRITE, line, random_data(), 32'h00ff_ff00);
        send(PORT_LOCAL, OP_READ, line, '0, '0);
        quiesce(2000);
        line = line_in_bank(bank, 140 + offset);
        send(PORT_LOCAL, OP_WRITE, line, random_data(), 32'h0000_ffff);
        quiesce(2000);
        send(PORT_LOCAL, OP_WRITE, line, random_data(), 32'hffff_0000);
        repeat (offset) @(posedge clk_core);
        send(PORT_REMOTE, OP_WRITE, line, random_data(), 32'h0000_0ff0);
        send(PORT_REMOTE, OP_READ, line, '0, '0);
        quiesce(2000);
      end
    end

    // a write to a line whose write-back was started because its slot was needed
    for (int bank = 0; bank < 8; bank++) begin
      for (int offset = 0; offset <= 4; offset++) begin
        for (int entry = 0; entry < 6; entry++)
          send(PORT_LOCAL, OP_WRITE, line_in_bank(bank, 150 + entry), random_data(), 32'h0000_000f << entry);
        repeat (offset) @(posedge clk_core);
        send(PORT_LOCAL, OP_WRITE, line_in_bank(bank, 150), random_data(), 32'h0f00_0000);
        send(PORT_REMOTE, OP_WRITE, line_in_bank(bank, 151), random_data(), 32'hf000_0000);
        send(PORT_LOCAL, OP_READ, line_in_bank(bank, 150), '0, '0);
        quiesce(2000);
      end
    end

    // a write to the line of the last buffer entry while it is written back
    for (int bank = 0; bank < 8; bank++)
      for (int offset = 0; offset <= 10; offset++)
        last_entry_write_case(bank, offset);

    // a whole-line write kept through a core reset once its bank is idle
    for (int bank = 0; bank < 8; bank++)
      for (int gap = 1; gap <= 2; gap++)
        whole_line_reset_case(bank, gap);

    // port order: back-to-back writes and reads to one line on each port
    for (int port = 0; port < 2; port++) begin
      line = line_in_bank(5, 170 + port);
      send(port, OP_WRITE, line, random_data(), '1);
      for (int i = 0; i < 24; i++) begin
        if (i % 3 == 2)
          send(port, OP_READ, line, '0, '0);
        else
          send(port, OP_WRITE, line, random_data(), partial_be());
      end
      quiesce(2000);
    end

    sweep();
  endtask

  // FENCES AND FLUSH
  task automatic check_bank_epochs(input logic [7:0] epoch, input string where);
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] all_banks;
    reg_read(REG_BANK_EPOCH_LO, low);
    reg_read(REG_BANK_EPOCH_HI, high);
    all_banks = {high, low};
    for (int bank = 0; bank < 8; bank++) begin
      logic [7:0] distance;
      distance = all_banks[8*bank +: 8] - epoch;
      if (distance == 0 || distance > 8'd127)
        fail($sformatf("%s: bank %0d epoch %0d has not passed fence epoch %0d",
                       where, bank, all_banks[8*bank +: 8], epoch));
    end
  endtask

  // With no fence or FLUSH outstanding, every write that a bank holds
  // carries the current epoch, so every bank epoch equals EPOCH. The register
  // holding the bank under test is read first, while its writes are held.
  task automatic check_bank_epochs_current(input logic [7:0] epoch, input int bank, input string where);
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] all_banks;
    if (bank < 4) begin
      reg_read(REG_BANK_EPOCH_LO, low);
      reg_read(REG_BANK_EPOCH_HI, high);
    end else begin
      reg_read(REG_BANK_EPOCH_HI, high);
      reg_read(REG_BANK_EPOCH_LO, low);
    end
    reg_read(REG_EPOCH, value);
    if (value[7:0] != epoch) begin
      fail($sformatf("%s: EPOCH moved from %0d to %0d with no fence issued", where, epoch, value[7:0]));
      return;
    end
    all_banks = {high, low};
    for (int index = 0; index < 8; index++)
      if (all_banks[8*index +: 8] != epoch)
        fail($sformatf("%s: bank %0d epoch reads %0d, EPOCH is %0d", where, index, all_banks[8*index +: 8], epoch));
  endtask

  // Partial writes sit in a bank's buffer while the bank epochs are read.
  // Whole-line writes ahead of them are written back at once, so that the
  // last partial write can sit alone in a later buffer entry.
  task automatic bank_epoch_case(input int bank, input int entries, input int whole);
    int lines [$];
    int latency;
    logic [31:0] epoch;
    for (int i = 0; i < entries; i++)
      lines.push_back(line_in_bank(bank, 136 + i));
    preload(lines);
    fence(PORT_LOCAL, latency);
    reg_read(REG_EPOCH, epoch);
    foreach (lines[i])
      send(PORT_LOCAL, OP_WRITE, lines[i], random_data(), (i < whole) ? '1 : 32'h0000_3c00 << i);
    repeat (12) @(posedge clk_core);
    check_bank_epochs_current(epoch[7:0], bank, $sformatf("%0d partial writes held in bank %0d", entries, bank));
    drain_idle();
  endtask

  // Three whole-line writes fill buffer entries 0 to 2 while steady reads of
  // the bank from both ports delay their write-backs, so the partial write
  // right behind them takes entry 3. Once the whole lines are written, that
  // entry is the only write the bank holds, and only the drain writes it
  // back. Its bank epoch is read while it waits, then a fence is answered
  // and a core reset follows at once, which must keep the partial write.
  task automatic fourth_entry_case(input int bank);
    int lines [$];
    int tag;
    bit done;
    logic [31:0] epoch;
    for (int i = 0; i < 8; i++)
      lines.push_back(line_in_bank(bank, 84 + i));
    preload(lines);
    drain_idle();
    reg_read(REG_EPOCH, epoch);

    traffic_stop = 0;
    fork
      while (!traffic_stop) begin
        while (local_queue.size() >= 1 && !traffic_stop)
          @(posedge clk_core);
        if (!traffic_stop)
          send(PORT_LOCAL, OP_READ, lines[4 + $urandom_range(3)], '0, '0);
      end
      while (!traffic_stop) begin
        while (remote_queue.size() >= 2 && !traffic_stop)
          @(posedge clk_link);
        if (!traffic_stop)
          send(PORT_REMOTE, OP_READ, lines[4 + $urandom_range(3)], '0, '0);
      end
      begin
        repeat (40) @(posedge clk_core);
        for (int i = 0; i < 3; i++)
          send(PORT_LOCAL, OP_WRITE, lines[i], random_data(), '1);
        send(PORT_LOCAL, OP_WRITE, lines[3], random_data(), 32'h00ff_0000);
        repeat (12) @(posedge clk_core);
        check_bank_epochs_current(epoch[7:0], bank, $sformatf("partial write in the fourth entry of bank %0d", bank));
        submit(PORT_LOCAL, OP_FENCE, line_addr(0), '0, '0, 1'b0, 4'b0000, tag);
        wait_done(PORT_LOCAL, tag, 2000, done);
        core_reset_pulse(20);
        traffic_stop = 1;
      end
    join
    traffic_stop = 0;
    wait_ready(2000);
    quiesce(3000);
    for (int i = 0; i < 4; i++)
      send(PORT_LOCAL, OP_READ, lines[i], '0, '0);
    quiesce(2000);
  endtask

  realtime core_reset_end;

  task automatic core_reset_pulse(input int hold_cycles);
    $display("NOTE %0.3f ns: rst_core_n falls", $realtime);
    rst_core_n = 1'b0;
    core_reset_time = $realtime;
    core_reset_low = 1;
    repeat (4) @(posedge clk_core);
    lose_port(PORT_LOCAL);
    lose_buffers();
    for (int i = 4; i < hold_cycles; i++) begin
      @(posedge clk_core);
      if (local_req_ready !== 1'b0)
        fail("local_req_ready is high during the core reset");
      if (local_rsp_valid !== 1'b0)
        fail("local_rsp_valid is high during the core reset");
      if (i >= 12 && link_up !== 1'b0)
        fail("link_up is high during the core reset");
    end
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_reset_low = 0;
    core_reset_end = $realtime;
  endtask

  task automatic wait_ready(input int limit_cycles);
    int cycles;
    cycles = 0;
    while (!(local_req_ready === 1'b1 && link_up === 1'b1) && cycles < limit_cycles) begin
      @(posedge clk_core);
      cycles++;
    end
    if (cycles >= limit_cycles)
      fail($sformatf("slice not back %0d cycles after a reset: local_req_ready %b link_up %b",
                     limit_cycles, local_req_ready, link_up));
  endtask

  task automatic run_fence();
    logic [31:0] value;
    logic [7:0]  epoch;
    int latency;
    int lines [$];
    int tag;
    bit done;

    open_all_windows();
    pool_random(48);
    preload(pool);

    // every bank idle and gated
    drain_idle();
    repeat (200) @(posedge clk_core);
    check_fence_bound(PORT_LOCAL, "with every bank gated");
    repeat (200) @(posedge clk_core);
    check_fence_bound(PORT_REMOTE, "with every bank gated");
    repeat (200) @(posedge clk_core);
    check_flush_bound("with every bank gated");

    // FLUSH takes the current epoch and advances it, also when repeated
    reg_read(REG_EPOCH, value);
    epoch = value[7:0];
    reg_write(REG_FLUSH, 32'h1);
    reg_write(REG_FLUSH, 32'h1);
    reg_expect(REG_EPOCH, 32'hff, {24'h0, epoch + 8'd2});
    repeat (200) @(posedge clk_core);
    reg_expect(REG_FLUSH, 32'hff01, {16'h0, epoch + 8'd1, 8'h00});
    check_bank_epochs(epoch + 8'd1, "after two FLUSH writes");

    // a partial write in each bank with a fence right behind it
    for (int bank = 0; bank < 8; bank++)
      lines.push_back(line_in_bank(bank, 200));
    preload(lines);
    drain_idle();
    reg_read(REG_EPOCH, value);
    epoch = value[7:0];
    foreach (lines[i])
      send(PORT_LOCAL, OP_WRITE, lines[i], random_data(), 32'h0000_0f00);
    fence(PORT_LOCAL, latency);
    check_bank_epochs(epoch, "after a fence behind writes");
    reg_expect(REG_EPOCH, 32'hff, {24'h0, epoch + 8'd1});

    // six fences back to back; the fifth waits at the port
    local_ready_pct = 30;
    for (int i = 0; i < 6; i++)
      submit(PORT_LOCAL, OP_FENCE, line_addr(0), '0, '0, 1'b0, 4'b0000, tag);
    for (int i = 0; i < 6; i++)
      submit(PORT_REMOTE, OP_FENCE, line_addr(0), '0, '0, 1'b0, 4'b0000, tag);
    quiesce(3000);
    local_ready_pct = 100;

    // fences and FLUSH under traffic
    traffic_gap_pct = 10;
    fork
      random_traffic(PORT_LOCAL, 2000);
      random_traffic(PORT_REMOTE, 900);
      begin
        for (int i = 0; i < 4; i++) begin
          repeat (300) @(posedge clk_core);
          check_fence_bound(PORT_LOCAL, "under traffic");
          check_fence_bound(PORT_REMOTE, "under traffic");
        end
        check_flush_bound("under traffic");
      end
    join
    quiesce(5000);

    // steady reads to one bank while a fence waits on its write-back
    traffic_stop = 0;
    fork
      begin
        for (int i = 0; i < 1200 && !traffic_stop; i++) begin
          while (local_queue.size() >= 2)
            @(posedge clk_core);
          send(PORT_LOCAL, OP_READ, line_in_bank(3, 200 + i % 8), '0, '0);
        end
      end
      begin
        for (int i = 0; i < 600 && !traffic_stop; i++) begin
          while (remote_queue.size() >= 2)
            @(posedge clk_link);
          send(PORT_REMOTE, OP_READ, line_in_bank(3, 210 + i % 8), '0, '0);
        end
      end
      begin
        repeat (100) @(posedge clk_core);
        for (int i = 0; i < 5; i++)
          send(PORT_REMOTE, OP_WRITE, line_in_bank(3, 220 + i), random_data(), 32'h00f0_0000);
        repeat (20) @(posedge clk_core);
        fork
          check_fence_bound(PORT_REMOTE, "behind partial writes to a bank under steady reads");
          begin
            repeat (3) @(posedge clk_core);
            check_flush_bound("beside an outstanding fence under steady reads to one bank");
          end
        join
        traffic_stop = 1;
      end
    join
    traffic_stop = 0;
    quiesce(5000);

    // a core reset right at the fence completion keeps every write before it
    lines.delete();
    for (int bank = 0; bank < 8; bank++)
      lines.push_back(line_in_bank(bank, 230));
    preload(lines);
    foreach (lines[i])
      if (i % 2)
        send(PORT_REMOTE, OP_WRITE, lines[i], random_data(), 32'h0ff0_0000 >> i);
    quiesce(2000);
    foreach (lines[i])
      if (i % 2 == 0)
        send(PORT_LOCAL, OP_WRITE, lines[i], random_data(), 32'h0ff0_0000 >> i);
    submit(PORT_LOCAL, OP_FENCE, line_addr(0), '0, '0, 1'b0, 4'b0000, tag);
    wait_done(PORT_LOCAL, tag, 2000, done);
    core_reset_pulse(20);
    wait_ready(2000);
    foreach (lines[i])
      send(PORT_LOCAL, OP_READ, lines[i], '0, '0);
    quiesce(2000);

    // the idle write-back of a lone partial write in each bank survives a
    // core reset
    foreach (lines[i])
      send(PORT_LOCAL, OP_WRITE, lines[i], random_data(), 32'h0000_0330 << i);
    drain_idle();
    core_reset_pulse(20);
    wait_ready(2000);
    foreach (lines[i])
      send(PORT_LOCAL, OP_READ, lines[i], '0, '0);
    quiesce(2000);

    // in each bank, a fence behind partial writes waits under steady reads
    // from both ports, with a write to the youngest entry's line right
    // behind it; a core reset at its completion must keep every write ahead
    // of it
    for (int bank = 0; bank < 8; bank++)
      for (int writes = 1; writes <= 5; writes++)
        fence_reset_case(bank, writes);

    for (int bank = 0; bank < 8; bank++)
      for (int port = 0; port < 2; port++)
        write_then_fence_case(bank, port);

    for (int bank = 0; bank < 8; bank++)
      for (int fillers = 0; fillers < 4; fillers++) begin
        merge_epoch_case(bank, fillers, 1'b0, 1'b0);
        merge_epoch_case(bank, fillers, 1'b1, 1'b0);
        merge_epoch_case(bank, fillers, 1'b1, 1'b1);
        if (fillers >= 2)
          merge_epoch_case(bank, fillers, 1'b0, 1'b1);
      end

    fence_reset_random(48);

    for (int bank = 0; bank < 8; bank++) begin
      for (int entries = 1; entries <= 3; entries++)
        bank_epoch_case(bank, entries, 0);
      bank_epoch_case(bank, 2, 1);
      bank_epoch_case(bank, 3, 2);
    end

    // Fences first bring E to a multiple of 64, so that the epochs of these
    // cases have their low bits clear and a report bit stuck at 1 reads as a
    // later epoch.
    reg_read(REG_EPOCH, value);
    repeat ((64 - value[5:0]) % 64)
      fence(PORT_LOCAL, latency);
    for (int bank = 0; bank < 8; bank++)
      fourth_entry_case(bank);

    for (int bank = 0; bank < 8; bank++) begin
      held_write_case(bank, 0);
      held_write_case(bank, 1);
      for (int reads = 4; reads <= 7; reads++)
        remote_held_write_case(bank, reads);
    end

    for (int bank = 0; bank < 8; bank++)
      for (int extra = 0; extra < 2; extra++)
        for (int gap = 1; gap <= 2; gap++)
          held_write_newer_entry_case(bank, extra, gap);

    // One bank only, to keep the run short. The six delays cover every phase
    // of the link clock against the core clock, which repeats every 5 ns.
    for (int reads = 0; reads < 3; reads++)
      for (int delay = 3; delay <= 8; delay++)
        remote_epoch_pair_case(0, reads, delay);

    for (int bank = 0; bank < 8; bank += 4)
      for (int gap = 1; gap <= 2; gap++)
        for (int delay = 0; delay <= 6; delay += 6)
          two_fence_entry_case(bank, delay, gap);

    for (int bank = 0; bank < 8; bank++)
      read_stream_flush_case(bank);

    sweep();
  endtask

  // Steady local reads of one bank while a FLUSH drains a lone partial
  // entry there. Reads take the SRAM ahead of the write-back until it has
  // lost WRITEBACK_PATIENCE SRAM cycles to them, and the count starts again
  // after its read, so its read and its write each leave a one-cycle gap in
  // the stream of read responses, with at least that many responses between
  // the two gaps.
  task automatic read_stream_flush_case(input int bank);
    int target;
    int lines [$];
    int read_tags [$];
    int gaps [$];
    int tag;

    target = line_in_bank(bank, 170);
    lines.push_back(target);
    for (int i = 0; i < 8; i++)
      lines.push_back(line_in_bank(bank, 171 + i));
    preload(lines);
    drain_idle();
    send(PORT_LOCAL, OP_WRITE, target, random_data(), 32'h0000_0f00);
    quiesce(2000);

    fork
      for (int i = 0; i < 64; i++) begin
        while (local_queue.size() >= 2)
          @(posedge clk_core);
        submit(PORT_LOCAL, OP_READ, line_addr(line_in_bank(bank, 171 + i % 8)), '0, '0, 1'b0, 4'b0000, tag);
        read_tags.push_back(tag);
      end
      begin
        repeat (16) @(posedge clk_core);
        reg_write(REG_FLUSH, 32'h1);
      end
    join
    quiesce(3000);

    // gaps in the responses, by the index of the response after each
    for (int i = 1; i < read_tags.size(); i++) begin
      int step;
      step = int'((responses[PORT_LOCAL][read_tags[i]].time_done -
                   responses[PORT_LOCAL][read_tags[i - 1]].time_done) / core_period);
      for (int missing = 1; missing < step; missing++)
        gaps.push_back(i);
    end
    if (gaps.size() == 2)
      $display("NOTE bank %0d: %0d read responses between the SRAM cycles of a FLUSH-driven read-modify-write",
               bank, gaps[1] - gaps[0]);
    if (gaps.size() != 2)
      fail($sformatf("bank %0d: steady reads beside a FLUSH-driven read-modify-write left %0d gaps in their responses, expected its read and its write",
                     bank, gaps.size()));
    else if (gaps[1] - gaps[0] < WRITEBACK_PATIENCE)
      fail($sformatf("bank %0d: a read-modify-write took the SRAM again after %0d reads, before its patience of %0d SRAM cycles",
                     bank, gaps[1] - gaps[0], WRITEBACK_PATIENCE));
  endtask

  // A partial write to a target line sits alone in a buffer entry, after
  // the given number of filler entries ahead of it were written back. A
  // fence follows, and right behind it a write on the same port with the
  // next epoch, either to the target line, where it merges and the entry
  // keeps the older epoch, or to another line of the bank. The fence must
  // drain the target's entry, and a core reset at the fence's completion
  // must keep the first write. With steady reads, the fence comes while the
  // filler write-backs still hold the SRAM, and the target's entry starts
  // its own write-back late.
  task automatic merge_epoch_case(input int bank, input int fillers, input bit apart, input bit reads);
    int lines [$];
    int read_lines [$];
    int target;
    logic [255:0] base_image;
    logic [255:0] first_data;
    logic [255:0] second_data;
    logic [255:0] seen;
    int tag;
    int fence_tag;
    bit done;
    string where;

    target = line_in_bank(bank, 130);
    where = $sformatf("line %0d behind %0d filler entries", target, fillers);
    if (apart)
      where = {where, ", next write to another line"};
    else
      where = {where, ", next write merged"};
    for (int i = 0; i < fillers; i++)
      lines.push_back(line_in_bank(bank, 131 + i));
    lines.push_back(target);
    lines.push_back(line_in_bank(bank, 135));
    for (int i = 0; i < 4; i++)
      read_lines.push_back(line_in_bank(bank, 250 + i));
    preload(lines);
    preload(read_lines);
    base_image = expected_line(target);
    line_directed[target] = 1;
    first_data = random_data();
    second_data = random_data();

    traffic_stop = 0;
    fork
      while (reads && !traffic_stop) begin
        while (local_queue.size() >= 1 && !traffic_stop)
          @(posedge clk_core);
        if (!traffic_stop)
          send(PORT_LOCAL, OP_READ, line_in_bank(bank, 250 + $urandom_range(3)), '0, '0);
      end
      while (reads && !traffic_stop) begin
        while (remote_queue.size() >= 2 && !traffic_stop)
          @(posedge clk_link);
        if (!traffic_stop)
          send(PORT_REMOTE, OP_READ, line_in_bank(bank, 250 + $urandom_range(3)), '0, '0);
      end
      begin
        if (reads)
          repeat (30) @(posedge clk_core);
        for (int i = 0; i < fillers; i++)
          send(PORT_LOCAL, OP_WRITE, lines[i], random_data(), 32'h0000_00f0);
        submit(PORT_LOCAL, OP_WRITE, line_addr(target), first_data, 32'h0000_0f00, 1'b1, 4'b0001, tag);
        repeat (reads ? 3 : 24) @(posedge clk_core);
        submit(PORT_LOCAL, OP_FENCE, line_addr(0), '0, '0, 1'b0, 4'b0000, fence_tag);
        // Three merges in a row keep the start compare busy while the
        // drain reaches the bank.
        if (apart)
          send(PORT_LOCAL, OP_WRITE, line_in_bank(bank, 135), random_data(), 32'h0f00_0000);
        else
          for (int i = 0; i < 3; i++)
            submit(PORT_LOCAL, OP_WRITE, line_addr(target), second_data, 32'h00f0_0000 << (4 * i), 1'b1,
                   4'b0001, tag);
        wait_done(PORT_LOCAL, fence_tag, 2000, done);
        core_reset_pulse(20);
        traffic_stop = 1;
      end
    join
    traffic_stop = 0;
    wait_ready(2000);
    quiesce(3000);

    submit(PORT_LOCAL, OP_READ, line_addr(target), '0, '0, 1'b1, 4'b0001, tag);
    wait_done(PORT_LOCAL, tag, 2000, done);
    seen = responses[PORT_LOCAL][tag].rdata;
    if (seen[8*8 +: 32] !== first_data[8*8 +: 32])
      fail($sformatf("%s: a write ahead of a completed fence was lost in a core reset", where));
    for (int group = 5; group < 8; group++)
      if (seen[32*group +: 32] !== base_image[32*group +: 32] &&
          (apart || seen[32*group +: 32] !== second_data[32*group +: 32]))
        fail($sformatf("%s: bytes %0d to %0d hold neither value after a core reset", where, 4 * group, 4 * group + 3));
    line_directed[target] = 0;
    line_set(target, seen, '0);
    quiesce(2000);
  endtask

  // Remote reads to one bank come faster than their two-flit responses
  // leave, so that a remote write right behind them waits for response room
  // in the bank's remote input queue. A remote fence behind the write must
  // wait for it, so a core reset at the fence's completion must keep it.
  task automatic remote_held_write_case(input int bank, input int reads);
    int line;
    int lines [$];
    logic [255:0] base_image;
    logic [255:0] data;
    logic [31:0]  be;
    int tag;
    int fence_tag;
    bit done;

    line = line_in_bank(bank, 122);
    lines.push_back(line);
    lines.push_back(line_in_bank(bank, 123));
    preload(lines);
    base_image = expected_line(line);
    line_directed[line] = 1;
    data = random_data();
    be = 32'h0ff0_0000;

    for (int i = 0; i < reads; i++)
      send(PORT_REMOTE, OP_READ, line_in_bank(bank, 123), '0, '0);
    submit(PORT_REMOTE, OP_WRITE, line_addr(line), data, be, 1'b1, 4'b0001, tag);
    submit(PORT_REMOTE, OP_FENCE, line_addr(0), '0, '0, 1'b0, 4'b0000, fence_tag);
    wait_done(PORT_REMOTE, fence_tag, 2000, done);
    core_reset_pulse(20);
    wait_ready(2000);
    quiesce(2000);

    submit(PORT_LOCAL, OP_READ, line_addr(line), '0, '0, 1'b1, 4'b0001, tag);
    wait_done(PORT_LOCAL, tag, 2000, done);
    if (responses[PORT_LOCAL][tag].rdata !== merge(base_image, data, be))
      fail($sformatf("bank %0d: a remote write behind %0d reads, ahead of a remote fence, was lost in a core reset after the fence",
                     bank, reads));
    line_directed[line] = 0;
    line_set(line, merge(base_image, data, be), '0);
    quiesce(2000);
  endtask

  // A local fence starts the write-back of a partial local write, and a
  // partial remote write to the same line, sent the given number of cycles
  // later behind remote reads of the bank, waits at the head of the bank's
  // remote input queue until that write-back ends. A remote fence follows
  // the remote write, then a read of another bank and a remote write of the
  // next epoch, which waits in the queue behind it. Local reads of the bank
  // keep the SRAM busy. Fences first move E into the upper half of its
  // range, where a report of epoch 0 would count as later than the fence.
  // The remote fence must wait for the older remote write, so a core reset
  // at its completion must keep it.
  task automatic remote_epoch_pair_case(input int bank, input int reads, input int delay);
    logic [31:0] epoch;
    int line;
    int lines [$];
    logic [255:0] data;
    logic [255:0] seen;
    int tag;
    int fence_tag;
    bit done;

    line = line_in_bank(bank, 104);
    for (int i = 0; i < 9; i++)
      lines.push_back(line_in_bank(bank, 104 + i));
    lines.push_back(line_in_bank((bank + 1) % 8, 104));
    preload(lines);
    drain_idle();
    reg_read(REG_EPOCH, epoch);
    for (int i = 0; i < int'(8'd200 - epoch[7:0]); i++)
      submit(PORT_LOCAL, OP_FENCE, line_addr(0), '0, '0, 1'b0, 4'b0000, tag);
    quiesce(5000);
    line_directed[line] = 1;
    data = random_data();

    traffic_stop = 0;
    fork
      while (!traffic_stop) begin
        while (local_queue.size() >= 1 && !traffic_stop)
          @(posedge clk_core);
        if (!traffic_stop)
          send(PORT_LOCAL, OP_READ, line_in_bank(bank, 109 + $urandom_range(3)), '0, '0);
      end
      begin
        repeat (20) @(posedge clk_core);
        submit(PORT_LOCAL, OP_WRITE, line_addr(line), random_data(), 32'h0f00_0000, 1'b1, 4'b0001, tag);
        submit(PORT_LOCAL, OP_FENCE, line_addr(0), '0, '0, 1'b0, 4'b0000, tag);
        repeat (delay) @(posedge clk_core);
        for (int i = 0; i < reads; i++)
          send(PORT_REMOTE, OP_READ, line_in_bank(bank, 109 + i), '0, '0);
        submit(PORT_REMOTE, OP_WRITE, line_addr(line), data, 32'h0000_ff00, 1'b1, 4'b0001, tag);
        submit(PORT_REMOTE, OP_FENCE, line_addr(0), '0, '0, 1'b0, 4'b0000, fence_tag);
        send(PORT_REMOTE, OP_READ, line_in_bank((bank + 1) % 8, 104), '0, '0);
        send(PORT_REMOTE, OP_WRITE, line_in_bank(bank, 105), random_data(), 32'h00f0_0000);
        wait_done(PORT_REMOTE, fence_tag, 3000, done);
        core_reset_pulse(20);
        traffic_stop = 1;
      end
    join
    traffic_stop = 0;
    wait_ready(2000);
    quiesce(3000);

    submit(PORT_LOCAL, OP_READ, line_addr(line), '0, '0, 1'b1, 4'b0001, tag);
    wait_done(PORT_LOCAL, tag, 2000, done);
    seen = responses[PORT_LOCAL][tag].rdata;
    if (seen[64 +: 64] !== data[64 +: 64])
      fail($sformatf("bank %0d: a remote write behind %0d remote reads, held by a write-back of its line ahead of a remote fence, was lost in a core reset after the fence (sent %0d cycles after the local fence)",
                     bank, reads, delay));
    line_directed[line] = 0;
    line_set(line, seen, '0);
    quiesce(2000);
  endtask

  // A whole-line write and two partial writes take buffer entries 0 to 2 of
  // a bank, and the whole line is written back at once. A local fence, a
  // partial write that takes entry 0 again, a second fence and, the given
  // number of cycles later, a partial write of the next epoch, which takes
  // entry 3, follow. The write in entry 0 is drained only once the first
  // fence completes, so for a while the bank holds entries 0 and 3 alone,
  // with different epochs. Local reads of the bank keep the SRAM busy. The
  // second fence must wait for the write in entry 0, so a core reset at its
  // completion must keep it.
  task automatic two_fence_entry_case(input int bank, input int delay, input int gap);
    int line;
    int lines [$];
    logic [255:0] data;
    logic [255:0] seen;
    int tag;
    int fence_tag;
    bit done;

    line = line_in_bank(bank, 99);
    for (int i = 0; i < 8; i++)
      lines.push_back(line_in_bank(bank, 96 + i));
    preload(lines);
    drain_idle();
    line_directed[line] = 1;
    data = random_data();

    traffic_stop = 0;
    fork
      while (!traffic_stop) begin
        while (local_queue.size() >= 1 && !traffic_stop)
          @(posedge clk_core);
        if (!traffic_stop)
          send(PORT_LOCAL, OP_READ, line_in_bank(bank, 100 + $urandom_range(3)), '0, '0);
      end
      begin
        repeat (20) @(posedge clk_core);
        send(PORT_LOCAL, OP_WRITE, line_in_bank(bank, 96), random_data(), '1);
        send(PORT_LOCAL, OP_WRITE, line_in_bank(bank, 97), random_data(), 32'h0000_00f0);
        send(PORT_LOCAL, OP_WRITE, line_in_bank(bank, 98), random_data(), 32'h0000_0f00);
        repeat (delay) @(posedge clk_core);

        // A write that passes XQ in the cycle in which a fence takes its
        // epoch carries that epoch too, and on one port that can be the write
        // right behind the fence. Each write therefore waits until its fence
        // has been taken.
        submit(PORT_LOCAL, OP_FENCE, line_addr(0), '0, '0, 1'b0, 4'b0000, tag);
        while (!outstanding[PORT_LOCAL][tag].accepted)
          @(posedge clk_core);
        repeat (2) @(posedge clk_core);
        submit(PORT_LOCAL, OP_WRITE, line_addr(line), data, 32'h0000_ff00, 1'b1, 4'b0001, tag);
        submit(PORT_LOCAL, OP_FENCE, line_addr(0), '0, '0, 1'b0, 4'b0000, fence_tag);
        while (!outstanding[PORT_LOCAL][fence_tag].accepted)
          @(posedge clk_core);
        repeat (gap) @(posedge clk_core);
        send(PORT_LOCAL, OP_WRITE, line_in_bank(bank, 96), random_data(), 32'h00f0_0000);

        wait_done(PORT_LOCAL, fence_tag, 3000, done);
        core_reset_pulse(20);
        traffic_stop = 1;
      end
    join
    traffic_stop = 0;
    wait_ready(2000);
    quiesce(3000);

    submit(PORT_LOCAL, OP_READ, line_addr(line), '0, '0, 1'b1, 4'b0001, tag);
    wait_done(PORT_LOCAL, tag, 2000, done);
    seen = responses[PORT_LOCAL][tag].rdata;
    if (seen[64 +: 64] !== data[64 +: 64])
      fail($sformatf("bank %0d: a write in buffer entry 0 beside a younger entry 3, ahead of a second fence, was lost in a core reset after that fence (delay %0d, gap %0d)",
                     bank, delay, gap));
    line_directed[line] = 0;
    line_set(line, seen, '0);
    send(PORT_LOCAL, OP_READ, line_in_bank(bank, 97), '0, '0);
    send(PORT_LOCAL, OP_READ, line_in_bank(bank, 98), '0, '0);
    quiesce(2000);
  endtask

  // A partial write into an empty bank with a fence right behind it on the
  // same port. Until the bank's report shows the write, only the bus epochs
  // hold the fence back, so a core reset at the fence's completion must keep
  // the write.
  task automatic write_then_fence_case(input int bank, input int port);
    int lines [$];
    int tag;
    bit done;
    lines.push_back(line_in_bank(bank, 140));
    preload(lines);
    drain_idle();
    send(port, OP_WRITE, lines[0], random_data(), 32'h0003_c000);
    submit(port, OP_FENCE, line_addr(0), '0, '0, 1'b0, 4'b0000, tag);
    wait_done(port, tag, 2000, done);
    core_reset_pulse(20);
    wait_ready(2000);
    send(PORT_LOCAL, OP_READ, lines[0], '0, '0);
    quiesce(2000);
  endtask

  // Fences from either port under random traffic of both ports to one bank,
  // each followed by a core reset as soon as it completes. Every write that
  // the fence covers must survive the reset.
  task automatic fence_reset_random(input int rounds);
    for (int round = 0; round < rounds; round++) begin
      int bank;
      int port;
      int tag;
      bit done;
      bank = round % 8;
      pool.delete();
      for (int i = 0; i < 6; i++)
        pool.push_back(line_in_bank(bank, 160 + i));
      preload(pool);
      traffic_stop = 0;
      fork
        random_traffic(PORT_LOCAL, 100000);
        random_traffic(PORT_REMOTE, 100000);
        begin
          repeat ($urandom_range(10, 40)) @(posedge clk_core);
          port = $urandom_range(1);
          submit(port, OP_FENCE, line_addr(0), '0, '0, 1'b0, 4'b0000, tag);
          wait_done(port, tag, 2000, done);
          core_reset_pulse(20);
          traffic_stop = 1;
        end
      join
      traffic_stop = 0;
      wait_ready(2000);
      quiesce(3000);
      foreach (pool[i])
        send(PORT_LOCAL, OP_READ, pool[i], '0, '0);
      quiesce(2000);
    end
  endtask

  // A local write waits in a bank's input queue, because the bank's local
  // response queue is full while local_rsp_ready is low. An extra read
  // ahead of it puts the write in the queue's second entry. A remote fence
  // issued then must wait for that write to reach the SRAM, so a core reset
  // at the fence's completion must keep it.
  task automatic held_write_case(input int bank, input int extra);
    logic [31:0] epoch;
    int other;
    int line;
    int lines [$];
    logic [255:0] base_image;
    logic [255:0] data;
    logic [31:0]  be;
    int tag;
    int fence_tag;
    bit done;

    other = (bank + 1) % 8;
    line = line_in_bank(bank, 120);
    lines.push_back(line);
    lines.push_back(line_in_bank(bank, 121));
    lines.push_back(line_in_bank(other, 121));
    preload(lines);
    base_image = expected_line(line);
    line_directed[line] = 1;
    data = random_data();
    be = 32'h00ff_ff00;

    // Responses of another bank fill the local egress path, then four reads
    // fill the bank's own response queue.
    local_ready_hold = 1;
    for (int i = 0; i < 6; i++)
      send(PORT_LOCAL, OP_READ, line_in_bank(other, 121), '0, '0);
    repeat (20) @(posedge clk_core);
    for (int i = 0; i < 4 + extra; i++)
      send(PORT_LOCAL, OP_READ, line_in_bank(bank, 121), '0, '0);
    repeat (20) @(posedge clk_core);
    submit(PORT_LOCAL, OP_WRITE, line_addr(line), data, be, 1'b1, 4'b0001, tag);
    repeat (30) @(posedge clk_core);
    reg_read(REG_EPOCH, epoch);
    check_bank_epochs_current(epoch[7:0], bank, $sformatf("a write held in bank %0d's input queue", bank));

    fork
      begin
        submit(PORT_REMOTE, OP_FENCE, line_addr(0), '0, '0, 1'b0, 4'b0000, fence_tag);
        wait_done(PORT_REMOTE, fence_tag, 3000, done);
        core_reset_pulse(20);
      end
      begin
        repeat (200) @(posedge clk_core);
        local_ready_hold = 0;
      end
    join
    wait_ready(2000);

    submit(PORT_LOCAL, OP_READ, line_addr(line), '0, '0, 1'b1, 4'b0001, tag);
    wait_done(PORT_LOCAL, tag, 2000, done);
    if (responses[PORT_LOCAL][tag].rdata !== merge(base_image, data, be))
      fail($sformatf("bank %0d: a local write held in the input queue ahead of a remote fence was lost in a core reset after the fence",
                     bank));
    line_directed[line] = 0;
    line_set(line, merge(base_image, data, be), '0);
    quiesce(2000);
  endtask

  // A local write waits in a bank's input queue as in held_write_case, while
  // three remote partial writes fill the bank's buffer. A remote fence
  // follows them, and a remote write of the next epoch, sent the given
  // number of link cycles later, takes the fourth entry while the fence
  // drains the first three. The fence must still wait for the held write, so
  // a core reset at its completion must keep it. The fence takes an even
  // epoch, so that a report that ORed the two epochs would show the younger.
  task automatic held_write_newer_entry_case(input int bank, input int extra, input int gap);
    logic [31:0] epoch;
    int other;
    int line;
    int lines [$];
    logic [255:0] base_image;
    logic [255:0] data;
    logic [31:0]  be;
    int tag;
    int fence_tag;
    int latency;
    bit done;

    other = (bank + 1) % 8;
    line = line_in_bank(bank, 120);
    lines.push_back(line);
    lines.push_back(line_in_bank(bank, 121));
    lines.push_back(line_in_bank(other, 121));
    for (int i = 0; i < 4; i++)
      lines.push_back(line_in_bank(bank, 124 + i));
    preload(lines);
    drain_idle();
    reg_read(REG_EPOCH, epoch);
    if (epoch[0])
      fence(PORT_LOCAL, latency);
    base_image = expected_line(line);
    line_directed[line] = 1;
    data = random_data();
    be = 32'h00ff_ff00;

    local_ready_hold = 1;
    for (int i = 0; i < 6; i++)
      send(PORT_LOCAL, OP_READ, line_in_bank(other, 121), '0, '0);
    repeat (20) @(posedge clk_core);
    for (int i = 0; i < 4 + extra; i++)
      send(PORT_LOCAL, OP_READ, line_in_bank(bank, 121), '0, '0);
    repeat (20) @(posedge clk_core);
    submit(PORT_LOCAL, OP_WRITE, line_addr(line), data, be, 1'b1, 4'b0001, tag);
    repeat (30) @(posedge clk_core);

    fork
      begin
        for (int i = 0; i < 3; i++)
          send(PORT_REMOTE, OP_WRITE, line_in_bank(bank, 124 + i), random_data(), 32'h0000_00f0 << (4 * i));
        submit(PORT_REMOTE, OP_FENCE, line_addr(0), '0, '0, 1'b0, 4'b0000, fence_tag);
        while (remote_queue.size() > 0 || u_link.flits.size() > 0)
          @(posedge clk_link);
        repeat (gap) @(posedge clk_link);
        send(PORT_REMOTE, OP_WRITE, line_in_bank(bank, 127), random_data(), 32'h0f00_0000);
        wait_done(PORT_REMOTE, fence_tag, 3000, done);
        core_reset_pulse(20);
      end
      begin
        repeat (200) @(posedge clk_core);
        local_ready_hold = 0;
      end
    join
    wait_ready(2000);

    submit(PORT_LOCAL, OP_READ, line_addr(line), '0, '0, 1'b1, 4'b0001, tag);
    wait_done(PORT_LOCAL, tag, 2000, done);
    if (responses[PORT_LOCAL][tag].rdata !== merge(base_image, data, be))
      fail($sformatf("bank %0d: a local write held in the input queue ahead of a remote fence, beside a younger buffer entry, was lost in a core reset after the fence",
                     bank));
    line_directed[line] = 0;
    line_set(line, merge(base_image, data, be), '0);
    quiesce(2000);
  endtask

  task automatic fence_reset_case(input int bank, input int writes);
    int lines [$];
    int tag;
    int latency;
    bit done;
    for (int i = 0; i < 5; i++)
      lines.push_back(line_in_bank(bank, 240 + i));
    for (int i = 0; i < 4; i++)
      lines.push_back(line_in_bank(bank, 250 + i));
    preload(lines);
    traffic_stop = 0;
    fork
      while (!traffic_stop) begin
        while (local_queue.size() >= 1 && !traffic_stop)
          @(posedge clk_core);
        if (!traffic_stop)
          send(PORT_LOCAL, OP_READ, line_in_bank(bank, 250 + $urandom_range(3)), '0, '0);
      end
      while (!traffic_stop) begin
        while (remote_queue.size() >= 2 && !traffic_stop)
          @(posedge clk_link);
        if (!traffic_stop)
          send(PORT_REMOTE, OP_READ, line_in_bank(bank, 250 + $urandom_range(3)), '0, '0);
      end
      begin
        repeat (40) @(posedge clk_core);
        for (int i = 0; i < writes; i++)
          send(PORT_LOCAL, OP_WRITE, lines[i], random_data(), 32'h000f_0000 << i);
        submit(PORT_LOCAL, OP_FENCE, line_addr(0), '0, '0, 1'b0, 4'b0000, tag);
        send(PORT_LOCAL, OP_WRITE, lines[writes - 1], random_data(), 32'h0000_000f);
        wait_done(PORT_LOCAL, tag, 2000, done);
        core_reset_pulse(20);
        latency = int'((responses[PORT_LOCAL][tag].time_done - outstanding[PORT_LOCAL][tag].accept_time) / core_period);
        if (latency > COMPLETION_BOUND_CYCLES)
          fail($sformatf("fence behind partial writes to bank %0d under steady reads took %0d cycles, bound %0d",
                         bank, latency, COMPLETION_BOUND_CYCLES));
        traffic_stop = 1;
      end
    join
    traffic_stop = 0;
    wait_ready(2000);
    quiesce(3000);
    for (int i = 0; i < writes; i++)
      send(PORT_LOCAL, OP_READ, lines[i], '0, '0);
    quiesce(2000);
  endtask

  // ECC
  task automatic read_ecc_counters(output logic [15:0] corrected, output logic [15:0] uncorrectable,
                                   output logic [15:0] poisoned);
    logic [31:0] value;
    reg_read(REG_ECC_CORRECTED, value);
    corrected = value[15:0];
    reg_read(REG_ECC_UNCORRECTABLE, value);
    uncorrectable = value[15:0];
    reg_read(REG_ECC_POISONED, value);
    poisoned = value[15:0];
  endtask

  // Inject an error into one word of a clean line, then write the line
  // partially so that the word is touched, partly touched or untouched. Other
  // lines of the bank may hold entries first, so that the partial write
  // lands in a different buffer entry.
  task automatic ecc_case(input int bank, input int index, input int word, input logic [7:0] mask,
                          input int kind, input int others);
    string kind_name [3] = '{"touched", "partly touched", "untouched"};
    logic [31:0] cover_be [3];
    logic [31:0] others_be;
    int tag;
    logic [15:0] corrected [3];
    logic [15:0] uncorrectable [3];
    logic [15:0] poisoned [3];
    logic [31:0] value;
    int line;
    int latency;
    bit double;
    string what;

    line = line_in_bank(bank, index);
    double = ($countones(mask) == 2);
    what = $sformatf("%s error in a %s word %0d of line %0d", double ? "double" : "single", kind_name[kind],
                     word, line);
    cover_be[0] = 32'h0000_00ff << (8 * word);
    cover_be[1] = 32'h0000_000f << (8 * word);
    cover_be[2] = 32'h0000_000f << (8 * ((word + 1) % 4));
    others_be = ~(32'h0000_00ff << (8 * word));

    send(PORT_LOCAL, OP_WRITE, line, random_data(), '1);
    send(PORT_LOCAL, OP_WRITE, line_in_bank(bank, 70), random_data(), '1);
    for (int i = 0; i < others; i++)
      send(PORT_LOCAL, OP_WRITE, line_in_bank(bank, 60 + i), random_data(), '1);
    quiesce(2000);
    fence(PORT_LOCAL, latency);

    reg_write(REG_ECC_INJECT, {1'b1, 18'h0, 3'(bank), 2'(word), mask});
    reg_expect(REG_ECC_INJECT, 32'h8000_0000, 32'h8000_0000);
    send(PORT_LOCAL, OP_WRITE, line, random_data(), '1);
    quiesce(2000);
    fence(PORT_LOCAL, latency);
    reg_read(REG_ECC_INJECT, value);
    if (value[31])
      fail($sformatf("%s: ECC_INJECT still armed after the write-back", what));
    line_ecc[line][word] = double ? 2'd2 : 2'd1;
    read_ecc_counters(corrected[0], uncorrectable[0], poisoned[0]);

    // The other three words are written whole, so the read status comes
    // from the chosen word alone.
    send(PORT_LOCAL, OP_WRITE, line, random_data(), others_be);
    submit(PORT_LOCAL, OP_READ, line_addr(line), '0, '0, 1'b1, double ? 4'b0100 : 4'b0010, tag);
    quiesce(2000);
    read_ecc_counters(corrected[1], uncorrectable[1], poisoned[1]);
    if (!double && corrected[1] != corrected[0] + 16'd1)
      fail($sformatf("%s: ECC_CORRECTED went from %0d to %0d on one read", what, corrected[0], corrected[1]));
    if (double && uncorrectable[1] != uncorrectable[0] + 16'd1)
      fail($sformatf("%s: ECC_UNCORRECTABLE went from %0d to %0d on one read", what, uncorrectable[0], uncorrectable[1]));

    // The partly touched cases write back under steady reads of another
    // line, so that the RMW write waits for the SRAM a few cycles.
    traffic_stop = 0;
    fork
      begin
        for (int i = 0; i < others; i++)
          send(PORT_LOCAL, OP_WRITE, line_in_bank(bank, 60 + i), random_data(), 32'h0000_0003 << (4 * i));
        send(PORT_LOCAL, OP_WRITE, line, random_data(), cover_be[kind]);
        fence(PORT_LOCAL, latency);
        traffic_stop = 1;
      end
      while (kind == 1 && !traffic_stop) begin
        while (local_queue.size() >= 1 && !traffic_stop)
          @(posedge clk_core);
        if (!traffic_stop)
          send(PORT_LOCAL, OP_READ, line_in_bank(bank, 70), '0, '0);
      end
      while (kind == 1 && !traffic_stop) begin
        while (remote_queue.size() >= 2 && !traffic_stop)
          @(posedge clk_link);
        if (!traffic_stop)
          send(PORT_REMOTE, OP_READ, line_in_bank(bank, 70), '0, '0);
      end
    join
    traffic_stop = 0;
    quiesce(2000);
    send(PORT_LOCAL, OP_READ, line, '0, '0);
    send(PORT_REMOTE, OP_READ, line, '0, '0);
    quiesce(2000);
    read_ecc_counters(corrected[2], uncorrectable[2], poisoned[2]);

    if (double && kind == 1) begin
      if (poisoned[2] != poisoned[1] + 16'd1)
        fail($sformatf("%s: ECC_POISONED went from %0d to %0d", what, poisoned[1], poisoned[2]));
      reg_expect(REG_ECC_POISON_LINE, 32'h8000_07ff, {1'b1, 20'h0, 11'(line)});
      if (uncorrectable[2] != uncorrectable[1] + 16'd2)
        fail($sformatf("%s: ECC_UNCORRECTABLE went from %0d to %0d on two reads", what, uncorrectable[1], uncorrectable[2]));
    end else if (poisoned[2] != poisoned[1]) begin
      fail($sformatf("%s: ECC_POISONED went from %0d to %0d", what, poisoned[1], poisoned[2]));
    end
    if (!double && kind == 1 && corrected[2] == corrected[1])
      fail($sformatf("%s: the write-back corrected nothing", what));
    if (!double && kind == 2 && corrected[2] < corrected[1] + 16'd2)
      fail($sformatf("%s: ECC_CORRECTED went from %0d to %0d on two reads", what, corrected[1], corrected[2]));
    if (double && kind == 2 && uncorrectable[2] != uncorrectable[1] + 16'd2)
      fail($sformatf("%s: ECC_UNCORRECTABLE went from %0d to %0d on two reads", what, uncorrectable[1], uncorrectable[2]));

    // whole-line write clears the line for later runs
    send(PORT_LOCAL, OP_WRITE, line, random_data(), '1);
    quiesce(2000);
    fence(PORT_LOCAL, latency);
    send(PORT_LOCAL, OP_READ, line, '0, '0);
    quiesce(2000);
  endtask

  // Double errors in words 0 and 2 of one line, then one partial write that
  // touches both words partly: a single write-back poisons two words, and
  // ECC_POISONED counts both.
  task automatic poison_pair_case(input int bank);
    logic [15:0] corrected [2];
    logic [15:0] uncorrectable [2];
    logic [15:0] poisoned [2];
    int line;
    int latency;

    line = line_in_bank(bank, 36);
    reg_write(REG_ECC_INJECT, {1'b1, 18'h0, 3'(bank), 2'd0, 8'h81});
    send(PORT_LOCAL, OP_WRITE, line, random_data(), '1);
    quiesce(2000);
    fence(PORT_LOCAL, latency);
    reg_write(REG_ECC_INJECT, {1'b1, 18'h0, 3'(bank), 2'd2, 8'h18});
    send(PORT_LOCAL, OP_WRITE, line, random_data(), 32'h0000_0f00);
    quiesce(2000);
    fence(PORT_LOCAL, latency);
    line_ecc[line][0] = 2'd2;
    line_ecc[line][2] = 2'd2;
    read_ecc_counters(corrected[0], uncorrectable[0], poisoned[0]);

    send(PORT_LOCAL, OP_WRITE, line, random_data(), 32'h00f0_00f0);
    quiesce(2000);
    fence(PORT_LOCAL, latency);
    read_ecc_counters(corrected[1], uncorrectable[1], poisoned[1]);
    if (poisoned[1] != poisoned[0] + 16'd2)
      fail($sformatf("line %0d: ECC_POISONED went from %0d to %0d on a write-back that poisons two words",
                     line, poisoned[0], poisoned[1]));
    reg_expect(REG_ECC_POISON_LINE, 32'h8000_07ff, {1'b1, 20'h0, 11'(line)});
    send(PORT_LOCAL, OP_READ, line, '0, '0);
    send(PORT_LOCAL, OP_WRITE, line, random_data(), '1);
    quiesce(2000);
  endtask

  // Twenty-four lines of one bank get double errors in all four words. A stream
  // of partial writes touching every word then poisons four words in each
  // write-back, faster than the bank reports one per cycle, and
  // ECC_POISONED must still count every word.
  task automatic poison_stream_case(input int bank);
    logic [15:0] corrected [2];
    logic [15:0] uncorrectable [2];
    logic [15:0] poisoned [2];
    int lines [$];
    int latency;
    int writes;

    for (int i = 0; i < 24; i++)
      lines.push_back(line_in_bank(bank, 80 + i));
    preload(lines);
    foreach (lines[i]) begin
      for (int word = 0; word < 4; word++) begin
        reg_write(REG_ECC_INJECT, {1'b1, 18'h0, 3'(bank), 2'(word), 8'h03});
        send(PORT_LOCAL, OP_WRITE, lines[i], random_data(), (word < 3) ? 32'h0100_0000 : 32'h0000_0001);
        quiesce(2000);
        fence(PORT_LOCAL, latency);
      end
      for (int word = 0; word < 4; word++)
        line_ecc[lines[i]][word] = 2'd2;
    end
    read_ecc_counters(corrected[0], uncorrectable[0], poisoned[0]);
    writes = lines.size();
    foreach (lines[i])
      send(PORT_LOCAL, OP_WRITE, lines[i], random_data(), 32'h0101_0101 << (i % 8));
    quiesce(2000);
    fence(PORT_LOCAL, latency);
    repeat (100) @(posedge clk_core);
    read_ecc_counters(corrected[1], uncorrectable[1], poisoned[1]);
    $display("NOTE poison stream in bank %0d: ECC_POISONED went from %0d to %0d", bank, poisoned[0], poisoned[1]);
    if (poisoned[1] != poisoned[0] + 16'(4 * writes))
      fail($sformatf("bank %0d: ECC_POISONED went from %0d to %0d over %0d write-backs that poison four words each",
                     bank, poisoned[0], poisoned[1], writes));
    foreach (lines[i])
      send(PORT_LOCAL, OP_WRITE, lines[i], random_data(), '1);
    quiesce(2000);
  endtask

  task automatic run_ecc();
    int latency;
    logic [31:0] value;
    open_all_windows();

    for (int bank = 0; bank < 8; bank++) begin
      for (int kind = 0; kind < 3; kind++) begin
        ecc_case(bank, 20 + kind, (bank + kind) % 4, 8'h10 >> (bank % 4), kind, (kind == 1) ? bank % 5 : 0);
        ecc_case(bank, 30 + kind, (bank + kind + 2) % 4, 8'h24 >> (bank % 3), kind,
                 (kind == 1) ? (bank + 2) % 5 : 0);
      end
    end

    for (int bank = 0; bank < 8; bank++)
      poison_pair_case(bank);

    poison_stream_case(3);

    // disarmed injection is not applied
    reg_write(REG_ECC_INJECT, {1'b1, 18'h0, 3'd6, 2'd2, 8'h01});
    reg_write(REG_ECC_INJECT, 32'h0);
    reg_expect(REG_ECC_INJECT, 32'h8000_0000, 32'h0);
    send(PORT_LOCAL, OP_WRITE, line_in_bank(6, 40), random_data(), '1);
    quiesce(2000);
    fence(PORT_LOCAL, latency);
    send(PORT_LOCAL, OP_READ, line_in_bank(6, 40), '0, '0);
    quiesce(2000);

    // an injection armed under traffic lands on one write of its bank
    reg_write(REG_ECC_INJECT, {1'b1, 18'h0, 3'd7, 2'd3, 8'h01});
    for (int index = 50; index < 58; index++)
      send(index % 2, OP_WRITE, line_in_bank(7, index), random_data(), '1);
    quiesce(2000);
    fence(PORT_LOCAL, latency);
    reg_read(REG_ECC_INJECT, value);
    if (value[31])
      fail("ECC_INJECT still armed after eight whole-line writes to its bank");
    // The line that took it is not known, so each read may be CORRECTED,
    // but exactly one must be.
    begin
      int tags [$];
      int corrected_lines;
      for (int index = 50; index < 58; index++) begin
        int tag;
        submit(PORT_LOCAL, OP_READ, line_addr(line_in_bank(7, index)), '0, '0, 1'b1, 4'b0011, tag);
        tags.push_back(tag);
      end
      quiesce(2000);
      corrected_lines = 0;
      foreach (tags[i])
        if (responses[PORT_LOCAL][tags[i]].status == ST_CORRECTED)
          corrected_lines++;
      if (corrected_lines != 1)
        fail($sformatf("an injection armed under traffic was applied to %0d lines, expected exactly one",
                       corrected_lines));
    end
    for (int index = 50; index < 58; index++)
      send(PORT_LOCAL, OP_WRITE, line_in_bank(7, index), random_data(), '1);
    quiesce(2000);

    sweep();
  endtask

  // WINDOWS, BASE AND DECODE ERRORS
  task automatic ahb_expect_error(input bit write, input logic [31:0] addr, input logic [2:0] size, input string what);
    logic [31:0] value;
    bit error;
    u_ahb.transfer(write, addr, 32'hffff_ffff, size, value, error);
    if (!error)
      fail($sformatf("AHB %s did not return ERROR", what));
  endtask

  task automatic run_errors();
    int firsts [4] = '{100, 300, 500, 700};
    int lasts  [4] = '{199, 399, 599, 700};
    bit reads  [4] = '{1, 0, 1, 1};
    bit writes [4] = '{0, 1, 1, 1};
    int lines [$];
    int tag;
    logic [39:0] addr;
    logic [31:0] value;
    bit error;

    // every edge of four windows
    for (int i = 0; i < 4; i++) begin
      lines.push_back(firsts[i] - 1);
      lines.push_back(firsts[i]);
      lines.push_back(lasts[i]);
      lines.push_back(lasts[i] + 1);
    end
    preload(lines);
    for (int i = 0; i < 4; i++)
      set_window(i, firsts[i], lasts[i], reads[i], writes[i]);
    foreach (lines[i]) begin
      send(PORT_REMOTE, OP_READ, lines[i], '0, '0);
      send(PORT_REMOTE, OP_WRITE, lines[i], random_data(), partial_be());
      send(PORT_REMOTE, OP_READ, lines[i], '0, '0);
    end
    quiesce(3000);
    foreach (lines[i])
      send(PORT_LOCAL, OP_READ, lines[i], '0, '0);
    quiesce(3000);

    // BASE mismatch, reserved op, fence without a window
    for (int port = 0; port < 2; port++) begin
      for (int bit_index = 0; bit_index < 24; bit_index += 5) begin
        addr = line_addr(lines[5]);
        addr[39:16] = addr[39:16] ^ (24'h1 << bit_index);
        submit(port, OP_WRITE, addr, random_data(), '1, 1'b0, 4'b0000, tag);
        submit(port, OP_READ, addr, '0, '0, 1'b0, 4'b0000, tag);
      end
      submit(port, OP_RESERVED, line_addr(lines[5]), random_data(), '1, 1'b0, 4'b0000, tag);
      submit(port, OP_FENCE, line_addr(1000), '0, '0, 1'b0, 4'b0000, tag);
      submit(port, OP_FENCE, {~slice_base, 16'h0}, '0, '0, 1'b0, 4'b0000, tag);
    end
    quiesce(3000);
    send(PORT_LOCAL, OP_READ, lines[5], '0, '0);
    quiesce(3000);

    // AHB decode
    reg_expect(REG_ID, '1, 32'h5350_4D01);
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, '1, 32'h5350_4D01);
    u_ahb.read(32'hFFFF_F000, value, error);
    if (error || value !== 32'h5350_4D01)
      fail($sformatf("ID through a full-width address reads %08h, error %0d", value, error));
    reg_read(REG_EPOCH, value);
    reg_write(REG_EPOCH, ~value);
    reg_expect(REG_EPOCH, 32'hff, value);
    ahb_expect_error(1'b0, 32'h0000_0004, 3'd0, "byte read");
    ahb_expect_error(1'b1, 32'h0000_0004, 3'd1, "halfword write");
    ahb_expect_error(1'b0, 32'h0000_0006, 3'd2, "unaligned read");
    ahb_expect_error(1'b0, 32'h0000_00F0, 3'd2, "read of an unmapped offset");
    ahb_expect_error(1'b1, 32'h0000_0400, 3'd2, "write of an unmapped offset");
    reg_expect(REG_BASE, 32'h00ff_ffff, {8'h0, slice_base});
    for (int i = 0; i < 4; i++) begin
      reg_expect(REG_WIN_BASE + 12'(16 * i), 32'h7ff, firsts[i]);
      reg_expect(REG_WIN_LIMIT + 12'(16 * i), 32'h7ff, lasts[i]);
      reg_expect(REG_WIN_CTRL + 12'(16 * i), 32'h3, {30'h0, writes[i], reads[i]});
    end
    reg_expect(REG_STATUS, 32'h7, 32'h2);

    // window narrowed and closed with remote requests in flight
    lines.delete();
    for (int line = 500; line < 540; line++)
      lines.push_back(line);
    preload(lines);
    traffic_stop = 0;
    fork
      begin
        for (int i = 0; i < 600 && !traffic_stop; i++) begin
          int line;
          while (remote_queue.size() >= 2)
            @(posedge clk_link);
          line = 500 + $urandom_range(39);
          if (i % 2)
            send(PORT_REMOTE, OP_READ, line, '0, '0);
          else if (!write_conflict(PORT_REMOTE, line_addr(line), '1))
            send(PORT_REMOTE, OP_WRITE, line, random_data(), partial_be());
        end
      end
      begin
        repeat (200) @(posedge clk_core);
        set_window(2, 500, 519, 1, 1);
        repeat (200) @(posedge clk_core);
        set_window(2, 500, 519, 1, 0);
        repeat (200) @(posedge clk_core);
        set_window(2, 500, 539, 1, 1);
        traffic_stop = 1;
      end
    join
    traffic_stop = 0;
    quiesce(3000);

    // BASE moved with local requests in flight
    fork
      begin
        for (int i = 0; i < 400; i++) begin
          while (local_queue.size() >= 2)
            @(posedge clk_core);
          if (i % 2)
            send(PORT_LOCAL, OP_READ, 500 + i % 40, '0, '0);
          else
            send(PORT_LOCAL, OP_WRITE, 500 + i % 40, random_data(), partial_be());
        end
      end
      begin
        repeat (150) @(posedge clk_core);
        set_base(24'h00_1234);
      end
    join
    quiesce(3000);

    capture_reads(lines);
    sweep();
  endtask

  // CAPTURE MODE
  // In capture every register takes its functional input at its scan clock.
  // Banks 0 and 7 run on scan_clk0 with the top, so a read of either is
  // answered in 8 cycles of scan_clk0, as in the functional mode. The SRAMs
  // are disabled, so its data and status are not checked.
  task automatic capture_reads(input int lines [$]);
    int banks [2] = '{0, 7};
    real functional_period;

    // The slice is idle, and scan_clk0 is low when test_mode rises, so no
    // domain sees a stray rising edge.
    drain_idle();
    functional_period = core_period;
    @(negedge clk_core);
    core_period = SCAN_PERIOD;
    scan_running = 1;
    test_mode = 1'b1;
    repeat (4) @(posedge clk_core);

    foreach (banks[i]) begin
      int line;
      int tag;
      int latency;
      bit done;
      line = -1;
      foreach (lines[j])
        if (line < 0 && lines[j] % 8 == banks[i])
          line = lines[j];
      submit(PORT_LOCAL, OP_READ, line_addr(line), '0, '0, 1'b1, 4'b0111, tag);
      wait_done(PORT_LOCAL, tag, 100, done);
      latency = done ? int'((responses[PORT_LOCAL][tag].time_done - outstanding[PORT_LOCAL][tag].accept_time) / core_period) : -1;
      $display("NOTE capture: read of bank %0d answered in %0d scan_clk0 cycles", banks[i], latency);
      if (done && latency != 8)
        fail($sformatf("read of bank %0d in capture took %0d scan_clk0 cycles, expected 8", banks[i], latency));
    end

    // Every scan clock is low again before test_mode falls, at a falling
    // edge of clk_core. The idle link and AHB domains may see one early edge.
    scan_running = 0;
    repeat (2) @(negedge clk_core);
    test_mode = 1'b0;
    core_period = functional_period;
    repeat (4) @(posedge clk_core);
    wait_ready(100);
  endtask

  // BACKPRESSURE
  task automatic run_backpressure();
    int tag;
    open_all_windows();
    pool_random(32);
    preload(pool);
    traffic_gap_pct = 0;

    // local responses held back
    local_ready_hold = 1;
    traffic_stop = 0;
    fork
      random_traffic(PORT_LOCAL, 400);
      begin
        repeat (600) @(posedge clk_core);
        if (local_req_ready === 1'b1 && local_req_valid === 1'b1)
          fail("local port still accepting after 600 cycles with local_rsp_ready low");
        local_ready_hold = 0;
      end
    join
    quiesce(5000);

    // adapter holds its transmit credits, then returns them slowly
    tx_drain_hold = 1;
    fork
      random_traffic(PORT_REMOTE, 300);
      random_traffic(PORT_LOCAL, 600);
      begin
        repeat (800) @(posedge clk_core);
        tx_drain_hold = 0;
        tx_drain_pct = 5;
        repeat (1500) @(posedge clk_core);
        tx_drain_pct = 100;
      end
    join
    quiesce(5000);

    // both ports on one bank, responses taken at random
    pool.delete();
    for (int index = 0; index < 16; index++)
      pool.push_back(line_in_bank(5, index + 60));
    preload(pool);
    local_ready_pct = 50;
    tx_drain_pct = 50;
    fork
      random_traffic(PORT_LOCAL, 800);
      random_traffic(PORT_REMOTE, 400);
    join
    local_ready_pct = 100;
    tx_drain_pct = 100;
    quiesce(5000);

    // a full write-combining buffer from both ports
    for (int index = 0; index < 40; index++)
      send(index % 2, OP_WRITE, line_in_bank(2, 100 + index), random_data(), partial_be());
    for (int index = 0; index < 40; index++)
      send(index % 2, OP_READ, line_in_bank(2, 100 + index), '0, '0);
    quiesce(5000);

    // each bank hammered from the local port with reads and writes while
    // the remote port reads it; the arbiter alternates, so neither port
    // waits long
    for (int bank = 0; bank < 8; bank++)
      arbiter_case(bank);

    for (int bank = 0; bank < 8; bank++)
      alternation_case(bank);

    // fences stacked behind held responses
    local_ready_hold = 1;
    for (int i = 0; i < 8; i++)
      submit(PORT_LOCAL, OP_FENCE, line_addr(0), '0, '0, 1'b0, 4'b0000, tag);
    repeat (300) @(posedge clk_core);
    local_ready_hold = 0;
    quiesce(3000);
    sweep();
  endtask

  // The local port reads one line in every cycle while the remote port
  // writes it with a counter in bytes 0 to 3. FLUSH writes make the line's
  // write-back hold the remote writes for a while, so that they pile up.
  // Both ports then have requests waiting at the bank, which takes them in
  // turn, so two local reads in a row see the counter move by one at most.
  task automatic alternation_case(input int bank);
    int line;
    int read_tags [$];
    logic [31:0] read_values [$];
    bit reads_sent;
    logic [255:0] data;
    int tag;
    int count;
    int previous;
    int largest_step;

    line = line_in_bank(bank, 180);
    data = random_data();
    data[31:0] = '0;
    submit(PORT_LOCAL, OP_WRITE, line_addr(line), data, '1, 1'b0, 4'b0000, tag);
    quiesce(2000);
    line_directed[line] = 1;
    count = 0;
    reads_sent = 0;
    traffic_stop = 0;
    fork
      begin
        for (int i = 0; i < 400 && !traffic_stop; i++) begin
          while (local_queue.size() >= 2)
            @(posedge clk_core);
          submit(PORT_LOCAL, OP_READ, line_addr(line), '0, '0, 1'b1, 4'b0001, tag);
          read_tags.push_back(tag);
        end
        reads_sent = 1;
      end
      // The case can send more reads than the port has tags, and a later
      // read then reuses the response record of an early one. Each read's
      // counter is taken as its response arrives to avoid that.
      begin
        bit done;
        done = 1;
        while (done && (!reads_sent || read_values.size() < read_tags.size())) begin
          if (read_values.size() < read_tags.size()) begin
            wait_done(PORT_LOCAL, read_tags[read_values.size()], 3000, done);
            if (done)
              read_values.push_back(responses[PORT_LOCAL][read_tags[read_values.size()]].rdata[31:0]);
          end else begin
            @(posedge clk_core);
          end
        end
      end
      begin
        repeat (20) @(posedge clk_core);
        while (!traffic_stop) begin
          while (remote_queue.size() >= 2 && !traffic_stop)
            @(posedge clk_link);
          count++;
          data = random_data();
          data[31:0] = count;
          submit(PORT_REMOTE, OP_WRITE, line_addr(line), data, 32'h0000_00ff, 1'b1, 4'b0001, tag);
        end
      end
      begin
        repeat (40) @(posedge clk_core);
        for (int i = 0; i < 4; i++) begin
          reg_write(REG_FLUSH, 32'h1);
          repeat (60) @(posedge clk_core);
        end
        traffic_stop = 1;
      end
    join
    traffic_stop = 0;
    quiesce(3000);

    previous = 0;
    largest_step = 0;
    foreach (read_values[i]) begin
      int value;
      value = read_values[i];
      if (value < previous)
        fail($sformatf("bank %0d: local read %0d sees remote write %0d after write %0d", bank, i, value, previous));
      if (value - previous > largest_step)
        largest_step = value - previous;
      previous = value;
    end
    $display("NOTE bank %0d: %0d remote writes, largest step between local reads %0d", bank, count, largest_step);
    if (largest_step > 1)
      fail($sformatf("bank %0d: %0d remote writes to one line were taken between two local reads of it",
                     bank, largest_step));
    if (previous == 0)
      fail($sformatf("bank %0d: no local read saw a remote write", bank));
    line_directed[line] = 0;
    send(PORT_LOCAL, OP_WRITE, line, random_data(), '1);
    quiesce(2000);
  endtask

  task automatic arbiter_case(input int bank);
    int lines [$];
    for (int i = 0; i < 16; i++)
      lines.push_back(line_in_bank(bank, 60 + i));
    preload(lines);
    latency_max[PORT_LOCAL] = 0.0;
    latency_max[PORT_REMOTE] = 0.0;
    latency_watch = 1;
    traffic_stop = 0;
    fork
      for (int i = 0; i < 400; i++) begin
        while (local_queue.size() >= 1)
          @(posedge clk_core);
        if (i % 3 == 2)
          send(PORT_LOCAL, OP_WRITE, line_in_bank(bank, 60 + i % 16), random_data(), partial_be());
        else
          send(PORT_LOCAL, OP_READ, line_in_bank(bank, 60 + i % 16), '0, '0);
      end
      for (int i = 0; i < 40; i++) begin
        while (remote_queue.size() >= 1)
          @(posedge clk_link);
        send(PORT_REMOTE, OP_READ, line_in_bank(bank, 60 + i % 16), '0, '0);
        repeat (4) @(posedge clk_link);
      end
    join
    quiesce(3000);
    latency_watch = 0;
    if (latency_max[PORT_LOCAL] > ARBITER_BOUND_CYCLES * core_period ||
        latency_max[PORT_REMOTE] > ARBITER_BOUND_CYCLES * core_period)
      fail($sformatf("bank %0d under reads from both ports: longest local %0.1f ns, remote %0.1f ns, bound %0d cycles",
                     bank, latency_max[PORT_LOCAL], latency_max[PORT_REMOTE], ARBITER_BOUND_CYCLES));

    // Remote reads as fast as the link allows, with a local read every
    // fourth cycle. The arbiter alternates, so a local read loses at most
    // one cycle to the remote port.
    latency_max[PORT_LOCAL] = 0.0;
    latency_watch = 1;
    traffic_stop = 0;
    fork
      while (!traffic_stop) begin
        while (remote_queue.size() >= 3 && !traffic_stop)
          @(posedge clk_link);
        if (!traffic_stop)
          send(PORT_REMOTE, OP_READ, line_in_bank(bank, 60 + $urandom_range(15)), '0, '0);
      end
      begin
        repeat (60) @(posedge clk_core);
        for (int i = 0; i < 60; i++) begin
          send(PORT_LOCAL, OP_READ, line_in_bank(bank, 60 + i % 16), '0, '0);
          repeat (4) @(posedge clk_core);
        end
        traffic_stop = 1;
      end
    join
    traffic_stop = 0;
    quiesce(3000);
    latency_watch = 0;
    if (latency_max[PORT_LOCAL] > 9.0 * core_period)
      fail($sformatf("bank %0d under remote reads: a local read took %0.1f ns, at most 9 cycles expected",
                     bank, latency_max[PORT_LOCAL]));
    $display("NOTE bank %0d under remote reads: longest local read %0.1f ns", bank, latency_max[PORT_LOCAL]);
  endtask

  // RESETS
  task automatic start_reset_traffic();
    open_all_windows();
    pool_random(48);
    preload(pool);
    drain_idle();
    traffic_gap_pct = 10;
    traffic_fence_pct = 2;
    traffic_stop = 0;
    tx_drain_pct = 30;
  endtask

  // A whole-line write sent while link_up is low. The slice must ignore it,
  // so the sweep at the end of the run finds the line unchanged.
  task automatic stray_write(input int line);
    stray_flits.push_back(request_header(OP_WRITE, 8'hA5, line_addr(line), '1));
    stray_flits.push_back({8{32'hDEAD_BEEF}});
  endtask

  // FIRST ACCESS AFTER A RESET
  // One read at each port, queued right after a rising edge of clk_core, so
  // that the local model presents it at the next falling edge. Both port
  // models must be idle. The local read must be taken at the first edge
  // after that with local_req_ready high, and the remote header must reach
  // link_rx in the first link cycle in which the adapter holds a credit.
  realtime local_present_time;
  realtime local_first_edge;
  logic    ready_when_queued;

  task automatic first_cycle_accesses(input logic [23:0] base, output int local_tag, output int remote_tag);
    @(posedge clk_core);
    if (local_queue.size() != 0 || u_local.holding || remote_queue.size() != 0 || u_link.flits.size() != 0)
      fail("a port model still holds traffic when the first access after a reset is queued");
    ready_when_queued = local_req_ready;
    submit(PORT_LOCAL, OP_READ, {base, 11'(pool[0]), 5'b0}, '0, '0, 1'b0, 4'b0000, local_tag);
    submit(PORT_REMOTE, OP_READ, {base, 11'(pool[1]), 5'b0}, '0, '0, 1'b0, 4'b0000, remote_tag);
    local_first_edge = NEVER;
    fork
      begin
        @(negedge clk_core);
        local_present_time = $realtime;
        do
          @(posedge clk_core);
        while (local_req_ready !== 1'b1);
        local_first_edge = $realtime;
      end
    join_none
  endtask

  // With local_held set, the reset kept local_req_ready low, and it must
  // still be low when the read is queued. With link_down set, link_up fell
  // in the reset, so the remote header is due half a link cycle after the
  // first receive credit of the new session. Otherwise the adapter still
  // holds credits and sends it in the next link cycle.
  task automatic check_first_cycle(input int local_tag, input int remote_tag, input bit local_held, input bit link_down,
                                   input string where);
    request_t local_read;
    request_t remote_read;
    realtime due;
    local_read = outstanding[PORT_LOCAL][local_tag];
    remote_read = outstanding[PORT_REMOTE][remote_tag];
    $display("NOTE first access after the %s: local read presented at %0.3f ns, taken at %0.3f ns; remote header queued at %0.3f ns, on link_rx at %0.3f ns",
             where, local_present_time, local_read.accept_time, remote_read.commit_time, remote_read.accept_time);
    if (local_held && ready_when_queued !== 1'b0)
      fail($sformatf("local_req_ready is already high in the first cycle after the %s", where));
    if (local_read.accept_time != local_first_edge)
      fail($sformatf("first local read after the %s taken at %0.3f ns, but local_req_ready was first high at %0.3f ns",
                     where, local_read.accept_time, local_first_edge));

    // After a core reset, no request may be taken before the banks leave
    // reset, and link_up may rise no earlier than ready. Both are registers,
    // so each rose one period of its clock before the edge that first saw it
    // high.
    if (local_held && link_down) begin
      realtime bank_exit;
      realtime ready_rise;
      realtime link_rise;
      bank_exit = core_reset_end + (real'(BANK_RESET_EXIT_EDGE) - 0.5) * core_period;
      ready_rise = local_first_edge - core_period;
      link_rise = u_link.link_up_rise_time - LINK_PERIOD;
      if (local_first_edge < bank_exit - 0.001)
        fail($sformatf("local port could take a request at %0.3f ns after the %s, before the banks left reset at %0.3f ns",
                       local_first_edge, where, bank_exit));
      if (link_rise < ready_rise - 0.001)
        fail($sformatf("link_up rose at %0.3f ns after the %s, before local_req_ready at %0.3f ns",
                       link_rise, where, ready_rise));
    end
    if (link_down) begin
      due = u_link.first_credit_time + LINK_PERIOD / 2.0;
      if (remote_read.commit_time >= u_link.first_credit_time)
        fail($sformatf("first remote read after the %s was queued after the first receive credit", where));
    end else begin
      due = remote_read.commit_time + LINK_PERIOD;
    end
    if (remote_read.accept_time > due + 0.001 || remote_read.accept_time < remote_read.commit_time)
      fail($sformatf("first remote read after the %s reached link_rx at %0.3f ns, due at %0.3f ns",
                     where, remote_read.accept_time, due));
  endtask

  task automatic run_reset_core();
    int local_tag;
    int remote_tag;
    bit done;
    logic [31:0] value;
    bit error;

    start_reset_traffic();
    fork
      random_traffic(PORT_LOCAL, 100000);
      random_traffic(PORT_REMOTE, 100000);
      begin
        repeat (1000 + $urandom_range(200)) @(posedge clk_core);
        traffic_pause[PORT_LOCAL] = 1;
        traffic_pause[PORT_REMOTE] = 1;
        for (int i = 0; i < 3; i++) begin
          submit(PORT_LOCAL, OP_FENCE, line_addr(0), '0, '0, 1'b0, 4'b0000, local_tag);
          submit(PORT_REMOTE, OP_FENCE, line_addr(0), '0, '0, 1'b0, 4'b0000, remote_tag);
        end
        // every request taken, the last fences still outstanding
        for (int i = 0; i < 200 && !(local_queue.size() == 0 && remote_queue.size() == 0 &&
                                     u_link.flits.size() == 0 && !u_local.holding); i++)
          @(posedge clk_core);
        #(core_period * $urandom_range(99) / 100.0);
        fork
          core_reset_pulse(160);
          begin
            repeat (20) @(posedge clk_core);
            stray_write(pool[2]);
          end
          begin
            repeat (40) @(posedge clk_core);
            u_ahb.read(32'h0000_0050, value, error);
            if (!error)
              fail("AHB read of EPOCH during the core reset did not return ERROR");
            u_ahb.write(32'h0000_0054, 32'h1, error);
            if (!error)
              fail("AHB write of FLUSH during the core reset did not return ERROR");
            u_ahb.write(32'h0000_0004, {8'h0, slice_base}, error);
            if (error)
              fail("AHB write of BASE during the core reset returned ERROR");
            u_ahb.write(32'h0000_0050, 32'h0000_00ff, error);
            if (!error)
              fail("AHB write of the read-only EPOCH during the core reset did not return ERROR");
            reg_expect(REG_STATUS, 32'h3, 32'h1);
            repeat (8) @(posedge clk_ahb);
            while (rst_core_n !== 1'b1)
              @(posedge clk_core);
            u_ahb.read(32'h0000_0004, value, error);
            if (error || value[23:0] !== slice_base)
              fail($sformatf("BASE in the first AHB cycle after the core reset reads %06h, error %0d",
                             value[23:0], error));
            u_ahb.write(32'h0000_0004, {8'h0, slice_base}, error);
            if (error)
              fail("AHB write of BASE during the shadow reload after the core reset returned ERROR");
          end
          begin
            while (rst_core_n !== 1'b0)
              @(posedge clk_core);
            while (rst_core_n !== 1'b1)
              @(negedge clk_core);
            first_cycle_accesses(slice_base, local_tag, remote_tag);
          end
        join
        wait_done(PORT_LOCAL, local_tag, 3000, done);
        wait_done(PORT_REMOTE, remote_tag, 3000, done);
        check_first_cycle(local_tag, remote_tag, 1'b1, 1'b1, "core reset");
        reg_expect(REG_EPOCH, 32'hff, 32'h0);
        traffic_pause[PORT_LOCAL] = 0;
        traffic_pause[PORT_REMOTE] = 0;
        repeat (1500) @(posedge clk_core);
        traffic_stop = 1;
      end
    join
    traffic_stop = 0;
    tx_drain_pct = 100;
    quiesce(5000);
    register_read_across_reset();
    sweep();
  endtask

  // A core register read in flight when a short core reset arrives, at each
  // step of its handshake. It must end, with OKAY or ERROR.
  task automatic register_read_across_reset();
    logic [31:0] value;
    bit error;
    for (int offset = 0; offset < 8; offset++) begin
      fork
        u_ahb.read(32'h0000_0050, value, error);
        begin
          repeat (offset) @(posedge clk_ahb);
          #(AHB_PERIOD * $urandom_range(99) / 100.0);
          core_reset_pulse(4);
        end
      join
      wait_ready(2000);
    end
    reg_expect(REG_EPOCH, 32'hff, 32'h0);
  endtask

  task automatic run_reset_link();
    int local_tag;
    int remote_tag;
    longint taken;
    int rises;
    bit done;
    int cycles;

    start_reset_traffic();
    fork
      random_traffic(PORT_LOCAL, 100000);
      random_traffic(PORT_REMOTE, 100000);
      begin
        repeat (1000 + $urandom_range(200)) @(posedge clk_core);

        // The adapter sends what it holds, and the reset finds requests in flight.
        traffic_pause[PORT_REMOTE] = 1;
        while (remote_queue.size() > 0 || u_link.flits.size() > 0)
          @(posedge clk_link);
        #(LINK_PERIOD * $urandom_range(99) / 100.0);
        rises = u_link.link_up_rises;
        $display("NOTE %0.3f ns: rst_link_n falls", $realtime);
        rst_link_n = 1'b0;
        taken = local_accepts;
        stray_write(pool[2]);
        for (int i = 0; i < 24; i++) begin
          @(posedge clk_link);
          if (i >= 4 && link_up !== 1'b0)
            fail("link_up is high during the link reset");
        end
        if (local_accepts == taken)
          fail("the local port accepted nothing during the link reset");

        // the local model goes idle before the reset ends
        traffic_pause[PORT_LOCAL] = 1;
        while (local_queue.size() > 0 || u_local.holding)
          @(posedge clk_core);
        @(negedge clk_link);
        rst_link_n = 1'b1;
        first_cycle_accesses(slice_base, local_tag, remote_tag);
        reg_expect(REG_ID, '1, 32'h5350_4D01);
        cycles = 0;
        while (u_link.link_up_rises == rises && cycles < 3000) begin
          @(posedge clk_core);
          cycles++;
        end
        if (u_link.link_up_rises == rises)
          fail("link_up did not rise within 3000 cycles of the link reset");
        wait_done(PORT_LOCAL, local_tag, 3000, done);
        wait_done(PORT_REMOTE, remote_tag, 3000, done);
        check_first_cycle(local_tag, remote_tag, 1'b0, 1'b1, "link reset");
        reg_expect(REG_STATUS, 32'h7, 32'h2);
        traffic_pause[PORT_LOCAL] = 0;
        traffic_pause[PORT_REMOTE] = 0;
        repeat (1500) @(posedge clk_core);
        traffic_stop = 1;
      end
    join
    traffic_stop = 0;
    tx_drain_pct = 100;
    quiesce(5000);
    sweep();
  endtask

  task automatic run_reset_ahb();
    int local_tag;
    int remote_tag;
    bit done;
    realtime fall;
    logic [23:0] old_base;
    logic [31:0] value;
    bit error;

    start_reset_traffic();
    fork
      random_traffic(PORT_LOCAL, 100000);
      random_traffic(PORT_REMOTE, 100000);
      begin
        repeat (1000 + $urandom_range(200)) @(posedge clk_core);

        // The remote side drains, so that the adapter holds credits when the
        // reset ends. The local model then goes idle with its last requests
        // still in the slice.
        traffic_pause[PORT_REMOTE] = 1;
        while (remote_queue.size() > 0 || u_link.flits.size() > 0 || busy_count[PORT_REMOTE] > 0)
          @(posedge clk_core);
        traffic_pause[PORT_LOCAL] = 1;
        while (local_queue.size() > 0 || u_local.holding)
          @(posedge clk_core);
        while (u_ahb.busy)
          @(posedge clk_ahb);
        #(AHB_PERIOD * $urandom_range(99) / 100.0);
        old_base = slice_base;
        fall = $realtime;
        $display("NOTE %0.3f ns: rst_ahb_n falls", $realtime);
        rst_ahb_n = 1'b0;
        settings_change(reset_settings(), fall, fall + 30.0);
        programmed = reset_settings();
        for (int i = 0; i < 12; i++) begin
          @(posedge clk_ahb);
          if ($realtime > fall + 30.0 && local_req_ready !== 1'b0)
            fail("local_req_ready is high during the AHB reset");
        end
        fork
          begin
            @(negedge clk_ahb);
            rst_ahb_n = 1'b1;
            u_ahb.read(32'h0000_0004, value, error);
            if (error || value !== 32'h0)
              fail($sformatf("BASE in the first AHB cycle after the AHB reset reads %08h, error %0d", value, error));
          end
          begin
            @(negedge clk_ahb);
            @(negedge clk_core);
            first_cycle_accesses(old_base, local_tag, remote_tag);
            slice_base = '0;
          end
        join
        wait_done(PORT_LOCAL, local_tag, 3000, done);
        wait_done(PORT_REMOTE, remote_tag, 3000, done);
        check_first_cycle(local_tag, remote_tag, 1'b1, 1'b0, "AHB reset");
        for (int i = 0; i < 4; i++)
          reg_expect(REG_WIN_CTRL + 12'(16 * i), 32'h3, 32'h0);

        // the reset values admit BASE zero on the local port only
        traffic_pause[PORT_LOCAL] = 1;
        for (int i = 0; i < 8; i++) begin
          send(PORT_LOCAL, OP_READ, pool[i], '0, '0);
          send(PORT_REMOTE, OP_READ, pool[i], '0, '0);
        end
        quiesce(3000);
        set_base(old_base);
        open_all_windows();
        traffic_pause[PORT_LOCAL] = 0;
        traffic_pause[PORT_REMOTE] = 0;
        repeat (1500) @(posedge clk_core);
        traffic_stop = 1;
      end
    join
    traffic_stop = 0;
    tx_drain_pct = 100;
    quiesce(5000);
    sweep();
  endtask

  // STOPPED BANKS
  typedef struct {
    int           port;
    logic [1:0]   op;
    int           line;
    logic [255:0] data;
    logic [31:0]  be;
    logic [255:0] expected;
    int           tag;
  } probe_t;

  function automatic string op_name(input logic [1:0] op);
    if (op == OP_READ)
      return "read";
    return "write";
  endfunction

  function automatic probe_t probe(input int port, input logic [1:0] op, input int line, input logic [31:0] be);
    probe_t p;
    p.port = port;
    p.op = op;
    p.line = line;
    p.data = (op == OP_WRITE) ? random_data() : '0;
    p.be = (op == OP_WRITE) ? be : '0;
    p.expected = '0;
    p.tag = -1;
    return p;
  endfunction

  // Every bank writes back its last entry within the idle time and then
  // stops its clock, so after drain_idle and STOP_WAIT_CYCLES more every
  // bank has stopped.
  task automatic let_banks_stop();
    drain_idle();
    repeat (STOP_WAIT_CYCLES) @(posedge clk_core);
  endtask

  // The requests are queued at once into stopped banks, so each port model
  // sends its own back to back. Every request must get exactly one response,
  // and every read the line as port order leaves it. Local requests must be
  // taken in consecutive cycles and each answered 8 cycles after its
  // handshake, unless the other port also sends to the bank, whose arbiter
  // may then order them either way.
  task automatic stopped_requests(input string where, ref probe_t probes [$]);
    logic [255:0] image [int];
    longint earlier [2];
    int sent [2];
    bit both_ports;
    realtime previous_accept;
    int tag;

    let_banks_stop();
    both_ports = 0;
    foreach (probes[i])
      if (probes[i].port != probes[0].port)
        both_ports = 1;
    for (int port = 0; port < 2; port++) begin
      earlier[port] = answered[port];
      sent[port] = 0;
    end

    foreach (probes[i]) begin
      int line;
      line = probes[i].line;
      if (!image.exists(line))
        image[line] = expected_line(line);
      if (probes[i].op == OP_READ) begin
        probes[i].expected = image[line];
        submit(probes[i].port, OP_READ, line_addr(line), '0, '0, 1'b1, 4'b0001, tag);
      end else begin
        image[line] = merge(image[line], probes[i].data, probes[i].be);
        submit(probes[i].port, OP_WRITE, line_addr(line), probes[i].data, probes[i].be, 1'b0, 4'b0000, tag);
      end
      probes[i].tag = tag;
      sent[probes[i].port]++;
    end
    quiesce(2000);
    repeat (SECOND_RESPONSE_CYCLES) @(posedge clk_core);

    for (int port = 0; port < 2; port++)
      if (answered[port] - earlier[port] != sent[port])
        fail($sformatf("%s: %0d %s responses for %0d requests", where, answered[port] - earlier[port],
                       port_name(port), sent[port]));
    previous_accept = -1.0;
    foreach (probes[i]) begin
      response_t answer;
      request_t request;
      string what;
      answer = responses[probes[i].port][probes[i].tag];
      request = outstanding[probes[i].port][probes[i].tag];
      what = $sformatf("%s: %s %s of line %0d", where, port_name(probes[i].port), op_name(probes[i].op),
                       probes[i].line);
      if (!answer.done)
        continue;
      if (probes[i].op == OP_READ && answer.rdata !== probes[i].expected)
        fail($sformatf("%s returned wrong data", what));
      if (probes[i].port == PORT_LOCAL && !both_ports) begin
        int latency;
        latency = int'((answer.time_done - request.accept_time) / core_period);
        if (latency != 8)
          fail($sformatf("%s answered in %0d cycles, expected 8", what, latency));
        if (previous_accept >= 0.0 && request.accept_time - previous_accept > 1.5 * core_period)
          fail($sformatf("%s taken %0.1f ns after the request ahead of it", what, request.accept_time - previous_accept));
        previous_accept = request.accept_time;
      end
    end
  endtask

  // The same remote request into a stopped bank and into the bank kept
  // running by a lone partial write to another line, both started at the
  // same phase of the link and core clocks, must take equally long. Each
  // gets exactly one response.
  task automatic remote_stopped_latency(input int bank, input logic [1:0] op, input int line);
    realtime stopped;
    realtime running;
    longint earlier;
    string what;
    what = op_name(op);
    let_banks_stop();
    earlier = answered[PORT_REMOTE];
    remote_latency(op, line, stopped);
    send(PORT_LOCAL, OP_WRITE, line_in_bank(bank, 40), random_data(), 32'h0000_0300);
    quiesce(1000);
    remote_latency(op, line, running);
    repeat (SECOND_RESPONSE_CYCLES) @(posedge clk_core);
    if (answered[PORT_REMOTE] - earlier != 2)
      fail($sformatf("bank %0d: %0d remote responses for two remote %ss", bank, answered[PORT_REMOTE] - earlier, what));
    if (stopped != running)
      fail($sformatf("remote %s in bank %0d took %0.2f ns with its clock stopped and %0.2f ns with it running",
                     what, bank, stopped, running));
  endtask

  task automatic run_stopped_bank();
    int lines [$];
    open_all_windows();
    for (int bank = 0; bank < 8; bank++) begin
      for (int index = 0; index < 12; index++)
        lines.push_back(line_in_bank(bank, 20 + index));
      lines.push_back(line_in_bank(bank, 40));
    end
    preload(lines);

    // Each case is one call site, because the simulator copies a task into
    // every place that calls it.
    for (int bank = 0; bank < 8; bank++) begin
      int line [12];
      string where;
      for (int index = 0; index < 12; index++)
        line[index] = line_in_bank(bank, 20 + index);
      where = $sformatf("stopped bank %0d", bank);

      for (int step = 0; step < 16; step++) begin
        probe_t probes [$];
        case (step)
          // isolated requests
          0:  probes.push_back(probe(PORT_LOCAL, OP_READ, line[0], '0));
          1:  probes.push_back(probe(PORT_LOCAL, OP_WRITE, line[1], 32'h00f0_0f00));
          2:  probes.push_back(probe(PORT_LOCAL, OP_READ, line[1], '0));
          3:  probes.push_back(probe(PORT_LOCAL, OP_WRITE, line[2], '1));
          4:  probes.push_back(probe(PORT_LOCAL, OP_READ, line[2], '0));
          5:  probes.push_back(probe(PORT_REMOTE, OP_READ, line[3], '0));
          6:  probes.push_back(probe(PORT_REMOTE, OP_WRITE, line[3], 32'h0000_ff00));
          7:  probes.push_back(probe(PORT_REMOTE, OP_READ, line[3], '0));

          // back-to-back pairs
          8: begin
            probes.push_back(probe(PORT_LOCAL, OP_READ, line[4], '0));
            probes.push_back(probe(PORT_LOCAL, OP_READ, line[5], '0));
          end
          9: begin
            probes.push_back(probe(PORT_LOCAL, OP_WRITE, line[4], 32'h0000_0ff0));
            probes.push_back(probe(PORT_LOCAL, OP_READ, line[4], '0));
          end
          10: begin
            probes.push_back(probe(PORT_LOCAL, OP_READ, line[5], '0));
            probes.push_back(probe(PORT_LOCAL, OP_WRITE, line[5], 32'h0f00_0000));
          end
          11: begin
            probes.push_back(probe(PORT_LOCAL, OP_WRITE, line[6], 32'h3000_0003));
            probes.push_back(probe(PORT_LOCAL, OP_WRITE, line[7], '1));
          end
          12: begin
            probes.push_back(probe(PORT_REMOTE, OP_WRITE, line[8], 32'h00ff_0000));
            probes.push_back(probe(PORT_REMOTE, OP_READ, line[8], '0));
          end
          13: begin
            probes.push_back(probe(PORT_REMOTE, OP_READ, line[9], '0));
            probes.push_back(probe(PORT_REMOTE, OP_READ, line[10], '0));
          end
          14: begin
            probes.push_back(probe(PORT_LOCAL, OP_READ, line[6], '0));
            probes.push_back(probe(PORT_REMOTE, OP_READ, line[7], '0));
          end
          default: begin
            probes.push_back(probe(PORT_LOCAL, OP_WRITE, line[9], 32'h0000_f00f));
            probes.push_back(probe(PORT_REMOTE, OP_WRITE, line[10], 32'hf00f_0000));
          end
        endcase
        stopped_requests(where, probes);
      end

      for (int op = 0; op < 2; op++)
        remote_stopped_latency(bank, 2'(op), line[11]);
    end
    sweep();
  endtask

  // FLUSH UNDER MIXED TRAFFIC
  // The FLUSH takes its epoch during its AHB write, and its end is seen only
  // through polls. So a round fails on time only when a poll that started
  // more than COMPLETION_BOUND_CYCLES after the write ended still finds it
  // outstanding. With reset_after set, a core reset follows as soon as a
  // poll finds it clear, and every write acknowledged before the FLUSH was
  // written must survive it.
  task automatic flush_mixed_round(input string where, input int writes, input bit reset_after);
    logic [31:0] value;
    logic [7:0]  epoch;
    realtime drain_point;
    realtime written;
    realtime last_outstanding;
    int polls;

    reg_read(REG_EPOCH, value);
    epoch = value[7:0] + 8'(writes - 1);
    drain_point = $realtime;
    for (int i = 0; i < writes; i++)
      reg_write(REG_FLUSH, 32'h1);
    written = u_ahb.last_end;
    last_outstanding = written;
    polls = 0;
    do begin
      reg_read(REG_FLUSH, value);
      polls++;
      if (value[0])
        last_outstanding = u_ahb.last_start;
      if (value[15:8] != epoch)
        fail($sformatf("FLUSH %s: FLUSH reads epoch %0d, expected %0d", where, value[15:8], epoch));
    end while (value[0] && polls < 100);

    if (value[0]) begin
      fail($sformatf("FLUSH %s still outstanding after %0d polls", where, polls));
      return;
    end
    drain(drain_point, -1, 0);
    if (reset_after)
      core_reset_pulse(20);
    $display("NOTE FLUSH %s: last seen outstanding %0.1f ns and seen clear %0.1f ns after its write, bound %0d cycles",
             where, last_outstanding - written, u_ahb.last_end - written, COMPLETION_BOUND_CYCLES);
    if (last_outstanding - written > COMPLETION_BOUND_CYCLES * core_period)
      fail($sformatf("FLUSH %s still outstanding %0.1f ns after its write, bound %0d cycles",
                     where, last_outstanding - written, COMPLETION_BOUND_CYCLES));
    if (!reset_after) begin
      check_bank_epochs(epoch, $sformatf("FLUSH %s", where));
      reg_expect(REG_EPOCH, 32'hff, {24'h0, epoch + 8'd1});
    end
  endtask

  // Mixed reads and writes (whole-line, partial and empty byte enables) from
  // both ports, first over all banks, then over two banks with more lines
  // than a buffer holds, so that FLUSH meets full buffers and queues.
  task automatic flush_mixed_traffic(input int banks [$], input int lines_per_bank, input bit reset_last);
    pool.delete();
    foreach (banks[i])
      for (int index = 0; index < lines_per_bank; index++)
        pool.push_back(line_in_bank(banks[i], 150 + index));
    preload(pool);
    drain_idle();
    traffic_stop = 0;
    fork
      random_traffic(PORT_LOCAL, 100000);
      random_traffic(PORT_REMOTE, 100000);
      begin
        string where;
        repeat (100) @(posedge clk_core);
        for (int round = 0; round < (reset_last ? 4 : 3); round++) begin
          where = $sformatf("under mixed traffic to %0d banks", banks.size());
          if (round == 1)
            where = {where, ", written twice"};
          if (round == 3)
            where = {where, ", then a core reset"};
          repeat (100) @(posedge clk_core);
          flush_mixed_round(where, (round == 1) ? 2 : 1, round == 3);
        end
        traffic_stop = 1;
      end
    join
    traffic_stop = 0;
    if (reset_last)
      wait_ready(2000);
    quiesce(5000);
  endtask

  // Partial writes from one port leave two entries in a bank's buffer, so two
  // entries stay free and no start rule but the drain and the idle time
  // applies. Reads of the bank from both ports keep it from going idle, so
  // only the drain writes those entries back. With newer set, the writing
  // port sends whole lines of newer epochs to the bank instead of reading it,
  // and their direct write-backs, which the drain does not need, take the
  // SRAM beside the needed ones. A core reset follows the FLUSH, so that the
  // partial writes are checked in the SRAM.
  task automatic flush_drain_case(input int bank, input int writer, input bit newer);
    int lines [$];
    string where;
    for (int index = 0; index < 16; index++)
      lines.push_back(line_in_bank(bank, 170 + index));
    preload(lines);
    drain_idle();
    for (int index = 0; index < 2; index++)
      send(writer, OP_WRITE, lines[index], random_data(), 32'h0000_0f00 << (4 * index));
    quiesce(2000);
    where = $sformatf("beside two partial entries in bank %0d, with %s reads", bank, port_name(1 - writer));
    if (newer)
      where = {where, $sformatf(" and %s whole-line writes", port_name(writer))};
    else
      where = {where, $sformatf(" and %s reads", port_name(writer))};

    traffic_stop = 0;
    fork
      for (int i = 0; !traffic_stop; i++) begin
        while ((writer == PORT_LOCAL ? local_queue.size() : remote_queue.size()) >= 2 && !traffic_stop)
          @(posedge clk_core);
        if (traffic_stop)
          break;
        if (newer)
          send(writer, OP_WRITE, lines[3 + i % 4], random_data(), '1);
        else
          send(writer, OP_READ, lines[8 + i % 4], '0, '0);
      end
      for (int i = 0; !traffic_stop; i++) begin
        while ((writer == PORT_LOCAL ? remote_queue.size() : local_queue.size()) >= 2 && !traffic_stop)
          @(posedge clk_core);
        if (!traffic_stop)
          send(1 - writer, OP_READ, lines[12 + i % 4], '0, '0);
      end
      begin
        repeat (20) @(posedge clk_core);
        flush_mixed_round(where, 1, 1'b1);
        traffic_stop = 1;
      end
    join
    traffic_stop = 0;
    wait_ready(2000);
    quiesce(5000);
    for (int index = 0; index < 2; index++)
      send(PORT_LOCAL, OP_READ, lines[index], '0, '0);
    quiesce(2000);
  endtask

  task automatic run_flush_mixed();
    int banks [$];
    open_all_windows();
    traffic_error_pct = 0;
    traffic_fence_pct = 0;
    traffic_gap_pct = 0;
    for (int spread = 0; spread < 2; spread++) begin
      banks.delete();
      if (spread == 0) begin
        for (int bank = 0; bank < 8; bank++)
          banks.push_back(bank);
      end else begin
        banks.push_back(2);
        banks.push_back(5);
      end
      flush_mixed_traffic(banks, (spread == 0) ? 6 : 12, spread == 1);
    end
    for (int variant = 0; variant < 4; variant++)
      flush_drain_case(1 + 4 * (variant % 2), variant % 2, variant >= 2);
    sweep();
  endtask

  // PROTOCOL MODEL CASES
  function automatic logic [31:0] half_be(input int half);
    logic [15:0] bytes;
    bytes = ($urandom_range(3) == 0) ? 16'hffff : 16'($urandom_range(1, 16'hffff));
    return 32'(bytes) << (16 * half);
  endfunction

  // Both ports write one line as fast as they can, local on the low half and
  // remote on the high half, so that the line's write-back is wanted, is
  // kept from starting by the start compare in most cycles, and is needed by
  // the fences and the FLUSH issued meanwhile.
  task automatic same_line_stream_case(input int bank);
    int line;
    int lines [$];
    line = line_in_bank(bank, 190);
    lines.push_back(line);
    preload(lines);
    traffic_stop = 0;
    fork
      while (!traffic_stop) begin
        while (local_queue.size() >= 2 && !traffic_stop)
          @(posedge clk_core);
        if (!traffic_stop)
          send(PORT_LOCAL, OP_WRITE, line, random_data(), half_be(0));
      end
      while (!traffic_stop) begin
        while (remote_queue.size() >= 2 && !traffic_stop)
          @(posedge clk_link);
        if (!traffic_stop)
          send(PORT_REMOTE, OP_WRITE, line, random_data(), half_be(1));
      end
      begin
        string where;
        where = $sformatf("while both ports write line %0d", line);
        repeat (40) @(posedge clk_core);
        check_fence_bound(PORT_LOCAL, where);
        check_fence_bound(PORT_REMOTE, where);
        check_flush_bound(where);
        fork
          check_fence_bound(PORT_LOCAL, where);
          check_fence_bound(PORT_REMOTE, where);
        join
        repeat (20) @(posedge clk_core);
        traffic_stop = 1;
      end
    join
    traffic_stop = 0;
    quiesce(3000);
    send(PORT_LOCAL, OP_READ, line, '0, '0);
    send(PORT_REMOTE, OP_READ, line, '0, '0);
    quiesce(2000);
  endtask

  // Whole-line writes to one line, back to back on the local port. From the
  // cycle after the first write allocates its entry at the earliest, the
  // write in BI holds off the entry's direct write-back, and the bank holds
  // further writes to the line only after WRITEBACK_PATIENCE such cycles. So
  // the first write, the one in BI in each blocked cycle and the one granted
  // at the end of the last are taken at once, and each is answered in 8
  // cycles.
  task automatic start_patience_case(input int bank);
    int line;
    int tags [$];
    int tag;
    int prompt;
    line = line_in_bank(bank, 188);
    drain_idle();
    for (int i = 0; i < 12; i++) begin
      submit(PORT_LOCAL, OP_WRITE, line_addr(line), random_data(), '1, 1'b0, 4'b0000, tag);
      tags.push_back(tag);
    end
    quiesce(2000);
    prompt = 0;
    while (prompt < tags.size() &&
           int'((responses[PORT_LOCAL][tags[prompt]].time_done -
                 outstanding[PORT_LOCAL][tags[prompt]].accept_time) / core_period) == 8)
      prompt++;
    $display("NOTE bank %0d: %0d of %0d back-to-back whole-line writes to one line answered in 8 cycles",
             bank, prompt, tags.size());
    if (prompt < 2 + WRITEBACK_PATIENCE)
      fail($sformatf("bank %0d held a write to a line after %0d back-to-back writes, before its start patience of %0d cycles",
                     bank, prompt, WRITEBACK_PATIENCE));
    if (prompt == tags.size())
      fail($sformatf("bank %0d took %0d back-to-back writes to one line without holding one for its write-back",
                     bank, prompt));
  endtask

  // Images of a line after every interleaving of the first own_count writes
  // of one port with the first other_count writes of the other.
  function automatic void interleavings(input logic [255:0] base,
                                        input logic [255:0] own_data [$], input logic [31:0] own_be [$],
                                        input int own_count,
                                        input logic [255:0] other_data [$], input logic [31:0] other_be [$],
                                        input int other_count, ref logic [255:0] images [$]);
    int total;
    total = own_count + other_count;
    for (int order = 0; order < (1 << total); order++) begin
      logic [255:0] image;
      int own_next;
      int other_next;
      if ($countones(order) != other_count)
        continue;
      image = base;
      own_next = 0;
      other_next = 0;
      for (int step = 0; step < total; step++) begin
        if (order[step]) begin
          image = merge(image, other_data[other_next], other_be[other_next]);
          other_next++;
        end else begin
          image = merge(image, own_data[own_next], own_be[own_next]);
          own_next++;
        end
      end
      images.push_back(image);
    end
  endfunction

  function automatic bit image_listed(input logic [255:0] seen, input logic [255:0] images [$]);
    foreach (images[i])
      if (images[i] === seen)
        return 1;
    return 0;
  endfunction

  // A read that follows own_count writes of its own port may see any prefix
  // of the other port's writes, in any interleaving.
  function automatic bit read_allowed(input logic [255:0] seen, input logic [255:0] base,
                                      input logic [255:0] own_data [$], input logic [31:0] own_be [$],
                                      input int own_count,
                                      input logic [255:0] other_data [$], input logic [31:0] other_be [$]);
    logic [255:0] images [$];
    for (int other_count = 0; other_count <= other_data.size(); other_count++)
      interleavings(base, own_data, own_be, own_count, other_data, other_be, other_count, images);
    return image_listed(seen, images);
  endfunction

  // The eight requests of the pipeline model's starved write-back trace,
  // with the remote ones moved by lead cycles against the local ones.
  task automatic replay_case(input int bank, input int lead);
    int line;
    int lines [$];
    logic [255:0] base_image;
    logic [255:0] local_data [$];
    logic [31:0]  local_be [$];
    logic [255:0] remote_data [$];
    logic [31:0]  remote_be [$];
    logic [255:0] final_images [$];
    int read_tags [3];
    int tag;
    int latency;
    bit done;
    string where;

    line = line_in_bank(bank, 200 + (lead + 8) % 32);
    where = $sformatf("model trace on line %0d, remote lead %0d", line, lead);
    lines.push_back(line);
    preload(lines);
    base_image = expected_line(line);
    line_directed[line] = 1;
    for (int i = 0; i < 3; i++)
      local_data.push_back(random_data());
    local_be = '{32'h0000_0001, '1, '1};
    for (int i = 0; i < 2; i++)
      remote_data.push_back(random_data());
    remote_be = '{'1, 32'h0000_0002};

    fork
      begin
        repeat ((lead > 0) ? lead : 0) @(posedge clk_core);
        submit(PORT_LOCAL, OP_READ, line_addr(line), '0, '0, 1'b1, 4'b0001, read_tags[0]);
        @(posedge clk_core);
        submit(PORT_LOCAL, OP_WRITE, line_addr(line), local_data[0], local_be[0], 1'b1, 4'b0001, tag);
        repeat (3) @(posedge clk_core);
        submit(PORT_LOCAL, OP_WRITE, line_addr(line), local_data[1], local_be[1], 1'b1, 4'b0001, tag);
        repeat (2) @(posedge clk_core);
        submit(PORT_LOCAL, OP_WRITE, line_addr(line), local_data[2], local_be[2], 1'b1, 4'b0001, tag);
      end
      begin
        repeat ((lead < 0) ? -lead : 0) @(posedge clk_core);
        repeat (2) @(posedge clk_core);
        submit(PORT_REMOTE, OP_WRITE, line_addr(line), remote_data[0], remote_be[0], 1'b1, 4'b0001, tag);
        @(posedge clk_core);
        submit(PORT_REMOTE, OP_READ, line_addr(line), '0, '0, 1'b1, 4'b0001, read_tags[1]);
        repeat (2) @(posedge clk_core);
        submit(PORT_REMOTE, OP_WRITE, line_addr(line), remote_data[1], remote_be[1], 1'b1, 4'b0001, tag);
        repeat (2) @(posedge clk_core);
        submit(PORT_REMOTE, OP_READ, line_addr(line), '0, '0, 1'b1, 4'b0001, read_tags[2]);
      end
    join
    fence(PORT_LOCAL, latency);
    if (latency < 0 || latency > COMPLETION_BOUND_CYCLES)
      fail($sformatf("fence after the %s took %0d cycles, bound %0d", where, latency, COMPLETION_BOUND_CYCLES));
    quiesce(2000);

    if (!read_allowed(responses[PORT_LOCAL][read_tags[0]].rdata, base_image, local_data, local_be, 0,
                      remote_data, remote_be))
      fail($sformatf("%s: the first local read matches no order of the writes", where));
    if (!read_allowed(responses[PORT_REMOTE][read_tags[1]].rdata, base_image, remote_data, remote_be, 1,
                      local_data, local_be))
      fail($sformatf("%s: the first remote read matches no order of the writes", where));
    if (!read_allowed(responses[PORT_REMOTE][read_tags[2]].rdata, base_image, remote_data, remote_be, 2,
                      local_data, local_be))
      fail($sformatf("%s: the second remote read matches no order of the writes", where));

    submit(PORT_LOCAL, OP_READ, line_addr(line), '0, '0, 1'b1, 4'b0001, read_tags[0]);
    submit(PORT_REMOTE, OP_READ, line_addr(line), '0, '0, 1'b1, 4'b0001, read_tags[1]);
    quiesce(2000);
    interleavings(base_image, local_data, local_be, 3, remote_data, remote_be, 2, final_images);
    if (!image_listed(responses[PORT_LOCAL][read_tags[0]].rdata, final_images))
      fail($sformatf("%s: the line after every write matches no order of the writes", where));
    if (responses[PORT_REMOTE][read_tags[1]].rdata !== responses[PORT_LOCAL][read_tags[0]].rdata)
      fail($sformatf("%s: the ports read different data at the end", where));
    line_directed[line] = 0;
    line_set(line, responses[PORT_LOCAL][read_tags[0]].rdata, '0);
  endtask

  // Reset pulses on the link while the adapter takes up to 16 link cycles to
  // deliver its flits and credits. Half of the pulses come a few cycles after
  // link_up rises, while the adapter's first transmit credits are still on
  // the wire, as in the message model's trace.
  task automatic slow_adapter_resets();
    int rises;
    int cycles;
    pool_random(32);
    preload(pool);
    traffic_gap_pct = 10;
    traffic_stop = 0;
    fork
      random_traffic(PORT_LOCAL, 100000);
      random_traffic(PORT_REMOTE, 100000);
      begin
        for (int pulse = 0; pulse < 10; pulse++) begin
          rises = u_link.link_up_rises;
          if (pulse % 2 == 1)
            repeat ($urandom_range(1, 4)) @(posedge clk_link);
          else
            repeat ($urandom_range(60, 200)) @(posedge clk_core);
          #(LINK_PERIOD * $urandom_range(99) / 100.0);
          rst_link_n = 1'b0;
          if (pulse == 0) begin
            // The adapter's buffer shrinks while the link is down, so that a
            // surplus transmit credit shows as an overflow.
            while (link_up !== 1'b0)
              @(posedge clk_link);
            @(posedge clk_link);
            adapter_entries = 4;
            link_delay_max = 16;
            tx_drain_pct = 40;
          end
          repeat ($urandom_range(4, 12)) @(posedge clk_link);
          @(negedge clk_link);
          rst_link_n = 1'b1;
          cycles = 0;
          while (u_link.link_up_rises == rises && cycles < 3000) begin
            @(posedge clk_core);
            cycles++;
          end
          if (u_link.link_up_rises == rises)
            fail($sformatf("link_up did not rise within 3000 cycles of link reset pulse %0d", pulse));
        end
        repeat (300) @(posedge clk_core);
        traffic_stop = 1;
      end
    join
    traffic_stop = 0;
    tx_drain_pct = 100;
    quiesce(5000);
    $display("NOTE slow adapter: %0d falls of link_up, %0d with a transmit credit and %0d with a request flit on the wire, %0d flits and credits arrived while low",
             u_link.falls, u_link.falls_with_credit, u_link.falls_with_flit, u_link.stale_delivered);
    if (u_link.falls_with_credit == 0)
      fail("no fall of link_up found a transmit credit on the wire");
    if (u_link.falls_with_flit == 0)
      fail("no fall of link_up found a request flit on the wire");
  endtask

  task automatic run_model_cases();
    open_all_windows();
    same_line_stream_case(0);
    same_line_stream_case(5);
    for (int bank = 0; bank < 8; bank++)
      start_patience_case(bank);
    for (int lead = -4; lead <= 14; lead++)
      replay_case(lead & 7, lead);
    slow_adapter_resets();
    sweep();
  endtask

  // PIPELINE MODEL CASES
  // Remote requests start at a fixed phase of the link and core clocks, so
  // the remote request reaches XQ in the same cycle on every pass, and moving
  // the local requests a core cycle at a time places them at every XQ cycle
  // around it.
  task automatic link_phase();
    do
      @(posedge clk_link);
    while (u_link.cycle % 4 != 0);
    @(posedge clk_core);
  endtask

  function automatic int cycles_of(input int port, input int tag);
    return int'((responses[port][tag].time_done - outstanding[port][tag].accept_time) / core_period);
  endfunction

  // Every acknowledged write is put into the SRAM by a local fence, and a core
  // reset right after its completion must keep all of them. The lines are
  // then read from both ports against the model.
  task automatic fence_reset_readback(input int lines [$]);
    int latency;
    quiesce(3000);
    fence(PORT_LOCAL, latency);
    core_reset_pulse(20);
    wait_ready(2000);
    foreach (lines[i]) begin
      send(PORT_LOCAL, OP_READ, lines[i], '0, '0);
      send(PORT_REMOTE, OP_READ, lines[i], '0, '0);
    end
    quiesce(2000);
  endtask

  // A partial write W of one port, and on the other port a read R of the
  // same line followed by a fence F, gap cycles apart. R sees W whole or not
  // at all. When R sees W, W passed XQ before R and so before F, and F must
  // not complete before W is in the SRAM: a core reset at F's completion
  // then keeps W. With one partial entry in the bank, nothing else writes W
  // back that soon. With write_port equal to pin_port, W comes first on the
  // same port, R is left out, and F always covers W.
  task automatic fence_cover_case(input int bank, input int write_port, input int pin_port,
                                  input int offset, input int gap, input logic [31:0] be,
                                  ref int covered);
    int line;
    int lines [$];
    logic [255:0] base_image;
    logic [255:0] data;
    logic [255:0] seen;
    logic [255:0] after;
    int tag_write;
    int tag_read;
    int tag_fence;
    bit same_port;
    bit must;
    bit done;
    string where;

    line = line_in_bank(bank, 90 + (offset + 16) % 16);
    lines.push_back(line);
    preload(lines);
    repeat (WHOLE_LINE_CYCLES + 8) @(posedge clk_core);
    base_image = expected_line(line);
    line_directed[line] = 1;
    data = random_data();
    same_port = (write_port == pin_port);
    where = $sformatf("line %0d, %s write, %s %s %0d cycles apart at offset %0d", line, port_name(write_port),
                      port_name(pin_port), same_port ? "fence" : "read and fence", gap, offset);

    link_phase();
    if (same_port) begin
      submit(write_port, OP_WRITE, line_addr(line), data, be, 1'b1, 4'b0001, tag_write);
      repeat (gap) @(posedge clk_core);
      submit(pin_port, OP_FENCE, line_addr(0), '0, '0, 1'b1, 4'b0001, tag_fence);
    end else begin
      fork
        begin
          repeat ((offset > 0) ? offset : 0) @(posedge clk_core);
          submit(write_port, OP_WRITE, line_addr(line), data, be, 1'b1, 4'b0001, tag_write);
        end
        begin
          repeat ((offset < 0) ? -offset : 0) @(posedge clk_core);
          submit(pin_port, OP_READ, line_addr(line), '0, '0, 1'b1, 4'b0001, tag_read);
          repeat (gap) @(posedge clk_core);
          submit(pin_port, OP_FENCE, line_addr(0), '0, '0, 1'b1, 4'b0001, tag_fence);
        end
      join
    end
    wait_done(pin_port, tag_fence, 2000, done);
    must = same_port;
    if (!same_port) begin
      wait_done(pin_port, tag_read, 2000, done);
      seen = responses[pin_port][tag_read].rdata;
      if (seen === merge(base_image, data, be))
        must = 1;
      else if (seen !== base_image)
        fail($sformatf("%s: the read sees part of the write", where));
    end
    wait_done(write_port, tag_write, 2000, done);
    if (must)
      covered++;
    core_reset_pulse(20);
    wait_ready(2000);
    submit(PORT_LOCAL, OP_READ, line_addr(line), '0, '0, 1'b1, 4'b0001, tag_read);
    wait_done(PORT_LOCAL, tag_read, 2000, done);
    after = responses[PORT_LOCAL][tag_read].rdata;
    if (must && after !== merge(base_image, data, be))
      fail($sformatf("%s: the fence completed but a core reset lost the write it covers", where));
    else if (after !== base_image && after !== merge(base_image, data, be))
      fail($sformatf("%s: the line after the reset is neither old nor new", where));
    line_directed[line] = 0;
    line_set(line, after, '0);
  endtask

  // A write and a read of one line, one port or both, with the read
  // moved across the write. The model holds each read to port order and to
  // the writes acknowledged before it.
  task automatic read_behind_write_case(input int bank, input int write_port, input int read_port,
                                        input int offset, input logic [31:0] be);
    int line;
    int lines [$];
    line = line_in_bank(bank, 60 + (offset + 16) % 16);
    lines.push_back(line);
    preload(lines);
    repeat (WHOLE_LINE_CYCLES + 8) @(posedge clk_core);
    link_phase();
    fork
      begin
        repeat ((offset < 0) ? -offset : 0) @(posedge clk_core);
        send(write_port, OP_WRITE, line, random_data(), be);
      end
      begin
        repeat ((offset > 0) ? offset : 0) @(posedge clk_core);
        send(read_port, OP_READ, line, '0, '0);
        send(read_port, OP_READ, line, '0, '0);
      end
    join
    quiesce(2000);
  endtask

  // A whole-line or partial write W1 and a fence on the remote port, and a
  // local partial write W2 of the same line moved across them, which may
  // merge into W1's entry. The fence covers W1 in port order, so a core
  // reset at its completion must keep W1.
  task automatic merge_after_fence_case(input int bank, input int offset, input logic [31:0] be);
    int line;
    int lines [$];
    logic [255:0] base_image;
    logic [255:0] first;
    logic [255:0] second;
    logic [255:0] after;
    int tag;
    int tag_read;
    bit done;
    line = line_in_bank(bank, 110 + (offset + 16) % 16);
    lines.push_back(line);
    preload(lines);
    repeat (WHOLE_LINE_CYCLES + 8) @(posedge clk_core);
    base_image = expected_line(line);
    line_directed[line] = 1;
    first = random_data();
    second = random_data();
    link_phase();
    fork
      begin
        submit(PORT_REMOTE, OP_WRITE, line_addr(line), first, be, 1'b1, 4'b0001, tag);
        submit(PORT_REMOTE, OP_FENCE, line_addr(0), '0, '0, 1'b1, 4'b0001, tag);
      end
      begin
        repeat (offset) @(posedge clk_core);
        submit(PORT_LOCAL, OP_WRITE, line_addr(line), second, 32'h0000_0001, 1'b1, 4'b0001, tag_read);
      end
    join
    wait_done(PORT_REMOTE, tag, 2000, done);
    core_reset_pulse(20);
    wait_ready(2000);
    submit(PORT_LOCAL, OP_READ, line_addr(line), '0, '0, 1'b1, 4'b0001, tag_read);
    wait_done(PORT_LOCAL, tag_read, 2000, done);
    after = responses[PORT_LOCAL][tag_read].rdata;
    for (int b = 1; b < 32; b++)
      if (after[8*b +: 8] !== (be[b] ? first[8*b +: 8] : base_image[8*b +: 8])) begin
        fail($sformatf("line %0d, local byte-0 write %0d cycles after a remote write and fence: byte %0d reads %02h after a core reset at the fence, expected %02h",
                       line, offset, b, after[8*b +: 8], be[b] ? first[8*b +: 8] : base_image[8*b +: 8]));
        break;
      end
    if (after[7:0] !== second[7:0] && after[7:0] !== (be[0] ? first[7:0] : base_image[7:0]))
      fail($sformatf("line %0d, local byte-0 write %0d cycles after a remote write and fence: byte 0 is neither write", line, offset));
    line_directed[line] = 0;
    line_set(line, after, '0);
  endtask

  // A whole-line write to L starts its direct write-back a few cycles after
  // it is taken. A partial write to L from either port, moved a cycle at a
  // time, lands in each cycle of that write-back, before and after.
  task automatic writeback_window_case(input int bank, input int write_port, input int offset, input bit read_first);
    int line;
    int lines [$];
    logic [255:0] base_image;
    logic [255:0] whole;
    logic [255:0] data;
    logic [31:0]  be;
    logic [255:0] seen [2];
    int tags [2];
    int tag;
    int latency;
    bit done;
    string where;
    line = line_in_bank(bank, 130 + (offset + 16) % 16);
    lines.push_back(line);
    preload(lines);
    repeat (WHOLE_LINE_CYCLES + 8) @(posedge clk_core);
    base_image = expected_line(line);
    line_directed[line] = 1;
    whole = random_data();
    data = random_data();
    be = (write_port == PORT_LOCAL) ? 32'h0000_0001 : 32'h0000_0003;
    where = $sformatf("line %0d, %s partial write %0d cycles after a remote whole-line write%s", line,
                      port_name(write_port), offset, read_first ? " behind a local read" : "");
    link_phase();
    fork
      begin
        if (read_first) begin
          submit(PORT_LOCAL, OP_READ, line_addr(line), '0, '0, 1'b1, 4'b0001, tag);
          @(posedge clk_core);
        end
        submit(PORT_REMOTE, OP_WRITE, line_addr(line), whole, '1, 1'b1, 4'b0001, tag);
      end
      begin
        repeat (offset) @(posedge clk_core);
        submit(write_port, OP_WRITE, line_addr(line), data, be, 1'b1, 4'b0001, tag);
      end
    join
    quiesce(2000);
    fence(PORT_LOCAL, latency);
    core_reset_pulse(20);
    wait_ready(2000);
    submit(PORT_LOCAL, OP_READ, line_addr(line), '0, '0, 1'b1, 4'b0001, tags[0]);
    submit(PORT_REMOTE, OP_READ, line_addr(line), '0, '0, 1'b1, 4'b0001, tags[1]);
    wait_done(PORT_LOCAL, tags[0], 2000, done);
    wait_done(PORT_REMOTE, tags[1], 2000, done);
    for (int port = 0; port < 2; port++)
      seen[port] = responses[port][tags[port]].rdata;
    if (seen[0] !== merge(whole, data, be) && seen[0] !== whole)
      fail($sformatf("%s: after a fence and a core reset the line holds neither order of the two writes", where));
    if (seen[1] !== seen[0])
      fail($sformatf("%s: the ports read different data after the reset", where));
    line_directed[line] = 0;
    line_set(line, seen[0], '0);
  endtask

  // One port writes L every other cycle, or both ports write it in every
  // cycle they can, while fences of both ports wait for its write-back.
  task automatic one_line_stream_case(input int bank, input bit both);
    int line;
    int lines [$];
    line = line_in_bank(bank, 150);
    lines.push_back(line);
    preload(lines);
    traffic_stop = 0;
    fork
      while (!traffic_stop) begin
        send(PORT_LOCAL, OP_WRITE, line, random_data(), 32'h0000_0002);
        while (local_queue.size() > 0 && !traffic_stop)
          @(posedge clk_core);
        if (!both)
          @(posedge clk_core);
      end
      while (both && !traffic_stop) begin
        while (remote_queue.size() >= 2 && !traffic_stop)
          @(posedge clk_link);
        if (!traffic_stop)
          send(PORT_REMOTE, OP_WRITE, line, random_data(), 32'h0000_0200);
      end
      begin
        string where;
        where = $sformatf("while %s line %0d", both ? "both ports write" : "the local port writes every other cycle", line);
        repeat (30) @(posedge clk_core);
        check_fence_bound(PORT_LOCAL, where);
        check_fence_bound(PORT_REMOTE, where);
        traffic_stop = 1;
      end
    join
    traffic_stop = 0;
    fence_reset_readback(lines);
  endtask

  // A write to L, then reads of the bank from both ports in every cycle they
  // can. The reads must not hold off the write-back that a fence needs.
  task automatic read_stream_fence_case(input int bank, input logic [31:0] be);
    int lines [$];
    for (int index = 0; index < 5; index++)
      lines.push_back(line_in_bank(bank, 140 + index));
    preload(lines);
    drain_idle();
    traffic_stop = 0;
    link_phase();
    send(PORT_REMOTE, OP_WRITE, lines[0], random_data(), be);
    fork
      begin
        repeat (2) @(posedge clk_core);
        for (int i = 0; !traffic_stop; i++) begin
          while (remote_queue.size() >= 2 && !traffic_stop)
            @(posedge clk_link);
          if (!traffic_stop)
            send(PORT_REMOTE, OP_READ, lines[i % 2], '0, '0);
        end
      end
      begin
        repeat (4) @(posedge clk_core);
        for (int i = 0; !traffic_stop; i++) begin
          while (local_queue.size() >= 2 && !traffic_stop)
            @(posedge clk_core);
          if (!traffic_stop)
            send(PORT_LOCAL, OP_READ, lines[i % 3 + 2 * (i % 2)], '0, '0);
        end
      end
      begin
        repeat (12) @(posedge clk_core);
        check_fence_bound(PORT_LOCAL, $sformatf("behind a read stream of both ports to bank %0d", bank));
        check_fence_bound(PORT_REMOTE, $sformatf("behind a read stream of both ports to bank %0d", bank));
        traffic_stop = 1;
      end
    join
    traffic_stop = 0;
    fence_reset_readback(lines);
  endtask

  // The remote sequence write, read, write, read, read, read to one line,
  // with the given gaps in core cycles. Every request gets exactly one
  // response, also while the reads wait behind the line's write-back.
  task automatic remote_credit_case(input int bank, input int gaps [6]);
    int line;
    int lines [$];
    longint earlier;
    line = line_in_bank(bank, 170);
    lines.push_back(line);
    preload(lines);
    earlier = answered[PORT_REMOTE];
    link_phase();
    for (int i = 0; i < 6; i++) begin
      repeat (gaps[i]) @(posedge clk_core);
      if (i == 0 || i == 2)
        send(PORT_REMOTE, OP_WRITE, line, random_data(), 32'h0000_0002);
      else
        send(PORT_REMOTE, OP_READ, line, '0, '0);
    end
    quiesce(2000);
    repeat (SECOND_RESPONSE_CYCLES) @(posedge clk_core);
    if (answered[PORT_REMOTE] - earlier != 6)
      fail($sformatf("bank %0d: %0d remote responses for 6 remote requests", bank, answered[PORT_REMOTE] - earlier));
  endtask

  // Local reads of one bank in every cycle. Alone, each is taken at once and
  // answered in 8 cycles. A remote read of the bank beside the first takes
  // one of the bank's cycles, so the local stream may lose that one cycle and
  // no more.
  task automatic one_bank_rate_case(input int bank, input bit remote);
    int lines [$];
    int tags [$];
    int tag;
    int lost;
    for (int index = 0; index < 4; index++)
      lines.push_back(line_in_bank(bank, 180 + index));
    preload(lines);
    drain_idle();
    link_phase();
    if (remote)
      send(PORT_REMOTE, OP_READ, lines[3], '0, '0);
    repeat (remote ? 3 : 0) @(posedge clk_core);
    for (int i = 0; i < 24; i++) begin
      submit(PORT_LOCAL, OP_READ, line_addr(lines[i % 3]), '0, '0, 1'b0, 4'b0000, tag);
      tags.push_back(tag);
    end
    quiesce(2000);
    lost = int'((outstanding[PORT_LOCAL][tags[tags.size() - 1]].accept_time -
                 outstanding[PORT_LOCAL][tags[0]].accept_time) / core_period) - (tags.size() - 1);
    check_count++;
    if (lost > (remote ? 1 : 0))
      fail($sformatf("bank %0d: a one-bank stream of %0d local reads lost %0d cycles at the port%s", bank,
                     tags.size(), lost, remote ? ", beside one remote read" : ""));
    if (!remote)
      foreach (tags[i])
        if (cycles_of(PORT_LOCAL, tags[i]) != 8)
          fail($sformatf("bank %0d: local read %0d of a one-bank stream answered in %0d cycles, expected 8",
                         bank, i, cycles_of(PORT_LOCAL, tags[i])));
  endtask

  task automatic run_pipeline_cases();
    int covered;
    int gaps [6];
    open_all_windows();

    // read right behind a write
    for (int offset = -6; offset <= 6; offset++) begin
      read_behind_write_case(offset & 7, PORT_LOCAL, PORT_REMOTE, offset, (offset % 2 == 0) ? 32'h0000_0001 : '1);
      read_behind_write_case((offset + 3) & 7, PORT_REMOTE, PORT_LOCAL, offset, (offset % 2 == 0) ? 32'h0000_0001 : '1);
    end
    read_behind_write_case(2, PORT_LOCAL, PORT_LOCAL, 0, 32'h0000_0001);
    read_behind_write_case(3, PORT_LOCAL, PORT_LOCAL, 0, '1);
    read_behind_write_case(4, PORT_REMOTE, PORT_REMOTE, 0, 32'h0000_0001);
    read_behind_write_case(5, PORT_REMOTE, PORT_REMOTE, 0, '1);

    // fence one to three cycles behind a write
    covered = 0;
    for (int gap = 1; gap <= 3; gap++) begin
      fence_cover_case(gap, PORT_LOCAL, PORT_LOCAL, 0, gap - 1, 32'h0000_0001, covered);
      fence_cover_case(gap + 3, PORT_REMOTE, PORT_REMOTE, 0, gap - 1, 32'h0000_0002, covered);
    end
    for (int offset = -7; offset <= 3; offset++)
      for (int gap = 0; gap < 3; gap++) begin
        fence_cover_case((offset + gap) & 7, PORT_REMOTE, PORT_LOCAL, offset, gap, 32'h0000_0002, covered);
        fence_cover_case((offset + gap + 4) & 7, PORT_LOCAL, PORT_REMOTE, offset, gap, 32'h0000_0001, covered);
      end
    $display("NOTE pipeline cases: %0d fences shown to cover a write one to three cycles ahead", covered);
    if (covered < 12)
      fail($sformatf("only %0d fence cases placed a fence behind a write they cover", covered));

    // merge into an entry after a fence
    for (int offset = 0; offset <= 8; offset++) begin
      merge_after_fence_case(offset & 7, offset, '1);
      merge_after_fence_case((offset + 2) & 7, offset, 32'h0000_ff00);
    end

    // a write landing in each cycle of its line's write-back
    for (int offset = 0; offset <= 12; offset++) begin
      writeback_window_case(offset & 7, PORT_LOCAL, offset, 1'b0);
      writeback_window_case((offset + 1) & 7, PORT_REMOTE, offset, 1'b0);
      writeback_window_case((offset + 2) & 7, PORT_LOCAL, offset, 1'b1);
    end

    // write-back starvation under one-line writes and read streams
    one_line_stream_case(6, 1'b0);
    one_line_stream_case(7, 1'b1);
    read_stream_fence_case(1, '1);
    read_stream_fence_case(2, 32'h0000_00f0);

    // credits while reads wait behind a write-back
    gaps = '{0, 1, 2, 2, 1, 1};
    remote_credit_case(3, gaps);
    gaps = '{0, 0, 0, 0, 0, 0};
    remote_credit_case(4, gaps);

    // one port to one bank in every cycle
    one_bank_rate_case(0, 1'b0);
    one_bank_rate_case(5, 1'b1);
    sweep();
  endtask

  // READ LATENCY UNDER CONTENTION
  // Local requests sent back to back from one edge, with gaps (in cycles
  // after the previous handshake) as given. Each must be taken at its edge,
  // and each read must be answered in the number of cycles given, from the
  // rule k+8+b+3r with b and r worked out for the case.
  typedef struct {
    logic [1:0]  op;
    int          line;
    logic [31:0] be;
    int          gap;
    int          expected;   // cycles, 0 when not checked, negative for at least that many
  } timed_t;

  function automatic timed_t timed(input logic [1:0] op, input int line, input logic [31:0] be,
                                   input int gap, input int expected);
    timed_t t;
    t.op = op;
    t.line = line;
    t.be = be;
    t.gap = gap;
    t.expected = expected;
    return t;
  endfunction

  task automatic timed_sequence(input string where, input timed_t steps [$]);
    int tags [$];
    int tag;
    realtime previous;
    drain_idle();
    @(posedge clk_core);
    foreach (steps[i]) begin
      repeat (steps[i].gap) @(posedge clk_core);
      if (steps[i].op == OP_WRITE)
        submit(PORT_LOCAL, OP_WRITE, line_addr(steps[i].line), random_data(), steps[i].be, 1'b0, 4'b0000, tag);
      else
        submit(PORT_LOCAL, steps[i].op, line_addr(steps[i].line), '0, '0, 1'b0, 4'b0000, tag);
      tags.push_back(tag);
      @(posedge clk_core);
    end
    quiesce(2000);
    previous = outstanding[PORT_LOCAL][tags[0]].accept_time;
    foreach (steps[i]) begin
      int latency;
      realtime step_time;
      step_time = outstanding[PORT_LOCAL][tags[i]].accept_time - previous;
      previous = outstanding[PORT_LOCAL][tags[i]].accept_time;
      if (i > 0 && int'(step_time / core_period) != steps[i].gap + 1)
        fail($sformatf("%s: request %0d taken %0d cycles after the one ahead, sent %0d", where, i,
                       int'(step_time / core_period), steps[i].gap + 1));
      latency = cycles_of(PORT_LOCAL, tags[i]);
      if (steps[i].expected > 0 && latency != steps[i].expected)
        fail($sformatf("%s: %s %0d of line %0d answered in %0d cycles, expected %0d", where,
                       op_name(steps[i].op), i, steps[i].line, latency, steps[i].expected));
      if (steps[i].expected < 0 && latency < -steps[i].expected)
        fail($sformatf("%s: %s %0d of line %0d answered in %0d cycles, expected at least %0d", where,
                       op_name(steps[i].op), i, steps[i].line, latency, -steps[i].expected));
      if (steps[i].expected < 0)
        $display("NOTE %s: %s %0d answered in %0d cycles", where, op_name(steps[i].op), i, latency);
      if (steps[i].expected != 0)
        check_count++;
    end
  endtask

  task automatic run_read_stream();
    timed_t steps [$];
    int lines [$];
    for (int index = 0; index < 4; index++) begin
      lines.push_back(line_in_bank(0, 200 + index));
      lines.push_back(line_in_bank(1, 200 + index));
    end
    preload(lines);

    // whole-line write, then reads of the bank at edges 1 to 8
    steps.delete();
    steps.push_back(timed(OP_WRITE, line_in_bank(0, 200), '1, 0, 8));
    for (int i = 1; i <= 8; i++)
      steps.push_back(timed(OP_READ, line_in_bank(0, 201 + i % 3), '0, 0, (i == 8) ? 9 : 8));
    timed_sequence("read stream behind a whole-line write", steps);

    // the same, with a read of bank 1 at edge 9
    steps.delete();
    steps.push_back(timed(OP_WRITE, line_in_bank(0, 200), '1, 0, 8));
    for (int i = 1; i <= 8; i++)
      steps.push_back(timed(OP_READ, line_in_bank(0, 201 + i % 3), '0, 0, (i == 8) ? 12 : 8));
    steps.push_back(timed(OP_READ, line_in_bank(1, 201), '0, 0, 8));
    timed_sequence("read stream behind a whole-line write, then a read of bank 1", steps);

    // two whole-line writes to one line at edges 0 and 4, a read at edge 5
    steps.delete();
    steps.push_back(timed(OP_WRITE, line_in_bank(0, 200), '1, 0, 8));
    steps.push_back(timed(OP_WRITE, line_in_bank(0, 200), '1, 3, 0));
    steps.push_back(timed(OP_READ, line_in_bank(0, 201), '0, 0, 9));
    timed_sequence("read behind a write held for its line's write-back", steps);
    sweep();
  endtask

  task automatic run_read_after_writes();
    timed_t steps [$];
    int lines [$];
    for (int index = 0; index < 6; index++)
      lines.push_back(line_in_bank(0, 210 + index));
    preload(lines);

    // four partial writes at edges 0 to 3, a read at edge 6
    steps.delete();
    for (int i = 0; i < 4; i++)
      steps.push_back(timed(OP_WRITE, lines[i], 32'h0000_0003 << (2 * i), 0, 8));
    steps.push_back(timed(OP_READ, lines[5], '0, 2, -9));
    timed_sequence("read after four partial writes fill the buffer", steps);
    sweep();
  endtask

  task automatic run_read_near_full_wcb();
    timed_t steps [$];
    int lines [$];
    for (int index = 0; index < 6; index++)
      lines.push_back(line_in_bank(0, 220 + index));
    preload(lines);

    // three partial writes at edges 0 to 2, a fourth at edge 5 is in SA
    // while the oldest entry's access waits, and a read at edge 6
    steps.delete();
    for (int i = 0; i < 3; i++)
      steps.push_back(timed(OP_WRITE, lines[i], 32'h0000_0003 << (2 * i), 0, 8));
    steps.push_back(timed(OP_WRITE, lines[3], 32'h0000_0300, 2, 0));
    steps.push_back(timed(OP_READ, lines[5], '0, 0, 8));
    timed_sequence("read beside three valid entries and a fourth write in SA", steps);
    sweep();
  endtask

  // XR ROTATION
  // The local port reads banks 1, 2 and 3 in turn in every cycle. A read of
  // bank 0 goes in once, and remote reads of bank 0 around it delay its grant
  // by up to two cycles, which moves its flag into the phase of another
  // bank. Every read is answered within 8 + 2 + 27 cycles.
  task automatic xr_rotation_case(input int slot, input int remote_reads, input int remote_lead);
    int tags [$];
    int tag;
    int worst;
    int zero_tag;
    zero_tag = -1;
    fork
      for (int i = 0; i < 90; i++) begin
        if (i == slot) begin
          submit(PORT_LOCAL, OP_READ, line_addr(line_in_bank(0, 230)), '0, '0, 1'b0, 4'b0000, zero_tag);
          tags.push_back(zero_tag);
        end
        submit(PORT_LOCAL, OP_READ, line_addr(line_in_bank(1 + i % 3, 230 + i % 2)), '0, '0, 1'b0, 4'b0000, tag);
        tags.push_back(tag);
      end
      begin
        repeat (remote_lead) @(posedge clk_core);
        for (int i = 0; i < remote_reads; i++)
          send(PORT_REMOTE, OP_READ, line_in_bank(0, 231 + i), '0, '0);
      end
    join
    quiesce(3000);
    worst = 0;
    foreach (tags[i])
      if (cycles_of(PORT_LOCAL, tags[i]) > worst)
        worst = cycles_of(PORT_LOCAL, tags[i]);
    check_count++;
    if (cycles_of(PORT_LOCAL, zero_tag) > 8 + 2 + 27)
      fail($sformatf("XR rotation, bank 0 read in slot %0d with %0d remote reads sent %0d cycles in: answered in %0d cycles, bound %0d",
                     slot, remote_reads, remote_lead, cycles_of(PORT_LOCAL, zero_tag), 8 + 2 + 27));
    if (worst > 8 + 2 + 27)
      fail($sformatf("XR rotation, bank 0 read in slot %0d: a rotation read answered in %0d cycles, bound %0d",
                     slot, worst, 8 + 2 + 27));
    if (cycles_of(PORT_LOCAL, zero_tag) > xr_slowest)
      xr_slowest = cycles_of(PORT_LOCAL, zero_tag);
  endtask

  int xr_slowest;

  task automatic run_xr_rotation();
    int lines [$];
    open_all_windows();
    for (int bank = 0; bank < 4; bank++)
      for (int index = 230; index < 233; index++)
        lines.push_back(line_in_bank(bank, index));
    preload(lines);
    drain_idle();
    xr_slowest = 0;
    for (int slot = 30; slot < 33; slot++)
      for (int remote_reads = 1; remote_reads <= 2; remote_reads++)
        for (int lead = 16; lead <= 30; lead++) begin
          link_phase();
          xr_rotation_case(slot, remote_reads, lead);
        end
    $display("NOTE XR rotation: slowest bank 0 read %0d cycles, bound %0d", xr_slowest, 8 + 2 + 27);
    sweep();
  endtask

  // READ AND WRITE MIX
  // Local reads of bank 0 in every cycle against remote whole-line writes to
  // bank 0 at the link's rate. The bank serves one request per cycle, so the
  // local port gets the share that the writes leave, and the sum of both
  // ports' requests taken per cycle is checked against one.
  task automatic run_read_write_mix();
    int lines [$];
    longint local_start;
    longint remote_start;
    realtime start_time;
    real cycles;
    real local_rate;
    real remote_rate;
    open_all_windows();
    for (int index = 0; index < 8; index++)
      lines.push_back(line_in_bank(0, 240 + index));
    preload(lines);
    drain_idle();
    traffic_stop = 0;
    fork
      for (int i = 0; !traffic_stop; i++) begin
        while (local_queue.size() >= 2 && !traffic_stop)
          @(posedge clk_core);
        if (!traffic_stop)
          send(PORT_LOCAL, OP_READ, lines[i % 4], '0, '0);
      end
      for (int i = 0; !traffic_stop; i++) begin
        while (remote_queue.size() >= 2 && !traffic_stop)
          @(posedge clk_link);
        if (!traffic_stop)
          send(PORT_REMOTE, OP_WRITE, lines[4 + i % 4], random_data(), '1);
      end
      begin
        repeat (200) @(posedge clk_core);
        local_start = local_accepts;
        remote_start = answered[PORT_REMOTE];
        start_time = $realtime;
        repeat (1000) @(posedge clk_core);
        cycles = ($realtime - start_time) / core_period;
        local_rate = real'(local_accepts - local_start) / cycles;
        remote_rate = real'(answered[PORT_REMOTE] - remote_start) / cycles;
        traffic_stop = 1;
      end
    join
    traffic_stop = 0;
    quiesce(3000);
    $display("NOTE read and write mix on bank 0: %0.3f local reads and %0.3f remote writes per cycle, %0.3f together",
             local_rate, remote_rate, local_rate + remote_rate);
    check_count++;
    if (remote_rate < 0.38)
      fail($sformatf("read and write mix: remote whole-line writes taken at %0.3f per cycle, the link delivers 0.4", remote_rate));
    if (local_rate + remote_rate < 0.98)
      fail($sformatf("read and write mix: bank 0 served %0.3f requests per cycle, expected one", local_rate + remote_rate));
    sweep();
  endtask

  `include "tb/spm_tb_survivor_cases.svh"

  // TEST PROCESSES
  // Each test runs in a process of its own, which the simulator builds as a
  // function of its own. With every test in one process the C++ compiler
  // took over half an hour on that one function.
  string current_test;
  bit    test_running;
  event  test_start;

  initial forever begin
    @(test_start);
    if (current_test != "workload" && current_test != "random" && current_test != "ordering" &&
        current_test != "fence" && current_test != "ecc" && current_test != "errors" &&
        current_test != "backpressure" && current_test != "reset_core" && current_test != "reset_link" &&
        current_test != "reset_ahb" && current_test != "model_cases" && current_test != "stopped_bank" &&
        current_test != "flush_mixed" && current_test != "pipeline_cases" && current_test != "read_stream" &&
        current_test != "read_after_writes" && current_test != "read_near_full_wcb" &&
        current_test != "xr_rotation" && current_test != "read_write_mix" &&
        current_test != "fourth_entry_oldest" && current_test != "start_patience_rmw" &&
        !review_test(current_test) && !held_test(current_test)) begin
      fail($sformatf("unknown test %s", current_test));
      test_running = 0;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == "workload") begin
      run_workload();
      test_running = 0;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == "random") begin
      run_random();
      test_running = 0;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == "ordering") begin
      run_ordering();
      test_running = 0;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == "fence") begin
      run_fence();
      test_running = 0;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == "ecc") begin
      run_ecc();
      test_running = 0;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == "errors") begin
      run_errors();
      test_running = 0;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == "backpressure") begin
      run_backpressure();
      test_running = 0;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == "reset_core") begin
      run_reset_core();
      test_running = 0;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == "reset_link") begin
      run_reset_link();
      test_running = 0;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == "reset_ahb") begin
      run_reset_ahb();
      test_running = 0;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == "model_cases") begin
      run_model_cases();
      test_running = 0;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == "stopped_bank") begin
      run_stopped_bank();
      test_running = 0;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == "flush_mixed") begin
      run_flush_mixed();
      test_running = 0;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == "pipeline_cases") begin
      run_pipeline_cases();
      test_running = 0;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == "read_stream") begin
      run_read_stream();
      test_running = 0;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == "read_after_writes") begin
      run_read_after_writes();
      test_running = 0;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == "read_near_full_wcb") begin
      run_read_near_full_wcb();
      test_running = 0;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == "xr_rotation") begin
      run_xr_rotation();
      test_running = 0;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == "read_write_mix") begin
      run_read_write_mix();
      test_running = 0;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == "fourth_entry_oldest") begin
      run_fourth_entry_oldest();
      test_running = 0;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == "start_patience_rmw") begin
      run_start_patience_rmw();
      test_running = 0;
    end
  end

  `include "spm_tb_review_cases.svh"
  `include "spm_tb_held_cases.svh"

  initial begin
    model_init();
    traffic_stop = 0;
    traffic_pause[0] = 0;
    traffic_pause[1] = 0;
    traffic_error_pct = 0;
    traffic_fence_pct = 0;
    traffic_gap_pct = 0;
    directed_orders[0] = 0;
    directed_orders[1] = 0;
    slice_base = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    $display("NOTE test=%s seed=%0d core period %0.3f ns", test_name, seed, core_period);
    power_up();

    // A comma-separated list runs its tests one after another.
    begin
      string tests [$];
      int start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          tests.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      foreach (tests[i]) begin
        current_test = tests[i];
        test_running = 1;
        -> test_start;
        wait (!test_running);
      end
    end
    finish_run();
  end

endmodule
