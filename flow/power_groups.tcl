# Power of each instance of one workload

source [file join [file dirname [info script]] power.tcl]
report_power -instances [get_cells *] -digits 6 > $::env(POWER_INSTANCES)
puts "power: instances written to $::env(POWER_INSTANCES)"
