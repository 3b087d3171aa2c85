// Sine and cosine lookup unit testbench

module tb_pnt_sincos;

  localparam int MAX_CYCLES = 4096;

  logic        clk = 1'b0;
  logic        enable = 1'b0;
  logic [9:0]  phase = '0;
  logic [11:0] sine;
  logic [11:0] cosine;

  logic [10:0] stimulus [MAX_CYCLES];
  logic [23:0] expected [MAX_CYCLES];
  int          cycles;
  int          rows;
  int          checked;
  int          errors;
  string       cases;

  pnt_sincos dut (
    .clk    (clk),
    .enable (enable),
    .phase  (phase),
    .sine   (sine),
    .cosine (cosine)
  );

  always #5 clk = ~clk;

  // Read the vectors
  task automatic read_vectors();
    int    file;
    int    count;
    string line;
    logic [3:0]  f_flag;
    logic [11:0] f_first;
    logic [11:0] f_second;
    file = $fopen({cases, "/stimulus.hex"}, "r");
    if (file == 0) $fatal(1, "tb_pnt_sincos: cannot open %s/stimulus.hex", cases);
    cycles = 0;
    while ($fgets(line, file) != 0) begin
      if (line.substr(0, 1) == "//") continue;
      count = $sscanf(line, "%h %h", f_flag, f_first);
      if (count != 2) continue;
      stimulus[cycles] = {f_flag[0], f_first[9:0]};
      cycles++;
    end
    $fclose(file);
    file = $fopen({cases, "/expected.hex"}, "r");
    if (file == 0) $fatal(1, "tb_pnt_sincos: cannot open %s/expected.hex", cases);
    rows = 0;
    while ($fgets(line, file) != 0) begin
      if (line.substr(0, 1) == "//") continue;
      count = $sscanf(line, "%h %h %h", f_flag, f_first, f_second);
      if (count != 3) continue;
      expected[rows] = {f_first, f_second};
      rows++;
    end
    $fclose(file);
    if (cycles == 0 || rows != cycles) $fatal(1, "tb_pnt_sincos: %0d stimulus rows against %0d expected", cycles, rows);
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases/unit_sincos";
    read_vectors();
    if ($test$plusargs("spoil")) begin
      expected[700][12] = ~expected[700][12];
      $display("tb_pnt_sincos: spoiled the expected sine of cycle 700");
    end
    $display("tb_pnt_sincos: %0d cycles from %s", cycles, cases);
    checked = 0;
    errors = 0;
    for (int c = 0; c <= cycles; c++) begin
      @(negedge clk);

      // Check the lookup of the cycle before
      if (c >= 1) begin
        if ({sine, cosine} !== expected[c-1]) begin
          errors++;
          if (errors <= 10) begin
            $display("tb_pnt_sincos: cycle %0d: got %h %h, expected %h %h", c, sine, cosine,
                     expected[c-1][23:12], expected[c-1][11:0]);
          end
        end
        checked++;
      end

      // Drive the next cycle
      if (c < cycles) begin
        {enable, phase} = stimulus[c];
      end else begin
        enable = 1'b0;
      end
    end
    $display("tb_pnt_sincos: %0d lookups checked, %0d mismatches", checked, errors);
    if (errors != 0 || checked == 0) $fatal(1, "tb_pnt_sincos: FAIL");
    $display("tb_pnt_sincos: PASS");
    $finish;
  end

endmodule
