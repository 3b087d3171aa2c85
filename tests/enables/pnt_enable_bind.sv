// Memory-enable checker in the design

bind pnt pnt_enable_check u_enable_check (
  .clk           (clk),
  .pclk          (pclk),
  .core_rst      (core_rst),
  .scan_en       (scan_en),
  .mode_in_force (u_sequencer.mode_in_force),
  .buf_write     (u_buffers.write_en_q),
  .buf_read1     (u_buffers.rd1_en),
  .buf_read2     (u_buffers.rd2_en),
  .buf_ce        ({u_buffers.u_buf5.u_ram.ce_in, u_buffers.u_buf4.u_ram.ce_in, u_buffers.u_buf3.u_ram.ce_in,
                   u_buffers.u_buf2.u_ram.ce_in, u_buffers.u_buf1.u_ram.ce_in, u_buffers.u_buf0.u_ram.ce_in}),
  .buf_we        ({u_buffers.u_buf5.u_ram.we_in, u_buffers.u_buf4.u_ram.we_in, u_buffers.u_buf3.u_ram.we_in,
                   u_buffers.u_buf2.u_ram.we_in, u_buffers.u_buf1.u_ram.we_in, u_buffers.u_buf0.u_ram.we_in}),
  .basis_ce      ({u_basis.u_basis_p2_1.u_ram.ce_in, u_basis.u_basis_p2_0.u_ram.ce_in,
                   u_basis.u_basis_proj1.u_ram.ce_in, u_basis.u_basis_proj0.u_ram.ce_in}),
  .basis_we      ({u_basis.u_basis_p2_1.u_ram.we_in, u_basis.u_basis_p2_0.u_ram.we_in,
                   u_basis.u_basis_proj1.u_ram.we_in, u_basis.u_basis_proj0.u_ram.we_in}),
  .basis_access  (u_basis.access_hit),
  .log_wen       (u_log.u_log.u_regfile.wen_in),
  .log_ren       (u_log.u_log.u_regfile.ren_in)
);
