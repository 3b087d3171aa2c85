// APB side and log testbench

`timescale 1ps / 1ps

module apb_log_tb;
  import pnt_pkg::*;

  localparam int CLK_HIGH_PS = 454;
  localparam int CLK_LOW_PS = 455;
  localparam int PCLK_HALF_PS = 5000;
  localparam int RESET_PS = 100000;
  localparam int WATCHDOG_PCLK = 2000;

  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_CTRL           = 12'h004;
  localparam logic [11:0] ADDR_LOG_CTRL       = 12'h008;
  localparam logic [11:0] ADDR_STATUS         = 12'h00C;
  localparam logic [11:0] ADDR_DROP_COUNT     = 12'h010;
  localparam logic [11:0] ADDR_ABANDON_COUNT  = 12'h014;
  localparam logic [11:0] ADDR_TAG_COUNT      = 12'h018;
  localparam logic [11:0] ADDR_LOG_DROP_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_BASIS_ADDR     = 12'h020;
  localparam logic [11:0] ADDR_BASIS_WDATA_LO = 12'h024;
  localparam logic [11:0] ADDR_BASIS_WDATA_HI = 12'h028;
  localparam logic [11:0] ADDR_BASIS_RDATA_LO = 12'h02C;
  localparam logic [11:0] ADDR_BASIS_RDATA_HI = 12'h030;
  localparam logic [11:0] ADDR_LOG_COUNT      = 12'h03C;
  localparam logic [11:0] ADDR_LOG_LO         = 12'h040;
  localparam logic [11:0] ADDR_LOG_HI         = 12'h044;

  localparam logic [31:0] ID_WORD = {24'h504E54, 4'(K), 4'h4};

  // Clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always begin
    #CLK_LOW_PS clk = 1'b1;
    #CLK_HIGH_PS clk = 1'b0;
  end

  always begin
    #PCLK_HALF_PS pclk = 1'b1;
    #PCLK_HALF_PS pclk = 1'b0;
  end

  // Ports
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic        core_rst;
  logic        apb_rst;
  logic        core_rst_pclk;
  logic        apb_rst_clk;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        gclk_apb;
  logic        gclk_blk;
  logic [6:0]  log_count;
  logic [63:0] log_data;
  logic        log_ready;
  logic        log_req;
  logic        log_pop;
  logic        cmd_wake;
  logic        cmd_valid;
  logic        cmd_write;
  logic [11:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic [9:0]  cmd_basis_addr;
  logic [31:0] cmd_basis_wdata;
  logic        rsp_valid;
  logic [31:0] rsp_rdata;
  logic [31:0] rsp_rdata_hi;
  logic        rsp_err;
  logic        wr_valid;
  logic [63:0] wr_data;
  logic [6:0]  wr_space;

  int errors = 0;

  // Units under test
  pnt_reset_ctrl u_reset_ctrl (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .scan_mode     (scan_mode),
    .core_rst      (core_rst),
    .apb_rst       (apb_rst),
    .core_rst_pclk (core_rst_pclk),
    .apb_rst_clk   (apb_rst_clk)
  );

  pnt_apb u_apb (
    .scan_en         (scan_en),
    .pclk            (pclk),
    .apb_rst         (apb_rst),
    .core_rst_pclk   (core_rst_pclk),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .gclk_apb        (gclk_apb),
    .log_count       (log_count),
    .log_data        (log_data),
    .log_ready       (log_ready),
    .log_req         (log_req),
    .log_pop         (log_pop),
    .clk             (clk),
    .gclk_blk        (gclk_blk),
    .core_rst        (core_rst),
    .apb_rst_clk     (apb_rst_clk),
    .cmd_wake        (cmd_wake),
    .cmd_valid       (cmd_valid),
    .cmd_write       (cmd_write),
    .cmd_addr        (cmd_addr),
    .cmd_wdata       (cmd_wdata),
    .cmd_basis_addr  (cmd_basis_addr),
    .cmd_basis_wdata (cmd_basis_wdata),
    .rsp_valid       (rsp_valid),
    .rsp_rdata       (rsp_rdata),
    .rsp_rdata_hi    (rsp_rdata_hi),
    .rsp_err         (rsp_err)
  );

  pnt_log u_log (
    .scan_en       (scan_en),
    .clk           (clk),
    .gclk_blk      (gclk_blk),
    .core_rst      (core_rst),
    .apb_rst_clk   (apb_rst_clk),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .wr_space      (wr_space),
    .pclk          (pclk),
    .gclk_apb      (gclk_apb),
    .apb_rst       (apb_rst),
    .core_rst_pclk (core_rst_pclk),
    .rd_req        (log_req),
    .rd_pop        (log_pop),
    .rd_count      (log_count),
    .rd_data       (log_data),
    .rd_ready      (log_ready)
  );

  // Block clock gate as the sequencer drives it
  logic core_side_rst;
  logic log_busy;
  logic en_seq_q;

  assign core_side_rst = core_rst | apb_rst_clk;

  always_ff @(posedge clk) begin
    en_seq_q <= cmd_wake | log_busy;
  end

  pnt_clock_gate g_seq (
    .clk     (clk),
    .en      (en_seq_q | core_side_rst),
    .test_en (scan_en),
    .gclk    (gclk_blk)
  );

  // Core stand-in: answers each command after 0 to 3 cycles
  logic [1:0]  core_mode;
  logic [7:0]  core_interval;
  logic        core_flight = 1'b0;
  logic        basis_refuse = 1'b0;
  logic [63:0] basis_mem [512];
  logic        rsp_pending;
  int          rsp_wait;
  int          config_count = 0;
  int          restart_count = 0;
  int          other_count = 0;
  logic [31:0] last_config;
  logic [15:0] core_counter [4];
  int          clear_count = 0;
  logic [11:0] last_clear_addr;

  always @(posedge gclk_blk) begin
    rsp_valid <= 1'b0;
    rsp_err <= 1'b0;
    rsp_rdata <= '0;
    rsp_rdata_hi <= '0;
    if (core_side_rst) begin
      rsp_pending <= 1'b0;
      core_mode <= MODE_IDLE;
      core_interval <= '0;
      if (core_rst) begin
        for (int c = 0; c < 4; c++) begin
          core_counter[c] <= 16'd0;
        end
      end
    end else if (cmd_valid) begin
      if (rsp_pending) begin
        $display("[%0t] ERROR: command while the previous one is open", $time);
        errors++;
      end
      rsp_pending <= 1'b1;
      rsp_wait <= $urandom_range(0, 3);
    end else if (rsp_pending && rsp_wait != 0) begin
      rsp_wait <= rsp_wait - 1;
    end else if (rsp_pending) begin
      rsp_pending <= 1'b0;
      rsp_valid <= 1'b1;
      if (cmd_write && cmd_addr == ADDR_CTRL) begin
        core_mode <= cmd_wdata[1:0];
        core_interval <= cmd_wdata[15:8];
        last_config <= cmd_wdata;
        config_count <= config_count + 1;
        restart_count <= restart_count + 32'(cmd_wdata[16]);
      end else begin
        other_count <= other_count + 1;
        if (cmd_write && cmd_addr == ADDR_BASIS_WDATA_HI) begin
          if (basis_refuse) begin
            rsp_err <= 1'b1;
          end else begin
            basis_mem[cmd_basis_addr[8:0]] <= {cmd_wdata, cmd_basis_wdata};
          end
        end else if (!cmd_write && cmd_addr == ADDR_BASIS_RDATA_LO) begin
          if (basis_refuse) begin
            rsp_err <= 1'b1;
          end else begin
            rsp_rdata <= basis_mem[cmd_basis_addr[8:0]][31:0];
            rsp_rdata_hi <= basis_mem[cmd_basis_addr[8:0]][63:32];
          end
        end else if (!cmd_write && cmd_addr == ADDR_STATUS) begin
          rsp_rdata <= {29'd0, core_flight, core_mode};
        end else if (cmd_addr >= ADDR_DROP_COUNT && cmd_addr <= ADDR_LOG_DROP_COUNT && cmd_addr[1:0] == 2'd0) begin
          if (cmd_write) begin
            core_counter[cmd_addr[3:2]] <= 16'd0;
            clear_count <= clear_count + 1;
            last_clear_addr <= cmd_addr;
          end else begin
            rsp_rdata <= {16'd0, core_counter[cmd_addr[3:2]]};
          end
        end else begin
          rsp_err <= 1'b1;
        end
      end
    end
  end

  // Log writer: offers entries until the requested number is reached
  int   log_requested = 0;
  int   log_issued = 0;
  logic log_back_to_back = 1'b0;

  function automatic logic [63:0] log_word(int n);
    return {16'hC0DE, 16'(n), 16'hBEEF, 16'(~n)};
  endfunction

  always @(posedge gclk_blk) begin
    if (core_side_rst) begin
      wr_valid <= 1'b0;
      log_issued <= log_requested;
    end else if (log_issued < log_requested && (log_back_to_back || !wr_valid)) begin
      wr_valid <= 1'b1;
      wr_data <= log_word(log_issued);
      log_issued <= log_issued + 1;
    end else begin
      wr_valid <= 1'b0;
    end
  end

  assign log_busy = (log_issued < log_requested) | wr_valid;

  // Entries the log has taken, in order
  logic [63:0] accepted [$];
  int          write_edges = 0;
  int          read_edges = 0;
  int          apb_edges = 0;

  always @(posedge gclk_blk) begin
    if (core_side_rst) begin
      accepted.delete();
    end else if (wr_valid && wr_space != 7'd0) begin
      accepted.push_back(wr_data);
    end
  end

  always @(posedge u_log.write_clk) begin
    write_edges++;
  end

  always @(posedge u_log.read_clk) begin
    read_edges++;
  end

  always @(posedge gclk_apb) begin
    apb_edges++;
  end

  // Port rules checked every pclk cycle. A response given at the edge on which
  // the reset arrives belongs to a transfer that ended before it.
  logic apb_rst_seen = 1'b0;

  always @(negedge pclk) begin
    apb_rst_seen <= apb_rst;
    if (apb_rst && apb_rst_seen && apb_pready) begin
      $display("[%0t] ERROR: apb_pready high in reset", $time);
      errors++;
    end
    if (apb_prdata != 32'd0 && !(apb_pready && apb_psel && apb_penable && !apb_pwrite && !apb_pslverr)) begin
      $display("[%0t] ERROR: apb_prdata %h outside a read response", $time, apb_prdata);
      errors++;
    end
  end

  // Macro enables stay low during scan shift
  always @(posedge clk) begin
    if (scan_en && (u_log.u_log.u_regfile.wen_in || u_log.u_log.u_regfile.ren_in)) begin
      $display("[%0t] ERROR: log macro enabled during scan shift", $time);
      errors++;
    end
  end

  // APB master
  logic [31:0] rdata;
  logic        err;
  int          waits;
  int          core_waits_max = 0;

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata);
    int cycles = 0;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (apb_pready) begin
        break;
      end
      cycles++;
      if (cycles > WATCHDOG_PCLK) begin
        $display("[%0t] ERROR: APB access to %h never completed", $time, addr);
        $display("BENCH FAIL: hung access");
        $fatal(1);
      end
    end
    rdata = apb_prdata;
    err = apb_pslverr;
    waits = cycles;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      $display("[%0t] ERROR: %s", $time, what);
      errors++;
    end
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input int max_waits);
    apb_access(1'b0, addr, '0);
    check(!err && rdata == value && waits <= max_waits,
          $sformatf("read %h gave %h err %0d after %0d waits, expected %h", addr, rdata, err, waits, value));
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] value, input int max_waits);
    apb_access(1'b1, addr, value);
    check(!err && waits <= max_waits,
          $sformatf("write %h of %h gave err %0d after %0d waits", addr, value, err, waits));
  endtask

  task automatic expect_error(input logic write, input logic [11:0] addr, input logic [31:0] value);
    apb_access(write, addr, value);
    check(err && rdata == 32'd0,
          $sformatf("%s %h gave no error (data %h)", write ? "write" : "read", addr, rdata));
  endtask

  task automatic core_read(input logic [11:0] addr, input logic [31:0] value);
    apb_access(1'b0, addr, '0);
    check(!err && rdata == value,
          $sformatf("core read %h gave %h err %0d, expected %h", addr, rdata, err, value));
    if (waits > core_waits_max) begin
      core_waits_max = waits;
    end
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  task automatic offer_log(input int entries, input bit back_to_back);
    log_back_to_back = back_to_back;
    log_requested = log_issued + entries;
    wait (log_issued == log_requested && !wr_valid);
    repeat (4) @(posedge clk);
  endtask

  // Read n entries and compare them with those taken
  task automatic drain_log(input int entries);
    logic [63:0] expected;
    for (int n = 0; n < entries; n++) begin
      expected = accepted[n];
      apb_access(1'b0, ADDR_LOG_LO, '0);
      check(!err && rdata == expected[31:0] && waits == 1,
            $sformatf("LOG_LO %0d gave %h err %0d waits %0d, expected %h", n, rdata, err, waits, expected[31:0]));
      apb_access(1'b0, ADDR_LOG_HI, '0);
      check(!err && rdata == expected[63:32] && waits == 1,
            $sformatf("LOG_HI %0d gave %h err %0d waits %0d, expected %h", n, rdata, err, waits, expected[63:32]));
    end
    repeat (entries) begin
      void'(accepted.pop_front());
    end
  endtask

  // Resets at the specification's minimum length
  task automatic pulse_reset(input bit core, input bit apb);
    if (core) rst_n = 1'b0;
    if (apb) presetn = 1'b0;
    #RESET_PS;
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  // Register access
  task automatic test_registers();
    $display("[%0t] registers: reset values and local access", $time);
    expect_read(ADDR_ID, ID_WORD, 0);
    expect_read(ADDR_CTRL, 32'd0, 0);
    expect_read(ADDR_LOG_CTRL, 32'd0, 0);
    expect_read(ADDR_BASIS_ADDR, 32'd0, 0);
    expect_read(ADDR_BASIS_WDATA_LO, 32'd0, 0);
    expect_read(ADDR_BASIS_RDATA_HI, 32'd0, 0);
    expect_read(ADDR_LOG_COUNT, 32'd0, 0);
    expect_write(ADDR_BASIS_ADDR, 32'hFFFF_FD5A, 0);
    expect_read(ADDR_BASIS_ADDR, 32'h0000_015A, 0);
    expect_write(ADDR_BASIS_WDATA_LO, 32'h1234_5678, 0);
    expect_read(ADDR_BASIS_WDATA_LO, 32'h1234_5678, 0);
  endtask

  task automatic test_errors();
    int commands;
    $display("[%0t] errors: unmapped, read-only, write-only, bad mode", $time);
    commands = other_count + config_count;
    expect_error(1'b0, 12'h034, '0);
    expect_error(1'b0, 12'h038, '0);
    expect_error(1'b0, 12'h048, '0);
    expect_error(1'b0, 12'hFFC, '0);
    expect_error(1'b0, 12'h002, '0);
    expect_error(1'b1, 12'h100, 32'h1);
    expect_error(1'b1, ADDR_ID, 32'h1);
    expect_error(1'b1, ADDR_STATUS, 32'h1);
    expect_error(1'b1, ADDR_BASIS_RDATA_LO, 32'h1);
    expect_error(1'b1, ADDR_BASIS_RDATA_HI, 32'h1);
    expect_error(1'b1, ADDR_LOG_COUNT, 32'h1);
    expect_error(1'b1, ADDR_LOG_LO, 32'h1);
    expect_error(1'b1, ADDR_LOG_HI, 32'h1);
    expect_error(1'b0, ADDR_BASIS_WDATA_HI, '0);
    expect_error(1'b1, ADDR_CTRL, 32'h3);
    expect_read(ADDR_CTRL, 32'd0, 0);
    expect_read(ADDR_ID, ID_WORD, 0);
    check(other_count + config_count == commands, "an erroneous access reached the core");
  endtask

  task automatic test_config();
    int configs;
    $display("[%0t] configuration transfer", $time);
    configs = config_count;
    expect_write(ADDR_CTRL, 32'hFFFF_FFF2, 12);
    check(core_mode == MODE_FULL && config_count == configs + 1, "CTRL write did not reach the core");
    check(last_config == 32'h0000_0002, $sformatf("CTRL command word %h", last_config));
    expect_read(ADDR_CTRL, 32'd2, 0);
    expect_write(ADDR_LOG_CTRL, 32'hFFFF_FF05, 12);
    check(core_interval == 8'd5 && last_config == 32'h0001_0502, $sformatf("LOG_CTRL command word %h", last_config));
    expect_read(ADDR_LOG_CTRL, 32'd5, 0);
    expect_write(ADDR_CTRL, 32'd1, 12);
    check(core_mode == MODE_PASS1 && last_config == 32'h0000_0501, $sformatf("second CTRL command word %h", last_config));
  endtask

  function automatic logic [11:0] counter_addr(int c);
    return ADDR_DROP_COUNT + 12'(4 * c);
  endfunction

  function automatic logic [31:0] counter_start(int c);
    return {16'd0, 4'(c + 4), 12'h5A1};
  endfunction

  // Load the stand-in's counters while no command is open
  task automatic load_counters();
    for (int c = 0; c < 4; c++) begin
      core_counter[c] = counter_start(c)[15:0];
    end
  endtask

  task automatic test_core_reads();
    $display("[%0t] core reads: status and counters", $time);
    load_counters();
    core_flight = 1'b1;
    core_read(ADDR_STATUS, 32'h0000_0005);
    core_flight = 1'b0;
    core_read(ADDR_STATUS, 32'h0000_0001);
    core_read(ADDR_DROP_COUNT, 32'h0000_45A1);
    core_read(ADDR_ABANDON_COUNT, 32'h0000_55A1);
    core_read(ADDR_TAG_COUNT, 32'h0000_65A1);
    core_read(ADDR_LOG_DROP_COUNT, 32'h0000_75A1);
  endtask

  // Clear each counter with a different data pattern; the others keep their values
  task automatic test_counter_clears();
    logic [31:0] data;
    int clears;
    int commands;
    $display("[%0t] counters: a write of any data clears one", $time);
    load_counters();
    for (int c = 0; c < 4; c++) begin
      case (c)
        0: data = 32'h0000_0000;
        1: data = 32'hFFFF_FFFF;
        default: data = $urandom;
      endcase
      clears = clear_count;
      commands = other_count;
      apb_access(1'b1, counter_addr(c), data);
      check(!err && rdata == 32'd0 && waits >= 1,
            $sformatf("clear of %h with %h gave err %0d after %0d waits", counter_addr(c), data, err, waits));
      check(clear_count == clears + 1 && other_count == commands + 1 && last_clear_addr == counter_addr(c),
            $sformatf("clear of %h did not reach the core as one write of that counter", counter_addr(c)));
      if (waits > core_waits_max) begin
        core_waits_max = waits;
      end
      core_read(counter_addr(c), 32'd0);
      for (int other = c + 1; other < 4; other++) begin
        core_read(counter_addr(other), counter_start(other));
      end
    end
  endtask

  task automatic test_basis();
    logic [63:0] word;
    int commands;
    $display("[%0t] basis tables: indirect write, read back, refusal", $time);
    expect_write(ADDR_BASIS_ADDR, 32'h0000_01FE, 0);
    for (int n = 0; n < 4; n++) begin
      word = {32'hA000_0000 + 32'(n), 32'h5000_0000 + 32'(n)};
      expect_write(ADDR_BASIS_WDATA_LO, word[31:0], 0);
      expect_write(ADDR_BASIS_WDATA_HI, word[63:32], 12);
    end
    check(basis_mem[510] == 64'hA000_0000_5000_0000 && basis_mem[511] == 64'hA000_0001_5000_0001
          && basis_mem[0] == 64'hA000_0002_5000_0002 && basis_mem[1] == 64'hA000_0003_5000_0003,
          "basis words not stored at the right addresses");
    expect_read(ADDR_BASIS_ADDR, 32'h0000_0002, 0);
    expect_write(ADDR_BASIS_ADDR, 32'h0000_03FF, 0);
    expect_write(ADDR_BASIS_WDATA_HI, 32'hA000_0009, 12);
    expect_read(ADDR_BASIS_ADDR, 32'h0000_0200, 0);
    expect_write(ADDR_BASIS_ADDR, 32'h0000_01FF, 0);
    core_read(ADDR_BASIS_RDATA_LO, 32'h5000_0003);
    expect_read(ADDR_BASIS_ADDR, 32'h0000_01FF, 0);
    expect_read(ADDR_BASIS_RDATA_HI, 32'hA000_0009, 0);
    expect_read(ADDR_BASIS_ADDR, 32'h0000_0000, 0);
    core_read(ADDR_BASIS_RDATA_LO, 32'h5000_0002);
    expect_read(ADDR_BASIS_RDATA_HI, 32'hA000_0002, 0);
    expect_read(ADDR_BASIS_ADDR, 32'h0000_0001, 0);

    basis_refuse = 1'b1;
    commands = other_count;
    expect_error(1'b1, ADDR_BASIS_WDATA_HI, 32'hDEAD_BEEF);
    expect_error(1'b0, ADDR_BASIS_RDATA_LO, '0);
    check(other_count == commands + 2, "refused basis accesses did not reach the core");
    expect_read(ADDR_BASIS_ADDR, 32'h0000_0001, 0);
    expect_read(ADDR_BASIS_RDATA_HI, 32'hA000_0002, 0);
    check(basis_mem[1] == 64'hA000_0003_5000_0003, "refused write changed the table");
    basis_refuse = 1'b0;
  endtask

  task automatic test_log();
    int edges;
    $display("[%0t] log: fill past 64, read in order, empty reads", $time);
    edges = write_edges;
    offer_log(70, 1'b0);
    check(accepted.size() == 64, $sformatf("log took %0d of 70 entries", accepted.size()));
    check(write_edges - edges == 64, $sformatf("log write clock ran %0d times for 64 entries", write_edges - edges));
    check(wr_space == 7'd0, $sformatf("wr_space %0d when full", wr_space));
    wait_pclk(4);
    expect_read(ADDR_LOG_COUNT, 32'd64, 0);

    edges = read_edges;
    apb_access(1'b0, ADDR_LOG_LO, '0);
    apb_access(1'b0, ADDR_LOG_LO, '0);
    check(read_edges - edges == 2, "LOG_LO reads did not clock the macro once each");
    expect_read(ADDR_LOG_COUNT, 32'd64, 0);
    drain_log(40);
    expect_read(ADDR_LOG_COUNT, 32'd24, 0);
    wait_pclk(4);
    check(wr_space == 7'd40, $sformatf("wr_space %0d after 40 reads", wr_space));

    offer_log(10, 1'b1);
    wait_pclk(4);
    expect_read(ADDR_LOG_COUNT, 32'd34, 0);
    drain_log(34);
    expect_read(ADDR_LOG_COUNT, 32'd0, 0);

    edges = read_edges;
    expect_error(1'b0, ADDR_LOG_LO, '0);
    expect_error(1'b0, ADDR_LOG_HI, '0);
    check(read_edges == edges, "an empty log read clocked the macro");
    offer_log(1, 1'b0);
    wait_pclk(4);
    expect_read(ADDR_LOG_COUNT, 32'd1, 0);
    drain_log(1);
    expect_read(ADDR_LOG_COUNT, 32'd0, 0);
  endtask

  task automatic test_gating();
    int apb;
    int writes;
    int reads;
    $display("[%0t] clock gates: quiet when idle", $time);
    wait_pclk(8);
    apb = apb_edges;
    writes = write_edges;
    reads = read_edges;
    wait_pclk(100);
    check(apb_edges == apb, $sformatf("gclk_apb ran %0d edges while idle", apb_edges - apb));
    check(write_edges == writes && read_edges == reads, "log macro clocks ran while idle");
    expect_read(ADDR_LOG_COUNT, 32'd0, 0);
    check(read_edges == reads, "LOG_COUNT read clocked the macro");
  endtask

  // Core reset alone, in the middle of traffic
  task automatic test_reset_core();
    int restarts;
    $display("[%0t] reset: rst_n alone in mid-traffic", $time);
    expect_write(ADDR_CTRL, 32'd2, 12);
    expect_write(ADDR_LOG_CTRL, 32'd3, 12);
    expect_write(ADDR_BASIS_ADDR, 32'h0000_0123, 0);
    offer_log(8, 1'b0);
    restarts = restart_count;
    fork
      offer_log(20, 1'b1);
      pulse_reset(1'b1, 1'b0);
      begin
        // Start early, so that all four accesses end before the core side leaves reset
        wait_pclk(3);
        apb_access(1'b0, ADDR_STATUS, '0);
        check(err && rdata == 32'd0, "core access during rst_n did not end with PSLVERR");
        apb_access(1'b1, ADDR_TAG_COUNT, 32'h1);
        check(err && rdata == 32'd0, "counter clear during rst_n did not end with PSLVERR");
        apb_access(1'b0, ADDR_LOG_LO, '0);
        check(err, "log read during rst_n did not end with PSLVERR");
        expect_write(ADDR_CTRL, 32'd1, 0);
        expect_read(ADDR_CTRL, 32'd1, 0);
      end
    join
    accepted.delete();

    // First cycle after the reset
    expect_read(ADDR_ID, ID_WORD, 0);
    wait_pclk(12);
    check(core_mode == MODE_PASS1 && core_interval == 8'd3 && restart_count == restarts + 1,
          "configuration not sent again after rst_n");
    expect_read(ADDR_CTRL, 32'd1, 0);
    expect_read(ADDR_LOG_CTRL, 32'd3, 0);
    expect_read(ADDR_BASIS_ADDR, 32'h0000_0123, 0);
    expect_read(ADDR_LOG_COUNT, 32'd0, 0);
    check(wr_space == 7'd64, $sformatf("wr_space %0d after rst_n", wr_space));
    core_read(ADDR_STATUS, 32'h0000_0001);
    offer_log(3, 1'b0);
    wait_pclk(4);
    expect_read(ADDR_LOG_COUNT, 32'd3, 0);
    drain_log(3);
  endtask

  // APB reset alone, with an access waiting through it
  task automatic test_reset_apb();
    $display("[%0t] reset: presetn alone in mid-traffic", $time);
    expect_write(ADDR_CTRL, 32'd2, 12);
    expect_write(ADDR_LOG_CTRL, 32'd7, 12);
    expect_write(ADDR_BASIS_ADDR, 32'h0000_0321, 0);
    offer_log(5, 1'b0);
    fork
      offer_log(20, 1'b0);
      pulse_reset(1'b0, 1'b1);
      begin
        wait_pclk(5);
        apb_access(1'b0, ADDR_ID, '0);
        check(!err && rdata == ID_WORD && waits >= 5,
              $sformatf("access through presetn gave %h err %0d after %0d waits", rdata, err, waits));
      end
    join
    accepted.delete();
    check(core_mode == MODE_IDLE && core_interval == 8'd0, "core did not load the default configuration");

    // First cycle after the reset
    expect_read(ADDR_CTRL, 32'd0, 0);
    expect_read(ADDR_LOG_CTRL, 32'd0, 0);
    expect_read(ADDR_BASIS_ADDR, 32'd0, 0);
    expect_read(ADDR_LOG_COUNT, 32'd0, 0);
    check(wr_space == 7'd64, $sformatf("wr_space %0d after presetn", wr_space));
    expect_write(ADDR_CTRL, 32'd2, 12);
    check(core_mode == MODE_FULL, "CTRL write after presetn did not reach the core");
    core_read(ADDR_STATUS, 32'h0000_0002);
  endtask

  task automatic test_reset_both();
    $display("[%0t] reset: both together", $time);
    expect_write(ADDR_CTRL, 32'd1, 12);
    offer_log(4, 1'b0);
    pulse_reset(1'b1, 1'b1);
    accepted.delete();

    // First cycle after the reset: the APB side holds it until its own reset ends
    expect_read(ADDR_CTRL, 32'd0, 6);
    wait_pclk(8);
    check(core_mode == MODE_IDLE, "core not idle after both resets");
    expect_read(ADDR_LOG_COUNT, 32'd0, 0);
    core_read(ADDR_STATUS, 32'h0000_0000);
    expect_write(ADDR_CTRL, 32'd2, 12);
    core_read(ADDR_STATUS, 32'h0000_0002);
  endtask

  // Resets asserted in every clk cycle of a core access, a STATUS read and then a
  // counter clear
  task automatic test_reset_sweep();
    int commands;
    int clk_cycles;
    int failed;
    bit clear;
    string what;
    $display("[%0t] reset: sweep over a core access", $time);
    for (int access = 0; access < 2; access++) begin
      clear = access == 1;
      what = clear ? "TAG_COUNT clear" : "STATUS read";
      for (int kind = 0; kind < 3; kind++) begin
        failed = 0;
        for (int step = 0; step < 80; step += 2) begin
          load_counters();
          commands = other_count;
          clk_cycles = step;
          fork
            apb_access(clear, clear ? ADDR_TAG_COUNT : ADDR_STATUS, clear ? 32'hFFFF_FFFF : 32'd0);
            begin
              @(posedge pclk);
              repeat (clk_cycles) @(posedge clk);
              #100;
              pulse_reset(kind != 1, kind != 0);
            end
          join
          failed += int'(err);
          if (kind == 1 && err) begin
            $display("[%0t] ERROR: %s through presetn ended with PSLVERR", $time, what);
            errors++;
          end
          expect_read(ADDR_ID, ID_WORD, 6);
          wait_pclk(8);

          // A clear held through presetn takes effect, and rst_n clears the counter anyway
          if (clear) begin
            core_read(ADDR_TAG_COUNT, 32'd0);
            core_read(ADDR_DROP_COUNT, (kind == 1) ? counter_start(0) : 32'd0);
          end else begin
            apb_access(1'b0, ADDR_STATUS, '0);
            check(!err, $sformatf("STATUS after reset kind %0d step %0d gave PSLVERR", kind, step));
          end
          check(other_count - commands >= 1 && other_count - commands <= 3 + int'(clear),
                $sformatf("%0d commands after a %s (kind %0d step %0d)", other_count - commands, what, kind, step));
        end
        $display("[%0t]   %s, %s: %0d of 40 interrupted accesses ended with PSLVERR", $time,
                 kind == 0 ? "rst_n" : kind == 1 ? "presetn" : "both", what, failed);
      end
    end
    expect_write(ADDR_CTRL, 32'd0, 12);
  endtask

  task automatic test_scan_hold();
    $display("[%0t] scan shift holds the log macro", $time);
    scan_en = 1'b1;
    offer_log(3, 1'b0);
    scan_en = 1'b0;
    pulse_reset(1'b1, 1'b1);
  endtask

  initial begin
    $display("[%0t] power-on reset", $time);
    #(2 * RESET_PS);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_pclk(10);

    test_registers();
    test_errors();
    test_config();
    test_core_reads();
    test_counter_clears();
    test_basis();
    test_log();
    test_gating();
    test_reset_core();
    test_reset_apb();
    test_reset_both();
    test_reset_sweep();
    test_scan_hold();

    $display("[%0t] longest core access: %0d wait states", $time, core_waits_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%0d checks failed", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(200_000_000);
    $display("BENCH FAIL: watchdog");
    $fatal(1);
  end

endmodule
