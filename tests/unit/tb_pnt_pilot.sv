// Pilot estimator unit testbench

module tb_pnt_pilot;

  localparam int LATENCY = 10;
  localparam int MAX_CYCLES = 8192;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [47:0] pair = '0;
  logic        uw_valid = 1'b0;
  logic        uw_first = 1'b0;
  logic        uw_last = 1'b0;
  logic        angle_valid;
  logic [15:0] angle;

  logic [51:0] stimulus [MAX_CYCLES];
  logic [16:0] expected [MAX_CYCLES];
  int          cycles;
  int          rows;
  int          checked;
  int          errors;
  string       cases;

  pnt_pilot dut (
    .clk         (clk),
    .rst         (rst),
    .pair        (pair),
    .uw_valid    (uw_valid),
    .uw_first    (uw_first),
    .uw_last     (uw_last),
    .angle_valid (angle_valid),
    .angle       (angle)
  );

  always #5 clk = ~clk;

  // Read the vectors
  task automatic read_vectors();
    int    file;
    int    count;
    string line;
    logic [3:0]  f_rst;
    logic [3:0]  f_valid;
    logic [3:0]  f_first;
    logic [3:0]  f_last;
    logic [47:0] f_pair;
    logic [15:0] f_angle;
    file = $fopen({cases, "/stimulus.hex"}, "r");
    if (file == 0) $fatal(1, "tb_pnt_pilot: cannot open %s/stimulus.hex", cases);
    cycles = 0;
    while ($fgets(line, file) != 0) begin
      if (line.substr(0, 1) == "//") continue;
      count = $sscanf(line, "%h %h %h %h %h", f_rst, f_valid, f_first, f_last, f_pair);
      if (count != 5) continue;
      stimulus[cycles] = {f_rst[0], f_valid[0], f_first[0], f_last[0], f_pair};
      cycles++;
    end
    $fclose(file);
    file = $fopen({cases, "/expected.hex"}, "r");
    if (file == 0) $fatal(1, "tb_pnt_pilot: cannot open %s/expected.hex", cases);
    rows = 0;
    while ($fgets(line, file) != 0) begin
      if (line.substr(0, 1) == "//") continue;
      count = $sscanf(line, "%h %h", f_valid, f_angle);
      if (count != 2) continue;
      expected[rows] = {f_valid[0], f_angle};
      rows++;
    end
    $fclose(file);
    if (cycles == 0 || rows != cycles) $fatal(1, "tb_pnt_pilot: %0d stimulus rows against %0d expected", cycles, rows);
  endtask

  // Spoil one expected value on request
  task automatic spoil();
    for (int c = 0; c < rows; c++) begin
      if (expected[c][16]) begin
        expected[c][0] = ~expected[c][0];
        $display("tb_pnt_pilot: spoiled the expected angle of cycle %0d", c);
        return;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases/unit_pilot";
    read_vectors();
    if ($test$plusargs("spoil")) spoil();
    $display("tb_pnt_pilot: %0d cycles from %s", cycles, cases);
    checked = 0;
    errors = 0;
    for (int c = 0; c < cycles + LATENCY; c++) begin
      @(negedge clk);

      // Check the angle of the window that ended LATENCY cycles ago
      if (c >= LATENCY) begin
        if (angle_valid !== expected[c-LATENCY][16] ||
            (expected[c-LATENCY][16] && angle !== expected[c-LATENCY][15:0])) begin
          errors++;
          if (errors <= 10) begin
            $display("tb_pnt_pilot: cycle %0d: got %b %h, expected %b %h", c, angle_valid, angle,
                     expected[c-LATENCY][16], expected[c-LATENCY][15:0]);
          end
        end
        if (expected[c-LATENCY][16]) checked++;
      end

      // Drive the next cycle
      if (c < cycles) begin
        {rst, uw_valid, uw_first, uw_last, pair} = stimulus[c];
      end else begin
        {rst, uw_valid, uw_first, uw_last} = 4'b0000;
      end
    end
    $display("tb_pnt_pilot: %0d angles checked, %0d mismatches", checked, errors);
    if (errors != 0 || checked == 0) $fatal(1, "tb_pnt_pilot: FAIL");
    $display("tb_pnt_pilot: PASS");
    $finish;
  end

endmodule
