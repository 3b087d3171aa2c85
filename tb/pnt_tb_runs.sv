// Runs

  // Version 3: STATUS[3] is the event flag
  localparam logic [31:0] ID_VALUE = {24'h504E54, 4'(K), 4'd4};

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
    flag_summary();
    note($sformatf("tx_out checked in %0d cycles", tx_checked));
    if (tx_checked < 100)
      fail("tx_out checked in too few cycles");
    note($sformatf("%0d eq1 blocks, %0d eq2 blocks, %0d blocks in the table", blocks_out[1], blocks_out[2], nblk));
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
        if (apb_rdata[31:4] != 0 || !allowed[apb_rdata[2:0]])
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
    int admitted_full;
    int admitted_pass1;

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

    // Writes of idle that meet a block start in the core
    meet_idle_sweep(FULL, 21, admitted_full);
    meet_idle_sweep(PASS1, 22, admitted_pass1);
    check_blocks(15 + admitted_full + admitted_pass1, 13 + admitted_full);
    apb_read(A_STATUS, 32'd0);
    check_counters("idle write against block starts");
  endtask

  // Offsets of a block start from the setup of a write of idle, in clk cycles. The core
  // takes the write in the middle of the range.
  localparam int MEET_FIRST = 9;
  localparam int MEET_LAST = 20;

  // A write of idle against a block start at each offset from the write's setup, one
  // single-block burst per offset, so that one block starts in the cycle in which the core
  // takes the write. Each block is either not admitted or admitted with its exact output
  // in both passes of its mode, and the outcome switches once, from admitted to not
  // admitted, at neighbouring offsets. Returns the blocks admitted.
  task automatic meet_idle_sweep(int mode, int vec, output int admitted);
    int first;
    longint setup;
    int offset [$];
    int highest_in;
    int lowest_out;
    string outcome;

    first = nblk;
    for (int k = MEET_FIRST; k <= MEET_LAST; k++) begin
      set_mode(mode);
      wait (!rx_busy);
      apb_idle();

      // Start the write, then place the block start against its setup edge
      fork set_mode(IDLE); join_none
      wait (apb_phase == 1);
      @(posedge pclk);
      @(negedge clk);
      setup = apb_setup_cycle;
      admit_unsure_until = setup + k;
      admit_unsure_mode = mode;
      wait_cycle(setup + k - 1);
      start_burst(QAM64, vec, vec);
      offset.push_back(k);
      wait (nblk == first + offset.size());
      if (blk[nblk - 1].c0 != setup + k)
        fail($sformatf("bench plan: block started in cycle %0d, planned %0d", blk[nblk - 1].c0, setup + k));
      wait (!rx_busy);
    end
    drain();

    // Check the order of the outcomes
    admitted = 0;
    highest_in = -(1 << 30);
    lowest_out = 1 << 30;
    outcome = "";
    foreach (offset[i]) begin
      if (blk[first + i].state == B_EQ1) begin
        admitted++;
        if (offset[i] > highest_in)
          highest_in = offset[i];
      end else if (offset[i] < lowest_out)
        lowest_out = offset[i];
      outcome = {outcome, (blk[first + i].state == B_EQ1) ? "A" : "-"};
    end
    if (highest_in == -(1 << 30) || lowest_out == (1 << 30))
      fail($sformatf("idle write against block starts in mode %0d: %0d of %0d blocks admitted, expected both outcomes",
                     mode, admitted, offset.size()));
    else if (highest_in + 1 != lowest_out)
      fail($sformatf("idle write against block starts in mode %0d: admitted up to offset %0d, not admitted from %0d (%s)",
                     mode, highest_in, lowest_out, outcome));
    else
      note($sformatf("idle write against block starts in mode %0d: admitted up to offset %0d, not from offset %0d (offsets %0d to %0d: %s)",
                     mode, highest_in, lowest_out, MEET_FIRST, MEET_LAST, outcome));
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
    flag_expect(1'b0, "before the errors");
    play_burst(QAM64, 0, 5);
    fork flag_poll(); join_none
    repeat (700) @(negedge clk);

    // Gap in rx_valid inside block 7, late stream for block 9
    plan(9, S_NORMAL, 600);
    play_burst(QAM64, 6, 9, 7 * 256 + 150, 3);
    fork flag_poll(); join_none
    repeat (700) @(negedge clk);

    // Truncated stream, nothing after it
    plan(12, S_NORMAL, 20, 100);
    play_burst(QAM64, 10, 12);
    fork flag_poll(); join_none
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
    flag_expect(1'b1, "after the last errors");
    flag_expect(1'b0, "after the read that returned them");
  endtask

  // Offsets of a block's last decision beat from the setup of a CTRL write, in clk
  // cycles. The projection ends in the cycle in which the core takes the write in the
  // middle of the range.
  localparam int COUNT_FIRST = 2;
  localparam int COUNT_LAST = 12;

  // A write of CTRL with the mode in force against the end of each projection of a burst,
  // one offset per block, with one block in three logged. The last beat of each stream is
  // held back to its offset from the write's setup. Only a write of LOG_CTRL restarts the
  // count, so the log holds blocks 1, 4, 7 and so on of the burst.
  task automatic log_count_sweep(output int blocks);
    int first;
    int b;
    longint last_beat;
    longint setup [$];

    blocks = COUNT_LAST - COUNT_FIRST + 1;
    set_log(3);
    first = nblk;
    for (int v = 0; v < blocks; v++)
      plan(v, S_NORMAL, 0, 256, 1, 0, DEADLINE);
    start_burst(QAM64, 0, blocks - 1);
    for (int k = COUNT_FIRST; k <= COUNT_LAST; k++) begin
      b = first + k - COUNT_FIRST;
      wait (nblk > b && blk[b].acc == ACC_RUN);
      last_beat = blk[b].stream_first + 255;

      // Start the write so that its setup falls at most a pclk cycle after last_beat - k
      wait_cycle(last_beat - k - 11);
      apb_idle();
      @(posedge pclk);
      fork set_mode(FULL); join_none
      wait (apb_phase == 1);
      @(posedge pclk);
      @(negedge clk);
      setup.push_back(apb_setup_cycle);
      if (apb_setup_cycle + k < last_beat || apb_setup_cycle + k <= cycle)
        fail($sformatf("bench plan: CTRL write set up in cycle %0d, too late for offset %0d", apb_setup_cycle, k));
      blk[b].last_at = int'(apb_setup_cycle + k - blk[b].c0);
    end
    drain();

    // Check the offsets reached and the selection
    for (int k = COUNT_FIRST; k <= COUNT_LAST; k++) begin
      b = first + k - COUNT_FIRST;
      if (blk[b].acc_last - setup[k - COUNT_FIRST] != k)
        fail($sformatf("bench plan: last beat of %s at offset %0d from the CTRL write, planned %0d", blk_name(b),
                       blk[b].acc_last - setup[k - COUNT_FIRST], k));
    end
    if (exp_log.size() != (blocks + 2) / 3 * LOG_ENTRIES)
      fail($sformatf("bench expects %0d log entries after the CTRL writes, planned %0d", exp_log.size(),
                     (blocks + 2) / 3 * LOG_ENTRIES));
    note($sformatf("CTRL writes at last-beat offsets %0d to %0d, one per block of %0d, %0d entries expected",
                   COUNT_FIRST, COUNT_LAST, blocks, exp_log.size()));
    check_log();
  endtask

  // First block start free for a stream held to the deadline
  longint late_next = 0;

  // A block in a burst of its own whose stream runs at the shortest round trip except
  // for its last beat, held back to cycle k of the block. The next such block starts late
  // enough that its stream follows this one's last beat.
  task automatic late_block(int vec, int k);
    int first;

    plan(vec, S_NORMAL, 0, 256, 1, 0, k);
    wait_cycle(late_next);
    wait (!rx_busy);
    first = nblk;
    start_burst(QAM64, vec, vec);
    wait (nblk > first);
    late_next = blk[first].c0 + k - 556;
  endtask

  // Last beats in every cycle in which the bench allows both outcomes. Each block is
  // processed (eq2 and its entries) or abandoned (no entry, no lost entry, no step of the
  // log count), and the outcome switches once, from processed to abandoned, at
  // neighbouring cycles. Returns the last cycle processed.
  task automatic deadline_sweep(output int last_done, output int blocks, output int done);
    int first;
    int k_first;
    int lowest_lost;
    string outcome;

    k_first = DEADLINE - PROJ_MARGIN;
    blocks = PROJ_MARGIN;
    first = nblk;
    for (int k = k_first; k < DEADLINE; k++)
      late_block((k - k_first) % 24, k);
    drain();

    done = 0;
    last_done = -(1 << 30);
    lowest_lost = 1 << 30;
    outcome = "";
    for (int i = 0; i < blocks; i++) begin
      if (blk[first + i].acc_last != blk[first + i].c0 + k_first + i)
        fail($sformatf("bench plan: last beat of %s in its cycle %0d, planned %0d", blk_name(first + i),
                       blk[first + i].acc_last - blk[first + i].c0, k_first + i));
      if (blk[first + i].eq2_seen) begin
        done++;
        last_done = k_first + i;
      end else if (k_first + i < lowest_lost)
        lowest_lost = k_first + i;
      outcome = {outcome, blk[first + i].eq2_seen ? "P" : "-"};
    end
    if (done == 0 || done == blocks)
      fail($sformatf("deadline sweep: %0d of %0d blocks processed, expected both outcomes", done, blocks));
    else if (last_done + 1 != lowest_lost)
      fail($sformatf("deadline sweep: processed up to a last beat in cycle %0d, abandoned from %0d (%s)", last_done,
                     lowest_lost, outcome));
    else
      note($sformatf("deadline sweep: processed up to a last beat in cycle %0d, abandoned from %0d (cycles %0d to %0d: %s)",
                     last_done, lowest_lost, k_first, DEADLINE - 1, outcome));
  endtask

  // Log selection, overflow and reads
  task automatic run_log();
    logic [63:0] entry;
    int count_blocks;
    int sweep_blocks;
    int sweep_done;
    int last_done;
    int drops;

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

    // CTRL writes against projection ends, one block in three
    log_count_sweep(count_blocks);

    // Streams that end at the deadline, every block logged
    set_log(1);
    deadline_sweep(last_done, sweep_blocks, sweep_done);
    check_log();

    // The step of the log count through the next logged block, one block in two: the
    // block abandoned at the deadline does not step it, so the third block is skipped
    // and the fourth logged
    set_log(2);
    late_block(0, last_done);
    late_block(1, last_done + 1);
    wait_cycle(late_next);
    play_burst(QAM64, 2, 3);
    drain();
    if (exp_log.size() != 2 * LOG_ENTRIES)
      fail($sformatf("bench expects %0d log entries around the abandoned block, planned %0d", exp_log.size(),
                     2 * LOG_ENTRIES));
    check_log();
    check_counters("deadline");
    flag_expect(1'b1, "after blocks abandoned at their deadline");

    // Every block, 68 of them, while nothing is read: exactly 64 entries are taken
    flag_expect(1'b0, "before the log is full, with nothing counted");
    set_log(1);
    play_burst(QAM64, 0, 23);
    fork flag_expect(1'b0, "with at most 48 entries logged"); join_none
    repeat (100) @(negedge clk);
    play_burst(QAM64, 0, 23);
    repeat (100) @(negedge clk);
    play_burst(QAM64, 0, 19);
    drain(8000);
    if (exp_log.size() != 64 || exp_log_drop != 68 * LOG_ENTRIES - 64)
      fail($sformatf("bench expects %0d entries and %0d lost, planned 64 and %0d", exp_log.size(), exp_log_drop,
                     68 * LOG_ENTRIES - 64));
    check_counters("log full");
    flag_expect(1'b1, "after log entries were lost, with no other counter counting");
    flag_expect(1'b0, "after the read that returned the lost entries");

    // Log full at the deadline: the last block processed loses its entries, the first
    // one abandoned loses none
    drops = exp_log_drop;
    late_block(0, last_done);
    late_block(1, last_done + 1);
    drain();
    if (exp_log_drop != drops + LOG_ENTRIES)
      fail($sformatf("bench expects %0d entries lost at the deadline, planned %0d", exp_log_drop - drops, LOG_ENTRIES));
    check_counters("log full at the deadline");
    flag_expect(1'b1, "after entries lost and a block abandoned at the deadline");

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
    flag_expect(1'b1, "after the refill lost entries");
    flag_expect(1'b0, "after the read that returned them");
    check_log();
    check_blocks(114 + count_blocks + sweep_blocks + 6, 114 + count_blocks + sweep_done + 4);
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
    if (!apb_err && (apb_rdata & ~32'h8) != 32'd2 && (apb_rdata & ~32'h8) != 32'd0)
      fail($sformatf("STATUS %h in the first access after the core reset", apb_rdata));
    // Block 1 was abandoned before the reset and STATUS not read since: rst_n cleared the flag
    if (!apb_err && apb_rdata[3] !== 1'b0)
      fail("EVENT still set in the first STATUS read after rst_n");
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
    apb_reset_error_sweep();
  endtask

  // presetn falls in each pclk cycle from four before the setup phase of an access to three
  // after it. The access reads an unmapped address, which the APB side answers at once with
  // PSLVERR, and the master holds it through the reset. The reset reaches the APB side two
  // edges after it falls (the synchronizer's output passes two flops), so one fall meets the
  // edge that drives that answer. The bus checks hold apb_pslverr low after each reset until
  // the next response.
  localparam logic [11:0] A_UNMAPPED = 12'h034;

  task automatic apb_reset_error_sweep();
    int answered_in_reset;
    int misses_before;

    answered_in_reset = 0;
    misses_before = apb_after_reset_misses;
    for (int offset = -4; offset <= 3; offset++) begin
      longint done;
      bit answered;

      apb_idle();
      @(negedge pclk);
      done = apb_done_count;
      answered = 1'b0;
      fork
        begin
          // The master takes it at the fifth falling edge of pclk from here
          #40.1;
          apb_run(1'b0, A_UNMAPPED, 32'd0, 1'b1, 1'b1, 32'hFFFF_FFFF, 1'b1);
        end
        begin
          #((5 + offset) * 10.0 + 0.173);
          presetn = 1'b0;
          #(RESET_NS * 1.0);
          answered = apb_done_count != done;
          presetn = 1'b1;
        end
      join
      answered_in_reset += answered;
      // Bus idle after the reset, so that the checks see its first cycles
      repeat (12) @(negedge pclk);
    end
    note($sformatf("presetn swept over an access that ends with PSLVERR: %0d of 8 answered before the reset reached the APB side, %0d misses after a reset",
                   answered_in_reset, apb_after_reset_misses - misses_before));
    if (answered_in_reset == 0)
      fail("no access of the presetn sweep was answered during presetn, so the case was not reached");
    apb_read(A_ID, ID_VALUE);
    apb_read(A_CTRL, 32'd0);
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
    logic [11:0] read_only [7];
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
    read_only = '{A_ID, A_STATUS, A_BASIS_RLO, A_BASIS_RHI, A_LOG_COUNT, A_LOG_LO, A_LOG_HI};
    foreach (read_only[i])
      op_write(read_only[i], 32'hFFFF_FFFF, 1'b1);

    // Writes to the counters clear them
    op_write(A_DROP, 32'hFFFF_FFFF);
    op_write(A_ABANDON, 32'hFFFF_FFFF);
    op_write(A_TAG, 32'hFFFF_FFFF);
    op_write(A_LOG_DROP, 32'hFFFF_FFFF);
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

  // Counter clears

  localparam int CNT_DROP = 0;
  localparam int CNT_ABANDON = 1;
  localparam int CNT_TAG = 2;
  localparam int CNT_LOG_DROP = 3;

  // Latest clk cycle, after the port event, in which the core counts it
  localparam int EVENT_SLACK = 16;

  // Offsets of the event from the post of the clear, in clk cycles. The clear's setup
  // phase starts about 11 cycles after the post.
  localparam int PORT_FIRST = 12;
  localparam int PORT_LAST = 36;
  localparam int CUT_FIRST = 12;
  localparam int CUT_LAST = 35;

  // Offset of a block's last decision beat from the setup of the clear, highest value
  localparam int LOG_SWEEP_TOP = 10;

  // Events as the ports cause them: count events every cycles apart, the first one
  // counted by the core between cycles first and last
  typedef struct {
    longint first;
    longint last;
    int every;
    int count;
    int step;
    bit sure;
  } count_event_t;

  count_event_t count_events [4][$];
  longint clear_from [4];
  longint clear_to [4];
  int count_value = 0;
  bit count_watch = 1'b0;
  int watch_epoch = -1;
  int watch_blocks = 0;
  int watch_value [4];
  longint xfer_setup = 0;

  // Sweep results: event offset from the clear's setup, value read
  int sweep_offset [$];
  int sweep_value [$];

  always @(posedge pclk)
    if (apb_psel && !apb_penable)
      xfer_setup = cycle;

  // pclk rising edges up to the end of each transfer, as the master sees it
  longint served_edge = 0;
  longint served_seen = 0;

  always @(apb_served) begin
    served_edge = pcycle;
    served_seen = apb_served;
  end

  function automatic logic [11:0] count_addr(int c);
    case (c)
      CNT_DROP: return A_DROP;
      CNT_ABANDON: return A_ABANDON;
      CNT_TAG: return A_TAG;
      default: return A_LOG_DROP;
    endcase
  endfunction

  function automatic string count_name(int c);
    return reg_name(count_addr(c));
  endfunction

  function automatic longint floor_div(longint a, longint b);
    return (a >= 0) ? a / b : -((b - 1 - a) / b);
  endfunction

  function automatic longint ceil_div(longint a, longint b);
    return -floor_div(-a, b);
  endfunction

  function automatic void add_events(int c, longint first, longint last, int every = 1, int count = 1, int step = 1,
                                     bit sure = 1'b1);
    count_event_t entry;

    if (count <= 0)
      return;
    entry.first = first;
    entry.last = last;
    entry.every = every;
    entry.count = count;
    entry.step = step;
    entry.sure = sure;
    count_events[c].push_back(entry);
  endfunction

  // Record the events of a periodic pattern whose port cycle lies in low to high
  function automatic void add_pattern(int c, longint first, int every, int count, longint low, longint high, bit sure);
    longint i0;
    longint i1;

    i0 = ceil_div(low - first, every);
    i1 = floor_div(high - first, every);
    if (i0 < 0)
      i0 = 0;
    if (i1 > count - 1)
      i1 = count - 1;
    if (i1 >= i0) begin
      add_events(c, first + i0 * every, first + i0 * every + EVENT_SLACK, every, int'(i1 - i0 + 1), 1, sure);
      flag_event(first + i0 * every, first + i0 * every + EVENT_SLACK, every, i1 - i0 + 1, sure);
    end
  endfunction

  // Values that a read between cycles read_from and read_to may return
  function automatic void count_range(int c, longint read_from, longint read_to, output int low, output int high);
    count_event_t entry;
    longint sure_count;
    longint all_count;
    longint i0;
    longint i1;

    sure_count = 0;
    all_count = 0;
    foreach (count_events[c][n]) begin
      entry = count_events[c][n];

      // Kept by the last clear and counted before the read in every order
      if (entry.sure) begin
        i0 = ceil_div(clear_to[c] - entry.first, entry.every);
        i1 = floor_div(read_from - 1 - entry.last, entry.every);
        if (i0 < 0)
          i0 = 0;
        if (i1 > entry.count - 1)
          i1 = entry.count - 1;
        if (i1 >= i0)
          sure_count += (i1 - i0 + 1) * entry.step;
      end

      // Kept and counted in some order
      i0 = ceil_div(clear_from[c] - entry.last, entry.every);
      i1 = floor_div(read_to - entry.first, entry.every);
      if (i0 < 0)
        i0 = 0;
      if (i1 > entry.count - 1)
        i1 = entry.count - 1;
      if (i1 >= i0)
        all_count += (i1 - i0 + 1) * entry.step;
    end
    low = (sure_count > 65535) ? 65535 : int'(sure_count);
    high = (all_count > 65535) ? 65535 : int'(all_count);
  endfunction

  // Follow the model's own counts and record each rise with the cycles in which the
  // core may count it. rst_n clears the counters and the record.
  always @(negedge clk)
    if (count_watch)
      watch_counts();

  function automatic void watch_counts();
    int now_lost;
    int now_tag;
    int now_log_drop;

    if (epoch != watch_epoch) begin
      for (int c = 0; c < 4; c++) begin
        count_events[c].delete();
        clear_from[c] = cycle;
        clear_to[c] = cycle;
        watch_value[c] = 0;
      end
      watch_epoch = epoch;
    end

    // Dropped blocks, from their start to the tail estimate's deadline
    while (watch_blocks < nblk) begin
      if (blk[watch_blocks].epoch == epoch && blk[watch_blocks].drop && !blk[watch_blocks].optional)
        add_events(CNT_DROP, blk[watch_blocks].c0, blk[watch_blocks].c0 + 320);
      watch_blocks++;
    end

    now_lost = count_lost();
    if (now_lost > watch_value[CNT_ABANDON])
      add_events(CNT_ABANDON, cycle - 8, cycle + 32, 1, 1, now_lost - watch_value[CNT_ABANDON]);
    watch_value[CNT_ABANDON] = now_lost;

    now_tag = count_tag();
    if (now_tag > watch_value[CNT_TAG])
      add_events(CNT_TAG, cycle - 2, cycle + EVENT_SLACK, 1, 1, now_tag - watch_value[CNT_TAG]);
    watch_value[CNT_TAG] = now_tag;

    // The model sees a lost log entry when pass 2 starts, after the projection has ended
    now_log_drop = exp_log_drop;
    if (now_log_drop > watch_value[CNT_LOG_DROP])
      add_events(CNT_LOG_DROP, cycle - 64, cycle + 2, 1, 1, now_log_drop - watch_value[CNT_LOG_DROP]);
    watch_value[CNT_LOG_DROP] = now_log_drop;
  endfunction

  // Blocks driven on the sample port and dropped: block j starts in cycle from + j * every
  // and rx_valid falls length cycles later. With every 1, rx_sob is high in every cycle
  // and each block is dropped by the next one.
  longint drop_from = -1;
  int drop_every = 1;
  int drop_length = 1;
  int drop_count = 0;

  always @(negedge clk) begin
    longint k;

    if (drop_count > 0 && cycle >= drop_from) begin
      k = cycle - drop_from;
      if (k >= longint'(drop_count) * drop_every) begin
        rx_valid = 1'b0;
        rx_sob = 1'b0;
        drop_count = 0;
      end else begin
        rx_valid = (k % drop_every) < drop_length;
        rx_sob = (k % drop_every) == 0;
      end
    end
  end

  function automatic void drive_drops(longint from, int every, int length, int count, bit record = 1'b1);
    if (rx_busy || drop_count != 0)
      fail("bench plan: sample port busy for driven drops");
    drop_from = from;
    drop_every = every;
    drop_length = length;
    drop_count = count;

    // Admitted blocks take sequence numbers, which later log entries show
    if (record) begin
      add_events(CNT_DROP, from + length, from + length + EVENT_SLACK, every, count);
      flag_event(from + length, from + length + EVENT_SLACK, every, count);
      seq_next += count;
    end
  endfunction

  function automatic void drive_strays(longint from, int every, int count, bit record = 1'b1);
    if (stray_count != 0)
      fail("bench plan: stray streams still pending");
    stray_from = from;
    stray_every = every;
    stray_count = count;
    if (record) begin
      add_events(CNT_TAG, from, from + EVENT_SLACK, every, count);
      flag_event(from, from + EVENT_SLACK, every, count);
    end
  endfunction

  task automatic wait_cycle(longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  function automatic logic [31:0] clear_data(int n);
    case (n % 3)
      0: return 32'h0000_0000;
      1: return 32'hFFFF_FFFF;
      default: return $urandom;
    endcase
  endfunction

  // Read a counter and check it against every order of the events around the clears
  task automatic read_count(int c, bit exact = 1'b1);
    int low;
    int high;

    apb_access(1'b0, count_addr(c), 32'd0);
    count_value = int'(apb_rdata);
    count_range(c, xfer_setup, cycle, low, high);
    if (apb_aborted)
      fail($sformatf("read of %s aborted", count_name(c)));
    else if (apb_err)
      fail($sformatf("read of %s: unexpected PSLVERR", count_name(c)));
    else if (apb_rdata[31:16] != 16'd0 || count_value < low || count_value > high)
      fail($sformatf("read of %s: %h, expected %s", count_name(c), apb_rdata,
                     (low == high) ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high)));
    else if (exact && low != high)
      fail($sformatf("bench plan: read of %s is not decided (%0d to %0d)", count_name(c), low, high));
  endtask

  // Clear a counter: a core access that must end without PSLVERR
  task automatic clear_count(int c, logic [31:0] data);
    apb_access(1'b1, count_addr(c), data);
    if (apb_aborted) begin
      fail($sformatf("clear of %s aborted", count_name(c)));
    end else if (apb_err) begin
      fail($sformatf("clear of %s with %h ended with PSLVERR", count_name(c), data));
    end else begin
      if (apb_waits == 0)
        fail($sformatf("clear of %s had no wait state, it must cross to the core", count_name(c)));
      clear_from[c] = xfer_setup;
      clear_to[c] = cycle;
    end
  endtask

  task automatic read_all_counts(string where);
    for (int c = 0; c < 4; c++)
      read_count(c);
    note($sformatf("%s: counters read", where));
  endtask

  // Values must be 0 below one offset and step from it on, with both seen at
  // neighbouring offsets, so that one clear met the event in the same cycle
  function automatic void sweep_check(int c, int step);
    int lowest_step;
    int highest_zero;

    lowest_step = 1 << 30;
    highest_zero = -(1 << 30);
    foreach (sweep_offset[i]) begin
      if (sweep_value[i] == step && sweep_offset[i] < lowest_step)
        lowest_step = sweep_offset[i];
      if (sweep_value[i] == 0 && sweep_offset[i] > highest_zero)
        highest_zero = sweep_offset[i];
      if (sweep_value[i] != 0 && sweep_value[i] != step)
        fail($sformatf("sweep of %s: %0d at offset %0d, expected 0 or %0d", count_name(c), sweep_value[i],
                       sweep_offset[i], step));
    end
    if (lowest_step == (1 << 30) || highest_zero == -(1 << 30))
      fail($sformatf("sweep of %s: %0d clears, but not both 0 and %0d were read", count_name(c),
                     sweep_offset.size(), step));
    else if (highest_zero > lowest_step)
      fail($sformatf("sweep of %s: 0 at offset %0d but %0d at offset %0d", count_name(c), highest_zero, step,
                     lowest_step));
    else if (highest_zero + 1 != lowest_step)
      fail($sformatf("sweep of %s: no offset between %0d and %0d, the same cycle was not reached", count_name(c),
                     highest_zero, lowest_step));
    else
      note($sformatf("sweep of %s: %0d clears, 0 up to offset %0d, %0d from offset %0d", count_name(c),
                     sweep_offset.size(), highest_zero, step, lowest_step));
    sweep_offset.delete();
    sweep_value.delete();
  endfunction

  // Clear a swept counter again with nothing near, so that later reads are decided
  task automatic sweep_settle(int c);
    wait_cycle(cycle + 64);
    clear_count(c, 32'hFFFF_FFFF);
    read_count(c);
  endtask

  function automatic void sweep_add(int offset, int value);
    sweep_offset.push_back(offset);
    sweep_value.push_back(value);
  endfunction

  task automatic wait_stream(int b);
    longint stop;

    stop = cycle + 4000;
    while (!(nblk > b && blk[b].acc != ACC_NONE)) begin
      @(negedge clk);
      if (cycle > stop) begin
        fail($sformatf("bench plan: no stream for block %0d", b));
        return;
      end
    end
  endtask

  // Register accesses and data patterns with nothing counted
  task automatic clear_idle();
    apb_read(A_ID, ID_VALUE);
    for (int c = 0; c < 4; c++) begin
      clear_count(c, 32'hFFFF_FFFF);
      read_count(c);
      clear_count(c, 32'h0000_0000);
      read_count(c);
    end
    apb_read(A_CTRL, 32'd0);
    apb_read(A_LOG_CTRL, 32'd0);
    apb_read(A_BASIS_ADDR, 32'd0);
    apb_read(A_STATUS, 32'd0);
    note("clears with nothing counted done");
  endtask

  // Drops and stray streams in pass-1 traffic, each counter cleared between its events
  task automatic clear_pass1_traffic();
    int first;
    longint start;

    first = nblk;
    plan(2, S_STRAY, 40);
    plan(5, S_STRAY, 40);
    start_burst(QAM64, 0, 3, 256 + 150, 3);
    start_burst(QAM64, 4, 7, 6 * 256 + 100, 3);
    wait (nblk > first);
    start = blk[first].c0;

    // DROP holds block 1, TAG nothing yet
    wait_cycle(start + 620);
    read_count(CNT_DROP);
    if (count_value != 1)
      fail($sformatf("DROP_COUNT %0d before its clear, planned 1", count_value));
    clear_count(CNT_DROP, 32'hFFFF_FFFF);
    read_count(CNT_DROP);
    read_count(CNT_TAG);

    // TAG holds block 2's stream, DROP nothing since its clear
    wait_cycle(start + 1180);
    read_count(CNT_TAG);
    if (count_value != 1)
      fail($sformatf("TAG_COUNT %0d before its clear, planned 1", count_value));
    clear_count(CNT_TAG, 32'h0000_0000);
    read_count(CNT_TAG);
    read_count(CNT_DROP);

    // Block 6 dropped and block 5's stray stream after the clears
    wait (bursts_played == bursts_posted);
    drain();
    read_all_counts("pass-1 traffic");
    if (count_value != 0)
      fail("LOG_DROP_COUNT counted in pass 1");
    check_blocks(6, 0);
  endtask

  // A drop and a stray stream in the same cycle, at each offset from the clear of one
  // of their counters
  task automatic clear_port_sweep(int c);
    int other;
    longint start;
    longint event_cycle;
    longint setup;

    other = (c == CNT_DROP) ? CNT_TAG : CNT_DROP;
    for (int k = PORT_LAST; k >= PORT_FIRST; k--) begin
      // Counters above 0 before the clear
      start = cycle + 2;
      drive_drops(start, 8, 3, 1);
      drive_strays(start + 1, 1, 1);
      wait_cycle(start + 40);

      apb_idle();
      @(posedge pclk);
      event_cycle = cycle + k;
      drive_drops((k > 4) ? event_cycle - 3 : cycle + 1, 64, (k > 4) ? 3 : int'(event_cycle - cycle - 1), 1);
      drive_strays(event_cycle, 1, 1);
      clear_count(c, clear_data(k));
      setup = xfer_setup;
      wait_cycle(event_cycle + EVENT_SLACK + 2);
      read_count(c, 1'b0);
      sweep_add(int'(event_cycle - setup), count_value);
    end
    sweep_settle(c);
    read_count(other);
    sweep_check(c, 1);
  endtask

  // Blocks in full mode whose streams never come, abandoned at their cycle 1280.
  // Block 2 is dropped, which leaves room for the clear.
  task automatic clear_abandon_traffic();
    int first;
    longint start;

    for (int v = 0; v < 4; v++)
      plan(v, S_NONE, 0);
    first = nblk;
    start_burst(QAM64, 0, 3, 2 * 256 + 100, 3);
    wait (nblk > first);
    start = blk[first].c0;

    // Two abandoned, then cleared while block 3 waits for its deadline
    wait_cycle(start + DEADLINE + 256 + 40);
    read_count(CNT_ABANDON);
    if (count_value != 2)
      fail($sformatf("ABANDON_COUNT %0d before its clear, planned 2", count_value));
    clear_count(CNT_ABANDON, 32'hFFFF_FFFF);
    read_count(CNT_ABANDON);
    drain();
    read_all_counts("abandoned blocks");
  endtask

  // Streams cut by a stray dec_sob: the block is abandoned and TAG counts the stray in
  // the same cycle, at each offset from the clear of one of the two counters
  task automatic clear_cut_sweep(int c);
    int other;
    int first;
    int k;
    longint event_cycle;
    longint setup;

    other = (c == CNT_ABANDON) ? CNT_TAG : CNT_ABANDON;
    default_lat = 10;
    first = nblk;
    start_burst(QAM64, 0, CUT_LAST - CUT_FIRST);
    k = CUT_LAST;
    for (int b = first; b <= first + CUT_LAST - CUT_FIRST; b++) begin
      wait_stream(b);
      apb_idle();
      @(posedge pclk);
      event_cycle = cycle + k;
      if (blk[b].acc != ACC_RUN || event_cycle + EVENT_SLACK > blk[b].stream_first + 255) begin
        fail($sformatf("bench plan: stream of %s is not running for the cut", blk_name(b)));
        continue;
      end
      drive_strays(event_cycle, 1, 1);
      clear_count(c, clear_data(k));
      setup = xfer_setup;
      wait_cycle(event_cycle + 40);
      read_count(c, 1'b0);
      sweep_add(int'(event_cycle - setup), count_value);
      k--;
    end
    drain();
    default_lat = 40;
    sweep_settle(c);
    read_count(other);
    sweep_check(c, 1);
  endtask

  // Log full: every logged block loses its entries, cleared between two of them
  task automatic clear_log_traffic();
    int first;

    play_burst(QAM64, 0, 23);

    // Blocks 0 to 7 fill the log, 8, 9 and 11 lose theirs, 10 has no stream
    plan(10, S_NONE, 0);
    first = nblk;
    start_burst(QAM64, 0, 11);
    wait (nblk > first + 9 && blk[first + 9].eq2_seen);
    wait_cycle(blk[first + 9].eq2_sob + 100);
    read_count(CNT_LOG_DROP);
    if (count_value != 2 * LOG_ENTRIES)
      fail($sformatf("LOG_DROP_COUNT %0d before its clear, planned %0d", count_value, 2 * LOG_ENTRIES));
    clear_count(CNT_LOG_DROP, 32'hFFFF_FFFF);
    read_count(CNT_LOG_DROP);
    drain();
    read_all_counts("log full");
    if (count_value != LOG_ENTRIES)
      fail($sformatf("LOG_DROP_COUNT %0d after its clear, planned %0d", count_value, LOG_ENTRIES));
  endtask

  // A block's entries lost at offsets around the clear of LOG_DROP_COUNT. The offset
  // is set by the pclk edge on which the clear starts, so the blocks come in pairs,
  // each pair one clk cycle later against pclk than the one before, which reaches
  // every offset within a pclk period at any clk period. The second block of a pair is
  // not cleared, so that the counter holds its entries before the next clear.
  task automatic clear_log_sweep(int blocks);
    int first;
    int pclk_cycles;
    int pair_gap;
    longint last_beat;
    longint setup;

    first = nblk;
    pclk_cycles = $rtoi(10.0 / period_ns + 0.5);
    pair_gap = ((1 - (2 * 256 + 32)) % pclk_cycles + pclk_cycles) % pclk_cycles;
    fork
      for (int pair = 0; pair < blocks / 2; pair++) begin
        play_burst(QAM64, 0, 1);
        repeat (pair_gap) @(negedge clk);
      end
    join_none
    for (int b = first; b < first + blocks; b += 2) begin
      wait_stream(b);
      last_beat = blk[b].stream_first + 255;
      apb_idle();
      wait_cycle(last_beat - LOG_SWEEP_TOP - 11);
      @(posedge pclk);
      clear_count(CNT_LOG_DROP, clear_data(b));
      setup = xfer_setup;
      wait (blk[b].eq2_seen);
      wait_cycle(blk[b].eq2_sob + 4);
      read_count(CNT_LOG_DROP, 1'b0);
      sweep_add(int'(last_beat - setup), count_value);
    end
    drain();
    sweep_settle(CNT_LOG_DROP);
    sweep_check(CNT_LOG_DROP, LOG_ENTRIES);
  endtask

  // DROP and TAG at 0xFFFF: a drop and a stray stream in every cycle. The strays go on
  // after the drops, and the event flag is read where only one saturated counter steps.
  task automatic clear_saturation();
    localparam int EVENTS = 65535 + 256;
    localparam int STRAYS = EVENTS + 768;
    longint start;
    int low;
    int high;

    start = cycle + 4;
    drive_drops(start, 1, 1, EVENTS);
    drive_strays(start, 1, STRAYS);
    note($sformatf("a drop and a stray stream in each of %0d cycles, strays for %0d more", EVENTS, STRAYS - EVENTS));
    wait_cycle(start + 65535 + 64);
    read_count(CNT_DROP);
    read_count(CNT_TAG);
    if (count_value != 65535)
      fail("TAG_COUNT not saturated");

    // DROP at 0xFFFF with nothing more to count
    wait_cycle(start + EVENTS + EVENT_SLACK + 2);
    read_count(CNT_DROP);
    if (count_value != 65535)
      fail("DROP_COUNT not saturated");

    // Event flag: only TAG_COUNT steps now, at 0xFFFF, so the second of two reads in a
    // row sees a step of a saturated counter
    flag_expect(1'b1, "with both counters at 0xFFFF and strays in every cycle");
    flag_expect(1'b1, "again, with only TAG_COUNT stepping at 0xFFFF since the read before");
    read_count(CNT_TAG);
    if (count_value != 65535)
      fail("TAG_COUNT left 0xFFFF while it stepped");

    // TAG cleared at 0xFFFF while strays still come in every cycle
    if (cycle + 60 > start + STRAYS)
      fail("bench plan: the strays end before the clear of TAG_COUNT");
    clear_count(CNT_TAG, 32'h0000_0000);
    wait_cycle(start + STRAYS + EVENT_SLACK + 2);
    read_count(CNT_TAG, 1'b0);
    count_range(CNT_TAG, xfer_setup, cycle, low, high);
    note($sformatf("TAG_COUNT %0d after a clear at 0xFFFF with strays running (model %0d to %0d)", count_value,
                   low, high));

    // Event flag: one drop with DROP_COUNT at 0xFFFF and nothing else counting sets it,
    // and the counter stays at 0xFFFF
    flag_expect(1'b1, "after the strays ended");
    flag_expect(1'b0, "with no event since the read before");
    flag_cause(CNT_DROP);
    read_count(CNT_DROP);
    if (count_value != 65535)
      fail("DROP_COUNT left 0xFFFF after a drop at saturation");
    flag_expect(1'b1, "after one drop with DROP_COUNT at 0xFFFF");
    flag_expect(1'b0, "after the read that returned the drop at saturation");

    // DROP cleared at 0xFFFF with nothing more to count
    clear_count(CNT_DROP, 32'hFFFF_FFFF);
    read_count(CNT_DROP);
    clear_count(CNT_TAG, 32'hFFFF_FFFF);
    read_all_counts("saturation");
    flag_expect(1'b0, "after the clears at saturation");
  endtask

  // Clears during rst_n, and in the first cycles after it, with drops and strays
  // running across the reset
  task automatic clear_core_reset();
    longint reset_from;
    longint rise;
    longint traffic;
    realtime rise_ns;
    bit done;
    int refusals;

    // Something to clear
    drive_drops(cycle + 2, 8, 3, 1);
    drive_strays(cycle + 3, 1, 1);
    wait_cycle(cycle + 40);
    read_count(CNT_DROP);
    read_count(CNT_TAG);

    // Clears during the reset end at once with PSLVERR; the APB registers stay
    #0.37;
    rst_n = 1'b0;
    note("rst_n asserted");
    reset_from = cycle;
    #40.0;
    for (int c = 0; c < 4; c++) begin
      apb_access(1'b1, count_addr(c), clear_data(c + 1));
      if (!apb_err || apb_waits > 1)
        fail($sformatf("clear of %s during rst_n: pslverr %b after %0d wait states", count_name(c), apb_err,
                       apb_waits));
    end
    apb_read(A_CTRL, 32'(PASS1));
    apb_read(A_LOG_CTRL, 32'd1);

    // Drops and strays from inside the reset to well after it
    traffic = cycle + 2;
    drive_drops(traffic, 24, 4, 40, 1'b0);
    drive_strays(traffic + 1, 8, 120, 1'b0);
    #(RESET_NS * 1.0 + 80.0);
    rst_n = 1'b1;
    rise = cycle;
    rise_ns = $realtime;
    note("rst_n released");

    // The core admits blocks once it has taken the configuration again, and judges
    // streams once its reset has ended
    add_pattern(CNT_DROP, traffic + 4, 24, 40, rise, rise + 250, 1'b0);
    add_pattern(CNT_DROP, traffic + 4, 24, 40, rise + 251, traffic + 4 + 40 * 24, 1'b1);
    add_pattern(CNT_TAG, traffic + 1, 8, 120, rise - 4, rise + 16, 1'b0);
    add_pattern(CNT_TAG, traffic + 1, 8, 120, rise + 17, traffic + 1 + 120 * 8, 1'b1);

    // Clear in the first pclk cycle after the reset, again until the APB side sees the
    // core out of reset
    done = 1'b0;
    refusals = 0;
    while (!done) begin
      apb_access(1'b1, A_DROP, 32'hFFFF_FFFF);
      refusals += apb_err;
      if (!apb_err) begin
        clear_from[CNT_DROP] = xfer_setup;
        clear_to[CNT_DROP] = cycle;
        done = 1'b1;
      end else if ($realtime > rise_ns + 12 * 10.0) begin
        fail("clears of DROP_COUNT still refused 12 pclk cycles after rst_n rose");
        done = 1'b1;
      end
    end
    note($sformatf("first clear after rst_n done %0d clk cycles after the release, after %0d refused", cycle - rise,
                   refusals));
    clear_count(CNT_TAG, 32'h0000_0000);
    wait_cycle(traffic + 40 * 24 + EVENT_SLACK);
    read_count(CNT_DROP, 1'b0);
    note($sformatf("DROP_COUNT %0d after the clear that followed rst_n", count_value));
    read_count(CNT_TAG, 1'b0);
    note($sformatf("TAG_COUNT %0d after the clear that followed rst_n", count_value));
    clear_count(CNT_DROP, 32'h0000_0000);
    clear_count(CNT_TAG, 32'h0000_0000);
    read_all_counts("after rst_n");
  endtask

  // rst_n asserted in each cycle of a clear's handshake
  task automatic clear_core_reset_sweep(int step);
    longint posted;
    longint span;
    longint fall_edge;
    longint done_edge;
    realtime stop;
    bit refused;
    int refusals;
    int late;
    longint ticket;

    // Length of one clear in clk cycles
    posted = cycle;
    clear_count(CNT_TAG, 32'd0);
    span = cycle - posted + 2;
    note($sformatf("sweeping rst_n over %0d clk cycles of a clear", span));
    refusals = 0;
    late = 0;

    for (int offset = 0; offset < span; offset += step) begin
      drive_strays(cycle + 2, 1, 1);
      wait_cycle(cycle + 30);
      read_count(CNT_TAG);
      if (count_value == 0)
        fail("TAG_COUNT is 0 before the clear that rst_n meets");

      apb_post(1'b1, A_TAG, clear_data(offset));
      ticket = apb_posted;
      wait (apb_phase == 1);
      repeat (offset) @(negedge clk);
      #0.13;
      rst_n = 1'b0;
      fall_edge = pcycle;
      fork
        begin
          #(RESET_NS * 1.0);
          rst_n = 1'b1;
        end
      join_none

      // Leave the time slot before anything waits on rst_n, or the simulator can miss
      // the falling edge in the model
      #1.0;
      wait (served_seen >= ticket);
      done_edge = served_edge;

      // The APB side sees the core reset through its synchronizer, three pclk edges at most
      refusals += apb_err;
      late += (!apb_err && done_edge > fall_edge);
      if (!apb_err && done_edge > fall_edge + 3)
        fail($sformatf("clear met by rst_n at offset %0d ended without PSLVERR %0d pclk edges after the reset",
                       offset, done_edge - fall_edge));
      wait (rst_n == 1'b1);

      // Cleared by the reset either way
      stop = $realtime + 12 * 10.0;
      refused = 1'b1;
      while (refused && $realtime <= stop) begin
        apb_access(1'b0, A_TAG, 32'd0);
        refused = apb_err;
      end
      if (refused)
        fail("TAG_COUNT reads still refused 12 pclk cycles after the reset");
      else if (apb_rdata != 32'd0)
        fail($sformatf("TAG_COUNT %h after a reset that met its clear at offset %0d", apb_rdata, offset));
    end
    note($sformatf("rst_n sweep: %0d clears ended with PSLVERR, %0d completed within three pclk edges of the reset",
                   refusals, late));
    read_all_counts("rst_n sweep");
  endtask

  // Clears across presetn: one waits for the APB side, one starts in the first cycle
  // after the reset
  task automatic clear_apb_reset();
    drive_drops(cycle + 2, 8, 3, 1);
    drive_strays(cycle + 3, 1, 1);
    wait_cycle(cycle + 40);
    read_count(CNT_DROP);
    read_count(CNT_TAG);

    fork
      pulse_presetn();
      begin
        #40.0;
        apb_access(1'b1, A_DROP, 32'hFFFF_FFFF, 1'b1);
        if (apb_err)
          fail("clear of DROP_COUNT across presetn ended with PSLVERR");
        if (!presetn)
          fail("clear of DROP_COUNT across presetn finished before the reset ended");
        clear_from[CNT_DROP] = xfer_setup;
        clear_to[CNT_DROP] = cycle;
        note($sformatf("clear across presetn done after %0d wait states", apb_waits));
      end
    join
    read_count(CNT_DROP);
    read_count(CNT_TAG);

    // presetn alone again, then a clear in its first cycle
    #0.173;
    presetn = 1'b0;
    #(RESET_NS * 1.0);
    presetn = 1'b1;
    clear_count(CNT_TAG, 32'h0000_0000);
    apb_read(A_CTRL, 32'd0);
    read_all_counts("after presetn");
  endtask

  // presetn asserted in each cycle of a clear's handshake: the clear takes effect or not
  task automatic clear_apb_reset_sweep(int step);
    longint span;
    longint posted;
    int held;
    bit aborted;
    int taken;
    int kept;

    posted = cycle;
    clear_count(CNT_TAG, 32'd0);
    span = cycle - posted + 12;
    note($sformatf("sweeping presetn over %0d clk cycles of a clear", span));
    taken = 0;
    kept = 0;

    for (int offset = 0; offset < span; offset += step) begin
      drive_strays(cycle + 2, 1, 1);
      wait_cycle(cycle + 30);
      read_count(CNT_TAG);
      held = count_value;

      apb_post(1'b1, A_TAG, clear_data(offset));
      wait (apb_phase == 1);
      posted = cycle;
      repeat (offset) @(negedge clk);
      #0.173;
      presetn = 1'b0;
      #(RESET_NS * 1.0);
      presetn = 1'b1;
      apb_idle();
      aborted = apb_aborted;
      if (!aborted && apb_err)
        fail($sformatf("clear met by presetn at offset %0d ended with PSLVERR", offset));

      // A clear that completed took effect; one cut by the reset may or may not have
      apb_access(1'b0, A_TAG, 32'd0);
      if (apb_err)
        fail("TAG_COUNT read after presetn refused");
      else if (apb_rdata != 32'd0 && (apb_rdata != 32'(held) || !aborted))
        fail($sformatf("TAG_COUNT %0d after presetn met its clear at offset %0d, expected 0 or %0d", apb_rdata,
                       offset, held));
      if (apb_rdata == 32'd0) begin
        clear_from[CNT_TAG] = posted;
        clear_to[CNT_TAG] = cycle;
      end
      if (aborted && apb_rdata == 32'd0)
        taken++;
      else if (aborted)
        kept++;
    end
    note($sformatf("presetn sweep: of the clears cut by the reset, %0d took effect and %0d did not", taken, kept));
    read_all_counts("presetn sweep");
  endtask

  task automatic run_clear();
    load_set(QAM64);
    count_watch = 1'b1;
    clear_idle();

    // Pass 1: drops and strays
    set_mode(PASS1);
    clear_pass1_traffic();
    clear_port_sweep(CNT_DROP);
    clear_port_sweep(CNT_TAG);
    read_all_counts("port sweeps");

    // Full mode without streams: abandoned blocks
    set_mode(FULL);
    clear_abandon_traffic();
    clear_cut_sweep(CNT_ABANDON);
    clear_cut_sweep(CNT_TAG);
    read_all_counts("cut sweeps");

    // Full mode with the log full
    set_mode(IDLE);
    basis_load();
    set_log(1);
    set_mode(FULL);
    clear_log_traffic();
    clear_log_sweep(32);
    read_all_counts("log sweep");
    check_log();

    // Saturation in pass 1
    set_mode(PASS1);
    clear_saturation();

    // Resets
    clear_core_reset();
    clear_core_reset_sweep(1);
    set_mode(PASS1);
    clear_apb_reset();
    clear_apb_reset_sweep(3);
  endtask

  // ---------------------------------------------------------------------------
  // Event flag, STATUS[3]. Every STATUS read of every run is judged by the flag's model
  // (pnt_tb_model.sv); the tasks here also say what each read must return where the
  // ports decide it.

  bit flag_value = 1'b0;

  // Read STATUS; the flag must read v
  task automatic flag_expect(bit v, string what);
    apb_access(1'b0, A_STATUS, 32'd0);
    flag_value = apb_rdata[3];
    if (apb_aborted)
      fail($sformatf("STATUS read %s aborted", what));
    else if (apb_err)
      fail($sformatf("STATUS read %s: unexpected PSLVERR", what));
    else if (apb_rdata[3] !== v)
      fail($sformatf("EVENT reads %0d %s, expected %0d (STATUS %h)", apb_rdata[3], what, v, apb_rdata));
  endtask

  // Read STATUS; the model alone judges the flag
  task automatic flag_poll();
    apb_access(1'b0, A_STATUS, 32'd0);
    flag_value = apb_rdata[3];
    if (!apb_aborted && apb_err)
      fail("STATUS read: unexpected PSLVERR");
  endtask

  // One event of a drop or a stray stream from the ports, counted well before the return
  task automatic flag_cause(int c);
    if (c == CNT_DROP)
      drive_drops(cycle + 2, 8, 3, 1);
    else
      drive_strays(cycle + 2, 1, 1);
    wait_cycle(cycle + 40);
  endtask

  // The first STATUS read after a reset: PSLVERR is allowed for 8 pclk cycles, then the
  // flag must read v
  task automatic flag_after_reset(bit v, string which);
    realtime stop;
    int refused;

    stop = $realtime + 12 * 10.0;
    refused = 0;
    forever begin
      apb_access(1'b0, A_STATUS, 32'd0);
      if (!apb_err) begin
        if (apb_rdata[3] !== v)
          fail($sformatf("EVENT reads %0d in the first STATUS read after %s, expected %0d", apb_rdata[3], which, v));
        break;
      end
      refused++;
      if ($realtime > stop) begin
        fail($sformatf("STATUS reads still refused 12 pclk cycles after %s", which));
        break;
      end
    end
    note($sformatf("first STATUS read after %s: EVENT %0d, after %0d refused", which, apb_rdata[3], refused));
  endtask

  // Offsets of the event from the post of a STATUS read, in clk cycles; its setup
  // phase starts about 11 cycles after the post
  localparam int FLAG_FIRST = 12;
  localparam int FLAG_LAST = 34;

  // An event at each offset from a STATUS read, one read after another: an event before
  // the read's take shows in that read and not the next, one in the take's own cycle or
  // after it shows only in the next read. Both must be seen at neighbouring offsets, and
  // neither 1 in both reads nor 0 in both. The core takes the read a fixed number of clk
  // cycles after the setup while the phase of pclk against clk holds; that phase drifts
  // (by 1 ps per pclk cycle at 909 ps, 4 ps at 833 ps), so the sweep runs once with
  // rising offsets and once with falling ones: a shift of the take by one cycle during a
  // sweep can skip the offset that meets the take in one direction but not in both.
  task automatic flag_sweep(int c, bit rising);
    longint event_cycle;
    longint setup;
    bit first_read;
    int before_top;
    int after_low;
    int offset;
    int k;
    int seen;
    int wrong;

    flag_poll();
    before_top = -(1 << 30);
    after_low = 1 << 30;
    seen = 0;
    wrong = 0;
    for (int n = 0; n <= FLAG_LAST - FLAG_FIRST; n++) begin
      k = rising ? FLAG_FIRST + n : FLAG_LAST - n;
      apb_idle();
      @(posedge pclk);
      event_cycle = cycle + k;
      if (c == CNT_TAG)
        drive_strays(event_cycle, 1, 1);
      else
        drive_drops(event_cycle - 3, 64, 3, 1);
      flag_poll();
      first_read = flag_value;
      setup = apb_setup_cycle;
      offset = int'(event_cycle - setup);
      wait_cycle(event_cycle + EVENT_SLACK + 2);
      flag_poll();
      if (first_read == flag_value) begin
        fail($sformatf("flag sweep of %s at offset %0d: EVENT read %0d and then %0d, expected 1 in exactly one of the two reads",
                       count_name(c), offset, first_read, flag_value));
        wrong++;
      end else if (first_read) begin
        if (offset > before_top)
          before_top = offset;
      end else if (offset < after_low)
        after_low = offset;
      seen++;
    end
    if (wrong != 0)
      fail($sformatf("flag sweep of %s: %0d of %0d offsets gave a wrong pair of reads", count_name(c), wrong, seen));
    else if (before_top == -(1 << 30) || after_low == (1 << 30))
      fail($sformatf("flag sweep of %s: %0d reads, but the event did not fall on both sides of a read", count_name(c),
                     seen));
    else if (before_top >= after_low)
      fail($sformatf("flag sweep of %s: event in the read at offset %0d, after it at offset %0d", count_name(c),
                     before_top, after_low));
    else if (before_top + 1 != after_low)
      fail($sformatf("flag sweep of %s: no offset between %0d and %0d, the read's own cycle was not reached",
                     count_name(c), before_top, after_low));
    else
      note($sformatf("flag sweep of %s (%s offsets): %0d reads, the event in the read up to offset %0d, in the next read from offset %0d",
                     count_name(c), rising ? "rising" : "falling", seen, before_top, after_low));
  endtask

  // Outcomes of a STATUS read held through presetn with the flag set
  localparam int CUT_KEPT = 0;
  localparam int CUT_LOST = 1;
  localparam int CUT_ANSWERED = 2;

  // Hold a STATUS read through presetn, the flag set before it. With early set, presetn
  // falls delay clk cycles after the master starts the setup phase, otherwise in the
  // cycle delay clk cycles after the setup edge. The offset is counted from the setup
  // edge's cycle to the fall's.
  task automatic flag_cut_read(bit early, int delay, output int offset, output int outcome);
    longint setup;
    longint fall;
    bit answered;

    flag_cause(CNT_TAG);
    apb_post(1'b0, A_STATUS, 32'd0, 1'b1);
    wait (apb_phase == 1);
    if (early) begin
      repeat (delay) @(negedge clk);
    end else begin
      @(posedge pclk);
      setup = cycle;
      wait_cycle(setup + delay);
    end
    #0.173;
    presetn = 1'b0;
    fall = cycle;
    #(RESET_NS * 1.0);
    answered = !apb_busy;
    presetn = 1'b1;
    apb_idle();
    offset = int'(fall - apb_setup_cycle);

    // Classify by what came back, then check it against the offset
    outcome = apb_rdata[3] ? CUT_KEPT : CUT_LOST;
    if (answered)
      outcome = CUT_ANSWERED;
    if (apb_aborted || apb_err)
      fail($sformatf("STATUS read held through presetn at offset %0d: aborted %b, pslverr %b", offset,
                     apb_aborted, apb_err));
    else if (answered && !apb_rdata[3])
      fail($sformatf("STATUS read answered before presetn at offset %0d returned EVENT 0", offset));
    else if (offset <= 0 && outcome != CUT_KEPT)
      fail($sformatf("EVENT lost to presetn at offset %0d, before the read could reach the core", offset));
    flag_expect(1'b0, $sformatf("after the read held through presetn at offset %0d", offset));
  endtask

  // presetn at each offset of a held STATUS read, with the flag set: before the core can
  // take the read, around the take, after it and before the answer reaches pclk, and
  // after the answer. The flag must be kept below one offset and lost from the next.
  task automatic flag_apb_reset_sweep();
    int span;
    int offset;
    int outcome;
    int seen [3];
    int low [3];
    int high [3];

    // Time an undisturbed read
    flag_cause(CNT_TAG);
    flag_expect(1'b1, "before the presetn sweep");
    span = int'(cycle - apb_setup_cycle) + 3;
    note($sformatf("sweeping presetn over %0d clk cycles of a STATUS read", span));
    for (int o = 0; o < 3; o++) begin
      seen[o] = 0;
      low[o] = 1 << 30;
      high[o] = -(1 << 30);
    end

    // Sweep the fall from before the setup edge to past the answer
    for (int n = -6; n <= span; n++) begin
      if (n < 0)
        flag_cut_read(1'b1, n + 6, offset, outcome);
      else
        flag_cut_read(1'b0, n, offset, outcome);
      seen[outcome]++;
      if (offset < low[outcome])
        low[outcome] = offset;
      if (offset > high[outcome])
        high[outcome] = offset;
    end

    // Check the order of the outcomes
    if (seen[CUT_KEPT] == 0 || seen[CUT_LOST] == 0)
      fail($sformatf("presetn sweep of STATUS: the flag was kept at %0d offsets and lost at %0d, expected both",
                     seen[CUT_KEPT], seen[CUT_LOST]));
    else if (high[CUT_KEPT] >= low[CUT_LOST] || high[CUT_KEPT] >= low[CUT_ANSWERED])
      fail($sformatf("presetn sweep of STATUS: kept up to offset %0d, but lost from %0d and answered from %0d",
                     high[CUT_KEPT], low[CUT_LOST], low[CUT_ANSWERED]));
    else if (high[CUT_KEPT] + 1 != low[CUT_LOST])
      fail($sformatf("presetn sweep of STATUS: no offset between %0d and %0d, the take's own cycle was not reached",
                     high[CUT_KEPT], low[CUT_LOST]));
    else
      note($sformatf("presetn sweep of STATUS: the flag kept at offsets %0d to %0d, lost from %0d to %0d, answered from %0d to %0d",
                     low[CUT_KEPT], high[CUT_KEPT], low[CUT_LOST], high[CUT_LOST], low[CUT_ANSWERED],
                     high[CUT_ANSWERED]));
  endtask

  // Both resets, as at the start of a run, so that a run that follows another in the
  // same simulation starts as it would alone
  task automatic restart_both(string why);
    apb_idle();
    dec_junk = 1'b0;
    default_lat = 40;
    plan_clear();
    #0.311;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS * 1.0);
    rst_n = 1'b1;
    presetn = 1'b1;
    for (int p = 1; p <= 2; p++) begin
      m_on[p] = 1'b0;
      m_blk[p] = -1;
      blocks_out[p] = 0;
    end
    repeat (10) @(negedge pclk);
    note($sformatf("both resets: %s", why));
  endtask

  task automatic run_flag();
    int first;

    restart_both("start of the event flag's checks");
    apb_read(A_ID, ID_VALUE);
    flag_expect(1'b0, "after both resets with nothing counted");
    flag_expect(1'b0, "again");

    // Each counter's event sets it, and the read returns it and clears it
    set_mode(PASS1);
    flag_cause(CNT_DROP);
    flag_expect(1'b1, "after a dropped block");
    flag_expect(1'b0, "after the read that returned the drop");
    flag_cause(CNT_TAG);
    flag_expect(1'b1, "after a stream with a tag of no waiting block");
    flag_expect(1'b0, "after the read that returned the tag error");
    set_mode(FULL);
    plan(0, S_NONE, 0);
    first = nblk;
    start_burst(QAM64, 0, 0);
    wait (nblk > first);
    wait_cycle(blk[first].c0 + 700);
    flag_expect(1'b0, "with a block waiting for its stream");
    wait_cycle(blk[first].c0 + DEADLINE + 40);
    flag_expect(1'b1, "after a block was abandoned at its deadline");
    flag_expect(1'b0, "after the read that returned the abandoned block");
    read_count(CNT_ABANDON);
    if (count_value != 1)
      fail($sformatf("ABANDON_COUNT %0d after one abandoned block", count_value));
    drain();
    check_blocks(1, 0);
    set_mode(PASS1);

    // An event in the read's own cycle is kept
    flag_sweep(CNT_TAG, 1'b1);
    flag_sweep(CNT_TAG, 1'b0);
    flag_sweep(CNT_DROP, 1'b1);
    flag_sweep(CNT_DROP, 1'b0);

    // Counter clears leave it, set or not; so do counter reads, STATUS writes (refused)
    // and configuration writes
    flag_expect(1'b0, "before the clears");
    for (int c = 0; c < 4; c++)
      clear_count(c, clear_data(c));
    flag_expect(1'b0, "after a clear of each counter with the flag clear");
    flag_cause(CNT_TAG);
    for (int c = 0; c < 4; c++)
      clear_count(c, clear_data(c + 1));
    flag_expect(1'b1, "after a clear of each counter with the flag set");
    flag_expect(1'b0, "after the read that returned it");
    flag_cause(CNT_DROP);
    read_all_counts("flag set");
    apb_write(A_STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write(A_STATUS, 32'h0000_0000, 1'b1);
    set_mode(PASS1);
    set_log(0);
    flag_expect(1'b1, "after counter reads, STATUS writes and configuration writes");
    flag_expect(1'b0, "after the read that returned it");

    // rst_n alone clears it; a STATUS read during rst_n ends with PSLVERR at once
    flag_cause(CNT_TAG);
    #0.37;
    rst_n = 1'b0;
    note("rst_n asserted with the flag set");
    #40.0;
    apb_access(1'b0, A_STATUS, 32'd0);
    if (!apb_err || apb_waits > 1 || apb_rdata !== 32'd0)
      fail($sformatf("STATUS read during rst_n: pslverr %b, data %h after %0d wait states", apb_err, apb_rdata,
                     apb_waits));
    #(RESET_NS * 1.0 - 40.0);
    rst_n = 1'b1;
    flag_after_reset(1'b0, "rst_n alone, with the flag set before it");
    flag_expect(1'b0, "again after rst_n");
    wait_cycle(cycle + 300);
    flag_cause(CNT_TAG);
    flag_expect(1'b1, "after a stray stream once out of rst_n");

    // presetn alone leaves it
    flag_cause(CNT_TAG);
    pulse_presetn();
    flag_after_reset(1'b1, "presetn alone, with the flag set before it");
    flag_expect(1'b0, "after the read that returned it across presetn");
    pulse_presetn();
    flag_after_reset(1'b0, "presetn alone, with the flag clear before it");

    // presetn during a STATUS read held through it
    flag_apb_reset_sweep();

    // Both resets clear it
    set_mode(PASS1);
    flag_cause(CNT_DROP);
    #0.29;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS * 1.0);
    rst_n = 1'b1;
    presetn = 1'b1;
    flag_after_reset(1'b0, "both resets, with the flag set before them");
    apb_read(A_ID, ID_VALUE);
    apb_read(A_CTRL, 32'd0);
    read_all_counts("after both resets");
  endtask
