# Constraints of a grade as read

# Read the libraries that synthesis read and link its netlist
set libraries [split [string trim [read [open $::env(SDC_LIBRARIES)]]] \n]
foreach library $libraries {
  read_liberty $library
}
read_verilog $::env(SDC_NETLIST)
link_design pnt

# Read the constraints of the grade in PNT_GRADE and write them out resolved
puts "grade sdc: reading $::env(SDC_IN) for grade $::env(PNT_GRADE)"
read_sdc $::env(SDC_IN)
write_sdc -no_timestamp $::env(SDC_OUT)
puts "grade sdc: wrote $::env(SDC_OUT)"
