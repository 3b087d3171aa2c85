// APB master, bus checks and register tasks

  bit apb_busy = 1'b0;
  longint pcycle = 0;
  longint apb_release_at = 0;
  bit apb_check_on = 1'b0;
  logic [31:0] apb_rdata;
  logic apb_err;
  int apb_waits;
  bit apb_aborted;
  int apb_phase = 0;
  int apb_timeout = 40;
  int presetn_low_edges = 0;
  longint apb_done_count = 0;

  // Transfers are queued and carried out by one master process
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    bit through_reset;
    bit check;
    logic [31:0] mask;
    bit expect_err;
  } apb_request_t;

  apb_request_t apb_queue [$];
  longint apb_posted = 0;
  longint apb_served = 0;

  // clk cycle of the pclk edge that samples the setup phase, and presetn falls so far
  longint apb_setup_cycle = 0;
  int presetn_falls = 0;
  longint presetn_fall_cycle = -1;
  longint presetn_rise_cycle = -1;

  // Each reset passes a synchronizer and two flops, and the request a two-flop
  // synchronizer, so the core sees either two clk edges after it changes
  localparam int CROSS_EDGES = 2;

  always @(posedge pclk)
    if (apb_psel && !apb_penable)
      apb_setup_cycle = cycle;

  // Every STATUS read goes to the event flag's model: bits 31:4 read 0, and bit 3 is
  // judged against the events around it
  function automatic void status_seen(longint setup, bit aborted, bit presetn_met, bit one_reset = 1'b0);
    longint first_take;
    longint last_take;

    // A read met by a single presetn can have been taken only after its request reached
    // the core and before the reset did
    first_take = setup + CROSS_EDGES;
    last_take = presetn_fall_cycle + CROSS_EDGES - 1;
    if (aborted) begin
      // Cut by presetn: the core may or may not have taken it
      if (setup >= 0 && one_reset && last_take >= first_take)
        flag_read(first_take, last_take, 1'b0, 1'b1);
      else if (setup >= 0 && !one_reset)
        flag_read(setup, cycle, 1'b0, 1'b1);
      return;
    end
    if (apb_err) begin
      if (apb_rdata !== 32'd0)
        fail($sformatf("STATUS read with PSLVERR returned %h, expected 0", apb_rdata));
      return;
    end
    if (apb_rdata[31:4] !== 28'd0)
      fail($sformatf("STATUS read returned %h: bits 31:4 must read 0", apb_rdata));
    // A transfer held through presetn may have been taken once before the reset
    if (presetn_met && one_reset) begin
      if (presetn && presetn_rise_cycle > presetn_fall_cycle) begin
        if (last_take >= first_take)
          flag_read(first_take, last_take, 1'b0, 1'b1);
        flag_read(presetn_rise_cycle, cycle, apb_rdata[3]);
      end else begin
        // Answered before the reset reached the APB side
        flag_read(setup, last_take, apb_rdata[3]);
      end
      return;
    end
    if (presetn_met)
      flag_read(setup, cycle, 1'b0, 1'b1);
    flag_read(setup, cycle, apb_rdata[3]);
  endfunction

  // The master is reset with the slave, so it gives up a transfer when presetn
  // falls, unless through_reset asks it to wait for the slave.
  initial begin : apb_master
    apb_request_t request;
    longint setup;
    int falls;

    forever begin
      wait (apb_queue.size() > 0);
      request = apb_queue.pop_front();
      apb_busy = 1'b1;
      @(negedge pclk);
      apb_aborted = 1'b0;
      apb_waits = 0;
      apb_rdata = '0;
      apb_err = 1'b0;
      setup = -1;
      falls = presetn_falls;
      if (!presetn && !request.through_reset) begin
        apb_aborted = 1'b1;
      end else begin
        // Setup phase
        apb_phase = 1;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = request.write;
        apb_paddr = request.addr;
        apb_pwdata = request.write ? request.data : 32'd0;

        // Access phase
        @(negedge pclk);
        setup = apb_setup_cycle;
        if (!presetn && !request.through_reset) begin
          apb_aborted = 1'b1;
        end else begin
          apb_penable = 1'b1;
          apb_phase = 2;
          forever begin
            if (!presetn && !request.through_reset) begin
              apb_aborted = 1'b1;
              break;
            end
            if (apb_pready === 1'b1)
              break;
            @(negedge pclk);
            apb_waits++;
            if (apb_waits > apb_timeout && presetn) begin
              fail($sformatf("APB %s of 0x%03h: no pready after %0d wait states",
                             request.write ? "write" : "read", request.addr, apb_waits));
              apb_aborted = 1'b1;
              break;
            end
          end
        end
        if (apb_aborted) begin
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          if (!request.write && request.addr == A_STATUS)
            status_seen(setup, 1'b1, 1'b1, presetn_falls == falls + 1);
        end else begin
          apb_rdata = apb_prdata;
          apb_err = apb_pslverr;
          apb_release_at = pcycle + 1;
          apb_done_count++;
          if (!request.write && request.addr == A_STATUS)
            status_seen(setup, 1'b0, presetn_falls != falls, presetn_falls == falls + 1);
          if (request.check && request.write)
            write_result(request.addr, request.data, request.expect_err);
          else if (request.check)
            read_result(request.addr, request.data, request.mask, request.expect_err);
        end
      end
      apb_phase = 0;
      apb_busy = 1'b0;
      apb_served++;
    end
  end

  function automatic void apb_post(bit write, logic [11:0] addr, logic [31:0] data, bit through_reset = 1'b0,
                                   bit check = 1'b0, logic [31:0] mask = '0, bit expect_err = 1'b0);
    apb_request_t request;

    request.write = write;
    request.addr = addr;
    request.data = data;
    request.through_reset = through_reset;
    request.check = check;
    request.mask = mask;
    request.expect_err = expect_err;
    apb_queue.push_back(request);
    apb_posted++;
  endfunction

  // One transfer; the results are in apb_rdata, apb_err, apb_waits and apb_aborted.
  // With check set, the master compares the response (data is the expected read data).
  task automatic apb_run(bit write, logic [11:0] addr, logic [31:0] data, bit through_reset, bit check,
                         logic [31:0] mask, bit expect_err);
    longint ticket;

    apb_post(write, addr, data, through_reset, check, mask, expect_err);
    ticket = apb_posted;
    // One trigger for every call, since each call of a task is a copy of its own
    while (apb_served < ticket)
      @(apb_served);
  endtask

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] data, bit through_reset = 1'b0);
    apb_run(write, addr, data, through_reset, 1'b0, '0, 1'b0);
  endtask

  task automatic apb_idle();
    wait (apb_queue.size() == 0 && !apb_busy);
  endtask

  always @(posedge pclk) pcycle <= pcycle + 1;

  // Return the bus to idle after the completing edge unless a transfer follows
  always @(negedge pclk) begin
    if (apb_release_at != 0 && pcycle >= apb_release_at) begin
      if (!apb_busy) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = '0;
        apb_pwdata = '0;
      end
      apb_release_at = 0;
    end
  end

  // Set when presetn rises, cleared by the first response after it
  bit apb_after_reset = 1'b0;
  int apb_after_reset_misses = 0;
  longint presetn_rise_pcycle = 0;

  always @(posedge presetn) begin
    apb_after_reset = 1'b1;
    presetn_rise_pcycle = pcycle;
  end

  // Bus checks
  always @(posedge pclk) begin
    if (!presetn)
      presetn_low_edges++;
    else
      presetn_low_edges = 0;
    // Outputs are free in the first edges after presetn falls, before the reset acts
    if (apb_check_on && (presetn_low_edges == 0 || presetn_low_edges > 4)) begin
      if (apb_prdata !== 32'd0 && !(apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1))
        fail($sformatf("apb_prdata %h outside the access phase of a read (psel %b penable %b pwrite %b pready %b)",
                       apb_prdata, apb_psel, apb_penable, apb_pwrite, apb_pready));
      if (presetn_low_edges > 4 && apb_pready !== 1'b0)
        fail("apb_pready high while the APB side is in reset");
    end
    // After presetn rises, apb_pslverr is low until the first response (the interface's
    // "Output data when not valid": after reset, all outputs but tx_out are zero until the
    // first block or APB response)
    if (apb_check_on && presetn && apb_after_reset) begin
      if (apb_pready === 1'b1) begin
        apb_after_reset = 1'b0;
      end else if (apb_pslverr !== 1'b0) begin
        apb_after_reset_misses++;
        fail($sformatf("apb_pslverr is %b at the pclk edge %0d after presetn rose, before the first response",
                       apb_pslverr, pcycle - presetn_rise_pcycle));
      end
    end
  end

  // Register shadows
  logic [31:0] sh_ctrl = '0;
  logic [31:0] sh_log_ctrl = '0;
  logic [31:0] sh_basis_addr = '0;
  logic [31:0] sh_wdata_lo = '0;
  logic [31:0] sh_rdata_hi = '0;

  // APB reset: registers to defaults, so the core stops admitting blocks
  always @(posedge presetn) presetn_rise_cycle = cycle;

  always @(negedge presetn) begin
    presetn_falls++;
    presetn_fall_cycle = cycle;
    if (req_mode != IDLE) begin
      admit_unsure_until = cycle + 30;
      admit_unsure_mode = req_mode;
    end
    req_mode = IDLE;
    mode_write_busy = 1'b0;
    log_interval = 0;
    exp_log.delete();
    sh_ctrl = '0;
    sh_log_ctrl = '0;
    sh_basis_addr = '0;
    sh_wdata_lo = '0;
  end

  function automatic string reg_name(logic [11:0] addr);
    case (addr)
      A_ID: return "ID";
      A_CTRL: return "CTRL";
      A_LOG_CTRL: return "LOG_CTRL";
      A_STATUS: return "STATUS";
      A_DROP: return "DROP_COUNT";
      A_ABANDON: return "ABANDON_COUNT";
      A_TAG: return "TAG_COUNT";
      A_LOG_DROP: return "LOG_DROP_COUNT";
      A_BASIS_ADDR: return "BASIS_ADDR";
      A_BASIS_WLO: return "BASIS_WDATA_LO";
      A_BASIS_WHI: return "BASIS_WDATA_HI";
      A_BASIS_RLO: return "BASIS_RDATA_LO";
      A_BASIS_RHI: return "BASIS_RDATA_HI";
      A_LOG_COUNT: return "LOG_COUNT";
      A_LOG_LO: return "LOG_LO";
      A_LOG_HI: return "LOG_HI";
      default: return $sformatf("0x%03h", addr);
    endcase
  endfunction

  function automatic void write_result(logic [11:0] addr, logic [31:0] data, bit expect_err);
    if (!apb_aborted && apb_err !== expect_err)
      fail($sformatf("write of %h to %s: pslverr %b, expected %b", data, reg_name(addr), apb_err, expect_err));
  endfunction

  function automatic void read_result(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, bit expect_err);
    if (apb_aborted)
      return;
    // STATUS[3] is judged by the event flag's model
    if (addr == A_STATUS)
      mask[3] = 1'b0;
    if (apb_err !== expect_err)
      fail($sformatf("read of %s: pslverr %b, expected %b", reg_name(addr), apb_err, expect_err));
    else if (expect_err && apb_rdata !== 32'd0)
      fail($sformatf("read of %s with PSLVERR returned %h, expected 0", reg_name(addr), apb_rdata));
    else if (((apb_rdata ^ expected) & mask) !== 32'd0)
      fail($sformatf("read of %s: %h, expected %h", reg_name(addr), apb_rdata, expected & mask));
  endfunction

  // Write, and check the response
  task automatic apb_write(logic [11:0] addr, logic [31:0] data, bit expect_err = 1'b0);
    apb_run(1'b1, addr, data, 1'b0, 1'b1, '0, expect_err);
  endtask

  // Read, and check the response and the data under mask
  task automatic apb_read(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF,
                          bit expect_err = 1'b0);
    apb_run(1'b0, addr, expected, 1'b0, 1'b1, mask, expect_err);
  endtask

  // Read a value that is not known in advance
  task automatic apb_get(logic [11:0] addr, output logic [31:0] value);
    apb_access(1'b0, addr, 32'd0);
    value = apb_rdata;
    if (!apb_aborted && apb_err)
      fail($sformatf("read of %s: unexpected PSLVERR", reg_name(addr)));
  endtask

  // Mode write: blocks starting after its completion use the new mode
  task automatic do_set_mode(int mode);
    mode_write_busy = 1'b1;
    mode_write_value = mode;
    apb_write(A_CTRL, 32'(mode));
    if (!apb_aborted && !apb_err) begin
      req_mode = mode;
      sh_ctrl = 32'(mode);
    end
    mode_write_busy = 1'b0;
    note($sformatf("CTRL.MODE = %0d after %0d wait states", mode, apb_waits));
  endtask

  task automatic do_set_log(int interval);
    apb_write(A_LOG_CTRL, 32'(interval));
    if (!apb_aborted && !apb_err) begin
      log_interval = interval;
      proj_count = 0;
      sh_log_ctrl = 32'(interval);
    end
  endtask

  // Load the basis table over APB
  task automatic do_basis_load();
    do_load_basis_vectors();
    note("loading the basis table");
    apb_write(A_BASIS_ADDR, 32'd0);
    for (int i = 0; i < 512; i++) begin
      apb_write(A_BASIS_WLO, basis_vec[i][31:0]);
      apb_write(A_BASIS_WHI, basis_vec[i][63:32]);
    end
    sh_basis_addr = 32'd0;
    apb_read(A_BASIS_ADDR, 32'd0);
    note("basis table loaded");
  endtask

  // Read consecutive words of one pair back and compare them with the reference table
  task automatic do_basis_check(int pair, int first, int count);
    logic [31:0] lo;
    logic [31:0] hi;
    int word;
    int bad;

    bad = 0;
    apb_write(A_BASIS_ADDR, {22'd0, pair[0], 9'(first)});
    for (int n = 0; n < count; n++) begin
      word = (first + n) % 512;
      apb_access(1'b0, A_BASIS_RLO, 32'd0);
      lo = apb_rdata;
      if (apb_err)
        fail($sformatf("basis read of pair %0d word %0d refused", pair, word));
      apb_access(1'b0, A_BASIS_RHI, 32'd0);
      hi = apb_rdata;
      if ({hi, lo} != basis_vec[word]) begin
        bad++;
        if (bad <= 3)
          fail($sformatf("basis pair %0d word %0d reads %h, expected %h", pair, word, {hi, lo}, basis_vec[word]));
      end
    end
    apb_read(A_BASIS_ADDR, {22'd0, pair[0], 9'((first + count) % 512)});
    note($sformatf("basis pair %0d: %0d words read back, %0d differ", pair, count, bad));
  endtask

  // Read every counter and compare with the bench's count
  task automatic do_check_counters(string where);
    apb_read(A_DROP, 32'(count_drops()), 32'h0000_FFFF);
    apb_read(A_ABANDON, 32'(count_lost()), 32'h0000_FFFF);
    apb_read(A_TAG, 32'(count_tag()), 32'h0000_FFFF);
    apb_read(A_LOG_DROP, 32'(exp_log_drop), 32'h0000_FFFF);
    note($sformatf("%s: counters DROP %0d ABANDON %0d TAG %0d LOG_DROP %0d", where, count_drops(),
                   count_lost(), count_tag(), exp_log_drop));
  endtask

  // Read the log down to keep entries and compare them with the expected ones
  task automatic do_check_log(int keep);
    logic [63:0] entry;

    apb_read(A_LOG_COUNT, 32'(exp_log.size()), 32'h0000_007F);
    while (exp_log.size() > keep) begin
      entry = exp_log.pop_front();
      apb_read(A_LOG_LO, entry[31:0]);
      apb_read(A_LOG_HI, entry[63:32]);
    end
    apb_read(A_LOG_COUNT, 32'(exp_log.size()), 32'h0000_007F);
  endtask

  // Read STATUS until it shows the expected value; every value seen must be allowed
  // and the mode in force may only fall.
  task automatic do_status_until(logic [2:0] final_value, bit [7:0] allowed, int limit_us = 30);
    logic [31:0] value;
    int last_mode;
    realtime stop;
    string seen;

    last_mode = 3;
    seen = "";
    stop = $realtime + limit_us * 1000.0;
    forever begin
      apb_access(1'b0, A_STATUS, 32'd0);
      value = apb_rdata;
      if (apb_err)
        fail("STATUS read refused");
      else begin
        if (value[31:4] != 0 || !allowed[value[2:0]])
          fail($sformatf("STATUS %h not allowed here", value));
        if (int'(value[1:0]) > last_mode)
          fail($sformatf("STATUS mode rose from %0d to %0d", last_mode, value[1:0]));
        if (seen.len() == 0 || seen.substr(seen.len() - 1, seen.len() - 1) != $sformatf("%0d", value[2:0]))
          seen = {seen, (seen.len() == 0) ? "" : " ", $sformatf("%0d", value[2:0])};
        last_mode = int'(value[1:0]);
        if (value[2:0] == final_value)
          break;
      end
      if ($realtime > stop) begin
        fail($sformatf("STATUS still %h, expected %h", value, final_value));
        break;
      end
      repeat (20) @(negedge pclk);
    end
    note($sformatf("STATUS read as %s", seen));
  endtask

  // Bench commands, carried out by one process so that each has a single copy
  localparam int C_LOAD_SET = 1;
  localparam int C_BASIS_LOAD = 2;
  localparam int C_SET_MODE = 3;
  localparam int C_SET_LOG = 4;
  localparam int C_COUNTERS = 5;
  localparam int C_LOG = 6;
  localparam int C_STATUS = 7;
  localparam int C_BASIS_CHECK = 8;

  typedef struct {
    int op;
    int a;
    int b;
    int c;
    string text;
  } command_t;

  command_t command_queue [$];
  longint commands_posted = 0;
  longint commands_served = 0;

  initial begin : bench_commands
    command_t command;

    forever begin
      wait (command_queue.size() > 0);
      command = command_queue.pop_front();
      case (command.op)
        C_LOAD_SET: do_load_set(command.a);
        C_BASIS_LOAD: do_basis_load();
        C_SET_MODE: do_set_mode(command.a);
        C_SET_LOG: do_set_log(command.a);
        C_COUNTERS: do_check_counters(command.text);
        C_LOG: do_check_log(command.a);
        C_STATUS: do_status_until(3'(command.a), 8'(command.b), command.c);
        C_BASIS_CHECK: do_basis_check(command.a, command.b, command.c);
        default: fail("bench: unknown command");
      endcase
      commands_served++;
    end
  end

  task automatic command(int op, int a = 0, int b = 0, int c = 0, string text = "");
    command_t entry;
    longint ticket;

    entry.op = op;
    entry.a = a;
    entry.b = b;
    entry.c = c;
    entry.text = text;
    command_queue.push_back(entry);
    commands_posted++;
    ticket = commands_posted;
    while (commands_served < ticket)
      @(commands_served);
  endtask

  task automatic load_set(int s);
    command(C_LOAD_SET, s);
  endtask

  task automatic basis_load();
    command(C_BASIS_LOAD);
  endtask

  task automatic set_mode(int mode);
    command(C_SET_MODE, mode);
  endtask

  task automatic set_log(int interval);
    command(C_SET_LOG, interval);
  endtask

  task automatic check_counters(string where);
    command(C_COUNTERS, 0, 0, 0, where);
  endtask

  task automatic check_log(int keep = 0);
    command(C_LOG, keep);
  endtask

  task automatic status_until(logic [2:0] final_value, bit [7:0] allowed, int limit_us = 30);
    command(C_STATUS, int'(final_value), int'(allowed), limit_us);
  endtask

  task automatic basis_check(int pair, int first, int count);
    command(C_BASIS_CHECK, pair, first, count);
  endtask
