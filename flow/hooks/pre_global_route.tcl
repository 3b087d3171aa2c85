# Before global routing

# Hold the transmit ports' nets until the routed ECO. The global-route repair
# keeps hold slack in hand for the wires to come, and on these paths it padded
# most bits with a buffer that the extracted wires did not need (tx_in read 25
# to 48 ps over hold at the fast corner, tx_out 56 to 75). The buffers switch
# with the bus in every workload. The ECO stage times these paths on extracted
# wires and repairs them there.
source $::env(PNT_FLOW_DIR)/tx_ports.tcl
set held [tx_port_nets]
set_dont_touch $held
puts "transmit ports: [llength $held] nets held until the routed ECO"
