# Constraints of one mode, read back

set views $::env(HANDOFF_VIEWS)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)
puts "handoff sdc: timing $views/pnt.v at $corner with [file tail $sdc]"

# Read the libraries of the corner, the netlist and the parasitics
foreach liberty $::env(HANDOFF_LIBERTY) {
  read_liberty $liberty
}
read_verilog $views/pnt.v
link_design pnt
read_spef $views/pnt.spef

# Read the constraints on the built tree
# The block's own constraints place their port delays at the register nearest
# the mean clock arrival, which the helper finds only once the tree counts as
# built. The parasitics are read again, since a load set by the constraints is
# timed wrongly until then.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $views/pnt.spef
if {![llength [all_clocks]]} {
  puts "handoff sdc: FAIL, [file tail $sdc] creates no clock"
  exit 1
}

# Record the clocks
set figures [open $::env(HANDOFF_SDC_FIGURES) w]
foreach clock [all_clocks] {
  set waveform [lmap edge [$clock waveform] { format %.3f [sta::time_sta_ui $edge] }]
  puts $figures [format "clock %s %.3f %s" [get_name $clock] [sta::time_sta_ui [$clock period]] [join $waveform ,]]
}

# Record the worst slack, overall and between each pair of clocks
foreach {check delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  if {$path eq ""} {
    puts "handoff sdc: FAIL, no $check path is timed"
    exit 1
  }
  puts $figures [format "worst %s %.3f" $check [get_property $path slack]]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  puts "handoff sdc: worst $check slack [format %.2f [get_property $path slack]] ps, from $from to $to"
  foreach launch [all_clocks] {
    foreach capture [all_clocks] {
      set path [lindex [find_timing_paths -path_delay $delay -from $launch -to $capture -sort_by_slack] 0]
      set slack [expr {$path eq "" ? "untimed" : [format %.3f [get_property $path slack]]}]
      puts $figures "clocks $check [get_name $launch] [get_name $capture] $slack"
    }
  }
}

# Record the worst slack through every data port
set ports [concat [all_inputs -no_clocks] [all_outputs]]
foreach port $ports {
  foreach {check property} {setup slack_max hold slack_min} {
    set slack [get_property $port $property]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      set slack [format %.3f $slack]
    } else {
      set slack untimed
    }
    puts $figures "port $check [get_full_name $port] $slack"
  }
}
puts "handoff sdc: slack of [llength $ports] data ports recorded"
puts $figures end
close $figures
