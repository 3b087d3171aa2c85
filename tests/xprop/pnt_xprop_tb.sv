// Four-state reset testbench

`timescale 1ns / 1ps

module pnt_xprop_tb;

  import pnt_pkg::*;

  localparam real CLK_NS = 0.909;
  localparam real PCLK_NS = 10.0;
  localparam real RESET_NS = 100.0;
  localparam int LOOP_DELAY = 300;
  localparam int PRINT_LIMIT = 30;

  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_LOG_CTRL = 12'h008;
  localparam logic [11:0] A_STATUS = 12'h00C;
  localparam logic [11:0] A_DROP = 12'h010;
  localparam logic [11:0] A_ABANDON = 12'h014;
  localparam logic [11:0] A_TAG = 12'h018;
  localparam logic [11:0] A_BASIS_ADDR = 12'h020;
  localparam logic [11:0] A_BASIS_WDATA_LO = 12'h024;
  localparam logic [11:0] A_BASIS_WDATA_HI = 12'h028;
  localparam logic [11:0] A_LOG_COUNT = 12'h03C;

  // Ports; data buses are unknown whenever their qualifier is low
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rx_valid = 1'b0;
  logic rx_sob = 1'b0;
  logic [47:0] rx_data = 'x;
  wire eq1_valid;
  wire eq1_sob;
  wire [2:0] eq1_tag;
  wire [47:0] eq1_data;
  wire eq2_valid;
  wire eq2_sob;
  wire [2:0] eq2_tag;
  wire [47:0] eq2_data;
  logic dec_valid = 1'b0;
  logic dec_sob = 1'b0;
  logic [2:0] dec_tag = 'x;
  logic [47:0] dec_sym = 'x;
  logic [11:0] dec_hard = 'x;
  logic [255:0] tx_in = '0;
  wire [255:0] tx_out;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'bx;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  pnt dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx_valid(rx_valid),
    .rx_sob(rx_sob),
    .rx_data(rx_data),
    .eq1_valid(eq1_valid),
    .eq1_sob(eq1_sob),
    .eq1_tag(eq1_tag),
    .eq1_data(eq1_data),
    .eq2_valid(eq2_valid),
    .eq2_sob(eq2_sob),
    .eq2_tag(eq2_tag),
    .eq2_data(eq2_data),
    .dec_valid(dec_valid),
    .dec_sob(dec_sob),
    .dec_tag(dec_tag),
    .dec_sym(dec_sym),
    .dec_hard(dec_hard),
    .tx_in(tx_in),
    .tx_out(tx_out),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks from time 0, pclk with a phase unrelated to clk
  initial begin
    fork
      forever begin
        #(CLK_NS / 2.0);
        clk = ~clk;
      end
      begin
        #3.217;
        forever begin
          pclk = 1'b1;
          #(PCLK_NS / 2.0);
          pclk = 1'b0;
          #(PCLK_NS / 2.0);
        end
      end
    join_none
  end

  // ---------------------------------------------------------------------
  // Output checks

  string phase = "start";
  bit check_on = 1'b0;
  int checks = 0;
  int failures = 0;
  int eq1_beats = 0;
  int eq2_beats = 0;

  function automatic void miss(string message);
    failures++;
    if (failures <= PRINT_LIMIT)
      $display("pnt_xprop_tb: %0.3f ns, %s: %s", $realtime, phase, message);
  endfunction

  function automatic void check_known(string edge_name);
    checks++;
    if ($isunknown(eq1_valid))
      miss($sformatf("eq1_valid is %b at %s", eq1_valid, edge_name));
    if ($isunknown(eq1_sob))
      miss($sformatf("eq1_sob is %b at %s", eq1_sob, edge_name));
    if ($isunknown(eq1_tag))
      miss($sformatf("eq1_tag is %b at %s", eq1_tag, edge_name));
    if ($isunknown(eq1_data))
      miss($sformatf("eq1_data is %h at %s", eq1_data, edge_name));
    if ($isunknown(eq2_valid))
      miss($sformatf("eq2_valid is %b at %s", eq2_valid, edge_name));
    if ($isunknown(eq2_sob))
      miss($sformatf("eq2_sob is %b at %s", eq2_sob, edge_name));
    if ($isunknown(eq2_tag))
      miss($sformatf("eq2_tag is %b at %s", eq2_tag, edge_name));
    if ($isunknown(eq2_data))
      miss($sformatf("eq2_data is %h at %s", eq2_data, edge_name));
    if ($isunknown(apb_pready))
      miss($sformatf("apb_pready is %b at %s", apb_pready, edge_name));
    if ($isunknown(apb_pslverr))
      miss($sformatf("apb_pslverr is %b at %s", apb_pslverr, edge_name));
    if ($isunknown(apb_prdata))
      miss($sformatf("apb_prdata is %h at %s", apb_prdata, edge_name));
    if ($isunknown(scan_out))
      miss($sformatf("scan_out is %b at %s", scan_out, edge_name));

    // Data outputs are zero while not valid
    if (eq1_valid === 1'b0 && {eq1_sob, eq1_tag, eq1_data} !== '0)
      miss($sformatf("eq1 not valid but sob %b tag %h data %h", eq1_sob, eq1_tag, eq1_data));
    if (eq2_valid === 1'b0 && {eq2_sob, eq2_tag, eq2_data} !== '0)
      miss($sformatf("eq2 not valid but sob %b tag %h data %h", eq2_sob, eq2_tag, eq2_data));
  endfunction

  always @(negedge clk) begin
    if (check_on) begin
      check_known("clk");
      eq1_beats += eq1_valid === 1'b1;
      eq2_beats += eq2_valid === 1'b1;
    end
  end

  // Read data is zero outside the access phase of a read that completes
  always @(negedge pclk) begin
    if (check_on) begin
      check_known("pclk");
      if (!(apb_psel && apb_penable && apb_pwrite === 1'b0 && apb_pready === 1'b1) && apb_prdata !== '0)
        miss($sformatf("apb_prdata %h outside a read's access phase", apb_prdata));
    end
  end

  // ---------------------------------------------------------------------
  // APB master

  logic [31:0] apb_rdata;
  bit apb_err;

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] data);
    int waits;

    @(posedge pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? data : 'x;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > 200) begin
        miss($sformatf("APB access to %h has no pready after 200 cycles", addr));
        break;
      end
    end
    apb_rdata = apb_prdata;
    apb_err = apb_pslverr;
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  // ---------------------------------------------------------------------
  // Sample source: bursts of blocks with random symbols

  task automatic burst(int blocks);
    @(negedge clk);
    for (int cycle = 0; cycle < blocks * WORDS + 32; cycle++) begin
      rx_valid = 1'b1;
      rx_sob = cycle % WORDS == 0 && cycle < blocks * WORDS;
      rx_data = {$urandom(), $urandom()};
      @(negedge clk);
    end
    rx_valid = 1'b0;
    rx_sob = 1'b0;
    rx_data = 'x;
  endtask

  // Ideal equalizer: decisions are the eq1 output itself, returned 300 cycles after
  // each pair, so 44 cycles after the last pair of the block
  function automatic logic [2:0] level(logic [11:0] value);
    int scaled;

    scaled = ($signed(value) + 1024) >>> 8;
    if (scaled < 0)
      scaled = 0;
    if (scaled > 7)
      scaled = 7;
    return 3'(scaled);
  endfunction

  logic [53:0] loop_line [LOOP_DELAY];

  always @(posedge clk) begin
    logic [53:0] head;

    head = loop_line[LOOP_DELAY - 1];
    for (int i = LOOP_DELAY - 1; i > 0; i--)
      loop_line[i] <= loop_line[i - 1];
    loop_line[0] <= (eq1_valid === 1'b1) ? {1'b1, eq1_sob, eq1_tag, eq1_data, 1'b0} : '0;
    dec_valid <= head[53] === 1'b1;
    dec_sob <= head[53] === 1'b1 && head[52];
    if (head[53] === 1'b1) begin
      dec_tag <= head[51:49];
      dec_sym <= head[48:1];
      dec_hard <= {level(head[48:37]), level(head[36:25]), level(head[24:13]), level(head[12:1])};
    end else begin
      dec_tag <= 'x;
      dec_sym <= 'x;
      dec_hard <= 'x;
    end
  end

  // ---------------------------------------------------------------------
  // Sequence

  task automatic report(string name, int from_checks, int from_failures);
    $display("pnt_xprop_tb: %s: %0d output checks, %0d misses, %0d eq1 and %0d eq2 pairs so far", name,
             checks - from_checks, failures - from_failures, eq1_beats, eq2_beats);
  endtask

  task automatic idle_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  initial begin
    int mark_checks;
    int mark_failures;

    for (int i = 0; i < LOOP_DELAY; i++)
      loop_line[i] = '0;

    // Both resets from an unknown start, at the minimum length
    phase = "both resets";
    $display("pnt_xprop_tb: both resets low for %0.0f ns from time 0", RESET_NS);
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    check_on = 1'b1;
    mark_checks = checks;
    mark_failures = failures;
    idle_cycles(100);
    apb_access(1'b0, A_STATUS, 32'd0);
    idle_cycles(20);
    report(phase, mark_checks, mark_failures);

    // Load both basis tables with a flat function, so that pass 2 has known data
    phase = "basis load";
    mark_checks = checks;
    mark_failures = failures;
    apb_access(1'b1, A_BASIS_ADDR, 32'd0);
    apb_access(1'b1, A_BASIS_WDATA_LO, 32'd1 << (BW - 2));
    for (int word = 0; word < 2 * WORDS; word++) begin
      apb_access(1'b1, A_BASIS_WDATA_HI, 32'd0);
      if (apb_err)
        miss($sformatf("basis word %0d refused", word));
    end
    report(phase, mark_checks, mark_failures);

    // Full mode with traffic, then the core reset alone in mid-traffic
    phase = "traffic";
    mark_checks = checks;
    mark_failures = failures;
    apb_access(1'b1, A_LOG_CTRL, 32'd1);
    apb_access(1'b1, A_CTRL, 32'd2);
    fork
      burst(4);
      begin
        idle_cycles(800);
        phase = "rst_n alone";
        $display("pnt_xprop_tb: rst_n low for %0.0f ns in mid-traffic", RESET_NS);
        #0.37;
        rst_n = 1'b0;
        fork
          begin
            #(RESET_NS);
            rst_n = 1'b1;
          end
          apb_access(1'b0, A_STATUS, 32'd0);
        join
        $display("pnt_xprop_tb: status read during the core reset: pslverr %b", apb_err);
      end
    join
    idle_cycles(50);
    report("traffic and rst_n alone", mark_checks, mark_failures);

    // More traffic, then the APB reset alone with an access in flight
    phase = "traffic";
    mark_checks = checks;
    mark_failures = failures;
    fork
      burst(3);
      begin
        idle_cycles(500);
        fork
          apb_access(1'b0, A_STATUS, 32'd0);
          begin
            @(posedge apb_penable);
            #12.3;
            phase = "presetn alone";
            $display("pnt_xprop_tb: presetn low for %0.0f ns with a status read in flight", RESET_NS);
            presetn = 1'b0;
            #(RESET_NS);
            presetn = 1'b1;
          end
        join
        $display("pnt_xprop_tb: status read across the APB reset: pslverr %b", apb_err);
      end
    join
    phase = "drain";
    idle_cycles(2500);
    apb_access(1'b0, A_STATUS, 32'd0);
    $display("pnt_xprop_tb: STATUS %h after the drain", apb_rdata);
    apb_access(1'b0, A_DROP, 32'd0);
    $display("pnt_xprop_tb: DROP_COUNT %0d", apb_rdata);
    apb_access(1'b0, A_ABANDON, 32'd0);
    $display("pnt_xprop_tb: ABANDON_COUNT %0d", apb_rdata);
    apb_access(1'b0, A_TAG, 32'd0);
    $display("pnt_xprop_tb: TAG_COUNT %0d", apb_rdata);
    apb_access(1'b0, A_LOG_COUNT, 32'd0);
    $display("pnt_xprop_tb: LOG_COUNT %0d", apb_rdata);
    idle_cycles(20);
    report("traffic, presetn alone and drain", mark_checks, mark_failures);

    if (failures == 0) begin
      $display("XPROP PASS: %0d output checks, no unknown control output after reset", checks);
    end else begin
      $display("XPROP FAIL: %0d misses in %0d output checks", failures, checks);
      $error("unknown or nonzero outputs after reset");
    end
    $finish;
  end

endmodule
