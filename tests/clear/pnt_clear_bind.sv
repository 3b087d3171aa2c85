// Event counter checker in the sequencer

bind pnt_sequencer pnt_clear_check #(.SLOTS(SLOTS)) u_clear_check (
  .clk            (clk),
  .rst            (rst),
  .apb_rst        (apb_rst),
  .cmd_valid      (cmd_valid),
  .cmd_write      (cmd_write),
  .cmd_addr       (cmd_addr),
  .drop           (drop),
  .admit_refused  (admit_refused),
  .abandon        (abandon),
  .tag_error      (tag_error),
  .log_refused    (log_pick && !log_fits),
  .drop_count     (drop_count),
  .abandon_count  (abandon_count),
  .tag_count      (tag_count),
  .log_drop_count (log_drop_count)
);
