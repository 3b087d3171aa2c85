# SLVT on failing paths of the placed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set margin $::env(VT_MARGIN)
set rounds $::env(VT_ROUNDS)
set swap_file $::env(REPORTS_DIR)/vt_trial_swaps.txt
set block [ord::get_db_block]
set db [ord::get_db]

# Read the SLVT cell views, which the placed database does not carry
if {[$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

proc setup_figures {} {
  with_output_to_variable worst {report_worst_slack -max -digits 1}
  with_output_to_variable total {report_tns -digits 1}
  return [list [lindex $worst end] [lindex $total end]]
}

# Count the standard cells, without taps and fill, as sign-off counts instances
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* [[$inst getMaster] getName]]} continue
  incr cells
}
lassign [setup_figures] worst total
puts [format "vt trial: before, worst slack %s ps, TNS %s ps, %d cells, margin %s ps" $worst $total $cells $margin]

# Swap the combinational cells of every path under the margin to SLVT, round by round.
# Flops, clock gates and clock buffers keep their LVT, since the tree and hold are built on it.
set swaps {}
set swapped [dict create]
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
  lassign [setup_figures] worst total
  puts [format "vt trial: round %d, %d paths under the margin, %d cells swapped, %d in all (%.2f%% of cells), worst slack %s ps, TNS %s ps" \
    $round [llength $paths] $count [llength $swaps] [expr {100.0 * [llength $swaps] / $cells}] $worst $total]
  if {$count == 0} break
}

# Write the swaps for the leakage count
set out [open $swap_file w]
foreach swap $swaps {
  puts $out [join $swap " "]
}
close $out
puts "vt trial: [llength $swaps] swaps written to $swap_file"

# Failing paths that remain, by the units that they join
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set classes [dict create]
foreach path $paths {
  set start [lindex [split [get_full_name [get_property $path startpoint]] ./] 0]
  set end [lindex [split [get_full_name [get_property $path endpoint]] ./] 0]
  dict lappend classes "$start -> $end" [get_property $path slack]
}
dict for {class slacks} $classes {
  puts [format "vt trial: still failing %-30s %4d endpoints, worst %.1f ps" $class [llength $slacks] \
    [tcl::mathfunc::min {*}$slacks]]
}
