diff -ruN a/rtl/pnt_apb.sv b/rtl/pnt_apb.sv
--- a/rtl/pnt_apb.sv	2026-12-24 22:08:49.243517845 +0000
+++ b/rtl/pnt_apb.sv	2026-12-24 22:28:56.890053523 +0000
@@ -65,7 +65,7 @@
   // Version field from tie cells, which a metal-only change can rewire to a new value
   logic [3:0] id_version;
 
-  pnt_tie_low  u_id_bit0 (.value(id_version[0]));
+  pnt_tie_high u_id_bit0 (.value(id_version[0]));
   pnt_tie_high u_id_bit1 (.value(id_version[1]));
   pnt_tie_low  u_id_bit2 (.value(id_version[2]));
   pnt_tie_low  u_id_bit3 (.value(id_version[3]));
diff -ruN a/rtl/pnt_sequencer.sv b/rtl/pnt_sequencer.sv
--- a/rtl/pnt_sequencer.sv	2026-12-24 22:08:49.244063743 +0000
+++ b/rtl/pnt_sequencer.sv	2026-12-24 22:08:54.534315063 +0000
@@ -475,6 +475,7 @@
   logic       config_valid;
   logic [1:0] mode_in_force;
   logic [31:0] local_rdata;
+  logic       event_q;
   logic       local_err;
 
   assign cmd_take = cmd_valid & ~apb_rst;
@@ -496,7 +497,7 @@
       local_err = !((cmd_config && config_valid) || cmd_counter);
     end else begin
       case (cmd_addr)
-        ADDR_STATUS: local_rdata = {29'd0, any_busy, mode_in_force};
+        ADDR_STATUS: local_rdata = {28'd0, event_q, any_busy, mode_in_force};
         ADDR_DROP: local_rdata = {16'd0, drop_count};
         ADDR_ABANDON: local_rdata = {16'd0, abandon_count};
         ADDR_TAG: local_rdata = {16'd0, tag_count};
@@ -817,6 +818,23 @@
     end
   end
 
+  // Event flag
+  // A read of STATUS returns the flag and clears it, and an event of the read's own
+  // cycle sets it again. A counter clear leaves it alone.
+  logic any_step;
+  logic status_read;
+
+  assign any_step = drop_step != 3'd0 || abandon_step != 3'd0 || tag_error || log_drop_step != 3'd0;
+  assign status_read = cmd_take && !cmd_write && cmd_addr == ADDR_STATUS;
+
+  always_ff @(posedge gclk) begin
+    if (rst) begin
+      event_q <= 1'b0;
+    end else begin
+      event_q <= any_step || (event_q && !status_read);
+    end
+  end
+
   // ---------------------------------------------------------------------
   // Log entries
 
diff -ruN a/tb/pnt_tb.sv b/tb/pnt_tb.sv
--- a/tb/pnt_tb.sv	2026-12-24 22:08:49.244580237 +0000
+++ b/tb/pnt_tb.sv	2026-12-24 23:02:58.666264373 +0000
@@ -181,7 +181,7 @@
   initial begin
     real limit_us;
 
-    limit_us = 400.0;
+    limit_us = (test_name == "errors" || test_name == "clear") ? 900.0 : 400.0;
     void'($value$plusargs("watchdog_us=%f", limit_us));
     #(limit_us * 1000.0);
     fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, limit_us));
@@ -226,12 +226,21 @@
   initial begin wait (started && selected == 4); run_idle_apb(); finish_run(); end
   initial begin wait (started && selected == 5); run_mode_change(); finish_run(); end
   initial begin wait (started && selected == 6); run_latency(); finish_run(); end
-  initial begin wait (started && selected == 7); run_errors(); finish_run(); end
+  // The errors' run goes on with the counter clears and the event flag (the clear's run
+  // also stands alone as +test=clear for the project's own checks)
+  initial begin
+    wait (started && selected == 7);
+    run_errors();
+    restart_both("end of the errors, start of the clears");
+    run_clear();
+    run_flag();
+    finish_run();
+  end
   initial begin wait (started && selected == 8); run_log(); finish_run(); end
   initial begin wait (started && selected == 9); run_reset_core(); finish_run(); end
   initial begin wait (started && selected == 10); run_reset_apb(); finish_run(); end
   initial begin wait (started && selected == 11); run_reset_both(); finish_run(); end
   initial begin wait (started && selected == 12); run_regs(); finish_run(); end
-  initial begin wait (started && selected == 13); run_clear(); finish_run(); end
+  initial begin wait (started && selected == 13); run_clear(); run_flag(); finish_run(); end
 
 endmodule
diff -ruN a/tb/pnt_tb_apb.sv b/tb/pnt_tb_apb.sv
--- a/tb/pnt_tb_apb.sv	2026-12-24 22:08:49.244612162 +0000
+++ b/tb/pnt_tb_apb.sv	2026-12-24 23:02:58.666292481 +0000
@@ -28,10 +28,42 @@
   longint apb_posted = 0;
   longint apb_served = 0;
 
+  // clk cycle of the pclk edge that samples the setup phase, and presetn falls so far
+  longint apb_setup_cycle = 0;
+  int presetn_falls = 0;
+
+  always @(posedge pclk)
+    if (apb_psel && !apb_penable)
+      apb_setup_cycle = cycle;
+
+  // Every STATUS read goes to the event flag's model: bits 31:4 read 0, and bit 3 is
+  // judged against the events around it
+  function automatic void status_seen(longint setup, bit aborted, bit presetn_met);
+    if (aborted) begin
+      // Cut by presetn: the core may or may not have taken it
+      if (setup >= 0)
+        flag_read(setup, cycle, 1'b0, 1'b1);
+      return;
+    end
+    if (apb_err) begin
+      if (apb_rdata !== 32'd0)
+        fail($sformatf("STATUS read with PSLVERR returned %h, expected 0", apb_rdata));
+      return;
+    end
+    if (apb_rdata[31:4] !== 28'd0)
+      fail($sformatf("STATUS read returned %h: bits 31:4 must read 0", apb_rdata));
+    // A transfer held through presetn may have been taken once before the reset
+    if (presetn_met)
+      flag_read(setup, cycle, 1'b0, 1'b1);
+    flag_read(setup, cycle, apb_rdata[3]);
+  endfunction
+
   // The master is reset with the slave, so it gives up a transfer when presetn
   // falls, unless through_reset asks it to wait for the slave.
   initial begin : apb_master
     apb_request_t request;
+    longint setup;
+    int falls;
 
     forever begin
       wait (apb_queue.size() > 0);
@@ -42,6 +74,8 @@
       apb_waits = 0;
       apb_rdata = '0;
       apb_err = 1'b0;
+      setup = -1;
+      falls = presetn_falls;
       if (!presetn && !request.through_reset) begin
         apb_aborted = 1'b1;
       end else begin
@@ -55,6 +89,7 @@
 
         // Access phase
         @(negedge pclk);
+        setup = apb_setup_cycle;
         if (!presetn && !request.through_reset) begin
           apb_aborted = 1'b1;
         end else begin
@@ -80,11 +115,15 @@
         if (apb_aborted) begin
           apb_psel = 1'b0;
           apb_penable = 1'b0;
+          if (!request.write && request.addr == A_STATUS)
+            status_seen(setup, 1'b1, 1'b1);
         end else begin
           apb_rdata = apb_prdata;
           apb_err = apb_pslverr;
           apb_release_at = pcycle + 1;
           apb_done_count++;
+          if (!request.write && request.addr == A_STATUS)
+            status_seen(setup, 1'b0, presetn_falls != falls);
           if (request.check && request.write)
             write_result(request.addr, request.data, request.expect_err);
           else if (request.check)
@@ -120,7 +159,9 @@
 
     apb_post(write, addr, data, through_reset, check, mask, expect_err);
     ticket = apb_posted;
-    wait (apb_served >= ticket);
+    // One trigger for every call, since each call of a task is a copy of its own
+    while (apb_served < ticket)
+      @(apb_served);
   endtask
 
   task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] data, bit through_reset = 1'b0);
@@ -172,6 +213,7 @@
 
   // APB reset: registers to defaults, so the core stops admitting blocks
   always @(negedge presetn) begin
+    presetn_falls++;
     if (req_mode != IDLE) begin
       admit_unsure_until = cycle + 30;
       admit_unsure_mode = req_mode;
@@ -216,6 +258,9 @@
   function automatic void read_result(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, bit expect_err);
     if (apb_aborted)
       return;
+    // STATUS[3] is judged by the event flag's model
+    if (addr == A_STATUS)
+      mask[3] = 1'b0;
     if (apb_err !== expect_err)
       fail($sformatf("read of %s: pslverr %b, expected %b", reg_name(addr), apb_err, expect_err));
     else if (expect_err && apb_rdata !== 32'd0)
@@ -346,7 +391,7 @@
       if (apb_err)
         fail("STATUS read refused");
       else begin
-        if (value[31:3] != 0 || !allowed[value[2:0]])
+        if (value[31:4] != 0 || !allowed[value[2:0]])
           fail($sformatf("STATUS %h not allowed here", value));
         if (int'(value[1:0]) > last_mode)
           fail($sformatf("STATUS mode rose from %0d to %0d", last_mode, value[1:0]));
@@ -420,7 +465,8 @@
     command_queue.push_back(entry);
     commands_posted++;
     ticket = commands_posted;
-    wait (commands_served >= ticket);
+    while (commands_served < ticket)
+      @(commands_served);
   endtask
 
   task automatic load_set(int s);
diff -ruN a/tb/pnt_tb_model.sv b/tb/pnt_tb_model.sv
--- a/tb/pnt_tb_model.sv	2026-12-24 22:08:49.244653784 +0000
+++ b/tb/pnt_tb_model.sv	2026-12-24 23:02:58.666326364 +0000
@@ -363,7 +363,8 @@
 
     start_burst(s, b0, b1, gap_word, gap_len);
     ticket = bursts_posted;
-    wait (bursts_played >= ticket);
+    while (bursts_played < ticket)
+      @(bursts_played);
   endtask
 
   // Wait until the player drives word w of its set
@@ -399,6 +400,7 @@
 
     if (exp_log.size() + LOG_ENTRIES > 64) begin
       exp_log_drop += LOG_ENTRIES;
+      flag_event(cycle - 64, cycle + 3);
       return;
     end
     for (int e = 0; e < LOG_ENTRIES; e++) begin
@@ -680,6 +682,7 @@
       end
     if (w < 0) begin
       tag_unmatched++;
+      flag_event(cycle - 2, cycle + 17);
       note($sformatf("stream with tag %0d names no waiting block, TAG_COUNT expected to count it", t));
       return;
     end
@@ -887,6 +890,8 @@
 
   // Core reset: blocks in flight vanish without being counted
   always @(negedge rst_n) begin
+    // The flag's epoch ends before the blocks in flight are written off
+    flag_epoch_end("rst_n fell");
     core_reset_cycle = cycle;
     for (int i = 0; i < nblk; i++)
       if (blk[i].epoch == epoch && (blk[i].state == B_WAIT || blk[i].state == B_EQ1))
@@ -1038,3 +1043,414 @@
   function automatic int count_tag();
     return tag_unmatched;
   endfunction
+
+  // ---------------------------------------------------------------------------
+  // Event flag, STATUS[3] (version 3)
+  //
+  // The flag is set in every clk cycle in which one of the four counters takes a step,
+  // saturated or not, and a STATUS read that the core takes returns it and clears it; an
+  // event in the read's own cycle sets it again. So a read returns 1 exactly when an
+  // event fell in the cycles from the previous read's take (included) to its own take
+  // (excluded). rst_n clears the flag; presetn and counter clears leave it.
+  //
+  // The ports show neither the cycle in which the core counts an event nor the one in
+  // which it takes a read, only a window of each. The model keeps every STATUS read and
+  // every event of a core epoch (from rst_n rising to rst_n falling, or the end of the
+  // run) and then asks whether some placing of the takes and events within their windows
+  // gives exactly the values read. An event whose window holds a take may fall on either
+  // side of it, but it falls once: it shows in that read or in the next, never in both
+  // and never in neither. An event that is not sure (the bench does not know whether the
+  // core counts it) may also not happen.
+
+  typedef struct {
+    longint first;   // window of the first event, in clk cycles
+    longint last;
+    longint every;   // events of a periodic pattern
+    longint count;
+    bit sure;
+  } flag_event_t;
+
+  typedef struct {
+    longint a;       // window of the take
+    longint b;
+    bit optional;    // cut by presetn: taken or not, value unseen
+    bit value;
+  } flag_read_t;
+
+  flag_event_t flag_events [$];
+  flag_read_t flag_reads [$];
+  longint flag_epoch_start = 0;
+  int flag_epochs = 0;
+  int flag_reads_judged = 0;
+  int flag_reads_either = 0;
+  int flag_reads_wrong = 0;
+  int flag_reads_ignored = 0;
+  int flag_states_most = 0;
+
+  // Judging state: each state is the previous take and the events still to be placed
+  // (window end and sureness), which the previous reads did not have to take
+  longint fs_y [$];
+  int fs_off [$];
+  int fs_n [$];
+  longint fs_pool [$];
+  longint fn_y [$];
+  int fn_off [$];
+  int fn_n [$];
+  longint fn_pool [$];
+  bit fn_seen [string];
+
+  function automatic void flag_event(longint first, longint last, longint every = 1, longint count = 1,
+                                     bit sure = 1'b1);
+    flag_event_t entry;
+
+    if (count <= 0)
+      return;
+    entry.first = first;
+    entry.last = last;
+    entry.every = (every < 1) ? 1 : every;
+    entry.count = count;
+    entry.sure = sure;
+    flag_events.push_back(entry);
+  endfunction
+
+  // A STATUS read that ended without PSLVERR, or one that presetn cut (optional)
+  function automatic void flag_read(longint a, longint b, bit value, bit optional = 1'b0);
+    flag_read_t entry;
+
+    // A read that started before the core's last reset belongs to an epoch already judged
+    if (rst_n !== 1'b1 || a < flag_epoch_start) begin
+      flag_reads_ignored++;
+      return;
+    end
+    entry.a = a;
+    entry.b = b;
+    entry.optional = optional;
+    entry.value = value;
+    flag_reads.push_back(entry);
+  endfunction
+
+  // Events that the block table gives: dropped blocks, and abandoned ones by their cause
+  function automatic void flag_block_events();
+    longint due;
+
+    for (int i = 0; i < nblk; i++) begin
+      if (blk[i].epoch != epoch)
+        continue;
+      due = blk[i].c0 + DEADLINE;
+      if (blk[i].state == B_DROPPED)
+        flag_event(blk[i].c0, blk[i].c0 + 320);
+      else if (blk[i].state == B_WAIT && blk[i].drop)
+        flag_event(blk[i].c0, blk[i].c0 + 320, 1, 1, 1'b0);
+      else if (blk[i].state == B_EQ1 && blk[i].mode == FULL && blk[i].eq1_done) begin
+        if (blk[i].acc == ACC_LOST)
+          flag_event(blk[i].lost_at - 8, blk[i].lost_at + 33);
+        else if (blk[i].acc != ACC_DONE) begin
+          if (cycle >= due)
+            flag_event(due - 8, due + 33);
+        end else if (blk[i].eq2 == EQ2_EITHER && !blk[i].eq2_seen && cycle >= due)
+          flag_event(due - 8, due + 33, 1, 1, cycle > blk[i].c0 + SETTLE);
+      end
+    end
+  endfunction
+
+  function automatic longint flag_floor(longint a, longint b);
+    return (a >= 0) ? a / b : -((b - 1 - a) / b);
+  endfunction
+
+  function automatic longint flag_ceil(longint a, longint b);
+    return -flag_floor(-a, b);
+  endfunction
+
+  function automatic longint flag_max(longint a, longint b);
+    return (a > b) ? a : b;
+  endfunction
+
+  function automatic longint flag_min(longint a, longint b);
+    return (a < b) ? a : b;
+  endfunction
+
+  // Pending events are kept as window end * 2 + sure, in rising order
+  function automatic void flag_push_state(longint y, longint pending [$]);
+    string key;
+
+    pending.sort();
+    key = $sformatf("%0d", y);
+    foreach (pending[i])
+      key = {key, $sformatf(" %0d", pending[i])};
+    if (fn_seen.exists(key))
+      return;
+    fn_seen[key] = 1'b1;
+    fn_y.push_back(y);
+    fn_off.push_back(fn_pool.size());
+    fn_n.push_back(pending.size());
+    foreach (pending[i])
+      fn_pool.push_back(pending[i]);
+  endfunction
+
+  // From state s (previous take x), a take in cycle y that reads v: whether some placing
+  // allows it, and with keep set, every state that it can leave (the events deferred
+  // past y). Deferring an event that is not sure costs nothing; of the sure ones that can
+  // be deferred, deferring those whose windows end last is best, so the choices are how
+  // many of them.
+  function automatic bit flag_step(int s, longint y, bit v, ref flag_event_t ev [$], ref int rel [$], input bit keep);
+    longint x;
+    longint w;
+    longint i0;
+    longint i1;
+    longint j0;
+    longint j1;
+    longint n_in;
+    bit sure_inside;
+    longint straddle [$];
+    longint sure_l [$];
+    longint unsure_l [$];
+    longint defer [$];
+    flag_event_t e;
+
+    x = fs_y[s];
+    n_in = 0;
+    sure_inside = 1'b0;
+    for (int k = fs_off[s]; k < fs_off[s] + fs_n[s]; k++) begin
+      if ((fs_pool[k] >> 1) >= y)
+        straddle.push_back(fs_pool[k]);
+      else begin
+        n_in++;
+        if (fs_pool[k][0])
+          sure_inside = 1'b1;
+      end
+    end
+    foreach (rel[q]) begin
+      e = ev[rel[q]];
+      w = e.last - e.first;
+      i0 = flag_max(0, flag_ceil(x - e.first, e.every));
+      i1 = flag_min(e.count - 1, flag_floor(y - 1 - e.first, e.every));
+      if (i1 < i0)
+        continue;
+      j1 = flag_min(i1, flag_floor(y - w - 1 - e.first, e.every));
+      if (j1 >= i0) begin
+        n_in += j1 - i0 + 1;
+        if (e.sure)
+          sure_inside = 1'b1;
+      end
+      j0 = flag_max(i0, flag_ceil(y - w - e.first, e.every));
+      for (longint i = j0; i <= i1; i++)
+        straddle.push_back((e.last + i * e.every) * 2 + longint'(e.sure));
+    end
+
+    // Read 0: nothing may fall before the take, and every event that can still come after
+    // it waits for a later read
+    if (!v) begin
+      if (sure_inside)
+        return 1'b0;
+      if (keep)
+        flag_push_state(y, straddle);
+      return 1'b1;
+    end
+
+    // Read 1: some event falls before the take
+    if (n_in + straddle.size() == 0)
+      return 1'b0;
+    if (!keep)
+      return 1'b1;
+    foreach (straddle[i])
+      if (straddle[i][0])
+        sure_l.push_back(straddle[i]);
+      else
+        unsure_l.push_back(straddle[i]);
+    sure_l.sort();
+    unsure_l.sort();
+    for (int k = 0; k <= sure_l.size(); k++) begin
+      defer = unsure_l;
+      for (int i = sure_l.size() - k; i < sure_l.size(); i++)
+        defer.push_back(sure_l[i]);
+      // With every event deferred, the one that falls here is the earliest that is not sure
+      if (k == sure_l.size() && n_in == 0) begin
+        if (unsure_l.size() == 0)
+          continue;
+        void'(defer.pop_front());
+      end
+      flag_push_state(y, defer);
+    end
+    return 1'b1;
+  endfunction
+
+  function automatic string flag_events_near(ref flag_event_t ev [$], input longint from, input longint to);
+    string text;
+    longint i0;
+    longint i1;
+    int shown;
+
+    text = "";
+    shown = 0;
+    foreach (ev[n]) begin
+      i0 = flag_max(0, flag_ceil(from - ev[n].last, ev[n].every));
+      i1 = flag_min(ev[n].count - 1, flag_floor(to - ev[n].first, ev[n].every));
+      for (longint i = i0; i <= i1 && shown < 8; i++) begin
+        text = {text, $sformatf(" [%0d,%0d]", ev[n].first + i * ev[n].every, ev[n].last + i * ev[n].every)};
+        if (!ev[n].sure)
+          text = {text, "?"};
+        shown++;
+      end
+    end
+    return (text.len() == 0) ? " none" : text;
+  endfunction
+
+  // Judge the reads of the epoch that ends now
+  function automatic void flag_judge(string why);
+    flag_event_t ev [$];
+    flag_event_t e;
+    flag_read_t r;
+    longint start;
+    longint xmin;
+    longint w;
+    longint i0;
+    longint i1;
+    longint end_l;
+    longint prev_b;
+    int rel [$];
+    bit cand [longint];
+    longint y;
+    bit allowed [2];
+    bit v;
+    longint empty [$];
+
+    // Events clipped to the epoch: one that may have fallen in the reset is not sure
+    start = flag_epoch_start;
+    foreach (flag_events[n]) begin
+      e = flag_events[n];
+      w = e.last - e.first;
+      if (e.last + (e.count - 1) * e.every < start)
+        continue;
+      i0 = flag_max(0, flag_ceil(start - e.first, e.every));
+      for (longint i = flag_max(0, flag_ceil(start - e.last, e.every)); i < i0 && i < e.count; i++) begin
+        ev.push_back('{first: start, last: e.last + i * e.every, every: 1, count: 1, sure: 1'b0});
+      end
+      if (i0 < e.count)
+        ev.push_back('{first: e.first + i0 * e.every, last: e.last + i0 * e.every, every: e.every,
+                       count: e.count - i0, sure: e.sure});
+    end
+    flag_epochs++;
+
+    fs_y.delete();
+    fs_off.delete();
+    fs_n.delete();
+    fs_pool.delete();
+    fs_y.push_back(start);
+    fs_off.push_back(0);
+    fs_n.push_back(0);
+    prev_b = start;
+
+    foreach (flag_reads[q]) begin
+      r = flag_reads[q];
+
+      // Events that can matter: windows that meet the cycles since the earliest previous take
+      xmin = fs_y[0];
+      foreach (fs_y[s])
+        if (fs_y[s] < xmin)
+          xmin = fs_y[s];
+      rel.delete();
+      foreach (ev[n])
+        if (ev[n].first <= r.b && ev[n].last + (ev[n].count - 1) * ev[n].every >= xmin)
+          rel.push_back(n);
+
+      // Takes that differ for what follows: the window's start, and each cycle after an
+      // event's window starts or ends or a state's previous take
+      cand.delete();
+      cand[r.a] = 1'b1;
+      foreach (fs_y[s])
+        if (fs_y[s] + 1 > r.a && fs_y[s] + 1 <= r.b)
+          cand[fs_y[s] + 1] = 1'b1;
+      foreach (fs_pool[k])
+        if ((fs_pool[k] >> 1) + 1 > r.a && (fs_pool[k] >> 1) + 1 <= r.b)
+          cand[(fs_pool[k] >> 1) + 1] = 1'b1;
+      foreach (rel[q2]) begin
+        e = ev[rel[q2]];
+        for (int side = 0; side < 2; side++) begin
+          end_l = (side == 0) ? e.first : e.last;
+          i0 = flag_max(0, flag_ceil(r.a - end_l, e.every));
+          i1 = flag_min(e.count - 1, flag_floor(r.b - 1 - end_l, e.every));
+          for (longint i = i0; i <= i1; i++)
+            cand[end_l + i * e.every + 1] = 1'b1;
+        end
+      end
+
+      fn_y.delete();
+      fn_off.delete();
+      fn_n.delete();
+      fn_pool.delete();
+      fn_seen.delete();
+      allowed[0] = 1'b0;
+      allowed[1] = 1'b0;
+      foreach (fs_y[s]) begin
+        foreach (cand[c]) begin
+          y = c;
+          if (y <= fs_y[s] || y < r.a || y > r.b)
+            continue;
+          for (int value = 0; value < 2; value++) begin
+            v = value[0];
+            if (flag_step(s, y, v, ev, rel, r.optional || v == r.value))
+              allowed[value] = 1'b1;
+          end
+        end
+      end
+      if (r.optional) begin
+        // The read may not have been taken: keep each state as it was
+        foreach (fs_y[s]) begin
+          empty.delete();
+          for (int k = fs_off[s]; k < fs_off[s] + fs_n[s]; k++)
+            empty.push_back(fs_pool[k]);
+          flag_push_state(fs_y[s], empty);
+        end
+      end else begin
+        flag_reads_judged++;
+        if (allowed[0] && allowed[1])
+          flag_reads_either++;
+        if (!allowed[r.value]) begin
+          flag_reads_wrong++;
+          fail($sformatf("STATUS read taken in cycles %0d to %0d returned EVENT %0d; the model allows %s (judged when %s); events near:%s",
+                         r.a, r.b, r.value, allowed[!r.value] ? $sformatf("only %0d", !r.value) : "no value",
+                         why, flag_events_near(ev, prev_b - 400, r.b)));
+          // Go on from this read as if the value were right, with nothing pending
+          fn_y.delete();
+          fn_off.delete();
+          fn_n.delete();
+          fn_pool.delete();
+          fn_seen.delete();
+          empty.delete();
+          foreach (cand[c])
+            if (c >= r.a && c <= r.b)
+              flag_push_state(c, empty);
+        end
+        prev_b = r.b;
+      end
+      if (fn_y.size() > flag_states_most)
+        flag_states_most = fn_y.size();
+      fs_y = fn_y;
+      fs_off = fn_off;
+      fs_n = fn_n;
+      fs_pool = fn_pool;
+      if (fs_y.size() == 0) begin
+        // Only an optional read can get here with no state; start again after it
+        fs_y.push_back(r.b);
+        fs_off.push_back(0);
+        fs_n.push_back(0);
+      end
+    end
+  endfunction
+
+  // The end of a core epoch: rst_n falls, or the run ends
+  function automatic void flag_epoch_end(string why);
+    flag_block_events();
+    flag_judge(why);
+    flag_events.delete();
+    flag_reads.delete();
+  endfunction
+
+  always @(posedge rst_n) flag_epoch_start = cycle;
+
+  function automatic void flag_summary();
+    flag_epoch_end("end of the run");
+    note($sformatf("event flag: %0d STATUS reads judged over %0d core epochs, %0d of them with an event near enough that either value was allowed, %0d wrong, %0d left out (set up before a core reset), at most %0d model states",
+                   flag_reads_judged, flag_epochs, flag_reads_either, flag_reads_wrong, flag_reads_ignored,
+                   flag_states_most));
+  endfunction
diff -ruN a/tb/pnt_tb_runs.sv b/tb/pnt_tb_runs.sv
--- a/tb/pnt_tb_runs.sv	2026-12-24 22:08:49.244708714 +0000
+++ b/tb/pnt_tb_runs.sv	2026-12-24 23:02:58.666033702 +0000
@@ -1,6 +1,7 @@
 // Runs
 
-  localparam logic [31:0] ID_VALUE = {24'h504E54, 4'(K), 4'd2};
+  // Version 3: STATUS[3] is the event flag
+  localparam logic [31:0] ID_VALUE = {24'h504E54, 4'(K), 4'd3};
 
   task automatic start_up();
     plan_clear();
@@ -33,10 +34,11 @@
 
   task automatic finish_run();
     drain(100);
+    flag_summary();
     note($sformatf("tx_out checked in %0d cycles", tx_checked));
     if (tx_checked < 100)
       fail("tx_out checked in too few cycles");
-    note($sformatf("%0d eq1 blocks, %0d eq2 blocks", blocks_out[1], blocks_out[2]));
+    note($sformatf("%0d eq1 blocks, %0d eq2 blocks, %0d blocks in the table", blocks_out[1], blocks_out[2], nblk));
     if (worst_block_cycles > 256)
       fail($sformatf("worst block took %0d cycles, limit 256", worst_block_cycles));
     $display("FIGURE block_cycles %0d", worst_block_cycles);
@@ -65,7 +67,7 @@
     forever begin
       apb_access(1'b0, A_STATUS, 32'd0);
       if (!apb_err) begin
-        if (apb_rdata[31:3] != 0 || !allowed[apb_rdata[2:0]])
+        if (apb_rdata[31:4] != 0 || !allowed[apb_rdata[2:0]])
           fail($sformatf("STATUS %h after reset is not allowed here", apb_rdata));
         break;
       end
@@ -288,17 +290,21 @@
     plan(2, S_WRONG_TAG, 20);
     plan(4, S_NORMAL, 200, 100);
     plan(5, S_NORMAL, 44);
+    flag_expect(1'b0, "before the errors");
     play_burst(QAM64, 0, 5);
+    fork flag_poll(); join_none
     repeat (700) @(negedge clk);
 
     // Gap in rx_valid inside block 7, late stream for block 9
     plan(9, S_NORMAL, 600);
     play_burst(QAM64, 6, 9, 7 * 256 + 150, 3);
+    fork flag_poll(); join_none
     repeat (700) @(negedge clk);
 
     // Truncated stream, nothing after it
     plan(12, S_NORMAL, 20, 100);
     play_burst(QAM64, 10, 12);
+    fork flag_poll(); join_none
     repeat (700) @(negedge clk);
 
     // Gapped streams: one in time, one past the deadline
@@ -317,6 +323,8 @@
       fail($sformatf("planned DROP 2 ABANDON 7 TAG 2, bench expects %0d %0d %0d", count_drops(), count_lost(),
                      count_tag()));
     check_blocks(17, 10);
+    flag_expect(1'b1, "after the last errors");
+    flag_expect(1'b0, "after the read that returned them");
   endtask
 
   // Log selection, overflow and reads
@@ -354,8 +362,10 @@
     check_log();
 
     // Every block, 68 of them, while nothing is read: exactly 64 entries are taken
+    flag_expect(1'b0, "before the log is full, with nothing counted");
     set_log(1);
     play_burst(QAM64, 0, 23);
+    fork flag_expect(1'b0, "with at most 48 entries logged"); join_none
     repeat (100) @(negedge clk);
     play_burst(QAM64, 0, 23);
     repeat (100) @(negedge clk);
@@ -365,6 +375,8 @@
       fail($sformatf("bench expects %0d entries and %0d lost, planned 64 and %0d", exp_log.size(), exp_log_drop,
                      68 * LOG_ENTRIES - 64));
     check_counters("log full");
+    flag_expect(1'b1, "after log entries were lost, with no other counter counting");
+    flag_expect(1'b0, "after the read that returned the lost entries");
 
     // Refill from an odd read pointer, so that one entry of space is left over
     check_log(1);
@@ -376,6 +388,8 @@
       fail($sformatf("bench expects %0d entries after the second fill, planned %0d", exp_log.size(),
                      (LOG_ENTRIES == 1) ? 64 : 63));
     check_counters("log refilled");
+    flag_expect(1'b1, "after the refill lost entries");
+    flag_expect(1'b0, "after the read that returned them");
     check_log();
     check_blocks(114, 114);
   endtask
@@ -426,8 +440,11 @@
     // An access and a block start in the first cycles after the reset
     start_burst(QAM64, 8, 12);
     apb_access(1'b0, A_STATUS, 32'd0);
-    if (!apb_err && apb_rdata != 32'd2 && apb_rdata != 32'd0)
+    if (!apb_err && (apb_rdata & ~32'h8) != 32'd2 && (apb_rdata & ~32'h8) != 32'd0)
       fail($sformatf("STATUS %h in the first access after the core reset", apb_rdata));
+    // Block 1 was abandoned before the reset and STATUS not read since: rst_n cleared the flag
+    if (!apb_err && apb_rdata[3] !== 1'b0)
+      fail("EVENT still set in the first STATUS read after rst_n");
     note($sformatf("first access after the core reset: pslverr %b", apb_err));
     repeat (14) @(negedge pclk);
     apb_read(A_LOG_COUNT, 32'd0);
@@ -842,8 +859,10 @@
       i0 = 0;
     if (i1 > count - 1)
       i1 = count - 1;
-    if (i1 >= i0)
+    if (i1 >= i0) begin
       add_events(c, first + i0 * every, first + i0 * every + EVENT_SLACK, every, int'(i1 - i0 + 1), 1, sure);
+      flag_event(first + i0 * every, first + i0 * every + EVENT_SLACK, every, i1 - i0 + 1, sure);
+    end
   endfunction
 
   // Values that a read between cycles read_from and read_to may return
@@ -965,6 +984,7 @@
     // Admitted blocks take sequence numbers, which later log entries show
     if (record) begin
       add_events(CNT_DROP, from + length, from + length + EVENT_SLACK, every, count);
+      flag_event(from + length, from + length + EVENT_SLACK, every, count);
       seq_next += count;
     end
   endfunction
@@ -975,8 +995,10 @@
     stray_from = from;
     stray_every = every;
     stray_count = count;
-    if (record)
+    if (record) begin
       add_events(CNT_TAG, from, from + EVENT_SLACK, every, count);
+      flag_event(from, from + EVENT_SLACK, every, count);
+    end
   endfunction
 
   task automatic wait_cycle(longint target);
@@ -1302,40 +1324,66 @@
     sweep_check(CNT_LOG_DROP, LOG_ENTRIES);
   endtask
 
-  // DROP and TAG at 0xFFFF: a drop and a stray stream in every cycle
+  // DROP and TAG at 0xFFFF: a drop and a stray stream in every cycle. The strays go on
+  // after the drops, and the event flag is read where only one saturated counter steps.
   task automatic clear_saturation();
     localparam int EVENTS = 65535 + 256;
+    localparam int STRAYS = EVENTS + 768;
     longint start;
     int low;
     int high;
 
     start = cycle + 4;
     drive_drops(start, 1, 1, EVENTS);
-    drive_strays(start, 1, EVENTS + 512);
-    note($sformatf("a drop and a stray stream in each of %0d cycles", EVENTS));
+    drive_strays(start, 1, STRAYS);
+    note($sformatf("a drop and a stray stream in each of %0d cycles, strays for %0d more", EVENTS, STRAYS - EVENTS));
     wait_cycle(start + 65535 + 64);
     read_count(CNT_DROP);
     read_count(CNT_TAG);
     if (count_value != 65535)
       fail("TAG_COUNT not saturated");
 
-    // DROP cleared at 0xFFFF with nothing more to count
+    // DROP at 0xFFFF with nothing more to count
     wait_cycle(start + EVENTS + EVENT_SLACK + 2);
     read_count(CNT_DROP);
     if (count_value != 65535)
       fail("DROP_COUNT not saturated");
-    clear_count(CNT_DROP, 32'hFFFF_FFFF);
-    read_count(CNT_DROP);
+
+    // Event flag: only TAG_COUNT steps now, at 0xFFFF, so the second of two reads in a
+    // row sees a step of a saturated counter
+    flag_expect(1'b1, "with both counters at 0xFFFF and strays in every cycle");
+    flag_expect(1'b1, "again, with only TAG_COUNT stepping at 0xFFFF since the read before");
+    read_count(CNT_TAG);
+    if (count_value != 65535)
+      fail("TAG_COUNT left 0xFFFF while it stepped");
 
     // TAG cleared at 0xFFFF while strays still come in every cycle
+    if (cycle + 60 > start + STRAYS)
+      fail("bench plan: the strays end before the clear of TAG_COUNT");
     clear_count(CNT_TAG, 32'h0000_0000);
-    wait_cycle(start + EVENTS + 512 + EVENT_SLACK + 2);
+    wait_cycle(start + STRAYS + EVENT_SLACK + 2);
     read_count(CNT_TAG, 1'b0);
     count_range(CNT_TAG, xfer_setup, cycle, low, high);
     note($sformatf("TAG_COUNT %0d after a clear at 0xFFFF with strays running (model %0d to %0d)", count_value,
                    low, high));
+
+    // Event flag: one drop with DROP_COUNT at 0xFFFF and nothing else counting sets it,
+    // and the counter stays at 0xFFFF
+    flag_expect(1'b1, "after the strays ended");
+    flag_expect(1'b0, "with no event since the read before");
+    flag_cause(CNT_DROP);
+    read_count(CNT_DROP);
+    if (count_value != 65535)
+      fail("DROP_COUNT left 0xFFFF after a drop at saturation");
+    flag_expect(1'b1, "after one drop with DROP_COUNT at 0xFFFF");
+    flag_expect(1'b0, "after the read that returned the drop at saturation");
+
+    // DROP cleared at 0xFFFF with nothing more to count
+    clear_count(CNT_DROP, 32'hFFFF_FFFF);
+    read_count(CNT_DROP);
     clear_count(CNT_TAG, 32'hFFFF_FFFF);
     read_all_counts("saturation");
+    flag_expect(1'b0, "after the clears at saturation");
   endtask
 
   // Clears during rst_n, and in the first cycles after it, with drops and strays
@@ -1619,3 +1667,256 @@
     clear_apb_reset();
     clear_apb_reset_sweep(3);
   endtask
+
+  // ---------------------------------------------------------------------------
+  // Event flag, STATUS[3]. Every STATUS read of every run is judged by the flag's model
+  // (pnt_tb_model.sv); the tasks here also say what each read must return where the
+  // ports decide it.
+
+  bit flag_value = 1'b0;
+
+  // Read STATUS; the flag must read v
+  task automatic flag_expect(bit v, string what);
+    apb_access(1'b0, A_STATUS, 32'd0);
+    flag_value = apb_rdata[3];
+    if (apb_aborted)
+      fail($sformatf("STATUS read %s aborted", what));
+    else if (apb_err)
+      fail($sformatf("STATUS read %s: unexpected PSLVERR", what));
+    else if (apb_rdata[3] !== v)
+      fail($sformatf("EVENT reads %0d %s, expected %0d (STATUS %h)", apb_rdata[3], what, v, apb_rdata));
+  endtask
+
+  // Read STATUS; the model alone judges the flag
+  task automatic flag_poll();
+    apb_access(1'b0, A_STATUS, 32'd0);
+    flag_value = apb_rdata[3];
+    if (!apb_aborted && apb_err)
+      fail("STATUS read: unexpected PSLVERR");
+  endtask
+
+  // One event of a drop or a stray stream from the ports, counted well before the return
+  task automatic flag_cause(int c);
+    if (c == CNT_DROP)
+      drive_drops(cycle + 2, 8, 3, 1);
+    else
+      drive_strays(cycle + 2, 1, 1);
+    wait_cycle(cycle + 40);
+  endtask
+
+  // The first STATUS read after a reset: PSLVERR is allowed for 8 pclk cycles, then the
+  // flag must read v
+  task automatic flag_after_reset(bit v, string which);
+    realtime stop;
+    int refused;
+
+    stop = $realtime + 12 * 10.0;
+    refused = 0;
+    forever begin
+      apb_access(1'b0, A_STATUS, 32'd0);
+      if (!apb_err) begin
+        if (apb_rdata[3] !== v)
+          fail($sformatf("EVENT reads %0d in the first STATUS read after %s, expected %0d", apb_rdata[3], which, v));
+        break;
+      end
+      refused++;
+      if ($realtime > stop) begin
+        fail($sformatf("STATUS reads still refused 12 pclk cycles after %s", which));
+        break;
+      end
+    end
+    note($sformatf("first STATUS read after %s: EVENT %0d, after %0d refused", which, apb_rdata[3], refused));
+  endtask
+
+  // Offsets of the event from the post of a STATUS read, in clk cycles; its setup
+  // phase starts about 11 cycles after the post
+  localparam int FLAG_FIRST = 12;
+  localparam int FLAG_LAST = 34;
+
+  // An event at each offset from a STATUS read, one read after another: an event before
+  // the read's take shows in that read and not the next, one in the take's own cycle or
+  // after it shows only in the next read. Both must be seen at neighbouring offsets, and
+  // neither 1 in both reads nor 0 in both. The core takes the read a fixed number of clk
+  // cycles after the setup while the phase of pclk against clk holds; that phase drifts
+  // (by 1 ps per pclk cycle at 909 ps, 4 ps at 833 ps), so the sweep runs once with
+  // rising offsets and once with falling ones: a shift of the take by one cycle during a
+  // sweep can skip the offset that meets the take in one direction but not in both.
+  task automatic flag_sweep(int c, bit rising);
+    longint event_cycle;
+    longint setup;
+    bit first_read;
+    int before_top;
+    int after_low;
+    int offset;
+    int k;
+    int seen;
+    int wrong;
+
+    flag_poll();
+    before_top = -(1 << 30);
+    after_low = 1 << 30;
+    seen = 0;
+    wrong = 0;
+    for (int n = 0; n <= FLAG_LAST - FLAG_FIRST; n++) begin
+      k = rising ? FLAG_FIRST + n : FLAG_LAST - n;
+      apb_idle();
+      @(posedge pclk);
+      event_cycle = cycle + k;
+      if (c == CNT_TAG)
+        drive_strays(event_cycle, 1, 1);
+      else
+        drive_drops(event_cycle - 3, 64, 3, 1);
+      flag_poll();
+      first_read = flag_value;
+      setup = apb_setup_cycle;
+      offset = int'(event_cycle - setup);
+      wait_cycle(event_cycle + EVENT_SLACK + 2);
+      flag_poll();
+      if (first_read == flag_value) begin
+        fail($sformatf("flag sweep of %s at offset %0d: EVENT read %0d and then %0d, expected 1 in exactly one of the two reads",
+                       count_name(c), offset, first_read, flag_value));
+        wrong++;
+      end else if (first_read) begin
+        if (offset > before_top)
+          before_top = offset;
+      end else if (offset < after_low)
+        after_low = offset;
+      seen++;
+    end
+    if (wrong != 0)
+      fail($sformatf("flag sweep of %s: %0d of %0d offsets gave a wrong pair of reads", count_name(c), wrong, seen));
+    else if (before_top == -(1 << 30) || after_low == (1 << 30))
+      fail($sformatf("flag sweep of %s: %0d reads, but the event did not fall on both sides of a read", count_name(c),
+                     seen));
+    else if (before_top >= after_low)
+      fail($sformatf("flag sweep of %s: event in the read at offset %0d, after it at offset %0d", count_name(c),
+                     before_top, after_low));
+    else if (before_top + 1 != after_low)
+      fail($sformatf("flag sweep of %s: no offset between %0d and %0d, the read's own cycle was not reached",
+                     count_name(c), before_top, after_low));
+    else
+      note($sformatf("flag sweep of %s (%s offsets): %0d reads, the event in the read up to offset %0d, in the next read from offset %0d",
+                     count_name(c), rising ? "rising" : "falling", seen, before_top, after_low));
+  endtask
+
+  // Both resets, as at the start of a run, so that a run that follows another in the
+  // same simulation starts as it would alone
+  task automatic restart_both(string why);
+    apb_idle();
+    dec_junk = 1'b0;
+    default_lat = 40;
+    plan_clear();
+    #0.311;
+    rst_n = 1'b0;
+    presetn = 1'b0;
+    #(RESET_NS * 1.0);
+    rst_n = 1'b1;
+    presetn = 1'b1;
+    for (int p = 1; p <= 2; p++) begin
+      m_on[p] = 1'b0;
+      m_blk[p] = -1;
+      blocks_out[p] = 0;
+    end
+    repeat (10) @(negedge pclk);
+    note($sformatf("both resets: %s", why));
+  endtask
+
+  task automatic run_flag();
+    int first;
+
+    restart_both("start of the event flag's checks");
+    apb_read(A_ID, ID_VALUE);
+    flag_expect(1'b0, "after both resets with nothing counted");
+    flag_expect(1'b0, "again");
+
+    // Each counter's event sets it, and the read returns it and clears it
+    set_mode(PASS1);
+    flag_cause(CNT_DROP);
+    flag_expect(1'b1, "after a dropped block");
+    flag_expect(1'b0, "after the read that returned the drop");
+    flag_cause(CNT_TAG);
+    flag_expect(1'b1, "after a stream with a tag of no waiting block");
+    flag_expect(1'b0, "after the read that returned the tag error");
+    set_mode(FULL);
+    plan(0, S_NONE, 0);
+    first = nblk;
+    start_burst(QAM64, 0, 0);
+    wait (nblk > first);
+    wait_cycle(blk[first].c0 + 700);
+    flag_expect(1'b0, "with a block waiting for its stream");
+    wait_cycle(blk[first].c0 + DEADLINE + 40);
+    flag_expect(1'b1, "after a block was abandoned at its deadline");
+    flag_expect(1'b0, "after the read that returned the abandoned block");
+    read_count(CNT_ABANDON);
+    if (count_value != 1)
+      fail($sformatf("ABANDON_COUNT %0d after one abandoned block", count_value));
+    drain();
+    check_blocks(1, 0);
+    set_mode(PASS1);
+
+    // An event in the read's own cycle is kept
+    flag_sweep(CNT_TAG, 1'b1);
+    flag_sweep(CNT_TAG, 1'b0);
+    flag_sweep(CNT_DROP, 1'b1);
+    flag_sweep(CNT_DROP, 1'b0);
+
+    // Counter clears leave it, set or not; so do counter reads, STATUS writes (refused)
+    // and configuration writes
+    flag_expect(1'b0, "before the clears");
+    for (int c = 0; c < 4; c++)
+      clear_count(c, clear_data(c));
+    flag_expect(1'b0, "after a clear of each counter with the flag clear");
+    flag_cause(CNT_TAG);
+    for (int c = 0; c < 4; c++)
+      clear_count(c, clear_data(c + 1));
+    flag_expect(1'b1, "after a clear of each counter with the flag set");
+    flag_expect(1'b0, "after the read that returned it");
+    flag_cause(CNT_DROP);
+    read_all_counts("flag set");
+    apb_write(A_STATUS, 32'hFFFF_FFFF, 1'b1);
+    apb_write(A_STATUS, 32'h0000_0000, 1'b1);
+    set_mode(PASS1);
+    set_log(0);
+    flag_expect(1'b1, "after counter reads, STATUS writes and configuration writes");
+    flag_expect(1'b0, "after the read that returned it");
+
+    // rst_n alone clears it; a STATUS read during rst_n ends with PSLVERR at once
+    flag_cause(CNT_TAG);
+    #0.37;
+    rst_n = 1'b0;
+    note("rst_n asserted with the flag set");
+    #40.0;
+    apb_access(1'b0, A_STATUS, 32'd0);
+    if (!apb_err || apb_waits > 1 || apb_rdata !== 32'd0)
+      fail($sformatf("STATUS read during rst_n: pslverr %b, data %h after %0d wait states", apb_err, apb_rdata,
+                     apb_waits));
+    #(RESET_NS * 1.0 - 40.0);
+    rst_n = 1'b1;
+    flag_after_reset(1'b0, "rst_n alone, with the flag set before it");
+    flag_expect(1'b0, "again after rst_n");
+    wait_cycle(cycle + 300);
+    flag_cause(CNT_TAG);
+    flag_expect(1'b1, "after a stray stream once out of rst_n");
+
+    // presetn alone leaves it
+    flag_cause(CNT_TAG);
+    pulse_presetn();
+    flag_after_reset(1'b1, "presetn alone, with the flag set before it");
+    flag_expect(1'b0, "after the read that returned it across presetn");
+    pulse_presetn();
+    flag_after_reset(1'b0, "presetn alone, with the flag clear before it");
+
+    // Both resets clear it
+    set_mode(PASS1);
+    flag_cause(CNT_DROP);
+    #0.29;
+    rst_n = 1'b0;
+    presetn = 1'b0;
+    #(RESET_NS * 1.0);
+    rst_n = 1'b1;
+    presetn = 1'b1;
+    flag_after_reset(1'b0, "both resets, with the flag set before them");
+    apb_read(A_ID, ID_VALUE);
+    apb_read(A_CTRL, 32'd0);
+    read_all_counts("after both resets");
+  endtask
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst	2026-12-24 22:08:49.247321454 +0000
+++ b/doc/interface.rst	2026-12-24 22:40:47.494271865 +0000
@@ -103,11 +103,12 @@
 =======  ====================  ======  ====  ====================================
 offset   name                  access  side  content
 =======  ====================  ======  ====  ====================================
-0x000    ``ID``                RO      pclk  31:8 ``0x504E54``, 7:4 K, 3:0 version 2
+0x000    ``ID``                RO      pclk  31:8 ``0x504E54``, 7:4 K, 3:0 version 3
 0x004    ``CTRL``              RW      pclk  1:0 ``MODE``: 0 idle, 1 pass1, 2 full
 0x008    ``LOG_CTRL``          RW      pclk  7:0 ``INTERVAL``: 0 off, n logs one
                                              block in n
-0x00C    ``STATUS``            RO      core  1:0 mode in force, 2 a block in flight
+0x00C    ``STATUS``            RO      core  1:0 mode in force, 2 a block in flight,
+                                             3 ``EVENT``, a counter has stepped
 0x010    ``DROP_COUNT``        WC      core  15:0 blocks dropped
 0x014    ``ABANDON_COUNT``     WC      core  15:0 blocks abandoned
 0x018    ``TAG_COUNT``         WC      core  15:0 streams with no waiting block
@@ -144,6 +145,18 @@
   release 1.1) has read-only counters: a write to them ends with PSLVERR
   and changes nothing.
 
+``EVENT`` flag
+  ``STATUS[3]`` is set in every ``clk`` cycle in which ``DROP_COUNT``,
+  ``ABANDON_COUNT``, ``TAG_COUNT`` or ``LOG_DROP_COUNT`` takes a step,
+  including a step of a saturated counter, which leaves the counter at
+  0xFFFF. A read of ``STATUS`` that reaches the core returns the flag as it
+  stood and clears it in the ``clk`` cycle in which the core takes the read.
+  An event in that cycle sets it again, so that read returns the old value
+  and the next one returns 1. A counter clear leaves the flag alone, and
+  ``rst_n`` clears it. A read of ``STATUS`` while the core is in reset ends
+  with PSLVERR and does not reach the core. Version 2 of the block
+  (``ID[3:0]`` = 2, release 2.0) reads 0 in bit 3.
+
 ``CTRL`` and ``LOG_CTRL``
   A write updates the register and then sends both registers to the core.
   The write completes when the core has taken them, so a block that starts
@@ -217,6 +230,31 @@
 clear, before it completes                 had already answered; the order is
                                            free, and the counter is 0 from
                                            the reset
+``STATUS`` read and a counter event in    the read returns the flag as it was
+the same ``clk`` cycle                     before that cycle, and the flag is
+                                           set again, so the next read
+                                           returns 1
+counter clear and a counter event in the   ``EVENT`` is set by the event; the
+same ``clk`` cycle                         clear does not change the flag
+counter clear with no event                ``EVENT`` keeps its value
+``STATUS`` read during ``rst_n``           PSLVERR; the flag is 0 from the
+                                           reset
+``rst_n`` asserted during a ``STATUS``     PSLVERR, or no PSLVERR if the core
+read, before it completes                  had already answered; the order is
+                                           free, and the flag is 0 from the
+                                           reset
+``presetn`` asserted during a ``STATUS``   the flag is cleared if the core
+read, with the core out of reset           took the read before the reset
+                                           reached the core side, and the
+                                           answer is lost with the APB side's
+                                           state. If the master holds the
+                                           transfer through the reset, the
+                                           access starts again when the APB
+                                           side leaves reset and returns only
+                                           the events since the first take,
+                                           so an event can be lost to the
+                                           monitor. The order is free
+``presetn`` alone                          ``EVENT`` keeps its value
 log write and a ``LOG_HI`` read of the     both proceed; the order is free,
 same slot region                           and no entry is lost or read twice
 log read during either reset               PSLVERR
