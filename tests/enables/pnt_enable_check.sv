// Memory-enable checker

module pnt_enable_check (
  input logic       clk,
  input logic       pclk,
  input logic       core_rst,
  input logic       scan_en,
  input logic [1:0] mode_in_force,

  // Buffer ports as the sequencer drives them
  input logic [5:0] buf_write,
  input logic [5:0] buf_read1,
  input logic [5:0] buf_read2,

  // Macro pins
  input logic [5:0] buf_ce,
  input logic [5:0] buf_we,
  input logic [3:0] basis_ce,
  input logic [3:0] basis_we,
  input logic [3:0] basis_access,
  input logic       log_wen,
  input logic       log_ren
);

  localparam int PRINT_LIMIT = 20;
  localparam int MODES = 3;

  string mode_names [MODES] = '{"idle", "pass1", "full"};

  longint cycles [MODES];
  longint buffer_writes [MODES];
  longint pass1_reads [MODES];
  longint pass2_reads [MODES];
  longint projection_basis [MODES];
  longint pass2_basis [MODES];
  longint basis_apb [MODES];
  longint log_writes [MODES];
  longint reset_cycles = 0;
  longint scan_cycles = 0;
  longint log_reads = 0;
  int violations = 0;

  function automatic void violation(string message);
    violations++;
    if (violations <= PRINT_LIMIT)
      $display("ENABLES VIOLATION: %0.3f ns: %s", $realtime, message);
  endfunction

  initial begin
    for (int m = 0; m < MODES; m++) begin
      cycles[m] = 0;
      buffer_writes[m] = 0;
      pass1_reads[m] = 0;
      pass2_reads[m] = 0;
      projection_basis[m] = 0;
      pass2_basis[m] = 0;
      basis_apb[m] = 0;
      log_writes[m] = 0;
    end
  end

  // Judge each clk cycle by the pins that the next rising edge samples
  always @(negedge clk) begin
    logic [5:0] written_and_read;
    int m;

    // Scan shift holds every enable low, in reset or not
    if (scan_en === 1'b1) begin
      scan_cycles++;
      if (buf_ce !== '0 || buf_we !== '0 || basis_ce !== '0 || basis_we !== '0 || log_wen !== 1'b0)
        violation($sformatf("macro enabled during scan shift: buffers %b/%b, basis %b/%b, log write %b", buf_ce,
                            buf_we, basis_ce, basis_we, log_wen));
    end

    if (core_rst !== 1'b0) begin
      reset_cycles++;
    end else if (mode_in_force === 2'd0 || mode_in_force === 2'd1 || mode_in_force === 2'd2) begin
      m = int'(mode_in_force);
      cycles[m]++;
      buffer_writes[m] += |buf_write;
      pass1_reads[m] += |buf_read1;
      pass2_reads[m] += |buf_read2;
      projection_basis[m] += |basis_ce[1:0];
      pass2_basis[m] += |basis_ce[3:2];
      basis_apb[m] += |basis_access;
      log_writes[m] += log_wen === 1'b1;

      // Only APB basis accesses and the log run in idle
      if (m == 0 && buf_ce !== '0)
        violation($sformatf("buffer enabled in idle: %b", buf_ce));
      if (m == 0 && (basis_ce & ~basis_access) !== '0)
        violation($sformatf("basis table enabled in idle without an APB access: %b", basis_ce & ~basis_access));

      // Pass 1 leaves the basis tables and the pass-2 read port alone
      if (m == 1 && basis_ce !== '0)
        violation($sformatf("basis table enabled in pass1: %b", basis_ce));
      if (m == 1 && buf_read2 !== '0)
        violation($sformatf("buffer pass-2 port read in pass1: %b", buf_read2));

      // A buffer is never written and read in one cycle
      written_and_read = buf_write & (buf_read1 | buf_read2);
      if (written_and_read !== '0)
        violation($sformatf("buffer written and read in one cycle: %b", written_and_read));
    end else begin
      violation($sformatf("mode in force is %b out of reset", mode_in_force));
    end
  end

  // The log read side runs on pclk
  always @(negedge pclk) begin
    log_reads += log_ren === 1'b1;
    if (scan_en === 1'b1 && log_ren !== 1'b0)
      violation("log read enabled during scan shift");
  end

  final begin
    for (int i = 0; i < MODES; i++)
      $display("ENABLES %-5s %9d cycles: buffer writes %0d, pass-1 reads %0d, pass-2 reads %0d, projection basis %0d, pass-2 basis %0d, APB basis %0d, log writes %0d",
               mode_names[i], cycles[i], buffer_writes[i], pass1_reads[i], pass2_reads[i], projection_basis[i],
               pass2_basis[i], basis_apb[i], log_writes[i]);
    $display("ENABLES reset %9d cycles, scan shift %0d cycles, log reads %0d", reset_cycles, scan_cycles, log_reads);
    if (violations == 0)
      $display("ENABLES PASS");
    else
      $display("ENABLES FAIL: %0d violations", violations);
  end

endmodule
