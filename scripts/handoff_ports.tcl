# Port timing against the clock pins

# Clocks at their ports, with the tree propagated
create_clock -name clk -period 909 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Ports launched and captured right at their clock pin
set core_inputs [get_ports {rx_* dec_* tx_in*}]
set core_outputs [get_ports {eq* tx_out*}]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay 0 -clock clk $core_inputs
set_output_delay 0 -clock clk $core_outputs
set_input_delay 0 -clock pclk $apb_inputs
set_output_delay 0 -clock pclk $apb_outputs
set_load 3 [all_outputs]

# Slack of a sample of ports, late and early
set sample {
  rx_valid rx_sob rx_data[0] rx_data[47] dec_valid dec_sob dec_tag[0] dec_sym[0] dec_hard[11]
  tx_in[0] tx_in[128] tx_in[255] apb_psel apb_penable apb_paddr[0] apb_pwdata[31]
  eq1_valid eq1_data[0] eq1_tag[2] eq2_valid eq2_data[47] tx_out[0] tx_out[255]
  apb_prdata[0] apb_pready apb_pslverr
}
set report [open $::env(HANDOFF_PORT_REPORT) w]
foreach name $sample {
  set port [get_ports $name]
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    set path [find_timing_paths $side $port -path_delay $delay]
    if {$path eq ""} {
      puts $report "port $name $delay none"
      continue
    }
    puts $report [format "port %s %s %.2f" $name $delay [get_property $path slack]]
  }
}
close $report
puts "handoff ports: [llength $sample] ports timed, written to $::env(HANDOFF_PORT_REPORT)"
