# SLVT on failing paths of the placed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
source $::env(PNT_FLOW_DIR)/vt_swap.tcl

# Swap, then list the swaps for the leakage count
set swaps [swap_to_slvt $::env(VT_MARGIN) $::env(VT_ROUNDS)]
set swap_file $::env(REPORTS_DIR)/vt_trial_swaps.txt
set out [open $swap_file w]
foreach swap $swaps {
  puts $out [join $swap " "]
}
close $out
puts "vt trial: [llength $swaps] swaps written to $swap_file"

# Report the failing paths that remain, by the units that they join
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
puts "vt trial: [llength $paths] failing endpoints remain"
