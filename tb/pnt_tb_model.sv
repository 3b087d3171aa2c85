// Block tracking, output checks and test equalizer

  // Reference vectors, every set at a fixed offset
  localparam int ALL_BLOCKS = 40;
  localparam int LOG_ENTRIES = (K > 4) ? 2 : 1;

  logic [47:0] rx_vec [0:ALL_BLOCKS * 256 + 3 * 32 - 1];
  logic [47:0] eq1_vec [0:ALL_BLOCKS * 256 - 1];
  logic [47:0] eq2_vec [0:ALL_BLOCKS * 256 - 1];
  logic [63:0] log_vec [0:ALL_BLOCKS * 2 - 1];
  logic [63:0] basis_vec [0:511];

  function automatic int set_blocks(int s);
    return (s == QAM64) ? 24 : 8;
  endfunction

  function automatic int set_base(int s);
    return (s == QAM64) ? 0 : ((s == QAM16) ? 24 : 32);
  endfunction

  function automatic int rx_base(int s);
    return set_base(s) * 256 + s * 32;
  endfunction

  function automatic string set_name(int s);
    return (s == QAM64) ? "qam64" : ((s == QAM16) ? "qam16" : "qpsk");
  endfunction

  function automatic bit file_exists(string path);
    int fd;

    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // The pass-1 sets carry no pass-2 or log files
  task automatic do_load_set(int s);
    string dir;
    int nb;
    int last;
    bit full;

    dir = {cases_dir, "/", set_name(s)};
    nb = set_blocks(s);
    full = (s == QAM64);
    if (!file_exists({dir, "/rx.hex"}) || !file_exists({dir, "/eq1.hex"}) ||
        (full && (!file_exists({dir, "/eq2.hex"}) || !file_exists({dir, "/log.hex"})))) begin
      fail($sformatf("missing reference vectors in %s", dir));
      return;
    end

    // Mark the last word of each file so that a short file is seen
    last = rx_base(s) + nb * 256 + 31;
    rx_vec[last] = 48'hBAD0_BAD0_BAD0;
    eq1_vec[set_base(s) * 256 + nb * 256 - 1] = 48'hBAD0_BAD0_BAD0;
    $readmemh({dir, "/rx.hex"}, rx_vec, rx_base(s), last);
    $readmemh({dir, "/eq1.hex"}, eq1_vec, set_base(s) * 256, (set_base(s) + nb) * 256 - 1);
    if (rx_vec[last] == 48'hBAD0_BAD0_BAD0 || eq1_vec[set_base(s) * 256 + nb * 256 - 1] == 48'hBAD0_BAD0_BAD0)
      fail($sformatf("reference vectors in %s are short", dir));
    if (full) begin
      eq2_vec[set_base(s) * 256 + nb * 256 - 1] = 48'hBAD0_BAD0_BAD0;
      log_vec[(set_base(s) + nb) * LOG_ENTRIES - 1] = 64'hBAD0_BAD0_BAD0_BAD0;
      $readmemh({dir, "/eq2.hex"}, eq2_vec, set_base(s) * 256, (set_base(s) + nb) * 256 - 1);
      $readmemh({dir, "/log.hex"}, log_vec, set_base(s) * LOG_ENTRIES, (set_base(s) + nb) * LOG_ENTRIES - 1);
      if (eq2_vec[set_base(s) * 256 + nb * 256 - 1] == 48'hBAD0_BAD0_BAD0 ||
          log_vec[(set_base(s) + nb) * LOG_ENTRIES - 1] == 64'hBAD0_BAD0_BAD0_BAD0)
        fail($sformatf("reference vectors in %s are short", dir));
    end
    note($sformatf("loaded %s, %0d blocks", dir, nb));
  endtask

  task automatic do_load_basis_vectors();
    string path;

    path = $sformatf("%s/basis_k%0d.hex", cases_dir, K);
    if (!file_exists(path)) begin
      fail($sformatf("missing basis table %s", path));
      return;
    end
    basis_vec[511] = 64'hBAD0_BAD0_BAD0_BAD0;
    $readmemh(path, basis_vec);
    if (basis_vec[511] == 64'hBAD0_BAD0_BAD0_BAD0)
      fail($sformatf("basis table %s is short", path));
  endtask

  // Block states
  localparam int B_WAIT = 0;
  localparam int B_EQ1 = 1;
  localparam int B_DROPPED = 2;
  localparam int B_NOADMIT = 3;
  localparam int B_KILLED = 4;
  localparam int B_MISSING = 5;

  // Decision stream plans
  localparam int S_NORMAL = 0;
  localparam int S_NONE = 1;
  localparam int S_WRONG_TAG = 2;
  localparam int S_STRAY = 3;
  localparam int S_EARLY = 4;

  // Stream acceptance as the bench predicts it
  localparam int ACC_NONE = 0;
  localparam int ACC_RUN = 1;
  localparam int ACC_DONE = 2;
  localparam int ACC_LOST = 3;

  // Pass-2 expectation
  localparam int EQ2_NO = 0;
  localparam int EQ2_YES = 1;
  localparam int EQ2_EITHER = 2;

  // Margin between the last beat and the projection result (capture, detector, drain)
  localparam int PROJ_MARGIN = 2 + DET_LATENCY + 16;
  // Latest cycle after a block start at which it can still show output
  localparam int SETTLE = 1700;

  typedef struct {
    int set_id;
    int vec;
    int epoch;
    longint c0;
    int mode;
    bit optional;
    bit drop;
    int state;
    int tag;
    int seq;
    longint eq1_sob;
    longint eq1_end;
    bit eq1_done;
    int eq1_bad;
    int kind;
    int lat;
    int beats;
    int gap_on;
    int gap_off;
    int last_at;
    int acc;
    int acc_beats;
    longint stream_first;
    longint acc_last;
    longint lost_at;
    bit told;
    int eq2;
    bit eq2_seen;
    bit eq2_done;
    longint eq2_sob;
    longint eq2_end;
    int eq2_bad;
  } block_t;

  localparam int MAX_BLOCKS = 200;
  block_t blk [MAX_BLOCKS];
  int nblk = 0;
  logic [47:0] cap1 [MAX_BLOCKS][256];

  // Core state as the bench knows it
  int epoch = 0;
  int seq_next = 0;
  int req_mode = IDLE;
  bit mode_write_busy = 1'b0;
  int mode_write_value = IDLE;
  longint admit_unsure_until = -1;
  int admit_unsure_mode = IDLE;
  longint core_reset_cycle = -100;
  int tag_unmatched = 0;

  // Stream plans for the next blocks of a set, by block index
  int plan_kind [24];
  int plan_lat [24];
  int plan_beats [24];
  int plan_gap_on [24];
  int plan_gap_off [24];
  int plan_last_at [24];
  int default_lat = 40;

  function automatic void plan_clear();
    for (int i = 0; i < 24; i++) begin
      plan_kind[i] = S_NORMAL;
      plan_lat[i] = -1;
      plan_beats[i] = 256;
      plan_gap_on[i] = 1;
      plan_gap_off[i] = 0;
      plan_last_at[i] = -1;
    end
  endfunction

  // last_at holds the stream's last beat back to that cycle of the block (-1: no hold)
  function automatic void plan(int vec, int kind, int lat, int beats = 256, int gap_on = 1, int gap_off = 0,
                               int last_at = -1);
    plan_kind[vec] = kind;
    plan_lat[vec] = lat;
    plan_beats[vec] = beats;
    plan_gap_on[vec] = gap_on;
    plan_gap_off[vec] = gap_off;
    plan_last_at[vec] = last_at;
  endfunction

  function automatic int gidx(int b);
    return set_base(blk[b].set_id) + blk[b].vec;
  endfunction

  // Expected admission of a block starting in this cycle
  function automatic void admission(output int mode, output bit optional);
    mode = req_mode;
    optional = 1'b0;
    if (!rst_n || cycle <= core_reset_cycle + 4) begin
      mode = IDLE;
      return;
    end
    if (cycle <= admit_unsure_until) begin
      mode = admit_unsure_mode;
      optional = 1'b1;
      return;
    end
    if (mode_write_busy && mode_write_value != req_mode)
      fail("bench plan: a block starts while a mode write is in flight");
  endfunction

  function automatic void new_block(int s, int vec, bit drop);
    int mode;
    bit optional;
    int v;

    admission(mode, optional);
    v = vec;
    if (mode == IDLE) begin
      plan_kind[v] = S_NORMAL;
      return;
    end
    if (nblk == MAX_BLOCKS) begin
      fail("bench: block table full");
      return;
    end
    blk[nblk].set_id = s;
    blk[nblk].vec = vec;
    blk[nblk].epoch = epoch;
    blk[nblk].c0 = cycle;
    blk[nblk].mode = mode;
    blk[nblk].optional = optional;
    blk[nblk].drop = drop;
    blk[nblk].state = B_WAIT;
    blk[nblk].tag = -1;
    blk[nblk].seq = -1;
    blk[nblk].eq1_sob = 0;
    blk[nblk].eq1_end = 0;
    blk[nblk].eq1_done = 1'b0;
    blk[nblk].eq1_bad = 0;
    blk[nblk].kind = plan_kind[v];
    blk[nblk].lat = (plan_lat[v] >= 0) ? plan_lat[v] : default_lat;
    blk[nblk].beats = plan_beats[v];
    blk[nblk].gap_on = plan_gap_on[v];
    blk[nblk].gap_off = plan_gap_off[v];
    blk[nblk].last_at = plan_last_at[v];
    blk[nblk].acc = ACC_NONE;
    blk[nblk].acc_beats = 0;
    blk[nblk].stream_first = 0;
    blk[nblk].acc_last = 0;
    blk[nblk].lost_at = 0;
    blk[nblk].told = 1'b0;
    blk[nblk].eq2 = EQ2_NO;
    blk[nblk].eq2_seen = 1'b0;
    blk[nblk].eq2_done = 1'b0;
    blk[nblk].eq2_sob = 0;
    blk[nblk].eq2_end = 0;
    blk[nblk].eq2_bad = 0;
    plan_kind[v] = S_NORMAL;
    plan_lat[v] = -1;
    plan_beats[v] = 256;
    plan_gap_on[v] = 1;
    plan_gap_off[v] = 0;
    plan_last_at[v] = -1;
    nblk++;
  endfunction

  function automatic string blk_name(int b);
    return $sformatf("%s block %0d (sent in cycle %0d)", set_name(blk[b].set_id), blk[b].vec, blk[b].c0);
  endfunction

  // Sample input player
  bit rx_busy = 1'b0;
  bit rx_stop = 1'b0;
  int rx_word = -1;
  realtime first_sob_ns = 0;
  realtime rx_end_ns = 0;
  longint last_c0 = 0;
  longint first_c0 = -1;

  // Bursts are queued and played by one process. A burst is blocks b0 to b1 of a set
  // with its postamble; rx_valid may be held low for gap_len cycles from word gap_word
  // (counted from the set's start).
  typedef struct {
    int set_id;
    int b0;
    int b1;
    int gap_word;
    int gap_len;
  } burst_t;

  burst_t burst_queue [$];
  int bursts_posted = 0;
  int bursts_played = 0;

  initial begin : rx_player
    burst_t burst;
    int first;
    int last;
    bit valid;
    bit sob;
    bit drop;

    forever begin
      wait (burst_queue.size() > 0);
      burst = burst_queue.pop_front();
      rx_busy = 1'b1;
      rx_stop = 1'b0;
      first = burst.b0 * 256;
      last = (burst.b1 + 1) * 256 + 31;
      note($sformatf("burst %s blocks %0d to %0d", set_name(burst.set_id), burst.b0, burst.b1));
      for (int w = first; w <= last; w++) begin
        @(negedge clk);
        if (rx_stop)
          break;
        valid = !(burst.gap_word >= 0 && w >= burst.gap_word && w < burst.gap_word + burst.gap_len);
        sob = (w % 256 == 0) && (w <= burst.b1 * 256);
        rx_valid = valid;
        rx_sob = valid && sob;
        rx_data = valid ? rx_vec[rx_base(burst.set_id) + w] : 48'd0;
        rx_word = w;
        if (w == last)
          rx_end_ns = $realtime;
        if (valid && sob) begin
          // A gap in cycles 0 to 287 of a block drops it
          drop = burst.gap_word >= 0 && burst.gap_word < w + 288 && burst.gap_word + burst.gap_len > w;
          new_block(burst.set_id, w / 256, drop);
          last_c0 = cycle;
          if (first_c0 < 0) begin
            first_c0 = cycle;
            first_sob_ns = $realtime;
          end
        end
      end
      @(negedge clk);
      rx_valid = 1'b0;
      rx_sob = 1'b0;
      rx_data = 48'd0;
      rx_word = -1;
      bursts_played++;
      rx_busy = burst_queue.size() > 0;
    end
  end

  function automatic void start_burst(int s, int b0, int b1, int gap_word = -1, int gap_len = 0);
    burst_t burst;

    burst.set_id = s;
    burst.b0 = b0;
    burst.b1 = b1;
    burst.gap_word = gap_word;
    burst.gap_len = gap_len;
    burst_queue.push_back(burst);
    bursts_posted++;
    rx_busy = 1'b1;
  endfunction

  task automatic play_burst(int s, int b0, int b1, int gap_word = -1, int gap_len = 0);
    int ticket;

    start_burst(s, b0, b1, gap_word, gap_len);
    ticket = bursts_posted;
    while (bursts_played < ticket)
      @(bursts_played);
  endtask

  // Wait until the player drives word w of its set
  task automatic wait_word(int w);
    while (rx_word != w)
      @(negedge clk);
  endtask

  // Output monitors, one per pass
  bit mon_on = 1'b0;
  bit m_on [1:2];
  int m_blk [1:2];
  int m_count [1:2];
  longint m_sob [1:2];
  logic [2:0] m_tag [1:2];
  int m_gaps [1:2];
  int m_bad [1:2];
  int worst_block_cycles = 0;
  int worst_latency = 0;
  longint last_eq2_end = 0;
  realtime first_eq1_ns = 0;
  realtime last_eq2_ns = 0;
  int blocks_out [1:2];

  // Log bookkeeping
  logic [63:0] exp_log [$];
  int exp_log_drop = 0;
  int log_interval = 0;
  int proj_count = 0;

  function automatic void log_push(int b);
    logic [63:0] entry;

    if (exp_log.size() + LOG_ENTRIES > 64) begin
      exp_log_drop += LOG_ENTRIES;
      flag_event(cycle - 64, cycle + 3);
      return;
    end
    for (int e = 0; e < LOG_ENTRIES; e++) begin
      entry = log_vec[gidx(b) * LOG_ENTRIES + e];
      entry[15:0] = {e[0], blk[b].seq[14:0]};
      exp_log.push_back(entry);
    end
  endfunction

  // Buffer ownership at the start of block x, from what the ports have shown
  function automatic bit busy_certain(int y, longint t);
    // Pass 1 reads the buffer at most a few cycles ahead of eq1
    if (blk[y].mode == PASS1)
      return t <= blk[y].eq1_end - 40;
    if (blk[y].eq2 == EQ2_YES)
      return !blk[y].eq2_seen || t <= blk[y].eq2_sob;
    return !blk[y].eq1_done || t <= blk[y].eq1_end;
  endfunction

  function automatic bit free_certain(int y, longint t);
    if (blk[y].mode == PASS1)
      return blk[y].eq1_done && t > blk[y].eq1_end;
    if (blk[y].eq2_done)
      return t > blk[y].eq2_end;
    if (blk[y].acc == ACC_LOST && blk[y].lost_at + 40 < t)
      return 1'b1;
    return t > blk[y].c0 + DEADLINE + 40;
  endfunction

  function automatic void check_tag(int x);
    int t;
    bit held;
    bit unknown;
    longint t0;

    t = blk[x].tag;
    t0 = blk[x].c0;
    if (t > 5) begin
      fail($sformatf("%s has tag %0d, no such buffer", blk_name(x), t));
      return;
    end
    unknown = 1'b0;
    for (int y = 0; y < x; y++) begin
      if (blk[y].epoch != blk[x].epoch || blk[y].c0 >= t0)
        continue;
      if (blk[y].state == B_DROPPED && t0 <= blk[y].c0 + 320)
        unknown = 1'b1;
      if (blk[y].state == B_EQ1 && blk[y].tag == t && busy_certain(y, t0))
        fail($sformatf("%s took buffer %0d, still held by %s", blk_name(x), t, blk_name(y)));
    end
    if (unknown)
      return;
    for (int u = 0; u < t; u++) begin
      held = 1'b0;
      for (int y = 0; y < x; y++)
        if (blk[y].epoch == blk[x].epoch && blk[y].c0 < t0 && blk[y].state == B_EQ1 &&
            blk[y].tag == u && !free_certain(y, t0))
          held = 1'b1;
      if (!held)
        fail($sformatf("%s took buffer %0d while buffer %0d was free", blk_name(x), t, u));
    end
  endfunction

  // Test equalizer queue
  int fde_q [$];
  int fde_cur = -1;
  int fde_beat = 0;
  int fde_phase = 0;
  int acc_cur = -1;
  bit dec_junk = 1'b0;

  function automatic int identify_eq1(logic [2:0] tag, logic [47:0] data);
    int match;
    int b;
    int latency;

    match = -1;
    for (int i = 0; i < nblk; i++)
      if (blk[i].epoch == epoch && blk[i].state == B_WAIT && blk[i].c0 < cycle &&
          eq1_vec[gidx(i) * 256] === data) begin
        match = i;
        break;
      end
    if (match < 0) begin
      // Fall back to order so that the rest of the block is still compared
      for (int i = 0; i < nblk; i++)
        if (blk[i].epoch == epoch && blk[i].state == B_WAIT && !blk[i].drop && blk[i].c0 < cycle) begin
          match = i;
          break;
        end
      if (match < 0) begin
        fail($sformatf("eq1 block with tag %0d and first pair %h matches no block in flight", tag, data));
        return -1;
      end
      fail($sformatf("eq1 block with tag %0d: first pair %h matches no block, expected %h of %s",
                     tag, data, eq1_vec[gidx(match) * 256], blk_name(match)));
    end

    // Blocks skipped before it
    for (int i = 0; i < match; i++) begin
      if (blk[i].epoch != epoch || blk[i].state != B_WAIT)
        continue;
      if (blk[i].drop) begin
        blk[i].state = B_DROPPED;
        blk[i].seq = seq_next++;
        note($sformatf("%s dropped as expected", blk_name(i)));
      end else if (blk[i].optional) begin
        blk[i].state = B_NOADMIT;
        note($sformatf("%s not admitted (either outcome allowed)", blk_name(i)));
      end else begin
        blk[i].state = B_MISSING;
        fail($sformatf("%s never appeared on eq1", blk_name(i)));
      end
    end

    b = match;
    if (blk[b].drop)
      fail($sformatf("%s should have been dropped but appeared on eq1", blk_name(b)));
    blk[b].state = B_EQ1;
    blk[b].tag = tag;
    blk[b].seq = seq_next++;
    blk[b].eq1_sob = cycle;
    if (first_eq1_ns == 0)
      first_eq1_ns = $realtime;
    latency = int'(cycle - blk[b].c0);
    if (latency > worst_latency)
      worst_latency = latency;
    if (latency > MAX_LATENCY)
      fail($sformatf("%s: eq1_sob %0d cycles after rx_sob, limit %0d", blk_name(b), latency, MAX_LATENCY));
    check_tag(b);
    if ((blk[b].mode == FULL && blk[b].kind != S_NONE) || blk[b].kind == S_STRAY)
      fde_q.push_back(b);
    return b;
  endfunction

  function automatic int identify_eq2(logic [2:0] tag, logic [47:0] data);
    int b;

    // The oldest block with this tag whose stream was complete, else any with the tag. A
    // block past its settling time has been abandoned and keeps its tag no longer.
    b = -1;
    for (int i = 0; i < nblk; i++)
      if (blk[i].epoch == epoch && blk[i].state == B_EQ1 && blk[i].mode == FULL && blk[i].eq1_done &&
          !blk[i].eq2_seen && blk[i].tag == tag && blk[i].acc == ACC_DONE && blk[i].eq2 != EQ2_NO &&
          !block_lost(i)) begin
        b = i;
        break;
      end
    if (b < 0)
      for (int i = nblk - 1; i >= 0; i--)
        if (blk[i].epoch == epoch && blk[i].state == B_EQ1 && blk[i].mode == FULL && blk[i].eq1_done &&
            !blk[i].eq2_seen && blk[i].tag == tag) begin
          b = i;
          break;
        end
    if (b < 0) begin
      fail($sformatf("eq2 block with tag %0d: no block with this tag waits for pass 2", tag));
      return -1;
    end
    if (blk[b].acc != ACC_DONE || blk[b].eq2 == EQ2_NO)
      fail($sformatf("eq2 output for %s, whose decision stream was not complete in time", blk_name(b)));
    if (eq2_vec[gidx(b) * 256] !== data)
      fail($sformatf("eq2 first pair %h of %s, expected %h", data, blk_name(b), eq2_vec[gidx(b) * 256]));
    blk[b].eq2_seen = 1'b1;
    blk[b].eq2_sob = cycle;

    // The projection has finished, so the log may have taken the block
    if (log_interval != 0) begin
      if (proj_count % log_interval == 0)
        log_push(b);
      proj_count++;
    end
    return b;
  endfunction

  function automatic void monitor(int p, logic v, logic sob, logic [2:0] tag, logic [47:0] data);
    int b;
    logic [47:0] expected;
    int span;

    if (!mon_on)
      return;

    // Zero when not valid
    if (v !== 1'b1) begin
      if (v !== 1'b0 || sob !== 1'b0 || tag !== 3'd0 || data !== 48'd0)
        fail($sformatf("eq%0d outputs not zero while eq%0d_valid is low (sob %b tag %h data %h)", p, p, sob, tag, data));
      if (m_on[p])
        m_gaps[p]++;
      return;
    end

    // Output cut by a core reset
    if (!rst_n || cycle <= core_reset_cycle + 4) begin
      if (cycle > core_reset_cycle + 4)
        fail($sformatf("eq%0d_valid high while the core is in reset", p));
      m_on[p] = 1'b0;
      return;
    end

    if (sob) begin
      if (m_on[p])
        fail($sformatf("eq%0d_sob after only %0d pairs of the previous block", p, m_count[p]));
      m_on[p] = 1'b1;
      m_count[p] = 0;
      m_sob[p] = cycle;
      m_tag[p] = tag;
      m_gaps[p] = 0;
      m_bad[p] = 0;
      m_blk[p] = (p == 1) ? identify_eq1(tag, data) : identify_eq2(tag, data);
    end else if (!m_on[p]) begin
      fail($sformatf("eq%0d_valid without a block start", p));
      return;
    end
    if (tag !== m_tag[p])
      fail($sformatf("eq%0d_tag changed from %0d to %0d inside a block", p, m_tag[p], tag));

    // Compare with the reference
    b = m_blk[p];
    if (b >= 0) begin
      expected = (p == 1) ? eq1_vec[gidx(b) * 256 + m_count[p]] : eq2_vec[gidx(b) * 256 + m_count[p]];
      if (data !== expected) begin
        m_bad[p]++;
        if (m_bad[p] <= 3)
          fail($sformatf("eq%0d pair %0d of %s: %h, expected %h", p, m_count[p], blk_name(b), data, expected));
      end
      if (p == 1)
        cap1[b][m_count[p]] = data;
    end
    m_count[p]++;

    // End of block
    if (m_count[p] == 256) begin
      m_on[p] = 1'b0;
      span = int'(cycle - m_sob[p]) + 1;
      if (span > worst_block_cycles)
        worst_block_cycles = span;
      if (m_gaps[p] != 0)
        fail($sformatf("eq%0d block took %0d cycles for 256 pairs", p, span));
      if (m_bad[p] != 0)
        fail($sformatf("eq%0d block: %0d of 256 pairs differ from the reference", p, m_bad[p]));
      blocks_out[p]++;
      if (b >= 0) begin
        if (p == 1) begin
          blk[b].eq1_end = cycle;
          blk[b].eq1_done = 1'b1;
          blk[b].eq1_bad = m_bad[p];
          note($sformatf("eq1 %s: tag %0d, latency %0d", blk_name(b), blk[b].tag, blk[b].eq1_sob - blk[b].c0));
        end else begin
          blk[b].eq2_end = cycle;
          blk[b].eq2_done = 1'b1;
          blk[b].eq2_bad = m_bad[p];
          last_eq2_end = cycle;
          last_eq2_ns = $realtime;
          note($sformatf("eq2 %s: tag %0d, %0d cycles after its start", blk_name(b), blk[b].tag, blk[b].eq2_sob - blk[b].c0));
        end
      end
    end
  endfunction

  // Stream bookkeeping: what the block should do with each stream
  function automatic void lose(int b, string why);
    blk[b].acc = ACC_LOST;
    blk[b].eq2 = EQ2_NO;
    blk[b].lost_at = cycle;
    note($sformatf("%s: %s, expected to be abandoned", blk_name(b), why));
  endfunction

  function automatic void stream_start(int t);
    int w;

    if (acc_cur >= 0)
      lose(acc_cur, $sformatf("stream cut after %0d beats by a new dec_sob", blk[acc_cur].acc_beats));
    acc_cur = -1;
    w = -1;
    for (int i = 0; i < nblk; i++)
      if (blk[i].epoch == epoch && blk[i].state == B_EQ1 && blk[i].mode == FULL && blk[i].eq1_done &&
          blk[i].acc == ACC_NONE && blk[i].tag == t && cycle > blk[i].eq1_end && cycle < blk[i].c0 + DEADLINE) begin
        w = i;
        break;
      end
    if (w < 0) begin
      tag_unmatched++;
      flag_event(cycle - 2, cycle + 17);
      note($sformatf("stream with tag %0d names no waiting block, TAG_COUNT expected to count it", t));
      return;
    end
    blk[w].acc = ACC_RUN;
    blk[w].acc_beats = 0;
    blk[w].stream_first = cycle;
    acc_cur = w;
  endfunction

  function automatic void stream_beat();
    int b;

    if (acc_cur < 0)
      return;
    b = acc_cur;
    if (cycle >= blk[b].c0 + DEADLINE) begin
      lose(b, $sformatf("stream past the deadline after %0d beats", blk[b].acc_beats));
      acc_cur = -1;
      return;
    end
    blk[b].acc_beats++;
    if (blk[b].acc_beats == 256) begin
      blk[b].acc = ACC_DONE;
      blk[b].acc_last = cycle;
      acc_cur = -1;
      if (cycle + PROJ_MARGIN < blk[b].c0 + DEADLINE)
        blk[b].eq2 = EQ2_YES;
      else begin
        blk[b].eq2 = EQ2_EITHER;
        note($sformatf("%s: stream ends %0d cycles after the block start, either outcome allowed",
                       blk_name(b), cycle - blk[b].c0));
      end
    end
  endfunction

  function automatic logic [2:0] level(logic [11:0] y);
    logic signed [12:0] shifted;

    shifted = ($signed({y[11], y}) + 13'sd1024) >>> 8;
    if (shifted < 0)
      return 3'd0;
    if (shifted > 7)
      return 3'd7;
    return shifted[2:0];
  endfunction

  function automatic logic [11:0] slice(logic [47:0] pair);
    return {level(pair[47:36]), level(pair[35:24]), level(pair[23:12]), level(pair[11:0])};
  endfunction

  function automatic logic [2:0] send_tag(int b);
    if (blk[b].kind == S_WRONG_TAG) begin
      // The next block's tag: its pass-1 output is still running
      if (b + 1 < nblk && blk[b + 1].state == B_EQ1 && !blk[b + 1].eq1_done)
        return blk[b + 1].tag[2:0];
      return 3'd7;
    end
    return blk[b].tag[2:0];
  endfunction

  function automatic void drive_dec();
    int b;
    longint first_beat;

    dec_valid = 1'b0;
    dec_sob = 1'b0;
    if (dec_junk) begin
      dec_tag = 3'($urandom);
      dec_sym = {16'($urandom), $urandom};
      dec_hard = 12'($urandom);
    end else begin
      dec_tag = 3'd0;
      dec_sym = 48'd0;
      dec_hard = 12'd0;
    end
    if (!rst_n) begin
      fde_cur = -1;
      return;
    end

    // Start the next stream L cycles after the cycle that follows the last eq1 pair,
    // and an early stream with that pair
    if (fde_cur < 0) begin
      while (fde_q.size() > 0 && blk[fde_q[0]].state == B_KILLED)
        void'(fde_q.pop_front());
      if (fde_q.size() > 0) begin
        b = fde_q[0];
        first_beat = blk[b].eq1_sob + 256 + blk[b].lat;
        if (blk[b].kind == S_EARLY)
          first_beat = blk[b].eq1_sob + 255;
        if (cycle >= first_beat) begin
          void'(fde_q.pop_front());
          fde_cur = b;
          fde_beat = 0;
          fde_phase = 0;
          if (cycle > blk[b].eq1_sob + 256 + 400)
            note($sformatf("%s: stream held back by the one before it", blk_name(b)));
        end
      end
    end
    if (fde_cur < 0)
      return;
    b = fde_cur;

    // Hold the last beat
    if (blk[b].last_at >= 0 && fde_beat == blk[b].beats - 1 && cycle < blk[b].c0 + blk[b].last_at)
      return;

    // Gap pattern: gap_on beats, then gap_off idle cycles
    if (blk[b].gap_off > 0) begin
      fde_phase++;
      if (fde_phase > blk[b].gap_on) begin
        if (fde_phase == blk[b].gap_on + blk[b].gap_off)
          fde_phase = 0;
        return;
      end
    end

    dec_valid = 1'b1;
    dec_sob = (fde_beat == 0);
    dec_sym = cap1[b][fde_beat];
    dec_hard = slice(cap1[b][fde_beat]);
    if (fde_beat == 0) begin
      dec_tag = send_tag(b);
      stream_start(dec_tag);
    end else if (!dec_junk) begin
      dec_tag = blk[b].tag[2:0];
    end
    stream_beat();
    fde_beat++;
    if (fde_beat == blk[b].beats)
      fde_cur = -1;
  endfunction

  // Stray stream starts that a run asks for, count of them every cycles apart. Tag 7
  // names no buffer, and a stream in progress is cut.
  longint stray_from = -1;
  int stray_every = 1;
  int stray_count = 0;

  function automatic void drive_stray();
    longint k;

    if (!rst_n || stray_count == 0 || cycle < stray_from)
      return;
    k = cycle - stray_from;
    if (k >= longint'(stray_count) * stray_every) begin
      stray_count = 0;
      return;
    end
    if (k % stray_every != 0)
      return;
    dec_valid = 1'b1;
    dec_sob = 1'b1;
    dec_tag = 3'd7;
    if (acc_cur >= 0)
      lose(acc_cur, "stream cut by a stray dec_sob");
    acc_cur = -1;
  endfunction

  // Transmit pipeline
  logic [255:0] tx_hist [4];
  longint tx_first = -1;
  longint tx_checked = 0;
  int tx_bad = 0;

  function automatic void check_tx();
    logic [255:0] expected;

    if (tx_first < 0 || cycle < tx_first + 2)
      return;
    expected = tx_hist[(cycle - 2) % 4];
    if (tx_out !== expected) begin
      tx_bad++;
      if (tx_bad <= 3)
        fail($sformatf("tx_out is not tx_in of two cycles earlier (bits differ: %h)", tx_out ^ expected));
    end else begin
      tx_checked++;
    end
  endfunction

  function automatic void drive_tx();
    logic [255:0] value;

    for (int i = 0; i < 8; i++)
      value[i * 32 +: 32] = $urandom;
    tx_in = value;
    tx_hist[cycle % 4] = value;
    if (tx_first < 0)
      tx_first = cycle;
  endfunction

  // Every clk cycle: check outputs, then drive inputs for the next edge. The bench
  // works on the falling edge so that no input changes at an edge the design uses,
  // also where a netlist delays its clocks by buffers.
  int passes = 2;

  always @(negedge clk) begin
    // One call for both passes keeps a single copy of the monitor
    for (int p = 1; p <= passes; p++)
      monitor(p, (p == 1) ? eq1_valid : eq2_valid, (p == 1) ? eq1_sob : eq2_sob, (p == 1) ? eq1_tag : eq2_tag,
              (p == 1) ? eq1_data : eq2_data);
    check_tx();
    drive_tx();
    drive_dec();
    drive_stray();
    drain_step();
  end

  // Core reset: blocks in flight vanish without being counted
  always @(negedge rst_n) begin
    // The flag's epoch ends before the blocks in flight are written off
    flag_epoch_end("rst_n fell");
    core_reset_cycle = cycle;
    for (int i = 0; i < nblk; i++)
      if (blk[i].epoch == epoch && (blk[i].state == B_WAIT || blk[i].state == B_EQ1))
        blk[i].state = B_KILLED;
    epoch++;
    m_on[1] = 1'b0;
    m_on[2] = 1'b0;
    fde_q.delete();
    fde_cur = -1;
    acc_cur = -1;
    tag_unmatched = 0;
    seq_next = 0;
    exp_log.delete();
    exp_log_drop = 0;
    proj_count = 0;
  end

  // The configuration reaches the core again some time after it leaves reset
  always @(posedge rst_n) begin
    admit_unsure_until = cycle + 150;
    admit_unsure_mode = req_mode;
  end

  // Block bookkeeping
  function automatic bit block_lost(int b);
    if (blk[b].state != B_EQ1 || blk[b].mode != FULL || !blk[b].eq1_done)
      return 1'b0;
    if (blk[b].acc == ACC_LOST)
      return 1'b1;
    if (blk[b].acc != ACC_DONE)
      return cycle >= blk[b].c0 + DEADLINE;
    return blk[b].eq2 == EQ2_EITHER && !blk[b].eq2_seen && cycle > blk[b].c0 + SETTLE;
  endfunction

  function automatic bit block_settled(int b);
    if (blk[b].epoch != epoch)
      return 1'b1;
    case (blk[b].state)
      B_WAIT: return cycle > blk[b].c0 + 700;
      B_EQ1: begin
        if (!blk[b].eq1_done)
          return 1'b0;
        if (blk[b].mode == PASS1)
          return 1'b1;
        if (blk[b].eq2 == EQ2_YES)
          return blk[b].eq2_done;
        if (blk[b].eq2_seen)
          return blk[b].eq2_done;
        return cycle > blk[b].c0 + SETTLE;
      end
      default: return 1'b1;
    endcase
  endfunction

  // Resolve what the ports can no longer change
  function automatic void resolve_blocks();
    for (int i = 0; i < nblk; i++) begin
      if (blk[i].epoch != epoch)
        continue;
      if (blk[i].state == B_WAIT && cycle > blk[i].c0 + 700) begin
        if (blk[i].drop) begin
          blk[i].state = B_DROPPED;
          blk[i].seq = seq_next++;
          note($sformatf("%s dropped as expected", blk_name(i)));
        end else if (blk[i].optional) begin
          blk[i].state = B_NOADMIT;
          note($sformatf("%s not admitted (either outcome allowed)", blk_name(i)));
        end else begin
          blk[i].state = B_MISSING;
          fail($sformatf("%s never appeared on eq1", blk_name(i)));
        end
      end
      if (blk[i].state == B_EQ1 && blk[i].mode == FULL && blk[i].eq2 == EQ2_YES && !blk[i].eq2_seen &&
          cycle > blk[i].c0 + SETTLE) begin
        fail($sformatf("%s never appeared on eq2", blk_name(i)));
        blk[i].eq2 = EQ2_NO;
        blk[i].acc = ACC_LOST;
      end
      if (blk[i].state == B_EQ1 && blk[i].mode == FULL && blk[i].eq2 == EQ2_EITHER && cycle > blk[i].c0 + SETTLE &&
          !blk[i].told) begin
        note($sformatf("%s: %s", blk_name(i), blk[i].eq2_seen ? "stream taken" : "stream refused"));
        blk[i].told = 1'b1;
      end
    end
  endfunction

  function automatic bit all_settled();
    if (rx_busy || fde_cur >= 0 || fde_q.size() > 0)
      return 1'b0;
    for (int i = 0; i < nblk; i++)
      if (!block_settled(i))
        return 1'b0;
    return 1'b1;
  endfunction

  // Drain requests are served in the clk process: wait until every block has
  // settled and the equalizer is idle, then 64 cycles more, then resolve.
  int drain_state = 0;
  longint drain_stop = 0;
  int drain_extra = 0;

  function automatic void drain_step();
    case (drain_state)
      1: begin
        if (all_settled() || cycle >= drain_stop) begin
          if (!all_settled())
            fail("drain: blocks still in flight at the time limit");
          drain_extra = 64;
          drain_state = 2;
        end
      end
      2: begin
        drain_extra--;
        if (drain_extra == 0) begin
          resolve_blocks();
          drain_state = 0;
        end
      end
      default: ;
    endcase
  endfunction

  task automatic drain(int limit = 4000);
    drain_stop = cycle + limit;
    drain_state = 1;
    wait (drain_state == 0);
  endtask

  function automatic int count_drops();
    int n;

    n = 0;
    for (int i = 0; i < nblk; i++)
      if (blk[i].epoch == epoch && blk[i].state == B_DROPPED)
        n++;
    return n;
  endfunction

  function automatic int count_lost();
    int n;

    n = 0;
    for (int i = 0; i < nblk; i++)
      if (blk[i].epoch == epoch && block_lost(i))
        n++;
    return n;
  endfunction

  function automatic int count_tag();
    return tag_unmatched;
  endfunction

  // ---------------------------------------------------------------------------
  // Event flag, STATUS[3] (version 3)
  //
  // The flag is set in every clk cycle in which one of the four counters takes a step,
  // saturated or not, and a STATUS read that the core takes returns it and clears it; an
  // event in the read's own cycle sets it again. So a read returns 1 exactly when an
  // event fell in the cycles from the previous read's take (included) to its own take
  // (excluded). rst_n clears the flag; presetn and counter clears leave it.
  //
  // The ports show neither the cycle in which the core counts an event nor the one in
  // which it takes a read, only a window of each. The model keeps every STATUS read and
  // every event of a core epoch (from rst_n rising to rst_n falling, or the end of the
  // run) and then asks whether some placing of the takes and events within their windows
  // gives exactly the values read. An event whose window holds a take may fall on either
  // side of it, but it falls once: it shows in that read or in the next, never in both
  // and never in neither. An event that is not sure (the bench does not know whether the
  // core counts it) may also not happen.

  typedef struct {
    longint first;   // window of the first event, in clk cycles
    longint last;
    longint every;   // events of a periodic pattern
    longint count;
    bit sure;
  } flag_event_t;

  typedef struct {
    longint a;       // window of the take
    longint b;
    bit optional;    // cut by presetn: taken or not, value unseen
    bit value;
  } flag_read_t;

  flag_event_t flag_events [$];
  flag_read_t flag_reads [$];
  longint flag_epoch_start = 0;
  int flag_epochs = 0;
  int flag_reads_judged = 0;
  int flag_reads_either = 0;
  int flag_reads_wrong = 0;
  int flag_reads_ignored = 0;
  int flag_states_most = 0;

  // Judging state: each state is the previous take and the events still to be placed
  // (window end and sureness), which the previous reads did not have to take
  longint fs_y [$];
  int fs_off [$];
  int fs_n [$];
  longint fs_pool [$];
  longint fn_y [$];
  int fn_off [$];
  int fn_n [$];
  longint fn_pool [$];
  bit fn_seen [string];

  function automatic void flag_event(longint first, longint last, longint every = 1, longint count = 1,
                                     bit sure = 1'b1);
    flag_event_t entry;

    if (count <= 0)
      return;
    entry.first = first;
    entry.last = last;
    entry.every = (every < 1) ? 1 : every;
    entry.count = count;
    entry.sure = sure;
    flag_events.push_back(entry);
  endfunction

  // A STATUS read that ended without PSLVERR, or one that presetn cut (optional)
  function automatic void flag_read(longint a, longint b, bit value, bit optional = 1'b0);
    flag_read_t entry;

    // A read that started before the core's last reset belongs to an epoch already judged
    if (rst_n !== 1'b1 || a < flag_epoch_start) begin
      flag_reads_ignored++;
      return;
    end
    entry.a = a;
    entry.b = b;
    entry.optional = optional;
    entry.value = value;
    flag_reads.push_back(entry);
  endfunction

  // Events that the block table gives: dropped blocks, and abandoned ones by their cause
  function automatic void flag_block_events();
    longint due;

    for (int i = 0; i < nblk; i++) begin
      if (blk[i].epoch != epoch)
        continue;
      due = blk[i].c0 + DEADLINE;
      if (blk[i].state == B_DROPPED)
        flag_event(blk[i].c0, blk[i].c0 + 320);
      else if (blk[i].state == B_WAIT && blk[i].drop)
        flag_event(blk[i].c0, blk[i].c0 + 320, 1, 1, 1'b0);
      else if (blk[i].state == B_EQ1 && blk[i].mode == FULL && blk[i].eq1_done) begin
        if (blk[i].acc == ACC_LOST)
          flag_event(blk[i].lost_at - 8, blk[i].lost_at + 33);
        else if (blk[i].acc != ACC_DONE) begin
          if (cycle >= due)
            flag_event(due - 8, due + 33);
        end else if (blk[i].eq2 == EQ2_EITHER && !blk[i].eq2_seen && cycle >= due)
          flag_event(due - 8, due + 33, 1, 1, cycle > blk[i].c0 + SETTLE);
      end
    end
  endfunction

  function automatic longint flag_floor(longint a, longint b);
    return (a >= 0) ? a / b : -((b - 1 - a) / b);
  endfunction

  function automatic longint flag_ceil(longint a, longint b);
    return -flag_floor(-a, b);
  endfunction

  function automatic longint flag_max(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint flag_min(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  // Pending events are kept as window end * 2 + sure, in rising order
  function automatic void flag_push_state(longint y, longint pending [$]);
    string key;

    pending.sort();
    key = $sformatf("%0d", y);
    foreach (pending[i])
      key = {key, $sformatf(" %0d", pending[i])};
    if (fn_seen.exists(key))
      return;
    fn_seen[key] = 1'b1;
    fn_y.push_back(y);
    fn_off.push_back(fn_pool.size());
    fn_n.push_back(pending.size());
    foreach (pending[i])
      fn_pool.push_back(pending[i]);
  endfunction

  // From state s (previous take x), a take in cycle y that reads v: whether some placing
  // allows it, and with keep set, every state that it can leave (the events deferred
  // past y). Deferring an event that is not sure costs nothing; of the sure ones that can
  // be deferred, deferring those whose windows end last is best, so the choices are how
  // many of them.
  function automatic bit flag_step(int s, longint y, bit v, ref flag_event_t ev [$], ref int rel [$], input bit keep);
    longint x;
    longint w;
    longint i0;
    longint i1;
    longint j0;
    longint j1;
    longint n_in;
    bit sure_inside;
    longint straddle [$];
    longint sure_l [$];
    longint unsure_l [$];
    longint defer [$];
    flag_event_t e;

    x = fs_y[s];
    n_in = 0;
    sure_inside = 1'b0;
    for (int k = fs_off[s]; k < fs_off[s] + fs_n[s]; k++) begin
      if ((fs_pool[k] >> 1) >= y)
        straddle.push_back(fs_pool[k]);
      else begin
        n_in++;
        if (fs_pool[k][0])
          sure_inside = 1'b1;
      end
    end
    foreach (rel[q]) begin
      e = ev[rel[q]];
      w = e.last - e.first;
      i0 = flag_max(0, flag_ceil(x - e.first, e.every));
      i1 = flag_min(e.count - 1, flag_floor(y - 1 - e.first, e.every));
      if (i1 < i0)
        continue;
      j1 = flag_min(i1, flag_floor(y - w - 1 - e.first, e.every));
      if (j1 >= i0) begin
        n_in += j1 - i0 + 1;
        if (e.sure)
          sure_inside = 1'b1;
      end
      j0 = flag_max(i0, flag_ceil(y - w - e.first, e.every));
      for (longint i = j0; i <= i1; i++)
        straddle.push_back((e.last + i * e.every) * 2 + longint'(e.sure));
    end

    // Read 0: nothing may fall before the take, and every event that can still come after
    // it waits for a later read
    if (!v) begin
      if (sure_inside)
        return 1'b0;
      if (keep)
        flag_push_state(y, straddle);
      return 1'b1;
    end

    // Read 1: some event falls before the take
    if (n_in + straddle.size() == 0)
      return 1'b0;
    if (!keep)
      return 1'b1;
    foreach (straddle[i])
      if (straddle[i][0])
        sure_l.push_back(straddle[i]);
      else
        unsure_l.push_back(straddle[i]);
    sure_l.sort();
    unsure_l.sort();
    for (int k = 0; k <= sure_l.size(); k++) begin
      defer = unsure_l;
      for (int i = sure_l.size() - k; i < sure_l.size(); i++)
        defer.push_back(sure_l[i]);
      // With every event deferred, the one that falls here is the earliest that is not sure
      if (k == sure_l.size() && n_in == 0) begin
        if (unsure_l.size() == 0)
          continue;
        void'(defer.pop_front());
      end
      flag_push_state(y, defer);
    end
    return 1'b1;
  endfunction

  function automatic string flag_events_near(ref flag_event_t ev [$], input longint from, input longint to);
    string text;
    longint i0;
    longint i1;
    int shown;

    text = "";
    shown = 0;
    foreach (ev[n]) begin
      i0 = flag_max(0, flag_ceil(from - ev[n].last, ev[n].every));
      i1 = flag_min(ev[n].count - 1, flag_floor(to - ev[n].first, ev[n].every));
      for (longint i = i0; i <= i1 && shown < 8; i++) begin
        text = {text, $sformatf(" [%0d,%0d]", ev[n].first + i * ev[n].every, ev[n].last + i * ev[n].every)};
        if (!ev[n].sure)
          text = {text, "?"};
        shown++;
      end
    end
    return (text.len() == 0) ? " none" : text;
  endfunction

  // Judge the reads of the epoch that ends now
  function automatic void flag_judge(string why);
    flag_event_t ev [$];
    flag_event_t e;
    flag_read_t r;
    longint start;
    longint xmin;
    longint w;
    longint i0;
    longint i1;
    longint end_l;
    longint prev_b;
    int rel [$];
    bit cand [longint];
    longint y;
    bit allowed [2];
    bit v;
    longint empty [$];

    // Events clipped to the epoch: one that may have fallen in the reset is not sure
    start = flag_epoch_start;
    foreach (flag_events[n]) begin
      e = flag_events[n];
      w = e.last - e.first;
      if (e.last + (e.count - 1) * e.every < start)
        continue;
      i0 = flag_max(0, flag_ceil(start - e.first, e.every));
      for (longint i = flag_max(0, flag_ceil(start - e.last, e.every)); i < i0 && i < e.count; i++) begin
        ev.push_back('{first: start, last: e.last + i * e.every, every: 1, count: 1, sure: 1'b0});
      end
      if (i0 < e.count)
        ev.push_back('{first: e.first + i0 * e.every, last: e.last + i0 * e.every, every: e.every,
                       count: e.count - i0, sure: e.sure});
    end
    flag_epochs++;

    fs_y.delete();
    fs_off.delete();
    fs_n.delete();
    fs_pool.delete();
    fs_y.push_back(start);
    fs_off.push_back(0);
    fs_n.push_back(0);
    prev_b = start;

    foreach (flag_reads[q]) begin
      r = flag_reads[q];

      // Events that can matter: windows that meet the cycles since the earliest previous take
      xmin = fs_y[0];
      foreach (fs_y[s])
        if (fs_y[s] < xmin)
          xmin = fs_y[s];
      rel.delete();
      foreach (ev[n])
        if (ev[n].first <= r.b && ev[n].last + (ev[n].count - 1) * ev[n].every >= xmin)
          rel.push_back(n);

      // Takes that differ for what follows: the window's start, and each cycle after an
      // event's window starts or ends or a state's previous take
      cand.delete();
      cand[r.a] = 1'b1;
      foreach (fs_y[s])
        if (fs_y[s] + 1 > r.a && fs_y[s] + 1 <= r.b)
          cand[fs_y[s] + 1] = 1'b1;
      foreach (fs_pool[k])
        if ((fs_pool[k] >> 1) + 1 > r.a && (fs_pool[k] >> 1) + 1 <= r.b)
          cand[(fs_pool[k] >> 1) + 1] = 1'b1;
      foreach (rel[q2]) begin
        e = ev[rel[q2]];
        for (int side = 0; side < 2; side++) begin
          end_l = (side == 0) ? e.first : e.last;
          i0 = flag_max(0, flag_ceil(r.a - end_l, e.every));
          i1 = flag_min(e.count - 1, flag_floor(r.b - 1 - end_l, e.every));
          for (longint i = i0; i <= i1; i++)
            cand[end_l + i * e.every + 1] = 1'b1;
        end
      end

      fn_y.delete();
      fn_off.delete();
      fn_n.delete();
      fn_pool.delete();
      fn_seen.delete();
      allowed[0] = 1'b0;
      allowed[1] = 1'b0;
      foreach (fs_y[s]) begin
        foreach (cand[c]) begin
          y = c;
          if (y <= fs_y[s] || y < r.a || y > r.b)
            continue;
          for (int value = 0; value < 2; value++) begin
            v = value[0];
            if (flag_step(s, y, v, ev, rel, r.optional || v == r.value))
              allowed[value] = 1'b1;
          end
        end
      end
      if (r.optional) begin
        // The read may not have been taken: keep each state as it was
        foreach (fs_y[s]) begin
          empty.delete();
          for (int k = fs_off[s]; k < fs_off[s] + fs_n[s]; k++)
            empty.push_back(fs_pool[k]);
          flag_push_state(fs_y[s], empty);
        end
      end else begin
        flag_reads_judged++;
        if (allowed[0] && allowed[1])
          flag_reads_either++;
        if (!allowed[r.value]) begin
          flag_reads_wrong++;
          fail($sformatf("STATUS read taken in cycles %0d to %0d returned EVENT %0d; the model allows %s (judged when %s); events near:%s",
                         r.a, r.b, r.value, allowed[!r.value] ? $sformatf("only %0d", !r.value) : "no value",
                         why, flag_events_near(ev, prev_b - 400, r.b)));
          // Go on from this read as if the value were right, with nothing pending
          fn_y.delete();
          fn_off.delete();
          fn_n.delete();
          fn_pool.delete();
          fn_seen.delete();
          empty.delete();
          foreach (cand[c])
            if (c >= r.a && c <= r.b)
              flag_push_state(c, empty);
        end
        prev_b = r.b;
      end
      if (fn_y.size() > flag_states_most)
        flag_states_most = fn_y.size();
      fs_y = fn_y;
      fs_off = fn_off;
      fs_n = fn_n;
      fs_pool = fn_pool;
      if (fs_y.size() == 0) begin
        // Only an optional read can get here with no state; start again after it
        fs_y.push_back(r.b);
        fs_off.push_back(0);
        fs_n.push_back(0);
      end
    end
  endfunction

  // The end of a core epoch: rst_n falls, or the run ends
  function automatic void flag_epoch_end(string why);
    flag_block_events();
    flag_judge(why);
    flag_events.delete();
    flag_reads.delete();
  endfunction

  always @(posedge rst_n) flag_epoch_start = cycle;

  function automatic void flag_summary();
    flag_epoch_end("end of the run");
    note($sformatf("event flag: %0d STATUS reads judged over %0d core epochs, %0d of them with an event near enough that either value was allowed, %0d wrong, %0d left out (set up before a core reset), at most %0d model states",
                   flag_reads_judged, flag_epochs, flag_reads_either, flag_reads_wrong, flag_reads_ignored,
                   flag_states_most));
  endfunction
