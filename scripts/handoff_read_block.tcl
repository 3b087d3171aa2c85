# Block netlist and parasitics, read back

set views $::env(HANDOFF_VIEWS)
set corner $::env(HANDOFF_CORNER)

# Read the libraries of the corner, the netlist and the parasitics
foreach liberty $::env(HANDOFF_LIBERTY) {
  read_liberty $liberty
}
read_verilog $views/pnt.v
link_design pnt
read_spef $views/pnt.spef

# Every driver with a load must carry parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  puts "handoff block: FAIL, [llength $missing] loaded drivers without parasitics, such as [lindex $missing 0]"
  exit 1
}
puts "handoff block: every loaded driver has parasitics in pnt.spef"

# Time the ports with the derates of the constraints
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
source [file join [file dirname [info script]] handoff_ports.tcl]
puts "handoff block: PASS, $corner"
