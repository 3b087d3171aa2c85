// CORDIC unit testbench

module tb_pnt_cordic;

  localparam int LATENCY = 8;
  localparam int MAX_CYCLES = 8192;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        in_valid = 1'b0;
  logic [19:0] in_x = '0;
  logic [19:0] in_y = '0;
  logic        out_valid;
  logic [15:0] out_angle;

  logic [41:0] stimulus [MAX_CYCLES];
  logic [16:0] expected [MAX_CYCLES];
  int          cycles;
  int          rows;
  int          checked;
  int          errors;
  string       cases;

  pnt_cordic dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_x      (in_x),
    .in_y      (in_y),
    .out_valid (out_valid),
    .out_angle (out_angle)
  );

  always #5 clk = ~clk;

  // Read the vectors
  task automatic read_vectors();
    int    file;
    int    count;
    string line;
    logic [3:0]  f_rst;
    logic [3:0]  f_valid;
    logic [19:0] f_x;
    logic [19:0] f_y;
    logic [15:0] f_angle;
    file = $fopen({cases, "/stimulus.hex"}, "r");
    if (file == 0) $fatal(1, "tb_pnt_cordic: cannot open %s/stimulus.hex", cases);
    cycles = 0;
    while ($fgets(line, file) != 0) begin
      if (line.substr(0, 1) == "//") continue;
      count = $sscanf(line, "%h %h %h %h", f_rst, f_valid, f_x, f_y);
      if (count != 4) continue;
      stimulus[cycles] = {f_rst[0], f_valid[0], f_x, f_y};
      cycles++;
    end
    $fclose(file);
    file = $fopen({cases, "/expected.hex"}, "r");
    if (file == 0) $fatal(1, "tb_pnt_cordic: cannot open %s/expected.hex", cases);
    rows = 0;
    while ($fgets(line, file) != 0) begin
      if (line.substr(0, 1) == "//") continue;
      count = $sscanf(line, "%h %h", f_valid, f_angle);
      if (count != 2) continue;
      expected[rows] = {f_valid[0], f_angle};
      rows++;
    end
    $fclose(file);
    if (cycles == 0 || rows != cycles) $fatal(1, "tb_pnt_cordic: %0d stimulus rows against %0d expected", cycles, rows);
  endtask

  // Spoil one expected value on request
  task automatic spoil();
    for (int c = 0; c < rows; c++) begin
      if (expected[c][16]) begin
        expected[c][0] = ~expected[c][0];
        $display("tb_pnt_cordic: spoiled the expected angle of cycle %0d", c);
        return;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases/unit_cordic";
    read_vectors();
    if ($test$plusargs("spoil")) spoil();
    $display("tb_pnt_cordic: %0d cycles from %s", cycles, cases);
    checked = 0;
    errors = 0;
    for (int c = 0; c < cycles + LATENCY; c++) begin
      @(negedge clk);

      // Check the angle of the vector LATENCY cycles ago
      if (c >= LATENCY) begin
        if (out_valid !== expected[c-LATENCY][16] ||
            (expected[c-LATENCY][16] && out_angle !== expected[c-LATENCY][15:0])) begin
          errors++;
          if (errors <= 10) begin
            $display("tb_pnt_cordic: cycle %0d: got %b %h, expected %b %h", c, out_valid, out_angle,
                     expected[c-LATENCY][16], expected[c-LATENCY][15:0]);
          end
        end
        if (expected[c-LATENCY][16]) checked++;
      end

      // Drive the next cycle
      if (c < cycles) begin
        {rst, in_valid, in_x, in_y} = stimulus[c];
      end else begin
        {rst, in_valid} = 2'b00;
      end
    end
    $display("tb_pnt_cordic: %0d angles checked, %0d mismatches", checked, errors);
    if (errors != 0 || checked == 0) $fatal(1, "tb_pnt_cordic: FAIL");
    $display("tb_pnt_cordic: PASS");
    $finish;
  end

endmodule
