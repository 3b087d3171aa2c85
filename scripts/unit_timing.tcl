# Setup timing by unit

# Time the placed design on estimated wires and ideal clocks, or the final one on
# the flow's extraction and its built tree
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TIMING_STAGE)
if {$stage eq "place"} {
  load_design 3_place.odb 3_place.sdc
  estimate_parasitics -placement
  set wires "ideal clocks, placement estimate of the wires"
} elseif {$stage eq "final"} {
  load_design 6_final.odb 6_final.sdc
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
  set wires "propagated clocks, extracted wires"
} else {
  error "timing by unit: TIMING_STAGE is place or final, not $stage"
}
set report_file $::env(REPORTS_DIR)/${stage}_timing.txt
set out [open $report_file w]

proc say {out text} {
  puts "timing by unit: $text"
  puts $out $text
}

# Unit of a pin or port: the first level of its instance name
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return port
  }
  return [lindex [split $name ./] 0]
}

set period [get_property [get_clocks clk] period]
say $out [format "grade %s, %s stage, clk period %.0f ps, setup at the slow corner, %s" \
  $::env(PNT_GRADE) $stage $period $wires]

# Slack of every endpoint, in bins of 20 ps
set bin_width 20
set low -120
set high 120
set bins [dict create]
set timed 0
set failing 0
set tns 0.0
set worst 1e30
set endpoints [sta::endpoints]
say $out "[llength $endpoints] endpoints"
foreach pin $endpoints {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || abs($slack) > 1e20} continue
  incr timed
  if {$slack < 0} {
    incr failing
    set tns [expr {$tns + $slack}]
  }
  set worst [expr {min($worst, $slack)}]
  set bin [expr {int(floor($slack / double($bin_width))) * $bin_width}]
  set bin [expr {max($low, min($high, $bin))}]
  dict incr bins $bin
}
say $out [format "worst slack %.1f ps, TNS %.1f ps, %d of %d timed endpoints failing" $worst $tns $failing $timed]
say $out "slack histogram (ps, endpoints)"
for {set bin $low} {$bin <= $high} {incr bin $bin_width} {
  set count [expr {[dict exists $bins $bin] ? [dict get $bins $bin] : 0}]
  if {$bin == $low} {
    set label [format "below %d" [expr {$low + $bin_width}]]
  } elseif {$bin == $high} {
    set label [format "%d and above" $high]
  } else {
    set label [format "%d to %d" $bin [expr {$bin + $bin_width}]]
  }
  say $out [format "  %-14s %6d" $label $count]
}

# Failing paths, one for each endpoint, grouped by the units that they join
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
say $out "[llength $paths] failing paths"
set classes [dict create]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set slack [get_property $path slack]
  set class "[unit_of $start] -> [unit_of $end]"
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 0.0 1e30 {}]
  }
  lassign [dict get $classes $class] count sum class_worst example
  if {$slack < $class_worst} {
    set class_worst $slack
    set example [list $start $end]
  }
  dict set classes $class [list [incr count] [expr {$sum + $slack}] $class_worst $example]
}
say $out "failing paths by start and end unit (endpoints, TNS ps, worst ps, worst path)"
set rows {}
dict for {class values} $classes {
  lappend rows [list $class {*}$values]
}
foreach row [lsort -real -index 3 $rows] {
  lassign $row class count sum class_worst example
  lassign $example start end
  say $out [format "  %-34s %5d %9.1f %7.1f  %s -> %s" $class $count $sum $class_worst \
    [get_full_name $start] [get_full_name $end]]
}

# Worst path of each class in full, to the report only
foreach row [lsort -real -index 3 $rows] {
  set end [lindex $row 4 1]
  with_output_to_variable text {report_checks -path_delay max -to $end -fields {fanout cap slew}}
  puts $out "\nworst path of [lindex $row 0]\n$text"
}

# Transmit crossing between the two stages, which sits over the macro field with no repeaters
set crossing [find_timing_paths -path_delay max -from [get_cells u_tx_pipe.stage1_*] -to [get_cells u_tx_pipe.stage2_*] \
  -group_path_count 1]
if {[llength $crossing] == 0} {
  error "timing by unit: no path found from the first transmit stage to the second"
}
set path [lindex $crossing 0]
with_output_to_variable text {report_checks -path_delay max -to [get_property $path endpoint] -fields {fanout cap slew}}
if {![regexp {clock network delay \(\w+\)\s*\n} $text] ||
    ![regexp {([-\d.]+)\s+clock network delay} $text -> launch]} {
  error "timing by unit: no launch clock delay in the transmit crossing's report"
}
set data [expr {[get_property $path arrival] - $launch}]
say $out [format "transmit crossing: worst %s -> %s, %.1f ps from the launch clock pin against %.0f ps less 27, slack %.1f ps" \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
  $data $period [get_property $path slack]]
puts $out $text

# Pilot estimate to pass 1, the chain behind the first pass-1 symbol
foreach {label from to} {
  "pilot inside" u_pilot.* u_pilot.*
  "pilot to sequencer" u_pilot.* u_sequencer.*
  "sequencer to pass 1" u_sequencer.* u_derot1.*
  "pass 1 inside" u_derot1.* u_derot1.*
} {
  set found [find_timing_paths -path_delay max -from [get_cells $from] -to [get_cells $to] -group_path_count 1]
  if {[llength $found] == 0} {
    say $out "pass-1 chain: $label, no path"
    continue
  }
  set path [lindex $found 0]
  say $out [format "pass-1 chain: %-20s slack %7.1f ps, %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

close $out
puts "timing by unit: written to $report_file"
