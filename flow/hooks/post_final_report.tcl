# After the final report

# Read the extracted wires into each corner on its own, which the stock report does
# once for all, then report both corners
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
foreach corner {slow fast} {
  puts "final: corner $corner"
  report_checks -path_delay max -corner $corner -format end
  report_checks -path_delay min -corner $corner -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
source $::env(PNT_FLOW_DIR)/clock_report.tcl
set ::clock_tree_built 1
report_clock_tree
