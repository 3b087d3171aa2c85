# Transmit port nets

# Nets from each tx_in port through its port buffer, and from the second
# stage through each tx_out port buffer to the port
proc tx_port_nets {} {
  set nets {}
  foreach port [get_ports tx_in*] {
    set net [get_nets -of_objects $port]
    lappend nets $net
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set buffer [get_cells -of_objects $load]
      lappend nets [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    }
  }
  foreach port [get_ports tx_out*] {
    set net [get_nets -of_objects $port]
    lappend nets $net
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set buffer [get_cells -of_objects $driver]
      lappend nets [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
    }
  }
  return $nets
}
