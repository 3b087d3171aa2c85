# SLVT on the paths that need it

# Swap the combinational cells of every setup path under the margin to SLVT, round by
# round, and return the swaps as {instance old_cell new_cell}. Flops, clock gates and
# clock buffers keep their LVT, since the clock tree and hold repair are built on it.
# The swap edits the database directly, because the flow bars SLVT from every repair.
proc swap_to_slvt {margin rounds} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  if {[$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  }

  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
  }

  set swaps {}
  set swapped [dict create]
  estimate_parasitics -placement
  with_output_to_variable worst {report_worst_slack -max -digits 1}
  with_output_to_variable total {report_tns -digits 1}
  puts "slvt: before, worst slack [lindex $worst end] ps, TNS [lindex $total end] ps"
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
    set count 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} continue
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF|ICG|DHL|DLL|fake)} $master]} continue
        set clocked 0
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clocked 1
          }
        }
        if {$clocked} continue
        set target [regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL}]
        if {$target eq $master} continue
        set new_master [$db findMaster $target]
        if {$new_master eq "NULL"} continue
        $inst swapMaster $new_master
        dict set swapped [$inst getName] 1
        lappend swaps [list [$inst getName] $master $target]
        incr count
      }
    }
    estimate_parasitics -placement
    with_output_to_variable worst {report_worst_slack -max -digits 1}
    with_output_to_variable total {report_tns -digits 1}
    puts [format "slvt: round %d, %d paths under %s ps, %d cells swapped, %d in all (%.2f%% of %d cells), worst slack %s ps, TNS %s ps" \
      $round [llength $paths] $margin $count [llength $swaps] [expr {100.0 * [llength $swaps] / $cells}] $cells \
      [lindex $worst end] [lindex $total end]]
    if {$count == 0} break
  }
  return $swaps
}
