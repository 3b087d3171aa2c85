# Netlist of a layout

foreach lef $::env(SCAN_LEFS) {
  read_lef $lef
}
read_def $::env(SCAN_DEF)

# Leave out power and ground, which the cell models do not have
write_verilog $::env(SCAN_NETLIST)
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances written to $::env(SCAN_NETLIST)"
