// Clock-gate schedule checker

module pnt_gate_check #(
  parameter int HOLD = 15,
  parameter int QUIET = 20
) (
  input logic       clk,
  input logic       pclk,
  input logic       scan_en,
  input logic       core_rst,
  input logic       apb_rst_clk,
  input logic       apb_rst,
  input logic       core_rst_pclk,

  // Ports
  input logic       rx_valid,
  input logic       dec_valid,
  input logic       eq1_valid,
  input logic       eq2_valid,
  input logic       apb_psel,

  // Modes and blocks in flight
  input logic [1:0] mode_req,
  input logic [1:0] mode_req_next,
  input logic [1:0] mode_in_force,
  input logic [5:0] slot_free,
  input logic [5:0] slot_rx,
  input logic       block_first_pair,
  input logic [5:0] slot_eq1_wait,
  input logic [5:0] slot_dec_wait,
  input logic [5:0] slot_stream,
  input logic [5:0] slot_proj,
  input logic [5:0] slot_full,
  input logic       estimate_pending,

  // Reads, streams and commands
  input logic [5:0] read1,
  input logic [5:0] read2,
  input logic       stream_accept,
  input logic       stream_active,
  input logic       proj_pending,
  input logic       command_open,
  input logic       command_valid,

  // Macro enables
  input logic [5:0] buffer_ce,
  input logic [3:0] basis_ce,
  input logic       log_write,
  input logic       log_read,

  // APB side
  input logic       apb_in_transfer,
  input logic       apb_pready,
  input logic       handshake_open,
  input logic       resend_pending,

  // Gated clocks
  input logic       gclk_blk,
  input logic       gclk_input,
  input logic       gclk_pilot,
  input logic       gclk_rd1,
  input logic       gclk_rd2,
  input logic       gclk_pass1,
  input logic       gclk_detect,
  input logic       gclk_proj,
  input logic       gclk_pass2,
  input logic [5:0] buffer_clk,
  input logic [3:0] basis_clk,
  input logic       log_write_clk,
  input logic       gclk_apb,
  input logic       log_read_clk
);

  localparam int PRINT_LIMIT = 20;
  localparam int GATES = 22;
  localparam int SEQ = 0;
  localparam int INPUT = 1;
  localparam int PILOT = 2;
  localparam int RD1 = 3;
  localparam int RD2 = 4;
  localparam int PASS1 = 5;
  localparam int DETECT = 6;
  localparam int PROJ = 7;
  localparam int PASS2 = 8;
  localparam int BUF0 = 9;
  localparam int BASIS0 = 15;
  localparam int LOG_WR = 19;
  localparam int APB = 20;
  localparam int LOG_RD = 21;

  // Columns of the count: idle, pass1, full, rst_n, presetn
  localparam int COLUMNS = 5;

  string gate_names [GATES] = '{"g_seq", "g_input", "g_pilot", "g_rd1", "g_rd2", "g_pass1", "g_detect",
                                "g_proj", "g_pass2", "g_buf0", "g_buf1", "g_buf2", "g_buf3", "g_buf4",
                                "g_buf5", "g_basis_proj0", "g_basis_proj1", "g_basis_p2_0",
                                "g_basis_p2_1", "g_log_wr", "g_apb", "g_log_rd"};

  int unsigned edges [GATES];
  int unsigned seen [GATES];
  longint open_cycles [GATES][COLUMNS];
  longint column_cycles [COLUMNS];
  int violations = 0;
  int misses [GATES];

  function automatic void violation(int gate, string message);
    violations++;
    misses[gate]++;
    if (violations <= PRINT_LIMIT)
      $display("GATES VIOLATION: %0.3f ns: %s %s", $realtime, gate_names[gate], message);
  endfunction

  initial begin
    for (int g = 0; g < GATES; g++) begin
      edges[g] = 0;
      seen[g] = 0;
      misses[g] = 0;
      for (int c = 0; c < COLUMNS; c++)
        open_cycles[g][c] = 0;
    end
    for (int c = 0; c < COLUMNS; c++)
      column_cycles[c] = 0;
  end

  // Count the edges that each gate passes
  always @(posedge gclk_blk) edges[SEQ]++;
  always @(posedge gclk_input) edges[INPUT]++;
  always @(posedge gclk_pilot) edges[PILOT]++;
  always @(posedge gclk_rd1) edges[RD1]++;
  always @(posedge gclk_rd2) edges[RD2]++;
  always @(posedge gclk_pass1) edges[PASS1]++;
  always @(posedge gclk_detect) edges[DETECT]++;
  always @(posedge gclk_proj) edges[PROJ]++;
  always @(posedge gclk_pass2) edges[PASS2]++;
  always @(posedge log_write_clk) edges[LOG_WR]++;
  always @(posedge gclk_apb) edges[APB]++;
  always @(posedge log_read_clk) edges[LOG_RD]++;

  for (genvar i = 0; i < 6; i++) begin : g_buffer_edges
    always @(posedge buffer_clk[i]) edges[BUF0 + i]++;
  end

  for (genvar i = 0; i < 4; i++) begin : g_basis_edges
    always @(posedge basis_clk[i]) edges[BASIS0 + i]++;
  end

  // ---------------------------------------------------------------------
  // clk domain: each posedge records the cycle that it ends, and the
  // following negedge judges the edges that the gates passed at it.

  // Conditions of a cycle, as bits of one word
  localparam int NEEDS = 9;
  localparam int N_BLOCK = 0;

  logic [NEEDS-1:0] need_last;
  logic [NEEDS-1:0] need_before;
  bit         reset_last = 1'b0;
  bit         reset_before = 1'b0;
  bit         apb_reset_last = 1'b0;
  bit         scan_last = 1'b0;
  logic [1:0] mode_last;
  logic [5:0] buffer_ce_last;
  logic [3:0] basis_ce_last;
  bit         log_write_last;
  bit         have_last = 1'b0;
  bit         have_before = 1'b0;
  bit         reset_seen = 1'b0;
  int         detect_hold = 0;
  int         proj_hold = 0;
  int         quiet_run = 0;
  logic [5:0] read1_last = '0;
  logic [5:0] read2_last = '0;

  always @(posedge clk) begin
    logic [NEEDS-1:0] need;
    bit reset;
    bit quiet;
    bit detect_busy;
    bit proj_busy;

    reset = core_rst === 1'b1;
    detect_busy = ((slot_eq1_wait & slot_full) | slot_dec_wait | slot_stream | slot_proj) !== '0;
    proj_busy = stream_accept === 1'b1 || stream_active === 1'b1 || proj_pending === 1'b1;

    // Input capture and pilot follow the requested mode, from the cycle in which the
    // core takes the write, and the block being received, from its first pair
    need[INPUT] = mode_req_next !== 2'd0 || mode_req !== 2'd0 || block_first_pair === 1'b1 || slot_rx !== '0;
    need[PILOT] = need[INPUT] || estimate_pending === 1'b1;

    // Read registers and the two derotators
    need[RD1] = read1 !== '0;
    need[RD2] = read2 !== '0;
    need[PASS1] = read1_last !== '0 || eq1_valid === 1'b1;
    need[PASS2] = read2_last !== '0 || eq2_valid === 1'b1;

    // Detector and projection, each held for HOLD cycles after its last use
    need[DETECT] = detect_busy || detect_hold > 0;
    need[PROJ] = (dec_valid === 1'b1 && (slot_eq1_wait | slot_dec_wait) !== '0) || proj_busy || proj_hold > 0;

    // Block clock: any block in flight, a mode other than idle, port activity or a unit
    need[N_BLOCK] = rx_valid === 1'b1 || dec_valid === 1'b1 || slot_free !== '1 || mode_req !== 2'd0
                 || command_open === 1'b1 || need[NEEDS-1:1] != '0;
    quiet = !reset && apb_rst_clk === 1'b0 && scan_en === 1'b0 && rx_valid === 1'b0 && dec_valid === 1'b0
         && slot_free === '1 && mode_req === 2'd0 && mode_req_next === 2'd0 && command_open === 1'b0
         && command_valid === 1'b0 && eq1_valid === 1'b0 && eq2_valid === 1'b0;

    // Holds restart after each use and clear in reset
    if (reset) begin
      detect_hold = 0;
      proj_hold = 0;
    end else begin
      detect_hold = (slot_dec_wait | slot_stream | slot_proj) !== '0 ? HOLD : (detect_hold > 0 ? detect_hold - 1 : 0);
      proj_hold = proj_busy ? HOLD : (proj_hold > 0 ? proj_hold - 1 : 0);
    end
    quiet_run = quiet ? quiet_run + 1 : 0;
    read1_last = read1;
    read2_last = read2;

    // Shift the record by one cycle
    if (reset)
      reset_seen = 1'b1;
    need_before = need_last;
    reset_before = reset_last;
    have_before = have_last;
    need_last = need;
    reset_last = reset;
    apb_reset_last = apb_rst_clk === 1'b1;
    scan_last = scan_en === 1'b1;
    mode_last = mode_in_force;
    buffer_ce_last = buffer_ce;
    basis_ce_last = basis_ce;
    log_write_last = log_write === 1'b1;
    have_last = reset_seen;
  end

  always @(negedge clk) begin
    bit tick [GATES];
    bit expect_open;
    int column;

    for (int g = 0; g <= LOG_WR; g++) begin
      tick[g] = edges[g] != seen[g];
      seen[g] = edges[g];
    end

    if (have_last && have_before) begin
      // Block gate: open for any condition, closed after a quiet spell
      if ((reset_last || apb_reset_last || scan_last || (need_before[N_BLOCK] && !reset_before)) && !tick[SEQ])
        violation(SEQ, "closed with a block, a mode, port activity, a command or a reset to serve");
      if (quiet_run >= QUIET && tick[SEQ])
        violation(SEQ, $sformatf("open after %0d quiet cycles in idle", quiet_run));

      // A UW estimate in idle lasts only while samples arrive
      if (quiet_run >= QUIET && tick[PILOT])
        violation(PILOT, $sformatf("open after %0d quiet cycles in idle", quiet_run));

      // Unit gates sit under the block gate, two edges behind their condition
      for (int g = INPUT; g <= PASS2; g++) begin
        expect_open = ((need_before[g] && !reset_before) || reset_last || scan_last) && tick[SEQ];
        if (expect_open && !tick[g])
          violation(g, "closed where the schedule has it open");
        if (!expect_open && tick[g])
          violation(g, "open where the schedule has it closed");
      end

      // Macro gates follow their own chip enable in the same cycle
      for (int i = 0; i < 6; i++) begin
        expect_open = (buffer_ce_last[i] || reset_last || scan_last) && tick[SEQ];
        if (expect_open != tick[BUF0 + i])
          violation(BUF0 + i, expect_open ? "closed under a chip enable or reset" : "open with no chip enable");
        if (buffer_ce_last[i] && !tick[SEQ])
          violation(BUF0 + i, "chip enable with the block clock closed");
      end
      for (int i = 0; i < 4; i++) begin
        expect_open = (basis_ce_last[i] || reset_last || scan_last) && tick[SEQ];
        if (expect_open != tick[BASIS0 + i])
          violation(BASIS0 + i, expect_open ? "closed under a chip enable or reset" : "open with no chip enable");
        if (basis_ce_last[i] && !tick[SEQ])
          violation(BASIS0 + i, "chip enable with the block clock closed");
      end
      expect_open = (log_write_last || reset_last || apb_reset_last || scan_last) && tick[SEQ];
      if (expect_open != tick[LOG_WR])
        violation(LOG_WR, expect_open ? "closed under a log write or reset" : "open with no log write");

      // Count open cycles by mode in force, or by reset
      column = reset_last ? 3 : apb_reset_last ? 4 : (mode_last === 2'd1 ? 1 : mode_last === 2'd2 ? 2 : 0);
      column_cycles[column]++;
      for (int g = 0; g <= LOG_WR; g++)
        open_cycles[g][column] += tick[g];
    end
  end

  // ---------------------------------------------------------------------
  // pclk domain

  bit apb_last_valid = 1'b0;
  bit apb_reset_seen = 1'b0;
  bit apb_need_last;
  bit log_read_last;
  bit pclk_reset_last;

  always @(posedge pclk) begin
    bit reset_now;

    reset_now = apb_rst === 1'b1 || core_rst_pclk === 1'b1;
    apb_need_last = apb_psel === 1'b1 || apb_in_transfer === 1'b1 || apb_pready === 1'b1
                 || handshake_open === 1'b1 || resend_pending === 1'b1 || reset_now || scan_en === 1'b1;
    log_read_last = log_read === 1'b1 || reset_now || scan_en === 1'b1;
    pclk_reset_last = reset_now;
    if (reset_now)
      apb_reset_seen = 1'b1;
    apb_last_valid = apb_reset_seen;
  end

  always @(negedge pclk) begin
    bit tick_apb;
    bit tick_read;
    int column;

    tick_apb = edges[APB] != seen[APB];
    tick_read = edges[LOG_RD] != seen[LOG_RD];
    seen[APB] = edges[APB];
    seen[LOG_RD] = edges[LOG_RD];

    if (apb_last_valid) begin
      if (apb_need_last != tick_apb)
        violation(APB, apb_need_last ? "closed with a transfer, handshake or reset open" : "open with no transfer");
      if ((log_read_last && tick_apb) != tick_read)
        violation(LOG_RD, tick_read ? "open with no log read" : "closed under a log read or reset");
      column = pclk_reset_last ? 4 : 0;
      open_cycles[APB][column] += tick_apb;
      open_cycles[LOG_RD][column] += tick_read;
    end
  end

  final begin
    $display("GATES open clk cycles by mode in force (idle, pass1, full) and in reset (rst_n, presetn) of %0d, %0d, %0d, %0d and %0d cycles",
             column_cycles[0], column_cycles[1], column_cycles[2], column_cycles[3], column_cycles[4]);
    for (int g = 0; g < GATES; g++) begin
      if (g == APB)
        $display("GATES open pclk cycles out of reset and in either reset");
      $display("GATES %-14s %9d %9d %9d %7d %7d%s", gate_names[g], open_cycles[g][0], open_cycles[g][1],
               open_cycles[g][2], open_cycles[g][3], open_cycles[g][4],
               misses[g] != 0 ? $sformatf("  %0d violations", misses[g]) : "");
    end
    if (violations == 0)
      $display("GATES PASS");
    else
      $display("GATES FAIL: %0d violations", violations);
  end

endmodule
