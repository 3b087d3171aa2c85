# Before global routing

# Hold the transmit inputs' nets until the routed ECO. The global-route repair
# keeps hold slack in hand for the wires to come, and on these paths it added
# a buffer to 229 of the 256 bits that the extracted wires then read 25 to 48 ps
# over hold. Those buffers switch with the bus in every workload. The ECO
# stage times the paths on extracted wires and repairs them there.
source $::env(PNT_FLOW_DIR)/tx_inputs.tcl
set held [tx_input_nets]
set_dont_touch $held
puts "transmit inputs: [llength $held] nets held until the routed ECO"
