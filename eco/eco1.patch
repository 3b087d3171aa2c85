diff -ruN a/rtl/pnt_apb.sv b/rtl/pnt_apb.sv
--- a/rtl/pnt_apb.sv
+++ b/rtl/pnt_apb.sv
@@ -62,7 +62,7 @@
   localparam logic [11:0] ADDR_LOG_LO         = 12'h040;
   localparam logic [11:0] ADDR_LOG_HI         = 12'h044;
 
-  localparam logic [31:0] ID_WORD = {24'h504E54, 4'(K), 4'h1};
+  localparam logic [31:0] ID_WORD = {24'h504E54, 4'(K), 4'h2};
 
   typedef enum logic [1:0] {
     APB_IDLE,
@@ -158,7 +158,7 @@
   assign local_write = apb_pwrite & (hit_basis_addr | hit_basis_wdata_lo);
   assign config_write = apb_pwrite & ((hit_ctrl & (apb_pwdata[1:0] != 2'd3)) | hit_log_ctrl);
   assign core_access = (is_read & (hit_status | hit_counter | hit_basis_rdata_lo))
-                     | (apb_pwrite & hit_basis_wdata_hi);
+                     | (apb_pwrite & (hit_counter | hit_basis_wdata_hi));
   assign log_read = is_read & (hit_log_lo | hit_log_hi);
   assign log_ok = log_ready & (log_count != 7'd0);
 
diff -ruN a/rtl/pnt_sequencer.sv b/rtl/pnt_sequencer.sv
--- a/rtl/pnt_sequencer.sv
+++ b/rtl/pnt_sequencer.sv
@@ -469,6 +469,7 @@
 
   logic       cmd_take;
   logic       cmd_config;
+  logic       cmd_counter;
   logic       cmd_basis;
   logic       basis_allowed;
   logic       config_valid;
@@ -478,6 +479,8 @@
 
   assign cmd_take = cmd_valid & ~apb_rst;
   assign cmd_config = cmd_write && cmd_addr == ADDR_CONFIG;
+  assign cmd_counter = cmd_addr == ADDR_DROP || cmd_addr == ADDR_ABANDON || cmd_addr == ADDR_TAG
+                    || cmd_addr == ADDR_LOG_DROP;
   assign cmd_basis = (cmd_write && cmd_addr == ADDR_BASIS_WRITE) || (!cmd_write && cmd_addr == ADDR_BASIS_READ);
   assign config_valid = cmd_wdata[1:0] != 2'd3;
   assign mode_in_force = mode_max(mode_req, any_full ? MODE_FULL : (any_pass1 ? MODE_PASS1 : MODE_IDLE));
@@ -490,7 +493,7 @@
     local_rdata = 32'd0;
     local_err = 1'b0;
     if (cmd_write) begin
-      local_err = !(cmd_config && config_valid);
+      local_err = !((cmd_config && config_valid) || cmd_counter);
     end else begin
       case (cmd_addr)
         ADDR_STATUS: local_rdata = {29'd0, any_busy, mode_in_force};
@@ -789,6 +792,17 @@
   assign abandon_step = count_ones({1'b0, abandon});
   assign log_drop_step = (log_pick && !log_fits) ? 3'(LOG_ENTRIES) : 3'd0;
 
+  // A write clears the counter, and an event of the same cycle counts from zero
+  logic clear_drop;
+  logic clear_abandon;
+  logic clear_tag;
+  logic clear_log_drop;
+
+  assign clear_drop = cmd_take && cmd_write && cmd_addr == ADDR_DROP;
+  assign clear_abandon = cmd_take && cmd_write && cmd_addr == ADDR_ABANDON;
+  assign clear_tag = cmd_take && cmd_write && cmd_addr == ADDR_TAG;
+  assign clear_log_drop = cmd_take && cmd_write && cmd_addr == ADDR_LOG_DROP;
+
   always_ff @(posedge gclk) begin
     if (rst) begin
       drop_count <= 16'd0;
@@ -796,10 +810,10 @@
       tag_count <= 16'd0;
       log_drop_count <= 16'd0;
     end else begin
-      drop_count <= saturating_add(drop_count, drop_step);
-      abandon_count <= saturating_add(abandon_count, abandon_step);
-      tag_count <= saturating_add(tag_count, {2'd0, tag_error});
-      log_drop_count <= saturating_add(log_drop_count, log_drop_step);
+      drop_count <= saturating_add(clear_drop ? 16'd0 : drop_count, drop_step);
+      abandon_count <= saturating_add(clear_abandon ? 16'd0 : abandon_count, abandon_step);
+      tag_count <= saturating_add(clear_tag ? 16'd0 : tag_count, {2'd0, tag_error});
+      log_drop_count <= saturating_add(clear_log_drop ? 16'd0 : log_drop_count, log_drop_step);
     end
   end
 
diff -ruN a/tb/pnt_tb.sv b/tb/pnt_tb.sv
--- a/tb/pnt_tb.sv
+++ b/tb/pnt_tb.sv
@@ -210,6 +210,7 @@
       "reset_apb": selected = 10;
       "reset_both": selected = 11;
       "regs": selected = 12;
+      "clear": selected = 13;
       default: begin
         fail($sformatf("unknown run %s", test_name));
         finish_run();
@@ -231,5 +232,6 @@
   initial begin wait (started && selected == 10); run_reset_apb(); finish_run(); end
   initial begin wait (started && selected == 11); run_reset_both(); finish_run(); end
   initial begin wait (started && selected == 12); run_regs(); finish_run(); end
+  initial begin wait (started && selected == 13); run_clear(); finish_run(); end
 
 endmodule
diff -ruN a/tb/pnt_tb_model.sv b/tb/pnt_tb_model.sv
--- a/tb/pnt_tb_model.sv
+++ b/tb/pnt_tb_model.sv
@@ -810,6 +810,32 @@
       fde_cur = -1;
   endfunction
 
+  // Stray stream starts that a run asks for, count of them every cycles apart. Tag 7
+  // names no buffer, and a stream in progress is cut.
+  longint stray_from = -1;
+  int stray_every = 1;
+  int stray_count = 0;
+
+  function automatic void drive_stray();
+    longint k;
+
+    if (!rst_n || stray_count == 0 || cycle < stray_from)
+      return;
+    k = cycle - stray_from;
+    if (k >= longint'(stray_count) * stray_every) begin
+      stray_count = 0;
+      return;
+    end
+    if (k % stray_every != 0)
+      return;
+    dec_valid = 1'b1;
+    dec_sob = 1'b1;
+    dec_tag = 3'd7;
+    if (acc_cur >= 0)
+      lose(acc_cur, "stream cut by a stray dec_sob");
+    acc_cur = -1;
+  endfunction
+
   // Transmit pipeline
   logic [255:0] tx_hist [4];
   longint tx_first = -1;
@@ -855,6 +881,7 @@
     check_tx();
     drive_tx();
     drive_dec();
+    drive_stray();
     drain_step();
   end
 
diff -ruN a/tb/pnt_tb_runs.sv b/tb/pnt_tb_runs.sv
--- a/tb/pnt_tb_runs.sv
+++ b/tb/pnt_tb_runs.sv
@@ -1,6 +1,6 @@
 // Runs
 
-  localparam logic [31:0] ID_VALUE = {24'h504E54, 4'(K), 4'd1};
+  localparam logic [31:0] ID_VALUE = {24'h504E54, 4'(K), 4'd2};
 
   task automatic start_up();
     plan_clear();
@@ -602,7 +602,7 @@
 
   // Registers, reset values and refused accesses
   task automatic run_regs();
-    logic [11:0] read_only [11];
+    logic [11:0] read_only [7];
     logic [11:0] unmapped [6];
 
     // Reset values, and no wait state on the APB side
@@ -636,10 +636,15 @@
     end
 
     // Writes to read-only registers change nothing
-    read_only = '{A_ID, A_STATUS, A_DROP, A_ABANDON, A_TAG, A_LOG_DROP, A_BASIS_RLO, A_BASIS_RHI,
-                  A_LOG_COUNT, A_LOG_LO, A_LOG_HI};
+    read_only = '{A_ID, A_STATUS, A_BASIS_RLO, A_BASIS_RHI, A_LOG_COUNT, A_LOG_LO, A_LOG_HI};
     foreach (read_only[i])
       op_write(read_only[i], 32'hFFFF_FFFF, 1'b1);
+
+    // Writes to the counters clear them
+    op_write(A_DROP, 32'hFFFF_FFFF);
+    op_write(A_ABANDON, 32'hFFFF_FFFF);
+    op_write(A_TAG, 32'hFFFF_FFFF);
+    op_write(A_LOG_DROP, 32'hFFFF_FFFF);
     op_read(A_ID, ID_VALUE);
     op_read(A_STATUS, 32'd0);
     op_read(A_DROP, 32'd0);
@@ -731,3 +736,886 @@
     check_counters("regs");
     check_blocks(2, 0);
   endtask
+
+  // Counter clears
+
+  localparam int CNT_DROP = 0;
+  localparam int CNT_ABANDON = 1;
+  localparam int CNT_TAG = 2;
+  localparam int CNT_LOG_DROP = 3;
+
+  // Latest clk cycle, after the port event, in which the core counts it
+  localparam int EVENT_SLACK = 16;
+
+  // Offsets of the event from the post of the clear, in clk cycles. The clear's setup
+  // phase starts about 11 cycles after the post.
+  localparam int PORT_FIRST = 12;
+  localparam int PORT_LAST = 36;
+  localparam int CUT_FIRST = 12;
+  localparam int CUT_LAST = 35;
+
+  // Offset of a block's last decision beat from the setup of the clear, highest value
+  localparam int LOG_SWEEP_TOP = 10;
+
+  // Events as the ports cause them: count events every cycles apart, the first one
+  // counted by the core between cycles first and last
+  typedef struct {
+    longint first;
+    longint last;
+    int every;
+    int count;
+    int step;
+    bit sure;
+  } count_event_t;
+
+  count_event_t count_events [4][$];
+  longint clear_from [4];
+  longint clear_to [4];
+  int count_value = 0;
+  bit count_watch = 1'b0;
+  int watch_epoch = -1;
+  int watch_blocks = 0;
+  int watch_value [4];
+  longint xfer_setup = 0;
+
+  // Sweep results: event offset from the clear's setup, value read
+  int sweep_offset [$];
+  int sweep_value [$];
+
+  always @(posedge pclk)
+    if (apb_psel && !apb_penable)
+      xfer_setup = cycle;
+
+  // pclk rising edges up to the end of each transfer, as the master sees it
+  longint served_edge = 0;
+  longint served_seen = 0;
+
+  always @(apb_served) begin
+    served_edge = pcycle;
+    served_seen = apb_served;
+  end
+
+  function automatic logic [11:0] count_addr(int c);
+    case (c)
+      CNT_DROP: return A_DROP;
+      CNT_ABANDON: return A_ABANDON;
+      CNT_TAG: return A_TAG;
+      default: return A_LOG_DROP;
+    endcase
+  endfunction
+
+  function automatic string count_name(int c);
+    return reg_name(count_addr(c));
+  endfunction
+
+  function automatic longint floor_div(longint a, longint b);
+    return (a >= 0) ? a / b : -((b - 1 - a) / b);
+  endfunction
+
+  function automatic longint ceil_div(longint a, longint b);
+    return -floor_div(-a, b);
+  endfunction
+
+  function automatic void add_events(int c, longint first, longint last, int every = 1, int count = 1, int step = 1,
+                                     bit sure = 1'b1);
+    count_event_t entry;
+
+    if (count <= 0)
+      return;
+    entry.first = first;
+    entry.last = last;
+    entry.every = every;
+    entry.count = count;
+    entry.step = step;
+    entry.sure = sure;
+    count_events[c].push_back(entry);
+  endfunction
+
+  // Record the events of a periodic pattern whose port cycle lies in low to high
+  function automatic void add_pattern(int c, longint first, int every, int count, longint low, longint high, bit sure);
+    longint i0;
+    longint i1;
+
+    i0 = ceil_div(low - first, every);
+    i1 = floor_div(high - first, every);
+    if (i0 < 0)
+      i0 = 0;
+    if (i1 > count - 1)
+      i1 = count - 1;
+    if (i1 >= i0)
+      add_events(c, first + i0 * every, first + i0 * every + EVENT_SLACK, every, int'(i1 - i0 + 1), 1, sure);
+  endfunction
+
+  // Values that a read between cycles read_from and read_to may return
+  function automatic void count_range(int c, longint read_from, longint read_to, output int low, output int high);
+    count_event_t entry;
+    longint sure_count;
+    longint all_count;
+    longint i0;
+    longint i1;
+
+    sure_count = 0;
+    all_count = 0;
+    foreach (count_events[c][n]) begin
+      entry = count_events[c][n];
+
+      // Kept by the last clear and counted before the read in every order
+      if (entry.sure) begin
+        i0 = ceil_div(clear_to[c] - entry.first, entry.every);
+        i1 = floor_div(read_from - 1 - entry.last, entry.every);
+        if (i0 < 0)
+          i0 = 0;
+        if (i1 > entry.count - 1)
+          i1 = entry.count - 1;
+        if (i1 >= i0)
+          sure_count += (i1 - i0 + 1) * entry.step;
+      end
+
+      // Kept and counted in some order
+      i0 = ceil_div(clear_from[c] - entry.last, entry.every);
+      i1 = floor_div(read_to - entry.first, entry.every);
+      if (i0 < 0)
+        i0 = 0;
+      if (i1 > entry.count - 1)
+        i1 = entry.count - 1;
+      if (i1 >= i0)
+        all_count += (i1 - i0 + 1) * entry.step;
+    end
+    low = (sure_count > 65535) ? 65535 : int'(sure_count);
+    high = (all_count > 65535) ? 65535 : int'(all_count);
+  endfunction
+
+  // Follow the model's own counts and record each rise with the cycles in which the
+  // core may count it. rst_n clears the counters and the record.
+  always @(negedge clk)
+    if (count_watch)
+      watch_counts();
+
+  function automatic void watch_counts();
+    int now_lost;
+    int now_tag;
+    int now_log_drop;
+
+    if (epoch != watch_epoch) begin
+      for (int c = 0; c < 4; c++) begin
+        count_events[c].delete();
+        clear_from[c] = cycle;
+        clear_to[c] = cycle;
+        watch_value[c] = 0;
+      end
+      watch_epoch = epoch;
+    end
+
+    // Dropped blocks, from their start to the tail estimate's deadline
+    while (watch_blocks < nblk) begin
+      if (blk[watch_blocks].epoch == epoch && blk[watch_blocks].drop && !blk[watch_blocks].optional)
+        add_events(CNT_DROP, blk[watch_blocks].c0, blk[watch_blocks].c0 + 320);
+      watch_blocks++;
+    end
+
+    now_lost = count_lost();
+    if (now_lost > watch_value[CNT_ABANDON])
+      add_events(CNT_ABANDON, cycle - 8, cycle + 32, 1, 1, now_lost - watch_value[CNT_ABANDON]);
+    watch_value[CNT_ABANDON] = now_lost;
+
+    now_tag = count_tag();
+    if (now_tag > watch_value[CNT_TAG])
+      add_events(CNT_TAG, cycle - 2, cycle + EVENT_SLACK, 1, 1, now_tag - watch_value[CNT_TAG]);
+    watch_value[CNT_TAG] = now_tag;
+
+    // The model sees a lost log entry when pass 2 starts, after the projection has ended
+    now_log_drop = exp_log_drop;
+    if (now_log_drop > watch_value[CNT_LOG_DROP])
+      add_events(CNT_LOG_DROP, cycle - 64, cycle + 2, 1, 1, now_log_drop - watch_value[CNT_LOG_DROP]);
+    watch_value[CNT_LOG_DROP] = now_log_drop;
+  endfunction
+
+  // Blocks driven on the sample port and dropped: block j starts in cycle from + j * every
+  // and rx_valid falls length cycles later. With every 1, rx_sob is high in every cycle
+  // and each block is dropped by the next one.
+  longint drop_from = -1;
+  int drop_every = 1;
+  int drop_length = 1;
+  int drop_count = 0;
+
+  always @(negedge clk) begin
+    longint k;
+
+    if (drop_count > 0 && cycle >= drop_from) begin
+      k = cycle - drop_from;
+      if (k >= longint'(drop_count) * drop_every) begin
+        rx_valid = 1'b0;
+        rx_sob = 1'b0;
+        drop_count = 0;
+      end else begin
+        rx_valid = (k % drop_every) < drop_length;
+        rx_sob = (k % drop_every) == 0;
+      end
+    end
+  end
+
+  function automatic void drive_drops(longint from, int every, int length, int count, bit record = 1'b1);
+    if (rx_busy || drop_count != 0)
+      fail("bench plan: sample port busy for driven drops");
+    drop_from = from;
+    drop_every = every;
+    drop_length = length;
+    drop_count = count;
+
+    // Admitted blocks take sequence numbers, which later log entries show
+    if (record) begin
+      add_events(CNT_DROP, from + length, from + length + EVENT_SLACK, every, count);
+      seq_next += count;
+    end
+  endfunction
+
+  function automatic void drive_strays(longint from, int every, int count, bit record = 1'b1);
+    if (stray_count != 0)
+      fail("bench plan: stray streams still pending");
+    stray_from = from;
+    stray_every = every;
+    stray_count = count;
+    if (record)
+      add_events(CNT_TAG, from, from + EVENT_SLACK, every, count);
+  endfunction
+
+  task automatic wait_cycle(longint target);
+    while (cycle < target)
+      @(negedge clk);
+  endtask
+
+  function automatic logic [31:0] clear_data(int n);
+    case (n % 3)
+      0: return 32'h0000_0000;
+      1: return 32'hFFFF_FFFF;
+      default: return $urandom;
+    endcase
+  endfunction
+
+  // Read a counter and check it against every order of the events around the clears
+  task automatic read_count(int c, bit exact = 1'b1);
+    int low;
+    int high;
+
+    apb_access(1'b0, count_addr(c), 32'd0);
+    count_value = int'(apb_rdata);
+    count_range(c, xfer_setup, cycle, low, high);
+    if (apb_aborted)
+      fail($sformatf("read of %s aborted", count_name(c)));
+    else if (apb_err)
+      fail($sformatf("read of %s: unexpected PSLVERR", count_name(c)));
+    else if (apb_rdata[31:16] != 16'd0 || count_value < low || count_value > high)
+      fail($sformatf("read of %s: %h, expected %s", count_name(c), apb_rdata,
+                     (low == high) ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high)));
+    else if (exact && low != high)
+      fail($sformatf("bench plan: read of %s is not decided (%0d to %0d)", count_name(c), low, high));
+  endtask
+
+  // Clear a counter: a core access that must end without PSLVERR
+  task automatic clear_count(int c, logic [31:0] data);
+    apb_access(1'b1, count_addr(c), data);
+    if (apb_aborted) begin
+      fail($sformatf("clear of %s aborted", count_name(c)));
+    end else if (apb_err) begin
+      fail($sformatf("clear of %s with %h ended with PSLVERR", count_name(c), data));
+    end else begin
+      if (apb_waits == 0)
+        fail($sformatf("clear of %s had no wait state, it must cross to the core", count_name(c)));
+      clear_from[c] = xfer_setup;
+      clear_to[c] = cycle;
+    end
+  endtask
+
+  task automatic read_all_counts(string where);
+    for (int c = 0; c < 4; c++)
+      read_count(c);
+    note($sformatf("%s: counters read", where));
+  endtask
+
+  // Values must be 0 below one offset and step from it on, with both seen at
+  // neighbouring offsets, so that one clear met the event in the same cycle
+  function automatic void sweep_check(int c, int step);
+    int lowest_step;
+    int highest_zero;
+
+    lowest_step = 1 << 30;
+    highest_zero = -(1 << 30);
+    foreach (sweep_offset[i]) begin
+      if (sweep_value[i] == step && sweep_offset[i] < lowest_step)
+        lowest_step = sweep_offset[i];
+      if (sweep_value[i] == 0 && sweep_offset[i] > highest_zero)
+        highest_zero = sweep_offset[i];
+      if (sweep_value[i] != 0 && sweep_value[i] != step)
+        fail($sformatf("sweep of %s: %0d at offset %0d, expected 0 or %0d", count_name(c), sweep_value[i],
+                       sweep_offset[i], step));
+    end
+    if (lowest_step == (1 << 30) || highest_zero == -(1 << 30))
+      fail($sformatf("sweep of %s: %0d clears, but not both 0 and %0d were read", count_name(c),
+                     sweep_offset.size(), step));
+    else if (highest_zero > lowest_step)
+      fail($sformatf("sweep of %s: 0 at offset %0d but %0d at offset %0d", count_name(c), highest_zero, step,
+                     lowest_step));
+    else if (highest_zero + 1 != lowest_step)
+      fail($sformatf("sweep of %s: no offset between %0d and %0d, the same cycle was not reached", count_name(c),
+                     highest_zero, lowest_step));
+    else
+      note($sformatf("sweep of %s: %0d clears, 0 up to offset %0d, %0d from offset %0d", count_name(c),
+                     sweep_offset.size(), highest_zero, step, lowest_step));
+    sweep_offset.delete();
+    sweep_value.delete();
+  endfunction
+
+  // Clear a swept counter again with nothing near, so that later reads are decided
+  task automatic sweep_settle(int c);
+    wait_cycle(cycle + 64);
+    clear_count(c, 32'hFFFF_FFFF);
+    read_count(c);
+  endtask
+
+  function automatic void sweep_add(int offset, int value);
+    sweep_offset.push_back(offset);
+    sweep_value.push_back(value);
+  endfunction
+
+  task automatic wait_stream(int b);
+    longint stop;
+
+    stop = cycle + 4000;
+    while (!(nblk > b && blk[b].acc != ACC_NONE)) begin
+      @(negedge clk);
+      if (cycle > stop) begin
+        fail($sformatf("bench plan: no stream for block %0d", b));
+        return;
+      end
+    end
+  endtask
+
+  // Register accesses and data patterns with nothing counted
+  task automatic clear_idle();
+    apb_read(A_ID, ID_VALUE);
+    for (int c = 0; c < 4; c++) begin
+      clear_count(c, 32'hFFFF_FFFF);
+      read_count(c);
+      clear_count(c, 32'h0000_0000);
+      read_count(c);
+    end
+    apb_read(A_CTRL, 32'd0);
+    apb_read(A_LOG_CTRL, 32'd0);
+    apb_read(A_BASIS_ADDR, 32'd0);
+    apb_read(A_STATUS, 32'd0);
+    note("clears with nothing counted done");
+  endtask
+
+  // Drops and stray streams in pass-1 traffic, each counter cleared between its events
+  task automatic clear_pass1_traffic();
+    int first;
+    longint start;
+
+    first = nblk;
+    plan(2, S_STRAY, 40);
+    plan(5, S_STRAY, 40);
+    start_burst(QAM64, 0, 3, 256 + 150, 3);
+    start_burst(QAM64, 4, 7, 6 * 256 + 100, 3);
+    wait (nblk > first);
+    start = blk[first].c0;
+
+    // DROP holds block 1, TAG nothing yet
+    wait_cycle(start + 620);
+    read_count(CNT_DROP);
+    if (count_value != 1)
+      fail($sformatf("DROP_COUNT %0d before its clear, planned 1", count_value));
+    clear_count(CNT_DROP, 32'hFFFF_FFFF);
+    read_count(CNT_DROP);
+    read_count(CNT_TAG);
+
+    // TAG holds block 2's stream, DROP nothing since its clear
+    wait_cycle(start + 1180);
+    read_count(CNT_TAG);
+    if (count_value != 1)
+      fail($sformatf("TAG_COUNT %0d before its clear, planned 1", count_value));
+    clear_count(CNT_TAG, 32'h0000_0000);
+    read_count(CNT_TAG);
+    read_count(CNT_DROP);
+
+    // Block 6 dropped and block 5's stray stream after the clears
+    wait (bursts_played == bursts_posted);
+    drain();
+    read_all_counts("pass-1 traffic");
+    if (count_value != 0)
+      fail("LOG_DROP_COUNT counted in pass 1");
+    check_blocks(6, 0);
+  endtask
+
+  // A drop and a stray stream in the same cycle, at each offset from the clear of one
+  // of their counters
+  task automatic clear_port_sweep(int c);
+    int other;
+    longint start;
+    longint event_cycle;
+    longint setup;
+
+    other = (c == CNT_DROP) ? CNT_TAG : CNT_DROP;
+    for (int k = PORT_LAST; k >= PORT_FIRST; k--) begin
+      // Counters above 0 before the clear
+      start = cycle + 2;
+      drive_drops(start, 8, 3, 1);
+      drive_strays(start + 1, 1, 1);
+      wait_cycle(start + 40);
+
+      apb_idle();
+      @(posedge pclk);
+      event_cycle = cycle + k;
+      drive_drops((k > 4) ? event_cycle - 3 : cycle + 1, 64, (k > 4) ? 3 : int'(event_cycle - cycle - 1), 1);
+      drive_strays(event_cycle, 1, 1);
+      clear_count(c, clear_data(k));
+      setup = xfer_setup;
+      wait_cycle(event_cycle + EVENT_SLACK + 2);
+      read_count(c, 1'b0);
+      sweep_add(int'(event_cycle - setup), count_value);
+    end
+    sweep_settle(c);
+    read_count(other);
+    sweep_check(c, 1);
+  endtask
+
+  // Blocks in full mode whose streams never come, abandoned at their cycle 1280.
+  // Block 2 is dropped, which leaves room for the clear.
+  task automatic clear_abandon_traffic();
+    int first;
+    longint start;
+
+    for (int v = 0; v < 4; v++)
+      plan(v, S_NONE, 0);
+    first = nblk;
+    start_burst(QAM64, 0, 3, 2 * 256 + 100, 3);
+    wait (nblk > first);
+    start = blk[first].c0;
+
+    // Two abandoned, then cleared while block 3 waits for its deadline
+    wait_cycle(start + DEADLINE + 256 + 40);
+    read_count(CNT_ABANDON);
+    if (count_value != 2)
+      fail($sformatf("ABANDON_COUNT %0d before its clear, planned 2", count_value));
+    clear_count(CNT_ABANDON, 32'hFFFF_FFFF);
+    read_count(CNT_ABANDON);
+    drain();
+    read_all_counts("abandoned blocks");
+  endtask
+
+  // Streams cut by a stray dec_sob: the block is abandoned and TAG counts the stray in
+  // the same cycle, at each offset from the clear of one of the two counters
+  task automatic clear_cut_sweep(int c);
+    int other;
+    int first;
+    int k;
+    longint event_cycle;
+    longint setup;
+
+    other = (c == CNT_ABANDON) ? CNT_TAG : CNT_ABANDON;
+    default_lat = 10;
+    first = nblk;
+    start_burst(QAM64, 0, CUT_LAST - CUT_FIRST);
+    k = CUT_LAST;
+    for (int b = first; b <= first + CUT_LAST - CUT_FIRST; b++) begin
+      wait_stream(b);
+      apb_idle();
+      @(posedge pclk);
+      event_cycle = cycle + k;
+      if (blk[b].acc != ACC_RUN || event_cycle + EVENT_SLACK > blk[b].stream_first + 255) begin
+        fail($sformatf("bench plan: stream of %s is not running for the cut", blk_name(b)));
+        continue;
+      end
+      drive_strays(event_cycle, 1, 1);
+      clear_count(c, clear_data(k));
+      setup = xfer_setup;
+      wait_cycle(event_cycle + 40);
+      read_count(c, 1'b0);
+      sweep_add(int'(event_cycle - setup), count_value);
+      k--;
+    end
+    drain();
+    default_lat = 40;
+    sweep_settle(c);
+    read_count(other);
+    sweep_check(c, 1);
+  endtask
+
+  // Log full: every logged block loses its entries, cleared between two of them
+  task automatic clear_log_traffic();
+    int first;
+
+    play_burst(QAM64, 0, 23);
+
+    // Blocks 0 to 7 fill the log, 8, 9 and 11 lose theirs, 10 has no stream
+    plan(10, S_NONE, 0);
+    first = nblk;
+    start_burst(QAM64, 0, 11);
+    wait (nblk > first + 9 && blk[first + 9].eq2_seen);
+    wait_cycle(blk[first + 9].eq2_sob + 100);
+    read_count(CNT_LOG_DROP);
+    if (count_value != 2 * LOG_ENTRIES)
+      fail($sformatf("LOG_DROP_COUNT %0d before its clear, planned %0d", count_value, 2 * LOG_ENTRIES));
+    clear_count(CNT_LOG_DROP, 32'hFFFF_FFFF);
+    read_count(CNT_LOG_DROP);
+    drain();
+    read_all_counts("log full");
+    if (count_value != LOG_ENTRIES)
+      fail($sformatf("LOG_DROP_COUNT %0d after its clear, planned %0d", count_value, LOG_ENTRIES));
+  endtask
+
+  // A block's entries lost at offsets around the clear of LOG_DROP_COUNT. The offset
+  // is set by the pclk edge on which the clear starts, so the blocks come in pairs,
+  // each pair one clk cycle later against pclk than the one before, which reaches
+  // every offset within a pclk period at any clk period. The second block of a pair is
+  // not cleared, so that the counter holds its entries before the next clear.
+  task automatic clear_log_sweep(int blocks);
+    int first;
+    int pclk_cycles;
+    int pair_gap;
+    longint last_beat;
+    longint setup;
+
+    first = nblk;
+    pclk_cycles = $rtoi(10.0 / period_ns + 0.5);
+    pair_gap = ((1 - (2 * 256 + 32)) % pclk_cycles + pclk_cycles) % pclk_cycles;
+    fork
+      for (int pair = 0; pair < blocks / 2; pair++) begin
+        play_burst(QAM64, 0, 1);
+        repeat (pair_gap) @(negedge clk);
+      end
+    join_none
+    for (int b = first; b < first + blocks; b += 2) begin
+      wait_stream(b);
+      last_beat = blk[b].stream_first + 255;
+      apb_idle();
+      wait_cycle(last_beat - LOG_SWEEP_TOP - 11);
+      @(posedge pclk);
+      clear_count(CNT_LOG_DROP, clear_data(b));
+      setup = xfer_setup;
+      wait (blk[b].eq2_seen);
+      wait_cycle(blk[b].eq2_sob + 4);
+      read_count(CNT_LOG_DROP, 1'b0);
+      sweep_add(int'(last_beat - setup), count_value);
+    end
+    drain();
+    sweep_settle(CNT_LOG_DROP);
+    sweep_check(CNT_LOG_DROP, LOG_ENTRIES);
+  endtask
+
+  // DROP and TAG at 0xFFFF: a drop and a stray stream in every cycle
+  task automatic clear_saturation();
+    localparam int EVENTS = 65535 + 256;
+    longint start;
+    int low;
+    int high;
+
+    start = cycle + 4;
+    drive_drops(start, 1, 1, EVENTS);
+    drive_strays(start, 1, EVENTS + 512);
+    note($sformatf("a drop and a stray stream in each of %0d cycles", EVENTS));
+    wait_cycle(start + 65535 + 64);
+    read_count(CNT_DROP);
+    read_count(CNT_TAG);
+    if (count_value != 65535)
+      fail("TAG_COUNT not saturated");
+
+    // DROP cleared at 0xFFFF with nothing more to count
+    wait_cycle(start + EVENTS + EVENT_SLACK + 2);
+    read_count(CNT_DROP);
+    if (count_value != 65535)
+      fail("DROP_COUNT not saturated");
+    clear_count(CNT_DROP, 32'hFFFF_FFFF);
+    read_count(CNT_DROP);
+
+    // TAG cleared at 0xFFFF while strays still come in every cycle
+    clear_count(CNT_TAG, 32'h0000_0000);
+    wait_cycle(start + EVENTS + 512 + EVENT_SLACK + 2);
+    read_count(CNT_TAG, 1'b0);
+    count_range(CNT_TAG, xfer_setup, cycle, low, high);
+    note($sformatf("TAG_COUNT %0d after a clear at 0xFFFF with strays running (model %0d to %0d)", count_value,
+                   low, high));
+    clear_count(CNT_TAG, 32'hFFFF_FFFF);
+    read_all_counts("saturation");
+  endtask
+
+  // Clears during rst_n, and in the first cycles after it, with drops and strays
+  // running across the reset
+  task automatic clear_core_reset();
+    longint reset_from;
+    longint rise;
+    longint traffic;
+    realtime rise_ns;
+    bit done;
+    int refusals;
+
+    // Something to clear
+    drive_drops(cycle + 2, 8, 3, 1);
+    drive_strays(cycle + 3, 1, 1);
+    wait_cycle(cycle + 40);
+    read_count(CNT_DROP);
+    read_count(CNT_TAG);
+
+    // Clears during the reset end at once with PSLVERR; the APB registers stay
+    #0.37;
+    rst_n = 1'b0;
+    note("rst_n asserted");
+    reset_from = cycle;
+    #40.0;
+    for (int c = 0; c < 4; c++) begin
+      apb_access(1'b1, count_addr(c), clear_data(c + 1));
+      if (!apb_err || apb_waits > 1)
+        fail($sformatf("clear of %s during rst_n: pslverr %b after %0d wait states", count_name(c), apb_err,
+                       apb_waits));
+    end
+    apb_read(A_CTRL, 32'(PASS1));
+    apb_read(A_LOG_CTRL, 32'd1);
+
+    // Drops and strays from inside the reset to well after it
+    traffic = cycle + 2;
+    drive_drops(traffic, 24, 4, 40, 1'b0);
+    drive_strays(traffic + 1, 8, 120, 1'b0);
+    #(RESET_NS * 1.0 + 80.0);
+    rst_n = 1'b1;
+    rise = cycle;
+    rise_ns = $realtime;
+    note("rst_n released");
+
+    // The core admits blocks once it has taken the configuration again, and judges
+    // streams once its reset has ended
+    add_pattern(CNT_DROP, traffic + 4, 24, 40, rise, rise + 250, 1'b0);
+    add_pattern(CNT_DROP, traffic + 4, 24, 40, rise + 251, traffic + 4 + 40 * 24, 1'b1);
+    add_pattern(CNT_TAG, traffic + 1, 8, 120, rise - 4, rise + 16, 1'b0);
+    add_pattern(CNT_TAG, traffic + 1, 8, 120, rise + 17, traffic + 1 + 120 * 8, 1'b1);
+
+    // Clear in the first pclk cycle after the reset, again until the APB side sees the
+    // core out of reset
+    done = 1'b0;
+    refusals = 0;
+    while (!done) begin
+      apb_access(1'b1, A_DROP, 32'hFFFF_FFFF);
+      refusals += apb_err;
+      if (!apb_err) begin
+        clear_from[CNT_DROP] = xfer_setup;
+        clear_to[CNT_DROP] = cycle;
+        done = 1'b1;
+      end else if ($realtime > rise_ns + 12 * 10.0) begin
+        fail("clears of DROP_COUNT still refused 12 pclk cycles after rst_n rose");
+        done = 1'b1;
+      end
+    end
+    note($sformatf("first clear after rst_n done %0d clk cycles after the release, after %0d refused", cycle - rise,
+                   refusals));
+    clear_count(CNT_TAG, 32'h0000_0000);
+    wait_cycle(traffic + 40 * 24 + EVENT_SLACK);
+    read_count(CNT_DROP, 1'b0);
+    note($sformatf("DROP_COUNT %0d after the clear that followed rst_n", count_value));
+    read_count(CNT_TAG, 1'b0);
+    note($sformatf("TAG_COUNT %0d after the clear that followed rst_n", count_value));
+    clear_count(CNT_DROP, 32'h0000_0000);
+    clear_count(CNT_TAG, 32'h0000_0000);
+    read_all_counts("after rst_n");
+  endtask
+
+  // rst_n asserted in each cycle of a clear's handshake
+  task automatic clear_core_reset_sweep(int step);
+    longint posted;
+    longint span;
+    longint fall_edge;
+    longint done_edge;
+    realtime stop;
+    bit refused;
+    int refusals;
+    int late;
+    longint ticket;
+
+    // Length of one clear in clk cycles
+    posted = cycle;
+    clear_count(CNT_TAG, 32'd0);
+    span = cycle - posted + 2;
+    note($sformatf("sweeping rst_n over %0d clk cycles of a clear", span));
+    refusals = 0;
+    late = 0;
+
+    for (int offset = 0; offset < span; offset += step) begin
+      drive_strays(cycle + 2, 1, 1);
+      wait_cycle(cycle + 30);
+      read_count(CNT_TAG);
+      if (count_value == 0)
+        fail("TAG_COUNT is 0 before the clear that rst_n meets");
+
+      apb_post(1'b1, A_TAG, clear_data(offset));
+      ticket = apb_posted;
+      wait (apb_phase == 1);
+      repeat (offset) @(negedge clk);
+      #0.13;
+      rst_n = 1'b0;
+      fall_edge = pcycle;
+      fork
+        begin
+          #(RESET_NS * 1.0);
+          rst_n = 1'b1;
+        end
+      join_none
+
+      // Leave the time slot before anything waits on rst_n, or the simulator can miss
+      // the falling edge in the model
+      #1.0;
+      wait (served_seen >= ticket);
+      done_edge = served_edge;
+
+      // The APB side sees the core reset through its synchronizer, three pclk edges at most
+      refusals += apb_err;
+      late += (!apb_err && done_edge > fall_edge);
+      if (!apb_err && done_edge > fall_edge + 3)
+        fail($sformatf("clear met by rst_n at offset %0d ended without PSLVERR %0d pclk edges after the reset",
+                       offset, done_edge - fall_edge));
+      wait (rst_n == 1'b1);
+
+      // Cleared by the reset either way
+      stop = $realtime + 12 * 10.0;
+      refused = 1'b1;
+      while (refused && $realtime <= stop) begin
+        apb_access(1'b0, A_TAG, 32'd0);
+        refused = apb_err;
+      end
+      if (refused)
+        fail("TAG_COUNT reads still refused 12 pclk cycles after the reset");
+      else if (apb_rdata != 32'd0)
+        fail($sformatf("TAG_COUNT %h after a reset that met its clear at offset %0d", apb_rdata, offset));
+    end
+    note($sformatf("rst_n sweep: %0d clears ended with PSLVERR, %0d completed within three pclk edges of the reset",
+                   refusals, late));
+    read_all_counts("rst_n sweep");
+  endtask
+
+  // Clears across presetn: one waits for the APB side, one starts in the first cycle
+  // after the reset
+  task automatic clear_apb_reset();
+    drive_drops(cycle + 2, 8, 3, 1);
+    drive_strays(cycle + 3, 1, 1);
+    wait_cycle(cycle + 40);
+    read_count(CNT_DROP);
+    read_count(CNT_TAG);
+
+    fork
+      pulse_presetn();
+      begin
+        #40.0;
+        apb_access(1'b1, A_DROP, 32'hFFFF_FFFF, 1'b1);
+        if (apb_err)
+          fail("clear of DROP_COUNT across presetn ended with PSLVERR");
+        if (!presetn)
+          fail("clear of DROP_COUNT across presetn finished before the reset ended");
+        clear_from[CNT_DROP] = xfer_setup;
+        clear_to[CNT_DROP] = cycle;
+        note($sformatf("clear across presetn done after %0d wait states", apb_waits));
+      end
+    join
+    read_count(CNT_DROP);
+    read_count(CNT_TAG);
+
+    // presetn alone again, then a clear in its first cycle
+    #0.173;
+    presetn = 1'b0;
+    #(RESET_NS * 1.0);
+    presetn = 1'b1;
+    clear_count(CNT_TAG, 32'h0000_0000);
+    apb_read(A_CTRL, 32'd0);
+    read_all_counts("after presetn");
+  endtask
+
+  // presetn asserted in each cycle of a clear's handshake: the clear takes effect or not
+  task automatic clear_apb_reset_sweep(int step);
+    longint span;
+    longint posted;
+    int held;
+    bit aborted;
+    int taken;
+    int kept;
+
+    posted = cycle;
+    clear_count(CNT_TAG, 32'd0);
+    span = cycle - posted + 12;
+    note($sformatf("sweeping presetn over %0d clk cycles of a clear", span));
+    taken = 0;
+    kept = 0;
+
+    for (int offset = 0; offset < span; offset += step) begin
+      drive_strays(cycle + 2, 1, 1);
+      wait_cycle(cycle + 30);
+      read_count(CNT_TAG);
+      held = count_value;
+
+      apb_post(1'b1, A_TAG, clear_data(offset));
+      wait (apb_phase == 1);
+      posted = cycle;
+      repeat (offset) @(negedge clk);
+      #0.173;
+      presetn = 1'b0;
+      #(RESET_NS * 1.0);
+      presetn = 1'b1;
+      apb_idle();
+      aborted = apb_aborted;
+      if (!aborted && apb_err)
+        fail($sformatf("clear met by presetn at offset %0d ended with PSLVERR", offset));
+
+      // A clear that completed took effect; one cut by the reset may or may not have
+      apb_access(1'b0, A_TAG, 32'd0);
+      if (apb_err)
+        fail("TAG_COUNT read after presetn refused");
+      else if (apb_rdata != 32'd0 && (apb_rdata != 32'(held) || !aborted))
+        fail($sformatf("TAG_COUNT %0d after presetn met its clear at offset %0d, expected 0 or %0d", apb_rdata,
+                       offset, held));
+      if (apb_rdata == 32'd0) begin
+        clear_from[CNT_TAG] = posted;
+        clear_to[CNT_TAG] = cycle;
+      end
+      if (aborted && apb_rdata == 32'd0)
+        taken++;
+      else if (aborted)
+        kept++;
+    end
+    note($sformatf("presetn sweep: of the clears cut by the reset, %0d took effect and %0d did not", taken, kept));
+    read_all_counts("presetn sweep");
+  endtask
+
+  task automatic run_clear();
+    load_set(QAM64);
+    count_watch = 1'b1;
+    clear_idle();
+
+    // Pass 1: drops and strays
+    set_mode(PASS1);
+    clear_pass1_traffic();
+    clear_port_sweep(CNT_DROP);
+    clear_port_sweep(CNT_TAG);
+    read_all_counts("port sweeps");
+
+    // Full mode without streams: abandoned blocks
+    set_mode(FULL);
+    clear_abandon_traffic();
+    clear_cut_sweep(CNT_ABANDON);
+    clear_cut_sweep(CNT_TAG);
+    read_all_counts("cut sweeps");
+
+    // Full mode with the log full
+    set_mode(IDLE);
+    basis_load();
+    set_log(1);
+    set_mode(FULL);
+    clear_log_traffic();
+    clear_log_sweep(32);
+    read_all_counts("log sweep");
+    check_log();
+
+    // Saturation in pass 1
+    set_mode(PASS1);
+    clear_saturation();
+
+    // Resets
+    clear_core_reset();
+    clear_core_reset_sweep(1);
+    set_mode(PASS1);
+    clear_apb_reset();
+    clear_apb_reset_sweep(3);
+  endtask
