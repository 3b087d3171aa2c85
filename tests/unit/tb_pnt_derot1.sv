// Pass-1 derotation unit testbench

module tb_pnt_derot1;

  localparam int LATENCY = 4;
  localparam int MAX_CYCLES = 8192;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        start = 1'b0;
  logic [15:0] theta_h = '0;
  logic [15:0] delta = '0;
  logic [2:0]  tag = '0;
  logic        word_valid = 1'b0;
  logic [47:0] word_data = '0;
  logic        eq1_valid;
  logic        eq1_sob;
  logic [2:0]  eq1_tag;
  logic [47:0] eq1_data;

  logic [88:0] stimulus [MAX_CYCLES];
  logic [52:0] expected [MAX_CYCLES];
  int          cycles;
  int          rows;
  int          checked;
  int          errors;
  string       cases;

  pnt_derot1 dut (
    .clk        (clk),
    .rst        (rst),
    .start      (start),
    .theta_h    (theta_h),
    .delta      (delta),
    .tag        (tag),
    .word_valid (word_valid),
    .word_data  (word_data),
    .eq1_valid  (eq1_valid),
    .eq1_sob    (eq1_sob),
    .eq1_tag    (eq1_tag),
    .eq1_data   (eq1_data)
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
    file = $fopen({cases, "/stimulus.hex"}, "r");
    if (file == 0) $fatal(1, "tb_pnt_derot1: cannot open %s/stimulus.hex", cases);
    cycles = 0;
    while ($fgets(line, file) != 0) begin
      if (line.substr(0, 1) == "//") continue;
      count = $sscanf(line, "%h %h %h %h %h %h %h", f_rst, f_start, f_valid, f_tag, f_theta, f_delta, f_word);
      if (count != 7) continue;
      stimulus[cycles] = {f_rst[0], f_start[0], f_valid[0], f_tag[2:0], f_theta, f_delta, f_word, 3'b000};
      cycles++;
    end
    $fclose(file);
    file = $fopen({cases, "/expected.hex"}, "r");
    if (file == 0) $fatal(1, "tb_pnt_derot1: cannot open %s/expected.hex", cases);
    rows = 0;
    while ($fgets(line, file) != 0) begin
      if (line.substr(0, 1) == "//") continue;
      count = $sscanf(line, "%h %h %h %h", f_valid, f_start, f_tag, f_word);
      if (count != 4) continue;
      expected[rows] = {f_valid[0], f_start[0], f_tag[2:0], f_word};
      rows++;
    end
    $fclose(file);
    if (cycles == 0 || rows != cycles) $fatal(1, "tb_pnt_derot1: %0d stimulus rows against %0d expected", cycles, rows);
  endtask

  // Spoil one expected value on request
  task automatic spoil();
    for (int c = 0; c < rows; c++) begin
      if (expected[c][52]) begin
        expected[c][0] = ~expected[c][0];
        $display("tb_pnt_derot1: spoiled the expected pair of cycle %0d", c);
        return;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases/unit_derot1";
    read_vectors();
    if ($test$plusargs("spoil")) spoil();
    $display("tb_pnt_derot1: %0d cycles from %s", cycles, cases);
    checked = 0;
    errors = 0;
    for (int c = 0; c < cycles + LATENCY; c++) begin
      @(negedge clk);

      // Check the port against the word of LATENCY cycles ago
      if (c >= LATENCY) begin
        if ({eq1_valid, eq1_sob, eq1_tag, eq1_data} !== expected[c-LATENCY]) begin
          errors++;
          if (errors <= 10) begin
            $display("tb_pnt_derot1: cycle %0d: got %b %b %h %h, expected %b %b %h %h", c,
                     eq1_valid, eq1_sob, eq1_tag, eq1_data, expected[c-LATENCY][52],
                     expected[c-LATENCY][51], expected[c-LATENCY][50:48], expected[c-LATENCY][47:0]);
          end
        end
        if (expected[c-LATENCY][52]) checked++;
      end

      // Drive the next cycle
      if (c < cycles) begin
        {rst, start, word_valid, tag, theta_h, delta, word_data} = stimulus[c][88:3];
      end else begin
        {rst, start, word_valid} = 3'b000;
      end
    end
    $display("tb_pnt_derot1: %0d pairs checked, %0d mismatches", checked, errors);
    if (errors != 0 || checked == 0) $fatal(1, "tb_pnt_derot1: FAIL");
    $display("tb_pnt_derot1: PASS");
    $finish;
  end

endmodule
