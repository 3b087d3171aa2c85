# Functional mode

# Speed grade
source constraints/pnt_grades.tcl

# Core clock
create_clock -name clk -period $grade(core_period) [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 300 [get_clocks pclk]

# Test controls
# Scan shift and test mode are low in functional operation, which this mode times
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their instances take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Design rules
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Sample input, west
set_input_delay {*}$core_edge -max $grade(rx_input) [get_ports rx_*]
set_input_delay {*}$core_edge -min 0 [get_ports rx_*]

# Equalizer outputs, east
set_output_delay {*}$core_edge -max $grade(eq_output) [get_ports eq*]
set_output_delay {*}$core_edge -min 0 [get_ports eq*]

# Decision return, east
set_input_delay {*}$core_edge -max $grade(dec_input) [get_ports dec_*]
set_input_delay {*}$core_edge -min 0 [get_ports dec_*]

# Transmit bus, north in and south out
set_input_delay {*}$core_edge -max $grade(tx_input) [get_ports tx_in*]
set_input_delay {*}$core_edge -min 0 [get_ports tx_in*]
set_output_delay {*}$core_edge -max $grade(tx_output) [get_ports tx_out*]
set_output_delay {*}$core_edge -min 0 [get_ports tx_out*]

# APB, northwest
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_edge -max 4500 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4500 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Scan ports, seven chains on clk and the last on pclk
# Nothing samples them in this mode. They get half of the core period outside
# the block, the most that any functional port is given.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max $grade(scan_budget) $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max $grade(scan_budget) $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$apb_edge -max 4500 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_edge -max 4500 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[7]}]

# Scan links of the APB chain
# Scan enable is held low here, so no scan flop loads its SI pin, yet the kit's scan
# flops keep an SI hold check that no condition on SE removes. The APB clock's 300 ps
# hold uncertainty would then pad every link of the pclk chain with delay cells. The
# shift constraints time these links with their own uncertainty. The link from
# scan_in[7] stays timed here, since the layout is repaired in this mode only.
set_false_path -hold -from [all_registers -clock pclk] -to [get_pins -hierarchical */SI]

# Asynchronous resets
# Both resets assert asynchronously and are released through their synchronizers,
# so each path from the pins is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency $grade(core_period) -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Clock domain crossings
# The handshake and the log's Gray pointers cross through two-flop synchronizers, and
# the data beside them is held stable, so every path between clk and pclk takes a
# one-period bound both ways in place of a setup check, and no hold check.
set_max_delay -ignore_clock_latency $grade(core_period) -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $grade(core_period) -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
