// Event counter checker

module pnt_clear_check #(
  parameter int SLOTS = 6
) (
  input logic             clk,
  input logic             rst,
  input logic             apb_rst,

  // Core commands
  input logic             cmd_valid,
  input logic             cmd_write,
  input logic [11:0]      cmd_addr,

  // Events of the cycle
  input logic [SLOTS-1:0] drop,
  input logic             admit_refused,
  input logic [SLOTS-1:0] abandon,
  input logic             tag_error,
  input logic             log_refused,

  // Counters
  input logic [15:0]      drop_count,
  input logic [15:0]      abandon_count,
  input logic [15:0]      tag_count,
  input logic [15:0]      log_drop_count
);

  localparam int COUNTERS = 4;
  localparam int PRINT_LIMIT = 20;

  // A log write carries two entries for K = 5 and 6
  localparam int LOG_STEP = (pnt_pkg::K > 4) ? 2 : 1;

  localparam logic [11:0] COUNTER_ADDR [COUNTERS] = '{12'h010, 12'h014, 12'h018, 12'h01C};
  string counter_name [COUNTERS] = '{"DROP_COUNT", "ABANDON_COUNT", "TAG_COUNT", "LOG_DROP_COUNT"};

  bit   known = 1'b0;
  int   expected [COUNTERS];
  int   step_before [COUNTERS];
  bit   clear_before [COUNTERS];
  bit   checked_before = 1'b0;
  int   events [COUNTERS];
  int   clears [COUNTERS];
  int   met [COUNTERS];
  int   met_kept [COUNTERS];
  int   mismatches [COUNTERS];
  int   reports = 0;
  int   unknown_cycles = 0;
  longint cycle = 0;
  longint compared = 0;

  // Runs without clears set +clear_race_meet=0 to check the counters alone
  int   need_meet = 1;

  initial begin
    void'($value$plusargs("clear_race_meet=%d", need_meet));
    for (int c = 0; c < COUNTERS; c++) begin
      expected[c] = 0;
      step_before[c] = 0;
      clear_before[c] = 1'b0;
      events[c] = 0;
      clears[c] = 0;
      met[c] = 0;
      met_kept[c] = 0;
      mismatches[c] = 0;
    end
  end

  function automatic int ones(input logic [SLOTS-1:0] vector);
    int total = 0;
    for (int i = 0; i < SLOTS; i++)
      total += int'(vector[i]);
    return total;
  endfunction

  function automatic int counter_value(int c);
    case (c)
      0: return int'(drop_count);
      1: return int'(abandon_count);
      2: return int'(tag_count);
      default: return int'(log_drop_count);
    endcase
  endfunction

  function automatic string cause(int c);
    if (clear_before[c] && step_before[c] != 0)
      return $sformatf("a clear with an event of step %0d in the same cycle", step_before[c]);
    else if (clear_before[c])
      return "a clear with no event";
    else if (step_before[c] != 0)
      return $sformatf("an event of step %0d", step_before[c]);
    return "a cycle with neither clear nor event";
  endfunction

  function automatic void report(string message);
    reports++;
    if (reports <= PRINT_LIMIT)
      $display("CLEAR-RACE MISMATCH: %s", message);
  endfunction

  // Compare the counters with the previous cycle's outcome, then work out this one's.
  // Inputs are read at the clk edge before the counters' own edge updates them.
  always @(posedge clk) begin
    int step [COUNTERS];
    bit take;
    int value;

    cycle++;

    // Counters against the outcome of the cycle before
    if (checked_before) begin
      compared++;
      for (int c = 0; c < COUNTERS; c++) begin
        value = counter_value(c);
        if (clear_before[c] && step_before[c] != 0 && value == expected[c])
          met_kept[c]++;
        if (value != expected[c]) begin
          mismatches[c]++;
          report($sformatf("cycle %0d: %s is %0d after %s, expected %0d", cycle, counter_name[c], value,
                           cause(c), expected[c]));
          expected[c] = value;
        end
      end
    end
    checked_before = 1'b0;

    // Outcome of this cycle
    if (rst === 1'b1) begin
      known = 1'b1;
      for (int c = 0; c < COUNTERS; c++) begin
        expected[c] = 0;
        clear_before[c] = 1'b0;
        step_before[c] = 0;
      end
      checked_before = 1'b1;
    end else if (known) begin
      if ($isunknown({rst, apb_rst, cmd_valid, cmd_write, cmd_addr, drop, admit_refused, abandon, tag_error,
                      log_refused})) begin
        unknown_cycles++;
        report($sformatf("cycle %0d: unknown clear or event inputs", cycle));
        known = 1'b0;
      end else begin
        step[0] = ones(drop) + int'(admit_refused);
        step[1] = ones(abandon);
        step[2] = int'(tag_error);
        step[3] = log_refused ? LOG_STEP : 0;
        take = cmd_valid && !apb_rst && cmd_write;
        for (int c = 0; c < COUNTERS; c++) begin
          clear_before[c] = take && cmd_addr == COUNTER_ADDR[c];
          step_before[c] = step[c];
          if (step[c] != 0)
            events[c]++;
          if (clear_before[c]) begin
            clears[c]++;
            if (step[c] != 0)
              met[c]++;
          end
          expected[c] = (clear_before[c] ? 0 : expected[c]) + step[c];
          if (expected[c] > 16'hFFFF)
            expected[c] = 16'hFFFF;
        end
        checked_before = 1'b1;
      end
    end
  end

  // Verdict when the run ends
  final begin
    bit passed;

    passed = 1'b1;
    $display("clear-race: %0d cycles compared, %0d in which the checker lost track", compared, unknown_cycles);
    for (int c = 0; c < COUNTERS; c++) begin
      $display("clear-race: %s: %0d cycles with events, %0d clears, %0d met an event (%0d kept), %0d mismatches",
               counter_name[c], events[c], clears[c], met[c], met_kept[c], mismatches[c]);
      if (met[c] == 0 && need_meet != 0) begin
        $display("CLEAR-RACE FAIL: no clear of %s met an event of its own cycle", counter_name[c]);
        passed = 1'b0;
      end
      if (mismatches[c] != 0)
        passed = 1'b0;
    end
    if (unknown_cycles != 0)
      passed = 1'b0;
    if (passed) begin
      $display("CLEAR-RACE PASS");
    end else begin
      $display("CLEAR-RACE FAIL: %0d mismatches", reports);
      $error("counter clear check failed");
    end
  end

endmodule
