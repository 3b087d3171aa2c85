# Hand-off constraints of one mode

set views $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)

# Read both corners, the hand-off netlist and its parasitics
define_corners slow fast
foreach liberty $::env(HANDOFF_LIBERTY_SLOW) {
  read_liberty -corner slow $liberty
}
foreach liberty $::env(HANDOFF_LIBERTY_FAST) {
  read_liberty -corner fast $liberty
}
read_verilog $views/pnt.v
link_design pnt
foreach corner {slow fast} {
  read_spef -corner $corner $views/pnt.spef
}

# Resolve the block's constraints on the built tree
# Both corners are loaded so that the register taken as the mean clock arrival
# suits both. This timer writes them, not the router's: the router's named the
# slow library in every port driver, which the fast corner can't find, and it
# passes a rising edge through a clock gate held open by scan_en, so for shift
# it chose a gated register that this timer sees without one, and every port
# delay of shift was lost on reading.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Write them
write_sdc -no_timestamp $views/pnt_$mode.sdc
puts "handoff: pnt_$mode.sdc written"

# Derive what they cannot express: the register nearest the mean at each corner
# alone, which the block's own constraints take, and its latencies against those
# of the register that the view names. The read-back's tolerance comes from these.
source $::env(HANDOFF_SDC_REFERENCE_SCRIPT)
::handoff_reference::write $views/work/sdc_${mode}_reference.txt {slow fast}
