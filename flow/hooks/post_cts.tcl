# After the clock tree

# Report the built tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(PNT_FLOW_DIR)/clock_report.tcl
report_clock_tree

# Lead the macros' clocks, give the transmit stages their own branches, then legalize the tree
source $::env(PNT_FLOW_DIR)/macro_clocks.tcl
source $::env(PNT_FLOW_DIR)/tx_clock.tcl
detailed_placement
estimate_parasitics -placement

# Time the ports from the mean arrival of the finished tree. The constraints pick the
# register nearest the mean as the ports' reference, so they are read once the
# branches above have moved the mean and the registers around it.
read_sdc $::env(PNT_SDC)
set_propagated_clock [all_clocks]
report_clock_tree

# Note the hold misses before repair
report_check_types -min_delay -violators -format end -no_line_splits > $::env(REPORTS_DIR)/4_hold_before_repair.rpt

# Repair setup and hold at both corners, with the delay cells free for hold, then legalize.
# The APB clock has 300 ps of hold uncertainty on every path, which chains of delay cells
# meet, and sign-off's extraction read such paths up to 5 ps worse than this estimate.
# Its hold is repaired against 10 ps more uncertainty, which its paths, quiet in every
# workload, can take without power.
regexp {set_clock_uncertainty -hold (\S+) \[get_clocks pclk\]} [read [open $::env(PNT_SDC)]] -> apb_hold
set_clock_uncertainty -hold [expr {$apb_hold + 10}] [get_clocks pclk]
unset_dont_use [get_lib_cells {*/HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing_helper -max_buffer_percent 40
set_dont_use [get_lib_cells {*/HB2xp67_* */HB3xp67_* */HB4xp67_*}]
set_clock_uncertainty -hold $apb_hold [get_clocks pclk]

# Repair the APB chain's links for shift too. The functional constraints except them from
# hold and the flow times no other mode, so here they are checked for a while with the
# shift mode's hold uncertainty, again with 5 ps in hand for sign-off's extraction.
set shift_sdc [file join $::env(PNT_FLOW_DIR) .. constraints pnt_shift.sdc]
regexp {set_clock_uncertainty -hold (\S+) \[get_clocks pclk\]} [read [open $shift_sdc]] -> shift_hold
set apb_links [list -from [all_registers -clock pclk] -to [get_pins -hierarchical */SI]]
unset_path_exceptions -hold {*}$apb_links
set_clock_uncertainty -hold [expr {$shift_hold + 5}] [get_clocks pclk]
unset_dont_use [get_lib_cells {*/HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing_helper -hold
set_dont_use [get_lib_cells {*/HB2xp67_* */HB3xp67_* */HB4xp67_*}]
set_clock_uncertainty -hold $apb_hold [get_clocks pclk]
set_false_path -hold {*}$apb_links
detailed_placement
check_placement -verbose

# Report the repaired tree and slack
estimate_parasitics -placement
report_clock_tree
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -min_delay -violators -format end -no_line_splits > $::env(REPORTS_DIR)/4_hold_after_repair.rpt
report_checks -path_delay max -corner slow
report_checks -path_delay min -corner fast

# Write the layout for the spare check
write_def $::env(WORK_HOME)/pnt_cts.def
