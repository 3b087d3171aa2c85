// Scan shift testbench

`timescale 1ns / 1ps

module pnt_scan_tb;

  localparam int MAX_CHAINS = 8;
  localparam int MARGIN = 64;
  localparam int PRINT_LIMIT = 20;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic rx_valid = 1'b0;
  logic rx_sob = 1'b0;
  logic [47:0] rx_data = '0;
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
  logic [2:0] dec_tag = '0;
  logic [47:0] dec_sym = '0;
  logic [11:0] dec_hard = '0;
  logic [255:0] tx_in = '0;
  wire [255:0] tx_out;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [MAX_CHAINS-1:0] scan_in = '0;
  wire [MAX_CHAINS-1:0] scan_out;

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

  // Both clocks at the shift period, in phase, so one loop serves every chain
  always #5.0 clk = ~clk;
  always #5.0 pclk = ~pclk;

  int chains;
  int length [MAX_CHAINS];
  bit invert [MAX_CHAINS];
  int pattern_bits [MAX_CHAINS];
  bit pattern [MAX_CHAINS][$];
  int checked [MAX_CHAINS];
  int missed [MAX_CHAINS];
  int unknown [MAX_CHAINS];
  int printed = 0;
  longint macro_edges = 0;
  longint macro_enables = 0;

  // Pseudo-random bits, a separate 32-bit LFSR for each chain
  function automatic bit [31:0] lfsr_step(bit [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  task automatic read_chains();
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS) begin
      $display("SCAN FAIL: no chain count given (+chains=N, 1 to %0d)", MAX_CHAINS);
      $finish;
    end
    for (int i = 0; i < chains; i++) begin
      int inverted;

      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i])
          || !$value$plusargs($sformatf("invert%0d=%%d", i), inverted) || length[i] < 1) begin
        $display("SCAN FAIL: chain %0d has no length or inversion (+length%0d=N +invert%0d=0|1)", i, i, i);
        $finish;
      end
      invert[i] = inverted[0];
    end
  endtask

  task automatic make_patterns();
    for (int i = 0; i < chains; i++) begin
      bit [31:0] state;

      state = 32'h1234_5679 * (i + 1) ^ 32'hACE1_0001;
      pattern_bits[i] = length[i] + MARGIN;
      pattern[i].delete();
      for (int n = 0; n < pattern_bits[i]; n++) begin
        state = lfsr_step(state);
        pattern[i].push_back(state[0]);
      end
    end
  endtask

  initial begin
    int total;

    read_chains();
    make_patterns();
    total = 0;
    for (int i = 0; i < chains; i++) begin
      $display("pnt_scan_tb: chain %0d: %0d flops, inversion %0d, %0d bits shifted through", i, length[i],
               invert[i], pattern_bits[i]);
      if (pattern_bits[i] + length[i] > total)
        total = pattern_bits[i] + length[i];
    end

    // Bit n enters before rising edge n and reaches scan_out after edge n + length - 1
    for (int i = 0; i < chains; i++)
      scan_in[i] = pattern[i][0];
    for (int edge_count = 0; edge_count < total; edge_count++) begin
      @(negedge clk);
      for (int i = 0; i < chains; i++) begin
        int n;

        n = edge_count - length[i] + 1;
        if (n >= 0 && n < pattern_bits[i]) begin
          checked[i]++;
          if (scan_out[i] !== (pattern[i][n] ^ invert[i])) begin
            missed[i]++;
            if (scan_out[i] !== 1'b0 && scan_out[i] !== 1'b1)
              unknown[i]++;
            if (printed < PRINT_LIMIT) begin
              printed++;
              $display("pnt_scan_tb: chain %0d bit %0d: scan_out %b, expected %b", i, n, scan_out[i],
                       pattern[i][n] ^ invert[i]);
            end
          end
        end
        scan_in[i] = (edge_count + 1 < pattern_bits[i]) ? pattern[i][edge_count + 1] : 1'b0;
      end
      if (edge_count % 500 == 499)
        $display("pnt_scan_tb: %0d of %0d shift cycles", edge_count + 1, total);
    end

    // One line a chain, then the verdict
    begin
      int failed;

      failed = 0;
      for (int i = 0; i < chains; i++) begin
        $display("pnt_scan_tb: chain %0d: %0d bits checked, %0d missed (%0d unknown)", i, checked[i], missed[i],
                 unknown[i]);
        if (missed[i] != 0 || checked[i] != pattern_bits[i])
          failed++;
      end
      $display("pnt_scan_tb: %0d macro clock edges during shift, %0d with an enable high", macro_edges,
               macro_enables);
      if (macro_edges == 0 || macro_enables != 0)
        failed++;
      if (failed == 0)
        $display("SCAN PASS: %0d chains shifted every bit in order, every macro held disabled", chains);
      else
        $display("SCAN FAIL: %0d of %0d chains lost bits, or a macro was enabled", failed, chains);
    end
    $finish;
  end

endmodule
