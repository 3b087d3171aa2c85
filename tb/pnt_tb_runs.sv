// Runs

  localparam logic [31:0] ID_VALUE = {24'h504E54, 4'(K), 4'd1};

  task automatic start_up();
    plan_clear();
    for (int p = 1; p <= 2; p++) begin
      m_on[p] = 1'b0;
      m_blk[p] = -1;
      blocks_out[p] = 0;
    end

    // Both resets from the start, longer than the minimum
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (8) @(negedge clk);
    mon_on = 1'b1;
    repeat (4) @(negedge pclk);
    apb_check_on = 1'b1;
    #(RESET_NS * 1.0);
    #0.311;
    rst_n = 1'b1;
    presetn = 1'b1;

    // Outputs stay zero until the first access
    repeat (10) begin
      @(negedge pclk);
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)
        fail("apb_pready or apb_pslverr high before the first access");
    end
    note("out of reset");
  endtask

  task automatic finish_run();
    drain(100);
    note($sformatf("tx_out checked in %0d cycles", tx_checked));
    if (tx_checked < 100)
      fail("tx_out checked in too few cycles");
    note($sformatf("%0d eq1 blocks, %0d eq2 blocks", blocks_out[1], blocks_out[2]));
    if (worst_block_cycles > 256)
      fail($sformatf("worst block took %0d cycles, limit 256", worst_block_cycles));
    $display("FIGURE block_cycles %0d", worst_block_cycles);
    $display("FIGURE pass1_latency_cycles %0d", worst_latency);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Release a reset pulse of the minimum length at a time unrelated to both clocks
  task automatic pulse_presetn();
    #0.173;
    presetn = 1'b0;
    #(RESET_NS * 1.0);
    presetn = 1'b1;
    note("presetn pulse done");
  endtask

  // Read STATUS right after a core reset: PSLVERR is allowed for 8 pclk cycles
  task automatic status_after_reset(bit [7:0] allowed);
    realtime stop;

    stop = $realtime + 12 * 10.0;
    forever begin
      apb_access(1'b0, A_STATUS, 32'd0);
      if (!apb_err) begin
        if (apb_rdata[31:3] != 0 || !allowed[apb_rdata[2:0]])
          fail($sformatf("STATUS %h after reset is not allowed here", apb_rdata));
        break;
      end
      if ($realtime > stop) begin
        fail("core accesses still refused 12 pclk cycles after the reset");
        break;
      end
    end
  endtask

  // Read basis word 0 right after both resets. PSLVERR is allowed for 8 pclk cycles, and a read
  // that meets the configuration being sent again must still return the word.
  task automatic basis_after_reset(logic [63:0] word);
    realtime stop;

    stop = $realtime + 12 * 10.0;
    forever begin
      apb_access(1'b0, A_BASIS_RLO, 32'd0);
      if (!apb_err) begin
        if (apb_rdata != word[31:0])
          fail($sformatf("basis word 0 reads %h after the reset, expected %h", apb_rdata, word[31:0]));
        break;
      end
      if ($realtime > stop) begin
        fail("basis reads still refused 12 pclk cycles after the reset");
        break;
      end
    end
    apb_read(A_BASIS_RHI, word[63:32]);
    apb_read(A_BASIS_ADDR, 32'd1);
  endtask

  task automatic check_blocks(int eq1_expected, int eq2_expected);
    if (blocks_out[1] != eq1_expected || blocks_out[2] != eq2_expected)
      fail($sformatf("%0d eq1 and %0d eq2 blocks, planned %0d and %0d", blocks_out[1], blocks_out[2],
                     eq1_expected, eq2_expected));
  endtask

  // Sustained 64-QAM in both passes
  task automatic run_workload();
    load_set(QAM64);
    basis_load();
    set_log(1);
    set_mode(FULL);
    default_lat = 40;
    play_burst(QAM64, 0, 23);
    drain();
    $display("FIGURE workload_start_ns %0d", $rtoi(first_sob_ns));
    $display("FIGURE workload_end_ns %0d", $rtoi(last_eq2_ns));
    $display("FIGURE cycles %0d", last_eq2_end - first_c0 + 1);
    check_blocks(24, 24);
    check_log();
    check_counters("workload");
    apb_read(A_STATUS, 32'd2);
    set_mode(IDLE);
    apb_read(A_STATUS, 32'd0);
  endtask

  // Pass 1 only
  task automatic run_pass1(int s);
    load_set(s);
    set_mode(PASS1);

    // A decision stream for a pass-1 block names no waiting block
    plan(7, S_STRAY, 40);
    start_burst(s, 0, 7);
    wait_word(2 * 256 + 20);
    apb_read(A_STATUS, 32'd5);
    drain();
    check_blocks(8, 0);

    // Steady window for pass-1 power, from the first eq1 pair to the last sample of the burst
    if (first_eq1_ns == 0 || rx_end_ns < first_eq1_ns + 1000.0)
      fail("pass 1: no steady window between the first eq1 pair and the end of the burst");
    $display("FIGURE pass1_start_ns %0d", $rtoi(first_eq1_ns));
    $display("FIGURE pass1_end_ns %0d", $rtoi(rx_end_ns));

    check_counters("pass 1");
    apb_read(A_STATUS, 32'd1);
    set_mode(IDLE);
    apb_read(A_STATUS, 32'd0);
  endtask

  localparam real IDLE_WINDOW_NS = 6000.0;

  // Idle with register and basis traffic while samples arrive with the link down
  task automatic run_idle_apb();
    realtime idle_start;
    realtime idle_end;
    int polls;

    load_set(QAM64);
    apb_read(A_ID, ID_VALUE);
    apb_read(A_CTRL, 32'd0);
    apb_read(A_STATUS, 32'd0);
    apb_read(A_LOG_COUNT, 32'd0);
    apb_read(A_LOG_LO, 32'd0, 32'hFFFF_FFFF, 1'b1);
    check_counters("idle");

    // Basis accesses meet block starts in the core; idle is requested, so they proceed
    start_burst(QAM64, 0, 23);
    start_burst(QAM64, 0, 23);
    basis_load();
    apb_read(A_STATUS, 32'd0);
    basis_check(0, 0, 512);
    basis_check(1, 192, 64);
    set_log(4);
    apb_read(A_LOG_CTRL, 32'd4);
    set_log(0);
    drain();
    apb_read(A_STATUS, 32'd0);
    check_counters("idle");
    check_blocks(0, 0);

    // Window for idle power, with the link down and STATUS polls only
    apb_idle();
    idle_start = $realtime;
    polls = 0;
    while ($realtime < idle_start + IDLE_WINDOW_NS) begin
      apb_read(A_STATUS, 32'd0);
      polls++;
      repeat (40) @(negedge pclk);
    end
    idle_end = $realtime;
    note($sformatf("idle window of %0.0f ns with %0d STATUS reads", idle_end - idle_start, polls));
    $display("FIGURE idle_start_ns %0d", $rtoi(idle_start));
    $display("FIGURE idle_end_ns %0d", $rtoi(idle_end));
    check_blocks(0, 0);
  endtask

  // Mode writes and an APB reset while blocks are in flight
  task automatic run_mode_change();
    load_set(QAM64);
    basis_load();

    // Full to idle in the middle of block 2: blocks 3 to 5 are not admitted
    set_mode(FULL);
    start_burst(QAM64, 0, 5);
    wait_word(2 * 256 + 100);
    set_mode(IDLE);
    status_until(3'd0, 8'b0100_0001);
    drain();
    check_blocks(3, 3);

    // APB reset in the middle of block 8: the core drains and goes idle
    set_mode(FULL);
    start_burst(QAM64, 6, 11);
    wait_word(8 * 256 + 128);
    pulse_presetn();
    repeat (6) @(negedge pclk);
    apb_read(A_CTRL, 32'd0);
    status_until(3'd0, 8'b0100_0001);
    drain();
    check_blocks(6, 6);

    // With the link down, a write of idle applies at once
    set_mode(FULL);
    apb_read(A_STATUS, 32'd2);
    set_mode(IDLE);
    apb_read(A_STATUS, 32'd0);

    // Full with the link down, then rx_sob in the first cycle after the write
    set_mode(FULL);
    @(posedge pclk);
    start_burst(QAM64, 12, 14);

    // Full to pass 1 in the middle of block 13
    wait_word(13 * 256 + 100);
    set_mode(PASS1);
    status_until(3'd1, 8'b0110_0010);
    drain();
    check_blocks(9, 8);
    apb_read(A_STATUS, 32'd1);

    // All six buffers in use: full blocks at the longest round trip, then a pass-1 block
    // in buffer 5, which must be freed after pass 1
    set_mode(FULL);
    for (int v = 15; v <= 19; v++)
      plan(v, S_NORMAL, 400);
    start_burst(QAM64, 15, 20);
    wait_word(20 * 256 - 120);
    set_mode(PASS1);
    drain();
    check_blocks(15, 13);
    set_mode(IDLE);
    apb_read(A_STATUS, 32'd0);
    check_counters("mode change");
  endtask

  // Decision streams after several round-trip delays
  task automatic run_latency();
    load_set(QAM64);
    basis_load();
    set_mode(FULL);
    dec_junk = 1'b1;

    // L = 0 puts the first beat in the cycle after the last eq1 pair
    plan(0, S_NORMAL, 0);
    plan(1, S_NORMAL, 1, 256, 8, 1);
    plan(2, S_NORMAL, 100);
    plan(3, S_NORMAL, 250);
    plan(4, S_NORMAL, 400);
    plan(5, S_NORMAL, 400);
    play_burst(QAM64, 0, 5);
    drain();
    check_counters("latency");
    check_blocks(6, 6);
  endtask

  // Every error costs one block and is counted once
  task automatic run_errors();
    load_set(QAM64);
    basis_load();
    set_mode(FULL);
    dec_junk = 1'b1;
    default_lat = 20;

    // Missing stream, wrong tag, dec_sob during a stream
    plan(1, S_NONE, 0);
    plan(2, S_WRONG_TAG, 20);
    plan(4, S_NORMAL, 200, 100);
    plan(5, S_NORMAL, 44);
    play_burst(QAM64, 0, 5);
    repeat (700) @(negedge clk);

    // Gap in rx_valid inside block 7, late stream for block 9
    plan(9, S_NORMAL, 600);
    play_burst(QAM64, 6, 9, 7 * 256 + 150, 3);
    repeat (700) @(negedge clk);

    // Truncated stream, nothing after it
    plan(12, S_NORMAL, 20, 100);
    play_burst(QAM64, 10, 12);
    repeat (700) @(negedge clk);

    // Gapped streams: one in time, one past the deadline
    plan(14, S_NORMAL, 20, 256, 1, 1);
    plan(15, S_NORMAL, 20, 256, 1, 2);
    play_burst(QAM64, 13, 15);
    drain();

    // First beat with the last eq1 pair, gap in rx_valid before the last tail pilot
    plan(16, S_EARLY, 0);
    play_burst(QAM64, 16, 18, 19 * 256 + 10, 4);
    drain(6000);

    check_counters("errors");
    if (count_drops() != 2 || count_lost() != 7 || count_tag() != 2)
      fail($sformatf("planned DROP 2 ABANDON 7 TAG 2, bench expects %0d %0d %0d", count_drops(), count_lost(),
                     count_tag()));
    check_blocks(17, 10);
  endtask

  // Log selection, overflow and reads
  task automatic run_log();
    logic [63:0] entry;

    load_set(QAM64);
    basis_load();
    set_mode(FULL);

    // Logging off
    set_log(0);
    play_burst(QAM64, 0, 1);
    drain();
    apb_read(A_LOG_COUNT, 32'd0);

    // Reads of an empty log
    apb_read(A_LOG_LO, 32'd0, 32'hFFFF_FFFF, 1'b1);
    apb_read(A_LOG_HI, 32'd0, 32'hFFFF_FFFF, 1'b1);
    apb_read(A_LOG_COUNT, 32'd0);

    // One block in three
    set_log(3);
    play_burst(QAM64, 0, 9);
    drain();
    if (exp_log.size() != 4 * LOG_ENTRIES)
      fail($sformatf("bench expects %0d log entries, planned %0d", exp_log.size(), 4 * LOG_ENTRIES));
    apb_read(A_LOG_COUNT, 32'(exp_log.size()), 32'h7F);

    // LOG_LO does not remove the entry
    entry = exp_log[0];
    apb_read(A_LOG_LO, entry[31:0]);
    apb_read(A_LOG_LO, entry[31:0]);
    apb_read(A_LOG_COUNT, 32'(exp_log.size()), 32'h7F);
    check_log();

    // Every block, 68 of them, while nothing is read: exactly 64 entries are taken
    set_log(1);
    play_burst(QAM64, 0, 23);
    repeat (100) @(negedge clk);
    play_burst(QAM64, 0, 23);
    repeat (100) @(negedge clk);
    play_burst(QAM64, 0, 19);
    drain(8000);
    if (exp_log.size() != 64 || exp_log_drop != 68 * LOG_ENTRIES - 64)
      fail($sformatf("bench expects %0d entries and %0d lost, planned 64 and %0d", exp_log.size(), exp_log_drop,
                     68 * LOG_ENTRIES - 64));
    check_counters("log full");

    // Refill from an odd read pointer, so that one entry of space is left over
    check_log(1);
    play_burst(QAM64, 0, 23);
    repeat (100) @(negedge clk);
    play_burst(QAM64, 0, 9);
    drain(8000);
    if (exp_log.size() != ((LOG_ENTRIES == 1) ? 64 : 63))
      fail($sformatf("bench expects %0d entries after the second fill, planned %0d", exp_log.size(),
                     (LOG_ENTRIES == 1) ? 64 : 63));
    check_counters("log refilled");
    check_log();
    check_blocks(114, 114);
  endtask

  // Core reset alone in mid-traffic
  task automatic run_reset_core();
    logic [31:0] value;

    load_set(QAM64);
    basis_load();
    set_log(1);
    set_mode(FULL);
    plan(1, S_NONE, 0);
    start_burst(QAM64, 0, 7);

    // Something logged and something counted before the reset
    wait_word(6 * 256 + 40);
    apb_get(A_LOG_COUNT, value);
    if (value == 0)
      fail("no log entry before the core reset");
    apb_read(A_ABANDON, 32'd1, 32'hFFFF);

    // Reset while blocks are received, processed and sent
    wait_word(6 * 256 + 200);
    #0.37;
    rst_n = 1'b0;
    rx_stop = 1'b1;
    note("rst_n asserted");
    fork
      begin
        #(RESET_NS * 1.0);
        rst_n = 1'b1;
      end
    join_none

    // Core accesses while the core is in reset
    #40.0;
    apb_access(1'b1, A_CTRL, 32'(FULL));
    if (apb_err || apb_waits > 1)
      fail($sformatf("CTRL write during the core reset: pslverr %b after %0d wait states", apb_err, apb_waits));
    apb_access(1'b0, A_STATUS, 32'd0);
    if (!apb_err || apb_waits > 1)
      fail($sformatf("STATUS read during the core reset: pslverr %b after %0d wait states", apb_err, apb_waits));
    if (!rst_n)
      wait (rst_n == 1'b1);
    note("rst_n released");

    // An access and a block start in the first cycles after the reset
    start_burst(QAM64, 8, 12);
    apb_access(1'b0, A_STATUS, 32'd0);
    if (!apb_err && apb_rdata != 32'd2 && apb_rdata != 32'd0)
      fail($sformatf("STATUS %h in the first access after the core reset", apb_rdata));
    note($sformatf("first access after the core reset: pslverr %b", apb_err));
    repeat (14) @(negedge pclk);
    apb_read(A_LOG_COUNT, 32'd0);
    check_counters("after the core reset");
    drain();
    check_counters("reset_core");
    check_log();
    if (blocks_out[2] < 4)
      fail($sformatf("only %0d blocks finished pass 2 after the core reset", blocks_out[2]));

    // Log reads are refused while the core is in reset
    #0.29;
    rst_n = 1'b0;
    fork
      begin
        #150.0;
        rst_n = 1'b1;
      end
    join_none
    #40.0;
    apb_read(A_LOG_LO, 32'd0, 32'hFFFF_FFFF, 1'b1);
    wait (rst_n == 1'b1);
    status_after_reset(8'b0000_0101);
    status_until(3'd2, 8'b0000_0101, 2);
    apb_read(A_LOG_COUNT, 32'd0);
    check_counters("after the second core reset");
  endtask

  // APB reset alone in mid-traffic, with a mode write in flight
  task automatic run_reset_apb();
    logic [31:0] value;

    load_set(QAM64);
    basis_load();
    set_log(1);
    set_mode(FULL);
    plan(1, S_NONE, 0);
    start_burst(QAM64, 0, 7);
    wait_word(5 * 256 + 20);
    apb_get(A_LOG_COUNT, value);
    if (value == 0)
      fail("no log entry before the APB reset");

    // CTRL write whose handshake is in flight when presetn falls
    apb_post(1'b1, A_CTRL, 32'(FULL));
    wait (apb_phase == 2);
    @(negedge pclk);
    if (!apb_busy)
      fail("CTRL write finished before the APB reset, so the case was not reached");
    fork
      pulse_presetn();
      begin
        // An access started during the reset waits for the slave
        #40.0;
        apb_idle();
        apb_access(1'b0, A_ID, 32'd0, 1'b1);
        if (apb_err || apb_rdata != ID_VALUE)
          fail($sformatf("ID read across the APB reset: pslverr %b data %h", apb_err, apb_rdata));
        if (!presetn)
          fail("ID read across the APB reset finished before the reset ended");
        note($sformatf("ID read across the APB reset done after %0d wait states", apb_waits));
      end
    join

    // The next write completes normally and the registers are at their defaults
    set_mode(IDLE);
    if (apb_waits > 10)
      fail($sformatf("first write after the APB reset took %0d wait states", apb_waits));
    apb_read(A_CTRL, 32'd0);
    apb_read(A_LOG_CTRL, 32'd0);
    apb_read(A_BASIS_ADDR, 32'd0);
    apb_read(A_LOG_COUNT, 32'd0);
    status_until(3'd0, 8'b0100_0001);
    drain();
    check_counters("reset_apb");
    check_log();
    check_blocks(6, 5);
  endtask

  localparam logic [63:0] MARK_WORD = 64'h1357_9BDF_2468_ACE0;

  // Both resets at every point of a core access's handshake
  task automatic run_reset_both();
    longint start;
    int span;

    load_set(QAM64);

    // Known word at basis address 0
    apb_write(A_BASIS_ADDR, 32'd0);
    apb_write(A_BASIS_WLO, MARK_WORD[31:0]);
    apb_write(A_BASIS_WHI, MARK_WORD[63:32]);

    // Length of one core access in clk cycles
    start = cycle;
    apb_read(A_STATUS, 32'd0);
    span = int'(cycle - start) + 12;
    note($sformatf("sweeping both resets over %0d clk cycles of a core access", span));

    for (int offset = 0; offset < span; offset++) begin
      case (offset % 3)
        0: apb_post(1'b0, A_STATUS, 32'd0);
        1: apb_post(1'b1, A_CTRL, 32'(IDLE));
        default: apb_post(1'b0, A_BASIS_RLO, 32'd0);
      endcase
      wait (apb_phase == 1);
      repeat (offset) @(negedge clk);
      #0.13;
      rst_n = 1'b0;
      presetn = 1'b0;
      #(RESET_NS * 1.0);
      rst_n = 1'b1;
      presetn = 1'b1;
      apb_idle();
      basis_after_reset(MARK_WORD);
      apb_read(A_STATUS, 32'd0);
      apb_read(A_CTRL, 32'd0);
    end
    note("reset sweep done");

    // Normal traffic afterwards
    basis_load();
    set_mode(FULL);
    play_burst(QAM64, 0, 2);
    drain();
    check_counters("reset_both");
    check_blocks(3, 3);
  endtask

  // Register scripts: a list of checked accesses carried out in order
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    bit expect_err;
  } reg_op_t;

  reg_op_t script [$];

  function automatic void op_write(logic [11:0] addr, logic [31:0] data, bit expect_err = 1'b0);
    reg_op_t op;

    op.write = 1'b1;
    op.addr = addr;
    op.data = data;
    op.mask = '0;
    op.expect_err = expect_err;
    script.push_back(op);
  endfunction

  function automatic void op_read(logic [11:0] addr, logic [31:0] data, logic [31:0] mask = 32'hFFFF_FFFF,
                                  bit expect_err = 1'b0);
    reg_op_t op;

    op.write = 1'b0;
    op.addr = addr;
    op.data = data;
    op.mask = mask;
    op.expect_err = expect_err;
    script.push_back(op);
  endfunction

  task automatic run_script();
    reg_op_t op;

    while (script.size() > 0) begin
      op = script.pop_front();
      apb_run(op.write, op.addr, op.data, 1'b0, 1'b1, op.mask, op.expect_err);
    end
  endtask

  // Registers, reset values and refused accesses
  task automatic run_regs();
    logic [11:0] read_only [11];
    logic [11:0] unmapped [6];

    // Reset values, and no wait state on the APB side
    apb_read(A_ID, ID_VALUE);
    if (apb_waits != 0)
      fail("ID read had wait states");
    apb_read(A_LOG_COUNT, 32'd0);
    if (apb_waits != 0)
      fail("LOG_COUNT read had wait states");
    apb_read(A_STATUS, 32'd0);
    if (apb_waits == 0)
      fail("STATUS read had no wait state, it must cross to the core");
    op_read(A_CTRL, 32'd0);
    op_read(A_LOG_CTRL, 32'd0);
    op_read(A_BASIS_ADDR, 32'd0);
    op_read(A_BASIS_WLO, 32'd0);
    op_read(A_BASIS_RHI, 32'd0);
    op_read(A_DROP, 32'd0);
    op_read(A_ABANDON, 32'd0);
    op_read(A_TAG, 32'd0);
    op_read(A_LOG_DROP, 32'd0);

    // Reads that end with PSLVERR
    op_read(A_BASIS_WHI, 32'd0, 32'hFFFF_FFFF, 1'b1);
    op_read(A_LOG_LO, 32'd0, 32'hFFFF_FFFF, 1'b1);
    op_read(A_LOG_HI, 32'd0, 32'hFFFF_FFFF, 1'b1);
    unmapped = '{12'h034, 12'h038, 12'h048, 12'h0FC, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      op_read(unmapped[i], 32'd0, 32'hFFFF_FFFF, 1'b1);
      op_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end

    // Writes to read-only registers change nothing
    read_only = '{A_ID, A_STATUS, A_DROP, A_ABANDON, A_TAG, A_LOG_DROP, A_BASIS_RLO, A_BASIS_RHI,
                  A_LOG_COUNT, A_LOG_LO, A_LOG_HI};
    foreach (read_only[i])
      op_write(read_only[i], 32'hFFFF_FFFF, 1'b1);
    op_read(A_ID, ID_VALUE);
    op_read(A_STATUS, 32'd0);
    op_read(A_DROP, 32'd0);
    op_read(A_ABANDON, 32'd0);
    op_read(A_TAG, 32'd0);
    op_read(A_LOG_DROP, 32'd0);
    op_read(A_BASIS_RHI, 32'd0);
    op_read(A_LOG_COUNT, 32'd0);

    // CTRL: MODE 3 is refused, unused bits are dropped
    op_write(A_CTRL, 32'd3, 1'b1);
    op_read(A_CTRL, 32'd0);
    op_write(A_CTRL, 32'd1);
    op_read(A_CTRL, 32'd1);
    op_read(A_STATUS, 32'd1);
    op_write(A_CTRL, 32'hFFFF_FFFE);
    op_read(A_CTRL, 32'd2);
    op_write(A_CTRL, 32'h0000_0007, 1'b1);
    op_read(A_CTRL, 32'd2);
    op_read(A_STATUS, 32'd2);
    op_write(A_CTRL, 32'd0);
    op_read(A_STATUS, 32'd0);

    // LOG_CTRL, BASIS_ADDR, BASIS_WDATA_LO
    op_write(A_LOG_CTRL, 32'hFFFF_FFFF);
    op_read(A_LOG_CTRL, 32'h0000_00FF);
    op_write(A_LOG_CTRL, 32'd0);
    op_write(A_BASIS_ADDR, 32'hFFFF_FFFF);
    op_read(A_BASIS_ADDR, 32'h0000_03FF);
    op_write(A_BASIS_WLO, 32'hA5A5_5A5A);
    op_read(A_BASIS_WLO, 32'hA5A5_5A5A);

    // One basis word into both pairs, the address steps on
    op_write(A_BASIS_ADDR, 32'h005);
    op_write(A_BASIS_WLO, 32'h1122_3344);
    op_write(A_BASIS_WHI, 32'h5566_7788);
    op_read(A_BASIS_ADDR, 32'h006);
    op_write(A_BASIS_ADDR, 32'h005);
    op_read(A_BASIS_RLO, 32'h1122_3344);
    op_read(A_BASIS_ADDR, 32'h005);
    op_read(A_BASIS_RHI, 32'h5566_7788);
    op_read(A_BASIS_ADDR, 32'h006);
    op_write(A_BASIS_ADDR, 32'h205);
    op_read(A_BASIS_RLO, 32'h1122_3344);
    op_read(A_BASIS_RHI, 32'h5566_7788);
    op_read(A_BASIS_ADDR, 32'h206);

    // The address wraps within its pair select
    op_write(A_BASIS_ADDR, 32'h1FF);
    op_write(A_BASIS_WLO, 32'h0BAD_F00D);
    op_write(A_BASIS_WHI, 32'h0000_0001);
    op_read(A_BASIS_ADDR, 32'h000);
    op_write(A_BASIS_ADDR, 32'h3FF);
    op_read(A_BASIS_RLO, 32'h0BAD_F00D);
    op_read(A_BASIS_RHI, 32'h0000_0001);
    op_read(A_BASIS_ADDR, 32'h200);

    // Refused with pass 1 requested and nothing in flight
    op_write(A_CTRL, 32'd1);
    op_write(A_BASIS_ADDR, 32'h005);
    op_write(A_BASIS_WLO, 32'hDEAD_BEEF);
    op_write(A_BASIS_WHI, 32'hDEAD_BEEF, 1'b1);
    op_read(A_BASIS_ADDR, 32'h005);
    op_read(A_BASIS_RLO, 32'd0, 32'hFFFF_FFFF, 1'b1);
    op_read(A_BASIS_ADDR, 32'h005);
    op_write(A_CTRL, 32'd0);
    op_read(A_BASIS_RLO, 32'h1122_3344);
    op_read(A_BASIS_RHI, 32'h5566_7788);
    run_script();

    // Refused with idle requested and a block in flight
    load_set(QPSK);
    set_mode(PASS1);
    start_burst(QPSK, 0, 1);
    wait_word(256 + 10);
    set_mode(IDLE);
    op_write(A_BASIS_ADDR, 32'h005);
    op_write(A_BASIS_WHI, 32'hDEAD_BEEF, 1'b1);
    op_read(A_BASIS_RLO, 32'd0, 32'hFFFF_FFFF, 1'b1);
    op_read(A_BASIS_ADDR, 32'h005);
    op_read(A_STATUS, 32'd5);
    run_script();
    drain();
    op_read(A_STATUS, 32'd0);
    op_write(A_BASIS_ADDR, 32'h005);
    op_read(A_BASIS_RLO, 32'h1122_3344);
    op_read(A_BASIS_RHI, 32'h5566_7788);
    run_script();
    check_counters("regs");
    check_blocks(2, 0);
  endtask
