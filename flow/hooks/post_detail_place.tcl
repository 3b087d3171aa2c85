# After detailed placement

# Swap the cells of the paths under the grade's margin to SLVT
source [file join $::env(PNT_FLOW_DIR) .. constraints pnt_grades.tcl]
if {$grade(slvt_margin) > 0} {
  source $::env(PNT_FLOW_DIR)/vt_swap.tcl
  swap_to_slvt $grade(slvt_margin) 4
}

# Report the placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "placement: core %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $core_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "placement: %d instances" [llength [$block getInsts]]]
# Setup is worst at the slow corner, so the worst over both corners is the slow one
report_worst_slack -max
report_tns
report_checks -path_delay max

# Write the placed layout for the floorplan check and the picture
write_def $::env(WORK_HOME)/pnt_placed.def
