# Timing change on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

# Release the transmit ports' nets, held since global routing, for repair here
source $::env(PNT_FLOW_DIR)/tx_ports.tcl
unset_dont_touch [tx_port_nets]

# Time both corners on extracted wires
# The extraction reaches the timer only through a SPEF file, read into each corner
proc extract_and_report {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
  }
  puts "eco: $label"
  with_output_to_variable setup {report_worst_slack -max}
  with_output_to_variable hold {report_worst_slack -min}
  report_tns -max
  report_tns -min
  set over [expr {[limit_misses] + [scan_enable_free limit_misses]}]
  puts "eco: setup [lindex $setup end], hold [lindex $hold end], $over pins over a slew, load or fanout limit"
  return [list [lindex $setup end] [lindex $hold end] $over]
}

proc limit_misses {} {
  with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  return [regexp -all {VIOLATED} $limits]
}

# Run a command with scan_en free. The timer here leaves the limits of a net under case
# analysis unchecked, so the scan_en tree is checked and repaired with the case lifted.
proc scan_enable_free {command} {
  unset_case_analysis [get_ports scan_en]
  set result [uplevel 1 $command]
  set_case_analysis 0 [get_ports scan_en]
  return $result
}

# Pins, cells and places of every net, to find the nets that the repair touches
proc net_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]@[$inst getLocation]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# Upsize the driver of each held net over a slew limit, which repair leaves alone. These
# are the transmit crossings, whose first-stage flop is sized for the common length.
proc upsize_held_drivers {} {
  set block [ord::get_db_block]
  set upsized 0
  with_output_to_variable limits {report_check_types -max_slew -violators}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} $limits] {
    set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $name]]]]
    if {$net eq "NULL" || ![$net isDoNotTouch]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set larger [[ord::get_db] findMaster [regsub {x3_} [[$inst getMaster] getName] {x4_}]]
      if {$larger eq "NULL" || [$larger getName] eq [[$inst getMaster] getName]} continue
      $inst swapMaster $larger
      puts "eco: [$inst getName] upsized to [$larger getName] for the slew at $name"
      incr upsized
    }
  }
  return $upsized
}

lassign [extract_and_report "routed layout"] setup hold over

# Repair what fails on the extracted wires, then route the touched nets again.
# Hold is repaired to 11 ps, which keeps the 10 ps that the block signed off with
# while the global-route repair still padded the transmit ports, and only at the ends
# under it, since padding the rest in hand put a delay cell on most tx_in bits.
set eco_hold_margin 11
if {$setup < 0 || $hold < $eco_hold_margin || $over > 0} {
  set before [net_shapes]
  remove_fillers
  global_route -start_incremental

  # Read the extraction again, since taking out the fillers drops it, and repair only
  # what fails, so that few routed nets change
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
  }
  if {$over > 0} {
    upsize_held_drivers
    repair_design_helper
    scan_enable_free repair_design_helper
  }
  if {$setup < 0} {
    repair_timing_helper -setup
  }
  if {$hold < $eco_hold_margin} {
    set ::env(HOLD_SLACK_MARGIN) $eco_hold_margin
    repair_timing_helper -hold {*}$::env(PNT_HOLD_MISSED_ONLY)
  }
  detailed_placement
  set touched 0
  dict for {name pins} [net_shapes] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  puts "eco: $touched nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  extract_and_report "after the change"
}

write_db $::env(RESULTS_DIR)/5_route.odb
