// Pass-2 derotation unit testbench

module tb_pnt_pass2;

  localparam int K = pnt_pkg::K;
  localparam int LATENCY = 6;
  localparam int MAX_CYCLES = 8192;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        start = 1'b0;
  logic [15:0] theta_h = '0;
  logic [15:0] delta = '0;
  logic [2:0]  tag = '0;
  logic        word_valid = 1'b0;
  logic [47:0] word_data = '0;
  logic [K*16-1:0] coef = '0;
  logic [63:0] p2_even = '0;
  logic [63:0] p2_odd = '0;
  logic        eq2_valid;
  logic        eq2_sob;
  logic [2:0]  eq2_tag;
  logic [47:0] eq2_data;

  logic [88+16*K+128:0] stimulus [MAX_CYCLES];
  logic [52:0] expected [MAX_CYCLES];
  int          cycles;
  int          rows;
  int          checked;
  int          errors;
  string       cases;

  pnt_pass2 dut (
    .clk        (clk),
    .rst        (rst),
    .start      (start),
    .theta_h    (theta_h),
    .delta      (delta),
    .tag        (tag),
    .word_valid (word_valid),
    .word_data  (word_data),
    .coef       (coef),
    .p2_even    (p2_even),
    .p2_odd     (p2_odd),
    .eq2_valid  (eq2_valid),
    .eq2_sob    (eq2_sob),
    .eq2_tag    (eq2_tag),
    .eq2_data   (eq2_data)
  );

  always #5 clk = ~clk;

  // Read the vectors
  task automatic read_vectors();
    int    file;
    int    count;
    string line;
    logic [3:0]  f_rst;
    logic [3:0]  f_start;
    logic [3:0]  f_valid;
    logic [3:0]  f_tag;
    logic [15:0] f_theta;
    logic [15:0] f_delta;
    logic [47:0] f_word;
    logic [95:0] f_coef;
    logic [63:0] f_even;
    logic [63:0] f_odd;
    file = $fopen({cases, "/stimulus.hex"}, "r");
    if (file == 0) $fatal(1, "tb_pnt_pass2: cannot open %s/stimulus.hex", cases);
    cycles = 0;
    while ($fgets(line, file) != 0) begin
      if (line.substr(0, 1) == "//") continue;
      count = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h", f_rst, f_start, f_valid, f_tag, f_theta, f_delta,
                      f_word, f_coef, f_even, f_odd);
      if (count != 10) continue;
      stimulus[cycles] = {f_rst[0], f_start[0], f_valid[0], f_tag[2:0], f_theta, f_delta, f_word,
                          f_coef[K*16-1:0], f_even, f_odd, 3'b000};
      cycles++;
    end
    $fclose(file);
    file = $fopen({cases, "/expected.hex"}, "r");
    if (file == 0) $fatal(1, "tb_pnt_pass2: cannot open %s/expected.hex", cases);
    rows = 0;
    while ($fgets(line, file) != 0) begin
      if (line.substr(0, 1) == "//") continue;
      count = $sscanf(line, "%h %h %h %h", f_valid, f_start, f_tag, f_word);
      if (count != 4) continue;
      expected[rows] = {f_valid[0], f_start[0], f_tag[2:0], f_word};
      rows++;
    end
    $fclose(file);
    if (cycles == 0 || rows != cycles) $fatal(1, "tb_pnt_pass2: %0d stimulus rows against %0d expected", cycles, rows);
  endtask

  // Spoil one expected value on request
  task automatic spoil();
    for (int c = 0; c < rows; c++) begin
      if (expected[c][52]) begin
        expected[c][0] = ~expected[c][0];
        $display("tb_pnt_pass2: spoiled the expected pair of cycle %0d", c);
        return;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases/unit_pass2_k4";
    read_vectors();
    if ($test$plusargs("spoil")) spoil();
    $display("tb_pnt_pass2: K = %0d, %0d cycles from %s", K, cycles, cases);
    checked = 0;
    errors = 0;
    for (int c = 0; c < cycles + LATENCY; c++) begin
      @(negedge clk);

      // Check the port against the word of LATENCY cycles ago
      if (c >= LATENCY) begin
        if ({eq2_valid, eq2_sob, eq2_tag, eq2_data} !== expected[c-LATENCY]) begin
          errors++;
          if (errors <= 10) begin
            $display("tb_pnt_pass2: cycle %0d: got %b %b %h %h, expected %b %b %h %h", c,
                     eq2_valid, eq2_sob, eq2_tag, eq2_data, expected[c-LATENCY][52],
                     expected[c-LATENCY][51], expected[c-LATENCY][50:48], expected[c-LATENCY][47:0]);
          end
        end
        if (expected[c-LATENCY][52]) checked++;
      end

      // Drive the next cycle
      if (c < cycles) begin
        {rst, start, word_valid, tag, theta_h, delta, word_data, coef, p2_even, p2_odd} = stimulus[c][88+16*K+128:3];
      end else begin
        {rst, start, word_valid} = 3'b000;
      end
    end
    $display("tb_pnt_pass2: %0d pairs checked, %0d mismatches", checked, errors);
    if (errors != 0 || checked == 0) $fatal(1, "tb_pnt_pass2: FAIL");
    $display("tb_pnt_pass2: PASS");
    $finish;
  end

endmodule
